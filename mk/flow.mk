# ------------------------------------------------------------------
# flow.mk   Synthesis, floorplan, power grid and placement
# ------------------------------------------------------------------

FLOW_DIR      ?= $(BUILD)/flow
FLOW_MEMORIES ?= $(BUILD)/memories/memories.mk
SB_DEPTH      ?= 16

# The memory set is derived from the RTL, so it is read only by the
# targets that need it, and made first when it is missing.
FLOW_GOALS = synth floorplan pdn global place place-report place-picture ci-flow flow-checks \
             check-floorplan checks-catch-faults early
ifneq ($(filter $(FLOW_GOALS),$(MAKECMDGOALS)),)
include $(FLOW_MEMORIES)
endif

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The platform sets DONT_USE_CELLS itself, so the full list goes on
# the command line. DFFHQx4 has no scan twin.
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS_RESULTS  = $(FLOW_DIR)/orfs/results/asap7/flounder_l1d/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=flow/config.mk \
         WORK_HOME=$(FLOW_DIR)/orfs \
         MEMORIES_MK=$(abspath $(FLOW_MEMORIES)) \
         SB_DEPTH=$(SB_DEPTH) \
         DONT_USE_CELLS="$(ORFS_DONT_USE)" \
         NUM_CORES=$(THREADS) \
         $(if $(FLOW_RTL_FILES),VERILOG_FILES="$(abspath $(FLOW_RTL_FILES))")

.PHONY: synth
synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.v: $(wildcard rtl/*.sv) $(FLOW_RTL_FILES) flow/config.mk constraints/func.sdc $(FLOW_MEMORIES)
	mkdir -p $(FLOW_DIR)
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	grep -E "cells$$|Chip area" $(FLOW_DIR)/orfs/reports/asap7/flounder_l1d/base/synth_stat.txt

# ------------------------------------------------------------------
# Floorplan, power grid and placement
# ------------------------------------------------------------------

FLOW_SCRIPTS ?= flow

STAGE = FLOW_DIR=$(FLOW_DIR) FLOW_SCRIPTS=$(FLOW_SCRIPTS) FLOW_THREADS=$(THREADS) \
        FLOW_SDC=constraints/func.sdc FLOW_NETLIST=$(FLOW_DIR)/1_synth.v \
        MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)" \
        openroad -no_init -no_splash -exit

STAGE_LOG = $(FLOW_DIR)/logs

.PHONY: floorplan pdn global place place-report
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn:       $(FLOW_DIR)/3_pdn.odb
global:    $(FLOW_DIR)/4_1_global.odb
place:     $(FLOW_DIR)/4_place.odb
place-report: $(FLOW_DIR)/reports/4_place_timing.rpt

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/load.tcl
	mkdir -p $(STAGE_LOG)
	$(STAGE) $(FLOW_SCRIPTS)/floorplan.tcl 2>&1 | tee $(STAGE_LOG)/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl flow/load.tcl
	$(STAGE) $(FLOW_SCRIPTS)/pdn.tcl 2>&1 | tee $(STAGE_LOG)/3_pdn.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/4_1_global.odb: $(FLOW_DIR)/3_pdn.odb flow/place.tcl flow/scan.tcl flow/load.tcl
	$(STAGE) $(FLOW_SCRIPTS)/place.tcl 2>&1 | tee $(STAGE_LOG)/4_1_global.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_1_global.odb flow/legalize.tcl flow/load.tcl
	$(STAGE) $(FLOW_SCRIPTS)/legalize.tcl 2>&1 | tee $(STAGE_LOG)/4_place.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/reports/4_place_timing.rpt: $(FLOW_DIR)/4_place.odb flow/report_place.tcl
	mkdir -p $(FLOW_DIR)/reports
	$(STAGE) $(FLOW_SCRIPTS)/report_place.tcl 2>&1 | tee $(STAGE_LOG)/4_place_report.log; test $${PIPESTATUS[0]} -eq 0

# The picture is drawn by KLayout from the instance boxes.
.PHONY: place-picture
place-picture: $(FLOW_DIR)/reports/4_place.png

$(FLOW_DIR)/reports/4_place.png: $(FLOW_DIR)/4_place.odb flow/picture.tcl flow/picture.py
	mkdir -p $(FLOW_DIR)/reports
	PICTURE_DB=$(FLOW_DIR)/4_place.odb PICTURE_BOXES=$(FLOW_DIR)/reports/4_place_boxes.txt \
	  openroad -no_init -no_splash -exit flow/picture.tcl
	$(PYTHON_EXE) flow/picture.py $(FLOW_DIR)/reports/4_place_boxes.txt $@

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

.PHONY: flow-checks
flow-checks: $(FLOW_DIR)/4_place.odb
	FLOW_CHECK_DB=$(FLOW_DIR)/4_place.odb $(STAGE) $(FLOW_SCRIPTS)/ci_checks.tcl 2>&1 | tee $(STAGE_LOG)/flow_checks.log; test $${PIPESTATUS[0]} -eq 0

.PHONY: check-floorplan
check-floorplan: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/4_place.odb
	FLOORPLAN_DB=$(FLOW_DIR)/2_floorplan.odb PLACED_DB=$(FLOW_DIR)/4_place.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(STAGE_LOG)/check_floorplan.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Both checks must fail on the planted faults of tests/cases, and name
# each fault, before their passes count for anything.
FAULT_DB = $(FLOW_DIR)/faults/4_place_faults.odb

.PHONY: checks-catch-faults
checks-catch-faults: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/4_place.odb
	mkdir -p $(dir $(FAULT_DB))
	PLACED_DB=$(FLOW_DIR)/4_place.odb FAULT_DB=$(FAULT_DB) \
	  openroad -no_init -no_splash -exit tests/cases/floorplan_faults.tcl
	! FLOORPLAN_DB=$(FLOW_DIR)/2_floorplan.odb PLACED_DB=$(FAULT_DB) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(dir $(FAULT_DB))/check_floorplan.log 2>&1
	! FLOW_CHECK_DB=$(FAULT_DB) $(subst constraints/func.sdc,tests/cases/func_unmatched.sdc,$(STAGE)) \
	  flow/ci_checks.tcl > $(dir $(FAULT_DB))/flow_checks.log 2>&1
	for fault in "u_data_w1_b0: orientation" "l2_rx_data\[5\]: on the west edge" "scan: chain" ; do \
	  grep -q "^FAIL .*$$fault" $(dir $(FAULT_DB))/check_floorplan.log || { echo "check_floorplan missed: $$fault"; exit 1; }; \
	done
	for fault in "sdc: .*not_a_port" "overlaps .*u_data_w1_b0.u_macro" "u_data_w1_b0.u_macro: y" "supply: .*/VDD" ; do \
	  grep -q "^FAIL .*$$fault" $(dir $(FAULT_DB))/flow_checks.log || { echo "flow checks missed: $$fault"; exit 1; }; \
	done
	@echo "checks-catch-faults: every planted fault was reported"

# ------------------------------------------------------------------
# CI
# ------------------------------------------------------------------

.PHONY: early ci-flow
early: $(FLOW_DIR)/4_place.odb
	signoff run signoff/flounder_l1d.toml -j $(THREADS) --early $(FLOW_DIR)/4_place.odb

ci-flow: flow-checks
