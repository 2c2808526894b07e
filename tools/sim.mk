# ----------------------------------------------------------------------
# sim.mk : simulator command line and cell models from Liberty
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------

SIM_TOOL := poppy sim --threads 4 --timescale 1ns/1ps --seed 1

# sim_command TOP SOURCES: compiles and runs in one call, and exits 1 on
# $error, a failed assertion or a crash
sim_command = $(SIM_TOOL) --top $(1) -Irtl $(2)

# run_sim LOG TOP SOURCES
define run_sim
	@mkdir -p $(dir $(1))
	$(call sim_command,$(2),$(3)) > $(1) 2>&1 || { tail -30 $(1); exit 1; }
endef

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

# Zero-delay models of the standard cells at the slow corner, both
# thresholds. Clock gates get no model and come from sim/.
CELL_LIBERTY := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
CELL_MODELS  := build/ci/cells/cells.v

$(CELL_MODELS): tools/sim.mk
	@mkdir -p $(@D)
	@test -n "$(CELL_LIBERTY)" || { echo "sim: no Liberty under $(PLATFORM_DIR)"; exit 1; }
	gatesyn models $(addprefix --lib ,$(CELL_LIBERTY)) -o $@ > $(@D)/models.log 2>&1 \
	    || { tail -20 $(@D)/models.log; exit 1; }
