rop_slice placement 2: the checks on the first legal placement
==============================================================

The first legal placement (30,843 cells, WNS +0.01 ps at SS) went through the
two placement checks, ``make -f flow/rop_slice.mk check-place`` and
``check-floorplan``. They found three faults, one in the flow and two in the
checks' own view of shift mode.

Supplies of repair cells
------------------------

::

      rebuffer9273/VDD is not on a POWER net
      clone9271/VDD is not on a POWER net
    CHECK FAIL: 6 supply pins left out of global_connect

Three cells that setup repair added after detailed placement had no supply
connection. check_power_grid passed, since it looks at the grid's shapes and
not at every instance. The repair hook now runs global_connect right after
repair_timing.

Pins moved by the pin placer
----------------------------

::

    CHECK FAIL: pin busy at x 58.368 is west of the east quarter
    CHECK FAIL: pin clk is not on the south edge

The floorplan places every pin itself and names its script as
``FOOTPRINT_TCL``, which tells the flow's pin step to leave the pins alone. The
flow erases that variable outside the floorplan stage, so the pin step ran
place_pins in placement and spread the pins over all four edges. The pins had
been placed with ``-placed_status``, so nothing held them. They are now placed
fixed, and the pin step finds no pin to move::

    [INFO PPL-0002] Number of I/O             0

Shift mode in OpenSTA
---------------------

::

    Warning: There are 5394 unconstrained endpoints.

With ``test_mode`` held at 1 by the shift constraints, OpenSTA passes no rising
edge through an ICG, so every register behind one of the 51 clock gates, and
every path that starts there, looks unconstrained. Sign-off times them. The
check now makes sure that ``test_mode`` reaches nothing but the gates' SE pins
(51 of them), releases its case value and then wants every endpoint timed.
The functional and flow constraints are still checked as read.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Supply pins off the grid
     - 6
     - 0
   * - Pins off the south edge group
     - 241
     - 0
   * - Unconstrained endpoints, shift mode
     - 5,394 (gated registers)
     - 0 with test_mode released

A scratch copy of a later placed database with bank 1 turned to MY shows the
floorplan check failing as it should::

    CHECK FAIL: bank 1 is MY, expected R0 on the east edge
    CHECK FAIL: bank 1 is not flush with the east core edge
    CHECK FAIL: row ROW_225_2 runs into the halo of bank 1
    CHECK FAIL: 1483 cells inside bank halos
    [ERROR FLW-9504] 86 floorplan and scan checks failed

The placement after these fixes (``make -f flow/rop_slice.mk ci-place`` on the
first outline, 30,963 cells, WNS +3.5 ps at SS) is in ``rop_slice_2.png``.
The whole CI target took 14 minutes 40 seconds on 6 threads.
