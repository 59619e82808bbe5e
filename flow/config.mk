# ------------------------------------------------------------------
# config.mk   Synthesis settings for flounder_l1d
# ------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME     = flounder_l1d
export DESIGN_NICKNAME = flounder_l1d
export PLATFORM        = asap7

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

RTL_DIR      ?= $(PROJECT_ROOT)/rtl
MEMORIES_MK  ?= $(PROJECT_ROOT)/build/memories/memories.mk
SB_DEPTH     ?= 16

include $(MEMORIES_MK)

export VERILOG_FILES      = $(sort $(wildcard $(RTL_DIR)/*.sv))
export VERILOG_TOP_PARAMS = SB_DEPTH $(SB_DEPTH)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/func.sdc

export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# ------------------------------------------------------------------
# Library
# ------------------------------------------------------------------

# LVT comes first, so flops and clock buffers are LVT and SLVT is left
# for the critical paths.
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

# ------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------

# The stock full and half adders are slow at the slow corner, so
# arithmetic is left to ABC. State machines keep the RTL's encoding
# (-nofsm), and every register is kept as a flip-flop of its own
# (synth_keep.tcl), so that each RTL register pairs with one flip-flop.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1111
