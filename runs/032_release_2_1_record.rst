..
   ============================================================
   032_release_2_1_record.rst  Release 2.1's record and --release run
   ============================================================

=================================================================
Run 032: Release 2.1's Record, Its --release Run and make signoff
=================================================================

1 Purpose
=========

Run 031's ``signoff run --release`` of the 2.1 top met every limit and
failed the record check alone: the ECO's cone cells put 1,746 endpoints
under the constraints' exceptions, against the 1,742 that run 030 had
recorded. Its ``make signoff`` from a fresh clone had not ended: the 1.1
top's whole run and its own checks were stopped before they ended. This run
records the 2.1 top's figures of the ECO layout, repeats its
``--release`` run, and runs the rest of that ``make signoff`` in the same
clone. No design file, script or configuration changed; the layouts are
run 031's (engine DEF ``dc2bcd37``, top DEF ``0c30fdc4``).

2 Runs
======

Every run used the fresh clone relA of run 031, made from commit
``8404ba9`` with an empty ``build/``, whose ``make signoff`` built every
level. The clone was brought forward to each commit below with ``git
pull``; the commits between ``8404ba9`` and ``e3f4812`` change documents
and ``runs/signoff.csv`` only.

=================  ==========================================================  ====================================
Commit             Command                                                     Result
=================  ==========================================================  ====================================
``9377d25``        ``signoff run -j 7 signoff/wdc8_top.toml --record --only    SIGNOFF PARTIAL, 9 passed, 17
                   bench,size,placement,routing,power,slack,sdc,exceptions,    figures written (section 3)
                   constrained`` on CPUs 8 to 14
``9377d25``        ``make -j1 eco-routed``, then ``make -j2                    own checks PASS; the whole run
                   signoff-wdc_top_eco eco-checks CPUS=0-7 CHECK_CPUS=5-7      failed gatesim by time-out and
                   THREADS=8``: the last two steps of ``make signoff-1x``      was stopped (section 4)
``e3f4812``        ``make signoff-wdc8_top SIGNOFF_FLAGS=--release             SIGNOFF PASS, 30 passed,
                   CPUS=8-14 THREADS=8``                                       record 19 of 19
``e3f4812``        ``signoff run -j 8 signoff/wdc_top_eco.toml`` on CPUs 0     stopped after 15 minutes
                   to 7, beside the run above and outside the lock             (memory, section 4)
``e3f4812``        ``make signoff-wdc_top_eco CPUS=0-14 THREADS=15``, after    SIGNOFF FAIL, 30 passed,
                   the ``--release`` run                                       failed gatesim (section 4)
``e3f4812``        ``signoff run -j 8 signoff/wdc_top_eco.toml --only          FAIL, 23 of 24, the same item
                   gatesim`` on CPUs 0 to 7, alone                             (section 4)
=================  ==========================================================  ====================================

``make eco-routed`` found the 1.1 layout of run 031's build up to date and
ran no step. The ``--release`` run took its turn on the top levels' lock
after the 1.1 top's first whole run.

3 Record
========

The ``--record`` run gave SIGNOFF PARTIAL with every one of its checks
passing and wrote the top's 17 figures to ``runs/signoff.csv`` (commit
``e3f4812``):

::

    PASS  bench        16 of 16 items passed, 879 s
            note: the runs took 81 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        87 of 87 items passed, 955 s
    PASS  power        4 of 4 items passed, 1529 s
    PASS  routing      6 of 6 items passed, 1668 s
    PASS  sdc          40 of 40 items passed, 2844 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared

=======================  =============  =============
Figure                   Run 030        Run 032
=======================  =============  =============
``cell_area_um2``        8527.7         8534.61
``excepted_endpoints``   1742           1746
``hold_slack_ns``        0.012953       0.013053
``power_mw``             331.353        331.356
``synth_cells``          40713          40107
``timed_endpoints``      94119          94121
``wire_length_um``       918975         920966
=======================  =============  =============

The other ten figures are unchanged: setup slack 0.008361 ns, 10 cycles of
latency, 32 weights per cycle, 16,862 bench cycles, 15 exceptions, 19
multicycle paths, a 1.0 ns maximum delay, the period and both areas of
the die. The synthesized cells are those of the mended RTL, which sign-off
reads as the synthesized netlist.

4 Whole runs
============

The 2.1 top's ``--release`` run on the recorded figures gave SIGNOFF PASS
in 6,656 s, with the engine's ``--release`` run of run 031 in the same
build for its levels check:

::

    PASS  slack        87 of 87 items passed, 1890 s
    PASS  mutants      2 of 2 items passed, 5596 s
    PASS  drc          3 of 3 items passed, 6656 s
            note: the deck ran on 372 of the die's 1860 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wdc8_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    setup/func/SS 0.008361 ns (at least 0), ret2_ready to
      g_cluster[2].u_return_path.u_head_gate.u_icg/ENA
    hold/func/FF 0.013053 ns (at least 0), g_cluster[3].u_return_path.store_count_q[0]
      to g_cluster[3].u_return_path.store_count_q[1] (SI)
    port_skew/func/SS/clk 0.047853 ns (at most 0.05), 0 of 1032 port registers over
    drop/VDD 1.6334 % (at most 2.1); drop/VSS 1.489 % (at most 2.1)
    mutants: all 30 of 30 caught, control 19 of 20 caught (survivor 95)
    figures: bench_weights_per_cycle=32 bench_request_latency_cycles=10
      synth_cells=40107 cell_area_um2=8534.6 power_mw=331.36

Every figure equals that of run 031's ``--release`` run. The request to
address latency of 10 cycles and the 32 weights per cycle with four
clusters come from this run's bench.

The 1.1 top's whole run beside its own checks, on CPUs 0 to 7 with the own
checks on 5 to 7, failed one check:

::

    FAIL  gatesim      22 of 24 items passed, 5060 s
            fail synth/test=errlog_saturation: fails from seed1, seed2, seed3,
            ones: no verdict after 20 minutes
            fail final/test=errlog_saturation: fails from seed1, seed2, seed3,
            ones: no verdict after 20 minutes

A clean-checkout CI run (section 6) ran on every core at the same time, so
that run's cores were oversubscribed; the same check passed in runs 013
and 023. Every other check that had ended passed. The run was stopped once
the check had failed, so that the 2.1 top's run could take the lock.

A second run of the 1.1 top was started beside the 2.1 top's run, outside
the lock, and stopped after 15 minutes: the machine's used memory reached
44.0 of 47 GB (one-minute samples of ``free``), which leaves the lock as
it is. The third run, alone on the machine after the ``--release`` run,
gave:

::

    PASS  slack        87 of 87 items passed, 413 s
    FAIL  gatesim      23 of 24 items passed, 2720 s
            fail final/test=errlog_saturation: fails from seed1, seed2, seed3,
            ones: no verdict after 20 minutes
    PASS  drc          3 of 3 items passed, 3181 s
    PASS  mutants      2 of 2 items passed, 3426 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL wdc_top_eco (not signed off): 30 passed; failed: gatesim;
    not applicable: antenna, rebuilt, faults
    figures: setup_slack_ns=0.020138 hold_slack_ns=0.010694 synth_cells=37311
      cell_area_um2=7419.3 power_mw=251.24 bench_request_latency_cycles=10

Every figure is that of run 013, and the record holds 19 of 19. The
synthesized netlist's ``errlog_saturation`` runs passed this time, in 720
to 775 s each (1 ms of simulated time at 1.86 to 2.02 us a second). The
final netlist runs the other tests at about 1.0 us a second (the
``errlog_capture`` run: 111.5 s for 108 us, against 63.2 s on the
synthesized netlist), so its ``errlog_saturation`` run needs about 1,000 s
with a core to itself, near the command's 20 minutes. Eight of the run's
simulations ran at a time beside its DRC windows. Runs 013 and 023, which
passed this check, ran the same netlists; the bench has changed since run
023 in commit ``60ed95c`` (run 027), whose scoreboard records the cycle of
every fetch start in every run.

A run of ``gatesim`` alone (``--only gatesim``, eight simulations at a
time on CPUs 0 to 7, nothing else on the machine, load average about 4 of
15 cores) failed the same item in 1,830 s:

::

    FAIL  gatesim      23 of 24 items passed, 1830 s
            fail final/test=errlog_saturation: fails from seed1, seed2, seed3,
            ones: no verdict after 20 minutes

Its synthesized netlist's ``errlog_saturation`` runs took 689 to 722 s at
1.96 to 2.05 us a second. The final netlist's four runs, each on a core of
its own, had no verdict at 1,200 s, so the time-out does not come from
load: on this machine the final netlist's run of this test takes longer
than the command allows. The command's ``patience`` setting of a top level
multiplies its time-outs; the configuration of release 1.1 sets none, and
was left as released.

5 Own checks
============

Run 031's ``make signoff`` ran the own checks of the 2.1 layouts beside the
top's whole run. Its crosstalk bound of the top ended after run 031's
record was written and gave:

::

    mode      setup SS x2.0   setup SS x1.0   hold FF x0.0    hold FF x1.0
    func      -76.7           +8.4            +12.2           +13.1
    shift     +162.9          +256.1          +12.2           +13.1
    capture   -76.7           +8.4            +12.2           +13.1
    mbist     -76.7           +8.4            +12.2           +13.1

13 of 16 sessions pass, as in run 030. In func mode at x2.0, 65 endpoints
fail against run 030's 64. The new one is ``u_scheduler.table_busy_q[0]``
at -66.3 ps, a path that the ECO built: from ``u_scheduler.select_valid_q``
through ten cone cells, whose second to last, an INVx1, drives 17.5 fF
with a slew of 272 ps at doubled coupling. At x1.0 the same endpoint meets
setup by +95.0 ps and at x0.0 hold by +98.8 ps. The ECO step's repair
times the layout's own extraction and not the bound's doubled coupling, so
nothing sized that driver for the bound.

The own checks of the 1.1 layout (``make eco-checks``) passed: flat
timing 8 of 8 sessions (setup +19.2 ps at SS, hold +12.1 ps at FF), chain
balance (1,231 to 1,293 flops, 3.77%), SLVT share (2.54% and 3.47%), the
engine's utilization (55.61%), scan shift, BIST, the reset check, and each
of their fault targets failing as it must.

6 CI
====

``.ci/run`` on a fresh clone of ``e3f4812`` with an empty ``HOME`` ended
with exit 0 in 44 min 10 s, beside the 1.1 top's first whole run.

7 Timing views
==============

The 2.1 engine's timing views are written one corner a session
(``flow/handoff.tcl``, from an SDC without a driving cell). The first
clock-to-output table of each view begins at 369.85 ps at SS, 266.54 ps at
TT and 207.61 ps at FF, so the fast view carries the fast corner's
delays.

8 Not done
==========

- ``make signoff`` did not run in one piece. Its 1.1 chain ended in this
  run with the 1.1 top's whole run repeated by its make target, and that
  run fails ``gatesim`` by the time-out above, so ``make signoff`` ends
  with an error.
- No change was made for the time-out: the configuration of release 1.1
  and its bench stay as released. Whether the final netlist's run passes
  with more time (``patience``) was not tried.
- The ECO's ``table_busy_q[0]`` path was not repaired for the crosstalk
  bound; the bound's setup at x2.0 stays open at the top.
- The record run renewed the figures of the groups that give them, not
  every group; the ``--release`` run that followed ran every check.
