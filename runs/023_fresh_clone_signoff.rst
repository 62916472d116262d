..
   ============================================================
   023_fresh_clone_signoff.rst  All five levels from a fresh clone
   ============================================================

=============================================
Run 023: All Five Levels from a Fresh Clone
=============================================

1 Runs
======

A fresh clone of commit ``74f7ce1`` with ``build/`` an empty link to a new
folder and an empty ``HOME`` ran ``make -j4 signoff SIGNOFF_1X_CPUS=0-6
SIGNOFF_1X_CHECK_CPUS=4-6 SIGNOFF_WDC8_CPUS=7-14
SIGNOFF_WDC8_CHECK_CPUS=12-14`` from 22:10 UTC: the release 1.x chain on
cores 0 to 6 and the release 2.0 chain on cores 7 to 14, side by side.

Both chains built their layouts to GDS and signed off their engines. The
2.0 top's whole run then started beside the 1.0 top's whole run and the
own checks of both chains, and was killed at about 23:10 when the machine's
48 GB ran out. The 1.1 top's whole run was killed in the same way at
23:53, beside the 2.0 top's second attempt, which was then stopped by
hand. ``make signoff`` therefore ended in error. The missing steps were run
one at a time in the same clone and build folder, where make found every
layout up to date and built nothing again:

========================================================================  ==============  =========
Step                                                                      UTC             Cores
========================================================================  ==============  =========
``make -j4 signoff ...``: layouts of all five levels                      22:10 to 22:42  0-14
``signoff run signoff/wdc_engine.toml`` (in ``make signoff``)             22:12 to 22:40  0-6
``signoff run signoff/wdc8_engine.toml --record`` (in ``make signoff``)   22:21 to 22:58  7-14
``signoff run signoff/wdc_top.toml`` (in ``make signoff``)                22:43 to 23:37  0-6
``make own-checks`` of 1.0 (in ``make signoff``)                          22:43 to 23:44  4-6
``make wdc8-checks`` (in ``make signoff``)                                22:58 to 00:35  12-14
``signoff run signoff/wdc8_engine.toml --release``                        23:55 to 00:29  0-6
``signoff run signoff/wdc8_top.toml --release``                           23:55 to 01:13  7-14
``make signoff-wdc_top_eco``                                              00:36 to 01:45  0-6
``make layout-checks layout-checks-fault`` on the 1.1 top                 00:37 to 01:27  12-14
========================================================================  ==============  =========

The engine's ``--record`` run wrote the same figures as run 019, so
``runs/signoff.csv`` did not change, and both ``--release`` runs compare
the fresh clone's figures with the record of run 019. The 2.0 top's whole
run went straight to ``--release`` in place of a second ``--record`` run,
since its final DEF equals run 019's byte for byte. The netlist checks of
the 1.1 top passed in ``make signoff`` before its layout checks were
stopped with the chain, so only the layout checks were run again.

The final DEFs are byte for byte those of the runs of record where those
gave a checksum: ``wdc8_engine`` ``2949f3db`` and ``wdc8_top`` ``10c8f7b0``
(run 019). The 1.0 engine's is ``ddd764de``, the 1.0 top's ``51cb6bd6`` and
the 1.1 top's ``35e7f5f2`` (sha256, first eight digits).

2 Results
=========

The verdict lines of every whole run of this clone follow. The two
``--release`` runs compared the fresh figures with ``runs/signoff.csv``
(records 17 of 17 and 19 of 19), and so did the 1.1 top's whole run, whose
level has its figures there from run 013 (record 19 of 19).

::

  SIGNOFF PASS wdc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wdc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS wdc8_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wdc8_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
  SIGNOFF PASS wdc8_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults              (--release)
  SIGNOFF PASS wdc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The main figures of the 1.0 engine and the 1.0 top equal the ones that
run 011 recorded in ``runs/signoff.csv`` in every digit (setup +33.2 and
+23.5 ps, hold +10.5 and +10.7 ps, cell area 6,394.0 and 7,080.6 um2),
and those of the 2.0 levels equal run 019's (setup +34.2 and +1.0 ps,
hold +11.0 and +8.0 ps, port skew 11.1 and 49.8 ps). The 1.x layouts
were thus built again after the level-gated steps of run 021 and came out
as released.

The own checks gave the following results, each fault target failing on
its bad input as it must.

===============================  ===============================  ======================================
Check                            Level                            Result
===============================  ===============================  ======================================
Netlist checks                   1.0, 1.1 and 2.0 tops            pass (scan shift, BIST, four-state reset)
Chain balance                    1.0 / 1.1 / 2.0 top              0.04% / 3.77% / 0.00%
SLVT share                       1.0 / 1.1 / 2.0 top              3.61% / 3.47% / 6.82%
Engine utilization               1.0 / 2.0 engine                 55.61% / 55.70%
Flat timing, 8 sessions          1.0 / 1.1 / 2.0                  pass (func SS setup +5.8 ps at 2.0)
Error-log saturation run         2.0 RTL                          pass, and its fault target fails
Crosstalk bound                  2.0 engine and top               fail, as in run 019
===============================  ===============================  ======================================

``make wdc8-checks`` ended in FAIL on its crosstalk group alone, with the
figures of run 019 (section 7.5 of the results datasheet).

3 Memory
========

The machine has 48 GB. A whole run of a top level took up to about 13 GB
in the sign-off command's own process and several GB more in its tools,
and each chain's flat timing 4 to 6 GB. The killed runs were those left
when two top levels' whole runs met beside the own checks of both chains,
with 0.2 GB left at 23:50. ``make signoff`` now lets the top levels' whole
runs take turns on a lock (commit ``ba095c1``); that order has not yet run
from a fresh clone in one ``make signoff``.
