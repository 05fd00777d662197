include flow/compact/config.mk
include flow/fix/settings.mk
