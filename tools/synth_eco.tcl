# ECO SYNTHESIS
# The patched copy goes through the frozen synthesis script unchanged, but the new registers of
# the BIST failure record get no clock gate, so that the ECO can hang them on leaves of the clk
# tree that release 1.0 already has.
rename synthesize frozen_synthesize
proc synthesize {args} {
    set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4 -except {u_mbist.record_*}
    frozen_synthesize {*}$args
}
source tools/synth.tcl
