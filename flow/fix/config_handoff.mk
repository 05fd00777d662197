include flow/compact/config_handoff.mk
include flow/fix/settings.mk
