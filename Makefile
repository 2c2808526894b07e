# ----------------------------------------------------------------------
# Makefile : synthesis and layout of svct
# ----------------------------------------------------------------------

DESIGN    := svct
BUILD     ?= build/$(DESIGN)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC  := constraints/svct_func.sdc
SDC_SHIFT := constraints/svct_shift.sdc
FLOW      := flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/place.tcl

include tools/tools.mk
-include tb/tb.mk
-include model/model.mk

export FLOW_DIR    := $(CURDIR)/flow
export RESULTS_DIR := $(CURDIR)/$(BUILD)

.PHONY: all synth floorplan place timing picture ci-flow clean-flow FORCE
.DEFAULT_GOAL := all

all: place timing picture

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates.
# Its stamp holds their checksums and is rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSION)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth/inputs.sum: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk)

$(BUILD)/floorplan/inputs.sum: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp,$< $(SDC_FUNC) $(FLOW) tools/tools.mk)

$(BUILD)/place/inputs.sum: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,$< $(SDC_FUNC) $(FLOW) tools/tools.mk)

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sum
	$(call run_synth,$(@D),$(SDC_FUNC),$(DESIGN),$(RTL_FILES))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sum
	NETLIST=$(BUILD)/synth/$(DESIGN).v SDC_FILE=$(SDC_FUNC) \
	    $(call run_layout,flow/floorplan.tcl,$(@D)/floorplan.log)

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sum
	SDC_FILE=$(SDC_FUNC) $(call run_layout,flow/place.tcl,$(@D)/place.log)

# ----------------------------------------------------------------------
# Timing of the placed design in both modes
# ----------------------------------------------------------------------

timing: $(BUILD)/place/func/setup.rpt $(BUILD)/place/shift/setup.rpt

$(BUILD)/place/func/setup.rpt: $(BUILD)/place/$(DESIGN).odb $(SDC_FUNC) flow/report.tcl
	@mkdir -p $(@D)
	STAGE=place MODE=func SDC_FILE=$(SDC_FUNC) $(call run_layout,flow/report.tcl,$(@D)/report.log)
	grep "setup wns" $(@D)/report.log

$(BUILD)/place/shift/setup.rpt: $(BUILD)/place/$(DESIGN).odb $(SDC_SHIFT) flow/report.tcl
	@mkdir -p $(@D)
	STAGE=place MODE=shift SDC_FILE=$(SDC_SHIFT) $(call run_layout,flow/report.tcl,$(@D)/report.log)
	grep "setup wns" $(@D)/report.log

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

picture: doc/layout.png

doc/layout.png: $(BUILD)/place/$(DESIGN).odb flow/image.tcl
	DEF_FILE=$(BUILD)/place/$(DESIGN).def IMAGE=$(CURDIR)/$(BUILD)/place/layout.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit flow/image.tcl \
	    > $(BUILD)/place/image.log 2>&1
	convert $(BUILD)/place/layout.png -resize 1000x -colors 64 $@

# ----------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------

ci-flow: place
	@mkdir -p $(BUILD)/check
	STAGE=place MODE=func SDC_FILE=$(SDC_FUNC) \
	    $(call run_layout,flow/check.tcl,$(BUILD)/check/func.log)
	$(call check_layout_log,$(BUILD)/check/func.log)
	STAGE=place MODE=shift SDC_FILE=$(SDC_SHIFT) \
	    $(call run_layout,flow/check.tcl,$(BUILD)/check/shift.log)
	$(call check_layout_log,$(BUILD)/check/shift.log)
	@grep -h "^check:" $(BUILD)/check/func.log $(BUILD)/check/shift.log

clean-flow:
	rm -rf $(BUILD)

FORCE:
