#!/usr/bin/env bash
# Four-state check in Icarus Verilog

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "xcheck: $1"
  echo "XCHECK FAIL"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
build=${XCHECK_BUILD:-build/xcheck}
bench=${XCHECK_BENCH:-tb/anguilla_occ_xcheck_tb.v}
mkdir -p "$build" || fail "cannot create $build"

# Take the RTL list from design.json, or from XCHECK_DESIGN
design=${XCHECK_DESIGN:-design.json}
echo "xcheck: reading the RTL list from $design"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the file list in $design"

# Compile with the kit's SRAM and cell models
echo "xcheck: compiling $bench"
iverilog -g2012 -DFUNCTIONAL -s anguilla_occ_xcheck_tb -o "$build/xcheck.vvp" \
  "$bench" $rtl \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  > "$build/compile.log" 2>&1
status=$?
grep -i "error" "$build/compile.log"
[ $status -eq 0 ] || fail "iverilog exited with $status, see $build/compile.log"

# Simulate
echo "xcheck: simulating"
vvp -n "$build/xcheck.vvp" > "$build/sim.log" 2>&1
status=$?
grep -v "^XCHECK " "$build/sim.log"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q "^XCHECK FAIL" "$build/sim.log" && fail "unknown control outputs, see $build/sim.log"
grep -q "^XCHECK PASS" "$build/sim.log" || fail "the bench gave no verdict"
echo "XCHECK PASS"
