# Placement checks for CI

source [file join [file dirname [info script]] setup.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set mode $::env(MODE)
set failures 0

# Report a failed check and count it
proc fail {message} {
    upvar failures failures
    puts "check: FAIL $message"
    incr failures
}

# Read the constraints and refuse names that match nothing
puts "check: reading the constraints in mode $mode"
with_output_to_variable messages {
    source $::env(OCC_SDC)
}
puts $messages
foreach line [split $messages \n] {
    if {[regexp {STA-\d+|not found|matches nothing} $line]} {
        fail "constraint: $line"
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Refuse unconstrained endpoints, missing clocks and loops
puts "check: timing setup"
with_output_to_variable findings {
    check_setup -verbose
}
if {[string trim $findings] ne ""} {
    puts $findings
    fail "check_setup found problems in mode $mode"
}

# Refuse illegal macros
puts "check: macros"
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fail "macro $name has orientation [$inst getOrient]"
    }
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second || [string compare [$first getName] [$second getName]] > 0} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
puts "check: [llength $macros] macros"

# Refuse supply pins off the grid
puts "check: supplies"
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$open > 10} {
    fail "[expr {$open - 10}] more supply pins are unconnected"
}
# Cells are not yet on rows, so only the grid itself is traced.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} result] || !$result} {
        fail "power grid check on $net: $result"
    }
}

if {$failures} {
    puts "check: $failures failures in mode $mode"
    exit 1
}
puts "check: mode $mode passed"
