Slice port budgets
==================

The eight ``rop_slice`` instances, ``u_slice0`` to ``u_slice7``, sit in two
rows above the top strip, and every one of them is timed under the same slice
constraint set. Each slice port therefore has one budget that must hold in all
eight places, from the lower-row slices whose pins drop straight into the
strip to ``u_slice5`` and ``u_slice6``, which share channel 12. The clock of
each slice runs from the core clock root along a line of buffers to its own
gate at the slice pin or channel mouth, and the top's tree is delayed at the
root until its registers see the edge with the slices' registers.

A budget is an external delay in ps, counted from the mean clock arrival at
the slice's own registers, as the slice constraint set and the sign-off port
entries count it. The first budget was set from the floorplan before any
layout existed (Velar-ROP specification, Timing budgets). Once both levels
are routed and extracted, we time the whole design flat, measure what the top
really takes at each port in each of the eight places, and set the budget
once more from that run. This note keeps both budgets and the instance that
set each figure.

Port groups
-----------

Ports that run between the same logic in the top and the slice share one
group and one budget.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Direction
     - End in the top
     - First budget, min / max
   * - Quad link
     - ``q_valid``, ``q_data``
     - in
     - link stage at the channel mouth
     - 0 / 400 ps
   * - Credit
     - ``q_credit``
     - out
     - distributor credit count
     - 0 / 400 ps
   * - Resolve link
     - ``r_valid``, ``r_data``
     - out
     - receive FIFO
     - 0 / 400 ps
   * - Resolve ready
     - ``r_ready``
     - in
     - receive FIFO
     - 0 / 400 ps
   * - Reset
     - ``rst_n``
     - in
     - link-stage reset register
     - 0 / 400 ps
   * - Busy
     - ``busy``
     - out
     - enable of the slice clock gate at the line end
     - 0 / 600 ps
   * - Scan, func mode
     - ``scan_in``, ``scan_out``
     - in, out
     - top scan ports, wired straight through
     - 0 / 400 ps
   * - Scan, shift mode
     - ``scan_in``, ``scan_out``
     - in, out
     - top scan ports, wired straight through
     - 0 / 2500 ps

The scan ports are timed in both modes. The scan flops keep their setup and
hold checks on SI while ``scan_en`` is low, so in ``func`` the scan ports
take the same 400 ps as the link ports. In ``shift`` every port has 2.5 ns,
and we judge the scan ports only. ``test_mode`` and ``scan_en`` are held by
case analysis in both modes, so they have no timed path and keep their first
budget.

Reference and windows
---------------------

For every port, instance and corner the flat run gives arrival and required
times at the slice's side of the port. We subtract the slice's reference M
from each and turn it into an external delay, the number that
``set_input_delay`` or ``set_output_delay`` would carry.

.. list-table::
   :header-rows: 1

   * - Figure
     - Input
     - Output
     - Rule for the budget
   * - Top's latest
     - A\ :sub:`max` - M
     - T - U\ :sub:`setup` - (R\ :sub:`max` - M)
     - maximum at least this
   * - Top's earliest
     - A\ :sub:`min` - M
     - U\ :sub:`hold` - (R\ :sub:`min` - M)
     - minimum at most this
   * - Slice's setup limit
     - R\ :sub:`max` - M
     - T - U\ :sub:`setup` - (A\ :sub:`max` - M)
     - maximum at most this
   * - Slice's hold limit
     - R\ :sub:`min` - M
     - U\ :sub:`hold` - (A\ :sub:`min` - M)
     - minimum at least this

Here A and R are the arrival and required times at the slice's cells on the
port net, M is the slice's mean register clock arrival, T is the period
(943 ps in ``func``, 10 ns in ``shift``) and U the clock uncertainty (28 ps
for setup, 8 ps for hold). For an input the top launches the data and the
slice captures it. For an output it is the other way round.

Each port and instance thus has a window for the budget's maximum, from the
top's latest figure to the slice's setup limit, and one for its minimum, from
the slice's hold limit to the top's earliest figure. The width of a window is
the flat slack through the port. The budget cuts it into the slack left to
the top and the slack left to the slice, and the worst of each over the
group, the eight instances and both corners is what the record gives.

Measurement
-----------

* The figures come from our own flat timing sessions of ``rop_top`` with all
  eight slices: both levels' final netlists, each level's extracted SPEF (the
  slice's read under every instance), the top's constraints of each mode, and
  5% OCV. We read SS and FF for every figure and keep the worst, because the
  slice is signed off at both corners under the one set.
* OpenSTA has no timing node on a hierarchical pin. Each port is therefore
  timed at the slice's own cells on its net, the loads of an input and the
  driver of an output. Most of them are the port buffers beside the pins.
  Where a hold buffer comes first, the wire up to it counts against the top.
* M is found as the constraint set finds it, the mean over the slice's
  ``clk`` registers of the midpoint between early and late clock arrival.
  SRAM clock pins are left out, as in sign-off. The constraint set refers to
  the one register nearest that mean, a few ps away from it.
* Period and uncertainty are read from the sessions themselves.
* The slice constraint set drives every input with a BUFx2 and loads every
  output with 20 fF, the wire of a channel to the strip, under a slew limit
  of 120 ps at the pin (5 fF and no such limit up to route 4 of the top,
  whose upper slices' outputs then arrived at the strip with up to 394 ps). The record also gives the worst slew at the slice's cells
  on the port nets and the worst total load on its output drivers, so that
  these two models can be checked against the real neighbours.

Rebudget
--------

The new budget of a group follows what the top takes, plus a margin, and
leaves the rest to the slice:

* maximum: the top's latest figure over the group plus the top's share,
  rounded up to a whole ps
* minimum: the top's earliest figure minus the top's share, rounded down to
  a whole ps

The top's share is a margin of 30 ps, about 3% of the period, where the
group's window is at least twice as wide. It covers the few ps between the
reference register and the mean, the short wire from the pin to the
slice's cell, and a later top ECO on these nets (a resized driver or an
added hold buffer, 10 to 20 ps at SS) without a further rebudget. Where
the window is narrower, the top and the slice get half of it each, so
that neither side is given a negative slack that the flat run does not
show. Where the window is closed, the top keeps the whole margin and the
slice must close the rest in its own layout.

The slice's slack under the new budget is what its own sign-off will see,
except for the difference between the BUFx2 driver and 20 fF load of the
constraint set and the real ones, and for the clock path in the top. Where
a window is closed, no budget closes both sides, and the record shows the
negative slack on the slice's side. The slice must then change, and the
budget is not moved to hide it.

Note that the port which takes most from the top sets the budget of its
whole group. A port with a short path on the top's side but a long one in
the slice can then show negative slack under the group's budget although
its own window is open. Such a case is closed in the slice or the top, or
the port gets a group of its own.

The new budget replaces the group's delays in the slice constraint set and
the port entries of the slice's sign-off setup: ``scripts/measure/budgets.tcl``
writes both as files (``rop_slice_budgets.sdc`` and ``rop_slice_ports.toml``
in its output folder), and they are copied between the generated markers of
``constraints/rop_slice.sdc`` and into ``signoff/rop_slice.toml``. Both
levels and the flat run are then timed again.

Earlier working figure
----------------------

The first rebudget came from the flat run on the first routed top (run
record rop_top route 3, sessions of 2026-12-24), whose 502 router
violations and setup, hold and slew misses were still open. It is kept
here as an earlier working figure and was never adopted. Its new budgets,
min / max in ps, were: quad link -20 / 460 (top's latest +424 at
``u_slice6``), credit -70 / 250, resolve link -110 / 420, resolve ready
20 / 360, reset 30 / 470, busy -50 / 680 (+649 at ``u_slice6``, before the
link stage took ``busy`` one cycle late) and scan in ``func`` -20 / 710.
The record below replaces it.

Record
------

.. BEGIN GENERATED by scripts/measure/budgets.tcl, do not edit by hand

Run
~~~

Flat sessions func_FF, func_SS of 2026-12-27 05:19 UTC, with extracted parasitics, on build/signoff_r9i/layout/final.v, build/signoff/rop_slice/layout/final.v, build/signoff_r9i/parasitics/SS.spef, build/signoff/rop_slice/parasitics/SS.spef.
The margin is 30 ps.

Budgets by group
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - First budget, min / max
     - Top's latest
     - Set by
     - Top's earliest
     - Set by
     - New budget, min / max
   * - Quad link
     - 0 / 400
     - +448
     - u_slice6, SS
     - +4
     - u_slice3, FF, q_data[113]
     - -7 / 478
   * - Credit
     - 0 / 400
     - +302
     - u_slice5, SS
     - -21
     - u_slice1, FF
     - -36 / 333
   * - Resolve link
     - 0 / 400
     - +470
     - u_slice5, SS
     - -30
     - u_slice3, SS, r_data[8]
     - -61 / 500
   * - Resolve ready
     - 0 / 400
     - +373
     - u_slice6, SS
     - +25
     - u_slice3, FF
     - 0 / 385
   * - Reset
     - 0 / 400
     - +386
     - u_slice6, SS
     - +27
     - u_slice3, FF
     - 2 / 401
   * - Busy
     - 0 / 600
     - +424
     - u_slice7, SS
     - -17
     - u_slice1, FF
     - -33 / 454
   * - Scan, func mode
     - 0 / 400
     - +654
     - u_slice6, SS, scan_in[0]
     - +10
     - u_slice3, FF, scan_in[3]
     - -2 / 657
   * - Scan, shift mode
     - 0 / 2500
     - not timed
     -
     -
     -
     -

Slack that each budget leaves, worst over the group, the instances and both corners:

.. list-table::
   :header-rows: 1

   * - Group
     - Budget
     - Top, setup
     - Top, hold
     - Slice, setup
     - Slice, hold
   * - Quad link
     - First
     - -48
     - +4
     - +107
     - +18
   * - Quad link
     - New
     - +30
     - +11
     - +29
     - +11
   * - Credit
     - First
     - +98
     - -21
     - +283
     - +51
   * - Credit
     - New
     - +31
     - +15
     - +350
     - +15
   * - Resolve link
     - First
     - -70
     - -30
     - +293
     - +19
   * - Resolve link
     - New
     - +30
     - +31
     - +193
     - -42
   * - Resolve ready
     - First
     - +27
     - +25
     - -3
     - +24
   * - Resolve ready
     - New
     - +12
     - +25
     - +12
     - +24
   * - Reset
     - First
     - +14
     - +27
     - +16
     - +22
   * - Reset
     - New
     - +15
     - +25
     - +15
     - +24
   * - Busy
     - First
     - +176
     - -17
     - -6
     - +48
   * - Busy
     - New
     - +30
     - +16
     - +140
     - +15
   * - Scan, func mode
     - First
     - -254
     - +10
     - +260
     - +14
   * - Scan, func mode
     - New
     - +3
     - +12
     - +3
     - +12

The slice's own side of the window, the budget at which the slice's worst path through the group has zero slack:

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Slice's limit
     - Set by
     - Port
   * - Quad link
     - setup
     - +507
     - u_slice6, SS
     - q_valid
   * - Quad link
     - hold
     - -18
     - u_slice1, FF, q_data[118]
     - q_data
   * - Credit
     - setup
     - +683
     - u_slice7, SS
     - q_credit
   * - Credit
     - hold
     - -51
     - u_slice1, FF
     - q_credit
   * - Resolve link
     - setup
     - +693
     - u_slice4, SS
     - r_valid
   * - Resolve link
     - hold
     - -19
     - u_slice1, FF, r_data[4]
     - r_data
   * - Resolve ready
     - setup
     - +397
     - u_slice4, SS
     - r_ready
   * - Resolve ready
     - hold
     - -24
     - u_slice3, FF
     - r_ready
   * - Reset
     - setup
     - +416
     - u_slice6, SS
     - rst_n
   * - Reset
     - hold
     - -22
     - u_slice3, FF
     - rst_n
   * - Busy
     - setup
     - +594
     - u_slice2, SS
     - busy
   * - Busy
     - hold
     - -48
     - u_slice0, FF
     - busy
   * - Scan, func mode
     - setup
     - +660
     - u_slice5, SS, scan_in[2]
     - scan_in
   * - Scan, func mode
     - hold
     - -14
     - u_slice2, FF, scan_in[0]
     - scan_in

Figures by port
~~~~~~~~~~~~~~~

Inputs, arrival at the slice pin:

.. list-table::
   :header-rows: 1

   * - Port
     - Mode
     - Latest
     - Set by
     - Earliest
     - Set by
   * - ``q_valid``
     - func
     - +448
     - u_slice6, SS
     - +55
     - u_slice1, FF
   * - ``q_data``
     - func
     - +444
     - u_slice6, SS, q_data[2]
     - +4
     - u_slice3, FF, q_data[113]
   * - ``r_ready``
     - func
     - +373
     - u_slice6, SS
     - +25
     - u_slice3, FF
   * - ``rst_n``
     - func
     - +386
     - u_slice6, SS
     - +27
     - u_slice3, FF
   * - ``scan_in``
     - func
     - +654
     - u_slice6, SS, scan_in[0]
     - +10
     - u_slice3, FF, scan_in[3]

Outputs, required time at the slice pin:

.. list-table::
   :header-rows: 1

   * - Port
     - Mode
     - Setup
     - Set by
     - Hold
     - Set by
   * - ``q_credit``
     - func
     - +613
     - u_slice5, SS
     - +29
     - u_slice1, FF
   * - ``r_valid``
     - func
     - +445
     - u_slice5, SS
     - +15
     - u_slice1, FF
   * - ``r_data``
     - func
     - +573
     - u_slice5, SS, r_data[63]
     - +38
     - u_slice3, SS, r_data[8]
   * - ``busy``
     - func
     - +491
     - u_slice7, SS
     - +25
     - u_slice1, FF
   * - ``scan_out``
     - func
     - +331
     - u_slice5, SS, scan_out[2]
     - -28
     - u_slice2, FF, scan_out[3]

Slew at the slice's cells on the port nets and total load on its output drivers, worst in each group:

.. list-table::
   :header-rows: 1

   * - Group
     - Slew, ps
     - Set by
     - Load, fF
     - Set by
   * - Quad link
     - 407
     - u_slice5, SS, q_data[32]
     -
     -
   * - Credit
     - 127
     - u_slice4, SS
     - 36.8
     - u_slice4, FF
   * - Resolve link
     - 144
     - u_slice5, SS, r_data[23]
     - 42.2
     - u_slice5, FF, r_data[23]
   * - Resolve ready
     - 282
     - u_slice4, SS
     -
     -
   * - Reset
     - 266
     - u_slice4, SS
     -
     -
   * - Busy
     - 29
     - u_slice4, SS
     - 29.2
     - u_slice4, FF
   * - Scan, func mode
     - 242
     - u_slice6, SS, scan_in[0]
     - 33.5
     - u_slice7, FF, scan_out[2]

Ports with no timed path in their mode:

* Quad link: ``q_data[155]``, ``q_data[156]``, ``q_data[157]``

No shift session was usable, so the scan chains in shift mode are not measured.

.. END GENERATED

Status
------

The record above comes from the flat run on route 9 of the top after its
second ECO (variant ``r9i``, run record rop_top route 9, second ECO),
signed off at both levels, in which flat timing passes in both modes at SS
and FF (setup +11.1 ps at SS, hold +5.6 ps at FF) and core skew holds
(91.2 ps at SS, 79.9 ps at FF). The record from the same route before that
ECO (variant ``r9e``, flat setup -26.2 ps) is replaced here. Under the
first budget the top takes more than the budget on five groups (setup of
the quad link by 48 ps, of the resolve link by 70 ps and of the scan inputs
in the functional mode by 254 ps, hold of the credit by 21 ps and of
``busy`` by 17 ps), and the slice's own side covers each of them.

The new budget is adopted. It stands between generated markers in the
slice constraint set, ``constraints/rop_slice.sdc``, and in the port
entries of ``signoff/rop_slice.toml``. Only the resolve link's minimum has a
closed window, so the slice had to close 41.9 ps of hold on its outputs in
its own layout. Route 3 of the slice missed the new budget there alone, by
8.3 ps at FF in its own sign-off, and route 4 was built under it from a
clean checkout and signed off (run record rop_slice route 4). Its abstract
is the same file as route 3's, so route 9 of the top was signed off again
on route 4's views and layout (variant ``r9j``, run record rop_top route 9,
slice route 4).

Flat timing on that pair passes in both modes at SS and FF: setup +11.2 ps
at SS and hold +1.0 ps at FF, both inside a slice, and across the boundary
setup +32.5 ps into the slices and hold +32.7 ps out of them at FF (on
``r9i``: +24.9 and +8.7 ps). Core skew is 88.6 ps at SS and 71.3 ps at FF.
The same run, measured against the adopted budget, leaves each side this
slack in ps, worst over the group, the eight places and both corners:

.. list-table::
   :header-rows: 1

   * - Group
     - Adopted, min / max
     - Top, setup
     - Top, hold
     - Slice, setup
     - Slice, hold
   * - Quad link
     - -7 / 478
     - +33
     - +13
     - +73
     - +2
   * - Credit
     - -36 / 333
     - +29
     - +15
     - +345
     - +17
   * - Resolve link
     - -61 / 500
     - +34
     - +30
     - +85
     - -13
   * - Resolve ready
     - 0 / 385
     - +8
     - +28
     - +29
     - +56
   * - Reset
     - 2 / 401
     - +14
     - +26
     - +18
     - +18
   * - Busy
     - -33 / 454
     - +27
     - +16
     - +64
     - +21
   * - Scan, func mode
     - -2 / 657
     - +3
     - +14
     - -8
     - +14

Two figures on the slice's side are negative although the slice meets the
budget in its own sign-off, and both come from what the slice alone cannot
see. The scan inputs of the upper slices reach their pins with up to
226 ps of slew up the channels, where the constraint set drives them with
a BUFx2 (``u_slice4``, ``scan_in[3]``, 8 ps late at SS). At the resolve
outputs the load matches the model (19.7 fF against 20 fF), but in the
flat run the 5% OCV acts on the top's part of the clock path as well, so
early and late arrival at a slice register lie about 41 ps apart at FF
against some 16 ps in the slice alone, and the early launch sits further
before the reference (``u_slice4``, ``r_data[55]``, 13 ps early at FF).
Each path through these ports still has positive slack in the flat run,
because the port that sets the top's figure is another one in both groups
(``u_slice7``, ``scan_in[1]``, and ``u_slice3``, ``r_data[8]``). We keep
the model, and the flat run stays the judge of the whole.

The shift-mode sessions are left out of the record, since OpenSTA passes
no clock through a clock gate whose test enable is held at 1, so in shift
mode no clock reaches the slices' registers in the flat run.
