include flow/compact/config_route.mk
include flow/spare/settings.mk
