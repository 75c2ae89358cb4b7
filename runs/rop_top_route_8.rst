rop_top route 8: the top's clock aimed at the slices' mean register arrival
==========================================================================

Route 8 (variant ``r8``) is route 7's placement (``r7a``) with a new clock
tree and everything after it, on the flow of commit 81add18 with the ECO
stage of commits f2e4ac7 and b6bf013 (the scratch reroute), whose records
are added with this one.

Cause and change
----------------

Route 7's flat run put the top's registers 52 ps before the middle of the
slices' at SS (core skew 123.8 ps), since its tree balanced the top's middle
to the slice view's insertion delay on placement estimates. Route 8's tree
balances the top's **mean** register arrival to the slices' mean, taken as
the slices' mean clock pin arrival plus the slow view's insertion delay
(290.1 ps) plus ``CLOCK_SLICE_OFFSET`` (12 ps), which the specification
derives in "Clock balance across the levels".

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Clock tree
     - the top's mean arrival 540.9 ps before the balance, 617.3 ps after it
       (estimated), against the target of 615.8 ps, by 3 delay cells at the
       root; 235 hold buffers; setup +15.4 ps, hold -0.8 ps on estimates
   * - Global route
     - 0 overflow; 794 buffers in 667 nets by the repair; setup +9.8 ps,
       hold +7.5 ps; 603,771 um
   * - Detailed route
     - 11 threads, violations by pass: 11,338, 2,379, 1,814, 267, 138, 110,
       40, 36, 36, 0; none left after pass 9, in 1 hour 58 minutes. The
       last faults stood at x 250 to 255 um, y 30 to 35 um (the receive
       FIFO and link stage of ``u_slice1`` beside the clock groups' pads).
       A first try on 8 threads was killed by the machine's memory limit in
       pass 8, beside other runs, and is not counted.
   * - ECO
     - before it setup -5.3 ps, hold -6.6 ps on the routed parasitics; 13
       faster (SLVT) and 495 slower flavour swaps; after it setup +15.5 ps,
       hold +2.8 ps; no hold buffer needed; the reroute stage found no
       marked net

Sign-off
--------

``signoff run signoff/rop_top.toml -D variant=r8 -j 13 --record --out
build/signoff/rop_top`` ended in **SIGNOFF PASS rop_top, 29 passed**.
Its figures stand in ``runs/signoff.csv`` (recorded with this record):

.. list-table::
   :header-rows: 1

   * - Check
     - Route 8
     - Route 7 rerouted (``r7d``)
   * - Setup at SS / hold at FF
     - +11.1 ps / +2.8 ps
     - +16.0 ps / +7.3 ps
   * - Static IR drop, VDD / VSS
     - 1.25% / 1.38%
     - 1.25% / 1.41%
   * - Worst clock slew at TT
     - 45.96 ps
     - 45.9 ps
   * - Port skew (limit 47.15 ps)
     - 27.9 ps
     - 29.8 ps
   * - Mean arrival at the port registers, SS
     - 580.4 ps
     - 541 ps
   * - Routing, DRC, LVS
     - 0 router violations, DRC clean (1,490 s), LVS clean
     - same
   * - Cell area / wire / power
     - 4,532.83 um2 / 553,775 um / 199.495 mW
     - 4,514.54 um2 / 551,516 um / 199.466 mW

Project's own measurements
--------------------------

On route 8's sign-off netlists and parasitics (``make -f
scripts/measure.mk flat-timing core-skew slvt-share channels`` and ``make -f
scripts/sim.mk scan-flush``):

.. list-table::
   :header-rows: 1

   * - Measurement
     - Route 8
     - Route 7
   * - Flat timing, func SS setup
     - **-23.9 ps at 4 endpoints**: ``scan_in[25]``, ``[27]``, ``[29]`` and
       ``[31]`` into the first scan registers of ``u_slice6`` and
       ``u_slice7``, behind the port's BUFx2 input buffer (``input331``,
       36.4 fF, 244 ps of slew at its load) and the slice's hold buffers on
       the scan input (144.6 ps)
     - -39.0 ps at 9 endpoints
   * - Flat timing, func FF hold
     - **-12.6 ps at 146 endpoints**: output FIFOs of ``u_slice1``,
       ``u_slice3`` and others into the entry registers of the receive
       FIFOs (``u_receive*``); the top's sign-off on the slice's fast view
       found +2.8 ps, so the view is about 15 ps optimistic there
     - +4.2 ps
   * - Flat timing across the boundary
     - setup into the slices +22.1 ps, out of them +209.6 ps; hold into
       them +48.3 ps at FF
     - setup +54.2 ps, hold +47.1 ps
   * - Flat timing, shift mode
     - passes
     - passes
   * - Core skew at SS
     - **101.2 ps** (limit 100 ps): the top's registers 596.0 to 650.7 ps,
       the slices' 549.5 to 641.1 ps
     - 123.8 ps
   * - Core skew at FF
     - 82.3 ps
     - 100.7 ps
   * - Mean arrival at SS, late / midway
     - top 619.0 / 580.4 ps, slices 601.1 / 560.7 ps: the top 18 ps late
     - top 52 ps early
   * - Mean arrival at FF
     - top 346.0 ps, slices 345.6 ps
     -
   * - Channels
     - 11.826 um wide, row gap 11.880 um, no logic cell in them
     - 11.790 to 11.826 um
   * - Scan flush
     - SCAN PASS, all 36 chains
     - same

The idle-power simulation on route 8 was running when the machine that
held the route was replaced; it has no figure, and neither has the SLVT
share (its run ended with exit status 0 but its summary was not read
before the replacement). Route 8's databases, logs and reports did not
survive the replacement; the figures above are those read from its
reports at the time, and the picture was taken from its final database.

Diagnosis
---------

- Core skew: the tree reached its target on estimates (617.3 against
  615.8 ps), but the routed top came out 18 ps later than the slices at SS
  where route 7 had come out 6 ps earlier than the same relation
  predicted. With the top's registers 18 ps earlier, the span would be
  549.5 to 641.1 ps, 91.6 ps. Route 9 is built with ``CLOCK_SLICE_OFFSET``
  of -6 ps.
- Flat setup: the scan inputs to the upper slices run some 300 um along
  the strip and up a channel behind the port's BUFx2. The top's own timing
  ends the path at the slice's pin with the slice's input budget and does
  not see the slice's hold buffers behind it. Route 9 makes the input
  buffers of scan inputs whose net spans over 100 um BUFx6f after the
  clock tree (``cts_post.tcl``).
- Flat hold: the slice's fast view hides about 15 ps of the slice's early
  output launch. Route 9's repairs at the clock tree and global route keep
  10 ps more hold on every path from a slice output into a top register,
  by a minimum delay that only the flow reads (``CLOCK_SLICE_HOLD_MARGIN``).
  The top's earlier tree also gives those paths about 10 ps at FF.

.. image:: rop_top_route_8.png
   :width: 100%
