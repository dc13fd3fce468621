#!/bin/sh
# check_vt on its own cases: the SLVT-heavy netlist must fail even though fill would dilute it
# below the limit, and the light one must pass with its SLVT decap left out
set -u
cd "$(dirname "$0")/../.."
python=${PYTHON_EXE:-python3}
status=0
if $python scripts/check_vt.py tests/cases/check_vt/slvt_heavy.v; then
  echo "run_check_vt: FAIL slvt_heavy.v passed"
  status=1
fi
if ! $python scripts/check_vt.py tests/cases/check_vt/slvt_light.v; then
  echo "run_check_vt: FAIL slvt_light.v failed"
  status=1
fi
[ $status -eq 0 ] && echo "run_check_vt: pass"
exit $status
