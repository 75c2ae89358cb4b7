Velar-ROP interface
===================

Velar-ROP blends shaded quads into a 32x32-pixel tile at 4x MSAA, resolves
each finished tile to one colour per pixel and writes it to memory over a
128-bit AXI4 write master. This note gives everything that is seen at the
ports and registers of ``rop_top`` and ``rop_slice``, so that either level
can be verified from it. Names of ports, beats and registers are the ones
used in the RTL.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 0.943 ns (1.06 GHz). Fragment port, slices, AXI master.
   * - ``ring_clk``
     - in
     - Register ring clock, 5.0 ns, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low. It is also ARESETn of the AXI port.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low.
   * - ``test_mode``
     - in
     - High in every test mode. Holds every clock gate open and takes both
       resets straight from their pins.
   * - ``scan_en``
     - in
     - Scan shift enable.

Both resets are asserted asynchronously and released through a two-flop
synchronizer in each clock domain that they reach. Each reset must be held
low for at least 8 cycles of ``ring_clk`` (40 ns) with both clocks running.
This covers the two-flop synchronizers of either reset into the other
domain, the crossing FIFO pointers and the ring pass-through stage.

What each reset does:

* ``rst_n`` alone clears the core side: fragment input, distributor, links,
  all eight slices with their tile buffers, the write-out and the AXI master,
  the core copy of the registers and the read side of the crossing FIFO.
  ``STATUS`` returns its error bit and tiles-done count to 0, and the
  ring-side registers keep their values. Once ``rst_n`` has ended, the
  ring node re-sends every register to the core copy, and ``frag_ready``
  stays low until that refresh has been applied.
* ``ring_rst_n`` alone returns every ring-side register to its reset value and
  clears both crossing FIFO pointers. Tiles in flight on the core side carry
  on with the blend states and descriptors that they already hold. The core
  copy is refreshed with the reset values once the ring reset ends.
  ``frag_ready`` falls within two ``clk`` edges of the start of the ring
  reset and stays low until that refresh has been applied. A beat taken at
  those edges waits for the refresh.
* Both together return the unit to its power-up state.

No port accepts a transfer while the logic behind it is in reset:
``frag_ready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are low
while ``rst_n`` is asserted. The ring pass-through stage is the only path that
works in reset (see the register ring below).

``rop_top`` ports
-----------------

Fragment input, on the west edge. One beat is accepted at each rising edge of
``clk`` where ``frag_valid`` and ``frag_ready`` are both high.
``frag_ready`` comes from a register through one AND gate with the core
reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``frag_valid``
     - 1
     - in
     - Beat valid
   * - ``frag_ready``
     - 1
     - out
     - Beat accepted at this edge if valid
   * - ``frag_data``
     - 160
     - in
     - Beat, laid out as in the fragment beat table

AXI4 write master, on the east edge. The master has no ID signals (every
burst has ID 0), uses INCR bursts of full 16-byte beats, and leaves out
AWSIZE, AWBURST, WSTRB and the other optional signals, whose AXI4 defaults
are exactly what it issues.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``axi_awvalid``
     - 1
     - out
     - Write address valid
   * - ``axi_awready``
     - 1
     - in
     - Write address ready
   * - ``axi_awaddr``
     - 32
     - out
     - Burst start address, a multiple of 128
   * - ``axi_awlen``
     - 8
     - out
     - Beats minus one: 7 for RGBA8 and RGB10A2, 3 for RGB565
   * - ``axi_wvalid``
     - 1
     - out
     - Write data valid
   * - ``axi_wready``
     - 1
     - in
     - Write data ready
   * - ``axi_wdata``
     - 128
     - out
     - Write data, lowest address in the lowest byte
   * - ``axi_wlast``
     - 1
     - out
     - Last beat of a burst
   * - ``axi_bvalid``
     - 1
     - in
     - Write response valid
   * - ``axi_bready``
     - 1
     - out
     - Write response ready
   * - ``axi_bresp``
     - 2
     - in
     - Write response, 0 is OKAY

Register ring, on the south edge, in the ``ring_clk`` domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``ring_in_valid``
     - 1
     - in
     - Flit valid
   * - ``ring_in_data``
     - 48
     - in
     - Flit
   * - ``ring_out_valid``
     - 1
     - out
     - Flit valid, one ring cycle after ``ring_in_valid``
   * - ``ring_out_data``
     - 48
     - out
     - Flit, one ring cycle after ``ring_in_data``

Scan, on the south edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_in``
     - 36
     - in
     - Chain inputs. Bits 4s+c feed chain c of ``u_slice<s>``; bits 32 to 34
       feed the three ``clk`` chains of the top, bit 35 its ``ring_clk`` chain.
   * - ``scan_out``
     - 36
     - out
     - Chain outputs, numbered as ``scan_in``

``rop_slice`` ports
-------------------

Every signal pin of the slice sits in one group on its south edge. All
inputs are sampled by registers inside the slice, and all outputs come from
registers, except ``busy``, which is the OR of a few registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``
     - 1
     - in
     - Slice clock, gated in the top
   * - ``rst_n``
     - 1
     - in
     - Synchronous core reset, active low, registered in the top
   * - ``test_mode``
     - 1
     - in
     - Holds the slice's clock gates open
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable
   * - ``scan_in``
     - 4
     - in
     - Chain inputs
   * - ``scan_out``
     - 4
     - out
     - Chain outputs
   * - ``q_valid``
     - 1
     - in
     - Link beat valid
   * - ``q_data``
     - 160
     - in
     - Link beat, laid out as in the link beat table
   * - ``q_credit``
     - 1
     - out
     - One link slot freed, a one-cycle pulse
   * - ``r_valid``
     - 1
     - out
     - Resolve word valid
   * - ``r_data``
     - 64
     - out
     - Resolve word
   * - ``r_ready``
     - 1
     - in
     - Resolve word accepted at this edge if valid
   * - ``busy``
     - 1
     - out
     - The slice holds work: while it is low, no clock edge changes any slice
       register

The link has no ready. The top may send a beat on ``q_valid`` in any cycle in
which it holds a credit. It starts with 4 credits after reset, spends one for
each beat and regains one for each cycle in which ``q_credit`` is high. The
slice can hold four beats, so it accepts every beat that the credits allow.

A beat is captured into the slice's input buffer at the rising edge that ends
its ``q_valid`` cycle. It leaves the buffer at the edge at which the second of
the two lanes passes it, and ``q_credit`` is high in exactly the one cycle that
follows that edge. Beats leave in link order and at most one at an edge, so
``q_credit`` is high once for each beat and may stay high for several cycles in
a row. Lane w has one word job for each pixel of a quad with a covered sample
among samples 2w and 2w + 1, and it issues its jobs as the lane schedule of
the Velar-ROP specification (section "Lanes and the bank schedule") says.

.. list-table::
   :header-rows: 1

   * - Beat
     - Edge at which a lane passes it
   * - Quad with word jobs for the lane
     - The issue of the lane's last job of the quad, three edges before that
       job's bank write. A job on a word that its tile has written reads its
       bank at that edge.
   * - Quad without a word job for the lane
     - One edge after its capture, or one edge after the lane passed the beat
       before it if that is later
   * - Tile start, tile end or configuration
     - The edge at which the beat takes effect, the same for both lanes. This
       is the first edge that is no earlier than one edge after its capture,
       one edge after each lane passed the beat before it, and the bank write
       of each lane's last job. A tile end also waits until one edge after the
       last bank read of the previous tile's resolve.

A beat therefore returns its credit one edge after its capture at the
earliest, and ``q_credit`` is high two cycles after the ``q_valid`` cycle at
the earliest. A tile start never waits for a buffer, because the tile end
ahead of it has waited for the previous resolve. For a beat captured at edge e
into an idle slice with no resolve running, ``q_credit`` is high in the cycle
after these edges:

.. list-table::
   :header-rows: 1

   * - Beat
     - Edge
   * - Tile start, tile end, configuration, or a quad with at most one job in
       each lane
     - e + 1
   * - Quad whose busier lane has n jobs, for n from 2 to 4
     - e + 2n - 1, so e + 7 for a full quad

``busy`` stays high until every output register of the slice has reached its
idle value, ``q_credit`` low included. The top's clock gate for the slice is
open whenever ``busy`` is high, a beat waits in the slice's link stage, a beat
was sent on the link in the previous cycle, ``rst_n`` is asserted, or
``test_mode`` is high.

Fragment beat
-------------

``frag_data[159:158]`` gives the beat type.

.. list-table::
   :header-rows: 1

   * - Type
     - Code
     - Fields
   * - quad
     - 0
     - ``[127:0]`` colours, pixel p at ``[32p+31:32p]``; ``[143:128]``
       coverage, pixel p at ``[128+4p+3:128+4p]``; ``[147:144]`` qx;
       ``[151:148]`` qy; ``[154:152]`` blend state
   * - tile start
     - 1
     - ``[1:0]`` tile descriptor
   * - tile end
     - 2
     - none
   * - reserved
     - 3
     - accepted and dropped

Bits that a type does not use, and ``[157:155]`` of every type, are reserved
and ignored.

A colour is RGBA8 unorm, red in bits 7:0, green 15:8, blue 23:16 and alpha
31:24. Quad (qx, qy) covers the pixels x = 2qx + px and y = 2qy + py of the
tile, with pixel p = 2py + px. Bit k of a pixel's coverage covers its sample
k. A quad with no covered sample is accepted and does nothing.

Every quad belongs to one tile, so quads arrive between a tile start and its
tile end. A quad outside that, a tile start inside an open tile and a tile
end outside a tile are errors of the sender, and the outcome is not defined.

Owner decode
~~~~~~~~~~~~

The quad goes to slice ``qx[2:0] ^ {qy[0], qy[1], qy[2]}``. Each slice owns
32 quads of a tile, two in each quad row, told apart by ``qx[3]``. Inside the
slice, pixel (x, y) is kept at address ``{qy, qx[3], py, px}`` of its banks.

Link beat
---------

``q_data[159:158]`` gives the beat type. A quad is copied from the fragment
beat unchanged. Tile start, tile end and configuration beats go to all eight
slices, in stream order on each link.

.. list-table::
   :header-rows: 1

   * - Type
     - Code
     - Fields
   * - quad
     - 0
     - as in the fragment beat
   * - tile start
     - 1
     - ``[31:0]`` clear colour; ``[33:32]`` format
   * - tile end
     - 2
     - none
   * - configuration
     - 3
     - ``[31:0]`` blend-state word; ``[35:32]`` word address, 2s + w for word
       w of state s

Reserved bits are driven low and ignored by the slice.

Blend
-----

Each slice holds eight blend states. A quad is blended with the state that
it names, as the state stood when the quad passed the distributor. Every
covered sample of the quad is replaced by the blend of the pixel's colour
(source, S) with the sample's stored value (destination, D). An uncovered
sample keeps its value. A sample that no quad has written since its tile
started reads as the tile's clear colour.

Blend-state word 0 (control):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
   * - 3:0
     - colour source factor
     - 1 (one)
   * - 7:4
     - colour destination factor
     - 0 (zero)
   * - 11:8
     - alpha source factor
     - 1 (one)
   * - 15:12
     - alpha destination factor
     - 0 (zero)
   * - 18:16
     - colour equation
     - 0 (add)
   * - 21:19
     - alpha equation
     - 0 (add)
   * - 25:22
     - write mask, red in bit 22 to alpha in bit 25
     - 0xF
   * - 26
     - blend enable
     - 0
   * - 31:27
     - reserved, reads 0
     - 0

Blend-state word 1 is the constant colour C, RGBA8, reset 0.

Factors, as values from 0 to 255. For the colour channels a factor gives one
value per channel; for alpha it gives the alpha entry of the same row.

.. list-table::
   :header-rows: 1

   * - Code
     - Factor
     - Colour channel c
     - Alpha
   * - 0
     - zero
     - 0
     - 0
   * - 1
     - one
     - 255
     - 255
   * - 2
     - source colour
     - S.c
     - S.a
   * - 3
     - one minus source colour
     - 255 - S.c
     - 255 - S.a
   * - 4
     - destination colour
     - D.c
     - D.a
   * - 5
     - one minus destination colour
     - 255 - D.c
     - 255 - D.a
   * - 6
     - source alpha
     - S.a
     - S.a
   * - 7
     - one minus source alpha
     - 255 - S.a
     - 255 - S.a
   * - 8
     - destination alpha
     - D.a
     - D.a
   * - 9
     - one minus destination alpha
     - 255 - D.a
     - 255 - D.a
   * - 10
     - constant colour
     - C.c
     - C.a
   * - 11
     - one minus constant colour
     - 255 - C.c
     - 255 - C.a
   * - 12
     - constant alpha
     - C.a
     - C.a
   * - 13
     - one minus constant alpha
     - 255 - C.a
     - 255 - C.a
   * - 14
     - source alpha saturate
     - min(S.a, 255 - D.a)
     - 255
   * - 15
     - reserved, as zero
     - 0
     - 0

A product of a value x and a factor f is rounded to the nearest integer of
x f / 255, which is ``(p + 128 + ((p + 128) >> 8)) >> 8`` with p = x f.
With the source term s = S.c f_src and the destination term d = D.c f_dst,
both as rounded products, each channel is:

.. list-table::
   :header-rows: 1

   * - Code
     - Equation
     - Result
   * - 0
     - add
     - min(255, s + d)
   * - 1
     - subtract
     - max(0, s - d)
   * - 2
     - reverse subtract
     - max(0, d - s)
   * - 3
     - min
     - min(S.c, D.c), factors ignored
   * - 4
     - max
     - max(S.c, D.c), factors ignored
   * - 5 to 7
     - reserved, as add
     - min(255, s + d)

With blend enable low the result is S. The write mask keeps D in every
channel whose bit is low, whether blend enable is set or not.

Resolve and tile formats
------------------------

At a tile end every pixel is resolved from its four samples. For each
channel the sum s of the four 8-bit samples (0 to 1020) gives:

.. list-table::
   :header-rows: 1

   * - Format
     - Code
     - Channels
     - Pixel layout
   * - RGBA8
     - 0
     - c8 = (s + 2) >> 2 for R, G, B and A
     - R [7:0], G [15:8], B [23:16], A [31:24]
   * - RGB10A2
     - 1
     - c10 = s + ((3s + 512) >> 10) for R, G and B; a2 = (3 a8 + 128) >> 8
       from the alpha's c8
     - R [9:0], G [19:10], B [29:20], A [31:30]
   * - RGB565
     - 2
     - r5 = (31 c8 + 128) >> 8, g6 = (63 c8 + 128) >> 8, b5 as r5
     - R [4:0], G [10:5], B [15:11]
   * - reserved
     - 3
     - as RGBA8
     - as RGBA8

A 32-bit pixel takes 4 bytes in memory and an RGB565 pixel 2. Row y of the
tile is one INCR burst at ``base + y * pitch`` modulo 2^32, with pixel x at
byte 4x (or 2x) of the burst, so a 32-bit row is 8 beats of 4 pixels and an
RGB565 row 4 beats of 8 pixels. The 32 rows of a tile leave in order, and the
tiles leave in the order of their tile starts. ``base`` and ``pitch`` are
multiples of 128 bytes, so a burst never crosses a 4 KB boundary.

Slice resolve words
~~~~~~~~~~~~~~~~~~~

Each slice returns 64 words a tile on ``r_data``, in the order row 0 to 31 and,
in each row, its quad with ``qx[3] = 0`` first. A word holds pixels px = 0 and
px = 1 of one quad row: in bits 31:0 and 63:32 for a 32-bit format, in bits
15:0 and 31:16 for RGB565, with bits 63:32 zero.

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk``, one node in each unit.
A flit is 48 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47
     - write (1) or read (0)
   * - 46
     - acknowledge
   * - 45:42
     - hop count
   * - 41:32
     - word address
   * - 31:0
     - data

Each node passes every flit from ``ring_in`` to ``ring_out`` in one ring
cycle, and changes it as follows.

.. list-table::
   :header-rows: 1

   * - Flit on ``ring_in``
     - Node out of reset
     - Node in reset
   * - acknowledge set
     - unchanged
     - unchanged
   * - acknowledge clear, hop 0
     - served: acknowledge set, hop 0; a read replaces the data with the
       register's value
     - hop becomes 15, acknowledge stays clear
   * - acknowledge clear, hop not 0
     - hop decremented
     - hop decremented

So a flit sent with hop n is served by the node n places down the ring, and a
flit whose node is in reset comes back with its acknowledge bit clear and no
register changed in any unit. A write to a reserved address, or to the
status register, is acknowledged and changes nothing; a read of one returns
0 and the status value respectively. Flits are served in ring order, so a
read returns every earlier write to the same register.

The GPU carries two units on one ring, and the host sends into the first.
A flit that one of them serves comes back with hop 0 and its acknowledge bit
set. A flit sent with its acknowledge bit clear that neither unit serves
comes back with the bit still clear and its hop count two less, modulo 16.
A flit for a unit in ring reset therefore returns with hop 14 for the first
unit and 15 for the second, while flits for the other unit are served as
usual.

Registers (word addresses):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000 + 2s
     - ``BLEND<s>_CONTROL``
     - read/write
     - Blend-state word 0 of state s (0 to 7)
   * - 0x001 + 2s
     - ``BLEND<s>_CONSTANT``
     - read/write
     - Blend-state word 1 of state s
   * - 0x010 + 4d
     - ``TILE<d>_BASE``
     - read/write
     - Base byte address of descriptor d (0 to 3); bits 6:0 read 0
   * - 0x011 + 4d
     - ``TILE<d>_PITCH``
     - read/write
     - Bits 15:7 pitch in bytes (bits 6:0 read 0), bits 17:16 format,
       bits 31:18 read 0
   * - 0x012 + 4d
     - ``TILE<d>_CLEAR``
     - read/write
     - Clear colour, RGBA8
   * - 0x020
     - ``CONTROL``
     - write
     - A write with bit 0 set clears the sticky error; reads 0
   * - 0x021
     - ``STATUS``
     - read
     - Bit 0 idle, bit 1 error, bits 31:16 tiles done (wraps)

Every other address is reserved. Reset values are in the blend-state table
above; every other register resets to 0.

The ring node holds the architectural copy of every register. Each served
write is also sent to the core copy through an eight-entry asynchronous FIFO.
The core side empties the FIFO within a few cycles of ``clk`` whatever the
fragment stream does, so the FIFO never fills at one write per ring cycle.
A blend-state word that reaches the core copy is sent to every slice as a
configuration beat ahead of the next quad, at its latest value.

``STATUS`` comes from the core side through synchronizers. ``idle`` is high
when no fragment beat or blend-state word waits in the top, no slice is busy,
and no tile is open or waiting for write-out or a write response. Words that
a refresh loads count only once it has been applied. ``tiles done`` counts
tiles whose last write response has arrived. ``error`` is set by any write
response other than OKAY and stays set until a ``CONTROL`` write clears it.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two quads hit one pixel back to back, on the same or on different
       samples
     - Each covered sample is blended in stream order, and the second blend
       reads the first one's result. There is no stall.
   * - The same pixel at the end of one tile and the start of the next
     - The tiles are independent. The new tile's samples start from its clear
       colour.
   * - A blend-state write against quads that name that state
     - Each quad is blended with the value that the state had when the quad
       passed the distributor. A quad that passed before the write reached
       the core copy keeps the old value. How a ring write lines up with the
       fragment stream is not defined, since the two are asynchronous.
   * - A descriptor write against a tile in flight
     - A tile takes its descriptor (base, pitch, format, clear colour) when
       its tile start passes the distributor. Later writes affect only later
       tile starts.
   * - A ring read and write of one register
     - Served in ring order. A read returns the ring-side value, with every
       earlier write in it.
   * - A tile end while the tile before it is still resolving
     - The slice holds the tile end and everything behind it until that
       resolve has read its last word from the banks, so a tile start always
       finds a free buffer. The fragment port stalls once the link credits
       run out. The top keeps the write-out addresses of up to four tiles
       between tile start and last write beat, and holds a further tile
       start at the distributor.
   * - An AXI write response other than OKAY
     - The sticky error bit is set. The tile still counts as done, and no
       burst is repeated.
   * - A flit that meets a node in reset
     - It passes unserved, its hop count is decremented, and its acknowledge
       bit stays clear.
   * - A core reset in mid-traffic
     - Every quad, tile and burst in flight on the core side is lost. The
       memory side is reset with the core through ARESETn, so no burst is
       left half written on the bus. Ring registers keep their values, and
       the unit resumes from them once the refresh has been applied.
   * - A ring reset in mid-traffic
     - Flits in flight through the node pass unserved. Register values
       return to reset, and the core side takes them at the refresh. A write
       served in the ring cycle before the reset may not reach the core side,
       so a ``CONTROL`` clear then can leave ``error`` set. Fragment traffic
       stalls within two ``clk`` edges of the start of the ring reset until
       the refresh has been applied.
   * - Both resets together
     - The unit returns to its power-up state.
