Velar-ROP verification
======================

The unit is verified at its top ports by one self-checking testbench
(``tb/rop_tb.sv``) against a reference model (``model/rop_model.sv``). The
same bench serves both levels: the slice configuration names
``dut.u_slice0`` as its instance, so every slice is tested where it stands.
Sign-off runs the bench on the RTL, on the synthesized netlist and on the
final netlist, collects line and branch coverage and plants mutants.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it exercises
   * - ``blend``
     - every factor, equation, write mask and the constant colour on all slices
   * - ``same_pixel``
     - hits on one pixel in consecutive cycles (the forward), then two long
       tiles on one slice, so that buffer B blends after buffer A resolves
   * - ``formats``
     - RGBA8, RGB10A2 and RGB565 resolve, pitches that are not powers of two
   * - ``one_slice``
     - every quad on one slice, the same stream of quads on each slice and
       lane in turn, credits and the descriptor queue full
   * - ``ring``
     - register reads and writes over the ring, refresh, hop counts
   * - ``axi``
     - AW, W and B stalls, write responses with errors
   * - ``reset_core``, ``reset_ring``, ``reset_both``
     - each reset alone and together in the middle of traffic, in write-out
       and in every cycle of a ring write's crossing. ``reset_both`` then sets
       test mode while idle and releases the resets in functional mode. After
       that, each run holds a settled unit in its own reset for 40 ns and
       reads ``STATUS`` at every ring cycle for 200 cycles from the eighth
       after the release. Every read must show idle, and ``frag_ready`` must
       be high within 100 ring cycles of the last read. ``reset_core`` ends
       with eight core resets at random points of a clk cycle, with a tile
       writing out, the next streaming in and every AXI ready high
   * - ``latency``
     - fragment acceptance to bank write without contention, in both lane
       phases (at most 12 cycles)
   * - ``workload``
     - the sustained workload (samples per cycle, write-out), then an idle
       window; it prints the windows that power and idle power use
   * - ``random``
     - random tiles, states and stalls from seed 1

Beside the scoreboard the bench checks, in every run, that no output leaves
its idle value in reset, that ``frag_ready``, ``axi_awvalid``, ``axi_wvalid``
and ``axi_bready`` are low at every clk edge at which ``rst_n`` is low (the
first edge of a reset and those of power-up included, with both resets
falling at time zero), that each word job writes its bank once, that a
bank is read only for a word its tile wrote or by the resolve, that no bank
is touched in core reset and that no bank is clocked while the unit is idle.

Test pins
---------

Two false paths inside ``clk`` hold only while the test pins and the resets
are driven in a fixed way (the specification, section "Timing exceptions").
An assertion in a testbench covers each of them.

* The flow cuts every path from ``scan_en`` and ``test_mode``. In every run
  the top testbench asserts that ``scan_en`` stays low and that
  ``test_mode`` is high only in the idle test-mode step at the end of
  ``reset_both``, where no port may transfer (a fragment, AW, W or B
  handshake, or a ring flit). It reads the top ports alone, at every change
  of either pin and at every falling clock edge, so it also runs on the
  netlists and in sign-off's bench.
* In shift mode and in the flow, the reset hold false path covers ``rst_n``
  into the registers behind the reset bypass. The scan flush simulation
  (``make -f scripts/sim.mk scan-flush``) asserts that ``rst_n``,
  ``ring_rst_n`` and ``test_mode`` are high whenever ``scan_en`` is high, at
  every change and at both clock edges. The slices' own resets are not
  held. They come from flops in the link stages, which sit in the top's
  chains and carry shift data.

Each assertion was seen to fail on a bad input. The bench patches are in
``tests/cases/bench`` and were applied to a copy of ``tb/``, ``model/`` and
``rtl/``, whose own ``tb/run.sh`` was then run. The scan flush bench pulses
a control for 1 ns between clock edges after 100 shift cycles when given
``+pulse_in_shift=NAME``, and ``make -f scripts/sim.mk self-test`` expects
the flush to fail for each of the three. On route 6's final netlists every
chain still flushed whole with each pulse, so the assertion alone catches
it.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``scan_en_in_functional_run.patch``, ``scan_en`` high for two cycles
       after the start-up reset
     - ``blend`` fails: "scan_en high in a functional run"
   * - ``test_mode_in_functional_run.patch``, the same with ``test_mode``
     - ``blend`` fails: "test_mode high in functional operation"
   * - ``ring_flit_in_test_mode.patch``, a ring read posted in the
       test-mode step
     - ``reset_both`` fails: "port transfer with test_mode high"
   * - ``+pulse_in_shift=rst_n``, ``ring_rst_n`` or ``test_mode``
     - the flush fails on each, for example "SCAN FAIL rst_n at 0 while
       scan_en is high, 1002.0 ns"

Credit edges at the slice links
-------------------------------

The interface specification gives the edge at which each beat's credit
rises on a slice's ``q_credit`` (section "rop_slice ports"). The top
testbench checks it in two ways.

* In the ``one_slice`` run, the same twelve quads go to each slice and lane
  in turn, back to back into an idle unit, with one to four jobs each in
  that lane only. The credit edge depends only on the jobs in each lane, and
  every link is handled alike, so all 16 streams must be taken at the
  fragment port on the same edges. Once the four credits and the two skid
  entries are used up, each quad is taken a fixed time after the credit of
  the quad six places earlier, so from the eighth quad on, each is taken 2n
  edges after the one before, where n is the job count of the quad six
  places before it. The check uses the top's ports alone, so it also runs
  on the netlists and on sign-off's mutants.
* ``tb/rop_link_monitor.sv`` binds a monitor into every ``rop_slice``
  instance with the slice unit bench's model. Every beat captured from
  ``q_valid`` is matched, in link order, with the edge at which ``q_credit``
  was set and compared with the specification's edge, with each job's issue
  taken as its bank write less three. Sign-off's bench may not reach inside
  the design (its design check fails on the bind), and sign-off plants its
  mutants in a flattened copy of the design that has no slice instance. So
  only ``tb/run.sh`` (``make bench``) and the top unit bench (``make unit``,
  which CI runs) compile the monitor, on the RTL. Each fails a run unless
  all eight monitors are attached. A ``tb/run.sh`` run built without the
  monitor prints a note saying so. It does not run on the netlists.

On the RTL, all 12 runs of ``tb/run.sh`` pass and the monitors judge 31,435
beats, and in the top unit bench 1,696. Every stream is taken on the same
edges, counted from its first quad: 0 to 5, 13, 21, 23, 31, 35 and 43.
Both checks were seen to fail on mutations made by hand in a copy of the
RTL. The patches are in ``tests/cases/bench``, and ``tb/run.sh`` takes
``ROP_RTL``, a patched copy of ``rtl/`` to run instead. With the monitor
left out of its script, the top unit bench fails with no monitor attached.

.. list-table::
   :header-rows: 1

   * - Mutation
     - Link monitor
     - Stream check, without the monitor
   * - ``last_job`` stuck at 0 in lane 1 of ``u_slice1`` (``rop_lane.v:74``)
     - all 12 runs fail, on ``u_slice1`` alone (in ``blend``, first a full
       quad's credit at edge 521 against 520), and so does the top unit
       bench (quad 17, credit at edge 492 against 491)
     - ``one_slice`` fails: quad 6 of the stream for slice 1, lane 1 is
       taken 14 edges after the first against 13. The other 11 runs pass
   * - every lane also held off by ``stage1_valid``, so jobs are four edges
       apart
     - not run
     - ``one_slice`` fails on the spacing in every stream (16 edges against 8
       after a full quad)

Sign-off's gate-level check (``--only gatesim`` on the routed variant n1)
passed all 12 runs on the synthesized and the final netlist, each from three
random starts and from all ones, and every ``one_slice`` run took the
streams on the same edges as the RTL. Coverage was not rerun with the new
run content.

Unit benches
------------

Four unit benches test parts of the design at their own ports, each with a
``run.sh`` that prints ``N passed, M failed`` and fails on any failure.
``make unit`` runs all four, and ``make ci`` runs it. Counts from the last
runs, on the current RTL:

.. list-table::
   :header-rows: 1

   * - Bench
     - Design under test
     - Checks
   * - ``tests/unit/blender``
     - ``rop_blender`` alone
     - 1,439,351 passed
   * - ``tests/unit/ring``
     - ``rop_register_ring`` alone; among its tests, the status words
       through the synchronizers with the tile count started at 0xFFF0, so
       that every bit of it turns
     - 304 passed
   * - ``tests/unit/ring``
     - two ``rop_register_ring`` units daisy-chained on one ring, as the GPU
       carries them, each with its own core clock and resets (see below)
     - 11 passed
   * - ``tests/unit/slice``
     - one ``rop_slice`` with the SRAM model; among its checks, the edge of
       every credit on ``q_credit`` (see below)
     - 514 passed
   * - ``tests/unit/top``
     - ``rop_top`` with the slices' RTL; among its checks, that each slice
       gate's enable is high whenever its slice's ``busy`` is (the gate
       takes ``busy`` one cycle late), seen to fail with the transfer flop
       left out of the enable, and the credit edge of every beat at the
       eight slices by the link monitors (see above)
     - 33 passed

The slice and top benches had stopped building when the SRAM model began
to count bank traffic in the bench package (``tb/rop_bench_pkg.sv``), which
their scripts did not compile; they were not run in CI then, and now are.

The slice bench matches every beat that leaves the input buffer, in link
order, with the edge at which ``q_credit`` was set, and compares it with the
edge that the interface specification gives (section "rop_slice ports").
The edge at which a lane issues a job is taken as its bank write less
three, at the bank pins. Beside that model, lone beats into an idle slice
check the credit edge counted from the capture alone. On the RTL all 740
beats of the run match. The ring and slice scripts take ``ROP_RTL``, a copy
of ``rtl/`` to run instead, for mutations made by hand.

The two-unit ring bench sends every flit into unit 0 and takes it back from
unit 1. A model of each node checks its output flit against the node table
in every ring cycle. Its tests are writes and reads of every register of
each unit by hop count, flits with hop 2 to 15 and acknowledged flits,
a ``CONTROL`` write reaching its own unit only, each unit held in ring
reset in turn and both together, a core reset of each unit, and random
flits while resets of either kind come and go. While a unit is in ring
reset, every flit for it must come back unacknowledged with no register
changed in either unit, and the other unit must keep serving. After each
reset, the unit's core copy must equal its ring registers, with
``configured`` falling and rising once and every pending bit set, while the
other unit's core copy, ``configured`` and pending bits stay as they were.
Each test failed on at least one of seven mutations of the ring node,
register or crossing resets made by hand in a copy of the RTL (acknowledge
left clear on a served flit, hop count kept in reset, hop count decremented
on acknowledged flits, a flit with hop 8 served, no refresh after a core
reset, registers without reset, core copy not cleared by a ring reset).

Mutants that survive
--------------------

Sign-off plants 30 mutants over all modules and 20 in control logic at each
level. Six survive the bench. Each was worked through against the interface
specification, and none of them can be told apart at the ports that the
specification defines within a bench of this length. The last run of
sign-off's bench and mutant checks at the top (``--only bench,mutants``),
with the stream check in ``one_slice``, drew the same mutants as the run
before and caught 28 of 30 and 18 of 20. ``rop_lane.v:74`` (``last_job``
stuck at 0 in lane 1 of ``u_slice1``), which the bench had passed, is now
caught by ``one_slice``. The slice's last run, made after the credit-edge
check was added to its unit bench, caught 28 of 30 and 20 of 20. The
survivors:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why the bench does not see it
   * - slice
     - ``rop_blend_table.v:26``, blend state 7 control gate without reset
     - every reset is followed by the ring refresh, which reloads all 16
       blend words before the distributor sends a quad
   * - slice
     - ``rop_tile_control.v:37``, ``~blend_select`` stuck at 1 in ``free_a``
     - matters only for a tile start while a tile is open, which the
       specification calls a sender error without a defined outcome
   * - top
     - ``rop_status_sync.v:76``, ``ring_tiles_done[14]`` stuck at 0
     - needs 16,384 tiles, about 90 s of simulation for one run. The ring's
       unit bench catches it: with this mutation made by hand in a copy of
       the RTL (lint's unused-signal warning switched off), 3 of its 304
       tests failed, among them "STATUS through the synchronizers"; sign-off
       plants its mutants in the main bench only
   * - top
     - ``rop_clock_gate.v:9``, test enable of one slice's blend-table gate
       stuck at 0
     - acts only in test mode with the resets released, where the
       specification defines no port behaviour; the scan flush of the
       netlist exercises the gates' test enable
   * - top
     - ``rop_resolve.v:39``, reset value of ``pixel_count``
     - every use waits for ``running``, which resets to 0, and a start loads
       the count
   * - top
     - ``rop_resolve.v:69``, ``samples_valid`` without reset
     - it copies ``read_valid``, which is reset, and clears within the
       shortest reset of 40 ns
