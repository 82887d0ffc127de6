#!/bin/sh
# Clock controller simulation

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${OCC_BUILD_DIR:-$root/build/occ}
controller=${OCC_SOURCE:-$root/rtl/gvrx_occ.sv}
models=${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}/platforms/asap7/verilog/stdcell

mkdir -p "$build"

# Compile with the kit's cell models
echo "occ: compiling $controller"
if ! iverilog -g2012 -o "$build/gvrx_occ_tb.vvp" -s gvrx_occ_tb \
    "$root/tests/occ/gvrx_occ_tb.sv" \
    "$root/rtl/gvrx_sync.sv" \
    "$root/rtl/gvrx_clock_gate.sv" \
    "$controller" \
    "$root/tests/occ/kit_sl_cells.v" \
    "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" >"$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "FAIL"
  exit 1
fi

# Run, printing progress as it goes
echo "occ: running"
vvp -n "$build/gvrx_occ_tb.vvp" | tee "$build/sim.log"

# Pass only on the testbench's own verdict
verdict=$(tail -n 1 "$build/sim.log")
if [ "$verdict" = "PASS" ]; then
  exit 0
fi
case "$verdict" in
  FAIL*) ;;
  *) echo "FAIL" ;;
esac
exit 1
