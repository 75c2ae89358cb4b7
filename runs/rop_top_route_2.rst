rop_top route 2: detailed routing of tree 4
============================================

Route 2 takes the global routing of route 1 with the reduced track reserve
(``flow/rop_top/fastroute.tcl``, a tenth of each layer, read again by the
routing stage), which ended with no overflow::

    Total          6594639        827570           12.55%             0 /  0 /  0

and runs the flow's detailed router on it from the saved database
(``make -f flow/rop_top.mk NUM_CORES=12 stage-5_2_route``, 12 threads).

Detailed routing
----------------

The router's own count after each pass (``[INFO DRT-0199] Number of
violations``) and its time for the pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Elapsed
     - CPU
   * - 0
     - 12,745
     - 24 min 47 s
     - 4 h 13 min
   * - 1
     - 2,686
     - 34 min 32 s
     - 5 h 56 min
   * - 2
     - 1,880
     - 24 min 31 s
     - 3 h 16 min
   * - 3
     - 644
     - 17 min 33 s
     - 1 h 42 min
   * - 4
     - 505
     - 10 min 55 s
     - 22 min
   * - 5
     - 494
     - 10 min 48 s
     - 16 min
   * - 6
     - 451
     - 9 min 48 s
     - 13 min
   * - 7
     - 418
     - 8 min 8 s
     - 11 min
   * - 8
     - 408
     - 11 min 48 s
     - 20 min
   * - 9
     - 402
     - 7 min 56 s
     - 11 min

The violations of pass 7 by kind and layer, as the router prints them::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0     13      0      8      0      1      0      1      0
    EOL                  2      0     10      0      5      0     11      0      0      0      0
    Metal Spacing        7      0      8      0      4      0     10      0      3      0      3
    Recheck              8      0      2      0      0      0      0      0      0      0      0
    Short               36      1     64      1     30      2     21      0      4      0      3
    eolKeepOut           9      0     39      0     60      0     49      0      3      0      0

Diagnosis
---------

From pass 4 on, the CPU time of a pass is hardly more than its elapsed time
on 12 threads, so the remaining violations sit in a few routing windows
that one thread works at a time. Shorts and end-of-line keep-outs on M3 to
M5 make up most of them. Global routing had its only overflow at the mouth
of channel 12 (route 1) and passed there only by giving up reserve tracks.
The router's marker file is written only at the end of the stage, so the
violations themselves are not placed yet, but the global router's guides
of this run show the same spot. ``python3 flow/rop_top/guide_density.py
route.guide 8`` counts the guides in each global cell against its raw
tracks (straps not taken off)::

    x  279.3 to  285.0 um, y   34.2 to   39.9 um: mean use 0.74
    x  267.9 to  273.6 um, y   34.2 to   39.9 um: mean use 0.73
    x  273.6 to  279.3 um, y   34.2 to   39.9 um: mean use 0.70
    x  267.9 to  273.6 um, y   28.5 to   34.2 um: mean use 0.64
    x  262.2 to  267.9 um, y   28.5 to   34.2 um: mean use 0.55
    x  421.8 to  427.5 um, y   34.2 to   39.9 um: mean use 0.52
    x  279.3 to  285.0 um, y   28.5 to   34.2 um: mean use 0.52
    x  125.4 to  131.1 um, y   34.2 to   39.9 um: mean use 0.49
    cells over the raw tracks: M2 1972, M3 714, M4 319, M5 90, M6 107, M7 3

Channel 12 runs from x = 271 to 283 um, and the strip's top edge is at
y = 38.9 um. The five densest tiles, at three quarters of every track on
all six layers, lie where the channel opens into the strip, under the
facing pin groups of ``u_slice1`` and ``u_slice2``; the next densest is a
third lower. So at that mouth the buses of ``u_slice5`` and ``u_slice6``
coming down the channel cross the pins of the two lower slices beside the
clock root, and the reserve that global routing gave up there is what the
detailed router now lacks.

Next: move traffic off that mouth rather than route harder. Candidates are
the lower slices' pin groups away from channel 12 (unmirrored), so that only
the channel's buses use the mouth, or one of the two upper buses down
another channel; either changes the top floorplan and restarts the top from
placement.

Outcome
-------

Passes 4 to 9 removed only 2 to 10% of the violations each, so the run was
stopped in pass 10 as not converging, after 2 h 56 min. The router writes
its database only at the end of the stage, so there is no routed top, and
fill, GDS and the whole sign-off of the top did not run. Placement picture of the global-routed database (no wires
drawn): ``rop_top_route_2.png``.

Clock arrival at the top's registers
------------------------------------

``make -f flow/rop_top.mk arrivals ARRIVAL_STAGE=5_1_grt`` on the
global-routed database, with placement parasitics and propagated clocks at
SS::

    registers 4298, arrival min 580.3, median 614.4, max 668.3, spread 88.0 ps

The earliest registers hang on the clock gates of ``u_receive1`` and
``u_merge`` near the clock root (580 to 585 ps), the latest on the gates of
``u_receive7``, ``u_distributor`` and the blend-state registers of the ring
(651 to 659 ps) and on ungated registers behind the root's delay line (up to
668 ps). Each gate's own registers lie within 5 ps of each other, so the
spread comes from the tree above the gates. This is a development figure on
estimated wires; core skew across both levels is measured by the flat run on
extracted parasitics, which waits for the routed top.
