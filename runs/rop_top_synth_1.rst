rop_top synthesis 1: first netlist of the top logic
===================================================

The first synthesis ran on the top RTL (``rop_top`` and its submodules, the
slices as black boxes from their Liberty view) through
``make -f flow/rop_top.mk synth``. Yosys 0.69 kept the module hierarchy
(``SYNTH_HIERARCHICAL = 1``, no minimum size), so that the floorplan can find
every module's cells by instance name. The other settings follow the slice:
SS corner, empty adder map, ``SYNTH_ARGS = -noabc``, the ABC speed script at
943 ps, LVT, RVT and SLVT with LVT first, and DFFHQx4 kept out, so every flop
without a reset maps to DFFHQNx1, which has a scan twin.

Yosys reported::

    20261 4.74E+04 rop_top
     1537  206.569 rop_axi_master
     1861  189.175 rop_distributor
      877  141.572 rop_fragment_input
     1733  222.068 rop_merge

Results
-------

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Flops
   * - Register ring: ring node, crossing FIFO, core copy, status
     - 8,175
     - 1,989
   * - Eight link stages and eight receive FIFOs
     - 5,648
     - 2,360
   * - Distributor and descriptor queue
     - 2,222
     - 224
   * - Merge and AXI master
     - 3,274
     - 550
   * - Fragment input
     - 879
     - 325
   * - Reset synchronizers, slice gates, glue
     - 55
     - 9
   * - Total (without the eight slices)
     - 20,253
     - 5,457

The top came out at 20,253 cells against the estimate of 13,000, 56% over
and at 78% of the limit of 26,000. Two things make up the difference. The
register ring holds the architectural registers twice, once on the ring side
and once in the core copy, with 512 bits of blend state in each, and is 40% of
the cells. And every ASAP7 flop has only an inverted output, so that almost
every flop brings an inverter (5,000 INVx1 in all). The first netlist, from the
RTL of an hour earlier, had 20,646 cells. Synthesis takes about 1.5 minutes.

Standard cell area is about 2,900 um2 before scan, 3,640 um2 placed.

What it decided
---------------

The strip is far from full at this size: 3,640 um2 placed in a strip of
about 20,500 um2 (18%). The strip height stays at 37.8 um, as the plan's
outline gives, because the strip's height buys horizontal tracks for the
buses along it (link beat, receive words, head payload and AXI beat, up to
about 600 wires across one cut) rather than cell area.

Flattening the netlist was not tried. The regions need the module names, and
the hierarchy costs nothing here, since the top's modules meet at registers.
