rop_slice route 4: the slice under the adopted port budget
==========================================================

The port budget of the slice was set once more from the flat run on route 9
of the top after its second ECO (Velar-ROP slice port budgets, Rebudget),
and the new figures replace the first budget in the slice constraint set and
in the port entries of the slice's sign-off setup (commit 4439a02). Most
groups get more room on the top's side and less on the slice's. The
resolve link's minimum falls from 0 to -61 ps, the quad link's from 0 to
-7 ps, and the scan inputs' maximum rises from 400 to 657 ps.

The slice was built from a clean checkout as ``make signoff`` builds it
(``make signoff-slice NUM_CORES=14``, commit 71f0d9f, 14 threads pinned for
the slice's flow), 08:58 to 11:02 UTC.

Route 3 under the new budget
----------------------------

Before the rebuild we timed route 3's routed slice under the new constraint
set (``signoff run signoff/rop_slice.toml --only timing``)::

    FAIL  slack        35 of 36 items passed, 314 s
            fail output_hold/func/FF: -0.00831 ns (at least 0), u_output_fifo.entry[0].data[15]$_DFF_P_/QN to r_data[15]; 57 of 71 endpoints miss, by 0.2388 ns in all

Setup held at +8.9 ps (``q_valid`` into an input-buffer clock gate). Only
the resolve link's outputs missed, by up to 8.3 ps of hold at FF, so a new
layout was needed there alone. Route 3's ECO stage, run once more on its
routed database under the new set, only swapped flavours (setup +11.6 ps,
hold +4.6 ps in its own timing) and leaves a hold endpoint at a port as it
is. Its sign-off run was stopped once route 4 had passed.

First try: synthesis
--------------------

The first run (commit 4439a02) kept the generated budget in a file of its
own beside the constraint set, sourced by its folder. The flow copies the
constraint set into its results folder before synthesis reads it, so the
file was not found there::

    Error: 1_2_yosys.sdc, 59 couldn't read file ".../results/asap7/rop_slice/base/rop_slice_budgets.sdc": no such file or directory

The generated budget now stands inside ``constraints/rop_slice.sdc``
between markers (commit 71f0d9f), and the run started again.

Flow
----

Hold repair at the tree inserted 1,267 buffers against route 3's 309, on the
quad inputs and resolve outputs whose minimum budget fell. Global route read
setup -9.2 ps on an internal blender path (route 3: +2.9 ps). The detailed
route took 56 minutes on 14 threads and ended with no violation after seven
passes (11,337 at the first). The ECO stage then did what it does on every
slice::

    [INFO FLW-9810] ECO before: setup at SS -17.0 ps (12 endpoints below 0), hold at FF 5.9 ps (0 endpoints below 0), 0 pins over the slew limit at SS, 0 at FF, 0 clock pins over 60 ps at TT
    [INFO FLW-9804] ECO: 41 cells swapped to SLVT in 5 rounds
    [INFO FLW-9810] ECO after routing: setup at SS 11.2 ps (0 endpoints below 0), hold at FF 8.5 ps (0 endpoints below 0), 0 pins over the slew limit at SS, 0 at FF, 0 clock pins over 60 ps at TT

The abstract is written from the floorplan and is the same file as route
3's (``diff`` of the two LEF files is empty), so the top's routed layout
stays valid with this slice.

Sign-off
--------

::

    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 3
     - Route 4
   * - Setup at SS
     - +11.6 ps
     - +11.2 ps
   * - Hold at FF
     - +12.1 ps
     - +6.4 ps
   * - Cells placed
     - 36,019
     - 36,385
   * - Cell area
     - 4,663.0 um2
     - 4,696.2 um2
   * - Wire length
     - 168,993 um
     - 170,170 um
   * - Power
     - 23.36 mW
     - 23.43 mW
   * - IR drop
     - 0.70%
     - 0.58%
   * - Worst output slew at SS
     - 80.4 ps (route 2)
     - 75.9 ps (``r_data[43]``)
   * - Clock slew at TT
     - 32.0 ps
     - 32.9 ps
   * - Port register skew at SS
     - 32.8 ps
     - 20.7 ps

The hold slack is smaller because the new minimum budgets sit below zero,
and the slice's hold repair works to its own margin. The figures were
recorded with a second whole run, ``--record``.

.. image:: rop_slice_route_4.png

Not checked here: the slice in its eight places, which the top's sign-off
and flat timing judge (run record rop_top route 9, slice route 4).
