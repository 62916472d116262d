..
   ============================================================
   011_run_of_record.rst  Run of record and release 1.0
   ============================================================

=========================================
Run 011: Run of Record and Release 1.0
=========================================

1 Runs
======

Each run started from a fresh clone of the repository with ``build/`` an
empty link to a new folder, and pinned 8 threads:

::

  git clone REPOSITORY wdc && cd wdc && ln -s /var/cache/NEW build
  make -j2 signoff SIGNOFF_FLAGS=--record THREADS=8 CPUS=0-7 CHECK_CPUS=8-14

``make signoff`` builds both levels from the RTL to GDS, runs the sign-off
command whole on the engine and then on the top, each with ``--record``,
and runs the own checks (``make netlist-checks netlist-checks-fault
layout-checks layout-checks-fault``) on CPUs 8 to 14 beside the top's run.

- Attempt 1, commit ``fb1c32b`` (17:37 to 18:38 UTC): the engine's run gave
  SIGNOFF PASS and every own check passed. The top's run failed ``gatesim``
  (section 2) and was stopped before its drc, mutants, faults and record
  checks ended.
- Attempt 2, commit ``ffdf636``, the run of record (18:38 UTC on).

The engine's release run (``signoff run signoff/wdc_engine.toml
--release``) ran in the second clone beside the engine's recorded run, on
CPUs 8 to 14, and the top's release run after the run of record, in the
same clone.

2 Attempt 1: the faulty-SRAM runs at gate level
===============================================

::

  FAIL  gatesim      14 of 18 items passed, 1358 s
        fail final/test=bist,sram_fault=g_engine_0_.u_engine.u_fine_index.u_macro,sram_fault_kind=stuck1:
             fails from seed1, seed2, seed3, ones: BENCH FAIL
  ERROR    8297.0 ns: bist: BIST reports engine 0 macro 0 passed, expected to fail

The two BIST runs with a faulty SRAM (run 008) pass in the RTL bench and
had not yet run in a whole top run. Sign-off's gate-level run flattens the
top and names each engine ``u_g_engine[N].u_engine``, so the SRAM models'
``+sram_fault`` name matched no macro, no fault was planted, BIST passed on
the macro that the bench expected to fail, and the bench failed as it must.
The models now also match a name that stands after ``u_`` (commit
``ffdf636``, a bench change; the RTL and the layouts are unchanged). The
matching was tried in simulation on RTL-style, flattened (``u_u_``) and
sign-off-style names, and on a name that must not match.

The routed DEFs of both levels in both clones are byte for byte those of
run 010's final layouts (the engine's also that of run 009).

3 Verdicts
==========

Attempt 2 (``make -j2 signoff``) ended with exit 0 after 4,092 s (68
minutes): about 2 minutes of synthesis and layout for both levels, 23
minutes for the engine's run and 45 minutes for the top's, with the own
checks beside it. ``make handoff`` then took 36 s, since ``make signoff``
had built the views, and wrote 12 files into each level's hand-off folder,
its fault target failing as it must. The release runs took 1,386 s (engine,
beside the engine's recorded run) and 1,809 s (top, on CPUs 0 to 9, after
the run of record's figures were committed as ``857889e``).

::

  SIGNOFF PASS wdc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wdc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS wdc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
  SIGNOFF PASS wdc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults              (--release)

The ``record`` check is not applicable in a run that writes the record; in
the release runs it compared 17 and 19 figures with ``runs/signoff.csv`` and
passed. Excerpts of the top's release run:

::

  PASS  slack        87 of 87 items passed
  PASS  clocks       44 of 44 items passed
  PASS  electrical   25 of 25 items passed
  PASS  gatesim      18 of 18 items passed
  PASS  mutants      2 of 2 items passed
        note: survivor 94 (control): rtl/wdc_eng_fill.sv:145: g_engine[2].u_engine.u_decode.ib_ce_q[0] stuck at 1
  PASS  drc          3 of 3 items passed
        note: the deck ran on 281 of the die's 1404 windows; --seed draws others
  PASS  levels       1 of 1 items passed
  PASS  record       19 of 19 items passed
  figures: ... synth_cells=35503 die_area_um2=1.3732e+05 cell_area_um2=7080.6 wire_length_um=6.4023e+05
           power_mw=250.45 period_ns=1 setup_slack_ns=0.023455 hold_slack_ns=0.010709

The own checks, run by ``make signoff``:

::

  PASS scan-shift-wdc_engine, scan-shift-wdc_top, bist-netlist, reset-xcheck-rtl, reset-xcheck
  PASS every fault target: the check failed on the broken input, as it must
  chain_balance wdc_engine: PASS 6 chains, 8246 flops, range 1374 to 1375
  chain_balance wdc_top: PASS 8 chains, 9844 flops, range 1230 to 1231
  slvt_share wdc_engine: PASS 2.54% SLVT, 996 of 39141 cells, limit 25.0%
  slvt_share wdc_top: PASS 3.61% SLVT, 1710 of 47419 cells, limit 25.0%
  utilization wdc_engine: PASS 55.61%, within 55.0% to 56.0%
  flat_timing: every one of the 8 mode and corner sessions PASS
  layout-checks: PASS

4 Figures
=========

==============================  ====================  ====================
Figure                          ``wdc_engine``        ``wdc_top``
==============================  ====================  ====================
Setup, worst mode at SS         +33.2 ps              +23.5 ps
Hold, worst mode at SS and FF   +10.5 ps (FF)         +10.7 ps (FF)
Flat timing (both linked)       setup +27.3 ps        hold +12.1 ps
Port skew at port registers     10.1 ps               43.5 ps (limit 50)
Die                             158.33 x 100.71 um    534.82 x 256.77 um
Cell area (sign-off)            6,394 um2             7,081 um2
Synthesized cells               33,042                35,503
Power, workload at TT           38.12 mW              250.45 mW (estimate)
Static drop VDD, VSS            0.215%, 0.231%        1.767%, 1.824%
Mutants, all and control        28 of 30, 18 of 20    30 of 30, 19 of 20
==============================  ====================  ====================

The two levels' static drops add to 1.981% (VDD) and 2.055% (VSS) at full
load, 2.477% and 2.569% at 1.25 times full load, against 3%. They rest on
the SRAMs' typical-only views and on the top's analysis drawing each
engine's current at the middle of its M6 pins, and are estimates.

The figures equal those of run 010's last probe and the engine's runs in
run 010 (setup, hold, port skew), and the engine's power moved from
38.1212 to 38.1219 mW, within the record's 2%. The top's rows of
``runs/signoff.csv`` came from run 007 until this run; against them its
cell area fell from 7,208 to 7,081 um2 and its power from 252.4 to 250.5 mW.

5 Margins
=========

The closure aimed at about +20 ps of setup and +10 ps of hold at sign-off.
Both levels reach that: setup +33.2 and +23.5 ps, hold +10.5 and +10.7 ps.
The top's worst setup path is still a return-path clock gate's enable from
its ``ret<c>_ready`` port (now return path 1), and its worst hold path runs
from the AXI master's data register into an engine's ``fch_r_data`` pin at
FF. Its port skew of 43.5 ps leaves 6.5 ps to the limit (run 010, section 4).
