rop_top route 7 reroute: the last router fault mended on the routed top
=======================================================================

Route 7 (variant ``r7a``) ended its detailed routing with one M2 spacing
fault between ``net7688`` and the edge of ``u_slice3``. Every earlier try to
reroute a net on the routed top had made the router's first pass report
faults in wiring that had been clean (1,688 on route 7, 936 in route 6's
ECO), so a wire could not be added or moved there.

Cause
-----

The flow's router routes the pin pieces of a net on a non-default rule at
the default spacing and marks them as tapered in the database. A new router
session reads those pieces back under the rule. On the top, 415 clock nets
carry a rule (the tree builder's double-spacing CTS rules and the slices'
double-width lines), and their pin pieces then stand too close to pins,
rails and neighbours. The router's first pass over the untouched routed
database (``5_2_route.odb``, the flow's own options, 4 threads, 36 minutes):

::

    [INFO DRT-0199]   Number of violations = 1683.

All 1,683 markers are metal spacing on M1 (1,048) and M2 (635), and 1,682
of them name a clock net on a rule. The one left is the real fault of
``net7688``. The pass changed no wire shape, but it rewrote the rule marks
of all 415 nets; later passes rip up what they take for faults.

Fix
---

``flow/common/eco_wires.tcl`` reroutes named nets on a cropped scratch copy
and copies only their new wires back:

* The window is the nets' pins and route guides plus 10 um. Cells, nets and
  supply shapes outside it are taken out of the copy.
* Held nets lose their route guides and their spacing-only rules, which
  brings their pin pieces back to the spacing they were routed at. Segments
  of the double-width clock lines in the window become obstructions of
  their true width, since the reader takes every wire at the default width.
* The router runs with the flow's options to its third pass, up to which it
  rips up no net that still has wires. A marker on a rerouted net, a held
  net that moved, a new wire leaving the window, a wire not copied back
  exactly, any other net changed in the database, or an antenna fault stops
  the stage.

``flow/rop_top/eco_reroute.tcl`` takes the nets that the router's last
report names and runs after the ECO's swaps (``make -f flow/rop_top.mk
eco``), before the final report and GDS.

The first version held the wide lines by their rule alone. Its scratch
routing was clean, but sign-off's routing check found three M4 spacing
faults between the rerouted ``net7688`` and ``clock_slice7``'s double-width
line in channel 23 (variant ``r7c``; that sign-off run was stopped before
its end and is not recorded). The obstructions were added for that.

Result
------

Variant ``r7d``, route 7's database after its ECO, ``make -f
flow/rop_top.mk eco TOP_VARIANT=r7d NUM_CORES=3``:

::

    [INFO FLW-9882] Reroute: 1 nets (net7688)
    [INFO FLW-9862] ECO wires: 1 nets rerouted in a window of 34.2 x 122.7 um at (412.9 23.6)
    [INFO FLW-9872] ECO wires: 2 wide clock segments held by obstructions of their true width
    [INFO FLW-9871] ECO wires: 1184 router markers: 0 on the rerouted nets, 8 on held wiring in the window, 1176 outside it
    [INFO FLW-9869] ECO wires: 1 nets rerouted with no routing violation, no other wire changed

The markers outside the window are minimum-area faults at wires whose cells
were taken out of the copy, and those on held wiring in the window are
counted but not judged by the stage; sign-off's routing check judges the
result. The scratch routing took 6 minutes on 3 threads.

Sign-off
--------

``signoff run signoff/rop_top.toml -D variant=r7d -j 4 --record``, with
the pending row for route 7's router fault taken out::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS rop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check (sign-off)
     - Route 7
     - Route 7 rerouted
   * - routing: router violations
     - 1
     - 0
   * - slack: setup at SS; hold at FF
     - +16.0 ps; +7.3 ps
     - +16.0 ps; +7.3 ps
   * - wire length
     - 551,517 um
     - 551,516 um
   * - verdict
     - SIGNOFF OPEN, 28 passed
     - SIGNOFF PASS, 29 passed

This is the first ``rop_top`` layout that sign-off passes. The project's own
checks on it are route 7's: core skew 123.8 ps at SS and flat timing's
setup -39.0 ps at ports stay open, and route 8 aims at both.

Not done
--------

* Adding cells on the routed top (hold buffers, new drivers) uses the same
  scratch reroute for the touched nets (``ECO_ROUTE_SCRATCH``). Tried with
  hold buffers forced below 12 ps (variant ``r7e``: 17 buffers, 33 nets in a
  window of 479 x 59 um), the scratch session was stopped by the machine's
  memory limit beside a detailed route and a sign-off run, so that path is
  untested.
* The rerouted net keeps the default spacing to clock nets whose rule asks
  for double spacing; sign-off holds rule nets to the LEF's spacing.
* Route 7's flat timing and core skew are unchanged by one net; they stay
  as its own record gives them.
