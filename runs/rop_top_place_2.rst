rop_top placement 2: legalization, routability estimate and test paths
======================================================================

The second placement converged globally and failed in detailed placement,
after a global placement that had fought a false congestion estimate and a
setup repair that had fought impossible test paths.

Legalization
------------

::

    [INFO DPL-0034] Detailed placement failed on the following 66 instances:
    [INFO DPL-0035]  input160
    [INFO DPL-0035]  output397
    [INFO DPL-0035]  u_axi_master/_2470__5
    [ERROR DPL-0036] Detailed placement failed.

All 66 cells belonged to no region but lay inside one: port buffers that the
flow adds at global placement, next to the fragment and AXI pins, and tie
cells that the floorplan's tie repair had added after the regions were made.
The legalizer keeps cells that are not members out of every region, however
it is typed. The scan swap also replaces every flop, so the new flops had
lost their region as well.

The regions now guide global placement only. They are made after the scan
swap, and the scan stitch releases them once global placement is done, so
that legalization, repair and the later stages never meet them.

Routability estimate
--------------------

::

    [INFO GPL-0041] Total routing overflow: 3181.6233
    [INFO GPL-0042] Number of overflowed tiles: 79579 (22.81%)

The estimate spreads each net over its bounding box. A net from a channel
mouth to an upper-row slice spans the lower slice beside the channel, whose
abstract blocks M1 to M6, so a fifth of the tiles showed overflow that no
route will ever take. Routability-driven placement inflated cells against it
for nothing. It is now off (``GPL_ROUTABILITY_DRIVEN = 0``), and congestion is
left to global routing.

Test paths in the flow constraints
----------------------------------

::

    Startpoint: test_mode (input port clocked by ring_clk)
    Endpoint: u_register_ring/u_core/g_blend[4].u_control/value[5]$_SDFF_PN0_
                          943.0  943.0   max_delay
                                -1709.1   slack (VIOLATED)

The flow's constraints leave ``scan_en`` and ``test_mode`` free. They carried
an input delay on both clocks, 420 ps on ``clk`` and 2.0 ns on ``ring_clk``.
The ``ring_clk`` delay then reached every ``clk`` register through the reset
bypass and the scan enables, as a crossing with a bound of 943 ps that the
2.0 ns delay alone exceeds. Both controls now carry one delay on ``clk``, 0 in
functional terms (2.0 ns in shift mode), and reach ``ring_clk`` registers
under the crossing bound. Sign-off holds both by case analysis in each mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells left unplaced by legalization
     - 66
     - 0
   * - Overflowed tiles in the placer's estimate
     - 22.8%
     - not computed
   * - WNS after resizing, flow constraints, SS
     - -1,709 ps (test_mode crossing)
     - +5.4 ps after repair
   * - Global placement run time
     - 5 min 31 s
     - 4 min 2 s

These runs used a stand-in slice view (flat 150 ps setup and 180 ps clock to
output on every pin), so the slack here only shows that the constraints and
the flow hold together.
