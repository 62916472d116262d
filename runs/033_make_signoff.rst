..
   ============================================================
   033_make_signoff.rst  make signoff of every level from a fresh clone
   ============================================================

=======================================================
Run 033: make signoff of Every Level from a Fresh Clone
=======================================================

1 Purpose
=========

Run 032 left two items of the sign-off open: ``make signoff`` had not run
in one piece from a fresh clone, and the 1.1 top's whole run failed
``gatesim`` by a time-out, since the final netlist's ``errlog_saturation``
run (1 ms of simulated time) gives no verdict within the command's single
time-out on this machine. Commit ``3e9db3c`` sets ``patience = 2`` in the
1.1 top's sign-off configuration, which doubles every tool's time-out of
that level and changes no check, bar or input. This run is one ``make
signoff`` from a fresh clone of that commit, with the 2.1 levels'
whole runs under ``--release``.

2 Run
=====

=========================  ============  ========================================================
Checkout                   Commit        Command
=========================  ============  ========================================================
fresh clone relB, empty    ``3e9db3c``   ``make -j4 signoff THREADS=8``
``build/``                               ``SIGNOFF_1X_CPUS=0-7 SIGNOFF_1X_CHECK_CPUS=5-7``
                                         ``SIGNOFF_WDC8_CPUS=8-14 SIGNOFF_WDC8_CHECK_CPUS=12-14``
                                         ``WDC8_SIGNOFF_FLAGS=--release``
=========================  ============  ========================================================

The run started at 20:00. It was stopped at 01:54, 69 minutes into the
1.1 top's whole run, the last of the three top levels' runs, before that
run ended. The layouts built again are those of
runs 031 and 032 byte for byte (SHA-256 of the final DEFs):

=============  ==============  ==========
Level          DEF             Run 031/032
=============  ==============  ==========
wdc_engine     ``ddd764de``    same
wdc_top 1.0    ``51cb6bd6``    same
wdc_top 1.1    ``35e7f5f2``    same
wdc8_engine    ``dc2bcd37``    same
wdc8_top       ``0c30fdc4``    same
=============  ==============  ==========

3 Whole runs
============

Each level's run, in the order in which it ended, with its wall time:

=================  ===========  ==================================  =========
Level              Flags        Verdict                             Time (s)
=================  ===========  ==================================  =========
``wdc_engine``     none         SIGNOFF PASS, 29 passed             2,736
``wdc8_engine``    --release    SIGNOFF PASS, 29 passed             4,113
``wdc_top``        none         SIGNOFF PASS, 30 passed             5,860
``wdc8_top``       --release    SIGNOFF PASS, 30 passed             8,032
``wdc_top_eco``    none         stopped (section 5)                 n/a
=================  ===========  ==================================  =========

Not applicable at every level: frozen (but the 1.1 top), antenna (the kit
has no antenna rules), rebuilt and faults; at the engines also levels. The
record check of each of the four runs that ended compared every recorded
figure with ``runs/signoff.csv`` and passed.

Figures of the runs (setup at SS and hold at FF, worst over the four
modes):

=================  ==========  =========  ==========  ============  ===========  ==========
Level              Setup (ps)  Hold (ps)  Port skew   IR drop       Power (mW)   Mutants
=================  ==========  =========  ==========  ============  ===========  ==========
``wdc_engine``     +33.2       +10.5      10.1 ps     0.231%        38.12        28/30, 18/20
``wdc8_engine``    +73.2       +12.1      9.4 ps      0.171%        38.04        28/30, 18/20
``wdc_top``        +23.5       +10.7      43.5 ps     1.824%        250.45       30/30, 19/20
``wdc8_top``       +8.4        +13.1      47.9 ps     1.633%        331.36       30/30, 19/20
``wdc_top_eco``    stopped
=================  ==========  =========  ==========  ============  ===========  ==========

Every figure equals that of the level's run of record or release run
(runs 011, 031 and 032). The benches give a request to address latency of 10 cycles
at every level, 24 weights per cycle on the six-engine tops and 32 on the
eight-engine levels with four clusters.

4 Own checks
============

The own checks ran beside the whole runs, on the check cores of each
chain:

- 1.0 layouts (``make own-checks``): scan shift of both levels, BIST of
  the netlist, the reset check of RTL and netlist, chain balance (1,374
  to 1,375 and 1,230 to 1,231 flops), SLVT share (2.54% and 3.61%), the
  engine's utilization (55.61%) and flat timing, 8 of 8 sessions (setup
  +27.3 ps at SS, hold +12.1 ps at FF, 5,806 s): pass, and every fault
  target failed as it must.
- 1.1 layout (``make eco-checks``): scan shift of both levels, BIST, the
  reset check of RTL and netlist, chain balance (1,231 to 1,293 flops,
  3.77%), SLVT share (2.54% and 3.47%), the engine's utilization (55.61%)
  and flat timing, 8 of 8 sessions (setup +19.2 ps at SS, hold +12.1 ps
  at FF, 4,747 s): pass, each fault target failing.
- 2.1 layouts (``make wdc8-checks``): the RTL runs, scan shift through 56
  chains, BIST of 32 macros, the reset check, chain balance (1,374 to
  1,375 and 1,299 to 1,300 flops), SLVT share (3.38% and 14.91%), the
  engine's utilization (55.95%) and flat timing, 8 of 8 sessions (setup
  +7.7 ps at SS, hold +12.1 ps at FF, 7,820 s): pass, each fault target
  failing. The error log's
  saturation run on the RTL passed and failed on its broken copy. The
  crosstalk bound passes all 16 sessions of the engine (setup +66.7 ps at
  x2.0, hold +12.0 ps at x0.0) and 13 of 16 of the top, 3,194 s:

  ::

      mode      setup SS x2.0   setup SS x1.0   hold FF x0.0    hold FF x1.0
      func      -76.7           +8.4            +12.2           +13.1
      shift     +162.9          +256.1          +12.2           +13.1
      capture   -76.7           +8.4            +12.2           +13.1
      mbist     -76.7           +8.4            +12.2           +13.1

  with 65 failing endpoints in func and mbist mode and 62 in capture, as
  in runs 031 and 032. Its fault targets failed as they must. This miss
  ends ``make wdc8-checks``, and so the 2.1 chain of ``make signoff``,
  with an error; it stands in ``signoff/pending``
  (``wdc8_top_crosstalk_x2_setup``).

5 Time and cores
================

Start and end of each whole run (UTC, from the files of its output
folder):

=================  =======  =======  ===============================================
Level              Start    End      Beside it
=================  =======  =======  ===============================================
``wdc_engine``     20:02    20:48    the 2.1 layouts
``wdc8_engine``    20:43    21:52    the 1.0 top's layout and run
``wdc_top``        20:53    22:31    the 1.0 own checks on CPUs 5 to 7
``wdc8_top``       22:31    00:45    the 2.1 own checks on 12 to 14, the 1.1
                                     layout and its own checks on 5 to 7
``wdc_top_eco``    00:45    01:54    the end of the 2.1 own checks (stopped)
=================  =======  =======  ===============================================

The top levels' whole runs took turns on the lock as designed: the 2.1
top waited for it from 21:52 to 22:31 and the 1.1 top from 22:46 to
00:45. The used memory of the machine, sampled every minute, peaked at
35.5 GB of 47 at 20:59, with the 1.0 engine's run ending and the 1.0
top's and the 2.1 engine's runs going.

While one chain's top run held the lock, the other chain's cores idled
but for its own checks. At 00:17 the CPU set of the 2.1 top's run (its
process and the tools that it had started) was widened from 8 to 14 to 0
to 4 and 8 to 14, with its job count of 8 unchanged; at 00:47 that of the
1.1 top's run from 0 to 7 to 0 to 11, and at 01:07, once the 2.1 chain
had ended, to 0 to 14. The 2.1 top's DRC windows ended at about two a
minute before 00:17 and about seven a minute after; its mutants check
ended at 00:19 too, so the run does not tell how much of that came from
the wider set. No figure depends on the CPU set: every recorded figure
of both runs equals the record.

The 2.1 top's ``--release`` run took 8,032 s here against 6,656 s alone
in run 032, and the 1.0 top's 5,860 s. The 1.1 top's run started 4 h 45
min after the start, and at 01:54 it had passed 26 checks and failed
none: lock, size, placement, structure, design, frozen, grid, equiv,
crossings, macros, parasitics, electrical, slack, corners, lvs, bench,
rtl, power, routing, exceptions, constrained, clocks, sdc, coverage, ir
and gatesim. ``gatesim`` passed 24 of 24 items in 3,994 s, the final
netlist's ``errlog_saturation`` runs included, which ended within
about 24 minutes under the doubled time-out of 40 minutes. Its mutants and
drc checks were running, with 97 of its 281 DRC windows done. The run and ``make signoff`` were then
stopped.

Top levels that take turns on the lock and each keep their chain's
cores leave about half of the machine idle for most of five hours.
``SIGNOFF_TOP_CPUS`` and ``SIGNOFF_TOP_JOBS`` (commit ``a49a256``)
give those three runs a CPU set and a job count of their own; the
default is the former command. A run with them has not been made.

6 Not done
==========

- ``make signoff`` did not end in one piece: the 1.1 top's whole run was
  stopped before it ended, with mutants and drc still running, so its
  verdict is not known. Its ``gatesim`` passed with ``patience = 2``.
- The 2.1 top's crosstalk bound at x2.0 fails as before (section 4) and
  ends the 2.1 chain with an error; it is listed in ``signoff/pending``.
- The CPU sets of two runs were widened while they ran (section 5); the
  job counts and every input stayed as given.
