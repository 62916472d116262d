..
   ============================================================
   027_sustained_rate.rst  Sustained rate over whole tile periods
   ============================================================

===============================================
Run 027: Sustained Rate over Whole Tile Periods
===============================================

1 Cause
=======

The workload run took 1,024 weights for each tile completed between
completion number total/8 and completion number total - total/8 - 1 (383
tile intervals of 512 tiles), divided by the cycles between those two
completions. The engines finish their tiles in groups, one tile per engine
every 256 cycles. A window of a fixed number of completions therefore holds
one group period fewer when it opens on the first tile of a group and
closes on the last tile of another: 1,024 x 383 / (47 x 256) = 32.6
weights per cycle at eight engines, against 31.9 over 48 periods. The same
steady rate could therefore read anywhere in that range, by the window's
phase. On release
2.0 the window spanned 12,173 cycles in the simulator and the figure read
32.22, above the 32.00 that eight engines of 256 cycles a tile allow (WDC
Specification, section 8). The six-engine releases read 24.06 against
24.00. The error is larger than the margin that the goal guards, so a
design that sustains somewhat less than the goal would have passed.

2 Fix
=====

Commit ``60ed95c`` changes the bench alone. The scoreboard records the
cycle of every fetch start (the first burst of a tile on the AR channel)
for the engine that ``m_axi_arid`` names. The workload run leaves out an
eighth of each engine's starts at each end, takes the engine's tile period
over the whole periods between its first and last remaining start, and
sums 1,024 weights divided by the period over the engines. Each window
opens and closes on the same event of the same engine, so its phase no
longer counts. The bench still drives and reads the top's ports only.

The run now fails when the figure, read to its two printed decimals, is
above 4 weights per cycle for each engine, and when an engine starts fewer
than 8 fetches. The check reads the printed figure because a fetch start
can lag the release of its buffer by a few cycles. In Verilator engine 2
of release 2.0 starts its 27th fetch 254 cycles after its 26th, so its
window is 2 cycles short and its share reads 4.0007.

``eco/tb.patch``, ``wdc8/tb.patch``, ``wdc8/tb_survivors.patch`` and
``wdc8/tb_survivors2.patch`` leave the changed lines alone. They apply over
the change with line offsets and no fuzz (``make eco-sources`` and
``make wdc8-sources`` with ``WDC8_RTL_FIXES`` 0 and 1), so none was
regenerated.

3 Runs
======

Every run is ``+test=workload`` with the default seed, pinned to two
cores. The following runs were made:

- The simulator, on the bench of ``de0f0ac`` and on the new bench, for
  each release: release 2.0 and 2.1 with the bench runner on the sources
  of ``make wdc8-sources`` (``WDC8_RTL_FIXES=0`` and the default), and
  releases 1.0 and 1.1 in a direct run with the files of
  ``designs/wdc_top.json`` and ``designs/wdc_top_eco.json`` and the models
  of ``tb/models``.
- The simulator, on a copy of the ``de0f0ac`` bench with only the new
  check added, for releases 2.0 and 1.0 (section 5).
- Verilator 5.046 (``--binary --timing``, its C++ built at ``-O0``), on
  both benches for each release.
- The simulator, on a copy of the new bench with a print of each fetch
  start, for releases 1.0, 2.0 and 2.1, and Verilator on such copies for
  releases 2.0 and 2.1, for the periods of section 4.
- The simulator, five runs of the old and the new bench in turn on
  releases 1.0 and 2.0, for the run time.
- The simulator, every sign-off bench run of each release
  (``bench.plusargs`` of its design description) on the new bench. All
  pass but three, which fail in the same way on the ``de0f0ac`` bench: the
  second bist run of releases 1.0 and 1.1 (``tdo unknown while
  shifting``, a pass in Verilator on release 1.0), and the formats and
  traffic runs of release 2.1, in which a cluster takes fewer requests
  than the bench expects (``traffic: cluster 3 took 107 requests,
  expected 108 (10 held, 1 waiting)`` and ``cluster 1 took 32 requests,
  expected 38``, the traffic run failing in Verilator too).

The sign-off command was not run, and neither were coverage, mutants and
the gate-level runs.

4 Results
=========

The following table gives the figure of each release before and after, as
printed, with the unrounded value of the new bench's note.

=======  =================  ===============  =================  ===============
Release  Simulator, before  after            Verilator, before  after
=======  =================  ===============  =================  ===============
1.0      24.06              24.00 (24.000)   24.06              24.00 (23.997)
1.1      24.06              24.00 (24.000)   24.06              24.00 (23.997)
2.0      32.22              32.00 (32.000)   32.24              32.00 (31.998)
2.1      32.22              32.00 (31.998)   32.24              32.00 (31.995)
=======  =================  ===============  =================  ===============

The bench's notes, in the simulator unless marked, give the old window
and the new periods:

::

  before, 2.0 and 2.1   workload: 512 tiles, window of 383 tiles over 12173 cycles
  before, 1.0 and 1.1   workload: 512 tiles, window of 383 tiles over 16299 cycles
  after, 1.0 and 1.1    workload: 512 tiles, 386 periods of 256.00 to 256.02 cycles on 6 engines, 24.000 weights per cycle
  after, 2.0            workload: 512 tiles, 376 periods of 256.00 to 256.00 cycles on 8 engines, 32.000 weights per cycle
  after, 2.1            workload: 512 tiles, 376 periods of 256.00 to 256.06 cycles on 8 engines, 31.998 weights per cycle
  after, 2.1, Verilator workload: 512 tiles, 376 periods of 256.00 to 256.23 cycles on 8 engines, 31.995 weights per cycle

In the simulator every engine of release 2.0 starts a fetch exactly every
256 cycles from its third tile on. Its first two starts fill both input
buffers 66 to 136 cycles apart, and the third waits for the first tile's
decode. Release 2.1 gives each cluster a quarter of the slots. At each of
its late starts all four clusters have 10 requests outstanding, 8 in
slots and 2 in the port queue, so a dispatch waits for a slot of its own
cluster to free. Over windows of 47 periods its engines 1, 2 and 4
lose 1, 1 and 3 cycles in the simulator, and engines 1, 3 and 4 lose 11,
2 and 2 cycles in Verilator, which gives 31.995017. Every release meets
its goal as printed, release 2.1 at the two printed decimals only, so
``signoff/pending`` gains no row.

The run time of the workload is unchanged, and so is its traffic: 22,375
cycles on the six-engine tops and 16,865 on the eight-engine tops (22,370
and 16,862 in Verilator). The following table gives the median of five
runs of each bench in the simulator, taken in turn, compilation included.
The runs spread over 3.5 to 7.8 s.

=======  ========  =======
Release  Before    After
=======  ========  =======
1.0      4.3 s     3.8 s
2.0      6.1 s     5.5 s
=======  ========  =======

Verilator's runs took 37.6 to 40.2 s before and 33.1 to 38.4 s after, on
its C++ built at ``-O0``.

5 Check on the old estimator
============================

The copy of the ``de0f0ac`` bench with the new check fails on both
releases that it ran on:

::

  release 2.0
  INFO    21087.0 ns: workload: 512 tiles, window of 383 tiles over 12173 cycles
  FIGURE weights_per_cycle 32.22
  ERROR   21087.0 ns: workload: 32.218 weights per cycle, above the 32 that 8 engines allow
  BENCH FAIL

  release 1.0
  INFO    26579.0 ns: workload: 512 tiles, window of 383 tiles over 16299 cycles
  FIGURE weights_per_cycle 24.06
  ERROR   26579.0 ns: workload: 24.062 weights per cycle, above the 24 that 6 engines allow
  BENCH FAIL

The new bench with ``+tiles=4`` on release 1.0 fails on its other
condition with
``workload: engine 0 started 3 fetches, fewer than the 8 of a steady
state``.

6 Open
======

- Release 2.1 reads 31.995017 in Verilator, in which the sign-off
  command runs the bench, 0.000017 above the value that prints as 31.99
  and fails its goal. One more lost cycle in its windows is enough. Its
  lost cycles come from the clusters' slot limit, so a change of the
  workload's traffic or of the bench can move the figure below the goal.
- Each engine's period is taken over its own window. An engine that
  stood idle before or after that window while the others decoded would
  not lower the figure. In these runs every engine starts 64 fetches (85
  or 86 at six engines) over the same span.
- ``runs/signoff.csv`` still holds 32.24 and 24.06 from the runs of
  record, within the 2% of the command's record check.
