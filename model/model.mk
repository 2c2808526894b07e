# ----------------------------------------------------------------------
# model.mk : Murphi checks of the completion-tracking protocol
# ----------------------------------------------------------------------

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_NAMES   := svct_messages svct_bank
MODEL_THREADS := 4
MODEL_MEMORY  := 8000000
MODEL_SECONDS := 300

# With three completion entries the bank model's liveness proof alone
# takes about half an hour.
MODEL_SECONDS_svct_bank := 3000

# The verifier fails on any state without a successor. Both models keep a
# rule enabled in an idle store, so such a state is a real deadlock.
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# ulimit -v bounds the verifier's memory in kB, and a run that hits the
# time limit fails like one that finds an error.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $*"
	@( ulimit -v $(MODEL_MEMORY); timeout $(or $(MODEL_SECONDS_$*),$(MODEL_SECONDS)) $< ) \
	  > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -v "liveness constraints proved\|states explored in" $(MODEL_BUILD)/$*.log | tail -n 12; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* FAILED (exit $$status, log $(MODEL_BUILD)/$*.log)"; \
	  exit 1; \
	fi; \
	echo "model: $* passed"
