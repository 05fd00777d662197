source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco_0_start.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir
set log [open $report_dir/eco.txt w]
proc note {text} {
    puts "eco: $text"
    puts $::log $text
    flush $::log
}

# The database escapes the brackets of an instance name that is not a bus, as the netlist's
# escaped names of registers are.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
    string map {\\[ [ \\] ]} $name
}

# CONSTRAINTS
# As in the repair after the clock tree: scan_en and test_mode are left free, so that hold repair
# also sees the shift paths of the new chain links.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# Extracted wires, through a SPEF, so that timing sees them.
proc extracted_timing {file} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $file
    read_spef $file
}

# START STATE
set start_places [dict create]
set start_count 0
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
    incr start_count
}
note "start: $start_count instances"
extracted_timing $report_dir/start.spef
set start_setup [worst_slack -max]
set start_hold [worst_slack -min]

# FILL
# Fill and decap cells fill every free site of the routed block, so they leave before the new
# cells come in and are placed again at the end.
set fill_patterns [lmap cell $::env(FILL_CELLS) { string cat $cell * }]
set fill_removed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $fill_patterns {
        if {[string match $pattern $master]} {
            odb::dbInst_destroy $inst
            incr fill_removed
            break
        }
    }
}
note "fill: $fill_removed cells removed"

global_route -start_incremental

# NET REFERENCES
# A reference from the cone file is a net of the ECO, an output pin of the layout or an input
# port. An input port is taken behind its port buffer.
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc reference_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch -- $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
            return $net
        }
        pin {
            set inst [$block findInst [db_name $name]]
            if {$inst eq "NULL"} { error "eco: no instance $name in the layout" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_[string map {. _ / _ \[ _ \] _ \$ _} $name]_$pin"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "eco: no port $name" }
            set net [$bterm getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            return $net
        }
    }
    error "eco: bad reference $reference"
}

# The first cell up a net's driver side that is not a buffer, with its output pin.
proc logic_driver {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return [list [plain_name [$inst getName]] [[$driver getMTerm] getName]] }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# NEW CELLS
set new_insts {}
set cells_added 0
foreach entry $eco_cells {
    lassign $entry name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    foreach connection $pins {
        lassign $connection pin reference
        set net [reference_net $reference]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend new_insts $inst
    incr cells_added
}

# NEW REGISTERS
# Each new flop is the scan twin of the flop that synthesis chose, as in the scan swap.
set new_flops {}
foreach entry $eco_new_registers {
    lassign $entry name master_name data output
    if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
        error "eco: $name is a $master_name, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_$suffix] [db_name $name]]
    set net [reference_net $data]
    [$inst findITerm D] connect $net
    touch $net
    set net [reference_net [list net $output]]
    [$inst findITerm QN] connect $net
    touch $net
    lappend new_insts $inst
    lappend new_flops $inst
    incr cells_added
}
note "cells: $cells_added added, [llength $new_flops] of them flops"

# CHANGED REGISTERS
# A register whose new input logic ends in the same cell as before keeps its data net, and with
# it any hold cell in front of its pin.
set old_data_nets {}
set rewired 0
foreach entry $eco_changed_registers {
    lassign $entry name reference
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "eco: no register $name in the layout" }
    set pin [$inst findITerm D]
    lassign $reference kind cell cell_pin
    if {$kind eq "pin" && [logic_driver [$pin getNet]] eq [list $cell $cell_pin]} continue
    set net [reference_net $reference]
    lappend old_data_nets [$pin getNet]
    touch [$pin getNet]
    $pin disconnect
    $pin connect $net
    touch $net
    incr rewired
}
note "registers: $rewired of [llength $eco_changed_registers] changed registers take new input logic"

# CHANGED CLOCK GATES
# A changed register behind a clock gate also takes the gate's new enable logic. The gate found
# up the register's clock tree must clock exactly the registers that the new netlist puts
# behind it.
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return NULL }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return $driver }
        if {![regexp {^(BUF|INV)} $master]} { return NULL }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

proc gated_registers {gate} {
    set found {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$inst getMaster] isSequential]} {
                lappend found [plain_name [$inst getName]]
            }
        }
    }
    lsort $found
}

set regated 0
foreach entry $eco_changed_gates {
    lassign $entry members reference
    set gate [clock_gate_of [$block findInst [db_name [lindex $members 0]]]]
    if {$gate eq "NULL"} { error "eco: no clock gate in front of [lindex $members 0]" }
    if {[gated_registers $gate] ne [lsort $members]} {
        error "eco: [$gate getName] clocks [join [gated_registers $gate] {, }], not [join $members {, }]"
    }
    set pin [$gate findITerm ENA]
    lassign $reference kind cell cell_pin
    if {$kind eq "pin" && [logic_driver [$pin getNet]] eq [list $cell $cell_pin]} continue
    set net [reference_net $reference]
    lappend old_data_nets [$pin getNet]
    touch [$pin getNet]
    $pin disconnect
    $pin connect $net
    touch $net
    incr regated
}
note "clock gates: $regated of [llength $eco_changed_gates] gates in front of changed registers take a new enable"

# DEAD LOGIC
# The old input logic of the rewired registers is removed back to the first cell that still has
# another load.
set cells_removed {}
proc sweep {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set inputs {}
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} return
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
        }
        lappend ::cells_removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    dict unset ::touched $name
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        touch [[ord::get_db_block] findNet $input]
        sweep $input
    }
}
foreach net [lsort -unique [lmap net $old_data_nets { $net getName }]] { sweep $net }
note "cells: [llength $cells_removed] removed"
set channel [open $report_dir/removed_cells.txt w]
puts $channel [join $cells_removed \n]
close $channel

# PLACEMENT
# A new cell starts at the mean of the placed pins it connects to, and cells that reach only
# other new cells follow in later rounds. The legalizer then moves new cells alone.
proc connected_places {inst placed} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} continue
            lappend points [dict get $placed [$other_inst getName]]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [$box xMin] [$box yMin]]
        }
    }
    return $points
}
set placed [dict create]
dict for {name place} $start_places {
    if {[$block findInst $name] ne "NULL"} { dict set placed $name $place }
}
set unplaced $new_insts
for {set round 0} {$round < 10 && [llength $unplaced]} {incr round} {
    set later {}
    set found {}
    foreach inst $unplaced {
        set points [connected_places $inst $placed]
        if {![llength $points]} { lappend later $inst; continue }
        set sum_x 0
        set sum_y 0
        foreach point $points {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        lappend found [list $inst [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
    foreach entry $found {
        lassign $entry inst x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] [list $x $y]
    }
    set unplaced $later
}
if {[llength $unplaced]} { error "eco: [llength $unplaced] new cells connect to nothing placed" }

proc legalize {} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $::start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
legalize
write_db $::env(RESULTS_DIR)/eco_1_cones.odb

# CLOCK
proc root_port {net} {
    while {1} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
}

proc centroid {net} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {!$count} { return "" }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count
}

# The nearest candidate net that still has room, and its place in the list with one more load.
proc nearest {candidates inst limit} {
    lassign [$inst getLocation] x y
    set best -1
    set best_distance inf
    set index 0
    foreach candidate $candidates {
        lassign $candidate net cx cy loads added
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$added < $limit && $distance < $best_distance} { set best $index; set best_distance $distance }
        incr index
    }
    if {$best < 0} { error "eco: no candidate with room for [$inst getName]" }
    return $best
}

# A new flop hangs on a leaf of the ungated clk tree, so no clock gate or tree buffer is added.
# A leaf takes at most two new flops, so that the arrival and slew of its old flops barely move
# and their hold stays as signed off.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        if {[$iterm isInputSignal] && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} { incr flops }
    }
    if {$driver eq "NULL" || !$flops || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {[root_port [[$driver findITerm A] getNet]] ne "clk"} continue
    lappend leaves [list $net {*}[centroid $net] 0]
}
if {![llength $leaves]} { error "eco: no ungated leaf of clk" }
foreach flop $new_flops {
    set index [nearest $leaves $flop 2]
    set leaf [lindex $leaves $index 0]
    lset leaves $index 4 [expr {[lindex $leaves $index 4] + 1}]
    [$flop findITerm CLK] connect $leaf
    touch $leaf
    note "clock: [$flop getName] on [$leaf getName]"
}

# SCAN ENABLE
# A leaf buffer of the scan_en tree drives at most 24 pins, as the stitch built it.
set enables {}
foreach net [$block getNets] {
    if {![string match scan_en_leaf_net_* [$net getName]]} continue
    lassign [centroid $net] x y loads
    lappend enables [list $net $x $y $loads $loads]
}
if {![llength $enables]} { error "eco: no scan_en leaf net" }
foreach flop $new_flops {
    set index [nearest $enables $flop 24]
    set net [lindex $enables $index 0]
    lset enables $index 4 [expr {[lindex $enables $index 4] + 1}]
    [$flop findITerm SE] connect $net
    touch $net
}

# SCAN CHAIN
# The new flops join the end of the clk chain that ends nearest to them, ahead of its output gate,
# each the nearest to the one before. The stitch lines of the placement log are written again
# with that chain's new length and last flop, for the chain checks.
set sum_x 0
set sum_y 0
foreach flop $new_flops {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set count [llength $new_flops]
set chain_ends {}
for {set chain 0} {$chain < 7} {incr chain} {
    set gate [$block findInst scan_out_gate_$chain]
    if {$gate eq "NULL"} { error "eco: no output gate of chain $chain" }
    lassign [$gate getLocation] x y
    lappend chain_ends [list $chain $x $y]
}
set chain ""
set best_distance inf
foreach entry $chain_ends {
    lassign $entry index x y
    set distance [expr {abs($x - $sum_x / $count) + abs($y - $sum_y / $count)}]
    if {$distance < $best_distance} { set chain $index; set best_distance $distance }
}
set gate_input [[$block findInst scan_out_gate_$chain] findITerm A]
set previous [$gate_input getNet]
touch $previous
$gate_input disconnect
lassign [[$block findInst scan_out_gate_$chain] getLocation] x y
set remaining $new_flops
set order {}
while {[llength $remaining]} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $remaining {
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} { set best $index; set best_distance $distance }
        incr index
    }
    set flop [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    lappend order $flop
    lassign [$flop getLocation] x y
}
foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
}
$gate_input connect $previous
touch $previous

set stitch_in [open $::env(ECO_STITCH_LOG)]
set stitch_out [open $report_dir/stitch.log w]
foreach line [split [read $stitch_in] \n] {
    if {![regexp {scan stitch: chain (\d+), (\d+) flops, from (\S+) to (\S+)} $line -> index length first last]} continue
    if {$index == $chain} {
        set length [expr {$length + [llength $order]}]
        set last [[lindex $order end] getName]
    }
    puts $stitch_out "scan stitch: chain $index, $length flops, from $first to $last"
}
close $stitch_in
close $stitch_out
note "scan: [llength $order] flops appended to chain $chain, from [[lindex $order 0] getName] to [[lindex $order end] getName]"

global_connect
write_db $::env(RESULTS_DIR)/eco_2_scan.odb

# HOLD
# Every cell of release 1.0 is dont-touch here, so the repair adds hold cells on the new nets
# alone, with the ECO's own margin.
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} { $inst setDoNotTouch 1 }
}
estimate_parasitics -placement
set hold_options [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) {*}$hold_options -skip_buffer_removal
set hold_cells [expr {[llength [$block getInsts]] - $before}]
note "hold: $hold_cells hold cells"
set known [dict create]
foreach inst $new_insts { dict set known [$inst getName] 1 }
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    if {![dict exists $start_places [$inst getName]] && ![dict exists $known [$inst getName]]} {
        lappend new_insts $inst
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
}
legalize
write_db $::env(RESULTS_DIR)/eco_3_hold.odb

# ROUTING
# Every net whose pins changed loses its wires and is routed again, first globally, then in
# detail around the frozen wires.
set moved 0
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $place} { incr moved }
}
if {$moved} { error "eco: $moved start cells moved" }
set rerouted 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
note "routing: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} { source $::env(POST_DETAIL_ROUTE_TCL) }

# The cells that the ECO put in, for the layout picture.
set channel [open $report_dir/added_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]]} { puts $channel [$inst getName] }
}
close $channel

# FILL AGAIN
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(ECO_REPORT_DIR)/mysore_vlpi.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(ECO_REPORT_DIR)/mysore_vlpi.v

# FIGURES
extracted_timing $report_dir/eco.spef
note [format "slack: setup %.1f ps before, %.1f ps after; hold %.1f ps before, %.1f ps after" \
    $start_setup [worst_slack -max] $start_hold [worst_slack -min]]
set new_pins {}
foreach flop $new_flops { lappend new_pins [$flop getName]/D [$flop getName]/SI }
foreach entry $eco_changed_registers { lappend new_pins [db_name [lindex $entry 0]]/D }
set new_pins [get_pins $new_pins]
foreach corner $::env(CORNERS) {
    set setup [lindex [find_timing_paths -to $new_pins -path_delay max -corner $corner -sort_by_slack] 0]
    set hold [lindex [find_timing_paths -to $new_pins -path_delay min -corner $corner -sort_by_slack] 0]
    note [format "new paths, %s: setup %.1f ps at %s, hold %.1f ps at %s" $corner \
        [get_property $setup slack] [get_full_name [get_property $setup endpoint]] \
        [get_property $hold slack] [get_full_name [get_property $hold endpoint]]]
}
source scripts/clock_report.tcl
clock_report $report_dir/clock_tree.txt
close $log
