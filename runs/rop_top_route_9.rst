rop_top route 9: the release chain from a clean checkout, signed off
====================================================================

Route 9 (variant ``base``) is the top as ``make signoff`` builds it from a
clean checkout, on rop_slice route 3: ``make -f flow/rop_top.mk final
NUM_CORES=14`` from synthesis, on the flow of commit 50e39e6, whose tree
carries the three changes taken from route 8's flat run (run record
rop_top route 8, Diagnosis):

- ``CLOCK_SLICE_OFFSET`` -6 ps, the top's mean register arrival 18 ps
  earlier than route 8's target;
- input buffers of scan inputs whose nets span over 100 um made BUFx6f;
- 10 ps more hold kept by the repairs at the clock tree and global route
  on every path from a slice output into a top register
  (``CLOCK_SLICE_HOLD_MARGIN``, a minimum delay that only the flow reads).

The ECO stage that runs after its detailed route is that of commit
f0c93c6 (slews at FF, added cells and lost wires routed on a scratch
copy), which the clone took in before the stage began.

Placement and clock tree
------------------------

Setup after placement +27.3 ps (estimated, ideal clocks). The tree::

    [INFO FLW-9603] Slice pins within 14.2 ps after 26 pad cells
    [INFO FLW-9622] Registers of the 479 groups clocked from 512.8 to 533.0 ps
    [INFO FLW-9604] Top registers' mean at 522.8 ps, slice registers' at 602.3 ps
    [INFO FLW-9604] Top registers' mean at 598.6 ps, slice registers' at 597.7 ps
    [INFO FLW-9613] Slice outputs 568, top register data pins 16395: hold margin 10 ps
    [INFO RSZ-0032] Inserted 322 hold buffers.

The scan-input rule changed nothing: in this placement the repair after
placement had already split the scan inputs' nets, and each port drives a
BUFx6f (``wire10035`` to ``wire10039`` on ``scan_in[25]`` to ``[27]``),
where route 8's ``scan_in[25]`` drove a BUFx2. After the tree's repair,
setup +11.5 ps and hold +0.7 ps on estimates; 322 hold buffers against
route 8's 235, the difference being the margin on the slice outputs.

Global route
------------

0 overflow on every layer (M2 22.7%, M3 14.3%, M4 24.5% of the tracks);
the repair found 247 slew faults and inserted 781 buffers in 660 nets and
234 hold buffers; one net split after it. Setup -3.4 ps and hold +9.6 ps
on the global route's parasitics (route 8: +9.8 and +7.5 ps); 604,086 um.

Detailed route
--------------

14 threads, beside the slice's ECO tries and sign-off. Violations by
pass: 11,235, 2,343, 2,026, 338, 247, 174, 103, 94, 38, 31, 30, 27, 27,
0: none left after the fourteenth pass, in 4 hours 49 minutes (route 8:
11,338, 2,379, 1,814, 267, 138, 110, 40, 36, 36, 0 in 1 hour 58 minutes
on 11 threads). The first two passes took about an hour each, with up to
20 threads on the machine's 15 cores while the slice's ECO ran beside it;
from the ninth on the router's passes were of its guide-tiles kind
(``Start 8th guides tiles iteration``), the ninth taking about 50 minutes
with the machine's load near 4 of its 15 cores.

The flow's final report before the ECO (fill, ``6_finish.rpt``)::

    worst slack max 11.65
    tns max 0.00

ECO
---

The ECO stage began on the routed database at 17:50 by the machine's
clock, 45 minutes before the session that ran it ended, and died with
that session. The build folder survived on the same machine, so the ECO
was run again on the same routed database (``make -f flow/rop_top.mk eco
NUM_CORES=14``), and its first two tries failed:

1. Variant ``base``, ECO of commit f0c93c6: the swaps and the one split
   buffer went in, but the incremental global route stripped the wires of
   242 untouched nets around the new buffer, and the scratch router could
   not route them all again::

       [INFO FLW-9841] ECO: 1 loads of r_data[383] over their slew limit behind eco_split_0 at (247.8 36.9)
       [INFO FLW-9862] ECO wires: 242 nets rerouted in a window of 144.9 x 147.8 um at (168.4 -1.4)
       [ERROR FLW-9856] ECO wires: 55 routing violations on the rerouted nets

   Fix (commit 3ac39c1): an untouched net whose wire the incremental
   global route took gets back the wire that the detailed router left
   (``FLW-9843``); only nets that had no wire go to the scratch router.

2. Variant ``base`` again, on commit 3ac39c1: 240 nets took back their
   wires, two nets were rerouted, and the stage ended with no marker
   counted on them. Its whole sign-off failed one item::

       FAIL  routing      5 of 6 items passed, 1172 s
               fail rules/Metal_Spacing/M4: 1 in build/signoff/rop_top/routing/violations.txt: inst:u_slice1 and r_data[383] at 269.878 38.868 um

   The scratch router had reported that marker, but the count of markers
   on the rerouted nets compared ``r_data\[383\]`` as the database names
   it with ``r_data[383]`` as read from the report, and took it for held
   wiring. Fix (commits c90b1dc and 49ba2b0): the count compares names
   without their escapes (it finds the marker in that report, where the
   old count gave 0), and the top's scratch router runs six passes in
   place of two.

3. Variant ``r9e``, a copy of the same routed database before the ECO, on
   commit c90b1dc with six passes::

       [INFO FLW-9810] ECO before: setup at SS 11.6 ps (0 endpoints below 0), hold at FF -1.7 ps (4 endpoints below 0), 1 pins over the slew limit at SS, 1 at FF, 0 clock pins over 60 ps at TT
       [INFO FLW-9641] Clock trim: 16 flavour swaps on the slice lines
       [INFO FLW-9807] ECO: 473 cells swapped to slower flavours for hold in 4 passes
       [INFO FLW-9843] ECO: 240 untouched nets that the incremental global route stripped take back their routed wires
       [INFO FLW-9869] ECO wires: 2 nets rerouted and 0 moved with no routing violation, no other wire changed
       [INFO FLW-9810] ECO after routing: setup at SS 11.7 ps (0 endpoints below 0), hold at FF 5.6 ps (0 endpoints below 0), 0 pins over the slew limit at SS, 0 at FF, 0 clock pins over 60 ps at TT
       [INFO FLW-9881] Reroute: the router left no marker, wires unchanged

A fourth try (variant ``r9f``) held every slice input to 120 ps of slew
at SS by upsizing its top driver, to mend the flat setup miss below. It
found 645 slice input pins over 120 ps and could mend only 156 of 640
drivers; the scan inputs of ``u_slice7`` stayed at 304 to 315 ps with
the strongest size, since the wire up the channel sets their slew. It was
stopped before routing, and the rule was not kept.

A fifth try (variant ``r9g``, from the same routed database, after the
sign-off of ``r9e``) took the drivers of the slices' scan inputs over
120 ps at SS each to the first size that meets the limit or else to the
size with the least slew (``eco_repair_block_input_slew``)::

    [INFO FLW-9845] ECO: input334 from BUFx2_ASAP7_75t_L to BUFx24_ASAP7_75t_L, u_slice7/scan_in[3] from 315.1 to 217.4 ps at SS
    [INFO FLW-9845] ECO: input324 from BUFx2_ASAP7_75t_L to BUFx24_ASAP7_75t_L, u_slice5/scan_in[2] from 288.9 to 188.2 ps at SS
    [INFO FLW-9849] ECO: 32 block input pins matched, 16 drivers over 120 ps at SS, 16 upsized
    [INFO FLW-9830] ECO: 1 cells added and 16 resized, wires of 33 of their 34 nets destroyed
    [INFO FLW-9862] ECO wires: 34 nets rerouted in a window of 356.5 x 133.5 um at (98.3 12.8)

The 16 pins went from 164-315 ps to 115-217 ps, with the top's own
figures unchanged on estimates (setup +11.7 ps, hold +5.6 ps). The
scratch copy of that window, most of the strip, held 7,277 router
markers after the first pass and 5,961 after the fourth, some 15 minutes
a pass, most of them where the crop cut held wiring; the run was stopped
there for the session's time, before its count of markers on the
rerouted nets, and has no sign-off. The procedure stays in the ECO
script, not set for the top: the sizes belong before detailed routing,
where the router routes those nets with the rest.

Sign-off
--------

``signoff run signoff/rop_top.toml -D variant=r9e -j 10 --out
build/signoff_r9e --record`` on ``r9e``::

    SIGNOFF PASS rop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 9 (``r9e``)
     - Route 8 (``r8``)
   * - Setup at SS / hold at FF
     - +3.9 ps (``axi_wready`` to the AXI master's output gate) / +5.6 ps
       (a scan hop in the register ring)
     - +11.1 ps / +2.8 ps
   * - Static IR drop, VDD / VSS
     - 1.37% / 1.46%
     - 1.25% / 1.38%
   * - Worst clock slew at TT (limit 60 ps)
     - 56.4 ps (``u_receive2/read_pointer``)
     - 45.96 ps
   * - Port skew at SS (limit 47.15 ps)
     - 24.7 ps, mean arrival at the port registers 555.1 ps
     - 27.9 ps, 580.4 ps
   * - Worst slew, SS
     - 273.9 ps (limit 320)
     - none over
   * - Routing, DRC, LVS
     - 0 violations, DRC clean (3,166 s beside other runs), LVS clean
     - same
   * - Cell area / wire / power
     - 4,545.61 um2 / 553,867 um / 199.58 mW
     - 4,532.83 um2 / 553,775 um / 199.495 mW

Project's own measurements
--------------------------

On ``r9e``'s sign-off netlist and parasitics with the slice's of rop_slice
route 3 (``make -f scripts/measure.mk flat-timing core-skew budgets
slvt-share channels`` and ``make -f scripts/sim.mk scan-flush
reset-four-state idle-power``, with ``TOP_NETLIST``, ``TOP_SPEF``,
``SIM_TOP_NETLIST`` and ``SIM_TOP_SPEF`` naming the files in
``build/signoff_r9e``):

.. list-table::
   :header-rows: 1

   * - Measurement
     - Route 9
     - Route 8
   * - Core skew at SS (limit 100 ps)
     - **91.2 ps**: the top's registers 496.1 to 615.9 ps, the slices'
       484.0 to 650.2 ps
     - 101.2 ps
   * - Core skew at FF
     - 80.0 ps
     - 82.3 ps
   * - Flat timing, func SS setup
     - **-26.2 ps at 7 endpoints**, six the first scan register behind a
       scan input of an upper slice: ``scan_in[22]`` into ``u_slice5``
       -26.2 ps, ``[26]`` into ``u_slice6`` -24.9 ps, ``[31]`` into
       ``u_slice7`` -18.0 ps, ``[19]`` into ``u_slice4`` -3.1 ps,
       ``[27]`` -2.6 ps, ``[28]`` -1.6 ps; the seventh ``axi_wready``
       into the AXI master's output gate, -8.0 ps (listed in run record
       rop_top route 9, second ECO, which closes all seven)
     - -23.9 ps at 4 endpoints
   * - Flat timing, func FF hold
     - +5.6 ps
     - -12.6 ps at 146 endpoints
   * - Flat timing across the boundary
     - setup into the slices +24.5 ps, out of them +171.1 ps; hold into
       them +26.8 ps, out of them +8.5 ps at FF
     - setup +22.1 ps and +209.6 ps, hold +48.3 ps into them
   * - Flat timing, shift mode
     - passes (setup +7,089 ps, hold +12.0 ps)
     - passes
   * - SLVT share
     - 13.17% of the unit's logic cells
     - not measured (route 7: 13.19%)
   * - Channels
     - 11.790 to 11.826 um wide, row gap 11.880 um, no cell in them
     - same floorplan
   * - Scan flush
     - SCAN PASS, 36 chains, 8,192 shift cycles
     - same
   * - Four-state reset, on the RTL
     - RESET PASS, 4,860 checks over 400 cycles
     - not run on route 8
   * - Idle power, standard cells
     - 5.45% of sustained (3.62 of 66.49 mW), POWER PASS
     - not measured (route 7: 5.42%)

The idle-power session first read the slice's parasitics under the eight
slice clock gates as well (``get_cells u_slice*`` also names
``u_slice_gate*``), which gave 9.2 million warnings of pins not found and
no other change; the script now takes the slices by their cell and
stops unless it finds eight, and the run again gave 5.45%. Its parasitic
annotation leaves 3,278 drivers without parasitics, which were not
examined.

Diagnosis
---------

- Core skew: the tree's target 18 ps earlier than route 8's
  (``CLOCK_SLICE_OFFSET`` -6 ps) brought the top's registers into the
  slices' span at both corners.
- Flat hold: the 10 ps that the flow's repairs keep on paths from slice
  outputs into top registers (``CLOCK_SLICE_HOLD_MARGIN``) covered the
  optimism of the slice's fast view; the worst hold across the boundary
  is +8.5 ps at FF.
- Flat setup: the slice's timing views give each input a scalar setup
  and hold figure, taken with the constraint set's BUFx2 at the pin, so
  the top's timing does not see the input slew. The scan inputs of the
  upper slices reach the pin at 215 to 315 ps of slew after the wire up
  the channel, where the lower slices' see 30 to 80 ps, and the slice's
  four hold buffers behind each scan input slow down by some 120 ps. Read
  from the routed database, the last driver of each of these nets is a
  BUFx2 in the strip at the channel's foot (``input334`` of
  ``u_slice7/scan_in[3]`` at (437.2, 36.7) um, its pin at (443.9, 136.2)
  um), so some 100 um of wire up the channel and across the row gap,
  routed there on M2 to M5, sets the slew. ``flow/rop_top/input_slew_probe.tcl``
  on ``r9e`` with its sign-off parasitics at SS gives the slew at the pin
  with each size of that driver::

      PROBE u_slice7/scan_in[3] behind input334 (BUFx2_ASAP7_75t_L): 315.1 ps, BUFx4_ASAP7_75t_L 258.3, BUFx6f_ASAP7_75t_L 240.3, BUFx12_ASAP7_75t_L 224.4, BUFx16f_ASAP7_75t_L 220.1, BUFx24_ASAP7_75t_L 217.4
      PROBE u_slice6/scan_in[2] behind input328 (BUFx2_ASAP7_75t_L): 285.2 ps, BUFx4_ASAP7_75t_L 213.0, BUFx6f_ASAP7_75t_L 191.5, BUFx12_ASAP7_75t_L 173.4, BUFx16f_ASAP7_75t_L 168.6, BUFx24_ASAP7_75t_L 165.5
      PROBE u_slice1/scan_in[2] behind input338 (BUFx2_ASAP7_75t_L): 75.4 ps, BUFx4_ASAP7_75t_L 48.2, BUFx6f_ASAP7_75t_L 35.1, BUFx12_ASAP7_75t_L 30.0, BUFx16f_ASAP7_75t_L 25.9, BUFx24_ASAP7_75t_L 26.1

  A stronger driver takes 60 to 100 ps off the upper slices' pins, but
  leaves 165 to 217 ps, which the wire sets; on the lower slice the pin
  follows the driver. The miss lies
  on the scan data inputs in the functional mode, where ``scan_en`` is 0.
  Next, to be judged at global route: give these 16 nets the upper
  vertical layers (M5, M7) or double width in the channels, within what
  the channels' buses leave free there, and hold the slice's input pins
  to a slew limit in the top's own constraints so that the repairs see
  these nets.
- The rebudget from this flat run (Velar-ROP slice port budgets, Record)
  leaves the slice negative slack in all seven of its groups with the
  30 ps margin for the top, so it is not adopted: that needs a new slice
  layout under it and another top route.

.. image:: rop_top_route_9.png
   :width: 100%
