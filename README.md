# Velar-ROP

Velar-ROP is the render output unit of a mobile GPU. It blends shaded quads
into a 32x32-pixel tile held on chip at 4x MSAA, resolves each finished tile
to one colour per pixel (RGBA8, RGB10A2 or RGB565) and writes it to memory
over a 128-bit AXI4 write master. Blend states and tile descriptors arrive on
a daisy-chained register ring. The unit is built in ASAP7 at 1.06 GHz as eight
copies of one hardened slice partition (`rop_slice`, two blend lanes and four
128x64 SRAMs each) and a top level (`rop_top`) that holds the fragment input,
the distributor, the register ring and the write-out.

![rop_top, routed](runs/rop_top_route_11.png)

The picture is the assembled top as routed in run rop_top route 11, after
its ECO: the eight slices in two rows of four, the strip of top logic
along the south edge, the three channels between the lower slices and the
row gap, with no cell in them.

## Status

The RTL of commit bfb784d (two changes in the top, see "RTL freeze") is
the current RTL. Both levels are signed off on it:

- `rop_slice` route 5 is route 4 built again from its first synthesis,
  with timing views whose setup and hold checks carry the sign-off
  derates (run record rop_slice route 5). `make signoff-slice` ends in
  SIGNOFF PASS (29 checks passed, the lock among them, the rest not
  applicable) with setup +11.2 ps and hold +6.4 ps, and its release bars
  (`signoff run signoff/rop_slice.toml --release`) end in SIGNOFF PASS
  with all 21 recorded figures matched.
- `rop_top` route 11, the first top on this RTL and on the views with
  OCV, was built by `make top-final` on route 5 (run record rop_top route
  11). `make signoff-top` ends in SIGNOFF PASS (30 checks passed, all 22
  recorded figures within 2%): setup +12.2 ps at SS, hold +2.1 ps at FF,
  IR drop 1.28% (VDD) and 1.31% (VSS), routing and lvs clean, drc
  without a marker in the rules it judges on the windows it drew, mutants
  28/30 and 18/20. A second whole run with `--record` wrote route 11's
  figures into `runs/signoff.csv` (SIGNOFF PASS, 29 checks, record not
  applicable).
  Its release bars (`signoff run signoff/rop_top.toml --release`) end in
  SIGNOFF PASS (30 checks) with all 22 recorded figures matched.
- Flat timing across both levels on route 11 and route 5 passes in both
  modes at SS and FF (setup +11.2 ps at SS, hold +1.6 ps at FF), core skew
  is 74.8 ps at SS and 68.4 ps at FF, 13.23% of the unit's logic cells are
  SLVT, the channels are plain, all 36 scan chains flush on route 11's
  netlists, and idle power is 5.52% of sustained (standard cells, 3.69 of
  66.91 mW). `make signoff NUM_CORES=4` in the build folder that built
  both levels found each level and each sign-off run up to date with its
  inputs, ran the project's measurements (flat timing, core skew, budgets,
  SLVT share, outline, channels, scan flush, four-state reset
  simulation, idle power) and ended with exit status 0.

Route 5 and route 11 were built from an empty build folder by `make
slice-final`, `make signoff-slice`, `make top-final` and `make
signoff-top`, one after the other in one build folder, in a checkout of
commit 50dcb2c and its successors, which change only the README, the run
records, the interface specification's exception counts, one line number
in the verification plan and `runs/signoff.csv`, none of which the flows
read.

Release 1.3 (`doc/release.rst`) is rop_slice route 5 with rop_top route
11, with the hand-off views gathered from their sign-off runs (`make
handoff-views`, HANDOFF PASS, 24 views, manifest on commit f33e717). Releases
1.0 to 1.2 rest on the RTL before commit bfb784d, which has the two
faults that commit mends, and on slice views without OCV in their setup
and hold arcs; they are superseded.

The table gives the figures of the slice on route 5 and of the top on
route 11 with their sign-off runs; the bench figures and the four-state
reset simulation are those of the current RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice, setup at SS, extracted, 5% OCV | 0.943 ns | WNS +11.2 ps after the ECO's 42 swaps | sign-off of rop_slice route 5 |
| Hold at FF, slice | 0 | +6.4 ps under the adopted budget | same |
| Slice output slew, 20 fF | 120 ps at the pin | 75.9 ps (`r_data[43]`) | same |
| Core clock, top, setup at SS, extracted, 5% OCV | 0.943 ns | WNS +12.2 ps after the ECO (route 9, `r9j`: +11.7 ps) | sign-off of rop_top route 11 |
| Hold at FF, top | 0 | +2.1 ps (`r9j`: +5.6 ps) | same |
| Slew, top | 320 ps at SS | none over, worst 299.7 ps (`u_link7/_335_/Y`; `r9j`: 266.0 ps) | same, electrical check |
| Clock slew and port skew, top | 60 ps at TT; port skew bound | worst 46.7 ps; port skew 25.5 ps against 47.15 ps (`r9j`: 56.4 and 29.4 ps) | same |
| Flat timing across both levels, SS and FF | met | met: setup +11.2 ps at SS, hold +1.6 ps at FF, shift mode passes; across the boundary setup +23.1 ps into the slices, hold +22.6 ps out of them (`r9j` with route 4: +11.2 and +1.0 ps) | `make -f scripts/measure.mk flat-timing` on route 11 with rop_slice route 5 |
| Sustained throughput | at least 12 samples a cycle | 14.78 | bench `workload`, sign-off bench check |
| Write-out of a 32-bit tile | at most 320 cycles | 303 | bench `workload` |
| Latency, acceptance to bank write | at most 12 cycles | 12 | bench `latency` |
| Slice cells | limit 52,000 at synthesis | 31,609 synthesized, 35,680 placed | sign-off size check |
| Slice outline | near 3:2 | 129.006 x 85.320 um, 1.512 | `make -f scripts/measure.mk slice-utilization` |
| Slice utilization | 54% at start | 54.0% at start, 58.5% routed | same and sign-off of route 4 (route 5 is its layout) |
| SLVT share of all cells | at most 32% | 13.23% (both levels routed; `r9j` with route 4: 13.25%) | `make -f scripts/measure.mk slvt-share` on route 11 with rop_slice route 5 |
| Static IR drop, slice | 1.0% | 0.58% | sign-off ir check, route 5 |
| Channels | plain, at most 12 um | 11.790 to 11.826 um wide, row gap 11.880 um, no cell in them | `make -f scripts/measure.mk channels` on route 11 |
| Idle power | under 15% of sustained | 5.52% (standard cells, 3.69 of 66.91 mW; `r9j` with route 4: 5.42%), final netlists with TT parasitics | `make -f scripts/sim.mk idle-power` on route 11 with rop_slice route 5 |
| Scan chains | every chain flushes | all 36 chains, 8,192 shift cycles, final netlists of both levels | `make -f scripts/sim.mk scan-flush` on route 11 with rop_slice route 5 |
| No control output unknown after reset | none | none in 4,860 checks | `make -f scripts/sim.mk reset-four-state` on the RTL of commit bfb784d, with the SRAM and clock-gate models (not on the netlists) |
| Core skew across both levels | at most 100 ps | 74.8 ps at SS, 68.4 ps at FF (`r9j` with route 4: 88.6 and 71.3 ps) | `make -f scripts/measure.mk core-skew` on route 11 with rop_slice route 5 |
| Static IR drop, top | 2.0% | 1.28% VDD, 1.31% VSS (`r9j`: 1.37% and 1.46%); with the slice's 0.58%, 1.86% and 1.89% of the 3% per rail | sign-off of route 11 |
| Routing, DRC and LVS, top | no violation | 0 router violations; 0 DRC markers in the rules judged, on the 258 of 1,288 windows that sign-off's deck drew; LVS clean (metal and vias traced to the cells' pins; the kit has no LVS deck) | sign-off of route 11 |
| Line and branch coverage | 90% | 100% at both levels | sign-off coverage check |
| Mutants caught | 85% of 30, 70% of 20 control | slice 28/30 and 20/20, top 28/30 and 18/20 | sign-off mutants check (slice in rop_slice route 5's run, top in route 11's) |

The slice figures come from `make signoff-slice` on rop_slice route 5's
second build (run record rop_slice route 5), equal to route 4's. The top's
figures come from `make signoff-top` on route 11 and its run with
`--record`, whose figures stand in `runs/signoff.csv` (run record rop_top
route 11; the figures in this README were written in commits 45e5e4a to
f33e717 and their successor that adds release 1.3).
Flat timing, core skew, SLVT share, channels, the scan flush and idle
power are measured on the two levels' sign-off netlists and parasitics
with the scripts of commit 50dcb2c. The four-state reset simulation runs
on the RTL, with the SRAM and clock-gate models, not on the netlists. The
others come from the runs named in `runs/`, made on the commits that
added their rows. Figures on the SRAM rest on its typical-only view and
are estimates.

## RTL freeze

The RTL is frozen as of commit 3703356. No RTL change was needed through
routing and sign-off of the slice, and the first top timing problem (the
slice clock gates' enable, run record rop_top tree 2 to 4) was solved in the
clock structure. A later RTL change needs a reason from a report, a review
or a failing test.

One change since, in the top: each slice gate takes its slice's `busy` one
cycle late, through a flop in the link stage (`rtl/top/rop_link_stage.v`).
The reason is route 4's sign-off run and flat timing: `busy` leaves the
slice late in the cycle, the gate sees the clock one insertion delay
before the slice's registers, and the path missed setup by 29.2 ps
(sign-off) and 58.5 ps (flat) through channel 01, where no buffer may
stand. `busy` rises at the edge at which the slice takes a beat, which the
link stage's transfer flop covers; the top's unit bench checks that the
enable is high whenever `busy` is, and fails with that flop left out. With
the change the bench (12 runs), coverage (100% of lines and branches) and
mutants (28 of 30, 17 of 20) of sign-off pass (`signoff run --only
design,bench,coverage,mutants`), and the figures are unchanged (14.78
samples a cycle, 303 cycles of write-out). Routes 1 to 5 were made on the
RTL before it; route 6 is the first on it.

A second change in the top (commit bfb784d) mends two failing cases of the
interface specification. A host that polled `STATUS` at every ring cycle
after a reset read idle low for as long as it polled, because the blend
words that the refresh loads counted as waiting work before the refresh
was applied. Idle now counts them only once it has been applied, and
resets to 1 like its ring-side copy. `frag_ready`, `axi_awvalid`,
`axi_wvalid` and `axi_bready` came from registers with a synchronous
reset and so were still high at the first `clk` edge of a core reset;
they are now ANDed with the core reset synchronizer's output, which falls
as soon as `rst_n` is asserted. The three reset runs of the bench carry
the new cases and fail on the RTL before the change. Top routes 1 to 10
were made on the RTL before it; route 11 is the first on it. The slice's
RTL did not change.

At the freeze the slice die is 129.006 x 85.320 um (11,007 um2) with a core of
10,549 um2 at 57.9% utilization including the SRAMs, and the top die is
553.968 x 222.480 um (123,247 um2) with a core of 121,566 um2, of which the
slices take 88,054 um2 and the top's own cells 4,183 um2 after the tree
(12.5% of the core outside the slices).

## Tools

The project needs the installed `signoff` command, which is its sign-off:
`signoff run signoff/rop_slice.toml` and `signoff run signoff/rop_top.toml`.
It also uses OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout as installed on the
machine, and rumur (Debian package) for `make model`.

## Test command

    make ci

This runs, for both levels, the sign-off command's lock, design, bench,
coverage and mutant checks; the slice flow through placement with its
floorplan, constraint and supply checks and its views at three corners; the
top's synthesis; `signoff run --early` on the placed slice and on the
synthesized top; the four unit benches (`make unit`: blender, register
ring, slice, top); and `make views-ocv`, which times a small block flat and
on its timing view and fails unless the view carries the block's OCV. A
run from a clean checkout of commit 3703356 took 45
minutes on 4 cores (`NUM_CORES=4`) and ended with exit status 0; on commit
01a2cd8 it took about 37 minutes on 12 cores, and on commit e169505 47
minutes on 4 cores beside other runs, both also with exit status 0 (with an
empty HOME). With the unit benches added (`make unit`), `.ci/run` on a
clean checkout of 2f5732c took 50 minutes on 4 cores beside other runs and
ended with exit status 0; on a clean checkout of 02c894b, on 2 cores at low
priority beside two detailed routes of 7 threads each, 73 minutes, exit
status 0; on a clean checkout of fd4697a on 12 cores, 42 minutes, exit
status 0; on a clean checkout of 092a91a (the RTL change) on 4 cores beside
a detailed route of 10 threads, 53 minutes, exit status 0; on a clean
checkout of aabe2b7 (the slice's 20 fF outputs and their drivers) on 2 cores
beside a detailed route of 10 threads, 42 minutes, exit status 0; on a
clean checkout of eae1115 (route 6's records) on 8 cores, 24 minutes, exit
status 0; on a clean checkout of f729d82 (the two-unit ring bench and the
new bench checks) on 4 cores beside a detailed route of 11 threads, 29
minutes, exit status 0; on a clean checkout of 45e9bc9 (route 7's flow and
records) on 6 cores, 25 minutes, exit status 0; on a clean checkout of
5d98f55 on 4 cores beside the slice's flow, 55 minutes, exit status 0;
on a clean checkout of f0c93c6 (the ECO changes of rop_slice route 3) on
3 cores at low priority beside a detailed route of 14 threads, 58
minutes, exit status 0 (with the locked limits compared); on a clean
checkout of 257d19e (route 9's ECO fixes) on 4 cores beside two sign-off
runs, 55 minutes, exit status 0; on a clean checkout of 2f1f405 (route
9's records and the idle-power script) on 6 cores beside a sign-off run
and an ECO, 51 minutes, exit status 0; on a clean checkout of 6efe8f3
on 12 cores, 45 minutes, exit status 0; on a clean checkout of c276121
(the top's second ECO and its records) on 3 cores beside a sign-off run,
52 minutes, exit status 0; on a clean checkout of f423b19 (the adopted
budget, rop_slice route 4 and the records of `r9j`) on 3 cores beside two
sign-off runs and a top route, about 57 minutes, through the last unit
bench with no failing step (its exit status was not captured); on a clean
checkout of 23517ff (release 1.2's records) on 4 cores beside a top
route, 57 minutes, exit status 0; on a clean checkout of ca2dd6d (the
top's RTL change, the views with OCV and the flat-timing gate, with
`make views-ocv` added to `make ci`) on 4 cores at low priority beside
the slice's sign-off and the top's detailed route, 78 minutes, exit
status 0; on a clean checkout of 51d7a25 (run records and README only
since ca2dd6d) on 4 cores at low priority beside the top's detailed
route and ECO, 61 minutes, exit status 0; on a clean checkout of 6f0b528
(docs and `runs/signoff.csv` only since 51d7a25) with an empty HOME, on 4
cores at low priority beside the top's release run and `make signoff`,
52 minutes, exit status 0; on a clean checkout of cc32b83 (release 1.3's
records) with an empty HOME on 8 cores, 45 minutes, exit status 0.

Other targets: `make bench` (the testbench on its own), `make model` (the
Murphi models), `make slice` and `make top` (the flows through placement),
`make slice-final` (the routed slice with its ECO, abstract and views),
`make top-final`, `make signoff` (both levels to GDS, the whole sign-off of
each and the project's own measurements; each level's flow runs with
the thread count pinned in `SLICE_CORES` and `TOP_CORES`, 14 each, since
the placers follow it, and a finished level or sign-off run is skipped
while the sha256 of its inputs is unchanged) and `make handoff` (both levels
built and signed off, then `make handoff-views`, which gathers GDS, LEF,
Liberty at three corners, netlist, SPEF and SDC by mode of both levels in
`build/handoff` with a manifest, from the routed top of `TOP_VARIANT`, and
fails on a missing view or a file that sign-off did not read).
The own measurements are `make -f scripts/measure.mk measure` (flat timing
across both levels, core skew, SLVT share, outline and utilization,
channels, budgets), `make -f scripts/measure.mk exceptions` (the endpoints
under each timing exception, by level and mode) and `make -f scripts/sim.mk
scan-flush reset-four-state idle-power`; `self-test` and
`exceptions-self-test` see every check fail on its case in `tests/cases/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `common/` wrappers, `slice/`, `top/` |
| `tb/`, `model/` | testbench, SRAM simulation model, reference model, Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | flow setup, floorplan, power grid and scan scripts per level |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, review, integration notes, protocol models, verification, budgets, release |
| `runs/` | run records and layout pictures |
| `scripts/` | own measurements and simulations |
| `tests/` | unit benches of the blender, slice, top and ring; cases of the own checks |

## Open

- The tree's hold repair on route 11 put in 2,515 buffers (route 9: 322),
  nearly all on scan hops between the top's registers under clock gates
  whose clocks arrive 22 to 38 ps apart at FF; why the count rose from
  route 9 is not found (run record rop_top route 11).
- No release rests on a single `make signoff` command run from an empty
  build folder: release 1.3's levels were built by its four steps (`make
  slice-final`, `make signoff-slice`, `make top-final`, `make
  signoff-top`) run one after the other in one build folder, since the
  sessions that ran them ended between steps; the step sums make a later
  `make signoff` in that folder skip each finished level. From an empty
  build folder the chain took about 7 hours on this machine (the slice 1
  hour 42 minutes to its views, the top 40 minutes to global route, 3
  hours 4 minutes of detailed route, 38 minutes of ECO, 55 minutes of the
  top's sign-off run).
- Against the adopted budget, two slice-side group figures are negative
  although every path through them passes in flat timing: the scan inputs
  of the upper slices at setup (their slew up the channels against the
  constraint set's BUFx2) and the resolve outputs at hold at FF (the wider
  early-to-late spread of the top's clock path). `doc/budgets.rst` gives
  both from route 9's flat run (8 and 13 ps). On route 11 the budget
  script's derived entries, set against the adopted ones by hand, give
  about 7 ps and 12 ps; the script prints no figure against the adopted
  budget itself.
- In shift mode OpenSTA passes no clock through a clock gate whose test
  enable is held at 1, so flat timing in shift mode times only ungated
  registers (sign-off itself times them), and the budgets use the func
  sessions.
- Six mutants survive the bench (top 13, 20, 99, 108 in route 11's run,
  the same four changes as 13, 20, 98, 106 in route 9's; slice 6, 25);
  `doc/verification.rst` gives each reason.
- The four-state reset simulation runs on the RTL with the SRAM and
  clock-gate models, not on the netlists of either level.
