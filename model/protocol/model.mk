# ===========================================================================
# model.mk : Murphi protocol models, make model and make model-rules
# ===========================================================================

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

MODEL_SRC    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
DFU_BUILD    ?= /var/cache/dfu-build
MODEL_BUILD  := $(DFU_BUILD)/model
MODEL_CC     ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_LIMIT  := 300

# Deadlock is checked by liveness in the message model and by stuttering in
# the pipeline model, whose liveness proof takes far longer than the limit.
MODEL_FLAGS_message  := --threads 2 --pack-state off --deadlock-detection off
MODEL_FLAGS_pipeline := --threads 2 --pack-state off --deadlock-detection stuttering

MODEL_RULES_message  := DROP_ON_REPLACE CLEAR_OWNER DRAIN_BEFORE_LOAD \
                        L1_RESET_WITH_CORE RESET_COVERS_CORE
MODEL_RULES_pipeline := DROP_ON_REPLACE CLEAR_STAGED HOLD_FOR_ISSUE \
                        FILL_SENDS_BACK FILL_SLICE_DELAY DRAIN_BEFORE_LOAD TAG_WALK

.PHONY: model model-message model-message-3 model-pipeline model-rules model-tool

# ---------------------------------------------------------------------------
# Run one model: $(1) name, $(2) Murphi source, $(3) rumur options
# ---------------------------------------------------------------------------

define model-run
	rumur $(3) -o $(MODEL_BUILD)/$(1).c $(2)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$(date +%s); status=0; \
	 timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	 grep -E "states, .* rules fired" $(MODEL_BUILD)/$(1).log || true; \
	 if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
	   echo "model $(1): FAIL (exit $$status, log $(MODEL_BUILD)/$(1).log)"; exit 1; \
	 fi; \
	 echo "model $(1): pass in $$(( $$(date +%s) - start )) s"
endef

model-tool:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/rules

# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------

model: model-message model-message-3 model-pipeline

model-message: model-tool
	$(call model-run,message,$(MODEL_SRC)/message.m,$(MODEL_FLAGS_message))

model-message-3: model-tool
	sed -E 's/^( *ENTRIES *: *)2;/\13;/' $(MODEL_SRC)/message.m > $(MODEL_BUILD)/message-3.m
	$(call model-run,message-3,$(MODEL_BUILD)/message-3.m,$(MODEL_FLAGS_message))

model-pipeline: model-tool
	$(call model-run,pipeline,$(MODEL_SRC)/pipeline.m,$(MODEL_FLAGS_pipeline))

# ---------------------------------------------------------------------------
# Rule check: each rule switched off must give an error trace
# ---------------------------------------------------------------------------

model-rules: model-tool
	@failed=0; \
	 for model in message pipeline; do \
	   case $$model in message) rules="$(MODEL_RULES_message)";; pipeline) rules="$(MODEL_RULES_pipeline)";; esac; \
	   for rule in $$rules; do \
	     name=$(MODEL_BUILD)/rules/$$model-$$rule; \
	     sed -E "s/^( *$$rule *: *)true;/\1false;/" $(MODEL_SRC)/$$model.m > $$name.m; \
	     if ! grep -Eq "^ *$$rule *: *false;" $$name.m; then \
	       echo "$$model $$rule: FAIL (switch not found)"; failed=1; continue; \
	     fi; \
	     rumur -q --threads 2 --pack-state off --deadlock-detection off -o $$name.c $$name.m \
	       && $(MODEL_CC) $(MODEL_CFLAGS) -o $$name $$name.c -lpthread || { failed=1; continue; }; \
	     status=0; timeout $(MODEL_LIMIT) $$name > $$name.log 2>&1 || status=$$?; \
	     if [ $$status -eq 1 ] && grep -q "error(s) found" $$name.log; then \
	       echo "$$model $$rule: error trace as expected ($$(sed -n '/error trace/{n;n;p;q}' $$name.log | sed 's/^[[:space:]]*//'))"; \
	     else \
	       echo "$$model $$rule: FAIL (exit $$status, no error trace)"; failed=1; \
	     fi; \
	   done; \
	 done; \
	 exit $$failed
