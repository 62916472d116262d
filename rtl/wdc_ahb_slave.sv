// ============================================================
// wdc_ahb_slave.sv  AHB-Lite slave for the register map
// ============================================================

module wdc_ahb_slave (
  input  logic        hclk,
  input  logic        reset,

  // AHB-Lite
  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // clk-domain accesses through the crossing
  output logic        start,
  output logic        start_write,
  output logic [11:0] start_addr,
  output logic [31:0] start_wdata,
  input  logic        done,
  input  logic        done_error,
  input  logic [31:0] done_rdata
);

  import wdc_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        write_q;
  logic [11:0] addr_q;

  // ----------------------------------------------------------
  // Address phase decode
  // ----------------------------------------------------------
  logic        transfer;
  logic [11:0] word;
  logic        word_size;
  logic        hit_id;
  logic        hit_clk;

  assign transfer  = hsel & htrans[1] & hready;
  assign word      = haddr[13:2];
  assign word_size = (hsize == 3'b010);
  assign hit_id    = (word == 12'h000);
  assign hit_clk   = (word == 12'h001)
                   | (word[11:6] == 6'b000001)
                   | (word[11:6] == 6'b000010)
                   | (word[11:10] == 2'b01)
                   | (word[11:6] == 6'b100000);

  // ----------------------------------------------------------
  // Response
  // ----------------------------------------------------------
  // A write to the ID register is ignored with OKAY. Any address
  // outside the map and any size other than a word give ERROR.
  always_ff @(posedge hclk) begin
    if (reset) begin
      state_q     <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
      hrdata_q    <= '0;
      write_q     <= 1'b0;
      addr_q      <= '0;
    end else begin
      case (state_q)
        DATA: begin
          state_q <= WAIT;
        end
        WAIT: begin
          if (done) begin
            hrdata_q <= done_error ? 32'd0 : done_rdata;
            if (done_error) begin
              hresp_q <= 1'b1;
              state_q <= ERROR_FIRST;
            end else begin
              hreadyout_q <= 1'b1;
              state_q     <= IDLE;
            end
          end
        end
        ERROR_FIRST: begin
          hreadyout_q <= 1'b1;
          state_q     <= ERROR_SECOND;
        end
        default: begin
          hresp_q  <= 1'b0;
          hrdata_q <= '0;
          state_q  <= IDLE;
          if (transfer) begin
            write_q <= hwrite;
            addr_q  <= word;
            if (!word_size || !(hit_id || hit_clk)) begin
              hreadyout_q <= 1'b0;
              hresp_q     <= 1'b1;
              state_q     <= ERROR_FIRST;
            end else if (hit_clk) begin
              hreadyout_q <= 1'b0;
              state_q     <= DATA;
            end else if (!hwrite) begin
              hrdata_q <= AHB_ID_VALUE;
            end
          end
        end
      endcase
    end
  end

  // The request leaves in the first data-phase cycle with its write data
  assign start       = (state_q == DATA);
  assign start_write = write_q;
  assign start_addr  = addr_q;
  assign start_wdata = hwdata;

  assign hreadyout = hreadyout_q;
  assign hresp     = hresp_q;
  assign hrdata    = hrdata_q;

endmodule
