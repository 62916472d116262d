.. ============================================================
.. integration.rst  Chip integration notes for the WDC block
.. ============================================================

=======================
WDC Integration Notes
=======================

1 Block
=======

The WDC block is one hard macro, ``wdc_top``, of 534.82 x 256.77 um with six
engine partitions inside it. It sits between the compute array on its north
edge and the LPDDR5 memory controller on its south edge, and is configured over
AHB-Lite and tested over JTAG on its west edge. Its ports are given in WDC
Interface, section 1, its timing budgets in WDC Specification, section 13, and
its measured results in WDC Results.

The block has three signed-off releases. Release 1.1 adds an error log to
the top (section 10) as a functional ECO on the routed top of release 1.0,
and keeps its outline, pins and engines (WDC Specification, section 14.2).
Release 2.0 is another hard macro, ``wdc8_top``, of 594.59 x 298.35 um with
eight engines, the top of release 1.1 at eight engines in an outline of its
own (section 14). The following table gives what each release signs off and
under which configuration.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Item
     - Release 1.0
     - Release 1.1
     - Release 2.0
   * - Levels signed off
     - ``wdc_engine`` and ``wdc_top``
     - ``wdc_top`` alone. The engine is that of release 1.0, whose sign-off
       stands
     - ``wdc8_engine`` and ``wdc8_top``
   * - Sign-off configuration
     - ``signoff/wdc_engine.toml``, ``signoff/wdc_top.toml``
     - ``signoff/wdc_top_eco.toml`` (``make signoff-wdc_top_eco``), with the
       top's limits, a ``[frozen]`` table that holds the layout to the
       released top, and the ECO's cell budget
     - ``signoff/wdc8_engine.toml``, ``signoff/wdc8_top.toml`` (``make
       signoff-wdc8_engine``, ``make signoff-wdc8_top``), with their own
       locked limits
   * - Top layout
     - ``make top-routed``
     - ``make eco-routed``, on the routed top of release 1.0
     - A new floorplan, from the sources of ``make wdc8-sources``
   * - Run of record
     - Run 011, ``SIGNOFF PASS`` at both levels
     - Run 013, ``SIGNOFF PASS`` on the 1.1 top, the engine's run passing
       beside it (WDC Results, section 6)
     - Run 019: ``SIGNOFF PASS`` at both levels, and ``--release`` at both;
       run 023 repeated the layouts byte for byte from a fresh clone, with
       ``--release`` passing at both levels

Every measured figure in these notes is that of release 1.0, from run 011,
the run of record (the final layouts of both levels and their whole sign-off
runs), unless the text names another run or release. Sections 2 to 13 hold
for release 2.0 except where section 14 gives otherwise. Release 2.1, a new
layout of the eight-engine levels with five changes at the top's ports and
status registers, is given in section 15.

2 Pins
======

The pins of the routed top (the final DEF of run 011) are grouped by edge and
layer as below. Positions are in um from the south-west corner, x along the
north and south edges and y along the west edge. The east edge has no pin.

.. list-table::
   :header-rows: 1
   :widths: 9 8 8 75

   * - Edge
     - Layer
     - Pins
     - Content
   * - North
     - M5
     - 580
     - Request and return ports, 145 pins for each cluster. Cluster 0 lies at
       x = 141.7 to 158.7, cluster 1 at 181.7 to 282.4, cluster 2 at 282.5 to
       369.0 and cluster 3 at 406.2 to 423.1, each above its quarter of the
       engine array
   * - South
     - M5
     - 197
     - AXI read channels, 195 pins at x = 107.4 to 335.5, with ``rst_n`` at
       x = 241.1 and ``clk`` at x = 253.1
   * - West
     - M4
     - 210
     - JTAG, 5 pins at y = 89.5 to 89.9. AHB-Lite with ``hclk`` and
       ``hresetn``, 115 pins at y = 90.0 to 154.0. ``scan_en``,
       ``test_mode``, ``scan_in`` and ``scan_out``, 90 pins at y = 154.1 to
       251.6
   * - Over the block
     - M9
     - 2
     - ``VDD`` and ``VSS`` on the straps of the power mesh (section 4)

The engine's pins lie inside the block and are reached only by the top. They
are all on its interface edge, the north edge in R0, on M5, as the engine's
final DEF of run 011 shows. Over its 158.33 um width, the fetch and credit pins
(164) take x = 3.7 to 56.9, the clock, reset, dispatch, configuration, BIST and
scan pins (121) x = 57.0 to 101.3, and the release, return and slot-state pins
(142) x = 113.0 to 147.9. Its supply pins are 19 VDD and 19 VSS straps on M6.

Every functional output of the block is driven by a flop inside it. The
handshake outputs ``req<c>_ready``, ``ret<c>_valid``, ``m_axi_arvalid``,
``m_axi_rready``, ``s_ahb_hreadyout`` and ``s_ahb_hresp`` also pass one gate
with the block's synchronized reset, so they change at the fall of ``rst_n``
or ``hresetn`` without a clock edge (WDC Specification, section 6.3).

Release 1.1 keeps the outline, every pin with its layer and place, and the
pin order of release 1.0, so this section holds for both releases. The
``[frozen]`` table of its sign-off configuration holds them to the released
layout, and its check passed in runs 012 and 013. Release 2.0 has other pins
and places (section 14.2).

3 Clocks
========

The block needs three clocks, listed below. They are asynchronous to each
other in func, capture and mbist, and every crossing between them is inside
the block. The insertion delay is the mean clock arrival at the block's port
registers after the edge at its clock pin, from which every port budget
counts.

.. list-table::
   :header-rows: 1
   :widths: 8 11 35 16 30

   * - Clock
     - Frequency
     - Source
     - Pin
     - Insertion delay SS, TT, FF (ps)
   * - clk
     - 1.0 GHz
     - The memory controller's clock, the CK rate of the LPDDR5-8000
       channel. The request, return and AXI ports run on it
     - South, x = 253.1
     - 454.3, 328.0, 255.4
   * - hclk
     - 400 MHz
     - The AHB-Lite fabric clock
     - West, y = 130.7
     - 471.1, 329.5, 248.8
   * - tck
     - 50 MHz
     - The JTAG chain. It may stop at any time
     - West, y = 89.9
     - 173.4, 128.2, 101.8

The chip's registers on the far side of each port are clocked at the edge at
the block's clock pin plus the block's insertion delay of that clock and
corner, so that the budgets of both sides add up. The spread of the port
registers around it is given in WDC Results, section 2. Inside the block, each
engine's port registers are clocked 290.2 ps (SS) after the engine's clock
pin, and the top's tree clocks its own registers to match.

The insertion delays in the table are those of release 1.0. The ECO's new
clock leaves move those of the 1.1 top by a few picoseconds, so a chip that
takes release 1.1 clocks its registers at the ports to the 1.1 figures and
spread of WDC Results, section 6.2.

In scan shift, clk and hclk are driven in phase at 100 MHz by the tester
(section 6). The ``clk`` pin of release 2.0 and its insertion delays are given
in section 14.3.

4 Power and bumps
=================

The block has one supply, ``VDD``, and ground, ``VSS``, both fed from the
chip's bump array over the block. Its supply pins are the M9 straps of its
mesh, 90 for each rail, 2.0 um wide and running the full height of the block,
with VDD and VSS straps alternating 3 um apart. M8 carries the same mesh east
to west below them. Via stacks take the mesh down to M7 straps of 0.544 um,
at a 10 um pitch over the top's rows and a 5 um pitch over the engines, and
these reach the top's M6 straps and the engines' M6 supply pins. M5 and M6
straps and the M1 and M2 rails complete the grid of both levels.

The bump array, its pitch, its places over the outline and the rail of each
bump are given in WDC Specification, section 11. Each bump lands as a 16 um
square pad on the M9 straps of its rail, and the IR analysis feeds each pad's
footprint on them. A bump moved, left out or given another pad changes the
drop that WDC Results, section 3, gives, and the analysis must then be run
again.

The power of the workload and the static drop of both levels are given in WDC
Results, section 3, and the IR-drop limit and its share between the levels in
WDC Specification, section 11. The bumps and mesh of release 2.0 are given in
section 14.3.

5 Resets
========

Each clock domain has its own active-low reset, asserted at any time and
released through the block's own synchronizers. WDC Specification, section
6.3, gives the reset structure, section 6.4 what a reset of one domain alone
does and from which edge after its release each port takes a transfer, and
section 6.5 the minimum low time of each reset and the power-up sequence. The
chip's reset logic must also follow these rules:

- ``rst_n`` is the memory controller's AXI reset as well, since AXI requires
  one reset for both ends of the interface.
- The cluster logic that samples ``req<c>_ready`` and ``ret<c>_valid`` is in
  reset whenever ``rst_n`` falls, because both ports fall at that instant and
  not at a clk edge (section 2).
- The AHB master places no address phase for the block before the first edge
  after ``hresetn`` at which the block takes a transfer (WDC Interface,
  section 6.7).
- ``trst_n`` is released with ``tms`` high, and may be pulsed with tck
  stopped. It is never left floating, and is held low whenever the JTAG chain
  is unused.
- In test mode the reset synchronizers are bypassed, and the tester drives
  ``rst_n`` and ``hresetn`` itself (section 6).

After ``rst_n`` the coarse index, both code tables and STATUS are at their
reset values, and ``index_invalid`` is set. Software loads the block again as
in section 8 before the clusters request tiles. A reset of ``hresetn`` or
``trst_n`` alone leaves the loaded state and the traffic untouched.

6 Test modes
============

The four modes and the levels of ``scan_en`` and ``test_mode`` that set them
are given in WDC Specification, section 6.2, and their clock periods in
section 6.1. The tester enters them as follows.

6.1 Scan shift and capture
--------------------------

For shift, the tester raises ``test_mode`` and ``scan_en`` and drives clk and
hclk in phase at 100 MHz. ``test_mode`` bypasses the reset synchronizers, so
``rst_n`` and ``hresetn`` act directly, and in shift the tester drives them in
step with the clocks. ``scan_en`` is also the test enable of every clock gate.

For launch-off-capture, ``scan_en`` falls with ``test_mode`` still high and
settles at least one shift period before the launch pulse. The tester gives
launch and capture pulses at 1.0 GHz on clk and 2.5 ns apart on hclk, and holds
both resets high. The two clocks are asynchronous in capture, so the patterns
mask the paths between them.

The 44 chains run from ``scan_in[n]`` to ``scan_out[n]``, numbered as in WDC
Interface, section 1.6. Release 2.0 has 56 (section 14.4). Their lengths, their lockup latches and which of them
invert are given in WDC Results, section 4. A load takes as many shift cycles
as the longest chain has flops. The tester strobes ``scan_out`` as WDC
Interface, section 1.6, gives.

The TAP is not on the chains. ``trst_n`` is held low through scan test, so
that no BIST start reaches the engines.

Release 1.1 splices the error log's 390 new flops into top chains 1 to 7,
each group between two neighbouring clk flops. No chain changes clock at a
splice, so no lockup latch is added, and top chain 0 keeps the one lockup
latch of release 1.0. The engine chains are unchanged. The ECO stage writes
the chain order file from the spliced database, and the STIL description of
the 1.1 hand-off (section 13) is traced from the 1.1 netlist against that
file. The following table gives the flops of each top chain in both
releases.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Top chain
     - Port
     - Release 1.0, run 011
     - Release 1.1, run 013
   * - 0
     - 36
     - 1,231
     - 1,231
   * - 1
     - 37
     - 1,231
     - 1,255
   * - 2
     - 38
     - 1,231
     - 1,293
   * - 3
     - 39
     - 1,231
     - 1,291
   * - 4
     - 40
     - 1,230
     - 1,291
   * - 5
     - 41
     - 1,230
     - 1,290
   * - 6
     - 42
     - 1,230
     - 1,293
   * - 7
     - 43
     - 1,230
     - 1,290

The longest top chain of release 1.1 is still shorter than the engine chains,
so a load takes as many shift cycles as in release 1.0. Each scan flop passes
its inverted output on, so a chain that gains an odd number of flops (top
chains 4 and 6) can change polarity. The scan shift check of run 013 takes
each chain's polarity from the order file and passed on all 44 chains, and
the tester takes it from the STIL description.

6.2 TAP and memory BIST
-----------------------

The TAP provides IDCODE, BYPASS, MBIST_CTRL and MBIST_STATUS. Their codes,
the IDCODE value and the data registers are given in WDC Interface, section
5. After a TAP reset the IDCODE is selected, so the chip's JTAG chain reads it
without loading an instruction.

The memory BIST tests all 24 macros, four in each engine in parallel, in func
mode with ``test_mode`` and ``scan_en`` low. Release 2.0 tests its 32 macros
in the same way (section 14.4). It is run through the TAP as
follows:

1. Reset the TAP with ``trst_n``, or with five tck cycles of ``tms`` high.
2. Keep every ``ret<c>_ready`` high, so that the tiles in flight can drain.
3. Load MBIST_CTRL and write its start bit 0 and then 1. The rising edge of
   the start bit starts the drain and the run.
4. Load MBIST_STATUS and read it until the done bits of all six engines are
   set. One read takes about 1 us at 50 MHz, and the run takes the time that
   WDC Specification, section 12.3, gives after the drain.
5. The block passes when every fail bit of the six engines is 0. Otherwise
   each set bit names one failing macro.
6. Load MBIST_CTRL and write its start bit 0, so that the next run can be
   started.
7. Load the fine index again and clear ``index_invalid`` (section 8).

Over AHB, STATUS shows the same run through ``bist_busy`` and ``bist_done``.
The request ports are closed from step 3 until the run ends.

7 Constraints by mode
=====================

The committed constraints of the top, ``constraints/wdc_top.sdc``, hold all
four modes, and the engine's, ``constraints/wdc_engine.sdc``, the engine's
four. A session chooses the mode with the Tcl or environment variable
``SIGNOFF_MODE``, as below, and gets func without it. The port budgets count
from the mean clock arrival at the port registers, which the constraints take
from the sign-off command's SDC helper. A session on the routed block
therefore needs that helper and sets the Tcl variable ``clock_tree_built`` to
1 before it reads them. The hand-off views will also hold one SDC for each
mode, written from these. Release 1.1 uses the same committed constraints.

=======  ==============  ==============================================
Mode     SIGNOFF_MODE    Use
=======  ==============  ==============================================
func     ``func``        Functional operation at full speed
shift    ``shift``       Scan load and unload at 100 MHz
capture  ``capture``     Launch-off-capture at full speed
mbist    ``mbist``       Memory BIST at full speed
=======  ==============  ==============================================

8 Software loading of a layer
=============================

A layer occupies whole groups of 32 tiles and uses one of the two code-table
copies. Its streams, fine offsets and group lengths come from the weight
encoder, which stores raw every tile that breaks the lane-supply rule of WDC
Specification, section 2.4. Two layers on different copies can be in use at
the same time, so the next layer is loaded while the present one runs. A
layer on copy ``c`` is loaded as follows:

1. Read STATUS until ``table_busy[c]`` is 0, while no group that uses copy
   ``c`` is requested.
2. Write TABLE\ ``c`` words 0 to 11 and 16 to 31.
3. For each group ``g`` of the layer, write FINE words ``16g`` to ``16g+15``
   in increasing order.
4. For each group, write GLEN[g], then BASE[g] with bit 0 set to ``c``.
5. After ``rst_n`` or BIST, once the whole fine index (FINE words 0 to 1023)
   is loaded, write 0x0000_0001 to STATUS to clear ``index_invalid``.
6. Let the clusters request the layer's tiles no earlier than the delay after
   the last FINE or TABLE write's response that WDC Interface, sections 6.3
   and 6.4, gives.

``table_busy[c]`` counts only the requests of groups whose table select is
``c``, so step 1 needs no pause in the requests of the layer on the other copy.
A request keeps the select that it read at acceptance, so a BASE entry's select
is changed only while none of its group's tiles is requested or queued. The
ordering rules behind these steps are given in WDC Interface, section 6.

A full load after ``rst_n`` is 1,024 FINE writes, 128 BASE and GLEN writes and
up to 56 TABLE writes. At about 7 hclk cycles a write it takes about 21 us.

9 Status polling
================

STATUS can be read at any time while the clk domain runs, and its fields are
given in WDC Interface, section 4.2. They are used as follows:

- ``tile_error_seen`` is set by any error tile, and is cleared by writing
  0x0000_0100. The error tile itself is marked by ``ret<c>_err``.
- ``axi_error_seen`` (release 1.1) is set by any read beat with an error
  response, and is cleared by writing 0x0000_0200 (section 10).
- ``table_busy[c]`` tells when copy ``c`` can be loaded again (section 8).
- ``engine_idle`` shows which engines hold no tile.
- ``index_invalid`` is 1 when the fine index has not been loaded since the
  last ``rst_n`` or BIST start.
- ``bist_busy`` and ``bist_done`` follow a BIST run.

A STATUS read during ``rst_n`` ends with ERROR (WDC Interface, section 6.7).

10 Error log
============

Release 1.1 adds an error log to the top, which tells a fault handler which
tile came back as an error tile first, how many did, and whether the memory
system answered a read with an error. The register map is given in WDC
Interface, section 4.1, the fields and their timing in sections 4.2 and 4.6,
and the outcome of events that meet on one register in section 6.10. The
following table gives the addresses that differ between the releases.

.. list-table::
   :header-rows: 1
   :widths: 16 22 31 31

   * - Address
     - Register
     - Release 1.0
     - Release 1.1
   * - 0x0000
     - ID
     - 0x5744_4301, revision 1
     - 0x5744_4302, revision 2
   * - 0x0004, bit 9
     - STATUS, ``axi_error_seen``
     - Reserved, reads 0 and ignores writes
     - W1C, set by a read beat with an error response
   * - 0x0008
     - ERRLOG
     - Outside the map, reads and writes end with ERROR
     - Read only, cleared by its read. Cluster and tile number of the first
       error tile since the last read
   * - 0x000C
     - ERRCOUNT
     - Outside the map, reads and writes end with ERROR
     - Read only, cleared by its read. Error tiles returned since the last
       read, saturating at 0xFFFF

Software tells the releases apart by the ID register's revision. A fault
handler takes the log as follows:

1. Read ERRLOG. When its bit 31 is set, bits 25:24 give the cluster and bits
   10:0 the tile number (``req<c>_tile``) of the first error tile since the
   last read. The read clears ERRLOG.
2. Read ERRCOUNT. Bits 15:0 give the error tiles returned since the last
   read, and the read clears it. A count of 0xFFFF has saturated, and tiles
   beyond it were not counted.
3. Read STATUS. When ``axi_error_seen`` (bit 9) is set, the memory system
   has answered a read beat with an error. Write 0x0000_0200 to clear it, or
   0x0000_0300 to clear ``tile_error_seen`` (bit 8) with it.

No write is needed to clear ERRLOG or ERRCOUNT, and writes to them are
ignored. Each read clears its register at the clk edge at which it is
executed, and an error tile that the read does not return is kept for the
next read (WDC Interface, section 4.6). The counts read therefore add up to
every error tile returned unless the count saturates, and the first error
tile returned after a read of ERRLOG is logged for the next one.

``rst_n`` clears ERRLOG, ERRCOUNT and ``axi_error_seen``. ``hresetn`` alone,
``trst_n`` and a BIST run leave them. Note that a read of ERRLOG or ERRCOUNT
in flight when ``hresetn`` is asserted clears its register if the clk side
has already executed it, although its response is lost. What that read
returned is then lost to software.

11 Restrictions
===============

Integration must not do the following:

- Route over the block. It uses M1 to M7 for its signals, M7 also for the
  top's wires across the engine rows, and M8 and M9 for its mesh, over its
  whole outline. Only the bump pads land on its M9 straps.
- Place cells or wires against the outline. The block's core fills its
  outline, so its rails and straps run to its edges. Chip cells keep a halo
  around it, as the top keeps 1.08 um around each engine.
- Change the bump array or the pads over the block (section 4).
- Clock the chip's registers at the ports to the block's clock pins instead
  of to the insertion delays of section 3.
- Tie ``test_mode`` or ``scan_en`` high outside test, or leave ``trst_n``
  floating.
- Start BIST while the clusters hold their ready low, since the run waits
  until the block is empty.
- Read ERRLOG or ERRCOUNT of release 1.1 or 2.0 other than in the fault
  handler, for example in a debugger's register dump, since each read clears
  its register.

12 Estimates and unchecked items
================================

The following figures are estimates:

- The SRAM macros have typical timing views only. Every path that touches an
  SRAM is timed with a derate of 10% against the 5% of other cells, and its
  slack is an estimate.
- The SRAMs' power is what their typical Liberty views and the
  specification's estimates (WDC Specification, section 11) give, so the
  power and the IR drop of both levels are estimates.
- The top's IR analysis draws each engine's whole current at the middle of its
  M6 supply pins rather than at its cells, and the engine's analysis feeds its
  M6 pins as ideal supplies. The two drops are added.
- The power analysis takes its activity from a simulation without cell
  delays, so glitch power is left out.

The following checks were not run, or ran only in part:

- Crosstalk is not repaired. The layout tool's crosstalk repair is turned
  off (run 006), and no noise analysis is run. A bound on crosstalk delay
  (``make crosstalk``, run 012) fails at both levels and in both releases,
  and its failing paths are open items (WDC Results, section 6.4).
- The gate-level benches carry no timing. Sign-off's gate-level runs and the
  project's netlist checks (scan shift, memory BIST and the four-state reset
  check) simulate without delays and check function only, and timing rests on
  the static analysis.
- No flat LVS is run beyond sign-off's. The kit has no LVS deck, so sign-off
  traces the metal and vias of the GDS to the cells' pins and extracts no
  device. At the top it traces the wires to the engines' pins and does not
  check inside them, which the engine's own run does.
- The DRC deck ran on a sample of windows, 281 of the top's 1,404 and 36 of
  the engine's 176. Markers of the rules that stock blocks also break are not
  judged. Run 012 drew further samples of the released layouts of both
  levels (WDC Results, section 6.5).
- The kit has no antenna rules, so no antenna check is made.
- Equivalence is proved with ``scan_en`` and ``test_mode`` low, and the scan
  outputs are not compared. The chains are checked by the shift simulation.
- The ten cycles that the scan outputs have outside shift rest on the
  tester's strobe timing (WDC Specification, section 13). The top's scan
  shift bench asserts that timing for its own tester sequence
  (``SCAN STROBE``, with a fault target that must fail); a chip tester's
  program is not checked.
- Release 1.1's whole sign-off run (run 013) passed every check, the goal
  on the ECO's cell budget, power, IR drop, DRC, LVS and the gate-level
  runs included, and the project's own checks passed on its layout and
  netlist. The power and IR drop of WDC Results, section 3, are those of
  release 1.0; section 6.6 gives those of release 1.1.

The top's whole sign-off run reads the engine's hand-off LEF, its Liberty
view of each corner and its GDS, so its LVS, DRC and timing stand for their
agreement with the top. Its LVS traces the top's wires to the engines' pins in
the merged GDS, its DRC runs on that GDS with the engines' layout inside, its
timing uses the engine's Liberty views, and its macro check finds the LEF, the
Liberty pins and the layout's use of them alike. By the sign-off command's own
account, that run does not judge flat timing, the engine's Liberty against the
engine's layout, or whether the budgets of the two levels match. The
project's own flat timing check covers the first (WDC Results, section 1). The
other two rest on the hand-off flow, which writes the engine's Liberty views
from its extracted layout and its func-mode constraints, and on the engine's
own port budgets. The top times all four modes with these views.

13 Hand-off views
=================

Each release has its own hand-off folder of the top, written from that
release's final routed database. Releases 1.0 and 1.1 share the engine's, and
release 2.0 has an engine folder of its own. The following table gives the
folders and the make targets that write them.

.. list-table::
   :header-rows: 1
   :widths: 14 20 33 33

   * - Release
     - Make target
     - Top
     - Engine
   * - 1.0
     - ``make handoff``
     - ``build/wdc_top/final_layout/handoff``
     - ``build/wdc_engine/handoff``
   * - 1.1
     - ``make handoff-eco``
     - ``build/wdc_top/eco_layout/handoff``
     - ``build/wdc_engine/handoff``, that of release 1.0
   * - 2.0
     - The release 2.0 layout flow
     - ``build/wdc8_top/final_layout/handoff``
     - ``build/wdc8_engine/handoff``

Nothing in them is committed. A ``SHA256SUMS`` file in each folder lists
exactly the files handed off. Each folder holds the same 12 files, with NAME
the level's name (``wdc8_engine`` and ``wdc8_top`` in release 2.0):

=========================  ====================================================
File                       Content
=========================  ====================================================
``NAME.gds``               Merged layout with the cells' layouts, every row
                           filled with filler and decap cells; the top's holds
                           its six or eight engines. No metal fill is added: the kit's
                           deck has no density rule
``NAME.lef``               Abstract: outline, pins and the blockage of every
                           layer the level uses
``NAME_SS.lib``,           Timing views at SS, TT and FF, each written in a
``NAME_TT.lib``,           session with its corner alone, from the constraints
``NAME_FF.lib``            without driving cells
``NAME.v``                 Final netlist with scan, lockup latches, clock gates
                           and BIST
``NAME.spef``              Extracted parasitics; the kit has one RC set, which
                           serves every corner
``NAME_func.sdc``,         Constraints of each mode, written from the committed
``NAME_shift.sdc``,        SDC on the extracted layout, with the port budgets'
``NAME_capture.sdc``,      reference registers resolved
``NAME_mbist.sdc``
``NAME_scan.stil``         Scan description: every chain with its ports, length,
                           order of flops and lockup latches, and the held
                           inputs of each mode, traced from the final netlist
=========================  ====================================================

The scan description is traced from the netlist by
``scripts/scan_description.py`` and compared with the scan stitcher's order,
which in release 1.1 is the order file of the spliced database. ``make
handoff`` also runs its fault target (a cut scan-in pin, a swapped order and
a wrong hold must each fail). ``make handoff-eco`` runs one of its own, in
which the order file of release 1.0 and a cut scan-in pin of a spliced chain
must each fail.

The scan descriptions of release 2.0 are traced from its final netlists. The
top's names all 56 chains, with the engine chains that its scan ports reach. The top's whole sign-off run of release 2.0 reads the
engine views of ``build/wdc8_engine/handoff``, as in section 12.

14 Release 2.0
==============

14.1 Differences from release 1.x
---------------------------------

Release 2.0 is the top of release 1.1, error log included, at eight engines in
a new outline. Its function, port protocols, register map, timing budgets,
resets and test modes are those of release 1.1. The following table gives
what a chip that takes release 2.0 in place of release 1.x must change.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Item
     - Release 1.x
     - Release 2.0
   * - Hard macro
     - ``wdc_top``, 534.82 x 256.77 um (137,325 um2)
     - ``wdc8_top``, 594.59 x 298.35 um (177,396 um2), another area than
       the die plan's committed one
   * - Engines and macros
     - 6 engines, 24 SRAM macros
     - 8 engines, 32 SRAM macros
   * - Throughput
     - 24 weights per cycle, two or more clusters requesting
     - 32 weights per cycle, three or more clusters requesting
   * - Pins
     - Section 2
     - Section 14.2, on the same edges, with other places
   * - ``clk`` pin
     - South edge, x = 253.1 um
     - South edge, x = 311.34 um
   * - Scan chains
     - 44, ports 0 to 43
     - 56, ports 0 to 55, top chains on 48 to 55
   * - JTAG IDCODE
     - 0x15DC_0001
     - 0x15DC_8001, part number 0x5DC8
   * - ID register
     - 0x5744_4301 (1.0), 0x5744_4302 (1.1)
     - 0x5744_0803, engine count 8 in bits 15:8, revision 3
   * - STATUS after reset
     - 0x003F_0001
     - 0x00FF_0001
   * - MBIST_STATUS
     - Bits 7:6 and 39:32 read 0
     - Every bit has its engine and macro
   * - AXI IDs
     - 0 to 5, up to 216 bursts outstanding
     - 0 to 7, up to 288 bursts outstanding
   * - Full load
     - About 250 mW (run 011)
     - 327.44 mW on the workload at TT (run 019), estimate

Software tells the releases apart by the ID register (WDC Interface, section
4.7) and the JTAG chain by the IDCODE's part number (section 5.1 there).
Software that loads the block, handles its error log or runs BIST through the
TAP needs no other change, except that it reads eight done bits and 32 fail
bits of MBIST_STATUS and eight ``engine_idle`` bits.

The figures of release 2.0 in this section are derived in WDC Specification,
sections 9.4 to 11, where they are not given as measured on the routed
layout of run 019. A chip takes every place and outline from the hand-off
LEF of release 2.0 (``build/wdc8_top/final_layout/handoff``).

14.2 Pins
---------

The pins of release 2.0 stand on the edges of release 1.x, as WDC
Specification, section 9.6, gives. The following table gives them by edge.

.. list-table::
   :header-rows: 1
   :widths: 9 8 83

   * - Edge
     - Pins
     - Content
   * - North
     - 580
     - Request and return ports, 145 pins for each cluster. Cluster ``c``
       lies above engine column ``c``, at about x = 35.1 + 141.46c to
       166.7 + 141.46c um
   * - South
     - 197
     - AXI read channels (195 pins), with ``clk`` and ``rst_n`` at x about
       313 um, below the channel between engine columns 1 and 2
   * - West
     - 234
     - JTAG (5 pins), AHB-Lite with ``hclk`` and ``hresetn`` (115), and
       ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` (114)
   * - Over the block
     - 2
     - ``VDD`` and ``VSS`` on the straps of the power mesh (section 14.3)

The engine's pins lie inside the block and are reached only by the top. They
are all on its 131.6 um interface edge in the three groups of release 1.0, and
its supply pins are about 23 VDD and 23 VSS straps on M6.

14.3 Clocks, power and bumps
----------------------------

The three clocks and their sources are those of section 3. The ``clk`` pin
is at the centre of the engine array, x = 311.34 um on the south edge
(the array's centre is at 312.33 um), and not at the die's centre, so that
the tree reaches the west and east engines alike (WDC Specification,
section 10). The mean clk arrival at the top's port registers, to which
the chip's registers at the ports are clocked as in section 3, is
565.2 ps at SS, 417.8 ps at TT and 331.6 ps at FF in run 019. The figures of release 1.x do not apply to it.

The bump array over release 2.0 has 11 columns and 5 rows at a 50 um pitch,
centred on the outline (x = 48.0 + 50i, y = 49.1 + 50j um), 55 bumps with VDD
where ``i + j`` is even (28 VDD, 27 VSS). The mesh keeps the straps of
section 4 over the new outline. The IR-drop limit and its shares of 0.3% in
the engine and 2.1% in the top are those of release 1.x. Full load is
327.44 mW on the workload at TT (an estimate), and the static drop of the
routed top is 1.647% (VDD) and 1.599% (VSS) of the top against its 2.1% share, with the engine's 0.171% and 0.169% (run 019).

14.4 Scan and BIST
------------------

Release 2.0 has 56 chains, 6 in each engine and 8 at the top, numbered as in
WDC Interface, section 1.6. Each chain is within 10% of its level's mean,
with the lockup latches of release 1.0. The engine chains hold 1,374 or 1,375
flops, as in release 1.0, since the engine RTL is the same. The top's chain
lengths, their lockup latches and which of them invert come from the STIL
description of the release 2.0 hand-off, which the tester takes.

The memory BIST of release 2.0 tests its 32 macros in one run through the TAP,
by the steps of section 6.2. In step 4 the tester reads MBIST_STATUS until
the done bits of all eight engines are set, and in step 5 the block passes
when all 32 fail bits are 0.

14.5 Checked and unchecked items
--------------------------------

Run 019 measured the outline, pins, macro places, insertion delays, cell
counts and IR drop of release 2.0 on its routed layouts, run 018 its
request latency of 10 cycles and run 027 its throughput of 32.00 weights
per cycle. Run 023 built both levels again from a fresh clone, byte for byte
the same, and gave the same figures. The following items stay open:

- The crosstalk bound fails at both 2.0 levels (run 019): the engine's
  setup at coupling x2.0 by 79.3 ps, the top's by 276.9 ps and its hold at
  x0.0 by 7.2 ps. The read-data broadcast's spacing rule of WDC
  Specification, section 9.5, left the router with 78,308 markers and was
  taken out (run 017). The engine's hold at its SRAM write data is met.
- The top's setup (+1.0 ps), hold (+8.0 ps) and port skew (49.8 ps of
  50 ps) pass with thin margins (run 019).

15 Release 2.1
==============

Release 2.1 lays out ``wdc8_engine`` and ``wdc8_top`` again (WDC
Specification, section 9.7). Its ports, pin edges, register map, ID register,
IDCODE and test access are those of release 2.0, and a chip takes its outline
(596.97 x 299.97 um, its engine 131.81 x 122.31 um) and pin places from its
own hand-off LEF (``make handoff-wdc8``). The table status mend of WDC
Specification, section 3.5, enters its routed top as a functional ECO, so
the outline and pins stay those of run 030. Its sign-off state is given in
WDC Results, section 9. Its top RTL changes five behaviours
at the ports and status registers, which WDC Specification, section 3.5,
lists with what the earlier releases do instead. These notes and WDC
Interface give the behaviour of release 2.1.

A chip that takes release 1.0, 1.1 or 2.0 must also observe the following:

- At most one cluster holds its return ready low for long. Two clusters that
  stop taking their tiles can hold every reorder slot, and the other
  clusters' requests then wait.
- ``rst_n`` stays high from the BIST start until MBIST_STATUS has been read
  in step 4 of section 6.2, because a ``rst_n`` in between can clear the fail
  bits while the TAP still shows the run done, and a failed run then reads
  as passed.
- A request, return beat or AXI handshake can still complete at the first
  rising clk edge after ``rst_n`` falls, and belongs to the traffic that the
  reset discards.
