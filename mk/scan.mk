# ------------------------------------------------------------------
# scan.mk   Scan shift simulation of the placed or routed netlist
# ------------------------------------------------------------------

SCAN_DB     ?= $(BUILD)/flow/4_place.odb
SCAN_CHAINS ?= $(BUILD)/flow/scan_chains.txt
SCAN_DIR    := $(BUILD)/scansim
SCAN_WORK   := $(SCAN_DIR)/$(basename $(notdir $(SCAN_DB)))
SCAN_SIM    := python3 scripts/scan_shift_sim.py --chains $(SCAN_CHAINS)

# Passes only on a last line of SCAN PASS, so a crash or a cut log fails.
.PHONY: scan-sim
scan-sim:
	@mkdir -p $(SCAN_WORK)
	$(SCAN_SIM) --db $(SCAN_DB) --work $(SCAN_WORK) 2>&1 | tee $(SCAN_WORK)/scan_sim.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@tail -1 $(SCAN_WORK)/scan_sim.log | grep -qx 'SCAN PASS'

# ------------------------------------------------------------------
# Broken chains that the simulation must catch
# ------------------------------------------------------------------

# tests/cases/scan_chain_faults.py breaks chains 1, 3, 4, 6 and 7 of the
# netlist that scan-sim wrote. Each entry is chain:result:text, with +
# for a space, and the text must stand in that chain's line.
SCAN_FAULT_DIR  := $(SCAN_WORK)/faults
SCAN_FAULT_RUNS := 0:PASS:scan_in[0] 1:FAIL:stuck+at 2:PASS:scan_in[2] 3:FAIL:scan_in[4] \
                   4:FAIL:scan_in[3] 5:PASS:scan_in[5] 6:FAIL:scan_in[6] 7:FAIL:scan_in[0]

.PHONY: scan-sim-faults
scan-sim-faults: scan-sim
	@mkdir -p $(SCAN_FAULT_DIR)
	python3 tests/cases/scan_chain_faults.py $(SCAN_WORK)/flounder_l1d.v $(SCAN_CHAINS) \
	  $(SCAN_FAULT_DIR)/flounder_l1d_faults.v
	! $(SCAN_SIM) --netlist $(SCAN_FAULT_DIR)/flounder_l1d_faults.v --work $(SCAN_FAULT_DIR) \
	  > $(SCAN_FAULT_DIR)/scan_sim.log 2>&1
	@grep -E '^[0-9]+ +[0-9]+ +(PASS|FAIL) ' $(SCAN_FAULT_DIR)/scan_sim.log
	@tail -1 $(SCAN_FAULT_DIR)/scan_sim.log | grep -qx 'SCAN FAIL'
	@for entry in $(SCAN_FAULT_RUNS); do \
	  chain=$${entry%%:*}; rest=$${entry#*:}; result=$${rest%%:*}; text=$$(echo "$${rest#*:}" | tr '+' ' '); \
	  grep -E "^$$chain +[0-9]+ +$$result " $(SCAN_FAULT_DIR)/scan_sim.log | grep -qF "$$text" \
	    || { echo "scan-sim-faults: chain $$chain is not $$result with '$$text'"; exit 1; }; \
	done
	@echo "scan-sim-faults: every broken chain failed and every intact chain passed"
