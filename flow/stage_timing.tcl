source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
source $::env(LAYER_PARASITICS_FILE)

set mode $::env(MODE)
set report_dir $::env(STAGE_DIR)
file mkdir $report_dir

# PARASITICS
# They come before the SDC, because its port budgets count from the propagated clock arrivals.
if {$::env(PARASITICS) eq "extracted"} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

# SLACK BY CORNER
set summary [open $report_dir/timing_$mode.txt w]
puts $summary "mode $mode"
foreach corner $::env(CORNERS) {
    puts $summary [format "%-5s wns_ps %8.1f tns_ps %10.1f hold_ps %8.1f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# CELLS AND AREA
set block [ord::get_db_block]
set cells 0
set area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $size}]; continue }
    if {[regexp {^(FILL|DECAP|TAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + $size}]
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f [expr {$area / ($dbu * $dbu)}]]"
puts $summary "utilization_pct [format %.1f [expr {100 * ($area + $macro_area) / $core_area}]]"
close $summary

with_output_to_variable paths {
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1
    report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1
}
set detail [open $report_dir/timing_paths_$mode.txt w]
puts $detail $paths
close $detail

if {$mode eq "func"} {
    source scripts/clock_report.tcl
    clock_report $report_dir/clock_tree.txt
}

set summary [open $report_dir/timing_$mode.txt]
puts [read $summary]
close $summary
