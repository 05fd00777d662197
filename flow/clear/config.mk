include flow/compact/config.mk
include flow/clear/settings.mk
