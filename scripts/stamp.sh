#!/bin/sh
# usage: stamp.sh STAMP FILE...
# rewrites STAMP only when the content of the files changes, so make reruns a stage on content, not dates
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sum=$(for file in "$@"; do printf '%s ' "$file"; sha256sum < "$file"; done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  echo "$sum" > "$stamp"
fi
