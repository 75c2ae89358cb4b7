Velar-ROP releases 1.0 to 1.3
=============================

Release 1.0 is the first hand-off of Velar-ROP to chip integration: one
``rop_top`` hard block holding eight ``rop_slice`` partitions, in ASAP7 at
1.06 GHz. It is made of these builds:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Made on
   * - ``rop_slice``
     - rop_slice route 3, flow variant ``base``
     - the RTL of the freeze (commit 3703356) with the link-stage change
       of the top; the flow of commit 50e39e6 up to routing and the ECO
       stage of commit f0c93c6
   * - ``rop_top``
     - rop_top route 9, flow variant ``r9e``
     - the same RTL, on rop_slice route 3's views; the flow of commit
       50e39e6 up to detailed routing and the ECO stage of commit c90b1dc,
       with the scratch router's six passes that commit 49ba2b0 writes into
       the flow

The views that chip integration receives were gathered by ``make
handoff-views TOP_VARIANT=r9e TOP_SIGNOFF=build/signoff_r9e`` on commit
01631e7 (HANDOFF PASS, 24 views; the manifest in ``build/handoff`` names
each file with its size and sha256). The Velar-ROP integration notes say
what each view promises.

Sign-off
--------

Each level's whole sign-off run with ``--record``, whose figures stand in
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS / hold at FF
     - Other figures
   * - ``rop_slice``
     - SIGNOFF PASS, 28 checks passed
     - +11.6 ps / +12.1 ps
     - IR drop 0.70%; clock skew 73.8 ps; cell area 4,663.0 um2; 23.4 mW
   * - ``rop_top``
     - SIGNOFF PASS, 29 checks passed
     - +3.9 ps / +5.6 ps
     - IR drop 1.37% (VDD) and 1.46% (VSS); port skew 24.7 ps; clock slew
       56.4 ps at TT; 199.6 mW for the unit in the sustained workload at TT

The release bars, on the same builds and a checkout of commit 01631e7
(``signoff run signoff/rop_slice.toml --release`` and ``signoff run
signoff/rop_top.toml -D variant=r9e --release``, each with its own
``--out``)::

    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With ``--release`` the record check compares the run's figures with
``runs/signoff.csv``, and all of them matched (21 for the slice, 22 for
the top). Sign-off's pending list holds none of its own checks; the rows
of ``signoff/pending`` are the project's own measurements below.

Project's own measurements
--------------------------

On the sign-off netlists and parasitics of both levels (run record
rop_top route 9):

.. list-table::
   :header-rows: 1

   * - Measurement
     - Target
     - Result
   * - Core skew across both levels
     - at most 100 ps
     - met: 91.2 ps at SS, 80.0 ps at FF
   * - Flat timing across both levels, SS and FF, both modes
     - met
     - **missed**: setup -26.2 ps at SS at 7 endpoints; hold +5.6 ps at
       FF; shift mode met
   * - Static IR drop, both levels on one rail
     - at most 3%
     - met: 2.07% (VDD) and 2.16% (VSS)
   * - SLVT share
     - at most 32%
     - met: 13.17%
   * - Channels
     - plain, at most 12 um
     - met: 11.790 to 11.826 um, no cell in them
   * - Scan flush
     - every chain
     - met: 36 chains
   * - Four-state reset simulation, on the RTL
     - no control output unknown
     - met: 4,860 checks
   * - Idle power
     - under 15% of sustained
     - met: 5.45% (standard cells, 3.62 of 66.49 mW at TT)
   * - Port budgets
     - one rebudget from a flat run, adopted
     - **not adopted**: recorded from route 9's flat run

Listed misses
-------------

- Flat setup, -26.2 ps at SS at the scan inputs of the four upper slices,
  into their first scan registers, in the functional mode (``scan_en`` at
  0). The slice's timing views give each input a scalar setup figure taken
  with a BUFx2 at the pin, so the top's own timing does not see that these
  nets reach the upper slices' pins at 215 to 315 ps of slew, after some
  100 um of wire up a channel from their driver at its foot. No driver size
  mends it; the next route gives these nets the upper layers or double
  width in the channels.
- The rebudget from route 9's flat run leaves the slice negative slack in
  all seven port groups with the 30 ps margin that it keeps for the top,
  so the slice and the top keep the first budget, under which both sign
  off. Adoption needs a new slice layout under the new port delays and
  another top route.
- Flat timing in shift mode times only ungated registers, since OpenSTA
  passes no clock through a clock gate whose test enable is held at 1;
  sign-off times them.
- Six mutants survive the bench (Velar-ROP verification, Mutants).

Release 1.1
-----------

Release 1.1 is rop_slice route 3, as in release 1.0, with rop_top route 9
after its second ECO. After release 1.0 the top's ECO stage was changed (commits bbecc02 and
cffd302: the upper slices' scan input drivers upsized to BUFx12, 56 ps
kept on paths from input ports, the scratch copy of the rerouted nets
keeping the cells on held nets) and run again on route 9's routed
database before its first ECO (variant ``r9i``, run record rop_top route
9, second ECO). ``signoff run signoff/rop_top.toml -D variant=r9i
--record``::

    SIGNOFF PASS rop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +11.7 ps at SS, hold +5.6 ps at FF, IR drop 1.37% (VDD) and 1.46%
(VSS), port skew 29.4 ps, clock slew 56.4 ps at TT, 199.58 mW; its
figures replace ``r9e``'s in ``runs/signoff.csv``.

On ``r9i``'s sign-off netlist and parasitics, flat timing passes in both
modes at SS and FF (setup +11.1 ps at SS, hold +5.6 ps at FF), which
closes the first listed miss above; core skew is 91.2 ps at SS and
79.9 ps at FF, SLVT 13.17%, the scan flush passes, and idle power is
5.45% of sustained. The four-state reset simulation passes on the RTL. The
rebudget from this flat run replaces ``r9e``'s in the budget record and is
still not adopted.

The release bars on the same build (``signoff run signoff/rop_top.toml -D
variant=r9i -j 12 --release``, on a checkout whose ``runs/signoff.csv``
holds ``r9i``'s figures)::

    SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check matched all 22 figures. The slice is release 1.0's, whose
release bars stand above. The hand-off views were gathered by ``make
handoff-views TOP_VARIANT=r9i TOP_SIGNOFF=build/signoff_r9i`` on commit
c276121 (HANDOFF PASS, 24 views; the manifest names each file with its
size and sha256). Release 1.1's listed misses are those of release 1.0
but the first: the rebudget is not adopted, flat timing in shift mode
times only ungated registers, and six mutants survive. It was built as
release 1.0 was, with the ECO of commit cffd302 run again on the kept
routed database, so it too rests on no unbroken ``make signoff`` run.

How the release was built
-------------------------

``make signoff NUM_CORES=14`` ran from a clean checkout of commit f0c93c6.
It built and signed off the slice, and built the top through detailed
routing (0 violations after 14 passes). The session that ran it ended
during the top's ECO, and the build folder was kept. The ECO was then run
on the kept routed database three times (run record rop_top route 9, ECO):
the first two tries failed and led to commits 3ac39c1 and c90b1dc, and the
third, on a copy of the same routed database (``r9e``), was signed off.
This release is therefore not one unbroken ``make signoff`` run, and no
run from a clean checkout of the final flow has yet reproduced its
figures end to end.

Release 1.2
-----------

Release 1.2 signs off every level and flat timing under the adopted slice
constraint set. The rebudget from route 9's flat run (variant ``r9i``) is
adopted in ``constraints/rop_slice.sdc`` and in the slice's sign-off port
entries (Velar-ROP slice port budgets, Status).

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Made on
   * - ``rop_slice``
     - rop_slice route 4, flow variant ``base``
     - a clean checkout of commit 71f0d9f, ``make signoff-slice
       NUM_CORES=14``
   * - ``rop_top``
     - rop_top route 9, flow variant ``r9j``
     - ``r9i``'s routed database (release 1.1), its GDS merged again with
       route 4's slice by the flow's GDS step; route 4's abstract is the
       same file as route 3's

Each level's whole sign-off run with ``--record``::

    SIGNOFF PASS rop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice has setup +11.2 ps at SS, hold +6.4 ps at FF, IR drop 0.58% and
23.43 mW. The top has setup +11.7 ps, hold +5.6 ps, IR drop 1.37% (VDD)
and 1.46% (VSS), so 1.95% and 2.04% for the two levels on one rail, port
skew 29.4 ps, clock slew 56.4 ps at TT and 200.14 mW for the unit. The
release bars of the slice, on a checkout whose ``runs/signoff.csv`` holds
route 4's figures (``signoff run signoff/rop_slice.toml --release``)::

    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with all 21 recorded figures matched, and those of the top on the same
checkout (``signoff run signoff/rop_top.toml -D variant=r9j --release``)::

    SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with all 22 recorded figures matched.

On the two levels' sign-off netlists and parasitics (run record rop_top
route 9 on rop_slice route 4), flat timing passes in both modes at SS and
FF (setup +11.2 ps at SS, hold +1.0 ps at FF; across the boundary setup
+32.5 ps into the slices and hold +32.7 ps out of them at FF), core skew
is 88.6 ps at SS and 71.3 ps at FF, SLVT 13.25%, the channels are plain
and at most 11.826 um wide, all 36 scan chains flush, and idle power is
5.42% of sustained. The four-state reset simulation, which runs on the RTL,
passes its 4,860 checks.

The hand-off views were gathered by ``make handoff-views
TOP_VARIANT=r9j TOP_SIGNOFF=build/signoff_r9j`` on commit d6e1be7
(HANDOFF PASS, 24 views); the manifest names each file with its size and
sha256.

Listed misses:

- Against the adopted budget the flat run leaves the slice's side of two
  groups negative although every path through them passes: the scan
  inputs' setup by 8 ps at SS and the resolve outputs' hold by 13 ps at
  FF. Both come from what the slice alone cannot see (slew up the channels,
  and the spread of early and late clock arrival along the top's clock
  path), as the budget note says.
- Flat timing in shift mode times only ungated registers, since OpenSTA
  passes no clock through a clock gate whose test enable is held at 1;
  sign-off times them.
- Six mutants survive the bench (Velar-ROP verification, Mutants).
- The top is route 9, built by the chain of commit f0c93c6 on route 3's
  views and repaired by the ECO of commit cffd302 on the kept routed
  database, so release 1.2 too rests on no single ``make signoff`` run.
  A clean checkout of commit 71f0d9f built route 4 of the slice as such a
  run does, and ``make signoff NUM_CORES=14`` there began the top on
  route 4's views (rop_top route 10), whose detailed route ended with the
  session that ran it.

Release 1.3
-----------

Release 1.3 is the first on the RTL of commit bfb784d, which mends two
cases of the interface specification (``STATUS`` idle through the
register refresh, and the four handshake outputs during a core reset),
and the first whose top is signed off on slice views with OCV in their
setup and hold arcs (Derates in the timing views, Velar-ROP integration
notes).

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Made on
   * - ``rop_slice``
     - rop_slice route 5 (second build), flow variant ``base``
     - an empty build folder in a checkout of commit 50dcb2c, ``make
       slice-final`` and ``make signoff-slice``
   * - ``rop_top``
     - rop_top route 11, flow variant ``base``
     - the same build folder and its successors' checkouts, which change
       no file that a flow reads: ``make top-final`` and ``make
       signoff-top``

Each level's whole sign-off run::

    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice has setup +11.2 ps at SS, hold +6.4 ps at FF, IR drop 0.58% and
23.43 mW. The top has setup +12.2 ps, hold +2.1 ps, IR drop 1.28% (VDD)
and 1.31% (VSS), so 1.86% and 1.89% for the two levels on one rail, port
skew 25.5 ps, clock slew 46.7 ps at TT and 200.0 mW for the unit. A whole
run of the top with ``--record`` wrote its figures into
``runs/signoff.csv``; the slice's there are route 4's, which route 5
equals. The release bars (``signoff run signoff/rop_slice.toml
--release`` and ``signoff run signoff/rop_top.toml --release``, each with
its own ``--out``)::

    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with all 21 recorded figures of the slice and all 22 of the top
matched.

On the two levels' sign-off netlists and parasitics (run record rop_top
route 11), flat timing passes in both modes at SS and FF (setup +11.2 ps
at SS, hold +1.6 ps at FF; across the boundary setup +23.1 ps into the
slices and hold +22.6 ps out of them at FF), core skew is 74.8 ps at SS
and 68.4 ps at FF, SLVT 13.23%, the channels are plain and at most
11.826 um wide, all 36 scan chains flush, and idle power is 5.52% of
sustained. ``make signoff NUM_CORES=4`` in the
build folder that built both levels found each level and each sign-off
run up to date with its inputs, ran these measurements and ended with exit
status 0. The four-state reset simulation runs on the
RTL of commit bfb784d, not on the netlists, and passes its 4,860 checks.

The hand-off views were gathered by ``make handoff-views`` (``TOP_VARIANT``
``base``, the sign-off runs in ``build/signoff``) on commit f33e717
(HANDOFF PASS, 24 views); the manifest names each file with its size and
sha256. The top's Liberty views carry the unit's 5% OCV in their setup and
hold arcs; the integration notes say which derates the chip adds.

Listed misses:

- Release 1.3 rests on the four make steps above, run one after the other
  in one build folder, not on a single ``make signoff`` command from an
  empty folder.
- The tree's hold repair put in 2,515 buffers (route 9: 322), nearly all
  on scan hops between the top's registers; why the count rose is not
  found.
- Flat timing in shift mode times only ungated registers, since OpenSTA
  passes no clock through a clock gate whose test enable is held at 1;
  sign-off times them.
- Six mutants survive the bench (Velar-ROP verification, Mutants).
- Against the adopted budget, two slice-side group figures are negative
  although every path through them passes flat: the upper slices' scan
  inputs at setup (about 7 ps) and the resolve outputs at hold at FF
  (about 12 ps), set by hand from the budget script's derived entries
  (run record rop_top route 11).
