# Velar-ROP

Velar-ROP is the render output unit of a mobile GPU. It blends shaded quads
into a 32x32-pixel tile held on chip at 4x MSAA, resolves each finished tile
to one colour per pixel (RGBA8, RGB10A2 or RGB565) and writes it to memory
over a 128-bit AXI4 write master. Blend states and tile descriptors arrive on
a daisy-chained register ring. The unit is built in ASAP7 at 1.06 GHz as eight
copies of one hardened slice partition (`rop_slice`, two blend lanes and four
128x64 SRAMs each) and a top level (`rop_top`) that holds the fragment input,
the distributor, the register ring and the write-out.

![rop_slice after placement](runs/rop_slice_4.png)

The picture is the slice after detailed placement (run rop_slice place 4):
banks 0 and 2 on the west edge, banks 1 and 3 on the east edge, the pin group
at the east end of the south edge.

## Status

The design is **not signed off**. The RTL of both levels, the testbench and
reference model, the protocol models and the flows of both levels through
placement are in place. Clock trees, routing, GDS, the whole sign-off run of each level
and flat timing are not done yet. What is open is listed under "Open" below
and in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice, placed at SS with 5% OCV | 0.943 ns | WNS +25.0 ps, TNS 0 | rop_slice place 4 |
| Core clock, top, placed at SS on the slice views | 0.943 ns | WNS +29.6 ps, TNS 0 | rop_top place 4 |
| Sustained throughput | at least 12 samples a cycle | 14.78 | bench `workload`, sign-off bench check |
| Write-out of a 32-bit tile | at most 320 cycles | 303 | bench `workload` |
| Latency, acceptance to bank write | at most 12 cycles | 12 | bench `latency` |
| Slice cells at first synthesis | estimate 26,000, limit 52,000 | 32,195 | rop_slice synth 1 |
| Top cells at first synthesis | estimate 13,000, limit 26,000 | 20,261 (20,253 now) | rop_top synth 1 |
| Channels between slices | at most 12 um | 11.790 and 11.826 um, row gap 11.880 um | rop_top place 4 |
| Slice utilization at start | 54% | 54.0% (53.7% placed) | rop_slice place 4 |
| SLVT share, slice | at most 32% | 13.4% placed | rop_slice place 4 |
| Line and branch coverage | 90% | passes at both levels | sign-off coverage check |
| Mutants caught | 85% of 30, 70% of 20 control | passes at both levels | sign-off mutants check |
| Core skew across both levels | at most 100 ps | not measured (no clock tree) | |
| Static IR drop | 1.0% slice, 2.0% top | not measured | |
| Idle power | under 15% of sustained | not measured | |
| Hold at FF | 0 | not measured (no clock tree) | |

Figures come from the runs named in `runs/`, made on commit 2c6af1b and the
commits before it that added their rows. Figures on the SRAM rest on its typical-only view and are
estimates.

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
floorplan, constraint and supply checks; the top's synthesis; and
`signoff run --early` on the placed slice and on the synthesized top. A run
from a clean checkout on commit 2c6af1b took 32 minutes on 12 cores and
ended with exit status 0; the top's mutant check alone takes about 10 of
them. The aim is 20 minutes.

Other targets: `make bench` (the testbench on its own), `make model` (the
Murphi models), `make slice` and `make top` (the flows through placement).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `common/` wrappers, `slice/`, `top/` |
| `tb/`, `model/` | testbench, SRAM simulation model, reference model, Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | flow setup, floorplan, power grid and scan scripts per level |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, review, integration notes, protocol models |
| `runs/` | run records and layout pictures |
| `tests/` | unit benches of the blender, slice, top and ring |

## Open

- Clock trees, routing, fill and GDS of both levels; whole sign-off runs.
- Flat timing across both levels, the rebudget and the budget record.
- Core skew, IR drop, idle power and scan flush scripts.
- Mutant survivors (4 in the slice, 7 at the top) pass the bars but have no
  better test yet.
- The slice has no typical-corner view; its slow view stands in at the top.
- Reserved input bits and constant AXI outputs need their `[[allow]]` entries
  before the structure check runs.
