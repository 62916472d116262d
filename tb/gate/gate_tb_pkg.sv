// ============================================================
// gate_tb_pkg.sv  Constants of the netlist benches
// ============================================================

`timescale 1ns / 1ps

package gate_tb_pkg;

  // Built design
  localparam int      NUM_ENGINES       = 6;
  localparam int      ENGINE_SCAN_PORTS = 6;
  localparam int      TOP_SCAN_PORTS    = ENGINE_SCAN_PORTS * NUM_ENGINES + 8;

  // Functional clocks
  localparam realtime CLK_PERIOD        = 1.0;
  localparam realtime HCLK_PERIOD       = 2.5;
  localparam realtime TCK_PERIOD        = 20.0;

  // Minimum reset lengths, WDC Specification section 6.5
  localparam int      RESET_CLK_CYCLES  = 14;
  localparam int      RESET_HCLK_CYCLES = 6;
  localparam realtime RESET_TCK_TIME    = 20.0;

endpackage
