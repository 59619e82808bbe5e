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
