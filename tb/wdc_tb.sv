// ============================================================
// wdc_tb.sv  Self-checking top-level testbench of wdc_top
// ============================================================

`timescale 1ns / 1ps

module wdc_tb;

  import wdc_tb_pkg::*;

  // ----------------------------------------------------------
  // Reset lengths and time limits
  // ----------------------------------------------------------

  // Minimum reset lengths, WDC Specification section 6.5
  localparam int      RESET_CLK_CYCLES   = 14;
  localparam int      RESET_HCLK_CYCLES  = 6;
  localparam realtime RESET_TCK_TIME     = 20.0;
  localparam realtime CLK_SIDE_RUNNING   = 14.0;
  localparam int      HCLK_NOT_TAKEN     = 4;
  localparam int      PORTS_OPEN_CYCLES  = 8;
  localparam int      AHB_WAIT_LIMIT     = 16;
  localparam realtime HCLK_PERIOD        = 2.5;
  localparam realtime RUN_LIMIT_NS       = 400_000.0;
  localparam int      DRAIN_LIMIT        = 60_000;
  localparam int      CONFIG_LIMIT       = 8192;
  localparam int      BIST_STATUS_SLACK  = 16;
  localparam int      SETTLE_CYCLES      = 32;
  localparam int      CROSSING_STEPS     = 40;
  localparam int      PORTS_CLOSED_EDGES = 6;
  localparam int      LANE_STALL_FIRST   = 9;
  localparam int      EVERY_VALUE_TILE   = 13;
  localparam int      GROUP_END_TILE     = 31;
  localparam int      TABLE_CODE_WORDS   = 12;
  localparam int      HELD_FINISH_CYCLES = 600;
  localparam int      BIST_POLL_LIMIT    = 40;
  localparam string   ESCAPE_CASE        = "escapes";

  // ----------------------------------------------------------
  // Ports of the design
  // ----------------------------------------------------------
  logic                       clk;
  logic                       rst_n;
  logic                       hclk;
  logic                       hresetn;
  logic                       tck;
  logic                       tms;
  logic                       tdi;
  logic                       tdo;
  logic                       trst_n;

  logic [CLUSTERS-1:0]        req_valid;
  logic [CLUSTERS-1:0]        req_ready;
  logic [CLUSTERS-1:0][10:0]  req_tile;
  logic [CLUSTERS-1:0]        ret_valid;
  logic [CLUSTERS-1:0]        ret_ready;
  logic [CLUSTERS-1:0][127:0] ret_data;
  logic [CLUSTERS-1:0]        ret_last;
  logic [CLUSTERS-1:0]        ret_err;

  logic [3:0]                 m_axi_arid;
  logic [31:0]                m_axi_araddr;
  logic [7:0]                 m_axi_arlen;
  logic [2:0]                 m_axi_arsize;
  logic [1:0]                 m_axi_arburst;
  logic [3:0]                 m_axi_arcache;
  logic [2:0]                 m_axi_arprot;
  logic                       m_axi_arvalid;
  logic                       m_axi_arready;
  logic [3:0]                 m_axi_rid;
  logic [127:0]               m_axi_rdata;
  logic [1:0]                 m_axi_rresp;
  logic                       m_axi_rlast;
  logic                       m_axi_rvalid;
  logic                       m_axi_rready;

  logic                       s_ahb_hsel;
  logic [31:0]                s_ahb_haddr;
  logic [1:0]                 s_ahb_htrans;
  logic                       s_ahb_hwrite;
  logic [2:0]                 s_ahb_hsize;
  logic [2:0]                 s_ahb_hburst;
  logic [3:0]                 s_ahb_hprot;
  logic [31:0]                s_ahb_hwdata;
  logic                       s_ahb_hready;
  logic                       s_ahb_hreadyout;
  logic [31:0]                s_ahb_hrdata;
  logic                       s_ahb_hresp;

  logic                       scan_en;
  logic                       test_mode;
  logic [55:0]                scan_in;
  logic [55:0]                scan_out;

  // ----------------------------------------------------------
  // Design
  // ----------------------------------------------------------
  wdc_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .tck             (tck),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .trst_n          (trst_n),
    .req0_valid      (req_valid[0]),
    .req0_tile       (req_tile[0]),
    .req0_ready      (req_ready[0]),
    .req1_valid      (req_valid[1]),
    .req1_tile       (req_tile[1]),
    .req1_ready      (req_ready[1]),
    .req2_valid      (req_valid[2]),
    .req2_tile       (req_tile[2]),
    .req2_ready      (req_ready[2]),
    .req3_valid      (req_valid[3]),
    .req3_tile       (req_tile[3]),
    .req3_ready      (req_ready[3]),
    .ret0_valid      (ret_valid[0]),
    .ret0_ready      (ret_ready[0]),
    .ret0_data       (ret_data[0]),
    .ret0_last       (ret_last[0]),
    .ret0_err        (ret_err[0]),
    .ret1_valid      (ret_valid[1]),
    .ret1_ready      (ret_ready[1]),
    .ret1_data       (ret_data[1]),
    .ret1_last       (ret_last[1]),
    .ret1_err        (ret_err[1]),
    .ret2_valid      (ret_valid[2]),
    .ret2_ready      (ret_ready[2]),
    .ret2_data       (ret_data[2]),
    .ret2_last       (ret_last[2]),
    .ret2_err        (ret_err[2]),
    .ret3_valid      (ret_valid[3]),
    .ret3_ready      (ret_ready[3]),
    .ret3_data       (ret_data[3]),
    .ret3_last       (ret_last[3]),
    .ret3_err        (ret_err[3]),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arcache   (m_axi_arcache),
    .m_axi_arprot    (m_axi_arprot),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .s_ahb_hsel      (s_ahb_hsel),
    .s_ahb_haddr     (s_ahb_haddr),
    .s_ahb_htrans    (s_ahb_htrans),
    .s_ahb_hwrite    (s_ahb_hwrite),
    .s_ahb_hsize     (s_ahb_hsize),
    .s_ahb_hburst    (s_ahb_hburst),
    .s_ahb_hprot     (s_ahb_hprot),
    .s_ahb_hwdata    (s_ahb_hwdata),
    .s_ahb_hready    (s_ahb_hready),
    .s_ahb_hreadyout (s_ahb_hreadyout),
    .s_ahb_hrdata    (s_ahb_hrdata),
    .s_ahb_hresp     (s_ahb_hresp),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ----------------------------------------------------------
  // Bench models
  // ----------------------------------------------------------
  wdc_tb_memory memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arcache (m_axi_arcache),
    .arprot  (m_axi_arprot),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  wdc_tb_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (s_ahb_hsel),
    .haddr     (s_ahb_haddr),
    .htrans    (s_ahb_htrans),
    .hwrite    (s_ahb_hwrite),
    .hsize     (s_ahb_hsize),
    .hburst    (s_ahb_hburst),
    .hprot     (s_ahb_hprot),
    .hwdata    (s_ahb_hwdata),
    .hready    (s_ahb_hready),
    .hreadyout (s_ahb_hreadyout),
    .hrdata    (s_ahb_hrdata),
    .hresp     (s_ahb_hresp)
  );

  wdc_tb_jtag_driver jtag (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  wdc_tb_request_driver requests (
    .clk       (clk),
    .req_valid (req_valid),
    .req_tile  (req_tile),
    .req_ready (req_ready)
  );

  wdc_tb_return_driver returns (
    .clk       (clk),
    .ret_ready (ret_ready)
  );

  wdc_tb_scoreboard scoreboard (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_tile  (req_tile),
    .ret_valid (ret_valid),
    .ret_ready (ret_ready),
    .ret_data  (ret_data),
    .ret_last  (ret_last),
    .ret_err   (ret_err),
    .arvalid   (m_axi_arvalid),
    .arready   (m_axi_arready),
    .arid      (m_axi_arid),
    .araddr    (m_axi_araddr),
    .arlen     (m_axi_arlen)
  );

  // ----------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------
  realtime clk_period;
  realtime hclk_offset;
  bit      clocks_running;

  initial begin
    clk = 1'b0;
    wait (clocks_running);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    wait (clocks_running);
    #(hclk_offset);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // ----------------------------------------------------------
  // Case data
  // ----------------------------------------------------------
  string       test_name;
  string       case_name;
  string       case_path;
  int          seed;

  logic [63:0] config_file [0:CONFIG_LIMIT-1];
  int          config_count;
  logic [11:0] tile_file [0:TILES];
  logic [31:0] base_value [GROUPS];
  logic [31:0] glen_value [GROUPS];
  logic [31:0] fine_value [FINE_WORDS];
  logic [31:0] table_value [2][TABLE_WORDS];
  logic [31:0] design_base [GROUPS];
  logic [31:0] design_glen [GROUPS];
  logic [31:0] design_table [2][TABLE_WORDS];
  bit          table_loaded [2];

  int unsigned case_tiles [$];
  int unsigned good_tiles [$];
  int unsigned table_tiles [2][$];

  longint      run_start_cycle;

  function automatic logic [15:0] offset_of(int tile);
    logic [31:0] word;
    word = fine_value[tile / 2];
    return tile % 2 ? word[31:16] : word[15:0];
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic require_file(string path);
    if (!file_exists(path))
      fail({"missing case file ", path});
  endtask

  // Start and length of every stream, from the bench's copy of the index
  function automatic void compute_streams();
    for (int tile = 0; tile < TILES; tile++) begin
      int          group;
      int unsigned start;
      int          units;
      group = tile / 32;
      start = int'(base_value[group][31:4]) + int'(offset_of(tile));
      if (tile % 32 != 31)
        units = int'(offset_of(tile + 1)) - int'(offset_of(tile));
      else
        units = int'(glen_value[group][11:0]) - int'(offset_of(tile));
      scoreboard.set_stream(tile, start, units, base_value[group][0]);
    end
    scoreboard.build_start_map();
  endfunction

  // Bench copy of the configuration, as config.hex leaves it
  function automatic void parse_config();
    for (int group = 0; group < GROUPS; group++) begin
      base_value[group] = '0;
      glen_value[group] = '0;
    end
    for (int word = 0; word < FINE_WORDS; word++)
      fine_value[word] = '0;
    table_loaded[0] = 0;
    table_loaded[1] = 0;
    for (int index = 0; index < config_count; index++) begin
      logic [31:0] address;
      logic [31:0] data;
      {address, data} = config_file[index];
      if (address >= ADDRESS_BASE && address < ADDRESS_BASE + 4 * GROUPS)
        base_value[(address - ADDRESS_BASE) / 4] = data;
      else if (address >= ADDRESS_GLEN && address < ADDRESS_GLEN + 4 * GROUPS)
        glen_value[(address - ADDRESS_GLEN) / 4] = data;
      else if (address >= ADDRESS_FINE && address < ADDRESS_FINE + 4 * FINE_WORDS)
        fine_value[(address - ADDRESS_FINE) / 4] = data;
      else if (address >= ADDRESS_TABLE && address < ADDRESS_TABLE + 8 * TABLE_WORDS) begin
        table_value[(address - ADDRESS_TABLE) / 128][((address - ADDRESS_TABLE) / 4) % 32] = data;
        table_loaded[(address - ADDRESS_TABLE) / 128] = 1;
      end
    end
    compute_streams();
  endfunction

  task automatic load_case(string name);
    string files [6];
    case_path = {"tests/cases/", name};
    if ($value$plusargs("cases=%s", files[0]))
      case_path = {files[0], "/", name};
    files = '{"config.hex", "memory.hex", "expected.hex", "expected_err.hex", "tiles.hex", "info.txt"};
    foreach (files[index])
      require_file({case_path, "/", files[index]});

    for (int index = 0; index < CONFIG_LIMIT; index++)
      config_file[index] = '1;
    $readmemh({case_path, "/config.hex"}, config_file);
    config_count = 0;
    while (config_count < CONFIG_LIMIT && config_file[config_count] !== '1)
      config_count++;
    if (config_count == CONFIG_LIMIT)
      fail("config.hex has no end entry");

    for (int index = 0; index <= TILES; index++)
      tile_file[index] = 12'hFFF;
    $readmemh({case_path, "/tiles.hex"}, tile_file);

    memory.load({case_path, "/memory.hex"});
    scoreboard.load({case_path, "/expected.hex"}, {case_path, "/expected_err.hex"});

    parse_config();

    // Tile pools
    case_tiles.delete();
    good_tiles.delete();
    table_tiles[0].delete();
    table_tiles[1].delete();
    for (int index = 0; index < TILES && tile_file[index] != 12'hFFF; index++) begin
      int unsigned tile;
      tile = int'(tile_file[index][10:0]);
      case_tiles.push_back(tile);
      if (!scoreboard.error_expected(tile)) begin
        good_tiles.push_back(tile);
        table_tiles[base_value[tile / 32][0]].push_back(tile);
      end
    end
    if (good_tiles.size() == 0)
      fail({"case ", name, " has no tile without error"});
    note($sformatf("case %s: %0d configuration writes, %0d tiles, %0d without error, %0d and %0d on tables 0 and 1",
                   name, config_count, case_tiles.size(), good_tiles.size(),
                   table_tiles[0].size(), table_tiles[1].size()));
  endtask

  // ----------------------------------------------------------
  // Configuration through AHB
  // ----------------------------------------------------------
  task automatic write_fine_groups(int unsigned tiles [$]);
    bit needed [FINE_WORDS / 4];
    for (int group = 0; group < FINE_WORDS / 4; group++)
      needed[group] = 0;
    foreach (tiles[index]) begin
      needed[tiles[index] / 8] = 1;
      if (tiles[index] + 1 < TILES)
        needed[(tiles[index] + 1) / 8] = 1;
    end
    for (int group = 0; group < FINE_WORDS / 4; group++)
      if (needed[group])
        for (int word = 4 * group; word < 4 * group + 4; word++)
          ahb.write_okay(ADDRESS_FINE + 4 * word, fine_value[word]);
  endtask

  // Register contents after rst_n
  function automatic void clear_design_copy();
    for (int group = 0; group < GROUPS; group++) begin
      design_base[group] = '0;
      design_glen[group] = '0;
    end
    for (int copy = 0; copy < 2; copy++)
      for (int word = 0; word < TABLE_WORDS; word++)
        design_table[copy][word] = '0;
  endfunction

  // A write that must end with OKAY, skipped where the register holds
  // the value already
  task automatic write_register(logic [31:0] address, logic [31:0] data, bit always_write);
    int group;
    int copy;
    int word;
    group = (address & 32'hFF) / 4;
    copy  = (address - ADDRESS_TABLE) / 128;
    word  = ((address - ADDRESS_TABLE) / 4) % TABLE_WORDS;
    if (address >= ADDRESS_BASE && address < ADDRESS_BASE + 4 * GROUPS) begin
      if (!always_write && design_base[group] == data)
        return;
      design_base[group] = data;
    end
    else if (address >= ADDRESS_GLEN && address < ADDRESS_GLEN + 4 * GROUPS) begin
      if (!always_write && design_glen[group] == data)
        return;
      design_glen[group] = data;
    end
    else if (address >= ADDRESS_TABLE && address < ADDRESS_TABLE + 8 * TABLE_WORDS) begin
      if (!always_write && design_table[copy][word] == data)
        return;
      design_table[copy][word] = data;
    end
    ahb.write_okay(address, data);
  endtask

  task automatic write_table(int copy, bit garbage);
    for (int word = 0; word < TABLE_WORDS; word++)
      write_register(ADDRESS_TABLE + 128 * copy + 4 * word,
                     garbage ? 32'h0 : table_value[copy][word], 1);
  endtask

  // Replays config.hex, with fine-index words only for the given tiles
  task automatic configure(int unsigned tiles [$]);
    logic [31:0] status;
    reset_guard();
    parse_config();
    for (int index = 0; index < config_count; index++) begin
      logic [31:0] address;
      logic [31:0] data;
      {address, data} = config_file[index];
      if (!(address >= ADDRESS_FINE && address < ADDRESS_FINE + 4 * FINE_WORDS))
        write_register(address, data, 0);
    end
    write_fine_groups(tiles);
    ahb.write_okay(ADDRESS_STATUS, 32'h0000_0101);
    ahb.read_okay(ADDRESS_STATUS, status);
    if (status[STATUS_INDEX_INVALID])
      fail("index_invalid still set after the index load and its clear");
    compute_streams();
    scoreboard.fetch_checking = 1;

    // FINE and TABLE writes reach the engines up to 32 cycles after their response
    wait_clk(SETTLE_CYCLES);
  endtask

  task automatic check_coarse_index(string phase);
    logic [31:0] data;
    reset_guard();
    for (int group = 0; group < GROUPS; group++) begin
      ahb.read_okay(ADDRESS_BASE + 4 * group, data);
      if (data != (design_base[group] & 32'hFFFF_FFF1))
        fail($sformatf("%s: BASE[%0d] reads %08h, expected %08h", phase, group, data, design_base[group]));
      ahb.read_okay(ADDRESS_GLEN + 4 * group, data);
      if (data != (design_glen[group] & 32'h0000_0FFF))
        fail($sformatf("%s: GLEN[%0d] reads %08h, expected %08h", phase, group, data, design_glen[group]));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    reset_guard();
    ahb.read_okay(ADDRESS_STATUS, status);
  endtask

  // ----------------------------------------------------------
  // Traffic
  // ----------------------------------------------------------
  function automatic bit contains(int unsigned pool [$], int unsigned tile);
    foreach (pool[index])
      if (pool[index] == tile)
        return 1;
    return 0;
  endfunction

  function automatic int unsigned pick(int unsigned pool [$]);
    return pool[$urandom_range(pool.size() - 1)];
  endfunction

  task automatic request(int cluster, int unsigned tile);
    requests.push(cluster, tile);
  endtask

  task automatic request_random(int per_cluster, int unsigned pool [$]);
    for (int index = 0; index < per_cluster; index++)
      for (int cluster = 0; cluster < CLUSTERS; cluster++)
        request(cluster, pick(pool));
  endtask

  bit idle_check;

  function automatic bit drained();
    return requests.waiting() == 0 && scoreboard.outstanding() == 0 && memory.outstanding() == 0;
  endfunction

  // Sampled between edges, where every bench process has settled
  task automatic wait_drain(string phase);
    int waited;
    waited = 0;
    @(negedge clk);
    while (!drained()) begin
      @(negedge clk);
      waited++;
      if (waited > DRAIN_LIMIT)
        fail($sformatf("%s: %0d tiles outstanding (%s), %0d requests waiting, %0d bursts open after %0d cycles",
                       phase, scoreboard.outstanding(), scoreboard.heads(), requests.waiting(),
                       memory.outstanding(), waited));
    end
    repeat (4) @(negedge clk);
    if (!drained())
      fail({phase, ": a beat or burst appeared after the traffic ended"});
    scoreboard.check_fetches_complete(phase);

    // Every engine reports idle once its tiles have returned
    if (idle_check) begin
      logic [31:0] status;
      read_status(status);
      if (status[23:16] != engine_mask)
        fail($sformatf("%s: engine_idle %02h after the traffic ended", phase, status[23:16]));
    end
  endtask

  // ----------------------------------------------------------
  // Resets
  // ----------------------------------------------------------
  realtime rst_n_rise_time;
  int      engine_count;
  logic [7:0] engine_mask;
  realtime hresetn_rise_time;
  longint  rst_n_rise_cycle;

  // Clk-domain registers answer ERROR until the hclk side sees the clk
  // side running, and hclk transfers are not taken for four edges.
  task automatic reset_guard();
    while ($realtime < rst_n_rise_time + CLK_SIDE_RUNNING + 1.0
           || $realtime < hresetn_rise_time + (HCLK_NOT_TAKEN + 1) * HCLK_PERIOD)
      @(posedge hclk);
  endtask

  // Tiles in flight are lost, and a request held through the reset is
  // taken with the index cleared, so its data is not checked.
  task automatic pulse_rst_n(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    scoreboard.flush();
    scoreboard.fetch_checking = 0;
    requests.clear();
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      scoreboard.ignore_next[cluster] = int'(req_valid[cluster]);
    repeat (cycles) @(negedge clk);
    clear_design_copy();
    rst_n = 1'b1;
    rst_n_rise_time  = $realtime;
    rst_n_rise_cycle = scoreboard.cycle;
  endtask

  task automatic pulse_hresetn(int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
    hresetn_rise_time = $realtime;
  endtask

  // Released with tms high, so the TAP stays in Test-Logic-Reset
  task automatic pulse_trst_n();
    if (jtag.running)
      @(negedge tck);
    trst_n = 1'b0;
    #(RESET_TCK_TIME);
    jtag.tms = 1'b1;
    if (jtag.running)
      @(negedge tck);
    trst_n = 1'b1;
  endtask

  // Branches still running, one counter for each fork in the bench
  int branches_left [12];

  // Every reset at its minimum length from a random state, tck stopped.
  // The resets start high and fall, so that a clear which acts on the
  // falling edge in simulation also acts with tck stopped.
  task automatic power_up();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    trst_n  = 1'b0;
    clocks_running = 1;
    branches_left[0] = 3;
    fork
      begin
        repeat (RESET_CLK_CYCLES) @(negedge clk);
        clear_design_copy();
        rst_n = 1'b1;
        rst_n_rise_time  = $realtime;
        rst_n_rise_cycle = scoreboard.cycle;
        branches_left[0]--;
      end
      begin
        repeat (RESET_HCLK_CYCLES) @(negedge hclk);
        hresetn = 1'b1;
        hresetn_rise_time = $realtime;
        branches_left[0]--;
      end
      begin
        #(RESET_TCK_TIME);
        trst_n = 1'b1;
        branches_left[0]--;
      end
    join_none
    wait (branches_left[0] == 0);
    memory.checking = 1;
    ahb.checking    = 1;
    find_engines();
    check_status_after_reset("power-up");
  endtask

  // Absent engines read 0 in engine_idle, which gives the engine count
  task automatic find_engines();
    logic [31:0] status;
    read_status(status);
    engine_mask = status[23:16];
    engine_count = $countones(engine_mask);
    if (engine_count < MIN_ENGINES || engine_mask != 8'((1 << engine_count) - 1))
      fail($sformatf("engine_idle %02h after rst_n is not 6 to 8 engines", engine_mask));
    memory.engine_count = engine_count;
    note($sformatf("%0d engines", engine_count));
  endtask

  task automatic check_status_after_reset(string phase);
    logic [31:0] status;
    read_status(status);
    if (status != {8'h00, engine_mask, 16'h0001})
      fail($sformatf("%s: STATUS reads %08h after rst_n, expected %08h",
                     phase, status, {8'h00, engine_mask, 16'h0001}));
  endtask

  // ----------------------------------------------------------
  // Figures
  // ----------------------------------------------------------
  task automatic print_run_cycles();
    $display("FIGURE cycles %0d", scoreboard.cycle - run_start_cycle);
  endtask

  function automatic real payload_bits_per_weight(int unsigned tile);
    logic [127:0] header;
    int           bits;
    header = memory.memory[scoreboard.stream_start[tile] % MEMORY_WORDS];
    bits   = 0;
    for (int lane = 0; lane < 4; lane++)
      bits += int'(header[16 * lane +: 16]);
    return real'(bits) / 1024.0;
  endfunction

  function automatic bit raw_tile(int unsigned tile);
    logic [127:0] header;
    header = memory.memory[scoreboard.stream_start[tile] % MEMORY_WORDS];
    return header[64];
  endfunction

  // A coded tile with one long substream, beyond the 1,600 bits that a
  // lane receives over its first 96 symbols, and three short ones
  function automatic bit lane_stall_tile(int unsigned tile, int lane);
    logic [127:0] header;
    int           length;
    if (!contains(case_tiles, tile) || !scoreboard.fetched(tile) || scoreboard.error_expected(tile)
        || raw_tile(tile))
      return 0;
    header = memory.memory[scoreboard.stream_start[tile] % MEMORY_WORDS];
    length = int'(header[16 * lane +: 16]);
    if (length <= 16 * 96 + 64)
      return 0;
    for (int other = 0; other < 4; other++)
      if (other != lane && 4 * int'(header[16 * other +: 16]) >= length)
        return 0;
    return 1;
  endfunction

  // ==========================================================
  // Run: workload
  // ==========================================================
  task automatic run_workload();
    int     per_cluster;
    int     total;
    int     first;
    int     last;
    int     periods;
    longint start_cycle;
    real    bits;
    real    period;
    real    shortest;
    real    longest;
    real    weights_per_cycle;
    longint starts [$];
    int unsigned light [$];

    load_case(case_name);
    configure(good_tiles);
    per_cluster = 128;
    void'($value$plusargs("tiles=%d", per_cluster));

    bits = 0.0;
    foreach (good_tiles[index])
      bits += payload_bits_per_weight(good_tiles[index]);
    bits = bits / good_tiles.size();
    note($sformatf("workload tiles average %0.2f coded bits per weight", bits));
    if (bits > 3.0)
      fail($sformatf("workload case averages %0.2f bits per weight, over 3", bits));

    start_cycle = scoreboard.cycle;
    scoreboard.completions.delete();
    for (int engine = 0; engine < ENGINES; engine++)
      scoreboard.fetch_start_cycles[engine].delete();
    request_random(per_cluster, good_tiles);
    wait_drain("workload");

    // Each engine's tile period between its own fetch starts, over whole
    // periods with an eighth of its tiles dropped at each end. A window over
    // the completions of all engines holds a number of their periods that
    // depends on its phase, and reads up to 2% high.
    total   = scoreboard.completions.size();
    periods = 0;
    weights_per_cycle = 0.0;
    for (int engine = 0; engine < engine_count; engine++) begin
      starts = scoreboard.fetch_start_cycles[engine];
      first  = starts.size() / 8;
      last   = starts.size() - first - 1;
      if (first == 0)
        fail($sformatf("workload: engine %0d started %0d fetches, fewer than the 8 of a steady state", engine,
                       starts.size()));
      period = real'(starts[last] - starts[first]) / (last - first);
      weights_per_cycle += 1024.0 / period;
      periods += last - first;
      if (engine == 0 || period < shortest)
        shortest = period;
      if (engine == 0 || period > longest)
        longest = period;
    end
    note($sformatf("workload: %0d tiles, %0d periods of %0.2f to %0.2f cycles on %0d engines, %0.3f weights per cycle",
                   total, periods, shortest, longest, engine_count, weights_per_cycle));
    $display("FIGURE weights_per_cycle %0.2f", weights_per_cycle);
    $display("FIGURE cycles %0d", scoreboard.last_return_cycle - start_cycle);

    // At most four weights per cycle per engine. The check reads the figure
    // as printed, since a fetch start can lag the release of its input
    // buffer by a few cycles, and a lag that shrinks inside an engine's
    // window shortens the window by as much.
    if ($rtoi(weights_per_cycle * 100.0 + 0.5) > 400 * engine_count)
      fail($sformatf("workload: %0.3f weights per cycle, above the %0d that %0d engines allow",
                     weights_per_cycle, 4 * engine_count, engine_count));
  endtask

  // ==========================================================
  // Run: latency
  // ==========================================================
  task automatic run_latency();
    int unsigned chosen [$];
    load_case(case_name);

    // Group ends and starts first, then random tiles
    foreach (good_tiles[index])
      if (good_tiles[index] % 32 == 0 || good_tiles[index] % 32 == 31)
        chosen.push_back(good_tiles[index]);
    while (chosen.size() > 8)
      chosen.delete($urandom_range(chosen.size() - 1));
    while (chosen.size() < 12)
      chosen.push_back(pick(good_tiles));
    configure(chosen);

    foreach (chosen[index]) begin
      wait_clk(20);
      scoreboard.latency_armed = 1;
      request(index % CLUSTERS, chosen[index]);
      wait_drain($sformatf("latency request %0d", index));
      if (scoreboard.latency_armed || scoreboard.latency_waiting)
        fail($sformatf("latency request %0d (tile %0d) raised no m_axi_arvalid", index, chosen[index]));
    end
    note($sformatf("latency: %0d uncontended requests, last %0d cycles",
                   scoreboard.latency_samples, scoreboard.latency_last));
    $display("FIGURE request_latency_cycles %0d", scoreboard.latency_largest);
    print_run_cycles();
  endtask

  // ==========================================================
  // Run: formats
  // ==========================================================
  task automatic run_formats();
    int unsigned special [$];
    int raw_count;
    int index_errors;
    int stream_errors;
    bit long_codes;
    bit escape_codes;
    int unsigned shuffled [$];

    load_case(case_name);
    configure(case_tiles);

    // What the case must contain
    special = '{31, 32, 39, 2047};
    foreach (special[index])
      if (!contains(case_tiles, special[index]))
        fail($sformatf("formats case lacks tile %0d", special[index]));
    for (int lane = 0; lane < 4; lane++)
      if (!lane_stall_tile(LANE_STALL_FIRST + lane, lane))
        fail($sformatf("formats case lacks the stall tile of lane %0d (tile %0d)", lane, LANE_STALL_FIRST + lane));
    raw_count     = 0;
    index_errors  = 0;
    stream_errors = 0;
    foreach (case_tiles[index]) begin
      int unsigned tile;
      tile = case_tiles[index];
      if (!scoreboard.fetched(tile))
        index_errors++;
      else if (scoreboard.error_expected(tile))
        stream_errors++;
      else if (raw_tile(tile))
        raw_count++;
    end
    long_codes   = 0;
    escape_codes = 0;
    for (int copy = 0; copy < 2; copy++) begin
      if (table_loaded[copy] && table_value[copy][10][11:0] != table_value[copy][9][11:0])
        long_codes = 1;
      if (table_loaded[copy] && table_value[copy][11][19:16] != 4'd0)
        escape_codes = 1;
    end
    note($sformatf("formats: %0d raw tiles, %0d index errors, %0d stream errors, 11-bit codes %0d, escape %0d",
                   raw_count, index_errors, stream_errors, long_codes, escape_codes));
    if (raw_count == 0)
      fail("formats case has no raw tile");
    if (index_errors == 0)
      fail("formats case has no corrupted index entry");
    if (stream_errors == 0)
      fail("formats case has no malformed stream");
    if (!long_codes || !escape_codes)
      fail("formats case has no table with 11-bit codes and an escape");
    if (table_tiles[0].size() == 0 || table_tiles[1].size() == 0)
      fail("formats case does not use both code tables");

    // Every tile once, in list order over the clusters
    foreach (case_tiles[index])
      request(index % CLUSTERS, case_tiles[index]);
    wait_drain("formats in order");

    // A stall asked for by one lane alone, in every lane of every engine.
    // From an empty block the scheduler gives each engine one of the
    // copies, the lowest engine number first among equals.
    for (int lane = 0; lane < 4; lane++) begin
      for (int copy = 0; copy < engine_count; copy++)
        request(copy % CLUSTERS, LANE_STALL_FIRST + lane);
      wait_drain($sformatf("formats lane %0d stall on every engine", lane));
      for (int engine = 0; engine < engine_count; engine++)
        if (scoreboard.engine_last_tile[engine] != LANE_STALL_FIRST + lane)
          fail($sformatf("formats: engine %0d did not fetch the stall tile of lane %0d", engine, lane));
    end

    // Every tile again, shuffled, with ready gaps
    shuffled = case_tiles;
    shuffled.shuffle();
    returns.set_all(1);
    requests.gap_percent = 20;
    foreach (shuffled[index])
      request($urandom_range(CLUSTERS - 1), shuffled[index]);
    wait_drain("formats shuffled");
    returns.set_all(0);
    requests.gap_percent = 0;

    if (!scoreboard.both_tables_in_flight)
      fail("formats: tiles of both tables were never in flight together");
    if (scoreboard.returned_errors == 0)
      fail("formats: no tile returned with ret_err");
    note($sformatf("formats: %0d tiles returned, %0d with ret_err",
                   scoreboard.returned_total(), scoreboard.returned_errors));

    first_tiles_after_rst_n();
    short_escape_codes();
    print_run_cycles();
  endtask

  // Escape codes of 1 and 2 bits from a case of their own, each beside a
  // value code that differs from it in the escape's last bit only
  task automatic short_escape_codes();
    load_case(ESCAPE_CASE);
    for (int copy = 0; copy < 2; copy++)
      if (!table_loaded[copy] || table_value[copy][11][19:16] != 4'(copy + 1))
        fail($sformatf("%s case: copy %0d has no escape of %0d bits", ESCAPE_CASE, copy, copy + 1));
    if (table_tiles[0].size() == 0 || table_tiles[1].size() == 0)
      fail($sformatf("%s case does not use both code tables", ESCAPE_CASE));
    configure(case_tiles);
    foreach (case_tiles[index])
      request(index % CLUSTERS, case_tiles[index]);
    wait_drain("formats escapes of 1 and 2 bits");
  endtask

  // First tiles after rst_n, each on engine 0 of the empty block. Tile 31
  // is a format error while GLEN is 0 and takes the first input buffer
  // undecoded, so the raw tile after it is decoded from the second.
  task automatic first_tiles_after_rst_n();
    int unsigned raw;
    int unsigned used [$];

    raw = TILES;
    foreach (case_tiles[index])
      if (case_tiles[index] < GROUP_END_TILE && raw_tile(case_tiles[index])
          && !scoreboard.error_expected(case_tiles[index]))
        raw = case_tiles[index];
    if (raw == TILES)
      fail("formats case has no raw tile in group 0");
    if (!contains(good_tiles, EVERY_VALUE_TILE) || raw_tile(EVERY_VALUE_TILE))
      fail($sformatf("formats case lacks the coded tile %0d with every table value", EVERY_VALUE_TILE));
    if (!contains(case_tiles, GROUP_END_TILE))
      fail($sformatf("formats case lacks tile %0d", GROUP_END_TILE));

    pulse_rst_n(RESET_CLK_CYCLES);
    check_status_after_reset("formats rst_n");
    scoreboard.error_override[GROUP_END_TILE] = 1;
    request(0, GROUP_END_TILE);
    wait_drain("formats group end with GLEN 0 after rst_n");
    scoreboard.error_override[GROUP_END_TILE] = 0;

    // Raw tile with both copies cleared
    write_register(ADDRESS_BASE, base_value[0], 1);
    used = '{raw, EVERY_VALUE_TILE};
    write_fine_groups(used);
    wait_clk(SETTLE_CYCLES);
    scoreboard.fetch_checking = 1;
    scoreboard.tile_engine[raw] = -1;
    request(1, raw);
    wait_drain("formats raw tile after rst_n");
    if (scoreboard.tile_engine[raw] != 0)
      fail($sformatf("formats: raw tile %0d after rst_n fetched by engine %0d, expected 0",
                     raw, scoreboard.tile_engine[raw]));

    // Code words only, so every symbol keeps its reset value 0
    for (int copy = 0; copy < 2; copy++)
      for (int word = 0; word < TABLE_CODE_WORDS; word++)
        write_register(ADDRESS_TABLE + 128 * copy + 4 * word, table_value[0][word], 1);
    wait_clk(SETTLE_CYCLES);
    scoreboard.zero_expected[EVERY_VALUE_TILE] = 1;
    for (int copy = 0; copy < 2; copy++) begin
      write_register(ADDRESS_BASE, {base_value[0][31:1], 1'(copy)}, 1);
      request(2 + copy, EVERY_VALUE_TILE);
      wait_drain($sformatf("formats symbols of copy %0d at their reset value", copy));
    end
    scoreboard.zero_expected[EVERY_VALUE_TILE] = 0;

    // Whole configuration again
    configure(case_tiles);
    request(0, EVERY_VALUE_TILE);
    request(1, raw);
    request(2, GROUP_END_TILE);
    wait_drain("formats tables loaded after rst_n");
  endtask

  // ==========================================================
  // Run: axi
  // ==========================================================
  task automatic run_axi();
    int unsigned tile;
    int unsigned group_tiles [$];
    int          group;
    logic [31:0] saved_base;
    logic [31:0] status;
    int unsigned used [$];

    load_case(case_name);
    configure(good_tiles);

    // Random gaps on both channels, bursts of different IDs reordered
    memory.reorder             = 1;
    memory.arready_gap_percent = 30;
    memory.rvalid_gap_percent  = 30;
    returns.set_all(1);
    request_random(16, good_tiles);
    wait_drain("axi random gaps");
    memory.reorder             = 0;
    memory.arready_gap_percent = 0;
    memory.rvalid_gap_percent  = 0;
    returns.set_all(0);

    // Bursts held back and then returned back to back to one engine
    for (int round = 0; round < 3; round++) begin
      tile = good_tiles[0];
      foreach (good_tiles[index])
        if (scoreboard.stream_units[good_tiles[index]] > scoreboard.stream_units[tile])
          tile = good_tiles[index];
      memory.longest_same_id_run = 0;
      memory.hold_until = scoreboard.cycle + 300;
      request(round % CLUSTERS, tile);
      wait_drain("axi back-to-back beats");
      note($sformatf("axi: tile %0d of %0d beats offered back to back, longest run taken %0d",
                     tile, scoreboard.stream_units[tile], memory.longest_same_id_run));
    end
    memory.hold_until = 0;

    // SLVERR and DECERR on one beat of a tile's fetch
    for (int round = 0; round < 2; round++) begin
      tile = pick(good_tiles);
      memory.inject_low      = scoreboard.stream_start[tile] << 4;
      memory.inject_high     = (scoreboard.stream_start[tile] + scoreboard.stream_units[tile]) << 4;
      memory.inject_count    = 1 + round;
      memory.inject_response = round == 0 ? RESP_SLVERR : RESP_DECERR;
      scoreboard.error_override[tile] = 1;
      request(1, tile);
      wait_drain("axi error response");
      scoreboard.error_override[tile] = 0;
      memory.inject_count = 0;
      request(2, tile);
      wait_drain("axi after error response");
    end

    // A group moved above the mapped window answers SLVERR
    tile  = pick(good_tiles);
    group = tile / 32;
    foreach (good_tiles[index])
      if (good_tiles[index] / 32 == group)
        group_tiles.push_back(good_tiles[index]);
    saved_base = base_value[group];
    base_value[group] = {4'h4, saved_base[27:0]};
    write_register(ADDRESS_BASE + 4 * group, base_value[group], 1);
    compute_streams();
    foreach (group_tiles[index])
      scoreboard.error_override[group_tiles[index]] = 1;
    foreach (group_tiles[index])
      if (index < 4)
        request(index % CLUSTERS, group_tiles[index]);
    wait_drain("axi unmapped group");
    foreach (group_tiles[index])
      scoreboard.error_override[group_tiles[index]] = 0;
    base_value[group] = saved_base;
    write_register(ADDRESS_BASE + 4 * group, base_value[group], 1);
    compute_streams();
    request(3, tile);
    wait_drain("axi group restored");

    // Error seen in status, cleared by writing one
    read_status(status);
    if (!status[STATUS_TILE_ERROR])
      fail("axi: tile_error_seen not set after tiles in error");
    ahb.write_okay(ADDRESS_STATUS, 32'h0000_0100);
    read_status(status);
    if (status[STATUS_TILE_ERROR])
      fail("axi: tile_error_seen not cleared by writing one");

    note($sformatf("axi: %0d bursts, %0d beats, %0d beats back to back with the previous one's ID",
                   memory.accepted_bursts, memory.delivered_beats, memory.back_to_back_beats));
    print_run_cycles();
  endtask

  // ==========================================================
  // Run: resets
  // ==========================================================
  int unsigned reset_tiles [$];

  task automatic background_traffic(int per_cluster);
    request_random(per_cluster, reset_tiles);
  endtask

  // The first access after hresetn is not taken, later ones are
  task automatic check_access_after_hresetn(string phase);
    logic [31:0] data;
    int          outcome;
    ahb.read_word(ADDRESS_ID, data, outcome);
    if (outcome != 0 || data != 32'h0)
      fail($sformatf("%s: ID read in the first cycle after hresetn gives outcome %0d, %08h, not an untaken OKAY",
                     phase, outcome, data));
    reset_guard();
    ahb.read_okay(ADDRESS_ID, data);
    if (data != AHB_ID_VALUE)
      fail($sformatf("%s: ID reads %08h after hresetn", phase, data));
  endtask

  // hresetn alone while the index is rewritten and status is read
  // Locals of reset_hclk_in_traffic, static because forked branches read them
  int          reset_hclk_in_traffic_delay;
  logic [31:0] reset_hclk_in_traffic_data;
  int          reset_hclk_in_traffic_outcome;

  task automatic reset_hclk_in_traffic();
    background_traffic(12);
    reset_hclk_in_traffic_delay = 100 + $urandom_range(400);
    branches_left[1] = 2;
    fork
      begin
        for (int pass = 0; pass < 8 && hresetn !== 1'b0; pass++) begin
          foreach (reset_tiles[index]) begin
            for (int word = reset_tiles[index] / 8 * 4; word < reset_tiles[index] / 8 * 4 + 4; word++) begin
              ahb.write_word(ADDRESS_FINE + 4 * word, fine_value[word], reset_hclk_in_traffic_outcome);
              if (hresetn === 1'b0)
                break;
            end
            if (hresetn === 1'b0)
              break;
            ahb.read_word(ADDRESS_STATUS, reset_hclk_in_traffic_data, reset_hclk_in_traffic_outcome);
            if (hresetn === 1'b0)
              break;
          end
        end
        branches_left[1]--;
      end
      begin
        wait_clk(reset_hclk_in_traffic_delay);
        pulse_hresetn(RESET_HCLK_CYCLES);
        branches_left[1]--;
      end
    join_none
    wait (branches_left[1] == 0);
    check_access_after_hresetn("resets hresetn in traffic");
    write_fine_groups(reset_tiles);
    wait_drain("resets hresetn in traffic");
    check_coarse_index("resets hresetn in traffic");
    background_traffic(4);
    wait_drain("resets after hresetn");
  endtask

  function automatic int free_group();
    bit used [GROUPS];
    for (int index = 0; index < GROUPS; index++)
      used[index] = 0;
    foreach (reset_tiles[index])
      used[reset_tiles[index] / 32] = 1;
    for (int index = GROUPS - 1; index >= 0; index--)
      if (!used[index])
        return index;
    fail("resets: no group free for the crossing probe");
    return 0;
  endfunction

  // hresetn in each clk cycle of a BASE write: the write is whole or dropped
  // Locals of hresetn_in_each_cycle, static because forked branches read them
  int          hresetn_in_each_cycle_neighbours [3];
  int          hresetn_in_each_cycle_group;
  logic [31:0] hresetn_in_each_cycle_old_value;
  logic [31:0] hresetn_in_each_cycle_new_value;
  logic [31:0] hresetn_in_each_cycle_data;
  int          hresetn_in_each_cycle_outcome;
  int          hresetn_in_each_cycle_after_outcome;
  int          hresetn_in_each_cycle_step;

  task automatic hresetn_in_each_cycle();
    hresetn_in_each_cycle_group = free_group();
    hresetn_in_each_cycle_neighbours = '{GROUPS - 1, 1, GROUPS - hresetn_in_each_cycle_group};
    for (hresetn_in_each_cycle_step = 0; hresetn_in_each_cycle_step < CROSSING_STEPS; hresetn_in_each_cycle_step++) begin
      hresetn_in_each_cycle_old_value     = design_base[hresetn_in_each_cycle_group];
      hresetn_in_each_cycle_new_value     = {4'h0, 24'(hresetn_in_each_cycle_step + 1), 4'h0} ^ {hresetn_in_each_cycle_old_value[31:4], 4'h0};
      hresetn_in_each_cycle_outcome       = -1;
      hresetn_in_each_cycle_after_outcome = -1;
      hresetn_in_each_cycle_data          = '1;
      branches_left[2] = 2;
      fork
        begin
          ahb.write_word(ADDRESS_BASE + 4 * hresetn_in_each_cycle_group, hresetn_in_each_cycle_new_value, hresetn_in_each_cycle_outcome);
          branches_left[2]--;
        end
        begin
          wait_clk(hresetn_in_each_cycle_step);
          pulse_hresetn(RESET_HCLK_CYCLES);
          ahb.read_word(ADDRESS_BASE + 4 * hresetn_in_each_cycle_group, hresetn_in_each_cycle_data, hresetn_in_each_cycle_after_outcome);
          branches_left[2]--;
        end
      join_none
      wait (branches_left[2] == 0);
      if (hresetn_in_each_cycle_after_outcome != 0 || hresetn_in_each_cycle_data != 32'h0)
        fail($sformatf("resets: BASE read in the first cycle after hresetn (cycle %0d) gives hresetn_in_each_cycle_outcome %0d, %08h",
                       hresetn_in_each_cycle_step, hresetn_in_each_cycle_after_outcome, hresetn_in_each_cycle_data));
      reset_guard();
      ahb.read_okay(ADDRESS_BASE + 4 * hresetn_in_each_cycle_group, hresetn_in_each_cycle_data);
      if (hresetn_in_each_cycle_data != hresetn_in_each_cycle_old_value && hresetn_in_each_cycle_data != hresetn_in_each_cycle_new_value)
        fail($sformatf("resets: BASE[%0d] reads %08h after hresetn in cycle %0d, neither %08h nor %08h",
                       hresetn_in_each_cycle_group, hresetn_in_each_cycle_data, hresetn_in_each_cycle_step, hresetn_in_each_cycle_old_value, hresetn_in_each_cycle_new_value));
      if (hresetn_in_each_cycle_outcome == 0 && hresetn_in_each_cycle_data != hresetn_in_each_cycle_new_value)
        fail($sformatf("resets: write acknowledged before hresetn in cycle %0d was lost", hresetn_in_each_cycle_step));
      design_base[hresetn_in_each_cycle_group] = hresetn_in_each_cycle_data;
      foreach (hresetn_in_each_cycle_neighbours[index]) begin
        int other;
        other = (hresetn_in_each_cycle_group + hresetn_in_each_cycle_neighbours[index]) % GROUPS;
        ahb.read_okay(ADDRESS_BASE + 4 * other, hresetn_in_each_cycle_data);
        if (hresetn_in_each_cycle_data != (design_base[other] & 32'hFFFF_FFF1))
          fail($sformatf("resets: BASE[%0d] changed to %08h by hresetn in cycle %0d", other, hresetn_in_each_cycle_data, hresetn_in_each_cycle_step));
      end
    end
  endtask

  // rst_n in each clk cycle of a BASE write: ERROR or done, then reset values
  // The hclk side may see the clk side running before 14 ns have passed,
  // so an access in the first cycle after rst_n ends with ERROR and no
  // effect, or with OKAY and its effect.
  // Locals of rst_n_in_each_cycle, static because forked branches read them
  int          rst_n_in_each_cycle_early_okay;
  int          rst_n_in_each_cycle_group;
  logic [31:0] rst_n_in_each_cycle_new_value;
  logic [31:0] rst_n_in_each_cycle_data;
  int          rst_n_in_each_cycle_outcome;
  int          rst_n_in_each_cycle_after_outcome;
  int          rst_n_in_each_cycle_step;

  task automatic rst_n_in_each_cycle();
    rst_n_in_each_cycle_group = free_group();
    rst_n_in_each_cycle_early_okay = 0;
    for (rst_n_in_each_cycle_step = 0; rst_n_in_each_cycle_step < CROSSING_STEPS; rst_n_in_each_cycle_step++) begin
      rst_n_in_each_cycle_new_value     = {4'h1, 24'(rst_n_in_each_cycle_step + 1), 4'h0};
      rst_n_in_each_cycle_outcome       = -1;
      rst_n_in_each_cycle_after_outcome = -1;
      branches_left[3] = 2;
      fork
        begin
          ahb.write_word(ADDRESS_BASE + 4 * rst_n_in_each_cycle_group, rst_n_in_each_cycle_new_value, rst_n_in_each_cycle_outcome);
          branches_left[3]--;
        end
        begin
          wait_clk(rst_n_in_each_cycle_step);
          pulse_rst_n(RESET_CLK_CYCLES);
          ahb.write_word(ADDRESS_BASE + 4 * rst_n_in_each_cycle_group, {~rst_n_in_each_cycle_new_value[31:4], 4'h0}, rst_n_in_each_cycle_after_outcome);
          branches_left[3]--;
        end
      join_none
      wait (branches_left[3] == 0);
      if (rst_n_in_each_cycle_outcome < 0)
        fail($sformatf("resets: AHB write did not end around rst_n in cycle %0d", rst_n_in_each_cycle_step));
      if (rst_n_in_each_cycle_after_outcome != 0 && rst_n_in_each_cycle_after_outcome != 1)
        fail($sformatf("resets: write in the first cycle after rst_n (cycle %0d) ended with %0d",
                       rst_n_in_each_cycle_step, rst_n_in_each_cycle_after_outcome));
      reset_guard();
      ahb.read_okay(ADDRESS_BASE + 4 * rst_n_in_each_cycle_group, rst_n_in_each_cycle_data);
      if (rst_n_in_each_cycle_after_outcome == 1 && rst_n_in_each_cycle_data != 32'h0)
        fail($sformatf("resets: BASE[%0d] reads %08h after rst_n in cycle %0d and an ERROR write, not its reset value",
                       rst_n_in_each_cycle_group, rst_n_in_each_cycle_data, rst_n_in_each_cycle_step));
      if (rst_n_in_each_cycle_after_outcome == 0 && rst_n_in_each_cycle_data != {~rst_n_in_each_cycle_new_value[31:4], 4'h0})
        fail($sformatf("resets: BASE[%0d] reads %08h after an OKAY write in the first cycle after rst_n (cycle %0d)",
                       rst_n_in_each_cycle_group, rst_n_in_each_cycle_data, rst_n_in_each_cycle_step));
      if (rst_n_in_each_cycle_after_outcome == 0)
        rst_n_in_each_cycle_early_okay++;
      if (rst_n_in_each_cycle_after_outcome == 0)
        design_base[rst_n_in_each_cycle_group] = rst_n_in_each_cycle_data;
      write_register(ADDRESS_BASE + 4 * rst_n_in_each_cycle_group, rst_n_in_each_cycle_new_value, 1);
      ahb.read_okay(ADDRESS_BASE + 4 * rst_n_in_each_cycle_group, rst_n_in_each_cycle_data);
      if (rst_n_in_each_cycle_data != rst_n_in_each_cycle_new_value)
        fail($sformatf("resets: BASE[%0d] reads %08h after a write once rst_n ended", rst_n_in_each_cycle_group, rst_n_in_each_cycle_data));
    end
    clear_design_copy();
    design_base[rst_n_in_each_cycle_group] = rst_n_in_each_cycle_new_value;
    check_coarse_index("resets after rst_n");
    note($sformatf("resets: %0d of %0d writes in the first cycle after rst_n ended with OKAY",
                   rst_n_in_each_cycle_early_okay, CROSSING_STEPS));
  endtask

  // Every BASE and GLEN entry holds its own value, and a write changes
  // no other entry. The rst_n runs that follow clear them all.
  task automatic coarse_index_pattern();
    reset_guard();
    for (int group = 0; group < GROUPS; group++) begin
      write_register(ADDRESS_BASE + 4 * group,
                     {4'h9, 6'(group), 6'(~group), 12'(group * 67), 3'b000, 1'(group)}, 1);
      write_register(ADDRESS_GLEN + 4 * group, {20'h0, 12'hFFF - 12'(group * 61)}, 1);
    end
    check_coarse_index("resets coarse-index pattern");
  endtask

  // rst_n in each clk cycle of a BASE read: ERROR, or OKAY with the value
  // that the register held before the reset
  // Locals of rst_n_in_each_read_cycle, static because forked branches read them
  int          rst_n_in_each_read_cycle_group;
  logic [31:0] rst_n_in_each_read_cycle_value;
  logic [31:0] rst_n_in_each_read_cycle_data;
  int          rst_n_in_each_read_cycle_outcome;
  int          rst_n_in_each_read_cycle_step;
  int          rst_n_in_each_read_cycle_okay;

  task automatic rst_n_in_each_read_cycle();
    rst_n_in_each_read_cycle_group = free_group();
    rst_n_in_each_read_cycle_okay  = 0;
    for (rst_n_in_each_read_cycle_step = 0; rst_n_in_each_read_cycle_step < CROSSING_STEPS; rst_n_in_each_read_cycle_step++) begin
      rst_n_in_each_read_cycle_value   = {4'h6, 24'(rst_n_in_each_read_cycle_step + 1) ^ 24'hA5A5A5, 4'h1};
      rst_n_in_each_read_cycle_outcome = -1;
      rst_n_in_each_read_cycle_data    = '0;
      reset_guard();
      write_register(ADDRESS_BASE + 4 * rst_n_in_each_read_cycle_group, rst_n_in_each_read_cycle_value, 1);
      branches_left[8] = 2;
      fork
        begin
          ahb.read_word(ADDRESS_BASE + 4 * rst_n_in_each_read_cycle_group, rst_n_in_each_read_cycle_data,
                        rst_n_in_each_read_cycle_outcome);
          branches_left[8]--;
        end
        begin
          wait_clk(rst_n_in_each_read_cycle_step);
          pulse_rst_n(RESET_CLK_CYCLES);
          branches_left[8]--;
        end
      join_none
      wait (branches_left[8] == 0);
      if (rst_n_in_each_read_cycle_outcome != 0 && rst_n_in_each_read_cycle_outcome != 1)
        fail($sformatf("resets: BASE read around rst_n in cycle %0d ended with %0d",
                       rst_n_in_each_read_cycle_step, rst_n_in_each_read_cycle_outcome));
      if (rst_n_in_each_read_cycle_outcome == 0 && rst_n_in_each_read_cycle_data != rst_n_in_each_read_cycle_value)
        fail($sformatf("resets: BASE read around rst_n in cycle %0d gives OKAY with %08h, expected %08h",
                       rst_n_in_each_read_cycle_step, rst_n_in_each_read_cycle_data, rst_n_in_each_read_cycle_value));
      if (rst_n_in_each_read_cycle_outcome == 0)
        rst_n_in_each_read_cycle_okay++;
    end
    note($sformatf("resets: %0d of %0d reads around rst_n ended with OKAY",
                   rst_n_in_each_read_cycle_okay, CROSSING_STEPS));
  endtask

  // Locals of run_resets, static because forked branches read them
  logic [31:0] run_resets_data;
  int          run_resets_outcome;
  logic [63:0] run_resets_captured;
  bit          run_resets_unused;

  task automatic run_resets();

    load_case(case_name);
    for (int index = 0; index < 12; index++)
      reset_tiles.push_back(pick(good_tiles));
    configure(reset_tiles);
    background_traffic(4);
    wait_drain("resets first traffic");

    // hresetn alone
    reset_hclk_in_traffic();
    hresetn_in_each_cycle();
    note("resets: hresetn alone done");

    // rst_n alone
    coarse_index_pattern();
    rst_n_in_each_cycle();
    rst_n_in_each_read_cycle();
    branches_left[4] = 2;
    fork
      begin
        pulse_rst_n(200);
        branches_left[4]--;
      end
      begin
        wait_clk(60);
        ahb.read_word(ADDRESS_BASE, run_resets_data, run_resets_outcome);
        if (run_resets_outcome != 1)
          fail("resets: BASE access during rst_n not answered with ERROR");
        ahb.read_okay(ADDRESS_ID, run_resets_data);
        if (run_resets_data != AHB_ID_VALUE)
          fail("resets: ID not served during rst_n");
        branches_left[4]--;
      end
    join_none
    wait (branches_left[4] == 0);
    check_status_after_reset("resets long rst_n");

    // rst_n in mid-traffic, a request held through its end at every port.
    // The first six edges after rst_n rises take none, the eighth takes
    // each (edge n is recorded as cycle rst_n_rise_cycle + n - 1).
    configure(reset_tiles);
    background_traffic(8);
    wait_clk(300 + $urandom_range(300));
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      requests.paused[cluster] = 1;
    branches_left[5] = 2;
    fork
      begin
        pulse_rst_n(RESET_CLK_CYCLES);
        branches_left[5]--;
      end
      begin
        wait_clk(2);
        for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
          scoreboard.ignore_next[cluster]++;
          request(cluster, reset_tiles[cluster]);
          requests.paused[cluster] = 0;
        end
        branches_left[5]--;
      end
    join_none
    wait (branches_left[5] == 0);
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      while (scoreboard.accepted[cluster] == 0 || scoreboard.last_accept_cycle[cluster] < rst_n_rise_cycle) begin
        @(posedge clk);
        if (scoreboard.cycle > rst_n_rise_cycle + 100)
          fail($sformatf("resets: request held through rst_n not taken at port %0d", cluster));
      end
      if (scoreboard.last_accept_cycle[cluster] < rst_n_rise_cycle + PORTS_CLOSED_EDGES)
        fail($sformatf("resets: port %0d takes a request at edge %0d after rst_n rises", cluster,
                       scoreboard.last_accept_cycle[cluster] - rst_n_rise_cycle + 1));
      if (scoreboard.last_accept_cycle[cluster] > rst_n_rise_cycle + PORTS_OPEN_CYCLES + 1)
        fail($sformatf("resets: request port %0d open %0d cycles after rst_n rises", cluster,
                       scoreboard.last_accept_cycle[cluster] - rst_n_rise_cycle - 1));
    end
    wait_drain("resets request after rst_n");

    // The tile taken with the cleared index may have set tile_error_seen
    read_status(run_resets_data);
    if ((run_resets_data & ~32'h0000_0100) != {8'h00, engine_mask, 16'h0001})
      fail($sformatf("resets: STATUS reads %08h after rst_n in traffic", run_resets_data));
    configure(reset_tiles);
    background_traffic(6);
    wait_drain("resets after rst_n");
    note("resets: rst_n alone done");

    // trst_n alone in mid-traffic during a DR shift, tck running
    jtag.running  = 1;
    jtag.checking = 1;
    jtag.reset_by_tms();
    background_traffic(6);
    wait_clk(200);
    jtag.step(1'b1, 1'b0, run_resets_unused);
    jtag.step(1'b0, 1'b0, run_resets_unused);
    for (int index = 0; index < 12; index++)
      jtag.step(1'b0, 1'b0, run_resets_unused);
    pulse_trst_n();
    jtag.step(1'b0, 1'b0, run_resets_unused);
    jtag.shift_data(32, 64'h0, run_resets_captured);
    if (run_resets_captured[31:0] != JTAG_IDCODE)
      fail($sformatf("resets: IDCODE %08h in the first cycles after trst_n", run_resets_captured[31:0]));
    wait_drain("resets trst_n in traffic");
    note("resets: trst_n alone done");

    // All three together at their minimum lengths in mid-traffic
    background_traffic(8);
    wait_clk(250 + $urandom_range(200));
    branches_left[6] = 3;
    fork
      begin
        pulse_rst_n(RESET_CLK_CYCLES);
        branches_left[6]--;
      end
      begin
        pulse_hresetn(RESET_HCLK_CYCLES);
        branches_left[6]--;
      end
      begin
        pulse_trst_n();
        branches_left[6]--;
      end
    join_none
    wait (branches_left[6] == 0);
    wait_drain("resets together");
    check_status_after_reset("resets together");
    configure(reset_tiles);
    jtag.reset_by_tms();
    jtag.shift_data(32, 64'h0, run_resets_captured);
    if (run_resets_captured[31:0] != JTAG_IDCODE)
      fail($sformatf("resets: IDCODE %08h after all resets", run_resets_captured[31:0]));
    background_traffic(6);
    wait_drain("resets after all resets");
    note("resets: all resets together done");

    // Test mode: rst_n and hresetn act without their synchronizers
    test_mode = 1'b1;
    wait_clk(4);
    pulse_rst_n(RESET_CLK_CYCLES);
    pulse_hresetn(RESET_HCLK_CYCLES);
    check_status_after_reset("resets in test mode");
    configure(reset_tiles);
    background_traffic(4);
    wait_drain("resets traffic in test mode");
    test_mode = 1'b0;
    wait_clk(4);
    background_traffic(2);
    wait_drain("resets traffic after test mode");
    note("resets: test mode done");
    print_run_cycles();
  endtask

  // ==========================================================
  // Run: jtag
  // ==========================================================
  bit start_bit;

  task automatic read_bist_status(output logic [7:0] done, output logic [31:0] failed);
    logic [63:0] captured;
    jtag.load_instruction(IR_MBIST_STATUS);
    jtag.shift_data(40, 64'h0, captured);
    done   = captured[7:0];
    failed = captured[39:8];
    for (int engine = 0; engine < ENGINES; engine++)
      if (!done[engine] && failed[4 * engine +: 4] != 4'h0)
        fail($sformatf("jtag: engine %0d fail bits set while its done bit is 0", engine));
  endtask

  // Capture-DR of MBIST_CTRL shows the present start bit
  task automatic write_start_bit(bit value);
    logic [63:0] captured;
    jtag.load_instruction(IR_MBIST_CTRL);
    jtag.shift_data(1, {63'h0, value}, captured);
    if (captured[0] !== start_bit)
      fail($sformatf("jtag: MBIST_CTRL captures %b, expected start bit %b", captured[0], start_bit));
    start_bit = value;
  endtask

  task automatic start_bist();
    logic [7:0]  done;
    logic [31:0] failed;
    write_start_bit(1'b0);
    write_start_bit(1'b1);
    read_bist_status(done, failed);
    if (done != 8'h00)
      fail($sformatf("jtag: done bits %02h after the start", done));
  endtask

  // expected_fail holds one bit a macro, in the order of the fail bits of
  // MBIST_STATUS
  task automatic wait_bist_done(string phase, logic [31:0] expected_fail = '0);
    logic [7:0]  done;
    logic [31:0] failed;
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      wait_clk(100);
      read_status(status);
      polls++;
      if (polls > 200)
        fail({phase, ": bist_done not set"});
    end while (!status[STATUS_BIST_DONE]);
    read_bist_status(done, failed);
    if (done != engine_mask)
      fail($sformatf("%s: done bits %02h when bist_done is set", phase, done));
    for (int engine = 0; engine < ENGINES; engine++)
      for (int macro = 0; macro < 4; macro++)
        if (failed[4 * engine + macro] != expected_fail[4 * engine + macro])
          fail($sformatf("%s: BIST reports engine %0d macro %0d %s", phase, engine, macro,
                         failed[4 * engine + macro] ? "failed" : "passed, expected to fail"));
    if (expected_fail == '0)
      note($sformatf("%s: BIST passed on all %0d macros", phase, 4 * engine_count));
    else
      note($sformatf("%s: BIST fail bits %08h as expected, %0d of %0d macros passed", phase,
                     failed, 4 * engine_count - $countones(expected_fail), 4 * engine_count));
  endtask

  task automatic wait_status_bit(int bit_index, bit value, int limit, string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > limit)
        fail({what, ": status bit did not change"});
    end while (status[bit_index] != value);
  endtask

  // Shifts broken by Pause-IR and Pause-DR, and Capture-IR straight to
  // Update-IR, which loads the capture value 0001 (IDCODE)
  task automatic tap_pause_states();
    logic [63:0] captured;
    jtag.load_instruction(IR_BYPASS);
    jtag.shift_paused(1'b1, 4, 2, {60'h0, IR_IDCODE}, captured);
    if (captured[3:0] != IR_CAPTURE)
      fail($sformatf("jtag: IR capture value %04b in a paused shift", captured[3:0]));
    jtag.shift_paused(1'b0, 32, 13, 64'h0, captured);
    if (captured[31:0] != JTAG_IDCODE)
      fail($sformatf("jtag: IDCODE %08h in a shift through Pause-DR", captured[31:0]));
    jtag.load_instruction(IR_BYPASS);
    tap_capture_update(1'b1);
    jtag.shift_data(32, 64'h0, captured);
    if (captured[31:0] != JTAG_IDCODE)
      fail($sformatf("jtag: IDCODE %08h after Capture-IR straight to Update-IR", captured[31:0]));
  endtask

  // Capture, Exit1 and Update with no Shift state in between
  task automatic tap_capture_update(bit instruction);
    if (instruction)
      jtag.walk(6'b011011, 6);
    else
      jtag.walk(5'b01101, 5);
  endtask

  // Locals of run_jtag, static because forked branches read them
  logic [3:0]  run_jtag_bypass_codes [3];
  logic [63:0] run_jtag_captured;
  logic [31:0] run_jtag_status;
  logic [7:0]  run_jtag_done;
  logic [31:0] run_jtag_failed;
  int unsigned run_jtag_chosen [$];
  longint      run_jtag_accepted_before [CLUSTERS];
  logic [CLUSTERS-1:0] run_jtag_waiting;
  longint      run_jtag_last_busy_cycle;
  int          run_jtag_offset;

  task automatic run_jtag();

    load_case(case_name);
    idle_check   = 0;
    run_jtag_bypass_codes = '{IR_BYPASS, 4'b0101, 4'b0000};
    start_bit    = 0;
    for (int index = 0; index < 12; index++)
      run_jtag_chosen.push_back(pick(good_tiles));

    // tck stayed stopped through trst_n: no BIST may have started
    wait_clk(100);
    read_status(run_jtag_status);
    if (run_jtag_status[STATUS_BIST_BUSY] || run_jtag_status[STATUS_BIST_DONE])
      fail("jtag: BIST busy or run_jtag_done after power-up with tck stopped");
    configure(run_jtag_chosen);
    request_random(3, run_jtag_chosen);
    wait_drain("jtag traffic before tck starts");

    // IDCODE from Test-Logic-Reset, the IR capture value and BYPASS
    jtag.start();
    jtag.shift_data(32, 64'h0, run_jtag_captured);
    if (run_jtag_captured[31:0] != JTAG_IDCODE)
      fail($sformatf("jtag: IDCODE %08h after trst_n, expected %08h", run_jtag_captured[31:0], JTAG_IDCODE));
    jtag.load_instruction(IR_IDCODE);
    jtag.shift_data(32, 64'h0, run_jtag_captured);
    if (run_jtag_captured[31:0] != JTAG_IDCODE)
      fail($sformatf("jtag: IDCODE %08h by instruction", run_jtag_captured[31:0]));
    foreach (run_jtag_bypass_codes[index]) begin
      logic [3:0] code;
      code = run_jtag_bypass_codes[index];
      jtag.load_instruction(code);
      jtag.shift_data(17, 64'h1_A5C3, run_jtag_captured);
      if (run_jtag_captured[16:0] != {16'hA5C3, 1'b0})
        fail($sformatf("jtag: instruction %04b does not act as BYPASS (%05h)", code, run_jtag_captured[16:0]));
    end
    tap_pause_states();
    jtag.idle(8);
    read_bist_status(run_jtag_done, run_jtag_failed);
    if (run_jtag_done != 8'h00)
      fail($sformatf("jtag: BIST run_jtag_done bits %02h before any BIST", run_jtag_done));

    // BIST started in traffic. The ports close, the accepted tiles
    // return intact, and a request waits at every port through the
    // drain and the run.
    write_start_bit(1'b0);
    request_random(12, run_jtag_chosen);
    wait_clk(100);
    write_start_bit(1'b1);
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      requests.paused[cluster] = 1;
    @(negedge clk);
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      run_jtag_waiting[cluster]        = req_valid[cluster];
      run_jtag_accepted_before[cluster] = scoreboard.accepted[cluster];
      scoreboard.ignore_next[cluster]  = int'(req_valid[cluster]);
    end
    if (run_jtag_waiting == '0)
      fail("jtag: no request waiting at the ports when BIST started");
    begin
      int waited;
      waited = 0;
      while (scoreboard.outstanding() != 0) begin
        @(negedge clk);
        waited++;
        if (waited > DRAIN_LIMIT)
          fail($sformatf("jtag: %0d tiles accepted before BIST not returned", scoreboard.outstanding()));
      end
    end
    scoreboard.check_fetches_complete("jtag drain before BIST");
    scoreboard.fetch_checking = 0;
    read_bist_status(run_jtag_done, run_jtag_failed);
    if (run_jtag_done != 8'h00)
      fail($sformatf("jtag: done bits %02h after the start", run_jtag_done));
    read_status(run_jtag_status);
    if (!run_jtag_status[STATUS_INDEX_INVALID])
      fail("jtag: index_invalid not set by BIST start");
    if (!run_jtag_status[STATUS_BIST_BUSY])
      fail("jtag: bist_busy not set during the run");
    run_jtag_last_busy_cycle = scoreboard.cycle;
    for (int poll = 0; run_jtag_status[STATUS_BIST_BUSY]; poll++) begin
      read_status(run_jtag_status);
      if (run_jtag_status[STATUS_BIST_BUSY])
        run_jtag_last_busy_cycle = scoreboard.cycle;
      if (poll > 4000)
        fail("jtag: bist_busy stays set");
    end
    if (!run_jtag_status[STATUS_BIST_DONE])
      fail("jtag: bist_done not set when bist_busy clears");
    wait_bist_done("jtag BIST");
    requests.clear();
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      requests.paused[cluster] = 0;
    wait_drain("jtag requests held over BIST");
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      if (scoreboard.accepted[cluster] != run_jtag_accepted_before[cluster] + longint'(run_jtag_waiting[cluster]))
        fail($sformatf("jtag: cluster %0d took %0d requests over BIST, expected %0d", cluster,
                       scoreboard.accepted[cluster] - run_jtag_accepted_before[cluster], run_jtag_waiting[cluster]));
      if (run_jtag_waiting[cluster] && scoreboard.last_accept_cycle[cluster] + BIST_STATUS_SLACK < run_jtag_last_busy_cycle)
        fail($sformatf("jtag: cluster %0d request taken in cycle %0d while BIST was busy until %0d",
                       cluster, scoreboard.last_accept_cycle[cluster], run_jtag_last_busy_cycle));
    end

    // Capture-DR straight to Update-DR writes the start bit back unchanged
    jtag.load_instruction(IR_MBIST_CTRL);
    tap_capture_update(1'b0);
    configure(run_jtag_chosen);
    request_random(3, run_jtag_chosen);
    wait_drain("jtag traffic after BIST");

    // BIST followed by rst_n with start left high: no second run
    pulse_rst_n(RESET_CLK_CYCLES);
    check_status_after_reset("jtag BIST then rst_n");
    for (int poll = 0; poll < 10; poll++) begin
      read_status(run_jtag_status);
      if (run_jtag_status[STATUS_BIST_BUSY] || run_jtag_status[STATUS_BIST_DONE])
        fail("jtag: BIST runs again after rst_n with start left high");
    end
    read_bist_status(run_jtag_done, run_jtag_failed);
    if (run_jtag_done != 8'h00)
      fail($sformatf("jtag: run_jtag_done bits %02h after rst_n", run_jtag_done));
    configure(run_jtag_chosen);
    request_random(4, run_jtag_chosen);
    wait_drain("jtag traffic after BIST and rst_n");

    // rst_n in the middle of a run ends it
    start_bist();
    wait_status_bit(STATUS_BIST_BUSY, 1, 20, "jtag BIST before rst_n");
    wait_clk(600);
    pulse_rst_n(RESET_CLK_CYCLES);
    check_status_after_reset("jtag rst_n during BIST");
    wait_clk(300);
    read_status(run_jtag_status);
    if (run_jtag_status[STATUS_BIST_BUSY] || run_jtag_status[STATUS_BIST_DONE])
      fail("jtag: BIST resumes after rst_n ended it");
    read_bist_status(run_jtag_done, run_jtag_failed);
    if (run_jtag_done != 8'h00)
      fail($sformatf("jtag: run_jtag_done bits %02h after rst_n during BIST", run_jtag_done));
    configure(run_jtag_chosen);

    // Review case 6: BIST start while a finished tile waits for ready
    returns.mode[0] = 2;
    request(0, run_jtag_chosen[1]);
    request(1, run_jtag_chosen[2]);
    wait (ret_valid[0] === 1'b1);
    request(2, run_jtag_chosen[3]);
    wait_clk(5);
    start_bist();
    wait_status_bit(STATUS_BIST_BUSY, 1, 20, "jtag drain before BIST");
    wait_clk(300);
    read_bist_status(run_jtag_done, run_jtag_failed);
    if (run_jtag_done != 8'h00)
      fail("jtag: BIST ran while a finished tile was held");
    returns.mode[0] = 0;
    wait_drain("jtag tile held over BIST start");
    wait_bist_done("jtag BIST after drain");
    read_status(run_jtag_status);
    if (!run_jtag_status[STATUS_INDEX_INVALID] || !run_jtag_status[STATUS_BIST_DONE] || run_jtag_status[STATUS_BIST_BUSY])
      fail($sformatf("jtag: STATUS %08h after BIST", run_jtag_status));

    // Five tms-high edges clear the start bit
    jtag.reset_by_tms();
    start_bit = 0;
    write_start_bit(1'b0);

    // Protocol model case 3: the start meets the dispatch of two requests,
    // moved over the cycles from acceptance to the engine
    configure(run_jtag_chosen);
    for (run_jtag_offset = 0; run_jtag_offset < 8; run_jtag_offset += 5) begin
      write_start_bit(1'b0);
      jtag.load_instruction(IR_MBIST_CTRL);
      jtag.shift_data(1, 64'h1, run_jtag_captured, 1);
      start_bit = 1;
      branches_left[7] = 2;
      fork
        begin
          jtag.update();
          branches_left[7]--;
        end
        begin
          @(negedge tck);
          #(real'(8 - run_jtag_offset) * clk_period);
          request(run_jtag_offset % CLUSTERS, run_jtag_chosen[4]);
          request(run_jtag_offset % CLUSTERS, run_jtag_chosen[5]);
          branches_left[7]--;
        end
      join_none
      wait (branches_left[7] == 0);
      wait_drain($sformatf("jtag BIST start %0d cycles after two requests", run_jtag_offset));
      if (run_jtag_offset == 0) begin
        wait_bist_done("jtag BIST behind two requests");
        configure(run_jtag_chosen);
      end
    end

    // trst_n with tck stopped during that run: the run ends normally
    jtag.running = 0;
    wait_clk(50);
    pulse_trst_n();
    start_bit = 0;
    wait_clk(100);
    jtag.running = 1;
    jtag.idle(1);
    write_start_bit(1'b0);
    wait_bist_done("jtag BIST over trst_n");
    read_status(run_jtag_status);
    if (run_jtag_status[STATUS_BIST_BUSY] || !run_jtag_status[STATUS_BIST_DONE])
      fail($sformatf("jtag: STATUS %08h after a run over trst_n", run_jtag_status));
    configure(run_jtag_chosen);
    request_random(4, run_jtag_chosen);
    wait_drain("jtag traffic at the end");
    print_run_cycles();
  endtask

  // ==========================================================
  // Run: bist
  // ==========================================================
  function automatic int text_position(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return start;
    return -1;
  endfunction

  // Engine and MBIST_STATUS macro number of the instance that
  // +sram_fault makes faulty in the SRAM models, or -1 for none
  task automatic find_faulty_macro(output int engine, output int macro);
    string macro_names [4];
    string path;
    int    start;
    int    stop;
    macro_names = '{".u_fine_index.u_macro", ".u_reorder.u_rob.u_macro", ".u_inbuf0.u_macro", ".u_inbuf1.u_macro"};
    engine = -1;
    macro  = -1;
    if (!$value$plusargs("sram_fault=%s", path))
      return;
    start = text_position(path, "g_engine[") + 9;
    stop  = text_position(path, "].u_engine.");
    if (start >= 9 && stop > start)
      engine = path.substr(start, stop - 1).atoi();
    foreach (macro_names[index])
      if (path.len() > macro_names[index].len()
          && path.substr(path.len() - macro_names[index].len(), path.len() - 1) == macro_names[index])
        macro = index;
    if (engine < 0 || engine >= engine_count || macro < 0)
      fail({"bist: +sram_fault=", path, " names no macro of a present engine"});
    note($sformatf("bist: macro %0d of engine %0d is faulty (%s)", macro, engine, path));
  endtask

  task automatic run_bist();
    int          faulty_engine;
    int          faulty_macro;
    logic [31:0] expected_fail;
    logic [7:0]  done;
    logic [31:0] failed;
    logic [31:0] status;
    int unsigned chosen [$];
    int          polls;

    load_case(case_name);
    find_faulty_macro(faulty_engine, faulty_macro);
    expected_fail = '0;
    if (faulty_engine >= 0)
      expected_fail[4 * faulty_engine + faulty_macro] = 1'b1;
    for (int index = 0; index < 8; index++)
      chosen.push_back(pick(good_tiles));
    configure(chosen);
    request_random(2, chosen);
    wait_drain("bist traffic before BIST");

    // MBIST_STATUS polled through the run, each capture checked for fail
    // bits of an engine whose done bit is still 0
    jtag.start();
    start_bit = 0;
    start_bist();
    polls = 0;
    do begin
      read_bist_status(done, failed);
      polls++;
      if (polls > BIST_POLL_LIMIT)
        fail($sformatf("bist: done bits %02h after %0d polls", done, polls));
    end while (done != engine_mask);
    wait_bist_done("bist", expected_fail);
    read_status(status);
    if (!status[STATUS_INDEX_INVALID] || !status[STATUS_BIST_DONE]
        || status[STATUS_BIST_BUSY])
      fail($sformatf("bist: STATUS %08h after BIST", status));

    // The ports open again whatever the result
    configure(chosen);
    request_random(2, chosen);
    wait_drain("bist traffic after BIST");

    // rst_n clears the done bits, and the fail bits read 0 with them
    pulse_rst_n(RESET_CLK_CYCLES);
    check_status_after_reset("bist rst_n");
    read_bist_status(done, failed);
    if (done != 8'h00 || failed != '0)
      fail($sformatf("bist: done bits %02h and fail bits %08h after rst_n", done, failed));
    print_run_cycles();
  endtask

  // ==========================================================
  // Register map
  // ==========================================================
  task automatic expect_error(logic [31:0] address, bit write, string what);
    logic [31:0] data;
    int          outcome;
    if (write)
      ahb.write_word(address, 32'hFFFF_FFFF, outcome);
    else
      ahb.read_word(address, data, outcome);
    if (outcome != 1)
      fail($sformatf("register map: %s at %08h answered with outcome %0d, not ERROR", what, address, outcome));
  endtask

  task automatic check_register_map();
    logic [31:0] unmapped [4];
    logic [31:0] status;
    logic [31:0] data;
    unmapped = '{32'h0000_0008, 32'h0000_0300, 32'h0000_2100, 32'h0000_3000};
    foreach (unmapped[index]) begin
      expect_error(unmapped[index], 0, "read of an unmapped address");
      expect_error(unmapped[index], 1, "write of an unmapped address");
    end

    // Byte and halfword accesses
    ahb.size = 3'b000;
    expect_error(ADDRESS_STATUS, 0, "byte read");
    expect_error(ADDRESS_BASE, 1, "byte write");
    ahb.size = 3'b001;
    expect_error(ADDRESS_GLEN, 1, "halfword write");
    ahb.size = 3'b010;
    check_coarse_index("register map after narrow writes");

    // ID ignores writes, write-only registers read 0
    ahb.write_okay(ADDRESS_ID, 32'h0);
    ahb.read_okay(ADDRESS_ID, data);
    if (data != AHB_ID_VALUE)
      fail($sformatf("register map: ID reads %08h after a write", data));
    ahb.read_okay(ADDRESS_FINE, data);
    if (data != 32'h0)
      fail($sformatf("register map: FINE reads %08h", data));
    ahb.read_okay(ADDRESS_TABLE + 32'h84, data);
    if (data != 32'h0)
      fail($sformatf("register map: TABLE1 reads %08h", data));

    // Decoded on haddr[13:0], haddr[1:0] ignored
    read_status(status);
    ahb.read_okay(ADDRESS_STATUS + 32'h3, data);
    if (data != status)
      fail($sformatf("register map: STATUS at 0x7 reads %08h, at 0x4 %08h", data, status));
    ahb.read_okay(ADDRESS_BASE + 32'h0001_4000, data);
    if (data != (design_base[0] & 32'hFFFF_FFF1))
      fail($sformatf("register map: BASE[0] with high address bits reads %08h", data));
  endtask

  // ==========================================================
  // Run: traffic
  // ==========================================================
  task automatic wait_accepted(int cluster, longint count);
    int waited;
    waited = 0;
    while (scoreboard.accepted[cluster] < count) begin
      @(negedge clk);
      waited++;
      if (waited > DRAIN_LIMIT)
        fail($sformatf("traffic: cluster %0d took %0d requests, expected %0d (%0d held, %0d waiting)",
                       cluster, scoreboard.accepted[cluster], count, scoreboard.order[cluster].size(),
                       requests.pending[cluster].size() + int'(req_valid[cluster])));
    end
  endtask

  // A finished tile of held cluster 0 in every engine, behind 0 to 3
  // tiles of the other clusters that return first, so that it is alone
  // in each slot position in turn. Its engine must not read idle.
  task automatic held_tile_in_each_slot();
    logic [31:0] status;
    logic [7:0]  holding;
    int unsigned ordered [$];
    longint      target [CLUSTERS];
    int          waited;

    // Shortest streams, which decode without a stall
    ordered = good_tiles;
    ordered.sort() with (scoreboard.stream_units[item]);
    if (ordered.size() < 4 * engine_count)
      fail("traffic case has too few tiles for the held-slot check");

    for (int ahead = 0; ahead < 4; ahead++) begin
      returns.mode[0] = 2;
      for (int cluster = 1; cluster < CLUSTERS; cluster++)
        target[cluster] = scoreboard.accepted[cluster];
      for (int index = 0; index < ahead * engine_count; index++) begin
        request(1 + index % 3, ordered[engine_count + index]);
        target[1 + index % 3]++;
      end
      for (int cluster = 1; cluster < CLUSTERS; cluster++)
        wait_accepted(cluster, target[cluster]);
      wait_clk(30);
      for (int index = 0; index < engine_count; index++) begin
        scoreboard.tile_engine[ordered[index]] = -1;
        request(0, ordered[index]);
      end

      // The other clusters' tiles return, then the held ones finish
      waited = 0;
      while (scoreboard.order[1].size() + scoreboard.order[2].size() + scoreboard.order[3].size() != 0
             || memory.outstanding() != 0 || requests.waiting() != 0) begin
        @(negedge clk);
        waited++;
        if (waited > DRAIN_LIMIT)
          fail($sformatf("traffic: tiles ahead of held cluster 0 not returned (%0d ahead)", ahead));
      end
      wait_clk(HELD_FINISH_CYCLES);

      holding = '0;
      for (int index = 0; index < engine_count; index++)
        if (scoreboard.tile_engine[ordered[index]] >= 0)
          holding[scoreboard.tile_engine[ordered[index]]] = 1'b1;
      if (holding != engine_mask)
        fail($sformatf("traffic: held tiles behind %0d others fetched by engines %02h, expected %02h",
                       ahead, holding, engine_mask));
      read_status(status);
      if ((status[23:16] & holding) != 8'h00)
        fail($sformatf("traffic: engine_idle %02h while engines %02h hold a finished tile of cluster 0 (%0d tiles ahead)",
                       status[23:16], holding, ahead));
      returns.mode[0] = 0;
      wait_drain($sformatf("traffic held tile behind %0d others", ahead));
    end
  endtask

  task automatic run_traffic();
    logic [31:0] status;
    int unsigned tile;
    int unsigned disjoint [CLUSTERS][$];
    longint      returned_before;
    longint      accepted_before;
    longint      target [CLUSTERS];
    int          slots;

    load_case(case_name);
    if (table_tiles[0].size() == 0 || table_tiles[1].size() == 0)
      fail("traffic case does not use both code tables");
    configure(good_tiles);
    check_register_map();

    // Fine-index words rewritten while lookups run
    returns.set_all(1);
    requests.gap_percent = 10;
    request_random(10, good_tiles);
    write_fine_groups(good_tiles);
    wait_drain("traffic index writes");
    requests.gap_percent = 0;
    returns.set_all(0);

    // Idle copy overwritten and restored while the other copy decodes
    for (int copy = 0; copy < 2; copy++) begin
      request_random(4, table_tiles[copy]);
      write_table(1 - copy, 1);
      write_table(1 - copy, 0);
      wait_drain($sformatf("traffic table %0d written during copy %0d", 1 - copy, copy));
      wait_clk(SETTLE_CYCLES);
    end
    request_random(4, good_tiles);
    wait_drain("traffic both tables");

    // table_busy for a finished tile held by its cluster
    read_status(status);
    if (status[5:4] != 2'b00)
      fail($sformatf("traffic: table_busy %02b with nothing in flight", status[5:4]));
    returns.mode[0] = 2;
    request(0, table_tiles[0][0]);
    wait (ret_valid[0] === 1'b1);
    wait_clk(10);
    read_status(status);
    if (status[5:4] != 2'b01)
      fail($sformatf("traffic: table_busy %02b with a table-0 tile held, expected 01", status[5:4]));
    returns.mode[0] = 0;
    wait_drain("traffic table_busy held tile");

    // Review case 2: a request waiting for a slot keeps both copies busy
    returns.mode[1] = 2;
    returns.mode[2] = 2;
    // Cluster 1 reaches its cap before cluster 2 asks, since round robin
    // would otherwise share the slots evenly between the two
    target[1] = scoreboard.accepted[1] + CLUSTER_SLOTS;
    for (int index = 0; index < 16; index++)
      request(1, pick(table_tiles[1]));
    wait_accepted(1, target[1]);
    target[2] = scoreboard.accepted[2]
                + (4 * engine_count - CLUSTER_SLOTS + 2 < 16 ? 4 * engine_count - CLUSTER_SLOTS + 2 : 16);
    for (int index = 0; index < 16; index++)
      request(2, pick(table_tiles[1]));
    wait_accepted(2, target[2]);
    wait_clk(100);
    returned_before = scoreboard.returned[0];
    accepted_before = scoreboard.accepted[0];
    request(0, table_tiles[0][0]);
    wait_clk(50);
    if (scoreboard.accepted[0] != accepted_before + 1)
      fail("traffic: cluster 0 request not taken into its port queue");
    read_status(status);
    if (status[5:4] != 2'b11)
      fail($sformatf("traffic: table_busy %02b with a request waiting for a slot, expected 11", status[5:4]));
    wait_clk(400);
    if (scoreboard.returned[0] != returned_before)
      fail("traffic: a tile returned while all slots were held");
    returns.mode[1] = 0;
    returns.mode[2] = 0;
    wait_drain("traffic all slots held");

    // Protocol model case 1: the one free slot is reused behind a tile
    // that has just left it
    slots = 4 * engine_count;
    returns.mode[1] = 2;
    returns.mode[2] = 2;
    for (int index = 0; index < CLUSTER_SLOTS; index++)
      request(1, pick(good_tiles));
    for (int index = 0; index < slots - CLUSTER_SLOTS - 1; index++)
      request(2, pick(good_tiles));
    target[1] = scoreboard.accepted[1] + CLUSTER_SLOTS;
    target[2] = scoreboard.accepted[2] + slots - CLUSTER_SLOTS - 1;
    wait_accepted(1, target[1]);
    wait_accepted(2, target[2]);
    wait_clk(100);
    tile = good_tiles[0];
    foreach (good_tiles[index])
      if (scoreboard.stream_units[good_tiles[index]] > scoreboard.stream_units[tile])
        tile = good_tiles[index];
    request(0, pick(good_tiles));
    request(0, tile);
    begin
      int waited;
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
        if (waited > DRAIN_LIMIT)
          fail("traffic: cluster 0 stopped with one free slot");
      end while (scoreboard.order[0].size() + requests.pending[0].size() + int'(req_valid[0]) != 0);
    end
    returns.mode[1] = 0;
    returns.mode[2] = 0;
    wait_drain("traffic one free slot");

    // One cluster held while the others run, and held to 16 slots and
    // its two queue entries (protocol model cases 5 and 6)
    returns.mode[0] = 2;
    for (int index = 0; index < 20; index++)
      request(0, pick(good_tiles));
    for (int index = 0; index < 12; index++)
      for (int cluster = 1; cluster < CLUSTERS; cluster++)
        request(cluster, pick(good_tiles));
    begin
      int waited;
      waited = 0;
      while (scoreboard.order[1].size() + scoreboard.order[2].size() + scoreboard.order[3].size()
             + requests.pending[1].size() + requests.pending[2].size() + requests.pending[3].size()
             + int'(req_valid[1]) + int'(req_valid[2]) + int'(req_valid[3]) != 0) begin
        @(negedge clk);
        waited++;
        if (waited > DRAIN_LIMIT)
          fail("traffic: clusters 1 to 3 stopped while cluster 0 held ret0_ready low");
      end
    end
    wait_clk(200);
    if (scoreboard.order[0].size() != CLUSTER_SLOTS + 2 || requests.pending[0].size() + int'(req_valid[0]) != 2)
      fail($sformatf("traffic: held cluster 0 has %0d tiles taken and %0d waiting, expected 18 and 2",
                     scoreboard.order[0].size(), requests.pending[0].size() + int'(req_valid[0])));
    returns.mode[0] = 0;
    wait_drain("traffic one cluster held");

    held_tile_in_each_slot();

    // Each cluster alone and every pair of clusters, so that the round
    // robin starts after every cluster and passes over idle ones
    for (int first = 0; first < CLUSTERS; first++)
      for (int second = first; second < CLUSTERS; second++) begin
        for (int index = 0; index < 3; index++) begin
          request(first, pick(good_tiles));
          if (second != first)
            request(second, pick(good_tiles));
        end
        wait_drain($sformatf("traffic clusters %0d and %0d alone", first, second));
      end

    // The same tile twice in one cluster and in two clusters at once
    tile = pick(good_tiles);
    request(0, tile);
    request(0, tile);
    request(1, tile);
    request(2, tile);
    request(3, pick(good_tiles));
    request(3, tile);
    wait_drain("traffic same tile");

    // Disjoint tiles per cluster, so each fetch names its cluster
    foreach (good_tiles[index])
      disjoint[index % CLUSTERS].push_back(good_tiles[index]);
    returns.set_all(1);
    requests.gap_percent = 20;
    for (int index = 0; index < 12; index++)
      for (int cluster = 0; cluster < CLUSTERS; cluster++)
        if (disjoint[cluster].size() > 0)
          request(cluster, pick(disjoint[cluster]));
    wait_drain("traffic shared engines");
    requests.gap_percent = 0;
    returns.set_all(0);
    note($sformatf("traffic: %0d fetches, %0d with an engine holding another cluster's tile",
                   scoreboard.fetch_starts, scoreboard.shared_engine_events));
    if (scoreboard.shared_engine_events == 0)
      fail("traffic: no engine held tiles of two clusters at once");
    print_run_cycles();
  endtask

  // ----------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------
  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("watchdog: run %s not finished after %0t ns", test_name, RUN_LIMIT_NS));
  end

  // ----------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------
  initial begin
    real period;

    clocks_running = 0;
    rst_n          = 1'b1;
    hresetn        = 1'b1;
    trst_n         = 1'b1;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    run_start_cycle = 0;
    idle_check      = 1;
    rst_n_rise_time   = 0.0;
    hresetn_rise_time = 0.0;
    rst_n_rise_cycle  = 0;

    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "formats":                     case_name = "formats";
      "traffic":                     case_name = "traffic";
      "latency", "resets", "jtag",
      "bist":                        case_name = "smoke";
      default:                       case_name = "workload";
    endcase
    void'($value$plusargs("case=%s", case_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    clk_period  = period;
    hclk_offset = 0.1 + 0.01 * $urandom_range(110);
    note($sformatf("run %s, case %s, seed %0d, clk %0.3f ns", test_name, case_name, seed, period));

    // Settings of the bench models only after their own initial blocks
    #(0.001);
    scoreboard.checking = 1;
    power_up();
    run_start_cycle = scoreboard.cycle;
    scoreboard.fetch_checking = 1;

    case (test_name)
      "workload": run_workload();
      "latency":  run_latency();
      "formats":  run_formats();
      "axi":      run_axi();
      "resets":   run_resets();
      "jtag":     run_jtag();
      "bist":     run_bist();
      "traffic":  run_traffic();
      default:    fail({"unknown run ", test_name});
    endcase

    // Clk-domain accesses take at most 16 hclk cycles with both clocks running
    if (test_name != "resets" && test_name != "jtag" && ahb.longest_wait > AHB_WAIT_LIMIT)
      fail($sformatf("an AHB access took %0d hclk cycles", ahb.longest_wait));
    note($sformatf("%0d tiles returned, %0d AHB transfers (longest %0d hclk cycles), %0d AXI bursts",
                   scoreboard.returned_total(), ahb.transfers, ahb.longest_wait, memory.accepted_bursts));
    $display("BENCH PASS");
    $finish;
  end

endmodule
