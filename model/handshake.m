-- ----------------------------------------------------------------------------
-- handshake.m
-- Register port handshake across reg_clk and clk
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

-- clk runs 7.4 times faster than reg_clk. Any ratio from 3 to 8 core edges per
-- reg_clk period is allowed, so that a change from reg_clk always reaches the
-- core logic within one reg_clk period, as it does at the real ratio.
const
  CORE_EDGES_MIN      : 3;
  CORE_EDGES_MAX      : 8;

  REG_RESET_MIN       : 3;    -- reg_clk edges
  CORE_RESET_MIN_CORE : 4;    -- clk edges
  CORE_RESET_MIN_REG  : 3;    -- reg_clk edges seen during rst_n
  ACK_AFTER_RESET_MAX : 4;    -- reg_clk edges after rst_n asserts
  CORE_RESET_COUNT    : 4;    -- larger of the two above
  FETCH_MAX           : 2;    -- clk edges a window fetch may wait
  WAIT_LIMIT          : 9;    -- reg_clk edges for one transfer
  ID_COUNT            : 3;

-- ============================================================================
-- Types
-- ============================================================================

type
  id_t          : 0..ID_COUNT-1;
  value_t       : 0..ID_COUNT;              -- ID_COUNT is the reset value
  count_t       : 0..2;
  host_state_t  : enum { HOST_IDLE, HOST_REQ, HOST_DROP };
  front_state_t : enum { FRONT_IDLE, FRONT_ARM, FRONT_WAIT, FRONT_DONE };
  core_state_t  : enum { CORE_IDLE, CORE_FETCH, CORE_DONE };

  sync_t : record
    stage1 : boolean;
    stage2 : boolean;
    missed : boolean;
  end;

  request_t : record
    write : boolean;
    id    : id_t;
  end;

  read_data_t : record
    id    : id_t;
    value : value_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- clocks and resets
  core_edges       : 0..CORE_EDGES_MAX;
  reg_reset        : boolean;
  reg_reset_edges  : 0..REG_RESET_MIN;
  core_reset       : boolean;
  core_reset_core  : 0..CORE_RESET_MIN_CORE;
  core_reset_reg   : 0..CORE_RESET_COUNT;

  -- host
  host_state       : host_state_t;
  host_request     : request_t;
  host_next_id     : id_t;
  host_last_write  : value_t;               -- undefined when not known

  -- front end (reg_clk)
  front_state      : front_state_t;
  front_req        : boolean;
  front_seq        : boolean;
  front_held       : request_t;
  reg_ack          : boolean;
  reg_rdata        : read_data_t;
  ack_sync         : sync_t;
  ack_seq_sync     : sync_t;

  -- core (clk)
  core_state       : core_state_t;
  core_fetch       : 0..FETCH_MAX;
  core_ack         : boolean;
  core_ack_seq     : boolean;
  core_rdata       : read_data_t;
  core_value       : value_t;
  req_sync         : sync_t;
  seq_sync         : sync_t;

  -- checks
  executed         : array [id_t] of count_t;
  held_age         : 0..2;                  -- clk edges since front_held changed
  rdata_age        : 0..1;                  -- reg_clk edges since core_rdata changed
  value_cleared    : boolean;               -- rst_n since the last write was done
  wait_edges       : 0..WAIT_LIMIT;
  completed        : boolean;

-- ============================================================================
-- Functions
-- ============================================================================

-- A first flop that samples a changing input may resolve either way, so the
-- output follows the input after two or three receiving edges.
procedure sync_edge(var s : sync_t; input : boolean; late : boolean);
begin
  s.stage2 := s.stage1;
  if s.stage1 != input & late & !s.missed then
    s.missed := true;
  else
    s.stage1 := input;
    s.missed := false;
  end;
end;

procedure sync_clear(var s : sync_t);
begin
  s.stage1 := false;
  s.stage2 := false;
  s.missed := false;
end;

function any_reset() : boolean;
begin
  return reg_reset | core_reset;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "power up in both resets"
  core_edges := 0;
  reg_reset := true;
  reg_reset_edges := 0;
  core_reset := true;
  core_reset_core := 0;
  core_reset_reg := 0;

  host_state := HOST_IDLE;
  undefine host_request;
  host_next_id := 0;
  undefine host_last_write;

  front_state := FRONT_IDLE;
  front_req := false;
  front_seq := false;
  front_held.write := false;
  front_held.id := 0;
  reg_ack := false;
  undefine reg_rdata;
  sync_clear(ack_sync);
  sync_clear(ack_seq_sync);

  core_state := CORE_IDLE;
  undefine core_fetch;
  core_ack := false;
  core_ack_seq := false;
  core_rdata.id := 0;
  core_rdata.value := ID_COUNT;
  core_value := ID_COUNT;
  sync_clear(req_sync);
  sync_clear(seq_sync);

  for i : id_t do
    executed[i] := 0;
  end;
  held_age := 2;
  rdata_age := 1;
  value_cleared := true;
  wait_edges := 0;
  completed := false;
end;

-- ============================================================================
-- Resets
-- ============================================================================

-- The host shares reg_rst_n and abandons its transfer.
rule "reg_rst_n asserts"
  !reg_reset
==>
begin
  reg_reset := true;
  reg_reset_edges := 0;
  if host_state != HOST_IDLE then
    if host_request.write then
      undefine host_last_write;
    end;
  end;
  host_state := HOST_IDLE;
  undefine host_request;
  wait_edges := 0;
  completed := false;
end;

rule "reg_rst_n releases"
  reg_reset & reg_reset_edges >= REG_RESET_MIN
==>
begin
  reg_reset := false;
  undefine reg_reset_edges;
  completed := false;
end;

rule "rst_n asserts"
  !core_reset
==>
begin
  core_reset := true;
  core_reset_core := 0;
  core_reset_reg := 0;
  undefine host_last_write;
  value_cleared := true;
  wait_edges := 0;
  completed := false;
end;

rule "rst_n releases"
  core_reset & core_reset_core >= CORE_RESET_MIN_CORE
             & core_reset_reg >= CORE_RESET_MIN_REG
==>
begin
  core_reset := false;
  undefine core_reset_core;
  undefine core_reset_reg;
  completed := false;
end;

-- ============================================================================
-- Host
-- ============================================================================

ruleset write : boolean do
  rule "host raises reg_req"
    host_state = HOST_IDLE & !reg_reset & !reg_ack
  ==>
  begin
    host_state := HOST_REQ;
    host_request.write := write;
    host_request.id := host_next_id;
    executed[host_next_id] := 0;
    host_next_id := (host_next_id + 1) % ID_COUNT;
    completed := false;
  end;
end;

rule "host drops reg_req"
  host_state = HOST_REQ & reg_ack
==>
begin
  host_state := HOST_DROP;
  completed := false;
end;

rule "host ends transfer"
  host_state = HOST_DROP & !reg_ack
==>
begin
  host_state := HOST_IDLE;
  undefine host_request;
  completed := true;
end;

-- ============================================================================
-- reg_clk edge: front end and ack synchronizers
-- ============================================================================

ruleset late_ack : boolean; late_seq : boolean do
  rule "reg_clk edge"
    core_edges >= CORE_EDGES_MIN
  ==>
  var
    ack_seen     : boolean;
    ack_seq_seen : boolean;
    ack_before   : boolean;
  begin
    ack_seen := ack_sync.stage2;
    ack_seq_seen := ack_seq_sync.stage2;
    ack_before := reg_ack;

    if reg_reset then
      front_state := FRONT_IDLE;
      front_req := false;
      front_seq := false;
      reg_ack := false;
      undefine reg_rdata;
    else
      switch front_state
      case FRONT_IDLE:
        if host_state = HOST_REQ & !ack_seen then
          if core_state != CORE_IDLE & req_sync.stage2 then
            error "new request while the core still holds the previous one";
          end;
          front_held := host_request;
          held_age := 0;
          front_seq := !front_seq;
          front_state := FRONT_ARM;
        end;

      case FRONT_ARM:
        if ack_seen & ack_seq_seen = front_seq then
          error "acknowledge before the request was raised";
        end;
        front_req := true;
        front_state := FRONT_WAIT;

      case FRONT_WAIT:
        if ack_seen & ack_seq_seen = front_seq then
          assert core_rdata.id = front_held.id
            "acknowledge taken for another request";
          assert rdata_age >= 1 "read data sampled while it changes";
          assert !(core_reset & core_reset_reg >= ACK_AFTER_RESET_MAX)
            "acknowledge taken long after rst_n asserted";
          reg_ack := true;
          reg_rdata := core_rdata;
          front_req := false;
          front_state := FRONT_DONE;
        end;

      case FRONT_DONE:
        if host_state != HOST_REQ then
          reg_ack := false;
          front_state := FRONT_IDLE;
        end;
      end;
    end;

    -- host side checks
    if reg_ack & !ack_before then
      if host_state != HOST_REQ then
        error "acknowledge without a request";
      end;
      assert reg_rdata.id = host_request.id "read data of another request";
      if host_request.write then
        assert executed[host_request.id] = 1 "write acknowledged but not done once";
        if value_cleared then
          undefine host_last_write;
        else
          host_last_write := host_request.id;
        end;
      else
        if !isundefined(host_last_write) then
          assert reg_rdata.value = host_last_write "read misses the last write";
        end;
      end;
    end;
    if !reg_ack & ack_before & !reg_reset & host_state != HOST_DROP then
      error "acknowledge dropped while reg_req is high";
    end;

    -- bounded response
    if any_reset() then
      wait_edges := 0;
    elsif (host_state = HOST_REQ & !reg_ack) | (host_state = HOST_DROP & reg_ack) then
      assert wait_edges < WAIT_LIMIT "transfer does not complete";
      wait_edges := wait_edges + 1;
    else
      wait_edges := 0;
    end;

    sync_edge(ack_sync, core_ack, late_ack);
    sync_edge(ack_seq_sync, core_ack_seq, late_seq);

    if reg_reset & reg_reset_edges < REG_RESET_MIN then
      reg_reset_edges := reg_reset_edges + 1;
    end;
    if core_reset & core_reset_reg < CORE_RESET_COUNT then
      core_reset_reg := core_reset_reg + 1;
    end;
    if rdata_age < 1 then
      rdata_age := rdata_age + 1;
    end;
    core_edges := 0;
    completed := false;
  end;
end;

-- ============================================================================
-- clk edge: core handshake and request synchronizers
-- ============================================================================

ruleset late_req : boolean; late_seq : boolean; stall : boolean do
  rule "clk edge"
    core_edges < CORE_EDGES_MAX
  ==>
  var
    req_seen  : boolean;
    seq_seen  : boolean;
    serve     : boolean;
  begin
    req_seen := req_sync.stage2;
    seq_seen := seq_sync.stage2;
    serve := false;

    -- Handshake state survives rst_n while the request is still high, so a
    -- write done just before the reset is acknowledged and not done again.
    if core_reset then
      core_value := ID_COUNT;
      if core_state = CORE_FETCH | !req_seen then
        core_state := CORE_IDLE;
        undefine core_fetch;
      end;
    else
      switch core_state
      case CORE_IDLE:
        if req_seen then
          if stall then
            core_state := CORE_FETCH;
            core_fetch := 1;
          else
            serve := true;
          end;
        end;

      case CORE_FETCH:
        if !req_seen then
          core_state := CORE_IDLE;
          undefine core_fetch;
        elsif stall & core_fetch < FETCH_MAX then
          core_fetch := core_fetch + 1;
        else
          serve := true;
        end;

      case CORE_DONE:
        if !req_seen then
          core_state := CORE_IDLE;
        end;
      end;
    end;

    if serve then
      assert held_age >= 2 "held fields sampled while they change";
      if front_held.write then
        core_value := front_held.id;
        value_cleared := false;
        if executed[front_held.id] < 2 then
          executed[front_held.id] := executed[front_held.id] + 1;
        end;
      end;
      core_rdata.id := front_held.id;
      core_rdata.value := core_value;
      rdata_age := 0;
      core_ack_seq := seq_seen;
      core_state := CORE_DONE;
      undefine core_fetch;
    end;
    core_ack := core_state = CORE_DONE & !core_reset;

    sync_edge(req_sync, front_req, late_req);
    sync_edge(seq_sync, front_seq, late_seq);

    if held_age < 2 then
      held_age := held_age + 1;
    end;
    if core_reset & core_reset_core < CORE_RESET_MIN_CORE then
      core_reset_core := core_reset_core + 1;
    end;
    core_edges := core_edges + 1;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "write done at most once"
  forall i : id_t do executed[i] <= 1 end;

invariant "no acknowledge from the core in reset"
  !(core_reset & core_reset_core >= 1 & core_ack);

invariant "no acknowledge to the host in reset"
  !(reg_reset & reg_reset_edges >= 1 & reg_ack);

liveness "a transfer can always complete"
  completed;
