diff -ruN a/rtl/wdc_ahb_slave.sv b/rtl/wdc_ahb_slave.sv
--- a/rtl/wdc_ahb_slave.sv	2026-12-24 01:27:15.338235293 +0000
+++ b/rtl/wdc_ahb_slave.sv	2026-12-24 01:27:15.349360704 +0000
@@ -59,6 +59,8 @@
   assign word_size = (hsize == 3'b010);
   assign hit_id    = (word == 12'h000);
   assign hit_clk   = (word == 12'h001)
+                   | (word == 12'h002)
+                   | (word == 12'h003)
                    | (word[11:6] == 6'b000001)
                    | (word[11:6] == 6'b000010)
                    | (word[11:10] == 2'b01)
diff -ruN a/rtl/wdc_axi_master.sv b/rtl/wdc_axi_master.sv
--- a/rtl/wdc_axi_master.sv	2026-12-24 01:27:15.338337204 +0000
+++ b/rtl/wdc_axi_master.sv	2026-12-24 01:27:15.349728965 +0000
@@ -38,7 +38,11 @@
   input  logic [1:0]                      m_axi_rresp,
   input  logic                            m_axi_rlast,
   input  logic                            m_axi_rvalid,
-  output logic                            m_axi_rready
+  output logic                            m_axi_rready,
+
+  // Skid buffer write pointer and error flags
+  output logic                            skid_pointer,
+  output logic [1:0]                      skid_error
 );
 
   import wdc_pkg::*;
@@ -425,6 +429,9 @@
 
   assign m_axi_rready = rready_q;
 
+  assign skid_pointer = skid_write_pointer_q;
+  assign skid_error   = {skid_q[1][129], skid_q[0][129]};
+
   // ----------------------------------------------------------
   // Credits per engine
   // ----------------------------------------------------------
diff -ruN a/rtl/wdc_error_log.sv b/rtl/wdc_error_log.sv
--- a/rtl/wdc_error_log.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/wdc_error_log.sv	2026-12-24 01:27:15.531380325 +0000
@@ -0,0 +1,252 @@
+// ============================================================
+// wdc_error_log.sv  Error tile log, count and AXI error flag
+// ============================================================
+
+module wdc_error_log #(
+  parameter int NUM_ENGINES = 8
+) (
+  input  logic                              clk,
+  input  logic                              reset,
+
+  // Accesses from the crossing
+  input  logic                              access_valid,
+  input  logic                              access_write,
+  input  logic [11:0]                       access_addr,
+  input  logic                              access_clear_bit,
+  output logic [31:0]                       read_data,
+
+  // Order queue entries from the scheduler
+  input  logic [3:0]                        order_push,
+  input  logic [2:0]                        order_engine,
+  input  logic [1:0]                        order_slot,
+  input  logic [10:0]                       order_tile,
+
+  // Order queue heads of the previous cycle and registered transfers
+  input  logic [3:0][2:0]                   prior_head_engine,
+  input  logic [3:0][1:0]                   prior_head_slot,
+  input  logic [3:0]                        beat_taken,
+  input  logic [3:0]                        beat_error,
+
+  // AXI read data skid buffer
+  input  logic                              skid_pointer,
+  input  logic [1:0]                        skid_error
+);
+
+  // ----------------------------------------------------------
+  // Address decode (word address = byte address / 4)
+  // ----------------------------------------------------------
+  // These registers never wait for the index read port, so the
+  // register block executes their accesses in the access_valid cycle.
+  logic is_status;
+  logic is_log;
+  logic is_count;
+  logic log_read;
+  logic count_read;
+  logic status_clear;
+
+  assign is_status    = (access_addr == 12'h001);
+  assign is_log       = (access_addr == 12'h002);
+  assign is_count     = (access_addr == 12'h003);
+  assign log_read     = access_valid & ~access_write & is_log;
+  assign count_read   = access_valid & ~access_write & is_count;
+  assign status_clear = access_valid & access_write & is_status & access_clear_bit;
+
+  // ----------------------------------------------------------
+  // Tile table, one entry per engine and slot
+  // ----------------------------------------------------------
+  logic [NUM_ENGINES-1:0][3:0][10:0] tile_q;
+  logic                              order_valid;
+
+  assign order_valid = (order_push != 4'd0);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      tile_q <= '0;
+    end else begin
+      for (int e = 0; e < NUM_ENGINES; e++) begin
+        for (int s = 0; s < 4; s++) begin
+          if (order_valid && order_engine == 3'(e) && order_slot == 2'(s)) begin
+            tile_q[e][s] <= order_tile;
+          end
+        end
+      end
+    end
+  end
+
+  // ----------------------------------------------------------
+  // First beats of error tiles
+  // ----------------------------------------------------------
+  // The table is read through the order-queue heads of the previous
+  // cycle, which the top already registers for slot frees, so the head
+  // registers that start the return bus gain no load. That head still
+  // names the tile whose first beat has just left, since it moves on
+  // only after the tile's last beat has arrived from its engine.
+  logic [3:0][5:0]  beat_count_q;
+  logic [3:0]       first_beat_q;
+  logic [3:0]       error_tile;
+  logic [3:0][10:0] error_tile_number;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      beat_count_q <= '0;
+      first_beat_q <= '1;
+    end else begin
+      for (int c = 0; c < 4; c++) begin
+        if (beat_taken[c]) begin
+          beat_count_q[c] <= beat_count_q[c] + 6'd1;
+          first_beat_q[c] <= (beat_count_q[c] == 6'd63);
+        end
+      end
+    end
+  end
+
+  // Engine numbers past the last engine select nothing
+  logic [3:0][10:0] head_tile;
+
+  always_comb begin
+    head_tile = '0;
+    for (int c = 0; c < 4; c++) begin
+      error_tile[c] = beat_error[c] & first_beat_q[c];
+      for (int e = 0; e < NUM_ENGINES; e++) begin
+        if (prior_head_engine[c] == 3'(e)) begin
+          head_tile[c] = tile_q[e][prior_head_slot[c]];
+        end
+      end
+    end
+  end
+
+  // The head's tile number is registered every cycle, so that the error
+  // flags from the return ports select among registers only. A head
+  // names its tile from before the tile's first beat is pulled from its
+  // engine, at least three cycles before that beat leaves the port, so
+  // the registered number is the same tile's. The flags and the table
+  // read had made one path of 1.2 ns at SS from the return paths at the
+  // north edge (ECO stage, run 012).
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      error_tile_number <= '0;
+    end else begin
+      error_tile_number <= head_tile;
+    end
+  end
+
+  // ----------------------------------------------------------
+  // ERRLOG and ERRCOUNT
+  // ----------------------------------------------------------
+  // A read clears its register in the cycle that it samples it, and
+  // an error tile of that same cycle is kept as the new content, so
+  // every error tile is seen by exactly one read.
+  logic        log_valid_q;
+  logic [1:0]  log_cluster_q;
+  logic [10:0] log_tile_q;
+  logic [15:0] count_q;
+  logic [2:0]  pending_q;
+  logic        capture;
+  logic [1:0]  capture_cluster;
+  logic [10:0] capture_tile;
+  logic [2:0]  error_tiles;
+  logic [16:0] count_sum;
+  logic [15:0] count_total;
+
+  // Lowest cluster first, all zero without a capture
+  always_comb begin
+    capture_cluster = 2'd0;
+    capture_tile    = 11'd0;
+    for (int c = 3; c >= 0; c--) begin
+      if (error_tile[c]) begin
+        capture_cluster = 2'(c);
+        capture_tile    = error_tile_number[c];
+      end
+    end
+  end
+
+  assign capture     = (error_tile != 4'd0);
+  assign error_tiles = 3'(error_tile[0]) + 3'(error_tile[1]) + 3'(error_tile[2]) + 3'(error_tile[3]);
+
+  // The error tiles of a cycle wait one cycle in pending_q before they
+  // are added, which keeps the adder off the error flags. ERRCOUNT is
+  // the saturated sum of both registers, so a read still returns every
+  // tile counted before it and leaves only those of its own cycle.
+  assign count_sum   = {1'b0, count_q} + 17'(pending_q);
+  assign count_total = count_sum[16] ? 16'hFFFF : count_sum[15:0];
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      log_valid_q   <= 1'b0;
+      log_cluster_q <= '0;
+      log_tile_q    <= '0;
+      count_q       <= '0;
+      pending_q     <= '0;
+    end else begin
+      if (log_read || !log_valid_q) begin
+        log_valid_q   <= capture;
+        log_cluster_q <= capture_cluster;
+        log_tile_q    <= capture_tile;
+      end
+      pending_q <= error_tiles;
+      if (count_read) begin
+        count_q <= '0;
+      end else begin
+        count_q <= count_total;
+      end
+    end
+  end
+
+  // ----------------------------------------------------------
+  // AXI error response flag
+  // ----------------------------------------------------------
+  // A beat taken at the R channel moves the skid buffer's write
+  // pointer. The entry it leaves behind holds that beat's error flag
+  // for the next cycle, so the pins gain no load.
+  logic pointer_last_q;
+  logic axi_error_beat;
+  logic axi_error_seen_q;
+
+  assign axi_error_beat = (skid_pointer != pointer_last_q) & skid_error[pointer_last_q];
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      pointer_last_q   <= 1'b0;
+      axi_error_seen_q <= 1'b0;
+    end else begin
+      pointer_last_q <= skid_pointer;
+      if (axi_error_beat) begin
+        axi_error_seen_q <= 1'b1;
+      end else if (status_clear) begin
+        axi_error_seen_q <= 1'b0;
+      end
+    end
+  end
+
+  // ----------------------------------------------------------
+  // Read register
+  // ----------------------------------------------------------
+  // It holds only the fields of this block and reads 0 for every other
+  // address, so it can be ORed onto the register block's read data.
+  logic        read_valid_q;
+  logic [1:0]  read_cluster_q;
+  logic [15:0] read_low_q;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      read_valid_q   <= 1'b0;
+      read_cluster_q <= '0;
+      read_low_q     <= '0;
+    end else if (access_valid) begin
+      read_valid_q   <= log_read & log_valid_q;
+      read_cluster_q <= log_read ? log_cluster_q : 2'd0;
+      if (log_read) begin
+        read_low_q <= {5'd0, log_tile_q};
+      end else if (count_read) begin
+        read_low_q <= count_total;
+      end else if (!access_write && is_status) begin
+        read_low_q <= {6'd0, axi_error_seen_q, 9'd0};
+      end else begin
+        read_low_q <= '0;
+      end
+    end
+  end
+
+  assign read_data = {read_valid_q, 5'd0, read_cluster_q, 8'd0, read_low_q};
+
+endmodule
diff -ruN a/rtl/wdc_pkg.sv b/rtl/wdc_pkg.sv
--- a/rtl/wdc_pkg.sv	2026-12-24 01:27:15.339719105 +0000
+++ b/rtl/wdc_pkg.sv	2026-12-24 01:27:15.350205168 +0000
@@ -49,7 +49,7 @@
   // ----------------------------------------------------------
   // Identification
   // ----------------------------------------------------------
-  localparam logic [31:0] AHB_ID_VALUE = 32'h5744_4301;
+  localparam logic [31:0] AHB_ID_VALUE = 32'h5744_4302;
   localparam logic [31:0] JTAG_IDCODE  = 32'h15DC_0001;
 
 endpackage
diff -ruN a/rtl/wdc_return_path.sv b/rtl/wdc_return_path.sv
--- a/rtl/wdc_return_path.sv	2026-12-24 01:27:15.340069252 +0000
+++ b/rtl/wdc_return_path.sv	2026-12-24 01:27:15.350395705 +0000
@@ -17,6 +17,7 @@
   output logic                            pull,
   output logic                            free,
   output logic                            error_seen,
+  output logic                            beat_taken,
   output logic                            last_pending,
   output logic                            empty,
 
@@ -283,6 +284,7 @@
 
   assign last_pending = last_pending_q;
   assign error_seen   = error_seen_q;
+  assign beat_taken   = fifo_pop_q;
 
   assign ret_valid = head_valid_q;
   assign ret_data  = head_q[127:0];
diff -ruN a/rtl/wdc_scheduler.sv b/rtl/wdc_scheduler.sv
--- a/rtl/wdc_scheduler.sv	2026-12-24 01:27:15.340131208 +0000
+++ b/rtl/wdc_scheduler.sv	2026-12-24 01:27:15.350653258 +0000
@@ -20,6 +20,7 @@
   output logic [3:0]                    order_push,
   output logic [2:0]                    order_engine,
   output logic [1:0]                    order_slot,
+  output logic [10:0]                   order_tile,
 
   // Slot frees from the return paths
   input  logic [3:0]                    free_valid,
@@ -281,6 +282,7 @@
   assign order_push   = select_cluster_q;
   assign order_engine = select_engine_q;
   assign order_slot   = select_slot_q;
+  assign order_tile   = select_tile_q;
 
   // ----------------------------------------------------------
   // Coarse index read and dispatch register
diff -ruN a/rtl/wdc_top.sv b/rtl/wdc_top.sv
--- a/rtl/wdc_top.sv	2026-12-24 01:27:15.340400954 +0000
+++ b/rtl/wdc_top.sv	2026-12-24 01:27:15.350899440 +0000
@@ -214,6 +214,7 @@
   logic [3:0]         order_push;
   logic [2:0]         order_engine;
   logic [1:0]         order_slot;
+  logic [10:0]        order_tile;
   logic [3:0]         free_valid;
   logic [3:0]         free_valid_q;
   logic [3:0][2:0]    free_engine_q;
@@ -248,6 +249,7 @@
     .order_push       (order_push),
     .order_engine     (order_engine),
     .order_slot       (order_slot),
+    .order_tile       (order_tile),
     .free_valid       (free_valid_q),
     .free_engine      (free_engine_q),
     .free_slot        (free_slot_q),
@@ -307,6 +309,7 @@
   logic [3:0]         pull;
   logic [3:0]         return_empty;
   logic [3:0]         return_error;
+  logic [3:0]         return_taken;
   logic [3:0]         ret_valid;
   logic [3:0]         ret_ready;
   logic [3:0][127:0]  ret_data;
@@ -340,6 +343,7 @@
       .pull          (pull[c]),
       .free          (free_valid[c]),
       .error_seen    (return_error[c]),
+      .beat_taken    (return_taken[c]),
       .last_pending  (last_pending[c]),
       .empty         (return_empty[c]),
       .eng_ret_valid (eng_ret_valid),
@@ -401,6 +405,9 @@
   // ==========================================================
   // AXI read master
   // ==========================================================
+  logic       skid_pointer;
+  logic [1:0] skid_error;
+
   wdc_axi_master #(.NUM_ENGINES(NE)) u_axi_master (
     .clk           (clk),
     .reset         (reset),
@@ -427,7 +434,9 @@
     .m_axi_rresp   (m_axi_rresp),
     .m_axi_rlast   (m_axi_rlast),
     .m_axi_rvalid  (m_axi_rvalid),
-    .m_axi_rready  (m_axi_rready)
+    .m_axi_rready  (m_axi_rready),
+    .skid_pointer  (skid_pointer),
+    .skid_error    (skid_error)
   );
 
   // ==========================================================
@@ -446,6 +455,8 @@
   logic [31:0] access_wdata;
   logic        access_done;
   logic [31:0] access_rdata;
+  logic [31:0] regs_rdata;
+  logic [31:0] error_log_rdata;
   logic        bist_started;
   logic        bist_busy;
   logic        bist_done_status;
@@ -505,7 +516,7 @@
     .access_addr        (access_addr),
     .access_wdata       (access_wdata),
     .access_done        (access_done),
-    .access_rdata       (access_rdata),
+    .access_rdata       (regs_rdata),
     .index_base_write   (index_base_write),
     .index_glen_write   (index_glen_write),
     .index_write_group  (index_write_group),
@@ -527,6 +538,29 @@
     .engine_idle        (sts_idle)
   );
 
+  wdc_error_log #(.NUM_ENGINES(NE)) u_error_log (
+    .clk                (clk),
+    .reset              (reset),
+    .access_valid       (access_valid),
+    .access_write       (access_write),
+    .access_addr        (access_addr),
+    .access_clear_bit   (access_wdata[9]),
+    .read_data          (error_log_rdata),
+    .order_push         (order_push),
+    .order_engine       (order_engine),
+    .order_slot         (order_slot),
+    .order_tile         (order_tile),
+    .prior_head_engine  (free_engine_q),
+    .prior_head_slot    (free_slot_q),
+    .beat_taken         (return_taken),
+    .beat_error         (return_error),
+    .skid_pointer       (skid_pointer),
+    .skid_error         (skid_error)
+  );
+
+  // The error log's fields are 0 in every read but its own
+  assign access_rdata = regs_rdata | error_log_rdata;
+
   // ==========================================================
   // Memory BIST and TAP
   // ==========================================================
