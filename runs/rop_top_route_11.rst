rop_top route 11: the first top on the RTL of commit bfb784d, on views with OCV
==============================================================================

Route 11 (variant ``base``) is the top as ``make top-final`` builds it from
an empty build folder (14 threads pinned), on rop_slice route 5 as built
again on the second machine (run record rop_slice route 5). It is the
first top on the RTL of commit bfb784d (STATUS idle through the refresh,
the four handshake outputs in core reset) and on slice views whose setup
and hold checks carry the sign-off derates (commit ff7d241). The flow and
its ECO stage are those of route 9's release chain; the constraint sets
did not change.

A first try of route 11 on the first machine reached the sixth pass of
its detailed route with 18 violations left and ended with the session
that ran it; its figures up to global route are the same as those below.

Synthesis and placement
-----------------------

The synthesized netlist holds the new RTL (``rop_status_sync`` among its
modules; 51,424.6 um2 of cell area with the slice stubs). Placement:
25,243 instances, setup +26.8 ps and hold -0.47 ps on estimates with
ideal clocks.

Clock tree
----------

::

    [INFO FLW-9603] Slice pins within 19.9 ps after 25 pad cells
    [INFO FLW-9622] Registers of the 477 groups clocked from 522.1 to 545.3 ps
    [INFO FLW-9604] Top registers' mean at 589.9 ps, slice registers' at 593.4 ps
    [INFO FLW-9613] Slice outputs 568, top register data pins 16395: hold margin 10 ps
    [INFO RSZ-0046] Found 3295 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2515 hold buffers.
    worst slack max 12.97
    worst slack min 9.90

Hold before the repair was -37.7 ps at 3,295 endpoints (the worst at
``u_fragment_input/skid_payload[103]``, behind ``frag_data``), and the
repair put in 2,515 hold buffers, where route 9 put in 322. The routed
database of the tree (``4_1_cts.odb``) was read afterwards with a short
odb script, not kept in the tree, that follows each chain of hold cells from the
driver of its first cell, through buffers, to the register pins it
feeds: of 3,281 chains, 2,951 end at scan inputs (``SI``) of the top's
own registers, 315 at data inputs and none at a slice pin; 2,943 start
at a top register (1,460 of them in ``u_register_ring``, 105 to 113 in
each ``u_receive``), 291 at ``frag_data`` and 34 at ``ring_in_data``.
So nearly all of the new buffers lengthen scan hops between the top's
registers, which the flow's constraint set times in the functional clock
so that they get hold repair. Why these hops need ten times route 9's
buffers was not found: from route 9's flow (commit 50e39e6) to this one
the top's flow up to detailed routing and its constraint sets did not
change (only the ECO stage and a comment), the slice views changed only
in the checks at the slice pins, and the RTL change touches a few
registers of the top. Route 11 ran on OpenROAD 26Q2; route 9's records do
not name its OpenROAD build, so a change of tool between them is not
ruled out. Four of these hops, timed at FF on the tree's database
with placement parasitics after the repair (``report_checks -path_delay
min`` in the flow's session), each hold buffer in place::

    u_receive4/entry1[28] (clock 291.7 ps) -> u_receive0/entry0[60] (330.2 ps)   +10.1 ps
    u_receive4/entry0[45] (292.8 ps)       -> u_receive0/entry1[56] (330.4 ps)   +11.0 ps
    u_register_ring/u_core/g_tile[1].u_base/value[19] (296.8 ps) -> u_register_ring/u_core/popped[12] (326.1 ps)   +11.2 ps
    u_register_ring/u_node/g_blend[6].u_constant/value[0] (119.4 ps) -> u_register_ring/u_node/g_blend[2].u_control/value[0] (141.1 ps)   +10.7 ps

Each hop joins registers under different clock gates or branches whose
clocks arrive 22 to 38 ps apart at FF, the capturing one later; a direct
``QN`` to ``SI`` wire is shorter than that skew plus the hold time, the
uncertainty and the repair's 10 ps.

Global route
------------

0 overflow on every layer (M2 23.3%, M3 14.8%, M4 24.0% of the tracks);
the repair found 231 slew faults and inserted 748 buffers in 634 nets and
227 hold buffers; no net split after it. Setup +7.2 ps and hold +9.1 ps on
the global route's parasitics (route 9: -3.4 and +9.6 ps); 598,756 um;
32,193 instances (route 9: 604,086 um).

Detailed route
--------------

14 threads, with the slice's sign-off beside it for its first minutes.
Violations after each pass: 10,735, 1,997, 1,549, 146, 45, 18, 17, 16,
16, 0: none left after the tenth pass, in 3 hours 4 minutes. The first
four passes took 33, 54, 38 and 21 minutes, the later ones a few minutes
each; in the long tails of the passes the machine's load fell to one or
two of its 15 cores. The first try on the first machine counted the same
violations through its sixth pass.

The flow's final report before the ECO (fill, ``6_finish.rpt``)::

    worst slack max 12.23
    tns max 0.00

The ECO stage then timed the routed database on its own extraction::

    [INFO FLW-9810] ECO before: setup at SS 12.2 ps (0 endpoints below 0), hold at FF -5.4 ps (59 endpoints below 0), 1 pins over the slew limit at SS, 0 at FF, 0 clock pins over 60 ps at TT

ECO
---

The scripted ECO stage (``make -f flow/rop_top.mk eco``, run by ``make
top-final``)::

    [INFO FLW-9808] ECO: 18 cells on paths from input ports swapped to SLVT in 8 rounds
    [INFO FLW-9807] ECO: 600 cells swapped to slower flavours for hold in 4 passes
    [INFO FLW-9806] ECO: 630 cells swapped
    [INFO FLW-9810] ECO after swaps: setup at SS 12.2 ps (0 endpoints below 0), hold at FF 2.1 ps (0 endpoints below 0), 1 pins over the slew limit at SS, 0 at FF, 0 clock pins over 60 ps at TT
    [INFO FLW-9823] ECO: 0 hold buffers
    [INFO FLW-9840] ECO: place8381/A at 331.6 ps at slow (limit 320.0 ps)
    [INFO FLW-9841] ECO: 1 loads of r_data[366] over their slew limit behind eco_split_0 at (249.5 36.3)
    [INFO FLW-9849] ECO: 32 block input pins matched, 16 drivers over 120 ps at SS, 15 upsized
    [INFO FLW-9810] ECO after repairs, new nets unrouted: setup at SS 12.2 ps (0 endpoints below 0), hold at FF 2.1 ps (0 endpoints below 0), 0 pins over the slew limit at SS, 0 at FF, 0 clock pins over 60 ps at TT
    [INFO FLW-9830] ECO: 1 cells added and 15 resized, wires of 31 of their 32 nets destroyed
    [INFO FLW-9843] ECO: 238 untouched nets that the incremental global route stripped take back their routed wires
    [INFO FLW-9862] ECO wires: 32 nets rerouted in a window of 354.7 x 139.8 um at (99.4 6.5)
    [INFO FLW-9871] ECO wires: 36 router markers: 0 on the rerouted nets, 36 on held wiring in the window, 0 outside it
    [INFO FLW-9881] Reroute: the router left no marker, wires unchanged

The upper slices' scan inputs went from 172.7 to 246.2 ps to 136.4 to
227.2 ps at SS. The sixteenth driver over 120 ps, that of
``u_slice6/scan_in[2]``, kept its size, since no size up to BUFx12 lowered
its slew; the log gives no figure for it. Flat timing is where these
inputs are judged (route 9's record). The scratch router's faults after its first pass
and each pass after it: 1,184, 129, 49, 42, 36, 36, none on the 32
rerouted nets. The stage took 38 minutes, from the routed database to
the GDS at 07:19 by the machine's clock.

.. image:: rop_top_route_11.png

The routed top after the ECO (``make -f flow/rop_top.mk image
IMAGE_STAGE=6_final``): the same floorplan as route 9, the eight slices
in two rows of four, the strip of top logic along the south edge and the
three channels with no cell in them.

Sign-off
--------

The whole sign-off run of the top (``make signoff-top NUM_CORES=10``, into
``build/signoff/rop_top``) and a run of the timing group alone (``signoff
run signoff/rop_top.toml --only timing --out build/signoff_r11_timing -j
4``) began side by side at 07:22 by the machine's clock, on rop_slice
route 5's sign-off run of its second build (SIGNOFF PASS). The timing
group::

    SIGNOFF PARTIAL rop_top (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, ...

with setup +12.2 ps at SS (0.012244 ns) and hold +2.1 ps at FF
(0.002116 ns) in the functional mode (route 9, ``r9j``: +11.7 and
+5.6 ps), hold +25.6 ps at SS and +17.0 ps at TT; worst slew 299.7 ps at
SS against 320 ps (``u_link7/_335_/Y``; ``r9j``: 266.0 ps); clock slew
46.7 ps at TT against 60 ps (``r9j``: 56.4 ps); port skew of ``clk``
25.5 ps at SS against 47.15 ps (``r9j``: 29.4 ps); clock insertion 552,
399 and 312 ps of ``clk`` and 236, 166 and 127 ps of ``ring_clk`` at SS,
TT and FF.

The whole run ended at 08:12 by the machine's clock, in 50 minutes (drc
2,901 s of it)::

    FAIL  record       21 of 22 items passed, 0 s
            fail excepted_endpoints: 5062, recorded as 5050 (within 0.02)
    SIGNOFF FAIL rop_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check but record passed: among them slack, electrical, clocks, ir
(1.28% on VDD and 1.31% on VSS against 2%; ``r9j``: 1.37% and 1.46%),
routing (0 violations, 0 opens, 0 shorts), drc (258 rules, no marker),
lvs (0 opens of 30,766 nets, 0 shorts), levels (rop_slice route 5's
whole run on this GDS), bench (16 items), coverage, gatesim and mutants
(28 of 30 and 18 of 20; the survivors ``rop_status_sync.v:76``,
``rop_clock_gate.v:9``, ``rop_resolve.v:39`` and ``rop_resolve.v:69``,
the four of the verification plan's list). Cell area 4,508.4 um2, wire
548,356 um, 200.0 mW for the unit in the sustained workload at TT
(``r9j``: 4,548.5 um2, 554,023 um, 199.6 mW).

The record check compares the run's main figures with
``runs/signoff.csv``, which then held ``r9j``'s: the endpoints under
timing exceptions went from 5,050 to 5,062, beyond its 2%, and every
other figure lay within it. The exceptions check itself passed (each
exception has its reason and matches real paths). A run of the timing
group with ``--record`` (``signoff run signoff/rop_top.toml --only timing
--record --out build/signoff_r11_rec -j 12``) renewed the seven figures of
that group in ``runs/signoff.csv``::

    N/A   record       7 figures were written to runs/signoff.csv, not compared
    figures: period_ns=0.943 setup_slack_ns=0.012244 hold_slack_ns=0.002116 timed_endpoints=25184 exceptions=10 excepted_endpoints=5062 max_delays_ns=10.943

Where the twelve endpoints come from was then counted with the project's
own script on the final netlists of both levels (``make -f
scripts/measure.mk exceptions``, generated table in the Velar-ROP
interface specification, Timing exceptions): against route 6, each test
and reset exception of the top covers six ``clk`` endpoints more (for
example ``rst_n`` into 1,141 endpoints in shift and in the flow, against
1,135). The endpoint lists of route 11 (``endpoints.csv`` of the
script's ``top_shift`` and ``top_flow`` sessions) name the six under the
reset bound: the four handshake outputs, which commit bfb784d ANDs with
the synchronized core reset, and the enables of the fragment input's two
clock gates (``u_fragment_input/u_head_gate/u_icg/ENA`` and
``u_skid_gate``), which that AND now reaches through ``frag_ready`` and the
unit's accept logic. ``status_idle``, whose reset value the commit
changed from 0 to 1, had a reset before and is no new endpoint. Under the
reset bound ``rst_n`` reaches 1,096 register inputs, 39 gate enables, the
four outputs and the two synchronizer flops. That sign-off's count rose
by twelve, two of its exceptions times six, is consistent with this; how
sign-off counts its figure was not read.

Whole sign-off run
~~~~~~~~~~~~~~~~~~

With the timing figures renewed, the whole sign-off run of the top was
made again (``make signoff-top NUM_CORES=14``, into
``build/signoff/rop_top``; the levels and the slice's sign-off were up to
date with their inputs and skipped). It took 55 minutes (drc 2,373 s)::

    PASS  mutants      2 of 2 items passed, 1313 s
    PASS  drc          3 of 3 items passed, 2373 s
            note: the deck ran on 258 of the die's 1288 windows; --seed draws others
            note: 351002 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures: 20,265 cells after synthesis, cell area 4,508.4 um2, wire
548,356 um, 199.99 mW, setup +12.2 ps, hold +2.1 ps, 25,184 timed
endpoints, 10 exceptions covering 5,062 endpoints. A second whole run
with ``--record`` (``signoff run signoff/rop_top.toml --record -j 8 --out
build/signoff_r11_full``) wrote the 20 figures it gives into
``runs/signoff.csv``, so that every figure of the top there is route
11's::

    SIGNOFF PASS rop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own measurements
----------------

On the timing group's netlist and parasitics, with those of rop_slice
route 5's sign-off run (``make -k -j2 -f scripts/measure.mk flat-timing
core-skew TOP_NETLIST=build/signoff_r11_timing/layout/final.v
TOP_SPEF=build/signoff_r11_timing/parasitics/%.spef
MEASURE_OUT=build/measure_r11``)::

    session       setup WNS    setup TNS  count   hold WNS     hold TNS  count
    func_SS            11.2          0.0      0       25.6          0.0      0
    func_FF           168.5          0.0      0        1.6          0.0      0
    shift_SS         7114.3          0.0      0       32.0          0.0      0
    shift_FF         7454.5          0.0      0       12.1          0.0      0

    func_SS      setup  into           23.1  u_link6/slice_rst_n$_DFF_P_/QN -> u_slice6/u_valid_bits.buffers[0].words[0].u_gate.u_icg/ENA
    func_FF      hold   out of         22.6  u_slice1/u_output_fifo.entry[0].data[60]$_DFF_P_/QN -> u_receive1/entry0[60]$_DFF_P_/D

Flat timing passes in both modes at SS and FF: setup +11.2 ps at SS and
hold +1.6 ps at FF (route 9 on rop_slice route 4: +11.2 and +1.0 ps);
across the slice boundary setup +23.1 ps into the slices and hold
+22.6 ps out of them. Core skew across both levels, registers of both
levels: 74.8 ps at SS and 68.4 ps at FF (route 9: 88.6 and 71.3 ps);
``Core skew within 100 ps at FF and SS``.

``make -k -f scripts/measure.mk slvt-share channels
MEASURE_OUT=build/measure_r11`` on the routed databases::

    level      copies     cells      SLVT   share   +physical      SLVT   share
    rop_slice       8     36385      4724  12.98%       76756      9761  12.72%
    rop_top         1     30372      4732  15.58%      106277     11927  11.22%
    unit            1    321452     42524  13.23%      720325     90015  12.50%

13.23% of the unit's logic cells are SLVT (limit 32%). The six channels
are 11.790 to 11.826 um wide and the row gap 11.880 um, with no cell in
them.

``make -f scripts/sim.mk scan-flush idle-power`` with the timing group's
netlist and TT parasitics (``SIM_TOP_NETLIST``, ``SIM_TOP_SPEF``)::

    SCAN PASS 36 chains, 8192 shift cycles

and for idle power::

    POWER sustained total 161.9674 mW, macros 95.0602 mW, standard cells 66.9071 mW
    POWER idle total 7.8183 mW, macros 4.1248 mW, standard cells 3.6935 mW
    POWER PASS idle 5.52% of sustained, under 15%

(``r9j`` with route 4: 5.42%, 3.64 of 67.05 mW).

Release bars and ``make signoff``
---------------------------------

With every figure of the top in ``runs/signoff.csv`` from the run with
``--record``, the release bars (``signoff run signoff/rop_top.toml
--release -j 10 --out build/signoff_rel_top``, 56 minutes, drc 2,848 s of
it)::

    PASS  mutants      2 of 2 items passed, 1689 s
    PASS  drc          3 of 3 items passed, 2848 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All 22 recorded figures matched, and the mutant survivors were the same
four. Beside it, ``make signoff NUM_CORES=4`` in the same build folder
found both levels and both sign-off runs up to date with their inputs::

    build/rop_slice/final.sha256: up to date with its inputs
    build/signoff/rop_slice.sha256: up to date with its inputs
    build/rop_top/final.sha256: up to date with its inputs
    build/signoff/rop_top.sha256: up to date with its inputs

and ran the project's measurements on the sign-off netlists and
parasitics of ``build/signoff``, with the figures of the section above:
flat timing (the same table, 4 sessions read), ``Core skew within 100 ps
at FF and SS`` (74.8 and 68.4 ps), SLVT 13.23%, the slice's outline
(1.512, 54.0% at start, 58.5% routed), the channels, ``SCAN PASS 36
chains, 8192 shift cycles``, ``RESET PASS 4860 checks of the control
outputs over 400 cycles`` (on the RTL) and ``POWER PASS idle 5.52% of
sustained, under 15%``; it ended with exit status 0. Its budget step
derives slice budgets from this flat run with a 30 ps margin::

    group              budget  top setup   top hold  slice setup   slice hold
    quad_link          new            31         11           64           10
    resolve_link       new            31          7           72            6
    scan_func          new             6         16            5           15

with the derived entries ``0/485`` (``quad_link``), ``-43/512``
(``resolve_link``) and ``-2/645`` (``scan_func``). Set by hand against the
adopted entries (integration notes, Slice abstract and constraint set:
``q_data`` at most 478 and at least -7 ps, ``r_data`` 500 and -61 ps,
``scan_in`` 657 and -2 ps), the scan inputs keep about -7 ps of setup on
the slice's side and the resolve outputs about -12 ps of hold at FF, while
every path through them passes flat (route 9: 8 and 13 ps).
