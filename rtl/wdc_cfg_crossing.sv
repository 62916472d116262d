// ============================================================
// wdc_cfg_crossing.sv  Non-posted register access from hclk to clk
// ============================================================

module wdc_cfg_crossing (
  // hclk side
  input  logic        hclk,
  input  logic        hclk_reset,
  input  logic        hclk_rst_n,
  input  logic        start,
  input  logic        start_write,
  input  logic [11:0] start_addr,
  input  logic [31:0] start_wdata,
  output logic        done,
  output logic        done_error,
  output logic [31:0] done_rdata,

  // clk side
  input  logic        clk,
  input  logic        clk_reset,
  input  logic        clk_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // ----------------------------------------------------------
  // Delayed resets for data read by the other side
  // ----------------------------------------------------------
  // Data that the other clock samples is cleared only after the other
  // side's synchronizers have let go of the handshake: 3 hclk cycles
  // for the request data, 10 clk cycles (3 hclk plus margin) for the
  // read data.
  logic [2:0] hclk_reset_delay_q;
  logic [9:0] clk_reset_delay_q;
  logic       hclk_reset_late;
  logic       clk_reset_late;

  always_ff @(posedge hclk) begin
    hclk_reset_delay_q <= {hclk_reset_delay_q[1:0], hclk_reset};
  end

  always_ff @(posedge clk) begin
    clk_reset_delay_q <= {clk_reset_delay_q[8:0], clk_reset};
  end

  assign hclk_reset_late = hclk_reset & hclk_reset_delay_q[2];
  assign clk_reset_late  = clk_reset & clk_reset_delay_q[9];

  // ==========================================================
  // hclk side
  // ==========================================================
  logic        ack_h;
  logic        clk_active_h;
  logic        request_q;
  logic        pending_q;
  logic [1:0]  settle_h_q;
  logic        settled_h;
  logic        hold_write_q;
  logic [11:0] hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic [31:0] read_data_c_q;
  logic        ack_c_q;

  wdc_sync #(.WIDTH(2)) u_sync_to_hclk (
    .clk   (hclk),
    .reset (hclk_reset),
    .d     ({ack_c_q, clk_rst_n}),
    .q     ({ack_h, clk_active_h})
  );

  assign settled_h = (settle_h_q == 2'd3);

  // Request data
  always_ff @(posedge hclk) begin
    if (hclk_reset_late) begin
      hold_write_q <= 1'b0;
      hold_addr_q  <= '0;
      hold_wdata_q <= '0;
    end else if (start) begin
      hold_write_q <= start_write;
      hold_addr_q  <= start_addr;
      hold_wdata_q <= start_wdata;
    end
  end

  // Handshake. The request rises in the cycle after start when the
  // crossing is idle, and the response leaves as soon as the
  // acknowledge or the clk reset is seen.
  logic launch;
  logic error_q;

  assign launch = (start | pending_q) & settled_h & ~ack_h;

  always_ff @(posedge hclk) begin
    if (hclk_reset) begin
      settle_h_q <= '0;
      pending_q  <= 1'b0;
      request_q  <= 1'b0;
      error_q    <= 1'b0;
    end else begin
      if (!settled_h) begin
        settle_h_q <= settle_h_q + 2'd1;
      end
      pending_q <= (start | pending_q) & ~launch;
      error_q   <= launch & ~clk_active_h;
      if (launch && clk_active_h) begin
        request_q <= 1'b1;
      end else if (ack_h || !clk_active_h) begin
        request_q <= 1'b0;
      end
    end
  end

  // Read data is held by the clk side while its acknowledge is high
  assign done       = error_q | (request_q & (ack_h | ~clk_active_h));
  assign done_error = error_q | (request_q & ~ack_h);
  assign done_rdata = read_data_c_q;

  // ==========================================================
  // clk side
  // ==========================================================
  logic        request_c;
  logic        hclk_active_c;
  logic        link_reset;
  logic [1:0]  settle_c_q;
  logic        settled_c;
  logic        armed_q;
  logic        busy_q;
  logic        abandoned_q;
  logic        access_valid_q;
  logic        access_write_q;
  logic [11:0] access_addr_q;
  logic [31:0] access_wdata_q;

  wdc_sync #(.WIDTH(2)) u_sync_to_clk (
    .clk   (clk),
    .reset (clk_reset),
    .d     ({request_q, hclk_rst_n}),
    .q     ({request_c, hclk_active_c})
  );

  // hclk side in reset, as seen through the synchronizer
  assign link_reset = clk_reset | ~hclk_active_c;
  assign settled_c  = (settle_c_q == 2'd3);

  always_ff @(posedge clk) begin
    if (link_reset) begin
      settle_c_q <= '0;
      armed_q    <= 1'b0;
      ack_c_q    <= 1'b0;
    end else begin
      if (!settled_c) begin
        settle_c_q <= settle_c_q + 2'd1;
      end
      if (!busy_q && !ack_c_q && armed_q && request_c) begin
        armed_q <= 1'b0;
      end else if (settled_c && !request_c) begin
        armed_q <= 1'b1;
      end
      if (busy_q && access_done && !abandoned_q) begin
        ack_c_q <= 1'b1;
      end else if (ack_c_q && !request_c) begin
        ack_c_q <= 1'b0;
      end
    end
  end

  // An access already issued completes even when the hclk side resets,
  // so that the register block is never left half way.
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      busy_q         <= 1'b0;
      abandoned_q    <= 1'b0;
      access_valid_q <= 1'b0;
      access_write_q <= 1'b0;
      access_addr_q  <= '0;
      access_wdata_q <= '0;
    end else begin
      access_valid_q <= 1'b0;
      if (busy_q) begin
        if (access_done) begin
          busy_q      <= 1'b0;
          abandoned_q <= 1'b0;
        end else if (link_reset) begin
          abandoned_q <= 1'b1;
        end
      end else if (!link_reset && !ack_c_q && armed_q && request_c) begin
        busy_q         <= 1'b1;
        access_valid_q <= 1'b1;
        access_write_q <= hold_write_q;
        access_addr_q  <= hold_addr_q;
        access_wdata_q <= hold_wdata_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset_late) begin
      read_data_c_q <= '0;
    end else if (busy_q && access_done) begin
      read_data_c_q <= access_rdata;
    end
  end

  assign access_valid = access_valid_q;
  assign access_write = access_write_q;
  assign access_addr  = access_addr_q;
  assign access_wdata = access_wdata_q;

endmodule
