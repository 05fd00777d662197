include flow/config.mk
include flow/1g/settings.mk
