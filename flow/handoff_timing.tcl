source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set design $::env(DESIGN_NAME)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
read_sdc $::env(HANDOFF_SDC)
puts [format "handoff %s %s: setup %.1f ps, hold %.1f ps" $mode $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]

# TIMING MODEL
write_timing_model -corner $corner -library_name ${design}_${mode}_$corner $::env(HANDOFF_LIB)

# FLAT PORT TIMING
# The block's own timing of each port against each clock, in the model's terms: input slew and
# clock slew zero, no uncertainty, and port delays of zero. Crossings between clocks are cut,
# since the model holds arcs to a port's own clock only. Setup and hold keep the derates, as the
# model's checks do. Clock-to-output is taken without them, as in the model's arcs, at the
# constraints' output load.
set out [open $::env(HANDOFF_FLAT) w]
puts $out "mode $mode"
puts $out "corner $corner"
set load 10
puts $out "load $load"
set_load $load [all_outputs]
set_input_transition 0 [all_inputs]
set_clock_uncertainty 0 [all_clocks]
foreach from [all_clocks] {
    foreach to [all_clocks] {
        if {$from ne $to} { set_false_path -from $from -to $to }
    }
}

proc port_times {out clock kinds} {
    set period [get_property $clock period]
    set name [get_name $clock]
    set_input_delay 0 -clock $clock [all_inputs -no_clocks]
    set_output_delay 0 -clock $clock [all_outputs]
    foreach {kind ports} [list setup [all_inputs -no_clocks] hold [all_inputs -no_clocks] \
                              late [all_outputs] early [all_outputs]] {
        if {$kind ni $kinds} continue
        foreach port $ports {
            set times {}
            foreach edge {rise fall} {
                set slack [get_property $port [expr {$kind in {setup late} ? "slack_max_$edge" : "slack_min_$edge"}]]
                if {$slack eq "INF" || $slack eq ""} {
                    lappend times -
                    continue
                }
                lappend times [format %.2f [switch $kind {
                    setup - late { expr {$period - $slack} }
                    hold { expr {-$slack} }
                    early { expr {$slack} }
                }]]
            }
            if {$times ne {- -}} { puts $out "$kind [get_full_name $port] $name $times" }
        }
    }
}

foreach clock [all_clocks] { port_times $out $clock {setup hold} }
unset_timing_derate
foreach clock [all_clocks] { port_times $out $clock {late early} }
close $out
