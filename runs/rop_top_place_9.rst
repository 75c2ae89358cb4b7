rop_top placement 9: a cell keep-out under the mouth of channel 12
==================================================================

Route 2 stopped with its router violations in one spot: of the 494 left in
its pass-5 report (``5_route_drc.rpt-5.rpt``), all 494 lie in x 265 to
285 um, y 35 to 40 um, where channel 12 (x 271 to 283 um) opens into the
strip (top edge y = 38.9 um), 46% of them on M2 and M3 (shorts, end-of-line
keep-outs). The pins of ``u_slice1`` and ``u_slice2`` there span 17.5 um
each (241 on M3 and M5, every fourth M3 and every third M5 track), 3 to
21 um on each side of the channel.

Placement 9 (variant ``mouth``) repeats placement 8 with one change: after
global placement the strip's rows also lose the stretch from the west end of
``u_slice1``'s pin group to the east end of ``u_slice2``'s, 2 um beyond each,
and 8 um deep below the strip's top edge, with the taps in it
(``MOUTH_KEEPOUT=8``, ``flow/rop_top/plain_channels.tcl``), so that the
legalizer moves the link stages out of it and the router has the tracks
there without cell pins::

    [INFO FLW-9624] Mouth keep-out: 30 rows cut and 48 taps removed in (248.42 30.88) (305.35 38.88)

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 8
     - Placement 9
   * - Worst setup slack at SS after placement
     - +32.2 ps
     - +32.1 ps
   * - Hold at FF after placement
     - +14.2 ps
     - +14.3 ps
   * - Worst setup slack after the tree and repair
     - +0.6 ps
     - -3.8 ps
   * - Hold after the tree and repair
     - -11.9 ps
     - -18.7 ps
   * - Global routing overflow, use
     - 0, 12.5%
     - 0, 13.3%
   * - Densest 5.7 um tile near the mouth (``guide_density.py``)
     - 0.69 (x 268 to 274, y 28.5 to 40)
     - 0.80 (x 256.5 to 262, y 17 to 23)
   * - Cells over the raw tracks, M2 / M3 / M4
     - 2,110 / 1,060 / 466
     - 2,257 / 1,571 / 588

Outcome: the crowding moved down with the cells, to where the wires from
the mouth meet the link stages below the keep-out, and grew there. The
link stages and receive FIFOs belong next to the mouth, so a keep-out only
moves the meeting point. Not detail-routed; ``MOUTH_KEEPOUT`` stays 0.

Placement picture of the global-routed database (no wires drawn):
``rop_top_place_9.png``.
