set block [ord::get_db_block]

# LEAF NETS
# A leaf net is driven by a tree buffer whose chain reaches its root port through buffers alone,
# so an SRAM never lands behind a clock gate.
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

proc is_register_clock {iterm} {
    expr {[[$iterm getMTerm] getName] eq "CLK" &&
          [regexp {^(DFF|SDF|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]]}
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [$inst findITerm Y]
    set net [$out getNet]
    if {$net eq "NULL"} continue
    set registers 0
    foreach iterm [$net getITerms] { if {[is_register_clock $iterm]} { incr registers } }
    if {!$registers} continue
    set in_net [[$inst findITerm A] getNet]
    if {$in_net eq "NULL" || [root_port $in_net] eq ""} continue
    lappend leaves [list $inst $net [root_port $in_net]]
}

# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own, fed from the net above the nearest leaf buffer of its
# clock. Hung straight on a leaf net, the long wire to the SRAM delayed that leaf's registers by
# over 100 ps. The buffer stands halfway along the way from that leaf buffer to the pin: placed
# at the pin, the SRAMs up to 97 um away were the latest clock pins of the routed tree (run
# cts-03).
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster $::env(CTS_BUFFER)]
foreach entry $::sram_clock_pins {
    lassign $entry pin old_net
    set sram [$pin getInst]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} { lassign [$sram getLocation] pin_x pin_y }
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf inst net port
        if {$port ne $old_net} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} { set best $inst; set best_distance $distance }
    }
    if {$best eq ""} { error "clock tree: no leaf buffer of $old_net for [$sram getName]" }
    set feed [[$best findITerm A] getNet]
    set name [string map {. _} [$sram getName]]
    set buffer [odb::dbInst_create $block $clock_buffer clkbuf_sram_$name]
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [$best getLocation] leaf_x leaf_y
    $buffer setLocation [expr {int(($pin_x + $leaf_x) / 2)}] [expr {int(($pin_y + $leaf_y) / 2)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %s fed from %s, %.1f um from %s" [$sram getName] [$feed getName] \
        [expr {$best_distance / double($dbu)}] [$best getName]]
}
global_connect
detailed_placement

# TRUNK RULE
# Nets between tree buffers get double spacing on M5 and M6, and the nets at the registers keep
# the default. The router drops a rule of double width there, spacing and all, because M5 and
# M6 have no vias as wide as such a wire (DRT-9973).
create_ndr -name clock_trunk -spacing {M5:M6 *2}
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers 0
    foreach iterm [$net getITerms] { if {[is_register_clock $iterm]} { incr registers } }
    if {$registers} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
}
puts "clock tree: $trunks trunk nets with double spacing"

# CONSTRAINTS AGAIN
# The port budgets count from the mean arrival of the tree, so the SDC is read again once it
# stands.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# SHIFT PATHS
# scan_en and test_mode are left free in the flow, so that hold repair also sees the shift paths
# between chained flops. Their own paths are timed in shift mode at sign-off, not here.
# With scan_en free, the scan ports' paths through their AND gates would be timed against the
# functional period, which only shift mode's slower clocks have to meet.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

estimate_parasitics -placement
file mkdir $::env(FLOW_OUT)/cts
source scripts/clock_report.tcl
clock_report $::env(FLOW_OUT)/cts/clock_tree.txt

# TREE BEFORE REPAIR
write_db $::env(RESULTS_DIR)/4_0_tree.odb

# REPAIR
# HOLD_REPAIR_ARGS carries the router's own options for hold repair, set with the tool. Every port
# meets a buffer first, and this repair had removed the one behind rd_db_ready (run route-10), so
# it keeps the buffers it finds.
set hold_options [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_options \
    -repair_tns 100 -skip_buffer_removal -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
clock_report $::env(FLOW_OUT)/cts/clock_repaired.txt
