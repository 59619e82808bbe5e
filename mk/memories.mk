# ------------------------------------------------------------------
# memories.mk   Memory set, 256x256 check and periphery unit tests
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Memory set
# ------------------------------------------------------------------

MEMORIES_DIR := $(BUILD)/memories

.PHONY: memories
memories: $(MEMORIES_DIR)/memories.mk

$(MEMORIES_DIR)/memories.mk: scripts/derive_memories.tcl $(wildcard rtl/*.sv)
	tclsh scripts/derive_memories.tcl -top flounder_l1d -rtl rtl -out $(MEMORIES_DIR)

# ------------------------------------------------------------------
# Withdrawn macro
# ------------------------------------------------------------------

CHECK_256X256_VIEWS = $(wildcard $(BUILD)/flow/*.v $(BUILD)/flow/*.def $(BUILD)/flow/*.odb)

.PHONY: check-256x256
check-256x256:
	bash scripts/check_no_256x256.sh rtl $(CHECK_256X256_VIEWS)

# ------------------------------------------------------------------
# Periphery unit tests
# ------------------------------------------------------------------

UNIT_DIR := $(BUILD)/unit

UNIT_LINT_TOPS = l1d_clock_gate l1d_reset_reg l1d_axi_clock l1d_axi_regs l1d_axi_xfer \
                 l1d_secded_enc l1d_secded_syn l1d_secded_fix \
                 l1d_sram_256x128 l1d_sram_64x256 l1d_sram_256x32 l1d_regfile_64x64

UNIT_SECDED = rtl/l1d_secded_enc.sv rtl/l1d_secded_syn.sv rtl/l1d_secded_fix.sv \
              tests/unit/l1d_secded_tb.sv

UNIT_AXI = rtl/l1d_axi_clock.sv rtl/l1d_clock_gate.sv sim/cells/ICGx1_ASAP7_75t_L.sv \
           rtl/l1d_reset_reg.sv rtl/l1d_axi_xfer.sv rtl/l1d_axi_regs.sv tests/unit/l1d_axi_tb.sv

UNIT_MACROS = rtl/l1d_sram_256x128.sv rtl/l1d_sram_64x256.sv rtl/l1d_sram_256x32.sv \
              rtl/l1d_regfile_64x64.sv rtl/l1d_clock_gate.sv $(wildcard sim/macros/*.sv) \
              sim/cells/ICGx1_ASAP7_75t_L.sv tests/unit/l1d_macros_tb.sv

# Each run passes only on its own closing line, so a crash or a
# missing tool fails the target.
define unit_expect
	grep -qx "UNIT PASS $(2)" $(1) || { tail -20 $(1); echo "unit: $(2) failed, see $(1)"; exit 1; }
endef

.PHONY: unit
unit:
	mkdir -p $(UNIT_DIR)
	for top in $(UNIT_LINT_TOPS); do \
	  verilator --lint-only -Wall -Irtl -Isim/macros -Isim/cells tests/unit/lint.vlt \
	    --top-module $$top rtl/$$top.sv || exit 1; \
	done
	iverilog -g2012 -o $(UNIT_DIR)/secded.vvp $(UNIT_SECDED)
	vvp -n $(UNIT_DIR)/secded.vvp > $(UNIT_DIR)/secded.log
	$(call unit_expect,$(UNIT_DIR)/secded.log,secded)
	iverilog -g2012 -o $(UNIT_DIR)/axi.vvp $(UNIT_AXI)
	vvp -n $(UNIT_DIR)/axi.vvp > $(UNIT_DIR)/axi.log
	$(call unit_expect,$(UNIT_DIR)/axi.log,axi)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --top-module l1d_axi_tb -Mdir $(UNIT_DIR)/axi_verilator $(UNIT_AXI) > $(UNIT_DIR)/axi_verilator_build.log
	$(UNIT_DIR)/axi_verilator/Vl1d_axi_tb > $(UNIT_DIR)/axi_verilator.log
	$(call unit_expect,$(UNIT_DIR)/axi_verilator.log,axi)
	iverilog -g2012 -o $(UNIT_DIR)/macros.vvp $(UNIT_MACROS)
	vvp -n $(UNIT_DIR)/macros.vvp > $(UNIT_DIR)/macros.log
	$(call unit_expect,$(UNIT_DIR)/macros.log,macros)
	@echo "unit: 4 passed, 0 failed"
