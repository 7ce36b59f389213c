#!/usr/bin/env bash
# Scan flush on a layout netlist

set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

fail() {
  echo "scan_flush: $1"
  echo "SCAN FLUSH FAIL"
  exit 1
}

usage() {
  echo "usage: scripts/scan_flush.sh [--mutate gate|chain] [DATABASE]"
  exit 2
}

# Read the options
mutation=none
database=""
while [ $# -gt 0 ]; do
  case "$1" in
    --mutate) [ $# -ge 2 ] || usage; mutation=$2; shift 2 ;;
    --mutate=*) mutation=${1#--mutate=}; shift ;;
    -h|--help) usage ;;
    -*) usage ;;
    *) database=$1; shift ;;
  esac
done
case "$mutation" in
  none|gate|chain) ;;
  *) fail "unknown mutation '$mutation', expected gate or chain" ;;
esac

# Take the newest routed or placed database of the base revision
results=build/flow/results/ihp-sg13g2/anguilla_occ/base
if [ -z "$database" ]; then
  database=$(ls -t "$results/6_final.odb" "$results/3_place.odb" 2>/dev/null | head -n 1)
  [ -n "$database" ] || fail "no database in $results, give one as an argument"
fi
[ -f "$database" ] || fail "database $database does not exist"

# Check the tools and the kit
for tool in openroad yosys verilator; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
lefs=(
  "$kit/sg13g2_stdcell/lef/sg13g2_tech.lef"
  "$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
  "$kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
  "$kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
)
for file in "$liberty" "${sram_models[@]}" "${lefs[@]}"; do
  [ -f "$file" ] || fail "missing kit file $file"
done

# SCAN_FLUSH_BUILD names another scratch folder, so that two revisions can be
# checked at once
build=${SCAN_FLUSH_BUILD:-build/scan_flush}
[ "$mutation" = none ] || build=$build-$mutation
rm -rf "$build"
mkdir -p "$build" || fail "cannot create $build"
echo "scan_flush: $database into $build"
start=$SECONDS

# Generate the cell models from the Liberty functions
# read_liberty leaves out the clock gates, whose model is tb/sg13g2_slgcp_1.v.
echo "scan_flush: generating cell models from $(basename "$liberty")"
yosys -q -l "$build/models.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" \
  > /dev/null 2>&1 || fail "yosys failed, see $build/models.log"
grep -q "^module sg13g2_sdfrbpq_1" "$build/cells.v" || fail "the generated models lack sg13g2_sdfrbpq_1"

# Write the netlist, with the fault if one is asked for
echo "scan_flush: writing the netlist"
SCAN_DB=$database SCAN_NETLIST=$build/netlist.v SCAN_MUTATE=$mutation \
  openroad -no_init -no_splash -exit scripts/scan_netlist.tcl > "$build/netlist.log" 2>&1 \
  || fail "openroad could not write the netlist, see $build/netlist.log"
grep "MUTATION" "$build/netlist.log"

# Trace the chains in the written netlist
sync=$(grep -ho "^\s*occ_reset_sync\s\+\w\+" rtl/*.v | awk '{print $2}' | tr '\n' ' ')
[ -n "$sync" ] || fail "no occ_reset_sync instance found in rtl/"
echo "scan_flush: tracing the chains, synchronizers $sync"
SCAN_NETLIST=$build/netlist.v SCAN_TABLE=$build/chains.txt SCAN_SYNC=$sync SCAN_LEFS="${lefs[*]}" \
  openroad -no_init -no_splash -exit scripts/scan_chains.tcl > "$build/chains.log" 2>&1
structure=$?
grep -v "^\[INFO" "$build/chains.log"
[ -f "$build/chains.txt" ] && [ "$(wc -l < "$build/chains.txt")" -eq 9 ] \
  || fail "the chain trace did not finish, see $build/chains.log"
grep -q "^scan_chains: \(structure clean\|[0-9]* structural failures\)" "$build/chains.log" \
  || fail "the chain trace gave no verdict, see $build/chains.log"

# Build the simulation
# Spare cells leave their outputs open, so missing pins are allowed. Every
# other warning stops the build.
echo "scan_flush: compiling with Verilator"
verilator --binary --timing -j 4 --top-module scan_flush_tb -DFUNCTIONAL -Wno-PINMISSING \
  --x-assign unique --x-initial unique -Mdir "$build/obj" -o scan_flush \
  tb/scan_flush_tb.sv tb/sg13g2_slgcp_1.v "$build/cells.v" "$build/netlist.v" "${sram_models[@]}" \
  > "$build/compile.log" 2>&1 || { grep "%Error\|%Warning" "$build/compile.log" | head -n 20; fail "Verilator failed, see $build/compile.log"; }

# Flush from zero, one and random initial state
# Verilator has two states, so the unknown check is approximated by varying
# the power-up values. A scan output that still depends on one of them is
# very likely to miss the pattern in at least one run.
runs=0
for setting in "0 1" "1 1" "2 11" "2 23"; do
  read -r reset seed <<< "$setting"
  log=$build/flush_${reset}_$seed.log
  echo "scan_flush: flush with initial state mode $reset, seed $seed"
  "$build/obj/scan_flush" +chains="$build/chains.txt" +verilator+rand+reset+$reset +verilator+seed+$seed \
    > "$log" 2>&1
  status=$?
  grep "^scan_flush_tb: FAIL" "$log" | sed 's/^/  /'
  echo "  $(grep -c "^scan_flush_tb: PASS" "$log") chains pass"
  [ $status -eq 0 ] || fail "the simulation exited with $status, see $log"
  grep -q "^scan_flush_tb: FLUSH \(PASS\|FAIL\)" "$log" || fail "the simulation gave no verdict, see $log"
  runs=$((runs + 1))
done

# Sum up each chain
echo "scan_flush: chains"
failures=0
while read -r in_name out_name length invert verdict; do
  passed=$(grep -lF "scan_flush_tb: PASS $in_name," "$build"/flush_*.log | wc -l)
  if [ "$verdict" = intact ] && [ "$passed" -eq "$runs" ]; then
    result=PASS
  else
    result=FAIL
    failures=$((failures + 1))
  fi
  printf "  %-12s -> %-13s %4d flops  structure %-6s  flush %d of %d  %s\n" \
    "$in_name" "$out_name" "$length" "$verdict" "$passed" "$runs" "$result"
done < "$build/chains.txt"

echo "scan_flush: finished in $((SECONDS - start)) s"
[ $structure -eq 0 ] || fail "the netlist's chains are faulty, see $build/chains.log"
[ $failures -eq 0 ] || fail "$failures chains failed"
echo "SCAN FLUSH PASS"
