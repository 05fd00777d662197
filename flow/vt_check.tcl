# MODE CHECK OF THE SWAP
# One mode's committed constraints on a routed database and its extracted wires: worst setup at
# SS, worst hold at both corners, and slew, capacitance and fanout misses. With a reference
# (the same check on release 1.1), setup must keep the guard band and hold and the misses must be
# no worse than the reference's.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)

read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(CHECK_MODE).sdc
set_propagated_clock [all_clocks]

set slow [lindex $::env(CORNERS) 0]
set figures [dict create \
    setup [worst_slack -max -corner $slow] \
    hold [worst_slack -min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
set output [open $::env(CHECK_REPORT) w]
dict for {name value} $figures { puts $output "$name $value" }
close $output
puts [format "check %s: setup %.1f ps at SS, hold %.1f ps, slew %d, capacitance %d, fanout %d misses" \
    $::env(CHECK_MODE) {*}[dict values $figures]]

if {[info exists ::env(CHECK_REFERENCE)]} {
    set reference [dict create]
    set channel [open $::env(CHECK_REFERENCE)]
    while {[gets $channel line] >= 0} { dict set reference {*}$line }
    close $channel
    set misses {}
    if {[dict get $figures setup] < $::env(CHECK_GUARD_PS)} {
        lappend misses [format "setup %.1f ps under the %.1f ps guard band" [dict get $figures setup] $::env(CHECK_GUARD_PS)]
    }
    if {[dict get $figures hold] < [dict get $reference hold]} {
        lappend misses [format "hold %.1f ps under release 1.1's %.1f ps" [dict get $figures hold] [dict get $reference hold]]
    }
    foreach name {slew capacitance fanout} {
        if {[dict get $figures $name] > [dict get $reference $name]} {
            lappend misses "[dict get $figures $name] $name misses against release 1.1's [dict get $reference $name]"
        }
    }
    if {[llength $misses]} { error "check $::env(CHECK_MODE): [join $misses {; }]" }
}
