# ----------------------------------------------------------------------
# Makefile : synthesis and layout of svct
# ----------------------------------------------------------------------

DESIGN    := svct
BUILD     ?= build/$(DESIGN)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC  := constraints/svct_func.sdc
SDC_SHIFT := constraints/svct_shift.sdc
SDC_B0    := constraints/svct_b0_func.sdc
FLOW      := flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/place.tcl
LEF_FILES  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
             $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
GDS_FILES  = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
             $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

include tools/tools.mk
include tools/logs.mk
-include tb/tb.mk
-include model/model.mk
-include checks/checks.mk
-include sim/stalls.mk
-include tools/equiv.mk

export FLOW_DIR    := $(CURDIR)/flow
export RESULTS_DIR := $(CURDIR)/$(BUILD)

.PHONY: all synth area floorplan place timing cts route eco final gds views picture b0 b0-views signoff ci-flow clean-flow FORCE
.DEFAULT_GOAL := all

all: gds views picture b0 b0-views

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates.
# Its stamp holds their checksums and is rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSION)"; sha256sum $(1) | sed 's| $(BUILD)/| |'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth/inputs.sum: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk)

$(BUILD)/floorplan/inputs.sum: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp,$< $(SDC_FUNC) $(FLOW) tools/tools.mk)

$(BUILD)/place/inputs.sum: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,$< $(SDC_FUNC) $(FLOW) tools/tools.mk)

$(BUILD)/cts/inputs.sum: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call stamp,$< $(SDC_FUNC) flow/setup.tcl flow/cts.tcl tools/tools.mk)

$(BUILD)/route/inputs.sum: $(BUILD)/cts/$(DESIGN).odb FORCE
	$(call stamp,$< $(SDC_FUNC) flow/setup.tcl flow/route.tcl tools/tools.mk)

$(BUILD)/eco/inputs.sum: $(BUILD)/route/$(DESIGN).odb FORCE
	$(call stamp,$< $(SDC_FUNC) flow/setup.tcl flow/eco.tcl tools/tools.mk)

$(BUILD)/final/inputs.sum: $(BUILD)/eco/$(DESIGN).odb FORCE
	$(call stamp,$< $(SDC_FUNC) flow/setup.tcl flow/final.tcl tools/tools.mk)

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb

# Standard-cell area of the synthesized netlist, by module and class
area: $(BUILD)/synth/$(DESIGN).v flow/area_breakdown.py
	python3 flow/area_breakdown.py $< $(addprefix --lef ,$(LEF_FILES))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sum
	$(call run_synth,$(@D),$(SDC_FUNC),$(DESIGN),$(RTL_FILES))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sum
	NETLIST=$(BUILD)/synth/$(DESIGN).v SDC_FILE=$(SDC_FUNC) \
	    $(call run_layout,flow/floorplan.tcl,$(@D)/floorplan.log)

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sum
	SDC_FILE=$(SDC_FUNC) $(call run_layout,flow/place.tcl,$(@D)/place.log)

# ----------------------------------------------------------------------
# Clock tree, routing, ECO and fill
# ----------------------------------------------------------------------

cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).odb

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sum
	SDC_FILE=$(SDC_FUNC) $(call run_layout,flow/cts.tcl,$(@D)/cts.log)
	grep -h "^cts func" $(@D)/cts.log

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sum
	SDC_FILE=$(SDC_FUNC) $(call run_layout,flow/route.tcl,$(@D)/route.log)
	grep -h "^route" $(@D)/route.log

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sum
	SDC_FILE=$(SDC_FUNC) $(call run_layout,flow/eco.tcl,$(@D)/eco.log)
	grep -h "^eco" $(@D)/eco.log

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sum
	SDC_FILE=$(SDC_FUNC) $(call run_layout,flow/final.tcl,$(@D)/final.log)
	grep -h "^final" $(@D)/final.log

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# The DEF and the drawn cells are merged in KLayout. The SRAMs have no
# layout and stay empty cells.
gds: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb flow/gds.py
	python3 flow/gds.py $(BUILD)/final/$(DESIGN).def $@ --top $(DESIGN) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(LEF_FILES)) $(addprefix --cells ,$(GDS_FILES)) \
	    > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	tail -1 $(@D)/gds.log

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# Netlist, LEF abstract and SPEF come from one session. Each Liberty view
# and each resolved SDC then has a session of its own, which reads that
# SPEF, and each written SDC is read back in a fresh session.
A0_VIEWS   := $(BUILD)/views
B0_VIEWS   := $(BUILD)/b0/views
VIEW_FILES  = $(addprefix $(1)/$(DESIGN),.v .lef .spef _ss.lib _ff.lib _func.sdc _shift.sdc) \
              $(addprefix $(1)/read_,func.ok shift.ok)

views: $(call VIEW_FILES,$(A0_VIEWS))
b0-views: $(call VIEW_FILES,$(B0_VIEWS))

# view_layout STAGE
define view_layout
	@mkdir -p $(@D)
	STAGE=$(1) VIEWS_DIR=$(CURDIR)/$(@D) $(call run_layout,flow/views.tcl,$(@D)/views.log)
	grep -h "^views" $(@D)/views.log
endef

# view_liberty STAGE SDC
define view_liberty
	STAGE=$(1) VIEWS_DIR=$(CURDIR)/$(@D) VIEW_CORNER=$* SDC_FILE=$(2) \
	    $(call run_layout,flow/liberty.tcl,$(@D)/liberty_$*.log)
	grep -h "^views" $(@D)/liberty_$*.log
endef

# view_sdc STAGE STEPPING; the file appears only once its log is clean
define view_sdc
	STAGE=$(1) STEPPING=$(2) VIEWS_DIR=$(CURDIR)/$(@D) MODE=$* SDC_FILE=$< SDC_OUT=$(CURDIR)/$@.new \
	    $(call run_layout,flow/sdc.tcl,$(@D)/sdc_$*.log)
	$(call check_layout_log,$(@D)/sdc_$*.log)
	grep -h "^views" $(@D)/sdc_$*.log
	mv $@.new $@
endef

# view_sdc_check STAGE
define view_sdc_check
	STAGE=$(1) VIEWS_DIR=$(CURDIR)/$(@D) MODE=$* SDC_FILE=$< \
	    $(call run_layout,flow/sdc_check.tcl,$(@D)/read_$*.log)
	$(call check_layout_log,$(@D)/read_$*.log)
	$(call check_sdc_read,$(@D)/read_$*.log)
	grep -h "^views" $(@D)/read_$*.log
	touch $@
endef

$(A0_VIEWS)/$(DESIGN).v $(A0_VIEWS)/$(DESIGN).lef $(A0_VIEWS)/$(DESIGN).spef &: \
        $(BUILD)/final/$(DESIGN).odb flow/setup.tcl flow/views.tcl
	$(call view_layout,final)

$(A0_VIEWS)/$(DESIGN)_%.lib: $(A0_VIEWS)/$(DESIGN).spef flow/setup.tcl flow/liberty.tcl $(SDC_FUNC)
	$(call view_liberty,final,$(SDC_FUNC))

$(A0_VIEWS)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(A0_VIEWS)/$(DESIGN).spef flow/setup.tcl flow/sdc.tcl
	$(call view_sdc,final,A0)

$(A0_VIEWS)/read_%.ok: $(A0_VIEWS)/$(DESIGN)_%.sdc flow/setup.tcl flow/sdc_check.tcl
	$(call view_sdc_check,final)

# The same views of B0, under the B0 constraints.
$(B0_VIEWS)/$(DESIGN).v $(B0_VIEWS)/$(DESIGN).lef $(B0_VIEWS)/$(DESIGN).spef &: \
        $(BUILD)/b0/$(DESIGN).odb flow/setup.tcl flow/views.tcl
	$(call view_layout,b0)

$(B0_VIEWS)/$(DESIGN)_%.lib: $(B0_VIEWS)/$(DESIGN).spef flow/setup.tcl flow/liberty.tcl $(SDC_B0)
	$(call view_liberty,b0,$(SDC_B0))

$(B0_VIEWS)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_b0_%.sdc $(B0_VIEWS)/$(DESIGN).spef flow/setup.tcl flow/sdc.tcl
	$(call view_sdc,b0,B0)

$(B0_VIEWS)/read_%.ok: $(B0_VIEWS)/$(DESIGN)_%.sdc flow/setup.tcl flow/sdc_check.tcl
	$(call view_sdc_check,b0)

# ----------------------------------------------------------------------
# Integration figures
# ----------------------------------------------------------------------

# Clock latency and port slack of each stepping, mode and corner, one
# session each, then the pins, the M7 reservation and the M9 straps from
# the A0 database, into one text report.
FIGURES      := $(BUILD)/integration
FIGURE_RUNS  := $(foreach s,A0 B0,$(foreach m,func shift,$(foreach c,ss ff,$(s)_$(m)_$(c))))
FIGURE_FILES := $(foreach run,$(FIGURE_RUNS),$(FIGURES)/timing_$(run).txt)

.PHONY: integration-figures
integration-figures: $(FIGURES)/figures.txt
	cat $<

figure_word     = $(word $(1),$(subst _, ,$*))
figure_views    = $(if $(filter A0,$(call figure_word,1)),$(A0_VIEWS),$(B0_VIEWS))
figure_stage    = $(if $(filter A0,$(call figure_word,1)),final,b0)

$(FIGURES)/timing_%.txt: $(call VIEW_FILES,$(A0_VIEWS)) $(call VIEW_FILES,$(B0_VIEWS)) \
        flow/setup.tcl flow/figures_timing.tcl
	@mkdir -p $(@D)
	STAGE=$(figure_stage) STEPPING=$(call figure_word,1) MODE=$(call figure_word,2) \
	    VIEW_CORNER=$(call figure_word,3) VIEWS_DIR=$(CURDIR)/$(figure_views) \
	    SDC_FILE=$(figure_views)/$(DESIGN)_$(call figure_word,2).sdc FIGURES_FILE=$(CURDIR)/$@ \
	    $(call run_layout,flow/figures_timing.tcl,$(@D)/timing_$*.log)

$(FIGURES)/figures.txt: $(FIGURE_FILES) flow/setup.tcl flow/figures.tcl FORCE
	FIGURES_TIMING="$(addprefix $(CURDIR)/,$(FIGURE_FILES))" FIGURES_REPORT=$(CURDIR)/$@ \
	    COMMIT=$$(git describe --always --dirty) \
	    A0_LEF=$(A0_VIEWS)/$(DESIGN).lef B0_LEF=$(B0_VIEWS)/$(DESIGN).lef \
	    $(call run_layout,flow/figures.tcl,$(@D)/figures.log)

# ----------------------------------------------------------------------
# B0 ECO
# ----------------------------------------------------------------------

# The B0 stepping is an ECO on the routed A0 database under the B0
# constraints. It writes its database, netlist and GDS to b0/.
b0: $(BUILD)/b0/$(DESIGN).gds

$(BUILD)/b0/inputs.sum: $(BUILD)/final/$(DESIGN).odb FORCE
	$(call stamp,$< $(SDC_B0) $(SDC_FUNC) flow/setup.tcl flow/b0.tcl tools/tools.mk)

$(BUILD)/b0/$(DESIGN).odb: $(BUILD)/b0/inputs.sum
	SDC_FILE=$(SDC_B0) $(call run_layout,flow/b0.tcl,$(@D)/b0.log)
	grep -h "^b0" $(@D)/b0.log

$(BUILD)/b0/$(DESIGN).gds: $(BUILD)/b0/$(DESIGN).odb flow/gds.py
	python3 flow/gds.py $(BUILD)/b0/$(DESIGN).def $@ --top $(DESIGN) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(LEF_FILES)) $(addprefix --cells ,$(GDS_FILES)) \
	    > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	tail -1 $(@D)/gds.log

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
# Supply feed points of sign-off
# ----------------------------------------------------------------------

# Generated from the floorplan's M9 straps and committed; check-power-sources
# fails when they no longer match.
POWER_SOURCES := signoff/$(DESIGN).power.toml

.PHONY: power-sources
power-sources: $(BUILD)/floorplan/$(DESIGN).odb flow/bumps.py
	python3 flow/bumps.py $(BUILD)/floorplan/$(DESIGN).def $(POWER_SOURCES)

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

picture: doc/layout.png

doc/layout.png: $(BUILD)/final/$(DESIGN).odb flow/image.tcl
	DEF_FILE=$(BUILD)/final/$(DESIGN).def IMAGE=$(CURDIR)/$(BUILD)/final/layout.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit flow/image.tcl \
	    > $(BUILD)/final/image.log 2>&1
	convert $(BUILD)/final/layout.png -resize 1000x -colors 32 -strip $@

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The sign-off command on A0 and on B0, then the project's own checks of
# what it does not measure. Every part runs, and the target fails at the
# end if any failed. The command takes much memory, so the two runs follow
# each other and nothing else heavy should run beside them.
# SIGNOFF_ARGS passes more options to both runs, such as --release and
# --record for a release.
SIGNOFF_ARGS ?=

signoff: gds picture b0
	@failed=0; \
	signoff run signoff/$(DESIGN).toml -j 4 $(SIGNOFF_ARGS) || failed=1; \
	signoff run signoff/$(DESIGN)_b0.toml -j 4 $(SIGNOFF_ARGS) || failed=1; \
	for target in check-scan check-xprop check-final check-b0 check-scan-b0 b0-equiv; do \
	    $(MAKE) --no-print-directory $$target || failed=1; \
	done; \
	[ $$failed -eq 0 ]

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
