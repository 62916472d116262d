..
   ============================================================
   README.rst  Run table of the WDC block
   ============================================================

=========
Run Table
=========

Each run that decided something has a record in this folder. The table
gives the stage each run reached and its main figures. Timing is at SS with
5% OCV and the specification's uncertainties, in the func mode unless the
record says otherwise.

=====  ==========  ===========  ==========  =========  ==========  ==========  ========  =====  ===================
Run    Commit      Level        Stage       WNS (ps)   TNS (ps)    Hold (ps)   Overflow  DRC    Cell area (um2)
=====  ==========  ===========  ==========  =========  ==========  ==========  ========  =====  ===================
001    3f67dee     wdc_engine   synthesis   n/a        n/a         n/a         n/a       n/a    9,216 (with macros)
001    3f67dee     wdc_top      synthesis   n/a        n/a         n/a         n/a       n/a    4,714
002    9902584     model        throughput  n/a        n/a         n/a         n/a       n/a    n/a
003    f105142     wdc_engine   placement   +52.1      0           +36.6       n/a       n/a    n/a
003    f105142     wdc_top      placement   -18.1      -355.9      +26.6       n/a       n/a    n/a
003    01c606b     wdc_engine   placement   +40.6      0           +36.3       n/a       n/a    n/a
003    01c606b     wdc_top      placement   +34.1      0           +47.1       n/a       n/a    n/a
005    see 005     wdc_engine   routed      +35.3      0           +9.1        1 edge    0      n/a
005    see 005     wdc_top      routed      -446       -56,900     +0.2        0         0      n/a
006    49ef3ef     wdc_engine   routed      +43.7      0           +11.4       4 edges   0      6,600
006    16439e2     wdc_top      routed      +25.2      0           +13.9       1 edge    0      7,644
007    f163aa7     wdc_engine   sign-off    +25.3      0           +10.0       0         0      6,548
007    f163aa7     wdc_top      sign-off    +22.8      0           +14.2       0         0      7,208
009    a6ebaa3     wdc_engine   sign-off    +33.2      0           +10.5       0         0      6,394
009    a6ebaa3     wdc_top      partial     +29.5      0           +6.0        0         n/a    n/a
009    03a56f7     wdc_top      routed      -1.7       -1.7        +15.3       0         0      7,194
010    e3d6de4     wdc_top      partial     +23.5      0           +10.7       0         n/a    n/a
011    ffdf636     wdc_engine   sign-off    +33.2      0           +10.5       0         0      6,394
011    ffdf636     wdc_top      sign-off    +23.5      0           +10.7       0         0      7,081
011    857889e     wdc_engine   release     +33.2      0           +10.5       0         0      6,394
011    857889e     wdc_top      release     +23.5      0           +10.7       0         0      7,081
012    6f2ca04     wdc_top_eco  partial     +20.1      0           +10.7       0         n/a    n/a
013    68266a9     wdc_engine   sign-off    +33.2      0           +10.5       0         0      6,394
013    68266a9     wdc_top_eco  sign-off    +20.1      0           +10.7       0         0      7,419
013    bcdd736     wdc_top_eco  release     +20.1      0           +10.7       0         0      7,419
014    5539482     wdc_top      partial     +5.1       0           +9.5        0         n/a    n/a
015    2d6f6fa     model        throughput  n/a        n/a         n/a         n/a       n/a    n/a
016    a3e5a7c     wdc8_top     synthesis   n/a        n/a         n/a         n/a       n/a    5,925.7
016    a3e5a7c     wdc8_engine  synthesis   n/a        n/a         n/a         n/a       n/a    5,233.3
017    4d1312e     wdc8_top     routed      +11.7      0           +21.5       2 edges   0      n/a
018    ab3ea6b     wdc8_top     bench       n/a        n/a         n/a         n/a       n/a    n/a
019    96db940     wdc8_engine  sign-off    +34.2      0           +11.0       0         0      6,406
019    96db940     wdc8_top     sign-off    +1.0       0           +8.0        0         0      8,093
020    8470bcb     wdc8_top     own checks  -145.5     -5,549.6    +8.8        n/a       n/a    n/a
021    870cbf1     wdc8_top     partial     -1.1       -2.1        +5.9        0         n/a    n/a
022    b4912fb     wdc8_top     bench       n/a        n/a         n/a         n/a       n/a    n/a
023    74f7ce1     wdc_engine   sign-off    +33.2      0           +10.5       0         0      6,394
023    74f7ce1     wdc_top      sign-off    +23.5      0           +10.7       0         0      7,081
023    74f7ce1     wdc_top_eco  sign-off    +20.1      0           +10.7       0         0      7,419
023    74f7ce1     wdc8_engine  release     +34.2      0           +11.0       0         0      6,406
023    74f7ce1     wdc8_top     release     +1.0       0           +8.0        0         0      8,093
024    5344541     wdc8_engine  bound x2.0  -106.9     n/a         +1.7        n/a       n/a    n/a
024    5344541     wdc8_top     bound x2.0  -358.2     n/a         -18.3       n/a       n/a    n/a
025    7194d39     wdc8_engine  bound       +73.2      0           +12.0       n/a       0      6,594
025    7194d39     wdc8_top     partial     +17.6      0           +12.3       n/a       0      8,944
026    2a1d494     wdc8_engine  bench       n/a        n/a         n/a         n/a       n/a    n/a
026    2a1d494     wdc8_top     bench       n/a        n/a         n/a         n/a       n/a    n/a
027    60ed95c     all tops     bench       n/a        n/a         n/a         n/a       n/a    n/a
028    5f9a5ff     wdc8_top     bench       n/a        n/a         n/a         n/a       n/a    n/a
029    e222360     wdc8_engine  signoff     +73.2      0           +12.1       n/a       0      6,535
029    27635ef     wdc8_top     partial     +12.2      0           +12.9       n/a       n/a    n/a
030    cf5e493     wdc8_engine  sign-off    +73.2      0           +12.1       0         0      6,535
030    f213b7e     wdc8_engine  release     +73.2      0           +12.1       0         0      6,535
030    fdba890     wdc8_top     partial     +8.4       0           +13.0       0         0      8,528
030    46f93eb     wdc8_top     sign-off    +8.4       0           +13.0       0         0      8,528
031    8404ba9     wdc8_engine  release     +73.2      0           +12.1       0         0      6,535
031    8404ba9     wdc8_top     release     +8.4       0           +13.1       0         0      8,535
032    e3f4812     wdc8_top     release     +8.4       0           +13.1       0         0      8,535
032    e3f4812     wdc_top_eco  sign-off    +20.1      0           +10.7       0         0      7,419
033    3e9db3c     wdc_engine   sign-off    +33.2      0           +10.5       0         0      6,394
033    3e9db3c     wdc8_engine  release     +73.2      0           +12.1       0         0      6,535
033    3e9db3c     wdc_top      sign-off    +23.5      0           +10.7       0         0      7,081
033    3e9db3c     wdc8_top     release     +8.4       0           +13.1       0         0      8,535
=====  ==========  ===========  ==========  =========  ==========  ==========  ========  =====  ===================

Overflow and DRC are counted from global and detailed routing. Hold in the
routed rows is the worst of SS and FF in func mode, and from run 006 the
worst over all four modes. Cell area is the standard-cell area of the final
report, taps included, and in the sign-off rows the sign-off command's
figure (no fill, decap or tap). The sign-off rows count routing markers
from the command's own router check and DRC from its deck. The first two rows of run 003 are the eight-engine
placement that preceded the change to six engines.

``signoff.csv`` holds the main figures of the run of record, run 011, whose
whole runs of both levels wrote it with ``--record``. The top's rows of runs
009 and 010 come from ``--only slack,clocks,electrical`` runs, not whole
runs; they are marked partial in the table. The release rows are
``signoff run --release`` on the run of record's build, after its figures
were committed. Runs 008 to 011 are recorded in ``008_mutant_tests.rst``,
``009_closure_layout.rst``, ``010_top_closure.rst`` and
``011_run_of_record.rst``. Run 012 (``012_functional_eco.rst``) built the
release 1.1 ECO on the routed 1.0 top and judged it with ``--only
frozen,slack,clocks,electrical,equiv,rtl``; its row is the last layout of
that run, with the RTL patch of commit ``c7740dc``. Run 013 (``013_release_1_1.rst``) is the run of record of release 1.1:
the engine's whole run, and the 1.1 top's whole run with ``--record``,
which added the ``wdc_top_eco`` rows to ``signoff.csv``. Run 014
(``014_port_skew_trace.rst``) traced the top's port skew, and its row is
the 1.0 top built with the change that it proposes, judged with ``--only
clocks,slack,electrical``; that change is not in the flow. Run 020 (``020_wdc8_own_checks.rst``) ran
the own checks on the first routed layouts of ``wdc8_engine`` and
``wdc8_top``; its row gives flat timing across both levels (setup in func
mode at SS, hold the worst of the eight sessions). Runs 015 to 019 are
those of release 2.0: the throughput model at eight engines
(``015_throughput_eight_engines.rst``), the first synthesis with its count
by unit (``016_first_synthesis_eight_engines.rst``, cell area without the
engines' macros), the top's four builds (``017_top_placement_eight_engines.rst``,
the layout tool's own figures after the ECO stage), the bench, coverage
and mutants (``018_wdc8_bench.rst``) and the run of record
(``019_wdc8_run_of_record.rst``). Run 021 (``021_wdc8_top_port_skew.rst``)
found and mended the 2.0 top's port skew and its last misses; its row is
build E, judged with ``--only slack,clocks,electrical``. Run 022
(``022_wdc8_survivors.rst``) answered the survivors of the 2.0 top's
second mutant draw with bench steps and reasons, on hand-made mutant
copies in the simulator, and drew the second draw again on the new bench.
Run 023 (``023_fresh_clone_signoff.rst``) ran ``make signoff`` of all five
levels from a fresh clone, with the runs that memory stopped run again in
the same clone, and ``--release`` at both 2.0 levels. Run 024
(``024_wdc8_crosstalk_diagnosis.rst``) classed the crosstalk bound's
failing paths on the 2.0 layouts; its rows are the bound at x2.0 (WNS)
and x0.0 (hold) on sign-off's extraction. Run 025
(``025_wdc8_crosstalk_trials.rst``) built the release 2.1 trials; its
rows are trial L, the engine by its bound sessions at x1.0 and x0.0, the
top by ``--only slack,clocks,electrical`` (clocks and electrical failed).
Run 026
(``026_wdc8_bench_survivors.rst``) answered the survivors of the 2.0
engine's second draw and survivor 98 of the top's with bench steps and
reasons, shortened the bench's runs, and drew both 2.0 levels' draws
again on the new bench. Run 027 (``027_sustained_rate.rst``) measured the
sustained rate of the tops of releases 1.0, 1.1, 2.0 and 2.1 in the
workload run, with the old and the new estimator of the bench. Run 028
(``028_port_fixes_bench.rst``) added the
bench steps for the fixes at the 2.0 top's ports and status registers,
each failing on release 2.0's RTL, and moved the bench's slot limit of a
cluster to a quarter of the slots. Run 029
(``029_wdc8_port_fixes_layout.rst``) laid out both eight-engine levels
with the port fixes, cut the gated leaves' delay chains on the
extraction, and started release 2.1's run of record; its rows are the
whole sign-off runs, which had not ended. Run 030
(``030_wdc8_top_port_skew_eco.rst``) moved the top's late port registers
onto earlier leaves in the ECO stage and made release 2.1's runs of
record in fresh clones; the top's partial row is its first whole run,
which failed only on a stale pending row and on the engine's run missing
from its clone. Run 031 (``031_table_busy_eco.rst``) built the table
status mend into the routed 2.1 top as a functional ECO, added its bench
step, measured the rate with three clusters, and ran ``make signoff`` of
all five levels from a fresh clone with ``--release`` at the 2.1 levels.
Run 032 (``032_release_2_1_record.rst``) recorded the 2.1 top's figures of
the ECO layout with ``--record`` over the groups that give them, repeated
its ``--release`` run, and ran the 1.1 top's whole run of that ``make
signoff`` again in the same clone; that row's run failed ``gatesim`` by a
time-out, its figures those of run 013. Run 033 (``033_make_signoff.rst``) ran
``make signoff`` of all five levels from a fresh clone, with the 1.1
top's time-outs doubled and ``--release`` at the 2.1 levels; the 1.1
top's whole run was stopped before it ended.
The sign-off command writes the file with
``--record`` and holds later runs to it in its check ``record``.
