..
   ============================================================
   003_placement_six_engines.rst  Both levels placed, six engines
   ============================================================

==============================================
Run 003: Placement of Both Levels, Six Engines
==============================================

1 Run
=====

Both levels were synthesized from commit ``b5907e7`` (six engines, six fill
credits) and taken through floorplan, power grid, scan-flop swap and
timing-driven placement with ``make engine-placed top-placed``. Timing is
read at SS with 5% OCV, the specification's uncertainties and ideal clocks
(``make timing-wdc_engine timing-wdc_top``). The top reads the placed
engine's SS timing view.

2 Result
========

The placed figures of both levels are listed below.

=================================  ================  ================
Figure                             wdc_engine        wdc_top
=================================  ================  ================
Cells at synthesis                 32,931            36,381
Registers                          8,224             9,918
Cells placed                       35,772            46,151
SLVT share placed                  1.5%              4.5%
Utilization placed                 47.0%             16.6%
Core outline (um)                  171.50 x 100.17   574.56 x 255.69
Setup WNS func, capture, mbist     +40.6 ps          +34.1 ps
Setup WNS shift                    +3,716 ps         +144.5 ps
Setup TNS, every mode              0                 0
Hold WNS after hold repair         +36.3 ps          +47.1 ps
=================================  ================  ================

The engine's worst path is the bit-window loop of lane 2 (``count_q`` to
``window_q[44]``). The top's worst path starts at ``ret3_ready`` (500 ps
outside) and runs through about ten gates into the return path's write
pointer.

3 Before and after
==================

The first placement, with eight engines and the first top RTL, missed by
18 ps on ``ret<c>_ready`` into the return path's head register. The top
RTL now registers the ready behind a clock-gated output register, and the
figures compare as follows.

===========================  ================  ================
Figure                       Eight engines     Six engines
===========================  ================  ================
Top setup WNS (func)         -18.1 ps          +34.1 ps
Top setup TNS (func)         -355.9 ps         0
Top utilization placed       14.8%             16.6%
Top outline (um)             610.7 x 305.6     574.6 x 255.7
===========================  ================  ================

4 Unchecked
===========

The clock is ideal at this stage, so skew, the clock tree's insertion delay
and the SRAMs' hold are not yet judged. Scan chains are not stitched.
