rop_slice placement 1: legalization stopped at the bank access strips
=====================================================================

The first placement ran on a netlist of 30,843 cells, after the floorplan
with the banks flush in the four northern corners, the pins on the south edge
and the scan swap. Along each bank stack's pin edge the floorplan had a
3 um placement blockage at 50% density, meant to keep room for pin access and
for the hold buffers on the bank inputs.

Global placement, the scan stitch and repair_design passed. Detailed
placement then stopped::

    [WARNING DPL-0004] Placed in rows check failed (340).
     PHY_EDGE_ROW_138_2_Left_615
     ...
    [ERROR DPL-0033] detailed placement checks failed.

Diagnosis
---------

The 340 cells were the end caps of the rows between the two bank stacks, rows
138 to 307, left and right. Each of them stands at the inner end of a bank
halo, which is exactly where the partial blockages began. The legalizer and
its checker treat a blockage with a maximum density as a hard one, so the end
caps counted as outside their rows. The same rule would also have kept later
hold buffers out of the strips, which defeats their purpose.

Fix
---

The strips became soft blockages, 2.16 um wide. They keep global placement
out, while legalization, repair and later hold buffers may still use them.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS at SS
     - TNS
   * - 3 um blockages at 50%
     - failed in detailed placement
     - -13.8 ps (after repair_design, not legal)
     - -60 ps
   * - 2.16 um soft blockages
     - detailed placement and setup repair
     - +0.01 ps
     - 0

Before the repair, the worst paths ran from the lane's forward select
(``issue_forward``) through the destination choice and the factor select into
the 8x8 products of stage 1 (``destination_product``), 26 cells deep, at
-13.8 ps. Setup repair closed them with 12 resized or Vt-swapped cells and
two buffers.
