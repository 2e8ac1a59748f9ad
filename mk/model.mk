# Murphi models of the ordering protocol (outside CI)

MODEL_BUILD := build/model
MODEL_NAMES := sq_messages sq_pipeline
MODEL_FAULTS := $(basename $(notdir $(wildcard tests/cases/model_*.patch)))
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --deadlock-detection stuck --threads 4 --value-type int32_t

.PHONY: model model-faults model-tool
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/faults/%.m $(MODEL_BUILD)/faults/%.c

model-tool:
	@command -v rumur > /dev/null || { echo "model: rumur is missing (apt-get install rumur)"; exit 1; }

$(MODEL_BUILD)/%.c: model/%.m | model-tool
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A pass needs exit status 0 within the time-out and the verifier's own
# "No error found"; a time-out, crash or error trace fails.
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.bin > $$log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -A2 'State Space Explored' $$log | grep -o '^[[:space:]]*[0-9]* states' | tr -dc 0-9); \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, not finished in $(MODEL_TIMEOUT) s"; failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model $$name: FAIL (status $$status), see $$log"; \
	    grep -A2 'error trace for' $$log | tail -1; failed=1; \
	  else \
	    echo "model $$name: pass, $$states states in $$seconds s"; \
	  fi; \
	done; \
	exit $$failed

$(MODEL_BUILD)/faults/%.m: tests/cases/%.patch
	mkdir -p $(MODEL_BUILD)/faults
	case $* in \
	  model_messages_*) source=model/sq_messages.m ;; \
	  model_pipeline_*) source=model/sq_pipeline.m ;; \
	  *) echo "no model for $*"; exit 1 ;; \
	esac; \
	patch --quiet --output=- $$source $< > $@

$(MODEL_BUILD)/faults/%.c: $(MODEL_BUILD)/faults/%.m | model-tool
	rumur $(RUMUR_FLAGS) --output $@ $<

# Each broken variant must stop with an error trace that names the
# property given in its .expect file.
model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/faults/%.bin)
	@test -n "$(MODEL_FAULTS)" || { echo "model-faults: no cases"; exit 1; }
	@failed=0; \
	for name in $(MODEL_FAULTS); do \
	  log=$(MODEL_BUILD)/faults/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/faults/$$name.bin > $$log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then \
	    echo "fault $$name: FAIL, not finished in $(MODEL_TIMEOUT) s"; failed=1; \
	  elif [ $$status -ne 0 ] && grep -q 'error trace for' $$log \
	       && grep -A2 'error trace for' $$log | grep -qF -f tests/cases/$$name.expect; then \
	    echo "fault $$name: caught in $$seconds s, $$(grep -A2 'error trace for' $$log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "fault $$name: FAIL, not caught as expected (status $$status), see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
