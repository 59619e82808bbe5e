# ------------------------------------------------------------------
# model.mk   Murphi protocol models checked with rumur
# ------------------------------------------------------------------

MODELS        ?= murphi/l2_messages.m murphi/store_pipeline.m
MODEL_DIR     := $(BUILD)/murphi
MODEL_THREADS := 2
MODEL_TIMEOUT := 300

RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuttering --colour off

# The checker exits 0 only without errors. The log must also say so
# and give the state count, since a crash or a cut log is no pass.
define check_model
@echo "model $(1): rumur"
rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$(1).c $(2)
cc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
@status=0; \
timeout --kill-after=10 $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
  echo "model $(1): FAIL, time-out after $(MODEL_TIMEOUT) s"; exit 1; \
fi; \
if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$(1).log; then \
  grep -A2 "error trace for\|violated" $(MODEL_DIR)/$(1).log | head -20; \
  echo "model $(1): FAIL, exit $$status, log $(MODEL_DIR)/$(1).log"; exit 1; \
fi; \
summary=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired in \([0-9][0-9]*\)s\.$$/\1 states, \2 rules, \3 s/p' $(MODEL_DIR)/$(1).log); \
if [ -z "$$summary" ]; then \
  echo "model $(1): FAIL, no state count in $(MODEL_DIR)/$(1).log"; exit 1; \
fi; \
echo "model $(1): pass, $$summary"

endef

.PHONY: model
model:
	@test -n "$(strip $(MODELS))" || { echo "model: no Murphi models given"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	$(foreach m,$(MODELS),$(call check_model,$(basename $(notdir $(m))),$(m)))

# ------------------------------------------------------------------
# Counterexamples of the earlier rules
# ------------------------------------------------------------------

# A copy of the model with its switch set to the earlier rule must fail
# on the named property. One thread keeps the trace the shortest and the
# same on every run.
define find_counterexample
@echo "counterexample $(1): $(notdir $(2)) with $(3) = $(4)"
sed 's/^\( *$(3) *:\) *[A-Za-z0-9_]*;/\1 $(4);/' $(2) > $(MODEL_DIR)/$(1).m
@grep -q '^ *$(3) *: *$(4);' $(MODEL_DIR)/$(1).m || { echo "counterexample $(1): FAIL, no switch $(3)"; exit 1; }
rumur --threads 1 --deadlock-detection stuttering --colour off --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
cc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
@status=0; \
timeout --kill-after=10 $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
if [ $$status -eq 0 ] || [ $$status -eq 124 ] || [ $$status -eq 137 ] \
   || ! grep -qF '"$(5)" failed' $(MODEL_DIR)/$(1).log; then \
  echo "counterexample $(1): FAIL, exit $$status without \"$(5)\", log $(MODEL_DIR)/$(1).log"; exit 1; \
fi; \
steps=$$(grep -c '^Rule ' $(MODEL_DIR)/$(1).log); \
echo "counterexample $(1): found, \"$(5)\" after $$steps steps, trace in $(MODEL_DIR)/$(1).log"

endef

.PHONY: model-counterexamples
model-counterexamples:
	@mkdir -p $(MODEL_DIR)
	$(call find_counterexample,M9,murphi/store_pipeline.m,XI_STORE_RULE,PIN_AT_LOG,granted store keeps its line EX)
	$(call find_counterexample,M10,murphi/l2_messages.m,FILL_GUARD,false,no request needs more fetches than the limit)
