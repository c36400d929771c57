# Partition synthesis settings

export DESIGN_NAME = psr_part
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= build/psr_part/orfs

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PART_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE = flow/psr_part.sdc
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 8500

# Macro views
export ADDITIONAL_LEFS = $(foreach macro,$(PART_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(PART_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(PART_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(PART_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(foreach macro,$(PART_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# Map at the slow corner with the kit's cell libraries, which sign-off reads too, and keep both extremes for
# later stages. The flow platform's copies are an older revision.
KIT_CELL_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(KIT_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(KIT_CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(KIT_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast

# Synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
