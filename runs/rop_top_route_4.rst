rop_top route 4: denser top mesh, bump pads, repair after global routing
========================================================================

Route 4 (variant ``r5``) takes route 3's floorplan and synthesis and changes
what route 3's sign-off run found, all in one run:

- IR drop. M8 and M9 carry no signal, and at the sign-off's 0.4 ohm a
  square a 1.6 um strap every 21.6 um for each rail fed the slices' supply
  points through tens of ohms: the slice's current leaves its M6 pin at the
  slice's centre, climbs at the nearest M7 straps and runs some 20 um along
  M8 to the next M9 strap (``ir/VDD.current.csv`` of route 3: 2 to 3 mA in
  those segments). Each rail now has a strap every 5.4 um on M8 and M9
  (1.6 um wide, 1.1 um apart, 59% of each layer; ``pdn.tcl``).
- The strip's top VSS rail. The core grid's M5 straps ended at the strip's
  last VDD rail (y 37.553 um), since the supply grid's halo round each slice
  was the rows' 1.08 um, and the VSS rail at y 37.8 um got no via: the
  strip's top row drew its ground along that rail from the channels (two
  via stacks between x 120 and 400 um), 32 mV away. The halo below the
  slices is now half (0.54 um), and the VSS straps reach y 37.823 um.
- Bumps. Each bump is given as the points where its 16 um pad meets the M9
  straps of its rail, not one point (``bumps.tcl``). On route 3's layout as
  it stood, that alone moved the ir check from 5.94% and 6.04% to 4.61% and
  4.62% (``signoff run --only ir``).
- Slews and timing. Repair after global routing is on
  (``SKIP_INCREMENTAL_REPAIR=0``), and every repair of slews and loads keeps
  40% and 20% in hand (``SLEW_MARGIN``, ``CAP_MARGIN``).
- Clock lines. The four nets from the mouth buffers up the channels to the
  upper row's slice pins are routed at twice the width and spacing from M3
  up (``clock_root.tcl``), since their slews of 135 to 207 ps made those
  slices' trees run late (run record rop_top route 3, "Clock trim on a
  copy"); the ECO trims the lines after routing (``clock_trim.tcl``) and
  swaps flavours on hold paths.

Placement and tree
------------------

The tree step's padding and balance::

    [INFO FLW-9603] Slice pins within 10.3 ps after 26 pad cells
    [INFO FLW-9604] Top registers at 601.7 ps, slice registers at 605.9 ps

After the tree and its repair: setup +11.1 ps, hold -24.9 ps (route 3:
+0.6 and -11.9 ps).

Global routing with repair
--------------------------

::

    [INFO RSZ-0034] Found 392 slew violations.
    [INFO RSZ-0038] Inserted 605 buffers in 384 nets.
    [INFO RSZ-0046] Found 359 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 271 hold buffers.

No overflow; worst setup slack +7.0 ps, worst hold +9.9 ps, slew slack
+19.5 ps against 320 ps, 76% utilization, 17 min 50 s. But the buffers went
where the nets are, and the mouth of channel 12 grew more crowded: global
cells under it (x 262 to 302 um, y 26 to 39 um) with guides on more than
90% of their raw tracks numbered 2,594, against 1,568 for route 3 and 1,742
for the same repair without margins; the densest 5.7 um tile rose from 0.69
to 0.89, and the strip's cell density under the mouth from 78% and 73% to
81% and 75% (20 x 10 um bins).

A variant with a 20% slew margin at global routing only (``r6``, from
route 4's tree) found 33 slew violations and inserted 45 buffers, and 325
hold buffers, but its last incremental global route overflowed and the
stage stopped::

    [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 2%
    [ERROR GRT-0116] Global routing finished with congestion.

The repair of route 3's placement without margins (variant ``repair``: 51
buffers in 37 nets, 309 hold buffers) was detail-routed to pass 0 (15,567
violations, against 14,918 for route 3) and then stopped for route 4.

Detailed routing
----------------

Seven threads, beside another detailed route of seven. The router's count
after each pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Elapsed
   * - 0
     - 19,883
     - 58 min
   * - 1
     - 7,704
     - 87 min
   * - 2
     - 6,952
     - 50 min
   * - 3
     - 4,184
     - 50 min
   * - 4
     - 3,576
     - 28 min
   * - 5
     - 3,285
     - 29 min

In all 5 h 2 min, against 2 h 47 min and 502 violations for route 3 (10
threads). The router followed the global route's crowding: six and a half
times route 3's violations after pass 5.

By place (``5_route_drc.rpt``): 2,856 of the 3,285 lie in x 260 to 300 um
(the mouth of channel 12), 2,521 of them at y 30 to 35 um, among the link
stages' cells; 233 at the mouth of channel 23 and 73 at that of channel 01.
By layer: M4 972, M3 802, M2 754, M5 256, M6 177, cuts 314.

ECO and final report
--------------------

Fill, the final report and the merged GDS followed (variant ``r5``, then
renamed ``base``), and the top's ECO (``make -f flow/rop_top.mk eco``
steps: ``eco.tcl`` with the trim, ``eco_apply.tcl``, final report and GDS
again)::

    worst slack max -37.72
    worst slack min -2.70
    [INFO FLW-9640] Clock trim: u_slice3/clk from 294.5 to 320.6 ps (latest line 322.1 ps)
    [INFO FLW-9641] Clock trim: 12 flavour swaps on the slice lines
    [INFO FLW-9804] ECO: 1 cells swapped to SLVT in 1 rounds
    [INFO FLW-9807] ECO: 11 cells swapped to slower flavours for hold in 2 passes
    worst slack max -29.17
    worst slack min 1.66
    [INFO FLW-9806] ECO: 24 cells swapped

Setup had lost 45 ps from global route (+7.0 ps) to the routed wires; the
worst path, ``u_slice4/busy`` to the enable of ``u_slice_gate4/u_icg``, runs
from the slice's pin at the top of channel 01 down the channel, where no
buffer may stand, and its cells were already the fastest flavour. The final
report: ``wns max -29.17``, ``tns max -43.69``.

Sign-off checks on route 4
--------------------------

No whole run was made, since detailed routing took 5 h 2 min; the checks
that route 3's run left open and that route 4 set out to change were run
alone (``signoff run --only``, each into its own folder), drc and lvs not::

    fail slew/func/SS: 38 pins over; worst u_slice_gate3/u_icg/SE 0.4297 ns (at most 0.32), u_slice_gate7/u_icg/SE 0.4271 ns (at most 0.32)
    fail slew/func/TT: 4 pins over; worst u_slice_gate3/u_icg/SE 0.4117 ns (at most 0.32)
    fail setup/func/SS: -0.029168 ns (at least 0), u_slice4/busy to u_slice_gate4/u_icg/ENA; 2 of 12326 endpoints miss, by 0.04369 ns in all
    fail hold/func/FF: -0.005936 ns (at least 0), scan_in[32] to u_fragment_input/skid_payload[110]$_DFF_P_/SI; 27 of 12322 endpoints miss, by 0.04728 ns in all
    fail port_skew/func/SS/clk: 0.048101 ns (at most 0.04715), u_axi_master/axi_bready$_DFF_P_/CLK at 0.5982, mean 0.5501; 2 of 492 port registers over
    fail drop/VDD: 2.555 % (at most 2), 17.9 mV at u_slice4 (65.655, 180.744)
    fail drop/VSS: 2.5137 % (at most 2), 17.6 mV at u_slice4 (65.655, 180.36)

Against route 3: setup -53.0 to -29.2 ps (27 endpoints to 2), hold at FF
-11.3 to -5.9 ps (now input ports and scan hops), pins over the slew limit
at SS 661 to 38 (the worst are the slice gates' test enables, one net to
all eight), no clock pin over its slew limit (route 3: one at 96 ps), but
two AXI port registers 0.95 ps over the port-skew limit; IR drop 5.94% and
6.04% to 2.56% and 2.51%. The strip's own cells now drop at most 8.5 mV on
VDD and 10.0 mV on VSS (1.2% and 1.4%); the misses are the slices' supply
points, where sign-off feeds each slice's whole current (14 to 18 mV).

Picture of the routed top: ``rop_top_route_4.png``.

The routing check, run alone the same way, counts 3,075 router violations
on the routed, filled database after the ECO (the router's own checker
afresh; most are end-of-line keep-outs, 531 on M4, 294 on M2 and 284 on M3,
and shorts, 266 on M4, 247 on M2 and 220 on M3) and, in its trace of the
wires, 787 shorts::

    shorts 787 shorts: net6668 to q_data[5] on M2 at 128.745 38.799 um, ...

Whole sign-off run and flat measurements
----------------------------------------

The whole run followed in the next session, on the same database
(``signoff run signoff/rop_top.toml -j 6 --record``, beside the flow's
other runs)::

    SIGNOFF FAIL rop_top (not signed off): 22 passed; failed: record; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
    fail record: pending/*: nothing fails under the pending row rop_top:record: remove the row

The checks run alone before gave the same figures. ``record`` failed only
because the run itself wrote the ``rop_top`` rows of ``runs/signoff.csv``
that the pending row said were missing; the row is gone. drc and lvs, new
on route 4, follow the router::

    drc: 404 markers of 11 rules (M4.S.2 172, V4.S.1-2-3 59, M5.S.2 54, M6.S.2 32, M4.AUX.3 30, M4.S.1 24, V5.S.1-2-3 19, V6.S.1-2-3 8, M5.AUX.3, M7.S.2 and V3.S.2 2 each)
    lvs: fail shorts: 132 shorts: VDD to VSS to _03_ to busy[5], axi_awaddr[28] to u_link7/_105_, ...

(route 3: 40 markers of 4 rules and 49 shorts). The clock-pin slew at TT
passes by 0.2 ps (59.767 ps at ``u_link5/slice_rst_n``, limit 60).

Flat timing and core skew on this run's netlists and parasitics
(``make -f scripts/measure.mk flat-timing core-skew``)::

    session       setup WNS    setup TNS  count   hold WNS     hold TNS  count
    func_SS           -58.5       -257.4      8       12.2          0.0      0
    func_FF           179.1          0.0      0       -1.6         -1.8      4
    shift_SS         7094.4          0.0      0       31.1          0.0      0
    shift_FF         7488.2          0.0      0        9.7          0.0      0

    corner clock    kind     scope         count early min early max  late min  late max    skew
    FF     clk      register both_levels   34314     266.8     332.0     306.1     378.2    72.1
    SS     clk      register top            4298     484.4     561.5     555.6     634.9    79.3
    SS     clk      register all_slices    30016     476.9     546.5     551.7     629.4    77.7
    SS     clk      register both_levels   34314     476.9     561.5     551.7     634.9    84.6

Core skew across both levels is 84.6 ps at SS and 72.1 ps at FF, within
100 ps (route 3: 108.6 and 84.8 ps): the trim brought the slices within
8.8 ps of each other at SS (late maxima 620.6 to 629.4 ps). Flat setup
misses by 58.5 ps at 8 endpoints, all through ``u_slice4``'s busy output
to the enable of its gate (the top's own run reads -29.2 ps there from the
slice's view); flat hold misses by 1.6 ps at 4 endpoints from
``u_slice0``'s output FIFO into ``u_receive0``.

The project's other measurements on the same netlists and database, the
four-state reset on the RTL (``make -f scripts/measure.mk slvt-share
slice-utilization channels`` and
``make -f scripts/sim.mk scan-flush reset-four-state idle-power``)::

    unit            1    315072     42593  13.52%      719128     91271  12.69%
    rop_top           553.968 x 222.480    2.490  551.772 x 220.320    121566.4    4337.0   88054.3   12.9%   76.0%
    channel 12      11.790     0.000       0         0
    SCAN PASS 36 chains, 8192 shift cycles
    RESET PASS 4860 checks of the control outputs over 400 cycles
    POWER PASS idle 5.08% of sustained, under 15%

SLVT 13.5% of all cells; channels 11.790 to 11.826 um wide with no cell in
them; every chain flushes; idle power 3.34 of 65.73 mW of standard-cell
power.
