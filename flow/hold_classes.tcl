source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
source $::env(LAYER_PARASITICS_FILE)

set stage $::env(HOLD_STAGE)
set report_dir $::env(STAGE_DIR)
file mkdir $report_dir
if {[llength $::env(CORNERS)] != 1} { error "hold classes: load one corner alone, not $::env(CORNERS)" }
set corner [lindex $::env(CORNERS) 0]

# PARASITICS AND CONSTRAINTS
# Before the tree the clocks are ideal. As in the flow after the tree, scan_en and test_mode are
# left free, so that shift and capture paths are timed together.
if {$stage eq "route"} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
if {$stage ne "place"} { set ::clock_tree_built 1 }
read_sdc $::env(SDC_DIR)/func.sdc
if {$stage ne "place"} { set_propagated_clock [all_clocks] }
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# NETLIST QUERIES
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_hold_cell {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The cell that drives a clock pin, and the clock gate above it, or "none".
proc clock_cells {inst} {
    set net [[$inst findITerm CLK] getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [list port none] }
    set leaf [[$driver getInst] getName]
    while {$driver ne "NULL"} {
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} { return [list $leaf [$cell getName]] }
        if {![regexp {^(BUF|INV)} $master]} break
        set driver [driver_of [[$cell findITerm A] getNet]]
    }
    return [list $leaf none]
}

# The flop whose QN feeds an SI pin through repeaters alone, or NULL.
proc chain_previous {flop} {
    set net [[$flop findITerm SI] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {[regexp {^SDF} [[$inst getMaster] getName]]} { return $inst }
        if {![is_repeater $inst]} { return NULL }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# How the clocks of two chained flops relate. Ungated into gated captures a gate delay after the
# launch, which is the hold case; gated into ungated is the safe direction.
proc link_kind {launch capture} {
    lassign [clock_cells $launch] launch_driver launch_gate
    lassign [clock_cells $capture] capture_driver capture_gate
    if {$launch_driver eq $capture_driver} { return same_driver }
    if {$launch_gate eq "none" && $capture_gate eq "none"} { return between_leaves }
    if {$launch_gate eq "none"} { return ungated_into_gated }
    if {$capture_gate eq "none"} { return gated_into_ungated }
    if {$launch_gate eq $capture_gate} { return same_gate }
    return between_gates
}
set link_kinds {same_driver same_gate between_gates between_leaves ungated_into_gated gated_into_ungated}

proc pin_name {inst pin} {
    return "[string map {\\ {}} [$inst getName]]/$pin"
}

# CLASS OF A HOLD PATH
# Paths into or out of an SRAM come first, then paths from or to a port. A shift path runs from
# one chained flop to the SI pin of the next.
proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    foreach pin [list $start $end] {
        if {[string first / [get_full_name $pin]] < 0} continue
        if {[[[db_inst $pin] getMaster] isBlock]} { return sram }
    }
    foreach pin [list $start $end] {
        if {[string first / [get_full_name $pin]] < 0} { return port }
    }
    if {[get_property $end lib_pin_name] eq "SI"} { return shift }
    return functional
}

proc worst_hold_path {pin} {
    lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0
}

set block [ord::get_db_block]
set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
proc db_inst {pin} {
    dict get $::instances [get_full_name [$pin instance]]
}

set classes {shift functional sram port}
foreach class $classes {
    dict set endpoints $class 0
    dict set worst $class ""
    dict set cells $class 0
    dict set fed $class {}
}

# HOLD-CRITICAL ENDPOINTS
set critical_ps 20
set critical [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $critical_ps]
set shift_paths {}
foreach path $critical {
    set class [path_class $path]
    set slack [get_property $path slack]
    dict incr endpoints $class
    if {[dict get $worst $class] eq "" || $slack < [dict get $worst $class]} { dict set worst $class $slack }
    if {$class eq "shift"} { lappend shift_paths $path }
}

# HOLD CELLS BY THE ENDPOINT THEY FEED
# Each hold cell is followed through hold cells and buffers to the pins that it delays. A cell
# that feeds endpoints of more than one class counts as shared.
proc fed_pins {net} {
    set pins {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend pins [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_hold_cell $inst] || [is_repeater $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend pins {*}[fed_pins $output] }
        } else {
            lappend pins [list pin [pin_name $inst [[$iterm getMTerm] getName]]]
        }
    }
    return $pins
}

set hold_cells 0
set shared 0
set cells_by_link {}
set pin_class {}
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} continue
    incr hold_cells
    set found {}
    foreach entry [fed_pins [[$inst findITerm Y] getNet]] {
        lassign $entry kind name
        if {![dict exists $pin_class $name]} {
            set pin [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
            if {[llength $pin] != 1} { error "hold classes: $name names [llength $pin] pins" }
            set path [worst_hold_path $pin]
            # A pin with no hold check of its own (a logic input) counts with the functional paths.
            dict set pin_class $name [expr {$path eq "" ? "functional" : [path_class $path]}]
        }
        set class [dict get $pin_class $name]
        dict set found $class 1
        dict lappend fed $class $name
    }
    if {[dict size $found] == 1} {
        set class [lindex [dict keys $found] 0]
        dict incr cells $class
        if {$class eq "shift"} {
            set capture [db_inst [get_pins [lindex [dict get $fed shift] end]]]
            dict incr cells_by_link [link_kind [chain_previous $capture] $capture]
        }
    } elseif {[dict size $found] > 1} {
        incr shared
    }
}

# SHIFT LINKS
# Every link of every chain by how its clocks relate, and the clock skew of the critical ones:
# the capture flop's arrival less the launch flop's, each the midpoint of early and late.
set links {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set previous [chain_previous $inst]
    if {$previous eq "NULL"} continue
    dict incr links [link_kind $previous $inst]
}

proc clock_arrival {name} {
    set pin [get_pins $name/CLK]
    if {[llength $pin] != 1} { error "hold classes: $name/CLK names [llength $pin] pins" }
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}
set skews {}
set critical_links {}
foreach path $shift_paths {
    set capture [get_property $path endpoint]
    set launch [get_property $path startpoint]
    dict incr critical_links [link_kind [db_inst $launch] [db_inst $capture]]
    if {$stage ne "place"} {
        set capture_arrival [clock_arrival [get_full_name [$capture instance]]]
        lappend skews [expr {$capture_arrival - [clock_arrival [get_full_name [$launch instance]]]}]
    }
}
if {![dict size $links]} { error "hold classes: no chain link found" }

# REPORT
set out [open $report_dir/hold_classes.txt w]
puts $out "stage $stage, corner $corner alone, hold uncertainty included, endpoints under $critical_ps ps"
puts $out [format "%-12s %10s %10s %11s %14s" class endpoints worst_ps hold_cells pins_with_cells]
set total_endpoints 0
foreach class $classes {
    set slack [dict get $worst $class]
    set pins [llength [lsort -unique [dict get $fed $class]]]
    puts $out [format "%-12s %10d %10s %11d %14d" $class [dict get $endpoints $class] \
        [expr {$slack eq "" ? "-" : [format %.1f $slack]}] [dict get $cells $class] $pins]
    incr total_endpoints [dict get $endpoints $class]
}
puts $out [format "%-12s %10d %10.1f %11d" total $total_endpoints [worst_slack -min] $hold_cells]
puts $out "hold cells that feed more than one class: $shared"
puts $out [format "\n%-20s %12s %15s %16s" "shift link" "chain links" "under $critical_ps ps" "hold cells"]
foreach kind $link_kinds {
    set counts [lmap table [list $links $critical_links $cells_by_link] {
        expr {[dict exists $table $kind] ? [dict get $table $kind] : 0}
    }]
    puts $out [format "%-20s %12d %15d %16d" $kind {*}$counts]
}
if {[llength $skews]} {
    set spread [lmap skew $skews { expr {abs($skew)} }]
    set mean [expr {[tcl::mathop::+ {*}$spread] / [llength $spread]}]
    set late [llength [lmap skew $skews { if {$skew <= 10} continue; set skew }]]
    puts $out [format "clock skew on shift links under %d ps: mean %.1f ps either way, largest %.1f ps, %d capture over 10 ps late" \
        $critical_ps $mean [tcl::mathfunc::max {*}$skews] $late]
}
close $out

set in [open $report_dir/hold_classes.txt]
puts [read $in]
close $in
