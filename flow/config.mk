# ------------------------------------------------------------------------------
# config.mk : mcd flow settings by stage
# ------------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON  ?= $(PROJECT_ROOT)/design.json
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        := RM_IHPSG13_1P_256x64_c2_bm_bist \
                RM_IHPSG13_1P_64x64_c2_bm_bist \
                RM_IHPSG13_1P_256x16_c2_bm_bist

# ==============================================================================
# Design
# ==============================================================================
export DESIGN_NAME   = mcd
export PLATFORM      = ihp-sg13g2
export VERILOG_FILES = $(shell python3 -c 'import json, os, sys; \
                         print(" ".join(os.path.join(sys.argv[2], f) for f in json.load(open(sys.argv[1]))["files"]))' \
                         $(DESIGN_JSON) $(PROJECT_ROOT))
export SDC_FILE      = $(PROJECT_ROOT)/flow/constraints/mcd.sdc

# ==============================================================================
# Libraries and corners
# ==============================================================================
export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS              = slow typ fast

# Sign-off extracts the slow corner at max RC and the fast corner at min RC,
# with capacitance scaled by 1.12 and 0.88 in its SPEF (run full-04, C_UNIT).
# The flow scales its estimates and its final SPEF by corner alike.
export RC_SCALE_SLOW        = 1.12
export RC_SCALE_TYP         = 1.00
export RC_SCALE_FAST        = 0.88

# Synthesis maps against the slow corner, where every path is judged
export LIB_FILES = $(SLOW_LIB_FILES)

# ==============================================================================
# Synthesis
# ==============================================================================
export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7300
export REMOVE_ABC_BUFFERS     = 1
export SYNTH_REPEATABLE_BUILD = 1

# ==============================================================================
# Floorplan
# ==============================================================================
# The outline is frozen at the die that 45% starting utilization gave at RTL
# freeze (run full-04): 2927.61 x 1951.74 um, 5,713,970 um2 against the
# specification's 5,720,000 um2 at most. The core keeps CORE_MARGIN inside it.
export DIE_WIDTH        = 2927.61
export DIE_HEIGHT       = 1951.74
export CORE_MARGIN      = 10.0
export TRACK_PITCH_X    = 0.48
export TRACK_PITCH_Y    = 0.42

# ==============================================================================
# Macros
# ==============================================================================
export BANK_CHANNEL      = 80.0
export MACRO_HALO        = 10.0
# Rows are cut at each macro: ROW_CUT_X beside it, and every row within
# ROW_CUT_Y of its top or bottom edge goes. Sign-off reads an SRAM's NWell
# band along its pin edge as a well of its own net, so NW.b1 (1.8 um) applies
# between it and the row cells' NWell: 1.8 + 0.39 + 0.225 = 2.415 um from an
# N row's top to the edge, and 1.8 + 0.24 = 2.04 um from a row end to the
# side (runs/nwell-01.rst). Rails of 1.32 um or more from the pin edge also
# left detailed routing clean in trial drt-01.
export ROW_CUT_X         = 2.4
export ROW_CUT_Y         = 2.5
export COLUMN_TOP_GAP    = 40.0
export COLUMN_WEST_UNITS = g_writer* u_route* g_bank*
export COLUMN_EAST_UNITS = g_output* u_xbus*

# ==============================================================================
# Pins
# ==============================================================================
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL   = Metal4
export XBUS_PIN_PITCH       = 1.44

# ==============================================================================
# Power grid
# ==============================================================================
export RAIL_WIDTH         = 0.44
export STRAP_M5_WIDTH     = 1.2
export STRAP_M5_PITCH     = 75.6
export STRAP_TM1_WIDTH    = 3.0
export STRAP_TM1_PITCH    = 75.6
export MACRO_M5_WIDTH     = 2.0
export MACRO_M5_PITCH     = 20.0

# ==============================================================================
# Scan
# ==============================================================================
export SCAN_CHAINS_CORE  = 7
export SCAN_CHAINS_REG   = 1
export SCAN_DATA_PIN     = SCD
export SCAN_ENABLE_PIN   = SCE
export SCAN_COLUMN_WIDTH = 45
export SCAN_OUT_BUFFER   = sg13g2_buf_2

# ==============================================================================
# Placement
# ==============================================================================
export PLACE_DENSITY             = 0.60
# Cells and macros over the core after placement, at most
export MAX_PLACED_UTILIZATION    = 55
export PLACE_REPAIR_TNS          = 0
# Tied pins in one square share a tie cell, up to the Liberty fanout limit
export TIE_SHARE_SQUARE          = 20
export TIE_SHARE_FANOUT          = 8
export MIN_ROUTING_LAYER         = Metal2
export MAX_ROUTING_LAYER         = Metal5

# ==============================================================================
# Trial global route
# ==============================================================================
export ROUTING_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export GROUTE_ITERATIONS   = 10

# ==============================================================================
# Clock tree, repair and routing
# ==============================================================================
include $(PROJECT_ROOT)/flow/backend.mk
