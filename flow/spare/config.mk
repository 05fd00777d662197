include flow/compact/config.mk
include flow/spare/settings.mk
