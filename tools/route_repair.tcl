# ROUTED REPAIR
# Hold on extracted wires came out within a few ps of the margin of the stages before, mostly at
# the SRAM data pins, which need 50 ps, so timing is repaired once more on extraction. Only ends
# under the margin get hold cells: otherwise the repair pads every end near it, which took 2,171
# buffers for one end 0.007 ps short.
repair_routed_timing -setup_margin 0 -hold_margin $::env(HOLD_MARGIN_PS) -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
