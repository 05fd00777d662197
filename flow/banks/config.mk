include flow/compact/config.mk
include flow/banks/settings.mk
