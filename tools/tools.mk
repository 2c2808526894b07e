# ----------------------------------------------------------------------
# tools.mk : tool commands, options and rules of the flow
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------

THREADS      := 8
SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr -threads $(THREADS) -no_splash -exit
TOOL_VERSION  = $(shell gatesyn --version; laypnr --version)

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# run_synth OUT_DIR SDC TOP SOURCES
define run_synth
	$(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) > $(1)/synth.log 2>&1 \
	    || { tail -20 $(1)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042\|PROOF-001" $(1)/synth.log
endef

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# run_layout SCRIPT LOG; the stage's inputs come in through the environment
define run_layout
	$(LAYOUT_TOOL) $(1) > $(2) 2>&1 || { grep -h "ERROR\|Error" $(2) | tail -20; exit 1; }
endef

# check_layout_log LOG: a query in the constraints that found nothing
define check_layout_log
	@if grep -h "not found\.\|keeps nothing\|matches nothing" $(1); then \
	    echo "check: a constraint in $(1) matches nothing"; exit 1; fi
endef
