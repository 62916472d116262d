// ============================================================
// scan_shift_checker.sv  Shift clock, chain patterns and check
// ============================================================

`timescale 1ns / 1ps

module scan_shift_checker #(
  parameter int      PORTS        = 6,
  parameter int      PATTERN_BITS = 256,
  parameter int      SPARE_CYCLES = 64,
  parameter realtime PERIOD       = 10.0
) (
  output logic             shift_clk,
  output logic [PORTS-1:0] scan_in,
  input  logic [PORTS-1:0] scan_out
);

  localparam int MAX_CYCLES = 4096;

  int    expected_length [PORTS];
  bit    expected_invert [PORTS];
  string chain_name      [PORTS];
  bit    listed          [PORTS];
  bit    pattern         [PORTS][MAX_CYCLES];
  logic  observed        [PORTS][MAX_CYCLES];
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
  // Patterns, a different pseudo-random stream on each port
  // ----------------------------------------------------------
  task automatic make_patterns(int seed);
    bit [31:0] state;
    for (int port = 0; port < PORTS; port++) begin
      state = 32'h9E37_79B9 * (port + 1) ^ seed;
      if (state == 0)
        state = 1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[port][cycle] = state[31];
      end
    end
  endtask

  // ----------------------------------------------------------
  // Shift. Inputs change and outputs are sampled in the low phase,
  // a quarter period before the rising edge, so the sample of cycle
  // c follows exactly c rising edges and sees a chain's lockup latch
  // open.
  // ----------------------------------------------------------
  task automatic shift();
    shift_clk = 1'b0;
    #(PERIOD * 0.75);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int port = 0; port < PORTS; port++) begin
        observed[port][cycle] = scan_out[port];
        scan_in[port]         = pattern[port][cycle];
      end
      #(PERIOD * 0.25) shift_clk = 1'b1;
      #(PERIOD * 0.5)  shift_clk = 1'b0;
      #(PERIOD * 0.25);
    end
  endtask

  // ----------------------------------------------------------
  // Measured length: the first delay at which the whole pattern of
  // one input port arrives at an output port, in either polarity
  // ----------------------------------------------------------
  task automatic measure(int port_out, int port_in, output int delay, output bit invert);
    bit matched;
    delay  = -1;
    invert = 0;
    for (int candidate = 0; candidate + PATTERN_BITS <= cycles; candidate++) begin
      if (observed[port_out][candidate] === pattern[port_in][0])
        invert = 0;
      else if (observed[port_out][candidate] === !pattern[port_in][0])
        invert = 1;
      else
        continue;
      matched = 1;
      for (int index = 1; index < PATTERN_BITS && matched; index++)
        if (observed[port_out][candidate + index] !== (pattern[port_in][index] ^ invert))
          matched = 0;
      if (matched) begin
        delay = candidate;
        return;
      end
    end
  endtask

  // Where a chain's own pattern is missing, name the input it carries
  task automatic explain(int port_out);
    int delay;
    bit invert;
    for (int port_in = 0; port_in < PORTS; port_in++) begin
      if (port_in == port_out)
        continue;
      measure(port_out, port_in, delay, invert);
      if (delay >= 0) begin
        $display("SCAN chain %0d %s: carries the pattern of scan_in[%0d] after %0d shifts", port_out,
                 chain_name[port_out], port_in, delay);
        return;
      end
    end
  endtask

  // ----------------------------------------------------------
  // Run
  // ----------------------------------------------------------
  int seed;
  int delay;
  bit invert;

  initial begin
    shift_clk = 1'b0;
    scan_in   = '0;
    failures  = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    read_table();
    make_patterns(seed);
    shift();

    for (int port = 0; port < PORTS; port++) begin
      measure(port, port, delay, invert);
      if (delay == expected_length[port] && invert == expected_invert[port])
        $display("SCAN chain %0d %s: %0d shifts, %s, as expected", port, chain_name[port],
                 delay, invert ? "inverted" : "true");
      else begin
        failures++;
        if (delay < 0) begin
          $display("SCAN chain %0d %s: pattern never arrived in %0d shifts (expected %0d)", port,
                   chain_name[port], cycles, expected_length[port]);
          explain(port);
        end
        else
          $display("SCAN chain %0d %s: %0d shifts %s, expected %0d %s", port, chain_name[port],
                   delay, invert ? "inverted" : "true", expected_length[port],
                   expected_invert[port] ? "inverted" : "true");
      end
    end

    $display("FIGURE scan_chains %0d", PORTS);
    $display("FIGURE scan_chains_failed %0d", failures);
    $display("FIGURE scan_shift_cycles %0d", cycles);
    $display("FIGURE scan_longest_chain %0d", longest);
    if (failures == 0)
      $display("SCAN PASS");
    else begin
      $display("SCAN FAIL");
      $error("%0d of %0d chains failed", failures, PORTS);
    end
    $finish;
  end

endmodule
