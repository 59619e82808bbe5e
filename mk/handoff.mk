# ------------------------------------------------------------------
# handoff.mk   Timing, IR and read-back reports of the hand-off
# ------------------------------------------------------------------

# These targets read the final database, the sign-off results and the
# views as they stand, and remake none of them, so that a kept build
# or a copy of one can be reported. Run final, signoff and handoff
# first. Shift mode is reported from the hand-off's copy of its SDC,
# with the clock gates opened to the timer (flow/shift_gates.tcl).
HANDOFF_REPORTS  ?= $(HANDOFF_DIR)/reports
HANDOFF_IR       ?= $(BUILD)/signoff/full/ir
HANDOFF_SOURCES  ?= signoff/power_sources.toml
HANDOFF_IR_MAP   ?= $(HANDOFF_DIR)/ir
HANDOFF_READBACK ?= $(HANDOFF_DIR)/readback
HANDOFF_SIGNOFF  ?= $(BUILD)/signoff/full/report.json

ifneq ($(filter handoff-reports handoff-readback,$(MAKECMDGOALS)),)
include $(FLOW_MEMORIES)
endif

# ------------------------------------------------------------------
# Timing reports
# ------------------------------------------------------------------

.PHONY: handoff-reports
handoff-reports:
	mkdir -p $(HANDOFF_REPORTS)
	test -f $(HANDOFF_DIR)/views_shift.sdc
	for mode in func shift; do \
	  sdc=constraints/$$mode.sdc; test $$mode = shift && sdc=$(HANDOFF_DIR)/views_shift.sdc; \
	  for corner in slow fast; do \
	    log=$(HANDOFF_REPORTS)/$${mode}_$${corner}.log; \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_REPORTS=$(HANDOFF_REPORTS) \
	      $(subst constraints/func.sdc,$$sdc,$(BACKEND_STAGE)) $(FLOW_SCRIPTS)/handoff_reports.tcl \
	      > $$log 2>&1 || { tail $$log; exit 1; }; \
	  done; \
	done
	cat $(HANDOFF_REPORTS)/*_summary.txt

# ------------------------------------------------------------------
# IR drop map
# ------------------------------------------------------------------

.PHONY: handoff-ir
handoff-ir:
	$(or $(PYTHON_EXE),python3) scripts/ir_map.py $(HANDOFF_IR) $(HANDOFF_SOURCES) $(HANDOFF_IR_MAP)

# ------------------------------------------------------------------
# Read-back of the views
# ------------------------------------------------------------------

READBACK_STAGE = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_READBACK=$(HANDOFF_READBACK) $(BACKEND_STAGE) \
                 $(FLOW_SCRIPTS)/handoff_readback.tcl

.PHONY: handoff-readback
handoff-readback:
	mkdir -p $(HANDOFF_READBACK)
	$(READBACK_STAGE) > $(HANDOFF_READBACK)/views.log 2>&1 || { tail $(HANDOFF_READBACK)/views.log; exit 1; }
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(HANDOFF_READBACK)/timing_$${mode}_$${corner}.log; \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(READBACK_STAGE) > $$log 2>&1 || { tail $$log; exit 1; }; \
	  done; \
	done
	$(or $(PYTHON_EXE),python3) scripts/handoff_compare.py $(HANDOFF_READBACK) $(HANDOFF_SIGNOFF)
