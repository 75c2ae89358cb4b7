Velar-ROP integration notes
===========================

Velar-ROP is the render output unit of the GPU. It takes quads from the
shader export, blends them into a 32x32-pixel tile at 4x MSAA and writes
each resolved tile to memory over a 128-bit AXI4 write master. The GPU
carries two units, one for each pair of shader clusters, daisy-chained on one
register ring. Each unit is one hard block, ``rop_top``, that contains its
eight ``rop_slice`` partitions. Its ports and registers are specified in the
Velar-ROP interface specification.

``rop_slice`` is signed off under the port budget adopted from the flat
run (rop_slice route 5, with route 4's figures). ``rop_top``'s last route
(run record rop_top route 11, on rop_slice route 5, flow variant ``base``)
ends its whole sign-off in SIGNOFF PASS on the current RTL, flat timing
across both levels passes in both modes at SS and FF, and core skew across
both levels holds (74.8 ps at SS). Figures marked "route 11" below come
from that route and its sign-off runs. Figures marked "route 9", "route 8",
"route 7" and "route 6" come from earlier routes with the same floorplan,
pins and scan chains, where route 11 gave no figure. Figures that rest on
the typical-only SRAM view are estimates.

Outline and pins
----------------

The die is 553.968 by 222.480 um (route 6, within the outline goal of
123,250 um²). Two rows of four slices fill the north, and a strip of top
logic runs along the south edge. The unit routes signals on M2 to M7 and
its supply mesh on M8 and M9. Its abstract blocks M1 to M9 over
the whole outline, so nothing of the GPU may route across it.

.. list-table:: Signal pins (route 6)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
     - Pins
   * - ``frag_valid``, ``frag_ready``, ``frag_data``
     - west
     - M4
     - y 22.3 to 37.8
     - 162
   * - ``axi_*``
     - east
     - M4, M6
     - y 27.7 to 37.8
     - 177
   * - ``clk``, ``rst_n``
     - south
     - M5
     - x 277.0 to 277.1
     - 2
   * - ``test_mode``, ``scan_en``
     - south
     - M5
     - x 257.0 to 257.2
     - 2
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - south
     - M5
     - x 296.9 to 306.5
     - 100
   * - ``scan_in``, ``scan_out``
     - south
     - M5
     - x 96.2 to 432.8
     - 72

The exact shapes are in the abstract (``rop_top.lef``).

Supplies and bumps
------------------

The supply pins are the M9 straps, which run north to south over the full
height, 1.6 um wide. VDD and VSS alternate every 2.7 um, so each rail has a
strap every 5.4 um. M8 straps join them across the die, M7 straps feed the
slices' M6 straps, and the strip has the slices' rail grid.

The unit's drop was analysed with the GPU's bumps standing on these straps
in this pattern, for each rail:

* 52 bumps, 16 um square, in four rows 50 um apart (centred at y 36.2,
  86.2, 136.2 and 186.2 um) with 13 bumps a row 43.2 um apart
* the first VDD bump centred at x 7.78 um and the first VSS bump at
  x 5.08 um, each touching only its own rail's straps under it

As modelled, the VDD and VSS bumps of a row lie 2.7 um apart, so they stand
for a density rather than a bump map. The GPU's bump map must give each rail
at least one bump in every 43.2 by 50 um, and the drop must be analysed
again on its real bump positions.

The specification's limit is 3% of static IR drop on each rail, counted
from the bumps. It is shared between the levels, since their drops add:

.. list-table:: Static IR drop on each rail
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - ``rop_slice``
     - 1.0%
     - 0.58% (4.05 mV)
     - sign-off of rop_slice route 5
   * - ``rop_top``
     - 2.0%
     - 1.28% VDD, 1.31% VSS
     - sign-off of route 11
   * - unit
     - 3%
     - 1.89% at most, the sum of the two
     -

The drop of the GPU's grid and package ahead of the bumps is not part of
the 3%. The analysis feeds each slice's whole current at its supply points,
and uses 1.2 mW for each of the 32 SRAMs. The unit drew 199.5 mW in the
sustained workload at TT, 186.9 mW of it in the eight slices (sign-off of
route 7, an estimate; route 11 on rop_slice route 5: 200.0 mW).

Clocks
------

Both clocks enter on the south edge. The ``clk`` root stands at the centre
of the strip, from where the top's tree and the eight slice clock gates
are fed. The port budgets below count from the mean clock arrival at the
unit's own registers, so the GPU balances its tree against that insertion
delay, which the unit's Liberty views carry as their clock tree arcs.

.. list-table:: Clocks, with insertion as the mean arrival at the port registers (sign-off of route 11)
   :header-rows: 1

   * - Clock
     - Period
     - Insertion SS / TT / FF
     - Notes
   * - ``clk``
     - 0.943 ns (1.06 GHz)
     - 552 / 399 / 312 ps
     - Fragment port, slices, AXI master
   * - ``ring_clk``
     - 5.0 ns (200 MHz)
     - 236 / 166 / 127 ps
     - Ring node only, asynchronous to ``clk``
   * - both, ``shift`` mode
     - 10.0 ns (100 MHz)
     -
     - Scan shift

The top's tree aims the top's registers at the slices' mean register
arrival. Measured flat across both levels on route 11 with rop_slice
route 5 at SS, the slices' registers see ``clk`` between 486.7 and
636.7 ps and the top's between 491.2 and 612.0 ps (earliest early to
latest late arrival), so core skew is 74.8 ps against the specification's
100 ps (68.4 ps at FF). The top's port registers lie within 25.5 ps of
their mean (sign-off of route 11).

``ring_clk`` has no phase or frequency relation to ``clk``. Every crossing
between them is inside the unit, through an 8-entry Gray-pointer FIFO and
two-flop synchronizers. The ring ports themselves are synchronous to
``ring_clk``, so both units and the ring master must run on one
``ring_clk``, balanced so that the GPU's own timing of the links between
them closes.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 8 ``ring_clk`` cycles (40 ns)
     - The core side: fragment input, distributor, slices, write-out, AXI
       master and the core copy of the registers. It is also ARESETn of the
       AXI port.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles (40 ns)
     - The ring node's registers, which return to their reset values

* Both are active low and may be asserted and released asynchronously, in
  either order or together. The unit releases each through two-flop
  synchronizers in both clock domains. Both clocks must run while either
  reset is asserted.
* The AXI slave or interconnect on this port must take ``rst_n`` as its
  ARESETn, so that a core reset in mid-burst leaves no burst half written.
* After each reset, the ring node sends its registers again to the core
  side, and ``frag_ready`` stays low until they have been applied. The
  refresh walks 34 word addresses, one a ring cycle, behind the two-flop
  synchronizer, so ``frag_ready`` rises about 36 ``ring_clk`` cycles
  (180 ns) after the later release. The refresh waits one ring cycle for
  each flit that the unit serves, reads included, but not for flits for the
  other unit, so ``frag_ready`` stays low for as long as the host sends the
  unit a flit at every ring cycle.
* After a ring reset alone ``frag_ready`` falls within two ``clk`` edges of
  the start of the reset, and a beat taken at those edges waits for the
  refresh.
* ``rst_n`` and ``ring_rst_n`` are timed only to arrive within one core
  period (943 ps), with no hold check.
* With ``test_mode`` high, both resets bypass their synchronizers.

Port budgets
------------

Every budget is the external delay, counted from the mean clock arrival at
the unit's registers. The unit keeps the rest of the cycle after 28 ps of
setup uncertainty. Inputs are timed with a BUFx2 driver and outputs with a
5 fF load. The minimum input and output delay is 0.

.. list-table:: Top port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, in and out
     - Left inside
   * - ``frag_*``
     - ``clk``
     - 420 ps
     - 495 ps
   * - ``axi_*``
     - ``clk``
     - 470 ps
     - 445 ps
   * - ``ring_*``
     - ``ring_clk``
     - 2.0 ns
     - 2.97 ns
   * - ``scan_in``, ``scan_out`` bits 0 to 34, ``func``
     - ``clk``
     - 420 ps
     - 495 ps
   * - ``scan_in``, ``scan_out`` bit 35, ``func``
     - ``ring_clk``
     - 2.0 ns
     - 2.97 ns
   * - every port, ``shift``
     - both, 10.0 ns
     - 2.0 ns
     - 7.97 ns

``frag_ready`` comes from a register, and the AXI outputs from a register
stage at the east edge. ``frag_ready``, ``axi_awvalid``, ``axi_wvalid`` and
``axi_bready`` then pass one AND gate with the core reset, which holds them
low from the assertion of ``rst_n``. ``test_mode`` and ``scan_en`` are static
in every mode and have no budget. Setup of route 11 is met at every corner
(+12.2 ps at SS), and hold at every corner (+2.1 ps at FF).

The budgets count from the register nearest the mean clock arrival, which
the sign-off command's SDC helper picks in each timing session. That
register depends on what the session holds: on route 9 flat timing, with
the slices' registers in the mean, took one 11.9 ps later than sign-off
at the top, with the slices as blocks, and the flow's own session, with
three corners loaded and the slices left out, one 20.5 ps earlier than
sign-off. The top's ECO keeps 56 ps on
paths from input ports in its own session, so that the worst of them,
``axi_wready`` into the AXI master's output gate, also passes in flat
timing. An integrator who times the unit flat should expect the input
budgets to count from that later reference.

Test
----

.. list-table:: Scan chains (scan flush on the final netlists of route 11)
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - Chains
     - Clock
     - Length, flops
   * - 4s to 4s + 3
     - chains 0 to 3 of ``u_slice<s>``
     - ``clk``
     - 938 each
   * - 32 to 34
     - the top's ``clk`` chains
     - ``clk``
     - 1,434 each
   * - 35
     - the top's ``ring_clk`` chain
     - ``ring_clk``
     - 1,155

* There are 36 chains, and no chain mixes the clocks. The flush shifted
  8,192 cycles through every chain and found each one whole.
* Shift runs at 100 MHz on both clocks with ``test_mode`` and ``scan_en``
  high. ``test_mode`` holds every clock gate open and takes both resets
  straight from their pins, so ``rst_n`` and ``ring_rst_n`` must stay high
  while ``scan_en`` is high. The reset paths are not timed for hold in
  shift, and the scan flush asserts this condition.
* In operation ``test_mode`` and ``scan_en`` must be held low.
* The slice chains pass straight through the top to the slices' own scan
  pins.

Register ring
-------------

The two units sit on one daisy chain with the ring master. The master's
output drives ``ring_in`` of the first unit, its ``ring_out`` drives
``ring_in`` of the second, and the second unit's ``ring_out`` returns to the
master. No strap tells the units apart. The master addresses them by the
hop count of each flit.

.. list-table:: Two units on the ring
   :header-rows: 1

   * - Flit sent with
     - Served by
     - Returns to the master
   * - hop 0
     - first unit
     - acknowledge set, hop 0
   * - hop 1
     - second unit (the first decrements it)
     - acknowledge set, hop 0
   * - hop 2 or more
     - none
     - acknowledge clear, hop decreased by 2
   * - hop 0, first unit in ring reset
     - none (hop becomes 15 in the first unit)
     - acknowledge clear, hop 14
   * - hop 1, first unit in ring reset
     - second unit
     - acknowledge set, hop 0

* Each unit passes every flit from ``ring_in`` to ``ring_out`` in one ring
  cycle, in reset too. A flit goes round in two ring cycles plus the
  master's own stages.
* A served write is acknowledged. A served read returns the register's
  value in the data field, with every earlier write to it applied.
* A flit that returns with its acknowledge bit clear changed no register,
  so the master repeats it once the unit is out of reset.
* A core reset alone leaves the ring node serving flits as usual.

Slice abstract and constraint set
---------------------------------

The slice is placed eight times inside ``rop_top`` and is handed off for
hierarchical work on the unit. Its abstract and views come from the routed
slice (rop_slice route 5) and hold in all eight places as long as its
neighbours keep the constraint set's terms. The port budgets are those
adopted from the flat run (Velar-ROP slice port budgets), each counted
from the mean clock arrival at the slice's registers.

.. list-table::
   :header-rows: 1

   * - Item
     - Promise
   * - Outline
     - 129.006 by 85.320 um, M1 to M6 blocked over the whole area
   * - Signal pins
     - 241, in one group at the east end of the south edge, on M3 and M5
   * - Supply pins
     - M6 straps across the slice
   * - Liberty views
     - SS, TT and FF, one corner a session, from the routed slice with
       extracted parasitics and propagated clocks, without input drivers,
       with the slice's OCV in the setup and hold arcs (see Derates in the
       timing views)
   * - Clock
     - ``clk`` at 0.943 ns, 28 ps setup and 8 ps hold uncertainty, 5% OCV
       (10% on the SRAMs); insertion to the registers 297 / 211 / 163 ps at
       SS / TT / FF
   * - Inputs ``q_valid``, ``q_data``
     - external delay at most 478 ps, at least -7 ps, BUFx2 driver
   * - Input ``r_ready``
     - at most 385 ps, at least 0, BUFx2 driver
   * - Input ``rst_n``
     - at most 401 ps, at least 2 ps, BUFx2 driver
   * - Inputs ``scan_in``
     - at most 657 ps, at least -2 ps, BUFx2 driver
   * - Inputs ``test_mode``, ``scan_en``
     - at most 400 ps, at least 0 (held by case analysis)
   * - Output ``q_credit``
     - at most 333 ps, at least -36 ps, 20 fF load
   * - Outputs ``r_valid``, ``r_data``
     - at most 500 ps, at least -61 ps, 20 fF load
   * - Output ``busy``
     - at most 454 ps, at least -33 ps, 20 fF load
   * - Outputs ``scan_out``
     - at most 657 ps, at least -2 ps, 20 fF load
   * - Every output
     - at most 120 ps of slew at the pin under its 20 fF
   * - ``shift`` mode
     - 10.0 ns, 2.5 ns on every port
   * - Sign-off
     - passed, with setup +11.2 ps at SS, hold +6.4 ps at FF, worst output slew
       75.9 ps (``r_data[43]``), clock skew 64.0 ps, IR drop 0.58%

Flat timing of route 11 of the top on rop_slice route 5 passes in both
modes at SS and FF: setup +11.2 ps at SS, hold +1.6 ps at FF, across the
boundary setup +23.1 ps into the slices and +112.7 ps out of them at SS,
hold +22.6 ps out of them at FF. The slice's views give each input a
scalar setup figure taken with an ideal edge at the pin, so a slice input
reached through a long wire is slower than the views say: the scan inputs
of the upper slices reach their pins at 136 to 227 ps of slew at SS up the
channels (route 11, after the ECO upsized 15 of their 16 drivers). An
integrator who drives the slice's inputs through long wires should allow
for that.

Hand-off views
--------------

``make handoff`` builds both levels from a clean checkout, runs the sign-off
of each and assembles the views in ``build/handoff``. ``make
handoff-views`` assembled them from route 11's build, rop_slice route 5
and their sign-off runs (HANDOFF PASS, 24 views, manifest on commit
f33e717; release 1.2's on ``r9j``, commit d6e1be7, release 1.1's on
``r9i``, commit c276121, and release 1.0's on ``r9e``, commit 01631e7). It
fails when a view is missing or empty, when a GDS, the slice's abstract or
a mode's constraints differ from the files that sign-off read, or when a
netlist differs from the one that sign-off exported.

.. list-table::
   :header-rows: 1

   * - View
     - ``rop_slice/``
     - ``rop_top/``
   * - GDS
     - ``rop_slice.gds``
     - ``rop_top.gds``, with the eight slices merged, as DRC and LVS judged it
   * - LEF
     - ``rop_slice.lef``
     - ``rop_top.lef``, with the M9 straps as supply pins
   * - Liberty
     - ``rop_slice_ss.lib``, ``_tt``, ``_ff``
     - ``rop_top_ss.lib``, ``_tt``, ``_ff``, in ``func`` mode
   * - Netlist
     - ``rop_slice.v``
     - ``rop_top.v``, with the slices as instances
   * - SPEF
     - ``rop_slice_ss.spef``, ``_tt``, ``_ff``
     - ``rop_top_ss.spef``, ``_tt``, ``_ff``
   * - SDC
     - ``rop_slice_func.sdc``, ``rop_slice_shift.sdc`` and ``rop_slice.sdc``,
       which both read
     - ``rop_top_func.sdc``, ``rop_top_shift.sdc`` and ``rop_top.sdc``,
       which both read

* ``MANIFEST`` gives each view's size and sha256, the commit of the
  checkout (marked ``-dirty`` when it has changes), and each level's flow
  variant, sign-off run and verdict.
* The top's Liberty views are written from the routed top with the
  parasitics of its sign-off run, one corner a session, without input
  drivers and with the unit's OCV in the setup and hold arcs, like the
  slice's.
* The SPEF files are those that each level's sign-off extracted and timed.
  The kit has one set of extraction rules, so the three corners hold the
  same parasitics.
* The constraint files read the sign-off command's SDC helper
  (``/opt/signoff/sdc.tcl``) for the mean clock arrival, and so read only
  where that command is installed.

Derates in the timing views
---------------------------

Both levels write their Liberty views in a session that holds the
sign-off derates: 5% early and late on cell and net delays, and 10% on the
SRAMs. ``write_timing_model`` sets every derate aside while it builds a
view, so each setup and hold arc is timed again in the same session with
the derates and written into the view. The same arcs are also timed
without derates, and the flow stops unless they equal those that
``write_timing_model`` wrote.

.. list-table:: Derates in the views
   :header-rows: 1

   * - Arcs
     - The view carries
     - The reader adds
   * - Setup and hold of each input
     - 5% OCV on every cell and net from the pin to the register, and on
       the clock from the clock pin to the register
     - No derate (a ``-cell_check`` derate on the instance would count
       the OCV twice)
   * - Clock to output
     - The nominal delay at the view's corner
     - The 5% cell derate on the instance, early and late, which a global
       ``set_timing_derate -cell_delay`` gives

The clock tree arcs give the nominal insertion delay at the view's corner.
The chip applies its own 5% derates to its cells and nets, the wires to
the unit's pins included. Nets inside a view are part of its arcs. The
setup and hold arcs carry their 5%, and in the clock-to-output arcs they
take the instance's cell derate together with the cells, which equals flat
derated timing as long as the chip's cell and net derates are both 5%.
``rop_top`` treats the slice views the same way: its global derates cover
the slice instances, and their check arcs take none.

``make views-ocv`` times a small block flat and on its view, SS for setup
and FF for hold, with the derates and without them, and fails unless the
derates move the slack at every block pin by the same amount in both,
within 1 ps. On views whose check arcs are left as ``write_timing_model``
writes them, it reads the slack at the block's inputs 14.9 to 19.7 ps too
high for setup at SS and 7.9 to 10.2 ps too high for hold at FF.

Two limits remain, with or without derates. Every arc is timed for an
ideal edge at the input pins and at the clock pin, so a pin that is
reached with a slow edge is later than the view says. Each clock-to-output
arc is built from the latest arrival at its pin, so hold is read slightly
optimistic at the chip's registers behind the unit's outputs (by 2.4 to
3.0 ps, about 1% of the path, at FF in the small case).
