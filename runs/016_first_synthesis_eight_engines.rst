..
   ============================================================
   016_first_synthesis_eight_engines.rst  First 2.0 synthesis by unit
   ============================================================

================================================
Run 016: First Synthesis of the Eight-Engine Top
================================================

1 Run
=====

The release 2.0 top was synthesized from the patched sources of commit
``a3e5a7c`` at the SS corner with its flat rule, beside the release 1.1
top. Both were then synthesized again with the units that they
instantiate kept as modules, so that the growth from six to eight engines
could be counted by unit. Each top reads the SS timing view of its placed
engine as a black box. The steps below ran on CPU 14 with one thread
(``THREADS=1 CPUS=14``).

=====================================================================  ============
Step                                                                   Commit
=====================================================================  ============
``make eco-sources wdc8-sources``                                      ``a3e5a7c``
``make build/wdc_top_eco/synth.v build/wdc8_top/synth.v``              ``a3e5a7c``
``make module-counts module-counts-fault``                             ``b6a8334``
=====================================================================  ============

The flat rules read copies of the engines' SS views (the same bytes as the
views of the main build folder), and make was given ``-o`` on them so
that the engine layouts were not rebuilt. Both flat netlists are byte for
byte those of the main build. ``module-counts`` read the engines' views of
the main build through ``ENGINE_VIEW_wdc_top_eco`` and
``ENGINE_VIEW_wdc8_top``. The engine figures come from the main build's
``make build/wdc8_engine/synth.v``, which this run did not repeat.

2 Totals
========

The synthesized totals of the three levels are listed below. Synthesis
counts each black-boxed engine as one cell. The sign-off figure is the
standard cells alone, so the 1.1 top's 37,317 cells are the 37,311 of the
plan.

===============  ==============  ============  ===========  ================
Level            Standard cells  Macros        Registers    Cell area (um2)
===============  ==============  ============  ===========  ================
wdc_top_eco      37,311          6 engines     10,308       5,627.8
wdc8_top         40,509          8 engines     10,642       5,925.7
wdc8_engine      33,042          4 SRAMs       8,246        5,233.3
===============  ==============  ============  ===========  ================

The engine is the 1.x engine under its new name, with the same count
(33,046 cells with its macros, 8,246 registers). The 2.0 top has 3,198
standard cells (8.6%) and 334 registers more than the 1.1 top, but only
297.9 um2 (5.3%) more cell area. The count of the flat netlists reads:

::

  wdc_top: 37311 standard cells, 10308 registers, 5627.8 um2, 6 macros
  wdc8_top: 40509 standard cells, 10642 registers, 5925.7 um2, 8 macros

By the synthesis estimate of the layout, the 2.0 top meets the 1,000 ps
clock with 2 ps to spare (the 1.1 top with 3 ps). By ideal clocks before
any repair its worst slack is -97.9 ps and its total negative slack
-14.4 ns, against -78.3 ps and -3.0 ns for the 1.1 top. The latest path
now runs inside the error log (``count_q`` to ``read_low_q``), where the
1.1 top's ran inside the AXI master.

3 Units
=======

The cells, registers and cell area under each unit of the kept-hierarchy
netlists are listed below. Instances of one unit are summed, and the top
logic is the top's own cells outside every unit.

==========================  =====  ========  ========  ======  ======  =========  =========
Unit                        Inst.  Cells     Cells     Regs    Regs    Area       Area
                                   1.1       2.0       1.1     2.0     1.1 (um2)  2.0 (um2)
==========================  =====  ========  ========  ======  ======  =========  =========
Return paths                4      15,736    15,760    4,812   4,812   2,591.9    2,652.5
Coarse index                1      9,527     9,552     2,624   2,624   1,399.1    1,399.7
AXI master                  1      4,012     4,699     1,172   1,360   593.7      698.2
Error log                   1      1,936     2,426     390     478     272.2      341.7
Order queues                4      1,757     1,820     404     404     238.5      242.8
Scheduler                   1      1,126     1,427     206     244     142.3      175.1
Request ports               4      806       799       152     152     107.5      107.1
Configuration crossing      1      467       467       155     155     69.6       69.7
Register block              1      421       423       128     128     61.3       61.5
TAP                         1      264       266       70      70      43.6       43.8
BIST controller             1      197       208       60      64      28.4       30.7
AHB slave                   1      196       195       50      50      26.6       26.4
Reset synchronizers         2      12        12        4       4       2.1        2.1
Top logic                   1      407       475       81      97      51.1       60.5
Kept hierarchy, total              36,864    38,529    10,308  10,642  5,628.0    5,911.8
Flat netlist, total                37,311    40,509    10,308  10,642  5,627.8    5,925.7
==========================  =====  ========  ========  ======  ======  =========  =========

4 Share of Each Added Engine
============================

The share of each added engine is the difference of the two tops divided
by two. The following table gives it for the units that grow. The other
units change by 12.5 cells (the coarse index) or less and by 0.3 um2 or
less per engine, which is within the mapper's spread described below.

==========================  ========  =========  ===========  ==============================================
Unit                        Cells     Registers  Area (um2)   Registers that grow
==========================  ========  =========  ===========  ==============================================
AXI master                  +343.5    +94        +52.3        fetch addresses 56, age matrix 13, pacing,
                                                              credits and flags 25
Error log                   +245.0    +44        +34.8        tile table (4 entries of 11 bits)
Scheduler                   +150.5    +19        +16.4        slot state 16, free slot 2, dispatch 1
Return paths (4)            +12.0     0          +30.3        none (wider AND-OR return inputs)
Order queues (4)            +31.5     0          +2.2         none (engine field already 3 bits)
BIST controller             +5.5      +2         +1.2         start and done
Top logic                   +34.0     +8         +4.7         release beat and done status
Kept hierarchy, total       +832.5    +167       +141.9
Flat netlist, total         +1,599.0  +167       +149.0
==========================  ========  =========  ===========  ==============================================

Each added engine costs 167 registers and about 145 um2 of cell area,
2.6% of the 1.1 top. In cells the share is 832.5 by the kept hierarchy
and 1,599 by the flat netlists. The gap is a choice of the mapper, not
added logic. Between the flat netlists the RVT AO32x1 and INVx1 cells
grow by 1,264 and 1,325 and the OAI22x1 cells fall by 939, while the
area grows about as much as in the kept hierarchy (297.9 against
283.8 um2). The same choice spreads the four return paths of one netlist
over 3,385 to 4,427 cells at 637 to 657 um2. A share of less than about
50 cells is therefore within this spread, and the area column is the
steadier measure.

5 Against the Plan and the Allowance
====================================

The 2.0 top's flat count is set against the plan's estimate and the
sign-off allowance below.

=====================================================  ========  ====================
Figure                                                 Cells     2.0 top against it
=====================================================  ========  ====================
Locked cell ceiling of ``wdc8_top``                    34,000    1.19 times
Plan estimate, the 1.1 top scaled by 8/6               49,700    9,191 under
Sign-off allowance, 1.5 times the ceiling              51,000    10,491 under (79.4%)
=====================================================  ========  ====================

The estimate scaled every unit with the engine count. Over two thirds of
the 1.1 top (the return paths and the coarse index) are sized by the four
clusters and the 64 groups, and grow by 0.2% in cells and 1.5% in area
from six engines to eight. The top passes the allowance without any
change of function.

6 Engine Placement
==================

The engine was placed from this netlist with the 1.x stage scripts and its
own settings (``flow/wdc8_engine.cfg.tcl``, ``make wdc8-engine-placed
THREADS=8``, commit ``d16118f``). The floorplan takes the height whose core,
at the 1.x utilization target, is 10.125 um wider than high (plan 15.2). It
gave a core of 130.79 x 120.96 um and a die of 131.22 x 121.50 um
(15,943 um2, goal at most 16,150). The macros stand on the outer edge as in
1.x, and a band of about 21 um of rows lies between their tops and the
interface band. The floorplan check passed (lanes 50.0 um wide, reorder
logic 30.6 um wide, 427 pins on the north edge, 161 port registers in the
band).

The paths that the reshaped floorplan moves were timed on both placed
engines (``make timing-wdc_engine timing-wdc8_engine``, func at SS with
ideal clocks and estimated wires; the worst path of each group):

=============================================  ==========  ===========
Paths                                          1.x (ps)    2.0 (ps)
=============================================  ==========  ===========
Lanes' bit-window loop (``window_q``)          +72.5       +56.1
Fine-index read register into the offset add   +125.7      +83.7
Fill into the input buffers (SRAM inputs)      +179.1      +259.1
Input buffers' read register onwards           +297.8      +330.2
Worst path of the level                        +1.9        +46.3
Worst hold                                     +39.5       +39.3
=============================================  ==========  ===========

The lanes stand 50 um wide in place of 1.x's wider span and lose 16 ps in
their bit-window loop and 42 ps from the fine-index register, with room to
spare; the input buffers' fill and read gain from the buffers' nearness to
the lanes. The 1.x engine's worst placed path is an output port
(``fch_ar_addr[0]``), which the 2.0 engine's shorter interface edge takes
to +46 ps. Routed, the engine closed at +28.2 ps setup and +11.9 ps hold
in the layout tool's own extraction, at 55.7% utilization (run 019).

7 Not Checked
=============

- The kept-hierarchy netlists serve the count alone. No logic crosses the
  unit borders, so their slacks by ideal clocks (total negative slack of
  -51.0 ns for the 1.1 top and -26.9 ns for the 2.0 top) say nothing of
  the flat netlists. They were not proved equivalent to the
  RTL beyond the synthesis tool's own self-check, which passed.
- The sign-off command was not run. The comparison with 51,000 is made by
  hand from the synthesized standard cells.
- The design descriptions first named ``constraints/wdc8_top.sdc`` and
  ``constraints/wdc8_engine.sdc``; they now name the 1.x constraints that
  the 2.0 levels read (``09d440b``).
- Placement, the clock trees, repair and scan were not run, so the cells
  that they add to the 2.0 top are not counted here.
