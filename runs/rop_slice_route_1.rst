rop_slice route 1: clock tree, routing, GDS and the first whole sign-off
========================================================================

The first pass took placement 4 of the slice (``make -f flow/rop_slice.mk
final``) through the clock tree, global and detailed routing, fill and GDS,
and ran ``signoff run signoff/rop_slice.toml`` on the result. It decided that
the slice holds its floorplan, grid and budgets through routing, and left one
setup endpoint 2.6 ps short, which the ECO stage then closed.

.. image:: rop_slice_route_1.png

Clock tree
----------

The four SRAM clock pins came off the clock for the build and went onto the
nearest ungated leaf after it (``flow/common/cts_banks.tcl``)::

    [INFO FLW-9403] 4 SRAM clock pins taken off the clock
    [INFO CTS-0011]  Clock net "clk" for macros has 49 sinks.
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 21 delay buffers
    [INFO FLW-9406] buffers\[0\].words\[0\].u_bank.u_ram/clk on clknet_leaf_0_clk, driver 62.7 um away

The tree builder treats the 49 clock gates as macros and balances their
branches with delay buffers, so the registers sit 315 to 383 ps behind the
pin at SS. After the tree, repair left WNS +8.9 ps and hold +12.3 ps with
218 hold buffers.

Routing
-------

Global routing had no overflow (M2 44%, M3 33%, M4 24%), and its repair left
+7.6 ps against the 10 ps margin with 200 more hold buffers. Detailed
routing converged in five passes::

    [INFO DRT-0199]   Number of violations = 10848.
    [INFO DRT-0199]   Number of violations = 1356.
    [INFO DRT-0199]   Number of violations = 737.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

Every check but two passed in 20.5 minutes on 6 cores: lock, design, bench,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
clocks, electrical, sdc, constrained and exceptions. ``record`` needs a
first ``--record`` run. ``slack`` failed on one endpoint::

    fail setup/func/SS: -0.00256 ns (at least 0), lanes[0].u_lane.state_control[0]$_DFF_P_/QN
      to lanes[0].u_lane.u_blender0.source_product[47]$_DFF_P_/D; 1 of 7845 endpoints miss

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func, SS / TT / FF
     - -2.6 / +122.1 / +160.1 ps
   * - Hold WNS, func, SS / TT / FF
     - +23.9 / +16.2 / +10.7 ps
   * - Setup WNS, shift, SS
     - +6,991 ps
   * - Clock latency, skew, port skew (sign-off)
     - 296 ps, 64.5 ps, 19.3 ps
   * - Utilization (cells and SRAMs over the core)
     - 57.9%
   * - Cells placed, logic cells
     - 35,680, 29,113
   * - Signal wire
     - 168,321 um (M2 47k, M3 68k, M4 47k, M5 4k, M6 2k)
   * - Power, sustained window (642 to 2048 ns)
     - 23.3 mW, of which 16.7 mW the SRAMs' estimate and 1.9 mW clock
   * - Static IR drop
     - 0.70% (limit 1.0%)
   * - DRC
     - no marker outside the 14 rules that stock blocks break
   * - Run time on 8 threads
     - tree 7 min, global route 13 min, detailed route 90 min, finish 5 min

The design flow's own final report reads -4.6 ps on ``scan_en`` into the
scan enables. That path exists only in the flow constraints, where
``scan_en`` is free; both sign-off modes hold it constant.

ECO
---

``flow/common/eco.tcl`` times the routed database in the functional
sign-off mode on parasitics extracted in the same session and gives every
cell on the worst path its SLVT flavour, path by path, until the slack
clears an 8 ps margin. The flavours share footprint and pins, so no wire
moves; ``flow/common/eco_apply.tcl`` then makes the swaps on a fresh copy of
the database, since extraction drops the router's patches from the one in
memory. Its timer agreed with sign-off on the failing path to the
picosecond::

    worst slack max -2.56
    [INFO FLW-9804] ECO: 21 cells swapped to SLVT in 2 rounds
    worst slack max 8.34
    worst slack min 10.68

Two earlier attempts failed and were dropped. Resizing with a reroute of the
31 touched nets sent the detailed router to 406,474 violations at 40% of its
first pass, since it rerouted every net against the old wires. Writing the
database after extraction lost the patches (the DEF fell from 38.5 to
19.8 MB). The slice views written after the ECO equal those before it.
