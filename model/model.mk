# Murphi models of the bank protocol (make model, make model-faults)

MODEL_DIR := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_NAMES := rce_messages rce_pipeline
MODEL_FAULTS_rce_messages := 1 2 3 4 5 6
MODEL_FAULTS_rce_pipeline := 1 2 3 4 5 6

.PHONY: model model-faults model-tools $(addprefix model-run-,$(MODEL_NAMES)) \
	$(addprefix model-faults-,$(MODEL_NAMES))

model: $(addprefix model-run-,$(MODEL_NAMES))

model-faults: $(addprefix model-faults-,$(MODEL_NAMES))

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }

$(MODEL_DIR)/%.c: model/%.m | model-tools
	@mkdir -p $(@D)
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

.PRECIOUS: $(MODEL_DIR)/%.c

# The verifier exits nonzero on a failed property or deadlock, and timeout
# exits 124, so either stops make.
$(addprefix model-run-,$(MODEL_NAMES)): model-run-%: $(MODEL_DIR)/%.verifier
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then \
	  tail -n 60 $(MODEL_DIR)/$*.log; \
	  if [ $$status -eq 124 ]; then echo "$*: over $(MODEL_TIMEOUT) s"; fi; \
	  echo "$*: FAIL (exit $$status, log $(MODEL_DIR)/$*.log)"; exit 1; \
	fi; \
	grep -q "No error found" $(MODEL_DIR)/$*.log || { echo "$*: FAIL (no verdict in log)"; exit 1; }; \
	echo "$*: PASS, $$(grep -E '^[[:space:]]+[0-9]+ states,' $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*//')"

# Each seeded fault must make its model fail, and fail on a property rather
# than by running out of time.
$(addprefix model-faults-,$(MODEL_NAMES)): model-faults-%: model/%.m | model-tools
	@mkdir -p $(MODEL_DIR)/faults
	@for fault in $(MODEL_FAULTS_$*); do \
	  base=$(MODEL_DIR)/faults/$*_$$fault; \
	  sed "s/^  FAULT : 0;/  FAULT : $$fault;/" $< > $$base.m; \
	  grep -q "^  FAULT : $$fault;" $$base.m || { echo "$*: cannot seed fault $$fault"; exit 1; }; \
	  rumur --quiet --threads $(MODEL_THREADS) --output $$base.c $$base.m || exit 1; \
	  cc -O2 -mcx16 -o $$base.verifier $$base.c -lpthread || exit 1; \
	  status=0; timeout $(MODEL_TIMEOUT) $$base.verifier > $$base.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	    echo "$*: seeded fault $$fault not caught (exit $$status)"; exit 1; \
	  fi; \
	  echo "$*: fault $$fault caught: $$(grep -A2 'error trace for the error' $$base.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	done
