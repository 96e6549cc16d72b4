export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = queich_usbl
export DESIGN_NICKNAME = queich_usbl
export PLATFORM = ihp-sg13g2

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
# the stock flow copies the SDC away from constraints/, where it sources its neighbour, so it gets a stub that sources it by path
export FLOW_SDC = $(PROJECT_ROOT)/constraints/flow.sdc
export SDC_FILE = $(WORK_HOME)/flow_sdc.tcl

# kit views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_DIR = $(PLATFORM_DIR)
export SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist

export ADDITIONAL_LEFS = $(IO_DIR)/lef/sg13g2_io.lef \
                         $(IO_DIR)/lef/bondpad_70x70.lef \
                         $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(IO_DIR)/gds/sg13g2_io.gds \
                        $(IO_DIR)/gds/bondpad_70x70.gds \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# the SRAM fast view is characterised at -55 C, the cells and pads at -40 C
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                       $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
# read_slang already gets --ignore-assertions from the stock script for the wrappers' SVA, and a second copy stops it
export SYNTH_SLANG_ARGS =
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# units stay whole so that per-lane copies of shared registers survive and cells count per unit
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400

# input pads would otherwise serve ABC as buffers
export DONT_USE_CELLS += sg13g2_IOPad*

# floorplan
# core edges on the 0.48 um site and track pitch across and on whole 3.78 um rows up
export DIE_AREA = 0 0 2822 2822
export CORE_AREA = 356.16 355.32 2464.32 2464.56
export KEEPOUT_SIDE = 350
export REMOVE_ABC_BUFFERS = 1
export MACRO_HALO = 10

# placement
export GPL_TIMING_DRIVEN = 0
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = 6
export LOCKUP_CELL = sg13g2_dllrq_1

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export NUM_CORES = 8
