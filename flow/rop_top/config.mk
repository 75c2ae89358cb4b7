export DESIGN_NAME     = rop_top
export DESIGN_NICKNAME = rop_top
export PLATFORM        = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW    = $(PROJECT_DIR)/flow/rop_top
export COMMON_FLOW = $(PROJECT_DIR)/flow/common

# SOURCES

TOP_RTL ?= $(PROJECT_DIR)/rtl/top
export VERILOG_FILES = $(sort $(wildcard $(TOP_RTL)/*.v)) \
                       $(PROJECT_DIR)/rtl/common/rop_clock_gate.v \
                       $(PROJECT_DIR)/rtl/common/rop_reset_sync.v \
                       $(PROJECT_DIR)/rtl/common/rop_sync.v
export SDC_FILE = $(PROJECT_DIR)/constraints/rop_top.sdc
# Read again after the clock tree, when the flow no longer sets SDC_FILE
export TOP_SDC  = $(SDC_FILE)

# SLICE ABSTRACT

# The LEF comes from the slice floorplan and the Liberty views after its placement. Until the
# views exist the slice is read as a port stub and its pins carry no timing.
SLICE_ABSTRACT ?= $(PROJECT_DIR)/build/rop_slice/abstract
export SLICE_LEF     = $(SLICE_ABSTRACT)/rop_slice.lef
export SLICE_SS_LIB  = $(SLICE_ABSTRACT)/rop_slice_ss.lib
export SLICE_FF_LIB  = $(SLICE_ABSTRACT)/rop_slice_ff.lib
export ADDITIONAL_LEFS = $(SLICE_LEF)
ifneq ($(wildcard $(SLICE_SS_LIB)),)
export ADDITIONAL_LIBS = $(SLICE_SS_LIB)
else
export VERILOG_FILES += $(WORK_HOME)/rop_slice_stub.v
endif

# CORNERS

# LVT gives the flops and the clock buffers, SLVT is held below a third of the cells
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(if $(ADDITIONAL_LIBS),$(SLICE_FF_LIB))
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/set_rc.tcl

# SYNTHESIS

# Modules keep their names, so that the floorplan can place them by instance
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 943
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export REMOVE_ABC_BUFFERS      = 1

# FLOORPLAN

# Two rows of four slices above the strip of top logic, with three channels between the columns
# and the gap between the rows, inside a core margin of four rows. The width keeps one step of
# the slices' track grid (0.144 um, the common multiple of the M3 and M5 pitches) for placement
# on track.
export CHANNEL_WIDTH = 11.88
export STRIP_HEIGHT  = 37.8
export CORE_MARGIN   = 1.08
SLICE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(SLICE_LEF) 2>/dev/null)
DIE_SIZE   := $(shell awk -v w=$(word 1,$(SLICE_SIZE)) -v h=$(word 2,$(SLICE_SIZE)) \
                'BEGIN { printf "%.3f %.3f", 2 * $(CORE_MARGIN) + 4 * w + 3 * $(CHANNEL_WIDTH) + 0.144, \
                                             2 * $(CORE_MARGIN) + $(STRIP_HEIGHT) + 2 * h + $(CHANNEL_WIDTH) }')
export DIE_AREA  = 0 0 $(DIE_SIZE)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) \
                   $(shell awk 'BEGIN { printf "%.3f %.3f", $(word 1,$(DIE_SIZE)) - $(CORE_MARGIN), $(word 2,$(DIE_SIZE)) - $(CORE_MARGIN) }')

export FOOTPRINT_TCL      = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08
export PDN_TCL            = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL       = $(TOP_FLOW)/pdn_blockages.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
# The routability estimate spreads every net over its bounding box, so the nets of the upper row
# show as overflow over the lower slices, which they never cross. Congestion is judged at global
# route instead.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/scan_stitch.tcl
# With CHANNEL_BLOCKAGES = 1 the channels lose their rows after global placement, for the legalizer
# to clear (plain_channels.tcl), with the reach that takes
export CHANNEL_BLOCKAGES ?= 1
ifeq ($(CHANNEL_BLOCKAGES),1)
export DETAIL_PLACEMENT_ARGS = -max_displacement 120
endif
# With CHANNEL_BLOCKAGES = 1 and MOUTH_KEEPOUT = D, the strip's rows also lose the stretch under
# the mouth of channel 12, between the pin groups of u_slice1 and u_slice2 and D um deep
export MOUTH_KEEPOUT ?= 0
# The link stages and receive FIFOs of u_slice5 and u_slice6 sit at the outer mouths, each of which
# then serves three slices, so that the mouth of channel 12 serves two (MOUTH_SLICES, channels 01,
# 12 and 23 in turn; regions.tcl): serving four there, it stayed too crowded to route (run records
# rop_top place 13 and route 5). Their buses still come down channel 12. Every slice gate stands
# at the mouth under its slice's pins (GATE_SLICES; clock_root.tcl), with its enable logic beside
# it. A mouth serving more than two slices is MOUTH_SPREAD times as wide.
export MOUTH_SLICES ?= 0 4 5, 1 2, 3 7 6
export GATE_SLICES  ?= 0 4, 1 2 5 6, 3 7
export MOUTH_SPREAD ?= 1.5
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW)/place_report.tcl
# Longest net left unbuffered after placement (place_report.tcl): a channel's climb of some 95 um
# to an upper slice's pins stays whole, since no cell may stand in a channel
export TOP_MAX_WIRE_LENGTH ?= 150
# Repair after detailed placement keeps 25 ps for the clock tree and the routed parasitics
export PLACE_SETUP_MARGIN     = 25
# Slews estimated before routing came out well under the extracted ones: 661 pins were over the
# 320 ps limit at sign-off of route 3, where the repair after global routing had found 42. Every
# repair of slews and loads keeps 40% and 20% in hand.
export SLEW_MARGIN = 40
export CAP_MARGIN  = 20
export SKIP_REPORT_METRICS   ?= 0

# CLOCK TREE

# LVT buffers, clock wires estimated on M5 (set_rc.tcl). The slice gates and their lines are built
# apart from the tree (clock_root.tcl). Timing is repaired once the tree stands
# and the SDC has been read again with propagated clocks.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL  = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The top's registers' mean arrival aims at the slices' registers' mean, which the flat run counts
# port budgets from. On the flat run of route 7 at SS the slices' registers averaged 639.5 ps late
# (596.9 midway between early and late) and the top's 577.4 (541.3): the top must come about 56 ps
# later. The specification derives the offset (Clock balance across the levels): 17.7 ps by that
# run, 12 ps as route 8 was built. Route 8's flat run at SS found the top's mean 18 ps later than
# the slices' (619.0 against 601.1 ps, core skew 101.2 ps), so route 9 is built with -6 ps.
export CLOCK_SLICE_OFFSET    ?= -6
# Hold kept by the repairs on slice outputs into the top's registers (cts_post.tcl)
export CLOCK_SLICE_HOLD_MARGIN ?= 10
# Each gated group of the top within 12 ps of its latest
export CLOCK_GROUP_TOLERANCE ?= 12
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 10

# ROUTING AND FINISH

# Four slices' buses meet at the mouth of channel 12, where global routing
# overflowed with the platform's reserve of tracks (fastroute.tcl).
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
# The global router keeps more of M2 to M6 in reserve where the detailed router has to reach the
# cells' pins: with a tenth on every layer it filled the mouth of channel 12 to over 90% of the
# tracks in 1,208 global cells (278 on M2), and the detailed router did not converge there (route
# 5). With 40% of M2, 25% of M3, 15% of M4 and M5 and a tenth above, 595 (49 on M2) and no
# overflow; 20% of M4 and 15% of M6 overflowed by one or two tracks in three cells at the mouth's
# edges once the slices' outputs were stronger (run record rop_top route 6).
export GRT_ADJUST ?= M2 0.40 M3 0.25 M4 0.15 M5 0.15 M6 0.10 M7 0.10
# The floorplan stores the first setting in the database, so global routing reads it again
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_post.tcl
# Slews, setup and hold are repaired on the global route's parasitics (51 buffers on long nets
# and 309 hold buffers on the placement of route 3, in 12 minutes): without it route 3 missed
# setup by 53 ps and hold by 11 ps, and 661 pins were over the slew limit.
export SKIP_INCREMENTAL_REPAIR ?= 0
# The detailed router did not converge at the mouth of channel 12 with a tenth of every layer in
# reserve (routes 2 to 5), and stopped after pass 5. With the reserves above it came down to 46
# violations after pass 5 in an hour (route 6), so it runs to the stock limit of 64 passes, which
# ends as soon as a pass leaves none.
export DETAILED_ROUTE_END_ITERATION ?= 64

# M8 and M9 need their resistance for the final report's grid analysis
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/set_rc.tcl

# The slices' layout goes into the merged GDS. Their SRAM views have no layout.
SLICE_GDS ?= $(PROJECT_DIR)/build/rop_slice/results/asap7/rop_slice/base/6_final.gds
export ADDITIONAL_GDS  = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeram7_128x64
