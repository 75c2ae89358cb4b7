rop_top route 1: global routing of tree 4
=========================================

Global routing of the top after tree 4 (placement 7) ended with overflow, all
of it at the mouth of channel 12::

    M2             1026880        225551           21.96%             1 /  1 / 61
    M3             1323284        223900           16.92%             1 /  2 / 102
    M4             1002264        230302           22.98%             2 /  1 / 23
    M5              984617         87928            8.93%             0 /  4 / 40
    M6              655518         84458           12.88%             1 /  1 /  3
    M7              581077         14262            2.45%             0 /  4 / 24
    Total          5573640        866401           15.54%             5 / 13 / 253
    [ERROR GRT-0116] Global routing finished with congestion.

The 205 congested global cells of the report lie between x = 260 and 290 um
and y = 30 and 50 um, across the strip's top edge where channel 12 opens.
The pin groups of ``u_slice1`` and ``u_slice2`` face that mouth, and the
buses of ``u_slice5`` and ``u_slice6`` enter the channel there, next to the
clock root. Usage over the whole die is 15.5%.

Two runs did not get past it:

- ``-allow_congestion`` let the first global route pass, but the repair that
  follows reroutes incrementally, and each incremental reroute ran its 30
  extra iterations again (over 20 minutes each) before the recovery step
  stopped on the same error, which its reroute does not allow.
- Skipping that repair, the recovery step's reroute still stopped there.

Fix: ``flow/rop_top/fastroute.tcl`` cuts the platform's reserve of tracks
from a quarter to a tenth of each layer, since the overflow is one or two
tracks in a small area, and the top goes to detailed routing with the repair
of its tree stage (``SKIP_INCREMENTAL_REPAIR = 1``). The first run with it
gave the same 253 overflows over the same 5,573,640 tracks: the flow reads
``FASTROUTE_TCL`` at the floorplan and keeps the setting in the database, so
the routing stage now reads the file again (``PRE_GLOBAL_ROUTE_TCL``). With it, global routing ended with no overflow::

    Total          6594639        827570           12.55%             0 /  0 /  0

Detailed routing of that run had started when this record was written; its
outcome is not in this record.
