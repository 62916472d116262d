..
   ============================================================
   001_trial_synthesis.rst  First synthesis and the engine count
   ============================================================

=======================================
Run 001: Trial Synthesis of Both Levels
=======================================

1 Run
=====

Both levels were synthesized from the first complete RTL at the SS corner
(0.63 V, 100 C) with a 1000 ps clock, 30 ps of setup uncertainty and the
LVT, RVT and SLVT libraries. The top was synthesized with eight engines as
black boxes. The figures below come from ``build/wdc_engine/synth.log`` and
the top's synthesis log of the same RTL (commit ``3f67dee``).

2 Result
========

The cell counts of the two levels are listed below.

==============  ========  ==========  =========  ===========
Level           Cells     Registers   Estimate   Limit
==============  ========  ==========  =========  ===========
wdc_engine      32,419    7,964       24,000     48,000
wdc_top         31,650    9,975       17,000     34,000
==============  ========  ==========  =========  ===========

The engine is 35% over its estimate. Of its registers, 3,880 are in the four
lanes (window, current and next-tile word FIFOs, packing registers) and
1,638 in the two code-table copies. Every register has a synchronous reset
and most have an enable, which costs about two gates per register, and the
scan-ready flops have an inverted output only, which adds 4,712 inverters.
The top's excess comes from the four 8-beat output FIFOs, the 64-entry
coarse index and the return buses.

3 Decision
==========

The specification sets the engine count to the value whose total comes
nearest 209,000 cells. The totals are listed below.

=============  ===============
Engines        Total cells
=============  ===============
8              291,000
7              258,600
6              226,200
=============  ===============

``NUM_ENGINES`` is therefore 6. The block then peaks at 24 weights per cycle
(four per engine), which the requirements accept for six engines. The
throughput goal of the sign-off limits (32 weights per cycle) assumes eight
engines and stays open with that reason. The floorplan becomes two rows of
three engines, with 24 SRAM macros.
