# ORFS settings for synthesis of fulmar_dae (the later stages are our own Tcl)

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)

export DESIGN_NAME = fulmar_dae
export DESIGN_NICKNAME = fulmar_dae
export PLATFORM = asap7

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Slow corner, with LVT flops and clock cells and SLVT only where ABC needs it
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1041.6

# Plain adders and no ABC pass inside synth, as the ASAP7 timing notes advise
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Every unit stays a module, so that its cells can be counted and found
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_ENABLE_MAP = $(PROJECT_DIR)/flow/sync_reset_enable.v
export CLOCK_GATE_MIN_FLOPS = 4
