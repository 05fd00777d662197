source flow/handoff_slack.tcl

# LIBRARIES
# The corner's views, as the flow's session for the same corner listed them.
set measure [open $::env(HANDOFF_MEASURE)]
foreach line [split [read $measure] \n] {
    if {[lindex $line 0] eq "liberty"} { read_liberty [lindex $line 1] }
}
close $measure

# DESIGN
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

set out [open $::env(HANDOFF_SLACK) w]
puts $out "mode $::env(HANDOFF_MODE)"
puts $out "corner $::env(HANDOFF_CORNER)"
foreach line [slack_lines] { puts $out $line }
close $out
