PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# DESIGN
export DESIGN_NAME = ceroxylon
export DESIGN_NICKNAME = ceroxylon
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(PROJECT_ROOT)/build/kit/ihp-sg13g2

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/cx_pkg.sv $(PROJECT_ROOT)/rtl/ceroxylon.sv
export SYNTH_SLANG_ARGS = -y $(PROJECT_ROOT)/rtl --libext .sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/ceroxylon.sdc

# PARTITION
# The four partitions are hardened apart and enter as black boxes. The
# frontend still checks the partition's body, which names the memory macro,
# so the macro's Liberty is read too.
export SYNTH_BLACKBOXES = cx_pair
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_2P_64x32_c2_slow_1p08V_125C.lib

# SYNTHESIS
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 7272
export ABC_AREA = 1

# Kept hierarchy stops Yosys from merging the bus stages of pairs b and c,
# which load the same centre register but sit beside their own partitions.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
