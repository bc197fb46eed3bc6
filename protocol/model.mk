MODEL_SOURCE := $(dir $(lastword $(MAKEFILE_LIST)))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 600
MODELS := frame_slot_messages frame_slot_pipeline

.PHONY: model
.SECONDARY: $(addprefix $(MODEL_BUILD)/,$(addsuffix .c,$(MODELS)))

# Both models run on every call. A model fails on any error that rumur reports, on a missing
# tool or a crash, and when it runs past MODEL_TIMEOUT seconds.
model: $(addprefix $(MODEL_BUILD)/,$(MODELS))
	@for checker in $^; do \
	  echo "model $$checker"; \
	  if timeout $(MODEL_TIMEOUT) $$checker > $$checker.log 2>&1 && grep -q 'No error found' $$checker.log; then \
	    grep -E '^[[:space:]]+[0-9]+ states' $$checker.log; \
	  else \
	    tail -n 60 $$checker.log; \
	    echo "model $$checker FAILED"; \
	    exit 1; \
	  fi; \
	done

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread
