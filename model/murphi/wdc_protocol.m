-- ============================================================
-- wdc_protocol.m  Tile request and return protocol, message level
-- ============================================================

-- ------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------
-- Two clusters, two engines and two slots per engine is the smallest
-- system in which two clusters compete for one engine and one cluster
-- spreads its tiles over two engines. A tile is two beats (first, last).

const
  CLUSTERS   : 2;
  ENGINES    : 2;
  SLOTS      : 2;
  CAP        : 2;
  PORT_DEPTH : 2;
  BEATS      : 2;
  CREDITS    : 2;
  TAGS       : 8;
  RET_DEPTH  : 4;

  -- Broken variants, selected by murphi.mk (0 is the design)
  --   1  slot freed on the last beat while the top still sees sts_done high
  --   2  return path pulls the next tile before the last beat has arrived
  --   3  slot freed when the last-but-one beat arrives
  --   4  memory test drain ignores the request port queues
  --   5  engine streamer serves only its oldest held slot
  --   6  no per-cluster slot cap
  FAULT      : 0;

-- ------------------------------------------------------------
-- Types
-- ------------------------------------------------------------

type
  cluster_t    : 0..CLUSTERS-1;
  engine_t     : scalarset(ENGINES);
  slot_t       : scalarset(SLOTS);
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

  beat_msg_t : record
    slot : slot_t;
    tile : tile_t;
    beat : beat_t;
    last : boolean;
  end;

  ret_chan_t : record
    count : 0..RET_DEPTH;
    entry : array[0..RET_DEPTH-1] of beat_msg_t;
  end;

  dsp_msg_t : record
    slot : slot_t;
    tile : tile_t;
  end;

  dsp_chan_t : record
    count : 0..SLOTS;
    entry : array[0..SLOTS-1] of dsp_msg_t;
  end;

  top_slot_t : record
    state : enum { FREE, BUSY, DRAINING };
    owner : cluster_t;
  end;

  port_beat_t : record
    tile : tile_t;
    beat : beat_t;
    last : boolean;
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

  engine_t_state : record
    slot       : array[slot_t] of engine_slot_t;
    held_count : 0..SLOTS;
    held       : array[0..SLOTS-1] of slot_t;
  end;

  bist_t : enum { BIST_OFF, BIST_DRAIN, BIST_RUN };

-- ------------------------------------------------------------
-- State
-- ------------------------------------------------------------

var
  frozen     : boolean;
  stopped    : boolean;
  next_tag   : array[cluster_t] of tag_t;
  want_beat  : array[cluster_t] of beat_t;

  port       : array[cluster_t] of port_t;
  table      : array[engine_t] of array[slot_t] of top_slot_t;
  order      : array[cluster_t] of order_t;
  done_view  : array[engine_t] of array[slot_t] of boolean;
  ret        : array[cluster_t] of return_path_t;

  dsp_chan   : array[engine_t] of dsp_chan_t;
  rel_flight : array[engine_t] of array[slot_t] of beat_count_t;
  ret_chan   : array[engine_t] of ret_chan_t;

  engine     : array[engine_t] of engine_t_state;
  bist       : bist_t;

-- ------------------------------------------------------------
-- Shared functions
-- ------------------------------------------------------------

function held_slots(c : cluster_t) : 0..ENGINES*SLOTS;
var n : 0..ENGINES*SLOTS;
begin
  n := 0;
  for e : engine_t do
    for s : slot_t do
      if table[e][s].state != FREE & table[e][s].owner = c then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function outstanding(c : cluster_t) : 0..TAGS-1;
begin
  return next_tag[c];
end;

function engine_idle(e : engine_t) : boolean;
begin
  return engine[e].held_count = 0;
end;

function drained() : boolean;
begin
  if FAULT = 4 then
    for e : engine_t do
      if !engine_idle(e) | dsp_chan[e].count > 0 | ret_chan[e].count > 0 then
        return false;
      end;
    end;
    return true;
  end;
  for c : cluster_t do
    if port[c].count > 0 | ret[c].buf_count > 0 then
      return false;
    end;
  end;
  for e : engine_t do
    for s : slot_t do
      if table[e][s].state != FREE then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure free_slot(e : engine_t; s : slot_t);
begin
  table[e][s].state := FREE;
  undefine table[e][s].owner;
end;

-- Tags are kept relative to the next tile that the cluster expects, so
-- that states differing only by a tag offset are stored once.
procedure shift_tags(c : cluster_t);
begin
  next_tag[c] := (next_tag[c] + TAGS - 1) % TAGS;
  for i := 0 to PORT_DEPTH-1 do
    if i < port[c].count then
      port[c].entry[i] := (port[c].entry[i] + TAGS - 1) % TAGS;
    end;
  end;
  for e : engine_t do
    for s : slot_t do
      if engine[e].slot[s].state != EMPTY & engine[e].slot[s].tile.cluster = c then
        engine[e].slot[s].tile.tag := (engine[e].slot[s].tile.tag + TAGS - 1) % TAGS;
      end;
    end;
    for i := 0 to SLOTS-1 do
      if i < dsp_chan[e].count & dsp_chan[e].entry[i].tile.cluster = c then
        dsp_chan[e].entry[i].tile.tag := (dsp_chan[e].entry[i].tile.tag + TAGS - 1) % TAGS;
      end;
    end;
    for i := 0 to RET_DEPTH-1 do
      if i < ret_chan[e].count & ret_chan[e].entry[i].tile.cluster = c then
        ret_chan[e].entry[i].tile.tag := (ret_chan[e].entry[i].tile.tag + TAGS - 1) % TAGS;
      end;
    end;
  end;
  for d : cluster_t do
    for i := 0 to CREDITS-1 do
      if i < ret[d].buf_count & ret[d].buf[i].tile.cluster = c then
        ret[d].buf[i].tile.tag := (ret[d].buf[i].tile.tag + TAGS - 1) % TAGS;
      end;
    end;
  end;
end;

procedure order_pop(c : cluster_t);
begin
  for i := 0 to CAP-1 do
    if i+1 < order[c].count then
      order[c].entry[i] := order[c].entry[i+1];
    end;
  end;
  order[c].count := order[c].count - 1;
  undefine order[c].entry[order[c].count];
end;

-- ------------------------------------------------------------
-- Start
-- ------------------------------------------------------------
-- Cluster 0 may be frozen: it never takes a return beat. The other
-- cluster must still be served (at most CAP slots per cluster, one read
-- pointer per slot in the streamer).

ruleset f : boolean do
startstate
  frozen := f;
  stopped := false;
  for c : cluster_t do
    next_tag[c] := 0;
    want_beat[c] := 0;
    port[c].count := 0;
    undefine port[c].entry;
    order[c].count := 0;
    undefine order[c].entry;
    ret[c].asked := 0;
    ret[c].ahead := 0;
    ret[c].got := 0;
    ret[c].credits := CREDITS;
    ret[c].buf_count := 0;
    undefine ret[c].buf;
  end;
  for e : engine_t do
    for s : slot_t do
      table[e][s].state := FREE;
      undefine table[e][s].owner;
      done_view[e][s] := false;
      rel_flight[e][s] := 0;
      engine[e].slot[s].state := EMPTY;
      undefine engine[e].slot[s].tile;
      engine[e].slot[s].sent := 0;
      engine[e].slot[s].pending := 0;
    end;
    engine[e].held_count := 0;
    undefine engine[e].held;
    dsp_chan[e].count := 0;
    undefine dsp_chan[e].entry;
    ret_chan[e].count := 0;
    undefine ret_chan[e].entry;
  end;
  bist := BIST_OFF;
end;
end;

-- ------------------------------------------------------------
-- Cluster side
-- ------------------------------------------------------------

ruleset c : cluster_t do

  rule "request"
    !stopped & bist = BIST_OFF & port[c].count < PORT_DEPTH
  ==>
  begin
    port[c].entry[port[c].count] := next_tag[c];
    port[c].count := port[c].count + 1;
    next_tag[c] := (next_tag[c] + 1) % TAGS;
  end;

  rule "take return beat"
    !(frozen & c = 0) & ret[c].buf_count > 0
  ==>
  var b : port_beat_t;
  begin
    b := ret[c].buf[0];
    for i := 0 to CREDITS-1 do
      if i+1 < ret[c].buf_count then
        ret[c].buf[i] := ret[c].buf[i+1];
      end;
    end;
    ret[c].buf_count := ret[c].buf_count - 1;
    undefine ret[c].buf[ret[c].buf_count];
    ret[c].credits := ret[c].credits + 1;

    assert outstanding(c) > 0 "beat returned to a cluster with no request outstanding";
    assert b.tile.cluster = c "beat of another cluster's tile";
    assert b.tile.tag = 0 "tile returned out of request order";
    assert b.beat = want_beat[c] "beat out of order within a tile";
    assert b.last = (b.beat = BEATS-1) "last flag on the wrong beat";

    if b.last then
      shift_tags(c);
      want_beat[c] := 0;
    else
      want_beat[c] := want_beat[c] + 1;
    end;
  end;

end;

-- ------------------------------------------------------------
-- Scheduler dispatch
-- ------------------------------------------------------------
-- Any free slot may be chosen here. The least-loaded choice of the
-- scheduler is one of these orders.

ruleset c : cluster_t; e : engine_t; s : slot_t do
  rule "dispatch"
    port[c].count > 0 & table[e][s].state = FREE
    & (FAULT = 6 | held_slots(c) < CAP)
  ==>
  var tile : tile_t;
  begin
    assert order[c].count < CAP "order queue overflow";
    assert dsp_chan[e].count < SLOTS "dispatch channel overflow";

    tile.cluster := c;
    tile.tag := port[c].entry[0];
    for i := 0 to PORT_DEPTH-1 do
      if i+1 < port[c].count then
        port[c].entry[i] := port[c].entry[i+1];
      end;
    end;
    port[c].count := port[c].count - 1;
    undefine port[c].entry[port[c].count];

    table[e][s].state := BUSY;
    table[e][s].owner := c;
    order[c].entry[order[c].count].engine := e;
    order[c].entry[order[c].count].slot := s;
    order[c].count := order[c].count + 1;

    dsp_chan[e].entry[dsp_chan[e].count].slot := s;
    dsp_chan[e].entry[dsp_chan[e].count].tile := tile;
    dsp_chan[e].count := dsp_chan[e].count + 1;
  end;
end;

-- ------------------------------------------------------------
-- Engine
-- ------------------------------------------------------------

ruleset e : engine_t do

  rule "engine takes dispatch"
    dsp_chan[e].count > 0
  ==>
  var m : dsp_msg_t;
  begin
    m := dsp_chan[e].entry[0];
    for i := 0 to SLOTS-1 do
      if i+1 < dsp_chan[e].count then
        dsp_chan[e].entry[i] := dsp_chan[e].entry[i+1];
      end;
    end;
    dsp_chan[e].count := dsp_chan[e].count - 1;
    undefine dsp_chan[e].entry[dsp_chan[e].count];

    assert bist != BIST_RUN "dispatch during the memory test";
    assert engine[e].slot[m.slot].state = EMPTY "dispatch into an occupied slot";

    engine[e].slot[m.slot].state := QUEUED;
    engine[e].slot[m.slot].tile := m.tile;
    engine[e].slot[m.slot].sent := 0;
    engine[e].slot[m.slot].pending := 0;
    engine[e].held[engine[e].held_count] := m.slot;
    engine[e].held_count := engine[e].held_count + 1;
  end;

  -- tiles finish in dispatch order
  rule "engine finishes a tile"
    exists i : 0..SLOTS-1 do
      i < engine[e].held_count
      & engine[e].slot[engine[e].held[i]].state = QUEUED
    end
  ==>
  var found : boolean;
  begin
    found := false;
    for i := 0 to SLOTS-1 do
      if !found & i < engine[e].held_count then
        if engine[e].slot[engine[e].held[i]].state = QUEUED then
          engine[e].slot[engine[e].held[i]].state := DONE;
          done_view[e][engine[e].held[i]] := true;
          found := true;
        end;
      end;
    end;
  end;

end;

ruleset e : engine_t; s : slot_t do

  rule "engine takes rel_beat"
    rel_flight[e][s] > 0
  ==>
  begin
    rel_flight[e][s] := rel_flight[e][s] - 1;
    assert engine[e].slot[s].state = DONE "rel_beat for a slot that has not reported done";
    assert engine[e].slot[s].sent + engine[e].slot[s].pending < BEATS "rel_beat past the last beat";
    engine[e].slot[s].pending := engine[e].slot[s].pending + 1;
  end;

  rule "engine sends a beat"
    engine[e].slot[s].state = DONE & engine[e].slot[s].pending > 0
    & (FAULT != 5 | engine[e].held[0] = s)
  ==>
  var b : beat_msg_t;
  var k : 0..SLOTS;
  begin
    assert ret_chan[e].count < RET_DEPTH "return channel overflow";
    b.slot := s;
    b.tile := engine[e].slot[s].tile;
    b.beat := engine[e].slot[s].sent;
    b.last := (engine[e].slot[s].sent = BEATS-1);
    ret_chan[e].entry[ret_chan[e].count] := b;
    ret_chan[e].count := ret_chan[e].count + 1;

    engine[e].slot[s].sent := engine[e].slot[s].sent + 1;
    engine[e].slot[s].pending := engine[e].slot[s].pending - 1;

    -- sts_done falls with the last beat
    if b.last then
      engine[e].slot[s].state := EMPTY;
      undefine engine[e].slot[s].tile;
      engine[e].slot[s].sent := 0;
      k := 0;
      for i := 0 to SLOTS-1 do
        if i < engine[e].held_count & engine[e].held[i] != s then
          engine[e].held[k] := engine[e].held[i];
          k := k + 1;
        end;
      end;
      for i := 0 to SLOTS-1 do
        if i >= k then
          undefine engine[e].held[i];
        end;
      end;
      engine[e].held_count := k;
    end;
  end;

  -- The top's copy of sts_done falls any time after the level falls.
  -- A late rise is covered by the return path's own freedom to wait.
  rule "top sees sts_done fall"
    done_view[e][s] & engine[e].slot[s].state != DONE
  ==>
  begin
    done_view[e][s] := false;
    if table[e][s].state = DRAINING then
      free_slot(e, s);
    end;
  end;

end;

-- ------------------------------------------------------------
-- Return path
-- ------------------------------------------------------------

ruleset c : cluster_t do

  rule "return path sends rel_beat"
    order[c].count > 0 & ret[c].asked < BEATS & ret[c].credits > 0
    & done_view[order[c].entry[0].engine][order[c].entry[0].slot]
  ==>
  var p : place_t;
  begin
    p := order[c].entry[0];
    assert rel_flight[p.engine][p.slot] < BEATS "rel_beat count overflow";
    rel_flight[p.engine][p.slot] := rel_flight[p.engine][p.slot] + 1;
    ret[c].asked := ret[c].asked + 1;
    ret[c].credits := ret[c].credits - 1;
  end;

  rule "return path pulls ahead"
    FAULT = 2
    & order[c].count > 1 & ret[c].asked = BEATS & ret[c].ahead < BEATS
    & ret[c].credits > 0
    & done_view[order[c].entry[1].engine][order[c].entry[1].slot]
  ==>
  var p : place_t;
  begin
    p := order[c].entry[1];
    rel_flight[p.engine][p.slot] := rel_flight[p.engine][p.slot] + 1;
    ret[c].ahead := ret[c].ahead + 1;
    ret[c].credits := ret[c].credits - 1;
  end;

end;

ruleset e : engine_t do
  rule "top takes a return beat"
    ret_chan[e].count > 0
  ==>
  var b : beat_msg_t;
  var c : cluster_t;
  var p : place_t;
  begin
    b := ret_chan[e].entry[0];
    for i := 0 to RET_DEPTH-1 do
      if i+1 < ret_chan[e].count then
        ret_chan[e].entry[i] := ret_chan[e].entry[i+1];
      end;
    end;
    ret_chan[e].count := ret_chan[e].count - 1;
    undefine ret_chan[e].entry[ret_chan[e].count];

    assert table[e][b.slot].state = BUSY "beat from a slot that the top holds free";
    c := table[e][b.slot].owner;
    assert order[c].count > 0 "beat for a cluster with an empty order queue";
    p := order[c].entry[0];
    assert p.engine = e & p.slot = b.slot "beat from a tile that is not at the head of its order queue";
    assert ret[c].got < ret[c].asked "beat that was not asked for";
    assert ret[c].buf_count < CREDITS "return buffer overflow";

    ret[c].buf[ret[c].buf_count].tile := b.tile;
    ret[c].buf[ret[c].buf_count].beat := b.beat;
    ret[c].buf[ret[c].buf_count].last := b.last;
    ret[c].buf_count := ret[c].buf_count + 1;
    ret[c].got := ret[c].got + 1;

    if FAULT = 3 & ret[c].got = BEATS-1 then
      free_slot(e, b.slot);
    end;

    if b.last then
      assert ret[c].got = BEATS "last beat arrived early";
      order_pop(c);
      ret[c].asked := ret[c].ahead;
      ret[c].ahead := 0;
      ret[c].got := 0;
      if FAULT = 3 then
      elsif FAULT = 1 | !done_view[e][b.slot] then
        free_slot(e, b.slot);
      else
        table[e][b.slot].state := DRAINING;
      end;
    end;
  end;
end;

-- ------------------------------------------------------------
-- Memory test drain
-- ------------------------------------------------------------
-- A frozen cluster never drains, so the memory test is not started
-- in that configuration.

rule "memory test requested"
  bist = BIST_OFF & !frozen
==>
begin
  bist := BIST_DRAIN;
end;

rule "memory test starts"
  bist = BIST_DRAIN & drained()
==>
begin
  for e : engine_t do
    assert engine[e].held_count = 0 "memory test overwrites a held tile";
    assert dsp_chan[e].count = 0 "memory test starts with a dispatch in flight";
    assert ret_chan[e].count = 0 "memory test starts with a beat in flight";
  end;
  bist := BIST_RUN;
end;

rule "memory test ends"
  bist = BIST_RUN
==>
begin
  bist := BIST_OFF;
end;

-- ------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------

invariant "one owner per engine slot"
  forall e : engine_t do forall s : slot_t do
    engine[e].slot[s].state != EMPTY
    -> (table[e][s].state = BUSY & table[e][s].owner = engine[e].slot[s].tile.cluster)
  end end;

invariant "at most one tile in flight per cluster"
  forall c : cluster_t do
    forall e : engine_t do forall s : slot_t do
      (rel_flight[e][s] > 0 & table[e][s].state = BUSY & table[e][s].owner = c)
      -> (order[c].count > 0 & order[c].entry[0].engine = e & order[c].entry[0].slot = s)
    end end
  end;

invariant "credits account for every beat"
  forall c : cluster_t do
    ret[c].credits + ret[c].buf_count + ret[c].asked + ret[c].ahead - ret[c].got = CREDITS
  end;

-- Loss and deadlock. The clusters may stop requesting in any state.
-- From then on every rule but the memory test makes progress, so a
-- state with no rule enabled and a request outstanding is a lost tile
-- or a deadlock, which the checker reports as a deadlock.

rule "clusters stop requesting"
  !stopped
==>
begin
  stopped := true;
end;

rule "every request returned"
  stopped
  & forall c : cluster_t do (frozen & c = 0) | outstanding(c) = 0 end
==>
begin
end;
