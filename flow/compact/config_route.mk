include flow/config_route.mk
include flow/compact/settings.mk

# CLOCK TREE
export FLOW_SDC = constraints/release-2.0/func.sdc

# HOLD
# Sign-off must read at least release 2.0's +7.0 ps at FF, and has read up to 1 ps below the flow,
# so ends are repaired to 9 ps beyond the hold uncertainty where they miss it.
export HOLD_MARGIN_PS = 9
