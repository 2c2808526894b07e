# ----------------------------------------------------------------------
# checks.mk : CI targets and own checks of the block
# ----------------------------------------------------------------------

include tools/sim.mk

CHECK_DIR   := build/ci
SIGNOFF_CFG := signoff/$(DESIGN).toml
LEF_ARGS     = $(addprefix --lef ,$(LEF_FILES))

.PHONY: ci-bench ci-early ci-check check-routing check-scan check-xprop check-power-sources check-final check-b0 check-scan-b0

# ----------------------------------------------------------------------
# Bench and mutants
# ----------------------------------------------------------------------

ci-bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-bench

# ----------------------------------------------------------------------
# Early sign-off of the placed design
# ----------------------------------------------------------------------

ci-early: place
	signoff run $(SIGNOFF_CFG) --early $(BUILD)/place/$(DESIGN).def -j 4 --out build/signoff/ci-early

# ----------------------------------------------------------------------
# Floorplan, scan and routing targets
# ----------------------------------------------------------------------

# Every set_routing_layers in the flow keeps signals on M1 or M2 to M7,
# and clocks and the router's top layer stay at M7 or below.
ROUTING_FILES ?= flow/*.tcl

check-routing:
	@settings=$$(grep -h "^\s*set_routing_layers" $(ROUTING_FILES)); \
	if [ -z "$$settings" ]; then echo "routing layers FAIL no set_routing_layers in $(ROUTING_FILES)"; exit 1; fi; \
	echo "$$settings" | while read -r line; do \
	    signal=$$(echo "$$line" | sed -n 's/.*-signal \([^ ]*\).*/\1/p'); \
	    clock=$$(echo "$$line" | sed -n 's/.*-clock \([^ ]*\).*/\1/p'); \
	    case "$$signal" in M1-M7|M2-M7) ;; \
	        *) echo "routing layers FAIL signal layers '$$signal' in: $$line"; exit 1;; esac; \
	    case "$$clock" in ""|M[1-7]-M[1-7]) ;; \
	        *) echo "routing layers FAIL clock layers '$$clock' in: $$line"; exit 1;; esac; \
	    echo "routing layers pass signal $$signal, clock $${clock:-as signal}"; \
	done
	@for layer in $$(grep -ho -- "-top_routing_layer *[A-Za-z0-9]*" $(ROUTING_FILES) | awk '{print $$2}'); do \
	    case "$$layer" in M[1-7]) echo "routing layers pass router top layer $$layer";; \
	        *) echo "routing layers FAIL router top layer '$$layer'"; exit 1;; esac; \
	done

# Utilization is judged at the floorplan, before placement adds buffers.
# Every check runs, and the target fails at the end if any failed.
ci-check: place check-selftest-layout
	@failed=0; \
	python3 checks/layout_targets.py $(BUILD)/floorplan/$(DESIGN).def $(LEF_ARGS) \
	    --checks utilization || failed=1; \
	python3 checks/layout_targets.py $(BUILD)/place/$(DESIGN).def $(LEF_ARGS) \
	    --checks outline,pins,macros,m7,scan,mix || failed=1; \
	$(MAKE) --no-print-directory check-routing || failed=1; \
	$(MAKE) --no-print-directory check-power-sources || failed=1; \
	[ $$failed -eq 0 ]

# The committed feed points of sign-off must be those that the floorplan's
# M9 straps give now.
check-power-sources: $(BUILD)/floorplan/$(DESIGN).odb
	@mkdir -p $(CHECK_DIR)
	@python3 flow/bumps.py $(BUILD)/floorplan/$(DESIGN).def $(CHECK_DIR)/power.toml
	@if cmp -s $(CHECK_DIR)/power.toml $(POWER_SOURCES); then \
	    echo "power sources  pass $(POWER_SOURCES) matches the floorplan"; \
	else \
	    echo "power sources  FAIL $(POWER_SOURCES) differs from the floorplan's straps (make power-sources)"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Cell mix of A0 and bounds of the B0 ECO
# ----------------------------------------------------------------------

check-final: $(BUILD)/final/$(DESIGN).odb
	python3 checks/layout_targets.py $(BUILD)/final/$(DESIGN).def $(LEF_ARGS) --checks mix

# B0 may touch at most 3% of A0's instances and none of its registers,
# clock gate or macros, and its hold buffers stay under 10% of cell area.
check-b0: $(BUILD)/b0/$(DESIGN).odb
	@failed=0; \
	python3 checks/eco_targets.py $(BUILD)/final/$(DESIGN).def $(BUILD)/b0/$(DESIGN).def || failed=1; \
	python3 checks/layout_targets.py $(BUILD)/b0/$(DESIGN).def $(LEF_ARGS) --checks mix || failed=1; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------
# Netlist of the placed design
# ----------------------------------------------------------------------

PLACED_NETLIST := $(CHECK_DIR)/place/$(DESIGN).v

$(PLACED_NETLIST): $(BUILD)/place/$(DESIGN).odb checks/scan_shift.tcl
	@mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(call run_layout,checks/scan_shift.tcl,$(@D)/netlist.log)

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

SCAN_NETLIST := $(firstword $(wildcard $(BUILD)/final/$(DESIGN).v) $(PLACED_NETLIST))
SCAN_DIR     := $(CHECK_DIR)/scan
SCAN_MODELS   = $(CELL_MODELS) sim/ICGx2_ASAP7_75t_L.v sim/fakeram_256x64.v sim/fakeram7_128x64.v
SCAN_FLAGS   := --binary --timing -j 4 --x-initial unique --x-assign unique \
                -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb

# build_scan DIR NETLIST
define build_scan
	@mkdir -p $(1)
	verilator $(SCAN_FLAGS) --Mdir $(1)/obj -o ../scan_shift $(SCAN_MODELS) $(2) checks/scan_shift.sv \
	    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# scan_flops NETLIST
scan_flops = $$(grep -cE '^\s*SDF' $(1))

# The final netlist lists tap, fill and decap cells, which have no pins and
# no model, so the simulation reads a copy without them.
$(SCAN_DIR)/netlist.v: $(SCAN_NETLIST)
	@mkdir -p $(@D)
	grep -vE '^\s*(TAPCELL|FILLER|DECAP)\w* +\S+ +\(\);\s*$$' $< > $@

$(SCAN_DIR)/scan_shift: $(SCAN_DIR)/netlist.v $(CELL_MODELS) checks/scan_shift.sv
	$(call build_scan,$(SCAN_DIR),$(SCAN_DIR)/netlist.v)

check-scan: $(SCAN_DIR)/scan_shift
	@plain=$$(grep -cE '^\s*(DFF|DHL|DLL)' $(SCAN_NETLIST)); \
	if [ "$$plain" -ne 0 ]; then echo "scan shift: FAIL $$plain flops without scan in $(SCAN_NETLIST)"; exit 1; fi
	$(SCAN_DIR)/scan_shift +flops=$(call scan_flops,$(SCAN_NETLIST)) +verilator+rand+reset+2 \
	    > $(SCAN_DIR)/scan_shift.log 2>&1 || { grep -h "FAIL\|Error" $(SCAN_DIR)/scan_shift.log | head -40; exit 1; }
	@echo "scan shift: $(SCAN_NETLIST)"
	@grep -h "^scan shift" $(SCAN_DIR)/scan_shift.log

# The B0 netlist is shifted in a folder of its own.
check-scan-b0: $(BUILD)/b0/$(DESIGN).odb
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(BUILD)/b0/$(DESIGN).v SCAN_DIR=$(CHECK_DIR)/scan-b0

# ----------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------

XPROP_LOG    := $(CHECK_DIR)/xprop/four_state.log
XPROP_MODELS := sim/ICGx2_ASAP7_75t_L.v sim/fakeram_256x64.v sim/fakeram7_128x64.v

check-xprop:
	$(call run_sim,$(XPROP_LOG),four_state_tb,$(XPROP_MODELS) $(RTL_FILES) checks/four_state.sv)
	@grep -h "^four-state" $(XPROP_LOG)
	@grep -q "^four-state: pass" $(XPROP_LOG)

# ----------------------------------------------------------------------
# Own checks on bad inputs
# ----------------------------------------------------------------------

# Each own check runs once on a bad input from tests/cases/ and must
# fail there with its own message. A crash or a passing run fails.
SELFTEST_DIR := $(CHECK_DIR)/selftest

# expect_failure LOG PATTERN COMMAND
define expect_failure
	@mkdir -p $(dir $(1))
	@if $(3) > $(1) 2>&1; then cat $(1); echo "selftest FAIL the check passed a bad input ($(1))"; exit 1; fi
	@grep -qE "$(2)" $(1) || { tail -20 $(1); echo "selftest FAIL the check did not report the fault ($(1))"; exit 1; }
	@grep -hE "$(2)" $(1) | head -2 | sed 's/^/selftest caught: /'
endef

.PHONY: check-selftest check-selftest-layout check-selftest-scan check-selftest-xprop check-selftest-stalls

check-selftest: check-selftest-layout check-selftest-scan check-selftest-xprop check-selftest-stalls

# The stall monitor must count a forced stall, and its table must refuse
# a log whose causes miss a low cycle.
check-selftest-stalls: check-stalls
	$(call expect_failure,$(SELFTEST_DIR)/stalls.log,monitor counts 23 low cycles,python3 sim/stalls.py tests/cases/stalls_miscount.log)

BAD_DEF     := tests/cases/layout_wrong_side.def
BAD_MIX_DEF := tests/cases/layout_mix_outline.def
BAD_UTIL_DEF := tests/cases/layout_utilization_47.def

check-selftest-layout:
	$(call expect_failure,$(SELFTEST_DIR)/pins.log,^pin sides +FAIL,python3 checks/layout_targets.py $(BAD_DEF) $(LEF_ARGS) --checks pins)
	$(call expect_failure,$(SELFTEST_DIR)/macros.log,^macros +FAIL,python3 checks/layout_targets.py $(BAD_DEF) $(LEF_ARGS) --checks macros)
	$(call expect_failure,$(SELFTEST_DIR)/utilization.log,^utilization +FAIL,python3 checks/layout_targets.py $(BAD_DEF) $(LEF_ARGS) --checks utilization)
	$(call expect_failure,$(SELFTEST_DIR)/utilization_47.log,^utilization +FAIL,python3 checks/layout_targets.py $(BAD_UTIL_DEF) $(LEF_ARGS) --checks utilization)
	$(call expect_failure,$(SELFTEST_DIR)/keepout.log,^keep-outs +FAIL.*u_keepout_near,python3 checks/layout_targets.py tests/cases/layout_keepout.def $(LEF_ARGS) --checks macros)
	$(call expect_failure,$(SELFTEST_DIR)/m7.log,^M7 reserve +FAIL,python3 checks/layout_targets.py $(BAD_DEF) $(LEF_ARGS) --checks m7)
	$(call expect_failure,$(SELFTEST_DIR)/chains.log,^scan chains +FAIL,python3 checks/layout_targets.py $(BAD_DEF) $(LEF_ARGS) --checks scan)
	$(call expect_failure,$(SELFTEST_DIR)/outline.log,^outline +FAIL,python3 checks/layout_targets.py $(BAD_MIX_DEF) $(LEF_ARGS) --checks outline)
	$(call expect_failure,$(SELFTEST_DIR)/slvt.log,^SLVT share +FAIL,python3 checks/layout_targets.py $(BAD_MIX_DEF) $(LEF_ARGS) --checks mix)
	$(call expect_failure,$(SELFTEST_DIR)/hold.log,^hold buffers +FAIL,python3 checks/layout_targets.py $(BAD_MIX_DEF) $(LEF_ARGS) --checks mix)
	$(call expect_failure,$(SELFTEST_DIR)/routing.log,^routing layers FAIL,$(MAKE) --no-print-directory check-routing ROUTING_FILES=tests/cases/routing_layers_m8.tcl)
	$(call expect_failure,$(SELFTEST_DIR)/bumps.log,lands on no M9 strap,python3 flow/bumps.py tests/cases/power_sparse_straps.def $(SELFTEST_DIR)/bumps.toml)
	$(call expect_failure,$(SELFTEST_DIR)/eco_share.log,^eco instances +FAIL,python3 checks/eco_targets.py tests/cases/eco_start.def tests/cases/eco_moved_register.def)
	$(call expect_failure,$(SELFTEST_DIR)/eco_frozen.log,^eco frozen +FAIL,python3 checks/eco_targets.py tests/cases/eco_start.def tests/cases/eco_moved_register.def)

BAD_NETLIST := tests/cases/scan_broken_chain.v

check-selftest-scan: $(CELL_MODELS)
	$(call build_scan,$(SELFTEST_DIR)/scan,$(BAD_NETLIST))
	$(call expect_failure,$(SELFTEST_DIR)/scan/scan_shift.log,^scan shift: FAIL,$(SELFTEST_DIR)/scan/scan_shift +flops=$(call scan_flops,$(BAD_NETLIST)))

BAD_RESET_SYNC := tests/cases/reset_sync_stuck.sv

check-selftest-xprop:
	$(call expect_failure,$(SELFTEST_DIR)/four_state.log,unknown control outputs,$(call sim_command,four_state_tb,$(XPROP_MODELS) $(filter-out rtl/svct_reset_sync.sv,$(RTL_FILES)) $(BAD_RESET_SYNC) checks/four_state.sv))
