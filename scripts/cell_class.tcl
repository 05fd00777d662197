# CELL CLASSES FOR THE THRESHOLD-VOLTAGE SWAP
# Clock tree buffers and clock gates set the clock's arrivals and stay with the tree, as does
# any other cell with a pin on a clock net (the clock port's buffer). The port buffers and every
# cell from a functional input to its first registers, and from the last registers to an output,
# those registers included, keep the port timing of the hand-off views. Taps, fill and decap leak
# nothing in the Liberty views, and the SRAMs come in one flavor. Flops stay too, since a flop's
# clock pin is a load of the tree: RVT flops make their leaves earlier, which moves the mean clock
# arrival that the port budgets refer to. The rest of the logic and the hold cells may be swapped.
proc on_clock_net {inst} {
    set flop [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {$flop && [[$term getMTerm] getName] eq "CLK"} continue
        return 1
    }
    return 0
}

# The port cones, found once by tracing the timing graph from the functional inputs to the first
# registers and back from the outputs to the last ones. The test ports are held in functional
# mode, and the clocks belong to the tree.
set port_cone [dict create]
proc find_port_cones {} {
    global port_cone
    set held {clk clk_ring scan_en test_mode scan_in* scan_out*}
    set inputs [get_ports -quiet $held]
    set from {}
    foreach port [all_inputs] {
        if {[lsearch -exact $inputs $port] < 0} { lappend from $port }
    }
    set to {}
    set outputs [get_ports -quiet scan_out*]
    foreach port [all_outputs] {
        if {[lsearch -exact $outputs $port] < 0} { lappend to $port }
    }
    foreach cell [concat [get_fanout -from $from -flat -only_cells] [get_fanin -to $to -flat -only_cells]] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL"} { dict set port_cone [$inst getName] 1 }
    }
    return [dict size $port_cone]
}

proc cell_class {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master]} { return sram }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} { return fill }
    if {[string match ICG* $master] || [string match clkbuf* $name]} { return clock }
    if {[on_clock_net $inst]} { return clock }
    if {[regexp {^(input|output)[0-9]+$} $name] || [dict exists $::port_cone $name]} { return port }
    if {[regexp {^(SDF|DFF)} $master]} { return flop }
    if {[string match hold* $name]} { return hold }
    return logic
}

proc swappable {class} {
    expr {$class in {logic hold}}
}

proc flavor {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} { return $tag }
    return ""
}

# The twin of another flavor, where the Liberty and physical views both have it.
proc twin {master tag} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$tag" name
    set cell [get_lib_cells -quiet */$name]
    if {$cell eq "" || [[ord::get_db] findMaster $name] eq "NULL"} { return "" }
    return [lindex $cell 0]
}

# The physical views of the flavors that the database does not hold yet.
proc read_flavor_views {lefs} {
    set have {}
    foreach lib [[ord::get_db] getLibs] { lappend have [$lib getName] }
    foreach lef $lefs {
        set name [file rootname [file tail $lef]]
        if {[string match asap7sc7p5t_28_*_1x_* $name] && [lsearch -exact $have $name] < 0} {
            read_lef -library $lef
        }
    }
}
