// ============================================================
// wdc_tb_ahb_master.sv  AHB-Lite master for register accesses
// ============================================================

`timescale 1ns / 1ps

module wdc_tb_ahb_master
  import wdc_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] TRANS_IDLE    = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ  = 2'b10;
  localparam int         WAIT_LIMIT    = 4000;
  localparam realtime    DRIVE_DELAY   = 0.2;

  // Outcome of a transfer
  localparam int OUTCOME_OKAY    = 0;
  localparam int OUTCOME_ERROR   = 1;
  localparam int OUTCOME_ABORTED = 2;

  bit     checking;
  logic [2:0] size;
  longint transfers;
  longint error_responses;
  int     longest_wait;
  bit     previous_error_first;
  bit     busy;

  // One slave on the bus, so HREADY is its own HREADYOUT
  assign hready = hreadyout;

  initial begin
    checking             = 0;
    size                 = 3'b010;
    transfers            = 0;
    error_responses      = 0;
    longest_wait         = 0;
    previous_error_first = 0;
    busy                 = 0;
    hsel                 = 1'b0;
    haddr                = '0;
    htrans               = TRANS_IDLE;
    hwrite               = 1'b0;
    hsize                = 3'b010;
    hburst               = 3'b000;
    hprot                = 4'b0011;
    hwdata               = '0;
  end

  // ----------------------------------------------------------
  // Response checks
  // ----------------------------------------------------------

  // An ERROR response takes two cycles, the first with HREADYOUT low.
  always @(posedge hclk) begin
    if (!hresetn) begin
      previous_error_first <= 0;
    end
    else begin
      if (checking && $isunknown({hreadyout, hresp}))
        fail("s_ahb_hreadyout or s_ahb_hresp unknown after reset");
      if (checking && hresp && hreadyout && !previous_error_first)
        fail("ERROR response without its first cycle");
      if (checking && previous_error_first && !(hresp && hreadyout))
        fail("ERROR response first cycle not followed by its second");
      if (checking && !htrans[1] && !busy && !hreadyout)
        fail("HREADYOUT low with no transfer in progress");
      previous_error_first <= hresp && !hreadyout;
    end
  end

  // ----------------------------------------------------------
  // Transfers
  // ----------------------------------------------------------

  // A transfer is abandoned when hresetn falls, as the master is in
  // the same reset domain.
  task automatic transfer(input bit write, input logic [31:0] address,
                          input logic [31:0] write_data,
                          output logic [31:0] read_data, output int outcome);
    int waited;
    read_data = '0;
    outcome   = OUTCOME_ABORTED;
    while (busy)
      @(posedge hclk);
    busy = 1;
    @(posedge hclk);
    if (!hresetn) begin
      busy = 0;
      return;
    end

    // Address phase, driven just after the edge to keep clear of it
    #(DRIVE_DELAY);
    hsel   = 1'b1;
    haddr  = address;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize  = size;
    do begin
      @(posedge hclk);
      if (!hresetn) begin
        idle();
        busy = 0;
        return;
      end
    end while (!hreadyout);

    // Data phase
    #(DRIVE_DELAY);
    hsel   = 1'b0;
    htrans = TRANS_IDLE;
    hwdata = write ? write_data : 32'h0;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
      if (!hresetn) begin
        idle();
        busy = 0;
        return;
      end
      if (waited > WAIT_LIMIT)
        fail($sformatf("AHB transfer to %08h waits over %0d cycles", address, WAIT_LIMIT));
    end while (!hreadyout);
    if (waited > longest_wait)
      longest_wait = waited;
    read_data = hrdata;
    outcome   = hresp ? OUTCOME_ERROR : OUTCOME_OKAY;
    if (hresp)
      error_responses++;
    transfers++;
    busy = 0;
  endtask

  task automatic idle();
    #(DRIVE_DELAY);
    hsel   = 1'b0;
    htrans = TRANS_IDLE;
    hwdata = '0;
  endtask

  task automatic write_word(input logic [31:0] address, input logic [31:0] data,
                            output int outcome);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused, outcome);
  endtask

  task automatic read_word(input logic [31:0] address, output logic [31:0] data,
                           output int outcome);
    transfer(1'b0, address, 32'h0, data, outcome);
  endtask

  // Accesses that must end with OKAY
  task automatic write_okay(input logic [31:0] address, input logic [31:0] data);
    int outcome;
    write_word(address, data, outcome);
    if (outcome != OUTCOME_OKAY)
      fail($sformatf("AHB write %08h to %08h ended with outcome %0d", data, address, outcome));
  endtask

  task automatic read_okay(input logic [31:0] address, output logic [31:0] data);
    int outcome;
    read_word(address, data, outcome);
    if (outcome != OUTCOME_OKAY)
      fail($sformatf("AHB read of %08h ended with outcome %0d", address, outcome));
  endtask

endmodule
