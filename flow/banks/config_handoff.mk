include flow/compact/config_handoff.mk
include flow/banks/settings.mk
