PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# DESIGN
export DESIGN_NAME = cx_pair
export DESIGN_NICKNAME = cx_pair
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(PROJECT_ROOT)/build/kit/ihp-sg13g2

# Modules are found by file name in rtl/, so only the partition's own
# files are read.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/cx_pkg.sv $(PROJECT_ROOT)/rtl/cx_pair.sv
export SYNTH_SLANG_ARGS = -y $(PROJECT_ROOT)/rtl --libext .sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/cx_pair.sdc

# MEMORY
SRAM = RM_IHPSG13_2P_64x32_c2
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# SYNTHESIS
# ABC maps against the slow corner, where the engine clock is closed.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 7272
export ABC_AREA = 1

# Kept hierarchy stops Yosys from merging the duplicated per-column-group
# registers that hold the coefficient row's fan-out within the kit's limit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# sg13g2_slgcp_1 stays on the platform's don't-use list, so that synthesis
# never infers one, while the instances inside cx_clock_gate are kept as
# written. The ABC buffers are removed by the floorplan stage.
