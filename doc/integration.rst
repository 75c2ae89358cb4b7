Velar-ROP integration notes
===========================

Velar-ROP is the render output unit of the GPU. It takes quads from the
shader export, blends them into a 32x32-pixel tile at 4x MSAA and writes
each resolved tile to memory over a 128-bit AXI4 write master. The GPU
carries two units, one for each pair of shader clusters, on one register
ring. Each unit is delivered as one hard block, ``rop_top``, that contains
its eight ``rop_slice`` partitions. Its ports are given in the Velar-ROP
interface specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 1.06 GHz (0.943 ns)
     - Fragment port, AXI port and all core logic. The clock root sits at the
       centre of the block's south strip, and the block balances its own
       tree, skew at most 100 ps.
   * - ``ring_clk``
     - 200 MHz (5.0 ns)
     - Ring ports only, asynchronous to ``clk``
   * - both, ``shift`` mode
     - 100 MHz (10.0 ns)
     - Scan shift

Both clocks must run whenever a reset is asserted.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Notes
   * - ``rst_n``
     - 8 ``ring_clk`` cycles (40 ns)
     - Core reset. It is also ARESETn of the AXI port.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles (40 ns)
     - Ring reset

* Both are active low. They may be asserted asynchronously and in either
  order, since the block releases each through its own synchronizers.
* The AXI slave or interconnect on this port must take ``rst_n`` as its
  ARESETn. A core reset in mid-burst then leaves no burst half written on
  the bus.
* After the later of the two resets ends, the ring node re-sends every
  register to the core side, and ``frag_ready`` stays low until that refresh
  has been applied, about 32 ``ring_clk`` cycles (160 ns).
* A ring reset alone also holds ``frag_ready`` low, from its start until the
  refresh after it.
* In test, ``test_mode`` takes both resets straight from their pins.

Register ring
-------------

The two units sit on one daisy chain. ``ring_out_valid`` and
``ring_out_data`` of the first unit drive ``ring_in_valid`` and
``ring_in_data`` of the second, and the ring master closes the loop. No
strap tells the units apart. The master addresses them by hop count:

.. list-table::
   :header-rows: 1

   * - Target
     - Hop count
   * - first unit after the master
     - 0
   * - second unit
     - 1

* A served flit returns with its acknowledge bit set. A read returns the
  register's value in the data field.
* A flit that returns with the acknowledge bit clear was served by no unit,
  because its unit was in ring reset or its hop count pointed past the last
  unit. It changed no register.
* Each unit adds one ``ring_clk`` cycle and works as a pass-through also in
  reset.
* The ring ports come straight from and go straight to the pass-through
  register. A direct route from one unit's ``ring_out`` to the other's
  ``ring_in`` therefore closes as long as it stays within the 2.0 ns that
  each side allows outside the block.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - ``frag_valid``, ``frag_data``, ``frag_ready``
     - west
     - ``clk``
     - 420 ps
     - 420 ps
   * - ``axi_*``
     - east
     - ``clk``
     - 470 ps
     - 470 ps
   * - ``ring_*``
     - south
     - ``ring_clk``
     - 2.0 ns
     - 2.0 ns
   * - every port in ``shift``
     -
     - both, 10.0 ns
     - 2.0 ns
     - 2.0 ns

Inputs are constrained with a BUFx2 driver and outputs with a 5 fF load.
``frag_ready`` comes from a register, and the AXI outputs come from a
register stage at the east edge. ``rst_n`` and ``ring_rst_n`` enter
synchronizers, and ``test_mode`` and ``scan_en`` are static in ``func``. Clock, reset, ring
and scan pins are on the south edge.

Test
----

* ``test_mode`` is high in every test mode. It holds every clock gate open
  and bypasses the reset synchronizers.
* ``scan_in`` and ``scan_out`` carry 36 chains. Bits 4s + c are chain c of
  slice s, bits 32 to 34 the three ``clk`` chains of the top and bit 35 its
  ``ring_clk`` chain.
* Shift runs at 100 MHz with ``scan_en`` high.

Physical
--------

* The first outline is about 530 by 215 um, routed up to M7, with M8 and M9
  for power. The power pins are an array of bump points on M9.
* The block's static IR-drop budget is 3% on each rail inside the block
  (2.0% for the top and 1.0% for the slices), measured from those bump
  points. The chip's grid above them is not part of it.
* Figures that rest on the typical-only SRAM view are estimates.

Hand-off views
--------------

The Makefile builds these views from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - ``rop_top`` with the eight slices merged
   * - LEF
     - Abstracts of ``rop_top`` and of ``rop_slice``
   * - Liberty
     - Timing models of ``rop_top`` and of ``rop_slice`` at SS and FF
   * - Netlist
     - Verilog of the routed top and slice, with scan inserted
   * - SPEF
     - Extracted parasitics of the top and of the slice
   * - SDC
     - The top's constraints for ``func`` and ``shift``, and the slice's
       one constraint set

The budget record of the slice ports and the measured idle figure are kept
with the run records.

Open items
----------

Whatever is not yet signed off is listed in the README, with its best figure
and cause, until sign-off.
