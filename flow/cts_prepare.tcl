# Anguilla-OCC clock tree preparation

source [file join [file dirname [info script]] setup.tcl]

# Take the SRAM clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from the capture flops beside their outputs. They rejoin the register
# tree after it is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm A_CLK]
    set net [$pin getNet]
    lappend ::sram_clocks [list [$inst getName] [$net getName]]
    $pin disconnect
}
puts "cts: took [llength $::sram_clocks] SRAM clock pins off their nets"
