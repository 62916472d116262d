// ============================================================
// wdc_bist_ctrl.sv  Memory BIST start, drain and status
// ============================================================

module wdc_bist_ctrl #(
  parameter int NUM_ENGINES = 8
) (
  input  logic                        clk,
  input  logic                        reset,

  // Start level from the TAP
  input  logic                        start_tck,

  // Drain and engine results
  input  logic                        drained,
  output logic [NUM_ENGINES-1:0]      bist_start,
  input  logic [NUM_ENGINES-1:0]      bist_done,
  input  logic [NUM_ENGINES-1:0][3:0] bist_fail,

  // Status
  output logic                        ports_open,
  output logic                        started,
  output logic                        busy,
  output logic                        done,
  output logic [7:0]                  tap_done,
  output logic [31:0]                 tap_fail
);

  // ----------------------------------------------------------
  // Start edge
  // ----------------------------------------------------------
  // Synchronizer and edge register come out of reset at 1, so a start
  // bit left high does not run BIST again after a reset.
  logic start_sync;
  logic start_edge_q;
  logic start_rise;

  wdc_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_start_sync (
    .clk   (clk),
    .reset (reset),
    .d     (start_tck),
    .q     (start_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      start_edge_q <= 1'b1;
    end else begin
      start_edge_q <= start_sync;
    end
  end

  assign start_rise = start_sync & ~start_edge_q;

  // ----------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    LAUNCH,
    CLEAR,
    RUN
  } state_t;

  state_t                 state_q;
  logic [NUM_ENGINES-1:0] done_q;
  logic [NUM_ENGINES-1:0] start_q;
  logic                   started_q;
  logic                   done_status_q;
  logic [7:0]             tap_done_q;
  logic [31:0]            tap_fail_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q       <= IDLE;
      done_q        <= '0;
      start_q       <= '0;
      started_q     <= 1'b0;
      done_status_q <= 1'b0;
      tap_done_q    <= '0;
      tap_fail_q    <= '0;
    end else begin
      done_q    <= bist_done;
      start_q   <= '0;
      started_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start_rise) begin
            started_q     <= 1'b1;
            done_status_q <= 1'b0;
            tap_done_q    <= '0;
            state_q       <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            start_q <= '1;
            state_q <= LAUNCH;
          end
        end
        LAUNCH: begin
          state_q <= CLEAR;
        end
        // Done flags of the previous run clear a few cycles after start
        CLEAR: begin
          if (done_q == '0) begin
            state_q <= RUN;
          end
        end
        default: begin
          for (int e = 0; e < NUM_ENGINES; e++) begin
            if (done_q[e] && !tap_done_q[e]) begin
              tap_fail_q[4 * e +: 4] <= bist_fail[e];
              tap_done_q[e]          <= 1'b1;
            end
          end
          if (done_q == '1) begin
            done_status_q <= 1'b1;
            state_q       <= IDLE;
          end
        end
      endcase
    end
  end

  assign bist_start = start_q;
  assign ports_open = (state_q == IDLE);
  assign started    = started_q;
  assign busy       = (state_q != IDLE);
  assign done       = done_status_q;
  assign tap_done   = tap_done_q;
  assign tap_fail   = tap_fail_q;

endmodule
