..
   ============================================================
   024_wdc8_crosstalk_diagnosis.rst  Crosstalk bound of release 2.0 by class
   ============================================================

==========================================================
Run 024: Crosstalk Bound of the 2.0 Layouts by Class
==========================================================

1 Runs
======

The layouts are those of run 023, a fresh clone of ``74f7ce1`` whose final
DEFs are byte for byte those of run 019 (engine ``2949f3db``, top
``10c8f7b0``). The crosstalk bound's 16 sessions of each level were run
on them with the bound's script of this run, which lists every endpoint
within 300 ps of failing and every failing path pin by pin beside its
report. They were run twice:

- on the flow's final parasitics, which the layout tool extracted in the
  final stage, as ``make wdc8-checks`` reads them (runs 019 and 023);
- on sign-off's own parasitics of the same DEFs, written by ``signoff run
  --release`` in run 023 (its ``parasitics/SS.spef``).

``scripts/crosstalk_classes.py`` then groups the failing paths by class,
reads each net's routed length by layer from the DEF and its grounded and
coupled capacitance from the parasitics, and sets each session at x1.0
against sign-off's slack of the same endpoint, mode and corner (the
``timing/MODE/CORNER/sta.tsv`` of the ``--release`` runs).

2 The bound at x1.0 against sign-off
====================================

On the flow's parasitics the bound's x1.0 sessions did not give
sign-off's slack. The following table gives the differences, the bound's
slack less sign-off's, over the endpoints within 300 ps of failing in the
bound.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 14 14 28

   * - Level
     - Parasitics
     - Session
     - Over 10 ps
     - Mean
     - Largest
   * - ``wdc8_top``
     - layout tool's
     - func SS
     - 4,296 of 8,316
     - -10.7 ps
     - -61.8 ps, ``sts_done_q[30]``
   * - ``wdc8_top``
     - layout tool's
     - func FF
     - 456 of 23,733
     - +1.0 ps
     - +22.1 ps
   * - ``wdc8_engine``
     - layout tool's
     - func SS
     - 1,041 of 3,096
     - -8.4 ps
     - -31.6 ps
   * - ``wdc8_top``
     - sign-off's
     - func, capture, mbist at SS and FF
     - 0
     - 0.0 ps
     - 0.4 ps
   * - ``wdc8_engine``
     - sign-off's
     - func, capture, mbist at SS and FF
     - 0
     - 0.0 ps
     - 0.8 ps
   * - ``wdc8_top``
     - sign-off's
     - shift FF
     - 3 of 22,045
     - 0.0 ps
     - +31.0 ps, ``g_cluster[3].u_return_path.error_seen_q``
   * - ``wdc8_engine``
     - sign-off's
     - shift FF
     - 8 of 5,422
     - +0.1 ps
     - +53.5 ps, ``u_decode.g_lane[0].u_lane.err``

The cause is the extraction. The flow's final stage extracts with the
layout tool, and sign-off extracts the DEF with OpenROAD. On the same
layout the layout tool's file splits nets finer and gives some nets more
capacitance: ``net9775`` on the worst path above holds 6.86 fF in 31
resistors there and 6.00 fF in 8 in sign-off's file, and the clock trunk
came out faster. An STA session on sign-off's own file gives sign-off's
slack within 0.4 ps on every endpoint. ``flow/extract.tcl`` extracts a
DEF as sign-off does, OpenROAD with the platform's via resistances, and
its file for the 2.0 top equals sign-off's byte for byte but for the date
line. The 2.1 levels take their final parasitics and the ECO stage's
timing from it (section 5).

The remaining differences in shift are a limit of the bound's timer. In
shift the mode holds the clock gates' test enable at 1, and the bound's
timer then passes no clock through them, so the registers behind the
return paths' head gates (and the engine's lane gates) are not timed as
launching registers there. Sign-off times them. The bound thus read
+73.7 ps of hold at ``g_cluster[3].u_return_path.error_seen_q/D`` from an
ungated register, where sign-off reads +42.7 ps from ``head_q[129]``
behind the gate. Sign-off's own hold check covers these paths at x1.0; at
x0.0 they are not covered by any session, and this is listed in
``signoff/pending``.

3 Bound figures of release 2.0
==============================

On sign-off's parasitics the bound reads the following worst slacks, in
ps, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 14 14

   * - Level
     - Mode
     - Setup x2.0
     - Setup x1.0
     - Hold x0.0
     - Hold x1.0
   * - ``wdc8_engine``
     - func
     - -106.9 (16)
     - +34.2
     - +1.7
     - +11.0
   * - ``wdc8_engine``
     - shift
     - +776.6
     - +803.1
     - +3.1
     - +11.7
   * - ``wdc8_top``
     - func
     - -358.2 (966)
     - +1.3
     - -18.3 (64)
     - +8.0
   * - ``wdc8_top``
     - shift
     - -50.9 (3)
     - +201.2
     - -11.1 (48)
     - +11.3

Capture and mbist give the func figures (capture 887 failing endpoints
at x2.0). The layout tool's parasitics had given -79.3 ps and -276.9 ps of
setup and -7.2 ps of hold at the top (runs 019 and 023): the coupled share
is larger in sign-off's extraction, so these figures replace those as
release 2.0's.

4 Classes
=========

The following table gives the classes of the top's failing setup paths
in func at x2.0 on sign-off's parasitics. A class's nets are those of its
paths, with their routed length, and the coupled share is that of their
wire capacitance.

.. list-table::
   :header-rows: 1
   :widths: 20 8 9 9 10 8 36

   * - Class
     - Ends
     - x2.0
     - x1.0
     - Nets, um
     - Coupled
     - Worst path and its nets
   * - Scan inputs into the engines
     - 18
     - -358.2
     - +12.5
     - 118, 8,061
     - 64%
     - ``scan_in[21]`` on the west edge to engine 3's ``scan_in[3]``,
       500 um east; BUFx3 and BUFx6f on 125 to 155 um of M4 and M6
   * - Read-data feed
     - 93
     - -239.2
     - +119.6
     - 617, 31,513
     - 66%
     - ``half_data_q[199]`` QN to its own D through its hold mux, which
       stood up to 150 um away toward the skid buffer; BUFx4 to BUFx10
       on 158 to 174 um
   * - Engine status
     - 12
     - -237.0
     - +135.1
     - 58, 2,706
     - 70%
     - engine 7's ``sts_done[1]`` to ``sts_done_q[29]``; INVx2 to INVx6
       on 97 to 125 um of M6
   * - Dispatch
     - 100
     - -225.2
     - +93.4
     - 361, 25,264
     - 61%
     - ``u_scheduler.dsp_glen_q[5]`` to engine 3; BUFx5 and INVx8 on 146 to
       176 um of M6 and M7
   * - Configuration broadcast
     - 76
     - -224.9
     - +113.4
     - 271, 18,940
     - 61%
     - ``u_regs.cfg_addr_q[4]`` to engine 7; INVx4 to INVx6 on 144 to
       162 um
   * - Read-data branches
     - 45
     - -191.4
     - +118.1
     - 148, 8,513
     - 60%
     - ``half_data_q[91]`` to engine 4's ``fch_r_data[91]``; INVx3 and
       BUFx3 on 140 to 165 um
   * - Return-path logic and reset
     - 357
     - -157.4
     - +61.9
     - 1,272, 32,573
     - 66%
     - ``u_clk_reset_sync.stage2_q`` to the return paths' head and store
       registers; BUFx2 on 169 um of M7
   * - Return data
     - 225
     - -133.5
     - +97.3
     - 919, 25,481
     - 67%
     - engine 0's ``ret_data[106]`` to cluster 3's ``bus_data_q[106]``;
       BUFx6f and BUFx10 on 138 to 145 um
   * - Input ports
     - 34
     - -55.9
     - +126.5
     - 108, 4,225
     - 65%
     - ``m_axi_rdata[115]`` to ``skid_q[1][115]``
   * - Return ready
     - 6
     - -50.4
     - +1.3
     - 33, 1,122
     - 51%
     - ``ret1_ready`` to cluster 1's head clock gate; its enable logic
       stood in the spine, 120 um from the gate beside the port

Hold at FF x0.0 fails at the return paths' scan inputs from ``head_q``
(42 endpoints, -18.3 ps, +34.2 ps at x1.0), the request ports' first
registers from ``req2_*`` (14, -11.6 ps), four engine scan inputs
(-7.1 ps), three read-data branches (-3.2 ps) and one dispatch valid
(-2.2 ps).

In the engine the only large class is the reorder buffer's returns: 7
endpoints, ``u_reorder.stage2_err_q`` to ``ret_data_q[*]``, -106.9 ps at
x2.0 and +139.5 ps at x1.0, 26 nets over 896 um with 71% coupled, driven
by AND3x1 and INVx1 cells over 44 to 57 um of M3 and M5. Nine further
endpoints in the lanes and the fill state miss by up to 18.1 ps.

Every class holds 60 to 70% of its wire capacitance as coupling, so the
bound adds 60 to 70% to its wire capacitance. The paths that fail are
those with long nets on weak drivers, whose delay grows with the wire's
capacitance: the scan inputs and engine status lose 370 ps, the broadcasts
about 340 ps. Spacing alone halves at most a net's coupling, and the
spine has no tracks for it on every long bus (design review, D2 and X1).

5 Fixes derived
===============

- The bound and the ECO stage read sign-off's extraction (section 2).
- Setup and design rules are repaired in the placement, tree and global
  route stages with the signal wires' capacitance raised by 65%, the
  share that the bound adds, so that driver sizes and repeater pitch are
  chosen for the doubled coupling on every long bus at once.
- The read-data hold muxes stand at their half registers, so the loop
  from each half register to its own D stays local and only the skid
  buffer's data travels.
- The ECO stage times hold at FF twice, with the coupling as extracted
  and with it removed, in every mode (X5).

Run 025 gives the layouts built with these fixes and their bound figures.

6 Not done
==========

- The engine's and top's paths were classed in func, the mode with the
  most failing endpoints; shift's three failing setup paths are the top's
  scan outputs, and capture and mbist repeat func's paths.
- The shift sessions' untimed gated registers (section 2) are a limit of
  the bound's timer and were not mended in the bound.
