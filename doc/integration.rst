.. ============================================================
.. integration.rst  Chip integration notes for the WDC block
.. ============================================================

=======================
WDC Integration Notes
=======================

1 Block
=======

The WDC block is one hard macro, ``wdc_top``, of 574.6 x 255.7 um with six
engine partitions inside it. It sits between the compute array on its north
edge and the LPDDR5 memory controller on its south edge, and is configured over
AHB-Lite and tested over JTAG on its west edge. Its ports are given in WDC
Interface, section 1, and its timing budgets in WDC Specification, section 13.

2 Clocks
========

The block needs three clocks, listed below. They are asynchronous to each
other, and every crossing between them is inside the block.

=====  =========  ==========================================================
Clock  Frequency  Source
=====  =========  ==========================================================
clk    1.0 GHz    The memory controller's clock, the CK rate of the
                  LPDDR5-8000 channel. The AXI port runs on it.
hclk   400 MHz    The AHB-Lite fabric clock
tck    50 MHz     The JTAG chain. It may stop at any time.
=====  =========  ==========================================================

The ``clk`` pin is near the middle of the south edge, between x = 258 and
316 um, and ``hclk`` and ``tck`` are on the west edge. In scan
shift, clk and hclk are driven in phase at 100 MHz (section 6).

3 Resets
========

Each clock domain has its own active-low reset, asserted at any time and
released with the block's own synchronizers. The minimum low time of each is
given in WDC Specification, section 6.5, and what a reset of one domain alone
does in section 6.4. The following rules apply at chip level:

- ``rst_n`` is the memory controller's AXI reset as well, as AXI requires
  one reset for both ends of the interface.
- ``hresetn`` may be the fabric's reset. The block's hclk logic leaves reset
  through a two-flop synchronizer. The first two rising hclk edges after
  ``hresetn`` rises never take a transfer, the fourth and later always do,
  and the third depends on the phase of the release. The AHB master therefore
  places no address phase for the block before the fourth edge (WDC
  Interface, section 6.7).
- ``trst_n`` is released with ``tms`` high. It may be pulsed with tck
  stopped.
- At power-up all three resets are held low for their minimum times with clk
  and hclk running, and may then be released in any order.

After ``rst_n`` the coarse index, both code tables and STATUS are at their
reset values, and ``index_invalid`` is set. Software loads the block again as
in section 8 before the clusters request tiles. A reset of ``hresetn`` or
``trst_n`` alone leaves the loaded state and the traffic untouched.

4 Power and bumps
=================

The block has one supply, VDD, and ground, VSS. Both are fed from the chip's
bump array at a 50 um pitch over the block, alternating VDD and VSS. Over the
block's outline the array has 55 sites, whose places are given in WDC
Specification, section 11. The bumps land on the block's M9 straps, and the
block's grid runs from M9 down through M8 to M1.

The full-load power, the IR-drop limit and its share between the levels are
given in the same section. The power figure there is an estimate until
sign-off's power analysis of the workload replaces it.

5 Pins
======

The pins are grouped on three edges, as below. The east edge has none.

=====  =====  ================================================================
Edge   Pins   Content
=====  =====  ================================================================
North  580    Request and return ports, 145 pins for each cluster, cluster
              ``c`` over quarter ``c`` of the engine array from the west
South  197    AXI read channels (195 pins), ``clk`` and ``rst_n``
West   210    AHB-Lite (113), JTAG (5), scan and test (90), ``hclk`` and
              ``hresetn``
=====  =====  ================================================================

Every functional output is driven by a flop inside the block.

6 Test mode and scan
====================

The block has 44 scan chains, 6 in each engine and 8 in the top. Chain ``n``
runs from ``scan_in[n]`` to ``scan_out[n]``. Ports 0 to 35 carry the engine
chains (engine ``e``, chain ``k`` at port ``6e + k``) and ports 36 to 43 the
top's chains. The scan ports are timed against clk, with 4 ns outside the
block in shift and 20% of the clk period (0.2 ns) in the other modes. The
tester strobes ``scan_out`` only in shift, so outside shift the scan outputs
have ten clk cycles. The expected chain lengths are given in WDC
Specification, section 12.1.

The tester sets the modes as follows:

- Shift: ``scan_en`` and ``test_mode`` high, clk and hclk in phase at 100 MHz.
- Capture (launch-off-capture): ``scan_en`` low and ``test_mode`` high, with
  launch and capture pulses at 1.0 GHz on clk and 2.5 ns on hclk. The two
  clocks are asynchronous here, so paths between them are masked in the
  patterns.
- ``scan_en`` settles at least one shift period (10 ns) before the launch
  pulse.

``test_mode`` bypasses the reset synchronizers, so ``rst_n`` and ``hresetn``
act directly. In shift the tester may drive them in step with clk and hclk,
with 4 ns outside the block, and in capture it holds them high. ``scan_en`` is also the test
enable of every clock gate. The TAP is not on the chains, and ``trst_n`` is
held low during scan test so that no BIST start reaches the engines.

7 Memory BIST through the TAP
=============================

The memory BIST tests all 24 macros, four in each engine in parallel, and is
run through the TAP as follows:

1. Reset the TAP with ``trst_n``, or with five tck cycles of ``tms`` high.
2. Keep every ``ret<c>_ready`` high, so that the tiles in flight can drain.
3. Shift IR = 1000 (MBIST_CTRL), then shift DR = 0 and DR = 1. The rising edge
   of the start bit starts the drain and the run.
4. Shift IR = 1001 (MBIST_STATUS) and shift its 40-bit DR until bits 5 to 0
   are all 1. Bits 7 and 6 belong to absent engines and stay 0. A run takes
   about 2.6 us after the drain, and one scan of the register about 1 us at
   50 MHz.
5. The block passes when bits 31 to 8 are all 0. Otherwise each set bit names
   one failing macro (WDC Interface, section 5.3). Bits 39 to 32 read 0.
6. Shift IR = 1000 and DR = 0, so that the next run can be started.
7. Load the fine index again and clear ``index_invalid`` (section 8).

Over AHB, STATUS shows the same run through ``bist_busy`` and ``bist_done``.
The request ports are closed from step 3 until the run ends. The register
details are given in WDC Interface, section 5.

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
``c``, from the second clk cycle after acceptance until the tile has been
returned. Step 1 therefore needs no pause in the requests of the layer on the
other copy. A request keeps the select that it read at acceptance, so a BASE
entry's select is changed only while none of its group's tiles is requested or
queued. The ordering rules behind these steps are given in WDC Interface,
section 6.

A full load after ``rst_n`` is 1,024 FINE writes, 128 BASE and GLEN writes and
up to 56 TABLE writes. At about 7 hclk cycles a write it takes about 21 us.

9 Status polling
================

STATUS can be read at any time while the clk domain runs. Its bits are used as
follows:

- ``tile_error_seen`` is set by any error tile, and is cleared by writing
  0x0000_0100. The error tile itself is marked by ``ret<c>_err``.
- ``table_busy[c]`` tells when copy ``c`` can be loaded again (section 8).
- ``engine_idle`` is 0x3F when no engine holds a tile. Bits 23 and 22 belong
  to absent engines and read 0.
- ``index_invalid`` is 1 when the fine index has not been loaded since the
  last ``rst_n`` or BIST start.
- ``bist_busy`` and ``bist_done`` follow a BIST run.

A STATUS read during ``rst_n`` ends with ERROR (WDC Interface, section 6.7).

10 Hand-off views
=================

The repository's make builds the hand-off views of both levels: GDS, LEF,
Liberty for each corner, the netlist, SPEF and SDC. The top's GDS contains the
six engines.
