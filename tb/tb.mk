# ----------------------------------------------------------------------
# tb.mk : build and runs of the top-level testbench
# ----------------------------------------------------------------------

BENCH_DIR     := build/bench
BENCH_TOP     := svct_tb
BENCH_SIM     := $(BENCH_DIR)/$(BENCH_TOP)
BENCH_MODELS  := sim/ICGx2_ASAP7_75t_L.v sim/fakeram_256x64.v sim/fakeram7_128x64.v
BENCH_FILES   := tb/svct_ref_pkg.sv tb/svct_tb.sv
BENCH_HEADERS := $(wildcard tb/*.svh)
BENCH_PERIOD  := 0.88889
BENCH_RUNS    := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

BENCH_FLAGS   := --binary --timing --assert -j 4 --timescale 1ns/1ps -Irtl -Itb --top-module $(BENCH_TOP) \
                 -Wno-fatal --Mdir $(BENCH_DIR)/obj -o ../$(BENCH_TOP)

.PHONY: bench bench-build bench-one

bench-build: $(BENCH_SIM)

$(BENCH_SIM): $(RTL_FILES) $(BENCH_FILES) $(BENCH_HEADERS) $(BENCH_MODELS) tb/tb.mk
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# Every run must end with BENCH PASS. The simulator's own closing lines,
# which start with a dash, are left out of that test.
bench: $(BENCH_SIM)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    log=$(BENCH_DIR)/$$(echo $$run | sed 's/^+//; s/,+/./g; s/=/-/g').log; \
	    $(BENCH_SIM) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	        echo "pass  $$run"; \
	    else \
	        echo "FAIL  $$run  ($$log)"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	[ $$failed -eq 0 ]

bench-one: $(BENCH_SIM)
	$(BENCH_SIM) +test=$(TEST) $(ARGS) +period_ns=$(BENCH_PERIOD) | tee $(BENCH_DIR)/$(TEST).log
	@[ "$$(grep -v '^- ' $(BENCH_DIR)/$(TEST).log | tail -1)" = "BENCH PASS" ]
