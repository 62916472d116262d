// ============================================================
// wdc_mbist.sv  March C- controller for the engine macros
// ============================================================

module wdc_mbist (
  input  logic          clk,
  input  logic          reset,

  input  logic          start,
  output logic          done,
  output logic [3:0]    fail,

  // Shared BIST access to the four wrappers
  output logic          bist_sel,
  output logic          mem_ce,
  output logic          mem_we,
  output logic [7:0]    mem_addr,
  output logic          mem_wdata,

  input  logic [127:0]  rdata_fine,
  input  logic [127:0]  rdata_rob,
  input  logic [63:0]   rdata_ib0,
  input  logic [63:0]   rdata_ib1
);

  // ----------------------------------------------------------
  // March elements
  // ----------------------------------------------------------
  //   0  up    w0
  //   1  up    r0 w1
  //   2  up    r1 w0
  //   3  down  r0 w1
  //   4  down  r1 w0
  //   5  up    r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // Selects the wrappers' BIST inputs, the mbist mode case is set on it
  logic        bist_active_q;
  logic        running_q;
  logic [2:0]  element_q;
  logic [7:0]  addr_q;
  logic        second_op_q;
  logic        done_q;
  logic [3:0]  fail_q;

  logic        compare1_q;
  logic        expect1_q;
  logic        compare2_q;
  logic        expect2_q;

  logic        two_ops;
  logic        descending;
  logic        read_value;
  logic        op_read;
  logic        op_value;
  logic        address_end;
  logic        element_end;
  logic [2:0]  next_element;
  logic        next_descending;

  assign two_ops     = (element_q != 3'd0) & (element_q != 3'd5);
  assign descending  = (element_q == 3'd3) | (element_q == 3'd4);
  assign read_value  = (element_q == 3'd2) | (element_q == 3'd4);
  assign op_read     = (element_q != 3'd0) & ~second_op_q;
  assign op_value    = second_op_q ? ~read_value : read_value;
  assign address_end = descending ? (addr_q == 8'd0) : (addr_q == 8'd255);
  assign element_end = address_end & (second_op_q | ~two_ops);

  assign next_element    = element_q + 3'd1;
  assign next_descending = (next_element == 3'd3) | (next_element == 3'd4);

  assign bist_sel  = bist_active_q;
  assign mem_ce    = running_q;
  assign mem_we    = ~op_read;
  assign mem_addr  = addr_q;
  assign mem_wdata = op_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_active_q <= 1'b0;
      running_q     <= 1'b0;
      element_q     <= 3'd0;
      addr_q        <= 8'd0;
      second_op_q   <= 1'b0;
      done_q        <= 1'b0;
      fail_q        <= 4'd0;
      compare1_q    <= 1'b0;
      expect1_q     <= 1'b0;
      compare2_q    <= 1'b0;
      expect2_q     <= 1'b0;
    end else begin
      // Start
      if (start & ~bist_active_q) begin
        bist_active_q <= 1'b1;
        running_q     <= 1'b1;
        element_q     <= 3'd0;
        addr_q        <= 8'd0;
        second_op_q   <= 1'b0;
        done_q        <= 1'b0;
        fail_q        <= 4'd0;
      end

      // Address and element sequence
      if (running_q) begin
        if (two_ops & ~second_op_q) begin
          second_op_q <= 1'b1;
        end else begin
          second_op_q <= 1'b0;
          if (element_end) begin
            if (element_q == LAST_ELEMENT) begin
              running_q <= 1'b0;
            end else begin
              element_q <= next_element;
              addr_q    <= next_descending ? 8'd255 : 8'd0;
            end
          end else begin
            addr_q <= descending ? addr_q - 8'd1 : addr_q + 8'd1;
          end
        end
      end

      // Read compare, two cycles after the read
      compare1_q <= running_q & op_read;
      expect1_q  <= read_value;
      compare2_q <= compare1_q;
      expect2_q  <= expect1_q;

      if (compare2_q) begin
        fail_q[0] <= fail_q[0] | (rdata_fine != {128{expect2_q}});
        fail_q[1] <= fail_q[1] | (rdata_rob  != {128{expect2_q}});
        fail_q[2] <= fail_q[2] | (rdata_ib0  != {64{expect2_q}});
        fail_q[3] <= fail_q[3] | (rdata_ib1  != {64{expect2_q}});
      end

      // End once the last compare is in
      if (bist_active_q & ~running_q & ~compare1_q & ~compare2_q) begin
        bist_active_q <= 1'b0;
        done_q        <= 1'b1;
      end
    end
  end

  assign done = done_q;
  assign fail = fail_q;

endmodule
