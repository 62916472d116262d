..
   ============================================================
   015_throughput_eight_engines.rst  Throughput model at eight engines
   ============================================================

==========================================
Run 015: Throughput Model at Eight Engines
==========================================

1 Run
=====

The cycle model of fetch, decode and return was run on the released block
(6-beat fill FIFO, 6 credits) at six engines, the count of release 1.x,
and at eight, the count of release 2.0. The commands were these, at commit
``2d6f6fa`` on one CPU.

::

  make throughput-wdc     # --release --engines 6, synthetic and workload tiles
  make throughput-wdc8    # --release --engines 8, synthetic and workload tiles
  make throughput         # the fill-FIFO study of run 002, unchanged

Each run steps 100,000 cycles and measures the window from cycle 10,000.
For this run the model gained the engine count and the number of
requesting clusters as options, and a handover of 9 cycles between two
tiles at one return port. The handover and the 7-cycle credit loop were
counted in the RTL. A return path pulls the next tile only after the last
beat of the current one has arrived (order-queue pop), waits one cycle for
the new head to settle, and its first beat request takes 7 cycles to
arrive (top ``rel_beat`` register, engine input register, pending count,
two read stages and the engine's output register, then the bus register
midway). ``make throughput`` gave the same output as before the change,
byte for byte.

2 Result
========

The synthetic tiles are 25 to 27 units (26 beats, 3.25 bits per weight
fetched). The lines below are from ``build/model/throughput-wdc8.txt``.

::

  scenario                            weights   lost   read   port  fetch spacing latency
                                       /cycle cycles   bits  beats    max  median   least
  4 clusters, start together           31.999     24  104.0  0.500    247       9       8
  4 clusters, 8 cycles apart           32.000      0  103.9  0.500    202      17       8
  4 clusters, 32 cycles apart          32.000      0  104.0  0.500    183       8       8
  4 clusters, 50 cycles apart          32.000      0  104.0  0.500    177       8       8
  3 clusters, start together           31.999     19  104.0  0.667    247       6       8
  3 clusters, 8 cycles apart           28.943  68786   94.0  0.606    241      13       8
  3 clusters, 32 cycles apart          29.209  62842   94.8  0.609    247      13       8
  2 clusters, 8 cycles apart           24.155 176578   78.5  0.755    172       6       8

The six and eight engine results are compared below. The figure is the
decoded weights a cycle, and the read bits and port beats are those of
eight engines.

===============================  =========  =========  ========  ========
Scenario                         Six        Eight      Read      Busiest
                                 engines    engines    bits      port
===============================  =========  =========  ========  ========
4 clusters, start together       23.998     31.999     104.0     0.500
4 clusters, 8 cycles apart       24.000     32.000     103.9     0.500
4 clusters, 32 cycles apart      24.000     32.000     104.0     0.500
4 clusters, 50 cycles apart      24.000     32.000     104.0     0.500
3 clusters, start together       23.999     31.999     104.0     0.667
3 clusters, 8 cycles apart       24.000     28.943     94.0      0.606
3 clusters, 32 cycles apart      24.000     29.209     94.8      0.609
2 clusters, 8 cycles apart       20.971     24.155     78.5      0.755
Workload, 4 clusters, 8 apart    24.000     32.000     94.5      0.500
Workload, 3 clusters, 8 apart    24.000     29.194     86.2      0.609
Workload, 2 clusters, 8 apart    21.356     24.221     71.5      0.757
===============================  =========  =========  ========  ========

With four clusters requesting, eight engines reach 32.000 weights per cycle
from every skewed start, and 31.999 when they start together, with 24 lost
cycles in 720,000 engine cycles. The read channel carries 104 of its 128
bits a cycle, as the specification estimates, and each port 0.5 beat a
cycle. The engines do not settle evenly 32 cycles apart (phase gaps of
4 to 86 cycles from the 8-cycle start), but no decode cycle is lost once
they start apart. The least latency from a request to its first read
address is 8 cycles in every scenario, the latency budget's count, and does
not change with the engine count. At six engines the model gives 23.998 to
24.000 for the skews 0, 8, 32 and 50, the figures that release 1.x states.

3 Three Clusters
================

Three clusters miss from a skewed start. Each port must carry 0.667 beat a
cycle, and a port carries at most 0.75 while its engine decodes, less the
handover: 64 beats in about 93 cycles, 0.686 beat a cycle. The idle cycles
of the three ports in the window of the 8-cycle start show where the rest
went.

::

  weights per cycle    28.943 decoded, 28.953 returned
  return ports         0.606 0.602 0.602 beats a cycle
  idle port cycles     reorder write 52121, streamer shared 32234, handover 20054,
                       head not decoded 2732

A port loses its margin whenever the head tiles of two clusters sit in one
engine and share its return streamer. Without the handover
(``--handover 0``) the same start gives 30.448, so the shared streamer is
the larger cause. Started together, the engines stay in step and no
streamer is shared, which gives 31.999. Over 200,000 cycles with other
seeds (``python3 model/throughput.py --cycles 200000 --credits 6
--handover 9 --clusters 3 --stagger 8 --seed N``), seeds 12 and 13 gave
29.352 and 29.159 from the 8-cycle start, and 32.000 from the common start
(``--stagger 0``). Four clusters need 0.5 beat a cycle per port and lose
nothing.

The rule that three requesting clusters suffice at eight engines, because
three ports of 0.75 beat a cycle exceed the 2 beats a cycle of 32 weights,
therefore does not hold in the model from a skewed start. Four clusters
reach 32 weights per cycle from every start. The six-engine rule of WDC
Weight Decompressor Specification, section 8, misses the same way: two
clusters give 20.971 weights per cycle against 24.

4 Not Checked
=============

* The testbench's workload and latency runs at eight engines were not run
  here. The model's delays other than the credit loop and the handover are
  estimates from the latency budget, so its 8 cycles of latency is the
  budget's count. The RTL took 10 cycles at six engines (runs 004 and 013).
  The eight-engine RTL has the same registers on that path, since it
  differs only in its module names, ``NUM_ENGINES`` and its identification
  values, but its latency was not measured.
* The return path's own credits (8 beats over a 10-cycle loop, at most 0.8
  beat a cycle) are not modelled. They lie above the 0.75 of the reorder
  writes, but with three clusters the two limits are close and may cost
  more than the model shows.
* Only seeds 11 to 13 and the skews listed were tried. A start from which
  three clusters hold 32 weights per cycle after a disturbance was not
  searched for.
* ``make model`` was not run with its own settings (four checker threads,
  300 s a run), because this run had one CPU. With ``make model
  MURPHI_THREADS=1 MURPHI_SECONDS=1800`` the unchanged models ``protocol``,
  ``scheduler`` and ``scheduler-frozen`` passed with the state counts that
  WDC Tile Protocol Model Checks, section 5, gives (921, 1,697 and 58 s).
  ``scheduler-stall`` was cut by the limit after 16,170,000 states and has
  no result (``MODEL scheduler-stall FAIL: run exceeded 1800 s``). The
  broken variants (``make model-faults``) were not run.
