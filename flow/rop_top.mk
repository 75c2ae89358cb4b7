# Make targets of the rop_top level: make -f flow/rop_top.mk TARGET

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 6

TOP_CONFIG   := $(PROJECT_DIR)/flow/rop_top/config.mk
TOP_WORK     ?= $(PROJECT_DIR)/build/rop_top
TOP_VARIANT  ?= base
TOP_RESULTS   = $(TOP_WORK)/results/asap7/rop_top/$(TOP_VARIANT)
TOP_LOGS      = $(TOP_WORK)/logs/asap7/rop_top/$(TOP_VARIANT)
TOP_RTL      ?= $(PROJECT_DIR)/rtl/top
SLICE_ABSTRACT ?= $(PROJECT_DIR)/build/rop_slice/abstract

# Both levels share the track grid, on which mirrored slices keep their pins on track
TOP_TRACKS ?= $(PROJECT_DIR)/flow/common/make_tracks.tcl

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) \
  TOP_RTL=$(TOP_RTL) \
  SLICE_ABSTRACT=$(SLICE_ABSTRACT) \
  NUM_CORES=$(NUM_CORES) \
  MAKE_TRACKS=$(TOP_TRACKS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

# An own script in the flow's environment: $(call top_run,SCRIPT,LOG)
top_run = $(TOP_ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: synth floorplan place cts route final eco eco-swaps check-place check-floorplan image clean-top

# Port stub of the slice, read only while its Liberty views are missing
$(TOP_WORK)/rop_slice_stub.v: $(SLICE_ABSTRACT)/rop_slice.lef $(PROJECT_DIR)/flow/rop_top/slice_stub.tcl
	mkdir -p $(TOP_WORK)
	TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  SLICE_LEF=$(SLICE_ABSTRACT)/rop_slice.lef SLICE_STUB=$@ \
	  openroad -no_init -exit -threads 1 -log $(TOP_WORK)/rop_slice_stub.log \
	  $(PROJECT_DIR)/flow/rop_top/slice_stub.tcl
	test -s $@

ifeq ($(wildcard $(SLICE_ABSTRACT)/rop_slice_ss.lib),)
synth: $(TOP_WORK)/rop_slice_stub.v
endif

# Sign-off and CI read the netlist as 1_synth.v
synth:
	$(TOP_ORFS) synth
	$(TOP_ORFS) synth-report
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v

floorplan: synth
	$(TOP_ORFS) floorplan

place: floorplan
	$(TOP_ORFS) place

cts: place
	$(TOP_ORFS) cts

route: cts
	$(TOP_ORFS) route

final: place
	$(TOP_ORFS) finish
	$(MAKE) -f $(PROJECT_DIR)/flow/rop_top.mk eco

# ECO on the routed top in the functional sign-off mode, once. flow/common/eco.tcl extracts the
# routed wires, trims the slices' clock lines (clock_trim.tcl) and chooses flavour swaps: faster
# ones on setup paths below 8 ps, slower ones on hold paths below 12 ps. flow/rop_top/eco.tcl makes
# the swaps on a fresh copy and, timed on the same parasitics, mends what swaps cannot: register
# clock pins over 60 ps at TT, pins over their slew limit at SS (10% in hand) and hold below 12 ps
# at FF. It legalizes and routes the new and resized cells alone. The ECO extracts one set of
# parasitics for every corner, as sign-off does on ASAP7. The repaired database takes the place of
# 6_1_fill.odb and the final report and GDS are written again, by those two steps alone: the
# flow's own finish target follows the dates of every input, and on route 6, whose slice views were
# newer than its synthesis, it ran the top again from synthesis over the repaired database.
# eco-swaps only chooses the swaps (eco_swaps.tcl).
# Nets that the detailed router's last pass still marks are then rerouted alone on a cropped
# scratch copy, and only their new wires come back (eco_reroute.tcl, flow/common/eco_wires.tcl).
# Hold buffers need the detailed router again, whose first pass alone took 31 minutes on the
# routed top of route 6 with 4 threads, so they mend only hold below ECO_BUFFER_HOLD_MARGIN; the
# flavour swaps keep the full margin.
# eco_repair_block_input_slew (ECO_BLOCK_INPUT_PINS, ECO_BLOCK_INPUT_SLEW, ECO_BLOCK_INPUT_LARGEST)
# upsizes the drivers of slice input pins over a slew limit. The slices' timing views take no
# input slew, and on route 9 flat timing missed setup by up to 26.2 ps behind the scan inputs of
# the upper slices, which reach their pins at 215 to 315 ps after the wire up the channels; with
# their 16 drivers at BUFx12 on the same wires, flat timing on route 9's sign-off parasitics put
# them above +11 ps. The lower slices' scan inputs stay under the 120 ps limit (75 ps at most).
# Paths from input ports keep 56 ps in the ECO's own timing (ECO_INPUT_SETUP_MARGIN), the other
# paths 8 ps. On route 9 the worst input path, axi_wready into the AXI master's output gate, read
# +25.7 ps in the ECO and +5.3 ps at sign-off (variant r9h), and +3.9 ps at sign-off and -8.0 ps
# in flat timing (r9e): its budget counts from the register nearest the mean clock arrival, which
# the ECO's session, with three corners and without the slices, finds 20.5 ps earlier than
# sign-off's, one corner a session, and flat timing, with the slices' registers, 11.9 ps later
# still. The 56 ps are the 8 ps of the other paths, those two offsets and 15 ps to spare.
# The scratch router runs six passes at the top: with two, the split net of r_data[383] on route 9
# kept an M4 spacing fault against u_slice1 at the foot of channel 12; with six it left none there.
TOP_ECO_ENV = ECO_SDC=$(PROJECT_DIR)/constraints/rop_top_func.sdc ECO_SETUP_MARGIN=8 ECO_INPUT_SETUP_MARGIN=56 ECO_HOLD_MARGIN=12 \
  ECO_BUFFER_HOLD_MARGIN=0 ECO_ROUTE_SCRATCH=1 ECO_WIRES_END_ITERATION=6 \
  ECO_BLOCK_INPUT_PINS='u_slice*/scan_in*' ECO_BLOCK_INPUT_SLEW=120 ECO_BLOCK_INPUT_LARGEST=12 \
  ECO_CLOCK_TRIM=$(PROJECT_DIR)/flow/rop_top/clock_trim.tcl ECO_SLEW_MARGIN=10 ECO_CLOCK_SLEW_LIMIT=60
# The typical corner times the clock slew; the platform's typical Liberty is named in the flow's
# own make, hence the doubled dollar
TOP_ECO_CORNERS = CORNERS='slow fast typical' \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/rop_slice_tt.lib'

eco-swaps:
	$(TOP_ECO_ENV) $(call top_run,$(PROJECT_DIR)/flow/common/eco.tcl,eco) $(TOP_ECO_CORNERS)

eco:
	test -f $(TOP_RESULTS)/6_1_fill_pre_eco.odb || { \
	  $(TOP_ECO_ENV) $(call top_run,$(PROJECT_DIR)/flow/common/eco.tcl,eco) $(TOP_ECO_CORNERS) && \
	  $(TOP_ECO_ENV) $(call top_run,$(PROJECT_DIR)/flow/rop_top/eco.tcl,eco_route) $(TOP_ECO_CORNERS) && \
	  cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill_pre_eco.odb && \
	  mv $(TOP_RESULTS)/6_1_fill_eco.odb $(TOP_RESULTS)/6_1_fill.odb; }
	test -f $(TOP_RESULTS)/6_1_fill_pre_reroute.odb || { \
	  $(call top_run,$(PROJECT_DIR)/flow/rop_top/eco_reroute.tcl,eco_reroute) && \
	  cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill_pre_reroute.odb && \
	  mv $(TOP_RESULTS)/6_1_fill_rerouted.odb $(TOP_RESULTS)/6_1_fill.odb; }
	$(TOP_ORFS) do-6_report do-gds

# One stage of the flow by name, whatever the dates of its inputs, for a restart from the saved
# database of the stage before it: make -f flow/rop_top.mk stage-5_2_route
stage-%:
	$(TOP_ORFS) do-$*

# Constraints, macros, placement and supplies of the placed top, in the flow's own constraints
# and in the functional mode
check-place:
	for sdc in rop_top rop_top_func; do \
	  CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_SDC=$(PROJECT_DIR)/constraints/$$sdc.sdc CHECK_GATED_UNTIMED=0 \
	    $(call top_run,$(PROJECT_DIR)/flow/common/check_place.tcl,check_place_$$sdc) || exit 1; \
	  $(PROJECT_DIR)/flow/common/check_sdc_log.sh $(TOP_LOGS)/check_place_$$sdc.log || exit 1; \
	done

# Slices, channels, keep-outs, pin sides, routing layers, chains and clock gates of the placed top
check-floorplan:
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb \
	  $(call top_run,$(PROJECT_DIR)/scripts/check_top_floorplan.tcl,check_top_floorplan)

# Picture of the placed top for the run records
IMAGE_STAGE ?= 3_place
image:
	mkdir -p $(TOP_WORK)/images
	IMAGE_ODB=$(TOP_RESULTS)/$(IMAGE_STAGE).odb IMAGE_DEF=$(TOP_WORK)/images/rop_top_$(TOP_VARIANT).def \
	  $(call top_run,$(PROJECT_DIR)/flow/common/write_def.tcl,image_def)
	lefs="$$($(TOP_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | tr '\n' ' ')"; \
	klayout -zz -r $(PROJECT_DIR)/flow/common/layout_image.py -rd lefs="$$lefs" \
	  -rd layer_properties=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd input_def=$(TOP_WORK)/images/rop_top_$(TOP_VARIANT).def \
	  -rd output_png=$(TOP_WORK)/images/rop_top_$(TOP_VARIANT).png -rd width=1000 -rd height=420

clean-top:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects $(TOP_WORK)/images

# Clock arrival at the top's registers on a stage's database, by clock gate (development report)
ARRIVAL_STAGE ?= 5_1_grt
arrivals:
	mkdir -p $(TOP_WORK)/reports
	ARRIVAL_STAGE=$(ARRIVAL_STAGE) ARRIVAL_TABLE=$(TOP_WORK)/reports/arrivals_$(ARRIVAL_STAGE).txt \
	  $(call top_run,$(PROJECT_DIR)/flow/rop_top/arrivals.tcl,arrivals)
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/rop_top/arrivals_summary.py $(TOP_WORK)/reports/arrivals_$(ARRIVAL_STAGE).txt

# Bump points of the power sources, printed for signoff/rop_top.toml
bumps: floorplan
	BUMP_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMP_TOML=$(TOP_WORK)/bumps.toml \
	  openroad -no_init -exit -threads 1 $(PROJECT_DIR)/flow/rop_top/bumps.tcl
	cat $(TOP_WORK)/bumps.toml
