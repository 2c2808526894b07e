# ----------------------------------------------------------------------
# stalls.mk : workload over many seeds with lane stall causes
# ----------------------------------------------------------------------

STALL_DIR     := build/stalls
STALL_SIM     := $(STALL_DIR)/stall_harness
STALL_SEEDS   ?= 1 2 3 4 5 6 7 8 9 10
STALL_FLAGS   := --binary --timing --assert -j 4 --timescale 1ns/1ps -Irtl -Itb --top-module stall_harness \
                 -Wno-fatal --Mdir $(STALL_DIR)/obj -o ../stall_harness

.PHONY: stalls stalls-build check-stalls

stalls-build: $(STALL_SIM)

$(STALL_SIM): $(RTL_FILES) $(BENCH_FILES) $(BENCH_HEADERS) $(BENCH_MODELS) sim/stall_harness.sv sim/stalls.mk
	@mkdir -p $(STALL_DIR)
	verilator $(STALL_FLAGS) $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES) sim/stall_harness.sv \
	    > $(STALL_DIR)/build.log 2>&1 || { tail -30 $(STALL_DIR)/build.log; exit 1; }

# Workload at every seed, with headers a cycle and low lane cycles by cause
stalls: $(STALL_SIM)
	@for seed in $(STALL_SEEDS); do \
	    $(STALL_SIM) +test=workload +seed=$$seed +period_ns=$(BENCH_PERIOD) > $(STALL_DIR)/seed-$$seed.log 2>&1 & \
	done; wait
	python3 sim/stalls.py $(foreach seed,$(STALL_SEEDS),$(STALL_DIR)/seed-$(seed).log)

# The monitor must find one queue stall that is forced on lane 0.
check-stalls: $(STALL_SIM)
	$(STALL_SIM) +test=workload +seed=1 +period_ns=$(BENCH_PERIOD) +stall_force_queue=1000 \
	    > $(STALL_DIR)/forced.log 2>&1
	$(STALL_SIM) +test=workload +seed=1 +period_ns=$(BENCH_PERIOD) > $(STALL_DIR)/unforced.log 2>&1
	python3 sim/stalls.py --expect-forced $(STALL_DIR)/forced.log $(STALL_DIR)/unforced.log
