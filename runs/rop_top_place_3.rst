rop_top placement 3: first legal placement and the slice gates
==============================================================

The third placement was the first legal one, with the regions released after
global placement. It still ran on a stand-in slice view, and it met timing
there (WNS +5.4 ps, hold +13.5 ps). The floorplan check
(``make -f flow/rop_top.mk check-floorplan``) then failed on it::

    CHECK FAIL: u_slice_gate0 is 74.6 um from the clock pin
    CHECK FAIL: u_slice_gate4 is 75.6 um from the clock pin
    [ERROR FLW-9606] 2 floorplan checks failed

Cause
-----

The eight slice gates shared the centre region with the distributor, the
descriptor queue, the merge and the core copy of the registers, a region 100
um wide. Each gate drives its slice's clock pin and takes its enable from its
link stage, so global placement pulled the gates of slices 0 and 4 to the
region's west end, towards channel 01. The clock root would then have to
reach them 75 um apart from the other six, which the tree's balance against
the slices' insertion delay cannot afford.

Fix
---

The gates have a region of their own, 24 um wide at the clock pin in the
south half of the strip. The centre logic sits west of it and the ring node
east of it. Both of those regions are now sized from their cells' area for
40% density, since the first sizing left the centre at 71% and the ring node
at 59% in global placement. The input stage and the AXI master regions now
reach from their edges to the outer channel mouths, so that their head and
handshake registers can move towards the centre.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (placement 4)
   * - Farthest slice gate from the clock pin
     - 75.6 um
     - 13.2 um (check passes)
   * - Centre and ring regions, density in global placement
     - 71% and 59%
     - 45% and 43%
   * - Floorplan check
     - 2 failures
     - passed

The check was also run on a copy of the placed database of placement 4 with
u_slice2 turned to R0, u_slice7 moved off the core and one M7 obstruction
removed, and it failed as it should::

    CHECK FAIL: u_slice2 is R0, expected MY
    CHECK FAIL: u_slice7 leaves the core
    CHECK FAIL: 482 slice pin shapes off the tracks of their layers
    CHECK FAIL: 775 cells inside the slice halos
    CHECK FAIL: 5 of 8 slices under an M7 obstruction
    [ERROR FLW-9606] 7 floorplan checks failed
