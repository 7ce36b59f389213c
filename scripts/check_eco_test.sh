#!/usr/bin/env bash
# Revision check test

set -u
cd "$(dirname "$0")/.."
usage="usage: scripts/check_eco_test.sh base.odb revision.odb"
base="${1:?$usage}"
revision="${2:?$usage}"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

# Write a copy of the revision with one edit
# The edit finds its objects by role, so it works on any revision built from
# the spares.
edit() {
  local name="$1" body="$2"
  cat > "$work/$name.tcl" <<EOF
read_db $revision
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [\$block getDbUnitsPerMicron]
set new_flops {}
foreach inst [\$block getInsts] {
    if {[string match {u_*.band_threshold*} [\$inst getName]]} {
        lappend new_flops \$inst
    }
}
set flop [lindex \$new_flops 0]
set leaf [[\$flop findITerm CLK] getNet]
$body
write_db $work/$name.odb
EOF
  if ! openroad -no_init -no_splash -exit "$work/$name.tcl" > "$work/$name.edit.log" 2>&1 ||
     [ ! -f "$work/$name.odb" ]; then
    echo "check_eco_test: cannot build the $name copy, log:" >&2
    cat "$work/$name.edit.log" >&2
    exit 1
  fi
  echo "check_eco_test: built the $name copy" >&2
  echo "$work/$name.odb"
}

# Run the check on one revision and compare its status and output
run() {
  local name="$1" want="$2" text="$3" odb="$4" against="${5:-$base}"
  local status=0
  echo "check_eco_test: running $name"
  CHECK_ODB="$odb" CHECK_BASE="$against" openroad -no_init -no_splash -exit scripts/check_eco.tcl \
    > "$work/$name.log" 2>&1 || status=$?
  if { [ "$want" = pass ] && [ "$status" -eq 0 ]; } ||
     { [ "$want" = fail ] && [ "$status" -ne 0 ] && grep -qF -- "$text" "$work/$name.log"; }; then
    passed=$((passed + 1))
    echo "check_eco_test: $name ${want}ed as expected"
  else
    failed=$((failed + 1))
    echo "check_eco_test: $name FAILED (status $status, wanted $want with '$text'), log:"
    cat "$work/$name.log"
  fi
  grep -E '^FAIL|ECO CHECK|cells added' "$work/$name.log" | head -n 6 | sed 's/^/    /'
}

run good pass "" "$revision"

run sram_moved fail "SRAM macros in the base, 1 changed" "$(edit sram_moved '
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 10 * $dbu}] $y
        $inst setPlacementStatus FIRM
        break
    }
}')"

run pass_moved fail "pass-through flops in the base, 1 changed" "$(edit pass_moved '
set inst [$block findInst {u_pass_through.stage2\[7\]$_DFF_PN0_}]
lassign [$inst getLocation] x y
$inst setLocation $x [expr {$y + 378 * $dbu / 100}]')"

run pass_resized fail "pass-through flops in the base, 1 changed" "$(edit pass_resized '
set inst [$block findInst {u_pass_through.stage1\[100\]$_DFF_PN0_}]
$inst swapMaster [$db findMaster sg13g2_sdfrbpq_2]')"

# Add a strap copy 1 um above the first Metal5 strap of VDD
run grid_strap fail "FAIL  VDD and VSS:" "$(edit grid_strap '
set swire [lindex [[$block findNet VDD] getSWires] 0]
foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"} {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $dbu}] \
            [$box xMax] [expr {[$box yMax] + $dbu}] STRIPE
        break
    }
}')"

run other_leaf fail "left the leaf of" "$(edit other_leaf '
set other [[[$block findInst {u_pass_through.stage1\[0\]$_DFF_PN0_}] findITerm CLK] getNet]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $other')"

# Hang flops from elsewhere on the new flop leaf until it has 9 sinks
run fanout fail "above 8 sinks" "$(edit fanout '
set sinks 0
foreach iterm [$leaf getITerms] {
    incr sinks [$iterm isInputSignal]
}
foreach inst [$block getInsts] {
    if {$sinks >= 9} {
        break
    }
    set clock [$inst findITerm CLK]
    if {[string match u_pass_through.* [$inst getName]] && [$clock getNet] ne $leaf} {
        $clock disconnect
        $clock connect $leaf
        incr sinks
    }
}')"

run scan_open fail "has no scan input" "$(edit scan_open '
[$flop findITerm SCD] disconnect')"

run scan_tied fail "which is undriven or tied" "$(edit scan_tied '
[$flop findITerm SCD] disconnect
[$flop findITerm SCD] connect [$block findNet u_fetch_ctrl_spare_tie_net]')"

run not_spare fail "is not a renamed spare flop" "$(edit not_spare '
set extra [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] eco_extra_flop]
$extra setLocation {*}[$flop getLocation]
$extra setPlacementStatus PLACED
[$extra findITerm CLK] connect $leaf
[$extra findITerm SCD] connect [[$flop findITerm Q] getNet]')"

run no_base fail "CHECK_BASE is not set or names no readable database" "$revision" "$work/absent.odb"

echo "check_eco_test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
