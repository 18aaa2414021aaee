const
  WAYS: 2;
  CONTEXTS: 3;
  IN_FLIGHT: 2;                     -- lookups between the port and S4
  VICTIM_QUEUE: 2;
  MISSES: 2;                        -- misses the tag pipeline keeps open
  PIN_ENTRIES: 1;
  PIN_COUNT_MAX: 1;                 -- stands for 63
  OVERFLOW_MAX: 2;
  DMA_PINS: 2;                      -- pins one DMA engine holds at once
  CLEARS: 1;
  DMA_ENGINE: true;                 -- with false, DMA pins mask ways freely
  TIMER_USER: true;                 -- with false, timer pins mask ways freely

  -- rule variants, all false for the rules this model checks
  SATURATE_PIN_COUNT: false;        -- a pin at the count ceiling is lost
  WINDOW_PROTECTS_IN_FLIGHT: false; -- a window entry must protect early lookups
  IGNORE_VICTIMS: false;            -- DMA engine and timer user do not compare victims

type
  way_t: scalarset(WAYS);
  context_t: scalarset(CONTEXTS);
  mask_t: array [way_t] of boolean;

  tag_state_t: enum { EMPTY, VALID, FILLING };
  tag_t: record
    state: tag_state_t;
    context: context_t;
  end;

  -- WAITING: before the S1 match, EARLY: pins and arms still reach it
  -- through the history (up to edge m+3), LATE: until the S4 decision
  phase_t: enum { WAITING, EARLY, LATE };
  lookup_t: record
    valid: boolean;
    miss: boolean;
    way: way_t;                     -- hit way
    context: context_t;
    phase: phase_t;
    mask: mask_t;                   -- pin and timer mask the engine builds
    dma_required: mask_t;           -- ways the rules require it to skip
    timer_required: mask_t;
    window_late: boolean;           -- window entered after its S1 match
  end;

  victim_t: record
    none: boolean;
    way: way_t;
    context: context_t;             -- for the order check only
  end;

  pin_entry_t: record
    valid: boolean;
    way: way_t;
    count: 1..PIN_COUNT_MAX;
  end;

  slot_state_t: enum { IDLE, ARMED, PINNING };   -- PINNING: always or in window
  slot_t: record
    state: slot_state_t;
    way: way_t;
  end;

  dma_state_t: enum { PIN_SENT, HELD, UNPIN_SENT };
  dma_pin_t: record
    valid: boolean;
    state: dma_state_t;
    way: way_t;
    lost: boolean;                  -- a victim took its context
  end;

  user_state_t: enum { USER_IDLE, ARM_SENT, USER_ARMED, DISARM_SENT };
  user_t: record
    state: user_state_t;
    way: way_t;
    lost: boolean;
  end;

  dma_message_t: record
    valid: boolean;
    pin: boolean;
    way: way_t;
  end;
  timer_message_t: record
    valid: boolean;
    arm: boolean;
    always: boolean;
    way: way_t;
  end;
  fill_message_t: record
    valid: boolean;
    way: way_t;
  end;

var
  -- TAG PIPELINE AND FILL AGENT
  tags: array [way_t] of tag_t;
  misses: array [0..MISSES-1] of context_t;    -- oldest first
  miss_count: 0..MISSES;

  -- PORTS
  lookup_port: lookup_t;
  dma_message: dma_message_t;
  timer_message: timer_message_t;
  fill_message: fill_message_t;

  -- ENGINE
  in_flight: array [0..IN_FLIGHT-1] of lookup_t;   -- oldest first
  victims: array [0..VICTIM_QUEUE-1] of victim_t;
  victim_count: 0..VICTIM_QUEUE;
  pending: mask_t;
  clears: array [0..CLEARS-1] of fill_message_t;
  pins: array [0..PIN_ENTRIES-1] of pin_entry_t;
  overflow: 0..OVERFLOW_MAX;
  slot: slot_t;

  -- DMA ENGINE AND TIMER USER
  dma: array [0..DMA_PINS-1] of dma_pin_t;
  user: user_t;

  -- REFERENCE
  issued: mask_t;                   -- victim decided, fill complete not yet accepted

-- HELPERS

procedure ClearLookup(var l: lookup_t);
begin
  undefine l;
  l.valid := false;
end;

function MissesInFlight(): 0..IN_FLIGHT + 1;
var
  n: 0..IN_FLIGHT + 1;
begin
  n := 0;
  if lookup_port.valid & lookup_port.miss then
    n := n + 1;
  end;
  for i: 0..IN_FLIGHT-1 do
    if in_flight[i].valid & in_flight[i].miss then
      n := n + 1;
    end;
  end;
  return n;
end;

function InFlightCount(): 0..IN_FLIGHT;
var
  n: 0..IN_FLIGHT;
begin
  n := 0;
  for i: 0..IN_FLIGHT-1 do
    if in_flight[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function ContextBusy(c: context_t): boolean;
begin
  for i: 0..MISSES-1 do
    if i < miss_count then
      if misses[i] = c then
        return true;
      end;
    end;
  end;
  for w: way_t do
    if tags[w].state != EMPTY then
      if tags[w].context = c then
        return true;
      end;
    end;
  end;
  return false;
end;

function DmaFree(): 0..DMA_PINS;
var
  n: 0..DMA_PINS;
begin
  n := 0;
  for i: 0..DMA_PINS-1 do
    if !dma[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Ways the rules require a lookup that turns late now to skip: every way
-- with a DMA pin accepted and not unpinned, and the timer slot when it pins
-- by an arm or by a window entered before the lookup's S1 match. An unpin or
-- disarm may take effect at once, so it ends the requirement of late lookups.
function DmaHeld(w: way_t): boolean;
begin
  return exists i: 0..DMA_PINS-1 do
    dma[i].valid & dma[i].state != PIN_SENT & dma[i].way = w
  end;
end;

function TimerHeld(w: way_t; window_late: boolean): boolean;
begin
  if slot.state = PINNING & (WINDOW_PROTECTS_IN_FLIGHT | !window_late) then
    return slot.way = w;
  end;
  return false;
end;

-- TAG PIPELINE

ruleset c: context_t do
  rule "tag pipeline sends a lookup"
    !lookup_port.valid
    & (exists w: way_t do tags[w].state = VALID & tags[w].context = c end
       | (!ContextBusy(c) & miss_count < MISSES))
  ==>
  begin
    undefine lookup_port;
    lookup_port.valid := true;
    lookup_port.context := c;
    lookup_port.miss := true;
    for w: way_t do
      if tags[w].state = VALID & tags[w].context = c then
        lookup_port.miss := false;
        lookup_port.way := w;
      end;
    end;
    if !lookup_port.miss then
      undefine lookup_port.context;
    else
      misses[miss_count] := c;
      miss_count := miss_count + 1;
    end;
  end;
end;

rule "tag pipeline takes a victim"
  victim_count > 0
==>
var
  v: victim_t;
begin
  v := victims[0];
  for i: 0..VICTIM_QUEUE-2 do
    victims[i] := victims[i + 1];
  end;
  undefine victims[VICTIM_QUEUE-1];
  victim_count := victim_count - 1;

  if miss_count = 0 then
    error "victim without an open miss";
  end;
  assert "victims come in the order of the misses" misses[0] = v.context;
  for i: 0..MISSES-2 do
    if i + 1 < miss_count then
      misses[i] := misses[i + 1];
    end;
  end;
  undefine misses[miss_count - 1];
  miss_count := miss_count - 1;

  if !v.none then
    if tags[v.way].state = FILLING then
      error "victim names a way that is being filled";
    end;

    -- the DMA engine and the timer user compare the victim with their ways
    if !IGNORE_VICTIMS then
      for i: 0..DMA_PINS-1 do
        if dma[i].valid then
          if dma[i].way = v.way then
            dma[i].lost := true;
          end;
        end;
      end;
      if user.state != USER_IDLE then
        if user.way = v.way then
          user.lost := true;
        end;
      end;
    end;

    tags[v.way].state := FILLING;
    tags[v.way].context := v.context;
  end;
end;

ruleset w: way_t; ok: boolean do
  rule "fill agent completes a fill"
    tags[w].state = FILLING & !fill_message.valid
  ==>
  begin
    fill_message.valid := true;
    fill_message.way := w;
    if ok then
      tags[w].state := VALID;
    else
      undefine tags[w];
      tags[w].state := EMPTY;
    end;
  end;
end;

-- DMA ENGINE

ruleset w: way_t do
  rule "DMA engine pins a context"
    DMA_ENGINE & tags[w].state = VALID & !dma_message.valid & DmaFree() > 0
  ==>
  var
    placed: boolean;
  begin
    placed := false;
    for i: 0..DMA_PINS-1 do
      if !placed & !dma[i].valid then
        dma[i].valid := true;
        dma[i].state := PIN_SENT;
        dma[i].way := w;
        dma[i].lost := false;
        placed := true;
      end;
    end;
    dma_message.valid := true;
    dma_message.pin := true;
    dma_message.way := w;
  end;
end;

ruleset i: 0..DMA_PINS-1 do
  rule "DMA engine unpins"
    dma[i].valid & dma[i].state = HELD & !dma_message.valid
  ==>
  begin
    dma[i].state := UNPIN_SENT;
    dma_message.valid := true;
    dma_message.pin := false;
    dma_message.way := dma[i].way;
  end;

  -- A DMA transfer that still runs needs its context where it was pinned.
  invariant "DMA engine moves data of a context that was evicted"
    !(dma[i].valid & dma[i].state = HELD & !dma[i].lost)
    | tags[dma[i].way].state = VALID;
end;

-- TIMER USER

ruleset w: way_t; always: boolean do
  rule "timer user arms the slot"
    TIMER_USER & tags[w].state = VALID & user.state = USER_IDLE & !timer_message.valid
  ==>
  begin
    user.state := ARM_SENT;
    user.way := w;
    user.lost := false;
    timer_message.valid := true;
    timer_message.arm := true;
    timer_message.always := always;
    timer_message.way := w;
  end;
end;

rule "timer user disarms the slot"
  user.state = USER_ARMED & !timer_message.valid
==>
begin
  user.state := DISARM_SENT;
  timer_message.valid := true;
  timer_message.arm := false;
  undefine timer_message.always;
  undefine timer_message.way;
end;

invariant "timer user protects a context that was evicted"
  !(user.state = USER_ARMED & !user.lost & slot.state = PINNING)
  | tags[user.way].state = VALID;

-- ENGINE: PORTS

rule "engine accepts a lookup"
  lookup_port.valid & InFlightCount() < IN_FLIGHT
  & victim_count + MissesInFlight() <= VICTIM_QUEUE
==>
var
  n: 0..IN_FLIGHT-1;
begin
  n := InFlightCount();
  in_flight[n] := lookup_port;
  in_flight[n].phase := WAITING;
  in_flight[n].window_late := false;
  ClearLookup(lookup_port);
end;

rule "engine accepts a DMA message"
  dma_message.valid
==>
var
  entry: 0..PIN_ENTRIES;
  done: boolean;
begin
  entry := PIN_ENTRIES;
  for p: 0..PIN_ENTRIES-1 do
    if pins[p].valid then
      if pins[p].way = dma_message.way then
        entry := p;
      end;
    end;
  end;

  if dma_message.pin then
    if entry != PIN_ENTRIES then
      if pins[entry].count < PIN_COUNT_MAX then
        pins[entry].count := pins[entry].count + 1;
      elsif !SATURATE_PIN_COUNT then
        assert "overflow count range" overflow < OVERFLOW_MAX;
        overflow := overflow + 1;
      end;
    else
      for p: 0..PIN_ENTRIES-1 do
        if entry = PIN_ENTRIES & !pins[p].valid then
          entry := p;
        end;
      end;
      if entry != PIN_ENTRIES then
        pins[entry].valid := true;
        pins[entry].way := dma_message.way;
        pins[entry].count := 1;
      else
        assert "overflow count range" overflow < OVERFLOW_MAX;
        overflow := overflow + 1;
      end;
    end;
    -- history: early lookups see the pin
    for i: 0..IN_FLIGHT-1 do
      if in_flight[i].valid then
        if in_flight[i].phase = EARLY then
          in_flight[i].mask[dma_message.way] := true;
        end;
      end;
    end;
    done := false;
    for i: 0..DMA_PINS-1 do
      if !done & dma[i].valid then
        if dma[i].state = PIN_SENT then
          dma[i].state := HELD;
          done := true;
        end;
      end;
    end;
  else
    if entry != PIN_ENTRIES then
      if pins[entry].count > 1 then
        pins[entry].count := pins[entry].count - 1;
      else
        undefine pins[entry];
        pins[entry].valid := false;
      end;
    elsif overflow > 0 then
      overflow := overflow - 1;
    else
      error "unpin with nothing pinned and the overflow count zero";
    end;
    done := false;
    for i: 0..DMA_PINS-1 do
      if !done & dma[i].valid then
        if dma[i].state = UNPIN_SENT then
          undefine dma[i];
          dma[i].valid := false;
          done := true;
        end;
      end;
    end;
    if !DmaHeld(dma_message.way) then
      for i: 0..IN_FLIGHT-1 do
        if in_flight[i].valid then
          if in_flight[i].phase = LATE then
            in_flight[i].dma_required[dma_message.way] := false;
          end;
        end;
      end;
    end;
  end;
  undefine dma_message;
  dma_message.valid := false;
end;

procedure EndArm();
begin
  for i: 0..IN_FLIGHT-1 do
    if in_flight[i].valid then
      if in_flight[i].phase = LATE then
        for w: way_t do
          in_flight[i].timer_required[w] := false;
        end;
      end;
    end;
  end;
end;

rule "engine accepts a timer message"
  timer_message.valid
==>
begin
  EndArm();
  if timer_message.arm then
    slot.way := timer_message.way;
    if timer_message.always then
      slot.state := PINNING;
      -- history: early lookups see the arm
      for i: 0..IN_FLIGHT-1 do
        if in_flight[i].valid then
          if in_flight[i].phase = EARLY then
            in_flight[i].mask[timer_message.way] := true;
            in_flight[i].window_late := false;
          end;
        end;
      end;
    else
      slot.state := ARMED;
    end;
    user.state := USER_ARMED;
  else
    -- a disarm of an idle slot does nothing
    undefine slot;
    slot.state := IDLE;
    undefine user;
    user.state := USER_IDLE;
  end;
  undefine timer_message;
  timer_message.valid := false;
end;

rule "engine accepts a fill complete"
  fill_message.valid & exists i: 0..CLEARS-1 do !clears[i].valid end
==>
var
  placed: boolean;
begin
  if !pending[fill_message.way] then
    error "fill complete for a way that is not pending";
  end;
  for i: 0..CLEARS-1 do
    if clears[i].valid then
      if clears[i].way = fill_message.way then
        error "second fill complete for a way whose clear waits";
      end;
    end;
  end;
  assert "fill complete for a way with no issued victim" issued[fill_message.way];
  issued[fill_message.way] := false;
  placed := false;
  for i: 0..CLEARS-1 do
    if !placed & !clears[i].valid then
      clears[i] := fill_message;
      placed := true;
    end;
  end;
  undefine fill_message;
  fill_message.valid := false;
end;

-- ENGINE: TIME

rule "time reaches the window of the armed slot"
  slot.state = ARMED
==>
begin
  slot.state := PINNING;
  for i: 0..IN_FLIGHT-1 do
    if in_flight[i].valid then
      if in_flight[i].phase != WAITING then
        in_flight[i].window_late := true;
      end;
    end;
  end;
end;

rule "armed slot expires"
  slot.state != IDLE
==>
begin
  EndArm();
  undefine slot;
  slot.state := IDLE;
end;

-- ENGINE: PIPELINE

rule "free write slot writes a waiting clear"
  clears[0].valid
==>
begin
  pending[clears[0].way] := false;
  for i: 0..CLEARS-1 do
    if i < CLEARS-1 then
      clears[i] := clears[i + 1];
    end;
  end;
  undefine clears[CLEARS-1];
  clears[CLEARS-1].valid := false;
end;

ruleset i: 0..IN_FLIGHT-1 do
  rule "S1 match"
    in_flight[i].valid & in_flight[i].phase = WAITING
    & (i = 0 | in_flight[i = 0 ? 0 : i - 1].phase != WAITING)
  ==>
  begin
    in_flight[i].phase := EARLY;
    in_flight[i].window_late := false;
    for w: way_t do
      in_flight[i].mask[w] := false;
    end;
    for p: 0..PIN_ENTRIES-1 do
      if pins[p].valid then
        in_flight[i].mask[pins[p].way] := true;
      end;
    end;
    if slot.state = PINNING then
      in_flight[i].mask[slot.way] := true;
    end;
  end;

  rule "history window closes"
    in_flight[i].valid & in_flight[i].phase = EARLY
    & (i = 0 | in_flight[i = 0 ? 0 : i - 1].phase = LATE)
  ==>
  begin
    in_flight[i].phase := LATE;
    for w: way_t do
      in_flight[i].dma_required[w] := DmaHeld(w);
      in_flight[i].timer_required[w] := TimerHeld(w, in_flight[i].window_late);
    end;
  end;
end;

ruleset w: way_t; pick: boolean do
  rule "S4 decision"
    in_flight[0].valid & in_flight[0].phase = LATE
    & (pick -> in_flight[0].miss)
  ==>
  var
    l: lookup_t;
    v: victim_t;
    eligible: boolean;
  begin
    l := in_flight[0];

    -- merges
    for i: 0..CLEARS-1 do
      if clears[i].valid then
        pending[clears[i].way] := false;
        undefine clears[i];
        clears[i].valid := false;
      end;
    end;

    eligible := overflow = 0
      & exists u: way_t do !l.mask[u] & !pending[u] end;
    if l.miss then
      undefine v;
      v.context := l.context;
      if pick then
        assume "pick is eligible" (overflow = 0 & !l.mask[w] & !pending[w]);
        assert "victim is pinned by a DMA pin" !l.dma_required[w];
        assert "victim is pinned by a timer arm" !l.timer_required[w];
        assert "victim is being filled" !issued[w];
        pending[w] := true;
        issued[w] := true;
        v.none := false;
        v.way := w;
      else
        if DMA_ENGINE & TIMER_USER then
          assume "none only when nothing is eligible" !eligible;
        end;
        v.none := true;
      end;
      victims[victim_count] := v;
      victim_count := victim_count + 1;
    end;

    for i: 0..IN_FLIGHT-2 do
      in_flight[i] := in_flight[i + 1];
    end;
    ClearLookup(in_flight[IN_FLIGHT-1]);
  end;
end;

-- INITIAL STATE

startstate
begin
  for w: way_t do
    undefine tags[w];
    tags[w].state := EMPTY;
    pending[w] := false;
    issued[w] := false;
  end;
  undefine misses;
  miss_count := 0;
  ClearLookup(lookup_port);
  undefine dma_message;
  dma_message.valid := false;
  undefine timer_message;
  timer_message.valid := false;
  undefine fill_message;
  fill_message.valid := false;
  for i: 0..IN_FLIGHT-1 do
    ClearLookup(in_flight[i]);
  end;
  undefine victims;
  victim_count := 0;
  for i: 0..CLEARS-1 do
    undefine clears[i];
    clears[i].valid := false;
  end;
  for p: 0..PIN_ENTRIES-1 do
    undefine pins[p];
    pins[p].valid := false;
  end;
  overflow := 0;
  undefine slot;
  slot.state := IDLE;
  for i: 0..DMA_PINS-1 do
    undefine dma[i];
    dma[i].valid := false;
  end;
  undefine user;
  user.state := USER_IDLE;
end;

-- PROPERTIES

invariant "a way with an issued victim is pending"
  forall w: way_t do issued[w] -> pending[w] end;

invariant "pin table and overflow count cover every pin held"
  overflow > 0
  | forall w: way_t do
      (exists i: 0..DMA_PINS-1 do dma[i].valid & dma[i].state != PIN_SENT & dma[i].way = w end)
      -> (exists p: 0..PIN_ENTRIES-1 do pins[p].valid & pins[p].way = w end)
    end;

liveness "every message drains and the set can return to idle"
  !lookup_port.valid & !dma_message.valid & !timer_message.valid
  & !fill_message.valid & InFlightCount() = 0 & victim_count = 0
  & miss_count = 0 & !clears[0].valid & DmaFree() = DMA_PINS
  & user.state = USER_IDLE & slot.state = IDLE
  & forall w: way_t do tags[w].state != FILLING end;

cover "two misses in flight"
  in_flight[0].valid & in_flight[0].miss & in_flight[1].valid & in_flight[1].miss;
cover "victim queue full" victim_count = VICTIM_QUEUE;
cover "pin after the history window, DMA engine compares"
  !DMA_ENGINE | exists i: 0..DMA_PINS-1 do dma[i].valid & dma[i].lost end;
cover "overflow count in use" !DMA_ENGINE | overflow > 0;
cover "arm after the history window, timer user compares"
  !TIMER_USER | (user.state = USER_ARMED & user.lost);
cover "window entered after the S1 match of a lookup in flight"
  !TIMER_USER | exists i: 0..IN_FLIGHT-1 do in_flight[i].valid & in_flight[i].window_late end;
cover "every way pending" forall w: way_t do pending[w] end;
cover "fill complete waits while the way is hit"
  clears[0].valid & in_flight[0].valid & !in_flight[0].miss;
