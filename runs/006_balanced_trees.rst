..
   ============================================================
   006_balanced_trees.rst  Balanced top tree, ECO stage, 56% engine
   ============================================================

=======================================================
Run 006: Balanced Top Clock Tree, Routed ECO, 56% Engine
=======================================================

1 Run
=====

Both levels were taken from synthesis to GDS with ``make engine-routed
top-routed`` on 8 threads, with the engine outline sized for 52% at
placement, the top's clock trunk balanced across its columns and clock
gates, the layout tool's crosstalk buffers turned off, and a new ECO stage
on the routed layout. Timing is from ``make timing-routed-wdc_engine
timing-routed-wdc_top`` on the extracted SPEF of the final layouts, one
session per mode and corner. The layouts took about 3 minutes for the engine
and 6 for the top.

2 Diagnosis of run 005
======================

The top's clock log of run 005 gave registers 344.5 ps apart. The four
return-path head registers (130 flops each, the ``ret<c>_data`` output
registers) sit behind clock gates, and the tree builder hung each gate at a
leaf of its column's tree, so that the gate's own tree came on top of a full
tap tree.

::

   852.68 source latency g_cluster[3].u_return_path.head_q[128]$_SDFF_PP0_/CLK ^
  -477.71 target latency g_cluster[3].u_return_path.last_pending_q$_SDFFE_PP0P_/CLK ^
   384.79 setup skew

The skew drove hold repair to 8,523 buffers after the tree and 14,371 at
global route (19,006 endpoints under the 60 ps route margin), and the output
registers missed their budget by 305 ps. The trunk's spine buffer stood at
the clk pin's x rather than midway between the columns, so the east column's
engines were clocked 116 ps after the middle column's. Repair had also added
13,453 buffers against switching neighbours (RSZ-9972), which no limit asks
for.

3 Changes
=========

* Spine buffer midway between the outer columns; each column buffer delayed
  until all engines are clocked with the latest column.
* Clock gates held off the tap trees while these are built, then hung on a
  feeder from their column buffer, delayed until their registers meet the
  column's ungated registers.
* Crosstalk cures of the layout tool turned off (``tools/layout_hooks.tcl``).
* Route hold margin of the top from 60 to 20 ps.
* ECO stage (``flow/eco.tcl``): all four modes at SS and FF in one session on
  extracted parasitics, the hclk phase delay chain cut to the stage that
  meets clk's registers, hold repair, incremental routing.
* Engine SRAM clocks on their own buffer beside the pin, fed from the net
  above the nearest leaf of their own tree, ungated or gated.
* Engine placement target from 47% to 52%.
* Top SDC: scan outputs get ten cycles outside shift; in shift the bypassed
  resets are tester inputs at 4 ns, and in capture they are held high.
* Reset synchronizer bypass kept as two gates (section 5).

4 Intermediate results
======================

Each row is one layout of the top on the way, read at SS and FF after
extraction.

====================================  ===========  ===========  ============================
Layout                                Setup SS     Hold         Cause of the next change
====================================  ===========  ===========  ============================
Run 005                               -446 ps      -21.1 ps     skew, scan outputs, crosstalk
Balanced tree, no ECO                 +28.5 ps     -107.6 ps    shift hold: hclk 197 ps late
ECO with shift constraints alone      -14.7 ps     +13.2 ps     func setup at a gate enable
ECO over all four modes               +10.3 ps     +13.6 ps     engine equivalence, slews
Engine SRAM clocks on own buffers     -122.8 ps    +13.9 ps     reset bound in shift
Test-mode resets constrained          +25.2 ps     +13.9 ps     none
====================================  ===========  ===========  ============================

The hclk tree is delayed at the tree stage by estimated wires, on which the
clk tree reads about 150 ps slower than it routes; extracted, hclk's
registers stood 102 to 197 ps after clk's, which shift mode times. The ECO
cuts 3 of its 15 delay buffers (expected gap -3 ps). Hold repair in the ECO
had first run with the shift constraints alone and slowed a clock-gate
enable that only func times; timed in all modes together it keeps func's
setup. In shift, with the reset synchronizers bypassed, the 1 ns bound on
``rst_n`` covered the whole reset tree, which the ECO's hold buffers then
pushed to -122.8 ps; in shift the tester drives the resets in step with the
clocks, so they are now inputs at the shift budget.

5 Reset bypass
==============

The crossing check of the top found 10,039 unlisted crossings from the raw
resets in func mode. Synthesis had built the bypass ``test_mode ? rst_n_in
: stage2_q`` as an OA222 with the consensus term ``(rst_n | stage2)``,
through which case analysis on ``test_mode`` cannot cut the raw reset:

::

  OA222x2_ASAP7_75t_SL _36646_ (.A1(_10973_), .A2(rst_n), .B1(test_mode),
                                .B2(_10974_), .C1(rst_n), .C2(_10974_));

Each arm is now a kept gate (an AND2 of ``test_mode`` and ``rst_n`` and a
NOR2 of ``test_mode`` and the synchronizer), and the OR of the two drives
the reset.

6 Result
========

=====================================  =================  =================
Figure                                 wdc_engine         wdc_top
=====================================  =================  =================
Die                                    160.11 x 100.71    540.16 x 256.77
Die area                               16,125 um2         138,697 um2
Cells, final                           40,510             51,037
SLVT share                             1.6%               2.1%
Utilization, final report              56.0%              18.2%
Engines clocked at (tree stage)        n/a                331 to 333 ps
Setup func, SS                         +43.7 ps           +25.2 ps
Setup shift, SS                        +793.0 ps          +94.8 ps
Hold, SS                               +26.8 ps           +32.6 ps
Hold, FF                               +11.4 ps           +13.9 ps
Detailed-route violations              0                  0
=====================================  =================  =================

Against run 005 the top has 31,766 fewer cells (82,803 before) and its SLVT
share fell from 9.5% to 2.1%. The utilization of the final report counts
taps as cells.

7 Unchecked
===========

Flat timing across both levels has not run on these layouts yet. The
sign-off command's results are in run 007.
