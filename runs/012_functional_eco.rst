..
   ============================================================
   012_functional_eco.rst  Release 1.1 ECO stages, review checks
   ============================================================

=====================================================
Run 012: Functional ECO of Release 1.1, Review Checks
=====================================================

1 Runs
======

Release 1.1 adds the error log (WDC Specification, section 14) to the
routed 1.0 top by the three ECO stages of ``make eco-routed``: the cones of
the new and changed registers copied in and placed (``flow/eco_logic.tcl``),
clock and scan-enable leaves and the scan splice
(``flow/eco_clock_scan.tcl``), and repair and routing in every mode
(``flow/eco_route.tcl``). Each stage ran on 4 threads (CPUs 0 to 7) and took
6 s, 30 s and 1.5 to 15 minutes. The layouts were judged by ``signoff run
signoff/wdc_top_eco.toml --only ...`` in folders of their own. The same
inputs gave the same ECO DEF, byte for byte, in the working build and in a
second clone.

The released checks that the review of release 1.0 asked for ran beside:
the crosstalk bound (``make crosstalk``, on the released engine and top and
on the 1.1 top), the DRC deck with two further seeds on each level, and
``make model``, ``make cases`` and ``make throughput``.

2 ECO stages
============

2.1 Placement of the new cells
------------------------------

The first pass started each new cell at the centre of the placed cells that
it connects to and legalized the new cells with every released cell locked.
The 264 table flops and their read multiplexers all connect to the same
few nets, so about 600 cells started on one spot, and legalizing moved 612
of them over 12 rows. After routing, setup read -1,106 ps in the ECO
stage's timing, and -197 ps after three rounds of repair, on
``u_error_log.count_q``.

The new cells are now placed again by incremental global placement among
the locked released cells, before legalizing. The largest move in
legalizing fell to 4.4 um, the first route of the new nets from 4,000 to
under 100 router markers, and the stage from 15 to 1.5 minutes.

2.2 Clock leaves
----------------

Each group of new flops (at most 20 within 30 um, as the tree stage
groups sinks) gets a leaf buffer of its own. Hung on the input net of the
nearest released leaf, the new leaves clocked their flops 36 to 42 ps
after that leaf's flops, since that net's driver stood far away. The stage
now tries that net and the nets one and two buffers up the branch, keeps
the one that brings the new flops nearest the released leaf's flops, and
adds delay buffers only where they are still early. On the final layout
the 34 leaves hang on five branch nets of taps 0 and 1 (11, 12 and 9 on
the three ``clknet_3_*__f_clock_tap_0_clk`` nets, one on each of two
nets of tap 1), from 10 ps early to 21 ps late by the stage's estimate,
with one delay buffer. Those nets' drivers take up to 12 more loads each.

2.3 Log path
------------

The RTL patch's first form read the tile table and picked the lowest
cluster in the cycle after the error flags arrive from the return paths at
the north edge. That made one path of 1.2 ns at SS, which repair left at
-277 ps:

::

  g_cluster[2].u_return_path.error_seen_q$_SDFF_PP0_/QN  569.1
  eco_47484/Y (OR2x2)                                     788.0
  eco_47491/Y (INVx1)                                     929.0
  ...                                                    1698.4
  u_error_log.log_tile_q[3]$_SDFFE_PP0P_/D   slack -276.8 (VIOLATED)

The head's tile number is now registered every cycle (commit ``c7740dc``),
so the flags select among registers only. The head names its tile from
before the tile's first beat is pulled from its engine, so the registered
number is the same tile's. The patched top then met setup in the ECO stage
with +14.5 ps over its 45 ps margin.

2.4 Order file
--------------

The order file of the spliced chains is traced again from the database.
Its first form followed buffers and delay cells only, and stopped at the
inverter pairs that repair had put on some scan paths, so it gave chain
lengths of 0/215/0/0/0/0/0/143. It now follows inverters too, and gives
1231/1255/1293/1291/1291/1290/1293/1290 flops (mean 1,279, largest
deviation 3.8%). The 390 new flops (346 of the patch's first form and the
44 of the registered head tile numbers) went into chains 1 to 7 between two
neighbouring clk flops, so no chain changes clock at a splice and no
lockup latch was added.

2.5 Result
----------

The last layout of the run (commit ``6f2ca04`` with the registered tile
number) was judged by ``--only frozen,slack,clocks,electrical,equiv,rtl``:

::

  PASS  frozen       7 of 7 items passed, 142 s
        note: placement: frozen.except allows 195 changes
        note: clock_tree: frozen.except allows 425 changes
  PASS  equiv        6 of 6 items passed, 189 s
  PASS  rtl          6 of 6 items passed, 455 s
  PASS  electrical   25 of 25 items passed, 502 s
  PASS  slack        87 of 87 items passed, 505 s
  PASS  clocks       44 of 44 items passed
  figures: period_ns=1 setup_slack_ns=0.020138 hold_slack_ns=0.010694

The first judged layout had failed frozen on the 243 cells removed as dead
logic and on the new flops as new clock sinks. Both are listed under the
[frozen] table's except, the removed cells by ``scripts/frozen_except.py``
from the stage's list.

The table compares the released top (run 011) with this layout. Slacks of
``ret<c>_ready`` are the layout tool's, in func at SS on the extracted
SPEF (``flow/report_timing.tcl``).

==================================  ================  ================
Figure                              1.0 (run 011)     1.1 (run 012)
==================================  ================  ================
Setup, sign-off                     +23.5 ps          +20.1 ps
Hold, sign-off (FF)                 +10.7 ps          +10.7 ps
Port skew of clk, sign-off, SS      43.5 ps           42.8 ps
Clock skew, sign-off                83.9 ps           83.1 ps
``ret0_ready`` worst path           +60.2 ps          +58.4 ps
``ret1_ready`` worst path           +31.8 ps          +27.9 ps
``ret2_ready`` worst path           +79.1 ps          +75.0 ps
``ret3_ready`` worst path           +89.7 ps          +86.4 ps
Cells added / removed               n/a               2,602 / 195
Cells resized / moved               n/a               0 / 0
Nets routed again                   n/a               4,381
==================================  ================  ================

The worst setup path is ``ret1_ready`` to the clock gate of return path 1
in both releases. Nothing of the ECO loads ``ret<c>_ready``, and the four
paths lost 1.8 to 4.1 ps. The cause was not traced. The input budgets count
from the mean clock arrival at the port registers, and the released flops
on the branch nets that the new leaves share are clocked a little later, so
a later mean is the likely one.

3 Crosstalk bound
=================

``make crosstalk`` times every mode with the extracted coupling capacitance
doubled for setup at SS and removed for hold at FF. OpenSTA's
``read_spef -coupling_reduction_factor`` read every nonzero factor as 1.0
here, so the script scales the coupling capacitors in a copy of the SPEF.
Worst slacks in ps, one sta session a mode, corner and factor:

=======  =======  ==============  ==============  ==============  ==============
Level    Mode     Setup x2.0      Setup x1.0      Hold x0.0       Hold x1.0
=======  =======  ==============  ==============  ==============  ==============
Engine   func     +27.0           +27.3           -3.9            +12.1
Engine   shift    +798.5          +816.6          -2.4            +12.3
Engine   capture  +27.0           +27.3           -3.9            +12.1
Engine   mbist    +27.0           +27.3           +3.0            +12.1
Top 1.0  func     -140.6          +31.1           -4.3            +21.9
Top 1.0  shift    -104.6          +153.3          -4.0            +21.9
Top 1.0  capture  -140.6          +31.1           -4.3            +21.9
Top 1.0  mbist    -140.6          +31.1           -4.3            +21.9
Top 1.1  func     -139.7          +18.9           -5.0            +21.6
Top 1.1  shift    -112.8          +152.9          -4.7            +22.0
Top 1.1  capture  -139.7          +18.9           -5.0            +21.6
Top 1.1  mbist    -139.7          +18.9           -5.0            +21.6
=======  =======  ==============  ==============  ==============  ==============

The bound fails at both levels. The engine's hold misses end at the SRAM
write-data pins (``u_reorder.u_rob.u_macro/wd_in[58]``,
``u_fine_index.u_macro/wd_in[116..118]``), whose typical-only views make
them estimates. The top's setup misses are the read-data broadcast from
``u_axi_master.half_data_q`` to the engines' ``fch_r_data`` pins, inverter
chains of 19 to 25 fF a stage, and the top's hold misses are input ports
into their first registers (``m_axi_rdata[1]``, ``m_axi_rdata[23]``,
``req2_tile[0..1]``). On the 1.1 top, 300 of the ECO's new nets lie on
failing setup paths too, the worst at -84.4 ps. Each level's report
(``build/checks/layout/crosstalk/LEVEL.rpt``) lists the nets of every
failing path. The bound takes every neighbour as switching at the worst
moment, with no timing windows, so it is pessimistic.

The ECO stage routed its new nets once at twice each layer's spacing
(``create_ndr -spacing *2``): the router ended each round with 23,000 to
42,000 markers, so that rule was taken out again and the failing paths are
listed with their figures instead. The failing paths stand as open items.

4 DRC with further seeds
========================

The deck draws its windows by seed. The run of record drew 281 of the
top's 1,404 windows and 36 of the engine's 176. Two further draws of each
level (``signoff run ... --only drc --seed N``, each with its own
``--out``) gave:

==========  =====  =======  ========  ===========  ==============
Level       Seed   Windows  Markers   Stock marks  Time
==========  =====  =======  ========  ===========  ==============
wdc_engine  2      36       0         21,686       677 s, 2 cores
wdc_engine  3      36       0         22,924       602 s, 2 cores
wdc_top     2      281      0         389,977      3,088 s, 3 cores
wdc_top     3      281      0         384,683      2,762 s, 3 cores
==========  =====  =======  ========  ===========  ==============

Stock marks are those of rules that the kit's stock blocks break too,
which the command does not judge. ``runs/012_drc_windows.txt`` lists the
windows of each draw by their centres, which ``scripts/drc_windows.py``
takes from each window's via-2 shapes (metal-1 where a window has no via),
so they lie within a window's width of its centre. They do not tell
which windows two draws share.

5 Models
========

``make throughput`` and ``make cases`` passed; ``make cases`` wrote the
committed cases again with no change. ``make model`` failed here: the
protocol model ran past its 300 s limit with its 4 threads pinned to one
core. Section 6 of run 013 gives its run on 4 cores.

6 Not run
=========

The layouts of this run were not judged by whole sign-off runs; run 013
gives those of the final 1.1 layout. The crosstalk bound's failing paths
were not repaired.
