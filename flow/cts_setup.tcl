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
puts "clock tree: $gates clock gates changed to $::env(CLOCK_GATE_CELL)"

# PORT BUFFERS
# Every input must meet a buffer first. Port buffering left rd_db_ready without one (run route-10),
# so any input other than a clock that still drives logic directly gets its buffer here.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $clock_ports $name] >= 0} continue
    set buffered 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
    }
    if {$buffered} continue
    regsub -all {[^A-Za-z0-9_]} $name _ base
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx3_ASAP7_75t_SL \
        -buffer_name port_buffer_$base -net_name ${base}_buffered
    incr port_buffers
}
puts "clock tree: $port_buffers input ports buffered"
detailed_placement
