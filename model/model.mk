# Murphi models of page ownership

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_NAMES := qm_messages qm_pipeline

# The pipeline model always has a clock edge to fire, so only a state whose
# every edge leaves it unchanged counts as a deadlock there.
qm_messages_DEADLOCK := stuck
qm_pipeline_DEADLOCK := stuttering

.PHONY: model
model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).verifier)
	@for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name (limit $(MODEL_TIMEOUT) s)"; \
	  if ! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    tail -n 60 $(MODEL_BUILD)/$$name.log; \
	    echo "model: $$name FAILED (log in $(MODEL_BUILD)/$$name.log)"; \
	    exit 1; \
	  fi; \
	  grep -E "cover|states, " $(MODEL_BUILD)/$$name.log; \
	  echo "model: $$name passed"; \
	done

$(MODEL_BUILD)/%.c: model/%.m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $*"
	rumur --quiet --threads $(MODEL_THREADS) --pack-state off \
	  --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	@echo "model: compiling $*"
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread
