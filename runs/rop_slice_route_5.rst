rop_slice route 5: route 4 rebuilt, with OCV in the views' check arcs
=====================================================================

Route 5 is the slice built again from its first synthesis on a machine
with an empty build folder (``make slice-final``, 14 threads pinned). The
slice's RTL, constraint set and flow are those of route 4, so the layout
is the same. What changed is the timing views: ``write_timing_model`` sets
every derate aside, so route 4's views held the setup and hold of each
input without OCV, and the top read them that way. The view script now
times every setup and hold margin again with the sign-off derates and
writes it into the view (commit ff7d241, integration notes, Derates in the
timing views).

Flow
----

The flow repeated route 4 step for step: hold repair, a detailed route
with no violation left, and the ECO's 42 flavour swaps::

    [INFO FLW-9806] ECO: 42 cells swapped

The picture of the routed slice is byte for byte route 4's
(``runs/rop_slice_route_4.png``), and every figure of sign-off below
equals route 4's.

The first views failed on the SS corner::

    Error: write_views.tcl, 38 q_data[0] already has an input delay with a reference pin, which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

The new step sets its own input delays, and the slice's budgets count from
the mean clock arrival with a reference pin. The view session now reads
the constraint set without its port delays, which ``write_timing_model``
sets aside as well. The SS view written this way differs from one written
by the previous script on the same database only in its 664 check arcs,
by exactly the margins that the step logs.

OCV added to the check arcs (``view check`` lines of the view logs)::

    SS  setup +12.2 to +28.3 ps   hold +13.7 to +22.7 ps
    TT  setup  +8.9 to +21.8 ps   hold +10.3 to +15.7 ps
    FF  setup  +7.1 to +17.6 ps   hold  +6.2 to +11.9 ps

Sign-off
--------

The first sign-off run failed the design check, because the bench had
gained four runs for the top's reset fixes::

    FAIL  design       13 of 14 items passed, 44 s
            fail bench/runs: 16 runs (at most 12)

The new scenarios now run inside the three reset runs (commit ca2dd6d),
and the second run (``make signoff-slice NUM_CORES=4``, beside the top's
detailed route) passed::

    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 4
     - Route 5
   * - Setup at SS
     - +11.2 ps
     - +11.2 ps (0.011183 ns)
   * - Hold at FF
     - +6.4 ps
     - +6.4 ps (0.00635 ns)
   * - Cell area
     - 4,696.2 um2
     - 4,696.2 um2
   * - Wire length
     - 170,170 um
     - 170,170 um
   * - Power
     - 23.43 mW
     - 23.435 mW
   * - Mutants
     - 28/30, 20/20
     - 28/30, 20/20 (survivors 6 and 25, as before)

The bench check ran the twelve runs on the slice at each of the eight
places (``rop_tb.dut.u_slice0`` to ``u_slice7``), the reset runs with the
new scenarios among them. Not run on this slice: flat timing, which waits
for the top.

Built again on a second machine
-------------------------------

The machine that held route 5's build was replaced, and route 5 was built
once more from an empty build folder on a checkout of commit 50dcb2c
(``make slice-final``, 14 threads; 1 hour 42 minutes, of which 51 minutes
detailed route), with the same RTL, constraint set and flow. The ECO made
the same 42 swaps and logged the same slack::

    [INFO FLW-9806] ECO: 42 cells swapped
    [INFO FLW-9810] ECO after swaps: setup at SS 11.2 ps (0 endpoints below 0), hold at FF 8.5 ps (0 endpoints below 0), 0 pins over the slew limit at SS, 0 at FF, 0 clock pins over 60 ps at TT

The picture of the routed database (``make -f flow/rop_slice.mk image
IMAGE_STAGE=6_final``) has the sha256 of ``runs/rop_slice_route_4.png``.
The sha256 of the build's LEF abstract begins ``2997c4f80ae412cb``, and
of its views ``8e9272ef9c58a534`` (SS), ``d830877477a4c4e6`` (TT) and
``ed64bb3ce1d33f5d`` (FF), for a later rebuild to compare with (the GDS
carries the date it was written, so its sum differs from build to build).

``make signoff-slice NUM_CORES=4``, at low priority beside the top's
flow::

    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +11.183 ps, hold +6.35 ps, cell area 4,696.2 um2, wire
170,170 um and 23.435 mW, as in the first build. This build is the slice
under rop_top route 11.

Release bars
------------

On the second build, with ``runs/signoff.csv`` holding route 4's slice
figures, the release bars (``signoff run signoff/rop_slice.toml
--release -j 6 --out build/signoff_rel_slice``)::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All 21 recorded figures matched (setup +11.183 ps, hold +6.35 ps, cell
area 4,696.2 um2, wire 170,170 um, 23.435 mW, 31,609 cells after
synthesis). Its drc drew 36 of the slice's 117 windows, and 7,640
markers in 14 rules that stock blocks break too were not judged, as
sign-off notes; the mutant survivors are 6 and 25, those of the
verification plan's list.
