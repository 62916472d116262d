// ============================================================
// gate_top_harness.sv  wdc_top with idle request and bus inputs
// ============================================================

`timescale 1ns / 1ps

module gate_top_harness
  import gate_tb_pkg::*;
(
  // Clocks, resets and JTAG
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      hclk,
  input  logic                      hresetn,
  input  logic                      tck,
  input  logic                      tms,
  input  logic                      tdi,
  input  logic                      trst_n,
  output logic                      tdo,

  // Request and return ports, one bit or word per cluster
  output logic [3:0]                req_ready,
  output logic [3:0]                ret_valid,
  output logic [3:0][127:0]         ret_data,
  output logic [3:0]                ret_last,
  output logic [3:0]                ret_err,

  // AXI4 read address and read ready
  output logic [3:0]                m_axi_arid,
  output logic [31:0]               m_axi_araddr,
  output logic [7:0]                m_axi_arlen,
  output logic [2:0]                m_axi_arsize,
  output logic [1:0]                m_axi_arburst,
  output logic [3:0]                m_axi_arcache,
  output logic [2:0]                m_axi_arprot,
  output logic                      m_axi_arvalid,
  output logic                      m_axi_rready,

  // AHB-Lite response
  output logic                      s_ahb_hreadyout,
  output logic [31:0]               s_ahb_hrdata,
  output logic                      s_ahb_hresp,

  // Test
  input  logic                      scan_shift,
  input  logic [TOP_SCAN_PORTS-1:0] scan_in,
  output logic [TOP_SCAN_PORTS-1:0] scan_out
);

  // scan_shift high sets scan_en and test_mode and holds the return and
  // AR ready inputs low. Low, it selects functional mode, in which those
  // ready inputs are high, so any return beat or read address is taken
  // at once.
  logic sink_ready;

  assign sink_ready = !scan_shift;

  // Ports of the same name on both sides connect through .*
  wdc_top dut (
    .req0_valid      (1'b0),
    .req0_tile       (11'h0),
    .req0_ready      (req_ready[0]),
    .req1_valid      (1'b0),
    .req1_tile       (11'h0),
    .req1_ready      (req_ready[1]),
    .req2_valid      (1'b0),
    .req2_tile       (11'h0),
    .req2_ready      (req_ready[2]),
    .req3_valid      (1'b0),
    .req3_tile       (11'h0),
    .req3_ready      (req_ready[3]),
    .ret0_valid      (ret_valid[0]),
    .ret0_ready      (sink_ready),
    .ret0_data       (ret_data[0]),
    .ret0_last       (ret_last[0]),
    .ret0_err        (ret_err[0]),
    .ret1_valid      (ret_valid[1]),
    .ret1_ready      (sink_ready),
    .ret1_data       (ret_data[1]),
    .ret1_last       (ret_last[1]),
    .ret1_err        (ret_err[1]),
    .ret2_valid      (ret_valid[2]),
    .ret2_ready      (sink_ready),
    .ret2_data       (ret_data[2]),
    .ret2_last       (ret_last[2]),
    .ret2_err        (ret_err[2]),
    .ret3_valid      (ret_valid[3]),
    .ret3_ready      (sink_ready),
    .ret3_data       (ret_data[3]),
    .ret3_last       (ret_last[3]),
    .ret3_err        (ret_err[3]),
    .m_axi_arready   (sink_ready),
    .m_axi_rid       (4'h0),
    .m_axi_rdata     (128'h0),
    .m_axi_rresp     (2'h0),
    .m_axi_rlast     (1'b0),
    .m_axi_rvalid    (1'b0),
    .s_ahb_hsel      (1'b0),
    .s_ahb_haddr     (32'h0),
    .s_ahb_htrans    (2'h0),
    .s_ahb_hwrite    (1'b0),
    .s_ahb_hsize     (3'h2),
    .s_ahb_hburst    (3'h0),
    .s_ahb_hprot     (4'h0),
    .s_ahb_hwdata    (32'h0),
    .s_ahb_hready    (1'b1),
    .scan_en         (scan_shift),
    .test_mode       (scan_shift),
    .*
  );

endmodule
