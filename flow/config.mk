# ============================================================================
# config.mk  OpenROAD-flow-scripts synthesis settings for trk
# ============================================================================

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = trk
export DESIGN_NICKNAME = trk
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
    'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE      = $(PROJECT_DIR)/constraints/trk_flow.sdc

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

BUFFER_SRAM = RM_IHPSG13_1P_512x16_c2_bm_bist
STORE_SRAM  = RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(BUFFER_SRAM).lef \
                              $(SRAM_DIR)/lef/$(STORE_SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BUFFER_SRAM)_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/$(STORE_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BUFFER_SRAM)_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/$(STORE_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(BUFFER_SRAM).gds \
                              $(SRAM_DIR)/gds/$(STORE_SRAM).gds

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Setup is signed off at the slow corner and hold at both, so synthesis maps
# against the slow Liberty rather than the platform's typical one.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The SDC sources its clocks from a shared file, which the platform's search
# for a period does not follow.
export ABC_CLOCK_PERIOD_IN_PS = 8000

# The area script maps faster logic than the speed script on this kit.
export ABC_AREA = 1

# Keeping the units apart stops synthesis from merging equal registers of
# different tap slices and keeps unit names on the cells.
export SYNTH_HIERARCHICAL = 1

# Buffers from ABC are removed at the floorplan, where cells are counted.
export REMOVE_ABC_BUFFERS = 1

export SKIP_REPORT_METRICS = 1
