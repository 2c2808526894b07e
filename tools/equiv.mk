# ----------------------------------------------------------------------
# equiv.mk : eqcheck proofs of the placed and B0 netlists against the RTL
# ----------------------------------------------------------------------

EQUIV_DIR     ?= build/ci/equiv
EQUIV_REF     := $(EQUIV_DIR)/in/$(DESIGN)_ref.v
EQUIV_NET     := $(EQUIV_DIR)/in/$(DESIGN)_net.v
EQUIV_JOB     := $(EQUIV_DIR)/job.yaml
EQUIV_NETLIST ?= $(PLACED_NETLIST)
EQUIV_STAGES  := $(BUILD)/synth/stages

# The libraries of synthesis, standard cells from sim.mk and the SRAMs.
EQUIV_LIBERTY  = $(CELL_LIBERTY) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                 $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

.PHONY: ci-equiv b0-equiv

# ----------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------

# The RTL ties scan_out to 0 and the netlist drives it from the chains,
# so the output is taken off both sides.
$(EQUIV_REF): $(RTL_FILES) tools/equiv.mk
	@mkdir -p $(@D)
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/findings.txt -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@grep -h "^x \|^undriven \|^full_case \|^parallel_case \|^z " $(EQUIV_DIR)/findings.txt \
	    | sed 's/^/equiv: reference finding: /' || true

# ----------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------

# The copy loses the tap cells, which have no function, and its scan_out
# port becomes an inner wire.
$(EQUIV_NET): $(EQUIV_NETLIST) tools/equiv.mk
	@test -n "$(EQUIV_NETLIST)" || { echo "equiv: no netlist to prove"; exit 1; }
	@mkdir -p $(@D)
	sed -e '/^ *\(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]* [^ ]* ();$$/d' \
	    -e '/^ *scan_out,$$/d' \
	    -e 's/^\( *\)output \(\[[0-9]*:0\] \)\{0,1\}scan_out;/\1wire \2scan_out;/' \
	    $(EQUIV_NETLIST) > $@
	@grep -q '^ *wire .*scan_out;' $@ || { echo "equiv: scan_out is still a port of $@"; exit 1; }
	@! grep -q '^ *\(output\|input\) .*scan_out;\|^ *scan_out)' $@ || { echo "equiv: scan_out is still a port of $@"; exit 1; }

# ----------------------------------------------------------------------
# Job and proof
# ----------------------------------------------------------------------

# Stages of synthesis guide the search and are not believed. Without
# them the proof of the full block ran out of its budget. The job and
# the copy of the stages are made anew for every proof.

# eqcheck refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with the inputs in in/. Only exit 0 passes,
# and a fault can also end as 2 (no answer).
ci-equiv: $(EQUIV_REF) $(EQUIV_NET) tools/equiv/$(DESIGN).yaml
	@test -n "$(CELL_LIBERTY)" || { echo "equiv: no Liberty under $(PLATFORM_DIR)"; exit 1; }
	rm -rf $(EQUIV_DIR)/in/stages
	@if [ -f $(EQUIV_STAGES)/hints.lec ]; then \
	    cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages; hints="hints: ['in/stages']"; \
	else \
	    echo "equiv: no stages in $(EQUIV_STAGES), the proof runs without hints"; hints=""; \
	fi; \
	libs=$$(for lib in $(EQUIV_LIBERTY); do printf "'%s', " $$lib; done); \
	sed -e "s|@LIBERTY@|[$${libs%, }]|" -e "s|@HINTS@|$$hints|" tools/equiv/$(DESIGN).yaml > $(EQUIV_JOB)
	cd $(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; tail -8 $(realpath $(EQUIV_DIR))/eqcheck.log; \
	if [ $$status -ne 0 ]; then echo "equiv: FAIL, eqcheck exit $$status"; exit 1; fi

# ----------------------------------------------------------------------
# B0
# ----------------------------------------------------------------------

# The B0 netlist is proved against the same RTL, in a folder of its own.
b0-equiv: $(BUILD)/b0/$(DESIGN).odb
	$(MAKE) --no-print-directory ci-equiv EQUIV_DIR=$(BUILD)/b0/equiv EQUIV_NETLIST=$(BUILD)/b0/$(DESIGN).v
