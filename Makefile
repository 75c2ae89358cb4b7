# Velar-ROP build: RTL checks, both levels' flows, sign-off and hand-off views.

NUM_CORES ?= 8
SIGNOFF   ?= signoff

# The placers and routers follow their thread count, so each level's layout is built with a fixed
# one, whatever NUM_CORES gives the checks. rop_top route 9 was made with 14.
SLICE_CORES ?= 14
TOP_CORES   ?= 14

SLICE_MAKE = $(MAKE) --no-print-directory -f flow/rop_slice.mk SLICE_CORES=$(SLICE_CORES)
TOP_MAKE   = $(MAKE) --no-print-directory -f flow/rop_top.mk NUM_CORES=$(TOP_CORES)

SLICE_PLACED = build/rop_slice/results/asap7/rop_slice/ci/3_place.odb
TOP_SYNTH    = build/rop_top/results/asap7/rop_top/base/1_2_yosys.v

.PHONY: ci ci-rtl ci-flow ci-early unit bench model views-ocv slice top slice-final top-final \
        signoff signoff-slice signoff-top measure handoff clean

# CONTINUOUS INTEGRATION
ci: ci-flow ci-rtl ci-early unit views-ocv

ci-rtl:
	$(SIGNOFF) run signoff/rop_slice.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci_slice_rtl
	$(SIGNOFF) run signoff/rop_top.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_rtl

ci-flow:
	$(SLICE_MAKE) ci-place
	$(SLICE_MAKE) SLICE_VARIANT=ci abstract views

ci-early: ci-flow
	$(TOP_MAKE) synth
	$(SIGNOFF) run signoff/rop_slice.toml -j $(NUM_CORES) --early $(SLICE_PLACED) --out build/signoff/ci_slice_early
	$(SIGNOFF) run signoff/rop_top.toml -j $(NUM_CORES) --early $(TOP_SYNTH) --out build/signoff/ci_top_early

# OWN SIMULATIONS AND MODELS
# The unit benches of the blender, the register ring, the slice and the top
unit:
	tests/unit/blender/run.sh
	tests/unit/ring/run.sh
	tests/unit/slice/run.sh
	tests/unit/top/run.sh

bench:
	tb/run.sh

model:
	model/murphi/check.sh

# A block's timing view against flat derated timing, on a small case
views-ocv:
	tests/cases/views_ocv/run.sh

# IMPLEMENTATION
slice:
	$(SLICE_MAKE) place

top:
	$(TOP_MAKE) place

# Routed slice, its abstract and its views at three corners, then the top on them. A finished step
# keeps the sha256 of its inputs' content, and a later make skips it while they match: the flows
# follow file dates, and writing the slice views again would restart the top from synthesis.
SLICE_INPUTS = $(sort $(wildcard rtl/slice/*.v rtl/common/*.v flow/common/* flow/rop_slice/*) \
  flow/rop_slice.mk $(wildcard constraints/rop_slice*.sdc))
TOP_INPUTS   = $(sort $(wildcard rtl/top/*.v rtl/common/*.v flow/common/* flow/rop_top/*) \
  flow/rop_top.mk $(wildcard constraints/rop_top*.sdc)) \
  build/rop_slice/abstract/rop_slice.lef build/rop_slice/abstract/rop_slice_*.lib \
  build/rop_slice/results/asap7/rop_slice/base/6_final.gds
SLICE_DONE = build/rop_slice/final.sha256
TOP_DONE   = build/rop_top/final.sha256

# Sign-off reads the tests, the RTL and its own setup besides the layout
CHECKED_FILES = $(filter-out doc/% runs/% README.md,$(shell git ls-files))

# $(call once,STAMP,FILES,SETTINGS,COMMAND) runs COMMAND unless STAMP holds the sum of FILES and
# SETTINGS, and writes it after COMMAND succeeds. A missing file changes the sum.
once = @sum=$$({ sha256sum $(2) 2>&1; echo '$(3)'; } | sha256sum | cut -d' ' -f1); \
  if test -f $(1) && test "$$(cat $(1))" = "$$sum"; then \
    echo "$(1): up to date with its inputs"; \
  else \
    rm -f $(1) && $(4) && mkdir -p $(dir $(1)) && echo $$sum > $(1); \
  fi

slice-final:
	$(call once,$(SLICE_DONE),$(SLICE_INPUTS),threads $(SLICE_CORES),$(SLICE_MAKE) final abstract final-views)

top-final: slice-final
	$(call once,$(TOP_DONE),$(TOP_INPUTS),threads $(TOP_CORES),$(TOP_MAKE) final)

# SIGN-OFF
# Each level whole, the slice first, then the project's own measurements on both
signoff: signoff-slice signoff-top measure

signoff-slice: slice-final
	$(call once,build/signoff/rop_slice.sha256,$(SLICE_DONE) $(CHECKED_FILES),,$(SIGNOFF) run signoff/rop_slice.toml -j $(NUM_CORES))

signoff-top: top-final signoff-slice
	$(call once,build/signoff/rop_top.sha256,$(TOP_DONE) $(CHECKED_FILES),,$(SIGNOFF) run signoff/rop_top.toml -j $(NUM_CORES))

measure:
	$(MAKE) --no-print-directory -f scripts/measure.mk measure
	$(MAKE) --no-print-directory -f scripts/sim.mk scan-flush reset-four-state idle-power

# HAND-OFF VIEWS
# handoff-views takes what is built: the routed slice, the routed top of TOP_VARIANT and the last
# sign-off run of each level. Its manifest gives every view's size and sha256, the commit, and each
# level's flow variant, sign-off run and verdict.
HANDOFF     ?= build/handoff
TOP_VARIANT ?= base
FLOW_HOME   ?= /opt/orfs/flow

HANDOFF_SLICE   = build/rop_slice/results/asap7/rop_slice/base
HANDOFF_LIBS    = build/rop_slice/abstract
HANDOFF_TOP     = build/rop_top/results/asap7/rop_top/$(TOP_VARIANT)
SLICE_SIGNOFF   = build/signoff/rop_slice
TOP_SIGNOFF     = build/signoff/rop_top
TOP_VIEWS       = build/handoff_work/$(TOP_VARIANT)
HANDOFF_CORNERS = ss tt ff
corner_name     = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# Parasitics are the files that each level's sign-off extracted and timed
HANDOFF_VIEWS = \
  rop_slice/rop_slice.gds=$(HANDOFF_SLICE)/6_final.gds \
  rop_slice/rop_slice.lef=$(HANDOFF_LIBS)/rop_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),rop_slice/rop_slice_$(corner).lib=$(HANDOFF_LIBS)/rop_slice_$(corner).lib) \
  rop_slice/rop_slice.v=$(HANDOFF_SLICE)/6_final.v \
  $(foreach corner,$(HANDOFF_CORNERS),rop_slice/rop_slice_$(corner).spef=$(SLICE_SIGNOFF)/parasitics/$(call corner_name,$(corner)).spef) \
  $(foreach sdc,rop_slice_func rop_slice_shift rop_slice,rop_slice/$(sdc).sdc=constraints/$(sdc).sdc) \
  rop_top/rop_top.gds=$(HANDOFF_TOP)/6_final.gds \
  rop_top/rop_top.lef=$(TOP_VIEWS)/rop_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),rop_top/rop_top_$(corner).lib=$(TOP_VIEWS)/rop_top_$(corner).lib) \
  rop_top/rop_top.v=$(HANDOFF_TOP)/6_final.v \
  $(foreach corner,$(HANDOFF_CORNERS),rop_top/rop_top_$(corner).spef=$(TOP_SIGNOFF)/parasitics/$(call corner_name,$(corner)).spef) \
  $(foreach sdc,rop_top_func rop_top_shift rop_top,rop_top/$(sdc).sdc=constraints/$(sdc).sdc)

# The GDS, the slice's abstract and the mode constraints must be the files that sign-off read, and
# the netlists the ones that it exported from the same databases
HANDOFF_CHECKS = \
  $(addprefix --judged ,rop_slice/rop_slice.gds rop_top/rop_top.gds rop_slice/rop_slice.lef \
    $(foreach corner,$(HANDOFF_CORNERS),rop_slice/rop_slice_$(corner).lib) \
    rop_slice/rop_slice_func.sdc rop_slice/rop_slice_shift.sdc rop_top/rop_top_func.sdc rop_top/rop_top_shift.sdc) \
  --same rop_slice/rop_slice.v=$(SLICE_SIGNOFF)/layout/final.v \
  --same rop_top/rop_top.v=$(TOP_SIGNOFF)/layout/final.v

TOP_VIEW_FILES      = $(TOP_VIEWS)/rop_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/rop_top_$(corner).lib)
TOP_VIEW_PARASITICS = $(foreach corner,$(HANDOFF_CORNERS),$(TOP_SIGNOFF)/parasitics/$(call corner_name,$(corner)).spef)
HANDOFF_INPUTS      = $(filter-out $(TOP_VIEWS)/%,$(foreach view,$(HANDOFF_VIEWS),$(lastword $(subst =, ,$(view))))) \
                      $(HANDOFF_TOP)/6_final.odb $(TOP_VIEW_PARASITICS)

.PHONY: handoff-views top-views

handoff: signoff-slice signoff-top
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	@status=0; for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "HANDOFF FAIL missing or empty: $$file"; status=1; }; \
	done; exit $$status
	$(MAKE) --no-print-directory top-views
	python3 scripts/handoff_manifest.py --out $(HANDOFF) \
	  --level rop_slice=base:$(SLICE_SIGNOFF) --level rop_top=$(TOP_VARIANT):$(TOP_SIGNOFF) \
	  $(addprefix --view ,$(HANDOFF_VIEWS)) $(HANDOFF_CHECKS)

# Abstract and timing views of the routed top, one corner a session, in the functional mode on the
# parasitics of its sign-off run
TOP_VIEW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/rop_top/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_VIEWS) FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(NUM_CORES)

top-views: $(TOP_VIEW_FILES)

$(TOP_VIEWS)/rop_top.lef: $(HANDOFF_TOP)/6_final.odb flow/common/write_top_abstract.tcl
	mkdir -p $(@D)
	rm -f $@
	ABSTRACT_ODB=$(CURDIR)/$< ABSTRACT_DIR=$(CURDIR)/$(@D) \
	  $(TOP_VIEW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_top_abstract.tcl RUN_LOG_NAME_STEM=abstract_lef
	test -s $@

$(TOP_VIEWS)/rop_top_%.lib: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_LIBS)/rop_slice_%.lib $(TOP_VIEW_PARASITICS) \
                            flow/common/write_top_views.tcl constraints/rop_top_func.sdc constraints/rop_top.sdc
	mkdir -p $(@D)
	rm -f $@
	VIEW_CORNER=$* VIEW_ODB=$(CURDIR)/$< VIEW_SLICE_LIB=$(CURDIR)/$(HANDOFF_LIBS)/rop_slice_$*.lib \
	  VIEW_SDC=$(CURDIR)/constraints/rop_top_func.sdc \
	  VIEW_SPEF=$(CURDIR)/$(TOP_SIGNOFF)/parasitics/$(call corner_name,$*).spef VIEW_LIB=$(CURDIR)/$@ \
	  $(TOP_VIEW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_top_views.tcl RUN_LOG_NAME_STEM=views_$*
	test -s $@

clean:
	rm -rf build/rop_slice build/rop_top build/signoff
