..
   ============================================================
   026_wdc8_bench_survivors.rst  Engine survivors, age pairs, run time
   ============================================================

================================================================
Run 026: Engine Survivors, the Age of Each Pair and the Run Time
================================================================

1 Runs
======

Run 022 left the seven survivors of the 2.0 engine's second mutant draw
(``--seed 2``) not analysed, and survivor 98 of the 2.0 top's second draw
open for 55 of its 56 readings. Each survivor was made by hand in a copy
of the patched 2.0 RTL (``make wdc8-sources``), at the place that the
draw's note names, and the eleven bench runs of ``designs/wdc8_top.json``
were run on the copy in the simulator, one core each. The engine's draw
mutates the module ``wdc8_engine``, so each engine copy carries its mutant
in all eight engines. A mutant of one lane was given to that lane alone
through a parameter of the copy.

Each run printed the level of every port of ``wdc8_top`` at every falling
edge of clk, hclk and tck, every transfer at the return ports, the AR
channel and AHB, and the ports of the eight engines. A survivor with no
test was compared with the true RTL on these traces.

The draw's netlist names the entry of survivor 98. The inverted condition
is ``new_fetch[0] || new_fetch[6]``, and the multiplexer that it drives
holds bit 6 of row 0 of ``older_q`` and takes the complement of
``beats[6][0]``, so the drawn mutant is the entry ``older_q[0][6]``.

2 Results by survivor
=====================

The following table gives each survivor of the engine's second draw, what
it changes and how it ends.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - Outcome
   * - 2
     - Bit 15 of header length 0 stuck at 0 in every read of the busy
       header parser, so a length of 32,768 bits or more loses that bit
     - With the bit set the stream runs past any fetch and the tile is an
       error tile, which the mutant decodes as good. Caught by the formats
       run (section 3)
   * - 3
     - Bit 6 of ``esc_len_oh`` (escape length 7) inverted in the OR that
       gives ``loop_esc_valid``, so the escape is on in a copy that has
       none (length 0 or 12 to 15) and off at length 7
     - With the escape off, every window matches the masked escape code
       and each weight decodes as literal 0. Caught by the formats run
   * - 19
     - Reset value of lane 2's ``s1_below11_q`` stuck at 1
     - The register is read only through ``s2_bad_q``, which loads in a
       cycle after an ``en_symbol`` edge, and that edge loads the
       register first. Same port traces as the true RTL in all eleven
       runs. Reason in ``signoff/pending``
   * - 25
     - ``load_next`` stuck at 1 in the update of ``older_q``, the order of
       the two decode contexts
     - ``older_q`` toggles while both contexts wait, which needs idle
       lanes, and the older tile's preload or load can wait a cycle each.
       No tile starts out of order. The formats run reaches both contexts
       waiting on every engine with the same port traces. Reason in
       ``signoff/pending``
   * - 90
     - ``load_next`` inverted in the select of ``load_buf_q``
     - ``load_buf_q`` is read only in the cycle after a load, where it
       holds the ``cand`` of the cycle before, which is the same context.
       Same port traces in all eleven runs. Reason in ``signoff/pending``
   * - 99
     - In lane 3, the low flag after an escape of 1 bit stuck at 0, so the
       refill after it comes one symbol late
     - A tile that keeps the lane-supply rule stalls, 13 cycles in tile 1
       of the escapes case. Caught by the formats run
   * - 108
     - In lane 2, ``en_coded`` stuck at 1 in ``esc_shift_en[4]``, so a
       loop copy with an escape of 4 bits shifts the window by 12 in
       load, stall and raw cycles as well
     - No case had a copy with a 4-bit escape. A raw tile decoded with one
       is corrupted in its second half. Caught by the formats run

The old bench reached none of the four that are now caught: no header had
a length of 32,768 bits or more, no copy with the escape off decoded a
tile with nonzero weights, no copy had a 4-bit escape, and no check saw a
stall at a port. A stall changes only when a tile completes, and the
specification fixes that time for a tile that keeps the lane-supply rule:
256 cycles, with no lost cycle between tiles whose fetch is complete.

3 New bench steps
=================

The bench patch ``wdc8/tb_survivors2.patch`` (commits ``41f4d02`` and
``43cdd05``) gained the steps below. Each fails on the mutated copy named
with the message shown, and passes on the true RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Run
     - Step
     - Failure on the mutant
   * - formats
     - Eight tiles, one to each engine, tile ``k`` with the top bit of
       header length ``k % 4`` set, each of which must return as an error
       tile
     - 2: ``cluster 0 tile 0 beat 0: ret_err 0, expected 1``
   * - formats
     - Six rounds in which four engines decode a tile of copy 0 and four
       a tile of copy 1, each copy with an escape length of its own: tile
       13, which has no escape, with the escape off (0 and 15), and a raw
       tile of each copy with lengths 1 to 10
     - 3: ``cluster 0 tile 13 beat 0: data 0000...0000, expected
       00000002000000ff0000000100000000``; 108: ``cluster 3 tile 2046
       beat 32: data ffff...ff77dce5, expected
       0edca2b009572c3bfc4afae72707dce5``
   * - formats
     - Four tiles of the 1-bit escape placed on engine 0 behind seven
       fillers of zero fetch length each. Their first beats at the open
       port must come exactly 256 cycles apart
     - 99: ``formats decode time: tile 1 first beat 269 cycles after tile
       4, expected 256``
   * - axi
     - The age of every ordered pair of engines (section 4)
     - Every one of the 56 single-entry readings of 98 (section 4)

The decode time is measured on engine 0 only. The fillers steer the
dispatch, which takes the engine with the fewest tiles, and each tile's
fetch is then complete before the one ahead of it ends.

4 Age of each pair
==================

An entry ``older_q[i][j]`` with its update condition inverted misses the
write of a new fetch and takes the complement of its mirror one cycle
later. After a new fetch of ``i`` that makes ``i`` younger than ``j``,
both entries of the pair say older for that one cycle, so ``i`` and ``j``
both win if they are the only engines eligible and an entry of the
address queue is free. Such a cycle needs the queue full in the cycle of
the new fetch, an entry freed by a handshake at its end, and the queue's
two bursts from two engines other than ``i`` and ``j``, since a queued
engine is not eligible.

The new step builds this for each pair. After ``rst_n``, with every port
held and ``m_axi_arready`` low, long fetches start on two engines ``k`` and
``l`` and take the queue, then one on ``j``, which waits. A fetch of one
unit (GLEN set one unit past the start of the last group's end tile) then
starts on ``i``. ``m_axi_arready`` is raised for the cycle in which it is
new, two cycles before ``m_axi_arvalid`` would rise for it on an empty
queue, which the step measures as the request latency of its first long
fetch. The true RTL gives the entry to ``j``. Three more handshakes let
``l``, ``j`` and ``i`` leave and give the queue back to ``k`` and ``l``, and
the four handshakes must come from ``k`` and ``l`` in either order, then
``j``, then ``i``. Each set of pairs has ``j`` and two other engines as
``k`` and ``l``, and covers the five remaining engines as ``i``. A second
set covers the first set's ``k`` and ``l``, so 16 sets give all 56 pairs.
Tiles go to their engines through the fewest-tiles rule, with fillers of
zero fetch length, since every tile is held.

A scratch copy of the true RTL that printed the arbiter's inputs showed,
in each of the 56 steps, exactly ``i`` and ``j`` eligible in the cycle
after the new fetch, an entry freed in it, and the grant to ``j``. All 56
copies with one inverted entry fail the axi run in their pair's step, 40
with ``AR id 7 address 0001bf60 len 3: burst crosses a 64-byte boundary``
or its like and 16 with ``engine 6 reads 0001bf70, which starts no tile``
or its like (the drawn entry (0, 6)). The double grant puts one burst into
the queue with the two engines' IDs and addresses ORed, and both engines
take their burst as issued. The step takes about 4,900 clk cycles.

5 Run time
==========

The sign-off command builds the bench in Verilator and runs each run from
the project's root. Its builds of this run's first and last bench (its
``obj/bench``, with the command lines of its ``.cmd`` files) were run on
cores 12 to 14, one run to a core, each run of each build twice in turn,
and the following table gives the mean of the two Verilator wall times.
The bench before is that of commit ``5ae82f8``, with the steps of run 022,
and the bench after that of commit ``2a1d494``.

===============================  ===========  ========  ===========  ========
Run                              Cycles       Seconds   Cycles       Seconds
                                 before       before    after        after
===============================  ===========  ========  ===========  ========
workload                         16,862       3.1       16,862       3.1
latency                          8,105        1.0       8,105        1.1
formats                          73,058       9.4       62,563       8.2
axi                              19,988       2.5       24,883       3.0
resets                           41,755       5.6       41,755       5.0
jtag                             45,445       5.5       45,445       5.3
bist, fine index of engine 0     10,438       1.3       10,438       1.2
bist, input buffer 1, engine 7   10,438       1.2       10,438       1.2
traffic                          50,605       6.0       50,605       5.7
errlog_capture                   127,520      14.8      127,520      15.4
errlog_resets                    41,842       4.6       27,442       3.1
All eleven                       446,056      55.1      426,056      52.4
===============================  ===========  ========  ===========  ========

The seconds vary by about 5% from one pass to the next. An earlier pass
gave 58.4 s before, 60.3 s for the bench of commit ``43cdd05`` (459,861
cycles) and 53.2 s for that of ``08a19ea`` (417,576 cycles).

The new steps of sections 3 and 4 added 13,805 cycles. Commit ``08a19ea``
then took 42,285 cycles out without leaving out a step or a check. The
formats run fetches tile 31 at its four lengths and queues the three error
jobs behind a decoded tile on all eight engines at once, where it had done
so one engine after another, and opens the ports of the two-waiting-tiles
step as soon as the held bursts return, where it had waited 600 more
cycles. errlog_resets wrote the whole configuration again after each
``rst_n`` pulse of its reset tries. The tiles that follow them end in
error and the fine index keeps its SRAM contents, so only the coarse index
of their groups is written now.

The top's second draw on commit ``08a19ea`` then let survivor 90 through
(``cand``'s select inverted in engine 3), which the formats run had caught
before. It stalls an engine only while both decode contexts wait with the
older tile in input buffer 0. An engine fills its buffers in turn, each
tile in error taking one too, and the steps of section 3 give every
engine an odd number of tiles, so the two-waiting-tiles step found the
older tile in buffer 1 on every engine. Commit ``2a1d494`` runs that step
twice with one tile in error on every engine in between, and a probe on
the true RTL found both contexts waiting with the older tile in each
buffer on every engine. The second pass costs 8,480 cycles.

Every run stays under 40 s, the longest being errlog_capture at about
15 s. The sign-off command, however, asks that all runs take
less than 40 s together, and they take 52.4 s. The command's own sums for the same
benches varied with the load of the machine: 69.7 s before (in
``build/signoff/bench_before``) and 50.7 to 61.1 s in the draws of
section 6. errlog_capture alone holds 30% of the cycles, in sweeps that
move error tiles and clears one cycle a step across an AHB read. Those
sweeps were not shortened.

6 Draws on the new bench
========================

The four draws ran on commit ``2a1d494`` on cores 12 to 14 (``-j 3``): the
engine's with ``signoff run signoff/wdc8_engine.toml --only
lock,design,bench,coverage,mutants``, the top's with ``make -o
build/wdc8_top/power_sources.toml wdc8-bench CPUS=12-14 THREADS=3``, with
the placed top's bump sources copied from an earlier build, each with and
without ``--seed 2``. Every item of the five checks passed in each.

The following table gives each draw before this run (runs 019 and 022)
and on its bench, with the command's own sum of the bench's runs.

==========================  ==========  ==========  ================================  ======
Draw                        All (bar    Control     Survivors                         Runs
                            85%)        (bar 70%)
==========================  ==========  ==========  ================================  ======
engine, before              28 of 30    18 of 20    all 3, 13; control 95, 97         n/a
engine, this run            28 of 30    18 of 20    all 3, 13; control 95, 97         51.1 s
engine seed 2, before       26 of 30    17 of 20    all 2, 3, 19, 25; control 90,     70.2 s
                                                    99, 108
engine seed 2, this run     28 of 30    19 of 20    all 19, 25; control 90            50.7 s
top, before                 30 of 30    19 of 20    control 95                        n/a
top, this run               30 of 30    19 of 20    control 95                        53.9 s
top seed 2, before          28 of 30    17 of 20    all 4, 32; control 93, 98, 102    85.3 s
top seed 2, this run        28 of 30    18 of 20    all 4, 32; control 93, 102        61.1 s
==========================  ==========  ==========  ================================  ======

Every survivor left stands in ``signoff/pending`` with its reason. The
default draws leave the survivors of runs 008, 018 and 019 at the same
places. Coverage is unchanged: the engine's draws cover all 902 lines and
317 branches, the top's all 1,872 lines and 767 of 768 branches (the
saturating branch of ``wdc_error_log.sv`` line 171, which the saturation
run outside the sign-off bench reaches). The engine's draws took about 12
minutes each on the three cores, the top's 22 minutes (default) and 34
minutes (``--seed 2``).

7 Not done
==========

- The sign-off bench's runs take 52.4 s together, over the 40 s that the
  command asks for (section 5).
- The decode-time step measures engine 0 only, and the escape sweep gives
  each engine some of the escape lengths, not all of them.
- Mutant 3 is caught only in the reading of a copy without escape. No case
  has a 7-bit escape, so its other reading (the escape turned off at
  length 7) is not reached.
- The mutated copies ran in the simulator only. The draws above ran the
  sign-off command's own mutants in Verilator.
