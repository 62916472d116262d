// ============================================================
// wdc_coarse_index.sv  Group bases, table selects and lengths
// ============================================================

module wdc_coarse_index (
  input  logic        clk,
  input  logic        reset,

  // Write port
  input  logic        base_write,
  input  logic        glen_write,
  input  logic [5:0]  write_group,
  input  logic [31:0] write_data,

  // Read port
  input  logic [5:0]  read_group,
  output logic [27:0] read_base,
  output logic        read_tsel,
  output logic [11:0] read_glen,

  // Table selects for the request ports
  output logic [63:0] group_tsel
);

  localparam int GROUPS = 64;

  logic [27:0] base_q [GROUPS];
  logic        tsel_q [GROUPS];
  logic [11:0] glen_q [GROUPS];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int g = 0; g < GROUPS; g++) begin
        base_q[g] <= '0;
        tsel_q[g] <= 1'b0;
        glen_q[g] <= '0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (base_write && write_group == 6'(g)) begin
          base_q[g] <= write_data[31:4];
          tsel_q[g] <= write_data[0];
        end
        if (glen_write && write_group == 6'(g)) begin
          glen_q[g] <= write_data[11:0];
        end
      end
    end
  end

  assign read_base = base_q[read_group];
  assign read_tsel = tsel_q[read_group];
  assign read_glen = glen_q[read_group];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_tsel[g] = tsel_q[g];
    end
  end

endmodule
