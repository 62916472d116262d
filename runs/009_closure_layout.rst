..
   ============================================================
   009_closure_layout.rst  Engine outline, hold repair and top clocks
   ============================================================

================================================
Run 009: Engine Outline, Hold Repair, Top Clocks
================================================

1 Run
=====

Both levels were built again from the frozen RTL (``make engine-routed
top-routed``, 8 threads on CPUs 0 to 7), about 1.5 minutes for the engine
and 2 minutes for the top to GDS. The engine was signed off whole with
``signoff run signoff/wdc_engine.toml --record``, which wrote its rows of
``runs/signoff.csv``. The top was judged only by ``--only
slack,clocks,electrical`` runs on the layouts between the fixes below. Its
whole run, the own checks on the final netlists and layouts, and the run of
record from a clean checkout were not run in this session.

2 Engine utilization
====================

Run 007 left the routed engine at 56.08%, over the specification's 56%.
Of its 40,550 cells, 3,759 were hold buffers (BUFx2 and BUFx4), 2,091 of
them on scan-in pins, and each stage padded ends that met its margin
narrowly: the ECO stage added 1,058 buffers where no end missed.

::

  eco: [INFO RSZ-0033] No hold violations found.
       [INFO RSZ-9495] 1183 endpoints meet hold too narrowly for coupling and
       variation. They are padded ...
       [INFO RSZ-0032] Inserted 1058 hold buffers.

The kit's HB delay cells, which give about 1.7 times the delay of a BUFx2
for each unit of area, are now free for hold repair, and every stage pads
only the ends under its own margin (engine: 8 ps at the tree, 12 ps at
global route and in the ECO stage). The width then gives 52.8% placed.

====================================  ===================  ===================
Figure                                Run 007              Run 009
====================================  ===================  ===================
Die                                   160.11 x 100.71 um   158.33 x 100.71 um
Cells, final (no fill, decap, taps)   40,550               39,141
Standard-cell area (own check)        6,606.6 um2          6,453.0 um2
Utilization (own check)               56.08%               55.61%
Hold buffers added by the ECO stage   1,058                153
SLVT share (own check)                1.80%                2.54%
====================================  ===================  ===================

3 Engine port registers
=======================

The floorplan check in CI failed on the new outline:

::

  FAIL interface_band         2 of 159 port registers below the 16.0 um band, deepest 83.9 um

Setup repair in placement had removed buffers between ``fch_ar_addr`` and
two fetch address registers (``u_fetch.head_addr_q[0]`` and ``[1]``),
which then counted as port registers. Placement now moves the port
registers into the band again after its repairs. The flow's setup at SS
fell from +43.9 to +26.3 ps with the two registers in the band.

4 Engine sign-off
=================

::

  PASS  slack        72 of 72 items passed
  PASS  gatesim      18 of 18 items passed
  PASS  mutants      2 of 2 items passed
  PASS  clocks       20 of 20 items passed
  PASS  goals        1 of 1 items passed
  SIGNOFF PASS wdc_engine: 28 passed; not applicable: frozen, antenna, rebuilt,
                          levels, faults, record
  figures: setup_slack_ns=0.033204 hold_slack_ns=0.010455 power_mw=38.12
           ir_drop_pct=0.231 die_area_um2=15945 port_skew_ns=0.0101

A first whole run failed gatesim on the two new BIST runs: the sign-off
command flattens the engine's netlist, which names a macro
``u_u_fine_index.u_macro``, so the SRAM models' fault name did not match
and BIST passed where it had to fail. The models now read that form too.
The scan-enable change of section 7 left the engine's routed DEF
bit-identical, so the run stands for the committed engine.

5 Top clock trunk
=================

On the engine at its new outline the routed top read -36 ps of setup, from
``ret0_ready`` to a return path's clock-gate enable, and a sign-off run
found 80 ps of port skew at the return paths' head registers (limit 50 ps).
The tree stage balances the trunk on estimated wires, in which the outer
columns' 170 um legs on M6 read 76 ps slower than they routed, so the middle
column had three delay buffers too many. A return path's clock gate stood
at the north edge beside its enable logic, 120 um from its head registers
in the spine, and the gated trees, built with the taps' trees, took their
depth.

The clock arrivals below, in ps at SS on the flow's extraction, are those
of the first build on the new engine, of the build with the balance below
(009b, commit ``a6ebaa3``) and of the last build (009d, section 6).

==================================  ============  ============  ============
Registers (func, SS, extracted)     First build   Run 009b      Run 009d
==================================  ============  ============  ============
Engines' clock pins                 221 to 298    220 to 228    not read
Taps' registers, mean               468 to 576    470 to 473    479 to 489
Head registers, mean per cluster    473 to 602    461 to 482    441 to 492
==================================  ============  ============  ============

The tree stage now puts each clock gate at the centre of its registers and
builds the gated trees after the others. On the global routes each column
buffer, tap and gate feeder gains or loses delay buffers, or moves up the
trunk, until the engines, the top's registers and the gated registers are
clocked together. The sign-off runs on run 009b gave 87 of 87 slack items
and 44 of 44 clock items passed, port skew 26.9 ps, setup +29.5 ps and hold
+6.0 ps.

6 Top hold and slew
===================

The sign-off runs also found a shift hold miss of 4 ps at FF, from hclk
into clk at the configuration crossing's synchronizer, where the ECO stage
read +5 ps. Its hold margin is now 15 ps. Input hold at FF
(``req2_tile[2]``) reads about 10 ps less in sign-off than in the ECO
stage, which times both corners in one session, and stands at +6.0 ps.
A margin of 25 ps took 4,119 hold buffers in the ECO stage and was
dropped. Keeping the delay cells out of every repair but hold cost the
engine 28 ps of setup and was dropped too; the stitcher's trace of the
engine chains through the top now passes them instead, since placement
may put one on a scan port.

Sign-off found 17 scan-enable buffer inputs at 0.41 ns after detailed
routing (limit 0.32 ns). The ECO stage now repairs slew on the extracted
wires, which mended them, and left 6 head-register SE pins at 0.35 ns. Their
leaf group held ten registers of the spine and two of the north strip, 100
um apart across an engine. Leaf groups now span at most 40 um.

7 Still open
============

The last top layout (run 009d, commit ``03a56f7``) reads -1.7 ps of setup
in the ECO stage's own timing, against +33 to +38 ps before the leaf span
was bounded, and has not been judged by the sign-off command. The top's
whole run, the own checks on the final netlists and layouts, the run of
record from a clean checkout and the top's rows of ``runs/signoff.csv``
follow in the next session.
