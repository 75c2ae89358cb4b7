rop_top placement 6: plain channels, failed
===========================================

Placement 6 tried to keep every cell out of the three vertical channels of
each row and the gap between the rows, which the requirements call plain.
Placement 5 had put 1,062 cells there (channel 01: 187, 12: 242, 23: 127, row
gap: 506), most of them repeaters of the upper row's buses and mouth logic
spilling upwards.

Two ways were tried, both from the same floorplan and regions:

- Hard placement blockages over the channels (``odb::dbBlockage_create``).
  The global placer subtracted their 12,500 um2 from every region, not only
  from the area they cover, and stopped at its first step::

      [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
      Automatically adjusting to uniform density -0.0400.
      [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

- The rows in the channels and the row gap removed with their taps (1,956
  rows, 4,330 taps). Global placement ran 2,072 iterations with its density
  penalty rising to 3e22, and left every module spread over the whole strip
  (the AXI master from x = 2 to 553 um). Repair then built chains of wire
  buffers, and the worst setup slack at placement fell from +27.4 ps to
  -987 ps (``axi_awaddr[19]``), -977 ps on the link mouths.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 5
     - Placement 6, rows removed
   * - Worst setup slack at SS (clk)
     - +27.4 ps
     - -986.8 ps
   * - Hold at FF
     - +14.0 ps
     - +9.9 ps
   * - Cells in channels and row gap
     - 1,062
     - 0

Decision
--------

The clock trees, routing and sign-off of this pass go on from placement 5,
and the channels stay open as a miss. The next attempt keeps the rows and
the regions for global placement and moves the mouth regions and repeaters
so that nothing needs a channel, or blocks the channels only after global
placement for a legalizer with enough reach.
