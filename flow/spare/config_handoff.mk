include flow/compact/config_handoff.mk
include flow/spare/settings.mk
