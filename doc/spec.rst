Velar-ROP specification
=======================

Velar-ROP is the render output unit of our mobile GPU. It blends shaded quads
into a 32x32-pixel tile held on chip at 4x MSAA, resolves each finished tile
to one colour per pixel and writes it to memory over a 128-bit AXI4 write
master. The GPU carries two units, one for each pair of shader clusters, on
one register ring. We build the unit in ASAP7 at 1.06 GHz as eight copies of
one hardened slice partition and a top level, about 221,000 cells and 32
SRAMs in all.

Ports, beat formats, registers, the blend and resolve arithmetic and the
outcome wherever requests meet are given in the Velar-ROP interface
specification. This note gives the structure behind them, the floorplan and
clocking, and the numbers that implementation and verification work to.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells, estimate
   * - top
     - ``rop_top``
     - 1
     - 13,000
   * - slice partition
     - ``rop_slice`` (``LANES = 2``)
     - ``u_slice0`` to ``u_slice7``
     - 26,000 each

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic on it
   * - ``clk``
     - 0.943 ns (1.06 GHz)
     - Fragment input, distributor, links, slices (through their gates),
       core copy of the registers, write-out and AXI master
   * - ``ring_clk``
     - 5.0 ns, asynchronous to ``clk``
     - Ring node only

The slices have ``clk`` alone. We sign off setup at SS (0.63 V, 100 C) and
hold at SS and FF.

There are two modes, ``func`` and ``shift``. In ``shift`` both clocks run at
10.0 ns, and ``scan_en`` and ``test_mode`` are high. ``test_mode`` holds every
clock gate open and takes both resets straight from their pins.

Data flow
---------

A fragment beat is accepted at the west edge into a two-entry skid buffer, so
``frag_ready`` comes from a register, through one AND gate with the core
reset. The owner of a quad is decoded in this input stage. The distributor
sends each quad on the link of its owner, and tile start, tile end and
configuration beats on all eight links, in stream order on each. The quad
data runs on one 160-bit bus along the strip of top logic to a link stage
for each slice at its channel mouth.

In the slice, a beat lands in the input buffer. Two blend lanes turn each
quad into word jobs, read-modify-write the tile buffer in four single-port
banks and forward a result to the next hit on the same word. At a tile end
the buffer passes to resolve, which returns packed 64-bit words through an
8-word output FIFO. The top collects them in a receive FIFO per slice, and a
merge at the centre of the strip builds the AXI bursts.

Owner map
~~~~~~~~~

Quad (qx, qy) goes to slice ``qx[2:0] ^ {qy[0], qy[1], qy[2]}``. The map has
these properties, which we checked for every position of a tile:

* Any eight consecutive quads along a row or a column meet eight different
  slices, and so does every aligned block of 4x2 or 2x4 quads.
* Each quad row meets each slice exactly twice, once with ``qx[3] = 0`` and
  once with ``qx[3] = 1``. Every slice therefore returns two words for every
  tile row, which the merge relies on.
* A slice owns 32 quads of a tile. Pixel (x, y) is kept at bank address
  ``{y[4:1], x[4], y[0], x[0]}``.

Link credits
~~~~~~~~~~~~

* The top holds 4 credits for each link after reset, spends one for each
  beat and regains one for each cycle in which ``q_credit`` is high.
* The link register at the mouth is a plain pipeline stage. It never holds a
  beat, so it is not a credit slot. The slice holds all four beats itself, in
  a receive register and a three-entry FIFO, or in a four-entry buffer whose
  newest entry serves as the receive register.
* ``q_credit`` pulses for one cycle when a beat leaves the slice's input
  buffer. A quad leaves once both lanes have passed it. A tile start, tile
  end or configuration beat leaves once it has taken effect.
* A broadcast beat is sent only in a cycle where all eight links hold a
  credit, and it spends one credit on each.
* The distributor sends nothing on any link until ``configured`` is high.
  Pending configuration words go out ahead of the next quad and ahead of a
  tile start or tile end.

At most six quads of one slice can therefore stand ahead of a tile end, four
covered by the credits and two in the skid buffer.

Lanes and the bank schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane w owns word w of every pixel, which holds samples 2w (bits 31:0) and
2w + 1 (bits 63:32). A pixel with a covered sample in word w gives lane w one
word job. The lanes walk the input buffer with their own read pointers, and
an idle lane issues its first job straight from the receive register.
Configuration and tile-end beats wait until both lanes have written every
earlier job, so one blend-state table serves both lanes and no job sees a
state written after its quad.

Bank ``2b + w`` holds word w of buffer b. Lane 0 uses banks 0 (buffer A) and
2 (buffer B), lane 1 banks 1 and 3.

A job read at edge t has its data registered at t+1, its stage-1 register
loaded at t+2 and its result written at t+3, when the lane's forward register
loads the same value. The lane follows these rules:

* A lane may start a read at edge t unless it started one at t-1 or t-3. The
  write of the job read at t-3 takes the single port at t. A job read at t-1
  would load its stage-1 register at the edge where its predecessor's result
  is written, before the forward register holds it.
* Every issued job counts for this rule, also one that skips the bank read
  because its word is invalid, since its write still lands three edges later.
* A job on the same word as the job read at t-2 takes the forward register in
  stage 1 instead of the bank data, because its read came one edge before
  that write. The compare covers the 10-bit tile pixel index
  ``{y[4:0], x[4:0]}`` and the buffer bit, is made at issue and is
  registered. A job read at t-4 or earlier wrote before our read, so no
  other forward is needed.

Jobs therefore stay at least two cycles apart, a full quad costs a lane 8
cycles, and the first job of an idle lane goes at once in either phase. The
table shows three hits on one word arriving back to back at an idle lane,
with the first read at edge 3 as in the latency count. A value vN is the word
after N of the three writes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Bank
     - Read data register
     - Stage-1 register
     - Forward register
   * - 3
     - read J1 (v0)
     -
     -
     -
   * - 4
     -
     - J1, v0
     -
     -
   * - 5
     - read J2 (v0)
     -
     - J1, from bank v0
     -
   * - 6
     - write J1 v1
     - J2, v0
     -
     - v1
   * - 7
     - read J3 (v1)
     -
     - J2, from forward v1
     -
   * - 8
     - write J2 v2
     - J3, v1
     -
     - v2
   * - 9
     -
     -
     - J3, from forward v2
     -
   * - 10
     - write J3 v3
     -
     -
     - v3

J3 reads v1 from the bank at edge 7, and the forward gives it v2. A lane
whose first read falls on an even edge runs the same table one edge later.

Two-stage blend and the forward
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A single-stage blend (destination select, factor select, 8x8 products with
their rounding, equation, clamp and write mask) adds up to about 1.4 ns in
LVT and 1.15 ns in SLVT at SS, from the Liberty tables, against about 0.76 ns
of logic in one stage. We cut it after the products.

* Stage 1 ends in the stage-1 register. It contains the destination select,
  the factor select and the 8x8 products, and carries the operands that stage
  2 needs (the source and destination channels for min, max and the write
  mask, the codes and the coverage).
* Stage 2 runs from that register to the result. It contains the rounding of
  the products, the equation, the clamp, the write-mask merge and the covered
  select. The result drives the bank write data and the forward register.
* Each lane has two blenders, one for each sample of its word.

The forward path (forward register to the destination select) starts stage
1, so it costs one 2:1 select in front of the factor select.

Valid bits
~~~~~~~~~~

* Each word of each buffer has a valid bit in flip-flops, 512 a slice.
* A buffer's bits clear in one cycle when the buffer takes a tile start.
* A job sets its word's bit at an edge from its issue to its write. A job on
  an invalid word skips the bank read and takes the tile's clear colour.
* The destination is chosen in the order forward, clear colour, bank. When
  the bit is set late, the job two places behind the first hit on a word
  still finds it low, so the forward must come first.
* Resolve puts the clear colour in place of every invalid word.

Tile buffers and their swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Buffer A is banks 0 and 1, buffer B banks 2 and 3. One buffer blends while
the other resolves, and they swap at every tile, so blend and resolve never
meet on a bank. Each buffer has a tile context (format and clear colour)
taken from its tile-start beat.

* A tile start takes a free buffer and clears its valid bits. After reset,
  when both are free, either may be taken.
* A tile end takes effect once both lanes have passed it and the last write
  of its tile lands, at that write's edge at the earliest. The blend buffer
  then becomes the resolve buffer, but only if the other buffer is free, so
  in effect the tile end waits for the earlier resolve to finish.
* A resolve buffer is free when its last word has been read.
* A tile end that finds the earlier resolve still running waits at the head
  of the input buffer with everything behind it, so a tile start always
  finds a free buffer. The link credits then run out, and the distributor
  stalls that link and every broadcast.

Resolve and write-out order
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Resolve reads both banks of its buffer at one address, one pixel a cycle,
averages the four samples and packs the tile's format. It returns one 64-bit
word of two pixels every two cycles, 64 words a tile, into the output FIFO,
and it pauses while that FIFO is full. Words leave row by row from pixel row
0 to 31, and in each row the quad with ``qx[3] = 0`` comes first, px 0 in the
low half. In row y the addresses are ``{y[4:1], x4, y[0], x0}`` for x4 and x0
counting from 0 to 1, x0 fastest.

Merge and AXI bursts
~~~~~~~~~~~~~~~~~~~~

Each tile row is one INCR burst at ``base + y * pitch`` with ID 0, 8 beats
for the 32-bit formats and 4 for RGB565. Rows of a tile leave in order and
tiles in the order of their tile starts.

* For a 32-bit format, beat k of row y holds pixels 4k to 4k + 3, the words
  of quads 2k and 2k + 1 from their two owners, low pixel first.
* For RGB565, beat k holds pixels 8k to 8k + 7 from the four owners of quads
  4k to 4k + 3.
* A tile is done at its last write response. A response other than OKAY sets
  the sticky error bit, and the tile still counts as done.

A burst never crosses a 4 KB boundary. ``TILE<d>_BASE`` and the pitch field
are multiples of 128 bytes, and their bits 6:0 are not stored and read as 0.
Every row burst then starts at a multiple of 128 and spans 128 bytes (64 for
RGB565), and since 4096 is a multiple of 128 it ends in the page where it
starts. This holds for any pitch, also one that is not a power of two, such
as 2,688 bytes (21 x 128).

Descriptor queue
~~~~~~~~~~~~~~~~

The top keeps base, pitch and format of up to four tiles in an in-order
queue.

* An entry is pushed from the core copy when a tile start passes the
  distributor, so later descriptor writes affect only later tile starts. The
  tile-start link beat carries the format and clear colour read at the same
  time.
* It is freed after the tile's last W beat, before the write responses.
* A tile start waits at the distributor while the queue is full.

Four entries cover one tile blending, one resolving, one draining through
the FIFOs and one tile start ahead of them. A stream of small tiles can
still fill the queue, and the wait then holds the next tile start.

Register ring and crossings
---------------------------

The ring is a daisy chain on ``ring_clk`` with one node in each unit. Each
node passes every flit from ``ring_in`` to ``ring_out`` in one ring cycle.

* A node serves a flit whose acknowledge bit is clear and whose hop count is
  0. It sets the acknowledge bit, and for a read it replaces the data with
  the register's value.
* A node decrements the hop count of every other flit whose acknowledge bit
  is clear, also while it is in reset, where hop 0 becomes 15. A flit for a
  unit in reset therefore reaches no other unit with hop 0.
* The pass-through stage (``ring_out_valid``, ``ring_out_data``) has no
  reset. It loads from ``ring_in`` at every ``ring_clk`` edge and is the only
  path that works in reset.

The architectural registers sit in the ring node. Each served write is also
pushed into an 8-entry asynchronous FIFO (Gray pointers, two-flop
synchronizers) to the core copy. The core side pops every entry within a few
``clk`` cycles, whatever the fragment stream does. One write per ring cycle
is one write per 5.3 ``clk`` cycles, so the FIFO never fills.

* A blend-state word written into the core copy sets its pending bit. The
  distributor sends every pending word, at its latest value, as a
  configuration beat. Sending a word clears its bit unless the word is
  rewritten in the same cycle.
* Descriptors are read from the core copy when a tile start is pushed into
  the descriptor queue.
* A ``CONTROL`` write with bit 0 set gives a one-cycle ``error_clear`` pulse
  in ``clk``.

After the last reset of either domain has ended, the ring node re-sends
every blend-state and descriptor word (28 words) through the FIFO, and
``configured`` rises in ``clk`` once the last of them has been applied.
``frag_ready`` stays low until then. A write served during the refresh joins
the same FIFO in ring order, so the core copy ends with the latest value.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Method
   * - Served writes and the refresh
     - ring to core
     - 8-entry FIFO, Gray pointers, two-flop synchronizers
   * - ``idle``, ``error``
     - core to ring
     - ``rop_sync`` for each signal
   * - ``tiles done``
     - core to ring
     - 16-bit Gray count and two-flop synchronizers. It steps at most once
       in 32 cycles, one write response for each row of a tile
   * - ``rst_n``, ``ring_rst_n``
     - each into both domains
     - ``rop_reset_sync``, four instances

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in each domain that they reach. The top has four
synchronizers, ``rst_n`` and ``ring_rst_n`` each into ``clk`` and into
``ring_clk``. Every other register has a synchronous reset from its domain's
copy, or none where its contents are qualified by a valid bit that resets.
The ring pass-through stage has none.

* ``frag_ready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are each
  a register ANDed with the synchronized core reset, whose asynchronous
  assertion holds them low at every ``clk`` edge at which ``rst_n`` is low,
  power-up included.
* Each slice's ``rst_n`` is the top's synchronized core reset registered
  once more at the slice's link stage. The slice leaves reset one cycle after
  the top, and its clock gate is open while the core reset is asserted.
* Either reset clears both pointers of the crossing FIFO, each through the
  other domain's synchronized copy of that reset.

What each reset does at the ports is given in the Velar-ROP interface
specification (Clocks and resets).

Each reset must be held low for at least 8 cycles of ``ring_clk`` (40 ns)
with both clocks running. We add the chain that a reset must clear end to
end. The steps partly overlap, so the sum is an upper bound.

.. list-table::
   :header-rows: 1

   * - Step
     - ``ring_clk`` cycles
   * - The assertion arrives just after a ``ring_clk`` edge
     - 1
   * - The reset's two-flop synchronizer into the other domain, both stages
       counted, without relying on the asynchronous assertion
     - 2
   * - A crossing FIFO pointer, cleared in its own domain, reaches the other
       domain through its two-flop Gray synchronizer
     - 2
   * - One edge more for a first stage that samples the pointer as it changes
     - 1
   * - The ring pass-through stage empties the flit that it held at the
       assertion
     - 1
   * - The slice's registered reset (link stage, then the slice registers),
       two or three ``clk`` edges, under 3 ns
     - 1
   * - Total
     - 8

The testbench applies each reset at this length, alone and together, from a
random start state, in mid-traffic and in each cycle of a ring-to-core
transfer, and makes an access in the first cycle after the reset ends.

Clock gating and idle
---------------------

One clock gate per slice (``u_slice_gate0`` to ``u_slice_gate7``) sits in the
top next to the core clock root. Its enable is the OR of:

* the slice's ``busy`` output, one cycle late (a flop in the link stage)
* a beat waiting in the slice's link stage
* a flop set by every link transfer, which keeps the gate open in the cycle
  after each one
* the core reset, while asserted
* ``test_mode``, on the gate's test enable

``busy`` is a register or a small OR of registers. It covers the input
buffer, the lanes, the resolve, the output FIFO and every output register.
While it is low, no clock edge may change a slice register, so every output
register (``q_credit``, ``r_valid`` and the rest) must be back at its idle
value before ``busy`` falls. It rises at the edge at which the slice takes a
beat, since the beat's input-buffer slot turns full there.

The gate takes ``busy`` one cycle late. ``busy`` leaves the slice late in the
cycle, and the gate sees the clock one insertion delay before the slice's
registers; taken directly, it missed setup at the gate by 29 ps in sign-off
and by 58 ps in flat timing (run record rop_top route 4). The transfer flop
keeps the gate open until the late copy follows, and once ``busy`` falls the
gate stays open one cycle longer, an edge at which no slice register changes.

The gate's cell delay and the top tree from the gate to the slice pin add
insertion delay. The top tree balances it against the top's own flops, and
the slice port budget absorbs it in all eight places.

Clock balance across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Core skew across both levels must stay within 100 ps at SS and FF. The
slice's own tree spreads its registers over about 90 ps at SS (87.3 ps on
route 6, 90.5 ps on route 7, flat), so the top's registers must sit inside
the slices' window with about 10 ps to spare. We balance the top tree to
these targets:

* Every group of top registers on one clock net, below a gate or on the
  tree itself, is clocked within 12 ps of the latest group. Gated groups
  that meet a slice port (link stages, receive FIFOs, the gates' enable
  flops) are such groups like any other.
* The mean clock arrival of the top's registers is within 10 ps of the
  slices' registers' mean. The eight slice pins are within 14 ps of each
  other after padding.

The mean is the figure that matters twice: the port budgets of both levels
count from it, and with the top's registers centred on the slices' window
the top's 52 ps spread keeps about 20 ps from either edge. While the tree is
built only placement estimates exist, so the slices' mean is taken as the
mean slice pin arrival plus the slow view's insertion delay (its latest
register, 290.1 ps) plus a correction of 12 ps (``CLOCK_SLICE_OFFSET``).
The correction comes from the flat run on route 7 at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement estimate
     - Routed, flat
   * - Top registers, mean late arrival
     - 583.5 ps
     - 577.4 ps
   * - Slice pins, mean late arrival
     - 337.7 ps
     - 352.7 ps
   * - Slice registers, mean late arrival
     -
     - 639.5 ps

In the flat run the slices' registers sit 286.8 ps after their pins on the
mean and up to 323 ps at the latest, against the view's 290.1 ps for the
latest, because the view gives the insertion as one figure at its own input
slew and the top's long lines deliver a slower edge. With the pins 15 ps
later once routed and the top's tree 6 ps earlier, the estimate should aim
286.8 + 15 + 6 = 307.8 ps after the slice pins, the view's insertion plus
17.7 ps. Route 8 was built with 12 ps, which had the 6 ps of the top's tree
the wrong way round, so its top's mean aims about 6 ps early, inside the
10 ps tolerance.
Route 7 aimed at the slices' middle 44 ps before the view's latest register
instead, and its top came out 52 ps early (core skew 123.8 ps at SS).

Route 8's flat run at SS shows the relation is less stable than that
derivation assumed. Its tree reached its target on estimates (617.3 ps
against 615.8 ps), but once routed the top's registers averaged 619.0 ps
late (580.4 ps midway) and the slices' 601.1 ps (560.7 ps midway): the top
came out 18 ps late, where route 7 predicted about 6 ps early, and core
skew was 101.2 ps (top 596.0 to 650.7 ps, slices 549.5 to 641.1 ps). At FF
the two means matched (346.0 and 345.6 ps) and core skew was 82.3 ps.
Route 9 takes the correction from route 8's outcome: 12 - 18 = -6 ps, which
would have put route 8's top at 578 to 633 ps and its core skew at about
92 ps at SS. At FF the top then comes about 10 ps early, inside the
tolerance.

Fine-grained gates sit on register groups that share an enable. In the
slice these are the input buffer entries, the lane data registers, the
blend-state words, the tile contexts and the output FIFO entries. In the top
they are the skid buffer, link stages, receive FIFO entries, descriptor
queue, core copy and ring registers. Small control registers have none.

With no tile in flight, every ``busy`` is low and all eight gates close. What
stays clocked is the top tree up to the eight gates, the control flops of the
input stage, distributor, merge and AXI master, the core side of the
crossing FIFO, and the ring node at 200 MHz.

Scan
----

* Flops are SDFH scan cells, which have no asynchronous reset, so no
  register outside the reset synchronizers has one. The flops of the reset
  synchronizers stay out of the chains, and ``test_mode`` bypasses them.
* Each slice has 4 chains on ``scan_in[3:0]`` and ``scan_out[3:0]``.
* The top has ``scan_in`` and ``scan_out[35:0]``. Bits 4s + c are chain c of
  ``u_slice<s>``, wired straight through. Bits 32 to 34 are the top's three
  ``clk`` chains and bit 35 its ``ring_clk`` chain.
* Chains are stitched by location, per slice and per clock domain. No chain
  mixes ``clk`` and ``ring_clk`` or ends on a synchronizer's first stage.
* In the RTL, the ``scan_out`` bits of chains that the flow stitches are tied
  low and ``scan_en`` is unread. Both are listed as inserted in the sign-off
  setup.
* Shift runs at 100 MHz on both clocks with ``test_mode`` high.

Floorplan
---------

Slice
~~~~~

The slice is a rectangle near 3:2 at 54% starting utilization, counting
cells, taps and macros, routed on M1 to M6. The flow sets the outline from
the synthesized cell area. Until then we plan with the estimate below.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um²)
   * - Scan flops, SDFHx1 at 0.36 um²
     - about 4,500
     - 1,640
   * - Other cells, about 0.08 um² each
     - about 21,500
     - 1,720
   * - Tap cells
     -
     - 70
   * - Banks, ``fakeram7_128x64``, 16.72 x 21.60 um
     - 4
     - 1,445
   * - Total
     -
     - 4,875
   * - Outline at 54%
     -
     - 9,030, about 116 x 78 um

We plan with 120 by 80 um. The flops are the input buffer (640), the
blend-state table (472), the valid bits (512), the lane pipelines (about
1,600), the output FIFO (512) and the resolve and control registers.

* Banks 0 and 2 are stacked on the west edge (MY, pins facing east), banks 1
  and 3 on the east edge (R0, pins facing west), flush with the core edge in
  the northern part. Two banks take 43.2 um of the height and leave the
  southern 35 um for the input buffer, the output FIFO and the pins.
* Lane 0 sits beside banks 0 and 2, lane 1 beside banks 1 and 3, with
  resolve and the blend-state table between them and the FIFOs near the
  pins.
* Every signal pin and the clock are in one group on the south edge at the
  east end. Power pins are the M6 straps across the slice.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
   * - ``q_data``, ``q_valid``, ``q_credit``
     - 162
   * - ``r_data``, ``r_valid``, ``r_ready``
     - 66
   * - ``busy``
     - 1
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - 4
   * - ``scan_in``, ``scan_out``
     - 8
   * - Total
     - 241

The pins alternate between M3 and M5 at two tracks each, 121 on M3 at 72 nm
(8.7 um) and 120 on M5 at 96 nm (11.5 um). The group is 11.5 um long, so it
fits the mouth of the 12-um channel that it faces.

Top
~~~

Two rows of four slices sit above a strip of top logic along the south edge.
The lower row is ``u_slice0`` to ``u_slice3`` from west to east, the upper row
``u_slice4`` to ``u_slice7`` above them in the same columns. Columns 0 and 1
are placed R0 and columns 2 and 3 MY, so every pin group faces an inner
channel.

* The lower row drops straight into the strip.
* The upper row reaches the strip only through the vertical channels between
  lower-row slices. Channel 01 carries ``u_slice4``, channel 12 carries
  ``u_slice5`` and ``u_slice6``, and channel 23 carries ``u_slice7``.
* The three vertical channels and the gap between the rows are plain
  channels of 12 um.
* Fragment pins are on the west edge at the strip, AXI pins on the east edge
  at the strip, and ring, clock, reset and scan pins on the south edge.
* In the strip, the input stage sits at the west and the AXI register stage
  at the east. The distributor, core copy, descriptor queue, merge, clock
  root and slice gates sit at the centre, the ring node at the south centre,
  and a link stage and receive FIFO for each slice at its mouth.
* Top signals route up to M7, over the slices only in the channels.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks in 12 um
   * - M3
     - 36 nm
     - 333
   * - M5
     - 48 nm
     - 250
   * - M7
     - 64 nm
     - 187
   * - Total
     -
     - 770

The upper row has 964 pins, of which about 900 are the quad and resolve
buses (228 for each slice). Channel 12 carries 482 of them, 63% of its 770
tracks, and channels 01 and 23 carry 241 each, 31%.

.. list-table::
   :header-rows: 1

   * - Top outline
     - um
   * - Width (four slices, three channels, 7 um at the west and east edges)
     - 4 x 120 + 3 x 12 + 2 x 7 = 530
   * - Height (two slices, the row gap, the strip, 7 um at the north edge)
     - 2 x 80 + 12 + 36 + 7 = 215

The strip height is set by its horizontal routing. The busiest cut, beside
the centre, carries about 600 signals (the quad bus, the resolve returns of
four slices, and on the east side the AXI data to the register stage, or on
the west side the fragment bus). M4 and M6 give 36.5 horizontal tracks per
um, M2 staying with the cell rows, so 600 signals at half the tracks take
33 um, and we take 36 um. The first outline is about 530 by 215 um, and the first full pass
sets the outline goal.

Power
~~~~~

* The slice has M1 and M2 rails, M5 and M6 straps, and M5 straps over each
  bank to reach its M4 pins.
* The top has an M8 and M9 mesh over the die, M7 straps over the slices onto
  their M6 pins, and the slice's rail grid in the strip. It is fed from an
  array of bump points on M9.

Budgets
-------

Cycle budgets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Budget
     - Target
     - Derivation
   * - Latency, fragment acceptance to bank write
     - at most 12 cycles
     - Counted to the last covered word of the quad. Input stage with owner
       decode at edge 0, link stage 1, slice receive register 2, first read
       3, then four jobs two cycles apart, each written three edges after
       its read, so the last write is at edge 12. No stage may be added
       ahead of the banks without removing one.
   * - Peak
     - 16 samples a cycle
     - 8 slices, 2 lanes, one word job (2 samples) every 2 cycles, which is
       one full quad a beat, the port's rate
   * - Sustained, with the previous tile resolving
     - at least 12 samples a cycle, for each tile's quads in raster order or
       any order in which eight consecutive quads meet eight slices
     - Losses are partly covered words (a job costs 2 cycles however many
       of its samples are covered) and blocking while one owner's input is
       full. A tile's full quads in random order reach about 11.
   * - Write-out, tile end to last W beat, 32-bit tile
     - at most 320 cycles
     - Six full quads of one slice ahead of the tile end (48), the last job's
       read to its write (3), about 10 through resolve, the FIFOs, the merge
       and the W register, and 256 beats, 317 cycles in all

The latency run makes arrivals in both read phases. The workload run
measures the sustained rate and the write-out.

Timing budgets
~~~~~~~~~~~~~~

* The period is 0.943 ns with 28 ps setup and 8 ps hold uncertainty, and 5%
  OCV at both corners.
* The SRAM view is typical only. We add 10% to its arcs at SS (clock to
  ``rd_out`` 218 ps becomes 240 ps, setup 50 ps becomes 55 ps), and every
  figure that rests on it is an estimate.
* A register-to-register stage has 915 ps after the uncertainty. An SDFHx1
  in LVT at SS takes about 85 ps from clock to output and needs about 30 ps
  of setup, which leaves 800 ps, and 5% OCV leaves about 0.76 ns of logic and
  wire.
* The blend cut after the products leaves each stage near half of the
  1.4 ns. Where a stage still misses in LVT, SLVT on that stage gives the
  margin.
* The bank read (240 ps) goes straight into the read data register beside
  the bank, well inside one stage.
* Core skew is at most 100 ps across both levels.

.. list-table::
   :header-rows: 1

   * - Top ports
     - External delay
     - Left inside
   * - ``frag_*`` (in and out)
     - 420 ps
     - 495 ps, pin to the skid register and register to ``frag_ready``
   * - ``axi_*`` (in and out)
     - 470 ps
     - 445 ps, through the AXI register stage at the east edge
   * - ``ring_*`` (in and out), on ``ring_clk``
     - 2.0 ns
     - 2.97 ns
   * - every port in ``shift``
     - 2.0 ns
     - 7.97 ns

One constraint set serves the slice in all eight places. Its first budget
is set from the top's floorplan, from the route between each port's end in
the strip and the farthest slice (``u_slice5`` and ``u_slice6``, through
channel 12) and from the insertion delay of the slice gate. The farthest context is an
upper-row slice, about 125 um of route from its mouth register. With about
70 ps of clock-to-output, 80 ps of wire with one repeater and 50 ps for skew,
the top needs about 200 ps, and we give it 400 ps, which leaves the slice
515 ps. ``busy`` was planned to end at the slice gate beside the clock root, which sees the
clock about 300 ps earlier than the slice's registers, over up to 300 um of
wire, so it gets 600 ps; it now ends at a flop in the link stage, and the
600 ps stand. In shift mode every port gets 2.5 ns, the top's
2.0 ns pin budget and 0.5 ns of route. After flat
timing with extracted parasitics at SS and FF, we rebudget once and record
both budgets with the instance that set each port. The rebudget from the
flat run on route 9 of the top is adopted, and the slice constraint set
carries it (Velar-ROP slice port budgets). The table below keeps the first
budget.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Direction
     - End in the top
     - First budget
     - Set by
   * - ``q_valid``, ``q_data``
     - in
     - link stage
     - input 0.40 ns max, 0 min
     - upper-row route, about 125 um from the mouth register
   * - ``q_credit``
     - out
     - distributor credit count
     - output 0.40 ns max, 0 min
     - upper-row route to the link stage
   * - ``r_valid``, ``r_data``
     - out
     - receive FIFO
     - output 0.40 ns max, 0 min
     - upper-row route to the receive FIFO
   * - ``r_ready``
     - in
     - receive FIFO
     - input 0.40 ns max, 0 min
     - upper-row route from the receive FIFO
   * - ``busy``
     - out
     - slice gate enable
     - output 0.60 ns max, 0 min
     - gate at the root, about 300 um away and one insertion delay early
   * - ``rst_n``
     - in
     - link-stage reset register
     - input 0.40 ns max, 0 min
     - upper-row route from the link stage

Timing exceptions
~~~~~~~~~~~~~~~~~

Every exception stands in the constraint files. The top's shared file, which
the flow reads alone, holds the path exceptions of both sign-off modes, and
each level's mode files add two case analyses. There is no multicycle path,
clock group or disabled arc.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Modes
     - Reason
   * - ``scan_en`` held by case analysis, low in func and high in shift, at
       both levels
     - func, shift
     - Selects the functional or the scan input of every scan flop
   * - ``test_mode`` held in the same way, at both levels
     - func, shift
     - Low, it takes the clock gates' test enables and the reset bypass out of
       the paths. High, it holds every gate open and takes both resets from
       their pins
   * - ``set_false_path -from`` ``scan_en`` and ``test_mode`` (top)
     - flow only
     - Both are constants in every sign-off mode. The false path keeps repair
       from building their trees to a functional cycle
   * - ``set_max_delay`` of one core period from ``rst_n`` and
       ``ring_rst_n``, without clock latency (top)
     - func, shift, flow
     - Both resets assert their synchronizers asynchronously. The bound keeps
       the assertion well inside the shortest reset of 40 ns
   * - ``set_false_path -hold`` from ``rst_n`` and ``ring_rst_n`` (top)
     - func, shift, flow
     - The release passes two flops in each clock, so the pins have no hold
       or removal relation to either clock
   * - ``set_max_delay`` of one core period between ``clk`` and ``ring_clk``,
       both ways, without clock latency (top)
     - func, shift, flow
     - Every path between the clocks passes the Gray-pointer FIFO or a
       two-flop synchronizer. The bound keeps the bits of a Gray pointer
       within one sampling edge, and FIFO data, which is read two synchronizer
       cycles after its write, within that too
   * - ``set_false_path -hold`` between ``clk`` and ``ring_clk``, both ways
       (top)
     - func, shift, flow
     - Hold between asynchronous clocks is void
   * - ``set_min_delay`` of ``CLOCK_SLICE_HOLD_MARGIN`` (10 ps) through
       every slice output to every top register's data pin, set by the
       top's clock tree stage (``cts_post.tcl``), not in a constraint file
     - flow only (clock tree and global route repairs)
     - It tightens, never relaxes: the repairs keep 10 ps more hold on
       those paths, since flat timing of route 8 found the slice's fast
       view about 15 ps optimistic at its outputs (hold -12.6 ps flat
       against +2.8 ps at the top's sign-off). Sign-off, the ECO and the
       count below read the constraint files without it

We count the endpoints that each exception covers with
``make -f scripts/measure.mk exceptions``. It reads the final netlists in
OpenSTA with each mode's constraint file, the kit's SS Liberty and, at the
top, the slice's slow view. Which endpoints an exception covers depends on
the netlist and the constraints alone, so no parasitics are read.

* A path exception covers the endpoints of the paths it matches. They are
  found with the path exceptions left out, since a false path removes its
  paths from the search.
* A case analysis covers the endpoints of the paths from its pin while the
  pin is free, of the paths through the arcs that the constant disables, and
  the endpoints that lose every check.
* Each search is made for the registers and ports of each clock in turn, so
  the launch and capture clock of every covered endpoint are known.

The count stops on an input it cannot read, on an exception command it cannot
count (a data check, for instance), and on an endpoint in func or in the
flow's constraints that ``clk`` captures from a ``clk`` startpoint under an
exception, unless the written list of reasons beside the script names it.
``make -f scripts/measure.mk exceptions-self-test`` sees each of the three
stop it. On route 6 a scratch constraint file that adds a false path from
``u_distributor/config_valid`` to ``u_link7/mouth_beat[31]`` stops it too.

In shift mode the kit's clock gate has a falling-edge arc with the condition
``ENA | SE``, which is always true with ``SE`` held high. OpenSTA then drops
the gate's unconditional arc, and no rising clock passes a gate. The count
therefore holds ``test_mode`` at the cells that read it, other than the gates,
and takes the gates' test enables out of timing (108 at the top, 49 in the
slice). Without this the shift sessions would time only the ungated
registers.

The results on route 11 are these.

* In func, no endpoint that ``clk`` captures from a register that ``clk``
  launches stands under any exception, at either level.
* The ``clk``-to-``clk`` endpoints under exceptions in func all start at
  ports. ``scan_en`` (4,310 at the top, 3,752 in the slice) and ``test_mode``
  (1,219 and 49) lose their own paths to the case analysis. ``rst_n`` loses
  its paths into 1,096 register inputs, 39 clock-gate enables and the four
  handshake outputs (``frag_ready``, ``axi_awvalid``, ``axi_wvalid`` and
  ``axi_bready``, each ANDed with the synchronized reset) through the reset
  bypass, which ``test_mode`` low disables, while the synchronized reset
  into the same endpoints stays timed. ``rst_n`` into both flops of ``u_core_reset_sync``
  falls under the reset bound and the reset hold false path.
* In the flow's constraints ``test_mode`` is free, so the reset exceptions
  cover ``rst_n`` into 1,141 ``clk`` endpoints (the 1,096 register inputs,
  39 gate enables and four outputs behind the bypass and both synchronizer
  flops), and the false path
  from the test pins covers 5,529 ``clk``-to-``clk`` endpoints.
* Route 6, on the RTL before commit bfb784d, had six endpoints fewer under
  each test and reset exception. That commit put the four handshake outputs
  behind the bypass, and, since ``frag_ready`` after its AND gate also
  feeds the fragment input's accept logic, the enables of that unit's two
  clock gates (``u_head_gate`` and ``u_skid_gate``).
* The paths of ``scan_en`` and ``test_mode`` themselves are timed in no mode,
  since both sign-off modes hold them and the flow cuts them. A change of
  ``scan_en`` between shift and capture is therefore not timed.
* The crossing bounds cover 24 endpoints from ``clk`` into ``ring_clk`` and
  44 back in func. In shift and in the flow they also cover the test pins'
  and the bypassed resets' paths into ``ring_clk`` registers.

No exception is a multicycle path. The false paths inside one clock, and
what covers them, are these.

* The reset hold false path in func covers the removal checks of both flops
  of ``u_core_reset_sync`` (``clk``) and ``u_ring_reset_sync``
  (``ring_clk``). The testbench's ``reset_core``, ``reset_ring`` and
  ``reset_both`` runs assert each reset in mid-traffic away from both clocks'
  edges, check that no port is active in reset, and make an access in the
  first cycle after it. Sign-off's crossing check takes the four
  synchronizers as reset schemes. No proof covers the release, which rests on
  the second flop.
* In shift and in the flow the same false path covers ``rst_n`` into the
  1,096 ``clk`` register inputs, 39 gate enables and four outputs behind
  the bypass. It holds only while ``rst_n`` and
  ``ring_rst_n`` stay high through shift. An assertion in the scan flush
  simulation fails the flush if either reset or ``test_mode`` leaves its
  high level while ``scan_en`` is high, at any change or clock edge.
* The flow's false path from ``scan_en`` and ``test_mode`` relies on both
  being low in operation, as the integration notes require. Sign-off holds
  them by case analysis. An assertion in the top testbench checks in every
  run that ``scan_en`` stays low and that ``test_mode`` rises only in the
  idle test-mode step of ``reset_both``, with no transfer at any port while
  it is high.

The tables below give, for each constraint line and mode, the endpoints
covered on the setup and the hold side, and how many of them ``clk``
captures from a ``clk`` startpoint.

.. BEGIN GENERATED by scripts/measure/exceptions_table.tcl, do not edit by hand

Counted by ``make -f scripts/measure.mk exceptions TOP_RESULTS=build/rop_top/results/asap7/rop_top/base SLICE_RESULTS=build/rop_slice/results/asap7/rop_slice/base`` on the final netlists of route 11 of rop_top (build/rop_slice/results/asap7/rop_slice/base/6_final.v, build/rop_top/results/asap7/rop_top/base/6_final.v), 2026-12-28 09:57 UTC.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Exceptions read
     - Timed endpoints
     - Endpoints covered
     - Gate test enables moved
   * - top
     - func
     - 8
     - 12,594
     - 7,945
     - 0
   * - top
     - shift
     - 8
     - 12,698
     - 7,945
     - 108
   * - top
     - flow
     - 7
     - 12,590
     - 7,945
     - 0
   * - slice
     - func
     - 2
     - 7,916
     - 3,801
     - 0
   * - slice
     - shift
     - 2
     - 7,965
     - 3,801
     - 49
   * - slice
     - flow
     - 0
     - 11,717
     - 0
     - 0

.. list-table:: Exceptions of ``rop_top``, endpoints covered
   :header-rows: 1

   * - Constraint
     - Mode
     - Setup
     - Hold
     - clk to clk
   * - ``set_false_path -from $test_controls`` (rop_top.sdc line 134)
     - func
     - not read
     - not read
     - not read
   * - ``set_false_path -from $test_controls`` (rop_top.sdc line 134)
     - shift
     - not read
     - not read
     - not read
   * - ``set_false_path -from $test_controls`` (rop_top.sdc line 134)
     - flow
     - 7,899
     - 7,899
     - 5,529
   * - ``set_max_delay $core_period -ignore_clock_latency -from $reset_inputs`` (rop_top.sdc line 144)
     - func
     - 8
     - 0
     - 2
   * - ``set_max_delay $core_period -ignore_clock_latency -from $reset_inputs`` (rop_top.sdc line 144)
     - shift
     - 2,326
     - 0
     - 1,141
   * - ``set_max_delay $core_period -ignore_clock_latency -from $reset_inputs`` (rop_top.sdc line 144)
     - flow
     - 2,326
     - 0
     - 1,141
   * - ``set_false_path -hold -from $reset_inputs`` (rop_top.sdc line 145)
     - func
     - 0
     - 8
     - 2
   * - ``set_false_path -hold -from $reset_inputs`` (rop_top.sdc line 145)
     - shift
     - 0
     - 2,326
     - 1,141
   * - ``set_false_path -hold -from $reset_inputs`` (rop_top.sdc line 145)
     - flow
     - 0
     - 2,326
     - 1,141
   * - ``set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]`` (rop_top.sdc line 152)
     - func
     - 24
     - 0
     - 0
   * - ``set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]`` (rop_top.sdc line 152)
     - shift
     - 104
     - 0
     - 0
   * - ``set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]`` (rop_top.sdc line 152)
     - flow
     - 2,372
     - 0
     - 0
   * - ``set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]`` (rop_top.sdc line 153)
     - func
     - 44
     - 0
     - 0
   * - ``set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]`` (rop_top.sdc line 153)
     - shift
     - 57
     - 0
     - 0
   * - ``set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]`` (rop_top.sdc line 153)
     - flow
     - 57
     - 0
     - 0
   * - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]`` (rop_top.sdc line 154)
     - func
     - 0
     - 24
     - 0
   * - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]`` (rop_top.sdc line 154)
     - shift
     - 0
     - 104
     - 0
   * - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]`` (rop_top.sdc line 154)
     - flow
     - 0
     - 2,372
     - 0
   * - ``set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]`` (rop_top.sdc line 155)
     - func
     - 0
     - 44
     - 0
   * - ``set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]`` (rop_top.sdc line 155)
     - shift
     - 0
     - 57
     - 0
   * - ``set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]`` (rop_top.sdc line 155)
     - flow
     - 0
     - 57
     - 0
   * - ``set_case_analysis 0 [get_ports scan_en]`` (rop_top_func.sdc line 4)
     - func
     - 5,465
     - 5,465
     - 4,310
   * - ``set_case_analysis 0 [get_ports test_mode]`` (rop_top_func.sdc line 5)
     - func
     - 2,434
     - 2,434
     - 1,219
   * - ``set_case_analysis 1 [get_ports scan_en]`` (rop_top_shift.sdc line 4)
     - shift
     - 5,465
     - 5,465
     - 4,310
   * - ``set_case_analysis 1 [get_ports test_mode]`` (rop_top_shift.sdc line 5)
     - shift
     - 2,434
     - 2,434
     - 1,219

.. list-table:: Exceptions of ``rop_slice``, endpoints covered
   :header-rows: 1

   * - Constraint
     - Mode
     - Setup
     - Hold
     - clk to clk
   * - ``set_case_analysis 0 [get_ports scan_en]`` (rop_slice_func.sdc line 4)
     - func
     - 3,752
     - 3,752
     - 3,752
   * - ``set_case_analysis 0 [get_ports test_mode]`` (rop_slice_func.sdc line 5)
     - func
     - 49
     - 49
     - 49
   * - ``set_case_analysis 1 [get_ports scan_en]`` (rop_slice_shift.sdc line 4)
     - shift
     - 3,752
     - 3,752
     - 3,752
   * - ``set_case_analysis 1 [get_ports test_mode]`` (rop_slice_shift.sdc line 5)
     - shift
     - 49
     - 49
     - 49

.. END GENERATED

Threshold voltage
~~~~~~~~~~~~~~~~~

We synthesize with LVT cells and let the flow move cells to SLVT only on
paths that miss in LVT (the blend stages, the forward select and the slice
port paths). SLVT is limited to 32% of the cells of each level, counted on
the placed and final layouts. SLVT also leaks most, which counts against the
idle figure.

IR drop
~~~~~~~

The static IR-drop limit of 3% on each rail is shared between the levels,
since their drops add. The slice takes 1.0% and the top 2.0%. The analysis
uses 1.2 mW for each bank, 38.4 mW for the 32 banks.

Idle power
~~~~~~~~~~

With no tile in flight, standard-cell power must stay under 15% of the
sustained workload's figure. The eight slice gates stop the clock of
208,000 of the 221,000 cells together with their trees, and the
fine-grained gates stop most of the top's registers. What remains is the
top tree up to the gates, a few hundred control flops, the ring node at
200 MHz and the leakage of every cell.

We measure both figures in one run of the sustained workload on the final
netlists of both levels, the slice's netlist standing under each of the
eight instances of the top's:

* The sustained window runs from the tile end of the workload's first tile
  to that of its last, so every tile in it blends while the one before it
  resolves. The idle window is 500 ``clk`` cycles, starting 40 cycles after
  the last write response, when no beat, job or burst is left in the unit.
  Both clocks keep running.
* The switching activity of every net in each window is annotated on the
  netlists. Power is computed at TT (0.7 V, 25 C) from the typical Liberty
  views with the extracted TT parasitics of both levels, ``clk`` at
  0.943 ns and ``ring_clk`` at 5.0 ns.
* Standard-cell power is the total (internal, switching and leakage, clock
  trees and gates included) less the 32 SRAMs, whose typical-only view
  would make the figure an estimate.
* The idle figure is the idle window's standard-cell power as a share of
  the sustained window's.

Lane count
----------

``rop_slice`` has a parameter ``LANES``, and only 2 is built. The
requirements accept 1 to 3.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Peak, samples a cycle
     - Outcome
   * - 1
     - 8
     - Half the port's rate, so the sustained 12 cannot be reached
   * - 2
     - 16
     - The port's rate. Two words per pixel in four single-port banks give
       each lane its own banks
   * - 3
     - 24
     - No third word per pixel, so a third lane would share banks with
       another lane and break its read and write schedule, for a rate the
       port cannot feed

The estimate for two lanes is 26,000 cells a slice and 13,000 at the top.
The first synthesis gave more at both levels, and we take its counts as the
planned size. The four blenders of a slice alone come to about 16,000 cells,
and the register ring holds two full copies of the 744 register bits.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate, cells
     - First synthesis, cells
   * - ``rop_slice``
     - 26,000
     - 32,195
   * - ``rop_top`` without slices
     - 13,000
     - 20,261
   * - Unit
     - 221,000
     - 277,821

Protocol models
---------------

The tile-buffer ownership messages and one lane's read-modify-write pipeline
are model-checked in Murphi, as described in the Velar-ROP protocol models
note. Both models pass. In doing so they fix these points, which the RTL
must keep:

* A quad leaves the slice input buffer, and returns its credit, when both
  lanes have issued its jobs, before their writes land.
* A tile end takes effect no earlier than the edge where the last write of
  its tile lands, and only while the other buffer is free.
* A tile start may take either free buffer.
* A buffer is free once resolve has read its last word into the output
  FIFO. The descriptor is freed after the tile's last W beat.
* The valid bit may be set at any edge from the job's issue to its write,
  provided the forward comes first in the destination select.
* The buffer bit in the forward compare is never needed while the tile end
  waits for the last write. We keep it because it costs one bit.
