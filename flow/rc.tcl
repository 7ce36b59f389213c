# Wire parasitics by corner

# Scale the platform's wire capacitance for each corner
# Sign-off extracts once and reads the result with its capacitance scaled by
# 1.12 at the slow corner and 0.88 at the fast one, resistance unchanged. The
# estimates at placement and global route take the same scale, so that repair
# sees sign-off's loads.
set ::occ_rc_scale {slow 1.12 fast 0.88 typ 1.0}
source $::env(PLATFORM_DIR)/setRC.tcl

set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $platform_rc] "\n"]
close $platform_rc

dict for {name scale} $::occ_rc_scale {
    if {[sta::find_scene $name] eq "NULL"} {
        continue
    }
    foreach line $rc_lines {
        set words [regexp -all -inline {\S+} $line]
        set command [lindex $words 0]
        if {$command ni {set_layer_rc set_wire_rc}} {
            continue
        }
        set capacitance [lsearch -exact $words -capacitance]
        if {$capacitance >= 0} {
            set value [lindex $words [expr {$capacitance + 1}]]
            lset words [expr {$capacitance + 1}] [expr {$value * $scale}]
        }
        $command -corner $name {*}[lrange $words 1 end]
    }
    puts "rc: wire capacitance scaled by $scale at corner $name"
}

# Read an extraction once for each corner with sign-off's scaling
# The copies differ from the extraction only in their *C_UNIT line.
proc read_corner_spefs {spef scratch} {
    file mkdir $scratch
    dict for {name scale} $::occ_rc_scale {
        if {[sta::find_scene $name] eq "NULL"} {
            continue
        }
        set copy [file join $scratch [file rootname [file tail $spef]]_$name.spef]
        set in [open $spef r]
        set out [open $copy w]
        set header 1
        while {[gets $in line] >= 0} {
            if {$header && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
                set line "*C_UNIT [expr {$value * $scale}] $unit"
                set header 0
            }
            puts $out $line
        }
        close $in
        close $out
        if {$header} {
            error "rc: no *C_UNIT line in $spef"
        }
        read_spef -corner $name $copy
        puts "rc: [file tail $spef] read at corner $name with capacitance scaled by $scale"
    }
}
