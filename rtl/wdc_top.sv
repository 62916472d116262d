// ============================================================
// wdc_top.sv  Weight decompressor top level
// ============================================================

module wdc_top #(
  parameter int NUM_ENGINES = 6
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // JTAG
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,

  // Request ports
  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [10:0]  req0_tile,
  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [10:0]  req1_tile,
  input  logic         req2_valid,
  output logic         req2_ready,
  input  logic [10:0]  req2_tile,
  input  logic         req3_valid,
  output logic         req3_ready,
  input  logic [10:0]  req3_tile,

  // Return ports
  output logic         ret0_valid,
  input  logic         ret0_ready,
  output logic [127:0] ret0_data,
  output logic         ret0_last,
  output logic         ret0_err,
  output logic         ret1_valid,
  input  logic         ret1_ready,
  output logic [127:0] ret1_data,
  output logic         ret1_last,
  output logic         ret1_err,
  output logic         ret2_valid,
  input  logic         ret2_ready,
  output logic [127:0] ret2_data,
  output logic         ret2_last,
  output logic         ret2_err,
  output logic         ret3_valid,
  input  logic         ret3_ready,
  output logic [127:0] ret3_data,
  output logic         ret3_last,
  output logic         ret3_err,

  // AXI4 read master
  output logic [3:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // AHB-Lite slave
  input  logic         s_ahb_hsel,
  input  logic [31:0]  s_ahb_haddr,
  input  logic [1:0]   s_ahb_htrans,
  input  logic         s_ahb_hwrite,
  input  logic [2:0]   s_ahb_hsize,
  input  logic [2:0]   s_ahb_hburst,
  input  logic [3:0]   s_ahb_hprot,
  input  logic [31:0]  s_ahb_hwdata,
  input  logic         s_ahb_hready,
  output logic         s_ahb_hreadyout,
  output logic [31:0]  s_ahb_hrdata,
  output logic         s_ahb_hresp,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [6*NUM_ENGINES+7:0] scan_in,
  output logic [6*NUM_ENGINES+7:0] scan_out
);

  localparam int NE = NUM_ENGINES;

  // ==========================================================
  // Resets
  // ==========================================================
  logic clk_rst_n;
  logic hclk_rst_n;
  logic reset;
  logic hclk_reset;

  wdc_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  wdc_reset_sync u_hclk_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hclk_rst_n)
  );

  assign reset      = ~clk_rst_n;
  assign hclk_reset = ~hclk_rst_n;

  // Engines pass the reset through two flops of their own, so the
  // request ports open three cycles after the top leaves reset.
  logic [2:0] engines_running_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      engines_running_q <= '0;
    end else begin
      engines_running_q <= {engines_running_q[1:0], 1'b1};
    end
  end

  // ==========================================================
  // Engine interface signals
  // ==========================================================
  logic [NE-1:0]          dsp_valid;
  logic [10:0]            dsp_tile;
  logic [27:0]            dsp_base;
  logic [11:0]            dsp_glen;
  logic                   dsp_tsel;
  logic [1:0]             dsp_slot;
  logic [NE-1:0]          fch_ar_valid;
  logic [NE-1:0][27:0]    fch_ar_addr;
  logic [NE-1:0][1:0]     fch_ar_len;
  logic [NE-1:0]          fch_ar_pop;
  logic [NE-1:0]          fch_r_valid;
  logic [NE-1:0][127:0]   fch_r_data;
  logic [NE-1:0]          fch_r_err;
  logic [NE-1:0]          fch_r_last;
  logic [NE-1:0]          sts_credit;
  logic [NE-1:0][3:0]     sts_done;
  logic [NE-1:0]          sts_idle;
  logic [NE-1:0][3:0]     rel_beat_q;
  logic [NE-1:0]          eng_ret_valid;
  logic [NE-1:0][1:0]     eng_ret_slot;
  logic [NE-1:0][127:0]   eng_ret_data;
  logic [NE-1:0]          eng_ret_err;
  logic                   cfg_valid;
  logic                   cfg_sel;
  logic [9:0]             cfg_addr;
  logic [31:0]            cfg_data;
  logic [NE-1:0]          bist_start;
  logic [NE-1:0]          bist_done;
  logic [NE-1:0][3:0]     bist_fail;

  // ==========================================================
  // Request ports
  // ==========================================================
  logic [3:0]        port_valid;
  logic [3:0]        port_ready;
  logic [3:0][10:0]  port_tile;
  logic [3:0]        head_valid;
  logic [3:0][10:0]  head_tile;
  logic [3:0]        head_tsel;
  logic [3:0]        head_pop;
  logic [3:0]        port_busy;
  logic [3:0][1:0]   port_tables;
  logic [1:0]        tables_queued;
  logic [63:0]       group_tsel;
  logic              ports_open;

  assign port_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign port_tile  = {req3_tile, req2_tile, req1_tile, req0_tile};
  assign req0_ready = port_ready[0];
  assign req1_ready = port_ready[1];
  assign req2_ready = port_ready[2];
  assign req3_ready = port_ready[3];

  for (genvar c = 0; c < 4; c++) begin : g_port
    wdc_req_port u_port (
      .clk           (clk),
      .reset         (reset),
      .open          (ports_open & engines_running_q[2]),
      .req_valid     (port_valid[c]),
      .req_ready     (port_ready[c]),
      .req_tile      (port_tile[c]),
      .group_tsel    (group_tsel),
      .head_valid    (head_valid[c]),
      .head_tile     (head_tile[c]),
      .head_tsel     (head_tsel[c]),
      .head_pop      (head_pop[c]),
      .busy          (port_busy[c]),
      .tables_queued (port_tables[c])
    );
  end

  assign tables_queued = port_tables[0] | port_tables[1] | port_tables[2] | port_tables[3];

  // ==========================================================
  // Scheduler and coarse index
  // ==========================================================
  logic [3:0]         order_full;
  logic [3:0]         order_push;
  logic [2:0]         order_engine;
  logic [1:0]         order_slot;
  logic [3:0]         free_valid;
  logic [3:0]         free_valid_q;
  logic [3:0][2:0]    free_engine_q;
  logic [3:0][1:0]    free_slot_q;
  logic [3:0]         last_pending;
  logic [NE-1:0][3:0] sts_done_q;
  logic [NE-1:0][3:0] done_ready;
  logic               schedule_read;
  logic               schedule_next;
  logic [5:0]         schedule_group;
  logic [5:0]         regs_group;
  logic [5:0]         index_group;
  logic [27:0]        index_base;
  logic [11:0]        index_glen;
  logic               index_tsel;
  logic               index_base_write;
  logic               index_glen_write;
  logic [5:0]         index_write_group;
  logic [31:0]        index_write_data;
  logic [1:0]         table_busy;
  logic               pipeline_busy;

  wdc_scheduler #(.NUM_ENGINES(NE)) u_scheduler (
    .clk              (clk),
    .reset            (reset),
    .head_valid       (head_valid),
    .head_tile        (head_tile),
    .head_tsel        (head_tsel),
    .head_pop         (head_pop),
    .tables_queued    (tables_queued),
    .order_full       (order_full),
    .order_push       (order_push),
    .order_engine     (order_engine),
    .order_slot       (order_slot),
    .free_valid       (free_valid_q),
    .free_engine      (free_engine_q),
    .free_slot        (free_slot_q),
    .last_pending     (last_pending),
    .sts_done         (sts_done_q),
    .done_ready       (done_ready),
    .index_read_valid (schedule_read),
    .index_next_valid (schedule_next),
    .index_next_group (schedule_group),
    .index_base       (index_base),
    .index_glen       (index_glen),
    .dsp_valid        (dsp_valid),
    .dsp_tile         (dsp_tile),
    .dsp_base         (dsp_base),
    .dsp_glen         (dsp_glen),
    .dsp_tsel         (dsp_tsel),
    .dsp_slot         (dsp_slot),
    .table_busy       (table_busy),
    .pipeline_busy    (pipeline_busy)
  );

  // Dispatch owns the read port, and register reads take the idle
  // cycles. The group is registered a cycle ahead, so that the index
  // multiplexer is driven straight from a flop.
  logic [5:0] index_group_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      index_group_q <= '0;
    end else begin
      index_group_q <= schedule_next ? schedule_group : regs_group;
    end
  end

  assign index_group = index_group_q;

  wdc_coarse_index u_coarse_index (
    .clk         (clk),
    .reset       (reset),
    .base_write  (index_base_write),
    .glen_write  (index_glen_write),
    .write_group (index_write_group),
    .write_data  (index_write_data),
    .read_group  (index_group),
    .read_base   (index_base),
    .read_tsel   (index_tsel),
    .read_glen   (index_glen),
    .group_tsel  (group_tsel)
  );

  // ==========================================================
  // Order queues and return paths
  // ==========================================================
  logic [3:0]         order_head_valid;
  logic [3:0][2:0]    order_head_engine;
  logic [3:0][1:0]    order_head_slot;
  logic [3:0]         pull;
  logic [3:0]         return_empty;
  logic [3:0]         return_error;
  logic [3:0]         ret_valid;
  logic [3:0]         ret_ready;
  logic [3:0][127:0]  ret_data;
  logic [3:0]         ret_last;
  logic [3:0]         ret_err;

  assign ret_ready = {ret3_ready, ret2_ready, ret1_ready, ret0_ready};

  for (genvar c = 0; c < 4; c++) begin : g_cluster
    wdc_order_queue u_order_queue (
      .clk         (clk),
      .reset       (reset),
      .push        (order_push[c]),
      .push_engine (order_engine),
      .push_slot   (order_slot),
      .pop         (free_valid[c]),
      .head_valid  (order_head_valid[c]),
      .head_engine (order_head_engine[c]),
      .head_slot   (order_head_slot[c]),
      .full        (order_full[c])
    );

    wdc_return_path #(.NUM_ENGINES(NE)) u_return_path (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .head_valid    (order_head_valid[c]),
      .head_engine   (order_head_engine[c]),
      .head_slot     (order_head_slot[c]),
      .done_ready    (done_ready),
      .pull          (pull[c]),
      .free          (free_valid[c]),
      .error_seen    (return_error[c]),
      .last_pending  (last_pending[c]),
      .empty         (return_empty[c]),
      .eng_ret_valid (eng_ret_valid),
      .eng_ret_slot  (eng_ret_slot),
      .eng_ret_data  (eng_ret_data),
      .eng_ret_err   (eng_ret_err),
      .ret_valid     (ret_valid[c]),
      .ret_data      (ret_data[c]),
      .ret_last      (ret_last[c]),
      .ret_err       (ret_err[c]),
      .ret_ready     (ret_ready[c])
    );

  end

  assign ret0_valid = ret_valid[0];
  assign ret0_data  = ret_data[0];
  assign ret0_last  = ret_last[0];
  assign ret0_err   = ret_err[0];
  assign ret1_valid = ret_valid[1];
  assign ret1_data  = ret_data[1];
  assign ret1_last  = ret_last[1];
  assign ret1_err   = ret_err[1];
  assign ret2_valid = ret_valid[2];
  assign ret2_data  = ret_data[2];
  assign ret2_last  = ret_last[2];
  assign ret2_err   = ret_err[2];
  assign ret3_valid = ret_valid[3];
  assign ret3_data  = ret_data[3];
  assign ret3_last  = ret_last[3];
  assign ret3_err   = ret_err[3];

  // Beat requests, slot frees and engine status registers
  always_ff @(posedge clk) begin
    if (reset) begin
      rel_beat_q    <= '0;
      sts_done_q    <= '0;
      free_valid_q  <= '0;
      free_engine_q <= '0;
      free_slot_q   <= '0;
    end else begin
      sts_done_q    <= sts_done;
      free_valid_q  <= free_valid;
      free_engine_q <= order_head_engine;
      free_slot_q   <= order_head_slot;
      for (int e = 0; e < NE; e++) begin
        for (int s = 0; s < 4; s++) begin
          rel_beat_q[e][s] <= 1'b0;
          for (int c = 0; c < 4; c++) begin
            if (pull[c] && order_head_engine[c] == 3'(e) && order_head_slot[c] == 2'(s)) begin
              rel_beat_q[e][s] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // ==========================================================
  // AXI read master
  // ==========================================================
  wdc_axi_master #(.NUM_ENGINES(NE)) u_axi_master (
    .clk           (clk),
    .reset         (reset),
    .fch_ar_valid  (fch_ar_valid),
    .fch_ar_addr   (fch_ar_addr),
    .fch_ar_len    (fch_ar_len),
    .fch_ar_pop    (fch_ar_pop),
    .fch_r_valid   (fch_r_valid),
    .fch_r_data    (fch_r_data),
    .fch_r_err     (fch_r_err),
    .fch_r_last    (fch_r_last),
    .sts_credit    (sts_credit),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready)
  );

  // ==========================================================
  // AHB slave, crossing and registers
  // ==========================================================
  logic        cross_start;
  logic        cross_write;
  logic [11:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_done;
  logic        cross_error;
  logic [31:0] cross_rdata;
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        bist_started;
  logic        bist_busy;
  logic        bist_done_status;
  logic [7:0]  tap_done;
  logic [31:0] tap_fail;
  logic        start_tck;

  wdc_ahb_slave u_ahb_slave (
    .hclk        (hclk),
    .reset       (hclk_reset),
    .hsel        (s_ahb_hsel),
    .haddr       (s_ahb_haddr),
    .htrans      (s_ahb_htrans),
    .hwrite      (s_ahb_hwrite),
    .hsize       (s_ahb_hsize),
    .hwdata      (s_ahb_hwdata),
    .hready      (s_ahb_hready),
    .hreadyout   (s_ahb_hreadyout),
    .hrdata      (s_ahb_hrdata),
    .hresp       (s_ahb_hresp),
    .start       (cross_start),
    .start_write (cross_write),
    .start_addr  (cross_addr),
    .start_wdata (cross_wdata),
    .done        (cross_done),
    .done_error  (cross_error),
    .done_rdata  (cross_rdata)
  );

  wdc_cfg_crossing u_cfg_crossing (
    .hclk         (hclk),
    .hclk_reset   (hclk_reset),
    .hclk_rst_n   (hclk_rst_n),
    .start        (cross_start),
    .start_write  (cross_write),
    .start_addr   (cross_addr),
    .start_wdata  (cross_wdata),
    .done         (cross_done),
    .done_error   (cross_error),
    .done_rdata   (cross_rdata),
    .clk          (clk),
    .clk_reset    (reset),
    .clk_rst_n    (clk_rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  wdc_top_regs #(.NUM_ENGINES(NE)) u_regs (
    .clk                (clk),
    .reset              (reset),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .index_base_write   (index_base_write),
    .index_glen_write   (index_glen_write),
    .index_write_group  (index_write_group),
    .index_write_data   (index_write_data),
    .index_read_group   (regs_group),
    .index_read_grant   (~schedule_read),
    .index_base         (index_base),
    .index_tsel         (index_tsel),
    .index_glen         (index_glen),
    .cfg_valid          (cfg_valid),
    .cfg_sel            (cfg_sel),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .bist_started       (bist_started),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done_status),
    .table_busy         (table_busy),
    .tile_error         (return_error != 4'd0),
    .engine_idle        (sts_idle)
  );

  // ==========================================================
  // Memory BIST and TAP
  // ==========================================================
  logic drained;

  assign drained = (port_busy == 4'd0) & ~pipeline_busy & (return_empty == 4'hF)
                 & (sts_idle == '1);

  wdc_bist_ctrl #(.NUM_ENGINES(NE)) u_bist_ctrl (
    .clk        (clk),
    .reset      (reset),
    .start_tck  (start_tck),
    .drained    (drained),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .ports_open (ports_open),
    .started    (bist_started),
    .busy       (bist_busy),
    .done       (bist_done_status),
    .tap_done   (tap_done),
    .tap_fail   (tap_fail)
  );

  wdc_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .bist_start (start_tck),
    .bist_done  (tap_done),
    .bist_fail  (tap_fail)
  );

  // ==========================================================
  // Engines
  // ==========================================================
  for (genvar e = 0; e < NE; e++) begin : g_engine
    wdc_engine u_engine (
      .clk          (clk),
      .rst_n        (clk_rst_n),
      .dsp_valid    (dsp_valid[e]),
      .dsp_tile     (dsp_tile),
      .dsp_base     (dsp_base),
      .dsp_glen     (dsp_glen),
      .dsp_tsel     (dsp_tsel),
      .dsp_slot     (dsp_slot),
      .fch_ar_valid (fch_ar_valid[e]),
      .fch_ar_addr  (fch_ar_addr[e]),
      .fch_ar_len   (fch_ar_len[e]),
      .fch_ar_pop   (fch_ar_pop[e]),
      .fch_r_valid  (fch_r_valid[e]),
      .fch_r_data   (fch_r_data[e]),
      .fch_r_err    (fch_r_err[e]),
      .fch_r_last   (fch_r_last[e]),
      .sts_credit   (sts_credit[e]),
      .sts_done     (sts_done[e]),
      .sts_idle     (sts_idle[e]),
      .rel_beat     (rel_beat_q[e]),
      .ret_valid    (eng_ret_valid[e]),
      .ret_slot     (eng_ret_slot[e]),
      .ret_data     (eng_ret_data[e]),
      .ret_last     (),
      .ret_err      (eng_ret_err[e]),
      .cfg_valid    (cfg_valid),
      .cfg_sel      (cfg_sel),
      .cfg_addr     (cfg_addr),
      .cfg_data     (cfg_data),
      .bist_start   (bist_start[e]),
      .bist_done    (bist_done[e]),
      .bist_fail    (bist_fail[e]),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .scan_in      (scan_in[6 * e +: 6]),
      .scan_out     (scan_out[6 * e +: 6])
    );
  end

  // ==========================================================
  // Scan outputs of the top's own chains
  // ==========================================================
  // The top's chains are stitched after placement.
  assign scan_out[6 * NE +: 8] = '0;

endmodule
