export DESIGN_NAME     = rop_slice
export DESIGN_NICKNAME = rop_slice
export PLATFORM        = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export SLICE_FLOW  = $(PROJECT_DIR)/flow/rop_slice
export COMMON_FLOW = $(PROJECT_DIR)/flow/common

# SOURCES

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.v)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.v))
export SDC_FILE      = $(PROJECT_DIR)/constraints/rop_slice.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# CORNERS

# LVT gives the flops and the clock buffers, SLVT is held below a third of the cells
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/set_rc.tcl

# SYNTHESIS

export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0
export SYNTH_HIERARCHICAL ?= 0

# FLOORPLAN

# 2,349 sites by 308 rows give 54% with scan flops, taps and banks. A row
# count of 4 modulo 8 puts the pins of a bank flush with the north edge on M4
# tracks.
export DIE_AREA  = 0 0 129.006 85.32
export CORE_AREA = 1.08 1.08 127.926 84.24
export FOOTPRINT_TCL  = $(SLICE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/scan_swap.tcl
export TAPCELL_TCL    = $(SLICE_FLOW)/tapcell.tcl
export PDN_TCL        = $(SLICE_FLOW)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.81

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT

export PLACE_DENSITY      = 0.62
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/place_repair.tcl
export PLACE_SETUP_MARGIN = 25
export SKIP_REPORT_METRICS ?= 0
