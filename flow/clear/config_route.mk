include flow/compact/config_route.mk
include flow/clear/settings.mk
