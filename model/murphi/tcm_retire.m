-- ----------------------------------------------------------------------------
-- tcm_retire.m : completion and retire loop, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================
const
  SLOTS   : 4;
  LANES   : 2;

  -- more tickets than requests can be outstanding
  TICKETS : 5;

type
  Slot       : 0..SLOTS-1;
  SlotCount  : 0..SLOTS;
  WideCount  : 0..SLOTS+2;
  Lane       : 0..LANES-1;
  Ticket     : 0..TICKETS-1;
  Kind       : enum { GATHER, LOAD, STORE };

  -- what the core offers on the load/store port in a cycle
  LsOffer    : enum { LS_NONE, LS_LOAD, LS_STORE };

  -- lane 0 input of a cycle: 0 nothing, 1..SLOTS lane data for slot n-1,
  -- SLOTS+1..2*SLOTS a store ack for slot n-SLOTS-1; lane 1: 0 nothing,
  -- 1..SLOTS lane data for slot n-1
  Lane0Input : 0..2*SLOTS;
  Lane1Input : 0..SLOTS;

-- ============================================================================
-- State
-- ============================================================================
var
  -- ring
  head        : Slot;
  tail        : Slot;
  count       : SlotCount;
  outstanding : SlotCount;
  alloc_ok    : boolean;

  -- kind and tag table, lane bits, lane buffers
  kind        : array [Slot] of Kind;
  tag         : array [Slot] of Ticket;
  lane_bit    : array [Slot] of array [Lane] of boolean;
  lane_buffer : array [Slot] of array [Lane] of Ticket;

  -- lane buffer read stage (address captured, data held on the macro output)
  stage_valid : boolean;
  stage_kind  : Kind;
  stage_tag   : Ticket;
  stage_data  : array [Lane] of Ticket;

  -- response register
  resp_valid  : boolean;
  resp_kind   : Kind;
  resp_tag    : Ticket;
  resp_data   : array [Lane] of Ticket;
  resp_zero   : boolean;

  -- checker: every request carries its acceptance ticket as tag, and its
  -- lane data is that ticket too
  busy        : array [Slot] of boolean;
  owner       : array [Slot] of Ticket;
  next_ticket : Ticket;
  retire_next : Ticket;
  resp_next   : Ticket;

-- ============================================================================
-- Helpers
-- ============================================================================
function in_ring(s : Slot) : boolean;
begin
  return (s + SLOTS - head) % SLOTS < count;
end;

function complete(s : Slot) : boolean;
begin
  return forall l : Lane do lane_bit[s][l] end;
end;

-- a lane write is legal for a slot in the ring whose lane is still open
function data_legal(s : Slot; l : Lane) : boolean;
begin
  return in_ring(s) & kind[s] != STORE & !lane_bit[s][l];
end;

function ack_legal(s : Slot) : boolean;
begin
  return in_ring(s) & kind[s] = STORE & !lane_bit[s][0];
end;

-- ============================================================================
-- Reset
-- ============================================================================
startstate "reset"
begin
  head := 0;
  tail := 0;
  count := 0;
  outstanding := 0;
  alloc_ok := true;
  undefine kind;
  undefine tag;
  for s : Slot do
    for l : Lane do
      lane_bit[s][l] := false;
    end;
    busy[s] := false;
  end;
  undefine owner;
  undefine lane_buffer;
  stage_valid := false;
  undefine stage_kind;
  undefine stage_tag;
  undefine stage_data;
  resp_valid := false;
  undefine resp_kind;
  undefine resp_tag;
  undefine resp_data;
  undefine resp_zero;
  next_ticket := 0;
  retire_next := 0;
  resp_next := 0;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

-- Inputs of the cycle: a gather and a load/store offered by the core, one
-- lane write per lane from the lane write register (the lane arbiters'
-- choice of the edge before), and vc_resp_ready.
ruleset gather_valid : boolean;
        ls_offer     : LsOffer;
        lane0        : Lane0Input;
        lane1        : Lane1Input;
        resp_ready   : boolean do
  rule "clock edge"
    (lane0 >= 1 & lane0 <= SLOTS -> data_legal(lane0 - 1, 0)) &
    (lane0 > SLOTS -> ack_legal(lane0 - SLOTS - 1) & lane1 != lane0 - SLOTS) &
    (lane1 >= 1 -> data_legal(lane1 - 1, 1))
  ==>
  var head_complete    : boolean;
      resp_fire        : boolean;
      stage_moves      : boolean;
      retire           : boolean;
      accept_gather    : boolean;
      accept_ls        : boolean;
      next_count       : SlotCount;
      next_outstanding : WideCount;
      s                : Slot;
  begin
    -- combinational decisions from registered state
    head_complete := count > 0 & complete(head);
    resp_fire := resp_valid & resp_ready;
    stage_moves := stage_valid & (!resp_valid | resp_fire);

    -- Retire waits while both the read stage and the response register
    -- are full and the response is not taken, so vc_resp_ready reaches the
    -- head pointer within the cycle.
    retire := head_complete & (!stage_valid | stage_moves);
    accept_gather := gather_valid & alloc_ok;
    accept_ls := ls_offer != LS_NONE & alloc_ok;

    -- response handshake
    if resp_fire then
      assert resp_tag = resp_next "response out of order or repeated";
      for l : Lane do
        if resp_kind = STORE then
          assert resp_zero "store response carries data";
        else
          assert resp_data[l] = resp_tag "response data of another request";
        end;
      end;
      resp_next := (resp_next + 1) % TICKETS;
    end;

    -- response register
    if stage_moves then
      assert !resp_valid | resp_fire "response register overwritten";
      resp_valid := true;
      resp_kind := stage_kind;
      resp_tag := stage_tag;
      if stage_kind = STORE then
        undefine resp_data;
        resp_zero := true;
      else
        resp_data := stage_data;
        resp_zero := false;
      end;
    elsif resp_fire then
      resp_valid := false;
      undefine resp_kind;
      undefine resp_tag;
      undefine resp_data;
      undefine resp_zero;
    end;

    -- read stage: kind, tag and lane data of the head are taken at retire
    if retire then
      assert tag[head] = retire_next "slot retired out of order";
      retire_next := (retire_next + 1) % TICKETS;
      stage_valid := true;
      stage_kind := kind[head];
      stage_tag := tag[head];
      if kind[head] = STORE then
        undefine stage_data;
      else
        for l : Lane do
          stage_data[l] := lane_buffer[head][l];
        end;
      end;
    elsif stage_moves then
      stage_valid := false;
      undefine stage_kind;
      undefine stage_tag;
      undefine stage_data;
    end;

    -- lane writes of this edge
    if lane0 >= 1 & lane0 <= SLOTS then
      lane_bit[lane0 - 1][0] := true;
      lane_buffer[lane0 - 1][0] := owner[lane0 - 1];
    elsif lane0 > SLOTS then
      lane_bit[lane0 - SLOTS - 1][0] := true;
      lane_bit[lane0 - SLOTS - 1][1] := true;
    end;
    if lane1 >= 1 then
      lane_bit[lane1 - 1][1] := true;
      lane_buffer[lane1 - 1][1] := owner[lane1 - 1];
    end;

    -- head advances and the slot is freed
    if retire then
      assert busy[head] "retired a free slot";
      for l : Lane do
        lane_bit[head][l] := false;
      end;
      undefine kind[head];
      undefine tag[head];
      undefine lane_buffer[head];
      busy[head] := false;
      undefine owner[head];
      head := (head + 1) % SLOTS;
    end;

    -- allocation: the gather takes the tail, the load/store the next slot
    s := tail;
    if accept_gather then
      assert !busy[s] "slot allocated twice";
      busy[s] := true;
      owner[s] := next_ticket;
      kind[s] := GATHER;
      tag[s] := next_ticket;
      next_ticket := (next_ticket + 1) % TICKETS;
      s := (s + 1) % SLOTS;
    end;
    if accept_ls then
      assert !busy[s] "slot allocated twice";
      busy[s] := true;
      owner[s] := next_ticket;
      kind[s] := (ls_offer = LS_LOAD ? LOAD : STORE);
      tag[s] := next_ticket;
      next_ticket := (next_ticket + 1) % TICKETS;
      s := (s + 1) % SLOTS;
    end;
    tail := s;

    -- A request holds its slot until its response is taken, so the ready
    -- counts the read stage and the response register as well as the ring.
    next_count := count;
    next_outstanding := outstanding;
    if accept_gather then
      next_count := next_count + 1;
      next_outstanding := next_outstanding + 1;
    end;
    if accept_ls then
      next_count := next_count + 1;
      next_outstanding := next_outstanding + 1;
    end;
    if retire then
      next_count := next_count - 1;
    end;
    if resp_fire then
      next_outstanding := next_outstanding - 1;
    end;
    assert next_outstanding <= SLOTS "more requests outstanding than slots";
    count := next_count;
    outstanding := next_outstanding;
    alloc_ok := SLOTS - next_outstanding >= 2;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================
invariant "free slots hold no lane bit"
  forall s : Slot do
    !busy[s] -> forall l : Lane do !lane_bit[s][l] end
  end;

invariant "ring matches allocated slots"
  forall s : Slot do
    busy[s] = in_ring(s)
  end & (head + count) % SLOTS = tail;

invariant "every accepted request is in the ring or on its way out"
  (next_ticket + TICKETS - resp_next) % TICKETS = outstanding &
  outstanding = count + (stage_valid ? 1 : 0) + (resp_valid ? 1 : 0);

liveness "every slot responds"
  count = 0 & !stage_valid & !resp_valid;
