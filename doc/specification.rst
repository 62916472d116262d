.. ============================================================
.. specification.rst  Specification of the WDC weight decompressor
.. ============================================================

=========================================
WDC Weight Decompressor Specification
=========================================

1 Design
========

The WDC block serves 32x32 INT8 weight tiles to the compute array of an edge
NPU. Tiles are stored in LPDDR5 as canonical-Huffman streams. A compute tile
requests a tile by its number, in any order, and receives the 1,024 decoded
weights as 64 beats of 128 bits. Requests arrive on four ports, one for each
cluster of four compute tiles, and every cluster receives its tiles in the
order in which it requested them.

The streams are fetched over an AXI4 read master, decoded by six engine
partitions and returned through the top. Each engine decodes one tile at a
time with four decode lanes of one weight per cycle, so six engines sustain
24 weights per cycle. Tables, index and status are reached over an AHB-Lite
slave, and memory BIST is started and read through an IEEE 1149.1 TAP.

The block is built in ASAP7 at 1.0 GHz as two hardened levels. The top holds
logic only, and all 24 SRAM macros are inside the engines. The following table
gives the size of each level from the synthesis of the present RTL.

=========  =========  ==========  ======  =============  ===============
Level      Instances  Cells       Macros  Signal layers  Sign-off name
=========  =========  ==========  ======  =============  ===============
Engine     6          32,900      4       M1 to M6       ``wdc_engine``
Top        1          36,400      none    M1 to M7       ``wdc_top``
=========  =========  ==========  ======  =============  ===============

M8 and M9 carry the power grid.

The engine count is the top's parameter ``NUM_ENGINES`` (6 to 8). It is set
to the value whose total cell count comes nearest 209,000 cells, the size
committed for the block. The first synthesis counted 32,419 cells in an engine
and 31,650 in the top with eight engines (run 001 of the run records). The
totals are therefore 291,000 cells with eight engines, 258,600 with seven and
226,200 with six, and ``NUM_ENGINES`` is 6. The present counts give the same
choice (about 234,000 cells with six engines). Six engines at four weights per cycle
each are a configuration that the block's requirements allow, and the
sign-off limits hold the block to 24 weights per cycle (section 14).

Release 1.1 adds an error log to the top (section 3.3), which tells software
which tile came back as an error tile first, how many did, and whether the
memory system answered with an error. It is made as a functional ECO on the
routed top of release 1.0 (section 14.2). The engine is unchanged, and its
release 1.0 sign-off stands.

Release 2.0 is the eight-engine derivative that the requirements plan. It has
the engine RTL of release 1.x and the top RTL of release 1.1, error log
included, with ``NUM_ENGINES`` set to 8 (section 3.4). It therefore has 32
SRAM macros and sustains 32 weights per cycle. Its levels are ``wdc8_engine``
and ``wdc8_top``, each in an outline of its own (sections 9.4 and 9.5). The
following table gives the size of each level of release 2.0.

=========  =========  ===================  ======  =============  =================
Level      Instances  Cells                Macros  Signal layers  Sign-off name
=========  =========  ===================  ======  =============  =================
Engine     8          33,000               4       M1 to M6       ``wdc8_engine``
Top        1          49,700 (estimate)    none    M1 to M7       ``wdc8_top``
=========  =========  ===================  ======  =============  =================

The engine's synthesis for release 2.0 counts 33,046 cells (run 016), against
33,042 in release 1.0 (run 011), since its RTL is the same. The top's figure
is the upper estimate of section 14.3. Eight engines take about 264,000
cells, and the block about 314,000 with the top's estimate. The count follows
from the eight engines of the requirements and corrects the planned 209,000
cells. It is neither padded nor cut.

Release 2.1 lays out both eight-engine levels again with the crosstalk bound
designed in (section 9.7), and its top RTL changes five behaviours at the
ports and status registers (section 3.5).

2 Data format
=============

2.1 Tiles and return beats
--------------------------

A tile is 1,024 INT8 weights in row-major order, so weight ``n`` is row
``n/32``, column ``n%32``. Return beat ``b`` (0 to 63) carries weights
``16b`` to ``16b+15``, with weight ``16b+i`` in bits ``[8i+7:8i]``. A tile is
split into four substreams. Substream ``k`` (0 to 3) holds rows ``8k`` to
``8k+7``, which are weights ``256k`` to ``256k+255`` and beats ``16k`` to
``16k+15``.

2.2 Stream layout
-----------------

A tile's stream is a whole number of 16-byte units and starts on a 16-byte
boundary. Byte ``j`` of a unit is bits ``[8j+7:8j]`` of its AXI beat. In an
input buffer, word ``2u`` holds bytes 0 to 7 of unit ``u`` and word ``2u+1``
bytes 8 to 15, with byte ``j`` of a word in bits ``[8j+7:8j]``.

Unit 0 is the header, laid out as in the following table. Every header bit not
listed must be 0.

==========  ==========================================================
Bytes       Content
==========  ==========================================================
0 to 1      ``len0``, length of substream 0 in bits (little-endian)
2 to 3      ``len1``
4 to 5      ``len2``
6 to 7      ``len3``
8, bit 0    Raw flag
==========  ==========================================================

Substream 0 starts at byte 16. Substream ``k+1`` starts at the first 8-byte
boundary after the last bit of substream ``k``, so
``start[k+1] = start[k] + 8*ceil(len_k/64)``. The stream ends at the first
16-byte boundary after substream 3. A substream is read MSB first, byte by
byte, so bit 7 of its first byte is its first bit. A lane therefore
byte-swaps each 64-bit word into its window.

A raw tile has the raw flag set, every ``len_k`` equal to 2,048 and every
weight stored as its 8-bit value. Its stream is 1,040 bytes (65 units). A raw
substream declared shorter than 2,048 bits is malformed, and bits after its
256th byte are ignored.

2.3 Code table and symbol decoding
----------------------------------

Each layer has a canonical Huffman code over 65 symbols, the 64 values of its
table and one escape. Codes are 1 to 11 bits long. An escape code is followed
by an 8-bit literal, MSB first. The block holds two table copies, and every
group of 32 tiles names its copy (section 2.5).

A copy is described by three sets of values. ``limit[L]`` for ``L`` = 1 to 11
is a 12-bit value (0 to 2,048) that is the first left-justified 11-bit value
that is not a code of length ``L`` or less. ``limit[0]`` is 0 and the limits do
not decrease. ``first_index[L]`` is the 7-bit index of the first code of length
``L``. The escape code is given left-justified in 11 bits with its length
``esc_len``. The symbols are 64 values of 8 bits. The word layout of a copy is
given in WDC Interface, section 4.5.

One coded symbol is decoded as follows:

1. ``w`` is the next 11 bits of the substream, left-justified. Bits past
   ``len_k`` read as 0.
2. The length ``L`` is the smallest ``L`` with ``w < limit[L]``. If
   ``w >= limit[11]`` the tile is malformed.
3. If the top ``esc_len`` bits of ``w`` equal the top ``esc_len`` bits of the
   left-justified escape code, the symbol is an escape. The window then
   advances by ``esc_len + 8`` bits and the weight is the literal.
4. Otherwise ``index = first_index[L] + ((w - limit[L-1]) >> (11 - L))``,
   taken modulo 128, the window advances by ``L`` bits and the weight is
   ``symbol[index]``. An index over 63 is malformed.

The encoder writes ``esc_len`` 1 to 11. The field has 4 bits, and a copy whose
``esc_len`` is 0 or 12 to 15 has no escape. Step 3 then never applies, and no
literal is read. Every symbol is decoded by steps 2 and 4, so such a copy
decodes a code of at most 64 values, and a window at or above ``limit[11]`` or
an index over 63 is malformed as before. Note that an ``esc_len`` of 0 is not
an escape of no bits that every window matches. A tile coded with escapes and
decoded with a copy without escape is not found as malformed in general. Each
escape code is then decoded as a code of its length, which gives a table value
or an index over 63, and its literal is decoded as further codes.

A substream holds exactly 256 symbols. Bits between the end of its 256th
symbol and ``len_k`` are ignored. A substream whose symbols end past ``len_k``
is malformed.

2.4 Encoder rules
-----------------

A tile is stored raw when its coded stream would be longer than the 65-unit raw
stream, which is the case above 8 bits per weight. A tile is also stored raw
when, in some substream, the first ``k`` symbols use more than ``16k + 64``
bits for some ``k`` from 1 to 256, literals included. This is the lane-supply
rule. The input buffer's port delivers 16 bits a cycle to each lane, and a
tile that obeys the rule decodes without a stall. The decoder also decodes a
tile that breaks the rule, correctly but with stalls (section 4).

The smallest tile is 144 bytes (9 units), a header and four substreams of 256
one-bit codes. A coded tile is at most 65 units.

2.5 Addressing and fetch length
-------------------------------

Tile ``t`` belongs to group ``g = t/32``. The coarse index holds, for each of
the 64 groups, the base ``base[g]`` in 16-byte units (28 bits, byte address
bits 31 to 4), the table select ``tsel[g]`` and the group length ``glen[g]`` in
units (12 bits, at most 32 x 67 = 2,144). The fine index holds a 16-bit offset
``offset[t]`` in units for each of the 2,048 tiles.

The stream of tile ``t`` starts at byte ``16*base[g] + 16*offset[t]``, taken
modulo 2\ :sup:`32`, and its bursts continue modulo 2\ :sup:`32`. Its fetch
length in units is ``offset[t+1] - offset[t]``, except for the last tile of a
group (``t%32 == 31``), whose length is ``glen[g] - offset[t]``. Each
group's entry therefore describes its own layer's data, and groups of
different layers may lie anywhere in memory. The first tile of every group
must have offset 0. The block does not check this.

A fetch length of 0, one over 67 units, or a subtraction that goes negative is
a format error. Such a tile is not fetched. A fetch longer than the stream is
allowed up to 67 units, and the bytes after the stream are ignored.

Every tile of a group uses the table copy ``tsel[g]``, so a layer starts on a
group boundary. A request takes ``tsel[g]`` in the cycle after its acceptance,
and ``base[g]`` and ``glen[g]`` when it is dispatched (section 3.1).

2.6 Errors
----------

Each of the following makes a tile an error tile:

- a format error of the fetch length (section 2.5),
- an AXI read response other than OKAY on any beat of its fetch,
- a nonzero reserved header bit, or a raw substream shorter than 2,048 bits,
- a stream whose substreams end past the fetched length,
- an invalid code (``w >= limit[11]``, or an index over 63),
- a substream whose symbols end past its declared length.

An error tile is returned as 64 beats of zero with ``ret<c>_err`` high on every
beat, in its place in the cluster's order. A fetch that receives an error
response runs to its end. Every error tile is counted in ERRCOUNT, and the
first one since the last read is logged in ERRLOG (WDC Interface, section
4.6). Release 1.0 only sets ``tile_error_seen``.

3 Units
=======

3.1 Top
-------

The top contains the following units.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Request ports (4)
     - One valid/ready port per cluster, each with a two-entry queue. The
       table select of each queued request is read from the coarse index in
       the cycle after acceptance and kept with the request.
   * - Scheduler
     - Takes at most one request every three cycles, round robin among the
       clusters whose queue head can be dispatched, in increasing cluster
       number starting after the cluster last granted. It dispatches to the
       engine with the fewest occupied reorder slots that has a free slot
       (the lowest engine number among equals) and records the engine and
       slot in the cluster's order queue.
   * - Coarse index
     - 64 entries of base, table select and group length, in flops. The base
       and group length of the tile's group are read at dispatch.
   * - Order queues (4)
     - The request order of each cluster, ``NUM_ENGINES`` entries each, the
       most reorder slots that one cluster may hold. A cluster therefore
       holds at most a quarter of the slots, so clusters that stop taking
       their tiles always leave slots to the others.
   * - Return paths (4)
     - Pull the beats of the tile at the head of each order queue from its
       engine, one request per beat, and carry them over an AND-OR bus to an
       8-beat output FIFO at the cluster's port.
   * - AXI read master
     - Issues the engines' bursts, oldest fetch first, at most one burst per
       engine every 8 cycles and at most one address every two cycles, with
       ARID equal to the engine number. Read beats are routed by RID against
       a credit counter per engine, and ``m_axi_rready`` comes from a flop
       with a two-entry skid buffer.
   * - AHB-Lite slave
     - Registers, coarse index, fine-index loads and code-table loads, on
       hclk.
   * - Configuration crossing
     - Non-posted request and acknowledge handshake between hclk and clk
       for every access to a clk-domain register (section 6.3).
   * - Status
     - Forms ``table_busy``, ``engine_idle``, the BIST state and the error
       flags for the STATUS register.
   * - Error log
     - Counts the error tiles returned, logs the first one with its tile
       number and cluster, and flags AXI error responses (section 3.3).
       Release 1.0 has no error log.
   * - BIST control
     - Closes the request ports, waits until the block is empty, starts the
       engines' memory BIST and reopens the ports (section 12.3).
   * - TAP
     - IEEE 1149.1 controller on tck with IDCODE, BYPASS, MBIST_CTRL and
       MBIST_STATUS, in flops cleared asynchronously by ``trst_n``.
   * - Reset synchronizers
     - One per clock domain, with a bypass in test mode.

A request is dispatched when its cluster holds fewer than ``NUM_ENGINES``
slots and an engine has a free slot. The top dispatches only into free slots,
so an engine's dispatch queue never overflows. A slot is occupied from
dispatch until the last beat of its tile has arrived at the return path.

Each request's table select is read from the coarse index in the cycle after
its acceptance. It is carried through the port queue and the dispatch to the
engine, which decodes the tile with that copy. ``table_busy[c]`` is set while
any accepted request or dispatched tile whose select is ``c`` has not been
fully returned, which is until its last beat has left its return port. A
slot's select is written a cycle after the slot is taken, so in that cycle the
slot counts only through the arbitration register, which holds its request's
select. Once its slot is released, a tile counts through a select kept for
its cluster until its last beat has left the port. That select is written at
the edge that releases the slot, so until that edge the tile counts only
through its slot. If software rewrites the table select of a BASE entry while
requests of that group are queued, those requests keep the select that they
read, and the old copy stays busy until they have returned. Their base and
group length are still read at dispatch.

The request, dispatch, release and return protocol is model-checked at two
clusters, two engines and two slots each, for order, loss, duplication and
deadlock. The checks settle the following rules, and WDC Tile Protocol Model
Checks, section 7, gives the failing cases behind them:

- A freed slot takes a new tile's ``sts_done`` only after the top has seen
  the slot's ``sts_done`` low once. Until then the top masks the flag, so that
  a late clear is never taken for the next tile.
- A return path pulls one tile at a time. The beats of the next tile in its
  order queue are requested only after the last beat of the current tile has
  arrived, so at most one engine drives a cluster's bus.
- The BIST drain is decided from the top's own state. The request queues,
  the arbitration and dispatch registers, the order queues and the return
  paths' output FIFOs must all be empty. Every engine must also report
  ``sts_idle``.

3.2 Engine
----------

Each engine contains the following units.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Dispatch queue
     - Holds up to four dispatched tiles (tile number, base, group length,
       table select and slot), one for each reorder slot. Tiles are fetched
       and decoded in dispatch order.
   * - Fine-index lookup
     - Reads the fine-index SRAM, with a second read when the next offset lies
       in the next word, and forms the start address and fetch length.
       Lookups take priority over configuration writes.
   * - Fetch generator
     - Splits a fetch into bursts of 1 to 4 beats aligned to 64 bytes, so no
       burst crosses a 4 KB boundary and none passes the tile's end. A fetch
       starts when an input buffer is free.
   * - Fill FIFO
     - Six 128-bit beats, written at one beat a cycle and drained at 64 bits
       a cycle into the filling input buffer. Each drained beat returns a
       credit to the top, which starts each engine with 6 credits.
   * - Input buffers (2)
     - Ping-pong 256x64 SRAMs, one filled while the other is decoded.
   * - Header parser
     - Reads the next tile's header and sets each lane's start address while
       the current tile ends.
   * - Decode lanes (4)
     - One weight per cycle each, one substream each (section 4).
   * - Code table
     - Two copies in flops, read by all four lanes. A configuration write
       names its copy.
   * - Reorder buffer
     - One 256x128 SRAM with four slots of 64 words. The lanes' words, which
       complete in the same cycle, are written in four consecutive cycles from
       a second packing register per lane.
   * - Return streamer
     - Reads the beats that the top requests, round robin among slots, one
       beat a cycle at most, with a read pointer per slot.
   * - Memory BIST
     - March C- on the engine's four macros.

The fill FIFO holds six beats because four lose decode cycles once the engines
start apart. A backlog in the memory then puts one engine's bursts back to
back, that engine runs out of credits, and its waiting beat holds the read
channel for every engine (run 002 of the run records).

Fine-index writes arrive as 32-bit words and are gathered four at a time into
one 128-bit SRAM word. The ordering rules of every shared resource are given in
WDC Interface, section 6.

3.3 Error log
-------------

The error log of release 1.1 is built in the top from registered state. Its
registers and their timing are given in WDC Interface, sections 4.6 and 6.10.

A returned beat does not carry its tile number, so the log keeps a table of
6 x 4 entries of 11 bits, one for each engine and reorder slot. An entry is
written with the tile number at dispatch, in the cycle in which the scheduler
records the engine and slot in the cluster's order queue (``select_tile_q``,
``select_engine_q`` and ``select_slot_q`` with ``order_push``). Each return
path has a 24-to-1 read multiplexer on the table, addressed by the engine and
slot at the head of its order queue. It is read one cycle after a tile's
first beat has left the port. The head still names that tile then, because a
slot is freed only after its last beat has arrived at the return path.

The first beat is found from the return path's registered transfer
(``fifo_pop_q``) and registered error flag (``error_seen_q``), with a beat
counter per port that the registered transfer advances and whose value 0
marks beat 0. The capture and the count therefore add no load to
``ret<c>_ready`` or to any signal formed from it, since that input starts the
top's worst path. The AXI flag is set one cycle after a read beat with an error
response is accepted.

ERRLOG, ERRCOUNT and STATUS bit 9 are loaded into a read register of their
own when the crossing executes an access, with 0 for every other address. It
is ORed into the read data after the read multiplexer of release 1.0, whose
register (``rdata_q``) and coarse-index read multiplexer are left as they
were. Every new flop is a plain flop on clk with the synchronous reset of its
neighbours. The log adds no clock gate and no clock domain.

3.4 Release 2.0
---------------

Release 2.0 builds every unit that the engine count sizes at eight engines.
Nothing else in the function changes. The fields that software reads
(STATUS ``engine_idle``, MBIST_STATUS and the error log's engine number)
already had room for eight engines in release 1.x. The following table gives
the units whose size changes from the six engines of release 1.x to eight.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Unit
     - Release 1.x, six engines
     - Eight engines
   * - Scheduler
     - 24 reorder slots. A cluster holds at most 16, so one that stops
       taking its tiles leaves at least 8 to the others
     - 32 reorder slots, of which a cluster holds at most 8. The order
       queues have 8 entries and a 3-bit engine field
   * - AXI read master
     - Fetch state, pacing and credits for 6 engines, a 6 x 6 age matrix,
       ARID 0 to 5
     - The same for 8 engines, an 8 x 8 age matrix, ARID 0 to 7. Each half's
       read-data register serves two columns, four engines
   * - Return paths (4)
     - AND-OR bus of 6 engine inputs
     - AND-OR bus of 8 engine inputs
   * - Status
     - ``engine_idle`` bits 16 to 21
     - ``engine_idle`` bits 16 to 23
   * - Error log
     - Tile table of 6 x 4 entries of 11 bits, 24-to-1 read multiplexers
     - Tile table of 8 x 4 entries of 11 bits (352 flops), 32-to-1 read
       multiplexers
   * - BIST control
     - 6 engines, 24 macros
     - 8 engines, 32 macros
   * - Scan ports
     - 44
     - 56

The derivative is selected without a change to the released files. Its top
``wdc8_top`` sets ``NUM_ENGINES`` to 8 and instantiates ``wdc8_engine``,
which is the released engine RTL under a name of its own, so that the
netlists of both releases can stand side by side. The ID register and the
JTAG IDCODE tell the releases apart (WDC Interface, sections 4.7 and 5.1).

3.5 Release 2.1
---------------

Release 2.1 has the engine RTL of release 2.0 and its top RTL with five
changes at the ports and status registers. Its ports, registers, ID register
and IDCODE are those of release 2.0, so software cannot tell the two apart.
This specification and WDC Interface give the behaviour of release 2.1. The
following table gives what releases 1.0, 1.1 and 2.0 do instead.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Behaviour of release 2.1
     - Releases 1.0, 1.1 and 2.0
   * - Port handshake outputs closed from the fall of ``rst_n`` and
       ``hresetn`` (section 6.4)
     - ``req<c>_ready``, ``ret<c>_valid``, ``m_axi_arvalid``,
       ``m_axi_rready``, HREADYOUT and HRESP come straight from flops. They
       keep their values from before the reset until the first rising edge
       of their clock after the fall, so a handshake can still complete at
       that edge, and a waiting AHB transfer still sees HREADYOUT low there
   * - A cluster holds at most a quarter of the slots (section 3.1)
     - A cluster holds at most 16 slots. Two clusters that stop taking their
       tiles can hold every slot (24 with six engines, 32 with eight), and
       the other clusters' requests then wait until one of the two takes its
       tiles again
   * - ``table_busy`` counts each request and tile with its own select
       only. A slot being written counts only through the arbitration
       register, and a tile whose last beat has arrived only through its
       slot until the slot is released (section 3.1)
     - In the cycle after a dispatch into a slot whose previous tile used
       the other copy, the slot also counts with that tile's select. In the
       last cycle before a slot is released, its cluster also counts with
       the select of the cluster's previous tile, once for each cluster at
       each change of copy. That copy's bit can then read 1 at one clk
       edge with no tile of it in flight, which only delays software that
       polls for 0
   * - The latched instruction and the MBIST_CTRL start bit load at the
       falling tck edge in Update-IR and Update-DR (WDC Interface, section 5)
     - Both load at the rising tck edge that leaves Update-IR or Update-DR,
       half a tck period later, so a BIST start also closes the request
       ports half a tck period later
   * - BIST fail bits cleared only at a BIST start (section 6.3)
     - ``rst_n`` clears the fail bits together with the done bits. The TAP
       sees the done bits two tck edges late, so a Capture-DR of
       MBIST_STATUS in those two tck cycles after ``rst_n`` falls can read
       every done bit set and no fail bit after a failing run

4 Decode lane
=============

The lane's loop holds the bit window and takes one symbol each cycle. The top
11 bits of the window are compared with the 11 left-justified limits in
parallel, and with the escape code at the same time. The thermometer result is
turned into a one-hot length, and the one-hot length (plus 8 on an escape)
selects the shifted window directly, without a binary barrel shifter. Only the
compare, the select and the shift are inside the loop. The symbol index and
the table lookup follow in the next stage. A raw tile shifts by 8 in every
cycle.

Each lane has a three-entry FIFO of 64-bit words for its current tile and a
four-entry FIFO for the next tile. The current tile's buffer serves the four
current-tile FIFOs in round robin, so each lane receives 64 bits every 4
cycles. The other buffer's port fills the next-tile FIFOs while the current
tile ends. When the next tile starts, the window takes the first two words of
its FIFO and the current-tile FIFO the other two. The lanes therefore change
from one tile to the next without a lost cycle, provided that the next tile's
fetch is complete by then.

The four lanes advance in lockstep. Each lane flags, one cycle ahead, whether
its window will still hold 19 bits (the longest symbol, an 11-bit escape and
its literal) after the present symbol, counted as 19 bits. When any lane's
flag is low, all four lanes stall in the next cycle, so the stall decision is
kept out of the loop. Because the lanes stall together, their 16-weight words
complete in the same cycle and the reorder writes keep their fixed pattern. A
tile that obeys the lane-supply rule of section 2.4 decodes in 256 cycles
without a stall, and any other tile takes 256 cycles plus its stalls. With the
two-entry lane FIFOs first planned, a tile that obeys the rule could still
stall for 4 cycles, which the present depths remove.

5 Memories
==========

Every macro is reached through a wrapper that holds the BIST multiplexer and
registers the read data, which is valid two clock edges after the address is
presented. The macros are single-port and have no write mask. The following
table lists the macros of one engine, 24 in the block in release 1.x and 32
in release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 22 10 20 48

   * - Macro
     - Count
     - Use
     - Access
   * - fakeram_256x128
     - 1
     - Fine index
     - Word ``i`` holds offsets ``8i`` to ``8i+7``, offset ``8i+j`` in bits
       ``[16j+15:16j]``. Lookups win the port and a gathered write waits.
   * - fakeram_256x128
     - 1
     - Reorder buffer
     - Word ``64s+b`` holds beat ``b`` of slot ``s``. Writes win over the
       return streamer's reads.
   * - fakeram_256x64
     - 2
     - Input buffers
     - Two 64-bit writes for each 128-bit beat. The decoder owns a buffer's
       port from the start of its tile to its release.

Memory BIST writes every macro, so a BIST run sets ``index_invalid`` in STATUS
and the fine index must be loaded again after it. The tiles in the reorder and
input buffers are returned before BIST starts (section 12.3).

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The block has three clocks, listed below with their period in each mode. SDC
clock names equal the port names, and the engine has only clk.

=====  ======  ======  =======  ======  =================  ================
Clock  func    shift   capture  mbist   Setup uncertainty  Hold uncertainty
=====  ======  ======  =======  ======  =================  ================
clk    1.0 ns  10 ns   1.0 ns   1.0 ns  30 ps              10 ps
hclk   2.5 ns  10 ns   2.5 ns   2.5 ns  75 ps              10 ps
tck    20 ns   20 ns   20 ns    20 ns   75 ps              10 ps
=====  ======  ======  =======  ======  =================  ================

clk is the CK rate of the LPDDR5-8000 channel and runs the request, return and
AXI ports. hclk is the AHB-Lite fabric clock and tck the JTAG clock. The three
clocks are asynchronous in func, capture and mbist. In shift, clk and hclk are
driven by the tester in phase, and chain paths between them pass through
lockup latches.

6.2 Modes
---------

The modes are set by case analysis as in the following table. The BIST enable
is a flop in each engine. It is held only in mbist, because it changes in
functional operation and in launch-off-capture patterns, so its select paths
and both multiplexer inputs are timed at 1.0 GHz in func and capture.

=======  =========  ===========  ===========
Mode     scan_en    test_mode    BIST enable
=======  =========  ===========  ===========
func     0          0            free
shift    1          1            free
capture  0          1            free
mbist    0          0            1
=======  =========  ===========  ===========

6.3 Reset structure
-------------------

Each domain has its own active-low reset input (``rst_n`` for clk,
``hresetn`` for hclk, ``trst_n`` for tck). The following rules hold:

- Each of ``rst_n`` and ``hresetn`` passes through one two-flop reset
  synchronizer, asserted at once and released on its own clock. Its logic is
  in reset at the first two rising edges after the input rises and leaves
  reset at the third, or at the fourth when the input rises inside the setup
  window of the first. In test mode the synchronizer is bypassed and the
  tester drives the reset.
- Every engine receives the top's synchronized clk reset and passes it
  through two flops of its own, so the engines leave reset two cycles after
  the top's clk logic.
- Every flop of the clk and hclk domains has a synchronous reset, because no
  ASAP7 scan flop has an asynchronous one. The reset synchronizers are the
  exception.
- The synchronized reset is ORed into every clock-gate enable, so that gated
  flops are clocked while in reset.
- The port handshake outputs ``req<c>_ready``, ``ret<c>_valid``,
  ``m_axi_arvalid`` and ``m_axi_rready`` are gated low by the synchronized
  clk reset, and HREADYOUT is forced high and HRESP to OKAY by the
  synchronized hclk reset. Because the synchronizer asserts at once, the
  ports close at the fall of the reset input, before the flops behind them
  clear at the next clock edge.
- The TAP's flops are cleared asynchronously by ``trst_n``, because JTAG is
  often idle with tck stopped.

The configuration crossing follows these rules:

- Each side receives the other domain's synchronized reset through a two-flop
  synchronizer, so that both its assertion and its release are synchronous to
  the receiving clock. No reset is asserted asynchronously into a running
  domain.
- Such a synchronizer reads as "other side in reset" while its own domain is
  in reset, so that after any reset each side waits until it sees the other
  side running.
- The crossing's request and acknowledge state on each side is cleared by its
  own domain's reset and by the synchronized image of the other's.
- The data that one side samples from the other (address, write data and the
  write flag on the hclk side, read data on the clk side) is held while its
  request or acknowledge is raised. Its own domain's reset clears it only
  after that reset has lasted longer than the other side takes to see the
  request or acknowledge fall (3 hclk cycles on the hclk side, 10 clk cycles
  on the clk side). A reset of the sending side therefore never changes the
  data while the receiving side samples it, and a reset of minimum length
  (section 6.5) still clears it.

BIST start crosses from tck to clk through a two-flop synchronizer and acts on
its rising edge. The edge register resets to 1, so a start left high does not
start BIST again after ``rst_n``. The done state crosses back to tck through a
synchronizer and qualifies the fail bits. ``rst_n`` clears the done bits only.
The fail bits are cleared at a BIST start, at the same clk edge as the done
bits, and are written when each engine's run ends.

6.4 Reset of one domain
-----------------------

No port accepts a transfer while the logic behind it is in reset. The following
table gives what a reset of one domain alone does.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Reset
     - Cleared
     - Ports while in reset
     - Other domains
   * - ``rst_n``
     - All clk logic of the top and the engines, which includes the request
       queues, scheduler, order queues, return paths, AXI master, coarse
       index, code tables, STATUS, ERRLOG, ERRCOUNT, the crossing's clk side
       and BIST control except its fail bits. Accepted tiles are lost. SRAM
       contents stay, and ``index_invalid`` is set.
     - ``req<c>_ready``, ``ret<c>_valid``, ``m_axi_arvalid`` and
       ``m_axi_rready`` are low from the fall of ``rst_n``. AHB accesses to
       clk-domain registers end with ERROR, and the ID register answers.
     - An AHB access waiting for the clk side ends with ERROR. A BIST run
       stops and its done bits read 0. The TAP is not affected.
   * - ``hresetn``
     - The AHB slave and the crossing's hclk side. The clk side clears its
       crossing state through its synchronizer.
     - From the fall of ``hresetn``, HREADYOUT is high, HRESP is OKAY and
       no transfer is taken.
     - The clk domain runs on with all its state, the error log included. A
       clk-domain write that the clk side has already taken is completed
       whole, and one it has not taken is dropped. A read of ERRLOG or
       ERRCOUNT that the clk side has already taken has cleared its register.
   * - ``trst_n``
     - The TAP. The instruction becomes IDCODE and the MBIST_CTRL start bit
       becomes 0.
     - ``tdo`` is 0.
     - None. A BIST run goes on to its end and its result stays readable.

The request ports open only when every engine has left reset. The first six
rising clk edges after ``rst_n`` rises never accept a request, the eighth and
later accept one whenever the port's queue has room, and the seventh depends
on the phase of the release. After ``rst_n`` rises, clk-domain AHB accesses
end with ERROR until the hclk side sees the clk side running. WDC Interface,
section 6.7, gives the outcome by the time of the access's address phase.

The AHB slave takes a transfer only when its hclk logic is out of reset. The
first two rising hclk edges after ``hresetn`` rises never take a transfer, the
fourth and later always do, and the third depends on the phase of the release.
A transfer whose address phase falls on an edge that does not take it
completes with OKAY, has no effect and a read returns 0. The TAP works from
the first rising tck edge after ``trst_n`` rises. The resets may be asserted
and released in any order.

6.5 Minimum reset lengths
-------------------------

Each reset must be long enough to clear every pipeline and handshake behind
it. A synchronizer stage counts one cycle, one more cycle allows for the phase
of an asynchronous input, and one more is the edge that clears the flops. The
following table derives the minimum low time of each reset input at the
functional clock rates.

.. list-table::
   :header-rows: 1
   :widths: 12 66 22

   * - Reset
     - What it must clear, in order
     - Minimum low time
   * - ``rst_n``
     - The hclk side sees the clk reset through its two-flop synchronizer,
       ends a waiting access and drops its request (4 hclk cycles, 10 ns).
       The dropped request then passes the clk side's two-flop synchronizer
       before the clk side leaves reset (4 clk cycles, 4 ns). The engines'
       two reset flops and their clearing edge (4 clk cycles) run in the same
       time.
     - 14 clk cycles (14 ns)
   * - ``hresetn``
     - The clk side sees the hclk reset through its two-flop synchronizer,
       completes or drops the access and lowers its acknowledge (4 clk
       cycles, 4 ns). The lowered acknowledge then passes the hclk side's
       two-flop synchronizer before the hclk side leaves reset (4 hclk cycles,
       10 ns).
     - 6 hclk cycles (15 ns)
   * - ``trst_n``
     - The TAP's flops clear asynchronously and need no clock. One tck period
       leaves margin over the clear pulse of any flop.
     - 20 ns, with tck running or stopped

``trst_n`` is released with ``tms`` high, so that the TAP stays in
Test-Logic-Reset whatever the phase of tck. At power-up all three resets are
held low for at least these times, with clk and hclk running.

7 Latency
=========

The path from a request to the first AXI read address is budgeted as follows,
without contention.

=====  ==================================================================
Cycle  Step
=====  ==================================================================
0      Request accepted into the port queue
1      Cluster arbitration, engine choice, read of the coarse-index entry
2      Dispatch register at the top
3      Engine input register, fine-index SRAM read
4      SRAM data registered, 16-bit offset selected
5      Start address added
6      First burst formed, engine output register
7      AR request registered at the top
8      AR arbitration, ``m_axi_arvalid`` asserted
=====  ==================================================================

The limit is 11 cycles, so 3 cycles remain for later pipeline registers. The
RTL takes 10 cycles, as the testbench's latency run measures. The first burst
runs from the start to the next 64-byte boundary and cannot pass the end of a
valid tile, which is at least 9 units long. The second fine-index read, when
needed, only completes the fetch length and adds no cycle to this path. An
error tile is not fetched and has no read address.

Release 2.0 keeps this pipeline. The engine choice and the AXI master's grant
take eight engines instead of six in the same cycles, and the limit stays at
11 cycles. The bench's latency run measures the figure on the eight-engine
RTL (run 018).

8 Throughput
============

An engine decodes a buffered tile in 256 cycles. While it does, the next tile
is fetched into the other buffer, so the fetch (memory latency, transfer and
queueing) must finish within 256 cycles. The testbench models the memory
controller with a fixed latency of 100 cycles and up to one beat a cycle.

At 3 bits per weight, with header and padding, a tile is about 26 beats. Six
engines then need 6 x 26 / 256 = 0.61 beat a cycle, or 78 of the 128 bits a
cycle of the read channel. The address channel carries at most one burst every
two cycles, up to two beats a cycle, so it does not limit the rate.

An engine's input buffer takes 64 bits a cycle, so the AXI master paces each
engine at one 64-byte burst every 8 cycles, and the read channel stays full
only when two or more engines fetch. Among the engines ready to issue, the
master takes the burst of the oldest fetch. The cycle-level model of
fetch, decode and return gives 23.998 to 24.000 weights per cycle with six
engines, for every start skew tried (0, 8, 32 and 50 cycles), with the six-beat
fill FIFO and six credits (run 002 of the run records and WDC Reference Model
and Test Cases, section 4). The few lost cycles fall in the start-up of
engines that start together.

A return port carries at most 0.75 beat a cycle while its engine decodes,
because reorder writes take a quarter of the reorder buffer's port. At 24
weights per cycle, four ports need 0.375 beat a cycle each and two need 0.75.
The block therefore reaches its rate with at least two clusters requesting, and
the workload uses all four.

Release 2.0 sustains 32 weights per cycle at 3 bits per weight or less. Eight
engines need 8 x 26 / 256 = 0.81 beat a cycle, about 104 of the 128 bits a
cycle of the read channel, which is then idle about 19% of the time. The
settling of the oldest-fetch-first arbitration is therefore measured in the
workload run and not assumed. The four return ports then carry 2 beats a
cycle, which is 0.5 beat a cycle for each of four ports, 0.67 for each of
three and 1.0 for each of two. One port carries at most 0.75 beat a cycle, so
release 2.0 needs at least three clusters requesting. The workload uses all
four, and the limits hold its figure at 32.0 or more (section 14.3).

Three clusters are needed, but not enough. With three clusters requesting,
release 2.1 sustains about 26 weights per cycle, since a cluster holds at most
a quarter of the slots (run 031). The rate of 32 weights per cycle is stated
for four clusters requesting.

The testbench's workload run, with four clusters requesting, measures 24.00
weights per cycle on the six-engine releases 1.0 and 1.1 and 32.00 on the
eight-engine releases 2.0 and 2.1 (run 027).

9 Floorplan
===========

9.1 Engine
----------

The engine is wide and low. Its height is set by its macros and the interface
band, and its width by its cell area. The macro area is given below.

===============  ===================  =====  ================
Macro            Size                 Count  Area
===============  ===================  =====  ================
fakeram_256x128  16.72 x 84.0 um      2      2,808.96 um2
fakeram_256x64   16.72 x 42.0 um      2      1,404.48 um2
Total                                 4      4,213.44 um2
===============  ===================  =====  ================

Utilization is the standard-cell area (clock tree, repair buffers and taps
included, fill and decap excluded) over the core area less the macros,
measured on the routed layout by the project's own script. The engine is
sized for 56% there. The clock tree, lockup latches and repair add about 8% of
cell area after placement (run 005 went from 47.0% placed to 50.9% routed), so
the outline is sized for 52% at placement. It follows from the synthesized
netlist in five steps:

1. The standard-cell area is 5,233 um2. The scan flops that replace the
   plain flops add 601 um2, and taps and repair buffers are allowed 5% more,
   so the placed cells take 6,126 um2.
2. The free area at 52% is 6,126 / 0.52 = 11,781 um2.
3. The core area is 11,781 + 4,213 = 15,995 um2.
4. The macros stand upright and are 84.0 um tall (one 256x128, or two 256x64
   stacked). A band of 16 um along the interface edge holds the port
   registers, so the height is 100 um, or 100.17 um in whole rows.
5. The core width is 15,995 / 100.17 = 159.68 um in whole sites. A margin of
   one row and four sites around the core makes the die 160.11 x 100.71 um.

The engine is therefore 160.11 x 100.71 um (16,125 um2), and its final
layout of run 006 measures 56.0%. Run 009 took 1.78 um off the core's width,
so the released engine is 158.33 x 100.71 um (15,945 um2) and holds 55.61%
of its free area (run 011).

In R0 the interface edge is the north edge and faces the spine. The macros
stand flush with the south edge, and their pins, which lie on one long edge,
face the logic they serve. The following table gives their places.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Macro
     - Place (x, um)
     - Orientation
   * - Input buffer 0 and 1
     - 0.0 to 16.72, stacked
     - Mirrored about the y axis, pins facing east
   * - Fine index
     - about 84.8 to 101.5
     - R0, pins facing west towards the lookup and the lanes
   * - Reorder buffer
     - 143.2 to 159.9
     - R0, pins facing west towards the packing registers

About 68 um between the input buffers and the fine index hold the lanes, the
lane FIFOs, the code table and the header parser, which is 62% of the free
width. About 42 um between the fine index and the reorder buffer hold the
packing registers and the return streamer. The dispatch queue, fetch
generator, fill FIFO and port registers sit in the 16 um band.

All signal pins are on the north edge, in three groups from west to east in the
order of the data flow below them. The fetch and credit pins take 2% to 36% of
the edge width, the clock, reset, dispatch, configuration, BIST and scan pins
36% to 64%, and the release, return and slot-status pins 64% to 98%.

9.2 Top
-------

The top holds the engines in two rows of three. A horizontal spine between the
rows holds the scheduler, the coarse index, the AXI master, the return paths
and the clock trunk. A west column holds the AHB slave, the crossing, the TAP
and the reset synchronizers. Strips of rows along the north and south edges
hold the port registers and buffers. The outline follows from the engine's:

1. The width is a 35.1 um west column, two engine steps of 168.2 um (an
   engine and a channel under 10 um, in whole sites), the last engine of
   158.3 um and a 5 um east strip, 534.8 um in all.
2. The height is a 7.6 um south strip, a 100.7 um engine row, the 40 um
   spine, a 100.7 um engine row and a 7.5 um north strip, 256.8 um in all.

The top is 534.82 x 256.77 um (137,325 um2), a ratio of 2.08. The following
table gives the engine places.

========  =================  ======  ===========
Engine    x (um)             y (um)  Orientation
========  =================  ======  ===========
E0 to E2  35.1 + 168.2e      7.6     R0
E3 to E5  35.1 + 168.2(e-3)  148.5   MX
========  =================  ======  ===========

The north row is mirrored about the x axis, so every engine's interface edge
faces the spine. The channels between engines are 9.86 um wide and hold only
buffers.

The spine's width is set by wiring. The buses that run its full length are the
four return paths (4 x 132 wires), the read-data broadcast (about 136) and the
configuration broadcast (44), about 710 wires, against 833 M4 and 625 M6 tracks
in 40 um. Each return path is an AND-OR bus along the spine with one pipeline
register midway, so 4 x 128 wires, not 6 x 128, run along it. Read data is
registered at the south edge and broadcast along the spine with one register
stage in each half, which serves the western or the eastern engine columns of
both rows. Every valid/ready interface that passes a pipeline register has a
skid buffer or credits. Top signals cross the engine rows on M7, which the
engines leave free.

The top's placed cells take 7,283 um2, 17% of the 43,830 um2 outside the
engines. Its area is set by the engines and the buses, not by its cells.

9.3 Pins
--------

The pins are placed by edge as follows.

=====  ================================================================
Edge   Pins
=====  ================================================================
North  Request and return ports. Cluster ``c`` takes quarter ``c`` of the
       width of the engine array, in cluster order from west to east
South  AXI read master over 10% to 95% of the edge, ``clk`` and ``rst_n``
       at 45% to 55%
West   JTAG (5% to 35% of the edge from its south end), AHB-Lite with
       ``hclk`` and ``hresetn`` (35% to 60%), ``scan_en``, ``test_mode``,
       ``scan_in`` and ``scan_out`` (60% to 98%)
=====  ================================================================

The engine's pins are all on its interface edge, except its supply pins.

9.4 Release 2.0 engine
----------------------

Four engines across at the outline of release 1.0 (158.33 x 100.71 um) would
make the top about 703 x 257 um, 2.7:1, against the required 2:1. Release
2.0 therefore keeps the engine's cell area and its 56% routed utilization and
changes its shape to suit the top. With the top's fixed widths of section 9.5,
an engine width ``w``, an engine height ``h`` and a spine width ``s``, the top
is ``W = 69.7 + 4w`` wide and ``H = 15.1 + s + 2h`` high (um). ``W = 2H``
gives ``w = h + (2s - 39.5)/4``. The outline follows in three steps:

1. The released engine of 15,945 um2 holds 55.61% of its free area (run 011).
   The derivative keeps about 16,000 um2, under the limit of 16,150 um2.
2. With ``s`` = 40 um, ``w = h + 10.1`` um, and ``w * h`` = 16,000 um2 gives
   ``h`` = 121.5 um and ``w`` = 131.6 um.
3. In whole rows of 0.27 um and sites of 0.054 um, 450 rows and 2,437 sites,
   the die is 131.60 x 121.50 um (15,989 um2).

With the margin of release 1.0, one row and four sites around the core, the
core is 131.17 x 120.96 um. Less the macros it leaves 11,653 um2, 0.4% more
than the 11,603 um2 of the released engine, so the routed cells of release
1.0 (about 6,450 um2) fill about 55.4% of it.

The macros stand on the outer edge with the pin directions and data-flow
order of release 1.0 (section 9.1). They are 84.0 um tall, and the core less
the 16 um interface band is 104.96 um, so a band of rows about 21 um high
lies between the macros' tops and the interface band across the whole width.
The following table gives the macro places, with the reorder buffer flush
with the east edge and 62% of the free span between the input buffers and
the reorder buffer west of the fine index, as in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Macro
     - Place (x, um)
     - Orientation
   * - Input buffer 0 and 1
     - 0.2 to 16.9, stacked
     - Mirrored about the y axis, pins facing east
   * - Fine index
     - about 67.2 to 83.9
     - R0, pins facing west towards the lookup and the lanes
   * - Reorder buffer
     - 114.7 to 131.4
     - R0, pins facing west towards the packing registers

About 50 um between the input buffers and the fine index hold the lanes, the
lane FIFOs, the code table and the header parser, and about 31 um between the
fine index and the reorder buffer hold the packing registers and the return
streamer. Each region also takes the rows above its macros. The dispatch
queue, fetch generator, fill FIFO and port registers sit in the 16 um band.

The interface edge shortens from 158.3 to 131.6 um. Its signal pins keep the
three groups of release 1.0 on M5, at the same shares of the edge, as the
following table gives.

.. list-table::
   :header-rows: 1
   :widths: 46 10 20 24

   * - Group
     - Pins
     - Share of the edge
     - x (um)
   * - Fetch and credit (``fch_*``, ``sts_credit``)
     - 164
     - 2% to 36%
     - 2.6 to 47.4
   * - Clock, reset, dispatch, configuration, BIST, scan and ``test_mode``
     - 121
     - 36% to 64%
     - 47.4 to 84.2
   * - Release, return and slot status (``rel_*``, ``ret_*``,
       ``sts_done``, ``sts_idle``)
     - 142
     - 64% to 98%
     - 84.2 to 129.0

The densest group, the fetch group, has about 5.7 M5 tracks of 0.048 um for
each pin. The supply pins are the engine's M6 straps, 0.288 um wide in pairs
at a 5.4 um pitch as in release 1.0. Over the 120.96 um core they make 23 VDD
and 23 VSS straps, against 19 of each in release 1.0.

9.5 Release 2.0 top
-------------------

The top of release 2.0 keeps the structure of section 9.2, with the engines
in two rows of four. The north row is mirrored about the x axis, and the west
column, the spine and the north and south strips keep their contents. The
outline follows from the engine's:

1. The width is a 35.1 um west column, three engine steps of 141.46 um (an
   engine and a 9.86 um channel), the last engine of 131.6 um and a 5.0 um
   east strip, 596.1 um in all.
2. The height is a 7.6 um south strip, a 121.5 um engine row, the 40 um
   spine, a 121.5 um engine row and a 7.5 um north strip, 298.1 um in all.

The top is therefore about 596.1 x 298.1 um (177,700 um2), a ratio of 2.0.
The following table gives the engine places.

========  ===================  ======  ===========
Engine    x (um)               y (um)  Orientation
========  ===================  ======  ===========
E0 to E3  35.1 + 141.46e       7.6     R0
E4 to E7  35.1 + 141.46(e-4)   169.1   MX
========  ===================  ======  ===========

The die plan's committed area holds release 1.x. Release 2.0 is another
outline with an area of its own, set by the same 56% rule for eight engines
of the measured size, and 29% larger. The following table compares the two.

================  ==================================  =================================
Item              Release 1.x                         Release 2.0
================  ==================================  =================================
Engines           6, two rows of three                8, two rows of four
Engine outline    158.33 x 100.71 um (15,945 um2)     about 131.6 x 121.5 um (16,000 um2)
Top outline       534.82 x 256.77 um (137,325 um2)    about 596.1 x 298.1 um (177,700 um2)
Ratio             2.08                                2.0
Area limit        138,900 um2                         180,000 um2
Channels          9.86 um                             9.86 um
Spine             40 um                               40 um
================  ==================================  =================================

The area limit of 180,000 um2 holds a 40 um spine with the engine at its
limit of 16,150 um2 (about 598.7 x 299.3 um), or a spine of about 43.5 um with
an engine of 16,000 um2.

The spine carries the same buses as in release 1.0, about 710 wires (four
return paths of 132 wires, the read-data broadcast of about 136 and the
configuration broadcast of 44), over about 556 um, 61 um more than in
release 1.0. Each return path keeps its AND-OR bus with one pipeline register
midway, now with eight inputs. The read data is registered at the south edge
and once in each half of the spine, and each half's register serves two
columns, four engines.

Crosstalk is designed in from the floorplan. In release 1.1 the crosstalk
bound failed by 140 ps of setup on the read-data broadcast's spine wires
(run 012). Doubled spacing on every long bus would take about 1,420 of the
spine's 1,458 tracks, so the spacing rule goes only to the nets whose paths
fail the bound, first the read-data broadcast. The other long buses are
repaired by repeater pitch and driver size. The spine width follows from the
track count below, for a 40 um spine.

=====================================================  ======
Item                                                   Tracks
=====================================================  ======
M4 tracks at a 0.048 um pitch                          833
M6 tracks at a 0.064 um pitch                          625
Left to the detailed router, 10% of each layer         -146
M6 power straps, 7.4 pairs of about 12 tracks each     -89
Usable                                                 1,223
Return paths and configuration broadcast (572 wires)   -572
Read-data broadcast at doubled spacing (136 wires)     -272
Left to the spine logic's own routing                  379
=====================================================  ======

In release 1.0 the same spine left about 513 tracks to its logic, with no
overflow at global route (run 011). Release 2.0 leaves 379, 26% fewer,
while the spine logic that scales with the engine count grows by 8/6. A spine
of 43.5 um, the widest that the area limit holds with an engine of 16,000 um2,
adds about 107 usable tracks. The 40 um spine stands when the global route of ``wdc8_top``
shows no overflow (run 017). Otherwise the spine widens within the area
limit, and the outline's figures above change with it.

9.6 Release 2.0 pins
--------------------

The pins of release 2.0 are placed by edge as follows. Each cluster now has
an engine column of its own.

=====  ================================================================
Edge   Pins
=====  ================================================================
North  Request and return ports, 145 pins for each cluster. Cluster ``c``
       lies above engine column ``c``, at x = 35.1 + 141.46c to
       166.7 + 141.46c um
South  AXI read master (195 pins), with ``clk`` and ``rst_n`` at the engine
       array's centre, x about 313 um (section 10)
West   JTAG (5 pins), AHB-Lite with ``hclk`` and ``hresetn`` (115) and
       ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` (114), at the
       shares of the edge of release 1.x
=====  ================================================================

The west edge holds 234 pins against 210 in release 1.x, because the scan
ports grow from 88 to 112.

9.7 Release 2.1 layouts
-----------------------

Release 2.1 keeps the pins and the floorplan structure of release 2.0, and
its function except for the changes of section 3.5. It builds both
eight-engine levels again, with the crosstalk bound of section 13 designed
into the layout. The coupled share of the failing nets' wire capacitance is
60 to 70% in sign-off's extraction, so the bound adds about 65% to their wire
capacitance (run 024). The repairs
of the placement, tree and global route stages therefore time setup and
design rules with the signal wires' capacitance raised by 65%, and the
ECO stage times on sign-off's extraction, repairing setup once with the
coupling doubled and hold at FF both as extracted and with the coupling
removed.

The added repair buffers and larger drivers take about 2% more cell area
in the engine (run 025). The engine's placed cells are therefore sized
at 52.0% of its free core area, which gives an outline of 131.81 x
122.31 um (16,122 um2, within 16,150 um2) and 55.9% routed. The top's
outline follows from the engine's by section 9.5.

At the top, every long wire has repeaters at most 60 um apart: a segment
of 60 um of M4 behind a BUFx4 takes about 47 ps at SS with the coupling
doubled, so the 500 um from the west edge's scan inputs to engine column
3 take about 390 ps. The read data's hold muxes stand at their half
registers, the request ports' tile registers at their pins, and each
return path's head clock gate at the centre of its gated registers with
its enable logic beside it. The read-data broadcast and the configuration
broadcast pass the bound without a spacing rule in the trials of run 025,
so the spine keeps its 40 um and no rule is applied. The scan-enable tree
keeps the spans that scan stitching gives it and stays out of the length
rule.

Each return path's gated tree spans up to 90 x 90 um below its gate. Its
leaves are balanced with delay buffers on the global routes, which read
the far leaves of cluster 2 up to 190 ps late, and the ECO stage cuts each
leaf's delay chain again on its extraction, at the stage that brings the
leaf's registers closest to the mean of the top's registers (run 029).
The same stage moves each port register of clk that stands more than
45 ps after that mean at SS onto the latest ungated leaf within 25 um that
stands no more than 40 ps after it (run 030).

The table status of a freed slot (section 3.5) enters the routed top as a
functional ECO, the last step of the ECO stage. The fan-in cones of the two
``table_busy`` registers, taken from a synthesis of the mended RTL, replace
the old cones, the old logic that nothing else reads is removed, and only
the design rules are repaired after the change, so that every earlier stage
gives the layout of run 030 again. Synthesized and laid out again as a
whole, the mended RTL gave another netlist whose top missed setup by 73 ps
at cluster 2's head clock gate and the port skew limit by 13 ps (run 031).

10 Clock structure
==================

The ``clk`` pin is near the middle of the south edge (x about 258 to 316 um),
below engine E1. A trunk runs north from it to the spine and along the spine
to the six engine clock pins and the top's leaf clusters. Each engine has its
own tree, with the SRAM clock pins on the register tree. The top's flops are
balanced to the engines' internal latency, taken from the engines' timing
views. ``hclk`` and ``tck`` enter on the west edge and have small trees in the
west column.

Clock gates (ICGx1, test enable on ``scan_en``) are placed as follows:

- In each engine, 110 gates serve the lane windows, decode stages and packing
  registers, the lane FIFO entries, the code-table words and the reorder
  logic.
- In the top, each of the four return paths has one gate on the head register
  of its output FIFO. Its enable is ``ret<c>_ready``, or an empty head, so
  that the late ``ret<c>_ready`` input reaches one gate enable and not 130
  data multiplexers.

The one multicycle path inside a clock domain runs to the ``scan_out``
ports outside shift (section 13). The top's gate-level scan bench asserts the
tester timing that it rests on.

In release 2.0 the die's centre (x = 298.0 um) lies under engine column 1
(176.6 to 308.2 um), because the west column shifts the engine array east.
The ``clk`` pin is therefore placed at the array's centre, x = 35.1 + 278.0 =
313.1 um, below the channel between columns 1 and 2 (308.2 to 318.0 um), with
``rst_n`` beside it. The trunk rises in that channel to the spine. Columns 0
and 3, and columns 1 and 2, stand symmetric about it, so the trunk reaches the
west and east engine clock pins over equal lengths. The gated-leaf balance
that run 014 derived for port skew is part of the tree stage from the first
build, and port skew is held within 50 ps.

11 Power grid and IR drop
=========================

Both levels have M1 and M2 rails and straps on M5 (vertical) and M6
(horizontal). The M5 straps also cross the macros' M4 supply bars. The engine's
supply pins are its M6 straps. The top adds an M8 and M9 mesh over the whole
block, 2.0 um straps (the layers' widest) at a 6 um pitch, with via stacks to
M6 through M7. M7 straps join the mesh to the top's M6 straps at a 10 um
pitch and to the engines' M6 pins at a 5 um pitch, since each engine draws
its whole current through them.

Bumps form one array at a 50 um pitch over the block, alternating VDD and VSS,
so each rail's bumps are 70.7 um apart on the diagonal. Over 534.82 x 256.77
um the array is centred on the outline with 10 columns (x = 42.4 + 50i) and 5
rows (y = 28.4 + 50j), 50 bumps, with VDD where ``i + j`` is even (25 VDD,
25 VSS). Each bump is fed to the analysis as its pad footprint on the M9
straps.

The static IR-drop limit is 3% per rail at 1.25 times full-load power, where
full load is all six engines decoding at the sustained rate. Drop scales with
current, so the limit is 2.4% at full load. The two levels' drops add, and the
limit is shared as follows.

======  ==============================  ======================
Level   Path                            Limit at full load
======  ==============================  ======================
Engine  M6 supply pins to the cells     0.3%
Top     Bumps to the engines' M6 pins   2.1%
======  ==============================  ======================

Full load is estimated as follows. The 24 macros count 3 mW for each 256x64
and 5 mW for each 256x128, 96 mW in all. The logic is counted at 0.54 uW a
cell at full activity, the rate of the first estimate, so the 234,000 cells of
six engines and the top take about 125 mW. Full load is therefore about
220 mW, or 1.5 W/mm2 on average. With each rail's bumps 70.7 um apart, the
top's share needs a dense and wide M8 and M9 mesh sized from the bump map.
Sign-off's power analysis of the workload gives 252 mW for the top with its
engines and 38.3 mW for each engine (run 007), with the SRAMs at the
estimated powers above.

Release 2.0 keeps the grid of both levels and the IR shares of 0.3% in the
engine and 2.1% in the top. The M8 and M9 straps of release 1.x are already
the layers' widest at a 6 um pitch, so the mesh keeps its straps and covers
the new outline with about 100 M9 straps of each rail over the width and
about 50 M8 straps of each rail over the height. Full load is the eight
engines decoding at the sustained rate. The workload of run 011 gave 38.12 mW
for each engine and 250.45 mW for the top with six engines, which leaves
21.7 mW to the top's own logic. Eight engines and that logic scaled by 8/6
take about 330 mW, 1.85 W/mm2 over 0.178 mm2, close to the 1.82 W/mm2 of
release 1.0.

The bump array is laid over the new outline by the rule of release 1.x, as
many whole 50 um pitches as fit in each direction, centred. The following
table compares the two arrays.

===============================  ==============================  ==============================
Item                             Release 1.x                     Release 2.0
===============================  ==============================  ==============================
Columns and rows                 10 x 5, 50 bumps                11 x 5, 55 bumps
Places (um)                      x = 42.4 + 50i, y = 28.4 + 50j  x = 48.0 + 50i, y = 49.1 + 50j
VDD and VSS bumps                25 and 25                       28 and 27
Full load for each VDD bump      10.0 mW                         11.8 mW
Full load for each VSS bump      10.0 mW                         12.2 mW
===============================  ==============================  ==============================

VDD is where ``i + j`` is even, as in release 1.x. With 11 columns and 5 rows
all four corner bumps are VDD, so a VSS corner of the outline lies about
110 um from its nearest VSS bump, against about 89 um in release 1.x. At
2:1 a sixth row and a twelfth column fit only from 600 x 300 um, which is the
area limit of 180,000 um2, so every outline of about 2:1 within the limit has
the array of 11 x 5 bumps.

Each bump of release 2.0 carries 18% (VDD) and 22% (VSS) more current than in
release 1.x, and its edge bumps serve wider margins. Scaled by that current,
the top's drop of run 011 (1.767% VDD, 1.824% VSS) becomes about 2.1% and
2.2%, at or over the top's share. This estimate is the first power-grid risk
of release 2.0, and the IR analysis of the routed top decides it (run 019).
The engine's drop is expected near that of release 1.0 (0.215% VDD, 0.231%
VSS in run 011), because its cells and current are the same and its M6 straps
cover it at the same pitch.

12 Test
=======

12.1 Scan
---------

Each engine has 6 scan chains and the top has 8, 44 in all. Chains are
stitched by placement after the first global placement, and each chain is
within 10% of its level's mean length. Engine ``e``'s chain ``k`` is on
``scan_in`` and ``scan_out`` port ``6e + k`` (0 to 35), and the top's chains
on ports 36 to 43.

Every engine chain ends in a lockup latch before its scan output, because it
leaves the partition. A top chain that changes between clk and hclk passes
through a lockup latch at the change. A lockup latch is open while its clock is
low and takes the clock of the flop before it. The reset synchronizer flops and
the TAP are not on chains, and no chain ends on the first stage of a
synchronizer.

The chain lengths follow from the flops that the scan swap places on chains,
as given below. The counts are those of the routed netlists of run 011, in
which every cell whose type starts with DFF, SDF or ASYNC was counted. Every
flop of the engine is a scan flop (SDFHx1) on a chain. The top also has the
flops of the TAP and the reset synchronizers, which are off the chains.

=======  =============  ======  ===========  ===============
Level    Chained flops  Chains  Mean length  Allowed range
=======  =============  ======  ===========  ===============
Engine   8,246          6       1,374        1,237 to 1,511
Top      9,844          8       1,231        1,108 to 1,353
=======  =============  ======  ===========  ===============

In release 1.1 the error log's flops are spliced into the top's chains
(section 14.2), which lengthens the top's chains by their number.

A scan load takes 1,375 shift cycles, the longest chain, or 13.8 us at
100 MHz. In shift, clk
and hclk run in phase at 100 MHz from the tester and ``test_mode`` bypasses
the reset synchronizers. Launch-off-capture runs at 1.0 GHz with ``scan_en``
low.

Release 2.0 has 6 chains in each of its eight engines and 8 at the top, 56 in
all, each within 10% of its level's mean, with the lockup rules above. Engine
``e``'s chain ``k`` is on port ``6e + k`` (0 to 47), and the top's chains on
ports 48 to 55. The engine's RTL is that of release 1.0, so its 8,246 flops
give the same chains of 1,374 and 1,375 flops. The top's chains follow from
its flop count at the first synthesis. A load takes as many shift cycles as
the longest chain, which is a top chain if the top's mean passes 1,375 flops.

12.2 TAP
--------

The TAP provides IDCODE, BYPASS, MBIST_CTRL and MBIST_STATUS. Its instructions
and data registers are given in WDC Interface, section 5.

12.3 Memory BIST
----------------

Each engine runs March C- on its four macros in parallel at 1.0 GHz, with
solid backgrounds of all zeros and all ones, so all 24 macros are tested at
once. March C- makes 10 operations a word, 2,560 a macro. The request ports
reopen 2,560 to 2,600 clk cycles after the last beat of the drain, or after
the start when no tile is in flight. The sequence is:

1. The MBIST_CTRL start bit rises. Its rising edge, after the synchronizer,
   closes the request ports and sets ``index_invalid`` and ``bist_busy``. It
   clears ``bist_done`` and masks the done bits of MBIST_STATUS.
2. Accepted tiles are decoded and returned as usual. The top decides the
   drain from its own state (section 3.1). When the request queues, the
   arbitration and dispatch registers, the order queues and the return paths
   are empty and every engine reports ``sts_idle``, the top pulses
   ``bist_start`` to every engine.
3. When every engine reports ``bist_done``, the request ports reopen,
   ``bist_busy`` falls and ``bist_done`` is set. The fail bits are then valid.

A cluster that holds its return ready low delays the start until it takes its
tiles. ``rst_n`` ends a run. A run leaves ERRLOG, ERRCOUNT and the error bits
of STATUS unchanged. Error tiles returned in the drain are counted and logged
as usual, and no tile is returned while the engines test their macros.

In release 2.0 the eight engines test all 32 macros at once through the same
sequence, so a run takes the same time.

13 Timing
=========

Setup and hold are closed in all four modes at the slow corner (SS, 0.63 V,
100 C) and hold also at the fast corner (FF), with extracted parasitics and 5%
on-chip variation. The port budgets below count from the mean clock arrival at
the registers.

.. list-table::
   :header-rows: 1
   :widths: 30 12 22 36

   * - Ports
     - Clock
     - Input, output
     - Note
   * - ``req<c>_*``
     - clk
     - 0.5 ns, 0.5 ns
     -
   * - ``ret<c>_*``
     - clk
     - 0.5 ns, 0.5 ns
     - Distant compute tiles. ``ret<c>_ready`` ends at a clock-gate enable
   * - ``m_axi_*``
     - clk
     - 0.4 ns, 0.4 ns
     -
   * - ``s_ahb_*``
     - hclk
     - 1.1 ns, 1.1 ns
     -
   * - ``tms``, ``tdi``
     - tck
     - 10 ns
     - Launched by the tester on the falling edge
   * - ``tdo``
     - tck
     - 5 ns
     - Launched on the falling edge, so 5 ns remain inside
   * - ``scan_in``, ``scan_out``
     - clk
     - 4 ns, 4 ns in shift. 0.2 ns, 0.2 ns in func, capture and mbist
     - Outside shift the chain ends still reach the ports through their
       lockup latches. The tester strobes ``scan_out`` only in shift, and
       its first strobe after a capture edge comes one shift period (ten
       clk periods) later, so at the top these outputs have ten cycles
       outside shift. Hold stays at the launch edge
   * - ``rst_n``, ``hresetn``
     - clk, hclk
     - 4 ns in shift
     - Asynchronous in func and mbist. In shift the reset synchronizers are
       bypassed and the tester drives both resets in step with its clocks.
       In capture the tester holds both high
   * - ``scan_en``, ``test_mode``, ``trst_n``
     -
     - none
     - Held in each mode, or asynchronous

Every functional output of the top is driven by a flop, ``m_axi_rready``
included. Every path between clock domains ends in a two-flop synchronizer or
in a register qualified by one, and is bounded to 1.0 ns with no hold check.
The raw reset inputs are bounded in the same way outside shift, their paths
through the synchronizers to the gated port outputs of section 6.3 included.
Each arm of the reset synchronizer's test bypass is a gate of its own, so
that no gate reads the raw reset outside test mode. SLVT cells are at most
25% of each level's cells.

Release 2.0 keeps these budgets and rules at both levels. Its layout is also
held to the project's crosstalk bound, in which coupling is doubled for setup
at SS and removed for hold at FF, in every mode. The setup side is met by the
spacing rule and repair of section 9.5. Spacing cannot move the hold side,
because the bound removes the coupling capacitance. In release 1.1 it missed
by 4.3 to 5.0 ps at the first registers of input ports (``m_axi_rdata``,
``req2_tile``) and by 3.9 ps at the engine's SRAM write data (run 012). The
repair stage's hold margin on those endpoints is therefore raised to cover the
coupled share of their nets, and the bound confirms it at both levels.
Release 2.1 answers the bound with the repairs of section 9.7 in place of the
spacing rule, and its ECO stage times hold with the coupling removed as the
bound does, in every mode.

14 Sign-off
===========

Each level is signed off by the ``signoff`` command with its own
configuration, ``signoff/wdc_engine.toml`` and ``signoff/wdc_top.toml``. Each
includes its level's locked limits file and has four modes (func, shift,
capture and mbist). The engine is tested where it stands, by the top's
testbench, and its power is that of the top's workload run.

The testbench prints two figures, which the top's limits hold to the
specification:

- ``FIGURE weights_per_cycle``, printed by the workload run, is the sum over
  the engines of 1,024 weights divided by the engine's tile period. Each
  period is taken in the steady state over whole periods between the
  engine's fetch starts, the first bursts of its tiles on the AR channel.
  The limits hold it at 24 or more, six engines at four weights per cycle
  each, and the testbench fails when it is above four weights per cycle
  for each engine.
- ``FIGURE request_latency_cycles`` is the largest uncontended latency from an
  accepted request to ``m_axi_arvalid``. It is held at 11 or less.

The following targets are measured by the project's own scripts, because the
command does not measure them:

- routed engine utilization of at most 56% (section 9.1),
- SLVT share of at most 25% per level,
- chain balance within 10% of each level's mean,
- scan shift simulation through all 44 chains on the final netlists,
- memory BIST pass for each of the 24 macros in simulation of the final
  netlist,
- a four-state simulation in which no control output is unknown after reset,
- flat timing across the hierarchy in every mode at both corners.

A further script in continuous integration holds the placed design and the
flow's settings to this floorplan and to the scan targets (utilization,
keep-outs, pin sides, macro orientation, chains and routing layers).

The limits also bound each level's die area, the engine at 16,150 um2 and the
top at 138,900 um2, which section 9 derives from the engine at 56% routed
utilization.

14.1 RTL freeze
---------------

The RTL is frozen at commit ``16439e2``, the last RTL change of the first
full pass. A later change to ``rtl/`` needs a reason from a report, a review
or a failing test, which its commit message and the run record in ``runs/``
name.

Release 1.1 leaves ``rtl/`` and ``tb/`` as they are. Its RTL and testbench
changes are patches in ``eco/``, which make applies to a copy under
``build/``, so that release 1.0 stays buildable with ``make signoff``.

Release 2.0 leaves ``rtl/``, ``tb/`` and ``eco/`` as they are as well. Its
RTL is ``wdc8/rtl.patch`` over a copy of the release 1.1 RTL, and its
testbench ``wdc8/tb.patch`` over a copy of the release 1.1 testbench, both in
``build/wdc8`` (``make wdc8-sources``). The patch renames the engine and the
top and sets ``NUM_ENGINES``, the ID and the IDCODE. A further RTL change
needs a reason from a report.

Release 2.1 applies ``wdc8/rtl_fixes.patch`` and ``wdc8/rtl_table_busy.patch``
over that RTL for the changes of section 3.5, and ``WDC8_RTL_FIXES=0`` builds
the RTL of release 2.0 again. The second patch holds the table status of a
freed slot, which came after the 2.1 top was laid out. The top is laid out
from the RTL without it (``build/wdc8/layout_rtl``), and the ECO stage builds
it into the routed top (section 9.7).

14.2 Release 1.1 ECO
--------------------

The error log is added as a functional ECO on the routed top of release 1.0,
which make rebuilds from the released scripts. The top keeps its outline, its
pins and pin order, and the place of every released cell. The patched top is
synthesized, and the ECO stage then works on the routed database as follows:

1. The fan-in cones of the new registers and of the released registers whose
   next state changes are copied into the database.
2. The new cells are placed in free sites, with every released cell locked.
3. The new flops get clock leaves of their own, at most 20 sinks within
   30 um as in the tree stage, fed from the local tap and delayed to its
   arrival. The released leaves keep their sinks.
4. The new flops are spliced into the top chains nearest them, split over as
   many chains as keep every chain within 10% of the mean, with a lockup latch
   wherever a chain changes clock. The stage writes the chain order of the
   spliced database, which the STIL description and the chain check read.
5. Every path is timed in all four modes at SS and FF and repaired where it
   fails, not only the paths through new cells.

The ECO is signed off with its own configuration, ``signoff/wdc_top_eco.toml``,
which includes the top's locked limits, holds the layout to the released one
in a ``[frozen]`` table started from the release 1.0 database, and adds its
own goals. The hand-off views, the STIL description and the project's own
checks run on the ECO's layout.

The ECO adds at most 3,700 cells, and the goal ``cells_added`` holds it to
that limit. The limit is derived from the new logic in the mapping of the
released top's synthesis, where a flop (DFFHQNx1, with an inverted output
only) comes with one inverter and one load or reset gate. The top's synthesis
report of the run of record's commit lists 9,918 flops with 8,709 INVx1 and
7,401 AO32x1 cells, so each new flop counts three cells. A 24-to-1 multiplexer
is counted as a tree of 23 two-input selections, one cell each. The following
table gives the new logic.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 34

   * - Part
     - Flops
     - Cells
     - Count
   * - Tile-number table, 6 x 4 entries of 11 bits
     - 264
     - 816
     - 3 x 264, and 24 entry enables
   * - Read multiplexers, 24 to 1, 11 bits, four ports
     - 0
     - 1,012
     - 4 x 11 x 23
   * - First-beat state, a 6-bit beat counter per port
     - 24
     - 120
     - 3 x 24, and 12 a port for the increment and the beat-0 test
   * - ERRLOG (valid, cluster, tile number)
     - 14
     - 82
     - 3 x 14, and 40 for the lowest-cluster choice and the 4-to-1 tile
       select
   * - ERRCOUNT
     - 16
     - 104
     - 3 x 16, and 56 for the sum of up to four and the saturating add
   * - ``axi_error_seen`` and the registered error beat
     - 2
     - 8
     - 3 x 2, and 2
   * - Registered tile number of each port's head
     - 44
     - 132
     - 3 x 44
   * - Read register, and the OR into the read data
     - 32
     - 134
     - 3 x 32, 32 OR gates and 6 for the address decode
   * - New logic
     - 396
     - 2,408
     -

Placement, the clock leaves and repair then add cells as follows:

1. Clock leaves. The 396 flops need at least 20 leaves of 20 sinks, and they
   stand in six places (the table beside the scheduler, a beat counter at
   each return path, and the log, the count and the read register beside the
   register block). 30 leaves with a buffer and up to three delay cells each
   take 120 cells.
2. Lockup latches. Two for each of the 8 top chains take 16 cells.
3. Buffers, inverters and hold cells. The released top grew from 35,503
   synthesized cells to 47,419 routed cells in run 011, by 33.6%, which adds
   809 cells to the new logic.
4. The sum is 3,353 cells. A margin of 10% for the repair of released paths
   that the new loads slow gives 3,688, rounded up to 3,700.

The budget counts cells with a logic or clock function. Fill and decap cells
that the ECO takes out and puts back are not part of it. A copy of the cone of
the released read register, whose 64-to-1 coarse-index read of 41 bits alone
counts about 2,600 cells, would exceed the limit.

14.3 Release 2.0
----------------

Release 2.0 is signed off with ``signoff/wdc8_engine.toml`` and
``signoff/wdc8_top.toml``, which include the locked limits files
``signoff/wdc8_engine.limits.toml`` and ``signoff/wdc8_top.limits.toml``. The
engine's limits equal those of release 1.0, its die area of 16,150 um2
included. The top's limits are those of release 1.0 except two goals, which
the following table gives. The latency goal stays at 11 cycles or less.

===========================  ===============  ===============
Goal                         Release 1.x      Release 2.0
===========================  ===============  ===============
``bench_weights_per_cycle``  24.0 or more     32.0 or more
``die_area_um2``             138,900 at most  180,000 at most
===========================  ===============  ===============

The top's cell ceiling stays at 34,000 cells, and sign-off allows 1.5 times
that, 51,000 cells. The top of release 1.1 has 37,311 synthesized cells
(run 013). If all of them grew by 8/6, the top of release 2.0 would have
about 49,700 cells, within 2.5% of the allowance. The part that grows with the
engine count (the AXI master's fetch state and age matrix, the return paths'
inputs, the scheduler's slot state and order queues, and the error log's tile
table) is counted by module at the first synthesis. A count over the allowance
is listed with its figure, and no function is cut to meet it.

The project's own checks run on the layouts and netlists of release 2.0:

- routed engine utilization of at most 56% (section 9.4),
- SLVT share of at most 25% per level,
- chain balance within 10% of each level's mean,
- scan shift simulation through all 56 chains on the final netlists,
- memory BIST pass for each of the 32 macros in simulation of the final
  netlist,
- the four-state simulation in which no control output is unknown after
  reset,
- flat timing across the hierarchy in every mode at both corners,
- the crosstalk bound at both levels (section 13).
