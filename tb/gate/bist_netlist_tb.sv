// ============================================================
// bist_netlist_tb.sv  Memory BIST through the TAP on netlists
// ============================================================

`timescale 1ns / 1ps

module bist_netlist_tb;

  import wdc_tb_pkg::*;
  import gate_tb_pkg::*;

  localparam int MACROS            = 4;
  localparam int PORTS_OPEN_CYCLES = 16;
  localparam int POLL_LIMIT        = 40;

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic trst_n;
  logic reset_done;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;

  // ----------------------------------------------------------
  // Clocks and resets. tck comes from the TAP driver instead.
  // ----------------------------------------------------------
  gate_clock_reset u_clocks (
    .tck (),
    .*
  );

  // ----------------------------------------------------------
  // TAP driver of the top-level testbench
  // ----------------------------------------------------------
  wdc_tb_jtag_driver jtag (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // ----------------------------------------------------------
  // Design, functional mode with every request and bus idle
  // ----------------------------------------------------------
  gate_top_harness u_harness (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .scan_shift (1'b0),
    .scan_in    ('0)
  );

  // ----------------------------------------------------------
  // TAP registers
  // ----------------------------------------------------------
  task automatic read_status(output logic [7:0] done, output logic [31:0] failed);
    logic [63:0] captured;
    jtag.load_instruction(IR_MBIST_STATUS);
    jtag.shift_data(40, 64'h0, captured);
    done   = captured[7:0];
    failed = captured[39:8];
  endtask

  task automatic write_start_bit(bit value);
    logic [63:0] captured;
    jtag.load_instruction(IR_MBIST_CTRL);
    jtag.shift_data(1, {63'h0, value}, captured);
  endtask

  // ----------------------------------------------------------
  // Run
  // ----------------------------------------------------------
  localparam logic [7:0] ALL_DONE = (1 << NUM_ENGINES) - 1;

  logic [63:0] captured;
  logic [7:0]  done;
  logic [31:0] failed;
  int          polls;
  int          failures;
  realtime     started;

  initial begin
    wait (reset_done);
    repeat (PORTS_OPEN_CYCLES) @(posedge clk);

    jtag.running  = 1;
    jtag.checking = 1;
    jtag.idle(1);
    jtag.shift_data(32, 64'h0, captured);
    if (captured[31:0] !== JTAG_IDCODE)
      fail($sformatf("IDCODE %08h, expected %08h", captured[31:0], JTAG_IDCODE));
    read_status(done, failed);
    if (done !== 8'h00)
      fail($sformatf("done bits %02h before BIST", done));

    // Start bit written 0 and then 1; the rising edge starts the run
    write_start_bit(1'b0);
    write_start_bit(1'b1);
    started = $realtime;

    polls = 0;
    do begin
      jtag.idle(16);
      read_status(done, failed);
      polls++;
      if (polls > POLL_LIMIT)
        fail($sformatf("done bits %02h after %0d polls", done, polls));
    end while (done !== ALL_DONE);

    failures = 0;
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      for (int macro = 0; macro < MACROS; macro++) begin
        if (failed[MACROS * engine + macro] !== 1'b0)
          failures++;
        $display("BIST engine %0d macro %0d: %s", engine, macro,
                 failed[MACROS * engine + macro] === 1'b0 ? "pass" :
                 failed[MACROS * engine + macro] === 1'b1 ? "FAIL" : "unknown");
      end
    if (failed[31:MACROS * NUM_ENGINES] !== '0)
      fail($sformatf("fail bits of absent engines set: %08h", failed));

    $display("FIGURE bist_macros %0d", MACROS * NUM_ENGINES);
    $display("FIGURE bist_macros_failed %0d", failures);
    $display("FIGURE bist_done_seen_ns %0.0f", $realtime - started);
    if (failures == 0)
      $display("BIST PASS");
    else begin
      $display("BIST FAIL");
      $error("BIST reports %0d of %0d macros failed", failures, MACROS * NUM_ENGINES);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200_000;
    fail("watchdog: no result after 200 us");
  end

endmodule
