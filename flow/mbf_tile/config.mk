# ============================================================================
# config.mk
# Synthesis settings of the element tile mbf_tile
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SRAM_VIEWS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK_SRAM    := RM_IHPSG13_1P_1024x64_c2_bm_bist

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = mbf_tile
export DESIGN_NICKNAME = mbf_tile
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/mbf_pkg.sv \
                       $(PROJECT_ROOT)/rtl/lib/mbf_sram_1024x64.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/mbf_tile/func.sdc

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(BANK_SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(BANK_SRAM)_slow_1p08V_125C.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(BANK_SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(BANK_SRAM)_fast_1p32V_m55C.lib

# Logic is mapped against the slow corner, where setup is judged.
export LIB_FILES = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# On this kit the area script maps for delay and gives faster logic than the
# speed script.
export ABC_AREA = 1
