// ============================================================
// reset_xcheck_tb.sv  Four-state check of outputs after reset
// ============================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

  import gate_tb_pkg::*;

  localparam int CHECK_CYCLES = 200;

  // ----------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------
  logic clk;
  logic hclk;
  logic tck;
  logic rst_n;
  logic hresetn;
  logic trst_n;
  logic reset_done;

  gate_clock_reset u_clocks (.*);

  // ----------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------
  logic [3:0]                req_ready;
  logic [3:0]                ret_valid;
  logic [3:0]                ret_last;
  logic [3:0]                ret_err;
  logic [3:0][127:0]         ret_data;
  logic [3:0]                m_axi_arid;
  logic [31:0]               m_axi_araddr;
  logic [7:0]                m_axi_arlen;
  logic [2:0]                m_axi_arsize;
  logic [1:0]                m_axi_arburst;
  logic [3:0]                m_axi_arcache;
  logic [2:0]                m_axi_arprot;
  logic                      m_axi_arvalid;
  logic                      m_axi_rready;
  logic                      s_ahb_hreadyout;
  logic                      s_ahb_hresp;
  logic [31:0]               s_ahb_hrdata;
  logic                      tdo;
  logic [TOP_SCAN_PORTS-1:0] scan_out;

  // ----------------------------------------------------------
  // Design, every input idle and known
  // ----------------------------------------------------------
  gate_top_harness u_harness (
    .tms        (1'b1),
    .tdi        (1'b0),
    .scan_shift (1'b0),
    .scan_in    ('0),
    .*
  );

  // ----------------------------------------------------------
  // Control outputs, WDC Interface section 1: handshakes, framing,
  // responses and the fixed AR attributes. Data and address buses,
  // arid, arlen and scan_out are reported but not judged.
  // ----------------------------------------------------------
  localparam int CONTROLS = 33;
  localparam int OTHERS   = 6;

  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];
  logic                other_known  [OTHERS];
  string               other_name   [OTHERS];

  assign control = {req_ready, ret_valid, ret_last, ret_err, m_axi_arvalid, m_axi_rready,
                    m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot,
                    s_ahb_hreadyout, s_ahb_hresp, tdo};

  initial begin
    int position;
    position = CONTROLS;
    for (int index = 3; index >= 0; index--)
      control_name[--position] = $sformatf("req%0d_ready", index);
    for (int index = 3; index >= 0; index--)
      control_name[--position] = $sformatf("ret%0d_valid", index);
    for (int index = 3; index >= 0; index--)
      control_name[--position] = $sformatf("ret%0d_last", index);
    for (int index = 3; index >= 0; index--)
      control_name[--position] = $sformatf("ret%0d_err", index);
    control_name[--position] = "m_axi_arvalid";
    control_name[--position] = "m_axi_rready";
    for (int index = 2; index >= 0; index--)
      control_name[--position] = $sformatf("m_axi_arsize[%0d]", index);
    for (int index = 1; index >= 0; index--)
      control_name[--position] = $sformatf("m_axi_arburst[%0d]", index);
    for (int index = 3; index >= 0; index--)
      control_name[--position] = $sformatf("m_axi_arcache[%0d]", index);
    for (int index = 2; index >= 0; index--)
      control_name[--position] = $sformatf("m_axi_arprot[%0d]", index);
    control_name[--position] = "s_ahb_hreadyout";
    control_name[--position] = "s_ahb_hresp";
    control_name[--position] = "tdo";
    if (position != 0)
      $fatal(1, "RESET XCHECK FAIL: control list has %0d names too few", position);
  end

  // ----------------------------------------------------------
  // Run
  // ----------------------------------------------------------
  int      unknown_at_start;
  int      unknown_at_release;
  int      unknown_after;
  realtime first_unknown [CONTROLS];
  realtime released;

  initial begin
    foreach (first_unknown[index])
      first_unknown[index] = -1.0;

    // The run must start from unknown values, or it proves nothing
    #(CLK_PERIOD / 4.0);
    unknown_at_start = 0;
    for (int index = 0; index < CONTROLS; index++)
      if ($isunknown(control[index]))
        unknown_at_start++;

    wait (reset_done);
    released = $realtime;

    // Informative: outputs still unknown when the last reset ends
    unknown_at_release = 0;
    for (int index = 0; index < CONTROLS; index++)
      if ($isunknown(control[index])) begin
        unknown_at_release++;
        $display("RESET note: %s is %b when the last reset ends", control_name[index], control[index]);
      end

    // Judged: the middle of every clk cycle after the last reset ends
    unknown_after = 0;
    repeat (CHECK_CYCLES) begin
      @(posedge clk);
      #(CLK_PERIOD / 2.0);
      for (int index = 0; index < CONTROLS; index++)
        if ($isunknown(control[index]) && first_unknown[index] < 0.0) begin
          first_unknown[index] = $realtime;
          unknown_after++;
          $display("RESET XCHECK: %s is %b at %0.1f ns, %0.1f ns after the last reset ended",
                   control_name[index], control[index], $realtime, $realtime - released);
        end
    end

    // Data buses and payload, reported only
    other_known[0] = !$isunknown(ret_data);
    other_known[1] = !$isunknown(s_ahb_hrdata);
    other_known[2] = !$isunknown(m_axi_araddr);
    other_known[3] = !$isunknown(m_axi_arid);
    other_known[4] = !$isunknown(m_axi_arlen);
    other_known[5] = !$isunknown(scan_out);
    other_name = '{"ret<c>_data", "s_ahb_hrdata", "m_axi_araddr", "m_axi_arid", "m_axi_arlen", "scan_out"};
    for (int index = 0; index < OTHERS; index++)
      $display("RESET not judged: %s %s at the end", other_name[index],
               other_known[index] ? "known" : "has unknown bits");

    $display("FIGURE reset_control_outputs %0d", CONTROLS);
    $display("FIGURE reset_unknown_at_start %0d", unknown_at_start);
    $display("FIGURE reset_unknown_at_release %0d", unknown_at_release);
    $display("FIGURE reset_unknown_after_release %0d", unknown_after);
    $display("FIGURE reset_checked_cycles %0d", CHECK_CYCLES);
    if (unknown_at_start == 0) begin
      $display("RESET XCHECK FAIL");
      $error("no control output was unknown at the start, so the run did not start from X");
    end
    else if (unknown_after == 0)
      $display("RESET XCHECK PASS");
    else begin
      $display("RESET XCHECK FAIL");
      $error("%0d control outputs unknown after reset", unknown_after);
    end
    $finish;
  end

endmodule
