..
   ============================================================
   021_wdc8_top_port_skew.rst  Port skew and last misses of the 2.0 top
   ============================================================

========================================================
Run 021: Port Skew and Last Misses of the 2.0 Top
========================================================

1 Runs
======

Run 017's last build of the 2.0 top (run D, commit ``88f9f38``, final DEF
sha256 ``18cf9837``) was judged with ``signoff run signoff/wdc8_top.toml
--only slack,clocks,electrical``. Slack and electrical passed, and clocks
failed on port skew. This run found the cause, built the top twice more
with ``make wdc8-top-routed THREADS=8``, and judged each build in the same
way or in the whole run. Each layout idea was first tried at global route
(or at the ECO stage) on a copy of the stage's input database, in a scratch
folder outside ``build/``, with the stage script and one change.

=====  ==========  ====================================================  ======================================
Build  Commit      Change                                                Sign-off
=====  ==========  ====================================================  ======================================
D      ``88f9f38`` run 017's last build                                  port skew 111.9 ps at SS (limit 50)
E      ``870cbf1`` own clock nets routed as clock nets                   port skew 42.9 ps; setup -1.1 ps on
                                                                         one scan input; 3 pins at 0.357 ns of
                                                                         slew (limit 0.32)
F      ``2f3a235`` two ECO rounds, the second's hold repair keeping      setup -2.3 ps on the same scan input;
                   15 ps of setup; slew margin 20%                       1 pin at 0.3203 ns of slew
G      ``08fa728`` the scan input's hold cell at LVT; slew repaired      setup -1.0 ps, ret3_ready to cluster
                   once more after the last round                        3's clock gate
H      ``44d2db3`` cluster 3's clock gate at LVT                         run 019
=====  ==========  ====================================================  ======================================

Builds D and E were judged with ``--only slack,clocks,electrical``, F and G
with whole runs that were stopped once slack had failed, F after 23 of its
checks had ended (clocks, IR, power, bench and coverage passing, gatesim,
DRC and mutants not ended) and G after 19.

2 Port Skew of Build D
======================

Clocks failed on ``port_skew/func``: 111.9 ps at SS, 72.3 ps at TT and
51.0 ps at FF, with 279 of 1,033 port registers over 50 ps. The latest was
``g_cluster[2].u_return_path.head_q[81]`` at 663 ps against a mean of
551 ps at SS. Every late register hangs on the clock gate of cluster 2's
return path. The global-route stage's log gave the cause: the gated
registers under ``clock_gate_feeder_1`` (the feeder of cluster 2's gate)
ended at 773 to 804 ps against a target of 633 ps, with no delay buffer
left to take out, while the other three gated trees ended within 6 ps of
theirs.

The trace of one register's clock path at SS on the final layout gave two
``load_slew`` BUFx3 buffers from the repair in the global-route stage: one
on the feeder's net to the gate (79 ps) and one on the gated root's net to
three leaves (66 ps). A copy of the global-route stage that printed the
arrivals after each balancing step showed the rest:

- The feeder stands at column 2 (x 384 um, on the spine) and the gate at
  the centre of its registers, in the channel of the clk trunk between
  columns 1 and 2 (x 315 um, y 220 um). The feeder's net took 97 ps to the
  gate, against 52 ps for cluster 1's over a longer distance.
- After the first balancing step the root's net to the four leaves back on
  the spine near column 2 went from 45 ps to 100 ps, with no change of
  their places: the incremental global route took it round the congested
  foot of that channel, where run 017 found the top's only overflow.
- The trunk, taps, feeders and gated roots are buffers that the tree stage
  places itself. Their nets were signal nets (the tree builder marks only
  its own nets as clock nets), so the global router kept them off the
  clock layers' rules and the repair buffered them like logic.

Two changes were tried on a copy of the tree stage's database:

=======  ==========================================  =====================================  ========
Variant  Change                                      Gated registers under feeder 1         Kept
=======  ==========================================  =====================================  ========
A        own clock nets typed as clock nets          655 to 670 ps, mean 660, target 657    yes
B        A, and twice the width and spacing on them  736 to 784 ps, mean 764, target 628    no
=======  ==========================================  =====================================  ========

With A all four gated trees ended within 10 ps of their targets, the
repair put no buffer on any clock net, and the global route's overflow and
slack were those of the stage without the change (4,176 and 4,177 tracks
of overflow in the last incremental route, before the final one). The
flow now types these nets in the global-route stage where a level sets
``own_clock_nets`` (``flow/global_route.tcl``), which only ``wdc8_top``
does, so the 1.x layouts do not change.

3 Build E
=========

Build E routed with no marker. The ECO stage closed at +3.1 ps setup and
+22.0 ps hold in its own extraction. Sign-off (``--only
slack,clocks,electrical``, 45 minutes on 3 cores):

- Clocks passed, 44 of 44 items. Port skew at the 1,033 port registers of
  clk: 42.9 ps at SS, 30.9 ps at TT, 23.6 ps at FF (limit 50 ps), the
  latest ``g_port[2].u_port.entry_q[0][5]``. Clock slew 44.1 ps at TT
  (limit 60 ps).
- Setup failed by 1.1 ps at SS in func, capture and mbist, from
  ``scan_in[48]`` to ``u_ahb_slave.hresp_q`` (SI), two endpoints. The path
  holds a hold cell (HB2xp67, 80 ps) from the ECO stage's hold repair,
  which runs after its setup repair. The ECO stage read the path at
  +10.7 ps: sign-off counts the port budget from a register 8.3 ps later
  and the cells 3.5 ps slower.
- Electrical failed on slew: three pins at 0.357 ns (limit 0.32 ns),
  ``_062149_/B2``, ``_062149_/B3`` and ``rebuffer3609/A``, on one net that a
  BUFx4 drives 94 um up the same channel. The ECO stage's one repair ran
  before it rerouted the nets that it changed, and its final extraction
  read 0.299 ns there, over the 0.288 ns that the top's 10% margin allows.
- Hold passed at +5.9 ps (FF, func), where the ECO stage read +21.5 ps.

Three ECO variants ran on a copy of build E's routed database:

=======  ========================================================  =========================================
Variant  Change                                                    ECO stage's own reading
=======  ========================================================  =========================================
1        slew margin 20%, hold repair keeping 15 ps of setup       slew 0.129 ns on the net; scan_in[48]
                                                                   path +31.1 ps; its hold +5.1 ps
3        slew margin 20%, setup repair again after hold repair     scan_in[48] path +9.8 ps; another net's
                                                                   slew left at 0.357 ns
F        two rounds; the second's hold repair keeps 15 ps setup    section 4
=======  ========================================================  =========================================

Variant 3 left the scan path where it was, since the hold repair had put
the cell back. Variant 1 mended both misses but gave up hold margin on
the scan path in its only round. Build F repairs in two rounds
(``eco_rounds``, ``flow/eco.tcl``): the first as before, and a second on
the wires that the first routed, whose hold repair keeps
``eco_hold_setup_margin`` = 15 ps of setup, over the 11.8 ps measured
above; the slew margin of the top is 20%, the 19.7% by which sign-off read
the net above the ECO stage. The settings are the 2.0 top's alone.

4 Builds F, G and H
===================

Build F (final DEF sha256 ``eaacd08b``) routed with no marker. The ECO
stage's first round found 34 slew violations and put in 1,820 hold cells;
the second found 7 slew violations on the rerouted wires and 4 hold
endpoints, and closed at +4.1 ps setup and +22.0 ps hold in its own
extraction. Sign-off: clocks passed (44 of 44), and so did IR, power,
bench and coverage, but the scan input still missed setup by 2.3 ps: the
hold cell of the first round stayed, since the second round's setup repair
could not take it out and its hold repair kept it. One pin read 0.3203 ns
of slew, the load of an HB1xp67 that drives 20 um of the spine (0.349 ns
in the ECO stage's extraction after the last reroute, where its repair had
found none).

A copy of the ECO stage on build F's routed database then tried each
flavor and size of that hold cell (``HB1xp67`` to ``HB4xp67``, RVT, LVT,
SLVT). Setup and hold slack at the endpoint sum to about 36 ps in every
case; ``HB2xp67`` at LVT gave +29.7 ps setup and +8.5 ps hold, the best
balance, where sign-off had read the endpoint's hold at FF no more than
4 ps under the ECO stage. Build G swaps that cell in the last round
(``eco_hold_cell_flavors``) and repairs slew once more on the last round's
wires with the hold cells barred as buffers (``eco_slew_after_hold``):
the ECO stage read the scan input at +29.2 ps setup and +8.8 ps hold, and
the spine net at 0.048 ns. Sign-off passed the scan input and every slew,
and failed setup by 1.0 ps at the clock-gating check from ``ret3_ready``
to cluster 3's gate, which the ECO stage read at +7.2 ps: its gate takes
its clock at 367 ps, 200 ps before the registers, and its RVT setup time is
80 ps. At LVT the ECO stage read +25.8 ps there, the gated registers
12.7 ps earlier, and no worst path of the level moved. Build H makes that
swap (``eco_cell_flavors``), and is the layout of run 019.
