# Velar-ROP build: RTL checks, both levels' flows, sign-off and hand-off views.

NUM_CORES ?= 8
SIGNOFF   ?= signoff

SLICE_MAKE = $(MAKE) --no-print-directory -f flow/rop_slice.mk SLICE_CORES=$(NUM_CORES)
TOP_MAKE   = $(MAKE) --no-print-directory -f flow/rop_top.mk NUM_CORES=$(NUM_CORES)

SLICE_PLACED = build/rop_slice/results/asap7/rop_slice/ci/3_place.odb
TOP_SYNTH    = build/rop_top/results/asap7/rop_top/base/1_2_yosys.v

.PHONY: ci ci-rtl ci-flow ci-early unit bench model slice top slice-final top-final \
        signoff signoff-slice signoff-top measure handoff clean

# CONTINUOUS INTEGRATION
ci: ci-flow ci-rtl ci-early unit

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

# IMPLEMENTATION
slice:
	$(SLICE_MAKE) place

top:
	$(TOP_MAKE) place

# Routed slice, its abstract and its views at three corners, then the top on them
slice-final:
	$(SLICE_MAKE) final abstract final-views

top-final: slice-final
	$(TOP_MAKE) final

# SIGN-OFF
# Each level whole, the slice first, then the project's own measurements on both
signoff: signoff-slice signoff-top measure

signoff-slice: slice-final
	$(SIGNOFF) run signoff/rop_slice.toml -j $(NUM_CORES)

signoff-top: top-final signoff-slice
	$(SIGNOFF) run signoff/rop_top.toml -j $(NUM_CORES)

measure:
	$(MAKE) --no-print-directory -f scripts/measure.mk measure
	$(MAKE) --no-print-directory -f scripts/sim.mk scan-flush reset-four-state idle-power

# HAND-OFF VIEWS
# GDS, LEF, Liberty at three corners, netlist, extracted SPEF and the constraint set of the slice,
# and GDS, netlist and SPEF of the assembled top, as signed off
HANDOFF = build/handoff
handoff: signoff
	mkdir -p $(HANDOFF)/rop_slice $(HANDOFF)/rop_top
	cp build/rop_slice/results/asap7/rop_slice/base/6_final.gds $(HANDOFF)/rop_slice/rop_slice.gds
	cp build/rop_slice/abstract/rop_slice.lef build/rop_slice/abstract/rop_slice_*.lib $(HANDOFF)/rop_slice/
	cp build/signoff/rop_slice/layout/final.v $(HANDOFF)/rop_slice/rop_slice.v
	for spef in build/signoff/rop_slice/parasitics/*.spef; do cp $$spef $(HANDOFF)/rop_slice/rop_slice_$$(basename $$spef); done
	cp constraints/rop_slice.sdc constraints/rop_slice_func.sdc constraints/rop_slice_shift.sdc $(HANDOFF)/rop_slice/
	cp build/rop_top/results/asap7/rop_top/base/6_final.gds $(HANDOFF)/rop_top/rop_top.gds
	cp build/signoff/rop_top/layout/final.v $(HANDOFF)/rop_top/rop_top.v
	for spef in build/signoff/rop_top/parasitics/*.spef; do cp $$spef $(HANDOFF)/rop_top/rop_top_$$(basename $$spef); done
	cp constraints/rop_top.sdc constraints/rop_top_func.sdc constraints/rop_top_shift.sdc $(HANDOFF)/rop_top/

clean:
	rm -rf build/rop_slice build/rop_top build/signoff
