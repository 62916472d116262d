..
   ============================================================
   007_first_signoff.rst  First whole sign-off runs of both levels
   ============================================================

==========================================
Run 007: First Whole Sign-off of Both Levels
==========================================

1 Run
=====

``signoff run signoff/wdc_engine.toml`` and then ``signoff run
signoff/wdc_top.toml``, whole, on the layouts of run 006, one at a time with
``-j 6`` to ``-j 8``. Each finding was mended in the flow or the
configuration, both levels were built again, and the runs were repeated.
The engine took 20 to 23 minutes, the top 65 minutes, most of it in DRC.

2 Engine, first run
===================

The first run failed six checks:

::

  FAIL  equiv     fail macros: 1 of 428 macro inputs differ from the synthesised
                  netlist: u_reorder.u_rob.u_macro/clk
  FAIL  clocks    fail slew/func/TT: 106.98 ps (at most 60),
                  u_dispatch.entry_q[2][46]$_SDFFE_PP0P_/CLK; 43 of 8252 pins over
  FAIL  structure fail unread_input: fch_r_last, test_mode
  FAIL  sdc       fail output_delay/shift: scan_out[0] ... [0, 4] ns against the
                  mean clock arrival at SS (min at most 0, max at least 6)
  FAIL  mutants   fail all: 80 % (at least 85), 24 of 30 caught

The clock stage had taken every SRAM clock pin off before the tree was
built and hung it on the nearest leaf of the ungated tree, but the reorder
buffer's SRAM is clocked behind its clock gate. The same SRAM loads slowed
four leaves to 107 ps. Each SRAM now gets a buffer of its own beside its
clock pin, fed from the net above the nearest leaf of its own tree. The two
unread inputs are unused by design and are listed with their reason, and
the engine's configuration gives the scan outputs their 4 ns in shift,
where a chain end leaves its lockup latch on the falling edge.

3 Engine, second and third run
==============================

The second run passed every check but mutants (26 passed):

::

  PASS  slack        72 of 72 items passed
  PASS  ir           drop/VDD: 0.20543 % (at most 0.3)
  PASS  coverage     lines 100 %, 902 of 902; branches 100 %, 317 of 317
  FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught
  figures: setup_slack_ns=0.059263 hold_slack_ns=0.010868 power_mw=38.32

The engine's draw of mutants is its own, and its survivors lay in the code
table, the slot state, an input-buffer read register, the lane selection and
the BIST compare. Three new bench checks (STATUS idle flags while a held tile
waits, the first tiles after ``rst_n``, and a tile decoded with only the
first table words written) catch three of them. The third run, on the
layout after the top's grid change (which leaves the engine unchanged), is
the engine's sign-off:

::

  PASS  slack        72 of 72 items passed
  PASS  clocks       slew/func/TT: 26.56 ps (at most 60); port_skew/func/SS/clk:
                     0.011204 ns (at most 0.05), 0 of 420 port registers over
  PASS  ir           drop/VDD: 0.20543 % (at most 0.3), 1.44 mV at clkbuf_2_3__f_clk
  PASS  mutants      all: 90 % (at least 85), 27 of 30 caught
                     control: 85 % (at least 70), 17 of 20 caught
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS wdc_engine: 27 passed; not applicable: frozen, antenna, rebuilt,
                       levels, goals, faults, record
  figures: setup_slack_ns=0.059263 hold_slack_ns=0.010868 power_mw=38.32
           ir_drop_pct=0.205 cell_area_um2=6541.2 placed_cells=40510

The remaining engine survivors are equivalent by inspection (an escape mask
compare at escape length 0, a FIFO count that the first start overwrites, a
lost reset that any reset of two cycles clears) or need a macro that fails
BIST (a fail bit stuck at 0, BIST that never reads), which the fault-free
SRAM models cannot give. A read register stuck bit that shows only a cycle
after a non-read cannot be reached from the ports.

4 Top, first run
================

The top passed 22 checks, crossings and structure among them after the
reset bypass was mended (run 006, section 5), and failed six:

::

  FAIL  lvs         g_engine[3].u_engine (wdc_engine) is not at its place in the GDS ...
  FAIL  drc         ACTIVE.S.2A: 87921 ... at (338.18, 128.59) in wdc_top ...
  FAIL  ir          drop/VDD: 3.5554 % (at most 2.1), 24.9 mV at g_engine[0].u_engine
  FAIL  electrical  slew/func/SS: 11 pins over; head_q[119]/SE 0.3298 ns (at most 0.32)
                    port_buffers: scan_out[18], scan_out[20] ... no buffer or pad between
  FAIL  sdc         input_delay/shift: hresetn, rst_n: no [[timing.port]] gives input_ns
  FAIL  levels      wdc_engine: build/signoff/wdc_engine/report.json says FAIL
  figures: setup_slack_ns=0.006297 hold_slack_ns=0.014892 power_mw=252.02
           timed_endpoints=87713 excepted_endpoints=1670

The GDS merge had read the engine's LEF by a relative path, which the
reader takes from the DEF's folder; it made an empty macro with a warning
only, and placed the three mirrored engines a whole height off. There they
overlapped the spine's cells, which gave the DRC markers. The merge now
takes absolute LEF paths and stops on any other. The scan-enable leaves now
hold 16 pins, and outputs that a block pin drives get a buffer at the port.
The configuration gives the bypassed resets their shift budget. Of the
timed endpoints only 1,670 are now under an exception, against 80,146 of
87,406 in the early run of run 005, when the raw resets reached every clk
register through the bypass's consensus term.

5 Static drop at the top
========================

The drop peaks at each engine, where the analysis feeds the engine's whole
current (38 mW each) into the middle of its M6 supply pins. In the first
run the M8 and M9 mesh was 1.6 um straps at 10 um, and the engines were
reached by M7 straps at 10 um. The mesh is now 2.0 um straps (the layers'
widest) at 6 um, and the M7 straps over the engines stand at 5 um.

6 Final layouts
===============

The floorplan check in CI then found two engine port registers below the
interface band (``fch_ar_addr[24]`` and ``ret_data[22]``, 65 and 30 um deep),
each five inverters from its port, beyond placement's search of three
levels. Placement now searches six levels, as the check does, and moves all
176 port registers into the band. The top's ECO stage also repairs setup to
a 45 ps margin, since the port paths from ``ret<c>_ready`` read 29 ps worse
in sign-off than in the flow. Both levels were built again and signed off
again. The figures of the final layouts are listed below.

=====================================  =================  =================
Figure                                 wdc_engine         wdc_top
=====================================  =================  =================
Die                                    160.11 x 100.71    540.16 x 256.77
Cells, final                           40,550             49,447
SLVT share (own check)                 1.80%              2.48%
Utilization (own check)                56.08%             17.80%
Setup, flow, SS                        +8.7 ps            +21.9 ps
Hold, flow, SS and FF                  +23.1, +10.5 ps    +31.4, +13.0 ps
Setup, sign-off                        +25.3 ps           +22.8 ps
Hold, sign-off                         +10.0 ps           +14.2 ps
Power, sign-off workload               38.4 mW            252.4 mW
Static drop, sign-off                  0.237%             1.837%
Verdict                                SIGNOFF PASS       SIGNOFF OPEN
=====================================  =================  =================

The engine's own utilization check reads 56.08%, 0.08 points over the
specification's 56%, because the 152 port registers moved into the band
took repair cells with them. The outline that gives 56.0% with the present
cells is 160.27 x 100.71 um (16,141 um2), and the top that follows from it
540.65 x 256.77 um (138,822 um2). The miss is listed in ``signoff/pending``.

7 Final sign-off of the top
===========================

The whole run of the top on its final layout, with the engine's passed run
beside it, passes every check but the throughput goal, which is pending:

::

  PASS  slack        87 of 87 items passed
                     setup/func/SS: 0.022763 ns, ret2_ready to
                     g_cluster[2].u_return_path.u_head_gate.u_icg/ENA
  PASS  clocks       port_skew/func/SS/clk: 0.04385 ns (at most 0.05),
                     0 of 1028 port registers over; slew/func/TT: 24.559 ps
  PASS  ir           drop/VDD: 1.8287 % (at most 2.1); drop/VSS: 1.837 %
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  crossings    14 of 14 items passed
  PASS  mutants      30 of 30 caught, 19 of 20 in control
  PASS  levels       1 of 1 items passed
  OPEN  goals        bench_weights_per_cycle: 24.06 (at least 32)
  SIGNOFF OPEN wdc_top (not signed off): 28 passed; open: goals
  figures: setup_slack_ns=0.022763 hold_slack_ns=0.014158 power_mw=252.37
           timed_endpoints=87713 excepted_endpoints=1670

The own checks on the final layouts and netlists (``make netlist-checks
layout-checks``) give: scan shift through all 44 chains, BIST pass on all 24
macros and no unknown control output after reset (each with its fault
target failing as it must); flat timing across both levels passes in every
mode at SS and FF (section 8); SLVT 1.80% and 2.48%;
chains within 0.05% of their means; engine utilization 56.08% against 56%.

8 Flat timing
=============

Both final netlists linked flat with each level's SPEF, one session a mode
and corner (``make flat-timing``), worst setup and hold over the whole
hierarchy:

========  ================  ================
Mode      SS setup, hold    FF setup, hold
========  ================  ================
func      +14.1, +10.2 ps   +209.4, +10.5 ps
shift     +128.8, +10.2 ps  +357.8, +11.6 ps
capture   +16.3, +10.2 ps   +209.4, +10.5 ps
mbist     +14.1, +10.2 ps   +209.4, +10.5 ps
========  ================  ================

All eight sessions pass (2,905 s for the four of each corner, run side by
side on one core).

Flat timing counts the port budgets from the mean arrival over every
register of both levels, where sign-off counts the top's own registers, so
its top setup reads 8.7 ps less than sign-off's.
