rop_slice route 3: the slice rebuilt from a clean checkout
==========================================================

The machine that held every earlier build was replaced, so the slice was
rebuilt from a clean checkout as ``make signoff`` builds it (``make
signoff-slice NUM_CORES=10``, commit 5d98f55 for synthesis to routing).
No input of the slice's flow up to routing has changed since route 2's
commit d75958f; its ECO stage is the later one, which also adds and
resizes cells, where route 2 had flavour swaps only. Its flow ran end to
end; its whole sign-off run did not pass at first.

First sign-off: electrical
--------------------------

::

    FAIL  electrical   11 of 13 items passed, 136 s
            fail slew/func/FF: 16 pins over; worst _45397_/A1 0.3265 ns (at most 0.32), _45394_/A1 0.3265 ns (at most 0.32)
            fail slew/shift/FF: 16 pins over; worst _45397_/A1 0.3265 ns (at most 0.32), _45394_/A1 0.3265 ns (at most 0.32)
    SIGNOFF FAIL rop_slice (not signed off): 27 passed; failed: electrical

The 16 pins are the far loads of ``net5792``, which a BUFx10 left by the
placement's repair (``place5793``) drives to 98 loads. At SS the same pins
read 315.6 ps, under the limit; the ECO looked for slew faults at SS only
and found none::

    [INFO FLW-9810] ECO after swaps: setup at SS 11.6 ps (0 endpoints below 0), hold at FF 9.0 ps (0 endpoints below 0), 0 pins over the slew limit at SS, 0 clock pins over 60 ps at TT

This rebuild is not route 2's layout: the same inputs gave setup +11.6 ps
against route 2's +12.7 ps after the ECO, and route 2's sign-off had no
such net over the limit.

ECO changes and tries
---------------------

Each change went into the ECO stage (commits 354762a, 0f62008, f0c93c6),
and the stage ran again from the routed database each time
(``6_1_fill_pre_eco.odb`` put back):

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Outcome
   * - 2
     - slew faults looked for at FF too
     - the ECO saw the 16 pins at 320.8 to 326.5 ps at FF; no size of the
       driver brought them under 288 ps; repair_design added one buffer
       elsewhere on the net. The router, run over the whole routed slice
       for the one new cell, marked 532 faults in its first pass and 504
       in its second, at about 15 minutes a pass beside the top's route;
       stopped
   * - 3
     - cells that the ECO adds routed on a cropped scratch copy, as at the
       top (``ECO_ROUTE_SCRATCH``)
     - the scratch router moved one held signal net beside the new buffer
       (``net5755``, no marker left), which the stage refused::

           [ERROR FLW-9857] ECO wires: the router moved held net net5755

   * - 4
     - a held signal net that the router moves without a marker comes
       back with the new wires
     - routed with no violation, but the 16 pins stayed over the limit at
       FF after routing: repair_design's buffer had not taken them
   * - 5
     - loads that no driver size mends go behind a new BUFx8 at their
       centre
     - 0 pins over the limit at SS and FF after routing; sign-off: routing,
       LVS and parasitics failed on ``net5796``, the input net of the
       BUFx10, left without its wire (the incremental global route had
       taken it after the driver was tried in other sizes)
   * - 6
     - every signal net without a wire is rerouted with the ECO's nets,
       and the stage stops on any net still without one
     - below

The ECO of try 6::

    [INFO FLW-9841] ECO: 16 loads of net5792 over their slew limit behind eco_split_0 at (65.6 5.3)
    [INFO FLW-9830] ECO: 1 cells added and 0 resized, wires of 1 of their 2 nets destroyed
    [INFO FLW-9842] ECO: net5796 has lost its wire and is routed again
    [INFO FLW-9862] ECO wires: 3 nets rerouted in a window of 43.4 x 46.8 um at (48.1 -6.6)
    [INFO FLW-9869] ECO wires: 3 nets rerouted and 0 moved with no routing violation, no other wire changed
    [INFO FLW-9834] ECO: routed with no violation
    [INFO FLW-9810] ECO after routing: setup at SS 11.6 ps (0 endpoints below 0), hold at FF 9.0 ps (0 endpoints below 0), 0 pins over the slew limit at SS, 0 at FF, 0 clock pins over 60 ps at TT

Sign-off
--------

``signoff run signoff/rop_slice.toml -j 5 --record`` on the slice of try 6
(flow and ECO of commit f0c93c6), with the locked limits compared::

    SIGNOFF PASS rop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Route 2 with its ECO
     - Route 3 with its ECO
   * - Setup at SS; hold at FF
     - +12.7 ps; +9.0 ps
     - +11.6 ps; +12.1 ps
   * - Clock latency; skew; port skew
     - 297 ps; 74.3 ps
     - 297.9 ps; 73.8 ps; 32.8 ps
   * - Worst clock slew
     -
     - 32.0 ps
   * - IR drop
     - 0.70%
     - 0.70% (4.88 mV)
   * - Cell area; wire
     - 4,662.8 um2; 169,008 um
     - 4,663.0 um2; 168,993 um
   * - Power (sustained workload, TT)
     - 23.365 mW
     - 23.365 mW

The whole run took 28 minutes on 5 threads beside the top's detailed
route. The ECO changes are shared with the top's ECO stage, which runs on
route 9 with them.

.. image:: rop_slice_route_3.png
   :width: 100%
