include flow/config_route.mk
include flow/1g/settings.mk

# CLOCK TREE
export FLOW_SDC = constraints/release-2.0/func.sdc
