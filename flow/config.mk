PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# DESIGN
export DESIGN_NAME     = ufa
export DESIGN_NICKNAME = ufa
export PLATFORM        = ihp-sg13g2
export VERILOG_FILES  ?= $(PROJECT_DIR)/rtl/ufa_pkg.sv $(filter-out %/ufa_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE        = $(PROJECT_DIR)/flow/constraints/ufa_func.sdc
export SHIFT_SDC_FILE  = $(PROJECT_DIR)/flow/constraints/ufa_shift.sdc
export NUM_CORES      ?= 4

# SRAM MACROS
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MODELS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MODELS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MODELS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MODELS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MODELS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MODELS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS              = slow fast

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(PROJECT_DIR)/flow/scripts/synth.tcl
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export CLOCK_GATE_CELL        = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS   = 8

# FLOORPLAN
# The core outline frozen with the RTL (44% of the frozen netlist's cells and macros, 1.3:1 wide); the repaired
# RTL's 760 more cells must not move it
export CORE_WIDTH         = 2195.04
export CORE_HEIGHT        = 1689.66
export CORE_MARGIN        = 10
export REMOVE_ABC_BUFFERS = 1
export MACRO_HALO         = 10
export CHANNEL_A_HEIGHT   = 220
export CHANNEL_B_HEIGHT   = 220
# Channel C set by global-route congestion at its west mouth: 139 overflowed edges at 220 um before the tree,
# 320 at 340 um after it, none at 420 um
export CHANNEL_C_HEIGHT   = 420
export WEST_STRIP_WIDTH   = 150
# South pin span each side of core_clk: ring pins west, reset and test pins east
export SOUTH_PINS_WEST    = 100
export SOUTH_PINS_EAST    = 55
export CENTRE_BAND_WIDTH  = 480
# Open rows between rt0 and rtdesc, under rtdesc's pins
export DESCRIPTOR_STRIP_HEIGHT = 80
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5

# PLACEMENT
export PLACE_DENSITY     = 0.60
export HOLD_SLACK_MARGIN = 0.03
