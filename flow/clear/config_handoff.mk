include flow/compact/config_handoff.mk
include flow/clear/settings.mk
