rop_slice synthesis 1: first full netlist
=========================================

The first synthesis ran on the complete slice RTL (``rop_slice`` with every
submodule) through ``make -f flow/rop_slice.mk synth``. Yosys 0.69 read the
RTL flat at the SS corner, with an empty adder map, ``SYNTH_ARGS = -noabc``,
the ABC speed script at 943 ps and LVT, RVT and SLVT libraries, LVT first.
DFFHQx4 was kept out, so every flop mapped to DFFHQNx1, which has a scan twin.

Yosys reported::

    32195 5.44E+03 cells
     3832 1.12E+03   DFFHQNx1_ASAP7_75t_L
       51   13.384   ICGx1_ASAP7_75t_R
        4  1375.94   fakeram7_128x64

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 32,195 (estimate 26,000, limit 52,000)
   * - Flops, clock gates, SRAMs
     - 3,832, 51, 4
   * - Cells by Vt
     - LVT 4,794, RVT 20,401, SLVT 6,996 (21.7%)
   * - Standard cell area
     - 4,066 um2
   * - Run time
     - about 4 minutes

The netlist came out 24% above the estimate and well inside the limit. SLVT
stays below the 32% bar without any restriction, so we kept all three Vts in
synthesis and let timing repair swap further cells.

What it decided
---------------

The outline was set from this netlist. The scan swap adds 0.07 um2 to each
flop (SDFHx1 is 1.35 um wide against 1.08 um), about 280 um2, and taps add
about 45 um2. With the banks at 361 um2 each (LEF size), 54% utilization
needs a core of about 10,400 um2. We chose 2,311 sites by 308 rows, which is
124.794 x 83.160 um (1.50:1). The row count is 4 modulo 8, so that a bank
flush with the north core edge has its M4 pins on the M4 tracks. The die adds
1.08 um on every side, 126.954 x 85.320 um.

Later netlists of the same RTL, while it was still being edited, gave 30,515
cells (17.0% SLVT) and 31,613 cells (18.8% SLVT). The floorplan of the last
one measures 54.9%.
