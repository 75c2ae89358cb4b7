rop_top route 9: the release chain from a clean checkout (not finished)
=======================================================================

Route 9 (variant ``base``) is the top as ``make signoff`` builds it from a
clean checkout, on rop_slice route 3: ``make -f flow/rop_top.mk final
NUM_CORES=14`` from synthesis, on the flow of commit 50e39e6, whose tree
carries the three changes taken from route 8's flat run (run record
rop_top route 8, Diagnosis):

- ``CLOCK_SLICE_OFFSET`` -6 ps, the top's mean register arrival 18 ps
  earlier than route 8's target;
- input buffers of scan inputs whose nets span over 100 um made BUFx6f;
- 10 ps more hold kept by the repairs at the clock tree and global route
  on every path from a slice output into a top register
  (``CLOCK_SLICE_HOLD_MARGIN``, a minimum delay that only the flow reads).

The ECO stage that runs after its detailed route is that of commit
f0c93c6 (slews at FF, added cells and lost wires routed on a scratch
copy), which the clone took in before the stage began.

Placement and clock tree
------------------------

Setup after placement +27.3 ps (estimated, ideal clocks). The tree::

    [INFO FLW-9603] Slice pins within 14.2 ps after 26 pad cells
    [INFO FLW-9622] Registers of the 479 groups clocked from 512.8 to 533.0 ps
    [INFO FLW-9604] Top registers' mean at 522.8 ps, slice registers' at 602.3 ps
    [INFO FLW-9604] Top registers' mean at 598.6 ps, slice registers' at 597.7 ps
    [INFO FLW-9613] Slice outputs 568, top register data pins 16395: hold margin 10 ps
    [INFO RSZ-0032] Inserted 322 hold buffers.

The scan-input rule changed nothing: in this placement the repair after
placement had already split the scan inputs' nets, and each port drives a
BUFx6f (``wire10035`` to ``wire10039`` on ``scan_in[25]`` to ``[27]``),
where route 8's ``scan_in[25]`` drove a BUFx2. After the tree's repair,
setup +11.5 ps and hold +0.7 ps on estimates; 322 hold buffers against
route 8's 235, the difference being the margin on the slice outputs.

Global route
------------

0 overflow on every layer (M2 22.7%, M3 14.3%, M4 24.5% of the tracks);
the repair found 247 slew faults and inserted 781 buffers in 660 nets and
234 hold buffers; one net split after it. Setup -3.4 ps and hold +9.6 ps
on the global route's parasitics (route 8: +9.8 and +7.5 ps); 604,086 um.

Detailed route
--------------

14 threads, beside the slice's ECO tries and sign-off. Violations by
pass: 11,235, 2,343, 2,026, 338, 247, 174, 103, 94, 38, 31, 30, 27, 27,
0: none left after the fourteenth pass, in 4 hours 49 minutes (route 8:
11,338, 2,379, 1,814, 267, 138, 110, 40, 36, 36, 0 in 1 hour 58 minutes
on 11 threads). The first two passes took about an hour each, with up to
20 threads on the machine's 15 cores while the slice's ECO ran beside it;
from the ninth on the router's passes were of its guide-tiles kind
(``Start 8th guides tiles iteration``), the ninth taking about 50 minutes
with the machine's load near 4 of its 15 cores.

The flow's final report before the ECO (fill, ``6_finish.rpt``)::

    worst slack max 11.65
    tns max 0.00

Status
------

The ECO stage began on the routed database at 17:50 by the machine's
clock, 45 minutes before the session that ran it ended; the ECO, the
top's sign-off, flat timing, core skew and the simulations could not end
within it, and none of its databases is kept. Route 9 therefore has no
sign-off figure, and the top's figures in the README stay route 8's. The
picture is route 9's final layout before the ECO.

.. image:: rop_top_route_9.png
   :width: 100%
