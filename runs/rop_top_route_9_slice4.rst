rop_top route 9 on rop_slice route 4
====================================

The slice was rebuilt under the adopted port budget (run record rop_slice
route 4). Its abstract is the same file as route 3's, since it is written
from the floorplan with its pins and straps, so route 9 of the top keeps
its routed layout. Its views and its GDS are new, so the top was signed off
again on its second ECO's database (variant ``r9i``, run record rop_top
route 9, second ECO) with route 4 in every slice place.

First try: the GDS of route 3's slice
-------------------------------------

Sign-off of ``r9i`` with route 4's views::

    FAIL  lvs          1 of 3 items passed, 406 s
            fail gds/cells: 1 cells differ between the GDS and the database: rop_slice is not drawn as in its library

The top's GDS carries the slice's layout merged in by the flow's GDS step,
and ``r9i``'s was merged with route 3's slice. Timing had passed in the same
run (slack 36 of 36 items). The run was stopped.

Variant r9j
-----------

``r9j`` is a copy of ``r9i``'s results with the GDS step alone run again
(``make -f flow/rop_top.mk stage-gds TOP_VARIANT=r9j``), which merges route
4's slice. The routed database, netlist and parasitics are ``r9i``'s.
``signoff run signoff/rop_top.toml -D variant=r9j --record``::

    SIGNOFF PASS rop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r9i`` on slice route 3
     - ``r9j`` on slice route 4
   * - Setup at SS (sign-off)
     - +11.7 ps
     - +11.7 ps
   * - Hold at FF (sign-off)
     - +5.6 ps
     - +5.6 ps
   * - IR drop, VDD / VSS
     - 1.37% / 1.46%
     - 1.37% / 1.46%
   * - Port skew at SS
     - 29.4 ps
     - 29.4 ps
   * - Power, unit, sustained workload at TT
     - 199.58 mW
     - 200.14 mW
   * - Worst slew at SS
     - 274.3 ps
     - 266.0 ps
   * - Flat setup at SS
     - +11.1 ps
     - +11.2 ps (inside a slice)
   * - Flat hold at FF
     - +5.6 ps
     - +1.0 ps (inside a slice, a scan hop of ``u_slice5``'s input
       buffer)
   * - Flat, across the boundary: setup into, hold out of
     - +24.9 ps, +8.7 ps
     - +32.5 ps, +32.7 ps
   * - Core skew at SS / FF
     - 91.2 / 79.9 ps
     - 88.6 / 71.3 ps
   * - SLVT share, unit
     - 13.17%
     - 13.25%
   * - Idle power
     - 5.45%
     - 5.42% (3.64 of 67.05 mW)

Flat timing, core skew, SLVT, the scan flush (36 chains) and idle power
were measured on ``r9i``'s sign-off netlist and parasitics, which are
``r9j``'s, with route 4's from its sign-off run, and the four-state reset
simulation (4,860 checks) on the RTL (``make -f scripts/measure.mk
flat-timing core-skew budgets slvt-share channels`` and ``make -f
scripts/sim.mk scan-flush reset-four-state idle-power``). The flat hold
figure at FF falls from +5.6 to +1.0 ps at a scan hop inside the slice,
where flat timing reads hold worse than the slice alone; the slice's own
sign-off has +6.4 ps.
The slack that each side leaves against the adopted budget is in the
Velar-ROP slice port budgets note (Status).

The top's own worst paths do not touch the slices' views, so setup, hold,
IR drop and skew read as on ``r9i``. The unit's power rises by 0.56 mW:
each slice draws 0.07 mW more with its 366 more cells, and sign-off
counts each of the eight with its own run's power.

The layout of the top is ``r9i``'s, whose picture is in the record of
the second ECO (``rop_top_route_9_eco2.png``).

Not run: the top's ECO stage on route 4's views. The top passed with the
ECO made on route 3's views, and ``make signoff`` from a clean checkout
builds the top afresh on route 4's views, which is under way.
