.. ============================================================
.. interface.rst  Ports, registers and ordering rules of the WDC
.. ============================================================

=============
WDC Interface
=============

1 Top ports
===========

The top ``wdc_top`` has the ports listed below by interface. ``c`` is the
cluster number, 0 to 3. Pin edges are given in WDC Specification, section 9.3,
and timing budgets in section 13. The data format of tiles and streams is given
in WDC Specification, section 2.

The top of release 2.0, ``wdc8_top``, has the same ports with eight engines
behind them. Its ``scan_in`` and ``scan_out`` are 56 bits wide (section 1.6),
and its AXI IDs name engines 0 to 7. Its pin edges are given in WDC
Specification, section 9.6.

Release 2.1 has the ports, registers, ID and IDCODE of release 2.0, and every
figure that this document gives for release 2.0 holds for it. The rules of
this document are those of release 2.1. WDC Specification, section 3.5, lists
the behaviours in which releases 1.0, 1.1 and 2.0 differ from them.

1.1 Request ports
-----------------

Each cluster has one request port, listed below.

====================  =====  =====  =====  ====================================
Port                  Dir    Width  Clock  Function
====================  =====  =====  =====  ====================================
``req<c>_valid``      in     1      clk    A request is presented
``req<c>_tile``       in     11     clk    Tile number, 0 to 2047
``req<c>_ready``      out    1      clk    The port can take a request
====================  =====  =====  =====  ====================================

1.2 Return ports
----------------

Each cluster has one return port, listed below.

====================  =====  =====  =====  ====================================
Port                  Dir    Width  Clock  Function
====================  =====  =====  =====  ====================================
``ret<c>_valid``      out    1      clk    A return beat is presented
``ret<c>_data``       out    128    clk    16 weights of the tile
``ret<c>_last``       out    1      clk    Beat 63 of the tile
``ret<c>_err``        out    1      clk    The tile is an error tile
``ret<c>_ready``      in     1      clk    The cluster takes the beat
====================  =====  =====  =====  ====================================

1.3 AXI4 read master
--------------------

The AXI4 read master has the following ports. It has no write channels.

=====================  =====  =====  =====  ===================================
Port                   Dir    Width  Clock  Function
=====================  =====  =====  =====  ===================================
``m_axi_arid``         out    4      clk    Engine number, 0 to 5, or 0 to 7
                                            in release 2.0
``m_axi_araddr``       out    32     clk    Byte address, 64-byte aligned
                                            except a tile's first burst
``m_axi_arlen``        out    8      clk    Beats minus 1, 0 to 3
``m_axi_arsize``       out    3      clk    3'b100 (16 bytes)
``m_axi_arburst``      out    2      clk    2'b01 (INCR)
``m_axi_arcache``      out    4      clk    4'b0011
``m_axi_arprot``       out    3      clk    3'b000
``m_axi_arvalid``      out    1      clk    Address valid
``m_axi_arready``      in     1      clk    Address taken
``m_axi_rid``          in     4      clk    Engine number of the beat
``m_axi_rdata``        in     128    clk    Stream data, byte ``j`` in bits
                                            ``[8j+7:8j]``
``m_axi_rresp``        in     2      clk    Any value but OKAY makes the tile
                                            an error tile
``m_axi_rlast``        in     1      clk    Last beat of a burst
``m_axi_rvalid``       in     1      clk    Beat valid
``m_axi_rready``       out    1      clk    Beat taken, driven by a flop
                                            gated by the clk reset
=====================  =====  =====  =====  ===================================

1.4 AHB-Lite slave
------------------

The AHB-Lite slave has the following ports.

=====================  =====  =====  =====  ===================================
Port                   Dir    Width  Clock  Function
=====================  =====  =====  =====  ===================================
``s_ahb_hsel``         in     1      hclk   Slave select
``s_ahb_haddr``        in     32     hclk   Byte address, decoded on bits
                                            13 to 2
``s_ahb_htrans``       in     2      hclk   Transfer type
``s_ahb_hwrite``       in     1      hclk   Write
``s_ahb_hsize``        in     3      hclk   Must be 3'b010 (word)
``s_ahb_hburst``       in     3      hclk   Ignored
``s_ahb_hprot``        in     4      hclk   Ignored
``s_ahb_hwdata``       in     32     hclk   Write data
``s_ahb_hready``       in     1      hclk   Previous transfer complete
``s_ahb_hreadyout``    out    1      hclk   This slave's transfer complete
``s_ahb_hrdata``       out    32     hclk   Read data
``s_ahb_hresp``        out    1      hclk   0 OKAY, 1 ERROR
=====================  =====  =====  =====  ===================================

1.5 JTAG
--------

The JTAG ports are listed below.

=====================  =====  =====  =====  ===================================
Port                   Dir    Width  Clock  Function
=====================  =====  =====  =====  ===================================
``tck``                in     1             Test clock, at most 50 MHz
``tms``                in     1      tck    Test mode select
``tdi``                in     1      tck    Test data in
``tdo``                out    1      tck    Test data out, changes on the
                                            falling edge of tck
``trst_n``             in     1             Asynchronous TAP reset, active low
=====================  =====  =====  =====  ===================================

1.6 Test
--------

The scan and test-mode ports are listed below. The scan ports are
``scan_in[6*NUM_ENGINES+7:0]`` and ``scan_out[6*NUM_ENGINES+7:0]``, 44 bits
with the six engines of release 1.x and 56 with the eight of release 2.0.
Their use is given in WDC Integration Notes, section 6.

=====================  =====  =====  =========  ===============================
Port                   Dir    Width  Clock      Function
=====================  =====  =====  =========  ===============================
``scan_en``            in     1                 Scan shift enable, and the test
                                                enable of every clock gate
``test_mode``          in     1                 Bypasses the reset
                                                synchronizers
``scan_in``            in     44/56  clk        Chain inputs. Port ``6e+k``
                                                is engine ``e``'s chain
                                                ``k``, and the top's chains
                                                follow
``scan_out``           out    44/56  clk        Chain outputs, numbered as
                                                ``scan_in``. Valid only in
                                                shift
=====================  =====  =====  =========  ===============================

The ports are numbered as in the following table.

===========  =====  ==================  ===========
Release      Width  Engine chains       Top chains
===========  =====  ==================  ===========
1.0 and 1.1  44     0 to 35, 6 engines  36 to 43
2.0          56     0 to 47, 8 engines  48 to 55
===========  =====  ==================  ===========

The tester strobes ``scan_out`` only while shifting, before each shift edge.
After a capture edge the first strobe comes one shift period (10 ns) later.

1.7 Clocks and resets
---------------------

The clock and reset ports are listed below. Their minimum reset lengths are
given in WDC Specification, section 6.5.

=====================  =====  =====  ==========================================
Port                   Dir    Width  Function
=====================  =====  =====  ==========================================
``clk``                in     1      1.0 GHz core and memory-controller clock
``rst_n``              in     1      clk-domain reset, active low, shared with
                                     the memory controller
``hclk``               in     1      400 MHz AHB clock
``hresetn``            in     1      hclk-domain reset, active low
=====================  =====  =====  ==========================================

2 Port operation
================

2.1 Request ports
-----------------

A request is accepted at a rising clk edge where ``req<c>_valid`` and
``req<c>_ready`` are both high. Once raised, ``req<c>_valid`` stays high and
``req<c>_tile`` stays stable until the request is accepted. ``req<c>_ready``
comes from a flop gated by the synchronized clk reset and does not depend on
``req<c>_valid``. It is low while the port's two-entry queue is full, from
the fall of ``rst_n`` until every engine has left reset (WDC Specification,
section 6.4), and from a BIST start (section 5.2) until the BIST run ends.

A cluster can have up to ``NUM_ENGINES`` tiles dispatched (8 with eight
engines), a quarter of the reorder slots, and 2 more in its queue. Its tiles
are returned in the order of acceptance.

2.2 Return ports
----------------

A beat is transferred at a rising clk edge where ``ret<c>_valid`` and
``ret<c>_ready`` are both high. ``ret<c>_valid`` stays high until its beat is
taken, and the data, ``ret<c>_last`` and ``ret<c>_err`` stay stable while it
waits. A fall of ``rst_n`` is the exception, since ``ret<c>_valid`` is low
from that fall. Every tile is 64 beats in the order 0 to 63, and
``ret<c>_last`` is high on beat 63 only. ``ret<c>_err`` has the same value on
all 64 beats of a tile. ``ret<c>_valid`` may fall between beats of a tile and
between tiles.

``ret<c>_ready`` may be held low for any time. It delays only the tiles of its
own cluster, which hold at most a quarter of the reorder slots (section 2.1).

2.3 AXI4 read master
--------------------

Every burst is INCR with 16-byte beats, 1 to 4 beats long. Bursts after a
tile's first are aligned to 64 bytes, and no burst crosses a 64-byte boundary,
so none crosses a 4 KB boundary. ARID is the engine number, 0 to 5, or 0 to 7
in release 2.0. ``m_axi_arvalid`` stays high with a stable address until
``m_axi_arready`` is high, and is low for at least one cycle after each
handshake, so the master issues at most one address every two cycles. It issues
at most one burst for each engine every 8 cycles, counted between the
handshakes.

Each engine has at most two fetches in flight, one for each input buffer, and a
fetch of 67 units takes at most 18 bursts. At most 36 bursts are therefore
outstanding for one ID, 216 in all with six engines and 288 with eight. A
controller that accepts fewer slows the fetches but loses nothing. Beats of one
ID must return in order, as AXI requires, and beats of different IDs may be
interleaved. A beat whose RID names no engine (6 to 15, or 8 to 15 in release
2.0) is taken and dropped, so that it cannot block the channel.
``m_axi_rready`` may fall at any time, whenever the engine of the next beat has
no free fill-FIFO entry. No beat of an issued burst is dropped.
``m_axi_arvalid`` and ``m_axi_rready`` are low from the fall of ``rst_n``
until the clk domain leaves reset.

2.4 AHB-Lite slave
------------------

The slave accepts 32-bit transfers only, and ignores ``haddr[1:0]``,
``hburst`` and ``hprot``. IDLE and BUSY transfers get a zero-wait OKAY. A
transfer to an address outside the register map, or with ``hsize`` other than
word, gets an ERROR response. An ERROR response takes two cycles, the first
with ``hreadyout`` low and ``hresp`` high and the second with both high.

The ID register answers without wait states. Every access to a clk-domain
register is non-posted. ``hreadyout`` stays low until the clk side
acknowledges, so a read returns the value sampled in the clk domain when the
clk side takes the read, and a write has taken effect in the clk domain when
its response ends (for FINE and TABLE writes see section 6). With both clocks
running and no access in the crossing before it, the clk side samples a
read of STATUS, ERRLOG or ERRCOUNT at the fourth rising ``clk`` edge after
the first rising ``hclk`` edge that follows the read's address phase (the
release 2.0 bench checks this edge). With both clocks running, such an access
takes about 5 to 8 wait states and at most 16 hclk cycles. The edges after
``hresetn`` at which the slave takes its first transfer are given in WDC
Specification, section 6.4.

3 Engine ports
==============

The engine ``wdc_engine`` has one clock, ``clk``, and every input and output is
registered inside it. The engine of release 2.0, ``wdc8_engine``, is the same
RTL under its own name and has the same ports. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Clock
   * - ``rst_n``
     - in
     - 1
     - The top's synchronized clk reset, active low, passed through two flops
       inside the engine
   * - ``dsp_valid``
     - in
     - 1
     - One dispatch
   * - ``dsp_tile``
     - in
     - 11
     - Tile number
   * - ``dsp_base``
     - in
     - 28
     - Group base in 16-byte units
   * - ``dsp_glen``
     - in
     - 12
     - Group length in units
   * - ``dsp_tsel``
     - in
     - 1
     - Code-table copy
   * - ``dsp_slot``
     - in
     - 2
     - Reorder slot, always free
   * - ``fch_ar_valid``
     - out
     - 1
     - The head of the engine's burst queue is valid
   * - ``fch_ar_addr``
     - out
     - 28
     - Burst start in 16-byte units
   * - ``fch_ar_len``
     - out
     - 2
     - Beats minus 1
   * - ``fch_ar_pop``
     - in
     - 1
     - Pulse, the top took the head burst
   * - ``fch_r_valid``
     - in
     - 1
     - A read beat for this engine (RID decoded at the top)
   * - ``fch_r_data``
     - in
     - 128
     - Read data, broadcast to all engines
   * - ``fch_r_err``
     - in
     - 1
     - The beat's response was not OKAY
   * - ``fch_r_last``
     - in
     - 1
     - Last beat of the burst
   * - ``sts_credit``
     - out
     - 1
     - Pulse, one fill-FIFO beat drained
   * - ``sts_done``
     - out
     - 4
     - Per slot, a finished tile is held. Cleared when its last beat is sent
   * - ``sts_idle``
     - out
     - 1
     - No tile is queued, fetched, decoded or held
   * - ``rel_beat``
     - in
     - 4
     - Per slot, a pulse requests one more return beat of that slot
   * - ``ret_valid``
     - out
     - 1
     - A return beat
   * - ``ret_slot``
     - out
     - 2
     - Its slot
   * - ``ret_data``
     - out
     - 128
     - Beat data
   * - ``ret_last``
     - out
     - 1
     - Beat 63 of the tile
   * - ``ret_err``
     - out
     - 1
     - The tile is an error tile (every beat)
   * - ``cfg_valid``
     - in
     - 1
     - One configuration write
   * - ``cfg_sel``
     - in
     - 1
     - 0 fine index, 1 code table
   * - ``cfg_addr``
     - in
     - 10
     - Fine index, FINE word number ``w`` (0 to 1023). Code table,
       ``{copy, word[4:0]}`` in bits 5 to 0
   * - ``cfg_data``
     - in
     - 32
     - Write data
   * - ``bist_start``
     - in
     - 1
     - Pulse, run March C- on the four macros
   * - ``bist_done``
     - out
     - 1
     - Set when the run ends, cleared by the next start or by reset
   * - ``bist_fail``
     - out
     - 4
     - Per macro (0 fine index, 1 reorder buffer, 2 input buffer 0, 3 input
       buffer 1), valid while ``bist_done`` is high
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Test controls
   * - ``scan_in``
     - in
     - 6
     - Chain inputs
   * - ``scan_out``
     - out
     - 6
     - Chain outputs, each behind a lockup latch

The top pops an engine's head burst at most once every 8 cycles, and the
engine updates its head within 3 cycles of a pop. The top starts each engine
with 6 credits, one for each fill-FIFO beat, and sends a beat only against a
credit. The top takes a slot's ``sts_done`` as a new tile's only after it has
seen the flag low once since the slot was freed, and requests the beats of a
cluster's next tile only after the last beat of its current tile has
arrived (WDC Specification, section 3.1). The return streamer
serves the slots that have pending beat requests, round robin, one beat a cycle
at most, and reorder writes win the port over its reads.

4 Registers
===========

4.1 Register map
----------------

The registers are listed below by byte address, decoded on ``haddr[13:0]``.
Write-only registers read 0.

.. list-table::
   :header-rows: 1
   :widths: 17 11 12 10 16 34

   * - Address
     - Name
     - Access
     - Domain
     - After reset
     - Content
   * - 0x0000
     - ID
     - RO
     - hclk
     - 0x5744_4302, 0x5744_0803 in release 2.0
     - Block identifier, section 4.7
   * - 0x0004
     - STATUS
     - RO, W1C
     - clk
     - 0x003F_0001, 0x00FF_0001 in release 2.0
     - Section 4.2
   * - 0x0008
     - ERRLOG
     - RO, clear on read
     - clk
     - 0
     - First error tile since the last read, section 4.6
   * - 0x000C
     - ERRCOUNT
     - RO, clear on read
     - clk
     - 0
     - Error tiles since the last read, section 4.6
   * - 0x0100 to 0x01FC
     - BASE[g]
     - RW
     - clk
     - 0
     - Group base and table select, ``g = (addr - 0x100)/4``
   * - 0x0200 to 0x02FC
     - GLEN[g]
     - RW
     - clk
     - 0
     - Group length, ``g = (addr - 0x200)/4``
   * - 0x1000 to 0x1FFC
     - FINE[w]
     - WO
     - clk
     - none
     - Fine-index offsets, ``w = (addr - 0x1000)/4``
   * - 0x2000 to 0x207C
     - TABLE0[w]
     - WO
     - clk
     - 0
     - Code-table copy 0, ``w = (addr - 0x2000)/4``
   * - 0x2080 to 0x20FC
     - TABLE1[w]
     - WO
     - clk
     - 0
     - Code-table copy 1, ``w = (addr - 0x2080)/4``

Writes to ID, ERRLOG and ERRCOUNT are ignored with OKAY. A write to ERRLOG or
ERRCOUNT passes the crossing like any clk-domain access and changes nothing.
The values after reset are those read once the domain has left reset
(``rst_n`` for the clk domain, ``hresetn`` for the hclk domain). The
fine-index SRAM is not reset.

Release 1.0 answers reads and writes of 0x0008 and 0x000C with ERROR, as
addresses outside its map, and its ID reads 0x5744_4301.

4.2 STATUS
----------

STATUS has the following fields. A write of 1 to a W1C bit clears it, and a
write of 0 or to any other bit has no effect. When a set and a clear meet in
one cycle, the bit is set.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - Bits
     - Field
     - Access
     - After reset
     - Meaning
   * - 0
     - index_invalid
     - W1C
     - 1
     - Set by ``rst_n`` and by every BIST start. Software clears it after
       loading the whole fine index. It is a status bit only and does not stop
       requests.
   * - 1
     - bist_busy
     - RO
     - 0
     - From the BIST start until the run ends, drain included
   * - 2
     - bist_done
     - RO
     - 0
     - Set when every engine has finished its run. Cleared by the next BIST
       start and by ``rst_n``
   * - 5:4
     - table_busy
     - RO
     - 0
     - Bit ``c`` is 1 while any accepted request or dispatched tile whose
       table select is ``c`` has not been fully returned. A STATUS read
       sampled at clk edge S counts a request for A + 2 <= S <= L + 1, A
       being the edge at which it was accepted and L the edge at which its
       last beat was taken at its return port (section 6.4)
   * - 8
     - tile_error_seen
     - W1C
     - 0
     - Set one clk cycle after each beat of an error tile is transferred
       at any return port, beat 0 included. A clear while an error tile is
       returned is therefore undone by its next beat
   * - 9
     - axi_error_seen
     - W1C
     - 0
     - Set one clk cycle after a read beat whose ``m_axi_rresp`` is not
       OKAY is accepted, whatever its RID (section 4.6)
   * - 23:16
     - engine_idle
     - RO
     - 0x3F, 0xFF in release 2.0
     - Bit ``e`` is 0 from 4 clk cycles after engine ``e`` issues a tile's
       first read address while the engine fetches, decodes or holds a tile,
       and 1 within 12 clk cycles after the last beat of its last tile is
       taken at its port. Otherwise, and during a BIST run, its value is
       free. In release 1.x bits 22 and 23 belong to absent engines and
       read 0. In release 2.0 every bit has its engine
   * - others
     -
     - RO
     - 0
     -

In release 1.0 bit 9 is reserved, reads 0 and ignores writes.

4.3 BASE and GLEN
-----------------

Each group ``g`` (0 to 63) has one BASE and one GLEN register, with the fields
below. Unlisted bits read 0.

=========  =========  =====  ===============================================
Register   Bits       Reset  Meaning
=========  =========  =====  ===============================================
BASE[g]    31:4       0      Group base, byte address bits 31 to 4
BASE[g]    0          0      Table select, the code-table copy of the group
GLEN[g]    11:0       0      Group length in 16-byte units
=========  =========  =====  ===============================================

After ``rst_n`` every GLEN is 0, so the last tile of every group is a format
error until its GLEN is loaded.

4.4 FINE
--------

FINE[w] (``w`` 0 to 1023) holds ``offset[2w]`` in bits 15 to 0 and
``offset[2w+1]`` in bits 31 to 16. The group ``g`` uses words ``16g`` to
``16g+15``. Each write is broadcast to every engine.

The engines gather the words into 128-bit SRAM words. Each engine holds the
last word written at each position ``k = w%4`` for ``k`` = 0 to 2. A write with
``k`` = 3 writes SRAM word ``w/4`` from the three held words and its own data,
with position ``k`` in bits ``[32k+31:32k]``. Writes at positions 0 to 2 change
nothing in the SRAM by themselves, and the held words are kept after use. Words
``4i`` to ``4i+3`` must therefore be written in that order. The held words are
cleared by ``rst_n``.

4.5 TABLE
---------

TABLE0 and TABLE1 hold one code-table copy each, 32 words per copy, with the
fields below. The meaning of the fields is given in WDC Specification, section
2.3. Words 12 to 15 are ignored.

=========  ==========  ===================================================
Word       Bits        Field
=========  ==========  ===================================================
0 to 10    11:0        ``limit[L]``, with ``L`` = word + 1
0 to 10    22:16       ``first_index[L]``, with ``L`` = word + 1
11         10:0        Escape code, left-justified in 11 bits
11         19:16       ``esc_len``, 1 to 11. 0 and 12 to 15 turn the escape
                       off (WDC Specification, section 2.3)
16 to 31   8j+7:8j     ``symbol[4(word - 16) + j]``, ``j`` = 0 to 3
=========  ==========  ===================================================

Both copies are 0 after ``rst_n``, so every coded tile is malformed until its
table is loaded. Raw tiles need no table.

4.6 ERRLOG and ERRCOUNT
-----------------------

ERRLOG holds the first error tile returned, and ERRCOUNT the number of error
tiles returned, each since its own last read or since ``rst_n``. Both
are in the clk domain and are read through the crossing like STATUS. Their
fields are listed below. Unlisted bits read 0, and an ERRLOG whose valid bit
is 0 reads 0.

=========  =======  =====  ===================================================
Register   Bits     Reset  Meaning
=========  =======  =====  ===================================================
ERRLOG     31       0      Valid, an error tile is logged
ERRLOG     25:24    0      Cluster ``c`` of the logged tile
ERRLOG     10:0     0      Tile number of the logged tile, the ``req<c>_tile``
                           of the request that it answers
ERRCOUNT   15:0     0      Error tiles returned since the last read,
                           saturating at 0xFFFF
=========  =======  =====  ===================================================

An error tile is counted and logged from its first beat. In the rules below,
edge T is the rising clk edge at which beat 0 of an error tile is transferred
at its return port (``ret<c>_valid``, ``ret<c>_ready`` and ``ret<c>_err``
high).

- At edge T+1, ERRCOUNT adds one for every port that transferred beat 0 of an
  error tile at edge T, so it adds 0 to 4. The count stops at 0xFFFF, and
  error tiles beyond it are not counted.
- At edge T+1, an ERRLOG whose valid bit is 0 takes the error tile of the
  lowest cluster number among those ports and sets its valid bit. A valid
  ERRLOG keeps its content, so later error tiles are counted but not logged.
- STATUS bit 8 (``tile_error_seen``) is set at the same edge T+1.
- Beats 1 to 63 of a tile, and tiles with ``ret<c>_err`` low, change neither
  register.

A read of ERRLOG or ERRCOUNT is executed at the rising clk edge S at which the
clk side of the crossing takes it. The read returns the register's content
before edge S. At edge S the register is cleared and takes only what is
captured at S itself:

- ERRCOUNT becomes the number of error tiles whose beat 0 was transferred at
  edge S-1 (0 to 4).
- ERRLOG becomes the lowest-cluster tile among them, with its valid bit set,
  or 0 when there is none.

An error tile whose beat 0 was transferred at edge S-2 or earlier is
therefore in the value that the read returns, and one transferred at edge S-1
or later is left for the next read. Each error tile is counted by exactly one
read of ERRCOUNT unless the count saturates. A read of ERRLOG leaves ERRCOUNT
unchanged, and a read of ERRCOUNT leaves ERRLOG unchanged. A read of STATUS
and a write to either register change neither.

Edge S cannot be seen at the ports. It lies after the address phase of the
read and before the rising hclk edge at which ``hreadyout`` goes high to end
the read. A testbench must accept every S in that window, and must still find
that the ERRCOUNT values read add up to the error tiles returned.

STATUS bit 9 (``axi_error_seen``) is set at the rising clk edge after an edge
at which a read beat is accepted (``m_axi_rvalid`` and ``m_axi_rready`` high)
with ``m_axi_rresp`` other than OKAY. Every accepted beat counts, including
one whose RID names no engine and which is dropped. A W1C write clears the
bit as for the other W1C bits of STATUS. A beat of an issued burst also
makes its tile an error tile, which is counted when it is returned.

The three fields follow these rules at reset and BIST:

- ``rst_n`` clears ERRLOG, ERRCOUNT and ``axi_error_seen``.
- ``hresetn`` alone and ``trst_n`` leave them, because they are in the clk
  domain. A read that the clk side has executed before ``hresetn`` falls has
  cleared its register even though its response is lost, and a read that the
  clk side has not taken changes nothing.
- A BIST run leaves them unchanged. Tiles returned in the drain before the run
  are counted and logged as usual, and no tile is returned during the run.

AHB accesses to ERRLOG and ERRCOUNT around each reset follow the rows for
clk-domain registers in section 6.7. The outcome of events that meet on one
of these registers is given in section 6.10. Release 1.0 has no error log.

Release 2.0 keeps both registers and their fields, and its rules are those
above. Its tile numbers come from a table of 8 x 4 entries of 11 bits, one
for each engine and reorder slot (WDC Specification, section 3.4).

4.7 ID
------

The ID register tells the block and its release. Its fields are listed below
with their values in each release.

=====  ========================  ===========  ===========  ===========
Bits   Field                     Release 1.0  Release 1.1  Release 2.0
=====  ========================  ===========  ===========  ===========
31:16  Block, ASCII "WD"         0x5744       0x5744       0x5744
15:8   Engine count from 2.0     0x43         0x43         0x08
7:0    Revision                  1            2            3
=====  ========================  ===========  ===========  ===========

Bits 15:8 carry the engine count from revision 3 on. In releases 1.0 and 1.1
they read 0x43 and carry no count, and those releases have six engines.
Software therefore takes the engine count from bits 15:8 when the revision is
3 or more, and takes six otherwise.

5 TAP
=====

5.1 Instructions
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads
4'b0001, Update-IR loads the shifted instruction at the falling tck edge in
that state, and Test-Logic-Reset selects IDCODE. The instructions are listed
below.

==============  ======  ===========  ==========================================
Instruction     Code    DR length    Data register
==============  ======  ===========  ==========================================
IDCODE          0001    32           0x15DC_0001 in release 1.x,
                                     0x15DC_8001 in release 2.0, read only
MBIST_CTRL      1000    1            BIST start bit
MBIST_STATUS    1001    40           BIST done and fail bits, read only
BYPASS          1111    1            Bypass, captures 0
(all others)            1            Bypass, captures 0
==============  ======  ===========  ==========================================

The IDCODE has the fields of IEEE 1149.1, listed below. The part number
tells release 2.0 from release 1.x.

=====  ===================  ===========  ===========
Bits   Field                Release 1.x  Release 2.0
=====  ===================  ===========  ===========
31:28  Version              0x1          0x1
27:12  Part number          0x5DC0       0x5DC8
11:1   Manufacturer         0x000        0x000
0      Fixed                1            1
=====  ===================  ===========  ===========

The manufacturer code 0x000 is a placeholder and not a JEP106 identity. The
owner's code replaces it before tape-out.

Data registers shift least significant bit first, from ``tdi`` towards
``tdo``. ``tdo`` changes on the falling edge of tck and is 0 outside the
Shift-IR and Shift-DR states. Test-Logic-Reset, entered through ``trst_n`` or
five rising tck edges with ``tms`` high, clears the start bit.

5.2 MBIST_CTRL
--------------

Capture-DR loads the present start bit, and Update-DR sets it to the shifted
value at the falling tck edge in that state. A BIST run is requested by a
rising edge of the start bit, so the bit is written 0 and then 1. The request
ports close about four clk cycles after the falling tck edge that raises the
bit (synchronizer, edge register and port register). A rising edge while
``bist_busy`` is 1 is ignored. The sequence of a run is given in WDC
Specification, section 12.3.

5.3 MBIST_STATUS
----------------

Capture-DR loads the fields below. Update-DR has no effect.

=========  ===================================================================
Bits       Field
=========  ===================================================================
7:0        Done, bit ``e`` for engine ``e``
39:8       Fail, engine ``e`` macro ``m`` at bit ``8 + 4e + m`` (``m`` 0 fine
           index, 1 reorder buffer, 2 input buffer 0, 3 input buffer 1)
=========  ===================================================================

The done bits read 0 from the BIST start until the run ends, and a fail bit
reads 0 while its engine's done bit is 0. A Capture-DR 4 or more tck cycles
after the Update-DR that raised the start bit already sees the done bits
cleared. In release 1.x done bits 7:6 and fail bits 39:32 belong to engines
6 and 7, which are absent, and read 0. In release 2.0 every bit has its engine
and macro. ``rst_n`` clears the done bits only. The fail bits are cleared
only at a BIST start, at the same clk edge as the done bits, so MBIST_STATUS
never shows a failed run as passed.

6 Shared resources and ordering
===============================

This section gives the outcome wherever two requests can meet on one address
or resource, or states that their order is free.

6.1 Several clusters
--------------------

The scheduler dispatches at most one request every three cycles, round robin
among the clusters whose queue head can be dispatched, in increasing cluster
number starting after the cluster last granted. A head can be dispatched when
its cluster holds fewer than ``NUM_ENGINES`` slots and an engine has a free
slot. Within a cluster the tiles are returned in request order. The order
between clusters is free.

Two clusters can hold slots in one engine at the same time. The engine fetches
and decodes its tiles in dispatch order, whatever their clusters, and its
return streamer serves the slots with pending beat requests round robin. A
cluster that holds its ready low therefore delays only its own tiles, and
another cluster's tile in the same engine is returned at up to 0.75 beat a
cycle while the engine decodes. Each cluster holds at most a quarter of the
slots, so clusters that stop taking their tiles always leave slots to the
others.

6.2 The same tile requested twice
---------------------------------

Every accepted request is a separate tile. A tile requested twice, by one
cluster or by two, is fetched, decoded and returned once for each request, each
copy in its own cluster's order. The two requests may be served by different
engines. If the index and tables are not changed in between, both copies are
equal.

6.3 Fine-index writes against lookups
-------------------------------------

A lookup and a gathered write can meet on an engine's single-port fine-index
SRAM. The lookup wins and the write waits, at most 8 cycles. SRAM word ``i`` of
every engine is written at most 32 clk cycles after the AHB response of the
write of FINE word ``4i+3``.

A request accepted 32 or more clk cycles after that response is looked up with
the new word. For a request accepted earlier, the order is free, and the
lookup sees the old or the new word. The lookup of tile ``t`` with
``t%8 == 7`` and ``t%32 != 31`` reads two SRAM words, and may see one old and
one new. A tile looked up with a mix of old and new entries may be fetched with
a wrong start or length, and then returns wrong weights or an error tile.
Software therefore rewrites the entries of a group only while none of its tiles
is requested or in flight.

6.4 Code-table writes against tiles in flight
---------------------------------------------

A TABLE write reaches every engine's copy at most 32 clk cycles after its AHB
response. The lanes read the table while they decode, and keep no copy of it
per tile. A tile whose table select is ``c`` and that is decoded while copy
``c`` is written has undefined weights and may be an error tile. It is still
returned as 64 beats in its place, and the block goes on.

``table_busy[c]`` tells software when copy ``c`` may be written. Each
request's table select is read from its group's BASE entry in the cycle after
its acceptance and is kept with the request, so a request counts only against
its own copy. A STATUS read that returns ``table_busy[c]`` = 0 shows that it
counted no request with select ``c`` at the clk edge at which it was sampled
(section 4.2). Copy ``c`` is written only after such a read, and while no tile
of a group with select ``c`` is requested until the write is complete. A tile
accepted 32 or more clk cycles after the last TABLE write's response decodes
with the new table. Requests of groups with the other select do not hold copy
``c`` busy, so one layer can run without pause while the next is loaded into
the other copy.

6.5 Coarse-index writes against dispatch
----------------------------------------

A request reads its group's table select from BASE in the cycle after its
acceptance, and its group's base and GLEN when it is dispatched. A BASE or GLEN
write takes effect in the clk domain before its AHB response ends, and a
request accepted after that response uses the new values. For a request
accepted earlier, the table select is the one in force in the cycle after its
acceptance. For its base and group length the order is free, because it may
wait in its queue. A request whose group's table select is rewritten while it
is queued keeps the select that it read, and keeps the old copy busy until it
has returned. BASE and GLEN are separate registers, so a dispatch between the
two writes of one group uses one new and one old value. Software therefore
rewrites a group's entry only while none of its tiles is requested or
queued.

6.6 Read channel
----------------

The engines share the AR and R channels. Among the engines with a burst ready
and outside their 8-cycle gap, the master issues the burst of the oldest fetch.
R beats are routed by RID. A beat is taken only when its engine has a credit,
so ``m_axi_rready`` falls while the next beat's engine has none, and beats of
other engines wait behind it. No beat is lost.

6.7 AHB access during each reset
--------------------------------

The following table gives the outcome of an AHB access during each reset. A
clk-domain register is any register but ID.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Condition
     - ID register
     - clk-domain register
   * - ``rst_n`` low
     - OKAY, served
     - ERROR, no effect
   * - Address phase less than 14 ns after ``rst_n`` rises
     - OKAY, served
     - ERROR with no effect, or served
   * - Address phase 14 ns or more after ``rst_n`` rises
     - OKAY, served
     - Served
   * - ``rst_n`` falls while an access waits for the clk side
     -
     - ERROR, with HRESP high from the fourth rising hclk edge after the fall
       at the latest, so that the transfer ends by the sixth (each one edge
       later when the fall lands inside the setup window of the first). The
       clk registers are at their reset values afterwards, whether or not a
       write was performed. An access that the clk side has already executed
       may end OKAY instead, a read with its value from before the reset
   * - ``hresetn`` low
     - Not taken. HREADYOUT high and OKAY from the fall
     - Not taken. HREADYOUT high and OKAY from the fall
   * - Address phase at the first or second rising hclk edge after
       ``hresetn`` rises
     - Not taken, OKAY, reads 0
     - Not taken, OKAY, reads 0
   * - Address phase at the third rising hclk edge after ``hresetn`` rises
     - Taken or not, by the phase of the release. If not taken, OKAY and
       reads 0
     - Taken or not, by the phase of the release. If not taken, OKAY and
       reads 0
   * - Address phase at the fourth rising hclk edge after ``hresetn`` rises
       or later
     - Taken
     - Taken
   * - ``hresetn`` falls while an access waits for the clk side
     - No response (the master is in reset too)
     - A write already taken by the clk side is completed whole, otherwise it
       is dropped
   * - ``trst_n`` low
     - Served
     - Served

6.8 BIST start with tiles in flight
-----------------------------------

A BIST start with tiles in flight closes the request ports and lets every
accepted tile finish. Tiles in the request queues are dispatched, and every
accepted tile is fetched, decoded and returned intact in its cluster's order.
BIST starts only when the block is empty. A request presented during the drain
or the run waits, with ``req<c>_ready`` low, and is accepted once the run has
ended. Software presents no request from the start until the fine index is
loaded again. A request accepted before then returns undefined weights or an
error tile, as 64 beats in its place.

During ``bist_busy``, STATUS, ERRLOG, ERRCOUNT, BASE, GLEN and TABLE
accesses are served as usual. A FINE write may be lost and does not disturb
BIST, since the fine index is loaded again after the run. ``rst_n`` during a
run ends it, clears ``bist_busy`` and leaves ``bist_done`` at 0.

6.9 Error tiles
---------------

An error tile (WDC Specification, section 2.6) takes its place in its
cluster's order and its reorder slot like any other tile. It is returned as 64
beats of zero with ``ret<c>_err`` high on every beat. It sets
``tile_error_seen``, is counted in ERRCOUNT and is logged in ERRLOG when the
log is empty (section 4.6). A tile with a format error of its fetch length is
not fetched. A tile with an AXI error response is fetched to its end before it
is returned, and the response sets ``axi_error_seen``.

6.10 Error log against reads and clears
---------------------------------------

Error tiles, reads and W1C writes can meet on ERRLOG, ERRCOUNT and STATUS bits
8 and 9. The following table gives the outcome of each case, with the edges
named as in section 4.6 (T the transfer of beat 0, S the edge at which a read
or write is executed). Every case follows from the rules of section 4.6, and
none has a free order.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Beat 0 of error tiles on several ports at edge T
     - At T+1 ERRCOUNT adds all of them, saturating at 0xFFFF. An empty
       ERRLOG takes the tile of the lowest cluster number, and a valid one is
       unchanged. ``tile_error_seen`` is set
   * - Read of ERRCOUNT at S, with beat 0 of error tiles at S-1
     - The read returns the count without them. After S, ERRCOUNT holds their
       number (1 to 4)
   * - Read of ERRLOG at S, with beat 0 of error tiles at S-1
     - The read returns the content before S, valid or 0. After S, ERRLOG
       holds the tile of the lowest cluster number among them, valid, whether
       or not the returned content was valid
   * - Read of ERRLOG or ERRCOUNT at S, with no beat 0 of an error tile at
       S-1
     - The read returns the content before S, and the register is 0 after S
   * - Error tiles while ERRCOUNT is 0xFFFF
     - ERRCOUNT stays 0xFFFF and those tiles are not counted. A read returns
       0xFFFF and clears it as above
   * - W1C write of bit 8 at S, with any beat of an error tile transferred
       at S-1
     - ``tile_error_seen`` is 1 after S
   * - W1C write of bit 9 at S, with an error beat accepted at S-2 and none
       at S-1
     - ``axi_error_seen`` is set at S-1, the write clears it at S, and it is 0
       after S
   * - W1C write of bit 9 at S, with an error beat accepted at S-1
     - The set and the clear meet at S, and ``axi_error_seen`` is 1 after S
   * - Reads of ERRLOG and ERRCOUNT issued back to back
     - The crossing executes one access at a time, so they are executed at
       different edges. Each read clears only its own register
