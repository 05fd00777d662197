include flow/compact/config_route.mk
include flow/banks/settings.mk
