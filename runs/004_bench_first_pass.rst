..
   ============================================================
   004_bench_first_pass.rst  Testbench on the six-engine RTL
   ============================================================

========================================
Run 004: Testbench on the Six-Engine RTL
========================================

1 Run
=====

The seven testbench runs were built and run by the sign-off command
(``signoff run signoff/wdc_top.toml --only lock,design,bench``) and, for
the four-state check, by the simulator with the same file list and seed 1.

2 Findings
==========

Three faults were found and fixed. The results before and after are listed
below.

=================  =====================================  ==========================
Run                Before                                 After
=================  =====================================  ==========================
every run          did not compile in the sign-off build  compiles, six runs pass
formats, 4-state   deadlock at 62,842 ns, 32 tiles left   pass, 15,970 cycles
traffic            time-out, 36 of 38 requests taken      see section 2.3
workload           24.06 weights per cycle                24.06 weights per cycle
latency            10 cycles                              10 cycles
=================  =====================================  ==========================

2.1 Bench compile
-----------------

The sign-off build splits large coroutines (1,000 statements a function),
and the split separated a fork's synchronization variable from the fork.
The bench now counts each fork's running branches in a static counter and
waits for zero, and the locals that forked branches read are static.

2.2 Unknown words in the lanes
------------------------------

A lane prefetches past the end of its substream. The word after the tile's
fetched length was never written, so in four-state simulation its X reached
the compare against the code limits and froze the stall control of every
lane (lane 3 of engine 1 first, at 3,609 ns). Before the fix 68 to 639
control signals went X in the other runs too. Each buffer context now keeps
its length in words, and a word past it enters the window as zero padding.

2.3 Traffic run
---------------

The run expected cluster 1 to reach its 16-slot cap while cluster 2
requested at the same time. With 24 slots the scheduler's round robin gives
each cluster 12, so cluster 1 took 14 requests (12 dispatched, 2 queued),
not 16. A debug monitor showed all 24 slots held, 12 by each cluster, no
slot lost and no queue near full. The expectation held only with 32 slots.
The bench now lets cluster 1 reach its cap before cluster 2 requests.

3 Unchecked
===========

Scan and the netlists are not simulated yet. The mutant check could not run:
on the RTL as the mutation flow reads it, the workload run returns tile 119
with its error flag, which the plain RTL does not.
