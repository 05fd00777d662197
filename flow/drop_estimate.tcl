source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# BUMP POINTS
set channel [open $::env(POWER_SOURCES)]
set rail ""
set points {VDD {} VSS {}}
foreach line [split [read $channel] \n] {
    if {[regexp {^sources\.(VDD|VSS)} $line -> rail]} continue
    if {$rail ne "" && [regexp {\[\s*"M9",\s*([\d.]+),\s*([\d.]+)\s*\]} $line -> x y]} {
        dict lappend points $rail [list $x $y]
    }
}
close $channel

# DROP
# Liberty power at default activity at the flow's corner, so the figure sizes the grid and no
# more; sign-off measures the routed block at the workload.
set report [open $::env(FLOW_OUT)/place/drop_estimate.txt w]
foreach rail {VDD VSS} volts [list $::env(VOLTAGE) 0] {
    set sources $::env(FLOW_OUT)/place/bumps_$rail.vsrc
    set file [open $sources w]
    foreach point [dict get $points $rail] { puts $file "[lindex $point 0], [lindex $point 1], 1.0, $volts" }
    close $file
    if {![llength [dict get $points $rail]]} { error "drop estimate: no bump points for $rail" }
    with_output_to_variable text {
        analyze_power_grid -net $rail -vsrc $sources -voltage_file $::env(FLOW_OUT)/place/drop_$rail.csv
    }
    puts $text
    puts $report $text
}
close $report
