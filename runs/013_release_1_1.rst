..
   ============================================================
   013_release_1_1.rst  Run of record and release 1.1
   ============================================================

=======================================
Run 013: Run of Record and Release 1.1
=======================================

1 Runs
======

The run started from a fresh clone of commit ``2eb547d``   with ``build/``
an empty link to a new folder. The 1.0 layouts and the engine's sign-off
run came first; the clone then took the later commits, which add the
bench patch and mend the make targets of the ECO, and ran the ECO's make
target and its whole sign-off run, with ``--record``. None of those commits
changes an input of the layouts.

=========================================================  ============  ===============  =======
Step                                                       Commit        UTC              Time
=========================================================  ============  ===============  =======
``make engine-routed top-routed THREADS=4 CPUS=8-11``      ``2eb547d``   02:52 to 02:57   4.5 min
``make signoff-wdc_engine THREADS=4 CPUS=0-3``             ``2eb547d``   03:04 to 03:42   38 min
``make eco-routed eco-sources THREADS=8 CPUS=0-7``         ``2316a4e``   03:46 to 03:51   5.5 min
``make signoff-wdc_top_eco SIGNOFF_FLAGS=--record``        ``68266a9``   04:08 to 05:01   53 min
``signoff run signoff/wdc_top_eco.toml --release -j 12``   ``bcdd736``   05:07 to 05:56   49 min
=========================================================  ============  ===============  =======

The recorded run had ``THREADS=10 CPUS=0-9`` and ran beside ``make
eco-checks`` on CPUs 10 and 11 (04:06 to 04:54).

The routed DEFs of the engine, the 1.0 top and the 1.1 top are byte for
byte those of the working build of run 012 and of the run of record of
release 1.0 (the engine and the 1.0 top). The ECO step synthesized the
engine again at 8 threads, from inputs that had not changed, and gave the
same DEF; the cause of that rebuild was not found. A first attempt at the
ECO's sign-off run, on the bench patch of commit ``d7e0a9f``, was stopped
after ten minutes, when the bench's set-against-clear steps were found to
compare ``tile_error_seen`` after beats other than beat 0; it had not
reported a check.

2 Verdicts
==========

::

  SIGNOFF PASS wdc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wdc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  PASS  frozen       7 of 7 items passed, 227 s
  PASS  mutants      2 of 2 items passed, 3160 s
        all pass 100 % (at least 85), 30 of 30 caught
        control pass 95 % (at least 70), 19 of 20 caught
  PASS  goals        4 of 4 items passed, 0 s
        cells_added pass 2602 (at most 3700)
  PASS  levels       1 of 1 items passed, 0 s
        wdc_engine pass build/signoff/wdc_engine/report.json says PASS
  PASS  drc          3 of 3 items passed, 2875 s
        note: the deck ran on 281 of the die's 1404 windows

The release run, in the same clone after the record's commit, gave:

::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS wdc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every own check passed on the 1.1 top (``make eco-checks``): scan shift
through all 44 chains, BIST on all 24 macros, the four-state reset check on
RTL and netlist, flat timing in all 8 sessions, SLVT share, utilization and
chain balance, and every fault target failed as it must. The control
survivor of the mutants is number 94 at ``rtl/wdc_eng_fill.sv:145``, the
same one that release 1.0's pending list gives with its reason.

3 Figures
=========

The following table compares the 1.0 top (run 011) with the 1.1 top. The
``ret<c>_ready`` rows are the layout tool's, in func at SS on the extracted
SPEF (``flow/report_timing.tcl``, run 012, on the same layout); the others
are sign-off's.

====================================  ==================  ==================
Figure                                1.0 top (run 011)   1.1 top (run 013)
====================================  ==================  ==================
Setup, worst of 4 modes at SS         +23.5 ps            +20.1 ps
Hold, worst of 4 modes (FF)           +10.7 ps            +10.7 ps
Port skew of clk, SS                  43.5 ps             42.8 ps
Clock skew                            83.9 ps             83.1 ps
Clock slew at registers, TT           24.7 ps             26.5 ps
``ret0_ready`` worst path             +60.2 ps            +58.4 ps
``ret1_ready`` worst path             +31.8 ps            +27.9 ps
``ret2_ready`` worst path             +79.1 ps            +75.0 ps
``ret3_ready`` worst path             +89.7 ps            +86.4 ps
Synthesized cells                     35,503              37,311
Cell area (no fill, decap or tap)     7,081 um2           7,419 um2
Power, workload at TT                 250.45 mW           251.24 mW
Static drop VDD / VSS (top)           1.767% / 1.824%     1.770% / 1.826%
Flat timing setup / hold              +27.3 / +12.1 ps    +19.2 / +12.1 ps
SLVT share of the top                 3.61%               3.47%
Top chains (flops)                    1230 to 1231        1231 to 1293
====================================  ==================  ==================

The [frozen] check on the 1.0 top gave: 2,602 cells added (limit 3,700),
195 removed as dead logic, 0 resized, 0 moved, 4,381 nets routed again.
Ports, pins, pin order, outline, placement and clock tree are kept, the
last but for the 34 new leaves and their 390 flops. The worst setup path
is ``ret1_ready`` to the clock gate of return path 1 in both releases.
The static drop at 1.25 times full load, with the engine's share (VDD
0.215%, VSS 0.231%), is VDD 2.482% and VSS 2.571%, against 3%.

The 390 new flops went into top chains 1 to 7 between neighbouring clk
flops: 1231/1255/1293/1291/1291/1290/1293/1290 flops, largest deviation
3.8% from the mean of 1,279, no new lockup latch. The order file and the
hand-off STIL come from the spliced database. ``make handoff-eco`` wrote
the 1.1 top's 12 hand-off files on this same layout in run 012's second
build (``build/wdc_top/eco_layout/handoff``), and the STIL failed, as it
must, on the 1.0 order file and on a cut SI pin.

4 What stays open
=================

- The crosstalk bound fails on both levels (run 012, section 3).
- The top's port skew of 42.8 ps has its fix in run 014 for the next full
  top build.
- DRC ran on windows drawn by seed: 281 of the top's 1,404 here, and two
  further draws of each level in run 012.
- Power and IR rest on the SRAMs' typical views and are estimates.
- ``make test`` runs the release 1.1 bench, whose saturation run takes
  156 s and is repeated by the mutants check, so CI takes well over its
  30-minute aim: a local run of ``.ci/run`` on 3 cores of this machine,
  beside this run, had spent over 80 minutes before the release commit.
- Weaknesses of the release 1.1 bench, found in its own runs:

  - A further mutant draw (``--seed 2``) of the 1.1 configuration caught
    25 of 30 (below the 85% bar) and 16 of 20 control. The survivors 4, 8,
    12, 18, 32, 90, 92, 93 and 99 are all in release 1.0 logic; 4 turns the
    67-unit length limit into 65, which needs a tile of 66 or 67 units
    that the formats case lacks, and 8 and 99 are chip-enable faults like
    94. The rest were not analysed.
  - A port moves a first beat at most once in 64 cycles, so finding E1's
    case of an error tile in every cycle round a read is met by moving
    tiles one cycle at a time over the read, in four patterns.
  - The read checks accept any sample cycle in the access window, so a
    design that samples early or late within it would pass.
  - Set against clear is checked for ``axi_error_seen`` only against
    ``tile_error_seen`` set in the same cycle, so a design in which both
    lose the set would pass.
  - An access in the first cycle after ``rst_n`` ended with ERROR for every
    seed tried; the allowed OKAY outcome was never reached.
  - The saturation run (about 2 minutes) is far over the sign-off's 40 s
    run budget, which slows the gate-level and mutant runs.
