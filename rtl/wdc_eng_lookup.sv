// ============================================================
// wdc_eng_lookup.sv  Fine-index lookup and index write gather
// ============================================================

module wdc_eng_lookup
  import wdc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // Tile from the dispatch queue
  input  logic                   tile_valid,
  input  logic [TILE_BITS-1:0]   tile_number,
  input  logic [BASE_BITS-1:0]   tile_base,
  input  logic [GLEN_BITS-1:0]   tile_glen,
  input  logic                   tile_tsel,
  input  logic [1:0]             tile_slot,
  output logic                   tile_take,

  // Index write, one 32-bit word
  input  logic                   index_write,
  input  logic [9:0]             index_word,
  input  logic [31:0]            index_data,

  // Fine-index SRAM port
  output logic                   sram_ce,
  output logic                   sram_we,
  output logic [7:0]             sram_addr,
  output logic [127:0]           sram_wdata,
  input  logic [127:0]           sram_rdata,

  // Lookup result
  output logic                   result_valid,
  output logic [BASE_BITS-1:0]   result_start,
  output logic [UNIT_BITS-1:0]   result_units,
  output logic                   result_err,
  output logic                   result_more,
  output logic [1:0]             result_first_len,
  output logic                   result_tsel,
  output logic [1:0]             result_slot,
  input  logic                   result_take
);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    READ   = 2'd1,
    SECOND = 2'd2,
    RESULT = 2'd3
  } state_t;

  state_t                 state_q;
  logic [7:0]             word_q;
  logic [BASE_BITS-1:0]   base_q;
  logic [GLEN_BITS-1:0]   glen_q;
  logic                   tsel_q;
  logic [1:0]             slot_q;
  logic                   two_reads_q;
  logic [7:0]             this_select_q;
  logic [7:0]             next_select_q;
  logic                   group_end_q;
  logic [BASE_BITS-17:0]  base_high_plus_q;
  logic [OFFSET_BITS-1:0] saved_offset_q;

  logic                   write_pending_q;
  logic [7:0]             write_addr_q;
  logic [127:0]           write_data_q;

  logic                   issue;
  logic                   second_read;
  logic                   sram_read;
  logic                   write_go;

  logic                   issue_two_reads;
  logic                   issue_group_end;
  logic [OFFSET_BITS-1:0] offset_this;
  logic [OFFSET_BITS-1:0] offset_next;
  logic [OFFSET_BITS:0]   length;
  logic [OFFSET_BITS:0]   start_low;
  logic [2:0]             first_room;

  // ----------------------------------------------------------
  // SRAM port
  // ----------------------------------------------------------
  // Lookups win the port. A lookup reads in at most two cycles in a row,
  // so a gathered word waits two cycles at most, far less than the
  // spacing of configuration writes.
  assign issue       = (state_q == IDLE) & tile_valid;
  assign second_read = (state_q == READ) & two_reads_q;
  assign sram_read   = issue | second_read;
  assign write_go    = write_pending_q & ~sram_read;

  assign tile_take  = issue;
  assign sram_ce    = sram_read | write_go;
  assign sram_we    = ~sram_read;
  assign sram_wdata = write_data_q;

  always_comb begin
    if (issue) begin
      sram_addr = tile_number[TILE_BITS-1:3];
    end else if (second_read) begin
      sram_addr = word_q + 8'd1;
    end else begin
      sram_addr = write_addr_q;
    end
  end

  // ----------------------------------------------------------
  // Lookup sequence
  // ----------------------------------------------------------
  // The offset selects and the upper base sum are formed at issue, so the
  // cycle after the read holds only the 16-bit sums.
  assign issue_group_end = (tile_number[4:0] == 5'd31);
  assign issue_two_reads = (tile_number[2:0] == 3'd7) & ~issue_group_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q          <= IDLE;
      word_q           <= '0;
      base_q           <= '0;
      glen_q           <= '0;
      tsel_q           <= 1'b0;
      slot_q           <= 2'd0;
      two_reads_q      <= 1'b0;
      this_select_q    <= '0;
      next_select_q    <= '0;
      group_end_q      <= 1'b0;
      base_high_plus_q <= '0;
      saved_offset_q   <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (issue) begin
            state_q          <= READ;
            word_q           <= tile_number[TILE_BITS-1:3];
            base_q           <= tile_base;
            glen_q           <= tile_glen;
            tsel_q           <= tile_tsel;
            slot_q           <= tile_slot;
            group_end_q      <= issue_group_end;
            two_reads_q      <= issue_two_reads;
            base_high_plus_q <= tile_base[BASE_BITS-1:16] + 12'd1;
            this_select_q    <= issue_two_reads ? 8'd0 : (8'd1 << tile_number[2:0]);
            if (issue_two_reads) begin
              next_select_q <= 8'd1;
            end else if (issue_group_end) begin
              next_select_q <= 8'd0;
            end else begin
              next_select_q <= 8'd1 << (tile_number[2:0] + 3'd1);
            end
          end
        end
        READ: begin
          state_q <= two_reads_q ? SECOND : RESULT;
        end
        SECOND: begin
          state_q        <= RESULT;
          saved_offset_q <= sram_rdata[127:112];
        end
        RESULT: begin
          if (result_take) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------
  // Start address and length
  // ----------------------------------------------------------
  always_comb begin
    offset_this = two_reads_q ? saved_offset_q : '0;
    offset_next = group_end_q ? {{(OFFSET_BITS-GLEN_BITS){1'b0}}, glen_q} : '0;
    for (int i = 0; i < 8; i++) begin
      offset_this = offset_this | (sram_rdata[16*i +: 16] & {OFFSET_BITS{this_select_q[i]}});
      offset_next = offset_next | (sram_rdata[16*i +: 16] & {OFFSET_BITS{next_select_q[i]}});
    end
  end

  assign length       = {1'b0, offset_next} - {1'b0, offset_this};
  assign start_low    = {1'b0, base_q[15:0]} + {1'b0, offset_this};
  assign result_start = {start_low[OFFSET_BITS] ? base_high_plus_q : base_q[BASE_BITS-1:16], start_low[15:0]};
  assign result_units = length[UNIT_BITS-1:0];

  // Negative, zero or longer than the largest stream
  assign result_err = length[OFFSET_BITS] | (length == '0) | (length > (OFFSET_BITS+1)'(MAX_UNITS));

  // First burst runs to the next 64-byte boundary
  assign first_room       = 3'd4 - {1'b0, result_start[1:0]};
  assign result_more      = ({1'b0, result_units} > {5'd0, first_room});
  assign result_first_len = result_more ? (2'd3 - result_start[1:0]) : (result_units[1:0] - 2'd1);

  assign result_valid = (state_q == RESULT);
  assign result_tsel  = tsel_q;
  assign result_slot  = slot_q;

  // ----------------------------------------------------------
  // Index write gather
  // ----------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending_q <= 1'b0;
      write_addr_q    <= '0;
      write_data_q    <= '0;
    end else begin
      if (write_go) begin
        write_pending_q <= 1'b0;
      end

      if (index_write) begin
        for (int i = 0; i < 4; i++) begin
          if (index_word[1:0] == 2'(i)) begin
            write_data_q[32*i +: 32] <= index_data;
          end
        end
        if (index_word[1:0] == 2'd3) begin
          write_pending_q <= 1'b1;
          write_addr_q    <= index_word[9:2];
        end
      end
    end
  end

endmodule
