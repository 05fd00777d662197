include flow/config.mk
include flow/compact/settings.mk
