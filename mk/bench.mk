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

.PHONY: bench bench-build
bench-build: $(BENCH_BIN)

# Every run from the repository root, one after the other; the verdict is the last line before $finish.
bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(BENCH_DIR)/run.$$run.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(sed -n '/Verilog \$$finish\|S i m u l a t i o n/q;p' $$log | grep -v '^FIGURE\|^SIGNOFF\|^$$' | tail -1); \
	  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' $$log; then \
	    failed=$$((failed + 1)); printf '%-24s FAIL  %6d ms  %s\n' $$run $$ms "$$(grep -m1 'BENCH FAIL' $$log)"; \
	  else \
	    printf '%-24s PASS  %6d ms\n' $$run $$ms; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; \
	echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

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
