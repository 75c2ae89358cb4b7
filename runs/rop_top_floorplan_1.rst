rop_top floorplan 1: mirrored slices off the track grid
=======================================================

The first floorplan placed the eight slices with ``place_macro``, columns 0
and 1 in R0 and columns 2 and 3 in MY, on a stand-in abstract with the
slice's pin group (M3 and M5 pins on the platform's tracks). The R0 copies
snapped on track, and the first mirrored one stopped the floorplan::

    [INFO MPL-0035] Macro u_slice1 placed. Bounding box (135.072um, 38.880um), (257.220um, 120.960um). Orientation R0
    [ERROR MPL-0005] Couldn't align pin u_slice2/rst_n from the RightWayOnGridOnly layer M5 with the track-grid.

Cause
-----

Both pin layers are right-way-on-grid only, so every pin must sit on a track
of its layer. A mirrored copy maps a pin at x to X - x, where X is the
copy's right edge. The platform's M3 tracks (offset 0.009 um, pitch
0.036 um) map onto themselves only for X = 0.018 mod 0.036, and its M5
tracks (offset 0.012 um, pitch 0.048 um) only for X = 0.024 mod 0.048. In
units of 6 nm these are X = 3 mod 6 and X = 4 mod 8, which no X meets, so
no mirrored slice can have both layers on track, whatever its width or
place. The slice's own tracks are the platform's, so moving its pins does
not help either.

Fix
---

Both levels now make their M5 tracks at x offset 0.021 um
(``flow/common/make_tracks.tcl``). M3 and M5 offsets then differ by a
multiple of 12 nm, so that one X satisfies both layers for R0 and for MY.
On a stand-in abstract with its M5 pins moved by 0.009 um all eight copies
snapped on track. The slice's views of 02:28 were written on the new grid.

``place_macro`` snaps a slice by up to one step of its legal grid, which
repeats at 0.144 um (the common multiple of the M3 and M5 pitches). The
floorplan now asks for each slice one step west of its target and moves it
east by whole steps while the channel stays within 11.88 um, and the die
keeps one step of width for it. Three more faults of the first floorplan
were fixed on the way:

- the slice master was taken from the last instance of the block, a
  standard cell, which stacked the upper row onto the lower one;
- the floorplan's own setup repair ran ten minutes on unplaced cells against
  unbuffered test-mode and reset nets (WNS -1.95 ns on wire-load models), so
  synthesis buffers are now removed instead (``REMOVE_ABC_BUFFERS = 1``);
- the flow's pin step placed the pins a second time at placement, inside the
  same constraints. The pins are now fixed and their constraints cleared
  once placed, and the step reports ``Number of I/O 0``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Slices placed on track
     - 2 of 8 (stopped at u_slice2)
     - 8 of 8
   * - Channels 01, 12, 23 (both rows)
     - not reached
     - 11.826, 11.790 and 11.826 um
   * - Gap between the rows
     - not reached
     - 11.880 um
   * - Floorplan stage run time
     - 11 min 26 s
     - about 1.5 min

The figures after the fix are those of placement 4, on the slice's views of
02:27. The die is 553.968 x 222.480 um for the slice of 129.006 x 85.320 um,
and ``flow/rop_top/config.mk`` derives it from the slice's LEF.
