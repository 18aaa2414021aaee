const
  SETS: 2;
  WAYS: 2;
  DMA_SIDE: true;                   -- pin table, overflow count, DMA history
  TIMER_SIDE: true;                 -- timer slot and arm history
  FILL_SIDE: true;                  -- set state, forwards and fill clears
  CLEARS: 2;                        -- fill clear table entries
  PIN_ENTRIES: 1;
  PIN_COUNT_MAX: 1;                 -- stands for 63
  OVERFLOW_MAX: 2;
  REAL_PINS_MAX: 2;                 -- pins the DMA side holds at once
  RRPV_MAX: 1;

  -- rule variants, all false for the rules this model checks
  HISTORY_SHORT: false;             -- history misses the op accepted at m+1
  FREE_SLOT_TAKES_MERGED: false;    -- free slot may write a clear that S4 merges
  SKIP_AGAINST_MERGED_ROW: false;   -- S5 skip compares with the row after merges
  ANY_CLEAR_FIRST: false;           -- free slot may write any waiting clear
  SATURATE_PIN_COUNT: false;        -- a pin at the count ceiling is lost

type
  set_t: scalarset(SETS);
  way_t: scalarset(WAYS);
  rrpv_t: 0..RRPV_MAX;
  clear_index_t: 0..CLEARS-1;
  pin_index_t: 0..PIN_ENTRIES-1;

  byte_t: record
    pending: boolean;
    rrpv: rrpv_t;
  end;
  row_t: array [way_t] of byte_t;
  mask_t: array [way_t] of boolean;

  stage_t: record                   -- S1
    valid: boolean;
    set: set_t;
  end;
  masked_stage_t: record            -- S2, S3
    valid: boolean;
    set: set_t;
    dma: mask_t;
    timer: mask_t;
  end;
  s4_t: record
    valid: boolean;
    set: set_t;
    dma: mask_t;
    timer: mask_t;
    row: row_t;                     -- memory data read at the edge into S4
  end;
  result_t: record                  -- S4 result register
    valid: boolean;
    set: set_t;
    row: row_t;
    changed: boolean;
  end;
  write_t: record                   -- full-row write committed at the last edge
    valid: boolean;
    set: set_t;
    row: row_t;
  end;
  clear_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    passed: 0..CLEARS;              -- free write slots given to older clears
  end;
  place_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
  end;
  pin_entry_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    count: 1..PIN_COUNT_MAX;
  end;
  port_op_t: record                 -- DMA or timer port register
    valid: boolean;
    on: boolean;                    -- pin or arm
    set: set_t;
    way: way_t;
  end;

  op_kind_t: enum { NO_OP, PIN, UNPIN, ARM, DISARM, EXPIRE, FILL };
  op_t: record
    kind: op_kind_t;
    set: set_t;
    way: way_t;
  end;
  decision_t: enum { NONE, HIT, MISS };

var
  -- PIPELINE
  s1: stage_t;                      -- S0 only delays the lookup and is left out
  s2, s3: masked_stage_t;
  s4: s4_t;
  result: result_t;
  written: write_t;
  clear_written: clear_t;           -- masked write committed at the last edge
  memory: array [set_t] of row_t;

  -- FILL CLEARS
  fill_port: clear_t;
  clears: array [clear_index_t] of clear_t;   -- oldest first

  -- PINS AND TIMER
  pins: array [pin_index_t] of pin_entry_t;
  overflow: 0..OVERFLOW_MAX;
  dma_port: port_op_t;
  dma_history: array [1..2] of place_t;
  slot: place_t;
  timer_port: port_op_t;
  timer_history: array [1..2] of place_t;

  -- REFERENCE
  architectural: array [set_t] of row_t;
  outstanding: array [set_t] of array [way_t] of boolean;
  real_pins: array [set_t] of array [way_t] of 0..REAL_PINS_MAX;
  armed_now, armed_before: place_t; -- slot after this edge and after the one before

-- HELPERS

procedure ClearPlace(var p: place_t);
begin
  undefine p;
  p.valid := false;
end;

procedure ClearEntry(var c: clear_t);
begin
  undefine c;
  c.valid := false;
end;

procedure ClearPort(var p: port_op_t);
begin
  undefine p;
  p.valid := false;
end;

procedure ApplyClear(var row: row_t; c: clear_t);
begin
  row[c.way].pending := false;
  row[c.way].rrpv := 0;
end;

procedure Mark(var mask: mask_t; p: place_t; s: set_t);
begin
  if p.valid then
    if p.set = s then
      mask[p.way] := true;
    end;
  end;
end;

function ClearsInUse(): 0..CLEARS;
var
  n: 0..CLEARS;
begin
  n := 0;
  for i: clear_index_t do
    if clears[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function PinsHeld(): 0..SETS * WAYS * REAL_PINS_MAX;
var
  n: 0..SETS * WAYS * REAL_PINS_MAX;
begin
  n := 0;
  for s: set_t do
    for w: way_t do
      n := n + real_pins[s][w];
    end;
  end;
  return n;
end;

-- A pin or arm accepted at edge k protects every victim decided after edge
-- k+1. The S4 decision happens at the coming edge d, so the ops that count
-- are those accepted up to d-2, that is all but the one in the port register.
-- An unpin in the port register still counts as a pin, which is stricter
-- than the rule.
function DmaRequired(s: set_t; w: way_t): boolean;
var
  count: 0..REAL_PINS_MAX + 1;
begin
  count := real_pins[s][w];
  if dma_port.valid then
    if dma_port.set = s & dma_port.way = w then
      if dma_port.on then
        count := count - 1;
      else
        count := count + 1;
      end;
    end;
  end;
  return count > 0;
end;

function TimerRequired(s: set_t; w: way_t): boolean;
begin
  if armed_before.valid then
    return armed_before.set = s & armed_before.way = w;
  end;
  return false;
end;

function OpAllowed(op: op_t): boolean;
begin
  switch op.kind
    case NO_OP:
      return true;
    case PIN:
      return DMA_SIDE & PinsHeld() < REAL_PINS_MAX;
    case UNPIN:
      return DMA_SIDE & real_pins[op.set][op.way] > 0;
    case ARM:
      return TIMER_SIDE;
    case DISARM:
      return TIMER_SIDE & armed_now.valid;
    case EXPIRE:
      return TIMER_SIDE & slot.valid & !timer_port.valid;
    case FILL:
      return FILL_SIDE & outstanding[op.set][op.way]
           & ClearsInUse() + (fill_port.valid ? 1 : 0) < CLEARS;
  end;
end;

-- ONE CLOCK EDGE

procedure Edge(lookup: boolean; lookup_set: set_t;
               decision: decision_t; way: way_t;
               op: op_t; late_data: boolean; arbiter: clear_index_t);
var
  row, unmerged, read_data: row_t;
  taken: array [clear_index_t] of boolean;
  any_high, write_busy, collision, found: boolean;
  chosen: 0..CLEARS;
  entry: 0..PIN_ENTRIES;
  n: 0..CLEARS;
  c: clear_t;
  next_clears: array [clear_index_t] of clear_t;
  seen_result, seen_written, seen_patch, seen_repick, seen_late_data,
  seen_dma_history, seen_timer_history, seen_ceiling, seen_full,
  seen_passed, seen_none: boolean;
begin
  -- CHOICES THE STATE ALLOWS
  assume "port op allowed" OpAllowed(op);

  -- clears merged at S4 and the clear given the free write slot
  for i: clear_index_t do
    taken[i] := false;
  end;
  write_busy := false;
  chosen := CLEARS;
  if FILL_SIDE then
    write_busy := result.valid & result.changed;
    if s4.valid then
      for i: clear_index_t do
        if clears[i].valid then
          taken[i] := clears[i].set = s4.set;
        end;
      end;
    end;
    if ANY_CLEAR_FIRST then
      found := false;
      for i: clear_index_t do
        if !write_busy & clears[i].valid & (FREE_SLOT_TAKES_MERGED | !taken[i]) then
          found := true;
        end;
      end;
      if found then
        assume "arbiter picks an eligible clear"
          (clears[arbiter].valid & (FREE_SLOT_TAKES_MERGED | !taken[arbiter]));
        chosen := arbiter;
      else
        assume "arbiter choice unused" arbiter = 0;
      end;
    elsif !write_busy then
      found := false;
      for i: clear_index_t do
        if !found & clears[i].valid & (FREE_SLOT_TAKES_MERGED | !taken[i]) then
          chosen := i;
          found := true;
        end;
      end;
    end;
  end;

  -- read of the row that is written at the same edge, old or new data
  if late_data then
    collision := false;
    if write_busy then
      collision := result.set = s3.set;
    end;
    if chosen != CLEARS then
      collision := collision | clears[chosen].set = s3.set;
    end;
    assume "write at the read edge" collision;
  end;

  -- S4 row: forwards, clear written in the last cycle, merges
  seen_result := false;
  seen_written := false;
  seen_patch := false;
  if s4.valid & FILL_SIDE then
    row := s4.row;
    if result.valid & result.set = s4.set then
      row := result.row;
      seen_result := true;
    elsif written.valid & written.set = s4.set then
      row := written.row;
      seen_written := true;
    end;
    if clear_written.valid then
      if clear_written.set = s4.set then
        assert "a clear written in the last cycle erases a newer fill"
          !outstanding[s4.set][clear_written.way];
        ApplyClear(row, clear_written);
        seen_patch := true;
      end;
    end;
    unmerged := row;
    for i: clear_index_t do
      if taken[i] then
        assert "a merged clear erases a newer fill"
          !outstanding[s4.set][clears[i].way];
        ApplyClear(row, clears[i]);
      end;
    end;
  end;

  -- S4 outcome. A side that is left out masks ways freely.
  if s4.valid then
    switch decision
      case NONE:
        if DMA_SIDE & TIMER_SIDE & FILL_SIDE then
          assume "none only when nothing is eligible"
            overflow > 0
            | forall w: way_t do s4.dma[w] | s4.timer[w] | row[w].pending end;
        end;
      case HIT:
      case MISS:
        if DMA_SIDE then
          assume "pick is not DMA pinned" (!s4.dma[way] & overflow = 0);
        end;
        if TIMER_SIDE then
          assume "pick is not timer pinned" !s4.timer[way];
        end;
        if FILL_SIDE then
          assume "pick is not pending" !row[way].pending;
        end;
    end;
  else
    assume "no outcome without a lookup" (decision = NONE);
  end;

  -- CHECKS AND UPDATE
  seen_none := s4.valid & decision = NONE;
  seen_repick := false;
  seen_late_data := false;
  seen_dma_history := false;
  seen_timer_history := false;
  seen_ceiling := false;
  seen_full := false;
  seen_passed := false;

  if s4.valid & decision = MISS then
    if DMA_SIDE then
      assert "victim is DMA pinned" !DmaRequired(s4.set, way);
    end;
    if TIMER_SIDE then
      assert "victim is timer pinned" !TimerRequired(s4.set, way);
    end;
  end;

  if FILL_SIDE then
    -- S4: data check, search and update
    if s4.valid then
      for i: clear_index_t do
        if taken[i] then
          ApplyClear(architectural[s4.set], clears[i]);
        end;
      end;
      assert "the row seen at S4 equals the architectural set state"
        row = architectural[s4.set];
      switch decision
        case NONE:
        case HIT:
          row[way].rrpv := 0;
        case MISS:
          assert "victim is pending a fill" !outstanding[s4.set][way];
          any_high := false;
          for w: way_t do
            if !row[w].pending & row[w].rrpv = RRPV_MAX then
              any_high := true;
            end;
          end;
          if !any_high then
            for w: way_t do
              row[w].rrpv := RRPV_MAX;
            end;
          end;
          row[way].pending := true;
          row[way].rrpv := 0;
          outstanding[s4.set][way] := true;
          for i: clear_index_t do
            if taken[i] then
              if clears[i].way = way then
                seen_repick := true;
              end;
            end;
          end;
      end;
    end;

    -- S5: full-row write, skipped when unchanged
    if s3.valid then
      read_data := memory[s3.set];
    end;
    if write_busy then
      memory[result.set] := result.row;
      written.valid := true;
      written.set := result.set;
      written.row := result.row;
    else
      undefine written;
      written.valid := false;
    end;
    if s4.valid then
      result.valid := true;
      result.set := s4.set;
      if SKIP_AGAINST_MERGED_ROW then
        result.changed := row != architectural[s4.set];
      else
        result.changed := row != unmerged;
      end;
      result.row := row;
      architectural[s4.set] := row;
    else
      undefine result;
      result.valid := false;
    end;

    -- free write slot
    undefine clear_written;
    clear_written.valid := false;
    if chosen != CLEARS then
      c := clears[chosen];
      ApplyClear(memory[c.set], c);
      if !taken[chosen] then
        ApplyClear(architectural[c.set], c);
      end;
      clear_written := c;
      clear_written.passed := 0;
      -- the clear also patches the forward registers of its set
      if result.valid then
        if result.set = c.set then
          ApplyClear(result.row, c);
        end;
      end;
      if written.valid then
        if written.set = c.set then
          ApplyClear(written.row, c);
        end;
      end;
    end;

    -- clear table: retire, count passes, take the fill port
    n := 0;
    for i: clear_index_t do
      ClearEntry(next_clears[i]);
    end;
    for i: clear_index_t do
      if clears[i].valid & !taken[i] & i != chosen then
        next_clears[n] := clears[i];
        if !write_busy then
          next_clears[n].passed := clears[i].passed + 1;
          assert "a waiting clear is passed over more often than older clears allow"
            next_clears[n].passed < CLEARS;
          seen_passed := true;
        end;
        n := n + 1;
      end;
    end;
    if fill_port.valid then
      next_clears[n] := fill_port;
    end;
    clears := next_clears;
  end;

  -- S3 to S4: memory read, late pin and arm history
  undefine s4;
  s4.valid := false;
  if s3.valid then
    s4.valid := true;
    s4.set := s3.set;
    if FILL_SIDE then
      if late_data then
        read_data := memory[s3.set];
        seen_late_data := true;
      end;
      s4.row := read_data;
    end;
    if DMA_SIDE then
      s4.dma := s3.dma;
      if dma_port.valid & dma_port.on then
        if dma_port.set = s3.set then
          s4.dma[dma_port.way] := true;
        end;
      end;
      Mark(s4.dma, dma_history[1], s3.set);
      if !HISTORY_SHORT & dma_history[2].valid then
        if dma_history[2].set = s3.set then
          seen_dma_history := !s4.dma[dma_history[2].way];
          s4.dma[dma_history[2].way] := true;
        end;
      end;
    end;
    if TIMER_SIDE then
      s4.timer := s3.timer;
      if timer_port.valid & timer_port.on then
        if timer_port.set = s3.set then
          s4.timer[timer_port.way] := true;
        end;
      end;
      Mark(s4.timer, timer_history[1], s3.set);
      if !HISTORY_SHORT & timer_history[2].valid then
        if timer_history[2].set = s3.set then
          seen_timer_history := !s4.timer[timer_history[2].way];
          s4.timer[timer_history[2].way] := true;
        end;
      end;
    end;
  end;

  -- S2 to S3, S1 match of the pin table and the timer slot
  s3 := s2;
  undefine s2;
  s2.valid := false;
  if s1.valid then
    s2.valid := true;
    s2.set := s1.set;
    if DMA_SIDE then
      for w: way_t do
        s2.dma[w] := false;
      end;
      for p: pin_index_t do
        if pins[p].valid then
          if pins[p].set = s1.set then
            s2.dma[pins[p].way] := true;
          end;
        end;
      end;
    end;
    if TIMER_SIDE then
      for w: way_t do
        s2.timer[w] := false;
      end;
      Mark(s2.timer, slot, s1.set);
    end;
  end;
  undefine s1;
  s1.valid := false;
  if lookup then
    s1.valid := true;
    s1.set := lookup_set;
  end;

  -- pin table takes the op accepted at the last edge
  if DMA_SIDE then
    if dma_port.valid then
      entry := PIN_ENTRIES;
      for p: pin_index_t do
        if pins[p].valid then
          if pins[p].set = dma_port.set & pins[p].way = dma_port.way then
            entry := p;
          end;
        end;
      end;
      if dma_port.on then
        if entry != PIN_ENTRIES then
          if pins[entry].count < PIN_COUNT_MAX then
            pins[entry].count := pins[entry].count + 1;
          elsif !SATURATE_PIN_COUNT then
            assert "overflow count range" overflow < OVERFLOW_MAX;
            overflow := overflow + 1;
            seen_ceiling := true;
          end;
        else
          for p: pin_index_t do
            if entry = PIN_ENTRIES & !pins[p].valid then
              entry := p;
            end;
          end;
          if entry != PIN_ENTRIES then
            pins[entry].valid := true;
            pins[entry].set := dma_port.set;
            pins[entry].way := dma_port.way;
            pins[entry].count := 1;
          else
            assert "overflow count range" overflow < OVERFLOW_MAX;
            overflow := overflow + 1;
            seen_full := true;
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
          error "unpin matches no entry and the overflow count is zero";
        end;
      end;
    end;
    dma_history[2] := dma_history[1];
    ClearPlace(dma_history[1]);
    if dma_port.valid & dma_port.on then
      dma_history[1].valid := true;
      dma_history[1].set := dma_port.set;
      dma_history[1].way := dma_port.way;
    end;
  end;

  -- timer slot takes the op accepted at the last edge, or expires
  if TIMER_SIDE then
    if timer_port.valid then
      if timer_port.on then
        slot.valid := true;
        slot.set := timer_port.set;
        slot.way := timer_port.way;
      else
        ClearPlace(slot);
      end;
    end;
    if op.kind = EXPIRE then
      ClearPlace(slot);
    end;
    timer_history[2] := timer_history[1];
    ClearPlace(timer_history[1]);
    if timer_port.valid & timer_port.on then
      timer_history[1].valid := true;
      timer_history[1].set := timer_port.set;
      timer_history[1].way := timer_port.way;
    end;
  end;

  -- transfers at this edge
  ClearEntry(fill_port);
  ClearPort(dma_port);
  ClearPort(timer_port);
  armed_before := armed_now;
  switch op.kind
    case NO_OP:
    case PIN, UNPIN:
      dma_port.valid := true;
      dma_port.on := op.kind = PIN;
      dma_port.set := op.set;
      dma_port.way := op.way;
      if op.kind = PIN then
        real_pins[op.set][op.way] := real_pins[op.set][op.way] + 1;
      else
        real_pins[op.set][op.way] := real_pins[op.set][op.way] - 1;
      end;
    case ARM:
      timer_port.valid := true;
      timer_port.on := true;
      timer_port.set := op.set;
      timer_port.way := op.way;
      armed_now.valid := true;
      armed_now.set := op.set;
      armed_now.way := op.way;
    case DISARM:
      timer_port.valid := true;
      timer_port.on := false;
      ClearPlace(armed_now);
    case EXPIRE:
      ClearPlace(armed_now);
    case FILL:
      fill_port.valid := true;
      fill_port.set := op.set;
      fill_port.way := op.way;
      fill_port.passed := 0;
      outstanding[op.set][op.way] := false;
  end;

  -- COVERS, each also met by a configuration that leaves its side out
  cover "forward from the S4 result" !FILL_SIDE | seen_result;
  cover "forward from the write in flight" !FILL_SIDE | seen_written;
  cover "clear written in the last cycle patched into S4" !FILL_SIDE | seen_patch;
  cover "victim none" seen_none;
  cover "merged clear and the same way picked again" !FILL_SIDE | seen_repick;
  cover "read returns the data written at the same edge" !FILL_SIDE | seen_late_data;
  cover "clear passed over for an older clear" !FILL_SIDE | seen_passed;
  cover "pin accepted at m+1 caught only by the history" !DMA_SIDE | seen_dma_history;
  cover "arm accepted at m+1 caught only by the history" !TIMER_SIDE | seen_timer_history;
  cover "pin at the count ceiling goes to overflow" !DMA_SIDE | seen_ceiling;
  cover "pin table full" !DMA_SIDE | seen_full;
end;

-- INITIAL STATE

startstate
begin
  undefine s1;
  s1.valid := false;
  undefine s2;
  s2.valid := false;
  undefine s3;
  s3.valid := false;
  undefine s4;
  s4.valid := false;
  undefine result;
  result.valid := false;
  undefine written;
  written.valid := false;
  ClearEntry(clear_written);
  ClearEntry(fill_port);
  for i: clear_index_t do
    ClearEntry(clears[i]);
  end;
  for s: set_t do
    for w: way_t do
      memory[s][w].pending := false;
      memory[s][w].rrpv := RRPV_MAX;
      outstanding[s][w] := false;
      real_pins[s][w] := 0;
    end;
  end;
  if !FILL_SIDE then
    undefine memory;
  end;
  architectural := memory;
  for p: pin_index_t do
    undefine pins[p];
    pins[p].valid := false;
  end;
  overflow := 0;
  ClearPort(dma_port);
  ClearPlace(dma_history[1]);
  ClearPlace(dma_history[2]);
  ClearPlace(slot);
  ClearPort(timer_port);
  ClearPlace(timer_history[1]);
  ClearPlace(timer_history[2]);
  ClearPlace(armed_now);
  ClearPlace(armed_before);
end;

-- RULES

-- Each rule is one edge: a lookup or none, the S4 outcome, at most one
-- transfer on the DMA, timer and fill ports, the read data at a collision
-- and, in one variant, the clear arbiter.
ruleset decision: decision_t; way: way_t; late_data: boolean;
        arbiter: clear_index_t do

  ruleset lookup_set: set_t do
    ruleset kind: op_kind_t; set: set_t; target: way_t do
      rule "lookup and a port op"
        (s4.valid | decision = NONE) & (FILL_SIDE & s3.valid | !late_data)
        & (ANY_CLEAR_FIRST | arbiter = 0)
        & (kind = PIN | kind = UNPIN | kind = ARM | kind = FILL)
      ==>
      var
        op: op_t;
      begin
        op.kind := kind;
        op.set := set;
        op.way := target;
        Edge(true, lookup_set, decision, way, op, late_data, arbiter);
      end;
    end;

    ruleset kind: op_kind_t do
      rule "lookup"
        (s4.valid | decision = NONE) & (FILL_SIDE & s3.valid | !late_data)
        & (ANY_CLEAR_FIRST | arbiter = 0)
        & (kind = NO_OP | kind = DISARM | kind = EXPIRE)
      ==>
      var
        op: op_t;
      begin
        undefine op;
        op.kind := kind;
        Edge(true, lookup_set, decision, way, op, late_data, arbiter);
      end;
    end;
  end;

  ruleset kind: op_kind_t; set: set_t; target: way_t do
    rule "port op"
      (s4.valid | decision = NONE) & (FILL_SIDE & s3.valid | !late_data)
      & (ANY_CLEAR_FIRST | arbiter = 0)
      & (kind = PIN | kind = UNPIN | kind = ARM | kind = FILL)
    ==>
    var
      op: op_t;
      no_set: set_t;
    begin
      op.kind := kind;
      op.set := set;
      op.way := target;
      undefine no_set;
      Edge(false, no_set, decision, way, op, late_data, arbiter);
    end;
  end;

  ruleset kind: op_kind_t do
    rule "idle"
      (s4.valid | decision = NONE) & (FILL_SIDE & s3.valid | !late_data)
      & (ANY_CLEAR_FIRST | arbiter = 0)
      & (kind = NO_OP | kind = DISARM | kind = EXPIRE)
    ==>
    var
      op: op_t;
      no_set: set_t;
    begin
      undefine op;
      op.kind := kind;
      undefine no_set;
      Edge(false, no_set, decision, way, op, late_data, arbiter);
    end;
  end;
end;

-- PROPERTIES

invariant "memory equals the architectural set state when no write is in flight"
  !FILL_SIDE | s4.valid | (result.valid & result.changed)
  | forall s: set_t do memory[s] = architectural[s] end;

invariant "a way with an issued fill or a waiting clear is pending"
  !FILL_SIDE
  | ((forall s: set_t do forall w: way_t do
        (outstanding[s][w] -> architectural[s][w].pending)
      end end)
     & (fill_port.valid -> architectural[fill_port.set][fill_port.way].pending)
     & (forall i: clear_index_t do
          (clears[i].valid -> architectural[clears[i].set][clears[i].way].pending)
        end));
