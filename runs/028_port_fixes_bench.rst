..
   ============================================================
   028_port_fixes_bench.rst  Bench steps for the port fixes
   ============================================================

=======================================
Run 028: Bench Steps for the Port Fixes
=======================================

1 Runs
======

The RTL patch ``wdc8/rtl_fixes.patch`` (commit ``de0f0ac``) mends five
faults seen at the eight-engine top's ports: outputs that still showed
their values from before a reset at the first clock edge of it, two held
clusters that could take every reorder slot, a ``table_busy`` bit raised
for a cycle by a dispatch into a slot of the other copy, the MBIST_CTRL
start bit updated half a tck period late, and BIST fail bits cleared by
``rst_n`` while the TAP still showed the run done. The bench patch
``wdc8/tb_fixes.patch`` (commit ``5f9a5ff``) adds a step for each of
them, driven and checked at the ports only, and moves the bench's slot
limit of a cluster to a quarter of the slots.

Every run of ``designs/wdc8_top.json`` was run in the simulator on three
sets of RTL, one run to a core on cores 10 and 11: release 2.0's
(``make wdc8-sources WDC8_RTL_FIXES=0``), the fixed RTL (the default),
and six copies of the fixed RTL in which the files of one fault came
from release 2.0 (the first fault's as its clk-domain and its AHB
files). A run stops at its first failed check, so a step behind
another failing step on release 2.0's RTL was shown there with a scratch
copy of the bench that left the earlier step out. The bench was also
built in Verilator as the sign-off command builds it, and its runs timed
there.

2 Steps by fault
================

The following table gives each fault's step, the line with which it fails
on release 2.0's RTL and its result with the fixes.

.. list-table::
   :header-rows: 1
   :widths: 12 30 33 25

   * - Fault
     - Step
     - Release 2.0 RTL
     - Fixed RTL
   * - Outputs in reset, ``hresetn``
     - resets: ``hresetn`` falls 0.3 to 5.7 ns into the data phase of a
       BASE read that waits for the clk side, ten times. HREADYOUT high
       and HRESP OKAY for every rising hclk edge of the reset
     - ``resets: rising hclk edge 1 after hresetn fell 0.3 ns into the
       data phase of a BASE read: HREADYOUT 0, HRESP 0, expected
       HREADYOUT high and OKAY``
     - Passes, all ten falls
   * - Outputs in reset, ``rst_n``
     - resets: ``rst_n`` falls at 0.05 and then 0.65 of a clk cycle in
       traffic, in a cycle with a request port ready, a return port and
       ``m_axi_arvalid`` valid and ``m_axi_rready`` high, low 14 and then
       17 cycles. The four outputs low for every rising clk edge of the
       reset, sampled before it
     - ``resets: rising clk edge 1 after rst_n fell 0.05 ns into the
       cycle: req_ready 1111, ret_valid 0001, m_axi_arvalid 1,
       m_axi_rready 1, expected all low`` (bench without the ``hresetn``
       step)
     - Passes, both falls
   * - Two held clusters take every slot
     - traffic: clusters 0 and 1 hold their ready low and ask for 16
       tiles each, and cluster 2 then asks for one tile that it has
       fetched alone before. It must return within 16 cycles of its time
       alone, and each held cluster holds 8 slots and 2 queued requests
     - ``traffic: cluster 2 tile 1985 not returned 588 cycles after its
       acceptance with clusters 0 and 1 held, 571 alone`` (bench without
       the ``table_busy`` check)
     - ``cluster 2 tile 1985 returned 571 cycles after its acceptance
       with clusters 0 and 1 held, 571 alone``
   * - ``table_busy`` of a copy with no tile
     - traffic: STATUS read six times through the dispatch of 32 table-0
       tiles into slots that all last held table-1 tiles, and likewise
       before it for table-1 tiles. The copy without a tile must read 0
     - ``traffic table_busy while table-0 tiles take slots of table-1
       tiles: table_busy 11 sampled 9 cycles after the first acceptance,
       expected 01``
     - Reads sampled 11, 36, 59, 84, 106 and 131 cycles after the first
       acceptance give 01
   * - Start bit half a tck period late
     - jtag: an idle block, MBIST_CTRL written 0 and then 1, with
       Update-DR at 50 MHz and again at 12.5 MHz. Ports open at the
       falling tck edge in Update-DR and closed after the fifth rising
       clk edge from it
     - ``jtag start bit at 50 MHz: request ports 1111 5.0 ns after the
       falling tck edge in Update-DR, expected closed after its fifth
       rising clk edge``, and with 12.5 MHz alone the same line for it
     - Closed 5.0 ns after the edge at both rates. The ports close at
       the fourth rising clk edge: a copy of the step with a bound of
       four edges passes, and one with three fails
   * - BIST fail bits cleared by ``rst_n``
     - bist, both runs: after the run with one faulty macro, ``rst_n``
       falls 8 ns before the rising tck edge of a Capture-DR of
       MBIST_STATUS. The capture must give every done bit with the run's
       fail bits, or none
     - ``bist: MBIST_STATUS captured 8 ns after rst_n fell reads done ff
       and fail bits 00000000, expected ff and 00000001, or no done or
       fail bit`` (engine 7's run: expected ``80000000``)
     - Done ``ff`` with fail bits ``00000001`` and ``80000000``

On the copies with one fault's files from release 2.0 every step fails
with its own line, the ``table_busy`` step at a read sampled 36 cycles
after the first acceptance. The sampled reads come 22 or 23 and then 25
cycles apart, because every second one starts an hclk cycle later. The
dispatches come every three cycles, and on release 2.0 each dispatch
into a slot of the other copy raises the bit for one cycle, so five
consecutive reads sample every phase of them. A first version of the
step, with 16 tiles and reads 22 or 23 cycles apart throughout, sampled
two of the three phases and passed on release 2.0's RTL in one of its
two directions.

With ``+seed=2`` and ``+seed=3``, which move the hclk phase and the
random choices, the resets, jtag and traffic runs pass on the fixed RTL
and fail on release 2.0's in the same steps, the traffic run in either
``table_busy`` probe. A bist run with a cell of engine 3's reorder
buffer faulty, the macro of fail bit 13, passes on the fixed RTL and
fails on release 2.0's with ``expected ff and 00002000``.

The port outputs are sampled before each clock edge, right after the
fall of the reset for the first edge and at the falling edge for the
others, so that the check does not depend on the order in which the
simulator resumes processes at an edge. The step with ``rst_n`` waits for
a cycle in which all four outputs are high, so each fall checks all four.

3 Slot limit
============

The fixed top holds a quarter of the 32 slots per cluster, 8, and the
bench takes ``CLUSTER_SLOTS`` as ``4 * ENGINES / CLUSTERS``. With the old
16, the traffic run stopped with ``traffic: cluster 1 took 32 requests,
expected 38 (10 held, 6 waiting)`` and the formats run with ``traffic:
cluster 3 took 107 requests, expected 108 (10 held, 1 waiting)`` in its
decode-time step, whose fillers came from two held clusters. The other
nine runs passed as they were.

The following table gives the steps that changed and how each check is
kept.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Step
     - Before
     - After
   * - Review case 2 (traffic)
     - Clusters 1 and 2 hold 16 slots each, all 32, and cluster 0's
       request waits in its port queue with its ready high. table_busy
       reads 11, and no tile returns in 400 cycles
     - All four clusters hold their 8 slots, all 32, with table-0 tiles,
       and cluster 0's table-1 request waits in its port queue. table_busy
       reads 11, and the request is not fetched in 400 cycles. A cluster
       below its quarter always finds a slot now, so every cluster holds
       its quarter
   * - Protocol case 1 (traffic)
     - Clusters 1 and 2 hold 31 slots, and cluster 0's second tile takes
       the one free slot behind its first
     - Clusters 1 to 3 hold 8 slots each, 3 in every engine, and cluster
       0's tiles after its first eight each take the slot that its oldest
       tile has just left
   * - Protocol cases 5 and 6 (traffic)
     - Cluster 0 held asks for 20 tiles, takes 18 and leaves 2 waiting
     - Cluster 0 held asks for 12 tiles, takes 10 and leaves 2 waiting
   * - Decode time (formats)
     - 21 fillers from clusters 2 and 3, up to 12 on one
     - 21 fillers from clusters 1 to 3, 7 on each

4 Run time
==========

Before is the bench of commit ``de0f0ac`` on release 2.0's RTL, on which
every run passes, and after the bench of commit ``5f9a5ff`` on the fixed
RTL. Both were built in Verilator as the sign-off command builds them,
but with the C++ compiler's optimization off (``-O0``), since the
optimized build of the bench's largest file had not ended after 40
minutes on the two cores. The two benches ran each run side by side, one
to a core, with the cores swapped from run to run, while other builds
loaded the machine. The following table gives their cycles and seconds.

===============================  ========  ========  ========  ========
Run                              Cycles    Cycles    Seconds   Seconds
                                 before    after     before    after
===============================  ========  ========  ========  ========
workload                         16,862    16,862    35.8      29.1
latency                          8,105     8,105     8.4       9.6
formats                          62,563    62,588    82.0      76.6
axi                              24,883    24,858    27.6      30.7
resets                           41,755    43,318    52.7      54.9
jtag                             45,445    45,805    55.6      56.7
bist, fine index of engine 0     10,438    11,498    13.5      12.4
bist, input buffer 1, engine 7   10,438    11,498    11.6      12.6
traffic                          50,605    54,478    56.8      62.0
errlog_capture                   127,520   127,520   171.9     172.7
errlog_resets                    27,442    27,442    41.2      40.6
All eleven                       426,056   433,972   557.1     557.9
===============================  ========  ========  ========  ========

Runs of equal cycles differ by up to 20% in seconds (workload), so the
seconds show no change beyond that spread. The cycles grow by 7,916, or
1.9%. In the simulator the same runs grow from 424,649 to 432,288
cycles. The resets run gains the ``hresetn`` step (356 cycles) and the
``rst_n`` step (1,073 cycles, most of it traffic that must reach a
return port again after each reset). The jtag run gains the 12.5 MHz
start, whose BIST run ``rst_n`` ends at once. Each bist run gains one
capture of MBIST_STATUS, an instruction load and a 40-bit shift of tck
(1,060 cycles). The traffic run gains the table-1 probe (2,158 cycles)
and the two held clusters (4,080 cycles, with the tile alone and the
drain of 32 tiles), and the rebuilt slot-limit steps take 2,321 cycles
fewer than before. The formats run's
25 cycles come from the fillers' clusters, and the axi run's from the
fixed RTL.

Run 026 measured 52.4 s for the 426,056 cycles of the bench before in the
sign-off command's own build. Scaled by cycles, the bench after takes
about 53.4 s there, an estimate that still misses the 40 s that the
command asks for.

5 Sign-off bench, coverage and mutants
======================================

The Verilator build of section 4 passes all eleven runs on the fixed
RTL, the workload with 32.24 weights per cycle and the latency run with
10 cycles, and the tile of cluster 2 returns 559 cycles after its
acceptance both alone and with clusters 0 and 1 held.

The sign-off command's bench, coverage and mutants were not run on the
new bench. Its configuration includes the bump sources of the placed 2.0
top (``power_sources.toml``), which had not been built for the fixed RTL
when this record was written, so the command's own run times, coverage
and mutant counts of this bench are not known.

6 Not done
==========

- The latched instruction's update on the falling tck edge in Update-IR
  is not seen at the ports, since no TAP output depends on it before the
  next rising edge, so only the start bit's update has a step.
- The ``table_busy`` probe of table-1 tiles follows steps whose slots
  hold tiles of both copies, so only the table-0 probe, behind 32
  table-1 tiles, is sure to dispatch into a slot of the other copy every
  time. The three-cycle cadence of the dispatches is the RTL's, seen on
  a scratch copy that printed the status register, and a design with
  another cadence may need other read spacings.
- The steps that stand behind an earlier failing step on release 2.0's
  RTL were shown there on scratch copies of the bench only.
- The scoreboard and the memory model still check ``req<c>_ready``,
  ``ret<c>_valid``, ``m_axi_arvalid`` and ``m_axi_rready`` only from the
  third clk edge of each reset, in every run. The resets run's new step
  checks them from the first edge.
- The seconds of section 4 come from an unoptimized build on a loaded
  machine, and the sign-off command's time for the bench after is an
  estimate from the cycles. The sign-off bench's runs together still take
  more than the 40 s that the command asks for.
- The gate-level runs of the sign-off command were not run with the new
  steps, nor were its bench, coverage and mutants (section 5).
