// ============================================================
// wdc_tb_scoreboard.sv  Tile order, data and fetch checks
// ============================================================

`timescale 1ns / 1ps

module wdc_tb_scoreboard
  import wdc_tb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [CLUSTERS-1:0]        req_valid,
  input  logic [CLUSTERS-1:0]        req_ready,
  input  logic [CLUSTERS-1:0][10:0]  req_tile,
  input  logic [CLUSTERS-1:0]        ret_valid,
  input  logic [CLUSTERS-1:0]        ret_ready,
  input  logic [CLUSTERS-1:0][127:0] ret_data,
  input  logic [CLUSTERS-1:0]        ret_last,
  input  logic [CLUSTERS-1:0]        ret_err,
  input  logic                       arvalid,
  input  logic                       arready,
  input  logic [3:0]                 arid,
  input  logic [31:0]                araddr,
  input  logic [7:0]                 arlen
);

  // ----------------------------------------------------------
  // Expected tiles
  // ----------------------------------------------------------
  logic [127:0] expected [0:TILES*BEATS-1];
  logic         expected_err [0:TILES-1];
  bit           error_override [TILES];
  bit           zero_expected [TILES];
  int unsigned  stream_start [TILES];
  int           stream_units [TILES];
  bit           tile_table [TILES];
  int           start_map [int unsigned];

  typedef struct {
    int unsigned tile;
    bit          ignore_data;
    longint      accept_cycle;
  } entry_t;

  entry_t order [CLUSTERS][$];
  int     beat [CLUSTERS];
  bit     tile_error_flag [CLUSTERS];
  int     ignore_next [CLUSTERS];

  // ----------------------------------------------------------
  // Controls and records
  // ----------------------------------------------------------
  bit      checking;
  bit      fetch_checking;
  longint  cycle;
  longint  accepted [CLUSTERS];
  longint  last_accept_cycle [CLUSTERS];
  longint  returned [CLUSTERS];
  longint  returned_errors;
  longint  returned_beats;
  longint  last_return_cycle;
  longint  completions [$];
  int      reset_edges;

  bit      latency_armed;
  bit      latency_waiting;
  longint  latency_accept_cycle;
  int      latency_last;
  int      latency_largest;
  int      latency_samples;

  int      fetch_pending [TILES];
  int      tile_outstanding [TILES];
  int      tile_cluster [TILES];
  int      tile_engine [TILES];
  int      engine_tile [ENGINES];
  int unsigned engine_next [ENGINES];
  int      engine_left [ENGINES];
  int      engine_last_tile [ENGINES];
  longint  fetch_starts;
  longint  fetch_start_cycles [ENGINES][$];
  longint  shared_engine_events;
  int      table_in_flight [2];
  bit      both_tables_in_flight;

  bit                       held_valid [CLUSTERS];
  logic [127:0]             held_data [CLUSTERS];
  logic                     held_last [CLUSTERS];
  logic                     held_err [CLUSTERS];

  initial begin
    checking              = 0;
    fetch_checking        = 0;
    cycle                 = 0;
    returned_errors       = 0;
    returned_beats        = 0;
    last_return_cycle     = 0;
    reset_edges           = 0;
    latency_armed         = 0;
    latency_waiting       = 0;
    latency_accept_cycle  = 0;
    latency_last          = 0;
    latency_largest       = 0;
    latency_samples       = 0;
    fetch_starts          = 0;
    shared_engine_events  = 0;
    both_tables_in_flight = 0;
    table_in_flight[0]    = 0;
    table_in_flight[1]    = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      error_override[tile]   = 0;
      zero_expected[tile]    = 0;
      tile_engine[tile]      = -1;
      stream_start[tile]     = 0;
      stream_units[tile]     = 0;
      tile_table[tile]       = 0;
      fetch_pending[tile]    = 0;
      tile_outstanding[tile] = 0;
      tile_cluster[tile]     = 0;
    end
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      beat[cluster]            = 0;
      accepted[cluster]        = 0;
      last_accept_cycle[cluster] = 0;
      returned[cluster]        = 0;
      ignore_next[cluster]     = 0;
      held_valid[cluster]      = 0;
      tile_error_flag[cluster] = 0;
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      engine_tile[engine]      = -1;
      engine_next[engine]      = 0;
      engine_left[engine]      = 0;
      engine_last_tile[engine] = -1;
    end
  end

  task automatic load(string expected_path, string error_path);
    for (int tile = 0; tile < TILES; tile++)
      expected_err[tile] = 1'b0;
    $readmemh(expected_path, expected);
    $readmemh(error_path, expected_err);
  endtask

  // Stream of tile in 16-byte units, as the coarse and fine index give it
  function automatic void set_stream(int tile, int unsigned start, int units, bit table_select);
    stream_start[tile] = start;
    stream_units[tile] = units;
    tile_table[tile]   = table_select;
  endfunction

  function automatic bit fetched(int tile);
    return stream_units[tile] > 0 && stream_units[tile] <= MAX_UNITS;
  endfunction

  function automatic void build_start_map();
    start_map.delete();
    for (int tile = 0; tile < TILES; tile++)
      if (fetched(tile))
        start_map[stream_start[tile]] = tile;
  endfunction

  function automatic bit error_expected(int tile);
    return expected_err[tile] === 1'b1 || error_override[tile] || !fetched(tile);
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      count += order[cluster].size();
    return count;
  endfunction

  function automatic longint returned_total();
    longint count;
    count = 0;
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      count += returned[cluster];
    return count;
  endfunction

  // Head tile and beat of each cluster, for a report
  function automatic string heads();
    string text;
    string separator;
    text      = "";
    separator = "";
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      if (order[cluster].size() > 0) begin
        text = {text, separator, $sformatf("cluster %0d tile %0d beat %0d",
                                           cluster, order[cluster][0].tile, beat[cluster])};
        separator = ", ";
      end
    end
    return text;
  endfunction

  // Forget everything in flight, used when rst_n clears the block
  function automatic void flush();
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      order[cluster].delete();
      beat[cluster]       = 0;
      held_valid[cluster] = 0;
      ignore_next[cluster] = 0;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      fetch_pending[tile]    = 0;
      tile_outstanding[tile] = 0;
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      engine_tile[engine]      = -1;
      engine_left[engine]      = 0;
      engine_last_tile[engine] = -1;
    end
    table_in_flight[0] = 0;
    table_in_flight[1] = 0;
    latency_waiting    = 0;
  endfunction

  // At the end of a phase every fetch must have been made whole
  function automatic void check_fetches_complete(string phase);
    if (!fetch_checking)
      return;
    for (int tile = 0; tile < TILES; tile++)
      if (fetch_pending[tile] != 0)
        fail($sformatf("%s: tile %0d was requested but not fetched", phase, tile));
    for (int engine = 0; engine < ENGINES; engine++)
      if (engine_left[engine] != 0)
        fail($sformatf("%s: engine %0d stopped fetching tile %0d with %0d units left",
                       phase, engine, engine_tile[engine], engine_left[engine]));
  endfunction

  // ----------------------------------------------------------
  // Requests
  // ----------------------------------------------------------
  task automatic accept(int cluster, int unsigned tile);
    entry_t entry;
    entry.tile         = tile;
    entry.ignore_data  = ignore_next[cluster] > 0;
    entry.accept_cycle = cycle;
    if (ignore_next[cluster] > 0)
      ignore_next[cluster]--;
    order[cluster].push_back(entry);
    accepted[cluster]++;
    last_accept_cycle[cluster] = cycle;
    tile_outstanding[tile]++;
    tile_cluster[tile] = cluster;
    if (fetch_checking && !entry.ignore_data && fetched(tile))
      fetch_pending[tile]++;
    if (latency_armed) begin
      latency_armed        = 0;
      latency_waiting      = 1;
      latency_accept_cycle = cycle;
    end
  endtask

  // ----------------------------------------------------------
  // Fetches seen on the AR channel
  // ----------------------------------------------------------
  task automatic track_burst();
    int          engine;
    int unsigned unit;
    int          beats;
    int          tile;
    engine = int'(arid);
    unit   = araddr >> 4;
    beats  = int'(arlen) + 1;
    if (engine >= ENGINES)
      return;
    if (engine_left[engine] == 0) begin
      if (!start_map.exists(unit))
        fail($sformatf("engine %0d reads %08h, which starts no tile", engine, araddr));
      tile = start_map[unit];
      if (fetch_pending[tile] == 0)
        fail($sformatf("engine %0d fetches tile %0d, which is not waiting for a fetch", engine, tile));
      fetch_pending[tile]--;
      fetch_starts++;
      fetch_start_cycles[engine].push_back(cycle);
      tile_engine[tile] = engine;
      if (engine_last_tile[engine] >= 0
          && tile_outstanding[engine_last_tile[engine]] > 0
          && tile_cluster[engine_last_tile[engine]] != tile_cluster[tile])
        shared_engine_events++;
      engine_last_tile[engine] = tile;
      engine_tile[engine]      = tile;
      engine_next[engine]      = unit;
      engine_left[engine]      = stream_units[tile];
      table_in_flight[tile_table[tile]]++;
      if (table_in_flight[0] > 0 && table_in_flight[1] > 0)
        both_tables_in_flight = 1;
    end
    else if (araddr[5:4] != 2'b00) begin
      fail($sformatf("engine %0d burst at %08h after the first of tile %0d is not 64-byte aligned",
                     engine, araddr, engine_tile[engine]));
    end
    tile = engine_tile[engine];
    if (unit != engine_next[engine])
      fail($sformatf("engine %0d reads %08h inside tile %0d, expected %08h",
                     engine, araddr, tile, engine_next[engine] << 4));
    if (beats > engine_left[engine])
      fail($sformatf("engine %0d burst at %08h runs past the end of tile %0d",
                     engine, araddr, tile));
    engine_next[engine] += beats;
    engine_left[engine] -= beats;
  endtask

  // ----------------------------------------------------------
  // Returned beats
  // ----------------------------------------------------------
  task automatic check_beat(int cluster);
    entry_t entry;
    int     tile;
    int     index;
    bit     error_wanted;
    string  where;
    if (order[cluster].size() == 0)
      fail($sformatf("cluster %0d returns a beat with no tile outstanding", cluster));
    entry = order[cluster][0];
    tile  = int'(entry.tile);
    index = beat[cluster];
    where = $sformatf("cluster %0d tile %0d beat %0d", cluster, tile, index);
    error_wanted = error_expected(tile) && !zero_expected[tile];
    if (index == 0)
      tile_error_flag[cluster] = ret_err[cluster];
    else if (ret_err[cluster] != tile_error_flag[cluster])
      fail({where, ": ret_err changes within the tile"});
    if (!entry.ignore_data) begin
      if (ret_err[cluster] != error_wanted)
        fail({where, $sformatf(": ret_err %0d, expected %0d", ret_err[cluster], error_wanted)});
      if (error_wanted && ret_data[cluster] != '0)
        fail({where, ": data of a tile in error is not zero"});
      if (zero_expected[tile] && ret_data[cluster] != '0)
        fail({where, $sformatf(": data %032h, expected zero", ret_data[cluster])});
      if (!error_wanted && !zero_expected[tile] && ret_data[cluster] != expected[tile * BEATS + index])
        fail({where, $sformatf(": data %032h, expected %032h",
                               ret_data[cluster], expected[tile * BEATS + index])});
    end
    if (ret_last[cluster] != (index == BEATS - 1))
      fail({where, $sformatf(": ret_last %0d", ret_last[cluster])});
    returned_beats++;
    last_return_cycle = cycle;
    if (index == BEATS - 1) begin
      void'(order[cluster].pop_front());
      beat[cluster] = 0;
      returned[cluster]++;
      if (ret_err[cluster])
        returned_errors++;
      completions.push_back(cycle);
      if (tile_outstanding[tile] > 0)
        tile_outstanding[tile]--;
      if (!entry.ignore_data && fetched(tile) && table_in_flight[tile_table[tile]] > 0)
        table_in_flight[tile_table[tile]]--;
    end
    else begin
      beat[cluster] = index + 1;
    end
  endtask

  // ----------------------------------------------------------
  // Per-cycle monitor
  // ----------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n)
      reset_edges++;
    else
      reset_edges = 0;

    if (checking && !rst_n && reset_edges > 2) begin
      if (req_ready != '0)
        fail("req_ready high while rst_n is low");
      if (ret_valid != '0)
        fail("ret_valid high while rst_n is low");
    end

    if (checking && rst_n) begin
      if ($isunknown(req_ready) || $isunknown(ret_valid))
        fail("req_ready or ret_valid unknown after reset");

      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin

        // Valid held with stable content until ready
        if (held_valid[cluster]) begin
          if (!ret_valid[cluster])
            fail($sformatf("ret%0d_valid dropped before ret%0d_ready", cluster, cluster));
          else if (ret_data[cluster] != held_data[cluster] || ret_last[cluster] != held_last[cluster]
                   || ret_err[cluster] != held_err[cluster])
            fail($sformatf("ret%0d beat changed before ret%0d_ready", cluster, cluster));
        end
        held_valid[cluster] = ret_valid[cluster] && !ret_ready[cluster];
        held_data[cluster]  = ret_data[cluster];
        held_last[cluster]  = ret_last[cluster];
        held_err[cluster]   = ret_err[cluster];

        if (req_valid[cluster] && req_ready[cluster])
          accept(cluster, int'(req_tile[cluster]));

        if (ret_valid[cluster] && ret_ready[cluster])
          check_beat(cluster);
      end

      if (latency_waiting && arvalid) begin
        latency_waiting = 0;
        latency_last    = int'(cycle - latency_accept_cycle);
        latency_samples++;
        if (latency_last > latency_largest)
          latency_largest = latency_last;
      end

      if (fetch_checking && arvalid && arready)
        track_burst();
    end
    cycle++;
  end

endmodule
