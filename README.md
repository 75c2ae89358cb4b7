# Velar-ROP

Velar-ROP is the render output unit of a mobile GPU. It blends shaded quads
into a 32x32-pixel tile held on chip at 4x MSAA, resolves each finished tile
to one colour per pixel (RGBA8, RGB10A2 or RGB565) and writes it to memory
over a 128-bit AXI4 write master. Blend states and tile descriptors arrive on
a daisy-chained register ring. The unit is built in ASAP7 at 1.06 GHz as eight
copies of one hardened slice partition (`rop_slice`, two blend lanes and four
128x64 SRAMs each) and a top level (`rop_top`) that holds the fragment input,
the distributor, the register ring and the write-out.

![rop_top, routed](runs/rop_top_route_9_eco2.png)

The picture is the assembled top as routed in run rop_top route 9, after
its second ECO (variant `r9i`): the eight slices in two rows of four, the
strip of top logic along the south edge, the three channels between the
lower slices and the row gap, with no cell in them.

## Status

The RTL of commit bfb784d (two changes in the top, see "RTL freeze") is
the current RTL. On it:

- `rop_slice` is **signed off**. Its RTL did not change, and route 5 is
  route 4 built again from its first synthesis with timing views whose
  setup and hold checks carry the sign-off derates (run record rop_slice
  route 5). `make signoff-slice` ends in SIGNOFF PASS (29 checks passed,
  the lock among them, the rest not applicable) with setup +11.2 ps and
  hold +6.4 ps, the figures of route 4. Route 5 has been built twice, on
  two machines, with the same ECO, picture and sign-off figures; the
  second build was made from a checkout of commit 50dcb2c.
- `rop_top` is **not yet signed off**: route 11, the first top on this
  RTL and on the views with OCV, is routed and through its ECO (`make
  top-final` on route 5's second build; run record rop_top route 11).
  Its whole sign-off run (`make signoff-top`) ends in SIGNOFF FAIL on the
  record check alone: 29 checks pass, among them slack (setup +12.2 ps
  at SS, hold +2.1 ps at FF), electrical, clocks, ir (1.28% and 1.31%),
  routing, drc, lvs, levels and mutants (28/30, 18/20), and the endpoints
  under timing exceptions (5,062) differ by more than 2% from the 5,050
  recorded for route 9 in `runs/signoff.csv`. A run of the timing group
  with `--record` has since renewed that figure, the slacks and the
  other timing figures in the file; route 11 is signed off once a whole
  run on them ends in SIGNOFF PASS, which has not been run. Route 11 was
  built, signed off and measured in the checkout of commit 50dcb2c and
  its successors, which change only the README, the run records, one
  line number in the verification plan and `runs/signoff.csv`. Flat
  timing across both levels on route 11 and route 5 passes in both modes at SS and FF (setup +11.2 ps at SS,
  hold +1.6 ps at FF), core skew is 74.8 ps at SS and 68.4 ps at FF,
  13.23% of the unit's logic cells are SLVT, the channels are plain, all
  36 scan chains flush on route 11's netlists, and idle power is 5.52% of
  sustained (standard cells, 3.69 of 66.91 mW).

Release 1.2 (`doc/release.rst`) is rop_slice route 4 with rop_top route 9
after its second ECO (`r9j`), on the RTL before commit bfb784d and on
slice views without OCV in their checks. On that RTL both levels and flat
timing across them are signed off: `signoff run` with `--record` ends in
SIGNOFF PASS at both levels (slice 29 checks, setup +11.2 ps, hold
+6.4 ps; top 29 checks, setup +11.7 ps, hold +5.6 ps, IR drop 1.37% and
1.46%), and flat timing passes in both modes at SS and FF (setup
+11.2 ps at SS, hold +1.0 ps at FF) with core skew 88.6 ps at SS. Both
pass sign-off's release bars (`signoff run ... --release`: SIGNOFF PASS,
29 checks with 21 recorded figures matched for the slice, 30 checks with
22 for the top), and the hand-off views were gathered from them (`make
handoff-views TOP_VARIANT=r9j TOP_SIGNOFF=build/signoff_r9j`, HANDOFF
PASS, 24 views, manifest on commit d6e1be7). That RTL has the two faults
that commit bfb784d mends, and the top's hold at the slice inputs was
judged without the slices' OCV. Releases 1.0 and 1.1 paired route 3 of
the slice with route 9 of the top (`r9e`, which missed flat setup, and
`r9i`), under the first budget. Open items are listed under "Open" and in
`signoff/pending`.

The table gives the figures of the slice on route 5 (equal to route 4's)
and of the top on route 9 (`r9j`), that is on the RTL before commit
bfb784d, until route 11 is signed off (route 11's figures so far are
above and in its run record); the bench figures and the
four-state reset simulation are those of the current RTL (the bench in
route 5's sign-off run).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice, setup at SS, extracted, 5% OCV | 0.943 ns | WNS +11.2 ps after the ECO's 42 swaps (route 3: +11.6 ps) | sign-off of rop_slice route 4 |
| Hold at FF, slice | 0 | +6.4 ps under the adopted budget (route 3: +12.1 ps under the first) | same |
| Slice output slew, 20 fF | 120 ps at the pin | 75.9 ps (`r_data[43]`) | sign-off of rop_slice route 4 |
| Core clock, top, setup at SS, extracted | 0.943 ns | WNS +11.7 ps after the second ECO (`r9e`: +3.9 ps) | sign-off of rop_top route 9 (`r9j`; `r9i` the same) |
| Hold at FF, top | 0 | +5.6 ps (`r9i` and `r9e` the same) | sign-off of route 9 (`r9j`) |
| Slew, top | 320 ps at SS | none over, worst 266.0 ps (`r9i`: 274.3 ps; route 6: 17 over, worst 406 ps) | sign-off of route 9 (`r9j`, electrical check) |
| Clock slew and port skew, top | 60 ps at TT; port skew bound | worst 56.4 ps; port skew 29.4 ps against 47.15 ps (`r9e`: 56.4 and 24.7 ps) | sign-off of route 9 (`r9j`; `r9i` the same) |
| Flat timing across both levels, SS and FF | met | met: setup +11.2 ps at SS, hold +1.0 ps at FF, shift mode passes; across the boundary setup +32.5 ps into the slices, hold +32.7 ps out of them (route 3 with `r9i`: +11.1 and +5.6 ps, across +24.9 and +8.7 ps; `r9e`: setup -26.2 ps at 7 endpoints) | `make -f scripts/measure.mk flat-timing` on route 9 (`r9j`) with rop_slice route 4 |
| Sustained throughput | at least 12 samples a cycle | 14.78 | bench `workload`, sign-off bench check |
| Write-out of a 32-bit tile | at most 320 cycles | 303 | bench `workload` |
| Latency, acceptance to bank write | at most 12 cycles | 12 | bench `latency` |
| Slice cells | limit 52,000 at synthesis | 31,609 synthesized, 35,680 placed | sign-off size check |
| Slice outline | near 3:2 | 129.006 x 85.320 um, 1.512 | `make -f scripts/measure.mk slice-utilization` |
| Slice utilization | 54% at start | 54.0% at start, 58.5% routed | same and sign-off of route 4 |
| SLVT share of all cells | at most 32% | 13.25% (both levels routed; route 3 with `r9i`: 13.17%) | `make -f scripts/measure.mk slvt-share` on route 9 (`r9j`) with rop_slice route 4 |
| Static IR drop, slice | 1.0% | 0.58% (routes 2 and 3: 0.70%) | sign-off ir check, route 4 |
| Channels | plain, at most 12 um | 11.790 to 11.826 um wide, row gap 11.880 um, no cell in them | `make -f scripts/measure.mk channels` on route 9 (`r9j`) |
| Idle power | under 15% of sustained | 5.42% (standard cells, 3.64 of 67.05 mW; route 3 with `r9i`: 5.45%), final netlists with TT parasitics | `make -f scripts/sim.mk idle-power` on route 9 (`r9j`) with rop_slice route 4 |
| Scan chains | every chain flushes | all 36 chains, final netlists of both levels | `make -f scripts/sim.mk scan-flush` on routes 7, 8 and 9 (`r9e`, `r9i`, `r9j` with rop_slice route 4) |
| No control output unknown after reset | none | none in 4,860 checks | `make -f scripts/sim.mk reset-four-state` on the RTL of commit bfb784d, with the SRAM and clock-gate models |
| Core skew across both levels | at most 100 ps | 88.6 ps at SS, 71.3 ps at FF (route 3 with `r9i`: 91.2 and 79.9 ps; route 8: 101.2 and 82.3 ps) | `make -f scripts/measure.mk core-skew` on route 9 (`r9j`) with rop_slice route 4 |
| Static IR drop, top | 2.0% | 1.37% VDD, 1.46% VSS (`r9i` and `r9e` the same); with the slice's 0.58%, 1.95% and 2.04% of the 3% per rail | sign-off of route 9 (`r9j`) |
| Routing, DRC and LVS, top | no violation | 0 router violations; 0 DRC markers; LVS clean (`r9i` and `r9e` the same) | sign-off of route 9 (`r9j`) |
| Line and branch coverage | 90% | 100% at both levels | sign-off coverage check |
| Mutants caught | 85% of 30, 70% of 20 control | slice 28/30 and 20/20, top 28/30 and 18/20 | sign-off mutants check (slice in rop_slice route 4's run, top in route 9's `r9j` run) |

The slice figures come from the sign-off run on rop_slice route 4, built
from a clean checkout of commit 71f0d9f (recorded in the commit that adds
its run record); route 5's sign-off runs, on both of its builds, gave the
same setup, hold, area, wire length, power and mutant figures. The top's figures come from route 9, made on rop_slice
route 3 by the flow of commit 50e39e6 up to its detailed route and the ECO
stage of commit cffd302 (variant `r9i`, run record rop_top route 9, second
ECO), with its GDS merged again with route 4's slice (variant `r9j`), and
from that variant's whole sign-off run with `--record` on route 4's views
(recorded in the commit that adds run record rop_top route 9 on rop_slice
route 4); the `r9i` and `r9e` figures in brackets are those of its
earlier sign-off runs on route 3's views (commits c276121 and 968d326).
Flat timing, core skew, SLVT share, channels, the scan flush and idle
power are measured on `r9j`'s sign-off netlist and parasitics (the same
as `r9i`'s) with route 4's, with the scripts of commit 71f0d9f. The
four-state reset simulation runs on the RTL, with the SRAM and clock-gate
models. The others come from the runs named in `runs/`, made on the
commits that added their rows.
Figures on the SRAM rest on its typical-only view and are estimates.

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
route and ECO, 61 minutes, exit status 0.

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

- `rop_top` is not yet signed off on the current RTL, and no release
  rests on it: route 11's whole sign-off run failed the record check
  (excepted endpoints 5,062 against route 9's 5,050); the timing figures
  are now recorded, and a whole run after it is still to be made; which
  change added the twelve endpoints is not established (run record
  rop_top route 11). The make steps keep the
  sha256 of their inputs, so a later `make signoff` in the same folder
  skips each finished level and resumes the top's flow at the stage that
  was cut off; from an empty build folder the chain took 7 hours 15
  minutes on this machine (the slice 1 hour 42 minutes to its views, the
  top 40 minutes to global route, 3 hours 4 minutes of detailed route, 38
  minutes of ECO, 50 minutes of the top's sign-off run).
- The tree's hold repair on route 11 put in 2,515 buffers (route 9: 322),
  nearly all on scan hops between the top's registers under clock gates
  whose clocks arrive 22 to 38 ps apart at FF; why the count rose from
  route 9 is not found.
- No release rests yet on one `make signoff` run from a clean checkout.
  Releases 1.0 and 1.1 named route 9, whose chain from a clean checkout
  (commit f0c93c6) lost its top ECO with the session that ran it, and
  whose ECO was run again on the kept routed database. Release 1.2 adds
  rop_slice route 4, which is such a run's slice (commit 71f0d9f), and
  keeps route 9 of the top, built on route 3's views.
- Against the adopted budget, the flat run leaves two group figures on
  the slice's side negative although every path passes: the scan inputs
  of the upper slices at 8 ps of setup (their 226 ps of slew up the
  channels against the constraint set's BUFx2) and the resolve outputs at
  13 ps of hold at FF (the wider early-to-late spread of the top's clock
  path); `doc/budgets.rst` gives both.
- In shift mode OpenSTA passes no clock through a clock gate whose test
  enable is held at 1, so flat timing in shift mode times only ungated
  registers (sign-off itself times them), and the budgets use the func
  sessions.
- Six mutants survive the bench (top 13, 20, 98, 106 in route 9's run and 13, 20, 99, 108, the same four changes, in route 11's; slice 6, 25); `doc/verification.rst` gives each reason.
