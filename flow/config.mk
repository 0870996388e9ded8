# ==============================================================================
# config.mk  OpenROAD-flow-scripts settings for skinkor_oam
# ==============================================================================

export DESIGN_NAME     = skinkor_oam
export DESIGN_NICKNAME = skinkor_oam
export PLATFORM        = asap7
export NUM_CORES       = 8

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export VERILOG_FILES      = $(sort $(wildcard $(REPO_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER             = WC

# The stock adder map and RVT-first mapping miss 888.9 ps at this size.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 1
export ASAP7_USE_VT       = LVT RVT SLVT

export SDC_FILE           = $(FLOW_DIR)/constraints/skinkor_oam.sdc
export SKINKOR_SDC        = $(SDC_FILE)
export SKINKOR_SCAN_SDC   = $(FLOW_DIR)/constraints/skinkor_oam_scan.sdc

# ------------------------------------------------------------------------------
# Macros and corners
# ------------------------------------------------------------------------------

SRAM_NAMES = fakeram_256x128 fakeram7_256x32

export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# 1.6:1 outline for 53% utilization of cells and macros over the core
export DIE_AREA          = 0 0 270.0 168.75
export CORE_AREA         = 1.08 1.08 268.92 167.67
export MACRO_PLACE_HALO  = 2 2
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS    = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MAX_ROUTING_LAYER = M7
export PDN_TCL           = $(FLOW_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY      = 0.60
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_strip.tcl
export SKIP_REPORT_METRICS = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
