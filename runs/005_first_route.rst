..
   ============================================================
   005_first_route.rst  Both levels stitched, clocked and routed
   ============================================================

==========================================
Run 005: First Route of Both Levels to GDS
==========================================

1 Run
=====

Both levels were taken from placement through scan stitching, the clock
tree, timing and hold repair, global and detailed routing, fill and the GDS
merge (``make engine-routed top-routed``). Timing is from
``make timing-routed-wdc_engine timing-routed-wdc_top`` on extracted
parasitics, one session per mode and corner. The engine was also run
through the sign-off command's slack and electrical checks.

2 Result
========

The routed figures of both levels are listed below.

=====================================  =================  =================
Figure                                 wdc_engine         wdc_top
=====================================  =================  =================
Scan chains, flops per chain           6 of 1374 to 1375  8 of 1230 to 1231
Lockup latches                         6                  1 (hclk to clk)
Clock latency, skew                    301 to 318, 16.6   trunk to 275 ps
Global-route overflow                  1 edge             0
Detailed-route violations              0                  0
Setup WNS func, SS                     +35.3 ps           -446 ps
Setup TNS func, SS                     0                  -56.9 ns
Hold WNS func, SS                      +25.2 ps           +0.2 ps
Hold WNS func, FF                      +9.1 ps            +11.6 ps
Hold WNS shift, SS and FF              met                -8.1 and -21.1 ps
Cells routed                           40,927             82,803
SLVT share                             0.4%               9.5%
Utilization routed                     50.9%              23.5%
=====================================  =================  =================

The engine passes the sign-off slack check (72 of 72 items, setup +47.2 ps,
hold +7.9 ps) and the electrical check, after the first run failed on 236
input ports without a buffer, which ``buffer_ports -inputs`` mended.

3 Top misses
============

The top misses setup on four groups of paths.

* The engine scan outputs in func, capture and mbist (37 endpoints, to
  -446 ps). The engines lie about 500 um from the west pins, and the
  specification's budget of 20% of the period cannot be met from there.
* ``ret<c>_data`` outputs (390 endpoints, to -305 ps). The output registers
  are not at the north edge. Placing them there gave 16,000 router
  violations and was taken back.
* Reset paths under their maximum delay into cluster 3's return path (to
  -164 ps).
* AXI paths (to -50 ps).

The router's repair also added about 13,500 buffers at the top against
crosstalk, which no limit asks for. Shift hold misses by 8 and 21 ps.

4 Unchecked
===========

The top's routed run predates the last channel change (10.0 to 9.9 um).
The engine reaches 50.9% routed, below the specification's 56%, so the
engine outline that meets 56% is smaller than the present one. No whole
sign-off run has been made at either level.
