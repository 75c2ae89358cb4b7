rop_top clock tree 1: the stock tree against the slice insertion
================================================================

The first tree at the top was the flow's own, built on placement 5 with the
slice views of its clock-tree stage (insertion 182 to 300 ps at SS). It
decided that the slice gates and their lines are built apart from the tree.

The tree builder puts the eight slice gates and the hundred other clock gates
on one macro tree and balances every register against the slices' inner
insertion, which the views state as ``max_clock_tree_path``::

    [INFO CTS-0011]  Clock net "clk" for macros has 72 sinks.
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 93 delay buffers
     915.94 source latency u_core_reset_sync/stage2$_DFF_PN0_/CLK ^
    -199.53 target latency u_slice_gate6/u_icg/CLK ^
    worst slack max -842.86

A scratch session on the same placement measured the arrivals at SS:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Stock tree
     - Gates built apart
   * - Slice gates (CLK)
     - 225 to 401 ps
     - 89 to 90 ps
   * - Slice clock pins
     - 523 to 550 ps
     - 402 to 419 ps
   * - Top clk registers
     - 853 to 967 ps, median 904
     - 669 to 804 ps, median 714
   * - Slice registers (pin plus 300 ps)
     - 823 to 850 ps
     - 702 to 719 ps

The gates' own tree spread them over 176 ps although they stand side by side,
and the top's registers ended 60 to 120 ps after the slices' at a latency near
one period. The worst setup path, -843 ps, ran from ``test_mode`` to a
ring-clock gate: the flow constraints gave the test controls a budget from
the mean register arrival, which with 877 ps of latency fell outside the
crossing bound that ignores latency.

Fix
---

- ``flow/rop_top/clock_root.tcl`` takes the slice gates off the clock while
  the tree is built, then drives them and the top's tree from one root buffer,
  runs a line of BUFx12 every 60 um along the strip and the channels to each
  slice pin, pads the early lines with BUFx2 until the pins lie within 20 ps,
  and delays the top's tree at the root (13 BUFx2, 240 ps) until its mean
  register arrival meets the slices' pins plus their inner insertion.
- The flow SDC times ``test_mode`` and ``scan_en`` from the clock edge at the
  pin. The sign-off modes hold both by case analysis, as before.

Open
----

Both trees are about 0.7 ns deep at SS, mostly the top's own gated tree
(434 ps before the delay) and the slice lines (up to 330 ps). The spread of
the top's registers (135 ps) alone exceeds the core skew target of 100 ps.
