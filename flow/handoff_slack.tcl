# Worst setup and hold slack of the loaded corner, over all paths and over the paths from the
# inputs and to the outputs, as lines "slack KIND PS". A port held by case analysis has no path.
proc worst_path_slack {args} {
    set worst {}
    foreach path [find_timing_paths {*}$args -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "no timed path $args" }
    return [format %.2f $worst]
}

# Timed endpoints, as lines "endpoints KIND COUNT": those with a finite setup or hold slack. The
# router's timer also times a cell output that drives no load (the CON pin of three full adders),
# which OpenSTA does not, so endpoints on cell outputs are not counted.
proc endpoint_lines {} {
    set setup 0
    set hold 0
    foreach pin [sta::endpoints] {
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} continue
        if {[get_property $pin slack_max] < 1e20} { incr setup }
        if {[get_property $pin slack_min] < 1e20} { incr hold }
    }
    if {!$setup || !$hold} { error "no timed endpoint" }
    return [list "endpoints setup $setup" "endpoints hold $hold"]
}

proc slack_lines {} {
    set lines {}
    foreach {check delay} {setup max hold min} {
        lappend lines "slack $check [worst_path_slack -path_delay $delay]"
        lappend lines "slack input_$check [worst_path_slack -path_delay $delay -from [all_inputs -no_clocks]]"
        lappend lines "slack output_$check [worst_path_slack -path_delay $delay -to [all_outputs]]"
    }
    return [concat $lines [endpoint_lines]]
}
