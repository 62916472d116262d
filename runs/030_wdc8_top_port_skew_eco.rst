..
   ============================================================
   030_wdc8_top_port_skew_eco.rst  Late port registers moved in the top's ECO
   ============================================================

===========================================================
Run 030: Late Port Registers Moved in the Top's ECO Stage
===========================================================

1 Cause
=======

Run 029's 2.1 top missed the port skew limit at SS by 0.3 ps, at one of
1,032 port registers. The register, ``g_cluster[3].u_return_path.store_count_q[2]``,
is clocked by ``clkbuf_leaf_131`` of ``clock_tap_2``'s tree, at 603.3 ps
against the mean of 553.0 ps over clk's registers. Every leaf of that tree
within 25 um of it stands 35 to 51 ps after the mean (627 to 645 ps late
arrival in the layout tool), since the tree stage balances each tap's
registers as a whole to its column's engines. One branch carries a BUFx4
stage of 84 ps (``clkbuf_4_3_0``) above sixteen leaves of cluster 3's
return path.

The register's input path from ``ret3_ready`` met setup by only 21.8 ps,
because it was timed against the late clock, and its hold buffers
(``hold33833``, ``hold33870``) are there for the same reason. Moving the
register to the mean, or sizing up the slow branch, would take that margin
and more from the input paths of every register below the branch.

2 Fix
=====

The ECO stage (``eco_port_skew`` in the top's configuration) finds clk's
port registers on the extraction, as the registers that a port reaches,
or that reach a port, through combinational cells, with the clocks,
resets and test controls left out. It finds 1,032, the count that
sign-off gives. It takes each clock arrival at SS midway between the
early and the late arrival, as sign-off does, and moves every port
register later than 45 ps after the mean to the latest ungated leaf
within 25 um that stands no more than 40 ps after it. The repair rounds
follow.

3 Trial
=======

The trial ran the ECO and final stages from run 029's routed top at
THREADS=8. The stage moved five registers of cluster 3's return path:

::

    eco: g_cluster\[3\].u_return_path.store_count_q\[2\]$_SDFF_PP0_ moved from
         clknet_leaf_131_clock_tap_2_clk (50.1 ps after the mean) to
         clknet_leaf_97_clock_tap_2_clk (38.3 ps), 22.0 um away
    eco: 1032 port registers of clk, mean arrival of its registers 553.6 ps,
         latest 50.1 ps after it, 5 moved

The following table gives the port registers' spread on the final
extraction, read with the same arrivals in the layout tool, and the ECO
stage's last worst setup over its scenes.

==========================  ===========  ===========
Figure                      Run 029      Trial
==========================  ===========  ===========
Latest port register, SS    +50.3 ps     +47.9 ps
Earliest port register, SS  n/a          -37.9 ps
Latest port register, FF    n/a          +29.8 ps
ECO stage's last setup      +11.6 ps     +9.8 ps
==========================  ===========  ===========

The two moved ``write_pointer_q`` registers ended at 47.8 and 47.9 ps,
8 ps later than their new leaf's registers read before the move, because
of the 23 to 25 um of clock wire to them. The result meets the limit of
50 ps but not the aim of 45 ps.

4 Runs of record
================

Every build below started from a fresh clone with an empty ``build/``
and ran its layouts at THREADS=8. The following table gives each run.

======  ============  ===============================================================  ==============================
Clone   Commit        Command                                                          Result
======  ============  ===============================================================  ==============================
rec3    ``cf5e493``   ``make signoff-wdc8_engine SIGNOFF_FLAGS=--record``              SIGNOFF PASS, 28 passed
rec4    ``fdba890``   ``make wdc8-top-routed``, then ``make -j2 signoff-wdc8_top       top FAIL (clocks, levels);
                      wdc8-checks SIGNOFF_FLAGS=--record``                             see below
rec3    ``f213b7e``   ``make wdc8-engine-routed``, then ``make signoff-wdc8_engine     SIGNOFF PASS, 29 passed,
                      SIGNOFF_FLAGS=--release``                                        record 17 of 17
rec5    ``46f93eb``   ``make top-routed``, then ``make eco-routed``                    1.x DEFs unchanged
rec3    ``46f93eb``   ``make wdc8-top-routed``, then ``make signoff-wdc8_top           SIGNOFF PASS, 29 passed
                      SIGNOFF_FLAGS=--record``, after the engine's run above
======  ============  ===============================================================  ==============================

The engine DEF is ``dc2bcd37`` (sha256, first eight digits) in every
clone, as in run 029, and the top DEF ``0767da75`` in rec4 and in the
trial. Release 1.x's DEFs built again at ``46f93eb`` are byte for byte
those of run 023: engine ``ddd764de``, 1.0 top ``51cb6bd6`` and 1.1 top
``35e7f5f2``, so the ECO stage's new step leaves them alone.

The top's whole run in rec4 passed every port skew item. Its clocks check
failed only on the pending row of run 029, which no longer had a failing
item under it, and its levels check failed because no run of the engine's
own had judged the engine GDS in that clone:

::

    PASS  slack        87 of 87 items passed, 2299 s
    FAIL  clocks       44 of 45 items passed, 4075 s
            fail pending/port_skew/*/SS/clk: nothing fails under the pending
            row wdc8_top:clocks:port_skew/*/SS/clk: remove the row
    FAIL  levels       0 of 1 items passed, 0 s
            fail wdc8_engine: no run of its own has judged this GDS
    SIGNOFF FAIL wdc8_top (not signed off): 27 passed; failed: clocks, levels

    port_skew/func/SS/clk: 0.047954 ns (at most 0.05),
      g_cluster[3].u_return_path.write_pointer_q[1]$_SDFFE_PP0P_/CLK at
      0.6008, mean 0.5529; 0 of 1032 port registers over
    port_skew/func/TT/clk: 0.035926 ns; port_skew/func/FF/clk: 0.029845 ns

Without the engine's run its power and IR figures leave the engines out
(27.05 mW, 0.43%), so its figures were not taken into
``runs/signoff.csv``. The row was removed (commit ``46f93eb``).

The top's whole run of record then ran in rec3, whose engine run (the
``--release`` run above) had judged the same engine GDS, with the row
removed. The top DEF is again ``0767da75``.

::

    PASS  slack        87 of 87 items passed, 838 s
    PASS  power        4 of 4 items passed, 1340 s
            note: each wdc8_engine counts with the 38.04 mW of its own run
    PASS  clocks       44 of 44 items passed, 1983 s
    PASS  ir           2 of 2 items passed, 2169 s
    PASS  mutants      2 of 2 items passed, 3375 s
    PASS  drc          3 of 3 items passed, 4145 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS wdc8_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

    SIGNOFF PASS wdc8_engine: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults     (--release, record 17 of 17)

The own checks (``make wdc8-checks`` in rec4, on the same layouts):

=====================================  ======  ============================================
Check                                  Result  Figures
=====================================  ======  ============================================
Saturation, scan shift, BIST, reset    pass    every fault target failed as it must
Chain balance                          pass    engine 1,374 to 1,375, top 1,299 to 1,300
SLVT share                             pass    engine 3.38%, top 14.91%
Engine utilization                     pass    55.95%
Flat timing                            pass    8 of 8 sessions, setup +7.9 ps, hold +12.1 ps
Crosstalk bound, engine                pass    16 of 16; setup +66.7 ps at x2.0
Crosstalk bound, top                   fail    13 of 16; setup -76.7 ps at x2.0 (64
                                               endpoints), +8.4 ps at x1.0, hold +12.2 ps
=====================================  ======  ============================================

5 Before and after
==================

The following table compares the top of run 029 with that of this run.

=================================  ==================  ===================
Figure                             Run 029             Run 030
=================================  ==================  ===================
Port skew at SS (ps)               50.3                48.0
Setup at SS, x1.0 (ps)             +12.2               +8.4
Hold at FF (ps)                    +12.9               +13.0
Bound setup x2.0 (ps)              -76.6 (60)          -76.7 (64)
Flat timing setup (ps)             +10.8               +7.9
Sign-off verdict                   FAIL (clocks)       PASS
=================================  ==================  ===================

Setup fell by 3.8 ps because the worst paths moved to the return ports'
ready inputs, ``ret2_ready`` into cluster 2's head clock gate (+8.4 ps)
and ``ret3_ready`` into cluster 3's ``last_pending_q`` (+8.5 ps); the
moved ``store_count_q[2]`` reads +34.5 ps after the repair rounds.

6 Not done
==========

- The port skew at SS meets the limit and not the aim of 45 ps. The move's
  target allows no margin for the wire to the new leaf.
- ``signoff run --release`` on the top had not ended when this record was
  written, and ``make signoff`` of all five levels from one fresh clone was
  not made.
- The own checks were not run again in rec3, whose layouts are those of
  rec4 byte for byte.
- CI was not run locally; the ECO stage that changed runs in no CI job.
