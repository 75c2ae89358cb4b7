rop_top placement 11: a wider region at the mouth of channel 12
===============================================================

Placement 11 (variant ``wide``) repeats placement 8 with the region of the
link stages and receive FIFOs of ``u_slice1``, ``u_slice2``, ``u_slice5``
and ``u_slice6`` three times as wide as a two-slice mouth's in place of one
and a half (``MOUTH_SPREAD=3``, ``flow/rop_top/regions.tcl``: x 192.9 to
360.9 um in place of 234.9 to 318.9 um), so that their cells, and the wires
from the mouth to them, spread along the strip. Restarted from the
floorplan, 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 8
     - Placement 11
   * - Worst setup slack at SS after placement
     - +32.2 ps
     - +24.9 ps
   * - Hold at FF after placement
     - +14.2 ps
     - +14.2 ps
   * - Worst setup slack after the tree and repair
     - +0.6 ps
     - +8.6 ps
   * - Hold after the tree and repair
     - -11.9 ps
     - +7.6 ps
   * - Global routing overflow, use
     - 0, 12.5%
     - 0, 13.1%
   * - Densest 5.7 um tile near the mouth (``guide_density.py``)
     - 0.69
     - 0.79 (x 268 to 274, y 28.5 to 34)
   * - Cells over the raw tracks, M2 / M3 / M4
     - 2,110 / 1,060 / 466
     - 2,260 / 1,267 / 561

Outcome: the timing-driven global placement keeps the cells next to the
pins they serve whatever the region (picture ``rop_top_place_11.png``), and
the densest tile, just below the mouth, is higher than in placement 8.
With placements 9 and 10 this shows that the crowding at the mouth comes
from the wires that meet there, about 960 signals of four slices within
some 60 um, and not from the cells beside it. ``MOUTH_SPREAD`` stays 1.5.
Not detail-routed.
