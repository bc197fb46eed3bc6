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

# DELIBERATE BREAKS
# Each patch in breaks/ breaks one rule of a model, and its line "Expected:" gives the result that rumur must
# print. A break whose result is "No error found" changes a rule within its margin and must pass. The models
# run one at a time, and the target fails after the last one unless every result is the expected one. A
# time-out, a crash or a patch that no longer applies is never the expected result. The search runs on one
# thread unless set, because only then is it breadth-first and stops at the same counterexample every time.
MODEL_BREAKS := $(basename $(notdir $(wildcard $(MODEL_SOURCE)breaks/*.patch)))
MODEL_BREAK_THREADS ?= 1
BREAK_BUILD = $(MODEL_BUILD)/breaks

.PHONY: model-breaks
.SECONDARY: $(addprefix $(BREAK_BUILD)/,$(addsuffix .c,$(MODEL_BREAKS)) $(addsuffix .m,$(MODEL_BREAKS)))

model-breaks: $(addprefix $(BREAK_BUILD)/,$(MODEL_BREAKS))
	@test -n "$(MODEL_BREAKS)" || { echo "model-breaks: no patch in $(MODEL_SOURCE)breaks"; exit 1; }
	@missed=0; for checker in $^; do \
	  name=$$(basename $$checker); \
	  expected=$$(sed -n 's/^Expected: //p' $(MODEL_SOURCE)breaks/$$name.patch); \
	  status=0; timeout $(MODEL_TIMEOUT) $$checker > $$checker.log 2>&1 || status=$$?; \
	  outcome=$$(awk '/error trace for the error:/ { trace = 1; next } \
	    trace && NF { sub(/^[ \t]+/, ""); print; exit } \
	    /^[ \t]+liveness property .* violated/ { sub(/^[ \t]+/, ""); sub(/:$$/, ""); print; exit } \
	    /No error found/ { print "No error found"; exit }' $$checker.log); \
	  states=$$(grep -E -m 1 '^[[:space:]]+[0-9]+ states, ' $$checker.log | sed 's/^[[:space:]]*//'); \
	  if [ "$$expected" = "No error found" ]; then want=0; else want=1; fi; \
	  if [ -n "$$expected" ] && [ "$$outcome" = "$$expected" ] && [ $$status -eq $$want ]; then \
	    echo "break $$name: $$outcome; $$states"; \
	  else \
	    echo "break $$name FAILED: expected '$$expected', rumur gave '$$outcome' (status $$status); $$states"; \
	    missed=$$((missed + 1)); \
	  fi; \
	done; \
	if [ $$missed -ne 0 ]; then echo "model-breaks: $$missed of $(words $(MODEL_BREAKS)) results not as expected"; exit 1; fi; \
	echo "model-breaks: all $(words $(MODEL_BREAKS)) results as expected"

$(BREAK_BUILD)/%.m: $(MODEL_SOURCE)breaks/%.patch $(addprefix $(MODEL_SOURCE),$(addsuffix .m,$(MODELS)))
	mkdir -p $(BREAK_BUILD)
	patch -s -o - $(MODEL_SOURCE)frame_slot_$(firstword $(subst _, ,$*)).m $< > $@.part
	mv $@.part $@

$(BREAK_BUILD)/%.c: $(BREAK_BUILD)/%.m
	rumur --threads $(MODEL_BREAK_THREADS) --deadlock-detection stuck --output $@ $<

$(BREAK_BUILD)/%: $(BREAK_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread
