Velar-ROP protocol models
=========================

The tile buffers of every slice pass between the distributor, the two blend
lanes, resolve and the write-out, and each lane reads a word of a buffer and
writes it back three cycles later. We model-check both in Murphi with
Rumur, at the smallest size where requests collide. ``model/murphi/check.sh``
translates each model, compiles the verifier with ``-O2 -mcx16``, runs it on
two threads with a limit of five minutes, prints its verdict and state count,
and exits non-zero on any failure, a time-out or a missing tool. The models
run outside CI.

Both models keep idle fields undefined (empty FIFO slots, pipeline stages
without a job, a free buffer's contents, a forward register that no job will
read), so that states differ only where the design differs. A read of an
undefined field is an error in the verifier, which also catches a design
that uses a value it does not hold.

Tile-buffer ownership
---------------------

This model holds the messages between the distributor, the links, each
slice's input buffer, lanes, tile control and resolve, the merge and the
AXI write responses. The beats are tile start, quad and tile end. A buffer
is freed when resolve has read its last word, a tile is done at its last
write response, and the descriptor queue is pushed at a tile start and
popped at a tile's last W beat. Rules fire one at a time in any order.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Slices
     - 8
     - 2
   * - Lanes of a slice
     - 2
     - 2
   * - Tile buffers of a slice
     - 2
     - 2
   * - Link credits, slice input slots
     - 4, 4
     - 4, 4
   * - Descriptor queue
     - 4
     - 3
   * - Resolve words of a slice and tile
     - 64
     - 2
   * - Output FIFO and receive FIFO of a slice
     - 8 and more
     - 2 together
   * - Quads of a slice in one tile
     - 32 positions, any number
     - at most 1
   * - Write responses outstanding
     - any
     - 2
   * - Tile numbers
     -
     - modulo 4

With three tiles in flight, a tile start meets two busy buffers and the
next one meets a full queue, so both waits occur.

These messages are errors in the state that receives them:

* a beat that arrives at a full slice input buffer
* a tile start while a tile blends, or a tile end for a tile that does not
  blend
* a quad for a tile that does not blend
* a lane write that lands in a buffer which no longer blends the write's
  tile
* a resolve word at the merge that is not the next row of the oldest tile
  in the descriptor queue
* a last write response that is not for the next tile in order

The invariants are that credits and held beats add up to four on every link,
that a slice never has two blending or two resolving buffers, and that every
tile held in a slice buffer still has its descriptor in the queue. A
liveness property asks that the unit can drain to an empty queue from every
state, which also rules out deadlock.

What we had to decide:

* The link register, which never holds, is left out. A beat goes from the
  distributor straight into the slice input buffer and spends a credit.
* A quad leaves the input buffer, and returns its credit, once both lanes
  have issued its jobs. Each lane then owes one write, which lands later.
* A tile start takes any free buffer, so the model covers every choice the
  RTL may make.
* A tile end takes effect only when no lane owes a write and the other
  buffer is free.
* The descriptor is popped at the last W beat, before the tile's write
  responses arrive.

It leaves out quad data and blend states, configuration beats and their
pending bits, the register ring, ``configured`` and resets, the AXI
handshake within a burst, and timing. Resets are covered by the
testbench's reset runs.

Lane pipeline
-------------

This model runs one lane cycle by cycle. One rule is one ``clk`` edge, and
it chooses the next input beat (nothing, a job on one of two words, a tile
end or a tile start, in that order of a tile) and whether resolve reads in
that cycle. The state is the lane's read, read-data and stage-1 registers,
the forward register, both banks of the lane with their SRAM output
latches, the valid bits and the buffer states. Only the stalls and bypasses
of the specification are modelled: no read at t-1 or t-3, the forward from
the job read at t-2 compared on word and buffer bit, the clear colour for an
invalid word, and the tile end and tile start waits.

Data is a write count for each word modulo 4. Stage 2 writes the destination
plus one, the clear colour is count 0, and anything left from an earlier
tile is a separate stale value. Each job carries, as a ghost field, the
count of jobs issued to its word before it.

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - Data: the destination equals the latest value of the word
     - stage-1 load
   * - Data: resolve reads the final value of each word, or the clear colour
     - resolve read
   * - Order: writes to a word land in issue order
     - bank write
   * - Ownership: a write lands only in the blending buffer, no job is in
       flight for a resolving buffer, blend and resolve never use one bank
       in the same cycle, and no bank is read and written at one edge
     - every edge
   * - Deadlock: from every state the head beat is eventually taken
     - liveness

What we had to decide:

* A job sets its valid bit at issue. We also ran the model with the bit set
  at the write, which passes as long as the forward comes first.
* A job that skips the bank read because its word is invalid still counts
  for the read rule.
* A tile end may take effect at the edge where the tile's last write lands,
  when the lane's read and read-data stages are empty, and only while the
  other buffer is free.
* The SRAM output holds until the next read of that bank, and resolve may
  read in any cycle or stall for the output FIFO.

It leaves out the second lane, which uses its own banks and meets this lane
only at the tile-end wait, the blend arithmetic, per-sample coverage within
a word, the blend-state table, and resets. Two words stand for the 128
pixels, which is enough for a hit and a miss on every forward compare.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - Verdict
     - States
     - Rules fired
     - Run time, two threads
   * - Tile-buffer ownership
     - no error
     - 1,911,516
     - 11,111,664
     - 93 s
   * - Lane pipeline
     - no error
     - 92,762
     - 395,370
     - 3 s

Both pass, so neither model found a fault in the design as specified. About
half of the ownership model's time goes to the liveness pass.

To see each check fire, we ran broken versions of the models. Every one
failed with a short trace, and the models were restored.

.. list-table::
   :header-rows: 1

   * - Change
     - Check that fired
     - Trace
   * - Three slice input slots with four credits
     - a beat arrives at a full slice input buffer
     - tile start, quad and tile end to a slice that has not moved, then a
       fourth beat
   * - Tile end without waiting for the lanes' writes
     - write lands in a buffer that no longer blends its tile
     - one quad, its tile end, and lane 0's write after the tile end
   * - Forward removed
     - blend does not read the latest value of its word
     - two jobs on one word two cycles apart, the first on an invalid word,
       so the second reads the stale bank
   * - Read allowed at t-1
     - blend does not read the latest value of its word
     - two jobs on one word in consecutive cycles
   * - Read allowed at t-3
     - bank read and written at one edge
     - a second job three cycles after the first
   * - Tile end while a job is in the read-data stage
     - write into a buffer that does not blend
     - one job, then the tile end two cycles later
   * - Valid bit set at the write, clear colour ahead of the forward
     - blend does not read the latest value of its word
     - two jobs on one invalid word two cycles apart

Two changes passed. Without the buffer bit in the forward compare, nothing
goes wrong, because a tile end waits for the last write and no job of the
old tile can be two places ahead of a job of the new one. With the valid bit
set at the write and the forward first, the model passes as well.

Bench cases
-----------

Each counterexample above becomes a testbench case.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Stimulus
     - Expected
   * - one_slice
     - ``held_start_four_beats``
     - With both buffers of one slice busy (write-out stalled on W), send
       that slice a tile start, a quad, a tile end and another tile start
     - No beat is lost, no credit is overrun, and the quad appears in its
       tile's write-out
   * - one_slice
     - ``tile_end_after_last_quad``
     - A quad to one slice followed directly by the tile end, so the tile
       end is ready in the cycle of the quad's last write
     - The write-out holds the quad's result
   * - same_pixel
     - ``second_hit_after_clear``
     - A tile writes pixel p, the next tile passes, and the tile after it
       (same buffer) starts with two quads on one word of p two cycles
       apart
     - The second blend uses the first one's result, not the clear colour
       and not the data of two tiles earlier
   * - same_pixel
     - ``back_to_back_one_word``
     - Two quads in consecutive beats, each covering one word of the same
       pixel
     - The second job waits one cycle and blends on the first one's result
   * - latency
     - ``job_three_cycles_later``
     - Into an idle lane, a job and then a second job three cycles later
     - The second job issues one cycle late, both results are right, and
       the first quad's latency stays at most 12
