// ============================================================
// wdc_tb_memory.sv  Memory-controller model with AXI4 read port
// ============================================================

`timescale 1ns / 1ps

module wdc_tb_memory
  import wdc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  // ----------------------------------------------------------
  // Settings, changed by the test sequences
  // ----------------------------------------------------------
  int          engine_count;
  int          latency;
  int          arready_gap_percent;
  int          rvalid_gap_percent;
  bit          reorder;
  longint      hold_until;
  bit          checking;
  logic [31:0] inject_low;
  logic [31:0] inject_high;
  int          inject_count;
  logic [1:0]  inject_response;

  localparam int QUEUE_DEPTH = 160;
  localparam int BURST_GAP   = 8;

  // ----------------------------------------------------------
  // Memory image and burst queue
  // ----------------------------------------------------------
  logic [127:0] memory [0:MEMORY_WORDS-1];

  typedef struct {
    logic [3:0]  id;
    logic [31:0] address;
    int          beats;
    int          sent;
    longint      ready_cycle;
    int          fail_beat;
    logic [1:0]  fail_response;
  } burst_t;

  burst_t bursts[$];
  int     current;
  longint cycle;
  longint accepted_bursts;
  longint delivered_beats;
  longint back_to_back_beats;
  int     longest_same_id_run;
  int     same_id_run;
  logic [3:0] last_beat_id;
  bit     last_beat_taken;

  longint      ar_issue_cycle;
  longint      last_issue [16];
  int          reset_edges;
  bit          ar_waiting;
  logic [3:0]  ar_held_id;
  logic [31:0] ar_held_address;
  logic [7:0]  ar_held_length;

  initial begin
    engine_count        = ENGINES;
    latency             = 100;
    arready_gap_percent = 0;
    rvalid_gap_percent  = 0;
    reorder             = 0;
    hold_until          = 0;
    checking            = 0;
    inject_low          = 32'hFFFF_FFFF;
    inject_high         = 32'h0000_0000;
    inject_count        = 0;
    inject_response     = RESP_SLVERR;
    current             = -1;
    cycle               = 0;
    accepted_bursts     = 0;
    delivered_beats     = 0;
    back_to_back_beats  = 0;
    longest_same_id_run = 0;
    same_id_run         = 0;
    last_beat_id        = '0;
    last_beat_taken     = 0;
    ar_waiting          = 0;
    ar_issue_cycle      = 0;
    reset_edges         = 0;
    for (int id = 0; id < 16; id++)
      last_issue[id] = -BURST_GAP;
    ar_held_id          = '0;
    ar_held_address     = '0;
    ar_held_length      = '0;
    arready             = 1'b0;
    rvalid              = 1'b0;
    rid                 = '0;
    rdata               = '0;
    rresp               = '0;
    rlast               = 1'b0;
  end

  task automatic load(string path);
    for (int word = 0; word < MEMORY_WORDS; word++)
      memory[word] = '0;
    $readmemh(path, memory);
  endtask

  function automatic int outstanding();
    return bursts.size();
  endfunction

  // ----------------------------------------------------------
  // Burst checks
  // ----------------------------------------------------------
  task automatic check_burst();
    string where;
    where = $sformatf("AR id %0d address %08h len %0d", arid, araddr, arlen);
    if (araddr[3:0] != 4'h0)
      fail({where, ": address not on a 16-byte beat"});
    if (arlen > 8'd3)
      fail({where, ": burst longer than 64 bytes"});
    if ({2'b00, araddr[5:4]} + arlen[3:0] > 4'd3)
      fail({where, ": burst crosses a 64-byte boundary"});
    if (araddr[11:4] + arlen > 9'd255)
      fail({where, ": burst crosses a 4 KB boundary"});
    if (arsize != AXI_SIZE)
      fail({where, $sformatf(": arsize %0d is not 16 bytes", arsize)});
    if (arburst != AXI_BURST)
      fail({where, $sformatf(": arburst %0d is not INCR", arburst)});
    if (arcache != AXI_CACHE)
      fail({where, $sformatf(": arcache %0h", arcache)});
    if (arprot != AXI_PROT)
      fail({where, $sformatf(": arprot %0h", arprot)});
    if (arid >= engine_count)
      fail({where, ": ARID is not an engine number"});
  endtask

  // ----------------------------------------------------------
  // Choice of the next burst
  // ----------------------------------------------------------

  // In order per ARID. Without reorder the queue is served strictly in
  // acceptance order, with reorder the beats of different IDs interleave.
  function automatic int choose(longint now);
    int         candidates[$];
    bit [15:0]  id_seen;
    if (now < hold_until)
      return -1;
    id_seen = '0;
    foreach (bursts[index]) begin
      if (!id_seen[bursts[index].id] && bursts[index].ready_cycle <= now + 1)
        candidates.push_back(index);
      id_seen[bursts[index].id] = 1'b1;
      if (!reorder)
        break;
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic bit gap(int percent);
    return percent > 0 && $urandom_range(99) < percent;
  endfunction

  // ----------------------------------------------------------
  // Channel process
  // ----------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      if (checking && reset_edges > 2 && (arvalid !== 1'b0 || rready !== 1'b0))
        fail("m_axi_arvalid or m_axi_rready high while rst_n is low");
      bursts.delete();
      current    = -1;
      ar_waiting = 0;
      for (int id = 0; id < 16; id++)
        last_issue[id] = -BURST_GAP;
      arready    <= 1'b0;
      rvalid     <= 1'b0;
      rlast      <= 1'b0;
    end
    else begin
      reset_edges = 0;

      // X on the handshake
      if (checking && ($isunknown(arvalid) || $isunknown(rready)))
        fail("m_axi_arvalid or m_axi_rready unknown after reset");

      // R handshake
      if (rvalid && rready) begin
        delivered_beats++;
        if (last_beat_taken && last_beat_id == rid) begin
          back_to_back_beats++;
          same_id_run++;
        end
        else begin
          same_id_run = 1;
        end
        if (same_id_run > longest_same_id_run)
          longest_same_id_run = same_id_run;
        last_beat_id    = rid;
        last_beat_taken = 1;
        bursts[current].sent++;
        if (bursts[current].sent == bursts[current].beats) begin
          bursts.delete(current);
          current = -1;
        end
        else if (reorder) begin
          current = -1;
        end
      end
      else begin
        last_beat_taken = 0;
      end

      // AR stability while waiting
      if (checking && ar_waiting) begin
        if (!arvalid)
          fail("m_axi_arvalid dropped before m_axi_arready");
        else if (arid != ar_held_id || araddr != ar_held_address || arlen != ar_held_length)
          fail("AR payload changed before m_axi_arready");
      end

      // AR handshake, at most one burst issued per engine every 8 cycles
      if (arvalid && !ar_waiting)
        ar_issue_cycle = cycle;
      if (arvalid && arready) begin
        burst_t burst;
        if (checking)
          check_burst();
        if (checking && ar_issue_cycle - last_issue[arid] < BURST_GAP)
          fail($sformatf("AR for engine %0d issued %0d cycles after the previous one",
                         arid, ar_issue_cycle - last_issue[arid]));
        last_issue[arid] = ar_issue_cycle;
        burst.id            = arid;
        burst.address       = araddr;
        burst.beats         = int'(arlen) + 1;
        burst.sent          = 0;
        burst.ready_cycle   = cycle + latency;
        burst.fail_beat     = -1;
        burst.fail_response = RESP_OKAY;
        if (inject_count > 0 && araddr >= inject_low && araddr < inject_high) begin
          burst.fail_beat     = int'(accepted_bursts % burst.beats);
          burst.fail_response = inject_response;
          inject_count--;
        end
        bursts.push_back(burst);
        accepted_bursts++;
      end
      ar_waiting      = arvalid && !arready;
      ar_held_id      = arid;
      ar_held_address = araddr;
      ar_held_length  = arlen;

      // Next R beat
      if (!(rvalid && !rready)) begin
        if (current < 0)
          current = choose(cycle);
        if (current >= 0 && !gap(rvalid_gap_percent)) begin
          burst_t      burst;
          logic [31:0] address;
          burst   = bursts[current];
          address = burst.address + 32'(16 * burst.sent);
          rvalid <= 1'b1;
          rid    <= burst.id;
          rlast  <= burst.sent == burst.beats - 1;
          if (address >= MAPPED_LIMIT) begin
            rresp <= RESP_SLVERR;
            rdata <= {4{32'hDEAD_BEEF}};
          end
          else if (burst.sent == burst.fail_beat) begin
            rresp <= burst.fail_response;
            rdata <= ~memory[address[19:4]];
          end
          else begin
            rresp <= RESP_OKAY;
            rdata <= memory[address[19:4]];
          end
        end
        else begin
          rvalid <= 1'b0;
          rlast  <= 1'b0;
        end
      end

      arready <= bursts.size() < QUEUE_DEPTH - 1 && !gap(arready_gap_percent);
    end
    cycle++;
  end

endmodule
