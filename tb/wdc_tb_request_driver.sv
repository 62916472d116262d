// ============================================================
// wdc_tb_request_driver.sv  Tile request driver for four clusters
// ============================================================

`timescale 1ns / 1ps

module wdc_tb_request_driver
  import wdc_tb_pkg::*;
(
  input  logic                      clk,
  output logic [CLUSTERS-1:0]       req_valid,
  output logic [CLUSTERS-1:0][10:0] req_tile,
  input  logic [CLUSTERS-1:0]       req_ready
);

  int unsigned pending[CLUSTERS][$];
  int          gap_percent;
  bit          paused[CLUSTERS];

  initial begin
    gap_percent = 0;
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      paused[cluster] = 0;
    req_valid = '0;
    req_tile  = '0;
  end

  function automatic void push(int cluster, int unsigned tile);
    pending[cluster].push_back(tile);
  endfunction

  function automatic int waiting();
    int count;
    count = 0;
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      count += pending[cluster].size() + int'(req_valid[cluster]);
    return count;
  endfunction

  // Drops what is not yet presented; a presented request stays until taken
  function automatic void clear();
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      pending[cluster].delete();
  endfunction

  // ----------------------------------------------------------
  // Valid held with a stable tile until ready
  // ----------------------------------------------------------
  always @(posedge clk) begin
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      if (!req_valid[cluster] || req_ready[cluster]) begin
        if (pending[cluster].size() > 0 && !paused[cluster]
            && !(gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
          req_valid[cluster] <= 1'b1;
          req_tile[cluster]  <= 11'(pending[cluster].pop_front());
        end
        else begin
          req_valid[cluster] <= 1'b0;
        end
      end
    end
  end

endmodule
