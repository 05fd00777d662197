source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
source scripts/clock_report.tcl
source flow/handoff_slack.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set view_dir $::env(HANDOFF_DIR)
read_spef $view_dir/$::env(DESIGN_NAME)_$corner.spef

# CONSTRAINTS
# The committed constraints, as sign-off reads them for one mode at one corner.
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

set out [open $::env(HANDOFF_MEASURE) w]
puts $out "mode $mode"
puts $out "corner $corner"

# MEAN ARRIVAL
# Port budgets count from the mean arrival of each clock at its rising-edge registers, macros and
# clock gates aside. A register's arrival is the midpoint of its early and late arrival. The late
# and early means are kept too, because the derates set them apart. The insertion delay is the
# latest late arrival.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins {}
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {[string match ICG* [get_property [get_property $cell liberty_cell] name]]} continue
        lappend pins $pin
    }
    if {![llength $pins]} { error "measure: no registers on $name" }
    set early 0.0
    set late 0.0
    set latest 0.0
    dict for {pin times} [clock_arrivals $name $corner $pins] {
        set early [expr {$early + [lindex $times 0]}]
        set late [expr {$late + [lindex $times 1]}]
        set latest [expr {max($latest, [lindex $times 1])}]
    }
    set count [llength $pins]
    puts $out [format "clock %s period %.1f registers %d early %.2f late %.2f mean %.2f insertion %.2f" $name \
        [get_property $clock period] $count [expr {$early / $count}] [expr {$late / $count}] \
        [expr {($early + $late) / 2 / $count}] $latest]
}

# SLACK
foreach line [slack_lines] { puts $out $line }

# LIBRARIES
# The plain timing check of the standalone constraints reads the same views.
foreach library $::env([string toupper $corner]_LIB_FILES) { puts $out "liberty $library" }
close $out
