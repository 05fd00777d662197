source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(LAYER_PARASITICS_FILE)

set mode $::env(MODE)
set report_dir [expr {[info exists ::env(CHECK_SDC)] ? "$::env(FLOW_OUT)/place/case" : "$::env(FLOW_OUT)/place"}]
file mkdir $report_dir
set failures {}

# CONSTRAINTS
# Every name in the SDC must match an object, so any warning while it is read stops the flow.
# CHECK_SDC names another file, to see the check fail on a known bad one.
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$::env(SDC_DIR)/$mode.sdc"}]
with_output_to_variable captured { read_sdc $sdc_file }
puts $captured
foreach line [split $captured \n] {
    if {[regexp -nocase {warning|error} $line]} { lappend failures "sdc: $line" }
}

estimate_parasitics -placement

# Every endpoint must be timed. In shift mode the timer passes no clock edge through a clock gate
# whose test enable is held at 1, so registers behind the gates are excused there; sign-off times them.
proc behind_clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {![regexp {^(BUF|INV)} $master]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set instances {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}

with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
puts $setup_text
set excused 0
set listed 0
foreach line [split $setup_text \n] {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} continue
    incr listed
    set name [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
    if {$mode eq "shift" && [dict exists $instances $name] && [behind_clock_gate [dict get $instances $name]]} {
        incr excused
    } else {
        lappend failures "unconstrained endpoint $endpoint"
    }
}
if {[regexp {There are (\d+) unconstrained endpoints} $setup_text -> count] && $count != $listed} {
    lappend failures "$count unconstrained endpoints, of which $listed were listed"
}
if {$excused} { puts "timing check: $excused endpoints behind clock gates excused in shift mode" }

# SLACK
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set summary [open $report_dir/timing_$mode.txt w]
puts $summary "mode $mode"
puts $summary "wns_ps [format %.1f $wns]"
puts $summary "tns_ps [format %.1f $tns]"
puts $summary "hold_ps [format %.1f $hold]"

# CELLS
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f [expr {$area / double($dbu * $dbu)}]]"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
if {100.0 * $slvt / $cells > 28} { lappend failures "SLVT is [format %.1f [expr {100.0 * $slvt / $cells}]]% of the cells" }

# WORST PATHS BY UNIT
# The unit is the first level of the endpoint's instance path; ports and top-level flops stand apart.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} { return port }
    set parts [split [string range $name 0 [string last / $name]-1] .]
    expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}
}

set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
    set unit [unit_of [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $units $unit]} {
        dict set units $unit [list 0 $slack $path]
    }
    lassign [dict get $units $unit] count worst worst_path
    if {$slack < $worst} { set worst $slack; set worst_path $path }
    dict set units $unit [list [incr count] $worst $worst_path]
}
puts $summary "\nfailing setup endpoints by unit"
puts $summary [format "%-16s %8s %10s  %s" unit endpoints worst_ps "worst path"]
foreach entry [lsort -real -index {1 1} [lmap {unit data} $units { list $unit $data }]] {
    lassign $entry unit data
    lassign $data count worst path
    puts $summary [format "%-16s %8d %10.1f  %s -> %s" $unit $count $worst \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary

with_output_to_variable paths {
    foreach {unit data} $units {
        report_checks -path_delay max -to [get_property [lindex $data 2] endpoint] -format full_clock_expanded -digits 1
    }
}
set detail [open $report_dir/timing_paths_$mode.txt w]
puts $detail $paths
close $detail

set summary [open $report_dir/timing_$mode.txt]
puts [read $summary]
close $summary

# DIAGNOSIS
# A tool of the flow may add its own reports on the same session.
if {[info exists ::env(TIMING_HOOK)] && $::env(TIMING_HOOK) ne ""} { source $::env(TIMING_HOOK) }

if {[llength $failures]} {
    foreach failure $failures { puts "timing check: $failure" }
    error "timing check failed in mode $mode"
}
