# ============================================================================
# config.mk
# Synthesis settings of the top level vryheid_mbf
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SRAM_VIEWS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PROFILE_SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
TILE_VIEWS   ?= $(PROJECT_ROOT)/build/mbf_tile/views

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = vryheid_mbf
export DESIGN_NICKNAME = vryheid_mbf
export PLATFORM        = ihp-sg13g2

# The tile is hardened apart and enters as a black box from its Liberty
# model, so none of its RTL is read here.
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/mbf_pkg.sv \
                       $(PROJECT_ROOT)/rtl/lib/mbf_sram_256x32.sv \
                       $(PROJECT_ROOT)/rtl/lib/mbf_sync.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/vryheid_mbf/func.sdc

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(PROFILE_SRAM).lef \
                         $(TILE_VIEWS)/mbf_tile.lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(PROFILE_SRAM)_slow_1p08V_125C.lib \
                         $(TILE_VIEWS)/mbf_tile_slow.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(PROFILE_SRAM)_slow_1p08V_125C.lib \
                        $(TILE_VIEWS)/mbf_tile_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(PROFILE_SRAM)_fast_1p32V_m55C.lib \
                        $(TILE_VIEWS)/mbf_tile_fast.lib

# Logic is mapped against the slow corner, where setup is judged.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(SRAM_VIEWS)/lib/$(PROFILE_SRAM)_slow_1p08V_125C.lib \
                   $(TILE_VIEWS)/mbf_tile_slow.lib

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# The area script maps for delay on this kit and gave the faster logic.
export ABC_AREA = 1
