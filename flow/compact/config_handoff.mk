include flow/config_handoff.mk
include flow/compact/settings.mk
export FLOW_SDC = constraints/release-2.0/func.sdc
