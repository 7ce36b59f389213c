# Placement-legality probe for the routed-database rounds
#
# flow/eco.tcl runs check_placement after its legalization so that an overlap
# stops the round. This probe shows that the call stops a script on a bad
# input: it checks a finished database as it is (must pass), then moves one
# hold buffer onto the capture flop u_win_align.next_capture[65] (the flop of
# the overlap on the 8fd7742 layouts) and checks again (must raise DPL-0033).
# Usage: CHECK_ODB=path openroad -no_init -no_splash -exit scripts/legal_probe.tcl
# Exit 0 when both outcomes are as expected, 1 otherwise.

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "legal_probe: no database, set CHECK_ODB"
    exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set flop [$block findInst {u_win_align.next_capture\[65\]$_DFF_P_}]
set mover "NULL"
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        set mover $inst
        break
    }
}
if {$flop eq "NULL" || $mover eq "NULL"} {
    puts "legal_probe: flop or hold buffer not found"
    exit 1
}
if {[catch {check_placement -verbose} err]} {
    puts "legal_probe: FAIL, the database as built does not pass: $err"
    exit 1
}
puts "legal_probe: database as built passes check_placement"
lassign [$flop getLocation] x y
$mover setLocation [expr {$x + 480}] $y
puts "legal_probe: moved [$mover getName] onto [$flop getName] at ([expr {$x + 480}], $y)"
if {[catch {check_placement -verbose} err]} {
    puts "legal_probe: PASS, check_placement stopped the script: $err"
    exit 0
}
puts "legal_probe: FAIL, check_placement let the overlap through"
exit 1
