..
   ============================================================
   010_top_closure.rst  Top closure: gated trees, port budgets, scan enable
   ============================================================

===================================================================
Run 010: Top Closure: Gated Trees, Port Budgets, Scan-Enable Tree
===================================================================

1 Run
=====

The top was built again after each fix below (``make engine-routed
top-routed``, 8 threads on CPUs 0 to 7, about 3 minutes to GDS) and judged
by ``signoff run signoff/wdc_top.toml --only slack,clocks,electrical`` in a
folder of its own (8 to 14 minutes on 7 to 14 cores). The engine was judged
by two whole runs of ``signoff run signoff/wdc_engine.toml``, since the
shared ECO stage changed. The final layouts are those of commit
``e3d6de4``; the later refactoring of the grouping code (``extent`` in the
shared stage file) was checked to give the same routed DEF of both levels,
byte for byte.

The whole sign-off runs of both levels, with ``--record``, are those of the
run of record (run 011), from a fresh clone of the same commit.

2 Starting point
================

On the layout of commit ``03a56f7`` the ECO stage's own timing read -1.65 ps
of setup, on the clock-gating check of return path 3's head gate:

::

  Startpoint: ret3_ready (input port clocked by clk)
  Endpoint: g_cluster[3].u_return_path.u_head_gate.u_icg
            (rising clock gating-check end-point clocked by clk)
                        497.95  497.95   clock network delay (propagated)
                        500.00  997.95 v input external delay
                               1115.14   data arrival time
                        196.06 1196.06   clock network delay (propagated)
                                 -1.65   slack (VIOLATED)

A gate's clock pin comes ahead of its whole gated tree, so each level of
that tree is taken from the enable's time. The tree builder gave the four
return-path gates, each with 130 registers, trees of two to five levels:

=======  ======  ==========  ===================
Gate     Levels  Latency     Gate's clock pin
=======  ======  ==========  ===================
0        2       110 ps      340 ps
1        4       184 ps      274 ps
2        3       152 ps      290 ps
3        4-5     203 ps      225 ps
=======  ======  ==========  ===================

Wider clusters for the gated nets (40 registers, 60 um) and the builder's
options ``-no_insertion_delay``, ``-no_tree_balance`` and ``-max_skew 0``
each gave the same levels, latencies and clock pins.

3 Fixes and probes
==================

Gated trees
-----------

The tree stage now builds each gated tree itself with two levels: a root
buffer beside the gate and one leaf buffer at the centre of each group of
registers. All four gates' clock pins then arrive at 303 to 337 ps, and the
ECO stage read +44.5 ps of setup.

The first probe failed three items:

::

  FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: req3_valid
  FAIL  slack        fail hold/shift/SS: -0.001714 ns (at least 0), scan_in[36] to
                     u_cfg_crossing.settle_h_q[0]$_SDFFE_PP0P_/SI
  FAIL  clocks       fail slew/func/TT: 65.243 ps (at most 60),
                     g_cluster[3].u_return_path.head_q[50]$_SDFF_PP0_/CLK; 4 of 9919 pins over

- Clock slew: the groups were cut in halves only, so a few registers far
  from their group's centre joined it; two leaves spanned 44 x 103 um and
  76 x 104 um (75 and 77 ps at SS). A group is now cut at its widest gap
  where that exceeds half the span limit, and no group spans more than the
  cluster diameter (30 um). Nine to eleven leaves a gate.
- Input hold: the SDC takes each port budget from the register whose clock
  arrival is nearest the mean as it is read. The ECO stage read the SDC
  before extracting, so its reference register (``skid_q[0][113]``, 434 ps
  at SS) stood 18 ps later than sign-off's (``store_q[0][22]``, 416 ps), and
  the path met the stage's 15 ps margin there. The ECO stage, the flow's
  timing reports and the views now read the extracted wires first, as
  sign-off does.
- Port buffer: setup repair in the tree stage had taken out req3_valid's
  port buffer. The ECO stage now puts a BUFx4 back after any input port
  whose net reaches logic with no buffer (in the final run only test_mode,
  whose buffer the repairs had also removed).

The second probe passed slack (87 of 87) and clocks (44 of 44), with setup
+17.6 ps and hold +6.2 ps, and failed electrical on four scan-enable pins:

::

  fail slew/func/SS: 4 pins over; worst scan_enable_buffer_1131/A 0.336 ns (at most 0.32)

A slew margin of 10% in the ECO stage's repair_design repaired no net: the
layout tool read 0.104 ns at the same pin. The tree's driver had become a
BUFx2 driving 40 fF (the platform's table gives about 0.29 ns at its
output). The layout tool times no slew on nets held by case analysis, and
the scan enable is held in every mode, so its repairs had sized the tree
down, and taken out more than half of its 1,154 buffers, unseen. The top's
scan-enable tree is now kept as stitched (BUFx4, at most 16 loads within
40 um at the leaves) from the tree stage on. The 10% slew margin stays.

The third probe, with the port buffers held from the tree stage on in place
of being put back, passed all three checks, with setup +20.8 ps and hold
+3.4 ps; held, some port buffers stayed the hold delay cells that placement
had made of them (ret2_ready's enable path lost 15 ps), so the ECO stage puts
missing ones back instead.

Hold into the engines at FF read up to 12 ps worse in sign-off than in the
ECO stage, which times both corners in one session. The top's ECO hold
margin rose from 15 to 22 ps, which added 1,295 hold buffers (132 before).

4 Result
========

The final probe (commit ``e3d6de4`` layout):

::

  PASS  electrical   25 of 25 items passed, 240 s
  PASS  slack        87 of 87 items passed, 241 s
  PASS  clocks       44 of 44 items passed, 789 s
  figures: period_ns=1 setup_slack_ns=0.023455 hold_slack_ns=0.010709

====================================  ==============  ==============
Figure                                ``03a56f7``     ``e3d6de4``
====================================  ==============  ==============
Setup, ECO stage's own timing         -1.65 ps        +28.4 ps
Hold, ECO stage's own timing          +15.3 ps        +21.9 ps
Setup, sign-off (worst mode, SS)      not run         +23.5 ps
Hold, sign-off (worst mode, FF)       not run         +10.7 ps
Port skew, sign-off                   not run         43.5 ps
Clock skew, sign-off                  not run         83.9 ps
Clock slew at registers, TT           not run         24.7 ps
====================================  ==============  ==============

The worst setup path is still return path 2's gate enable from ret2_ready.
The port skew of 43.5 ps (limit 50 ps) is higher than run 009's 26.9 ps.
Its cause was not traced in this run; with the first grouping the
registers of one gate spread over 39 ps, against 1 to 2 ps under the tree
builder's trees, so the hand-built gated trees are the first suspect.

The engine's whole runs gave SIGNOFF PASS both times: with the port buffers
held, setup +36.8 ps and hold +10.5 ps; on the final flow, setup +33.2 ps,
hold +10.5 ps, 6,394 um2 of cells and 38.12 mW, the figures of run 009.
