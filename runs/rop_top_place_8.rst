rop_top placement 8: plain channels after global placement
===========================================================

Placement 8 takes the floorplan of placement 7 and clears the channels in
the way placement 6 left as the next attempt: global placement runs with
every row in place, and only then are the rows and taps of the three
vertical channels of each row and of the row gap removed
(``flow/rop_top/plain_channels.tcl``, ``CHANNEL_BLOCKAGES=1``, variant
``plain``), so that the legalizer moves every cell out of them with a reach
of 120 um::

    [INFO FLW-9620] Plain channels: 1956 rows and 4330 taps removed
    max displacement          104.7 u
    delta HPWL                    1 %

A first try put hard placement blockages over the channels at the same
point. The legalizer cleared them just as well, but its check then failed on
the 4,330 taps left under the blockages::

    [WARNING DPL-0004] Placed in rows check failed (4330).
    [ERROR DPL-0033] detailed placement checks failed.

The tree (clock_root.tcl, as in tree 4) and global routing with a tenth of
the tracks in reserve followed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 7, tree 4, route 2
     - Placement 8
   * - Logic cells in channels and row gap (``make -f scripts/measure.mk channels``)
     - 1,093
     - 0
   * - Worst setup slack at SS after placement
     - +32.9 ps
     - +32.2 ps
   * - Hold at FF after placement
     - +14.1 ps
     - +14.2 ps
   * - Worst setup slack after the tree and repair
     - -9.0 ps
     - +0.6 ps
   * - Hold after the tree and repair
     - +9.2 ps
     - -11.9 ps (one endpoint)
   * - Global routing overflow
     - 0
     - 0
   * - Densest 5.7 um tile at the mouth of channel 12 (``guide_density.py``)
     - 0.74
     - 0.69

Hold repair after the tree stopped on one endpoint, the scan input of
``u_fragment_input/head_valid``, after 462 buffers::

    final |       0 |     462 |            0 |    +0.3% | -12.059 | -96.523 | u_fragment_input/head_valid$_SDFF_PN0_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The chains are stitched again after each global placement, so the scan
neighbours differ from those of placement 7. The failing path is a scan
hop from ``u_receive0/entry1[62]``, behind its receive FIFO's clock gate,
to the ungated ``u_fragment_input/head_valid``, with three hold buffers
already on it. At FF the launch clock arrives at 285.7 ps and the capture
clock at 362.7 ps, since the tree builder delays the ungated registers by
five buffers to meet the gated ones elsewhere. Why the repair stopped
adding buffers there was not read.

Diagnosis
---------

The channels are now plain at placement, and timing after the tree is no
worse than before, apart from that hold endpoint. The crowding at the mouth
of channel 12 hardly changed: the five densest tiles are still the ones
where the channel opens into the strip, at 0.61 to 0.69 of all raw tracks
instead of 0.55 to 0.74, and the count of global cells whose guides exceed
the raw tracks rose (M3 from 714 to 1,060). Clearing the channels does not
relieve the mouth, so this variant was not taken to detailed routing. It is the base for the next
attempt on the mouth itself.

Picture: ``rop_top_place_8.png`` (placement, empty channels).
