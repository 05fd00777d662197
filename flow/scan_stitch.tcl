# NETLIST QUERIES
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return NULL
}

proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# The clock port that reaches a clock pin through buffers, inverters and clock gates.
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The flop that drives a data pin through buffers and inverters alone, or NULL.
proc launching_flop {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} { return $inst }
        if {![is_repeater $master]} { return NULL }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock gate whose output clocks a flop, or "" for a flop on the ungated tree.
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} { return [$cell getName] }
        if {![is_repeater [$cell getMaster]]} { return "" }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

# North to south in bands, alternating west and east, or south to north with upward set. An item
# is its x, its y and what it stands for.
proc serpentine {items band upward} {
    set keyed {}
    foreach item $items {
        lassign $item x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [lindex $item 2]]
    }
    set order [expr {$upward ? "-increasing" : "-decreasing"}]
    set sorted [lsort -integer $order -index 0 [lsort -integer -increasing -index 1 $keyed]]
    return [lmap entry $sorted { lindex $entry 2 }]
}

# Down the west half of a strip and up the east half.
proc sweep {items band} {
    set by_x [lsort -integer -index 0 $items]
    set half [expr {[llength $by_x] / 2}]
    set west [serpentine [lrange $by_x 0 [expr {$half - 1}]] $band 0]
    concat $west [serpentine [lrange $by_x $half end] $band 1]
}

# The flops of one clock gate, each the nearest to the one before.
proc nearest_first {flops x y} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance inf
        set index 0
        foreach flop $flops {
            lassign [center $flop] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$distance < $best_distance} { set best $index; set best_distance $distance }
            incr index
        }
        set flop [lindex $flops $best]
        lappend order $flop
        lassign [center $flop] x y
        set flops [lreplace $flops $best $best]
    }
    return $order
}

# Flops behind one clock gate form a group at its centroid, and each ungated flop stands alone.
proc stitch_units {flops} {
    set groups {}
    set units {}
    foreach flop $flops {
        set gate [clock_gate $flop]
        if {$gate eq ""} {
            lappend units [list {*}[center $flop] free [list $flop]]
        } else {
            dict lappend groups $gate $flop
        }
    }
    dict for {gate members} $groups {
        set sum_x 0
        set sum_y 0
        foreach flop $members {
            lassign [center $flop] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        lappend units [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] gated $members]
    }
    return $units
}

# One sweep over the gated groups, then one over the ungated flops, so that consecutive flops
# share a clock gate or sit near each other on the ungated tree.
proc chain_order {units band} {
    set gated {}
    set free {}
    foreach unit $units {
        lassign $unit x y kind members
        if {$kind eq "gated"} {
            lappend gated [list $x $y $members]
        } else {
            lappend free [list $x $y [lindex $members 0]]
        }
    }
    set flops {}
    set groups [sweep $gated $band]
    if {[llength $groups]} {
        set x [lindex [center [lindex $groups 0 0]] 0]
        set y [[[ord::get_db_block] getCoreArea] yMax]
        foreach members $groups {
            set ordered [nearest_first $members $x $y]
            lappend flops {*}$ordered
            lassign [center [lindex $ordered end]] x y
        }
    }
    concat $flops [sweep $free $band]
}

# Drops the buffers and tie cells that drove a port before the stitch.
proc drop_placeholder {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![is_repeater $master] && ![string match TIE* [$master getName]]} {
        error "scan stitch: [$net getName] is driven by [$inst getName] ([$master getName]), not a placeholder"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
        if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
            drop_placeholder $input
            odb::dbNet_destroy $input
        }
    }
}

proc new_instance {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set box [$block getCoreArea]
    set x [expr {max([$box xMin], min($x, [$box xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$box yMin], min($y, [$box yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# FLOPS BY CLOCK
# Spare flops have their clock tied and stay off the chains until a metal change uses them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_flops {}
set ring_flops {}
set domain {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    dict set domain $inst $source
    switch -- $source {
        clk { lappend clock_flops $inst }
        clk_ring { lappend ring_flops $inst }
        default { error "scan stitch: [$inst getName] is clocked by '$source'" }
    }
}

# A flop whose data comes straight from the other clock is a synchronizer's first stage.
set first_stages {}
foreach inst [concat $clock_flops $ring_flops] {
    set launcher [launching_flop [[$inst findITerm D] getNet]]
    if {$launcher ne "NULL" && [dict exists $domain $launcher]
        && [dict get $domain $launcher] ne [dict get $domain $inst]} {
        lappend first_stages $inst
    }
}
set first_stages [lsort -unique $first_stages]

# CLOCK GATES
set gate_sizes {}
set ungated 0
foreach unit [stitch_units [concat $clock_flops $ring_flops]] {
    if {[lindex $unit 2] eq "gated"} { lappend gate_sizes [llength [lindex $unit 3]] } else { incr ungated }
}
puts "scan stitch: [llength $gate_sizes] clock gates of 1 to [tcl::mathfunc::max 1 {*}$gate_sizes] flops,\
    $ungated ungated flops"

# CHAINS
# Chains 0 to 6 share the clk flops in strips of equal count from west to east, and chain 7 takes
# the clk_ring flops. The strips are cut from the clock gates' groups in order of x, so a group is
# split only where a strip ends. Each chain runs south along the west half of its strip and back
# north along the east half, once over the gated groups and once over the ungated flops, so that
# it starts and ends near the scan ports on the north edge. Neighbours behind different gates see
# the skew between the gates in shift, and a chain stitched by location alone took most of the
# design's hold buffers there. QN feeds the next SI, so every stage inverts.
set clock_chains 7
set band [expr {5 * $dbu}]
set by_x {}
foreach unit [lsort -integer -index 0 [stitch_units $clock_flops]] {
    lappend by_x {*}[lindex $unit 3]
}
set count [llength $by_x]
set chains {}
for {set chain 0} {$chain < $clock_chains} {incr chain} {
    set from [expr {$count * $chain / $clock_chains}]
    set to [expr {$count * ($chain + 1) / $clock_chains - 1}]
    lappend chains [chain_order [stitch_units [lrange $by_x $from $to]] $band]
}
lappend chains [chain_order [stitch_units $ring_flops] $band]

set chain 0
foreach flops $chains {
    if {![llength $flops]} { error "scan stitch: chain $chain is empty" }

    # A chain must not end on a synchronizer's first stage, whose output would then reach a port.
    set last [expr {[llength $flops] - 1}]
    while {$last >= 0 && [lindex $flops $last] in $first_stages} { incr last -1 }
    if {$last < 0} { error "scan stitch: chain $chain holds first stages only" }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    # Both ends of a chain pass an AND gate with scan_en, so that in functional mode the scan
    # ports carry a constant and need no timing exception. A buffer stands between each gate and
    # its port, as at every other port.
    set scan_enable [[$block findBTerm scan_en] getNet]
    lassign [center [lindex $flops 0]] x y
    set buffer [new_instance BUFx2_ASAP7_75t_L scan_in_buffer_$chain $x $y]
    [$buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $buffered
    set gate [new_instance AND2x2_ASAP7_75t_L scan_in_gate_$chain $x $y]
    [$gate findITerm A] connect $buffered
    [$gate findITerm B] connect $scan_enable
    set previous [odb::dbNet_create $block scan_in_gated_$chain]
    [$gate findITerm Y] connect $previous
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
        }
        set previous [$output getNet]
    }

    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    drop_placeholder $port_net
    lassign [center [lindex $flops end]] x y
    set gate [new_instance AND2x2_ASAP7_75t_L scan_out_gate_$chain $x $y]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    set gated [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm Y] connect $gated
    set buffer [new_instance BUFx2_ASAP7_75t_L scan_out_buffer_$chain $x $y]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $port_net
    puts "scan stitch: chain $chain, [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    set changes 0
    set length 0
    foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
        if {[clock_gate $flop] ne [clock_gate $previous]} { incr changes }
        lassign [center $previous] from_x from_y
        lassign [center $flop] to_x to_y
        incr length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    }
    puts [format "scan stitch: chain %d, %d changes of clock gate, %.0f um between flops" $chain $changes \
        [expr {double($length) / $dbu}]]
    incr chain
}
puts "scan stitch: [llength $first_stages] synchronizer first stages kept off the chain ends"
puts "scan stitch: $spare_flops spare flops left off the chains"

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. Leaf buffers drive up to 24 pins within a 20 um
# bin, mid buffers up to 16 leaves within 60 um, and one root buffer beside the port drives the mids.
# Buffers and inverter pairs that placement put on scan_en are taken out first, and the pins
# behind them join the tree. A pin behind an odd number of inverters would be a logic load.
proc scan_enable_pins {net inverted} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master -> kind]} {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                lappend pins {*}[scan_enable_pins $output [expr {$inverted ^ ($kind eq "INV")}]]
                odb::dbNet_destroy $output
            }
        } elseif {$inverted} {
            error "scan stitch: [$inst getName] takes scan_en inverted"
        } else {
            lappend pins $iterm
        }
    }
    return $pins
}
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [scan_enable_pins $scan_enable 0]

proc build_level {items size limit master prefix} {
    set block [ord::get_db_block]
    set groups {}
    foreach item $items {
        lassign [lindex $item 1] x y
        dict lappend groups "[expr {int($x / $size)}],[expr {int($y / $size)}]" $item
    }
    set drivers {}
    set index 0
    dict for {key members} $groups {
        set members [lsort -integer -index 0 [lmap member $members { list [lindex $member 1 0] $member }]]
        set members [lmap member $members { lindex $member 1 }]
        for {set from 0} {$from < [llength $members]} {incr from $limit} {
            set part [lrange $members $from [expr {$from + $limit - 1}]]
            set sum_x 0
            set sum_y 0
            foreach member $part {
                set sum_x [expr {$sum_x + [lindex $member 1 0]}]
                set sum_y [expr {$sum_y + [lindex $member 1 1]}]
            }
            set x [expr {$sum_x / [llength $part]}]
            set y [expr {$sum_y / [llength $part]}]
            set buffer [new_instance $master ${prefix}_$index $x $y]
            set net [odb::dbNet_create $block ${prefix}_net_$index]
            [$buffer findITerm Y] connect $net
            foreach member $part {
                set iterm [lindex $member 0]
                if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
                $iterm connect $net
            }
            lappend drivers [list [$buffer findITerm A] [list $x $y]]
            incr index
        }
    }
    return $drivers
}

set pins {}
foreach iterm $loads {
    lassign [center [$iterm getInst]] x y
    lappend pins [list $iterm [list $x $y]]
}
set leaves [build_level $pins [expr {20 * $dbu}] 24 BUFx4f_ASAP7_75t_L scan_en_leaf]
set mids [build_level $leaves [expr {60 * $dbu}] 16 BUFx8_ASAP7_75t_L scan_en_mid]

set port_box [[$block findBTerm scan_en] getBBox]
set root [new_instance BUFx12f_ASAP7_75t_L scan_en_root [$port_box xMin] [$port_box yMin]]
set root_net [odb::dbNet_create $block scan_en_root_net]
[$root findITerm Y] connect $root_net
foreach mid $mids {
    [lindex $mid 0] connect $root_net
}
[$root findITerm A] connect $scan_enable
puts "scan stitch: scan_en tree of [llength $leaves] leaves and [llength $mids] mid buffers for [llength $loads] pins"

global_connect

# TIMING AT GLOBAL PLACEMENT
estimate_parasitics -placement
puts "scan stitch: global placement worst slack [format %.1f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps"
