..
   ============================================================
   031_table_busy_eco.rst  Table status mend as an ECO on the 2.1 top
   ============================================================

==========================================================
Run 031: Table Status Mend as an ECO on the Release 2.1 Top
==========================================================

1 Cause
=======

A port-level report on release 2.1 read ``table_busy[1]`` at 1 in 1 of
360 back-to-back STATUS reads while a layer of copy 0 ran, 725 cycles after
the last tile of copy 1 had returned, in each of four runs. The mend of
run 028 left a slot out of the status while the arbitration register names
it, which covers the slot's select only. A cluster's pending select has the
same timing against ``last_pending``: in the cycle of the registered free,
``last_pending`` has already risen for the freed tile while
``pending_tsel_q`` still holds the select of the cluster's previous tile,
and takes the freed slot's select only at the next edge. The status then
counts the old copy at one clk edge, once for each cluster at each change
of copy.

2 Fix
=====

The RTL change (commit ``7271a9d``) counts the pending term only while the
cluster's registered free is low. In that cycle the freed slot is still
busy and counts with its own select. The return path holds 8 beats, fewer
than a tile's 64, so the cluster's previous tile has left its port before
the next free. The arbitration register, the slot term and the request
ports' registered terms were checked for the same timing and hold their
own selects. The change lives in ``wdc8/rtl_table_busy.patch``
(commit ``73afcef``).

The bench's traffic run gains a step (``wdc8/tb_table_busy.patch``,
commit ``8404ba9``). In eight rounds that alternate between the copies,
every cluster takes a tile of the copy that its previous tile did not use,
held at its port until decoded, and its beats are then released so that one
STATUS read is sampled from 6 cycles before the tile's last beat to 1 cycle
after it. Every cluster takes each offset once. On the RTL before the mend
the run fails in the simulator and in Verilator:

::

    traffic table_busy at a change to copy 1, round 2: table_busy 11
    sampled 664 cycles after every earlier tile returned, with S - L -5,
    -2, 1 and -4 at clusters 0 to 3, expected 10

The mended RTL was first synthesized and laid out as a whole (commit
``7271a9d``, THREADS=8 on CPUs 0 to 7). Synthesis gave 40,115 cells in
place of 40,721, and the top missed setup at SS by 73.2 ps from
``ret2_ready`` into cluster 2's head clock gate, whose clock arrived at
289.0 ps against 337.5 ps in run 030. At the ECO stage the latest port
register of clk stood 63.4 ps after the mean, on a gated leaf of cluster 1
that the port skew step does not move.

The mend therefore enters the routed top of run 030 as a functional ECO.
The top is laid out from the RTL without the mend (``build/wdc8/layout_rtl``),
and the last step of the ECO stage reads the fan-in cones of the two
``table_busy`` registers from a synthesis of the mended RTL
(``scripts/eco_cones.py``, ``wdc8/changed_registers.txt``). It builds
them in, removes the old logic that nothing else reads, places the new
cells among locked cells, repairs the design rules and routes the changed
nets again. Sign-off reads the mended RTL's netlist as the synthesized one.
The 1.1 ECO's logic stage shares the step's procedures, now in
``flow/eco_common.tcl``.

The crossing reasons of the BIST fail flags (commit ``6433997``) now state
what holds: in release 2.1 an engine's flags also change when its run
ends, and the TAP gates them with that engine's synchronized done flag,
which is still low then. In releases 1.0 and 1.1 the reason holds except in
the two tck cycles after a ``rst_n``.

3 Runs
======

The following table gives each run.

=====================  ============  ========================================================  =====================================
Folder                 Commit        Command                                                   Result
=====================  ============  ========================================================  =====================================
main build             ``7271a9d``   ``make wdc8-top-routed THREADS=8 CPUS=0-7``               top setup -73.2 ps (final report)
main build             ``73afcef``   ``make wdc8-top-routed THREADS=8 CPUS=0-7``               routed DEF ``d51ce361``, final DEF
                                                                                               ``0c30fdc4``
clone b7               ``73afcef``   ``make wdc8-top-routed THREADS=8 CPUS=0-6``               the same DEFs
kept 1.1 start         ``73afcef``   the 1.1 ECO's logic stage on a kept ``start.odb``         DEF the same byte for byte
main build             ``8404ba9``   ``make wdc8-bench THREADS=7 CPUS=8-14``                   PASS, bench, coverage, mutants
main build             ``8404ba9``   ``signoff run`` ``--only equiv``, then ``--only rtl``     PASS, PASS
fresh clone relA       ``8404ba9``   ``make -j4 signoff THREADS=8 SIGNOFF_1X_CPUS=0-7          see section 4
                                     SIGNOFF_WDC8_CPUS=8-14 WDC8_SIGNOFF_FLAGS=--release``
=====================  ============  ========================================================  =====================================

The routed top before the ECO step is run 030's byte for byte (routed DEF
``d51ce361`` as in run 030's clone) on 7 threads and on 8. The step logged
the following lines:

::

    eco_cones: 0 new registers, 2 changed registers, 165 cone cells
    eco: 165 cone cells added, 2 registers reconnected, 66 cells removed
    eco: 332 nets routed again

The design rule repair after the change resized one cell and added two
buffers for two slew misses. On the step's extraction the worst paths
through the new cells end at ``u_scheduler.table_busy_q[0]`` with +94.9 ps
of setup at SS and +92.1 ps of hold at FF. The final report of the stage
after it gives a worst setup slack at SS of +21.8 ps (+21.9 ps in run 030)
and 63,381 cells (63,280).

The partial sign-off runs on the main build gave:

::

    PASS  equiv        6 of 6 items passed, 96 s
    PASS  rtl          6 of 6 items passed, 285 s
    PASS  bench        16 of 16 items passed, 290 s
            note: the runs took 85 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 313 s
    PASS  mutants      2 of 2 items passed, 1446 s
    figures: bench_weights_per_cycle=32 bench_cycles=16862 bench_request_latency_cycles=10

The bench time of 85 s was read with a fresh clone's builds on every core.

4 Whole runs
============

The fresh clone relA built every level from an empty ``build/`` and gave
the DEFs of the builds above: engine ``dc2bcd37`` and top ``0c30fdc4``.
``make signoff`` ran the 2.1 levels' whole runs with ``--release``:

::

    SIGNOFF PASS wdc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wdc8_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wdc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 1746, recorded as 1742 (within 0.02)
    SIGNOFF FAIL wdc8_top (not signed off): 29 passed; failed: record; not
    applicable: frozen, antenna, rebuilt, faults

    setup/func/SS 0.008361 ns (at least 0), ret2_ready to
      g_cluster[2].u_return_path.u_head_gate.u_icg/ENA
    port_skew/func/SS/clk: 0.047853 ns (at most 0.05),
      g_cluster[3].u_return_path.write_pointer_q[1]$_SDFFE_PP0P_/CLK at 0.6008, mean 0.553
    drop/VDD 1.6334 % (at most 2.1); drop/VSS 1.489 % (at most 2.1)
    mutants: all 30 of 30 caught, control 19 of 20 caught
    figures: bench_weights_per_cycle=32 bench_request_latency_cycles=10
      synth_cells=40107 cell_area_um2=8534.6 power_mw=331.36
      hold_slack_ns=0.013053 timed_endpoints=94121

The engine's figures equal run 030's in every digit (record 17 of 17).
Every limit of the top is met; its record check fails because the ECO's
cone cells put four more endpoints under the constraints' exceptions and
the check holds that count exactly. The request-to-address latency of 10
cycles and the 32 weights per cycle with four clusters are those of the
bench's latency and workload runs in this whole run.

The own checks of the 2.1 layouts beside the top's run gave the following
results before this record closed.

=====================================  ======  ============================================
Check                                  Result  Figures
=====================================  ======  ============================================
Saturation, scan shift, BIST, reset    pass    every fault target failed as it must
Chain balance                          pass    engine 1,374 to 1,375, top 1,299 to 1,300
SLVT share                             pass    engine 3.38%, top 14.91% (9,451 of 63,398)
Engine utilization                     pass    55.95%
Flat timing                            pass    8 of 8 sessions, setup +7.7 ps, hold +12.1 ps
Crosstalk bound, engine                pass    16 of 16
Crosstalk bound, top                   --      had not ended
=====================================  ======  ============================================

The following table compares the top of run 030 with that of this run.

=================================  ==================  ===================
Figure                             Run 030             Run 031
=================================  ==================  ===================
Setup at SS (ps)                   +8.4                +8.4
Hold at FF (ps)                    +13.0               +13.1
Port skew at SS (ps)               48.0                47.9
Cells after routing                63,297              63,398
Synthesized cells                  40,713              40,107
Endpoints under exceptions         1,742               1,746
Flat timing setup (ps)             +7.9                +7.7
=================================  ==================  ===================

5 Rate with three clusters
==========================

A bench copy in which cluster 3 never requests (uncommitted, cluster 3's
``ret3_ready`` high) dealt the workload's 512 tiles to clusters 0 to 2.
Clusters 1 and 2 were held by the request driver's pause flags and started
N and 2N cycles after cluster 0. Each run printed the workload's figure,
one run a release, start and simulator, default seed.

=========  ==================  =========  =========
Release    Start               Simulator  Verilator
=========  ==================  =========  =========
2.1        four clusters       31.998     31.995
2.1        three, together     25.968     26.201
2.1        three, 8 apart      26.080     26.383
2.1        three, 32 apart     25.988     26.129
2.0        four clusters       32.000     31.998
2.0        three, together     28.747     27.863
2.0        three, 8 apart      27.042     27.438
2.0        three, 32 apart     26.978     27.047
=========  ==================  =========  =========

Release 2.1's clusters hold about 10 tiles each, 8 in slots and 2 in the
port queue, so three clusters keep at most 24 tiles in flight; a counter
over 8,000 cycles of a probe copy read 9.98 tiles a cluster and 0.53 to
0.56 beat a cycle at each port. WDC Specification, section 8, now states
about 26 weights per cycle for three clusters.

6 Not done
==========

- The top's figures were not recorded again, so its ``--release`` run
  fails the record check, and it was not repeated. A run with
  ``--record --only sdc`` was started on the same layout when this record
  closed.
- ``make signoff`` had not ended: the 1.1 top's whole run and the 2.1
  top's crosstalk bound were still running at the landing.
- The mended RTL laid out again as a whole was not closed; the ECO stands
  in for it.
- The three-cluster figures come from an uncommitted bench copy, one seed.
- CI was not run locally. Its bench, coverage and mutant groups of the
  newest configuration and the top's early run passed on the main build.
