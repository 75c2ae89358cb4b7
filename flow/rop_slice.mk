# Make targets of the rop_slice partition: make -f flow/rop_slice.mk TARGET

SLICE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SLICE_BUILD   := $(SLICE_ROOT)/build/rop_slice
SLICE_VARIANT ?= base
SLICE_RESULTS  = $(SLICE_BUILD)/results/asap7/rop_slice/$(SLICE_VARIANT)
SLICE_LOGS     = $(SLICE_BUILD)/logs/asap7/rop_slice/$(SLICE_VARIANT)
SLICE_ABSTRACT = $(SLICE_BUILD)/abstract
SLICE_CORES   ?= 6
FLOW_HOME     ?= /opt/orfs/flow

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SLICE_ROOT)/flow/rop_slice/config.mk \
  WORK_HOME=$(SLICE_BUILD) FLOW_VARIANT=$(SLICE_VARIANT) \
  NUM_CORES=$(SLICE_CORES) DONT_USE_CELLS='$(SLICE_DONT_USE)' \
  MAKE_TRACKS=$(SLICE_ROOT)/flow/common/make_tracks.tcl

# An own script in the flow's environment: $(call slice_run,SCRIPT,LOG)
slice_run = $(SLICE_ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2)

final: place
	$(SLICE_ORFS) finish
	$(MAKE) -f $(SLICE_ROOT)/flow/rop_slice.mk eco

# ECO on the routed slice in the functional sign-off mode, once: flavour swaps
# for setup (flow/common/eco.tcl), then flow/rop_slice/eco.tcl makes them on a
# fresh copy and adds and resizes cells for hold below 6 ps at FF, for pins over
# their slew limit at SS and for register clock pins over 60 ps at TT, and
# routes them. The hold margin covers the 4 to 6 ps by which flat timing reads
# hold inside a block worse than the block alone. The repaired database takes
# the place of 6_1_fill.odb, and the final report and GDS are written again by
# those two steps alone, since the flow's finish target follows the dates of
# every input and can restart the slice from synthesis.
# Cells that the ECO adds are routed alone on a cropped scratch copy (flow/common/eco_wires.tcl),
# as at the top: the first slice ECO that added a cell (one buffer, the slice rebuilt from a clean
# checkout of 50e39e6) ran the router over the whole routed slice, whose first pass marked 532
# faults where only two nets had lost their wires, 504 after the second, at 15 minutes a pass
SLICE_ECO_ENV = ECO_SDC=$(SLICE_ROOT)/constraints/rop_slice_func.sdc ECO_SETUP_MARGIN=8 ECO_HOLD_MARGIN=6 \
  ECO_SLEW_MARGIN=10 ECO_CLOCK_SLEW_LIMIT=60 ECO_ROUTE_SCRATCH=1
SLICE_ECO_CORNERS = CORNERS='slow fast typical'

eco:
	test -f $(SLICE_RESULTS)/6_1_fill_pre_eco.odb || { \
	  $(SLICE_ECO_ENV) $(call slice_run,$(SLICE_ROOT)/flow/common/eco.tcl,eco) $(SLICE_ECO_CORNERS) && \
	  $(SLICE_ECO_ENV) $(call slice_run,$(SLICE_ROOT)/flow/rop_slice/eco.tcl,eco_route) $(SLICE_ECO_CORNERS) && \
	  cp $(SLICE_RESULTS)/6_1_fill.odb $(SLICE_RESULTS)/6_1_fill_pre_eco.odb && \
	  mv $(SLICE_RESULTS)/6_1_fill_eco.odb $(SLICE_RESULTS)/6_1_fill.odb; }
	$(SLICE_ORFS) do-6_report do-gds

.PHONY: synth floorplan place final eco cts route ci-place abstract views final-views image check-place check-floorplan redo-floorplan redo-place clean-slice

synth:
	$(SLICE_ORFS) synth

floorplan: synth
	$(SLICE_ORFS) floorplan

place: floorplan
	$(SLICE_ORFS) place

cts: place
	$(SLICE_ORFS) cts

route: cts
	$(SLICE_ORFS) route

# Abstract for the top, from the floorplan with its pins and power straps
abstract: floorplan
	mkdir -p $(SLICE_ABSTRACT)
	ABSTRACT_ODB=$(SLICE_RESULTS)/2_floorplan.odb ABSTRACT_DIR=$(SLICE_ABSTRACT) \
	  $(call slice_run,$(SLICE_ROOT)/flow/common/write_abstract.tcl,abstract_lef)

# Timing views, one corner a session: of the placed slice for the top's
# placement, of the routed one (extracted, propagated clocks) for its tree,
# routing and sign-off
VIEW_ODB        ?= $(SLICE_RESULTS)/3_place.odb
VIEW_DIR        ?= $(SLICE_ABSTRACT)
VIEW_PARASITICS ?= placement
VIEW_PROPAGATED ?= 0
VIEW_CORNERS    ?= slow:ss typical:tt fast:ff

views:
	mkdir -p $(VIEW_DIR)
	for view in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$${view%%:*} VIEW_SUFFIX=$${view##*:} VIEW_ODB=$(VIEW_ODB) ABSTRACT_DIR=$(VIEW_DIR) \
	    VIEW_SDC=$(SLICE_ROOT)/constraints/rop_slice_views.sdc \
	    VIEW_PARASITICS=$(VIEW_PARASITICS) VIEW_PROPAGATED=$(VIEW_PROPAGATED) \
	    $(call slice_run,$(SLICE_ROOT)/flow/common/write_views.tcl,views_$${view##*:}) || exit 1; \
	  test -s $(VIEW_DIR)/rop_slice_$${view##*:}.lib || exit 1; \
	done

final-views: final
	$(MAKE) -f $(SLICE_ROOT)/flow/rop_slice.mk views VIEW_ODB=$(SLICE_RESULTS)/6_final.odb \
	  VIEW_PARASITICS=extract VIEW_PROPAGATED=1

# Constraints, macros, placement and supplies of the placed slice, in the
# flow's own constraints and in both sign-off modes
check-place:
	for sdc in rop_slice rop_slice_func rop_slice_shift; do \
	  CHECK_ODB=$(SLICE_RESULTS)/3_place.odb CHECK_SDC=$(SLICE_ROOT)/constraints/$$sdc.sdc \
	  CHECK_GATED_UNTIMED=$$(test $$sdc = rop_slice_shift && echo 1 || echo 0) \
	    $(call slice_run,$(SLICE_ROOT)/flow/common/check_place.tcl,check_place_$$sdc) || exit 1; \
	  $(SLICE_ROOT)/flow/common/check_sdc_log.sh $(SLICE_LOGS)/check_place_$$sdc.log || exit 1; \
	done

# Picture of the slice for the run records, placed or at another stage
IMAGE_STAGE ?= 3_place
image: place
	mkdir -p $(SLICE_BUILD)/images
	IMAGE_ODB=$(SLICE_RESULTS)/$(IMAGE_STAGE).odb IMAGE_DEF=$(SLICE_BUILD)/images/rop_slice_$(SLICE_VARIANT).def \
	  $(call slice_run,$(SLICE_ROOT)/flow/common/write_def.tcl,image_def)
	lefs="$$($(SLICE_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | tr '\n' ' ')"; \
	klayout -zz -r $(SLICE_ROOT)/flow/common/layout_image.py -rd lefs="$$lefs" \
	  -rd input_def=$(SLICE_BUILD)/images/rop_slice_$(SLICE_VARIANT).def \
	  -rd output_png=$(SLICE_BUILD)/images/rop_slice_$(SLICE_VARIANT).png -rd width=900 -rd height=620

check-floorplan:
	CHECK_ODB=$(SLICE_RESULTS)/3_place.odb CHECK_START_ODB=$(SLICE_RESULTS)/2_floorplan.odb \
	  $(call slice_run,$(SLICE_ROOT)/scripts/check_floorplan.tcl,check_floorplan)

# CI: synthesis to detailed placement from nothing, then the checks
ci-place:
	rm -rf $(SLICE_BUILD)/*/asap7/rop_slice/ci
	$(MAKE) -f $(SLICE_ROOT)/flow/rop_slice.mk SLICE_VARIANT=ci SKIP_REPORT_METRICS=1 place
	$(MAKE) -f $(SLICE_ROOT)/flow/rop_slice.mk SLICE_VARIANT=ci check-place check-floorplan

# The flow tracks files, not settings or hook scripts: after changing one,
# restart from its stage, for example make -f flow/rop_slice.mk redo-floorplan place
redo-floorplan: redo-place
	$(SLICE_ORFS) clean_floorplan

redo-place:
	$(SLICE_ORFS) clean_place

clean-slice:
	rm -rf $(SLICE_BUILD)/*/asap7/rop_slice/$(SLICE_VARIANT)
