# GLOBAL ROUTE GATE
# Detailed routing takes most of the run, so it starts only where the global route has timing
# nearly met, as the limits of config_route.mk say.
set report_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : "$::env(FLOW_OUT)/route"}]
file mkdir $report_dir
set report [open $report_dir/global_route.txt w]
set misses {}
foreach corner $::env(CORNERS) {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts $report [format "%-5s wns_ps %8.1f tns_ps %10.1f hold_ps %8.1f" $corner $setup \
        [total_negative_slack -max -corner $corner] $hold]
    if {$corner eq "slow" && $setup < $::env(ROUTE_SETUP_LIMIT_PS)} { lappend misses "setup $setup ps at $corner" }
    if {$hold < $::env(ROUTE_HOLD_LIMIT_PS)} { lappend misses "hold $hold ps at $corner" }
}
close $report
source scripts/clock_report.tcl
clock_report $report_dir/clock_global_route.txt
if {[llength $misses]} { error "global route: timing not near enough to route: [join $misses {, }]" }
