# Velar-ROP

Velar-ROP is the render output unit of a mobile GPU. It blends shaded quads
into a 32x32-pixel tile held on chip at 4x MSAA, resolves each finished tile
to one colour per pixel (RGBA8, RGB10A2 or RGB565) and writes it to memory
over a 128-bit AXI4 write master. Blend states and tile descriptors arrive on
a daisy-chained register ring. The unit is built in ASAP7 at 1.06 GHz as eight
copies of one hardened slice partition (`rop_slice`, two blend lanes and four
128x64 SRAMs each) and a top level (`rop_top`) that holds the fragment input,
the distributor, the register ring and the write-out.

![rop_top, routed](runs/rop_top_route_8.png)

The picture is the assembled top as routed in run rop_top route 8: the
eight slices in two rows of four, the strip of top logic along the south
edge, the three channels between the lower slices and the row gap, with
no cell in them.

## Status

`rop_slice` is **signed off**: `signoff run signoff/rop_slice.toml` ends in
SIGNOFF PASS on the routed slice after its ECO (28 checks passed, the lock
among them, the rest not applicable), and its figures stand in
`runs/signoff.csv` (run record rop_slice route 3, the slice rebuilt from a
clean checkout, whose first sign-off failed on 16 pins over the slew limit
at FF until the ECO stage mended them).

`rop_top` is **signed off by sign-off, with two of the project's own
checks open**. Route 8 (run record rop_top route 8, variant `r8`) ends its
whole sign-off run with `--record` in SIGNOFF PASS: 29 checks pass, among
them slack (setup +11.1 ps, hold +2.8 ps), electrical, clocks, ir (1.25%
and 1.38%), routing (no router violation), drc and lvs. Route 7, with the
one net that its detailed router left marked rerouted by the ECO stage
(run record rop_top route 7 reroute, variant `r7d`), passed the same way.

The project's own measurements on route 8 leave two misses. Core skew
across both levels is 101.2 ps at SS against 100 ps (route 7: 123.8 ps):
the top's tree now aims at the slices' mean register arrival, and the
routed top came out 18 ps later than the slices. Flat timing misses setup
by 23.9 ps at four scan inputs to the upper slices and hold by 12.6 ps at
FF at 146 receive-FIFO entries fed by slice outputs, where the top's
sign-off on the slice's fast view finds +2.8 ps. Route 9, built by `make
signoff`'s chain from a clean checkout, carries the fix of each cause (run
record rop_top route 8, Diagnosis); it was routed with no router
violation (setup +11.7 ps in the flow's report before the ECO), but its
ECO and sign-off could not end within the session that ran it, so it has
no sign-off figure (run record rop_top route 9). The RTL is frozen (see below). Open items
are listed under "Open" and in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice, setup at SS, extracted, 5% OCV | 0.943 ns | WNS +11.6 ps after the ECO's 24 swaps and one split net (route 2: +12.7 ps) | sign-off of rop_slice route 3 |
| Hold at FF, slice | 0 | +12.1 ps (route 2: +9.0 ps) | same |
| Slice output slew, 20 fF | 120 ps at the pin | 80.4 ps (r_valid) | sign-off of rop_slice route 2 |
| Core clock, top, setup at SS, extracted | 0.943 ns | WNS +11.1 ps after the ECO (route 7: +16.0 ps) | sign-off of rop_top route 8 |
| Hold at FF, top | 0 | +2.8 ps (route 7: +7.3 ps) | sign-off of route 8 |
| Slew, top | 320 ps at SS | none over (route 7: worst 278 ps; route 6: 17 over, worst 406 ps) | sign-off of route 8 (electrical check) |
| Clock slew and port skew, top | 60 ps at TT; port skew bound | worst 45.96 ps; port skew 27.9 ps against 47.15 ps (route 7: 45.9 and 29.8 ps) | sign-off of route 8 |
| Flat timing across both levels, SS and FF | met | setup -23.9 ps at 4 endpoints (`scan_in` to the upper slices); hold -12.6 ps at FF at 146 endpoints (slice outputs into the receive FIFOs); paths into the slices +22.1 ps setup, +48.3 ps hold (route 7: setup -39.0 ps, hold +4.2 ps) | `make -f scripts/measure.mk flat-timing` on route 8 |
| Sustained throughput | at least 12 samples a cycle | 14.78 | bench `workload`, sign-off bench check |
| Write-out of a 32-bit tile | at most 320 cycles | 303 | bench `workload` |
| Latency, acceptance to bank write | at most 12 cycles | 12 | bench `latency` |
| Slice cells | limit 52,000 at synthesis | 31,609 synthesized, 35,680 placed | sign-off size check |
| Slice outline | near 3:2 | 129.006 x 85.320 um, 1.512 | `make -f scripts/measure.mk slice-utilization` |
| Slice utilization | 54% at start | 54.0% at start, 58.2% routed | same and sign-off |
| SLVT share of all cells | at most 32% | 13.19% (both levels routed) | `make -f scripts/measure.mk slvt-share` on route 7 |
| Static IR drop, slice | 1.0% | 0.70% | sign-off ir check, routes 2 and 3 |
| Channels | plain, at most 12 um | 11.826 um wide, row gap 11.880 um, no logic cell in them (route 7: 11.790 to 11.826 um) | `make -f scripts/measure.mk channels` on route 8 |
| Idle power | under 15% of sustained | 5.42% (standard cells, 3.60 of 66.39 mW; route 6: 5.32%), final netlists with TT parasitics | `make -f scripts/sim.mk idle-power` on route 7 |
| Scan chains | every chain flushes | all 36 chains, final netlists of both levels | `make -f scripts/sim.mk scan-flush` on routes 7 and 8 |
| No control output unknown after reset | none | none in 4,860 checks | `make -f scripts/sim.mk reset-four-state` |
| Core skew across both levels | at most 100 ps | 101.2 ps at SS, 82.3 ps at FF (route 7: 123.8 and 100.7 ps) | `make -f scripts/measure.mk core-skew` on route 8 |
| Static IR drop, top | 2.0% | 1.25% VDD, 1.38% VSS (route 7: 1.25%, 1.41%); with the slice's 0.70%, 1.95% and 2.08% of the 3% per rail | sign-off of route 8 |
| Routing, DRC and LVS, top | no violation | 0 router violations; 0 DRC markers; LVS clean (route 7: the same after the ECO's reroute of `net7688`) | sign-off of route 8; of route 7 rerouted (`r7d`) |
| Line and branch coverage | 90% | 100% at both levels | sign-off coverage check |
| Mutants caught | 85% of 30, 70% of 20 control | slice 28/30 and 20/20, top 28/30 and 18/20 | sign-off mutants check (top on commit 0a79f4d) |

The slice figures come from the sign-off run on rop_slice route 3, the
slice rebuilt from a clean checkout with the flow and ECO of commit
f0c93c6 (recorded in the commit that adds its run record); the output
slew is route 2's (commit d75958f, recorded in commit 1800cbc). The top's
routes 7 and 8 were made on route 2's slice. The top's figures come from
route 8, made on the flow of commit 81add18 with the ECO stage of commit
5d98f55, and its whole sign-off run with `--record` (recorded in the
commit that adds run record rop_top route 8). Flat timing, core skew,
channels and the scan flush are measured on route 8's sign-off netlists
and parasitics; the SLVT share and idle power are route 7's (route 7 was
made on the flow of commit acfc18a and recorded in the commit that added
its run record), since route 8's runs of both were cut off when the
machine holding it was replaced. The others come from the runs named in
`runs/`, made on the commits that added their rows.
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
synthesized top; and the four unit benches (`make unit`: blender, register
ring, slice, top). A run from a clean checkout of commit 3703356 took 45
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
minutes, exit status 0 (with the locked limits compared).

Other targets: `make bench` (the testbench on its own), `make model` (the
Murphi models), `make slice` and `make top` (the flows through placement),
`make slice-final` (the routed slice with its ECO, abstract and views),
`make top-final`, `make signoff` (both levels to GDS, the whole sign-off of
each and the project's own measurements) and `make handoff` (both levels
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
| `doc/` | specification, interface, review, integration notes, protocol models, verification, budgets |
| `runs/` | run records and layout pictures |
| `scripts/` | own measurements and simulations |
| `tests/` | unit benches of the blender, slice, top and ring; cases of the own checks |

## Open

- Core skew across both levels: 101.2 ps at SS on route 8 against 100 ps
  (route 7: 123.8 ps), 82.3 ps at FF. The top's registers lie within
  54.7 ps (596.0 to 650.7 ps) and the slices' within 91.6 ps (549.5 to
  641.1 ps), but the top's mean came out 18 ps later than the slices'.
  Route 9 is built with the top's target 18 ps earlier
  (`CLOCK_SLICE_OFFSET` -6 ps).
- Flat timing on route 8: setup -23.9 ps at SS at 4 endpoints
  (`scan_in` into the first scan registers of `u_slice6` and `u_slice7`,
  behind the port's BUFx2 input buffer), and hold -12.6 ps at FF at 146
  receive-FIFO entry registers fed by slice outputs, where the slice's fast
  view is about 15 ps optimistic. Route 9's flow sizes up the long scan inputs'
  buffers where placement leaves a small one (route 9's placement had
  already split those nets behind BUFx6f) and keeps 10 ps more hold on slice outputs into the top's
  registers in the flow's repairs. Shift mode passes.
- The ECO stages of both levels route the cells they add, and every net
  left without a wire, on a cropped scratch copy
  (`flow/common/eco_wires.tcl`). That path ran to its end on rop_slice
  route 3 (one split net, its neighbour rerouted, sign-off passed), and on
  the top only for route 7's one marked net; no top ECO has added a cell
  yet.
- Route 9 of the top, with the tree 18 ps earlier and the hold margin on
  slice outputs, was routed, but its ECO and sign-off could not end
  within the session that ran it (run record rop_top route 9): core skew
  and flat timing with the new tree are not yet measured.
- The rebudget from the flat run on route 3 is recorded in
  `doc/budgets.rst` and not adopted. It must come from a flat run in which
  core skew holds, and adoption needs a new slice layout, its views and
  another top route.
- In shift mode OpenSTA passes no clock through a clock gate whose test
  enable is held at 1, so flat timing in shift mode times only ungated
  registers (sign-off itself times them), and the budgets use the func
  sessions.
- Six mutants survive the bench (top 13, 20, 98, 106; slice 6, 25); `doc/verification.rst` gives each reason.
