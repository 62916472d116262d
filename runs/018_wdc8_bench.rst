..
   ============================================================
   018_wdc8_bench.rst  Bench, coverage and mutants of release 2.0
   ============================================================

===================================================
Run 018: Bench, Coverage and Mutants of Release 2.0
===================================================

1 Runs
======

The sign-off command ran the checks of the 2.0 top's configuration that
need only the sources, on the patched sources of ``make wdc8-sources`` (the
1.1 sources with ``wdc8/rtl.patch``, the 1.1 bench with ``wdc8/tb.patch``
and ``wdc8/tb_survivors.patch``), with the sources of commit ``ab3ea6b``:

- ``make wdc8-bench CPUS=8-11 THREADS=4``, which is ``signoff run
  signoff/wdc8_top.toml --only lock,design,bench,coverage,mutants`` on the
  placed 2.0 top's bump sources: the default draw of mutants. Bench done at
  515 s, coverage at 685 s, mutants at 2,219 s.
- ``signoff run signoff/wdc8_top.toml --only lock,design,mutants --seed 2``
  on the same cores: the second draw, 3,299 s.

2 Bench and Coverage
====================

Every run ends in BENCH PASS (17 of 17 items): the twelve runs of the 1.1
bench at eight engines, with the registers checked against the model. The
runs took 245 s in all, of which the error log's saturation run takes
186 s; the command's note says that over 40 s makes gate runs and mutants
slow. The workload gives ``FIGURE weights_per_cycle`` 32.24 (at least
32.0) in 16,862 cycles and ``FIGURE request_latency_cycles`` 10 (at most
11).

Coverage reached 100% of the lines (1,872 of 1,872) and of the branches
(768 of 768), with one point in constant functions not counted.

3 Mutants
=========

=============  ===================  ====================  =========================
Draw           All (bar 85%)        Control (bar 70%)     Survivors
=============  ===================  ====================  =========================
default        30 of 30, 100%       19 of 20, 95%         control 95
``--seed 2``   28 of 30, 93.3%      15 of 20, 75%         all 4, 32; control 92,
                                                          93, 95, 98, 102
=============  ===================  ====================  =========================

The second draw replaced three mutants of all logic and one of control
logic as proved equivalent. Every survivor has a row in
``signoff/pending`` (``wdc8_top_mutant_95`` and
``wdc8_top_seed2_mutant_*``). Two of them change only reads of an idle
input buffer, which no port shows: the default draw's 95 (the case of the
1.x draw's 94) and the second draw's 102. The other six are open: no run
shows them, and no reason was found that no port can.

The second draw of release 1.1 (run 013) left nine survivors, 4, 8, 12,
18, 32, 90, 92, 93 and 99 in its numbering. The bench patch
``wdc8/tb_survivors.patch`` adds the runs that catch 4 (tiles whose fetch
lengths are 66 and 67 units, on every engine) and 12 (one AR handshake a
step, each checked against oldest-fetch-first ordering). Four of that
draw's mutants stand again in the 2.0 second draw, under other numbers:
32 (as 32), 92 (as 93), 93 (as 95) and 99 (as 102). The 2.0 draw has
three of its own in the AXI master's and the scheduler's logic of eight
engines (4, 92, 98).

4 Bench Weaknesses of Release 1.1
=================================

Run 013 listed four weaknesses of the 1.1 bench. The 2.0 bench patch
changes three of them:

- The crossing's read registers (STATUS, ERRLOG, ERRCOUNT) are checked at
  the sample edge that WDC Interface gives, the fourth clk edge after the
  request's hclk edge, with the master leaving the crossing idle before
  it, in place of any cycle of the access.
- Set against clear of ``axi_error_seen`` and ``tile_error_seen`` is
  checked against that edge, with the set met one cycle before it in the
  errlog_capture run.
- The OKAY outcome in the first cycle after ``rst_n`` is reached for BASE
  writes, and not for accesses of the error log.
- The saturation run stops hclk during its stream of 65,533 error tiles,
  which no AHB access crosses. It still takes 186 s, over the 40 s
  budget. On
  the 2.0 engine's final netlist it had no verdict after the sign-off
  command's 20 minutes, so the engine's bench leaves it out
  (``designs/wdc8_engine.json``): its count is in the top's ERRCOUNT, which
  stays RTL in the engine's gate runs, and its engine path is that of the
  errlog_capture run. The 2.0 top's bench keeps it.
