# CLOCK WIRES
# The platform estimates clock wires at M2's resistance. The trunks run on M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# Left on the clock net, the SRAMs would get a macro tree of their own and be clocked well ahead
# of their capture flops. They are taken off here and join the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the clock"

# CLOCK GATES
# The RTL instantiates the smallest gate. Behind it, the summary's gated branches were the
# latest clock pins of the routed tree (run route-06), so the tree gets a stronger SLVT gate of
# the same function.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L"} continue
    $inst swapMaster $gate_master
    incr gates
}
detailed_placement
puts "clock tree: $gates clock gates changed to $::env(CLOCK_GATE_CELL)"
