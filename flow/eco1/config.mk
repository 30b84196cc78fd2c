# ============================================================================
# config.mk  Flow settings of the first top ECO: those of the top
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../top/config.mk
