..
   ============================================================
   008_mutant_tests.rst  Bench runs for the mutant survivors of run 007
   ============================================================

========================================
Run 008: Bench Runs for Mutant Survivors
========================================

1 Run
=====

The whole sign-off runs of run 007 left six survivors in the engine's draw
of mutants and one in the top's. The testbench gained SRAM models with a
cell fault, two BIST runs and a case of short escape codes, and was run by
the sign-off command on the RTL as follows.

==========================================================  ============  ==============
Command (``signoff run``, ``-j 4`` on four cores)           Level         Time
==========================================================  ============  ==============
``--only lock,design,bench``                                top           1 min 16 s
``--only lock,design,bench,coverage,mutants``               engine        5 min 53 s
``--only lock,design,bench,coverage,mutants``               top           13 min 16 s
==========================================================  ============  ==============

The top's runs used the final layout's bump sources, which its
configuration includes. Both coverage and mutant runs were repeated on the
final bench, with the same counts. The nine bench runs take 17.7 s
together, against 16.3 s for the seven runs before. The netlist checks
(``make netlist-checks netlist-checks-fault``) were run again on the final
netlists with the new models, and every check passes, each fault target
by failing as it must.

2 SRAM models with a cell fault
===============================

Both fakeram models can now make one cell of one instance faulty: a cell
stuck at 0 or 1, or a cell that keeps its value through every write. The
instance is named by the end of its hierarchical name with ``+sram_fault``,
in the way of the netlist checks' stuck-cell copy, so one name serves the
RTL and the netlists. Without the plusarg the models behave as before. A
BIST run of the final netlists with ``+sram_fault`` on the reorder buffer of
engine 4 reported that macro alone as failed.

The two models were not merged into one module that both instantiate. The
netlist checks compile the two model files and nothing else, and their
stuck-cell demonstration patches the write statement inside each model
file, so a shared module would break both until the netlist checks take
the shared file and the models' own plusargs instead.

3 BIST with a faulty macro
==========================

Survivors 22 (a fail bit of the fine index stuck at 0) and 99 (BIST that
never reads) needed a macro that fails. The new run ``bist`` runs March C-
through the TAP, polls MBIST_STATUS until every done bit is set, and checks
that exactly the faulty macro's fail bit is set, that no capture shows a
fail bit of an engine whose done bit is 0, that the ports serve traffic
again, and that the done and fail bits read 0 after ``rst_n``. It runs once
with a cell stuck at 1 in the fine index of engine 0, the engine that the
engine's draw mutates, and once with a cell of bit 63 that ignores writes in
input buffer 1 of engine 5, the highest fail bit of the block. Both
survivors now fail the first of these runs:

::

  ERROR    8297.0 ns: bist: BIST reports engine 0 macro 0 passed, expected to fail
  BENCH FAIL

4 Escape codes of 1 and 2 bits
==============================

Survivor 3 is the compare ``esc_len >= 1`` of the escape mask with its
constant read as 0. The two compares differ only at escape length 0, which
is outside the specification's range of 1 to 11, and there the code table
sets no escape length and the escape match is off, so the mask reaches no
output. No case can show it. The nearest lengths that the specification
allows were not tested before (the cases use 3, 10 and 11 bits), so the
generator writes a new case ``escapes`` with escape codes of 1 bit (copy 0)
and 2 bits (copy 1), each beside a value code that differs from it in the
escape's last bit only, and the formats run decodes its 64 tiles after the
tiles of ``formats``.

5 Survivors that the ports do not show
======================================

The survivors below change nothing that a port shows, for the reasons
given. Each stands in ``signoff/pending`` with its reason.

=====  =========================  ==================================================
Draw   Place                      Reason
=====  =========================  ==================================================
E 3    ``wdc_code_table.sv:132``  Differs only at escape length 0, where the escape
                                  match is off (section 4)
E 13   ``wdc_sram_256x64.sv:53``  A held bit of the input-buffer read register stuck
                                  at 1. The decoder takes every word by its read tag
                                  in the cycle after the read and never the value
                                  held after a cycle without one
E 95   ``wdc_lane_fifo.sv:85``    The next-tile FIFO count of lane 2 resets to 2.
                                  Nothing reads it before the first start sets it
E 97   ``wdc_reorder.sv:154``     A lost reset of ``stage2_err_q``. The second
                                  reset edge loads it from the cleared stage before
                                  it, no output reads it during reset, and the
                                  shortest ``rst_n`` that the specification allows
                                  is 14 cycles
T 94   ``wdc_eng_fill.sv:145``    The chip enable of input buffer 0 of engine 2
                                  stuck at 1 adds reads whose data no read tag
                                  takes. The specification sets no rule for the
                                  enable of an idle macro, so only power changes
=====  =========================  ==================================================

E is the engine's draw and T the top's, each with its mutant number.

6 Results
=========

The caught mutants before (run 007) and after are listed below. The draws
are those of run 007, since the draw follows the text of the RTL.

================  ============  ============
Draw              Before        After
================  ============  ============
Engine, all       27 of 30      28 of 30
Engine, control   17 of 20      18 of 20
Top, all          30 of 30      30 of 30
Top, control      19 of 20      19 of 20
================  ============  ============

Coverage stays at 100% of lines and branches, 902 of 902 lines and 317 of
317 branches in the engine's run and 1,792 of 1,792 lines and 732 of 732
branches in the top's. The two survivors of the engine's draw that the new
runs catch are both caught by the run with the stuck cell in the fine index
of engine 0. The top's draw had no survivor that a faulty macro could
answer, so its count is unchanged.

7 Not run
=========

The gate-level runs of the bench (sign-off's check ``gatesim``) were not
run, since they take the whole sign-off run of each level, so the BIST runs
are not yet seen on the netlists in the bench. The specification gives no
outcome for a table copy whose escape length is 0, which is what a copy
holds when its limit words are written and its escape word is not. The
reference model then reads every symbol as an escape, following the decode
rule, and the RTL reads none, so the two would disagree on such a copy.
