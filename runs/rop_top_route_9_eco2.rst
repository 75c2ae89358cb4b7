rop_top route 9, second ECO: the upper slices' scan inputs and the input margin
===============================================================================

Two further ECO runs on route 9's routed database before its ECO (the
copy ``6_1_fill_pre_eco.odb`` of variant ``base``, the database from
which variant ``r9e`` was made and signed off; run record rop_top route
9). Each is ``make -f flow/rop_top.mk eco TOP_VARIANT=V NUM_CORES=N`` on a
fresh copy, so each runs the whole ECO stage as ``make signoff`` runs it.

Cause
-----

Flat timing on ``r9e`` missed setup at SS at 7 endpoints. Its list of
violating endpoints, read with the flat session's own script and a
report of every endpoint below 0::

    VIOL -26.2 scan_in[22] -> u_slice5/u_output_fifo.entry[1].data[41]$_DFF_P_/SI
    VIOL -24.9 scan_in[26] -> u_slice6/u_output_fifo.entry[1].data[41]$_DFF_P_/SI
    VIOL -18.0 scan_in[31] -> u_slice7/u_output_fifo.entry[2].data[13]$_DFF_P_/SI
    VIOL -8.0 axi_wready -> u_axi_master/u_output_gate/u_icg/ENA
    VIOL -3.1 scan_in[19] -> u_slice4/u_output_fifo.entry[2].data[13]$_DFF_P_/SI
    VIOL -2.6 scan_in[27] -> u_slice6/u_output_fifo.entry[2].data[13]$_DFF_P_/SI
    VIOL -1.6 scan_in[28] -> u_slice7/lanes[0].u_lane.u_blender0.reverse_subtract[0]$_DFF_P_/SI

Six are scan inputs of the upper slices, as route 9's record diagnoses:
the slices' timing views give each input a scalar setup figure, and these
nets reach the pins at 215 to 315 ps of slew after some 100 um of wire up
the channels from a BUFx2 at the channel's foot. The seventh,
``axi_wready`` into the AXI master's output gate, was missing from route
9's first diagnosis. It passes at sign-off (+3.9 ps, the top's worst path) and
lies entirely in the top: its budget counts from the register nearest the
mean clock arrival, which sign-off finds at 592.5 ps at SS
(``u_link1/mouth_beat[26]``), and flat timing, which counts the slices'
30,016 registers too, at 604.4 ps (``u_receive3/entry1[14]``), 11.9 ps
later.

Two estimates on ``r9e``'s sign-off netlist and parasitics, with the flat
session of ``scripts/measure.mk`` and the netlist or SPEF edited in a
scratch folder (not a layout):

- the 16 drivers of the upper slices' scan inputs at BUFx12 on the same
  wires: the six scan endpoints above +11 ps, ``axi_wready`` at -8.0 ps,
  the only one below 0;
- their wires' resistance at 40%, the drivers unchanged: ``scan_in[26]``
  still at -3.2 ps.

So the driver size alone closes the scan inputs, on the wires as routed;
a layer or width change for their nets was not needed.

Variant r9h
-----------

The ECO of commit bbecc02: the drivers of every slice scan input over
120 ps at SS take the size with the least slew up to BUFx12
(``ECO_BLOCK_INPUT_PINS``, ``ECO_BLOCK_INPUT_SLEW``,
``ECO_BLOCK_INPUT_LARGEST``), the setup margin raised from 8 to 24 ps,
and the scratch copy keeps the cells on held nets::

    [INFO FLW-9804] ECO: 31 cells swapped to SLVT in 3 rounds
    [INFO FLW-9807] ECO: 483 cells swapped to slower flavours for hold in 4 passes
    [INFO FLW-9845] ECO: input324 from BUFx2_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, u_slice5/scan_in[2] from 288.9 to 194.5 ps at SS
    [INFO FLW-9845] ECO: input334 from BUFx2_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, u_slice7/scan_in[3] from 315.1 to 223.8 ps at SS
    [INFO FLW-9849] ECO: 32 block input pins matched, 16 drivers over 120 ps at SS, 16 upsized
    [INFO FLW-9830] ECO: 1 cells added and 16 resized, wires of 33 of their 34 nets destroyed
    [INFO FLW-9862] ECO wires: 34 nets rerouted in a window of 355.8 x 135.2 um at (98.3 11.1)
    [INFO FLW-9854] ECO wires: scratch copy without 7964 cells, 10548 nets and 41784 power shapes outside the window; 4321 cells outside it kept on held nets
    [INFO FLW-9871] ECO wires: 64 router markers: 0 on the rerouted nets, 64 on held wiring in the window, 0 outside it
    [INFO FLW-9869] ECO wires: 34 nets rerouted and 1 moved with no routing violation, no other wire changed
    [INFO FLW-9810] ECO after routing: setup at SS 25.7 ps (0 endpoints below 0), hold at FF 5.6 ps (0 endpoints below 0), 0 pins over the slew limit at SS, 0 at FF, 0 clock pins over 60 ps at TT

Fifteen drivers took BUFx12f and ``input331`` BUFx4 (164.0 to 115.0 ps);
the pins went from 164 to 315 ps to 115 to 224 ps. The scratch router's
faults after its first pass and each of the six after it: 1,253, 119,
72, 67, 67, 64 and 64
(``r9g``, with the cells of held nets taken out of the copy: 7,277 after
its first pass, some 15 minutes a pass); 48 minutes in all, beside the
slice's flow from a clean checkout. On the scratch copy of ``r9g`` itself,
the first pass had found 4,370 faults at 60% of its work with the old
crop and 495 with the new one.

``signoff run signoff/rop_top.toml -D variant=r9h -j 7 --out
build/signoff_r9h --record``::

    SIGNOFF PASS rop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +5.3 ps (``axi_wready`` into the output gate again), hold +5.6 ps,
cell area 4,548.48 um2, wire 554,023 um, 199.586 mW; drc took 5,623 s
beside the slice's detailed route of a clean checkout.

Flat timing on ``r9h``'s sign-off netlist and parasitics::

    func_SS           -11.2        -11.2      1       11.3          0.0      0
    func_FF           208.9          0.0      0        5.6          0.0      0
    shift_SS         7089.4          0.0      0       27.3          0.0      0
    shift_FF         7474.8          0.0      0       12.0          0.0      0

The six scan endpoints passed (none among the five worst, the second
worst at +11.1 ps inside ``u_slice5``); ``axi_wready`` went to -11.2 ps. The ECO's own session read
that path at +25.7 ps, above the 24 ps margin, so the margin did not
touch it: its reference register, chosen with three corners loaded and
the slices left out, stands at 570.9 ps at SS, 20.5 ps earlier than
sign-off's. Core skew on ``r9h``: 91.2 ps at SS, 79.9 ps at FF.

Variant r9i
-----------

Fix: the ECO keeps a margin of its own on paths from input ports
(``ECO_INPUT_SETUP_MARGIN``, 56 ps: the 8 ps of the other paths, the
20.5 ps between the ECO's reference and sign-off's, the 11.9 ps between
sign-off's and flat timing's, and 15 ps to spare), and the setup margin
of the other paths goes back to 8 ps. In the ECO's session on ``r9h``
only one input path lay under 56 ps, ``axi_wready`` at +25.7 ps::

    [INFO FLW-9804] ECO: 0 cells swapped to SLVT in 0 rounds
    [INFO FLW-9808] ECO: 3 cells on paths from input ports swapped to SLVT in 1 rounds
    [INFO FLW-9807] ECO: 479 cells swapped to slower flavours for hold in 4 passes
    [INFO FLW-9810] ECO after swaps: setup at SS 11.7 ps (0 endpoints below 0), hold at FF 4.5 ps (0 endpoints below 0), 1 pins over the slew limit at SS, 1 at FF, 0 clock pins over 60 ps at TT
    [INFO FLW-9871] ECO wires: 64 router markers: 0 on the rerouted nets, 64 on held wiring in the window, 0 outside it
    [INFO FLW-9869] ECO wires: 34 nets rerouted and 1 moved with no routing violation, no other wire changed

The hold pass left +4.5 ps at FF in the ECO's own timing (``r9h``:
+5.6 ps). The scratch router counted the same faults pass by pass as on
``r9h``, 64 after the last, none on the 34 rerouted nets.

``signoff run signoff/rop_top.toml -D variant=r9i -j 7 --out
build/signoff_r9i --record``, beside the top's flow from a clean
checkout and the flat runs below::

    SIGNOFF PASS rop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +11.7 ps at SS (``u_fragment_input/head_type[0]`` into a link
stage, the path that read the same on ``r9e``), hold +5.6 ps at FF (a
scan hop in the register ring), IR drop 1.37% (VDD) and 1.46% (VSS),
clock slew 56.4 ps at TT, port skew 29.4 ps at SS (``r9e``: 24.7 ps;
limit 47.15 ps), worst slew 274.3 ps at SS, cell area 4,548.48 um2,
wire 554,023 um, 199.58 mW, 0 router violations, 0 DRC markers, LVS
clean; drc took 5,111 s of the run.

Own measurements on ``r9i``'s sign-off netlist and parasitics, with the
slice's of rop_slice route 3 (``make -f scripts/measure.mk flat-timing
core-skew budgets`` with ``TOP_NETLIST`` and ``TOP_SPEF`` naming the files
in ``build/signoff_r9i`` and ``BUDGET_RECORD=doc/budgets.rst``, ``make -f
scripts/measure.mk slvt-share channels`` with ``TOP_RESULTS`` naming the
variant, ``make -f scripts/sim.mk scan-flush reset-four-state
idle-power`` with ``SIM_TOP_NETLIST`` and ``SIM_TOP_SPEF`` naming the
files in ``build/signoff_r9i``)::

    session       setup WNS    setup TNS  count   hold WNS     hold TNS  count
    func_SS            11.1          0.0      0       11.3          0.0      0
    func_FF           220.7          0.0      0        5.6          0.0      0
    shift_SS         7089.4          0.0      0       27.3          0.0      0
    shift_FF         7474.8          0.0      0       12.0          0.0      0

.. list-table::
   :header-rows: 1

   * - Measurement
     - ``r9i``
     - ``r9e``
   * - Flat timing, func SS setup
     - **+11.1 ps**, no endpoint below 0 (inside ``u_slice5``)
     - -26.2 ps at 7 endpoints
   * - Flat timing, func FF hold
     - +5.6 ps
     - +5.6 ps
   * - Flat timing across the boundary
     - setup into the slices +24.9 ps, out of them +171.1 ps; hold into
       them +26.6 ps, out of them +8.7 ps at FF
     - +24.5, +171.1, +26.8 and +8.5 ps
   * - Flat timing, shift mode
     - passes (setup +7,089 ps, hold +12.0 ps)
     - same
   * - Core skew, SS / FF
     - 91.2 ps / 79.9 ps
     - 91.2 ps / 80.0 ps
   * - SLVT share
     - 13.17%
     - 13.17%
   * - Channels
     - 11.790 to 11.826 um, row gap 11.880 um, no cell in them
     - same
   * - Scan flush
     - SCAN PASS, 36 chains, 8,192 shift cycles
     - same
   * - Four-state reset, on the RTL
     - RESET PASS, 4,860 checks over 400 cycles
     - same
   * - Idle power, standard cells
     - 5.45% (3.62 of 66.49 mW), POWER PASS
     - 5.45% (3.62 of 66.49 mW)

The rebudget from this flat run replaces ``r9e``'s in the Velar-ROP slice
port budgets note. Its scan group's latest figure fell from +689 to
+654 ps and its new budget from -20 / 720 to -20 / 690; it is still not
adopted, since it leaves the slice negative slack in all seven groups
(the scan inputs' setup -30.4 ps, against -71.6 ps from ``r9e``).

.. image:: rop_top_route_9_eco2.png
   :width: 100%

The layout of ``r9i`` after its ECO; the 16 drivers stand in the strip at
the channels' feet, as on ``r9e``.
