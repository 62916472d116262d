..
   ============================================================
   020_wdc8_own_checks.rst  Own checks on the first 2.0 layouts
   ============================================================

====================================================
Run 020: Own Checks on the First Release 2.0 Layouts
====================================================

1 Runs
======

The own checks of release 1.x ran on the first routed layouts of
``wdc8_engine`` and ``wdc8_top``, through ``make wdc8-checks``
(``scripts/wdc8_checks.mk``), with the make includes and scripts of commit
``8470bcb``. The layouts were read from another build by absolute path: the
engine written at 08:03 UTC and the top at 08:09 UTC (final DEF, SPEF,
netlist and chain order files). The three
groups ran on CPUs 12 and 13, the netlist checks first and the two others
side by side.

==========================================================  ===============  =======
Step                                                        UTC              Time
==========================================================  ===============  =======
``make wdc8-netlist-checks``                                08:27 to 08:28   43 s
``make wdc8-layout-checks``                                 08:28 to 09:27   59 min
``make wdc8-crosstalk CROSSTALK_JOBS=1``                    08:28 to 09:06   38 min
==========================================================  ===============  =======

Each call named ``WDC8_CHECK_ENGINE_DIR``, ``WDC8_CHECK_TOP_DIR``,
``CPUS=12-13`` and ``THREADS=2``. Flat timing took 330 to 420 s a session
for 378,482 instances, against 223 to 272 s for the 282,295 of the 1.0
layouts.

2 Results
=========

The netlist checks all passed, and so did every fault target of the three
groups. Flat timing and the crosstalk bound failed. The results of each
check on the 2.0 layouts are given below.

==========================  =======  ====================================================
Check                       Result   Figures
==========================  =======  ====================================================
Scan shift, engine          pass     6 chains, 1,374 to 1,375 shifts
Scan shift, top             pass     56 chains, two loads and a capture, no strobe
                                     failure
Memory BIST                 pass     32 macros, done bits seen 4,260 ns after the start
Four-state reset, RTL       pass     33 control outputs known in all 200 cycles
Four-state reset, netlist   pass     33 control outputs known in all 200 cycles
Chain balance, engine       pass     6 chains, 8,246 flops, largest deviation 0.05%
Chain balance, top          pass     8 chains of 1,321 flops, 10,568 flops
SLVT share, engine          pass     2.48% (982 of 39,578 cells)
SLVT share, top             pass     11.51% (7,115 of 61,818 cells)
Utilization, engine         pass     55.70%, within 55% to 56%
Utilization, top            figure   17.62%, core 594.59 x 298.35 um (177,397 um2)
Flat timing                 fail     3 of 8 sessions, setup -145.5 ps at SS
Crosstalk bound, engine     fail     3 of 16 sessions, setup -79.3 ps at x2.0
Crosstalk bound, top        fail     12 of 16 sessions, setup -186.4 ps, hold -22.9 ps
==========================  =======  ====================================================

2.1 Flat timing
---------------

The top's own setup fails at SS in func, capture and mbist mode. The worst
endpoint in each is the clock gate of return path 3
(``g_cluster[3].u_return_path.u_head_gate.u_icg/ENA``), the release 1.x
worst path, which the 8-input AND-OR returns lengthen. Inside the engines
every mode meets setup and hold.

===========  ======================================  ====================
Session      Setup WNS, TNS (failing endpoints)      Hold WNS
===========  ======================================  ====================
func SS      -145.5 ps, -5,549.6 ps (334)            +19.8 ps
shift SS     +71.7 ps                                +8.8 ps
capture SS   -145.5 ps, -3,992.7 ps (238)            +19.8 ps
mbist SS     -145.5 ps, -2,958.3 ps (137)            +19.8 ps
func FF      +131.0 ps                               +11.9 ps
shift FF     +364.5 ps                               +12.2 ps
capture FF   +131.0 ps                               +11.9 ps
mbist FF     +131.0 ps                               +11.9 ps
===========  ======================================  ====================

In func SS the engines' worst setup is +28.6 ps. The path-delay group also
fails there, from ``scan_in[48]`` to the scan input of
``u_ahb_slave.hresp_q`` (-73.7 ps), a crossing from clk to hclk that the
top's constraints bound to 1 ns.

2.2 Crosstalk bound
-------------------

The worst slack of each session, in ps, is given below.

=======  =======  ==============  ==============  ==============  ==============
Level    Mode     Setup x2.0      Setup x1.0      Hold x0.0       Hold x1.0
=======  =======  ==============  ==============  ==============  ==============
Engine   func     -79.3           +28.6           +6.2            +11.9
Engine   shift    +778.5          +797.7          +6.2            +12.2
Engine   capture  -79.3           +28.6           +6.2            +11.9
Engine   mbist    -1.6            +28.6           +6.2            +11.9
Top      func     -186.4          -144.7          -22.9           +18.1
Top      shift    -194.7          +69.6           -9.9            +21.9
Top      capture  -186.4          -144.7          -22.9           +18.1
Top      mbist    -186.4          -144.7          -22.9           +18.1
=======  =======  ==============  ==============  ==============  ==============

The engine's hold now meets the bound (+6.2 ps, against -3.9 ps on the 1.0
engine). Its setup misses are five reorder-buffer return registers
(``u_reorder.ret_data_q[13..25]``, worst from ``u_reorder.stage2_err_q``).

At the top the extracted timing already fails setup by 144.7 ps, so the
doubled coupling adds about 42 ps. The worst setup endpoints at x2.0 are the
return paths' clock gates and head registers, the engines' dispatch inputs
(``dsp_glen``, ``dsp_tsel`` of engines 3 and 7) and the read-data registers
``u_axi_master.half_data_q``. No failing path ends at an engine's
``fch_r_data`` pin, where the 1.x broadcast failed by 140 ps. In shift the
failures are ``scan_out`` ports (-194.7 ps at ``scan_out[47]``). The hold
misses without coupling are the AXI skid buffer (``u_axi_master.skid_q``)
and ``g_cluster[2].u_return_path.last_pending_q``, 121 endpoints. Each
level's report (``build/checks/wdc8_layout/crosstalk/LEVEL.rpt``) lists the
nets of every failing path.

3 Fault targets
===============

Every fault target failed its check on the broken input as required.

===================================  ================================================
Target                               Outcome on the 2.0 inputs
===================================  ================================================
``scan-shift-wdc_engine-fault``      Chains 2 and 3 fail, the others pass
``scan-shift-wdc_top-fault``         Chain 52 (top chain 4) alone fails
``scan-shift-wdc_top-strobe-fault``  One ``SCAN STROBE`` error, every chain passes
``bist-netlist-fault``               Engine 2, macro 3 alone fails
``bist-netlist-fault-all``           All 32 fail bits set
``reset-xcheck-fault``               ``m_axi_arvalid`` unknown after reset
``chain-balance-fault``              Short chain and unreadable line fail
``slvt-share-fault``                 Both levels fail a 0.1% limit
``utilization-fault``                Cut rows and a missing DEF fail
``flat-timing-fault``                Setup -904.3 ps at FF with ten times the engine
                                     capacitance, and a missing SPEF fails
``crosstalk-fault``                  Scaled, missing and unreadable engine coupling
                                     fail
``crosstalk-top-fault``              Twenty times the top's coupling fails setup
===================================  ================================================

4 Release 1.x unchanged
=======================

The checks were made to take their levels, constraints, bench folders and
counts from variables whose defaults are the 1.x values. Before and after
that change they ran on the 1.0 layouts of the lead build with the same
results. The chain balance, SLVT share and utilization reports and their
fault reports are the same byte for byte, and the flat timing reports and
path files of func SS, shift SS and func FF are the same but for the input
paths (setup +27.3, +153.6 and +228.3 ps). The engine's scan shift report is
unchanged, and the engine's crosstalk sessions give +27.0 ps (setup x2.0)
and -3.9 ps (hold x0.0), the figures of run 012. ``crosstalk-top-fault``
also fails as required on the 1.0 top (-12,427.5 ps).

5 Not checked
=============

The checks ran on the first 2.0 layouts, whose setup is not closed, so they
must run again on the layouts of the run of record. The gate-level
benches ran from their patched copy. ``make wdc8-checks`` ran as its three
groups, not as one call. The 1.0 sessions of flat timing in the other five
modes and corners, and the 1.0 netlist checks of the top, were not repeated
after the change.
