rop_top placement 1: regions and soft channel blockages
=======================================================

The first global placement of the top had the module regions of the
floorplan (input stage, AXI master, three channel mouths, centre and ring
node, all inclusive) and soft placement blockages over the three channels and
the gap between the rows, so that no logic would crowd the upper row's buses.
RePlAce diverged at once::

    [INFO GPL-0014] Region name: fragment_input.
    [INFO GPL-0015] Region area:                  1360.800 um^2
    [INFO GPL-0017] Fixed instances area:        12060.809 um^2
    [INFO GPL-0019] Utilization:                    -0.516 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Cause
-----

Every region was charged with the whole area of the soft blockages (about
12,060 um2, the three channels and the row gap together), although none of
them lies inside any region. A region of 1,361 um2 then had a negative free
area, and the density step came out as not a number.

Fix
---

The channel blockages are gone. The regions hold every module of the top,
so only port buffers, tie cells and a few glue gates remain outside them,
and those stay at their pins. Tap cells still stand in the channel rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Global placement
     - diverged at iteration 0
     - converged (overflow 0.10)
   * - Cells placed in the channels, other than taps
     - not reached
     - none by global placement

Unchecked: whether repair buffers that later land in the channels cost the
upper row's buses tracks. That is judged at global routing.
