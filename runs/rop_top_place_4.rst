rop_top placement 4: placed top on the slice views
==================================================

The fourth placement is the first on the slice's own views (abstract and SS
and FF Liberty of its placement, on the shared M5 track grid), built from a
clean work area by ``make -f flow/rop_top.mk clean-top place check-place
check-floorplan image``. It decided that the floorplan, the regions and the
constraints hold at placement, with margin for the clock tree.

.. image:: rop_top_place_4.png

Setup repair after detailed placement reported::

    repair_timing -repair_tns 100 -setup -setup_margin 25 -verbose
    worst slack max 29.61
    tns max 0.00
    worst slack min 13.99

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS and TNS at SS, functional and flow constraints
     - +29.6 ps, 0
   * - Hold at FF
     - +14.0 ps
   * - Global placement overflow
     - 0.0998
   * - Placement violations
     - none
   * - Die
     - 553.968 x 222.480 um
   * - Channels 01, 12, 23 and the row gap
     - 11.826, 11.790, 11.826 and 11.880 um
   * - Top cells placed, area
     - 22,130 (taps and port buffers included), 3,659 um2, 10.9% of the core outside the slices
   * - Scan chains
     - 32 to 34 on clk with 1,431, 1,431 and 1,432 flops, 35 on ring_clk with 1,155
   * - Run time
     - synthesis 1.7 min, floorplan 1.5 min, placement 9.1 min, checks and picture 4 min

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack
     - Cause
   * - ``axi_awaddr[11]``
     - +29.6 ps
     - The AXI region reaches 100 um in from the east edge, and the address
       register sits at its west end. Its output buffer drives 36 fF to the pin.
   * - ``u_link3/mouth_beat[6]``
     - +31.6 ps
     - Head register in the input stage, the distributor's beat multiplexer at
       the centre and the mouth of channel 23, 310 um in one cycle with six
       gates of logic.
   * - ``u_axi_master/bursts_addressed[1]``
     - +41.6 ps
     - A handshake from the AXI master through the merge at the centre and
       back, about 180 um each way, in one cycle.

The slice's pins bind nowhere. Its inputs meet setup with over 150 ps. Its
outputs show 650 ps more slack than they will have: under ideal clocks
OpenSTA takes the view's internal clock path (``max_clock_tree_path``,
650 ps for the unbuffered clock net of the placed slice) off every clock to
output arc. Without that credit the worst output path is ``scan_out[20]``
from u_slice5 at about +124 ps and the worst functional one ``busy`` into
``status_idle`` at about +169 ps.

What was not checked
--------------------

- Every figure rests on the slice's abstract and timing views, and the views
  on the SRAMs' typical-only model. They are estimates.
- Clocks are ideal. The eight slice gates stand within 13.2 um of the clock
  pin, and their balance against the slices' insertion delay (100 ps of core
  skew across both levels) waits for the tree.
- Global routing, and so channel and strip congestion, was not run. The
  placer's own routability estimate is off (placement 2).
- The shift constraints were read by the early sign-off run, which passed
  sdc, constrained and exceptions in both modes. The flow's own placement
  check reads only the flow and functional constraints, since its shift
  variant expects test_mode to reach clock gates alone, and at the top it
  also reaches the reset bypass and the slices.
- The power grid was built (M1/M2 rails, M5/M6 straps in the strip, M7 over
  the die onto the slices' M6 pins, M8/M9 mesh) but no drop was computed.
