rop_top placement 7: the placement of the first routed top
==========================================================

Placement 7 repeats placement 5 from synthesis, because the slice views it
reads had changed (the routed slice, extracted) and the flow constraints
now put a false path on ``scan_en`` and ``test_mode``. Both are constants in
every sign-off mode. In the flow they stay free so that the scan paths get
hold repair, and before the false path the repair built their trees to a
functional cycle. Floorplan, regions and the channels are those of
placement 5, with cells in the channels (see placement 6).

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 5
     - Placement 7
   * - Worst setup slack at SS
     - +27.4 ps
     - +32.9 ps
   * - Hold at FF
     - +14.0 ps
     - +14.1 ps
