// ============================================================
// wdc_tb_return_driver.sv  Return-port ready driver for four clusters
// ============================================================

`timescale 1ns / 1ps

module wdc_tb_return_driver
  import wdc_tb_pkg::*;
(
  input  logic                clk,
  output logic [CLUSTERS-1:0] ret_ready
);

  // Ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD   = 2;

  int mode[CLUSTERS];
  int gap_percent;

  initial begin
    gap_percent = 30;
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      mode[cluster] = READY_ALWAYS;
    ret_ready = '1;
  end

  function automatic void set_all(int new_mode);
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      mode[cluster] = new_mode;
  endfunction

  always @(posedge clk) begin
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      case (mode[cluster])
        READY_ALWAYS: ret_ready[cluster] <= 1'b1;
        READY_RANDOM: ret_ready[cluster] <= $urandom_range(99) >= gap_percent;
        default:      ret_ready[cluster] <= 1'b0;
      endcase
    end
  end

endmodule
