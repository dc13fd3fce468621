#!/bin/sh
# Builds the lookup latency unit bench with Verilator and runs it; exits non-zero unless it passes.
set -e
cd "$(dirname "$0")/../.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT=$FLOW_HOME/platforms/asap7/verilog
OUT=${UNIT_BUILD:-build/tb/unit}
mkdir -p "$OUT/models"

# clock gate cell and its latch primitive from the kit's sequential cell model
CELLS=$KIT/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
{
  awk '/^primitive altos_latch \(/ {keep = 1} keep {print} /^endprimitive/ && keep {exit}' "$CELLS"
  awk '/^module ICGx1_ASAP7_75t_R / {keep = 1} keep {print} /^endmodule/ && keep {exit}' "$CELLS"
} > "$OUT/models/icg_cell.v"
grep -q 'module ICGx1_ASAP7_75t_R' "$OUT/models/icg_cell.v"

RTL="rtl/bg_pkg.sv $(ls rtl/*.sv | grep -v 'rtl/bg_pkg.sv' | tr '\n' ' ')"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module lookup_latency_tb -Mdir "$OUT/obj" -o lookup_latency \
  $RTL ${EXTRA_SOURCES:-} models/*.v "$OUT"/models/*.v tests/unit/lookup_latency_tb.sv > "$OUT/build.log" 2>&1 \
  || { tail -40 "$OUT/build.log"; exit 1; }

"$OUT/obj/lookup_latency" > "$OUT/lookup_latency.log" 2>&1 || true
cat "$OUT/lookup_latency.log"
if grep -q 'BENCH FAIL' "$OUT/lookup_latency.log" || ! grep -q '^BENCH PASS$' "$OUT/lookup_latency.log"; then
  exit 1
fi
