#!/bin/sh
# Flow and sign-off timing views by stage
#
# usage: scripts/timing_gap.sh RESULTS_DIR OUT_DIR [SIGNOFF_DIR]
set -eu

scripts=$(cd "$(dirname "$0")" && pwd)
results=$(cd "$1" && pwd)
out=$2
signoff=${3:-}
mkdir -p "$out"
out=$(cd "$out" && pwd)
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
export GAP_SCRATCH=$out

# Write one line per case
# Each line holds the case name and its settings. The flow view times both
# corners in one session on nominal RC, reads the SPEF after the SDC and
# leaves recovery checks off, as flow/report.tcl does.
cases=$out/cases.txt
: > "$cases"
for stage in place cts grt route; do
    case $stage in
        place) odb=3_place.odb; parasitics=placement ;;
        cts) odb=4_cts.odb; parasitics=placement ;;
        grt) odb=5_1_grt.odb; parasitics=global_routing ;;
        route) odb=6_final.odb; parasitics=spef ;;
    esac
    common="GAP_ODB=$results/$odb GAP_PARASITICS=$parasitics GAP_SPEF=$results/6_final.spef"
    echo "${stage}_flow $common GAP_CORNERS=slow,fast GAP_SPEF_FIRST=0 GAP_SIGNOFF_CHECKS=0" >> "$cases"
    echo "${stage}_slow $common GAP_CORNERS=slow GAP_LAYER_RC=$scripts/../flow/rc.tcl GAP_SPEF_CAP_SLOW=1.12" >> "$cases"
    echo "${stage}_fast $common GAP_CORNERS=fast GAP_LAYER_RC=$scripts/../flow/rc.tcl GAP_SPEF_CAP_FAST=0.88" >> "$cases"
    echo "${stage}_corner $common GAP_CORNERS=slow,fast GAP_LAYER_RC=$scripts/../flow/rc.tcl GAP_SPEF_CAP_SLOW=1.12 GAP_SPEF_CAP_FAST=0.88" >> "$cases"
done

# Add sign-off's own sessions
# Sign-off reads its fixed copy of the 256x64 SRAM view, which is identical
# to the kit's, so the views are read from there too.
if [ -n "$signoff" ]; then
    kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    copy=$(find "$signoff/liberty" -name 'RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib' | head -1)
    copy_dir=$(dirname "$copy")
    slow_libs="$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib,$kit/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib,$copy_dir/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
    fast_libs="$PLATFORM_DIR/lib/sg13g2_stdcell_fast_1p32V_m40C.lib,$kit/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib,$copy_dir/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib"
    echo "signoff_slow GAP_ODB=$signoff/layout/final.odb GAP_PARASITICS=spef GAP_CORNERS=slow GAP_SPEF=$signoff/parasitics/slow_1p08V_125C.spef GAP_LIBS_SLOW=$slow_libs" >> "$cases"
    echo "signoff_fast GAP_ODB=$signoff/layout/final.odb GAP_PARASITICS=spef GAP_CORNERS=fast GAP_SPEF=$signoff/parasitics/fast_1p32V_m40C.spef GAP_LIBS_FAST=$fast_libs" >> "$cases"
fi

# Run the cases two at a time
# Lists inside a setting are written with commas, so that a case stays one
# line of words.
export out
xargs -P 2 -L 1 sh -c '
    name=$1
    shift
    echo "timing_gap: running $name"
    env GAP_REPORT="$out/$name.rpt" "$@" openroad -no_splash -no_init -threads 1 -exit "'"$scripts"'/timing_gap.tcl" \
        > "$out/$name.log" 2>&1 || echo "timing_gap: $name failed, see $out/$name.log"
' sh < "$cases"

# Tabulate the figures
echo "timing_gap: case, setup WNS, hold WHS, watched path setup"
for log in "$out"/*.log; do
    name=$(basename "$log" .log)
    setup=$(sed -n 's/^gap: setup \S* worst \(\S*\),.*/\1/p' "$log")
    hold=$(sed -n 's/^gap: hold \S* worst \(\S*\),.*/\1/p' "$log")
    path=$(sed -n 's/^gap: path .*, setup \S* \(\S*\)$/\1/p' "$log")
    echo "$name ${setup:-failed} ${hold:-failed} ${path:-failed}"
done | sort | tee "$out/table.txt"

# Fail when a case gave no figure
if grep -q failed "$out/table.txt"; then
    echo "timing_gap: some cases failed"
    exit 1
fi
