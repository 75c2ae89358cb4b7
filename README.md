# Velar-ROP

Velar-ROP is the render output unit of a mobile GPU. It blends shaded quads
into a 32x32-pixel tile held on chip at 4x MSAA, resolves each finished tile
to one colour per pixel (RGBA8, RGB10A2 or RGB565) and writes it to memory
over a 128-bit AXI4 write master. Blend states and tile descriptors arrive on
a daisy-chained register ring. The unit is built in ASAP7 at 1.06 GHz as eight
copies of one hardened slice partition (`rop_slice`, two blend lanes and four
128x64 SRAMs each) and a top level (`rop_top`) that holds the fragment input,
the distributor, the register ring and the write-out.

![rop_slice, routed](runs/rop_slice_route_1.png)

The picture is the routed slice (run rop_slice route 1): banks 0 and 2 on the
west edge, banks 1 and 3 on the east edge, the pin group at the east end of
the south edge.

## Status

`rop_slice` is **signed off**: `signoff run signoff/rop_slice.toml` ends in
SIGNOFF PASS on the routed slice after its ECO (27 checks passed, the rest
not applicable), and its figures stand in `runs/signoff.csv`. `rop_top` is
**not signed off**: it has its clock trees and routes globally with no
overflow, but its detailed routing did not converge (402 router violations after
pass 9, when it was stopped; run record rop_top route 2), so it has no GDS
and no whole sign-off run yet. The RTL is frozen (see below). Open items are
listed under "Open" and in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice, setup at SS, extracted, 5% OCV | 0.943 ns | WNS +8.3 ps after the ECO (sign-off passes) | rop_slice ECO 1 |
| Hold at FF, slice | 0 | +10.7 ps | sign-off of rop_slice ECO 1 |
| Core clock, top, after the tree at SS | 0.943 ns | WNS -9.0 ps, hold +9.2 ps (placement parasitics) | rop_top tree 4 |
| Sustained throughput | at least 12 samples a cycle | 14.78 | bench `workload`, sign-off bench check |
| Write-out of a 32-bit tile | at most 320 cycles | 303 | bench `workload` |
| Latency, acceptance to bank write | at most 12 cycles | 12 | bench `latency` |
| Slice cells | limit 52,000 at synthesis | 31,609 synthesized, 35,680 placed | sign-off size check |
| Slice outline | near 3:2 | 129.006 x 85.320 um, 1.512 | `make -f scripts/measure.mk slice-utilization` |
| Slice utilization | 54% at start | 54.0% at start, 57.9% routed | same |
| SLVT share of all cells | at most 32% | 13.5% (slice routed, top after the tree) | `make -f scripts/measure.mk slvt-share` |
| Static IR drop, slice | 1.0% | 0.70% | sign-off ir check |
| Channels | plain, at most 12 um | 11.790 to 11.880 um wide; 1,093 logic cells in them in placement 7, none in placement 8 (not routed) | `make -f scripts/measure.mk channels` on rop_top place 7 and place 8 |
| Idle power | under 15% of sustained | 4.12%, placed netlists without tree or parasitics (estimate) | `make -f scripts/sim.mk idle-power SIM_STAGE=placed` |
| Scan chains | every chain flushes | all 36 chains, placed netlists | `make -f scripts/sim.mk scan-flush SIM_STAGE=placed` |
| No control output unknown after reset | none | none in 4,860 checks | `make -f scripts/sim.mk reset-four-state` |
| Core skew across both levels | at most 100 ps | not measured (top not routed) | |
| Static IR drop, top | 2.0% | not measured | |
| Line and branch coverage | 90% | 100% at both levels | sign-off coverage check |
| Mutants caught | 85% of 30, 70% of 20 control | slice 28/30 and 20/20, top 28/30 and 17/20 | sign-off mutants check |

The slice figures come from the sign-off run on commit 3703356; the others
from the runs named in `runs/`, made on the commits that added their rows.
Figures on the SRAM rest on its typical-only view and are estimates.

## RTL freeze

The RTL is frozen as of commit 3703356. No RTL change was needed through
routing and sign-off of the slice, and the one top timing problem found so far
(the slice clock gates' enable, run record rop_top tree 2 to 4) was solved in
the clock structure. A later RTL change needs a reason from a report, a
review or a failing test.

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
top's synthesis; and `signoff run --early` on the placed slice and on the
synthesized top. A run from a clean checkout of commit 3703356 took 45
minutes on 4 cores (`NUM_CORES=4`) and ended with exit status 0; on commit
01a2cd8 it took about 37 minutes on 12 cores, also with exit status 0.

Other targets: `make bench` (the testbench on its own), `make model` (the
Murphi models), `make slice` and `make top` (the flows through placement),
`make slice-final` (the routed slice with its ECO, abstract and views),
`make top-final`, `make signoff` (both levels to GDS, the whole sign-off of
each and the project's own measurements) and `make handoff` (GDS, LEF,
Liberty, netlist, SPEF and SDC of the signed-off levels in `build/handoff`).
The own measurements are `make -f scripts/measure.mk measure` (flat timing
across both levels, core skew, SLVT share, outline and utilization,
channels, budgets) and `make -f scripts/sim.mk scan-flush reset-four-state
idle-power`; each has a `self-test` that sees every check fail on its case
in `tests/cases/`.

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

- `rop_top`: detailed routing, fill, GDS and the whole sign-off run. Global
  routing left 253 overflows at the mouth of channel 12, where the buses of
  four slices meet (run record rop_top route 1); with a tenth of the tracks
  in reserve instead of a quarter it routes globally with no overflow, but
  detailed routing did not converge: 12,745 violations after the first
  pass, 402 after pass 9, each late pass 8 to 12 minutes on what is in
  effect one thread (run record rop_top route 2). The guides of that global
  route fill three quarters of all tracks at the mouth of channel 12, where
  the two upper buses meet the pin groups of `u_slice1` and `u_slice2`; the
  next step is to take traffic off that mouth. The
  tree stage leaves -9.0 ps on the fragment and AXI inputs into their first
  clock gates; `make -f flow/rop_top.mk eco` is the scripted VT-swap ECO for
  the routed top, not yet run.
- Flat timing across both levels, core skew, the top's IR drop and the
  rebudget wait for the routed top; `doc/budgets.rst` holds the first budget
  and a development run on estimated parasitics only.
- In shift mode OpenSTA passes no clock through a clock gate whose test
  enable is held at 1, so flat timing in shift mode times only ungated
  registers (sign-off itself times them).
- Channels are plain only in placement 8 (variant `plain`,
  `CHANNEL_BLOCKAGES=1`: channel rows and taps removed after global
  placement), which reached global routing with no overflow, +0.6 ps setup
  and one hold endpoint at -11.9 ps after the tree, but left the mouth of
  channel 12 as crowded as before (run record rop_top place 8). The routed
  attempt, placement 7, has 1,093 logic cells in the channels.
- Both trees are deep: 296 ps inside the slice at SS and about 600 ps from
  the top's clock pin to the slices' registers. On the global-routed top,
  with estimated wires, the top's own registers spread over 88 ps (580 to
  668 ps at SS, `make -f flow/rop_top.mk arrivals`), the slices' over about
  65 ps each, so core skew across both levels will be near or over the
  100 ps target; only the flat run on extracted parasitics measures it.
- Idle power and the scan flush have run on placed netlists only.
- Seven mutants survive the bench; `doc/verification.rst` gives each reason.
