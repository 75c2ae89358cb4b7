# Velar-ROP build: RTL checks, both levels' flows, sign-off and hand-off views.

NUM_CORES ?= 8
SIGNOFF   ?= signoff

SLICE_MAKE = $(MAKE) --no-print-directory -f flow/rop_slice.mk SLICE_CORES=$(NUM_CORES)
TOP_MAKE   = $(MAKE) --no-print-directory -f flow/rop_top.mk NUM_CORES=$(NUM_CORES)

SLICE_PLACED = build/rop_slice/results/asap7/rop_slice/ci/3_place.odb
TOP_SYNTH    = build/rop_top/results/asap7/rop_top/base/1_2_yosys.v

.PHONY: ci ci-rtl ci-flow ci-early bench model slice top signoff views clean

# CONTINUOUS INTEGRATION
ci: ci-flow ci-rtl ci-early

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
bench:
	tb/run.sh

model:
	model/murphi/check.sh

# IMPLEMENTATION
slice:
	$(SLICE_MAKE) place

top:
	$(TOP_MAKE) place

clean:
	rm -rf build/rop_slice build/rop_top build/signoff
