// ============================================================
// wdc_top_regs.sv  Register block in the clk domain
// ============================================================

module wdc_top_regs #(
  parameter int NUM_ENGINES = 8
) (
  input  logic                   clk,
  input  logic                   reset,

  // Accesses from the crossing
  input  logic                   access_valid,
  input  logic                   access_write,
  input  logic [11:0]            access_addr,
  input  logic [31:0]            access_wdata,
  output logic                   access_done,
  output logic [31:0]            access_rdata,

  // Coarse index
  output logic                   index_base_write,
  output logic                   index_glen_write,
  output logic [5:0]             index_write_group,
  output logic [31:0]            index_write_data,
  output logic [5:0]             index_read_group,
  input  logic                   index_read_grant,
  input  logic [27:0]            index_base,
  input  logic                   index_tsel,
  input  logic [11:0]            index_glen,

  // Engine configuration
  output logic                   cfg_valid,
  output logic                   cfg_sel,
  output logic [9:0]             cfg_addr,
  output logic [31:0]            cfg_data,

  // Status sources
  input  logic                   bist_started,
  input  logic                   bist_busy,
  input  logic                   bist_done,
  input  logic [1:0]             table_busy,
  input  logic                   tile_error,
  input  logic [NUM_ENGINES-1:0] engine_idle
);

  // ----------------------------------------------------------
  // Address decode (word address = byte address / 4)
  // ----------------------------------------------------------
  // The crossing holds the access until the next one, so the decode
  // reads its registers directly.
  logic        is_status;
  logic        is_base;
  logic        is_glen;
  logic        is_fine;
  logic        is_table;

  assign is_status = (access_addr == 12'h001);
  assign is_base   = (access_addr[11:6] == 6'b000001);
  assign is_glen   = (access_addr[11:6] == 6'b000010);
  assign is_fine   = (access_addr[11:10] == 2'b01);
  assign is_table  = (access_addr[11:6] == 6'b100000);

  // ----------------------------------------------------------
  // Execution
  // ----------------------------------------------------------
  logic        pending_q;
  logic        active;
  logic        index_read;
  logic        execute;
  logic        done_q;
  logic [31:0] rdata_q;
  logic        base_write_q;
  logic        glen_write_q;
  logic [5:0]  write_group_q;
  logic [31:0] write_data_q;
  logic        cfg_valid_q;
  logic        cfg_sel_q;
  logic [9:0]  cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic [31:0] status;

  // An index read waits at least one cycle, in which its group is
  // registered at the port, and then for a cycle that the scheduler
  // leaves free.
  assign active           = access_valid | pending_q;
  assign index_read       = ~access_write & (is_base | is_glen);
  assign index_read_group = access_addr[5:0];
  assign execute          = active & (~index_read | (pending_q & index_read_grant));

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q     <= 1'b0;
      done_q        <= 1'b0;
      rdata_q       <= '0;
      base_write_q  <= 1'b0;
      glen_write_q  <= 1'b0;
      write_group_q <= '0;
      write_data_q  <= '0;
      cfg_valid_q   <= 1'b0;
      cfg_sel_q     <= 1'b0;
      cfg_addr_q    <= '0;
      cfg_data_q    <= '0;
    end else begin
      pending_q    <= active & ~execute;
      done_q       <= execute;
      base_write_q <= execute & access_write & is_base;
      glen_write_q <= execute & access_write & is_glen;
      cfg_valid_q  <= execute & access_write & (is_fine | is_table);
      if (execute) begin
        write_group_q <= access_addr[5:0];
        write_data_q  <= access_wdata;
      end
      if (execute && access_write && (is_fine || is_table)) begin
        cfg_sel_q  <= is_table;
        cfg_addr_q <= is_table ? {4'd0, access_addr[5:0]} : access_addr[9:0];
        cfg_data_q <= access_wdata;
      end
      if (execute) begin
        if (access_write) begin
          rdata_q <= '0;
        end else if (is_status) begin
          rdata_q <= status;
        end else if (is_base) begin
          rdata_q <= {index_base, 3'd0, index_tsel};
        end else if (is_glen) begin
          rdata_q <= {20'd0, index_glen};
        end else begin
          rdata_q <= '0;
        end
      end
    end
  end

  assign access_done       = done_q;
  assign access_rdata      = rdata_q;
  assign index_base_write  = base_write_q;
  assign index_glen_write  = glen_write_q;
  assign index_write_group = write_group_q;
  assign index_write_data  = write_data_q;
  assign cfg_valid         = cfg_valid_q;
  assign cfg_sel           = cfg_sel_q;
  assign cfg_addr          = cfg_addr_q;
  assign cfg_data          = cfg_data_q;

  // ----------------------------------------------------------
  // Status register
  // ----------------------------------------------------------
  logic       index_invalid_q;
  logic       error_seen_q;
  logic [7:0] idle_q;
  logic       clear_write;

  assign clear_write = execute & access_write & is_status;

  always_ff @(posedge clk) begin
    if (reset) begin
      index_invalid_q <= 1'b1;
      error_seen_q    <= 1'b0;
      idle_q          <= '0;
    end else begin
      if (bist_started) begin
        index_invalid_q <= 1'b1;
      end else if (clear_write && access_wdata[0]) begin
        index_invalid_q <= 1'b0;
      end
      if (tile_error) begin
        error_seen_q <= 1'b1;
      end else if (clear_write && access_wdata[8]) begin
        error_seen_q <= 1'b0;
      end
      idle_q <= 8'(engine_idle);
    end
  end

  always_comb begin
    status       = '0;
    status[0]    = index_invalid_q;
    status[1]    = bist_busy;
    status[2]    = bist_done;
    status[5:4]  = table_busy;
    status[8]    = error_seen_q;
    status[23:16] = idle_q;
  end

endmodule
