source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/spare/dry_run_read.tcl
source $::env(LAYER_PARASITICS_FILE)

# PARASITICS AND CONSTRAINTS
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Worst slack in ps of the paths through a pin, or empty where none is timed.
proc slack_through {pin delay corner} {
    set ends [find_timing_paths -through $pin -path_delay $delay -corner $corner]
    if {![llength $ends]} { return "" }
    expr {[[lindex $ends 0] slack] * 1e12}
}

proc driver_pin {net_name} {
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
        if {[get_property $pin direction] eq "output"} { return $pin }
    }
    error "dry run: net $net_name has no driver pin"
}

set net_name $::env(DRY_RUN_NET)
set group ""
set reach ""

# CHOICE OF THE NET
# A plain signal net between logic cells, with one driver and every pin within reach of one
# group's inverters, and enough slack at both corners that two inverters in series break nothing.
# Plain names only, because the new nets take the old name with a suffix.
if {$net_name eq ""} {
    set limit [expr {12.0 * $dbu}]
    set setup_floor 200.0
    set hold_floor 50.0

    set pairs {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(.+)_inv_0$} [$inst getName] -> name]} continue
        set partner [$block findInst spare_${name}_inv_1]
        lassign [centre $inst] x0 y0
        lassign [centre $partner] x1 y1
        lappend pairs [list $name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    if {![llength $pairs]} { error "dry run: no spare inverter pair in the layout" }

    set candidates {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {![regexp {^[A-Za-z0-9_]+$} $name] || [string match spare_* $name] || [string match -nocase *scan* $name]} continue
        if {[llength [$net getBTerms]]} continue
        set drivers 0
        set loads 0
        set points {}
        set usable 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock] || [string match TIE* [$master getName]] || [string match spare_* [$inst getName]]
                || [[$iterm getMTerm] getSigType] eq "CLOCK" || $pin in {SI SE}} {
                set usable 0
                break
            }
            if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads } else { set usable 0; break }
            lappend points [centre $inst]
        }
        if {!$usable || $drivers != 1 || $loads < 1} continue
        lassign [lindex $points 0] x y
        set nearest ""
        set nearest_distance ""
        foreach pair $pairs {
            lassign $pair pair_name px py
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $pair
                set nearest_distance $distance
            }
        }
        lassign $nearest pair_name px py
        set farthest 0
        foreach point $points {
            lassign $point x y
            set farthest [expr {max($farthest, abs($x - $px) + abs($y - $py))}]
        }
        if {$farthest <= $limit} { lappend candidates [list $farthest $name $pair_name] }
    }
    puts "dry run: [llength $candidates] nets lie within [expr {$limit / $dbu}] um of a spare inverter pair"

    foreach candidate [lsort -index 0 -integer [lsort -index 1 $candidates]] {
        lassign $candidate farthest name pair_name
        set pin [driver_pin $name]
        set setup [slack_through $pin max slow]
        set hold [slack_through $pin min fast]
        if {$setup eq "" || $hold eq "" || $setup < $setup_floor || $hold < $hold_floor} continue
        set net_name $name
        set group $pair_name
        set reach [format %.3f [expr {double($farthest) / $dbu}]]
        break
    }
    if {$net_name eq ""} { error "dry run: no net meets the rule" }
}

# SLACK THROUGH THE DRIVER
set net [$block findNet $net_name]
if {$net eq "NULL"} { error "dry run: no net $net_name" }
set pin [driver_pin $net_name]
set setup [slack_through $pin max slow]
set hold [slack_through $pin min fast]
if {$setup eq "" || $hold eq ""} { error "dry run: no timed path through [get_full_name $pin]" }

set out [open $::env(DRY_RUN_SLACK) w]
if {$group ne ""} {
    set loads [expr {[llength [$net getITerms]] - 1}]
    puts $out "net $net_name"
    puts $out "group $group"
    puts $out "driver [get_full_name $pin]"
    puts $out "loads $loads"
    puts $out "farthest_pin_um $reach"
}
puts $out [format "setup_slow_ps %.1f" $setup]
puts $out [format "hold_fast_ps %.1f" $hold]
close $out
puts "dry run: net $net_name, setup [format %.1f $setup] ps at the slow corner, hold [format %.1f $hold] ps at the fast corner"
