# ------------------------------------------------------------------
# bench.mk   Testbench runs and the four-state reset simulation
# ------------------------------------------------------------------

BENCH_DIR     := $(BUILD)/bench
BENCH_JOBS    := 2
BENCH_TOP     := flounder_l1d_tb
BENCH_FILES   := tb/l1d_tb_pkg.sv tb/l1d_core_driver.sv tb/l1d_l2_model.sv tb/l1d_axi_driver.sv \
                 tb/l1d_ref_model.sv tb/flounder_l1d_tb.sv
BENCH_MODELS  := $(sort $(wildcard sim/macros/*.sv)) sim/cells/ICGx1_ASAP7_75t_L.sv

# RTL list from design.json, else every file in rtl/ with the package first
BENCH_RTL     := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL     := rtl/l1d_pkg.sv $(filter-out rtl/l1d_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

BENCH_RUNS    := test=workload test=stores test=recovery test=rollback test=misses test=xi test=errors \
                 test=resets test=axi test=random,seed=1 test=random,seed=2
BENCH_PERIOD  := 1.111

# The array bench wraps the bench and flips bits in the data macros, which no port can do. It reaches
# inside the design, so it is built apart from the sign-off bench and runs on RTL only.
ARRAY_DIR     := $(BENCH_DIR)/array
ARRAY_TOP     := l1d_array_tb
ARRAY_FILES   := $(BENCH_FILES) tb/l1d_data_probe.sv tb/l1d_check_probe.sv tb/l1d_array_tb.sv
ARRAY_RUNS    := test=array

# ------------------------------------------------------------------
# Verilator bench
# ------------------------------------------------------------------

BENCH_BIN := $(BENCH_DIR)/obj/bench

$(BENCH_BIN): $(BENCH_FILES) $(BENCH_RTL) $(BENCH_MODELS)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --top-module $(BENCH_TOP) -j $(BENCH_JOBS) --Mdir $(BENCH_DIR)/obj -o bench \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

ARRAY_BIN := $(ARRAY_DIR)/obj/bench

$(ARRAY_BIN): $(ARRAY_FILES) $(BENCH_RTL) $(BENCH_MODELS)
	@mkdir -p $(ARRAY_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --top-module $(ARRAY_TOP) -j $(BENCH_JOBS) --Mdir $(ARRAY_DIR)/obj -o bench \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(BENCH_RTL) $(BENCH_MODELS) $(ARRAY_FILES) > $(ARRAY_DIR)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(ARRAY_DIR)/build.log; exit 1; }

.PHONY: bench bench-build
bench-build: $(BENCH_BIN) $(ARRAY_BIN)

# Every run from the repository root, one after the other; the verdict is the last line before $finish.
# The array runs follow under their bench's name.
bench: $(BENCH_BIN) $(ARRAY_BIN)
	@failed=0; \
	for entry in $(BENCH_RUNS) $(addprefix array/,$(ARRAY_RUNS)); do \
	  run=$${entry#array/}; bin=$(BENCH_BIN); dir=$(BENCH_DIR); \
	  if [ "$$run" != "$$entry" ]; then bin=$(ARRAY_BIN); dir=$(ARRAY_DIR); fi; \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$$dir/run.$$run.log; \
	  start=$$(date +%s%N); \
	  $$bin $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(sed -n '/Verilog \$$finish\|S i m u l a t i o n/q;p' $$log | grep -v '^FIGURE\|^SIGNOFF\|^$$' | tail -1); \
	  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' $$log; then \
	    failed=$$((failed + 1)); printf '%-24s FAIL  %6d ms  %s\n' $$entry $$ms "$$(grep -m1 'BENCH FAIL' $$log)"; \
	  else \
	    printf '%-24s PASS  %6d ms\n' $$entry $$ms; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; \
	echo "$$(( $(words $(BENCH_RUNS) $(ARRAY_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------
# Further random seeds, outside the sign-off runs
# ------------------------------------------------------------------

BENCH_SEEDS := 3 4 5 6 7 8 9 10 11 12

.PHONY: bench-seeds
bench-seeds: $(BENCH_BIN)
	@failed=0; \
	for seed in $(BENCH_SEEDS); do \
	  log=$(BENCH_DIR)/run.seed$$seed.log; \
	  $(BENCH_BIN) +test=random +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if [ $$? -ne 0 ] || grep -q 'BENCH FAIL\|%Error' $$log || ! grep -qx 'BENCH PASS' $$log; then \
	    failed=$$((failed + 1)); printf 'seed %-4s FAIL  %s\n' $$seed "$$(grep -m1 'BENCH FAIL' $$log)"; \
	  else \
	    printf 'seed %-4s PASS\n' $$seed; \
	  fi; \
	done; \
	test $$failed -eq 0

# ------------------------------------------------------------------
# Port faults that the bench must catch
# ------------------------------------------------------------------

# The design's top is renamed and wrapped by tests/cases/bench_faults.sv. Each entry is
# fault:run:text, with + for a space, and passes when the run fails with that text in a BENCH FAIL line.
FAULT_DIR  := $(BENCH_DIR)/faults
FAULT_BIN  := $(FAULT_DIR)/obj/bench
FAULT_TOP  := rtl/flounder_l1d.sv
FAULT_RUNS := upgrade_xi_clean:xi:XI_MISS+to+an+XI+crossing+an+upgrade \
              fatal_without_ue:errors:with+no+rty_err_ue+pulse \
              ckpt_done_in_retry_dropped:recovery:checkpoint+established+at+the+retry \
              ckpt_valid_always:recovery:STATUS.CKPT_VALID+after+a+retry \
              inject_mode_reads_zero:errors:ERR_INJECT.MODE+after+an+XI_DATA+read \
              axi_enable_late:axi:write+response+before+address+and+data

$(FAULT_BIN): $(BENCH_FILES) $(BENCH_RTL) $(BENCH_MODELS) tests/cases/bench_faults.sv
	@mkdir -p $(FAULT_DIR)
	sed 's/^module flounder_l1d\b/module flounder_l1d_inner/' $(FAULT_TOP) > $(FAULT_DIR)/flounder_l1d_inner.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --top-module $(BENCH_TOP) -j $(BENCH_JOBS) --Mdir $(FAULT_DIR)/obj -o bench \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(filter-out $(FAULT_TOP),$(BENCH_RTL)) $(FAULT_DIR)/flounder_l1d_inner.sv tests/cases/bench_faults.sv \
	  $(BENCH_MODELS) $(BENCH_FILES) > $(FAULT_DIR)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(FAULT_DIR)/build.log; exit 1; }

.PHONY: bench-faults
bench-faults: $(FAULT_BIN)
	@missed=0; \
	for entry in $(FAULT_RUNS); do \
	  fault=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; text=$$(echo "$${rest#*:}" | tr '+' ' '); \
	  log=$(FAULT_DIR)/run.$$fault.log; \
	  $(FAULT_BIN) +test=$$run +fault=$$fault +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if grep 'BENCH FAIL' $$log | grep -qF "$$text"; then \
	    printf '%-28s caught  %s\n' $$fault "$$(grep 'BENCH FAIL' $$log | grep -m1 -F "$$text")"; \
	  else \
	    missed=$$((missed + 1)); printf '%-28s MISSED  (test=%s)\n' $$fault $$run; \
	  fi; \
	done; \
	test $$missed -eq 0

# ------------------------------------------------------------------
# Four-state reset simulation (Icarus)
# ------------------------------------------------------------------

FOURSTATE_BIN := $(BENCH_DIR)/fourstate.vvp

$(FOURSTATE_BIN): tb/l1d_fourstate_tb.sv $(BENCH_RTL) $(BENCH_MODELS)
	@mkdir -p $(BENCH_DIR)
	iverilog -g2012 -o $@ -s l1d_fourstate_tb tb/l1d_fourstate_tb.sv $(BENCH_RTL) $(BENCH_MODELS)

.PHONY: fourstate
fourstate: $(FOURSTATE_BIN)
	vvp -n $(FOURSTATE_BIN) $(FOURSTATE_ARGS) > $(BENCH_DIR)/fourstate.log 2>&1; \
	  grep '^FOURSTATE\|^ERROR' $(BENCH_DIR)/fourstate.log | tail -20
	@! grep -q '^FOURSTATE FAIL\|^ERROR' $(BENCH_DIR)/fourstate.log
	@grep '^FOURSTATE' $(BENCH_DIR)/fourstate.log | tail -1 | grep -qx 'FOURSTATE PASS'
