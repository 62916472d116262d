..
   ============================================================
   017_top_placement_eight_engines.rst  Layout of the eight-engine top
   ============================================================

===============================================
Run 017: Placement and Routes of the 2.0 Top
===============================================

1 Runs
======

The 2.0 top was built four times from its synthesized netlist (run 016) on
the routed 2.0 engine's views, with ``make wdc8-top-routed THREADS=8``
(CPUs 0 to 6), each run judged at global route before detailed routing was
kept. Timing is the layout tool's own at SS and FF on global-route wires,
func mode, after the global-route stage's repairs.

=====  ========================================================  =========  =========  ===================  ========
Run    Change against the run before                             Setup      Hold       Router markers       Kept
=====  ========================================================  =========  =========  ===================  ========
A      first build: spacing rule on the read-data broadcast      -19.8 ps   -6.6 ps    105,030, 78,308      no
B      no spacing rule; clock-gate feeders beside their gates    -85.3 ps   -30.6 ps   8,243 to 0           no
C      feeders at their taps; half registers at their engines    -206.3 ps  -47.3 ps   not routed further   no
D      a trunk buffer in each half                               -57.5 ps   -6.3 ps    13,789 to 0          yes
=====  ========================================================  =========  =========  ===================  ========

Run D's ECO stage on the extracted routes closed at +11.7 ps setup and
+21.5 ps hold with no router marker (``4d1312e``). Built again in a fresh
clone at ``5c9453f`` its final DEF is the same byte for byte (sha256
``18cf9837``).

2 Floorplan
===========

The floorplan check passed on every run: core and die 594.59 x 298.35 um
(177,396 um2, ratio 1.99), eight engines in two rows of four, south R0 and
north MX, widest channel 9.90 um, spine 40.23 um, 56 scan outputs, the clk
pin at x 311.34 um against the array's centre at 312.33 um (channel 307.38
to 317.28 um). Placed on the placed engine's views, the top met +44.4 ps
setup and +12.5 ps hold with ideal clocks.

3 Causes and Fixes
==================

Spacing rule (run A). The read-data broadcast from the two half registers
to the engines' ``fch_r_data`` pins (1,480 nets through its buffers and
inverters) was given twice each layer's spacing before the final global
route. Global routing took it with two edges of overflow, but the detailed
router began at 105,030 markers and stood at 78,308 after its second pass
(shorts and spacing on M2 to M7), against 8,408 and then 0 on the 1.0 top.
The run was stopped. Run B without the rule started at 8,243 and ended at
0. The rule stays out; section 5 gives the crosstalk bound without it.

Clock-gate feeders (run B). The return paths' clock gates stand up to
120 um from their taps, and run A's worst path, ``ret1_ready`` into return
path 1's gate, read a 126 ps slew and 84 ps of clock-gating setup at the
gate. Feeders beside their gates cut the setup to 73 ps, but their long
input wires hung on the spine buffer's net, which repair then cut with
BUFx2 load buffers: the trunk to column 0 read 483 ps against 228 ps to
column 2. The feeders went back to their taps.

Half registers (run C). Global placement put the east half register
(``u_axi_master.half_data_q`` 128 to 255) at x 209 to 307 um, among the
west one's, pulled by its source on the south edge against its four
engines east of x 317 um. Placement now moves each half register to the
centre of the engine pins it drives (x 107 to 145 um and 388 to 427 um).

Clock trunk (run C to D). Four columns on the spine buffer's net took
wires of 210 um each way. The columns arrived at 534 ps on the global
routes against 395 ps in the tree stage, and every path between the
columns and the gated trees missed. A buffer midway between the columns of
each half brought the columns to 364 to 379 ps on the routes. A variant of
run C without the gated-leaf balance (clone build, CPUs 4 to 6) read
-233.5 ps and -46.9 ps, so the balance was not the cause and stays in.

4 Congestion
============

Run D's last global route (after repair) left 2 gcell edges with more wires
than free tracks, at the tightest area (307.8, 168.7) to (310.1, 171.0) um,
128% of what detailed routing can fill: the middle channel's foot at the
north row, where the trunk rises to the spine. The detailed router cleared
them (0 markers). Layer usage of the first route was 21.8% on M2, 30.4% on
M4 and 27.8% on M6, and 2.9% of the die stood above 100%. The top keeps
1.x's setting that lets global routing go on with a few edges of overflow,
so detailed routing did not start from none.

5 Remaining Paths
=================

Run D's last misses at global route were the return paths' clock-gate
enables from ``ret<c>_ready`` (-57.5, -43.8 and -9.7 ps at clusters 3, 1
and 0), whose gates take their clock about 200 ps ahead of their registers;
the ECO stage's setup margin on these input paths closed them.
