..
   ============================================================
   002_throughput_model.rst  Fill-FIFO depth from the cycle model
   ============================================================

==========================================
Run 002: Throughput Model and Fill Credits
==========================================

1 Run
=====

The cycle model of fetch, decode and return (``make throughput``) was run
for 100,000 cycles at about 3 bits per weight (tiles of 25 to 27 units),
with a memory latency of 100 cycles and one beat a cycle.

2 Result
========

With the planned fill FIFO of four beats, the engines lose decode cycles
once they start apart. A backlog in the in-order memory puts one engine's
bursts back to back, that engine runs out of credits, and its waiting beat
holds the read channel for every engine. The figures are listed below
(eight engines, the plan's count at the time).

=========================================  ================  ============
Scenario                                   Weights/cycle     Lost cycles
=========================================  ================  ============
4 beats, engines start together            31.999            17
4 beats, engines start 8 cycles apart      23.930            181,401
4 beats, engines start 32 cycles apart     23.726            186,224
Two tiles per buffer (plan's remedy)       26.3 to 29.8
6 beats, engines start apart               32.000            0
=========================================  ================  ============

The plan's remedy makes it worse, because the second tile's fill blocks
reads from the single-port buffer and four reorder slots leave no room to
run further ahead.

3 Decision
==========

The fill FIFO holds six beats and the top starts each engine with six
credits. With six engines (run 001) the model reads 23.998 to 24.000
weights per cycle for every start skew tried (0, 8, 32 and 50 cycles), the
few lost cycles falling in the start-up of engines that start together.
