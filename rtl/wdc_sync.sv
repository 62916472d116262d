// ============================================================
// wdc_sync.sv  Two-flop synchronizer
// ============================================================

module wdc_sync #(
  parameter int   WIDTH       = 1,
  parameter logic RESET_VALUE = 1'b0,
  parameter bit   ASYNC_RESET = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  generate
    if (ASYNC_RESET) begin : g_async_clear
      always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
          stage1_q <= {WIDTH{RESET_VALUE}};
          stage2_q <= {WIDTH{RESET_VALUE}};
        end else begin
          stage1_q <= d;
          stage2_q <= stage1_q;
        end
      end
    end else begin : g_sync_clear
      always_ff @(posedge clk) begin
        if (reset) begin
          stage1_q <= {WIDTH{RESET_VALUE}};
          stage2_q <= {WIDTH{RESET_VALUE}};
        end else begin
          stage1_q <= d;
          stage2_q <= stage1_q;
        end
      end
    end
  endgenerate

  assign q = stage2_q;

endmodule
