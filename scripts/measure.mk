# Own measurements of the layouts: make -f scripts/measure.mk TARGET

MEASURE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MEASURE_SCRIPTS := $(MEASURE_ROOT)/scripts/measure
MEASURE_OUT     ?= $(MEASURE_ROOT)/build/measure
FLOW_HOME       ?= /opt/orfs/flow

STA      ?= sta
OPENROAD ?= openroad -no_init -no_splash -exit -threads 1
TCLSH    ?= tclsh

# LAYOUTS

SLICE_RESULTS ?= $(MEASURE_ROOT)/build/rop_slice/results/asap7/rop_slice/base
TOP_RESULTS   ?= $(MEASURE_ROOT)/build/rop_top/results/asap7/rop_top/base
SIGNOFF_OUT   ?= $(MEASURE_ROOT)/build/signoff

SLICE_ODB           ?= $(SLICE_RESULTS)/6_final.odb
SLICE_FLOORPLAN_ODB ?= $(SLICE_RESULTS)/2_floorplan.odb
TOP_ODB             ?= $(TOP_RESULTS)/6_final.odb

# Netlists and parasitics for flat timing: extracted by sign-off, estimated from placement by
# dev-views, or none at all. Only the first is a measurement.
FLAT_PARASITICS ?= extracted
DEV_VIEWS       ?= $(MEASURE_OUT)/dev
DEV_SLICE_ODB   ?= $(SLICE_RESULTS)/4_cts.odb
DEV_TOP_ODB     ?= $(TOP_RESULTS)/3_place.odb
ifeq ($(FLAT_PARASITICS),extracted)
SLICE_NETLIST ?= $(SIGNOFF_OUT)/rop_slice/layout/final.v
TOP_NETLIST   ?= $(SIGNOFF_OUT)/rop_top/layout/final.v
SLICE_SPEF    ?= $(SIGNOFF_OUT)/rop_slice/parasitics/%.spef
TOP_SPEF      ?= $(SIGNOFF_OUT)/rop_top/parasitics/%.spef
FLAT_OUT      ?= $(MEASURE_OUT)/flat
else
SLICE_NETLIST ?= $(DEV_VIEWS)/rop_slice.v
TOP_NETLIST   ?= $(DEV_VIEWS)/rop_top.v
SLICE_SPEF    ?= $(DEV_VIEWS)/rop_slice.spef
TOP_SPEF      ?= $(DEV_VIEWS)/rop_top.spef
FLAT_OUT      ?= $(MEASURE_OUT)/flat_$(FLAT_PARASITICS)
endif

# LIMITS

# Core skew, SLVT share and channel width are targets of the Velar-ROP requirements. The slice
# outline is near 3:2, taken as 1.4 to 1.6, and starts at 54% utilization, within one point as
# the floorplan check allows.
CORE_SKEW_LIMIT_PS      ?= 100
SLVT_LIMIT_PCT          ?= 32
SLICE_ASPECT_RANGE      ?= 1.4 1.6
SLICE_START_UTILIZATION ?= 54
SLICE_START_TOLERANCE   ?= 1
CHANNEL_MAX_UM          ?= 12

# FLAT SESSIONS

FLAT_MODES       ?= func shift
FLAT_CORNERS     ?= SS FF
FLAT_SLICES      ?= u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7
FLAT_SDC         ?= $(MEASURE_ROOT)/constraints/rop_top_%.sdc
SKEW_MODE        ?= func

# Loaded drivers and loads that the SPEF files may leave without parasitics before the run stops
FLAT_MAX_UNANNOTATED ?= 10

comma := ,

# TARGETS

.PHONY: measure flat-timing core-skew budgets slvt-share slice-utilization channels dev-views self-test \
  budgets-self-test

measure: flat-timing core-skew budgets slvt-share slice-utilization channels

# FLAT TIMING

# One sta session for each mode and corner, named MODE_CORNER
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner)))
FLAT_INPUTS   = $(wildcard $(SLICE_NETLIST) $(TOP_NETLIST) $(subst %,*,$(SLICE_SPEF) $(TOP_SPEF) $(FLAT_SDC)) \
  $(MEASURE_ROOT)/constraints/rop_top.sdc)

$(FLAT_OUT)/%/session.csv: $(FLAT_INPUTS) $(MEASURE_SCRIPTS)/flat_session.tcl
	rm -rf $(FLAT_OUT)/$*
	mkdir -p $(FLAT_OUT)
	mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_OUT=$(FLAT_OUT)/$* \
	  FLAT_SLICES="$(FLAT_SLICES)" FLAT_LIBRARY_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  FLAT_SLICE_NETLIST=$(SLICE_NETLIST) FLAT_TOP_NETLIST=$(TOP_NETLIST) \
	  FLAT_SLICE_SPEF=$(subst %,$$corner,$(SLICE_SPEF)) FLAT_TOP_SPEF=$(subst %,$$corner,$(TOP_SPEF)) \
	  FLAT_SDC=$(subst %,$$mode,$(FLAT_SDC)) FLAT_MAX_UNANNOTATED=$(FLAT_MAX_UNANNOTATED) \
	  $(STA) -no_splash -exit $(MEASURE_SCRIPTS)/flat_session.tcl > $(FLAT_OUT)/$*.log 2>&1 \
	  || { grep -v 'Warning 1212' $(FLAT_OUT)/$*.log | tail -20; exit 1; }
	test -s $@

flat-timing: $(addsuffix /session.csv,$(FLAT_SESSIONS))
	$(TCLSH) $(MEASURE_SCRIPTS)/flat_timing.tcl --parasitics $(FLAT_PARASITICS) --out $(FLAT_OUT) \
	  $(FLAT_SESSIONS)

# CORE SKEW

SKEW_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(SKEW_MODE)_$(corner))

core-skew: $(addsuffix /session.csv,$(SKEW_SESSIONS))
	$(TCLSH) $(MEASURE_SCRIPTS)/core_skew.tcl --limit $(CORE_SKEW_LIMIT_PS) --slices "$(FLAT_SLICES)" \
	  --out $(FLAT_OUT)/skew $(SKEW_SESSIONS)

# PORT BUDGETS

# The new slice budget keeps this margin over the top's worst need. Naming the budget record in
# BUDGET_RECORD rewrites its generated part.
BUDGET_MARGIN_PS ?= 30
BUDGET_OUT       ?= $(MEASURE_OUT)/budgets
BUDGET_RECORD    ?=

# The budgets come from the func sessions: in shift mode OpenSTA passes no clock through a gate
# whose test enable is held at 1, so no clock reaches the slices' registers there
BUDGET_MODES    ?= func
BUDGET_SESSIONS  = $(foreach mode,$(BUDGET_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner)))

budgets: $(addsuffix /session.csv,$(BUDGET_SESSIONS))
	$(TCLSH) $(MEASURE_SCRIPTS)/budgets.tcl --slices "$(FLAT_SLICES)" --margin $(BUDGET_MARGIN_PS) \
	  --parasitics $(FLAT_PARASITICS) --out $(BUDGET_OUT) $(if $(BUDGET_RECORD),--record $(BUDGET_RECORD)) \
	  $(BUDGET_SESSIONS)

# LAYOUT FIGURES

slvt-share:
	MEASURE_OUT=$(MEASURE_OUT)/slvt MEASURE_SLVT_LIMIT=$(SLVT_LIMIT_PCT) \
	  MEASURE_SLICE_ODB=$(SLICE_ODB) MEASURE_TOP_ODB=$(TOP_ODB) \
	  $(OPENROAD) $(MEASURE_SCRIPTS)/slvt_share.tcl

slice-utilization:
	MEASURE_OUT=$(MEASURE_OUT)/utilization MEASURE_ASPECT_RANGE="$(SLICE_ASPECT_RANGE)" \
	  MEASURE_START_UTILIZATION=$(SLICE_START_UTILIZATION) MEASURE_START_TOLERANCE=$(SLICE_START_TOLERANCE) \
	  MEASURE_SLICE_ODB=$(SLICE_ODB) MEASURE_SLICE_FLOORPLAN_ODB=$(SLICE_FLOORPLAN_ODB) MEASURE_TOP_ODB=$(TOP_ODB) \
	  $(OPENROAD) $(MEASURE_SCRIPTS)/slice_utilization.tcl

channels:
	MEASURE_OUT=$(MEASURE_OUT)/channels MEASURE_CHANNEL_MAX=$(CHANNEL_MAX_UM) MEASURE_TOP_ODB=$(TOP_ODB) \
	  $(OPENROAD) $(MEASURE_SCRIPTS)/channels.tcl

# DEVELOPMENT VIEWS

# Netlists and placement-estimated parasitics of the placed or clock-tree databases, for flat
# timing with FLAT_PARASITICS=estimated before sign-off has extracted the routed levels
DEV_LIBERTY = $(foreach flavour,LVT RVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  AO_$(flavour)_SS_nldm_211120.lib.gz INVBUF_$(flavour)_SS_nldm_220122.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz \
  SEQ_$(flavour)_SS_nldm_220123.lib SIMPLE_$(flavour)_SS_nldm_211120.lib.gz)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib

dev-views:
	mkdir -p $(DEV_VIEWS)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 COMMON_FLOW=$(MEASURE_ROOT)/flow/common \
	  VIEW_ODB=$(DEV_SLICE_ODB) VIEW_LIBERTY="$(DEV_LIBERTY)" VIEW_RC=$(MEASURE_ROOT)/flow/common/set_rc.tcl \
	  VIEW_NETLIST=$(DEV_VIEWS)/rop_slice.v VIEW_SPEF=$(DEV_VIEWS)/rop_slice.spef \
	  $(OPENROAD) $(MEASURE_SCRIPTS)/layout_views.tcl > $(DEV_VIEWS)/rop_slice.log 2>&1
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 COMMON_FLOW=$(MEASURE_ROOT)/flow/common \
	  VIEW_ODB=$(DEV_TOP_ODB) VIEW_LIBERTY="$(DEV_LIBERTY) $(MEASURE_ROOT)/build/rop_slice/abstract/rop_slice_ss.lib" \
	  VIEW_RC=$(MEASURE_ROOT)/flow/rop_top/set_rc.tcl \
	  VIEW_NETLIST=$(DEV_VIEWS)/rop_top.v VIEW_SPEF=$(DEV_VIEWS)/rop_top.spef \
	  $(OPENROAD) $(MEASURE_SCRIPTS)/layout_views.tcl > $(DEV_VIEWS)/rop_top.log 2>&1
	test -s $(DEV_VIEWS)/rop_slice.spef && test -s $(DEV_VIEWS)/rop_top.spef

# TIMING EXCEPTIONS

# Endpoints that each exception of the constraint files covers, on the final netlists, for each
# level in its two sign-off modes and under the flow's own file. The top is timed with the slice's
# slow view. EXCEPTIONS_RUN names the run in the table, and EXCEPTIONS_RECORD rewrites the
# generated part of the specification.
.PHONY: exceptions exceptions-self-test

EXCEPTIONS_OUT           ?= $(MEASURE_OUT)/exceptions
EXCEPTIONS_SESSIONS      ?= top_func top_shift top_flow slice_func slice_shift slice_flow
EXCEPTIONS_TOP_NETLIST   ?= $(TOP_RESULTS)/6_final.v
EXCEPTIONS_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
EXCEPTIONS_SLICE_VIEW    ?= $(MEASURE_ROOT)/build/rop_slice/abstract/rop_slice_ss.lib
EXCEPTIONS_JUSTIFIED     ?= $(MEASURE_SCRIPTS)/exceptions_justified.csv
EXCEPTIONS_CHECKED_MODES ?= func flow
EXCEPTIONS_THREADS       ?= 2
EXCEPTIONS_RUN           ?= $(TOP_RESULTS)
EXCEPTIONS_RECORD        ?=

EXCEPTIONS_SESSION_DIRS = $(addprefix $(EXCEPTIONS_OUT)/,$(EXCEPTIONS_SESSIONS))
EXCEPTIONS_INPUTS       = $(MEASURE_SCRIPTS)/exceptions.tcl $(EXCEPTIONS_JUSTIFIED) \
  $(wildcard $(MEASURE_ROOT)/constraints/*.sdc $(EXCEPTIONS_TOP_NETLIST) $(EXCEPTIONS_SLICE_NETLIST) $(EXCEPTIONS_SLICE_VIEW))

# $(call exceptions_session,LEVEL,MODE,SDC,NETLISTS,LIBERTY,OUT[,JUSTIFIED]) runs exceptions.tcl
exceptions_session = EXCEPTIONS_LEVEL=$(1) EXCEPTIONS_MODE=$(2) EXCEPTIONS_DESIGN=rop_$(1) EXCEPTIONS_SDC=$(3) \
  EXCEPTIONS_NETLISTS="$(4)" EXCEPTIONS_LIBERTY="$(5)" EXCEPTIONS_OUT=$(6) \
  EXCEPTIONS_JUSTIFIED=$(or $(7),$(EXCEPTIONS_JUSTIFIED)) \
  EXCEPTIONS_CORE_CLOCK=clk EXCEPTIONS_CHECKED_MODES="$(EXCEPTIONS_CHECKED_MODES)" \
  EXCEPTIONS_THREADS=$(EXCEPTIONS_THREADS) $(STA) -no_splash -exit $(MEASURE_SCRIPTS)/exceptions.tcl

$(EXCEPTIONS_OUT)/%/session.csv: $(EXCEPTIONS_INPUTS)
	rm -rf $(EXCEPTIONS_OUT)/$*
	mkdir -p $(EXCEPTIONS_OUT)
	level=$$(echo $* | cut -d_ -f1); mode=$$(echo $* | cut -d_ -f2); \
	sdc=$(MEASURE_ROOT)/constraints/rop_$${level}_$$mode.sdc; \
	if [ $$mode = flow ]; then sdc=$(MEASURE_ROOT)/constraints/rop_$$level.sdc; fi; \
	if [ $$level = top ]; then \
	  netlist=$(EXCEPTIONS_TOP_NETLIST); liberty="$(DEV_LIBERTY) $(EXCEPTIONS_SLICE_VIEW)"; \
	else \
	  netlist=$(EXCEPTIONS_SLICE_NETLIST); liberty="$(DEV_LIBERTY)"; \
	fi; \
	$(call exceptions_session,$$level,$$mode,$$sdc,$$netlist,$$liberty,$(EXCEPTIONS_OUT)/$*) \
	  > $(EXCEPTIONS_OUT)/$*.log 2>&1 || { grep -v 'Warning 1010\|Warning 1212' $(EXCEPTIONS_OUT)/$*.log | tail -25; exit 1; }
	test -s $@

exceptions: $(addsuffix /session.csv,$(EXCEPTIONS_SESSION_DIRS))
	$(TCLSH) $(MEASURE_SCRIPTS)/exceptions_table.tcl --out $(EXCEPTIONS_OUT) --root $(MEASURE_ROOT) \
	  --run "$(EXCEPTIONS_RUN)" \
	  --command "make -f scripts/measure.mk exceptions TOP_RESULTS=$(TOP_RESULTS) SLICE_RESULTS=$(SLICE_RESULTS)" \
	  $(if $(EXCEPTIONS_RECORD),--record $(EXCEPTIONS_RECORD)) $(EXCEPTIONS_SESSION_DIRS)

# Each bad input must stop a session with the message given: a missing netlist, a false path
# between two clk registers, and a constraint that cannot be counted
EXCEPTIONS_CASES        = $(MEASURE_ROOT)/tests/cases/measure/exceptions
EXCEPTIONS_CASE_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
# $(call exceptions_case,SDC,NETLIST,NAME)
exceptions_case = $(call exceptions_session,top,func,$(EXCEPTIONS_CASES)/$(1),$(2),$(EXCEPTIONS_CASE_LIBERTY),$(SELF_TEST_OUT)/$(3),$(EXCEPTIONS_CASES)/justified.csv)

exceptions-self-test:
	mkdir -p $(SELF_TEST_OUT)
	@$(call expect_failure,exceptions_input,missing input,$(call exceptions_case,clk_false_path.sdc,$(EXCEPTIONS_CASES)/missing.v,exceptions_input))
	@$(call expect_failure,exceptions_clk_path,not on the justified list,$(call exceptions_case,clk_false_path.sdc,$(EXCEPTIONS_CASES)/rop_top.v,exceptions_clk_path))
	@$(call expect_failure,exceptions_uncounted,cannot be counted as an exception,$(call exceptions_case,data_check.sdc,$(EXCEPTIONS_CASES)/rop_top.v,exceptions_uncounted))
	@echo "Self-test passed: exceptions.tcl fails on each bad input"

# SELF-TEST

# Each script runs on a small bad input and must fail with the message given
SELF_TEST_CASES = $(MEASURE_ROOT)/tests/cases/measure
SELF_TEST_OUT   = $(MEASURE_OUT)/self-test
SELF_TEST_LEFS  = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(SELF_TEST_CASES)/layouts/rop_slice.lef
SELF_TEST_MAKE  = $(MAKE) --no-print-directory -f $(MEASURE_ROOT)/scripts/measure.mk MEASURE_OUT=$(SELF_TEST_OUT)
SELF_TEST_ODBS  = SLICE_ODB=$(SELF_TEST_OUT)/bad_slice.odb SLICE_FLOORPLAN_ODB=$(SELF_TEST_OUT)/bad_slice.odb \
  TOP_ODB=$(SELF_TEST_OUT)/bad_top.odb

# $(call expect_failure,NAME,MESSAGE,COMMAND)
expect_failure = if $(3) > $(SELF_TEST_OUT)/$(1).log 2>&1; then \
    echo "self-test $(1): passed its bad input"; exit 1; \
  elif ! grep -q -- '$(2)' $(SELF_TEST_OUT)/$(1).log; then \
    echo "self-test $(1): failed without '$(2)'"; tail -n 5 $(SELF_TEST_OUT)/$(1).log; exit 1; \
  else \
    echo "self-test $(1): fails with '$(2)'"; \
  fi

self-test:
	rm -rf $(SELF_TEST_OUT)
	mkdir -p $(SELF_TEST_OUT)
	for layout in bad_slice bad_top; do \
	  MEASURE_LEFS="$(SELF_TEST_LEFS)" MEASURE_DEF=$(SELF_TEST_CASES)/layouts/$$layout.def \
	    MEASURE_ODB=$(SELF_TEST_OUT)/$$layout.odb \
	    $(OPENROAD) $(MEASURE_SCRIPTS)/def_to_odb.tcl > $(SELF_TEST_OUT)/$$layout.log 2>&1 || exit 1; \
	done
	@$(call expect_failure,flat_session,have no parasitics,$(SELF_TEST_MAKE) flat-timing \
	  FLAT_MODES=func FLAT_CORNERS=SS FLAT_SDC=$(SELF_TEST_CASES)/flat_session/rop_top.sdc \
	  SLICE_NETLIST=$(SELF_TEST_CASES)/flat_session/rop_slice.v TOP_NETLIST=$(SELF_TEST_CASES)/flat_session/rop_top.v \
	  SLICE_SPEF=$(SELF_TEST_CASES)/flat_session/rop_slice.spef TOP_SPEF=$(SELF_TEST_CASES)/flat_session/rop_top.spef)
	@$(call expect_failure,flat_timing,is not a number,$(TCLSH) $(MEASURE_SCRIPTS)/flat_timing.tcl \
	  --out $(SELF_TEST_OUT)/flat_timing $(SELF_TEST_CASES)/flat_timing/func_SS)
	@$(call expect_failure,flat_timing_negative,func_SS setup all slack -12.4 ps,$(TCLSH) $(MEASURE_SCRIPTS)/flat_timing.tcl \
	  --out $(SELF_TEST_OUT)/flat_timing_negative $(SELF_TEST_CASES)/flat_timing_negative/func_SS)
	@$(call expect_failure,core_skew,core skew across both levels,$(TCLSH) $(MEASURE_SCRIPTS)/core_skew.tcl \
	  --limit $(CORE_SKEW_LIMIT_PS) --slices "$(FLAT_SLICES)" --out $(SELF_TEST_OUT)/core_skew \
	  $(SELF_TEST_CASES)/core_skew/func_SS)
	@$(MAKE) --no-print-directory -f $(MEASURE_ROOT)/scripts/measure.mk budgets-self-test
	@$(call expect_failure,slvt_share,rop_slice: SLVT share,$(SELF_TEST_MAKE) slvt-share $(SELF_TEST_ODBS))
	@$(call expect_failure,slice_aspect,has an aspect of,$(SELF_TEST_MAKE) slice-utilization $(SELF_TEST_ODBS))
	@$(call expect_failure,slice_start,slice starting utilization,$(SELF_TEST_MAKE) slice-utilization $(SELF_TEST_ODBS))
	@$(call expect_failure,channel_width,wide$(comma) over,$(SELF_TEST_MAKE) channels $(SELF_TEST_ODBS))
	@$(call expect_failure,channel_cells,row gap holds logic cells,$(SELF_TEST_MAKE) channels $(SELF_TEST_ODBS))
	@echo "Self-test passed: every script fails on its bad input"

# Budgets: two bad inputs that must fail and leave no fragment, and the fragment case, whose
# expected files are worked out by hand in its README. Its variants have a malformed figure, which
# must fail, and a group whose minimum passes its maximum, which must be reported.
BUDGET_FRAGMENT_CASE     = $(SELF_TEST_CASES)/budgets_fragment
BUDGET_FRAGMENT_EXPECTED ?= $(BUDGET_FRAGMENT_CASE)/expected
BUDGET_FRAGMENT_OUT      = $(SELF_TEST_OUT)/budgets_fragment
BUDGET_FRAGMENT_FILES    = rop_slice_budgets.sdc rop_slice_ports.toml

# $(call budget_fragment_run,SESSIONS,OUT)
budget_fragment_run = $(TCLSH) $(MEASURE_SCRIPTS)/budgets.tcl --slices "u_slice0 u_slice1" --margin 30 --out $(2) \
  $(1)/func_SS $(1)/func_FF

# $(call expect_no_fragment,NAME,OUT)
expect_no_fragment = for file in $(BUDGET_FRAGMENT_FILES); do \
    if [ -e $(2)/$$file ]; then echo "self-test $(1): wrote $$file from its bad input"; exit 1; fi; \
  done

budgets-self-test:
	mkdir -p $(SELF_TEST_OUT)
	@$(call expect_failure,budgets,has no ports of u_slice7,$(TCLSH) $(MEASURE_SCRIPTS)/budgets.tcl \
	  --slices "$(FLAT_SLICES)" --margin $(BUDGET_MARGIN_PS) --out $(SELF_TEST_OUT)/budgets \
	  $(SELF_TEST_CASES)/budgets/func_SS $(SELF_TEST_CASES)/budgets/func_FF)
	@$(call expect_no_fragment,budgets,$(SELF_TEST_OUT)/budgets)
	@rm -rf $(SELF_TEST_OUT)/budgets_inputs && cp -r $(SELF_TEST_CASES)/budgets_inputs $(SELF_TEST_OUT)/ && \
	  sed -i 's|@DIR@|$(SELF_TEST_OUT)/budgets_inputs|' $(SELF_TEST_OUT)/budgets_inputs/func_*/session.csv && \
	  mkdir -p $(SELF_TEST_OUT)/budgets_inputs/layouts/a/parasitics $(SELF_TEST_OUT)/budgets_inputs/layouts/b && \
	  for input in a/rop_top.v a/rop_slice.v b/rop_top.v a/parasitics/SS.spef a/parasitics/FF.spef; do \
	    echo "placeholder: budgets.tcl only checks that this input exists" > $(SELF_TEST_OUT)/budgets_inputs/layouts/$$input; \
	  done && \
	  touch $(SELF_TEST_OUT)/budgets_inputs/func_*/session.csv
	@$(call expect_failure,budgets_inputs,timed other netlists or parasitics,$(TCLSH) $(MEASURE_SCRIPTS)/budgets.tcl \
	  --slices "$(FLAT_SLICES)" --margin $(BUDGET_MARGIN_PS) --out $(SELF_TEST_OUT)/budgets_inputs/out \
	  $(SELF_TEST_OUT)/budgets_inputs/func_SS $(SELF_TEST_OUT)/budgets_inputs/func_FF)
	@$(call expect_no_fragment,budgets_inputs,$(SELF_TEST_OUT)/budgets_inputs/out)

# Fragment case: files and findings as expected, with the run time taken out
	@rm -rf $(BUDGET_FRAGMENT_OUT) && mkdir -p $(BUDGET_FRAGMENT_OUT)/seen
	@$(call budget_fragment_run,$(BUDGET_FRAGMENT_CASE),$(BUDGET_FRAGMENT_OUT)) > $(BUDGET_FRAGMENT_OUT).log 2>&1 \
	  || { echo "self-test budgets_fragment: failed on its good input"; tail -n 5 $(BUDGET_FRAGMENT_OUT).log; exit 1; }
	@grep '^FINDING' $(BUDGET_FRAGMENT_OUT).log > $(BUDGET_FRAGMENT_OUT)/seen/findings.txt; \
	for file in $(BUDGET_FRAGMENT_FILES); do \
	  sed '1s/([0-9-]* [0-9:]* UTC)/(TIME)/' $(BUDGET_FRAGMENT_OUT)/$$file > $(BUDGET_FRAGMENT_OUT)/seen/$$file || exit 1; \
	done; \
	for file in $(BUDGET_FRAGMENT_FILES) findings.txt; do \
	  diff $(BUDGET_FRAGMENT_EXPECTED)/$$file $(BUDGET_FRAGMENT_OUT)/seen/$$file \
	    || { echo "self-test budgets_fragment: $$file is not as expected (diff above)"; exit 1; }; \
	done; \
	echo "self-test budgets_fragment: fragment, port entries and findings as expected"

# Malformed figure, run into the same folder: the fragment written above must go
	@rm -rf $(SELF_TEST_OUT)/budgets_malformed && cp -r $(BUDGET_FRAGMENT_CASE) $(SELF_TEST_OUT)/budgets_malformed && \
	  sed -i '/^u_slice1,rst_n,/s/,1,[0-9.]*,/,1,late,/' $(SELF_TEST_OUT)/budgets_malformed/func_FF/ports.csv
	@$(call expect_failure,budgets_malformed,rst_n: .late. is not a number,\
	  $(call budget_fragment_run,$(SELF_TEST_OUT)/budgets_malformed,$(BUDGET_FRAGMENT_OUT)))
	@$(call expect_no_fragment,budgets_malformed,$(BUDGET_FRAGMENT_OUT))

# Minimum above maximum: reported, and the files still written
	@rm -rf $(SELF_TEST_OUT)/budgets_window && cp -r $(BUDGET_FRAGMENT_CASE) $(SELF_TEST_OUT)/budgets_window && \
	  sed -i '/,q_credit,/s/,[-0-9.]*,\([0-9.]*,[0-9.]*\)$$/,-2000.0,\1/' $(SELF_TEST_OUT)/budgets_window/func_*/ports.csv
	@$(call budget_fragment_run,$(SELF_TEST_OUT)/budgets_window,$(SELF_TEST_OUT)/budgets_window/out) \
	  > $(SELF_TEST_OUT)/budgets_window.log 2>&1 \
	  && grep -q 'FINDING: Credit: new budget 2158 / 292, its maximum 292 is below its minimum 2158' \
	    $(SELF_TEST_OUT)/budgets_window.log \
	  && grep -q 'output_ns = \[2.158, 0.292\]' $(SELF_TEST_OUT)/budgets_window/out/rop_slice_ports.toml \
	  || { echo "self-test budgets_window: Credit's window not reported or not written"; \
	    tail -n 5 $(SELF_TEST_OUT)/budgets_window.log; exit 1; }
	@echo "self-test budgets_window: reports the Credit minimum above its maximum"
	@echo "Self-test passed: budgets.tcl writes the expected fragment and fails on each bad input"
