include flow/config_route.mk

# VIEWS
# The hand-off's sessions load the corners that CORNERS names, typical among them. The SRAMs'
# typical view goes into every corner, as in the flow.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
