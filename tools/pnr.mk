# ============================================================================
# pnr.mk  Router settings for the layout flow
# ============================================================================

# Router binary
PNR_EXE         ?= /usr/local/bin/laypnr
PNR_SHELL       := $(PNR_EXE) -exit -no_splash

# Flow hand-over
# The stock flow runs every stage in the router. Its databases are read only by
# the router, so pictures and other tools take the DEF written after each stage.
PNR_FLOW_VARS   := OPENROAD_EXE=$(PNR_EXE) PNR_CTS_TCL=$(CURDIR)/tools/pnr_cts.tcl


# Settings that the router keeps in the design database, set once after the
# floorplan (see pnr_setup.tcl)
PNR_FLOW_VARS   += PNR_SETUP_TCL=$(CURDIR)/tools/pnr_setup.tcl

# Wire estimates from the extraction rules (see pnr_rc.tcl)
PNR_FLOW_VARS   += LAYER_PARASITICS_FILE=$(CURDIR)/tools/pnr_rc.tcl
