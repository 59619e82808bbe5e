# ------------------------------------------------------------------
# flow.mk   Synthesis, floorplan, power grid and placement
# ------------------------------------------------------------------

FLOW_DIR      ?= $(BUILD)/flow
FLOW_MEMORIES ?= $(BUILD)/memories/memories.mk
SB_DEPTH      ?= 16

# The memory set is derived from the RTL, so it is read only by the
# targets that need it, and made first when it is missing.
FLOW_GOALS = synth floorplan pdn global place place-report place-picture ci-flow flow-checks \
             check-floorplan checks-catch-faults early \
             cts global-route route eco eco-vt final gds handoff signoff check-floorplan-final
ifneq ($(filter $(FLOW_GOALS),$(MAKECMDGOALS)),)
include $(FLOW_MEMORIES)
endif

# ------------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their
# dates, so that a new checkout over a kept build folder redoes only
# the stages whose scripts or sources differ. Each stamp holds the
# checksums of one stage's files and settings, and is written only
# when they change.
STAMP_DIR = $(FLOW_DIR)/stamps

STAMP_synth     = $(sort $(wildcard rtl/*.sv)) $(FLOW_RTL_FILES) flow/config.mk flow/synth_keep.tcl constraints/func.sdc \
                  scripts/derive_memories.tcl
STAMP_floorplan = flow/floorplan.tcl flow/load.tcl
STAMP_pdn       = flow/pdn.tcl flow/pdn_grid.tcl flow/load.tcl
STAMP_global    = flow/place.tcl flow/scan.tcl flow/load.tcl
STAMP_detail    = flow/legalize.tcl flow/load.tcl
STAMP_place     = flow/mirror.tcl flow/load.tcl
STAMP_cts       = flow/cts.tcl flow/clock_balance.tcl flow/scan_order.tcl flow/cts_hold.tcl flow/corners.tcl \
                  constraints/func.sdc
STAMP_grt       = flow/global_route.tcl flow/grt_hold.tcl flow/grt_report.tcl flow/corners.tcl
STAMP_route     = flow/route.tcl flow/corners.tcl
STAMP_eco       = flow/eco.tcl flow/eco_fast.tcl flow/eco_nets.tcl flow/extract.tcl flow/corners.tcl constraints/func.sdc
STAMP_eco_vt    = flow/eco_vt.tcl flow/eco_vt_apply.tcl flow/extract.tcl flow/corners.tcl constraints/func.sdc
STAMP_final     = flow/finish.tcl flow/corners.tcl

STAMP_SETTINGS_synth = SB_DEPTH=$(SB_DEPTH)
STAMP_SETTINGS_route = ROUTE_SETUP_FLOOR_PS=$(ROUTE_SETUP_FLOOR_PS) ROUTE_HOLD_FLOOR_PS=$(ROUTE_HOLD_FLOOR_PS) \
                       ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)
STAMP_SETTINGS_eco   = ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)

.PHONY: FORCE
$(STAMP_DIR)/%.md5: FORCE
	@mkdir -p $(STAMP_DIR)
	@{ md5sum $(STAMP_$*); echo "$(STAMP_SETTINGS_$*) THREADS=$(THREADS) BACKEND_THREADS=$(BACKEND_THREADS)"; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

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

# The flow's synthesis does not see the project's hook among its
# inputs, so its results are cleared first.
$(FLOW_DIR)/1_synth.v: $(STAMP_DIR)/synth.md5 | $(FLOW_MEMORIES)
	mkdir -p $(FLOW_DIR)
	$(ORFS) clean_synth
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

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v $(STAMP_DIR)/floorplan.md5
	mkdir -p $(STAGE_LOG)
	$(STAGE) $(FLOW_SCRIPTS)/floorplan.tcl 2>&1 | tee $(STAGE_LOG)/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_floorplan.odb $(STAMP_DIR)/pdn.md5
	$(STAGE) $(FLOW_SCRIPTS)/pdn.tcl 2>&1 | tee $(STAGE_LOG)/3_pdn.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/4_1_global.odb: $(FLOW_DIR)/3_pdn.odb $(STAMP_DIR)/global.md5
	$(STAGE) $(FLOW_SCRIPTS)/place.tcl 2>&1 | tee $(STAGE_LOG)/4_1_global.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/4_2_detail.odb: $(FLOW_DIR)/4_1_global.odb $(STAMP_DIR)/detail.md5
	$(STAGE) $(FLOW_SCRIPTS)/legalize.tcl 2>&1 | tee $(STAGE_LOG)/4_2_detail.log; test $${PIPESTATUS[0]} -eq 0

# Mirroring must not share a session with repair, so that its result
# repeats (see mirror.tcl).
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_2_detail.odb $(STAMP_DIR)/place.md5
	$(STAGE) $(FLOW_SCRIPTS)/mirror.tcl 2>&1 | tee $(STAGE_LOG)/4_place.log; test $${PIPESTATUS[0]} -eq 0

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
	python3 scripts/compare_clock_leaves.py tests/cases/clock_leaves_a.txt tests/cases/clock_leaves_b.txt \
	  > $(dir $(FAULT_DB))/clock_leaves_good.log
	grep -q "^  net_side  *1  *+110.0" $(dir $(FAULT_DB))/clock_leaves_good.log
	for case in bad missing; do \
	  ! python3 scripts/compare_clock_leaves.py tests/cases/clock_leaves_a.txt tests/cases/clock_leaves_$$case.txt \
	    > $(dir $(FAULT_DB))/clock_leaves_$$case.log 2>&1 || { echo "compare_clock_leaves passed clock_leaves_$$case.txt"; exit 1; }; \
	done
	grep -q "clock_leaves_bad.txt:3: 9 fields" $(dir $(FAULT_DB))/clock_leaves_bad.log
	grep -q "differ in their leaves" $(dir $(FAULT_DB))/clock_leaves_missing.log
	@echo "checks-catch-faults: every planted fault was reported"

# The ECO round's change list, made on the placed database, replayed
# in a second session, and three spoilt lists that must stop it.
.PHONY: eco-changes-check
eco-changes-check: $(FLOW_DIR)/4_place.odb
	PLACED_DB=$(FLOW_DIR)/4_place.odb scripts/check_eco_changes.sh $(FLOW_DIR)/eco_changes $(STAGE)

# ------------------------------------------------------------------
# CI
# ------------------------------------------------------------------

.PHONY: early ci-flow
early: $(FLOW_DIR)/4_place.odb
	signoff run signoff/flounder_l1d.toml -j $(THREADS) --early $(FLOW_DIR)/4_place.odb

ci-flow: flow-checks

# ------------------------------------------------------------------
# Clock tree, routing and final database
# ------------------------------------------------------------------

# The back-end stages run on exactly six threads, and the detailed
# router on twelve, so that a rerun repeats its result. The detailed
# router scaled to 5.8 times one thread on six (route-2), and its first
# pass took half an hour there.
BACKEND_THREADS ?= 6
ROUTE_THREADS   ?= 12

# Passes of the detailed router. Route-2 went from 22,659 violations
# to 229 in five passes (67 minutes), the fifth taking 3 minutes; with
# the 64 of the router's default, a count that stops falling would
# keep it busy for hours. Ten passes bound the stage at about 90
# minutes on twelve threads. A run may change it on the command line,
# and its record says so.
ROUTE_ITERATIONS ?= 10

BACKEND_STAGE = FLOW_DIR=$(FLOW_DIR) FLOW_SCRIPTS=$(FLOW_SCRIPTS) FLOW_THREADS=$(BACKEND_THREADS) \
                FLOW_SDC=constraints/func.sdc MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)" \
                openroad -no_init -no_splash -exit

.PHONY: cts
cts: $(FLOW_DIR)/5_1_cts.odb

# The tree, the scan order and repair at both corners, then hold at the
# fast corner alone, where axi_clk has its own latency (corners.tcl).
$(FLOW_DIR)/5_1_cts.odb: $(FLOW_DIR)/4_place.odb $(STAMP_DIR)/cts.md5
	$(BACKEND_STAGE) $(FLOW_SCRIPTS)/cts.tcl 2>&1 | tee $(STAGE_LOG)/5_1_cts.log; test $${PIPESTATUS[0]} -eq 0
	$(BACKEND_STAGE) $(FLOW_SCRIPTS)/cts_hold.tcl 2>&1 | tee $(STAGE_LOG)/5_1_cts_hold.log; test $${PIPESTATUS[0]} -eq 0

# Detailed routing starts only from timing near closure at global
# route. A run may lower these floors on the command line to reach a
# layout, and its record says so.
ROUTE_SETUP_FLOOR_PS ?= -50
ROUTE_HOLD_FLOOR_PS  ?= -10

.PHONY: global-route route eco eco-vt final
global-route: $(FLOW_DIR)/5_2_grt.odb
route:        $(FLOW_DIR)/5_2_route.odb
eco:          $(FLOW_DIR)/5_3_eco.odb
eco-vt:       $(FLOW_DIR)/5_4_vt.odb
final:        $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/reports/6_final_func_summary.txt \
              $(FLOW_DIR)/reports/6_final_shift_summary.txt

$(FLOW_DIR)/5_2_grt.odb: $(FLOW_DIR)/5_1_cts.odb $(STAMP_DIR)/grt.md5
	$(BACKEND_STAGE) $(FLOW_SCRIPTS)/global_route.tcl 2>&1 | tee $(STAGE_LOG)/5_2_grt.log; test $${PIPESTATUS[0]} -eq 0
	$(BACKEND_STAGE) $(FLOW_SCRIPTS)/grt_hold.tcl 2>&1 | tee $(STAGE_LOG)/5_2_grt_hold.log; test $${PIPESTATUS[0]} -eq 0
	$(BACKEND_STAGE) $(FLOW_SCRIPTS)/grt_report.tcl 2>&1 | tee $(STAGE_LOG)/5_2_grt_report.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_2_grt.odb $(STAMP_DIR)/route.md5
	ROUTE_SETUP_FLOOR_PS=$(ROUTE_SETUP_FLOOR_PS) ROUTE_HOLD_FLOOR_PS=$(ROUTE_HOLD_FLOOR_PS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  $(subst FLOW_THREADS=$(BACKEND_THREADS),FLOW_THREADS=$(ROUTE_THREADS),$(BACKEND_STAGE)) $(FLOW_SCRIPTS)/route.tcl 2>&1 | tee $(STAGE_LOG)/5_2_route.log; test $${PIPESTATUS[0]} -eq 0

# One ECO round on the router's result and its extracted parasitics.
# eco.tcl chooses the repairs with both corners loaded, and
# eco_fast.tcl makes them again with the fast corner alone, adds the
# hold repairs of axi_clk's paths and routes the changes once. A
# second round runs on round 1's extracted routed result only where
# that result still misses setup at SS, hold at FF or the slew limit;
# otherwise eco.tcl writes 5_3_eco2_clean.txt and the stage keeps
# round 1's database.
# eco_round(round, input database)
define eco_round
	EXTRACT_DB=$(2) EXTRACT_SPEF=$(FLOW_DIR)/5_3_eco$(1)_input.spef \
	  $(BACKEND_STAGE) $(FLOW_SCRIPTS)/extract.tcl 2>&1 | tee $(STAGE_LOG)/5_3_eco$(1)_extract.log; test $${PIPESTATUS[0]} -eq 0
	ECO_ROUND=$(1) ECO_INPUT=$(2) $(BACKEND_STAGE) $(FLOW_SCRIPTS)/eco.tcl 2>&1 | tee $(STAGE_LOG)/5_3_eco$(1).log; \
	  test $${PIPESTATUS[0]} -eq 0
	test -f $(FLOW_DIR)/5_3_eco$(1)_clean.txt || { ECO_ROUND=$(1) ECO_INPUT=$(2) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  $(subst FLOW_THREADS=$(BACKEND_THREADS),FLOW_THREADS=$(ROUTE_THREADS),$(BACKEND_STAGE)) $(FLOW_SCRIPTS)/eco_fast.tcl 2>&1 \
	  | tee $(STAGE_LOG)/5_3_eco$(1)_fast.log; test $${PIPESTATUS[0]} -eq 0; }
endef

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_2_route.odb $(STAMP_DIR)/eco.md5
	rm -f $(FLOW_DIR)/5_3_eco*_clean.txt $(FLOW_DIR)/5_3_eco*.odb
	$(call eco_round,1,$(FLOW_DIR)/5_2_drt.odb)
	$(call eco_round,2,$(FLOW_DIR)/5_3_eco1_drt.odb)
	if test -f $(FLOW_DIR)/5_3_eco2_clean.txt; then cp $(FLOW_DIR)/5_3_eco1.odb $@; else cp $(FLOW_DIR)/5_3_eco2.odb $@; fi

# Setup repair by threshold swap only, on the routed database, with
# its parasitics extracted in a session before.
$(FLOW_DIR)/5_4_vt.odb: $(FLOW_DIR)/5_3_eco.odb $(STAMP_DIR)/eco_vt.md5
	EXTRACT_DB=$(FLOW_DIR)/5_3_eco.odb EXTRACT_SPEF=$(FLOW_DIR)/5_4_vt_input.spef \
	  $(BACKEND_STAGE) $(FLOW_SCRIPTS)/extract.tcl 2>&1 | tee $(STAGE_LOG)/5_4_vt_extract.log; test $${PIPESTATUS[0]} -eq 0
	$(BACKEND_STAGE) $(FLOW_SCRIPTS)/eco_vt.tcl 2>&1 | tee $(STAGE_LOG)/5_4_vt.log; test $${PIPESTATUS[0]} -eq 0
	$(BACKEND_STAGE) $(FLOW_SCRIPTS)/eco_vt_apply.tcl 2>&1 | tee $(STAGE_LOG)/5_4_vt_apply.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef &: \
    $(FLOW_DIR)/5_4_vt.odb $(STAMP_DIR)/final.md5
	$(BACKEND_STAGE) $(FLOW_SCRIPTS)/finish.tcl 2>&1 | tee $(STAGE_LOG)/6_final.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/reports/6_final_%_summary.txt: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef flow/report_final.tcl \
    constraints/%.sdc
	FLOW_MODE=$* $(subst constraints/func.sdc,constraints/$*.sdc,$(BACKEND_STAGE)) $(FLOW_SCRIPTS)/report_final.tcl \
	  2>&1 | tee $(STAGE_LOG)/6_report_$*.log; test $${PIPESTATUS[0]} -eq 0

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# The flow's def2stream script with the platform's layer map. The
# .lyt names its LEFs relative to the DEF's folder, so it is made
# there. The memories have no layout and stay empty cells.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LYT      = $(FLOW_DIR)/objects/klayout.lyt
GDS_LEFS     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(MACRO_LEFS)
GDS_CELLS    = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
               $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: gds
gds: $(FLOW_DIR)/6_final.gds

$(GDS_LYT): $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(dir $@)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(FLOW_DIR)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def $(GDS_LYT)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=flounder_l1d -rd in_def=$(FLOW_DIR)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(GDS_LYT) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(STAGE_LOG)/6_gds.log; test $${PIPESTATUS[0]} -eq 0
	! grep -q "^\[ERROR\]" $(STAGE_LOG)/6_gds.log

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# Liberty is written one corner a session, from an SDC without the
# input driving cell, which the timing model would count into every
# arc. The shift SDC is written from a copy that holds scan_en high
# only after the port budgets: the timer passes no clock edge through
# a clock gate whose test enable is held at 1, so with the mode set
# first the mean clock arrival that the budgets count from would leave
# out every register behind a gate. The copies live only in the build
# folder.
HANDOFF_DIR = $(BUILD)/handoff

.PHONY: handoff
handoff: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.odb flow/handoff.tcl
	mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/6_final.gds  $(HANDOFF_DIR)/flounder_l1d.gds
	cp $(FLOW_DIR)/6_final.v    $(HANDOFF_DIR)/flounder_l1d.v
	cp $(FLOW_DIR)/6_final.spef $(HANDOFF_DIR)/flounder_l1d_slow.spef
	cp $(FLOW_DIR)/6_final.spef $(HANDOFF_DIR)/flounder_l1d_fast.spef
	sed '/set_driving_cell/d' constraints/func.sdc > $(HANDOFF_DIR)/views_func.sdc
	for corner in slow fast; do \
	  HANDOFF_CORNER=$$corner HANDOFF_LIB=$(HANDOFF_DIR)/flounder_l1d_$$corner.lib \
	    $(subst constraints/func.sdc,$(HANDOFF_DIR)/views_func.sdc,$(BACKEND_STAGE)) $(FLOW_SCRIPTS)/handoff.tcl \
	    > $(STAGE_LOG)/handoff_$$corner.log 2>&1 || { tail $(STAGE_LOG)/handoff_$$corner.log; exit 1; }; \
	done
	sed '/^set_case_analysis 1 \[get_ports scan_en\]/d' constraints/shift.sdc > $(HANDOFF_DIR)/views_shift.sdc
	echo 'set_case_analysis 1 [get_ports scan_en]' >> $(HANDOFF_DIR)/views_shift.sdc
	test $$(grep -c 'set_case_analysis 1 \[get_ports scan_en\]' constraints/shift.sdc) -eq 1
	for mode in func shift; do \
	  sdc=constraints/$$mode.sdc; test $$mode = shift && sdc=$(HANDOFF_DIR)/views_shift.sdc; \
	  HANDOFF_CORNER=slow HANDOFF_SDC=$(HANDOFF_DIR)/flounder_l1d_$$mode.sdc \
	    $(subst constraints/func.sdc,$$sdc,$(BACKEND_STAGE)) $(FLOW_SCRIPTS)/handoff.tcl \
	    > $(STAGE_LOG)/handoff_$$mode.log 2>&1 || { tail $(STAGE_LOG)/handoff_$$mode.log; exit 1; }; \
	done
	HANDOFF_CORNER=slow HANDOFF_LEF=$(HANDOFF_DIR)/flounder_l1d.lef $(BACKEND_STAGE) $(FLOW_SCRIPTS)/handoff.tcl \
	  > $(STAGE_LOG)/handoff_lef.log 2>&1 || { tail $(STAGE_LOG)/handoff_lef.log; exit 1; }
	ls -l $(HANDOFF_DIR)

# ------------------------------------------------------------------
# Power sources and sign-off
# ------------------------------------------------------------------

.PHONY: power-sources
power-sources: $(FLOW_DIR)/3_pdn.odb flow/power_sources.tcl
	POWER_DB=$(FLOW_DIR)/3_pdn.odb POWER_SOURCES=signoff/power_sources.toml \
	  openroad -no_init -no_splash -exit flow/power_sources.tcl

.PHONY: signoff
# The command's verdict and the project's own scripts are all run,
# and the target fails at the end if any of them failed. A whole run
# rebuilds the layout, whose figures move with every flow change, so
# it records them in runs/signoff.csv by default, and the file is
# committed with the run. SIGNOFF_RECORD=0 compares with the file.
SIGNOFF_RECORD  ?= 1
SIGNOFF_THREADS ?= 12

signoff: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/reports/6_final_func_summary.txt \
    $(FLOW_DIR)/reports/6_final_shift_summary.txt
	status=0; \
	signoff run signoff/flounder_l1d.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/full \
	  $(if $(filter 1,$(SIGNOFF_RECORD)),--record) || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(FLOW_DIR)/6_final.odb SCAN_CHAINS=$(FLOW_DIR)/scan_chains_cts.txt || status=1; \
	$(MAKE) --no-print-directory fourstate || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final || status=1; \
	$(MAKE) --no-print-directory check-256x256 || status=1; \
	exit $$status

# Outline, starting utilization, SLVT share, pins, layers and chains of
# the final database.
.PHONY: check-floorplan-final
check-floorplan-final: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/6_final.odb
	FLOORPLAN_DB=$(FLOW_DIR)/2_floorplan.odb PLACED_DB=$(FLOW_DIR)/6_final.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(STAGE_LOG)/check_floorplan_final.log; \
	  test $${PIPESTATUS[0]} -eq 0
