rop_top clock tree 2 to 4: where the slice gates stand
======================================================

Three trees on placements 5 and 7 settled where the slice gates stand. All
three build the top's own tree without the gates and balance it against the
slices at the root (``flow/rop_top/clock_root.tcl``). Figures are at SS on
placement parasitics after the post-tree repair.

.. list-table::
   :header-rows: 1

   * - Tree
     - Slice views
     - Gates
     - Slice pins
     - Worst setup
     - Hold buffers
   * - 2
     - routed slice, written without wire parasitics (insertion 257 ps)
     - at the root, first line buffer 60 um away
     - 366 to 369 ps
     - -99.8 ps, busy to ``u_slice_gate4`` ENA
     - 4,820
   * - 3
     - routed slice, extracted (insertion 172 to 287 ps)
     - at the root, first line buffer beside the gate
     - about 320 ps
     - -146.6 ps, busy to ``u_slice_gate7`` ENA
     - 4,131
   * - 4
     - as tree 3
     - at the end of each line, by the slice pin or the channel mouth
     - 304 to 321 ps
     - -9.0 ps, ``frag_valid`` to the fragment head gate
     - 3,792

Tree 2 showed the gating check at the slice gates as the limit. Its views
were written before the view script read back its extraction, so they were
about 30 ps fast. Tree 3 moved the first buffer next to the gate, which took
50 ps off the line, but with true views busy leaves the slice 552 ps after
its clock pin::

    319.7 ^ u_slice7/clk (rop_slice)
    872.2 v u_slice7/busy (rop_slice)
   1073.7 v u_slice_gate7/u_icg/ENA (ICGx1_ASAP7_75t_R)
    927.1   data required time
   -146.6   slack (VIOLATED)

A gate at the root samples its enable about 600 ps before the slice
registers see the edge it lets through. With 287 ps of insertion inside the
slice, 300 ps of line and the link logic at the channel mouth, no budget for
busy is left. Tree 4 moves each gate to the end of its line, so the gate's
clock arrives with the slice's and the enable comes from the mouth next to
it. The lines from the root to the gates keep running while a slice is idle.
They are eight lines of three to six BUFx12, small against the 15% idle
budget, and the idle figure is measured on the final netlists.

The 3,600 to 4,000 hold repairs are scan shift paths between registers of
the top's own tree, whose registers spread over 135 ps. The remaining setup
misses run from the fragment and AXI inputs to the clock gates of their
first registers, which sit earlier in the tree than the mean register
arrival that the input budgets count from.
