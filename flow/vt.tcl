# RELEASE 1.2: THRESHOLD-VOLTAGE SWAP
# Swaps cells of the routed database of release 1.1 to a higher threshold voltage where their
# paths have room, and changes nothing else: no cell moves, no wire or via changes, only the
# master of a swapped cell becomes its twin of the other flavor (same footprint and pins).
# The rules are those of the specification, section Release 1.2.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/vt_0_start.odb

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(VT_REPORT_DIR)
file mkdir $report_dir
set log [open $report_dir/vt.txt w]
proc note {text} {
    puts "vt: $text"
    puts $::log $text
    flush $::log
}

source scripts/cell_class.tcl
read_flavor_views $::env(ADDITIONAL_LEFS)
source $::env(LAYER_PARASITICS_FILE)

# SETTINGS
set guard_ps $::env(VT_GUARD_PS)
set hold_floor_ps $::env(VT_HOLD_FLOOR_PS)
set slew_limit_ps $::env(VT_SLEW_LIMIT_PS)
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]

# EXTRACTED WIRES
# Through a SPEF, so that timing sees them. The wires never change here. The constraints come
# after them, since the port budgets refer to the mean clock arrival on these wires.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $report_dir/start.spef
read_spef $report_dir/start.spef

# CONSTRAINTS
# As in the ECO: scan_en and test_mode are left free, so that the scan links are timed too, at
# the functional period, which is tighter than the shift one.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# START STATE
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
note "start: [dict size $start] instances"

# SLACK AND SLEW AROUND A CELL
# The worst setup and hold slack over all signal pins of the cell and both corners: every path
# through the cell, and the paths through the cells that drive it, whose load the swap changes.
# Then the worst slew at the pins of the nets that the cell drives.
proc number {value} {
    if {[string is double -strict $value]} { return $value }
    return 1e9
}

proc cell_slacks {cell} {
    set setup 1e9
    set hold 1e9
    set slew 0
    foreach pin [get_pins -of_objects $cell] {
        set setup [expr {min($setup, [number [get_property $pin slack_max]])}]
        set hold [expr {min($hold, [number [get_property $pin slack_min]])}]
        if {[get_property $pin direction] ne "output"} continue
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
            set slew [expr {max($slew, [get_property $load slew_max])}]
        }
    }
    return [list $setup $hold $slew]
}

# CANDIDATES
# Every cell of the classes that may be swapped, with its class.
note "port cones: [find_port_cones] cells from the functional inputs to the first registers and from the last ones to the outputs"
set classes [dict create]
set candidates {}
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set class [cell_class $inst]
    dict set classes [$inst getName] $class
    if {[swappable $class]} { lappend candidates $cell }
}
set counts [dict create]
dict for {name class} $classes { dict incr counts $class }
note "classes: [join [lmap {class count} $counts { string cat "$class $count" }] {, }]"
note "swappable: [llength $candidates] cells (logic and hold cells outside the port cones)"

# TIMING AT THE START
# Setup is read at SS and hold at both corners; the histograms give hold at FF, where it is
# lowest. Every end under the hold floor keeps its own start slack as its floor.
proc histogram {title delay corner} {
    set bins {-1e9 0 25 50 62.5 75 100 150 200 300 500 1000}
    set counts [lrepeat [llength $bins] 0]
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 1e6]
    foreach path $paths {
        set slack [get_property $path slack]
        for {set i [expr {[llength $bins] - 1}]} {$i >= 0} {incr i -1} {
            if {$slack >= [lindex $bins $i]} { lset counts $i [expr {[lindex $counts $i] + 1}]; break }
        }
    }
    note "$title: [llength $paths] endpoints"
    for {set i 0} {$i < [llength $bins]} {incr i} {
        set low [lindex $bins $i]
        set high [expr {$i + 1 < [llength $bins] ? [lindex $bins [expr {$i + 1}]] : "up"}]
        note [format "  %8s to %5s ps: %6d" [expr {$low == -1e9 ? "below" : $low}] $high [lindex $counts $i]]
    }
}

proc hold_ends {limit} {
    set ends [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $limit] {
        dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $ends
}

set start_setup [worst_slack -max -corner $slow]
set start_hold [worst_slack -min]
set start_slews [sta::max_slew_violation_count]
set start_hold_ends [hold_ends $hold_floor_ps]
note [format "start: setup %.1f ps at %s, hold %.1f ps, %d ends under the %.0f ps hold floor, %d slew misses" \
    $start_setup $slow $start_hold [dict size $start_hold_ends] $hold_floor_ps $start_slews]
histogram "setup slack at $slow before" max $slow
histogram "hold slack at $fast before" min $fast

# SWAPS
# One pass for each step, cells taken from the most setup slack to the least. Each swap is timed
# incrementally and undone if any path through the cell falls under the guard band, or under
# the hold floor where it was not lower already, or if a pin that the cell drives gets a slew
# above the kit's limit where it was not above it already.
set swaps [dict create]
proc pass {from to} {
    global candidates guard_ps hold_floor_ps slew_limit_ps swaps
    set order {}
    foreach cell $candidates {
        set master [get_property $cell ref_name]
        if {[flavor $master] ne $from} continue
        set target [twin $master $to]
        if {$target eq ""} continue
        lappend order [list $cell $master $target [lindex [cell_slacks $cell] 0]]
    }
    set order [lsort -real -decreasing -index 3 $order]
    set done 0
    set undone [dict create setup 0 hold 0 slew 0]
    foreach entry $order {
        lassign $entry cell master target
        lassign [cell_slacks $cell] setup_before hold_before slew_before
        replace_cell $cell $target
        lassign [cell_slacks $cell] setup hold slew
        set cause ""
        if {$setup < $guard_ps} {
            set cause setup
        } elseif {$hold < $hold_floor_ps && $hold < $hold_before} {
            set cause hold
        } elseif {$slew > $slew_limit_ps && $slew > $slew_before} {
            set cause slew
        }
        if {$cause ne ""} {
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
            dict incr undone $cause
            continue
        }
        set name [[sta::sta_to_db_inst $cell] getName]
        set first [expr {[dict exists $swaps $name] ? [lindex [dict get $swaps $name] 0] : $master}]
        dict set swaps $name [list $first [get_name $target]]
        incr done
        if {$done % 5000 == 0} { puts "vt: $from to $to: $done swapped" }
    }
    note [format "%s to %s: %d of %d cells swapped; undone at the guard band %d, at the hold floor %d, at the slew limit %d" \
        $from $to $done [llength $order] [dict get $undone setup] [dict get $undone hold] [dict get $undone slew]]
}

# The flow keeps the RVT cells out of repair. Here they are only ever the twins of placed cells.
unset_dont_use [get_lib_cells */*_ASAP7_75t_R]

set t0 [clock seconds]
pass SL L
note [format "  setup %.1f ps, hold %.1f ps, %d s" [worst_slack -max -corner $slow] [worst_slack -min] \
    [expr {[clock seconds] - $t0}]]
write_db $::env(RESULTS_DIR)/vt_1_lvt.odb

set t0 [clock seconds]
pass L R
note [format "  setup %.1f ps, hold %.1f ps, %d s" [worst_slack -max -corner $slow] [worst_slack -min] \
    [expr {[clock seconds] - $t0}]]
write_db $::env(RESULTS_DIR)/vt_2_rvt.odb

# CHECK
# A swap changes the load of the cells that drive the swapped one, so also paths that do not pass
# through it. The whole design is timed again: every setup end must keep the guard band at SS,
# every hold end must keep the hold floor or its start slack, and there may be no more slew
# misses than at the start. Swaps are undone on a missed path and on the loads of its nets, and
# at a slew miss, on the cell driving the pin.
proc undo {cell} {
    global swaps
    if {$cell eq ""} { return 0 }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} { return 0 }
    set name [$inst getName]
    if {![dict exists $swaps $name]} { return 0 }
    replace_cell $cell [lindex [get_lib_cells */[lindex [dict get $swaps $name] 0]] 0]
    dict unset swaps $name
    return 1
}

proc undo_on_path {path} {
    set undone 0
    set pins [lmap point [get_property $path points] { get_property $point pin }]
    foreach pin $pins {
        incr undone [undo [get_cells -of_objects $pin]]
    }
    foreach pin $pins {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter direction==input] {
            incr undone [undo [get_cells -of_objects $load]]
        }
    }
    return $undone
}

proc slew_misses {} {
    global slew_limit_ps
    set drivers {}
    foreach net [get_nets *] {
        foreach load [get_pins -quiet -of_objects $net -filter direction==input] {
            if {[get_property $load slew_max] > $slew_limit_ps} {
                lappend drivers {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter direction==output]]
                break
            }
        }
    }
    return $drivers
}

set rounds 0
while {1} {
    set setup_paths [find_timing_paths -path_delay max -corner $slow -group_path_count 100 -endpoint_path_count 1 \
        -slack_max [expr {$guard_ps - 0.001}]]
    set hold_paths {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max [expr {$hold_floor_ps - 0.001}]] {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $start_hold_ends $end] || $slack < [dict get $start_hold_ends $end]} { lappend hold_paths $path }
    }
    set slew_drivers [expr {[sta::max_slew_violation_count] > $start_slews ? [slew_misses] : {}}]
    if {![llength $setup_paths] && ![llength $hold_paths] && ![llength $slew_drivers]} break
    if {[incr rounds] > 20} { error "vt: the check still finds misses after 20 rounds" }
    set undone 0
    foreach path [concat $setup_paths $hold_paths] { incr undone [undo_on_path $path] }
    foreach cell $slew_drivers { incr undone [undo $cell] }
    note [format "check round %d: %d setup, %d hold and %d slew misses, %d swaps undone" $rounds \
        [llength $setup_paths] [llength $hold_paths] [llength $slew_drivers] $undone]
    if {!$undone} { error "vt: misses remain with no swap to undo" }
}
if {[sta::max_capacitance_violation_count] || [sta::max_fanout_violation_count]} {
    error "vt: capacitance or fanout misses after the swap"
}
set end_setup [worst_slack -max -corner $slow]
set end_hold [worst_slack -min]
note [format "end: setup %.1f ps at %s, hold %.1f ps, %d slew misses" $end_setup $slow $end_hold \
    [sta::max_slew_violation_count]]
histogram "setup slack at $slow after" max $slow
histogram "hold slack at $fast after" min $fast

# Nothing moved and only flavors changed.
set moved 0
set changed 0
foreach inst [$block getInsts] {
    lassign [dict get $start [$inst getName]] place master
    if {[$inst getLocation] ne $place} { incr moved }
    set now [[$inst getMaster] getName]
    if {$now ne $master} {
        if {[regsub {_ASAP7_75t_(SL|L|R)$} $now ""] ne [regsub {_ASAP7_75t_(SL|L|R)$} $master ""]} {
            error "vt: [$inst getName] changed from $master to $now"
        }
        incr changed
    }
}
if {$moved} { error "vt: $moved cells moved" }
if {[llength [$block getInsts]] != [dict size $start]} { error "vt: the number of instances changed" }
if {$changed != [dict size $swaps]} { error "vt: $changed masters changed, [dict size $swaps] swaps logged" }

# SWAP REPORT
# By step (first and final flavor) and by cell class.
set by_step [dict create]
set by_class [dict create]
set channel [open $report_dir/swapped_cells.txt w]
foreach name [lsort [dict keys $swaps]] {
    lassign [dict get $swaps $name] first final
    set step "[flavor $first] to [flavor $final]"
    dict incr by_step $step
    dict incr by_class "[dict get $classes $name], $step"
    puts $channel "$name $first $final"
}
close $channel
note "swapped: [dict size $swaps] cells"
dict for {step count} $by_step { note "  $step: $count" }
dict for {key count} [lsort -stride 2 -index 0 $by_class] { note "  $key: $count" }
set flavors [dict create]
foreach inst [$block getInsts] {
    set tag [flavor [[$inst getMaster] getName]]
    if {$tag ne "" && [dict get $classes [$inst getName]] ne "fill"} { dict incr flavors $tag }
}
note "flavors, taps and fill aside: [join [lmap {tag count} $flavors { string cat "$tag $count" }] {, }]"

# RESULTS
# The same routing: the database, DEF and netlist are written from the swapped one, and the stock
# finish streams a new GDS from it.
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $report_dir/mysore_vlpi.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $report_dir/mysore_vlpi.v
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $report_dir/vt.spef
source scripts/clock_report.tcl
clock_report $report_dir/clock_tree.txt
close $log
