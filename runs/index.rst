Velar-ROP runs
==============

One row for each run that decided something, failed ones too. Timing is at
SS (0.63 V, 100 C) with 5% OCV, 10% on the typical-only SRAM view, the
uncertainty, scan flops and clock gates. Up to placement it rests on
placement parasitics and ideal clocks, after the tree on propagated clocks,
and for routed runs on extracted parasitics as sign-off reads them. Hold is
at FF. The
SRAM rests on its typical-only view, so every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - rop_slice synth 1
     - synthesis
     -
     -
     -
     -
     -
     - 5,442 um2, 32,195 cells
   * - rop_slice place 1
     - failed in detailed placement (DPL-0033)
     - -13.8 ps, not legal
     - -60 ps
     -
     - 0.10
     -
     - 55%
   * - rop_slice place 2
     - detailed placement and repair
     - +3.5 ps
     - 0
     - not measured
     - 0.10
     - not routed
     - 54.6%
   * - rop_slice place 3
     - detailed placement and repair
     - +25.4 ps
     - 0
     - +3.9 ps
     - 0.10
     - not routed
     - 5,665 um2, 53.7%
   * - rop_slice place 4 (M5 tracks at 0.021 um)
     - detailed placement and repair
     - +25.0 ps
     - 0
     - +2.0 ps
     -
     - not routed
     - 53.7%
   * - rop_top synth 1
     - synthesis
     -
     -
     -
     -
     -
     - 20,261 cells
   * - rop_top floorplan 1
     - failed at macro placement (MPL-0005)
     -
     -
     -
     -
     -
     -
   * - rop_top place 1
     - failed in global placement
     -
     -
     -
     -
     -
     -
   * - rop_top place 2
     - failed in detailed placement
     -
     -
     -
     -
     -
     -
   * - rop_top place 3 (stand-in slice view)
     - detailed placement
     - +5.4 ps
     - 0
     - +13.5 ps
     -
     - not routed
     -
   * - rop_top place 4 (slice views of place 4)
     - detailed placement
     - +29.6 ps
     - 0
     - +14.0 ps
     -
     - not routed
     - die 553.968 x 222.480 um, 20,253 top cells
   * - rop_slice route 1 (tree, route, GDS)
     - GDS, whole sign-off: slack failed by 2.6 ps
     - -2.6 ps (sign-off, func SS)
     - -2.6 ps
     - +10.7 ps (sign-off, FF)
     - 0
     - 0 router markers
     - 57.9%
   * - rop_slice ECO 1 (21 VT swaps)
     - GDS, whole sign-off: SIGNOFF PASS
     - +8.3 ps (ECO timer, func SS)
     - 0
     - +10.7 ps
     - 0
     - 0
     - 57.9%
   * - rop_slice route 2 (20 fF outputs, BUFx4f output drivers, repair margins; ECO of 25 VT swaps)
     - GDS, whole sign-off with ``--record``: SIGNOFF PASS (a first rebuild with 20 fF and no driver change failed electrical)
     - +12.7 ps (sign-off, func SS)
     - 0
     - +9.0 ps
     - 0
     - 0
     - 58.2%
   * - rop_top place 5 (slice views of route 1)
     - detailed placement
     - +27.4 ps
     - 0
     - +14.0 ps
     -
     - not routed
     -
   * - rop_top tree 1 (stock tree)
     - clock tree, stopped
     - -842.9 ps
     -
     - -123.3 ps
     -
     -
     -
   * - rop_top place 6 (plain channels)
     - failed: global placement diverged, then -987 ps
     - -986.8 ps
     -
     - +9.9 ps
     -
     -
     -
   * - rop_top place 7 (test controls false in the flow)
     - detailed placement
     - +32.9 ps
     - 0
     - +14.1 ps
     -
     - not routed
     -
   * - rop_top tree 2, 3 (gates at the root)
     - clock tree and repair, stopped
     - -99.8 ps, -146.6 ps
     -
     - +10.0 ps
     -
     -
     -
   * - rop_top tree 4 (gates at the line ends)
     - clock tree and repair
     - -9.0 ps
     -
     - +9.2 ps
     -
     -
     -
   * - rop_top route 1 (tree 4)
     - failed in global routing (GRT-0116)
     -
     -
     -
     - 253 at the mouth of channel 12
     -
     -
   * - rop_top place 8 (plain channels after global placement)
     - global routing (variant plain), not detail-routed
     - +0.6 ps after the tree
     -
     - -11.9 ps after the tree (one endpoint)
     - 0
     -
     -
   * - rop_top route 2 (tree 4, a tenth of the tracks in reserve)
     - global routing passed; detailed routing stopped, not converging
     -
     -
     -
     - 0
     - 402 router violations after pass 9
     -
   * - rop_top place 9 (cell keep-out under the mouth of channel 12)
     - global routing (variant mouth), not detail-routed
     - -3.8 ps after the tree
     -
     - -18.7 ps after the tree
     - 0; densest tile at the mouth 0.80
     -
     -
   * - rop_top place 10 (strip 48.6 um tall)
     - global routing (variant tall); detailed routing stopped in pass 1, and again in pass 2
     - +10.9 ps after the tree
     -
     - +8.8 ps after the tree
     - 0; densest tile 0.65
     - 14,833 router violations after pass 0, 3,711 after pass 1
     -
   * - rop_top place 11 (mouth region of channel 12 twice as wide)
     - global routing (variant wide), not detail-routed
     - +8.6 ps after the tree
     -
     - +7.6 ps after the tree
     - 0; densest tile 0.79
     -
     -
   * - rop_top route 3 (placement 8, six router passes)
     - routed, filled, GDS; whole sign-off run (SIGNOFF FAIL, 12 checks passed)
     - -53.0 ps (+8.9 ps after the VT-swap ECO on a copy)
     - -476 ps
     - -11.3 ps
     - 0
     - 502 router violations; 40 DRC markers in 258 windows; 49 shorts
     - 76% of the core with the slices, 4,007 um2 of top cells
   * - rop_top place 12 (padding round the mouth's link stages; M2 and M3 reserves)
     - global routing; padding stopped on the placement check (DPL-0033), the box reserve overflowed
     -
     -
     -
     - 0 with layer reserves, 3 with the box reserve
     -
     -
   * - rop_top place 13 (slices 5 and 6 served at the outer mouths)
     - global routing (variant split), not detail-routed
     - -105.8 ps after the tree; -143.0 ps at global route (clock gate of u_slice6 left at channel 12)
     -
     - +9.3 ps after the tree
     - 0; 554 crowded global cells at the mouth of channel 12 (1,568 for route 3)
     -
     - 76%
   * - rop_top route 4 (denser M8 and M9, bump pads, repair after global routing with margins)
     - routed (six passes), filled, ECO, GDS; whole sign-off run with ``--record`` (SIGNOFF FAIL, 7 checks open); flat timing and core skew (84.6 ps SS, 72.1 ps FF)
     - -29.2 ps after the ECO (+7.0 ps at global route)
     - -43.7 ps
     - -5.9 ps
     - 0; 2,594 crowded global cells at the mouth of channel 12
     - 3,285 router violations after pass 5, 3,075 in sign-off's routing check; 404 DRC markers; 132 shorts
     - 76%
   * - rop_top route 5 (slices 5 and 6 served at the outer mouths, enable logic beside each gate)
     - detailed routing to pass 7; stopped in pass 8 when its machine shut down, with nothing after it run
     - +11.8 ps at global route
     -
     - +10.0 ps at global route
     - 0; 1,218 crowded global cells at the mouth of channel 12
     - 1,487 router violations after pass 7 (route 4: 3,285 after pass 5)
     - 76%
   * - rop_top place 14 (RTL with the late busy, flow of route 5)
     - global routing (variant next), not detail-routed
     - -6.6 ps at global route (an AXI input into the output gate); no slice gate among the worst paths
     -
     - +10.0 ps at global route, 405 hold buffers
     - 0; 1,225 crowded global cells at the mouth of channel 12
     -
     - 76%
   * - rop_top route 6 (late busy, slice outputs for the channels, deeper track reserve, router to 64 passes)
     - routed with 0 violations (9 passes), ECO, GDS; whole sign-off with ``--record``: SIGNOFF FAIL, routing, drc and lvs failing only on route 4's stale pending rows, 4 checks open
     - +13.1 ps after the ECO (0.0 ps at global route)
     - 0
     - -0.8 ps at 1 endpoint
     - 0; 595 crowded global cells at the mouth of channel 12
     - 0 router violations, 0 DRC markers, 0 shorts
     - 76%
   * - rop_top route 7 ``r7b`` (slices 1, 2, 5 and 6 served at the mouth of channel 12)
     - global routing, not detail-routed: 1,697 crowded global cells at the mouth of channel 12 against 711 for ``r7a``
     - +13.3 ps at global route
     - 0
     -
     - 0
     -
     - 76%
   * - rop_top route 7 (level clock groups, long nets split, M7 over the slices)
     - routed (64 passes, 1 violation left), ECO (swaps only), GDS; whole sign-off with ``--record``: SIGNOFF OPEN, 28 passed, routing open
     - +16.0 ps after the ECO (+10.0 ps at global route)
     - 0
     - +7.3 ps
     - 0; 807 crowded global cells at the mouth of channel 12
     - 1 router violation (M2 spacing at ``u_slice3``'s edge), 0 DRC markers, 0 shorts
     - 76%
   * - rop_top route 7 reroute (the marked net rerouted alone on a cropped scratch copy)
     - route 7's ECO database with ``net7688`` rerouted, GDS; whole sign-off with ``--record``: SIGNOFF PASS, 29 passed
     - +16.0 ps
     - 0
     - +7.3 ps
     - 0
     - 0 router violations, 0 DRC markers, 0 shorts
     - 76%
   * - rop_top route 8 (the top's mean clock arrival aimed at the slices' mean)
     - routed (0 violations after pass 9), ECO (swaps only), GDS; whole sign-off with ``--record``: SIGNOFF PASS, 29 passed; flat setup -23.9 ps and hold -12.6 ps, core skew 101.2 ps at SS
     - +11.1 ps after the ECO (+9.8 ps at global route)
     - 0
     - +2.8 ps
     - 0
     - 0 router violations, 0 DRC markers, 0 shorts
     - 76%
   * - rop_slice route 3 (rebuilt from a clean checkout; ECO mends slews at FF and routes added cells on a scratch copy)
     - routed, ECO (24 swaps, one split net), GDS; whole sign-off with ``--record``: SIGNOFF PASS, 28 passed (first sign-off: electrical failed, 16 pins over the slew limit at FF)
     - +11.6 ps after the ECO
     - 0
     - +12.1 ps
     - 0
     - 0 router violations, 0 DRC markers, 0 shorts
     - 58.2% (cell area 4,663.0 um2, route 2: 4,662.8)
   * - rop_top route 9 (``make signoff``'s chain from a clean checkout; tree 18 ps earlier, hold margin on slice outputs; ECO'd as ``r9e``)
     - signed off: SIGNOFF PASS, 29 checks; core skew 91.2 ps at SS; flat setup -26.2 ps at 7 endpoints, 6 scan inputs of the upper slices and ``axi_wready`` (ECO tries on ``base``: scratch reroute of 242 stripped nets failed, then sign-off's routing check failed on one M4 spacing fault; ``r9f``'s input-slew upsizing stopped before routing)
     - +3.9 ps (sign-off; +11.7 ps in the flow's report before the ECO)
     - 0
     - +5.6 ps
     - 0
     - 0 router violations, 0 DRC markers, LVS clean
     - cell area 4,545.61 um2 (top's own cells)
   * - rop_top route 9, second ECO ``r9h`` (the upper slices' 16 scan input drivers to BUFx12f/BUFx4, setup margin 24 ps, scratch copy keeps the cells of held nets)
     - ECO on route 9's routed database (34 nets rerouted, 0 faults on them), GDS; whole sign-off with ``--record``: SIGNOFF PASS, 29 passed; flat setup -11.2 ps at ``axi_wready`` alone, the scan inputs passing
     - +5.3 ps
     - 0
     - +5.6 ps
     - 0
     - 0 router violations, 0 DRC markers, LVS clean
     - cell area 4,548.48 um2
   * - rop_top route 9, second ECO ``r9i`` (as ``r9h``, with 56 ps kept on input paths and 8 ps on the others)
     - ECO on route 9's routed database, GDS; whole sign-off with ``--record``: SIGNOFF PASS, 29 passed; flat timing passes in both modes (setup +11.1 ps at SS, hold +5.6 ps at FF), core skew 91.2 ps at SS
     - +11.7 ps
     - 0
     - +5.6 ps
     - 0
     - 0 router violations, 0 DRC markers, LVS clean
     - cell area 4,548.48 um2
   * - clean checkout of bbecc02, ``make signoff NUM_CORES=8``
     - the slice rebuilt and signed off (SIGNOFF PASS, 29 passed, 21 of 21 recorded figures matched); the top through global route, then stopped: with 8 threads its placement left route 9's (14 threads)
     - slice +11.6 ps; top +10.2 ps at global route (route 9: -3.4 ps)
     - 0
     - slice +12.1 ps
     - top 0
     - slice 0 router violations, 0 DRC markers
     - slice 58.2%
   * - rop_slice route 4 (the adopted port budget; ``make signoff-slice`` from a clean checkout of 71f0d9f, 14 threads)
     - routed, ECO (42 swaps), GDS; whole sign-off and a second with ``--record``: SIGNOFF PASS, 29 and 28 passed (first try stopped at synthesis, the budget file not found beside the flow's copy of the constraints); route 3 under the same budget missed output hold by 8.3 ps at FF
     - +11.2 ps after the ECO (-9.2 ps at global route)
     - 0
     - +6.4 ps
     - 0
     - 0 router violations, 0 DRC markers
     - 58.5% (cell area 4,696.2 um2)
   * - rop_top route 9 on rop_slice route 4 (``r9j``: ``r9i``'s database, GDS merged again with route 4's slice)
     - whole sign-off with ``--record``: SIGNOFF PASS, 29 passed (``r9i`` with route 4's views failed LVS on the slice cell, its GDS holding route 3's); flat timing passes in both modes (setup +11.2 ps at SS, hold +1.0 ps at FF), core skew 88.6 ps at SS
     - +11.7 ps
     - 0
     - +5.6 ps
     - 0
     - 0 router violations, 0 DRC markers, LVS clean
     - cell area 4,548.48 um2
   * - rop_top route 10 (``make signoff NUM_CORES=14`` on the clean checkout of 71f0d9f that built rop_slice route 4, on route 4's views)
     - global route, 124 hold buffers; its detailed route ended with the session that ran it, and the build folder did not outlast the machine
     - +14.8 ps at global route (route 9: -3.4 ps)
     -
     - +6.1 ps
     - 0
     -
     -
   * - rop_slice route 5 (route 4 rebuilt from its first synthesis, ``make slice-final``, 14 threads; views with OCV in their check arcs)
     - routed, ECO (42 swaps), GDS, views; sign-off SIGNOFF PASS, 29 passed (a first run failed the design check on 16 bench runs); layout and figures as route 4's; built a second time on a second machine from commit 50dcb2c, with the same swaps, picture and sign-off figures; release bars SIGNOFF PASS, 21 recorded figures matched
     - +11.2 ps
     - 0
     - +6.4 ps
     - 0
     - 0 router violations, 0 DRC markers
     - 58.5% (cell area 4,696.2 um2)
   * - rop_top route 11 (``make top-final``, 14 threads, on rop_slice route 5's second build; the RTL of commit bfb784d, views with OCV)
     - routed (0 violations after 10 passes, 3 h 4 min), ECO (630 swaps, 15 scan-input drivers upsized), GDS; sign-off timing group passes (``--only timing``); a first whole sign-off run SIGNOFF FAIL on record alone (excepted endpoints 5,062 against the recorded 5,050); after the timing figures were recorded, ``make signoff-top`` SIGNOFF PASS (30 passed, 22 recorded figures within 2%), and a whole run with ``--record`` SIGNOFF PASS; scan flush passes; idle power 5.52%; flat timing passes in both modes (setup +11.2 ps at SS, hold +1.6 ps at FF), core skew 74.8 ps at SS
     - +12.2 ps
     - 0
     - +2.1 ps
     - 0
     - 0 router violations, 0 DRC markers; LVS clean
     - SLVT 13.23% of the unit's logic cells

Place 4 of the slice repeated place 3 after the M5 tracks moved to an x offset
of 0.021 um at both levels, which the mirrored top columns need (rop_top
floorplan 1). Its figures are from the flow's own reports after repair.
