-- ============================================================
-- wdc_scheduler.m  Scheduler and return paths, cycle by cycle
-- ============================================================

-- ------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------
-- The input decoding of the clock rule assumes two clusters and two
-- engines. A tile is two beats. The order queue holds CAP entries, as
-- the design's holds a cluster's share of the slots.

const
  CLUSTERS   : 2;
  ENGINES    : 2;
  SLOTS      : 2;
  CAP        : 2;
  PORT_DEPTH : 2;
  BEATS      : 2;
  CREDITS    : 2;
  TAGS       : 8;

  -- Run settings, edited by murphi.mk: cluster 0 never takes a return
  -- beat (FROZEN), memory test requests (MEMORY_TEST),
  -- reorder writes that take the SRAM port from the streamer (WRITE_STALL)
  FROZEN      : false;
  MEMORY_TEST : true;
  WRITE_STALL : true;

  -- Broken variants, selected by murphi.mk (0 is the design)
  --   1  return path pulls the next tile once the head's rel_beats are sent
  --   2  slot freed when the last-but-one beat arrives
  --   3  memory test drain decided on sts_idle and the dispatch register
  --   4  sts_done falls when the last beat enters the output register
  --   5  engine streamer serves only its oldest held slot
  --   6  no per-cluster slot cap
  FAULT      : 0;

-- ------------------------------------------------------------
-- Types
-- ------------------------------------------------------------

type
  cluster_t    : 0..CLUSTERS-1;
  engine_t     : 0..ENGINES-1;
  slot_t       : 0..SLOTS-1;
  tag_t        : 0..TAGS-1;
  beat_t       : 0..BEATS-1;
  beat_count_t : 0..BEATS;

  tile_t : record
    cluster : cluster_t;
    tag     : tag_t;
  end;

  place_t : record
    engine : engine_t;
    slot   : slot_t;
  end;

  port_t : record
    count : 0..PORT_DEPTH;
    entry : array[0..PORT_DEPTH-1] of tag_t;
  end;

  order_t : record
    count : 0..CAP;
    entry : array[0..CAP-1] of place_t;
  end;

  dispatch_reg_t : record
    valid  : boolean;
    engine : engine_t;
    slot   : slot_t;
    tile   : tile_t;
  end;

  engine_in_t : record
    valid : boolean;
    slot  : slot_t;
    tile  : tile_t;
  end;

  beat_reg_t : record
    valid : boolean;
    slot  : slot_t;
    tile  : tile_t;
    beat  : beat_t;
  end;

  bus_reg_t : record
    valid  : boolean;
    engine : engine_t;
    slot   : slot_t;
    tile   : tile_t;
    beat   : beat_t;
  end;

  port_beat_t : record
    tile : tile_t;
    beat : beat_t;
  end;

  table_entry_t : record
    busy  : boolean;
    owner : cluster_t;
  end;

  return_path_t : record
    asked     : beat_count_t;
    ahead     : beat_count_t;
    got       : beat_count_t;
    credits   : 0..CREDITS;
    buf_count : 0..CREDITS;
    buf       : array[0..CREDITS-1] of port_beat_t;
  end;

  engine_slot_t : record
    state   : enum { EMPTY, QUEUED, DONE };
    tile    : tile_t;
    sent    : beat_count_t;
    pending : beat_count_t;
  end;

  engine_state_t : record
    dsp_in     : engine_in_t;
    rel_in     : array[slot_t] of boolean;
    slot       : array[slot_t] of engine_slot_t;
    held_count : 0..SLOTS;
    held       : array[0..SLOTS-1] of slot_t;
    stream_rr  : slot_t;
    read       : beat_reg_t;
    out        : beat_reg_t;
    sts_done   : array[slot_t] of boolean;
    sts_idle   : boolean;
  end;

  bist_t : enum { BIST_OFF, BIST_DRAIN, BIST_RUN };

  state_t : record
    frozen    : boolean;
    stopped   : array[cluster_t] of boolean;
    next_tag  : array[cluster_t] of tag_t;
    want_beat : array[cluster_t] of beat_t;

    port      : array[cluster_t] of port_t;
    arb_rr    : cluster_t;
    table     : array[engine_t] of array[slot_t] of table_entry_t;
    order     : array[cluster_t] of order_t;
    dsp       : dispatch_reg_t;

    done_in   : array[engine_t] of array[slot_t] of boolean;
    idle_in   : array[engine_t] of boolean;
    mid       : array[cluster_t] of bus_reg_t;
    ret       : array[cluster_t] of return_path_t;

    engine    : array[engine_t] of engine_state_t;
    bist      : bist_t;
  end;

var
  st : state_t;

-- ------------------------------------------------------------
-- Register helpers
-- ------------------------------------------------------------

procedure clear_beat(var b : beat_reg_t);
begin
  b.valid := false;
  undefine b.slot;
  undefine b.tile;
  undefine b.beat;
end;

procedure clear_bus(var b : bus_reg_t);
begin
  b.valid := false;
  undefine b.engine;
  undefine b.slot;
  undefine b.tile;
  undefine b.beat;
end;

procedure clear_dispatch(var d : dispatch_reg_t);
begin
  d.valid := false;
  undefine d.engine;
  undefine d.slot;
  undefine d.tile;
end;

procedure clear_engine_in(var d : engine_in_t);
begin
  d.valid := false;
  undefine d.slot;
  undefine d.tile;
end;

function held_slots(s : state_t; c : cluster_t) : 0..ENGINES*SLOTS;
var n : 0..ENGINES*SLOTS;
begin
  n := 0;
  for e : engine_t do
    for k : slot_t do
      if s.table[e][k].busy & s.table[e][k].owner = c then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function engine_empty(g : engine_state_t) : boolean;
begin
  return g.held_count = 0 & !g.dsp_in.valid & !g.read.valid
         & !g.out.valid
         & forall k : slot_t do !g.rel_in[k] end;
end;

-- Tags are kept relative to the next tile that the cluster expects, so
-- that states differing only by a tag offset are stored once.
procedure shift_tile(var t : tile_t; c : cluster_t);
begin
  if t.cluster = c then
    t.tag := (t.tag + TAGS - 1) % TAGS;
  end;
end;

procedure shift_tags(c : cluster_t);
begin
  st.next_tag[c] := (st.next_tag[c] + TAGS - 1) % TAGS;
  for i := 0 to PORT_DEPTH-1 do
    if i < st.port[c].count then
      st.port[c].entry[i] := (st.port[c].entry[i] + TAGS - 1) % TAGS;
    end;
  end;
  if st.dsp.valid then
    shift_tile(st.dsp.tile, c);
  end;
  for d : cluster_t do
    if st.mid[d].valid then
      shift_tile(st.mid[d].tile, c);
    end;
    for i := 0 to CREDITS-1 do
      if i < st.ret[d].buf_count then
        shift_tile(st.ret[d].buf[i].tile, c);
      end;
    end;
  end;
  for e : engine_t do
    if st.engine[e].dsp_in.valid then
      shift_tile(st.engine[e].dsp_in.tile, c);
    end;
    for k : slot_t do
      if st.engine[e].slot[k].state != EMPTY then
        shift_tile(st.engine[e].slot[k].tile, c);
      end;
    end;
    if st.engine[e].read.valid then
      shift_tile(st.engine[e].read.tile, c);
    end;
    if st.engine[e].out.valid then
      shift_tile(st.engine[e].out.tile, c);
    end;
  end;
end;

-- ------------------------------------------------------------
-- Reset
-- ------------------------------------------------------------
startstate
begin
  st.frozen := FROZEN;
  st.arb_rr := 0;
  clear_dispatch(st.dsp);
  st.bist := BIST_OFF;

  for c : cluster_t do
    st.stopped[c] := false;
    st.next_tag[c] := 0;
    st.want_beat[c] := 0;
    st.port[c].count := 0;
    undefine st.port[c].entry;
    st.order[c].count := 0;
    undefine st.order[c].entry;
    clear_bus(st.mid[c]);
    st.ret[c].asked := 0;
    st.ret[c].ahead := 0;
    st.ret[c].got := 0;
    st.ret[c].credits := CREDITS;
    st.ret[c].buf_count := 0;
    undefine st.ret[c].buf;
  end;

  for e : engine_t do
    st.idle_in[e] := true;
    for k : slot_t do
      st.table[e][k].busy := false;
      undefine st.table[e][k].owner;
      st.done_in[e][k] := false;
      st.engine[e].rel_in[k] := false;
      st.engine[e].slot[k].state := EMPTY;
      undefine st.engine[e].slot[k].tile;
      st.engine[e].slot[k].sent := 0;
      st.engine[e].slot[k].pending := 0;
      st.engine[e].sts_done[k] := false;
    end;
    clear_engine_in(st.engine[e].dsp_in);
    st.engine[e].held_count := 0;
    undefine st.engine[e].held;
    st.engine[e].stream_rr := 0;
    clear_beat(st.engine[e].read);
    clear_beat(st.engine[e].out);
    st.engine[e].sts_idle := true;
  end;
end;

-- ------------------------------------------------------------
-- Clock
-- ------------------------------------------------------------
-- One rule is one clk cycle. Every register is written from the state
-- before the edge (old). A cluster presents a request in every cycle
-- until it stops requesting, which it may do in any cycle. The rule's
-- parameters are the other inputs of the cycle: ret_ready per cluster
-- and one event per engine (0 none, 1 reorder write, which takes the
-- SRAM port from the streamer, 2 decode of the oldest queued tile ends).
--
-- Once every cluster has stopped, the inputs are fixed to the most
-- helpful ones. A state that the clock then leaves unchanged, with a
-- request outstanding, is reported as a deadlock.

function decoding(e : engine_t) : boolean;
begin
  return exists k : slot_t do st.engine[e].slot[k].state = QUEUED end;
end;

function all_stopped() : boolean;
begin
  return forall i : cluster_t do st.stopped[i] end;
end;

-- Input combinations that change nothing are left out: no ret_ready
-- without a beat to take, no engine event without a tile in decode.
function useful(rdy : 0..3; ev : 0..8) : boolean;
begin
  for i : cluster_t do
    if (rdy / (1 + i)) % 2 = 1
       & (st.ret[i].buf_count = 0 | (st.frozen & i = 0)) then
      return false;
    end;
  end;
  for e : engine_t do
    if (ev / (1 + 2*e)) % 3 != 0 & !decoding(e) then
      return false;
    end;
    if (ev / (1 + 2*e)) % 3 = 1 & !WRITE_STALL then
      return false;
    end;
  end;
  return true;
end;

ruleset rdy : 0..3; ev : 0..8 do
rule "clock"
  useful(rdy, ev)
  & (!all_stopped()
     | forall i : cluster_t do
         ((rdy / (1 + i)) % 2 = 1) = (st.ret[i].buf_count > 0 & !(st.frozen & i = 0))
       end
       & forall e : engine_t do
         ((ev / (1 + 2*e)) % 3 = 2) = decoding(e)
       end)
==>
var old         : state_t;
var req_valid   : array[cluster_t] of boolean;
var ret_ready   : array[cluster_t] of boolean;
var event       : array[engine_t] of 0..2;
var decode_slot : array[engine_t] of 0..SLOTS;
var served      : 0..SLOTS;
var last        : boolean;
var owner       : cluster_t;
var winner      : 0..CLUSTERS;
var best_engine : 0..ENGINES;
var best_slot   : slot_t;
var load        : 0..SLOTS;
var best_load   : 0..SLOTS;
var c           : cluster_t;
var head        : place_t;
var pb          : port_beat_t;
var completed   : array[cluster_t] of boolean;
var drained     : boolean;
var popped      : boolean;
var held        : array[cluster_t] of 0..ENGINES*SLOTS;
var k2          : 0..SLOTS;
begin
  old := st;

  -- inputs of the cycle
  for i : cluster_t do
    req_valid[i] := !old.stopped[i];
    ret_ready[i] := (rdy / (1 + i)) % 2 = 1 & !(old.frozen & i = 0);
    completed[i] := false;
  end;
  for e : engine_t do
    event[e] := (ev / (1 + 2*e)) % 3;
  end;

  -- ==========================================================
  -- Engines
  -- ==========================================================

  for e : engine_t do

    -- tile being decoded: oldest queued
    decode_slot[e] := SLOTS;
    for i := 0 to SLOTS-1 do
      if decode_slot[e] = SLOTS & i < old.engine[e].held_count then
        if old.engine[e].slot[old.engine[e].held[i]].state = QUEUED then
          decode_slot[e] := old.engine[e].held[i];
        end;
      end;
    end;

    -- rel_beat input register
    for k : slot_t do
      if old.engine[e].rel_in[k] then
        assert old.engine[e].slot[k].state = DONE "rel_beat for a slot that has not reported done";
        assert old.engine[e].slot[k].sent + old.engine[e].slot[k].pending < BEATS "rel_beat past the last beat";
        st.engine[e].slot[k].pending := old.engine[e].slot[k].pending + 1;
      end;
      st.engine[e].rel_in[k] := false;
    end;

    -- return streamer, round robin over slots with requests, yields
    -- the SRAM port to a reorder write
    served := SLOTS;
    if !(event[e] = 1 & decode_slot[e] != SLOTS) then
      for i := 0 to SLOTS-1 do
        if served = SLOTS then
          k2 := (old.engine[e].stream_rr + i) % SLOTS;
          if old.engine[e].slot[k2].state = DONE & old.engine[e].slot[k2].pending > 0
             & (FAULT != 5 | old.engine[e].held[0] = k2) then
            served := k2;
          end;
        end;
      end;
    end;

    if served = SLOTS then
      clear_beat(st.engine[e].read);
    else
      st.engine[e].stream_rr := (served + 1) % SLOTS;
      st.engine[e].read.valid := true;
      st.engine[e].read.slot := served;
      st.engine[e].read.tile := old.engine[e].slot[served].tile;
      st.engine[e].read.beat := old.engine[e].slot[served].sent;
      st.engine[e].slot[served].sent := st.engine[e].slot[served].sent + 1;
      st.engine[e].slot[served].pending := st.engine[e].slot[served].pending - 1;

      -- last read issued: slot empty, sts_done falls
      if old.engine[e].slot[served].sent = BEATS-1 then
        assert st.engine[e].slot[served].pending = 0 "rel_beat past the last beat";
        st.engine[e].slot[served].state := EMPTY;
        undefine st.engine[e].slot[served].tile;
        st.engine[e].slot[served].sent := 0;
        k2 := 0;
        for i := 0 to SLOTS-1 do
          if i < old.engine[e].held_count then
            if old.engine[e].held[i] != served then
              st.engine[e].held[k2] := old.engine[e].held[i];
              k2 := k2 + 1;
            end;
          end;
        end;
        for i := 0 to SLOTS-1 do
          if i >= k2 then
            undefine st.engine[e].held[i];
          end;
        end;
        st.engine[e].held_count := k2;
      end;
    end;

    -- reorder read pipeline: read data register, output register
    st.engine[e].out := old.engine[e].read;

    -- decode end
    if event[e] = 2 & decode_slot[e] != SLOTS then
      st.engine[e].slot[decode_slot[e]].state := DONE;
    end;

    -- dispatch input register into the slot
    if old.engine[e].dsp_in.valid then
      assert old.bist != BIST_RUN "dispatch during the memory test";
      assert old.engine[e].slot[old.engine[e].dsp_in.slot].state = EMPTY "dispatch into an occupied slot";
      st.engine[e].slot[old.engine[e].dsp_in.slot].state := QUEUED;
      st.engine[e].slot[old.engine[e].dsp_in.slot].tile := old.engine[e].dsp_in.tile;
      st.engine[e].slot[old.engine[e].dsp_in.slot].sent := 0;
      st.engine[e].slot[old.engine[e].dsp_in.slot].pending := 0;
      st.engine[e].held[st.engine[e].held_count] := old.engine[e].dsp_in.slot;
      st.engine[e].held_count := st.engine[e].held_count + 1;
    end;
    if old.dsp.valid & old.dsp.engine = e then
      st.engine[e].dsp_in.valid := true;
      st.engine[e].dsp_in.slot := old.dsp.slot;
      st.engine[e].dsp_in.tile := old.dsp.tile;
    else
      clear_engine_in(st.engine[e].dsp_in);
    end;

    -- status output registers
    for k : slot_t do
      st.engine[e].sts_done[k] := old.engine[e].slot[k].state = DONE;
      if FAULT = 4 then
        if old.engine[e].read.valid then
          if old.engine[e].read.slot = k & old.engine[e].read.beat = BEATS-1 then
            st.engine[e].sts_done[k] := true;
          end;
        end;
      end;
    end;
    if FAULT = 3 then
      st.engine[e].sts_idle := engine_empty(old.engine[e]);
    end;

  end;

  -- ==========================================================
  -- Top: status inputs
  -- ==========================================================

  for e : engine_t do
    for k : slot_t do
      st.done_in[e][k] := old.engine[e].sts_done[k];
    end;
    st.idle_in[e] := old.engine[e].sts_idle;
  end;

  -- ==========================================================
  -- Top: return paths
  -- ==========================================================

  -- AND-OR bus into the midway register
  for i : cluster_t do
    clear_bus(st.mid[i]);
  end;
  for e : engine_t do
    if old.engine[e].out.valid then
      assert old.table[e][old.engine[e].out.slot].busy "beat from a slot that the top holds free";
      owner := old.table[e][old.engine[e].out.slot].owner;
      assert !st.mid[owner].valid "two engines deliver to one cluster in the same cycle";
      st.mid[owner].valid := true;
      st.mid[owner].engine := e;
      st.mid[owner].slot := old.engine[e].out.slot;
      st.mid[owner].tile := old.engine[e].out.tile;
      st.mid[owner].beat := old.engine[e].out.beat;
    end;
  end;

  for i : cluster_t do

    -- cluster takes a beat from the port buffer
    if ret_ready[i] & old.ret[i].buf_count > 0 then
      pb := old.ret[i].buf[0];
      assert st.next_tag[i] != 0 "beat returned to a cluster with no request outstanding";
      assert pb.tile.cluster = i "beat of another cluster's tile";
      assert pb.tile.tag = 0 "tile returned out of request order";
      assert pb.beat = old.want_beat[i] "beat out of order within a tile";
      for j := 0 to CREDITS-1 do
        if j+1 < old.ret[i].buf_count then
          st.ret[i].buf[j] := old.ret[i].buf[j+1];
        end;
      end;
      st.ret[i].buf_count := old.ret[i].buf_count - 1;
      undefine st.ret[i].buf[st.ret[i].buf_count];
      st.ret[i].credits := st.ret[i].credits + 1;
      if pb.beat = BEATS-1 then
        st.want_beat[i] := 0;
        completed[i] := true;
      else
        st.want_beat[i] := old.want_beat[i] + 1;
      end;
    end;

    -- beat arrives in the port buffer
    popped := false;
    if old.mid[i].valid then
      assert old.order[i].count > 0 "beat for a cluster with an empty order queue";
      head := old.order[i].entry[0];
      assert head.engine = old.mid[i].engine & head.slot = old.mid[i].slot
             "beat from a tile that is not at the head of its order queue";
      assert old.ret[i].got < old.ret[i].asked "beat that was not asked for";
      assert old.ret[i].buf_count < CREDITS "return buffer overflow";
      st.ret[i].buf[st.ret[i].buf_count].tile := old.mid[i].tile;
      st.ret[i].buf[st.ret[i].buf_count].beat := old.mid[i].beat;
      st.ret[i].buf_count := st.ret[i].buf_count + 1;
      st.ret[i].got := old.ret[i].got + 1;
      last := old.mid[i].beat = BEATS-1;

      if FAULT = 2 & old.mid[i].beat = BEATS-2 then
        st.table[head.engine][head.slot].busy := false;
        undefine st.table[head.engine][head.slot].owner;
      end;

      -- last beat: next tile, slot free
      if last then
        assert old.ret[i].got + 1 = BEATS "last beat arrived early";
        assert !old.done_in[head.engine][head.slot] "sts_done still high at the top when the last beat arrives";
        for j := 0 to CAP-1 do
          if j+1 < old.order[i].count then
            st.order[i].entry[j] := old.order[i].entry[j+1];
          end;
        end;
        st.order[i].count := old.order[i].count - 1;
        undefine st.order[i].entry[st.order[i].count];
        st.ret[i].asked := old.ret[i].ahead;
        st.ret[i].ahead := 0;
        st.ret[i].got := 0;
        popped := true;
        if FAULT != 2 then
          st.table[head.engine][head.slot].busy := false;
          undefine st.table[head.engine][head.slot].owner;
        end;
      end;
    end;

    -- rel_beat for the head tile, one a cycle, within credits
    if old.order[i].count > 0 then
      head := old.order[i].entry[0];
      if old.done_in[head.engine][head.slot] & old.ret[i].asked < BEATS
         & old.ret[i].credits > 0 then
        st.engine[head.engine].rel_in[head.slot] := true;
        st.ret[i].asked := st.ret[i].asked + 1;
        st.ret[i].credits := st.ret[i].credits - 1;
      elsif FAULT = 1 & old.order[i].count > 1 & old.ret[i].asked = BEATS
            & old.ret[i].ahead < BEATS & old.ret[i].credits > 0 then
        head := old.order[i].entry[1];
        if old.done_in[head.engine][head.slot] then
          st.engine[head.engine].rel_in[head.slot] := true;
          if popped then
            st.ret[i].asked := st.ret[i].asked + 1;
          else
            st.ret[i].ahead := st.ret[i].ahead + 1;
          end;
          st.ret[i].credits := st.ret[i].credits - 1;
        end;
      end;
    end;

  end;

  -- ==========================================================
  -- Top: arbitration and dispatch
  -- ==========================================================
  -- Round robin over clusters with a queued request and fewer than CAP
  -- slots. Least-loaded engine with a free slot, lowest number on a tie,
  -- lowest free slot. Slots freed in this cycle are seen in the next.

  for i : cluster_t do
    held[i] := 0;
  end;
  for e : engine_t do
    for k : slot_t do
      if old.table[e][k].busy then
        held[old.table[e][k].owner] := held[old.table[e][k].owner] + 1;
      end;
    end;
  end;

  best_engine := ENGINES;
  best_load := SLOTS;
  for e : engine_t do
    load := 0;
    for k : slot_t do
      if old.table[e][k].busy then
        load := load + 1;
      end;
    end;
    if load < SLOTS & (best_engine = ENGINES | load < best_load) then
      best_engine := e;
      best_load := load;
    end;
  end;

  winner := CLUSTERS;
  if best_engine != ENGINES then
    for i := 0 to CLUSTERS-1 do
      c := (old.arb_rr + i) % CLUSTERS;
      if winner = CLUSTERS & old.port[c].count > 0
         & (FAULT = 6 | held[c] < CAP) then
        winner := c;
      end;
    end;
  end;

  if winner = CLUSTERS then
    clear_dispatch(st.dsp);
  else
    c := winner;
    best_slot := SLOTS-1;
    for k := SLOTS-1 to 0 by -1 do
      if !old.table[best_engine][k].busy then
        best_slot := k;
      end;
    end;
    st.arb_rr := (c + 1) % CLUSTERS;
    st.table[best_engine][best_slot].busy := true;
    st.table[best_engine][best_slot].owner := c;
    assert st.order[c].count < CAP "order queue overflow";
    st.order[c].entry[st.order[c].count].engine := best_engine;
    st.order[c].entry[st.order[c].count].slot := best_slot;
    st.order[c].count := st.order[c].count + 1;
    st.dsp.valid := true;
    st.dsp.engine := best_engine;
    st.dsp.slot := best_slot;
    st.dsp.tile.cluster := c;
    st.dsp.tile.tag := old.port[c].entry[0];
    for j := 0 to PORT_DEPTH-1 do
      if j+1 < old.port[c].count then
        st.port[c].entry[j] := old.port[c].entry[j+1];
      end;
    end;
    st.port[c].count := old.port[c].count - 1;
    undefine st.port[c].entry[st.port[c].count];
  end;

  -- ==========================================================
  -- Top: request ports
  -- ==========================================================
  -- req_ready is the registered queue count, without a bypass of a pop
  -- in the same cycle, and low from the memory test request on.

  for i : cluster_t do
    if req_valid[i] & old.port[i].count < PORT_DEPTH & old.bist = BIST_OFF then
      assert (old.next_tag[i] + 1) % TAGS != 0 "tag range too small";
      st.port[i].entry[st.port[i].count] := old.next_tag[i];
      st.port[i].count := st.port[i].count + 1;
      st.next_tag[i] := (old.next_tag[i] + 1) % TAGS;
    end;
  end;

  -- ==========================================================
  -- Memory test drain
  -- ==========================================================

  if old.bist = BIST_DRAIN then
    drained := true;
    for i : cluster_t do
      if old.port[i].count > 0 | old.ret[i].buf_count > 0 | old.mid[i].valid then
        drained := false;
      end;
    end;
    if FAULT = 3 then
      if old.dsp.valid then
        drained := false;
      end;
      for e : engine_t do
        if !old.idle_in[e] then
          drained := false;
        end;
      end;
    else
      for e : engine_t do
        for k : slot_t do
          if old.table[e][k].busy then
            drained := false;
          end;
        end;
      end;
    end;
    if drained then
      for e : engine_t do
        assert engine_empty(old.engine[e]) "memory test overwrites an accepted tile";
      end;
      st.bist := BIST_RUN;
    end;
  end;

  -- ==========================================================
  -- Relative tags
  -- ==========================================================

  for i : cluster_t do
    if completed[i] then
      shift_tags(i);
    end;
  end;
end;
end;

-- ------------------------------------------------------------
-- Memory test request and end
-- ------------------------------------------------------------
-- These act between two edges, as an input that the next edge samples.
-- A frozen cluster never drains, so no memory test is run with it.

rule "memory test requested"
  MEMORY_TEST & !FROZEN & !all_stopped() & st.bist = BIST_OFF
==>
begin
  st.bist := BIST_DRAIN;
end;

rule "memory test ends"
  st.bist = BIST_RUN
==>
begin
  st.bist := BIST_OFF;
end;

-- ------------------------------------------------------------
-- Loss and deadlock
-- ------------------------------------------------------------

ruleset i : cluster_t do
  rule "cluster stops requesting"
    !st.stopped[i]
  ==>
  begin
    st.stopped[i] := true;
  end;
end;

rule "every request returned"
  all_stopped()
  & forall i : cluster_t do (st.frozen & i = 0) | st.next_tag[i] = 0 end
==>
begin
  for i : cluster_t do
    st.stopped[i] := false;
  end;
end;

-- ------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------

invariant "one owner per engine slot"
  forall e : engine_t do forall k : slot_t do
    st.engine[e].slot[k].state != EMPTY
    -> (st.table[e][k].busy & st.table[e][k].owner = st.engine[e].slot[k].tile.cluster)
  end end;

invariant "cluster slot cap"
  forall i : cluster_t do held_slots(st, i) <= CAP end;
