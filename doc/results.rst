.. ============================================================
.. results.rst  Measured results of both levels of the WDC block
.. ============================================================

===========
WDC Results
===========

The WDC block is built in ASAP7 at 1.0 GHz as two hardened levels,
``wdc_engine``, placed six times with four SRAM macros each, and
``wdc_top``. This datasheet gives the results measured on the layouts and
netlists of both levels. Each section names at its head the run that its
figures come from.

Sections 1 to 5 give release 1.0, which both levels signed off in run 011.
Release 1.1 changes the top alone, and section 6 gives its figures. Every
figure of sections 1 to 5 stays that of release 1.0. The engine is the same
in both releases, so its figures there also hold for release 1.1. Release
2.0, the eight-engine derivative with levels of its own, ``wdc8_engine``
and ``wdc8_top``, is given in section 7. Section 8 gives the sustained rate
of every release, and section 9 release 2.1, the new layouts of both
eight-engine levels with the fixes at the top's ports and status
registers.

The script ``scripts/results_figures.py`` prints every figure of the tables
of sections 1 to 5, in their order, from the sign-off output folder of each
level and from the folder of the project's own checks, so that the figures of
a later run can be read off it:

::

  python3 scripts/results_figures.py --engine build/signoff/wdc_engine \
    --top build/signoff/wdc_top --checks build/checks

The script stops with an error when a file, a figure or a timing session is
missing, or when a timing folder does not belong to the report beside it. Flat
timing reports that stand outside the checks folder, such as one report for
each corner, are named with ``--flat``.

1 Timing
========

The figures of this section come from run 011, the run of record (commit
``ffdf636``), from the whole sign-off runs of both levels on their final
layouts and from the flat timing check (``make flat-timing``) on the same
netlists and parasitics.

Each mode is timed with the committed constraints of its level at the slow
corner (SS, 0.63 V, 100 C) and the fast corner (FF), on extracted parasitics
with propagated clocks. ASAP7 has one set of RC rules, which serves both
corners. The following table gives the clocks, uncertainties and derates that
applied.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Item
     - ``wdc_engine``
     - ``wdc_top``
   * - Clock periods in func, capture and mbist
     - clk 1 ns
     - clk 1 ns, hclk 2.5 ns, tck 20 ns
   * - Clock periods in shift
     - clk 10 ns
     - clk 10 ns, hclk 10 ns, tck 20 ns
   * - Setup uncertainty
     - clk 30 ps
     - clk 30 ps, hclk 75 ps, tck 75 ps
   * - Hold uncertainty
     - clk 10 ps
     - 10 ps on every clock
   * - Derate on cells and nets
     - 0.95 early, 1.05 late
     - 0.95 early, 1.05 late
   * - Derate on the SRAM cells
     - 0.90 early, 1.10 late
     - Inside the engine's timing view
   * - Engines
     -
     - The engine's hand-off Liberty view of each corner

Paths that touch an SRAM are estimates, because the SRAMs have typical timing
views only. None of the worst paths below touches one. The top is timed with
the engine's Liberty view as given, so the paths inside the engines count only
in the engine's own run and in the flat check.

In the three tables that follow, TNS is the sum of the negative slacks over
all timed endpoints and the failing count is the number of endpoints below
zero. The engine's own run gives the following results.

.. list-table::
   :header-rows: 1
   :widths: 9 9 8 7 7 60

   * - Mode
     - Check
     - WNS (ps)
     - TNS (ps)
     - Failing
     - Worst path
   * - func
     - setup SS
     - +33.2
     - 0.0
     - 0
     - ``u_decode.u_hdr_parser.words_q[11]$_SDFFE_PP0P_/QN`` to
       ``u_decode.u_hdr_parser.end_q[11]$_SDFFE_PP0P_/D``
   * - func
     - hold SS
     - +23.2
     - 0.0
     - 0
     - ``scan_in[3]`` to
       ``u_decode.u_code_table.g_copy[0].g_limit_word[10].limit_word_q[1]$_SDFF_PP0_/SI``
   * - func
     - hold FF
     - +10.5
     - 0.0
     - 0
     - ``u_decode.g_lane[3].u_lane.s2_code_q[1]$_SDFF_PP0_/QN`` to
       ``u_decode.g_lane[1].u_lane.s2_first_code_q[9]$_SDFF_PP0_/SI``
   * - shift
     - setup SS
     - +827.9
     - 0.0
     - 0
     - ``scan_lockup_5/Q`` to
       ``scan_out[5]``
   * - shift
     - hold SS
     - +23.2
     - 0.0
     - 0
     - ``scan_in[3]`` to
       ``u_decode.u_code_table.g_copy[0].g_limit_word[10].limit_word_q[1]$_SDFF_PP0_/SI``
   * - shift
     - hold FF
     - +10.5
     - 0.0
     - 0
     - ``u_decode.g_lane[3].u_lane.s2_code_q[1]$_SDFF_PP0_/QN`` to
       ``u_decode.g_lane[1].u_lane.s2_first_code_q[9]$_SDFF_PP0_/SI``
   * - capture
     - setup SS
     - +33.2
     - 0.0
     - 0
     - ``u_decode.u_hdr_parser.words_q[11]$_SDFFE_PP0P_/QN`` to
       ``u_decode.u_hdr_parser.end_q[11]$_SDFFE_PP0P_/D``
   * - capture
     - hold SS
     - +23.2
     - 0.0
     - 0
     - ``scan_in[3]`` to
       ``u_decode.u_code_table.g_copy[0].g_limit_word[10].limit_word_q[1]$_SDFF_PP0_/SI``
   * - capture
     - hold FF
     - +10.5
     - 0.0
     - 0
     - ``u_decode.g_lane[3].u_lane.s2_code_q[1]$_SDFF_PP0_/QN`` to
       ``u_decode.g_lane[1].u_lane.s2_first_code_q[9]$_SDFF_PP0_/SI``
   * - mbist
     - setup SS
     - +33.2
     - 0.0
     - 0
     - ``u_decode.u_hdr_parser.words_q[11]$_SDFFE_PP0P_/QN`` to
       ``u_decode.u_hdr_parser.end_q[11]$_SDFFE_PP0P_/D``
   * - mbist
     - hold SS
     - +23.2
     - 0.0
     - 0
     - ``scan_in[3]`` to
       ``u_decode.u_code_table.g_copy[0].g_limit_word[10].limit_word_q[1]$_SDFF_PP0_/SI``
   * - mbist
     - hold FF
     - +10.5
     - 0.0
     - 0
     - ``u_decode.g_lane[3].u_lane.s2_code_q[1]$_SDFF_PP0_/QN`` to
       ``u_decode.g_lane[1].u_lane.s2_first_code_q[9]$_SDFF_PP0_/SI``

The top's run gives the following results.

.. list-table::
   :header-rows: 1
   :widths: 9 9 8 7 7 60

   * - Mode
     - Check
     - WNS (ps)
     - TNS (ps)
     - Failing
     - Worst path
   * - func
     - setup SS
     - +23.5
     - 0.0
     - 0
     - ``ret1_ready`` to
       ``g_cluster[1].u_return_path.u_head_gate.u_icg/ENA``
   * - func
     - hold SS
     - +51.2
     - 0.0
     - 0
     - ``g_cluster[2].u_return_path.store_q[2][59]$_SDFFE_PP0P_/QN`` to
       ``g_cluster[2].u_return_path.head_q[59]$_SDFF_PP0_/D``
   * - func
     - hold FF
     - +10.7
     - 0.0
     - 0
     - ``u_axi_master.half_data_q[201]$_SDFFE_PP0P_/QN`` to
       ``g_engine[5].u_engine/fch_r_data[73]``
   * - shift
     - setup SS
     - +183.7
     - 0.0
     - 0
     - ``g_engine[5].u_engine/scan_out[4]`` to
       ``scan_out[34]``
   * - shift
     - hold SS
     - +42.9
     - 0.0
     - 0
     - ``u_cfg_crossing.ack_c_q$_SDFFE_PP0P_/QN`` to
       ``u_cfg_crossing.u_sync_to_hclk.stage1_q[1]$_SDFF_PP0_/D``
   * - shift
     - hold FF
     - +10.7
     - 0.0
     - 0
     - ``u_axi_master.half_data_q[201]$_SDFFE_PP0P_/QN`` to
       ``g_engine[5].u_engine/fch_r_data[73]``
   * - capture
     - setup SS
     - +23.5
     - 0.0
     - 0
     - ``ret1_ready`` to
       ``g_cluster[1].u_return_path.u_head_gate.u_icg/ENA``
   * - capture
     - hold SS
     - +51.2
     - 0.0
     - 0
     - ``g_cluster[2].u_return_path.store_q[2][59]$_SDFFE_PP0P_/QN`` to
       ``g_cluster[2].u_return_path.head_q[59]$_SDFF_PP0_/D``
   * - capture
     - hold FF
     - +10.7
     - 0.0
     - 0
     - ``u_axi_master.half_data_q[201]$_SDFFE_PP0P_/QN`` to
       ``g_engine[5].u_engine/fch_r_data[73]``
   * - mbist
     - setup SS
     - +23.5
     - 0.0
     - 0
     - ``ret1_ready`` to
       ``g_cluster[1].u_return_path.u_head_gate.u_icg/ENA``
   * - mbist
     - hold SS
     - +51.2
     - 0.0
     - 0
     - ``g_cluster[2].u_return_path.store_q[2][59]$_SDFFE_PP0P_/QN`` to
       ``g_cluster[2].u_return_path.head_q[59]$_SDFF_PP0_/D``
   * - mbist
     - hold FF
     - +10.7
     - 0.0
     - 0
     - ``u_axi_master.half_data_q[201]$_SDFFE_PP0P_/QN`` to
       ``g_engine[5].u_engine/fch_r_data[73]``

The flat check links both final netlists, reads the top's parasitics and the
engine's for each of its six copies, and times the whole hierarchy with the
same constraints and derates. It counts failing endpoints among the 5,000 worst
paths of each path group. Like the top's own run, it counts the top's port
budgets from the mean clock arrival over the top's own registers. Its
parasitics are the flow's extraction, not sign-off's, so its slacks differ
from the two runs' by a few picoseconds. The flat check gives the following
results.

.. list-table::
   :header-rows: 1
   :widths: 9 9 8 7 7 60

   * - Mode
     - Check
     - WNS (ps)
     - TNS (ps)
     - Failing
     - Worst path
   * - func
     - setup SS
     - +27.3
     - 0.0
     - 0
     - ``g_engine[1].u_engine/u_decode.u_hdr_parser.words_q[11]$_SDFFE_PP0P_`` to
       ``g_engine[1].u_engine/u_decode.u_hdr_parser.end_q[11]$_SDFFE_PP0P_``
   * - func
     - hold SS
     - +30.0
     - 0.0
     - 0
     - ``g_engine[4].u_engine/u_decode.g_lane[3].u_lane.u_cur_fifo.count_q[0]$_SDFF_PP0_`` to
       ``g_engine[4].u_engine/u_decode.g_lane[2].u_lane.u_cur_fifo.g_entry[0].word_q[56]$_SDFF_PP0_``
   * - func
     - hold FF
     - +12.1
     - 0.0
     - 0
     - ``g_engine[5].u_engine/u_decode.g_lane[2].u_lane.u_cur_fifo.g_entry[1].word_q[0]$_SDFF_PP0_`` to
       ``g_engine[5].u_engine/u_decode.g_lane[2].u_lane.u_cur_fifo.g_entry[2].word_q[15]$_SDFF_PP0_``
   * - shift
     - setup SS
     - +153.6
     - 0.0
     - 0
     - ``g_engine[5].u_engine/scan_lockup_4`` to
       ``scan_out[34]``
   * - shift
     - hold SS
     - +34.9
     - 0.0
     - 0
     - ``g_engine[2].u_engine/u_mbist.fail_q[1]$_SDFFE_PP0P_`` to
       ``g_engine[2].u_engine/u_mbist.fail_q[0]$_SDFFE_PP0P_``
   * - shift
     - hold FF
     - +12.3
     - 0.0
     - 0
     - ``g_engine[0].u_engine/u_mbist.fail_q[1]$_SDFFE_PP0P_`` to
       ``g_engine[0].u_engine/u_mbist.fail_q[0]$_SDFFE_PP0P_``
   * - capture
     - setup SS
     - +27.3
     - 0.0
     - 0
     - ``g_engine[1].u_engine/u_decode.u_hdr_parser.words_q[11]$_SDFFE_PP0P_`` to
       ``g_engine[1].u_engine/u_decode.u_hdr_parser.end_q[11]$_SDFFE_PP0P_``
   * - capture
     - hold SS
     - +30.0
     - 0.0
     - 0
     - ``g_engine[4].u_engine/u_decode.g_lane[3].u_lane.u_cur_fifo.count_q[0]$_SDFF_PP0_`` to
       ``g_engine[4].u_engine/u_decode.g_lane[2].u_lane.u_cur_fifo.g_entry[0].word_q[56]$_SDFF_PP0_``
   * - capture
     - hold FF
     - +12.1
     - 0.0
     - 0
     - ``g_engine[5].u_engine/u_decode.g_lane[2].u_lane.u_cur_fifo.g_entry[1].word_q[0]$_SDFF_PP0_`` to
       ``g_engine[5].u_engine/u_decode.g_lane[2].u_lane.u_cur_fifo.g_entry[2].word_q[15]$_SDFF_PP0_``
   * - mbist
     - setup SS
     - +27.3
     - 0.0
     - 0
     - ``g_engine[1].u_engine/u_decode.u_hdr_parser.words_q[11]$_SDFFE_PP0P_`` to
       ``g_engine[1].u_engine/u_decode.u_hdr_parser.end_q[11]$_SDFFE_PP0P_``
   * - mbist
     - hold SS
     - +30.0
     - 0.0
     - 0
     - ``g_engine[4].u_engine/u_decode.g_lane[3].u_lane.u_cur_fifo.count_q[0]$_SDFF_PP0_`` to
       ``g_engine[4].u_engine/u_decode.g_lane[2].u_lane.u_cur_fifo.g_entry[0].word_q[56]$_SDFF_PP0_``
   * - mbist
     - hold FF
     - +12.1
     - 0.0
     - 0
     - ``g_engine[5].u_engine/u_decode.g_lane[2].u_lane.u_cur_fifo.g_entry[1].word_q[0]$_SDFF_PP0_`` to
       ``g_engine[5].u_engine/u_decode.g_lane[2].u_lane.u_cur_fifo.g_entry[2].word_q[15]$_SDFF_PP0_``

2 Port budgets
==============

The figures of this section come from run 011, the whole sign-off runs of both
levels.

Each budget is the delay outside the block, counted from the mean clock arrival
at the block's port registers (WDC Specification, section 13). The following
table gives, for each interface of the top, the number of its input and output
ports, the budgets that the run applied and the worst slack of any path that
starts at one of its inputs or ends at one of its outputs. Setup is taken at SS
and hold at FF, in func mode unless the row names shift.

.. list-table::
   :header-rows: 1
   :widths: 18 9 14 18 14 14

   * - Interface
     - Mode
     - Ports in, out
     - Budget in, out (ns)
     - Setup SS (ps)
     - Hold FF (ps)
   * - Request
     - func
     - 48, 4
     - 0.5, 0.5
     - +43.5
     - +19.5
   * - Return
     - func
     - 4, 524
     - 0.5, 0.5
     - +23.5
     - +30.6
   * - AXI read master
     - func
     - 137, 58
     - 0.4, 0.4
     - +155.8
     - +25.3
   * - AHB-Lite slave
     - func
     - 79, 34
     - 1.1, 1.1
     - +836.0
     - +22.5
   * - JTAG
     - func
     - 2, 1
     - 10, 5
     - +4691.3
     - +10110.5
   * - Scan
     - func
     - 44, 44
     - 0.2, 0.2
     - +90.3
     - +16.7
   * - Scan
     - shift
     - 44, 44
     - 4, 4
     - +183.7
     - +16.7
   * - Resets
     - shift
     - 2, 0
     - 4, none
     - +4819.5
     - +31.8

The engine's ports are registered on both sides of its boundary, and its own
budgets leave 60% of the period outside it. Its run gives the following
figures for its port groups. The flat check of section 1 times the paths
across the boundary whole.

.. list-table::
   :header-rows: 1
   :widths: 22 9 14 17 14 14

   * - Port group
     - Mode
     - Ports in, out
     - Budget in, out (ns)
     - Setup SS (ps)
     - Hold FF (ps)
   * - Reset
     - func
     - 1, 0
     - 0.6, none
     - +224.4
     - +32.1
   * - Dispatch and release
     - func
     - 59, 0
     - 0.6, none
     - +152.1
     - +28.8
   * - Fetch
     - func
     - 132, 32
     - 0.6, 0.6
     - +123.8
     - +27.0
   * - Return and slot state
     - func
     - 0, 138
     - none, 0.6
     - +138.3
     - +36.2
   * - Configuration
     - func
     - 44, 0
     - 0.6, none
     - +177.1
     - +27.9
   * - BIST
     - func
     - 1, 5
     - 0.6, 0.6
     - +190.1
     - +36.9
   * - Scan
     - func
     - 6, 6
     - 0.2, 0.2
     - +127.9
     - +26.7
   * - Scan
     - shift
     - 6, 6
     - 6, 4
     - +827.9
     - +26.7

The registers on the far side of each port must be clocked at the mean arrival
of the block's port registers, counted from the same edge at the block's clock
pin, so that the budgets on both sides add up. The following table gives that
mean arrival at each corner and the largest deviation of a port register from
it at SS.

.. list-table::
   :header-rows: 1
   :widths: 14 9 11 11 11 22 22

   * - Level
     - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Largest deviation at SS (ps)
     - Port registers
   * - ``wdc_top``
     - clk
     - 454.3
     - 328.0
     - 255.4
     - 43.5
     - 1,028
   * - ``wdc_top``
     - hclk
     - 471.1
     - 329.5
     - 248.8
     - 1.2
     - 81
   * - ``wdc_top``
     - tck
     - 173.4
     - 128.2
     - 101.8
     - 6.8
     - 9
   * - ``wdc_engine``
     - clk
     - 290.2
     - 205.5
     - 158.2
     - 10.1
     - 418

The engine's arrival is counted from its own clock pin. The top's tree clocks
its registers at the engines' internal latency (WDC Specification, section
10).

3 Power and IR drop
===================

The figures of this section come from run 011, from sign-off's power analysis
of the workload run (``+test=workload``, func mode, TT corner) and from its
static IR analysis at that power. The workload keeps all six engines decoding at the
sustained rate (section 8), which is full load.
The SRAMs' power is what their typical Liberty views and the estimates of WDC
Specification, section 11, give, so every figure of this section is an
estimate.

The following table gives the power of each level.

.. list-table::
   :header-rows: 1
   :widths: 26 16 22 16 20

   * - Level
     - Power (mW)
     - Macros (mW)
     - Rest (mW)
     - Clock network (mW)
   * - ``wdc_engine``, one engine
     - 38.12
     - 25.83, four SRAMs
     - 12.29
     - 3.27
   * - ``wdc_top``, whole block
     - 250.45
     - 228.73, six engines
     - 21.72
     - 6.04

The engine's figure is that of engine 0 in the top's workload run, and the top
counts each engine at that figure. The activity comes from a simulation
without cell delays, so glitch power is left out.

The engine's IR analysis feeds each rail at its 19 M6 supply pin shapes with
ideal supplies. The top's feeds each rail at the 612 points of its 25 bumps'
pad footprints on M9, and draws each engine's whole current at the middle of
its M6 supply pins. The drops of the two levels add. The following table gives
the worst static drop of each rail as a share of the 0.7 V supply, all of
them estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - VDD (%)
     - VSS (%)
     - Limit (%)
   * - ``wdc_engine``, full load
     - 0.215
     - 0.231
     - 0.3
   * - ``wdc_top``, full load
     - 1.767
     - 1.824
     - 2.1
   * - Sum of both levels, full load
     - 1.981
     - 2.055
     - 2.4
   * - Sum of both levels, 1.25 times full load
     - 2.477
     - 2.569
     - 3.0

Drop scales with current, so the last row is the sum times 1.25. The engine's
worst drop lies at the clock buffers ``clkbuf_0__08634_`` (VDD, 77.9, 77.8 um)
and ``clkbuf_0_clk`` (VSS, 77.4, 65.6 um), and the top's at the feed point of
engine 3 (114.3, 199.5 um).

4 Scan
======

The chain lengths come from run 011's chain-balance check (``make
chain-balance``) on the final layouts, and the shift results from its shift
simulations (``make netlist-checks``) on the final netlists of both levels,
both run by ``make signoff`` in the run of record.

The block has 44 chains, numbered by their scan port (WDC Interface, section
1.6), and every engine holds the same six. The following table gives each
chain's scan flops, which are its shift cycles, its lockup latches, the
polarity of its output against its input, and the result of the shift
simulation on the engine's netlist alone and on the top's netlist with its six
engines.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 10 12 14 18

   * - Chain
     - Ports
     - Flops
     - Lockup latches
     - Output
     - Engine netlist
     - Top netlist
   * - Engine 0
     - 0, 6, 12, 18, 24, 30
     - 1,375
     - 1
     - Inverted
     - Pass
     - 6 of 6 pass
   * - Engine 1
     - 1, 7, 13, 19, 25, 31
     - 1,375
     - 1
     - Inverted
     - Pass
     - 6 of 6 pass
   * - Engine 2
     - 2, 8, 14, 20, 26, 32
     - 1,374
     - 1
     - True
     - Pass
     - 6 of 6 pass
   * - Engine 3
     - 3, 9, 15, 21, 27, 33
     - 1,374
     - 1
     - True
     - Pass
     - 6 of 6 pass
   * - Engine 4
     - 4, 10, 16, 22, 28, 34
     - 1,374
     - 1
     - True
     - Pass
     - 6 of 6 pass
   * - Engine 5
     - 5, 11, 17, 23, 29, 35
     - 1,374
     - 1
     - True
     - Pass
     - 6 of 6 pass
   * - Top 0
     - 36
     - 1,231
     - 1
     - Inverted
     -
     - Pass
   * - Top 1
     - 37
     - 1,231
     - 0
     - Inverted
     -
     - Pass
   * - Top 2
     - 38
     - 1,231
     - 0
     - Inverted
     -
     - Pass
   * - Top 3
     - 39
     - 1,231
     - 0
     - Inverted
     -
     - Pass
   * - Top 4
     - 40
     - 1,230
     - 0
     - True
     -
     - Pass
   * - Top 5
     - 41
     - 1,230
     - 0
     - True
     -
     - Pass
   * - Top 6
     - 42
     - 1,230
     - 0
     - True
     -
     - Pass
   * - Top 7
     - 43
     - 1,230
     - 0
     - True
     -
     - Pass

Each engine chain ends in its lockup latch before the engine's scan output,
and top chain 0 passes the one lockup latch where a top chain changes from
hclk to clk. The simulation shifts 1,695 cycles, and each chain's pattern must
arrive after exactly its length. Its failure demonstrations (``make
netlist-checks-fault``) fail exactly the chains that they break: two engine
chains whose flops' scan inputs are swapped, and one top chain cut in its
middle.

5 Memory BIST
=============

The results come from the BIST check of ``make netlist-checks`` on the final
netlists of both levels in run 011, like the shift simulations of section 4.

The simulation runs the top's netlist with its six engines' netlist and the
SRAM models, in func mode with every port idle, and drives the TAP in the
steps below. The instruction codes and the register layouts are given in WDC
Interface, section 5, and the chip-level procedure in WDC Integration Notes,
section 6.2.

1. From Test-Logic-Reset, the data register is shifted once and reads the
   IDCODE.
2. MBIST_STATUS is read, and its done bits are all 0.
3. MBIST_CTRL is loaded, and its start bit is written 0 and then 1. The rising
   edge starts the drain and the run.
4. MBIST_STATUS is read again after every 16 idle tck cycles until the done
   bits of all six engines are set. They were seen set 4,260 ns after the
   start bit rose.
5. The fail bits of the last capture give each macro's result.

The following table gives the March C- result of each of the 24 macros.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Engine
     - Fine index (0)
     - Reorder buffer (1)
     - Input buffer 0 (2)
     - Input buffer 1 (3)
   * - 0
     - Pass
     - Pass
     - Pass
     - Pass
   * - 1
     - Pass
     - Pass
     - Pass
     - Pass
   * - 2
     - Pass
     - Pass
     - Pass
     - Pass
   * - 3
     - Pass
     - Pass
     - Pass
     - Pass
   * - 4
     - Pass
     - Pass
     - Pass
     - Pass
   * - 5
     - Pass
     - Pass
     - Pass
     - Pass

The failure demonstrations fail as they must. A cell stuck at 1 in input
buffer 1 of engine 2 sets that macro's fail bit alone, and a cell stuck at 0
in every macro sets all 24.

6 Release 1.1
=============

Release 1.1 adds the error log to the top as a functional ECO on the routed
top of release 1.0 (WDC Weight Decompressor Specification, section 14.2).
The engine is unchanged, and its release 1.0 sign-off stands.

The sign-off figures of this section come from run 013, the run of record
of release 1.1, whose whole sign-off run gave SIGNOFF PASS under the ECO's
own configuration. Its layout is byte for byte that of the last layout of
run 012, the development run of the ECO, so the figures that only run 012
measured (the ``ret<c>_ready`` paths and the crosstalk bound) hold for it
too; each table names its run.

6.1 ECO changes
---------------

The ECO's sign-off configuration holds the ports, pins, pin order, outline,
placement and clock tree to the routed top of run 011 in its ``[frozen]``
table, except for the new cells and the removed cells that the table lists.
The following table gives the frozen check's figures in run 013 and the limit
of the added cells, which the goal ``cells_added`` holds (WDC Weight
Decompressor Specification, section 14.2).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Run 013
     - Limit
   * - Cells added
     - 2,602
     - At most 3,700
   * - Cells removed as dead logic
     - 195
     - Each one in the except list of the ``[frozen]`` table
   * - Cells resized
     - 0
     -
   * - Cells moved
     - 0
     -
   * - Nets routed again
     - 4,381
     -

The goal check of run 013 passed: 2,602 cells added, at most 3,700.

6.2 Timing and clocks
---------------------

The following table compares the sign-off figures of the released top (run
011) with those of the 1.1 top (run 013). Setup and hold are the worst over
the four modes, and the port skew is the largest distance of a clk port
register's arrival from the mean arrival of all of them at SS, which
sign-off holds to 50 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.0 (run 011)
     - 1.1 (run 013)
   * - Setup, worst mode at SS (ps)
     - +23.5
     - +20.1
   * - Hold, worst mode at FF (ps)
     - +10.7
     - +10.7
   * - Port skew of clk at SS (ps)
     - 43.5
     - 42.8
   * - Clock skew (ps)
     - 83.9
     - 83.1

The worst setup path is ``ret1_ready`` to the clock gate of return path 1 in
both releases.

The port budgets count from the mean clock arrival at the top's port
registers. Those of release 1.0 are given in section 2. The following table
gives those of the 1.1 top, from the clocks check of run 012.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - clk
     - 457.7
     - 330.7
     - 257.6
   * - hclk
     - 472.5
     - 330.6
     - 249.7
   * - tck
     - 174.8
     - 129.3
     - 102.7

6.3 Paths from ``ret<c>_ready``
-------------------------------

Each ``ret<c>_ready`` input arrives 0.5 ns into the cycle and starts the
top's worst setup path. The ECO puts no load on these inputs or on any signal
formed from them. The following table gives the worst setup slack of a path
from each of them as the layout tool times it (``flow/report_timing.tcl``),
in func mode at SS on the extracted parasitics of each layout. Both columns
were timed in run 012.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Input
     - 1.0 layout, run 011 (ps)
     - 1.1 layout, run 012 (ps)
   * - ``ret0_ready``
     - +60.2
     - +58.4
   * - ``ret1_ready``
     - +31.8
     - +27.9
   * - ``ret2_ready``
     - +79.1
     - +75.0
   * - ``ret3_ready``
     - +89.7
     - +86.4

Every path lost slack, although the ECO put nothing on it, because the
released flops on the tap net that the new clock leaves share are clocked
later (run 012).

6.4 Crosstalk bound
-------------------

Crosstalk is bounded by ``make crosstalk``, which times every mode with the
extracted coupling capacitance doubled for setup at SS and removed for hold
at FF, in one session for each level, mode, corner and factor. The sessions
read the flow's extraction, like the flat check of section 1, so their slacks
at factor 1.0 differ from sign-off's. The following table gives the worst
slacks of run 012 on the engine, the released top and the 1.1 top.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Level
     - Mode
     - Setup x2.0 (ps)
     - Setup x1.0 (ps)
     - Hold x0.0 (ps)
     - Hold x1.0 (ps)
   * - Engine
     - func
     - +27.0
     - +27.3
     - -3.9
     - +12.1
   * - Engine
     - shift
     - +798.5
     - +816.6
     - -2.4
     - +12.3
   * - Engine
     - capture
     - +27.0
     - +27.3
     - -3.9
     - +12.1
   * - Engine
     - mbist
     - +27.0
     - +27.3
     - +3.0
     - +12.1
   * - Top 1.0
     - func
     - -140.6
     - +31.1
     - -4.3
     - +21.9
   * - Top 1.0
     - shift
     - -104.6
     - +153.3
     - -4.0
     - +21.9
   * - Top 1.0
     - capture
     - -140.6
     - +31.1
     - -4.3
     - +21.9
   * - Top 1.0
     - mbist
     - -140.6
     - +31.1
     - -4.3
     - +21.9
   * - Top 1.1
     - func
     - -139.7
     - +18.9
     - -5.0
     - +21.6
   * - Top 1.1
     - shift
     - -112.8
     - +152.9
     - -4.7
     - +22.0
   * - Top 1.1
     - capture
     - -139.7
     - +18.9
     - -5.0
     - +21.6
   * - Top 1.1
     - mbist
     - -139.7
     - +18.9
     - -5.0
     - +21.6

The bound fails at both levels and in both releases. The engine's hold
misses end at SRAM write-data pins, whose typical-only timing views make them
estimates. The top's setup misses are on the read-data broadcast from
``u_axi_master.half_data_q`` to the engines' ``fch_r_data`` pins, and its
hold misses run from input ports (``m_axi_rdata``, ``req2_tile``) into their
first registers. In the 1.1 top, nets of the ECO also lie on failing setup
paths. The bound takes every neighbour as switching at the worst moment,
without timing windows, so it is pessimistic. The failing paths are open
items and were not repaired. Each level's report lists the nets of every
failing path.

6.5 DRC with further seeds
--------------------------

The DRC deck runs on a sample of windows that its seed draws, 281 of the
top's 1,404 and 36 of the engine's 176. Run 012 ran the deck again with two
further seeds on the released layouts of both levels. The engine's layout
is also that of release 1.1. The following table gives the markers of the rules
that the command judges, and those of the rules that the kit's stock blocks
also break, which it does not judge.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 18 36

   * - Level
     - Seed
     - Windows
     - Markers judged
     - Markers of stock rules
   * - ``wdc_engine``
     - 2
     - 36
     - 0
     - 21,686
   * - ``wdc_engine``
     - 3
     - 36
     - 0
     - 22,924
   * - ``wdc_top``, 1.0
     - 2
     - 281
     - 0
     - 389,977
   * - ``wdc_top``, 1.0
     - 3
     - 281
     - 0
     - 384,683

6.6 Whole sign-off run and own checks
-------------------------------------

Run 013's whole sign-off run of the 1.1 top passed every check, with these
figures beside those of the tables above: static drop VDD 1.770% and VSS
1.826% of the top (limit 2.1%), 251.24 mW on the workload at TT (an
estimate, as in section 3), DRC on 281 of 1,404 windows with no marker,
mutants 30 of 30 and 19 of 20, coverage of lines and branches 100%, and
the bench's 10 cycles of request latency (its sustained rate is given in
section 8). The
project's own checks on the 1.1 top passed (scan shift through 44 chains,
BIST on 24 macros, the four-state reset check, flat timing with setup
+19.2 ps and hold +12.1 ps, SLVT share 3.47%, chain balance 3.8%), and each
fault target failed as it must.

Run 032 ran the 1.1 top's whole run again on the build of a fresh clone's
``make signoff`` (run 031). Every figure and the record (19 of 19) were
those of run 013, and the own checks passed again, but ``gatesim`` failed:
the final netlist's ``errlog_saturation`` run, 1 ms of simulated time at
about 1.0 us a second, gave no verdict within the command's 20 minutes,
also in a ``gatesim`` run with a core to each simulation. With
``patience = 2`` in the 1.1 configuration (commit ``3e9db3c``), which
doubles every tool's time-out of that level, the 1.1 top's whole run in
one ``make signoff`` from a fresh clone was stopped before it ended, with
every check that had ended passing, ``gatesim`` among them: 24 of 24
items in 3,994 s (run 033).

7 Release 2.0
=============

Release 2.0 is the top of release 1.1, error log included, at eight
engines, with the engine RTL of release 1.x reshaped to an outline of
about 1:1 so that two rows of four give a top of about 2:1 (WDC Weight
Decompressor Specification, section 15 of the plan it follows, and its
own sections 9.4 to 11). Its levels are ``wdc8_engine`` and ``wdc8_top``,
with sign-off configurations and locked limits of their own. The figures of
this section come from run 019, the run of record of release 2.0 (commit
``96db940``), unless a table names run 018 (bench, coverage and mutants) or
run 021 (the top's port skew and last misses). Run 023 built both levels
again from a fresh clone of commit ``74f7ce1``, byte for byte the same
layouts, and its ``signoff run --release`` of each level gave the same
figures (records 17 of 17 and 19 of 19).

7.1 Outlines and cells
----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``wdc8_engine``
     - ``wdc8_top``
   * - Die (um)
     - 131.22 x 121.50
     - 594.59 x 298.35
   * - Die area (um2), limit
     - 15,943, at most 16,150
     - 177,396, at most 180,000
   * - Synthesized cells, limit with the 1.5 allowance
     - 33,042 (engine's planned 48,000)
     - 40,509 standard cells, 8 engines (planned 34,000, at most 51,000)
   * - Registers
     - 8,246
     - 10,642
   * - Routed utilization (own check, 55% to 56%)
     - 55.70%
     - 17.62% of the core (engines outside the count)
   * - SRAM macros
     - 4
     - 32, in the eight engines

7.2 Timing and clocks
---------------------

Setup and hold are the worst over the four modes at SS and FF, from the
whole sign-off runs. The port skew is the largest distance of a clk port
register's arrival from the mean of all of them, which sign-off holds to
50 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``wdc8_engine``
     - ``wdc8_top``
   * - Setup, worst mode at SS (ps)
     - +34.2
     - +1.0
   * - Hold, worst mode and corner (ps)
     - +11.0 (FF)
     - +8.0 (FF)
   * - Port skew of clk at SS, TT, FF (ps)
     - 11.1, 7.3, 8.1
     - 49.8, 34.5, 25.0
   * - Clock slew at TT, limit 60 ps (ps)
     - 29.1
     - 44.0
   * - Mean clk arrival at the port registers, SS (ps)
     - 307.2
     - 565.2 (hclk 579.1)

The engine's worst setup path runs inside the header parser
(``words_q[11]`` to ``end_q[12]``). The top's worst setup path runs from ``ret1_ready`` to the clock gate of cluster 1's return path (a clock-gating check; the gate takes its clock about 200 ps before its registers), and its worst hold is inside cluster 1's return path (``store_q`` to ``head_q``) at FF. Both are under the closure aims of about +20 ps and +10 ps, and the port skew of 49.8 ps at SS is 0.2 ps under its limit: its earliest register is under cluster 3's clock gate, which the ECO stage put at LVT (run 021).

Run 021 gives how the top's port skew came from 111.9 ps at SS on run
017's last build to the figure above: the nets of the buffers that the
tree stage places itself (trunk, taps, clock-gate feeders, gated roots)
are routed as clock nets, and so kept from the repair's slew buffers and
from detours through the congested channel of the clk trunk.

7.3 Power and IR drop
---------------------

Power is that of the eight-engine workload run (``+test=workload``, func
mode, TT), and IR drop the static analysis at that power, with the top fed
from its bump array. Both rest on the typical-only SRAM views and are
estimates, as in section 3.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``wdc8_engine``
     - ``wdc8_top``
   * - Power on the workload at TT (mW)
     - 37.65 (25.77 in its macros)
     - 327.44 (301.23 in the engines)
   * - Static drop, VDD (share of the limit)
     - 0.171% (0.3%)
     - 1.647% (2.1%)
   * - Static drop, VSS
     - 0.169% (0.3%)
     - 1.599% (2.1%)
   * - Both levels, at 1.25 times full load (limit 3%)
     - VDD (0.171% + 1.647%) x 1.25 = 2.27%, VSS (0.169% + 1.599%) x 1.25 = 2.21%
     -

7.4 Bench, coverage and mutants
-------------------------------

From run 018 (the top's configuration, ``make wdc8-bench``) and the
engine's whole run in run 019. The bench keeps every run of release 1.1 at
eight engines; the engine's leaves out the error log's saturation run,
whose count is in the top (run 018, section 4). The workload's sustained
rate is given in section 8.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``wdc8_engine``
     - ``wdc8_top``
   * - Request latency (at most 11 cycles)
     - 10
     - 10
   * - Lines and branches covered
     - 100% (902) and 100% (317)
     - 100% (1,872) and 100% (768)
   * - Mutants, default draw (bars 85% and 70%)
     - 28 of 30 and 18 of 20 (the same in run 026)
     - 30 of 30 and 19 of 20 (the same in run 026)
   * - Mutants, ``--seed 2``
     - 28 of 30 and 19 of 20 (run 026; 26 of 30 and 17 of 20 in run 022)
     - 28 of 30 and 18 of 20 (run 026; 17 of 20 in run 022, 15 of 20 in run 018)

7.5 Own checks
--------------

The project's own checks ran on the final 2.0 layouts of run 019 with
``make wdc8-checks`` (``scripts/wdc8_checks.mk``), each with its fault
target, which failed on its bad input as it must.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Check
     - Result
     - Figures
   * - Scan shift, engine and top
     - pass
     - 6 engine chains of 1,374 to 1,375 shifts; 56 chains through the top
   * - Memory BIST through the TAP
     - pass
     - 32 macros
   * - Four-state reset, RTL and netlist
     - pass
     - every control output known after reset
   * - Chain balance
     - pass
     - engine 1,374 to 1,375 flops (0.05%), top 8 chains of 1,321 (0.00%)
   * - SLVT share (at most 25%)
     - pass
     - engine 2.48%, top 6.82%
   * - Engine utilization (55% to 56%)
     - pass
     - 55.70%
   * - Flat timing, both levels, 8 sessions
     - pass
     - setup +5.8 ps (func, capture, mbist at SS), hold +8.9 ps (shift at SS)
   * - Crosstalk bound, both levels
     - fail
     - engine 3 of 16 sessions: setup -79.3 ps at coupling x2.0, hold +6.2 ps at x0.0 (the SRAM write-data hold of 1.x met); top 8 of 16: setup -276.9 ps (527 endpoints, a scan input of engine 3, the half registers of the read data and the configuration broadcast), hold -7.2 ps (22 endpoints, scan inputs of the return paths' registers and first registers of request port 2)

7.6 Hand-off
------------

``make handoff-wdc8`` writes the hand-off folders of both 2.0 levels,
``build/wdc8_engine/handoff`` and ``build/wdc8_top/final_layout/handoff``,
12 files each with their checksums: GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, an SDC for each of the four modes and the STIL scan
description (the top's: 8 chains of 1,321 flops and the 48 engine chains).

7.7 Open items
--------------

The crosstalk bound (coupling doubled for setup at SS, removed for hold at
FF) fails at both 2.0 levels, as it did at 1.x. The read-data broadcast's
spacing rule of the plan routed with 78,308 markers left after two passes
and was taken out (run 017), so the failing paths are listed by the check's
report (``build/checks/wdc8_layout/crosstalk``), not repaired. The
engine's hold at its SRAM write data, which missed by 3.9 ps in 1.x, is
met at +6.2 ps by the repair stage's hold margin. The top's setup, hold
and port skew stand under the closure aims (section 7.2).

8 Sustained rate
================

The figures of this section come from run 027. The workload run of the
testbench (``+test=workload``, 128 requests on each of the four clusters,
tiles of 2.68 coded bits per weight on average) ran on the RTL of each
release with that release's own bench. The figure is the sum over the
engines of 1,024 weights divided by each engine's tile period, which is
taken over whole periods between the engine's fetch starts at the AXI
port (WDC Specification, section 14). Engines of 256 cycles a tile allow
4 weights per cycle each, and the bench fails above that.

The following table gives the figure of each release in the simulator and
in Verilator, in which the sign-off command runs the bench. The figure is
printed to two decimals, and the unrounded value of the bench's note
follows it.

.. list-table::
   :header-rows: 1
   :widths: 11 27 9 9 22 22

   * - Release
     - RTL
     - Engines
     - Goal
     - Simulator
     - Verilator
   * - 1.0
     - ``rtl/``
     - 6
     - 24.0
     - 24.00 (24.000)
     - 24.00 (23.997)
   * - 1.1
     - ``make eco-sources``
     - 6
     - 24.0
     - 24.00 (24.000)
     - 24.00 (23.997)
   * - 2.0
     - ``make wdc8-sources WDC8_RTL_FIXES=0``
     - 8
     - 32.0
     - 32.00 (32.000)
     - 32.00 (31.998)
   * - 2.1
     - ``make wdc8-sources``
     - 8
     - 32.0
     - 32.00 (31.998)
     - 32.00 (31.995)

Every engine's period lies between 255.96 and 256.23 cycles. Release 2.1
gives each cluster a quarter of the slots. In the workload every cluster
then has 10 requests outstanding, 8 in slots and 2 in its port queue, so
a dispatch waits at times for a slot of its own cluster to free. In the
simulator three of its engines lose 1, 1 and 3 cycles over their windows
of 47 periods. Its figure meets the goal of 32.0 only at the two printed
decimals. In Verilator it is 31.995017, which prints as 32.00 with
0.000017 to spare.

9 Release 2.1
=============

Release 2.1 builds both eight-engine levels again. Its top RTL is that of
release 2.0 with the five fixes of WDC Specification, section 3.5
(``wdc8/rtl_fixes.patch``, ``wdc8/rtl_table_busy.patch``), its engine RTL
is unchanged, and its layout stages carry the crosstalk and margin changes
of runs 024, 025, 029 and 030. The table status of a released slot enters
the routed top as a functional ECO (run 031). The figures of this section
come from the ``signoff run --release`` runs on the build of one ``make
signoff`` from a fresh clone of commit ``8404ba9`` (engine DEF
``dc2bcd37``, top DEF ``0c30fdc4``): the engine's in run 031, and the
top's in run 032, after its figures of the ECO layout were recorded,
unless a row names another source. Both give SIGNOFF PASS: the engine with
29 checks passed and record 17 of 17, the top with 30 passed and record 19
of 19. One ``make -j4 signoff`` from a fresh clone of commit ``3e9db3c``
built both levels again byte for byte and gave the same figures in every
digit, with both ``--release`` runs passing (run 033). The
sustained rate is given in section 8, and the bench steps of the five
fixes in run 028.

9.1 Outlines, cells and timing
------------------------------

The following table gives the main figures of both levels.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``wdc8_engine``
     - ``wdc8_top``
   * - Die (um), area (um2), limit
     - 131.81 x 122.31, 16,122, at most 16,150
     - 596.97 x 299.97, 179,073, at most 180,000
   * - Cells after routing, SLVT share
     - 40,893, 3.38%
     - 63,398 (engines outside the count), 14.91%
   * - Routed utilization (own check, 55% to 56%)
     - 55.95%
     - n/a
   * - Scan chains
     - 6 of 1,374 to 1,375 flops
     - 8 of 1,299 to 1,300 flops
   * - Setup, worst mode at SS (ps)
     - +73.2
     - +8.4
   * - Hold, worst mode and corner (ps)
     - +12.1 (FF)
     - +13.1 (FF), +12.2 with the coupling removed (run 030)
   * - Port skew of clk (ps), limit 50
     - 9.4
     - 47.9 at SS, 35.9 at TT, 29.8 at FF
   * - Clock slew (ps)
     - 28.4
     - 38.1
   * - Power at TT, sustained workload (mW)
     - 38.04
     - 331.36 with eight engines
   * - Static IR drop, VDD and VSS
     - 0.171%, 0.169%
     - 0.171% and 0.169% in the engine, 1.633% and 1.489% at the top
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 30 of 30, 19 of 20

9.2 Crosstalk bound
-------------------

The following table gives the bound's worst slack in ps over the four
modes, with the failing endpoints in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Setup SS x2.0
     - Setup SS x1.0
     - Hold FF x0.0
     - Hold FF x1.0
   * - ``wdc8_engine``
     - +66.7
     - +73.2
     - +12.0
     - +12.1
   * - ``wdc8_top``
     - -76.7 (65)
     - +8.4
     - +12.2
     - +13.1

The top's failing endpoints at x2.0 in func mode are the read-data skid
registers behind ``m_axi_rdata``, the request ports' registers, the
return paths' control registers and head clock gates, two dispatch inputs
of the engines, and ``scan_in[48]`` into the configuration crossing, whose
bound of 1.0 ns in func and hold in shift leave a narrow window. The ECO
adds one: ``u_scheduler.table_busy_q[0]`` at -66.3 ps, where a cone
inverter of the smallest size drives 17.5 fF with a slew of 272 ps at
doubled coupling; at x1.0 the endpoint meets setup by +95.0 ps (run 032).

9.3 Own checks
--------------

The own checks ran with ``make wdc8-checks`` beside the top's whole run in
run 031's ``make signoff``; the crosstalk bound's top sessions ended after
run 031's record was written and are given in run 032. Run 033's ``make
signoff`` ran them again with the same results in every figure; the
crosstalk bound's miss ends that run with an error.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Check
     - Result
     - Figures
   * - Error log saturation, scan shift, memory BIST, four-state reset
     - pass
     - 56 chains, 32 macros, each with its fault target failing
   * - Chain balance, SLVT share, engine utilization
     - pass
     - as in section 9.1
   * - Flat timing, both levels
     - pass
     - 8 of 8 sessions, setup +7.7 ps (func, capture and mbist at SS), hold +12.1 ps (FF)
   * - Crosstalk bound
     - fail
     - engine 16 of 16 sessions pass, top 13 of 16 (section 9.2)

9.4 Open items
--------------

- The top fails the crosstalk bound's setup at x2.0 (section 9.2), and its
  setup at x1.0 stays under the closure aim of +20 ps. The bound is one of
  the project's own checks, so by the requirements' rule the design is not
  signed off; the miss stands in ``signoff/pending``.
- The top's port skew at SS, 47.9 ps, meets the limit of 50 ps and not the
  aim of 45 ps.
