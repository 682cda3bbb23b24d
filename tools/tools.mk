# TOOLS
SYNTH   := gatesyn
PNR     := laypnr

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
PNR_VERSION   := $(shell $(PNR) --version 2>/dev/null | head -n 1)

# SYNTHESIS
# The script takes its settings from the environment (see the Makefile's
# synthesis rules); the words after it are the RTL files.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD     = $(SYNTH) $(SYNTH_SCRIPT)

# LAYOUT
# OpenROAD's Tcl with the layout tool's own settings in the hooks below.
PNR_CMD       = $(PNR) -threads $(THREADS) -no_init -no_splash -exit
PNR_LOG       = -log

HOOK_DIR := tools/hooks
PNR_HOOKS = $(HOOK_DIR)/place_settings.tcl $(HOOK_DIR)/place_reports.tcl
export PLACE_PRE_HOOK  := $(HOOK_DIR)/place_settings.tcl
export PLACE_POST_HOOK := $(HOOK_DIR)/place_reports.tcl
export ROUTE_POST_HOOK := $(HOOK_DIR)/route_repair.tcl
ROUTE_HOOKS = $(HOOK_DIR)/route_repair.tcl
