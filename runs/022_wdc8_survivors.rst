..
   ============================================================
   022_wdc8_survivors.rst  Second-draw survivors of the 2.0 top
   ============================================================

=====================================================
Run 022: Second-Draw Survivors of the 2.0 Top's Bench
=====================================================

1 Runs
======

Run 018 left six survivors of the 2.0 top's second mutant draw
(``--seed 2``) without a test or a reason. Each was made by hand in a copy
of the patched 2.0 RTL (``make wdc8-sources``), at the place that its row
in ``signoff/pending`` names, and the bench runs of
``designs/wdc8_top.json`` were run on the copy in the simulator, one core
each. A row that names no engine or no matrix entry was made in every
reading, one copy each. A mutant in one engine was given to that engine
alone through a parameter of the copy, so that the other seven engines
stay true.

The sign-off command then drew the second draw again on the new bench
(section 6). The survivors below were first judged on the hand-made
copies.

2 Results by survivor
=====================

The following table gives each survivor, what it changes and how it
ends.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Outcome
   * - 4
     - ``new_fetch[7]`` stuck at 1 in the write enable of the age matrix
       (the copy: engine 7's column), so those entries are written in
       every cycle
     - No port shows it (reason in ``signoff/pending``). The mutated copy
       gives the same port trace as the true RTL in all eleven runs
   * - 32
     - Bit 1 of an address constant inverted in a write of engine 5's
       read-tag header flags (``tag_hdr_q``)
     - Faulted in each of the six write ports of the shift branch, every
       copy fails the workload and formats runs. Faulted in each of the
       six clear writes, every copy gives the true RTL's port trace. No
       port shows it
   * - 92
     - The write of ``slot_tsel_q`` for engine 3 taken in every cycle
     - Caught by the traffic run (section 3)
   * - 93
     - ``err_pend_q`` of engine 4 stuck at 0 in ``job_ready``
     - The job behind an error job may start one cycle earlier. The
       formats run reaches this once, with the returns held, and the port
       trace is the true RTL's. Reason in ``signoff/pending``
   * - 95
     - ``ended_q`` inverted in the update of ``fetch_open_q``
     - Caught by the axi run in each of the eight engines (section 3)
   * - 98
     - The update condition ``new_fetch[i] || new_fetch[j]`` of the age
       matrix inverted
     - Inverted for both entries of a pair, caught by the axi run for 27
       of 28 pairs. Inverted for one entry, caught for the entry (5, 0)
       only. Open

Mutant 95 had survived the step-by-step check of the axi run because a
burst that waits for a free entry of the address queue is granted in
every cycle while it waits, and those grants form the end address that
the mutant had lost. The mutant shows only for a burst that enters the
queue at its first grant, and only once a younger fetch has started
before the engine's next burst is ranked. Dispatch is at most one request
in three cycles, so only the two oldest of four fetches that start back
to back meet both conditions, and their age against the next fetch
shows only when two handshakes free two entries in a row. The axi run now
opens ``m_axi_arready`` for two handshakes and one in turn.

For mutant 98 with one entry, the entry misses the write of a new fetch
and takes the complement of its mirror one cycle later. It is wrong in
that one cycle only, where it lets both engines of the pair win. That
makes two grants only if an entry of the address queue is freed in
exactly that cycle and no other engine is eligible. The bench never
reaches it for 55 of the 56 entries, so the row stays open.

3 New bench steps
=================

The bench patch ``wdc8/tb_survivors.patch`` gained the steps below. Each
fails on the mutated copy named with the message shown, and passes on the
true RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Run
     - Step
     - Failure on the mutant
   * - traffic
     - A held table-1 tile dispatched to every engine in turn, with
       ``table_busy`` read after each dispatch, which must read 10
     - 92: ``traffic: table_busy 11 with 4 table-1 tiles held, expected
       10``
   * - axi
     - Four fetches of one length from one request on each cluster in one
       cycle, on engines ``e`` to ``e+3`` for ``e`` = 0, 2, 4 and 6, with
       the address channel opened for two handshakes and one in turn.
       Each handshake must come from the oldest fetch among the engines
       that hold neither the queued burst nor one that left in the 8
       cycles before
     - 95 in engine 0: ``axi oldest fetch first: handshake 4 from engine
       1 (age 2), expected engine 0 (age 1)``, and the same in each other
       engine at its round
   * - errlog_resets
     - Each of the four accesses in the first cycle after ``rst_n``,
       with the pulse started 0 to 4 clk cycles after an hclk edge until
       the access ends with OKAY
     - Fails with ``OKAY not reached`` if no place gives OKAY

Each copy ran in the simulator on one core as ``make wdc8-saturation``
runs the bench (``tools/netlist_checks.mk``), with the copy's RTL in the
file list and the run's own plusargs.

Two faults of the bench itself showed only in the simulator, which is a
four-state one. The first oldest-first step checked the engine of its
youngest tile before that tile's fetch had started, and now checks after
the drain. A cell of the SRAM models that ignores writes kept the unknown
of the model's start, so that the BIST fail bit and ``tdo`` were unknown.
It now reads 0 where it held an unknown.

4 OKAY after rst_n
==================

Whether an access in the first cycle after ``rst_n`` is served depends on
where the release falls against hclk. The master drives the address
phase at the second rising hclk edge after the release, and the clk side
is seen running after its own reset synchronizer and the hclk side's
two-flop synchronizer. With the default seed the outcomes were as
follows.

==================  ====================  ============
Access              Pulse start (clk)     Outcome
==================  ====================  ============
ERRLOG read         0, 1, 2, 3, 4         ERROR at 0 to 3, OKAY at 4
ERRCOUNT read       0, 1                  ERROR, OKAY
axi_error_seen W1C  0, 1, 2, 3, 4         ERROR at 0 to 3, OKAY at 4
STATUS read         0, 1                  ERROR, OKAY
==================  ====================  ============

Each read that ended with OKAY returned the reset value 0, and the log,
the count and ``axi_error_seen`` read 0 after every try.

5 Run time in Verilator
=======================

Verilator built the new bench on the true RTL (``--binary --timing``,
``-O1``, one core) in 97 minutes, on a core shared with a sign-off run,
and every one of the eleven runs ended with BENCH PASS. The following
table gives the runs' times on that loaded core.

===============================  ==========  ===========
Run                              Cycles      Seconds
===============================  ==========  ===========
workload                         16,862      7.2
latency                          8,105       2.0
formats                          73,058      18.1
axi                              19,988      5.2
resets                           41,755      11.5
jtag                             45,445      12.0
bist, fine index of engine 0     10,438      2.6
bist, input buffer 1, engine 7   10,438      2.5
traffic                          50,605      13.0
errlog_capture                   127,520     33.9
errlog_resets                    41,842      12.0
All eleven                       446,056     119.9
===============================  ==========  ===========

The new steps add about 7,000 cycles to the axi run, 1,200 to traffic
and 14,400 to errlog_resets, about 5% of the cycles, so the eleven runs
took about 114 s on this core before the change. Both figures are far
over the sign-off bench's 40 s, which the runs already missed on a loaded
machine in run 018 (59 s without the saturation run). On an idle core the
times were not measured.

6 Second draw on the new bench
==============================

``make wdc8-bench CPUS=7-13 THREADS=7 WDC8_BENCH_FLAGS="--seed 2"`` (the
checks lock, design, bench, coverage and mutants of the 2.0 top's
configuration, 01:17 to 01:45 UTC, commit ``b4912fb``) passed every item.
The bench ran its eleven runs in 85 s in the sign-off command's simulator
(69 s before the new steps, in run 023's ``--release`` run of the top), and
coverage stayed at 100% of the lines and 99.9% of the branches.

=============  ===================  ====================  =========================
Draw           All (bar 85%)        Control (bar 70%)     Survivors
=============  ===================  ====================  =========================
run 018        28 of 30, 93.3%      15 of 20, 75%         all 4, 32; control 92,
                                                          93, 95, 98, 102
this run       28 of 30, 93.3%      17 of 20, 85%         all 4, 32; control 93,
                                                          98, 102
=============  ===================  ====================  =========================

The command's notes name the same places as run 018 for the survivors
that stay, so 92 and 95 are caught in the draw itself, as on the hand-made
copies.

The engine's configuration had not drawn its second draw before. The
same checks of ``signoff/wdc8_engine.toml`` with ``--seed 2`` (02:07 to
02:13 UTC, cores 0 to 13, commit ``9df762a``) passed: 26 of 30 (86.7%)
and 17 of 20 (85%), with 100% of the lines and branches covered and the
bench's runs at 70 s. Its survivors 2, 3, 19 and 25 (all) and 90, 99 and
108 (control) are listed in ``signoff/pending`` and were not analysed.

7 Not done
==========

- The seven survivors of the engine's second draw (section 6).
- Mutant 98 with one inverted entry is open for 55 of its 56 entries,
  and with both entries of the pair (2, 6) inverted it passes the axi
  run. The copies of mutant 98 ran the axi run only.
- Verilator ran the new bench on the true RTL only (section 5). Its build
  of the old bench, for the time before the change, was stopped unfinished
  after its largest generated file had taken over 40 CPU minutes, so the
  time before is estimated from the cycle counts.
- The mutated copies were run in the simulator only.
