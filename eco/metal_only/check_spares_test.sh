#!/usr/bin/env bash
# Spare cell check test

set -u
cd "$(dirname "$0")/.."
db="${1:?usage: scripts/check_spares_test.sh placed-or-routed.odb}"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

# Run the check on one database and compare its status and output
run() {
  local name="$1" want="$2" text="$3" file="$4"
  local status=0
  echo "check_spares_test: $name on $file"
  CHECK_ODB="$file" openroad -no_init -no_splash -exit scripts/check_spares.tcl \
    > "$work/$name.log" 2>&1 || status=$?
  if { [ "$want" = pass ] && [ "$status" -eq 0 ]; } ||
     { [ "$want" = fail ] && [ "$status" -ne 0 ] && grep -qF -- "$text" "$work/$name.log"; }; then
    passed=$((passed + 1))
    echo "check_spares_test: $name ${want}ed as expected"
  else
    failed=$((failed + 1))
    echo "check_spares_test: $name FAILED (status $status, wanted $want with '$text'), log:"
    cat "$work/$name.log"
  fi
  grep -E 'FAIL|NOT JUDGED|Error|SPARE CHECK' "$work/$name.log" | head -n 6 | sed 's/^/    /'
}

# Write the bad copies from the good database
# One gate input is moved onto its cluster's reset net, and separately the
# cluster that alone reaches some register is removed, then every spare.
cat > "$work/edit.tcl" <<'EOF'
source flow/setup.tcl
source flow/spares.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set folder $::env(EDIT_DIR)

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Find the clusters and their centroids
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> index]} {
        dict lappend clusters $index $inst
    }
}
if {![dict size $clusters]} {
    error "edit: no spare cells in $::env(CHECK_ODB)"
}
set centres {}
dict for {index members} $clusters {
    set x 0.0
    set y 0.0
    foreach inst $members {
        lassign [centre $inst] cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
    }
    dict set centres $index [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# Find a register that one cluster alone reaches
set reach [to_dbu $::spare_reach]
set alone ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$master isBlock]} {
        continue
    }
    if {![$master isSequential] && ![string match sg13g2_*gcp* [$master getName]]} {
        continue
    }
    lassign [centre $inst] x y
    set within {}
    dict for {index point} $centres {
        lassign $point cluster_x cluster_y
        if {abs($cluster_x - $x) + abs($cluster_y - $y) <= $reach} {
            lappend within $index
        }
    }
    if {[llength $within] == 1} {
        set alone [string map {\\ ""} [$inst getName]]
        set removed [lindex $within 0]
        break
    }
}
if {$alone eq ""} {
    error "edit: every register is reached by two clusters or none"
}

# Move one gate input of the first cluster onto the reset net
set first [lindex [lsort -integer [dict keys $clusters]] 0]
set gate NULL
set flop NULL
foreach name [lsort [lmap inst [dict get $clusters $first] {$inst getName}]] {
    set inst [$block findInst $name]
    if {[[$inst getMaster] isSequential]} {
        set flop $inst
    } elseif {$gate eq "NULL" && ![string match *_tie [$inst getName]]} {
        set gate $inst
    }
}
if {$gate eq "NULL" || $flop eq "NULL"} {
    error "edit: spare_$first has no gate or no flop"
}
foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
        set pin $iterm
        break
    }
}
set tie_net [$pin getNet]
set pin_name [$gate getName]/[[$pin getMTerm] getName]
$gate setDoNotTouch 0
$pin disconnect
$pin connect [[$flop findITerm RESET_B] getNet]
$gate setDoNotTouch 1
write_db $folder/untied.odb
puts "edit: untied $pin_name"

# Restore the input and remove the lone cluster
$gate setDoNotTouch 0
$pin disconnect
$pin connect $tie_net
$gate setDoNotTouch 1
foreach inst [dict get $clusters $removed] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
write_db $folder/removed.odb
puts "edit: removed spare_$removed, alone reaching $alone"

# Remove every spare
dict unset clusters $removed
dict for {index members} $clusters {
    foreach inst $members {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
write_db $folder/none.odb
puts "edit: removed every spare"
EOF

echo "check_spares_test: writing the bad copies of $db"
if ! CHECK_ODB="$db" EDIT_DIR="$work" openroad -no_init -no_splash -exit "$work/edit.tcl" > "$work/edit.log" 2>&1; then
  echo "check_spares_test: the bad copies could not be written, log:"
  cat "$work/edit.log"
  exit 1
fi
grep '^edit:' "$work/edit.log" | sed 's/^/    /'
untied=$(sed -n 's/^edit: untied //p' "$work/edit.log")
if [ -z "$untied" ]; then
  echo "check_spares_test: the edit session named no untied pin"
  exit 1
fi

run good pass "" "$db"
run untied fail "$untied is on" "$work/untied.odb"
run removed fail "FAIL  register reach" "$work/removed.odb"
run none fail "no spare cells found" "$work/none.odb"
run absent fail "does not exist" "$work/absent.odb"

echo "check_spares_test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
