# Hand-off view settings for iwf: the stage settings, and the typical corner that only the timing
# models use
include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# The kit's typical cell views; the macros have typical views only, so they serve every corner
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
