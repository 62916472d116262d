.. ============================================================
.. design_review.rst  Review findings of the WDC plan
.. ============================================================

==================
WDC Design Review
==================

1 Findings
==========

The plan of the block was reviewed before any design work by working concrete
cases through it. Findings R1 to R15 come from that review, and S1 to S6 from a
second reading of the plan. A1 was found by reasoning from the cell counts of
the first synthesis, which changed the engine count. E1 to E5 come from the
same kind of review of the plan of release 1.1, the error log made as an ECO
on the released top, before its design work. D1 to D5 come from the review of
the plan of release 2.0, the eight-engine derivative, before its design work.
X1 to X5 come from the review of the plan of release 2.1, the crosstalk and
margin release of the eight-engine levels, before its design work. P1 to P5
are faults found at the eight-engine top's ports after release 2.0 and
checked against the requirements, the specification, the interface,
IEEE 1149.1, AXI4 and AHB-Lite; every release up to 2.0 has them, and
release 2.1 fixes them (WDC Specification, section 3.5).
D1 leaves the plan as it was and is kept with its reason. Every case held for
the design as it then stood. The table below gives each failing case, its severity, the
fix or the reason for none, and the test or run that covers it.

Testbench runs are named by their plusargs (``+test=NAME``). ``make test``
runs every one of them on the RTL, and ``make signoff`` runs them again on
the RTL and on each level's netlists from random starts. Unless a row says
otherwise, the sign-off checks and the project's own checks that it names run
in ``make signoff``, and its figures come from run 007 of the run records. A
row says so where a covering item runs in neither ``make test`` nor ``make
signoff``.

Rows E1 to E5 name the items of release 1.1. The testbench runs
``+test=errlog_*`` come from the release 1.1 testbench patch, which make
applies to a copy of the testbench, and ``make test`` runs them. The ECO is
made by ``make eco-routed``, signed off under the configuration
``wdc_top_eco`` by ``make signoff-wdc_top_eco``, and checked on its layout by
the project's own checks in ``make eco-checks``. Their figures come from run
013 of the run records, the run of record of release 1.1.

Rows D1 to D5 name the items of release 2.0, whose levels ``wdc8_engine`` and
``wdc8_top`` are signed off by ``make signoff-wdc8_engine`` and ``make
signoff-wdc8_top``. The runs that cover them are runs 016 to 019 of the run
records: the first synthesis and the engine's placement (016), the top's
placement, global route, crosstalk bound and port skew (017), the bench with
its coverage and mutants (018), and the run of record of release 2.0 (019).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The last tile of a group took its length from the next group's base,
       which the dispatch did not carry. Tile 31 then fetched about 1 MB into a
       2 KB buffer and the block stopped, for 64 of the 2,048 tiles.
     - Serious
     - Each coarse-index entry holds its group's length, which ends the
       group's last tile. The first tile of a group has offset 0, a second
       fine-index read fetches an offset from the next word, and a length of
       0, over 67 units or below zero is a format error.
     - test=formats, tiles 31, 32, 39 and 2047, corrupted index entries and
       a corrupted group length
   * - R2
     - One 26-beat tile returned back to back filled the 4-beat fill FIFO at
       beat 8, while the full flag reached RREADY 2 to 3 cycles late with 3
       beats in pipeline registers, so beats were lost. RREADY decoded from
       RID was also a pin-to-pin path of 170 ps.
     - Serious
     - A credit counter per engine at the top's read register,
       ``m_axi_rready`` from a flop with a two-entry skid buffer, a credit
       from each engine per drained beat, and a skid buffer or credits wherever
       a valid/ready interface passes a pipeline register.
     - test=axi, bursts held and returned back to back to one engine, random
       ``arready`` and ``rvalid`` gaps and a check that no beat is lost.
       Sign-off timing of the top's port budgets in every mode, in which the
       AXI ports have +122.9 ps of setup at SS in func (run 007)
   * - R3
     - Eight engines fetching in step wait for 208 beats behind 100 cycles of
       latency, end near cycle 308 and stay in step at about 27 weights per
       cycle.
     - Serious
     - One 64-byte burst per engine every 8 cycles, oldest fetch first. The
       throughput model then showed that engines started apart lose decode
       cycles with a 4-beat fill FIFO, and that a second tile per buffer makes
       it worse. The fill FIFO holds six beats with six credits.
     - test=workload, ``weights_per_cycle`` of 24.00 in run 027, held by the
       top's sign-off goal. The throughput model (run 002 of the run
       records) runs only with ``make throughput``, outside ``make test``
       and ``make signoff``
   * - R4
     - A write posted into an asynchronous FIFO in the 5 to 7.5 ns before
       the hclk side saw ``rst_n`` got OKAY and was then cleared. With
       ``hresetn`` alone the write pointer jumped to zero, not a Gray step, and
       the clk side could apply a stale entry.
     - Serious
     - A non-posted handshake for every clk-domain access, HREADYOUT low until
       the clk side acknowledges, ERROR for an access that meets a clk reset,
       each side's reset synchronized into the other, and minimum reset
       lengths that clear the handshake.
     - test=resets, each reset alone during traffic and index writes, each
       reset at its minimum length, and an access in the first cycle after
       each reset
   * - R5
     - With tck stopped and ``trst_n`` low at power-up, synchronous-reset TAP
       flops kept their power-up values, so BIST could start during traffic
       and overwrite the fine index. A start left high ran BIST again after
       ``rst_n``, and start and the 40 status bits crossed with no
       synchronizer.
     - Serious
     - TAP flops cleared asynchronously by ``trst_n`` and kept off the chains,
       start through a two-flop synchronizer acting on its rising edge with the
       edge register reset to 1, done synchronized into tck and qualifying the
       fail bits, request ports closed during BIST, and ``index_invalid`` set
       by BIST.
     - test=jtag, BIST with tck stopped during ``trst_n`` and BIST followed by
       ``rst_n`` with the start bit left high. Sign-off's crossings check,
       which passes with the BIST start and done synchronizers and the TAP
       reset listed (run 007). The four-state reset check on the netlists,
       last run on those of run 006
   * - R6
     - The first clk edge in reset cleared the clock-gate enables, so gated
       flops with a synchronous reset saw no edge and kept their power-up
       values.
     - Serious
     - The synchronized reset is ORed into every clock-gate enable.
     - test=resets with ``+verilator+rand+reset+2``, from random values.
       Sign-off's gate-level runs of every test from three random starts and
       from all ones, on the synthesized and the final netlists (run 007).
       The four-state reset check on the netlists, last run on those of run
       006
   * - R7
     - VDD and VSS on two 50 um grids offset by 25 um put bumps 35 um apart,
       against the 50 um pitch. A legal array halves each rail's bumps, and the
       drop of a stock mesh rises to near 3.7%.
     - Serious
     - One 50 um array alternating VDD and VSS, bumps fed as pad footprints on
       M9, an M8 and M9 mesh sized from that map, and the limit shared as 0.3%
       in the engine and 2.1% in the top.
     - Sign-off's IR check at both levels with the workload's power: 0.237%
       in the engine and 1.837% in the top at full load (run 007)
   * - R8
     - An outline set at 56% on the first placement ends near 65% to 74%
       after SRAM-input hold buffers (about 2,100 cells), scan hold buffers,
       the clock tree and repair.
     - Serious
     - Utilization is measured on the routed layout by the project's own
       script, and the first placement starts near 47%.
     - The floorplan check of ``make test``, which holds the placed engine
       to 56%. The utilization check on the routed engine, which reads
       56.08% in run 007, 0.08 points over, and stands as an open item
   * - R9
     - The four lanes complete a word in the same cycle, which is four writes
       to a single-port macro.
     - Minor
     - A second packing register per lane and four consecutive writes.
     - test=workload, cycles per tile
   * - R10
     - Reorder writes take a quarter of the port, so one return port carries
       at most 0.75 beat a cycle while its engine decodes.
     - Minor
     - The specification states how many clusters the sustained rate needs,
       and the workload uses all four.
     - test=workload
   * - R11
     - A stream was said to fit in under half a buffer, but a raw stream is
       1,040 bytes and a coded one can reach 1,072.
     - Minor
     - Text corrected. No unit relies on half a buffer.
     - test=formats, raw tiles
   * - R12
     - Requests carry only a tile number, so the table select had no source.
     - Minor
     - Bit 0 of each BASE entry is the group's table select, and layers start
       on group boundaries.
     - test=formats, two layers with different tables in flight
   * - R13
     - A configuration write and a lookup can meet on the single-port
       fine-index SRAM.
     - Minor
     - Lookups win and the gathered word waits. The outcome is stated in WDC
       Interface, section 6.3.
     - test=traffic, FINE writes during traffic
   * - R14
     - A cluster holding its ready low could hold all 32 slots, and an
       engine's return streamer stuck on it delayed the other clusters.
     - Minor
     - At most 16 slots per cluster, and a read pointer per slot so that the
       streamer serves another released slot.
     - test=traffic, one cluster held while the others run and its 18-tile
       limit. The protocol model with one cluster frozen runs only with
       ``make model``, outside ``make test`` and ``make signoff``
   * - R15
     - Choosing the engine count by area was proposed.
     - Minor
     - None. The requirements give no absolute area, and the count is set to
       come nearest 209,000 cells.
     - The synthesis of both levels in ``make signoff``, whose cell counts
       the size check of each run reports (33,035 in the engine and 35,422 in
       the top in run 007, buffers and ties aside, and 233,632 over the top
       and its six engines). Run 001 of the run records gives the first
       counts
   * - S1
     - Each substream of a tile holds 96 escapes of 19 bits, then 160
       one-bit codes, 7.75 bits per weight, so the tile is stored coded. The
       lanes then need 76 bits a cycle against the port's 64, the shortfall
       reaches 1,152 bits against 512 bits of lane FIFOs, and lanes that must
       take a symbol every cycle decode stale bits.
     - Serious
     - All four lanes stall together when any lacks a complete symbol, and the
       encoder stores raw any tile that would stall. Lane FIFOs of three words
       for the current tile and four for the next keep every tile that obeys
       the encoder's rule from stalling.
     - test=formats, the lane-stall tile (96 escapes and then 160 one-bit
       codes in each lane) decoded correctly with stalls. The reference
       model's self-test of the encoder rules (``make model-check``, part of
       ``make test``)
   * - S2
     - Stalled clusters hold all 32 slots with layer B tiles, and a layer A
       request waits in its port queue, where no engine knows its table
       select. Copy 0 reads unused, software loads layer C into it, and the
       tile is decoded with the wrong table without an error.
     - Serious
     - Each request's table select is read in the cycle after its
       acceptance and carried to the engine. ``table_busy`` is formed at the
       top and counts every accepted request against its own copy until its
       last beat has left the port.
     - test=traffic, ``table_busy`` with a held tile and with a request
       waiting for a slot
   * - S3
     - ``hresetn`` alone falls just before a clk edge while a coarse-index
       write is in the clk side of the crossing. The asynchronously asserted
       reset clears the address and data flops but not the strobe, so entry 0
       is overwritten with 0.
     - Serious
     - Each side's image of the other reset is synchronized on both edges, the
       crossing's data registers are held until the other side has seen the
       handshake fall, and the minimum reset lengths count these
       synchronizers.
     - test=resets, ``hresetn`` and ``rst_n`` alone in each clk cycle of a
       BASE write, with the write found whole or dropped and no other entry
       changed. Random start states with ``+verilator+rand+reset+2``
   * - S4
     - Layer A fills groups 0 to 31 and layer B groups 32 to 63. Layer C,
       loaded elsewhere into groups 0 to 31, takes tile 1023's length from
       ``base[32]``, over 67 units, and a valid tile returns a format error.
     - Serious
     - Each coarse-index entry holds its group's length (GLEN), which ends the
       group's last tile.
     - test=traffic, layers in groups 0 to 5 and 58 to 63 each ended by its
       own GLEN. test=formats, a corrupted group length
   * - S5
     - The BIST enable, a scan flop, was held by case analysis in capture, so
       its select paths through four macros' multiplexers were never timed at
       1.0 GHz, although launch-off-capture patterns toggle it.
     - Serious
     - The BIST enable is held only in mbist, and is timed at 1.0 GHz in func
       and capture.
     - Sign-off timing of the engine in capture mode, with the BIST enable
       free: +25.3 ps of setup at SS and +10.0 ps of hold at FF (run 007). The
       early sign-off run of ``make test`` holds the capture constraints
   * - S6
     - A BIST start with a finished tile held in a reorder buffer and another
       in decode overwrote both, and the cluster later received BIST
       background as weights with ``ret<c>_err`` low.
     - Serious
     - A BIST start closes the request ports, lets every accepted tile
       return, and starts the memory tests only when the block is empty,
       decided from the top's own state.
     - test=jtag, BIST started while a finished tile waits for ready and
       while two requests are dispatched. The protocol model's memory-test
       checks run only with ``make model``, outside ``make test`` and ``make
       signoff``
   * - A1
     - The first synthesis counted 32,419 cells in an engine and 31,650 in the
       top. Eight engines then total 291,000 cells, 39% over the 209,000
       cells committed for the block in the die plan.
     - Serious
     - ``NUM_ENGINES`` is 6, the count whose total comes nearest 209,000
       cells, with 24 macros and 24 weights per cycle. The floorplan has two
       rows of three engines. The sign-off limits hold the throughput at 24
       weights per cycle, six engines at four each.
     - The top's sign-off run, whose levels check counts the six engines
       (233,632 cells over all levels in run 007). Run 001 of the run records
       gives the counts that set the engine count. The top's floorplan check,
       which also holds the two rows of three and the mirrored north row, runs
       only with ``make top-placed``, outside ``make test`` and ``make
       signoff``
   * - E1
     - With ERRLOG's valid bit W1C and ERRCOUNT cleared by a write, a handler
       reads both, and its clearing writes reach the clk domain 10 to 40
       cycles later through the crossing. An error tile returned in between
       is counted but not logged, since the log is still valid, and is then
       cleared from both, so it appears nowhere. One that lands on the
       clearing edge is kept by set-wins and counted twice.
     - Serious
     - Both registers clear on read, at the clk edge at which the crossing
       executes the read, and a capture or count at that edge becomes the new
       content. The outcome of every meeting of a capture, a read and a clear
       is stated in WDC Interface, sections 4.6 and 6.10.
     - test=errlog_*, with an error tile in every cycle from 4 before to 4
       after the sampled read of each register, at several phases, and the
       counts read summed against the error tiles returned. Any sample cycle
       between the access and its response is accepted
   * - E2
     - Logging at the transfer of beat 0 puts about a dozen enables on
       ``ret<c>_ready``, which arrives 0.5 ns into the cycle and starts the
       top's worst path (+23.5 ps of setup at SS in run 011), while new cells
       can only go into free sites.
     - Serious
     - The tile is logged and counted one cycle later from registered state:
       the return path's registered transfer and error flag, a beat counter
       per port, and the order-queue head, which still names the tile because
       a slot is freed only after its last beat has arrived.
     - The timing of ``make signoff-wdc_top_eco`` in every mode at SS and FF,
       with the slack of the ``ret<c>_ready`` paths before and after in run
       013. test=errlog_*, the capture one cycle after beat 0 on every port
   * - E3
     - About 300 new flops tied to the nearest released clock leaves multiply
       their load by four to five, break the clock slew limit, and delay the
       released flops on those leaves. That costs hold on untouched paths,
       where the released top has +10.7 ps at FF (run 011).
     - Serious
     - The new flops get clock leaves of their own, fed from the local tap and
       delayed to the local arrival, and the released leaves keep their
       sinks. Every path is timed and repaired in all modes at SS and FF, not
       only the touched nets.
     - The electrical, slack and clocks checks of ``make
       signoff-wdc_top_eco``, and its ``[frozen]`` clock-tree check, whose
       except list of the new leaves carries its reason (run 013)
   * - E4
     - Putting the new fields into the released read multiplexer makes
       ``rdata_q`` a changed register. The ECO then copies its cone, which
       reaches the 64-to-1 coarse-index read.
     - Minor
     - The new fields have a read register of their own, ORed into the read
       data after the released multiplexer.
     - The ``[frozen]`` figures of ``make signoff-wdc_top_eco``, with
       ``cells_added`` held to the 3,700 cells of WDC Weight Decompressor
       Specification, section 14.2. Its equiv and rtl checks, which prove the
       ECO netlist equal to the patched RTL (run 013)
   * - E5
     - The STIL description and the chain-balance check read the stitch
       stage's order file, so the STIL fails to trace the spliced chains and
       the balance check passes the release 1.0 lengths. An odd number of new
       flops, which have an inverted output only, flips a chain's inversion.
       The 264-flop table on one chain would make it 1,495 flops long against
       a limit near 1,395.
     - Minor
     - The ECO stage writes its own order file from the spliced database, the
       table is split over several chains, and the hand-off views, the STIL
       description and the project's own checks run on the ECO's layout.
     - ``make eco-checks`` on the layout of ``make eco-routed``: chain
       balance, scan shift through all 44 chains, and the STIL description's
       own fault target (run 013)
   * - D1
     - The requirements fix the engine utilization at 56% and commit the die
       area to it. Release 1.x fills that area with six engines, 137,325 um2.
       Eight engines at the same utilization take about 177,700 um2, 29% more.
     - Serious
     - None to the outline, because eight engines of the measured size need
       it and the requirements accept six engines for the committed die.
       Release 2.0 is stated as another outline with its own area, set by the
       same 56% rule, beside that of release 1.x (WDC Weight Decompressor
       Specification, section 9.5).
     - The ``die_area_um2`` goal of ``make signoff-wdc8_top``, at most
       180,000 um2 (run 019). ``make check-floorplan-wdc8_engine``, which
       holds the placed engine to its outline and utilization (run 016)
   * - D2
     - A 40 um spine has 833 M4 and 625 M6 tracks, 1,458 in all. Doubled
       spacing on all of its long buses, about 710 wires, takes about 1,420 of
       them before the M6 straps and the spine logic's own routing, and a
       45 um spine adds only 182.
     - Serious
     - The spacing rule goes only to the nets whose paths fail the crosstalk
       bound, first the read-data broadcast (about 136 wires). The other long
       buses are repaired by repeater pitch and driver size. The spine's width
       follows from a track count with the rule, the straps and the local
       routing (WDC Weight Decompressor Specification, section 9.5), and is
       judged at global route.
     - The global-route overflow of ``wdc8_top`` (run 017). ``make
       crosstalk`` at both levels, on the placed and routed top (run 017) and
       on the final layouts (run 019)
   * - D3
     - The crosstalk bound removes the coupling capacitance for hold, so its
       hold slack does not depend on spacing or shields. The misses of release
       1.1 would stay, -4.3 to -5.0 ps at the first registers of
       ``m_axi_rdata`` and ``req2_tile`` and -3.9 ps at the engine's SRAM
       write data (run 012).
     - Serious
     - The repair stage's hold margin on those endpoints covers the coupled
       share of their nets, and the bound confirms it.
     - The crosstalk bound's hold figures at FF in every mode, at both levels
       (``make crosstalk``, runs 017 and 019)
   * - D4
     - The plan put the top of release 2.0 at 42,000 cells without a count.
       If the whole 1.1 top (37,311 synthesized cells) grew by 8/6, it would
       reach 49,700 cells, within 2.5% of the 51,000 that sign-off allows.
     - Minor
     - The share that grows with the engine count (fetch state, age matrix,
       return inputs, order queues and tile table) is counted by module at the
       first synthesis. A count over the allowance is listed with its figure
       and is never met by cutting function.
     - The cells check of ``make signoff-wdc8_top`` (run 019). The first
       synthesis record, with the top's count by module (run 016)
   * - D5
     - The die's centre (x = 298 um) lies under engine column 1 (176.6 to
       308.2 um), not between columns 1 and 2, because the west column shifts
       the engine array east. A trunk from a clk pin there reaches the west
       engines sooner than the east ones.
     - Minor
     - The clk pin is at the engine array's centre (x = 313 um), below the
       channel between columns 1 and 2, and the trunk rises in that channel
       (WDC Weight Decompressor Specification, section 10).
     - ``make check-floorplan-wdc8_top``, which holds the clk pin's place, and
       the clock report's insertion delays at the eight engine clock pins
       (run 017)
   * - X1
     - The half registers of the read data stand at x 107 to 145 and 388 to
       427 um, and the feed rises near x 312 um, so each half's feed runs
       beside its branch for 67 to 80 um. With both under doubled spacing
       that stretch holds 528 return wires, 544 tracks of read data and 88
       of the configuration broadcast, 1,160 of 1,223 usable tracks, and
       leaves 63 to the spine logic.
     - Serious
     - Each half register gets its own M7 riser over the south engine row,
       directly below it, so only the branches run along the spine, and the
       track count is made for the worst stretch with both broadcasts (WDC
       Weight Decompressor Specification, section 9.5). In the 2.0 layout
       the skid buffer stands in the spine (x 190 to 309 um), not at the
       south edge, and the half registers' hold muxes stood up to 150 um from
       them (run 024).
     - Global-route overflow of ``wdc8_top`` and the crosstalk bound on the
       routed trials (runs 024 and 025)
   * - X2
     - Global route times with per-layer estimates and no coupling, detailed
       routing does no timing, and the first extraction is in the ECO stage,
       so a spacing rule moves no slack that the plan's judging point reads.
       Run 017's rule showed 2 edges of overflow at global route and 78,308
       markers after detailed routing.
     - Serious
     - Each candidate is routed to the end and extracted on a copy as the ECO
       stage extracts, with the bound's sessions on it. The bound's x1.0
       sessions were first set against sign-off: on the layout tool's own
       extraction they differed by up to 62 ps, and the 2.1 levels extract
       as sign-off does, from the DEF, in the ECO stage and for the final
       parasitics, after which they agree within 0.4 ps (run 024).
     - The run record of each trial with its bound figures (runs 024 and
       025)
   * - X3
     - Before the ECO stage the flow times func only, and shift meets hold
       only there. In 2.0 the ECO stage's first round added 1,820 hold cells,
       left an HB1xp67 driving 20 um of the spine, and one gate swap moved
       port skew from 42.9 to 49.8 ps.
     - Serious
     - The margin aims are read in all four modes on the ECO stage's first
       extraction and on the final one, the bound runs after the ECO stage,
       and the ECO stage's hold cells stay off the long spine nets and the
       nets under a spacing rule.
     - The run of record's figures in every mode before and after the ECO
       stage
   * - X4
     - The fix of ``ret<c>_ready`` into the return path's head clock gate was
       to be chosen on placed timing, which uses ideal clocks: the placed 2.0
       top met +44.4 ps where global route read -57.5 ps, because the gate is
       clocked about 200 ps before its registers. A gate at the port would
       also stand about 140 um from its feeder.
     - Serious
     - Both variants, the two-entry output buffer at each return port and the
       gate at the port, are built on copies through the tree stage and
       global route with propagated clocks, the feeder's distance included,
       and the choice is made there.
     - The run record comparing the two, and the sign-off slack of the
       ``ret<c>_ready`` paths
   * - X5
     - The 18 ps hold margin at the first registers of ``m_axi_r*`` and
       ``req*`` was in every 2.0 build, yet the bound's hold failed at
       -22.9 ps on 121 endpoints in one build and -7.2 ps on 22 in the next,
       with covered and uncovered endpoints in both.
     - Serious
     - The ECO stage times hold on sign-off's extraction with the coupling
       capacitance removed, as the bound does, in every mode, and repairs to
       the aim there. The bound confirms on the final extraction.
     - The bound's x0.0 sessions on the run of record

   * - P1
     - ``req<c>_ready``, ``ret<c>_valid``, ``m_axi_arvalid`` and
       ``m_axi_rready`` still showed their values from before the reset at
       the first clk edge after ``rst_n`` fell, and HREADYOUT stayed low for
       an hclk edge after ``hresetn`` fell, since they came straight from
       flops with synchronous resets.
     - Minor
     - Each output is gated with its synchronized reset, which is asserted
       at once.
     - test=resets, both resets falling mid-cycle in traffic and in a
       waiting access (run 028)
   * - P2
     - Two clusters that hold their ready low took all 32 slots, 16 each,
       and a third cluster's tile was never dispatched.
     - Serious
     - A cluster holds at most a quarter of the slots (8 of 32), the depth
       of its order queue.
     - test=traffic, clusters 0 and 1 held and a tile of cluster 2 within
       16 cycles of its time alone, and the slot-limit steps at the quarter
       (run 028)
   * - P3
     - ``table_busy`` read 1 for a copy with no tile in flight in the cycle
       after a dispatch into a slot last used by that copy, and in the last
       cycle before a slot is released, where its cluster counted with the
       select of its previous tile.
     - Minor
     - In the first cycle the slot counts only through the arbitration
       register, which holds its request's select (run 028). In the second
       the cluster's pending term does not count, and the slot counts with
       its own select (run 031).
     - test=traffic, STATUS read at every phase of the dispatches (run 028),
       and sampled from 6 cycles before to 1 cycle after each tile's last
       beat at every change of copy on all four ports (run 031)
   * - P4
     - The TAP loaded the MBIST_CTRL start bit and its instruction at the
       rising tck edge that leaves Update-DR and Update-IR, half a period
       late.
     - Minor
     - Both load on the falling tck edge, in flops cleared by ``trst_n``.
       The instruction's edge is not seen at any port, so only the start
       bit is tested.
     - test=jtag, request ports closed within five clk edges of the falling
       edge in Update-DR at 50 and 12.5 MHz (run 028)
   * - P5
     - ``rst_n`` cleared the BIST fail bits with the done bits, so
       MBIST_STATUS could show a failed run as passed while the TAP still
       saw the done bits.
     - Minor
     - The fail bits clear only at a BIST start.
     - test=bist, ``rst_n`` falling 8 ns before the capture edge of
       MBIST_STATUS after a failing run (run 028)

Status after the run of record of release 2.0 (run 019):

- D1: the 2.0 top's die is 177,396 um2, under its 180,000 um2 goal.
- D2: the spacing rule on the read-data broadcast left the detailed router
  with 78,308 markers after two passes and was taken out (run 017). The
  crosstalk bound fails on the top's setup at coupling x2.0 by 276.9 ps;
  the failing paths are listed by ``make wdc8-checks``, not repaired. D2
  stays open.
- D3: the engine's hold at its SRAM write data is met under the bound
  (+6.2 ps). At the top 22 endpoints fail it by up to 7.2 ps: scan inputs
  of the return paths' registers and first registers of request port 2
  (``g_port[2]``), despite the 8 ps of hold margin that the repair keeps at
  the first registers of ``m_axi_r*`` and ``req*``. D3 stays open at the
  top.
- D4: the 2.0 top synthesized to 40,509 standard cells, under the 51,000
  that sign-off allows (runs 016 and 019).
- D5: the clk pin stands at x = 311.34 um, the array's centre at 312.33 um,
  and the top's port skew met its limit at 49.8 ps (run 019). The clock
  report gives the arrivals at the port registers; the insertion delays at
  the eight engine clock pins are in the tree and global-route stages' logs
  (``cts.log``, ``global_route.log``), not in a committed report.

Status after the trials of release 2.1 (runs 024 and 025):

- X1: the read-data feed and branches pass the crosstalk bound without a
  spacing rule once the repairs size drivers and repeaters for the
  doubled coupling and the hold muxes stand at their half registers, so
  no rule is applied and the risers are not built. The skid buffer stands
  in the spine, not at the south edge (run 024).
- X2: every trial was routed to the end and extracted as sign-off
  extracts, and the bound ran on each (run 025).
- X3: the margins were read on the final extraction of each trial. The
  top's setup at x1.0 stays under the aim of +20 ps (+1.3 to +10.1 ps), so
  X3 stays open.
- X4: both variants were built through global route, and a third was
  taken: the gate at the centre of its gated registers with its enable
  logic beside it (run 025, section 4). The ready paths still miss the
  bound at x2.0 by up to 31.8 ps (trial K).
- X5: the ECO stage times hold at FF as extracted and with the coupling
  removed, in every mode, and the bound's hold sessions pass at both
  levels in trials C, G and H. In trial K one scan input into the AHB
  slave missed hold by 70.1 ps where its setup window is narrow.

Status after run 029:

- P1 to P5: each bench step of run 028 fails on release 2.0's RTL and
  passes on release 2.1's, and the whole sign-off runs of both 2.1 levels
  ran the bench with these steps. P4's instruction update is not tested,
  since no port shows it.
- X3: the top's setup at SS is +12.2 ps on sign-off's extraction, still
  under the aim of +20 ps, and its port skew 50.3 ps at SS, over the aim of
  45 ps and 0.3 ps over the limit. X3 stays open.
- X4: the ready path from ``ret2_ready`` into cluster 2's head clock gate
  is among the top's worst setup paths; the bound at x2.0 still fails at
  the top (60 endpoints, -76.6 ps).

Status after run 030:

- X3: the ECO stage moves the late port registers onto earlier leaves. The
  top's port skew at SS is 48.0 ps, under the limit and still over the aim
  of 45 ps, and its setup at SS +8.4 ps. X3 stays open for the aims.
- X4: ``ret2_ready`` into cluster 2's head clock gate is the top's worst
  setup path (+8.4 ps), and the bound at x2.0 still fails at the top (64
  endpoints, -76.7 ps).

Status after run 031:

- P3: the pending term of a released slot counts only from the edge that
  releases the slot. The new traffic step fails on the RTL before the
  mend and passes after it, and the mend enters the routed top as a
  functional ECO of 165 cone cells.
- X3: the top's setup at SS is +8.4 ps and its port skew 47.9 ps, as in
  run 030. X3 stays open for the aims.

Status after run 032:

- X4: the bound at x2.0 fails at 65 top endpoints (-76.7 ps). The 65th is
  the ECO's ``u_scheduler.table_busy_q[0]`` at -66.3 ps, which meets setup
  by +95.0 ps at x1.0.
- The 2.1 top's figures of the ECO layout are recorded, and both 2.1
  levels give SIGNOFF PASS in ``signoff run --release``.

Status after run 033:

- One ``make signoff`` from a fresh clone gave SIGNOFF PASS at four of
  the five levels, both 2.1 levels under ``--release``; the 1.1 top's
  whole run, the last in turn on the lock, was stopped before it ended.
  The 2.1 top's crosstalk bound at x2.0 (X4, 65 endpoints, -76.7 ps) is
  the one own check that fails, and stands in ``signoff/pending``.
