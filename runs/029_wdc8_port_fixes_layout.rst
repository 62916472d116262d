..
   ============================================================
   029_wdc8_port_fixes_layout.rst  Release 2.1 layouts with the port fixes
   ============================================================

===========================================================
Run 029: Release 2.1 Layouts with the Port and Status Fixes
===========================================================

1 Runs
======

The eight-engine top was laid out again with the RTL of
``wdc8/rtl_fixes.patch`` (five fixes at the ports and status registers,
design review P1 to P5) and the layout settings of release 2.1 (run
025). The engine's RTL is unchanged, and its layout was rebuilt with the
same flow. Every build ran at THREADS=8 in a build folder of its own. The
trials started from the top's tree-stage database of build 1 (the tree
stage and all before it are the same in every trial) and ran global
route, detailed route, the ECO stage and the final stage; trial D started
from trial B's routed database and ran the ECO and final stages only.

The following table gives each build and its change.

=====  ====================================================================
Build  Change
=====  ====================================================================
1      The flow of run 025's trial L, with the scan-enable tree kept out of
       the top's 60 um length rule
B      1, with each gated leaf aiming no later than its column's
       registers, the trees balanced once more after the leaves are sized,
       and no gated leaf hoisted above its tree's root (commit ``e222360``)
A      B with the leaves' old target, the latest leaf without delay
       buffers
C      B with the hysteresis of the balance measured anew for the second
       balance
D      B's routed top, with the ECO stage cutting the gated leaves' delay
       chains on the extraction (commit ``27635ef``)
=====  ====================================================================

2 Results
=========

The following table gives the global route stage's worst setup and hold
before and after its repairs, and the worst setup on the ECO stage's
final extraction of the flow (at SS, coupling as extracted), in ps.

=====  ===============  ===============  =========  ============================================
Build  Route, before    Route, after     Final      Other
=====  ===============  ===============  =========  ============================================
1      -135.8 / -41.1   -288.1 / -148.1             cluster 2's gated registers 513 to 715 ps at
                                                    global route; stopped in the ECO stage
B      -151.7 / -94.4   -126.0 / -72.5   +7.5       sign-off: slack and electrical pass, port
                                                    skew 64.4 ps (cluster 2 ``head_q``)
A      -103.0 / -41.1   -257.3 / -119.2  -57.5      stopped after the ECO stage
C      -143.5 / -55.4   -289.6 / -123.9  -85.3      cluster 2's head registers 482 to 656 ps
D                                        +12.6      cluster 2's head registers 552 to 592 ps
=====  ===============  ===============  =========  ============================================

Build B's sign-off run with ``--only slack,clocks,electrical`` gave the
following lines.

::

    PASS  electrical   25 of 25 items passed, 749 s
    PASS  slack        87 of 87 items passed, 754 s
    FAIL  clocks       41 of 44 items passed, 2703 s
            fail port_skew/func/SS/clk: 0.064438 ns (at most 0.05),
            g_cluster[2].u_return_path.head_q[101]$_SDFF_PP0_/CLK at 0.6184,
            mean 0.5539; 77 of 1032 port registers over
    figures: period_ns=1 setup_slack_ns=0.004902 hold_slack_ns=0.012546

3 Findings
==========

The slew limit holds again once the scan-enable tree stays out of the
length rule (build B): the repeater that the rule had put into cluster
0's scan-enable leaf in run 025 drove that leaf at 0.355 ns.

The gated tree of cluster 2's return path drives 13 leaves over about
90 x 90 um from the head clock gate, which stands at the centre of its
registers. On the incremental global routes the far leaves (x about 300
to 320 um, and the group north of the gate) read up to 190 ps late, and
the balance gave the near leaves up to six delay buffers to match them.
The far leaves' reading was not stable: after the leaves were sized and
routed once more they read on time (build 1, 513 ps against 715 ps for
the delayed leaves), and hold repair then padded the paths between the
two groups until setup missed by 288 ps. Aiming the leaves no later than
their column's registers (B) left three delay buffers on each near leaf
and the far leaves uncorrected at global route; routed and extracted, the
far leaves were on time and the near leaves' registers stood 80 to
100 ps after them, which sign-off read as 64.4 ps of port skew. The old
target with a second balance (A) and a second balance with fresh
hysteresis (C) both made setup worse on the routes, so global route's
readings of these leaves do not serve to balance them.

The balance is therefore finished where the wires are real. The ECO
stage cuts each gated leaf's delay chain on the extraction at the stage
that brings its registers closest to the mean of the top's registers,
as it already does for hclk's phase chain (D): each of cluster 2's seven
near leaves keeps one of its three delay buffers, the cluster's head
registers come within 40 ps of each other, and setup on the final
extraction rises from +7.5 to +12.6 ps.

4 Not done
==========

- Builds A and C were not judged by sign-off or the crosstalk bound, since
  their final setup missed.
- Build D was judged on the flow's extraction only, and went on to the
  run of record (section 5).
- The release 1.x top sets neither the length rule nor the gated-leaf
  balance, so its stages take the same steps as before; it was not rebuilt
  in this run.

5 Run of record
===============

A fresh clone of commit ``27635ef`` with an empty ``build/`` ran ``make
wdc8-top-routed THREADS=8 CPUS=0-7``, then ``make -j2 signoff-wdc8_top
wdc8-checks SIGNOFF_FLAGS=--record THREADS=7 CPUS=0-6 CHECK_CPUS=7-10``
and, beside them, ``make signoff-wdc8_engine SIGNOFF_FLAGS=--record
THREADS=4 CPUS=11-14``. Its top DEF is byte for byte that of build D, and
its engine DEF that of the first clone of commit ``e222360``, whose own
engine run (SIGNOFF PASS, 28 checks passed) read the bench before run 027's
estimator. The own checks' flat timing stopped in all eight sessions on a
port without parasitics, which the script did not look up (commit
``1ae199b``); with that fix its sessions ran again on the same layouts from
the checkout of ``1ae199b``, four of them side by side.

The whole runs had not ended when this record was written. The lines
that they had printed:

::

    wdc8_top: lock, size, structure, placement, design, equiv, crossings,
    grid, rtl, bench (16 of 16), macros, parasitics, electrical, power,
    slack (87 of 87), corners, lvs, coverage, ir, exceptions,
    constrained, sdc, routing, gatesim: PASS
    FAIL  clocks       41 of 44 items passed, 4123 s
            fail port_skew/func/SS/clk: 0.050299 ns (at most 0.05),
            g_cluster[3].u_return_path.store_count_q[2]$_SDFF_PP0_/CLK at
            0.6033, mean 0.553; 1 of 1032 port registers over
    wdc8_engine (e222360): SIGNOFF PASS wdc8_engine: 28 passed

The late register is clocked by a leaf of ``clock_tap_2``'s tree
(``clkbuf_leaf_131``), not by a gated leaf, so the ECO stage's cut does
not reach it; the row stands in ``signoff/pending``.

The own checks:

=====================================  ======  ============================================
Check                                  Result  Figures
=====================================  ======  ============================================
Saturation, scan shift, BIST, reset    pass    every fault target failed as it must
Chain balance                          pass    engine 1,374 to 1,375, top 1,299 to 1,300
SLVT share                             pass    engine 3.38%, top 14.93%
Engine utilization                     pass    55.95%
Flat timing (after ``1ae199b``)        7 of 8  setup +10.8 ps, hold +12.1 ps; mbist SS
                                               still running
Crosstalk bound, engine                pass    16 of 16; setup +66.7 ps at x2.0
Crosstalk bound, top                   fail    13 of 16; setup -76.6 ps at x2.0 (60
                                               endpoints), +12.2 ps at x1.0, hold +12.2 ps
=====================================  ======  ============================================

Before and after, for the top (2.0: run 019 and run 024; 2.1: this run):

=================================  ==================  ===================
Figure                             2.0                 2.1
=================================  ==================  ===================
Setup at SS, x1.0 (ps)             +1.0                +12.2
Hold at FF (ps)                    +8.0                +12.9
Bound setup x2.0 (ps)              -358.2 (966)        -76.6 (60)
Bound hold x0.0 (ps)               -18.3 (64)          +12.2
Port skew at SS (ps)               49.8                50.3
SLVT share                         6.82%               14.93%
=================================  ==================  ===================

Not made: ``--record`` figures and ``signoff run --release`` for 2.1,
``make signoff`` of all five levels, and a rebuild of the 1.x layouts.
