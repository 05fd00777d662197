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

proc slack_lines {} {
    set lines {}
    foreach {check delay} {setup max hold min} {
        lappend lines "slack $check [worst_path_slack -path_delay $delay]"
        lappend lines "slack input_$check [worst_path_slack -path_delay $delay -from [all_inputs -no_clocks]]"
        lappend lines "slack output_$check [worst_path_slack -path_delay $delay -to [all_outputs]]"
    }
    return $lines
}
