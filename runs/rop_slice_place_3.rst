rop_slice placement 3: final outline and setup margin
=====================================================

This run placed the complete slice RTL with the fixes of the two earlier
placement runs, on an outline resized to the netlist and with a setup margin
in the repair after detailed placement. ``make -f flow/rop_slice.mk
redo-floorplan place`` ran from the synthesized netlist (31,613 cells) in
11 minutes on 6 threads.

Changes
-------

* The previous outline of 124.794 x 83.160 um measured 54.9% at the
  floorplan. The core is now 126.846 x 83.160 um (2,349 sites by 308 rows,
  1.53:1), die 129.006 x 85.320 um, which measures 54.0%.
* Setup repair after detailed placement now works to a margin of 25 ps, for
  the clock tree and the routed parasitics still to come. The previous run
  ended at +3.5 ps.

Figures
-------

::

    [INFO FLW-9501] Utilization 54.0% at the floorplan, 53.7% placed, core 126.846 x 83.160 um
    [INFO FLW-9502] Chain 0: 938 flops from scan_in[0] to scan_out[0]
    [INFO FLW-9503] SLVT 4132 of 30921 cells, 13.4%
    worst slack max 25.35
    tns max 0.00

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 2 (old outline)
     - Placement 3
   * - Utilization, floorplan / placed
     - 54.9% / 54.6%
     - 54.0% / 53.7%
   * - Setup WNS / TNS at SS (ideal clock, placement parasitics)
     - +3.5 ps / 0
     - +25.4 ps / 0
   * - Hold WNS at FF (ideal clock, not repaired)
     - not measured
     - +3.9 ps
   * - Global placement overflow at the end
     - 0.10
     - 0.10
   * - Placed cells, SLVT share
     - 30,963, 13.3%
     - 30,921, 13.4%

Every figure comes from the SS and FF Liberty of the cells and the typical
view of the bank SRAMs, with its 10% derate, and is an estimate until the
clock tree and routing exist.

The worst path runs from a lane's blend-state control register
(``lanes[1].u_lane.state_control[4]``) through the factor code's buffer tree
(105 loads on one BUFx24, 265 ps), the factor select (four cells, 200 ps) and
the 8x8 product of stage 1 (14 cells, 400 ps) into
``u_blender0.destination_product[29]``, 24 cells in all. The port paths at SS
keep 218 ps (link inputs), 157 ps (``r_ready``), 114 ps (``rst_n``), 339 ps
(link outputs) and 62 ps (``busy``) within their budgets.

The picture (``rop_slice_3.png``) shows cells by Vt (LVT blue, RVT green,
SLVT orange), the banks in the four northern corners with their M5 straps, the
M6 supply pins and the pin group at the south-east. Not checked here: hold
after the clock tree, congestion at global routing and DRC, which belong to
the later stages.
