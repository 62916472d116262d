// ============================================================
// scan_shift_checker.sv  Shift clock, chain patterns and check
// ============================================================

`timescale 1ns / 1ps

module scan_shift_checker
  import gate_tb_pkg::*;
#(
  parameter int      PORTS        = 6,
  parameter int      PATTERN_BITS = 256,
  parameter int      SPARE_CYCLES = 64,
  parameter realtime PERIOD       = 10.0,
  parameter bit      CAPTURE      = 0
) (
  output logic             shift_clk,
  output logic [PORTS-1:0] scan_in,
  input  logic [PORTS-1:0] scan_out
);

  localparam int MAX_CYCLES      = 4096;
  localparam int LOADS           = CAPTURE ? 2 : 1;
  localparam int CAPTURE_EDGES   = 2;
  localparam int SCAN_OUT_CYCLES = 10;

  int    expected_length [PORTS];
  bit    expected_invert [PORTS];
  string chain_name      [PORTS];
  bit    listed          [PORTS];
  bit    pattern         [LOADS][PORTS][MAX_CYCLES];
  logic  observed        [LOADS][PORTS][MAX_CYCLES];
  logic  scan_en;
  event  strobe;
  int    cycles;
  int    longest;
  int    failures;

  // ----------------------------------------------------------
  // Chain table, one line a port: PORT SHIFT_CYCLES INVERTED NAME
  // ----------------------------------------------------------
  task automatic read_table();
    string path;
    string line;
    string name;
    int    handle;
    int    port;
    int    length;
    int    invert;
    int    fields;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN FAIL: no +chains=FILE");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "SCAN FAIL: cannot open %s", path);
    longest = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      fields = $sscanf(line, "%d %d %d %s", port, length, invert, name);
      if (fields != 4 || port < 0 || port >= PORTS || length < 1 || invert < 0 || invert > 1)
        $fatal(1, "SCAN FAIL: %s: line not understood: %s", path, line);
      if (listed[port])
        $fatal(1, "SCAN FAIL: %s: port %0d listed twice", path, port);
      listed[port]          = 1;
      expected_length[port] = length;
      expected_invert[port] = invert[0];
      chain_name[port]      = name;
      if (length > longest)
        longest = length;
    end
    $fclose(handle);
    for (int index = 0; index < PORTS; index++)
      if (!listed[index])
        $fatal(1, "SCAN FAIL: %s: port %0d has no chain", path, index);
    cycles = longest + SPARE_CYCLES + PATTERN_BITS;
    if (cycles > MAX_CYCLES)
      $fatal(1, "SCAN FAIL: %0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
  endtask

  // ----------------------------------------------------------
  // Patterns, a different pseudo-random stream on each port and load
  // ----------------------------------------------------------
  task automatic make_patterns(int seed);
    bit [31:0] state;
    for (int load = 0; load < LOADS; load++)
      for (int port = 0; port < PORTS; port++) begin
        state = 32'h9E37_79B9 * (load * PORTS + port + 1) ^ seed;
        if (state == 0)
          state = 1;
        for (int cycle = 0; cycle < cycles; cycle++) begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[load][port][cycle] = state[31];
        end
      end
  endtask

  // ----------------------------------------------------------
  // Shift. Inputs change and outputs are strobed in the low phase,
  // a quarter period before the rising edge, so the strobe of cycle
  // c follows exactly c rising edges of the load and sees a chain's
  // lockup latch open.
  // ----------------------------------------------------------
  task automatic shift(int load);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      -> strobe;
      for (int port = 0; port < PORTS; port++) begin
        observed[load][port][cycle] = scan_out[port];
        scan_in[port]               = pattern[load][port][cycle];
      end
      #(PERIOD * 0.25) shift_clk = 1'b1;
      #(PERIOD * 0.5)  shift_clk = 1'b0;
      #(PERIOD * 0.25);
    end
  endtask

  // ----------------------------------------------------------
  // Capture: a launch and a capture edge at clk's rate with scan_en
  // low, one shift period after scan_en falls. The first strobe of
  // the next load comes capture_strobe after the capture edge.
  // ----------------------------------------------------------
  realtime capture_strobe;

  task automatic capture();
    scan_en = 1'b0;
    #(PERIOD)             shift_clk = 1'b1;
    #(CLK_PERIOD * 0.5)   shift_clk = 1'b0;
    #(CLK_PERIOD * 0.5)   shift_clk = 1'b1;
    #(CLK_PERIOD * 0.5)   shift_clk = 1'b0;
    scan_en = 1'b1;
    #(capture_strobe - CLK_PERIOD * 0.5);
  endtask

  // ----------------------------------------------------------
  // Scan-out strobe timing
  // ----------------------------------------------------------
  // Outside shift the top's constraints give the scan_out paths ten
  // clk periods. That holds only while the tester strobes scan_out in
  // shift, not within ten clk periods of the last edge with scan_en
  // low, and never between a launch and a capture edge.
  realtime capture_edge;
  bit      captured;
  bit      launch_open;
  bit      strobed_since_edge;
  int      capture_edges;
  int      strobe_failures;

  always @(posedge shift_clk) begin
    if (!scan_en) begin
      assert (!(launch_open && strobed_since_edge))
      else begin
        strobe_failures++;
        $error("SCAN STROBE: scan_out strobed between two edges with scan_en low, the second at %.1f ns",
               $realtime);
      end
      capture_edge = $realtime;
      captured     = 1'b1;
      capture_edges++;
    end
    launch_open        = !scan_en;
    strobed_since_edge = 1'b0;
  end

  always @(strobe) begin
    strobed_since_edge = 1'b1;
    assert (scan_en)
    else begin
      strobe_failures++;
      $error("SCAN STROBE: scan_out strobed at %.1f ns with scan_en low", $realtime);
    end
    assert (!captured || $realtime - capture_edge >= SCAN_OUT_CYCLES * CLK_PERIOD)
    else begin
      strobe_failures++;
      $error("SCAN STROBE: scan_out strobed %.1f ns after an edge with scan_en low at %.1f ns, under %0d clk periods",
             $realtime - capture_edge, capture_edge, SCAN_OUT_CYCLES);
    end
  end

  // ----------------------------------------------------------
  // Measured length: the first delay at which the whole pattern of
  // one input port arrives at an output port, in either polarity
  // ----------------------------------------------------------
  task automatic measure(int load, int port_out, int port_in, output int delay, output bit invert);
    bit matched;
    delay  = -1;
    invert = 0;
    for (int candidate = 0; candidate + PATTERN_BITS <= cycles; candidate++) begin
      if (observed[load][port_out][candidate] === pattern[load][port_in][0])
        invert = 0;
      else if (observed[load][port_out][candidate] === !pattern[load][port_in][0])
        invert = 1;
      else
        continue;
      matched = 1;
      for (int index = 1; index < PATTERN_BITS && matched; index++)
        if (observed[load][port_out][candidate + index] !== (pattern[load][port_in][index] ^ invert))
          matched = 0;
      if (matched) begin
        delay = candidate;
        return;
      end
    end
  endtask

  // Where a chain's own pattern is missing, name the input it carries
  task automatic explain(int load, int port_out);
    int delay;
    bit invert;
    for (int port_in = 0; port_in < PORTS; port_in++) begin
      if (port_in == port_out)
        continue;
      measure(load, port_out, port_in, delay, invert);
      if (delay >= 0) begin
        $display("SCAN chain %0d %s: load %0d carries the pattern of scan_in[%0d] after %0d shifts", port_out,
                 chain_name[port_out], load + 1, port_in, delay);
        return;
      end
    end
  endtask

  // ----------------------------------------------------------
  // Captured bits. The first bits unloaded after the capture are
  // counted where they are unknown or differ from the bits that two
  // shift edges would have left.
  // ----------------------------------------------------------
  int changed_bits;
  int unknown_bits;

  task automatic count_captured();
    int length;
    int edge_index;
    bit shifted;
    changed_bits = 0;
    unknown_bits = 0;
    for (int port = 0; port < PORTS; port++) begin
      length = expected_length[port];
      for (int cycle = 0; cycle < length; cycle++) begin
        edge_index = cycles + CAPTURE_EDGES + cycle - length;
        shifted    = pattern[0][port][edge_index < cycles ? edge_index : cycles - 1] ^ expected_invert[port];
        if ($isunknown(observed[1][port][cycle]))
          unknown_bits++;
        else if (observed[1][port][cycle] !== shifted)
          changed_bits++;
      end
    end
  endtask

  // ----------------------------------------------------------
  // Run
  // ----------------------------------------------------------
  int seed;
  int delay;
  bit invert;
  int failed_load;

  initial begin
    shift_clk       = 1'b0;
    scan_en         = 1'b1;
    scan_in         = '0;
    failures        = 0;
    strobe_failures = 0;
    capture_edges   = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("capture_strobe=%f", capture_strobe))
      capture_strobe = PERIOD;
    if (capture_strobe <= CLK_PERIOD * 0.5)
      $fatal(1, "SCAN FAIL: +capture_strobe=%.1f comes before the capture pulse ends", capture_strobe);
    read_table();
    make_patterns(seed);
    #(PERIOD * 0.75);
    shift(0);
    if (CAPTURE) begin
      capture();
      shift(1);
      count_captured();
    end

    for (int port = 0; port < PORTS; port++) begin
      failed_load = -1;
      for (int load = 0; load < LOADS && failed_load < 0; load++) begin
        measure(load, port, port, delay, invert);
        if (delay != expected_length[port] || invert != expected_invert[port])
          failed_load = load;
      end
      if (failed_load < 0)
        $display("SCAN chain %0d %s: %0d shifts, %s, as expected", port, chain_name[port],
                 delay, invert ? "inverted" : "true");
      else begin
        failures++;
        if (delay < 0) begin
          $display("SCAN chain %0d %s: load %0d: pattern never arrived in %0d shifts (expected %0d)", port,
                   chain_name[port], failed_load + 1, cycles, expected_length[port]);
          explain(failed_load, port);
        end
        else
          $display("SCAN chain %0d %s: load %0d: %0d shifts %s, expected %0d %s", port, chain_name[port],
                   failed_load + 1, delay, invert ? "inverted" : "true", expected_length[port],
                   expected_invert[port] ? "inverted" : "true");
      end
    end

    $display("FIGURE scan_chains %0d", PORTS);
    $display("FIGURE scan_chains_failed %0d", failures);
    $display("FIGURE scan_loads %0d", LOADS);
    $display("FIGURE scan_shift_cycles %0d", cycles);
    $display("FIGURE scan_longest_chain %0d", longest);
    if (CAPTURE) begin
      $display("FIGURE scan_capture_edges %0d", capture_edges);
      $display("FIGURE scan_capture_strobe_ns %.1f", capture_strobe);
      $display("FIGURE scan_capture_changed_bits %0d", changed_bits);
      $display("FIGURE scan_capture_unknown_bits %0d", unknown_bits);
    end
    $display("FIGURE scan_strobe_failures %0d", strobe_failures);
    if (failures == 0 && strobe_failures == 0)
      $display("SCAN PASS");
    else begin
      $display("SCAN FAIL");
      if (failures > 0)
        $error("%0d of %0d chains failed", failures, PORTS);
    end
    $finish;
  end

endmodule
