#!/usr/bin/env bash
# Hand-off views of one revision

set -euo pipefail
usage="usage: scripts/views.sh variant outdir"
variant="${1:?$usage}"
out=$(realpath -m "${2:?$usage}")
cd "$(dirname "$0")/.."
design=anguilla_occ
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
work_home="${WORK_HOME:-$PWD/build/flow}"
threads="${THREADS:-2}"
results="$work_home/results/ihp-sg13g2/$design/$variant"
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

fail() {
  echo "views: $*" >&2
  exit 1
}

# Stop on a missing or empty file
need() {
  local file
  for file in "$@"; do
    [ -s "$file" ] || fail "$file is missing or empty"
  done
}

orfs() {
  make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$PWD/flow/config.mk" \
    WORK_HOME="$work_home" FLOW_VARIANT="$variant" NUM_CORES="$threads" "$@"
}

# Run one ORFS step with its log kept beside the views
step() {
  local log="$1"
  shift
  if ! orfs "$@" > "$out/logs/$log.log" 2>&1; then
    tail -n 20 "$out/logs/$log.log" >&2
    fail "$log failed, see $out/logs/$log.log"
  fi
}

echo "views: $variant from $results into $out"
need "$results"/6_final.{odb,gds,v,spef,sdc}
mkdir -p "$out/logs"

# Write the timing views one corner at a time
# With several corners loaded, the fast view takes the slow clock-to-output,
# so each corner gets a session of its own. Every run writes the same LEF
# name, and each file is checked to be newer than the run's start, so a view
# left by an earlier run is never handed on.
for corner in slow fast; do
  echo "views: abstract at the $corner corner"
  touch "$scratch/start_$corner"
  step "abstract_$corner" CORNERS="$corner" do-generate_abstract
  for file in "$results/${design}_$corner.lib" "$results/$design.lef"; do
    need "$file"
    [ "$file" -nt "$scratch/start_$corner" ] || fail "$file was not rewritten by the $corner run"
  done
  cp "$results/${design}_$corner.lib" "$out/${design}_$corner.lib"
  cp "$results/$design.lef" "$scratch/${design}_$corner.lef"
done
cmp -s "$scratch/${design}_slow.lef" "$scratch/${design}_fast.lef" ||
  fail "the LEF of the slow and fast runs differ"
cp "$scratch/${design}_slow.lef" "$out/$design.lef"

# Scale the extraction for each sign-off corner
# Only the header's *C_UNIT changes, as in flow/rc.tcl.
for entry in slow:1.12 typ:1.0 fast:0.88; do
  corner="${entry%%:*}"
  scale="${entry##*:}"
  echo "views: SPEF at the $corner corner, capacitance scaled by $scale"
  awk -v scale="$scale" '
    !found && /^\*C_UNIT/ { $2 = $2 * scale; found = 1 }
    { print }
    END { exit !found }' "$results/6_final.spef" > "$out/${design}_$corner.spef" ||
    fail "no *C_UNIT line in $results/6_final.spef"
  need "$out/${design}_$corner.spef"
done

# Write the constraints of each mode
# The port budgets refer to the register nearest the mean clock arrival, so
# the parasitics are read ahead of the SDC, as sign-off reads them.
cat > "$scratch/sdc.tcl" <<'EOF'
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(VIEWS_OUT)/anguilla_occ_$corner.spef
}
set ::MODE $::env(MODE)
set ::clock_tree_built 1
source $::env(OCC_SDC)
write_sdc -no_timestamp $::env(VIEWS_OUT)/anguilla_occ_$::MODE.sdc
puts "views: wrote anguilla_occ_$::MODE.sdc"
EOF
for mode in func shift; do
  echo "views: SDC of the $mode mode"
  rm -f "$out/${design}_$mode.sdc"
  MODE="$mode" VIEWS_OUT="$out" step "sdc_$mode" run \
    RUN_SCRIPT="$scratch/sdc.tcl" RUN_LOG_NAME_STEM="views_sdc_$mode"
  need "$out/${design}_$mode.sdc"
done

# Copy the layout and the netlist
echo "views: GDS and netlist"
cp "$results/6_final.gds" "$out/$design.gds"
cp "$results/6_final.v" "$out/$design.v"

# Check the full set
views=("$design".{gds,lef,v} "${design}"_{slow,fast}.lib "${design}"_{slow,typ,fast}.spef "${design}"_{func,shift}.sdc)
for view in "${views[@]}"; do
  need "$out/$view"
  printf 'views: %-24s %12d bytes\n' "$view" "$(stat -c %s "$out/$view")"
done
echo "views: $variant done, ${#views[@]} views in $out"
