include flow/compact/config_route.mk
include flow/fix/settings.mk
