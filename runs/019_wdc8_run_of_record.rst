..
   ============================================================
   019_wdc8_run_of_record.rst  Run of record of release 2.0
   ============================================================

=====================================
Run 019: Run of Record of Release 2.0
=====================================

1 Runs
======

The layouts of both 2.0 levels were built in the kept build folder with
the scripts of commit ``44d2db3`` (``make wdc8-top-routed CPUS=0-7
THREADS=8``), and judged with the sign-off configurations of commit
``96db940``, which changed no input of a layout:

=============================================================  =================  ==============
Step                                                           UTC                Cores
=============================================================  =================  ==============
``signoff run signoff/wdc8_engine.toml --record``              16:27 to 17:40    8 to 11
``make wdc8-top-routed THREADS=8`` (build H of run 021)        17:18 to 17:28     0 to 7
``signoff run signoff/wdc8_top.toml --record``                 17:31 to 18:54    0 to 7
``make wdc8-checks`` (own checks of both 2.0 layouts)          17:31 to 19:02    12 to 14
``make handoff-wdc8``, ``make wdc8-pictures``                  17:31 to 17:33     14
=============================================================  =================  ==============

The engine's layout did not change from run 017 on: every build of it
since gave the final DEF sha256 ``2949f3db``, also in the fresh clone of
run 017. The top's final DEF is sha256 ``10c8f7b0``. The two whole runs
wrote their figures to ``runs/signoff.csv`` with ``--record``.

This run is not a fresh clone with an empty ``build/``: the layouts were
built in the kept folder, whose stamps redo a stage when its inputs'
content changes. ``make signoff`` from a fresh clone, which builds and
signs off all five levels, was not run.

2 Results
=========

``019_signoff_excerpts.txt`` beside this record holds the verdict lines of
the three sign-off runs, the top's port skew, slack and IR items, and the
crosstalk check's failing sessions, copied from their outputs.

Both whole runs gave SIGNOFF PASS: ``wdc8_engine`` 28 checks passed,
``wdc8_top`` 29, with nothing on the pending list failing. A run of
``signoff run signoff/wdc8_engine.toml --release`` on the same build after
the engine's figures were committed (commit ``a2472a9``, 17:41 to 18:40 on
cores 8 to 11) gave SIGNOFF PASS, 29 passed, record 17 of 17, and
``signoff run signoff/wdc8_top.toml --release`` after the top's figures were
committed (commit ``5a7d852``, 18:54 to 20:15 on cores 0 to 7) SIGNOFF PASS,
30 passed, record 19 of 19.

=======================================  ======================  ======================
Figure                                   ``wdc8_engine``         ``wdc8_top``
=======================================  ======================  ======================
Setup, worst mode at SS                  +34.2 ps                +1.0 ps
Hold, worst mode and corner              +11.0 ps (FF)           +8.0 ps (FF)
Port skew of clk at SS (limit 50 ps)     11.1 ps                 49.8 ps
Clock slew at TT (limit 60 ps)           29.1 ps                 44.0 ps
Mean clk arrival at port registers, SS   307.2 ps                565.2 ps
Static drop VDD, VSS                     0.171%, 0.169%          1.647%, 1.599%
Power on the workload at TT              37.65 mW                327.44 mW
Synthesized cells                        33,042                  40,509
Cell area (sign-off's figure)            6,406.4 um2             8,093.2 um2
DRC markers, router violations           0, 0                    0, 0
Coverage, lines and branches             100%, 100%              100%, 100%
Mutants (bars 85% and 70%)               28 of 30, 18 of 20      30 of 30, 19 of 20
Weights per cycle, request latency       32.24, 10 cycles        32.24, 10 cycles
=======================================  ======================  ======================

The top's worst setup path is ``ret1_ready`` to cluster 1's clock gate, and
its worst hold is ``store_q`` to ``head_q`` inside cluster 1's return path
at FF. Both are under the closure aims (about +20 ps and +10 ps). The port
skew's earliest register is ``g_cluster[3].u_return_path.head_q[8]``, under
cluster 3's clock gate at LVT (run 021), 0.2 ps inside the limit. With the
engine's drop, both levels read 2.27% (VDD) and 2.21% (VSS) at 1.25 times
full load, under the 3% limit.

The own checks (``make wdc8-checks``) passed scan shift through the 6
engine chains and the 56 chains of the top, BIST of all 32 macros, the
four-state reset check on the RTL and the netlist, chain balance (0.05%
and 0.00%), SLVT share (2.48% and 6.82%), engine utilization (55.70%) and
flat timing across both levels in all eight sessions (setup +5.8 ps at SS,
hold +8.9 ps in shift at SS); each fault target failed on its bad input as
it must. The crosstalk bound failed at both levels: the engine in 3 of
16 sessions (setup -79.3 ps at coupling x2.0, hold +6.2 ps at x0.0), the
top in 8 of 16 (setup -276.9 ps at 527 endpoints, hold -7.2 ps at 22).
``make wdc8-checks`` therefore ended in FAIL on its crosstalk group.
