package cre_tb_bench_pkg;
  import cre_tb_pkg::*;

  // LIMITS IN CORE CYCLES
  localparam int RESET_SETTLE = 8;       // a reset has acted after 8 cycles of its own clock
  localparam int SWEEP_CYCLES = 256;
  localparam int SWEEP_SLACK  = 24;
  localparam int REG_LAG      = 12;      // an engine event is seen in its register within this
  localparam int CTRL_LAG     = 10;      // a register write is seen by the engine within this
  localparam int AXI_LIMIT    = 600;     // AXI cycles for one access
  localparam int FILL_LIMIT   = 400;     // cycles an offered fill may wait with free write slots
  localparam int EXPIRY_CYCLES = 4;      // one expiry every 4 cycles while several are due
  localparam int EXPIRY_LAG   = 6;       // from a slot falling due to its expiry
  localparam int POOL         = 6144;    // connections of the workload, 12 for each set
  localparam real TB_PERIOD   = 6.4;     // timebase clock, ns

  class cre_bench;
    virtual cre_tb_pins bus;
    real period_ns;
    event tick;

    function new(virtual cre_tb_pins bus, real period_ns);
      this.bus = bus;
      this.period_ns = period_ns;
      define_fields();
    endfunction

    // RUN CONTROL
    string test_name = "workload";
    int unsigned seed = 1;
    longint edge_now = 0;             // core rising edges so far
    int errors = 0;
    bit verbose = 1'b0;
    int trace_set = -1;               // +trace_set=N prints every transfer of set N
    int notes = 0;
    bit finished = 1'b0;
    int time_lag = 24;                // cycles for a time count change to act in the engine
    int resume_lag = 40;              // the same after a timebase reset

    function void finish_run();
      if (finished)
        return;
      finished = 1'b1;
      $display("checks done: %0d errors, %0d notes, %0d core edges, last step: %s", errors, notes, edge_now,
               phase);
      if (errors != 0)
        $display("BENCH FAIL");
      else
        $display("BENCH PASS");
      $finish;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 40)
        $display("ERROR edge %0d: %s", edge_now, text);
      if (errors >= 200)
        finish_run();
    endfunction

    string phase = "bring-up";

    function void set_phase(string name);
      phase = name;
      if (verbose)
        $display("edge %0d: %s", edge_now, name);
    endfunction

    function void note(string text);
      notes++;
      if (notes <= 20)
        $display("note edge %0d: %s", edge_now, text);
    endfunction

    function int random_range(int low, int high);
      return low + int'($urandom % unsigned'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'($urandom % 100) < percent;
    endfunction

    // DOMAIN STATES
    localparam int UP = 0;
    localparam int IN_RESET = 1;
    localparam int SWEEPING = 2;

    int core_state = IN_RESET;
    longint core_reset_edge = 0;
    longint core_release_edge = 0;
    longint core_up_edge = 0;
    int axi_state = IN_RESET;
    longint axi_reset_edge = 0;
    longint axi_release_edge = 0;
    int tb_state = IN_RESET;
    longint tb_reset_edge = -1000;

    // The engine's reset has acted and its sweep is not over
    function bit core_quiet_window(longint at);
      return (core_state == IN_RESET && at >= core_reset_edge + RESET_SETTLE) || core_state == SWEEPING;
    endfunction

    //==========================================================================
    // MODEL
    //==========================================================================

    // CONTROL REGISTERS AS THE ENGINE SEES THEM
    typedef struct {
      longint from;     // may act from this edge
      longint settle;   // acts from this edge
      logic [31:0] value;
    } ctrl_change_t;

    ctrl_change_t ctrl_history[$];
    logic [31:0] ctrl_reg = CTRL_RESET;      // register file copy
    logic [14:0] window_reg [4];
    logic [15:0] ind_addr_reg = '0;
    logic [31:0] ind_data_reg [4];
    bit          ind_data_known [4];
    logic [14:0] window_model [4];           // engine copy
    longint      window_flux_end = 0;

    function void ctrl_change(logic [31:0] value, longint from, longint settle);
      ctrl_change_t change;
      change.from = from;
      change.settle = settle;
      change.value = value;
      ctrl_history.push_back(change);
      while (ctrl_history.size() > 2 && ctrl_history[1].settle + 64 < edge_now)
        void'(ctrl_history.pop_front());
    endfunction

    // CTRL values that may act at edges from first to last
    function void ctrl_values(longint first, longint last, output logic [31:0] values [$]);
      int base;
      values.delete();
      base = 0;
      foreach (ctrl_history[i])
        if (ctrl_history[i].settle <= first)
          base = i;
      for (int i = base; i < ctrl_history.size(); i++)
        if (i == base || ctrl_history[i].from <= last)
          values.push_back(ctrl_history[i].value);
    endfunction

    // hold as the engine sees it at this edge: 0, 1, or -1 while it changes
    function int hold_at(longint at);
      logic [31:0] values [$];
      bit seen0;
      bit seen1;
      ctrl_values(at, at, values);
      seen0 = 1'b0;
      seen1 = 1'b0;
      foreach (values[i])
        if (values[i][0])
          seen1 = 1'b1;
        else
          seen0 = 1'b1;
      if (seen0 && seen1)
        return -1;
      return seen1 ? 1 : 0;
    endfunction

    // SET STATE
    logic [63:0] set_row [512];
    bit          set_unknown [512];
    bit          way_issued [4096];       // a victim was sent and its fill has not acted yet
    int          ambiguous_sets = 0;

    // FILL CLEARS
    typedef struct {
      longint at;
      int set;
      int way;
      bit ok;
      logic [2:0] rrpv;
    } fill_t;

    fill_t fills_waiting[$];               // accepted, not yet applied to the model rows
    fill_t fills_recent[$];                // for messages
    longint clear_edges[$];                // clears not yet certainly retired, for fill_ready
    int clear_sets[$];

    function void apply_fills(longint last);
      while (fills_waiting.size() != 0 && fills_waiting[0].at <= last) begin
        fill_t fill;
        fill = fills_waiting.pop_front();
        set_row[fill.set][8 * fill.way +: 8] = filled_byte(fill.ok, fill.rrpv);
        way_issued[8 * fill.set + fill.way] = 1'b0;
      end
    endfunction

    // PIN SOURCES
    // A source that pins a way has a history of changes. A rise from a pin or arm acts in
    // every victim decided two edges or more after it. A fall may act from the next edge and
    // acts at the fifth. A fuzzy change may act from the next edge and acts after its end.
    typedef struct {
      longint at;
      bit value;
      bit fuzzy;
      longint fuzzy_end;
    } change_t;

    // 0 not acting at edge d, 1 may act, 2 acts
    function int change_state(change_t change, bit rise, bit rise_soft, longint d);
      if (change.fuzzy)
        return d <= change.at ? 0 : (d <= change.fuzzy_end ? 1 : 2);
      if (rise) begin
        if (rise_soft)
          return d <= change.at ? 0 : (d == change.at + 1 ? 1 : 2);
        return d >= change.at + 2 ? 2 : 0;
      end
      return d <= change.at ? 0 : (d <= change.at + 4 ? 1 : 2);
    endfunction

    // Whether a source pins at decision edge d, for sure and possibly
    function void evaluate_changes(bit base, change_t changes [$], bit rise_soft, longint d,
                                             output bit sure, output bit possible);
      bit current;
      bit maybe_on;
      bit maybe_off;
      bit previous;
      current = base;
      previous = base;
      maybe_on = 1'b0;
      maybe_off = 1'b0;
      foreach (changes[i]) begin
        int state;
        if (changes[i].value == previous)
          continue;
        state = change_state(changes[i], changes[i].value, rise_soft, d);
        previous = changes[i].value;
        if (state == 2) begin
          current = changes[i].value;
          maybe_on = 1'b0;
          maybe_off = 1'b0;
        end else if (state == 1) begin
          if (changes[i].value)
            maybe_on = 1'b1;
          else
            maybe_off = 1'b1;
        end
      end
      sure = current && !maybe_off;
      possible = current || maybe_on;
    endfunction

    // DMA PIN TABLE
    int          pin_count [4096];
    int          pin_entries = 0;
    int          overflow_count = 0;
    logic [7:0]  pin_engine [8];
    bit          dma_base [4096];
    change_t     dma_changes [int][$];
    bit          overflow_base = 1'b0;
    change_t     overflow_changes[$];

    function void overflow_log(bit value, longint at);
      change_t change;
      change.at = at;
      change.value = value;
      change.fuzzy = 1'b0;
      change.fuzzy_end = at;
      overflow_changes.push_back(change);
    endfunction

    function void dma_log(int key, bit value, longint at);
      change_t change;
      change.at = at;
      change.value = value;
      change.fuzzy = 1'b0;
      change.fuzzy_end = at;
      dma_changes[key].push_back(change);
    endfunction

    function void dma_evaluate(int key, longint d, output bit sure, output bit possible);
      if (!dma_changes.exists(key)) begin
        sure = dma_base[key];
        possible = dma_base[key];
        return;
      end
      while (dma_changes[key].size() != 0 && change_state(dma_changes[key][0], dma_changes[key][0].value, 1'b0, d) == 2) begin
        dma_base[key] = dma_changes[key][0].value;
        void'(dma_changes[key].pop_front());
      end
      evaluate_changes(dma_base[key], dma_changes[key], 1'b0, d, sure, possible);
      if (dma_changes[key].size() == 0)
        dma_changes.delete(key);
    endfunction

    function void overflow_evaluate(longint d, output bit sure, output bit possible);
      while (overflow_changes.size() != 0 && change_state(overflow_changes[0], overflow_changes[0].value, 1'b1, d) == 2) begin
        overflow_base = overflow_changes[0].value;
        void'(overflow_changes.pop_front());
      end
      evaluate_changes(overflow_base, overflow_changes, 1'b1, d, sure, possible);
    endfunction

    // TIMER SLOTS
    localparam int SLOTS = 48;
    // Model arrays are rounded up to a power of two because Verilator 5.046 loses the earlier
    // entries of a queue pushed in an array of queues of 48.
    localparam int SLOT_ROWS = 1 << $clog2(SLOTS);

    typedef struct {
      bit armed;
      logic [15:0] deadline;
      logic [8:0] set;
      logic [2:0] way;
      logic [1:0] window;
      bit steady;
    } slot_t;

    typedef struct {
      longint at;
      bit on;
      logic [11:0] target;   // set and way
      bit fuzzy;
      longint fuzzy_end;
    } slot_change_t;

    slot_t        slot [SLOT_ROWS];
    bit           slot_base_on [SLOT_ROWS];
    logic [11:0]  slot_base_target [SLOT_ROWS];
    slot_change_t slot_changes [SLOT_ROWS][$];
    logic [15:0]  now_model = '0;          // engine time once settled
    logic [15:0]  last_good = '0;
    longint       time_flux_end = 0;
    longint       expiry_backlog = 0;      // latest edge at which a pending expiry may act
    bit           time_suspended = 1'b0;
    bit           alive_model = 1'b0;
    bit           tb_resume_pending = 1'b0;
    int           expiry_slack = 0;        // expiries that may or may not have been counted
    longint       slot_expiry_edge [SLOT_ROWS]; // latest edge at which the slot's expiry may act
    longint       jump_flux_end = 0;
    bit           time_started = 1'b0;     // a time was taken since the core reset
    int           flux_lag_now = 0;        // register lag asked by events of this cycle

    function int slot_distance(int number);
      logic [15:0] difference;
      difference = slot[number].deadline - now_model;
      return int'($signed(difference));
    endfunction

    function bit slot_pins(int number, output logic [11:0] target);
      target = {slot[number].set, slot[number].way};
      if (!slot[number].armed)
        return 1'b0;
      return slot[number].steady || slot_distance(number) <= int'(window_model[slot[number].window]);
    endfunction

    function void slot_last(int number, output bit on, output logic [11:0] target);
      int size;
      size = slot_changes[number].size();
      if (size == 0) begin
        on = slot_base_on[number];
        target = slot_base_target[number];
      end else begin
        on = slot_changes[number][size - 1].on;
        target = slot_changes[number][size - 1].target;
      end
    endfunction

    // Log the slot's pin if it differs from the last one logged
    function void slot_log(int number, longint at, bit fuzzy, longint fuzzy_end);
      bit on;
      bit last_on;
      logic [11:0] target;
      logic [11:0] last_target;
      slot_change_t change;
      on = slot_pins(number, target);
      slot_last(number, last_on, last_target);
      if (on == last_on && (!on || target == last_target))
        return;
      change.at = at;
      change.on = on;
      change.target = target;
      change.fuzzy = fuzzy;
      change.fuzzy_end = fuzzy_end;
      slot_changes[number].push_back(change);
    endfunction

    // Pins of one slot in one set at decision edge d
    function void slot_evaluate(int number, logic [8:0] set, longint d,
                                          output logic [7:0] sure, output logic [7:0] possible);
      bit mentioned;
      sure = '0;
      possible = '0;
      while (slot_changes[number].size() != 0) begin
        slot_change_t first;
        change_t as_change;
        first = slot_changes[number][0];
        as_change.at = first.at;
        as_change.fuzzy = first.fuzzy;
        as_change.fuzzy_end = first.fuzzy_end;
        // both the fall of the old target and the rise of the new one must have acted
        if (change_state(as_change, 1'b1, 1'b0, d) != 2 || change_state(as_change, 1'b0, 1'b0, d) != 2)
          break;
        slot_base_on[number] = first.on;
        slot_base_target[number] = first.target;
        void'(slot_changes[number].pop_front());
      end
      mentioned = slot_base_on[number] && slot_base_target[number][11:3] == set;
      foreach (slot_changes[number][i])
        if (slot_changes[number][i].on && slot_changes[number][i].target[11:3] == set)
          mentioned = 1'b1;
      if (!mentioned)
        return;
      for (int w = 0; w < 8; w++) begin
        change_t changes [$];
        bit base;
        bit way_sure;
        bit way_possible;
        logic [11:0] target;
        target = {set, 3'(w)};
        base = slot_base_on[number] && slot_base_target[number] == target;
        foreach (slot_changes[number][i]) begin
          change_t change;
          change.at = slot_changes[number][i].at;
          change.value = slot_changes[number][i].on && slot_changes[number][i].target == target;
          change.fuzzy = slot_changes[number][i].fuzzy;
          change.fuzzy_end = slot_changes[number][i].fuzzy_end;
          changes.push_back(change);
        end
        evaluate_changes(base, changes, 1'b0, d, way_sure, way_possible);
        sure[w] = way_sure;
        possible[w] = way_possible;
      end
    endfunction

    // COUNTERS AND DERIVED REGISTERS
    logic [31:0] counter [COUNTERS];
    bit          counter_known [COUNTERS];
    int          counter_slack [COUNTERS];   // the register may read this much above the model

    typedef struct {
      longint at;
      longint settle;     // the previous value may still be read until this edge
      logic [31:0] value;
    } reg_change_t;

    reg_change_t reg_history [int][$];

    function void count(int number, int amount = 1);
      longint sum;
      sum = longint'(counter[number]) + amount;
      counter[number] = sum > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(sum);
    endfunction

    // ESTIMATE, PREDICTOR AND SAMPLER MEMORIES
    logic [127:0] est_row [4][256];
    logic [3:0]   est_unknown [4][256];
    logic [63:0]  pred_row [2][256];
    bit           pred_unknown [2][256];
    logic [63:0]  samp_row [64];
    bit           samp_unknown [64];
    bit           trained = 1'b0;           // predictor counters may have left their initial value
    int           lookup_index = 0;         // accepted lookups since the core reset
    int           drop_plan_keep [4];       // updates of a bank known to be queued, then
    int           drop_plan_drop [4];       // updates known to be dropped
    bit           drop_plan_active = 1'b0;
    int           bank_backlog [4];         // rough write-back queue fill, for the no-drop guarantee
    logic [2:0]   bank_reads [4];
    bit           bank_read_now [4];
    bit           est_exact = 1'b1;

    // DECISIONS
    typedef struct {
      longint m;
      logic [47:0] data;
      bit evaluated;
      logic [7:0] pin_sure;
      logic [7:0] pin_possible;
      bit overflow_sure;
      bit overflow_possible;
      logic [7:0] insert_allowed;
      logic [13:0] signature;
      bit signature_known;
    } decision_t;

    typedef struct {
      longint at;
      logic [15:0] data;
    } seen_victim_t;

    decision_t    decisions[$];
    longint       miss_edges[$];            // acceptance edges of misses whose victim is not sent
    int           miss_sets[$];
    seen_victim_t seen_victims[$];
    longint       last_victim_edge = -10;
    longint       last_lookup_edge = -1000;
    longint       last_fill_edge = -1000;
    int           victims_sent = 0;
    int           latency_max = 0;
    bit           fill_check_off = 1'b0;

    int           miss_tags[$];

    function void model_clear_engine();
      for (int s = 0; s < 512; s++) begin
        set_row[s] = SET_ROW_INITIAL;
        set_unknown[s] = 1'b0;
      end
      for (int k = 0; k < 4096; k++) begin
        way_issued[k] = 1'b0;
        pin_count[k] = 0;
        dma_base[k] = 1'b0;
      end
      dma_changes.delete();
      overflow_changes.delete();
      overflow_base = 1'b0;
      pin_entries = 0;
      overflow_count = 0;
      for (int e = 0; e < 8; e++)
        pin_engine[e] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        slot[i] = '{default: '0};
        slot_base_on[i] = 1'b0;
        slot_base_target[i] = '0;
        slot_changes[i].delete();
        slot_expiry_edge[i] = -10;
      end
      fills_waiting.delete();
      clear_edges.delete();
      clear_sets.delete();
      decisions.delete();
      miss_edges.delete();
      miss_sets.delete();
      miss_tags.delete();
      seen_victims.delete();
      for (int c = 0; c < COUNTERS; c++) begin
        counter[c] = '0;
        counter_known[c] = 1'b1;
        counter_slack[c] = 0;
      end
      for (int b = 0; b < 4; b++) begin
        for (int r = 0; r < 256; r++) begin
          est_row[b][r] = '0;
          est_unknown[b][r] = '0;
        end
        drop_plan_keep[b] = 0;
        drop_plan_drop[b] = 0;
        bank_backlog[b] = 0;
        bank_reads[b] = '0;
        bank_read_now[b] = 1'b0;
      end
      for (int b = 0; b < 2; b++)
        for (int r = 0; r < 256; r++) begin
          pred_row[b][r] = {32{2'b01}};
          pred_unknown[b][r] = 1'b0;
        end
      for (int r = 0; r < 64; r++) begin
        samp_row[r] = '0;
        samp_unknown[r] = 1'b0;
      end
      trained = 1'b0;
      lookup_index = 0;
      est_exact = 1'b1;
      now_model = '0;
      last_good = '0;
      time_started = 1'b0;
      expiry_slack = 0;
      expiry_backlog = 0;
    endfunction

    function void model_reset_registers(longint from, longint settle);
      ctrl_reg = CTRL_RESET;
      window_reg[0] = 15'h0100;
      window_reg[1] = 15'h0400;
      window_reg[2] = 15'h1000;
      window_reg[3] = 15'h4000;
      ind_addr_reg = '0;
      for (int i = 0; i < 4; i++) begin
        ind_data_reg[i] = '0;
        ind_data_known[i] = 1'b1;
      end
      ctrl_change(CTRL_RESET, from, settle);
    endfunction

    // ENGINE TIME
    function void note_lag(int lag);
      if (lag > flux_lag_now)
        flux_lag_now = lag;
    endfunction

    function void expire(int number, longint at, int lag);
      longint latest;
      // the tree may take a few cycles for each expiry
      latest = at + lag;
      if (latest <= expiry_backlog + EXPIRY_CYCLES)
        latest = expiry_backlog + EXPIRY_CYCLES;
      expiry_backlog = latest;
      slot_expiry_edge[number] = latest;
      slot[number].armed = 1'b0;
      slot_log(number, at, 1'b1, latest + 5);
      count(CTR_EXPIRIES);
      note_lag(int'(latest - at) + REG_LAG);
    endfunction

    // Expire every due slot, least distance first
    function void expire_due(longint at, int lag);
      int order [$];
      if (time_suspended)
        return;
      for (int i = 0; i < SLOTS; i++)
        if (slot[i].armed && slot_distance(i) <= 0)
          order.push_back(i);
      // least distance first, then the lowest slot
      for (int i = 1; i < order.size(); i++)
        for (int j = i; j > 0 && slot_distance(order[j]) < slot_distance(order[j - 1]); j--) begin
          int swap;
          swap = order[j];
          order[j] = order[j - 1];
          order[j - 1] = swap;
        end
      foreach (order[i])
        expire(order[i], at, lag);
    endfunction

    function void slots_relog(longint at, longint fuzzy_end);
      for (int i = 0; i < SLOTS; i++)
        slot_log(i, at, 1'b1, fuzzy_end);
    endfunction

    // The first time taken after a core reset starts the count
    function void time_start(logic [15:0] value, longint at, int lag);
      now_model = value;
      last_good = value;
      time_started = 1'b1;
      slots_relog(at, at + lag + 5);
      expire_due(at, lag);
      time_flux_end = at + lag;
      jump_flux_end = at + lag;
      note_lag(lag + REG_LAG);
    endfunction

    function void time_jump(logic [15:0] value, longint at, int lag);
      now_model = value;
      last_good = value;
      for (int i = 0; i < SLOTS; i++)
        slot[i].armed = 1'b0;
      slots_relog(at, at + lag + 5);
      count(CTR_TIME_JUMPS);
      time_flux_end = at + lag;
      jump_flux_end = at + lag;
      note_lag(lag + REG_LAG);
    endfunction

    // A new count reaches the engine
    function void time_input(logic [15:0] value, int lag);
      logic [15:0] step;
      if (!time_started) begin
        time_start(value, edge_now, lag);
        return;
      end
      step = value - last_good;
      if (step == 16'd0)
        return;
      if (step == 16'd1) begin
        now_model = value;
        last_good = value;
        time_flux_end = edge_now + lag;
        slots_relog(edge_now, edge_now + lag + 5);
        expire_due(edge_now, lag);
        note_lag(lag + REG_LAG);
      end else
        time_jump(value, edge_now, lag);
    endfunction

    // WINDOWS
    function void windows_change(longint at, longint settle);
      for (int i = 0; i < 4; i++)
        window_model[i] = window_reg[i];
      window_flux_end = settle + 4;
      slots_relog(at, window_flux_end + 5);
    endfunction

    //==========================================================================
    // ACCEPTED TRANSFERS
    //==========================================================================

    // Estimate update of one accepted lookup
    function void estimate_lookup(logic [23:0] conn, logic [6:0] length, logic [3:0] class_id,
                                  output logic [13:0] signature, output bit signature_known);
      logic [11:0] index;
      int bank;
      int row;
      int entry;
      logic [31:0] old;
      logic [7:0] epoch;
      index = estimate_index(conn);
      bank = int'(index[1:0]);
      row = int'(index[9:2]);
      entry = int'(index[11:10]);
      epoch = 8'(lookup_index / 64);
      bank_read_now[bank] = 1'b1;
      signature = '0;
      signature_known = 1'b0;
      if (drop_plan_active && drop_plan_keep[bank] == 0 && drop_plan_drop[bank] > 0) begin
        drop_plan_drop[bank]--;
        count(CTR_EST_DROP0 + bank);
        return;
      end
      if (drop_plan_active && drop_plan_keep[bank] > 0)
        drop_plan_keep[bank]--;
      old = est_row[bank][row][32 * entry +: 32];
      est_row[bank][row][32 * entry +: 32] = estimate_update(old, conn, length, epoch);
      signature = {class_id, est_row[bank][row][32 * entry + 23 -: 5], est_row[bank][row][32 * entry + 31 -: 5]};
      signature_known = !est_unknown[bank][row][entry];
      // the 64th lookup may or may not see its own epoch step
      if (lookup_index % 64 == 63 || !est_exact)
        est_unknown[bank][row][entry] = 1'b1;
    endfunction

    function void accept_lookup(logic [47:0] data, longint at);
      decision_t decision;
      logic [8:0] set;
      logic [31:0] values [$];
      logic [13:0] signature;
      bit signature_known;
      set = data[8:0];
      if (int'(set) == trace_set)
        $display("edge %0d: lookup of set %0d, hit %0d way %0d, row %016h", at, set, data[9], data[12:10],
                 set_row[set]);
      count(CTR_LOOKUPS);
      if (!data[9])
        count(CTR_MISSES);
      estimate_lookup(data[36:13], data[47:41], data[40:37], signature, signature_known);
      lookup_index++;
      last_lookup_edge = at;
      ctrl_values(at, at + 8, values);
      if (set[3:0] == 4'd0 && !predictor_exact)
        foreach (values[i])
          if (values[i][5]) begin
            trained = 1'b1;
            counter_known[CTR_PRED_DROP] = 1'b0;
            counter_known[CTR_SAMPLE_DROP] = 1'b0;
            samp_unknown[{set[8:4], 1'b0}] = 1'b1;
            samp_unknown[{set[8:4], 1'b1}] = 1'b1;
          end
      if (trained && !predictor_exact)
        for (int b = 0; b < 2; b++)
          for (int r = 0; r < 256; r++)
            pred_unknown[b][r] = 1'b1;
      decision = '{default: '0};
      decision.m = at;
      decision.data = data;
      decision.signature = signature;
      decision.signature_known = signature_known;
      decisions.push_back(decision);
      if (!data[9]) begin
        miss_edges.push_back(at);
        miss_sets.push_back(int'(set));
      end
    endfunction

    function void accept_dma(logic [15:0] data, longint at);
      int key;
      int engine;
      if (int'(data[8:0]) == trace_set)
        $display("edge %0d: %s of set %0d way %0d", at, data[12] ? "pin" : "unpin", data[8:0], data[11:9]);
      key = 8 * int'(data[8:0]) + int'(data[11:9]);
      engine = int'(data[15:13]);
      if (data[12]) begin
        pin_engine[engine] = pin_engine[engine] + 8'd1;
        if (pin_count[key] > 0 && pin_count[key] < 63)
          pin_count[key]++;
        else if (pin_count[key] == 0 && pin_entries < 32) begin
          pin_count[key] = 1;
          pin_entries++;
          dma_log(key, 1'b1, at);
        end else begin
          overflow_count++;
          if (overflow_count == 1)
            overflow_log(1'b1, at);
        end
      end else begin
        pin_engine[engine] = pin_engine[engine] - 8'd1;
        if (pin_count[key] > 0) begin
          pin_count[key]--;
          if (pin_count[key] == 0) begin
            pin_entries--;
            dma_log(key, 1'b0, at);
          end
        end else if (overflow_count > 0) begin
          overflow_count--;
          if (overflow_count == 0)
            overflow_log(1'b0, at);
        end else
          count(CTR_UNPIN_ERRORS);
      end
    endfunction

    function void accept_fill(logic [15:0] data, longint at);
      fill_t fill;
      if (int'(data[8:0]) == trace_set)
        $display("edge %0d: fill of set %0d way %0d, ok %0d rrpv %0d", at, data[8:0], data[11:9], data[12],
                 data[15:13]);
      fill.at = at;
      fill.set = int'(data[8:0]);
      fill.way = int'(data[11:9]);
      fill.ok = data[12];
      fill.rrpv = data[15:13];
      fills_waiting.push_back(fill);
      fills_recent.push_back(fill);
      if (fills_recent.size() > 64)
        void'(fills_recent.pop_front());
      clear_edges.push_back(at);
      clear_sets.push_back(fill.set);
      last_fill_edge = at;
    endfunction

    function void accept_timer(logic [39:0] data, longint at);
      int number;
      bit fuzzy;
      bit pins_now;
      bit pins_before;
      logic [11:0] target;
      longint fuzzy_end;
      number = int'(data[23:16]);
      if (int'(data[33:25]) == trace_set)
        $display("edge %0d: %s of slot %0d for set %0d way %0d, deadline %04h, time %04h", at,
                 data[24] ? "arm" : "disarm", number, data[33:25], data[36:34], data[15:0], now_model);
      if (number >= SLOTS) begin
        count(CTR_TIMER_ERRORS);
        return;
      end
      // an expiry of this slot may still be on its way, and then it is not counted
      if (at <= slot_expiry_edge[number] + 1)
        expiry_slack++;
      if (data[24]) begin
        slot[number].armed = 1'b1;
        slot[number].deadline = data[15:0];
        slot[number].set = data[33:25];
        slot[number].way = data[36:34];
        slot[number].window = data[38:37];
        slot[number].steady = data[39];
        // a window pin is uncertain while the time or the windows are changing
        fuzzy = 1'b0;
        fuzzy_end = at;
        if (!slot[number].steady && (at < time_flux_end || at < window_flux_end)) begin
          pins_now = slot_pins(number, target);
          now_model = now_model - 16'd1;
          pins_before = slot_pins(number, target);
          now_model = now_model + 16'd1;
          fuzzy = pins_now != pins_before || at < window_flux_end;
          fuzzy_end = (time_flux_end > window_flux_end ? time_flux_end : window_flux_end) + 5;
        end
        slot_log(number, at, fuzzy, fuzzy_end);
        if (slot_distance(number) <= 0 && !time_suspended)
          expire(number, at, EXPIRY_LAG);
      end else if (slot[number].armed) begin
        slot[number].armed = 1'b0;
        slot_log(number, at, 1'b0, at);
      end
      if (expiry_slack != 0)
        counter_known[CTR_EXPIRIES] = 1'b0;
    endfunction

    //==========================================================================
    // PREDICTOR AND SAMPLER
    //==========================================================================

    // With predictor_exact set, the counters and the sampler history are followed exactly. Tests
    // set it only while no training update can be dropped.
    bit     predictor_exact = 1'b0;
    longint last_training_edge = -1000;
    bit     trained_rows [int];
    int     exact_inserts = 0;
    int     training_updates = 0;

    function logic [1:0] predictor_counter(logic [13:0] signature);
      return pred_row[signature[0]][signature[8:1]][2 * signature[13:9] +: 2];
    endfunction

    function void train(logic [13:0] signature, bit up, longint at);
      logic [1:0] value;
      value = predictor_counter(signature);
      if (up && value != 2'd3)
        value++;
      if (!up && value != 2'd0)
        value--;
      pred_row[signature[0]][signature[8:1]][2 * signature[13:9] +: 2] = value;
      last_training_edge = at;
      training_updates++;
      trained = 1'b1;
      trained_rows[{signature[0], signature[8:1]}] = 1'b1;
    endfunction

    // The predictor is on for a decision at edge d whatever the timing of CTRL writes
    function bit predictor_on(longint d);
      logic [31:0] values [$];
      ctrl_values(d - 6, d, values);
      foreach (values[i])
        if (!values[i][1])
          return 1'b0;
      return 1'b1;
    endfunction

    function logic [2:0] insert_of_counter(logic [1:0] value);
      case (value)
        2'd0: return 3'd7;
        2'd1: return 3'd6;
        2'd2: return 3'd4;
        default: return 3'd2;
      endcase
    endfunction

    // Sampler update of a resolved lookup of a sampled set
    function void sample_lookup(decision_t decision, bit none, logic [2:0] way);
      logic [8:0] set;
      logic [5:0] row;
      logic [15:0] entry;
      logic [31:0] values [$];
      bit enabled;
      bit disabled;
      longint d;
      set = decision.data[8:0];
      if (!predictor_exact || set[3:0] != 4'd0)
        return;
      d = decision.m + 5;
      ctrl_values(d - 6, d + 2, values);
      enabled = 1'b0;
      disabled = 1'b0;
      foreach (values[i])
        if (values[i][5])
          enabled = 1'b1;
        else
          disabled = 1'b1;
      if (enabled && disabled) begin
        fail("the bench changed CTRL.sampler_enable during exact predictor checks");
        return;
      end
      if (!enabled)
        return;
      if (decision.data[9])
        way = decision.data[12:10];
      else if (none)
        return;
      row = {set[8:4], way[2]};
      entry = samp_row[row][16 * way[1:0] +: 16];
      if (!decision.signature_known && !decision.data[9]) begin
        fail("a sampled miss has an estimate the bench does not know");
        return;
      end
      if (decision.data[9]) begin
        if (entry[15] && !entry[14]) begin
          entry[14] = 1'b1;
          train(entry[13:0], 1'b1, d);
        end
      end else begin
        if (entry[15] && !entry[14])
          train(entry[13:0], 1'b0, d);
        entry = {1'b1, 1'b0, decision.signature};
      end
      samp_row[row][16 * way[1:0] +: 16] = entry;
    endfunction

    //==========================================================================
    // DECISIONS
    //==========================================================================

    // Insertion values allowed for a miss decided at edge d
    function logic [7:0] insert_allowed(longint d);
      logic [31:0] values [$];
      logic [7:0] allowed;
      allowed = '0;
      ctrl_values(d - 6, d, values);
      foreach (values[i]) begin
        if (!values[i][1])
          allowed[values[i][4:2]] = 1'b1;
        else if (trained)
          allowed = allowed | 8'b1101_0100;
        else
          allowed[6] = 1'b1;
      end
      return allowed;
    endfunction

    function void evaluate_decisions(longint d);
      foreach (decisions[i]) begin
        logic [8:0] set;
        logic [7:0] sure;
        logic [7:0] possible;
        if (decisions[i].evaluated || decisions[i].m + 5 != d)
          continue;
        set = decisions[i].data[8:0];
        sure = '0;
        possible = '0;
        for (int w = 0; w < 8; w++) begin
          bit way_sure;
          bit way_possible;
          dma_evaluate(8 * int'(set) + w, d, way_sure, way_possible);
          sure[w] = way_sure;
          possible[w] = way_possible;
        end
        for (int n = 0; n < SLOTS; n++) begin
          logic [7:0] slot_sure;
          logic [7:0] slot_possible;
          slot_evaluate(n, set, d, slot_sure, slot_possible);
          sure |= slot_sure;
          possible |= slot_possible;
        end
        decisions[i].pin_sure = sure;
        decisions[i].pin_possible = possible | sure;
        overflow_evaluate(d, decisions[i].overflow_sure, decisions[i].overflow_possible);
        decisions[i].insert_allowed = insert_allowed(d);
        decisions[i].evaluated = 1'b1;
        // waiting clears of this set are merged by this lookup
        for (int c = clear_edges.size() - 1; c >= 0; c--)
          if (clear_sets[c] == int'(set) && clear_edges[c] <= d - 2) begin
            clear_edges.delete(c);
            clear_sets.delete(c);
          end
      end
    endfunction

    function string row_text(logic [63:0] row);
      return $sformatf("%016h", row);
    endfunction

    // Settle one miss against its victim
    function void resolve_miss(decision_t decision, logic [15:0] victim);
      logic [8:0] set;
      logic [7:0] open_ways;
      int open_count;
      bit matched;
      bit differ;
      logic [63:0] next_row;
      logic [63:0] row;
      bit expected_none;
      logic [2:0] expected_way;
      logic [63:0] expected_row;
      set = decision.data[8:0];
      apply_fills(decision.m + 3);
      row = set_row[set];

      if (victim[8:0] != set)
        fail($sformatf("victim set %0d, expected %0d", victim[8:0], set));
      if (victim[12] && (victim[11:9] != 3'd0 || victim[15:13] != 3'd0))
        fail($sformatf("victim %04h has none set but a way or insert value", victim));
      if (!victim[12] && !decision.insert_allowed[victim[15:13]])
        fail($sformatf("victim %04h of set %0d has insert value %0d, allowed %08b", victim, set,
                       victim[15:13], decision.insert_allowed));
      if (!victim[12] && decision.pin_sure[victim[11:9]])
        fail($sformatf("victim %04h is a pinned way of set %0d", victim, set));
      if (!victim[12] && way_issued[8 * int'(set) + int'(victim[11:9])])
        fail($sformatf("victim %04h: way %0d of set %0d issued again before its fill", victim,
                       victim[11:9], set));
      if (!victim[12])
        way_issued[8 * int'(set) + int'(victim[11:9])] = 1'b1;
      // with every training update known and older than 16 cycles the insert value is exact
      if (!victim[12] && predictor_exact && decision.signature_known && predictor_on(decision.m + 5)
          && decision.m + 5 - last_training_edge > 20)
        exact_inserts++;
      if (!victim[12] && predictor_exact && decision.signature_known && predictor_on(decision.m + 5)
          && decision.m + 5 - last_training_edge > 20
          && victim[15:13] != insert_of_counter(predictor_counter(decision.signature)))
        fail($sformatf("victim %04h has insert value %0d, the predictor counter of signature %04h is %0d",
                       victim, victim[15:13], decision.signature, predictor_counter(decision.signature)));
      sample_lookup(decision, victim[12], victim[11:9]);
      if (set_unknown[set])
        return;

      open_ways = decision.pin_possible & ~decision.pin_sure;
      open_count = ones(open_ways);
      matched = 1'b0;
      differ = 1'b0;
      select_victim(row, decision.pin_sure, decision.overflow_sure, victim[15:13], expected_none,
                    expected_way, expected_row);
      for (int combination = 0; combination < (1 << open_count); combination++)
        for (int overflow = 0; overflow < 2; overflow++) begin
          logic [7:0] mask;
          int bit_number;
          bit none;
          logic [2:0] way;
          logic [63:0] candidate;
          if (overflow == 1 && !decision.overflow_possible)
            continue;
          if (overflow == 0 && decision.overflow_sure)
            continue;
          mask = decision.pin_sure;
          bit_number = 0;
          for (int w = 0; w < 8; w++)
            if (open_ways[w]) begin
              if (combination[bit_number])
                mask[w] = 1'b1;
              bit_number++;
            end
          select_victim(row, mask, overflow == 1, victim[15:13], none, way, candidate);
          if (none != victim[12] || (!none && way != victim[11:9]))
            continue;
          if (matched && candidate != next_row)
            differ = 1'b1;
          matched = 1'b1;
          next_row = candidate;
        end

      if (!matched) begin
        foreach (fills_recent[i])
          if (fills_recent[i].set == int'(set) && fills_recent[i].at >= decision.m)
            note($sformatf("a fill complete of set %0d way %0d was taken at edge %0d, %0d edges before the decision",
                           set, fills_recent[i].way, fills_recent[i].at, decision.m + 5 - fills_recent[i].at));
        fail($sformatf("victim %04h of set %0d accepted at edge %0d, expected way %0d none %0d (row %s, pins %08b maybe %08b, overflow %0d/%0d)",
                       victim, set, decision.m, expected_way, expected_none, row_text(row),
                       decision.pin_sure, open_ways, decision.overflow_sure, decision.overflow_possible));
        set_unknown[set] = 1'b1;
        return;
      end
      if (differ) begin
        ambiguous_sets++;
        set_unknown[set] = 1'b1;
        return;
      end
      set_row[set] = next_row;
    endfunction

    function void resolve_hit(decision_t decision);
      logic [8:0] set;
      int way;
      set = decision.data[8:0];
      way = int'(decision.data[12:10]);
      apply_fills(decision.m + 3);
      set_row[set][8 * way +: 8] = hit_byte(set_row[set][8 * way +: 8]);
      sample_lookup(decision, 1'b0, 3'(way));
    endfunction

    function void resolve();
      while (decisions.size() != 0 && decisions[0].evaluated) begin
        if (decisions[0].data[9]) begin
          resolve_hit(decisions[0]);
          void'(decisions.pop_front());
        end else if (seen_victims.size() != 0) begin
          seen_victim_t seen;
          seen = seen_victims.pop_front();
          resolve_miss(decisions[0], seen.data);
          void'(decisions.pop_front());
        end else
          break;
      end
    endfunction

    // Whether the engine must be idle apart from hold: nothing moved for a while
    function bit engine_quiet();
      return core_state == UP && decisions.size() == 0 && miss_edges.size() == 0
             && edge_now > last_lookup_edge + 48 && edge_now > last_fill_edge + 48
             && edge_now > core_up_edge + 4;
    endfunction

    //==========================================================================
    // REGISTER VIEW
    //==========================================================================

    function logic [31:0] derived_value(logic [11:0] address);
      int number;
      number = counter_number(address);
      if (number >= 0)
        return counter[number];
      case (address)
        REG_STATUS:       return {27'd0, overflow_count != 0, alive_model, alive_model && !time_suspended,
                                  1'b0, core_state == UP};
        REG_TIME:         return {9'd0, 7'(armed_slots()), now_model};
        REG_PIN_OVERFLOW: return {16'd0, 16'(overflow_count)};
        REG_PIN_ENGINE0:  return {pin_engine[3], pin_engine[2], pin_engine[1], pin_engine[0]};
        REG_PIN_ENGINE1:  return {pin_engine[7], pin_engine[6], pin_engine[5], pin_engine[4]};
        REG_PINS_USED:    return {24'd0, 2'd0, 6'(pin_entries)};
        default:          return '0;
      endcase
    endfunction

    function int armed_slots();
      int armed;
      armed = 0;
      for (int i = 0; i < SLOTS; i++)
        armed += int'(slot[i].armed);
      return armed;
    endfunction

    // Fields of the engine's registers, each with its own history, because the fields of one
    // register follow events that reach it with different delays
    typedef struct {
      logic [11:0] address;
      int lsb;
      int width;
    } field_t;

    field_t fields[$];

    function void add_field(logic [11:0] address, int lsb, int width);
      field_t field;
      field.address = address;
      field.lsb = lsb;
      field.width = width;
      fields.push_back(field);
    endfunction

    function void define_fields();
      add_field(REG_STATUS, 0, 1);
      add_field(REG_STATUS, 1, 1);
      add_field(REG_STATUS, 2, 1);
      add_field(REG_STATUS, 3, 1);
      add_field(REG_STATUS, 4, 28);
      add_field(REG_TIME, 0, 16);
      add_field(REG_TIME, 16, 16);
      for (int c = 0; c < COUNTERS; c++)
        add_field(counter_address(c), 0, 32);
      add_field(REG_PIN_OVERFLOW, 0, 32);
      add_field(REG_PIN_ENGINE0, 0, 32);
      add_field(REG_PIN_ENGINE1, 0, 32);
      add_field(REG_PINS_USED, 0, 8);
      add_field(REG_PINS_USED, 8, 8);
      add_field(REG_PINS_USED, 16, 16);
    endfunction

    function logic [31:0] field_value(int index, logic [31:0] word);
      logic [31:0] mask;
      mask = fields[index].width == 32 ? 32'hFFFF_FFFF : (32'd1 << fields[index].width) - 32'd1;
      return (word >> fields[index].lsb) & mask;
    endfunction

    function void update_register_view();
      int lag;
      lag = REG_LAG;
      if (flux_lag_now > lag)
        lag = flux_lag_now;
      flux_lag_now = 0;
      foreach (fields[i]) begin
        logic [31:0] value;
        int size;
        value = field_value(i, derived_value(fields[i].address));
        size = reg_history.exists(i) ? reg_history[i].size() : 0;
        if (size == 0 || reg_history[i][size - 1].value != value) begin
          reg_change_t change;
          change.at = edge_now;
          change.settle = edge_now + lag;
          change.value = value;
          reg_history[i].push_back(change);
          while (reg_history[i].size() > 2 && reg_history[i][1].settle + 2 * AXI_LIMIT < edge_now)
            void'(reg_history[i].pop_front());
        end
      end
    endfunction

    // Values a field may read when captured between first and last
    function void register_values(int index, longint first, longint last, output logic [31:0] values [$]);
      int size;
      values.delete();
      size = reg_history[index].size();
      for (int i = 0; i < size; i++) begin
        bit later_settled;
        later_settled = i + 1 < size && reg_history[index][i + 1].settle < first;
        if (reg_history[index][i].at <= last && !later_settled)
          values.push_back(reg_history[index][i].value);
      end
    endfunction

    // Judge a read of a register that follows the engine, field by field
    function void check_engine_read(logic [11:0] address, logic [31:0] data, longint first, longint last);
      logic [31:0] mask;
      int number;
      mask = derived_mask(address, first, last);
      number = counter_number(address);
      foreach (fields[i]) begin
        logic [31:0] values [$];
        logic [31:0] field_mask;
        logic [31:0] read;
        bit matched;
        if (fields[i].address != address)
          continue;
        field_mask = field_value(i, mask);
        if (field_mask == 0)
          continue;
        read = field_value(i, data);
        register_values(i, first, last + 2, values);
        matched = 1'b0;
        foreach (values[v])
          if (((values[v] ^ read) & field_mask) == 0
              || (number >= 0 && counter_slack[number] > 0 && read >= values[v]
                  && read <= values[v] + counter_slack[number]))
            matched = 1'b1;
        if (!matched && values.size() != 0)
          fail($sformatf("read of %03h gave %08h: bits from %0d read %0h, expected %0h (%0d values allowed)",
                         address, data, fields[i].lsb, read, values[values.size() - 1], values.size()));
      end
    endfunction

    // Bits of a derived register that a read may be judged on
    function logic [31:0] derived_mask(logic [11:0] address, longint first, longint last);
      int number;
      number = counter_number(address);
      if (number >= 0)
        return counter_known[number] ? 32'hFFFF_FFFF : 32'h0;
      case (address)
        REG_STATUS: begin
          logic [31:0] mask;
          mask = 32'hFFFF_FFFF;
          // idle is known only while hold is 0
          if (hold_at(first) != 0 || hold_at(last) != 0)
            mask[1] = 1'b0;
          // time_good drops for a sample or two when a jump is taken
          if (first <= jump_flux_end + 2)
            mask[2] = 1'b0;
          return mask;
        end
        REG_PINS_USED:
          return engine_quiet() && clear_edges.size() == 0 ? 32'hFFFF_FFFF : 32'hFFFF_00FF;
        default:
          return 32'hFFFF_FFFF;
      endcase
    endfunction

    //==========================================================================
    // PORTS
    //==========================================================================

    typedef struct {
      logic [47:0] data;
      int tag;
    } lookup_item_t;

    typedef struct {
      logic [39:0] data;
      int tag;
    } item_t;

    lookup_item_t lookup_queue[$];
    item_t        dma_queue[$];
    item_t        fill_queue[$];
    item_t        timer_queue[$];
    int           victim_ready_mode = 0;     // 0 high, 1 random, 2 low
    int           victim_ready_percent = 50;
    longint       fill_waiting_since = -1;
    bit           measure = 1'b0;
    longint       offered_cycles = 0;
    longint       same_set_lookups = 0;
    logic [8:0]   previous_set = '0;
    longint       accepted_lookups = 0;

    typedef struct {
      longint m;
      logic [15:0] data;
    } victim_record_t;

    victim_record_t victim_log[$];

    // SAMPLES, a quarter period after the inputs change
    logic        smp_lookup_ready = 1'b0;
    logic        smp_dma_ready = 1'b0;
    logic        smp_fill_ready = 1'b0;
    logic        smp_timer_ready = 1'b0;
    logic        smp_victim_valid = 1'b0;
    logic [15:0] smp_victim_data = '0;
    logic        smp_awready = 1'b0;
    logic        smp_wready = 1'b0;
    logic        smp_arready = 1'b0;
    logic        smp_bvalid = 1'b0;
    logic [1:0]  smp_bresp = '0;
    logic        smp_rvalid = 1'b0;
    logic [31:0] smp_rdata = '0;
    logic [1:0]  smp_rresp = '0;
    logic        last_victim_valid = 1'b0;
    logic [15:0] last_victim_data = '0;
    bit          victim_taken = 1'b0;      // taken at the edge just before this sample
    logic        axi_last_bvalid = 1'b0;
    logic [1:0]  axi_last_bresp = '0;
    logic        axi_last_rvalid = 1'b0;
    logic [31:0] axi_last_rdata = '0;
    logic [1:0]  axi_last_rresp = '0;
    bit          b_taken = 1'b0;
    bit          r_taken = 1'b0;
    bit          sweep_overrun = 1'b0;

    // AXI MASTER
    typedef struct {
      bit write;
      logic [11:0] address;
      logic [31:0] data;
      logic [3:0] strobe;
      int order;          // 0 together, 1 address first, 2 data first
      int gap;            // AXI cycles between address and data
      int ready_delay;    // AXI cycles that bready or rready stay low once the response is valid
      bit with_read;      // a read of read_address offered in the same cycle as the write
      logic [11:0] read_address;
      bit check;          // judge the response with the register model
      int expect_resp;    // -1 any
    } axi_op_t;

    axi_op_t     axi_queue[$];
    axi_op_t     axi_op;
    bit          axi_busy = 1'b0;
    bit          aw_done = 1'b0;
    bit          w_done = 1'b0;
    bit          ar_done = 1'b0;
    bit          b_done = 1'b0;
    bit          r_done = 1'b0;
    bit          write_taken = 1'b0;
    int          aw_wait = 0;
    int          w_wait = 0;
    int          b_seen = 0;
    longint      b_first_edge = -1;
    int          r_seen = 0;
    int          axi_cycles = 0;
    longint      ar_edge = 0;
    longint      w_edge = 0;
    bit          axi_lenient = 1'b0;
    int          ind_expect = -1;
    logic [1:0]  result_bresp = '0;
    logic [1:0]  result_rresp = '0;
    logic [31:0] result_rdata = '0;
    bit          result_aborted = 1'b0;
    int          axi_completed = 0;

    function logic [31:0] merge_strobe(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] result;
      result = old;
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          result[8 * b +: 8] = data[8 * b +: 8];
      return result;
    endfunction

    function void axi_finish_op();
      axi_busy = 1'b0;
      axi_completed++;
    endfunction

    // The master drops its access, as after its own reset
    function void axi_abort();
      if (axi_busy) begin
        result_aborted = 1'b1;
        axi_finish_op();
      end
      axi_completed += axi_queue.size();
      axi_queue.delete();
      bus.s_axi_awvalid = 1'b0;
      bus.s_axi_wvalid = 1'b0;
      bus.s_axi_arvalid = 1'b0;
    endfunction

    function void axi_drive();
      if (axi_state != UP) begin
        bus.s_axi_awvalid = 1'b0;
        bus.s_axi_wvalid = 1'b0;
        bus.s_axi_arvalid = 1'b0;
        bus.s_axi_bready = 1'b0;
        bus.s_axi_rready = 1'b0;
        return;
      end
      if (!axi_busy && axi_queue.size() != 0) begin
        axi_op = axi_queue.pop_front();
        axi_busy = 1'b1;
        aw_done = 1'b0;
        w_done = 1'b0;
        ar_done = !(axi_op.write == 1'b0 || axi_op.with_read);
        b_done = !axi_op.write;
        r_done = axi_op.write && !axi_op.with_read;
        write_taken = 1'b0;
        aw_wait = axi_op.order == 2 ? axi_op.gap : 0;
        w_wait = axi_op.order == 1 ? axi_op.gap : 0;
        b_seen = 0;
        b_first_edge = -1;
        r_seen = 0;
        axi_cycles = 0;
        axi_lenient = 1'b0;
        result_aborted = 1'b0;
        ind_expect = -1;
      end
      if (axi_busy) begin
        axi_cycles++;
        if (axi_cycles > AXI_LIMIT) begin
          fail($sformatf("AXI access to %03h did not complete", axi_op.address));
          result_aborted = 1'b1;
          axi_finish_op();
        end
      end
      if (!axi_busy) begin
        bus.s_axi_awvalid = 1'b0;
        bus.s_axi_wvalid = 1'b0;
        bus.s_axi_arvalid = 1'b0;
        bus.s_axi_bready = 1'b0;
        bus.s_axi_rready = 1'b0;
        bus.s_axi_awaddr = 12'($urandom);
        bus.s_axi_araddr = 12'($urandom);
        bus.s_axi_wdata = $urandom;
        bus.s_axi_wstrb = 4'($urandom);
        return;
      end
      bus.s_axi_awvalid = axi_op.write && !aw_done && aw_wait == 0;
      bus.s_axi_wvalid = axi_op.write && !w_done && w_wait == 0;
      bus.s_axi_arvalid = !ar_done;
      if (aw_wait > 0)
        aw_wait--;
      if (w_wait > 0)
        w_wait--;
      bus.s_axi_awaddr = bus.s_axi_awvalid ? axi_op.address : 12'($urandom);
      bus.s_axi_wdata = bus.s_axi_wvalid ? axi_op.data : $urandom;
      bus.s_axi_wstrb = bus.s_axi_wvalid ? axi_op.strobe : 4'($urandom);
      bus.s_axi_araddr = bus.s_axi_arvalid ? (axi_op.write ? axi_op.read_address : axi_op.address) : 12'($urandom);
      bus.s_axi_bready = !b_done && b_seen >= axi_op.ready_delay;
      bus.s_axi_rready = !r_done && r_seen >= axi_op.ready_delay;
    endfunction

    //==========================================================================
    // INDIRECT ACCESS MODEL
    //==========================================================================

    function int set_of_row(int memory, int row);
      return 4 * row + (memory - MEM_SET_STATE0);
    endfunction

    // Expected response of a write to IND_CMD accepted at this edge
    function int indirect_expectation(logic [31:0] command, longint at);
      int memory;
      int row;
      memory = int'(ind_addr_reg[3:0]);
      row = int'(ind_addr_reg[15:8]);
      if (command != 32'd1 && command != 32'd2)
        return -1;
      if (memory > 10 || row >= memory_rows(memory))
        return int'(RESP_SLVERR);
      if (core_state != UP || hold_at(at) == 0)
        return int'(RESP_SLVERR);
      if (hold_at(at) == 1 && hold_at(at - 2 * CTRL_LAG) == 1 && engine_quiet())
        return int'(RESP_OKAY);
      return -1;
    endfunction

    function void indirect_effect(logic [31:0] command);
      int memory;
      int row;
      memory = int'(ind_addr_reg[3:0]);
      row = int'(ind_addr_reg[15:8]);
      if (memory > 10 || row >= memory_rows(memory))
        return;
      if (memory >= MEM_SET_STATE0 && memory < MEM_PREDICTOR0)
        apply_fills(edge_now);
      if (command == 32'd1) begin
        logic [127:0] value;
        bit known [4];
        value = '0;
        for (int i = 0; i < 4; i++)
          known[i] = 1'b1;
        if (memory < MEM_SET_STATE0) begin
          value = est_row[memory][row];
          for (int i = 0; i < 4; i++)
            known[i] = !est_unknown[memory][row][i];
        end else if (memory < MEM_PREDICTOR0) begin
          value[63:0] = set_row[set_of_row(memory, row)];
          known[0] = !set_unknown[set_of_row(memory, row)];
          known[1] = known[0];
        end else if (memory < MEM_SAMPLER) begin
          value[63:0] = pred_row[memory - MEM_PREDICTOR0][row];
          known[0] = !pred_unknown[memory - MEM_PREDICTOR0][row];
          known[1] = known[0];
        end else begin
          value[63:0] = samp_row[row];
          known[0] = !samp_unknown[row];
          known[1] = known[0];
        end
        // what the upper words hold after reading a 64-bit memory is not specified
        if (memory_width(memory) == 64) begin
          known[2] = 1'b0;
          known[3] = 1'b0;
        end
        for (int i = 0; i < 4; i++) begin
          ind_data_reg[i] = value[32 * i +: 32];
          ind_data_known[i] = known[i];
        end
      end else if (command == 32'd2) begin
        logic [127:0] value;
        value = {ind_data_reg[3], ind_data_reg[2], ind_data_reg[1], ind_data_reg[0]};
        if (memory < MEM_SET_STATE0) begin
          est_row[memory][row] = value;
          for (int i = 0; i < 4; i++)
            est_unknown[memory][row][i] = !ind_data_known[i];
        end else if (memory < MEM_PREDICTOR0) begin
          set_row[set_of_row(memory, row)] = value[63:0];
          set_unknown[set_of_row(memory, row)] = !(ind_data_known[0] && ind_data_known[1]);
        end else if (memory < MEM_SAMPLER) begin
          pred_row[memory - MEM_PREDICTOR0][row] = value[63:0];
          pred_unknown[memory - MEM_PREDICTOR0][row] = !(ind_data_known[0] && ind_data_known[1]);
          trained = 1'b1;
        end else begin
          samp_row[row] = value[63:0];
          samp_unknown[row] = !(ind_data_known[0] && ind_data_known[1]);
          trained = 1'b1;
        end
      end
    endfunction

    // Register file effect of a write accepted at this edge
    function void register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                           longint at);
      int number;
      number = counter_number(address);
      if (number >= 0) begin
        counter[number] = '0;
        counter_known[number] = 1'b1;
        counter_slack[number] = 0;
        if (number == CTR_EXPIRIES)
          expiry_slack = 0;
        return;
      end
      case (address)
        REG_CTRL: begin
          ctrl_reg = merge_strobe(ctrl_reg, data, strobe) & 32'h3F;
          ctrl_change(ctrl_reg, at, at + CTRL_LAG);
        end
        12'h010, 12'h014, 12'h018, 12'h01C: begin
          int index;
          index = int'(address[3:2]);
          window_reg[index] = 15'(merge_strobe({17'd0, window_reg[index]}, data, strobe));
          windows_change(at, at + CTRL_LAG);
        end
        REG_IND_ADDR:
          ind_addr_reg = 16'(merge_strobe({16'd0, ind_addr_reg}, data, strobe) & 32'hFF0F);
        12'h110, 12'h114, 12'h118, 12'h11C: begin
          int index;
          index = int'(address[3:2]);
          ind_data_reg[index] = merge_strobe(ind_data_reg[index], data, strobe);
          if (strobe != 4'hF)
            ind_data_known[index] = ind_data_known[index];
        end
        REG_IND_CMD:
          ind_expect = indirect_expectation(data, at);
        default: ;
      endcase
    endfunction

    // Judge a read response
    function void check_read(logic [11:0] address, logic [31:0] data, logic [1:0] resp,
                                       longint first, longint last);
      logic [31:0] expected;
      logic [31:0] mask;
      int number;
      if (resp != RESP_OKAY) begin
        fail($sformatf("read of %03h answered %0d", address, resp));
        return;
      end
      mask = 32'hFFFF_FFFF;
      expected = '0;
      number = counter_number(address);
      if (number >= 0 || address == REG_STATUS || address == REG_TIME || address == REG_PIN_OVERFLOW
          || address == REG_PIN_ENGINE0 || address == REG_PIN_ENGINE1 || address == REG_PINS_USED) begin
        check_engine_read(address, data, first, last);
        return;
      end
      case (address)
        REG_ID:   expected = ID_VALUE;
        REG_CTRL: expected = ctrl_reg & 32'h3F;
        12'h010, 12'h014, 12'h018, 12'h01C: expected = {17'd0, window_reg[address[3:2]]};
        REG_IND_ADDR: expected = {16'd0, ind_addr_reg};
        REG_IND_CMD: mask = '0;
        12'h110, 12'h114, 12'h118, 12'h11C: begin
          expected = ind_data_reg[address[3:2]];
          if (!ind_data_known[address[3:2]])
            mask = '0;
        end
        default: expected = '0;
      endcase
      if ((expected ^ data) & mask)
        fail($sformatf("read of %03h gave %08h, expected %08h", address, data, expected));
    endfunction

    function void axi_observe();
      bit aw_handshake;
      bit w_handshake;
      bit ar_handshake;
      bit b_handshake;
      bit r_handshake;
      aw_handshake = bus.s_axi_awvalid && smp_awready;
      w_handshake = bus.s_axi_wvalid && smp_wready;
      ar_handshake = bus.s_axi_arvalid && smp_arready;
      b_handshake = smp_bvalid && bus.s_axi_bready;
      r_handshake = smp_rvalid && bus.s_axi_rready;
      b_taken = b_handshake;
      r_taken = r_handshake;
      if (axi_state != UP || !axi_busy)
        return;
      if (aw_handshake)
        aw_done = 1'b1;
      if (w_handshake)
        w_done = 1'b1;
      if (axi_op.write && aw_done && w_done && !write_taken) begin
        write_taken = 1'b1;
        w_edge = edge_now;
        if (core_state != UP)
          axi_lenient = 1'b1;
        register_write(axi_op.address, axi_op.data, axi_op.strobe, edge_now);
      end
      if (ar_handshake) begin
        ar_done = 1'b1;
        ar_edge = edge_now;
        if (core_state != UP)
          axi_lenient = 1'b1;
      end
      if (smp_bvalid && !b_done) begin
        b_seen++;
        if (b_first_edge < 0)
          b_first_edge = edge_now;
      end
      if (smp_rvalid && !r_done)
        r_seen++;
      if (b_handshake && !b_done && write_taken) begin
        b_done = 1'b1;
        result_bresp = smp_bresp;
        if (axi_op.address == REG_IND_CMD) begin
          if (verbose)
            $display("edge %0d: IND_CMD taken at %0d answered %0d, first seen at %0d, core reset at %0d",
                     edge_now, w_edge, smp_bresp, b_first_edge, core_reset_edge);
          // a command taken before the core reset acted that was still open after it fails
          if (axi_lenient && smp_bresp == RESP_OKAY && w_edge < core_reset_edge + RESET_SETTLE
              && b_first_edge > core_reset_edge + RESET_SETTLE)
            fail($sformatf("IND_CMD taken at edge %0d answered OKAY at edge %0d, after the core reset of edge %0d acted",
                           w_edge, b_first_edge, core_reset_edge));
          if (!axi_lenient && ind_expect >= 0 && int'(smp_bresp) != ind_expect)
            fail($sformatf("IND_CMD %0d to memory %0d row %0d answered %0d, expected %0d", axi_op.data,
                           ind_addr_reg[3:0], ind_addr_reg[15:8], smp_bresp, ind_expect));
          if (smp_bresp == RESP_OKAY && !axi_lenient)
            indirect_effect(axi_op.data);
          else if (axi_lenient)
            for (int i = 0; i < 4; i++)
              ind_data_known[i] = 1'b0;
        end else if (!axi_lenient && axi_op.check) begin
          int expected;
          expected = axi_op.expect_resp >= 0 ? axi_op.expect_resp : int'(RESP_OKAY);
          if (int'(smp_bresp) != expected)
            fail($sformatf("write of %03h answered %0d, expected %0d", axi_op.address, smp_bresp, expected));
        end
      end
      if (r_handshake && !r_done && ar_done) begin
        r_done = 1'b1;
        result_rresp = smp_rresp;
        result_rdata = smp_rdata;
        if (axi_op.check && !axi_lenient)
          check_read(axi_op.write ? axi_op.read_address : axi_op.address, smp_rdata, smp_rresp,
                     ar_edge, edge_now);
      end
      if (b_done && r_done)
        axi_finish_op();
    endfunction

    // Outputs of the register file at a sample before an AXI edge
    function void axi_check_sample();
      bit write_owed;
      bit read_owed;
      if (axi_state == IN_RESET && edge_now >= axi_reset_edge + 2 * RESET_SETTLE) begin
        if (smp_awready || smp_wready || smp_arready || smp_bvalid || smp_rvalid)
          fail("AXI ready or valid high while the AXI domain is in reset");
      end
      if (core_quiet_window(edge_now) && (smp_awready || smp_wready || smp_arready))
        fail($sformatf("AXI ready high while the core is in reset or sweeping (aw %0d w %0d ar %0d)",
                       smp_awready, smp_wready, smp_arready));
      if (axi_state != UP || edge_now < axi_release_edge + 2 * RESET_SETTLE)
        return;
      write_owed = axi_busy && axi_op.write && write_taken && !b_done;
      read_owed = axi_busy && ar_done && !r_done;
      if (smp_bvalid && !write_owed)
        fail("bvalid without a write to answer");
      if (smp_rvalid && !read_owed)
        fail("rvalid without a read to answer");
      if (axi_last_bvalid && !b_taken && (!smp_bvalid || smp_bresp != axi_last_bresp))
        fail("bvalid or bresp changed before bready");
      if (axi_last_rvalid && !r_taken && (!smp_rvalid || smp_rdata != axi_last_rdata || smp_rresp != axi_last_rresp))
        fail("rvalid, rdata or rresp changed before rready");
      axi_last_bvalid = smp_bvalid;
      axi_last_bresp = smp_bresp;
      axi_last_rvalid = smp_rvalid;
      axi_last_rdata = smp_rdata;
      axi_last_rresp = smp_rresp;
    endfunction

    //==========================================================================
    // CORE PORT CHECKS
    //==========================================================================

    function void core_check_sample();
      longint n;
      int hold;
      n = edge_now;
      if (core_state == IN_RESET && n < core_reset_edge + RESET_SETTLE)
        return;
      if (core_state != UP) begin
        if (smp_lookup_ready || smp_dma_ready || smp_fill_ready || smp_timer_ready) begin
          if (core_state == SWEEPING && n >= core_release_edge + SWEEP_CYCLES) begin
            core_state = UP;
            core_up_edge = n;
          end else
            fail($sformatf("ready high during the core reset or sweep (lookup %0d dma %0d fill %0d timer %0d)",
                           smp_lookup_ready, smp_dma_ready, smp_fill_ready, smp_timer_ready));
        end
        if (smp_victim_valid)
          fail("victim_valid high during the core reset or sweep");
        if (core_state == SWEEPING && n > core_release_edge + SWEEP_CYCLES + SWEEP_SLACK && !sweep_overrun) begin
          sweep_overrun = 1'b1;
          fail("the readies did not rise after the sweep");
        end
        last_victim_valid = 1'b0;
        if (core_state != UP)
          return;
      end

      // READIES
      hold = hold_at(n);
      if (n > core_up_edge) begin
        if (!smp_dma_ready)
          fail("dma_ready low after the sweep");
        if (!smp_timer_ready)
          fail("timer_ready low after the sweep");
        if (hold >= 0) begin
          bit expected;
          expected = hold == 0 && miss_edges.size() < 8;
          if (smp_lookup_ready != expected)
            fail($sformatf("lookup_ready %0d, expected %0d (hold %0d, %0d misses without victim)",
                           smp_lookup_ready, expected, hold, miss_edges.size()));
          if (hold == 1 && smp_fill_ready)
            fail("fill_ready high while hold is set");
          if (hold == 0 && clear_edges.size() < 16 && !smp_fill_ready)
            fail($sformatf("fill_ready low with at most %0d clears waiting", clear_edges.size()));
        end
      end

      // VICTIM PORT
      if (last_victim_valid && !victim_taken && (!smp_victim_valid || smp_victim_data != last_victim_data))
        fail($sformatf("victim %04h withdrawn or changed before victim_ready", last_victim_data));
      if (miss_edges.size() == 0 || miss_edges[0] + 5 > n) begin
        if (smp_victim_valid)
          fail($sformatf("victim_valid with no victim due (victim %04h)", smp_victim_data));
      end else if (!smp_victim_valid) begin
        // one empty cycle is allowed after a transfer when the victim waited in the queue
        if (!(last_victim_edge == n && miss_edges[0] + 5 < n))
          fail($sformatf("no victim offered for the miss of set %0d accepted at edge %0d", miss_sets[0], miss_edges[0]));
      end else if (smp_victim_data[8:0] != 9'(miss_sets[0]))
        fail($sformatf("victim %04h offered, expected set %0d", smp_victim_data, miss_sets[0]));
      last_victim_valid = smp_victim_valid;
      last_victim_data = smp_victim_data;

      // FILL PROGRESS
      if (bus.fill_valid && !fill_check_off && hold == 0) begin
        if (fill_waiting_since < 0)
          fill_waiting_since = n;
        else if (n - fill_waiting_since > FILL_LIMIT) begin
          fail("a fill complete waited too long for fill_ready");
          fill_waiting_since = n;
        end
      end else
        fill_waiting_since = -1;
    endfunction

    function void victim_sent(logic [15:0] data, longint n);
      seen_victim_t seen;
      victim_record_t record;
      int latency;
      int tag;
      latency = int'(n - 1 - miss_edges[0]);
      if (victim_ready_mode == 0 && latency > latency_max)
        latency_max = latency;
      record.m = miss_edges[0];
      record.data = data;
      victim_log.push_back(record);
      if (victim_log.size() > 4096)
        void'(victim_log.pop_front());
      seen.at = n;
      seen.data = data;
      if (int'(data[8:0]) == trace_set)
        $display("edge %0d: victim %04h of set %0d, way %0d none %0d insert %0d", n, data, data[8:0], data[11:9],
                 data[12], data[15:13]);
      seen_victims.push_back(seen);
      void'(miss_edges.pop_front());
      void'(miss_sets.pop_front());
      tag = miss_tags.size() != 0 ? miss_tags.pop_front() : -1;
      victims_sent++;
      last_victim_edge = n;
      if (data[12])
        count(CTR_NO_VICTIM);
      traffic_victim(data, tag);
    endfunction

    //==========================================================================
    // CYCLE
    //==========================================================================

    function void observe();
      bit accept;
      longint n;
      n = edge_now;
      if (bus.axi_high)
        axi_observe();
      accept = core_state == UP;
      victim_taken = 1'b0;

      if (measure && bus.lookup_valid)
        offered_cycles++;
      if (measure && bus.lookup_valid && smp_lookup_ready && bus.lookup_data[8:0] == previous_set)
        same_set_lookups++;
      if (bus.lookup_valid && smp_lookup_ready)
        previous_set = bus.lookup_data[8:0];
      if (bus.lookup_valid && smp_lookup_ready) begin
        lookup_item_t item;
        item = lookup_queue.pop_front();
        if (accept) begin
          accept_lookup(item.data, n);
          if (measure)
            accepted_lookups++;
          if (!item.data[9])
            miss_tags.push_back(item.tag);
        end
      end
      if (bus.dma_valid && smp_dma_ready) begin
        item_t item;
        item = dma_queue.pop_front();
        if (accept) begin
          accept_dma(item.data[15:0], n);
          traffic_dma(item.data[15:0], item.tag);
        end
      end
      if (bus.fill_valid && smp_fill_ready) begin
        item_t item;
        item = fill_queue.pop_front();
        if (accept) begin
          accept_fill(item.data[15:0], n);
          traffic_fill(item.data[15:0], item.tag);
        end
      end
      if (bus.timer_valid && smp_timer_ready) begin
        item_t item;
        item = timer_queue.pop_front();
        if (accept) begin
          accept_timer(item.data, n);
          traffic_timer(item.data, item.tag);
        end
      end
      if (smp_victim_valid && bus.victim_ready) begin
        victim_taken = 1'b1;
        if (accept) begin
          if (miss_edges.size() == 0)
            fail($sformatf("victim %04h sent with no miss outstanding", smp_victim_data));
          else
            victim_sent(smp_victim_data, n);
        end
      end

      if (accept) begin
        estimate_backlog(n);
        evaluate_decisions(n);
        resolve();
      end
      update_register_view();
    endfunction

    function void drive();
      traffic_step();
      bus.lookup_valid = lookup_queue.size() != 0;
      bus.lookup_data = bus.lookup_valid ? lookup_queue[0].data : {$urandom, $urandom};
      bus.dma_valid = dma_queue.size() != 0;
      bus.dma_data = bus.dma_valid ? dma_queue[0].data[15:0] : 16'($urandom);
      bus.fill_valid = fill_queue.size() != 0;
      bus.fill_data = bus.fill_valid ? fill_queue[0].data[15:0] : 16'($urandom);
      bus.timer_valid = timer_queue.size() != 0;
      bus.timer_data = bus.timer_valid ? timer_queue[0].data : {$urandom, $urandom};
      case (victim_ready_mode)
        0: bus.victim_ready = 1'b1;
        1: bus.victim_ready = chance(victim_ready_percent);
        default: bus.victim_ready = 1'b0;
      endcase
      if (bus.axi_high)
        axi_drive();
    endfunction

    task sample();
      ->bus.sample_request;
      @(bus.sample_done);
      smp_lookup_ready = bus.lookup_ready;
      smp_dma_ready = bus.dma_ready;
      smp_fill_ready = bus.fill_ready;
      smp_timer_ready = bus.timer_ready;
      smp_victim_valid = bus.victim_valid;
      smp_victim_data = bus.victim_data;
      smp_awready = bus.s_axi_awready;
      smp_wready = bus.s_axi_wready;
      smp_arready = bus.s_axi_arready;
      smp_bvalid = bus.s_axi_bvalid;
      smp_bresp = bus.s_axi_bresp;
      smp_rvalid = bus.s_axi_rvalid;
      smp_rdata = bus.s_axi_rdata;
      smp_rresp = bus.s_axi_rresp;
    endtask

    // The port machinery runs in its own process. Tests wait for its tick and then change the
    // queues, which it drives an eighth of a period later.
    task run_ports();
      forever begin
        drive();
        #(period_ns / 4.0);
        sample();
        core_check_sample();
        if (!bus.axi_high)
          axi_check_sample();
        @(bus.core_fall);
        edge_now++;
        if (verbose && edge_now % 20000 == 0)
          $display("edge %0d: time %04h mode %0d target %04h, queues %0d %0d %0d %0d, AXI %0d/%0d, %0d misses",
                   edge_now, tb_count, tb_mode, tb_target, lookup_queue.size(), dma_queue.size(),
                   fill_queue.size(), timer_queue.size(), axi_busy, axi_queue.size(), miss_edges.size());
        observe();
        ->tick;
        #(period_ns / 8.0);
      end
    endtask

    task cycle();
      @(tick);
    endtask

    task cycles(int count);
      repeat (count) cycle();
    endtask

    // Rough write-back queue fill of each estimate bank. Updates are dropped only from a full
    // queue, so while the fill stays low the drop counters must read zero.
    function void estimate_backlog(longint n);
      for (int b = 0; b < 4; b++) begin
        bank_reads[b] = {bank_reads[b][1:0], bank_read_now[b]};
        bank_read_now[b] = 1'b0;
        if (drop_plan_active)
          continue;
        if (bank_reads[b][2])
          bank_backlog[b]++;
        if (!bank_reads[b][1] && bank_backlog[b] > 0)
          bank_backlog[b]--;
        if (bank_backlog[b] >= 3 && counter_known[CTR_EST_DROP0 + b]) begin
          counter_known[CTR_EST_DROP0 + b] = 1'b0;
          est_exact = 1'b0;
          for (int r = 0; r < 256; r++)
            est_unknown[b][r] = '1;
        end
      end
    endfunction

    //==========================================================================
    // TIME COUNT
    //==========================================================================

    int          tb_mode = 0;        // 0 hold, 1 count every cycle, 2 count to tb_target
    logic [15:0] tb_count = '0;
    logic [15:0] tb_target = '0;
    bit          tb_jump = 1'b0;
    logic [15:0] tb_jump_value = '0;

    function void time_changed(logic [15:0] value);
      if (finished || tb_state != UP || core_state == IN_RESET)
        return;
      time_input(value, time_lag);
    endfunction

    task run_timebase();
      forever begin
        logic [15:0] next;
        @(bus.tb_fall);
        next = tb_count;
        if (tb_jump) begin
          next = tb_jump_value;
          tb_jump = 1'b0;
        end else if (tb_mode == 1 || (tb_mode == 2 && tb_count != tb_target))
          next = tb_count + 16'd1;
        // the count stands still while a timebase reset takes hold
        if (tb_state == IN_RESET && edge_now < tb_reset_edge + tb_reset_cycles)
          next = tb_count;
        if (next != tb_count) begin
          tb_count = next;
          bus.time_gray = binary_to_gray(next);
          time_changed(next);
        end
      end
    endtask

    //==========================================================================
    // TRAFFIC
    //==========================================================================

    typedef struct {
      longint due;
      logic [39:0] data;
      int tag;
    } plan_t;

    bit          traffic_lookups = 1'b0;
    bit          traffic_pins = 1'b0;
    bit          traffic_timers = 1'b0;
    bit          traffic_reads = 1'b0;
    int          traffic_same_set = 12;      // percent of lookups to the previous set
    int          traffic_hit_bias = 75;      // percent of lookups drawn from the hot connections
    int          traffic_pin_rate = 3;       // percent of cycles that start a pin
    int          traffic_timer_rate = 2;
    int          traffic_fill_min = 20;
    int          traffic_fill_max = 500;
    int          traffic_ok_rate = 95;
    int          traffic_last_set = 0;
    int          traffic_hot = 0;
    int          traffic_count = 0;
    longint      traffic_next_read = 0;
    int          dir_conn [512][8];
    int          dir_state [512][8];        // 0 empty, 1 filling, 2 loaded
    int          conn_way [POOL];
    bit          conn_busy [POOL];
    bit          slot_busy [SLOTS];
    int          pins_active = 0;
    int          timers_active = 0;
    plan_t       fill_plan[$];
    plan_t       dma_plan[$];
    plan_t       timer_plan[$];
    longint      set_quiet_until [512];
    // Streams of directed lookups, taken when the lookup queue is empty
    logic [47:0] stream[$];
    bit          stream_repeat = 1'b0;

    function logic [23:0] pool_conn(int k);
      logic [31:0] mixed;
      mixed = 32'(k) * 32'h9E37_79B1;
      return {mixed[31:20], 12'(k)};
    endfunction

    function void traffic_clear();
      for (int s = 0; s < 512; s++) begin
        set_quiet_until[s] = 0;
        for (int w = 0; w < 8; w++) begin
          dir_conn[s][w] = -1;
          dir_state[s][w] = 0;
        end
      end
      for (int k = 0; k < POOL; k++) begin
        conn_way[k] = -1;
        conn_busy[k] = 1'b0;
      end
      for (int i = 0; i < SLOTS; i++)
        slot_busy[i] = 1'b0;
      pins_active = 0;
      timers_active = 0;
      fill_plan.delete();
      dma_plan.delete();
      timer_plan.delete();
    endfunction

    // A miss of this set must not be decided near a planned or recent unpin or disarm
    function bit set_quiet(int set);
      if (edge_now + 8 <= set_quiet_until[set])
        return 1'b1;
      foreach (dma_plan[i])
        if (!dma_plan[i].data[12] && int'(dma_plan[i].data[8:0]) == set && dma_plan[i].due <= edge_now + 12)
          return 1'b1;
      foreach (timer_plan[i])
        if (int'(timer_plan[i].data[33:25]) == set && timer_plan[i].due <= edge_now + 12)
          return 1'b1;
      return 1'b0;
    endfunction

    function lookup_item_t traffic_lookup();
      lookup_item_t item;
      traffic_count++;
      if (traffic_count % 16 == 0)
        traffic_hot = (traffic_hot + 7) % POOL;
      for (int attempt = 0; attempt < 32; attempt++) begin
        int k;
        int set;
        int place;
        if (chance(traffic_same_set))
          k = traffic_last_set + 512 * random_range(0, POOL / 512 - 1);
        else if (chance(traffic_hit_bias))
          k = (traffic_hot + random_range(0, 383)) % POOL;
        else
          k = random_range(0, POOL - 1);
        set = k % 512;
        if (conn_busy[k])
          continue;
        place = conn_way[k];
        if (place >= 0) begin
          if (dir_state[set][place % 8] != 2)
            continue;
          item.data = lookup_word(set, 1'b1, place % 8, pool_conn(k), k % 16, random_range(0, 127));
          item.tag = -1;
        end else begin
          if (set_quiet(set))
            continue;
          item.data = lookup_word(set, 1'b0, random_range(0, 7), pool_conn(k), k % 16, random_range(0, 127));
          item.tag = k;
          conn_busy[k] = 1'b1;
        end
        traffic_last_set = set;
        return item;
      end
      // a hit to way 0 of the previous set keeps the port busy
      item.data = lookup_word(traffic_last_set, 1'b1, 0, pool_conn(traffic_last_set), 0, 1);
      item.tag = -1;
      return item;
    endfunction

    // A loaded way of the directory, or -1
    function int loaded_way();
      for (int attempt = 0; attempt < 16; attempt++) begin
        int set;
        set = random_range(0, 511);
        for (int w = 0; w < 8; w++)
          if (dir_state[set][w] == 2)
            return 8 * set + w;
      end
      return -1;
    endfunction

    function int take_due(ref plan_t plan [$]);
      int best;
      best = -1;
      foreach (plan[i])
        if (plan[i].due <= edge_now && (best < 0 || plan[i].due < plan[best].due))
          best = i;
      return best;
    endfunction

    function void traffic_step();
      if (lookup_queue.size() == 0) begin
        if (stream.size() != 0) begin
          lookup_item_t item;
          item.data = stream.pop_front();
          item.tag = -1;
          if (stream_repeat)
            stream.push_back(item.data);
          lookup_queue.push_back(item);
        end else if (traffic_lookups)
          lookup_queue.push_back(traffic_lookup());
      end

      if (fill_queue.size() == 0) begin
        int index;
        index = take_due(fill_plan);
        if (index >= 0) begin
          item_t item;
          item.data = fill_plan[index].data;
          item.tag = fill_plan[index].tag;
          fill_queue.push_back(item);
          fill_plan.delete(index);
        end
      end

      if (dma_queue.size() == 0) begin
        int index;
        index = take_due(dma_plan);
        if (index >= 0) begin
          item_t item;
          item.data = dma_plan[index].data;
          item.tag = -2;
          dma_queue.push_back(item);
          dma_plan.delete(index);
        end else if (traffic_pins && pins_active < 12 && chance(traffic_pin_rate)) begin
          int place;
          place = loaded_way();
          if (place >= 0) begin
            item_t item;
            plan_t unpin;
            int engine;
            engine = random_range(0, 7);
            item.data = 40'(dma_word(place / 8, place % 8, 1'b1, engine));
            item.tag = -2;
            dma_queue.push_back(item);
            unpin.due = edge_now + random_range(100, 400);
            unpin.data = 40'(dma_word(place / 8, place % 8, 1'b0, engine));
            unpin.tag = -2;
            dma_plan.push_back(unpin);
            pins_active++;
          end
        end
      end

      if (timer_queue.size() == 0) begin
        int index;
        index = take_due(timer_plan);
        if (index >= 0) begin
          item_t item;
          item.data = timer_plan[index].data;
          item.tag = timer_plan[index].tag;
          timer_queue.push_back(item);
          timer_plan.delete(index);
        end else if (traffic_timers && timers_active < 24 && chance(traffic_timer_rate)) begin
          int place;
          int number;
          place = loaded_way();
          number = random_range(0, SLOTS - 1);
          if (place >= 0 && !slot_busy[number]) begin
            item_t item;
            plan_t disarm;
            bit steady;
            int deadline;
            steady = chance(60);
            // far deadlines: the window pin of the others does not change during the run
            deadline = int'(now_model) + random_range(steady ? 1000 : 3000, 20000);
            item.data = timer_word(deadline, number, 1'b1, place / 8, place % 8, random_range(0, 2), steady);
            item.tag = number;
            timer_queue.push_back(item);
            disarm.due = edge_now + random_range(100, 600);
            disarm.data = timer_word(0, number, 1'b0, place / 8, place % 8, 0, 1'b0);
            disarm.tag = number;
            timer_plan.push_back(disarm);
            slot_busy[number] = 1'b1;
            timers_active++;
          end
        end
      end

      if (traffic_reads && !axi_busy && axi_queue.size() == 0 && edge_now >= traffic_next_read) begin
        logic [11:0] choices [$] = '{REG_ID, REG_CTRL, REG_STATUS, REG_TIME, REG_WINDOW0, REG_LOOKUPS,
          REG_MISSES, REG_NO_VICTIM, REG_EXPIRIES, REG_UNPIN_ERRORS, REG_TIMER_ERRORS, REG_TIME_JUMPS,
          REG_PIN_OVERFLOW, REG_PIN_ENGINE0, REG_PIN_ENGINE1, REG_PINS_USED, REG_IND_ADDR, 12'h0F0};
        axi_op_t op;
        op = '{default: '0};
        op.address = choices[random_range(0, choices.size() - 1)];
        op.check = 1'b1;
        op.expect_resp = -1;
        op.ready_delay = random_range(0, 1);
        axi_queue.push_back(op);
        traffic_next_read = edge_now + random_range(30, 90);
      end
    endfunction

    function void traffic_victim(logic [15:0] data, int k);
      int set;
      int way;
      int old;
      plan_t fill;
      if (k < 0)
        return;
      if (data[12]) begin
        conn_busy[k] = 1'b0;
        return;
      end
      set = int'(data[8:0]);
      way = int'(data[11:9]);
      old = dir_conn[set][way];
      if (old >= 0)
        conn_way[old] = -1;
      dir_conn[set][way] = k;
      dir_state[set][way] = 1;
      conn_way[k] = 8 * set + way;
      fill.due = edge_now + random_range(traffic_fill_min, traffic_fill_max);
      fill.data = 40'(fill_word(set, way, chance(traffic_ok_rate), int'(data[15:13])));
      fill.tag = k;
      fill_plan.push_back(fill);
    endfunction

    function void traffic_fill(logic [15:0] data, int k);
      int set;
      int way;
      if (k < 0)
        return;
      set = int'(data[8:0]);
      way = int'(data[11:9]);
      conn_busy[k] = 1'b0;
      if (dir_conn[set][way] != k)
        return;
      if (data[12])
        dir_state[set][way] = 2;
      else begin
        dir_state[set][way] = 0;
        dir_conn[set][way] = -1;
        conn_way[k] = -1;
      end
    endfunction

    function void traffic_dma(logic [15:0] data, int tag);
      if (tag != -2)
        return;
      if (!data[12]) begin
        pins_active--;
        set_quiet_until[data[8:0]] = edge_now + 6;
      end
    endfunction

    function void traffic_timer(logic [39:0] data, int tag);
      if (tag < 0 || data[24])
        return;
      slot_busy[tag] = 1'b0;
      timers_active--;
      set_quiet_until[data[33:25]] = edge_now + 6;
    endfunction

    //==========================================================================
    // CONTROLS
    //==========================================================================

    // Tests change shared state only through these calls. Verilator drops a plain store
    // in a task when the same task stores to the variable again after a wait.
    function void set_time_mode(int mode, logic [15:0] target = '0);
      tb_mode = mode;
      tb_target = target;
    endfunction

    function void request_jump(logic [15:0] value);
      tb_mode = 0;
      tb_jump_value = value;
      tb_jump = 1'b1;
    endfunction

    function void set_traffic(bit lookups, bit pins, bit timers, bit reads);
      traffic_lookups = lookups;
      traffic_pins = pins;
      traffic_timers = timers;
      traffic_reads = reads;
    endfunction

    function void set_victim_ready(int mode, int percent = 50);
      victim_ready_mode = mode;
      victim_ready_percent = percent;
    endfunction

    function void set_measure(bit on);
      measure = on;
    endfunction

    function void set_fill_check(bit on);
      fill_check_off = !on;
    endfunction

    function void set_stream_repeat(bit on);
      stream_repeat = on;
    endfunction

    function void plan_drops(int bank, int keep, int drop);
      drop_plan_active = 1'b1;
      drop_plan_keep[bank] = keep;
      drop_plan_drop[bank] = drop;
      counter_known[CTR_EST_DROP0 + bank] = 1'b1;
    endfunction

    function void set_predictor_exact(bit on);
      predictor_exact = on;
    endfunction

    function void forget_indirect_data();
      for (int i = 0; i < 4; i++)
        ind_data_known[i] = 1'b0;
    endfunction

    function void mark_set_used(int set);
      set_used[set] = 1'b1;
    endfunction

    function void power_on_reset();
      model_clear_engine();
      model_reset_registers(0, 0);
      windows_change(0, 0);
      traffic_clear();
      bus.rst_core_n = 1'b0;
      bus.rst_axi_n = 1'b0;
      bus.rst_tb_n = 1'b0;
      core_state = IN_RESET;
      core_reset_edge = 0;
      axi_state = IN_RESET;
      axi_reset_edge = 0;
      tb_state = IN_RESET;
      alive_model = 1'b0;
    endfunction

    //==========================================================================
    // RESETS
    //==========================================================================

    int tb_reset_cycles = 48;        // 8 timebase cycles, in core cycles

    function void assert_core_reset();
      bus.rst_core_n = 1'b0;
      core_state = IN_RESET;
      core_reset_edge = edge_now;
      sweep_overrun = 1'b0;
      if (axi_busy)
        axi_lenient = 1'b1;
      model_clear_engine();
      traffic_clear();
    endfunction

    function void release_core_reset();
      bus.rst_core_n = 1'b1;
      core_state = SWEEPING;
      core_release_edge = edge_now;
      if (tb_state == UP)
        time_input(tb_count, time_lag + 8);
      // The engine may still start its count from a timebase reset that has not taken hold,
      // and then the first time after that reset is a jump.
      else if (edge_now < tb_reset_edge + tb_reset_cycles)
        counter_slack[CTR_TIME_JUMPS]++;
    endfunction

    task wait_core_up();
      int waited;
      waited = 0;
      while (core_state != UP && waited < SWEEP_CYCLES + SWEEP_SLACK + 40) begin
        cycle();
        waited++;
      end
      if (core_state != UP)
        fail("the engine did not become ready after its reset");
    endtask

    task core_reset(int length);
      assert_core_reset();
      cycles(length);
      release_core_reset();
      wait_core_up();
    endtask

    function void assert_axi_reset();
      bus.rst_axi_n = 1'b0;
      axi_state = IN_RESET;
      axi_reset_edge = edge_now;
      axi_abort();
      axi_last_bvalid = 1'b0;
      axi_last_rvalid = 1'b0;
      model_reset_registers(edge_now, edge_now + 2 * RESET_SETTLE + CTRL_LAG);
      windows_change(edge_now, edge_now + 2 * RESET_SETTLE + CTRL_LAG);
    endfunction

    function void release_axi_reset();
      bus.rst_axi_n = 1'b1;
      axi_state = UP;
      axi_release_edge = edge_now;
    endfunction

    task axi_reset(int length);
      assert_axi_reset();
      cycles(length);
      release_axi_reset();
    endtask

    function void assert_tb_reset();
      bus.rst_tb_n = 1'b0;
      tb_state = IN_RESET;
      tb_reset_edge = edge_now;
      alive_model = 1'b0;
      time_suspended = 1'b1;
      note_lag(resume_lag);
    endfunction

    function void release_tb_reset();
      bus.rst_tb_n = 1'b1;
      tb_state = UP;
      alive_model = 1'b1;
      time_suspended = 1'b0;
      note_lag(resume_lag);
      // the first time after a timebase reset is taken as a jump whatever its value, unless
      // no time was taken since the core reset
      if (core_state != IN_RESET && time_started)
        time_jump(tb_count, edge_now, resume_lag);
      else if (core_state != IN_RESET)
        time_start(tb_count, edge_now, resume_lag);
    endfunction

    task tb_reset(int length);
      assert_tb_reset();
      cycles(length);
      release_tb_reset();
    endtask

    task bring_up();
      power_on_reset();
      cycles(tb_reset_cycles);
      release_tb_reset();
      release_axi_reset();
      release_core_reset();
      wait_core_up();
    endtask

    //==========================================================================
    // ACCESS HELPERS
    //==========================================================================

    typedef struct {
      logic [1:0] bresp;
      logic [1:0] rresp;
      logic [31:0] rdata;
      bit aborted;
    } axi_result_t;

    task axi_access(axi_op_t op, output axi_result_t result);
      int target;
      axi_queue.push_back(op);
      target = axi_completed + axi_queue.size() + (axi_busy ? 1 : 0);
      while (axi_completed < target && !finished)
        cycle();
      result.bresp = result_bresp;
      result.rresp = result_rresp;
      result.rdata = result_rdata;
      result.aborted = result_aborted;
    endtask

    function axi_op_t write_op(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      axi_op_t op;
      op = '{default: '0};
      op.write = 1'b1;
      op.address = address;
      op.data = data;
      op.strobe = strobe;
      op.check = 1'b1;
      op.expect_resp = -1;
      return op;
    endfunction

    function axi_op_t read_op(logic [11:0] address, bit check = 1'b1);
      axi_op_t op;
      op = '{default: '0};
      op.address = address;
      op.check = check;
      op.expect_resp = -1;
      return op;
    endfunction

    task write_reg(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      axi_result_t result;
      axi_access(write_op(address, data, strobe), result);
    endtask

    // A read judged by the register model
    task read_reg(logic [11:0] address);
      axi_result_t result;
      axi_access(read_op(address), result);
    endtask

    task read_value(logic [11:0] address, output logic [31:0] data);
      axi_result_t result;
      axi_access(read_op(address, 1'b0), result);
      if (result.rresp != RESP_OKAY)
        fail($sformatf("read of %03h answered %0d", address, result.rresp));
      data = result.rdata;
    endtask

    task expect_reg(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
      logic [31:0] data;
      read_value(address, data);
      if ((data ^ expected) & mask)
        fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected & mask));
    endtask

    task set_ctrl(logic [31:0] value);
      write_reg(REG_CTRL, value);
    endtask

    task read_counters();
      for (int c = 0; c < COUNTERS; c++)
        read_reg(counter_address(c));
    endtask

    task read_status_registers();
      read_reg(REG_STATUS);
      read_reg(REG_TIME);
      read_reg(REG_PIN_OVERFLOW);
      read_reg(REG_PIN_ENGINE0);
      read_reg(REG_PIN_ENGINE1);
      read_reg(REG_PINS_USED);
    endtask

    task read_all_registers();
      read_reg(REG_ID);
      read_reg(REG_CTRL);
      for (int i = 0; i < 4; i++)
        read_reg(REG_WINDOW0 + 12'(4 * i));
      read_status_registers();
      read_counters();
      read_reg(REG_IND_ADDR);
      for (int i = 0; i < 4; i++)
        read_reg(REG_IND_DATA0 + 12'(4 * i));
    endtask

    // Set hold and wait for STATUS.idle
    task hold_engine();
      logic [31:0] status;
      set_ctrl(ctrl_reg | 32'h1);
      for (int poll = 0; poll < 60; poll++) begin
        read_value(REG_STATUS, status);
        if (status[1])
          return;
      end
      fail("STATUS.idle did not rise with hold set and no traffic");
    endtask

    task release_engine();
      set_ctrl(ctrl_reg & ~32'h1);
      cycles(CTRL_LAG);
    endtask

    task indirect(int memory, int row, int command, output logic [1:0] resp);
      axi_result_t result;
      write_reg(REG_IND_ADDR, {16'd0, 8'(row), 4'd0, 4'(memory)});
      axi_access(write_op(REG_IND_CMD, command), result);
      resp = result.bresp;
    endtask

    // Read one memory row; the data words are judged by the memory model
    task indirect_read(int memory, int row, output logic [127:0] data, output logic [1:0] resp);
      data = '0;
      indirect(memory, row, 1, resp);
      if (resp != RESP_OKAY)
        return;
      for (int i = 0; i < memory_width(memory) / 32; i++) begin
        axi_result_t result;
        axi_access(read_op(REG_IND_DATA0 + 12'(4 * i)), result);
        data[32 * i +: 32] = result.rdata;
      end
    endtask

    task indirect_write(int memory, int row, logic [127:0] data, output logic [1:0] resp);
      for (int i = 0; i < 4; i++)
        write_reg(REG_IND_DATA0 + 12'(4 * i), data[32 * i +: 32]);
      indirect(memory, row, 2, resp);
    endtask

    task check_rows(int memory, int rows []);
      foreach (rows[i]) begin
        logic [127:0] data;
        logic [1:0] resp;
        indirect_read(memory, rows[i], data, resp);
        if (resp != RESP_OKAY)
          fail($sformatf("indirect read of memory %0d row %0d answered %0d", memory, rows[i], resp));
      end
    endtask

    // Set-state rows of these sets against the model, with the engine held
    task check_sets(int sets [$]);
      foreach (sets[i]) begin
        logic [127:0] data;
        logic [1:0] resp;
        indirect_read(MEM_SET_STATE0 + sets[i] % 4, sets[i] / 4, data, resp);
        if (resp != RESP_OKAY)
          fail($sformatf("indirect read of set %0d answered %0d", sets[i], resp));
      end
    endtask

    // First rows, last rows and a few others of every memory
    task check_memory_samples();
      for (int memory = 0; memory <= MEM_SAMPLER; memory++) begin
        int rows [];
        int last;
        last = memory_rows(memory) - 1;
        rows = '{0, 1, last / 2, last - 1, last};
        check_rows(memory, rows);
      end
    endtask

    task send_lookup(logic [47:0] data);
      lookup_item_t item;
      item.data = data;
      item.tag = -1;
      lookup_queue.push_back(item);
      while (lookup_queue.size() != 0 && !finished)
        cycle();
    endtask

    task offer_lookup(logic [47:0] data);
      lookup_item_t item;
      item.data = data;
      item.tag = -1;
      lookup_queue.push_back(item);
    endtask

    task offer_dma(logic [15:0] data);
      item_t item;
      item.data = 40'(data);
      item.tag = -1;
      dma_queue.push_back(item);
    endtask

    task offer_fill(logic [15:0] data);
      item_t item;
      item.data = 40'(data);
      item.tag = -1;
      fill_queue.push_back(item);
    endtask

    task offer_timer(logic [39:0] data);
      item_t item;
      item.data = data;
      item.tag = -1;
      timer_queue.push_back(item);
    endtask

    task send_dma(logic [15:0] data);
      offer_dma(data);
      while (dma_queue.size() != 0 && !finished)
        cycle();
    endtask

    task send_fill(logic [15:0] data);
      offer_fill(data);
      while (fill_queue.size() != 0 && !finished)
        cycle();
    endtask

    task send_timer(logic [39:0] data);
      offer_timer(data);
      while (timer_queue.size() != 0 && !finished)
        cycle();
    endtask

    task wait_victims();
      int waited;
      waited = 0;
      while ((miss_edges.size() != 0 || decisions.size() != 0 || lookup_queue.size() != 0) && waited < 3000
             && !finished) begin
        cycle();
        waited++;
      end
      if (waited >= 3000)
        fail("victims did not arrive");
    endtask

    // Everything offered has been taken and the engine had time to settle
    task quiesce();
      int waited;
      waited = 0;
      set_traffic(1'b0, 1'b0, 1'b0, 1'b0);
      stream.delete();
      set_stream_repeat(1'b0);
      while ((lookup_queue.size() != 0 || dma_queue.size() != 0 || fill_queue.size() != 0
              || timer_queue.size() != 0 || fill_plan.size() != 0 || dma_plan.size() != 0
              || timer_plan.size() != 0 || axi_busy || axi_queue.size() != 0) && waited < 4000 && !finished) begin
        cycle();
        waited++;
      end
      if (waited >= 4000)
        fail("the ports did not drain");
      wait_victims();
      cycles(60);
    endtask

    // Sets for directed cases, never sampled
    bit set_used [512];

    function int fresh_set(int bank = -1);
      for (int s = 1; s < 512; s++)
        if (!set_used[s] && s[3:0] != 4'd0 && (bank < 0 || s % 4 == bank)) begin
          set_used[s] = 1'b1;
          return s;
        end
      fail("no fresh set left");
      return 1;
    endfunction

    function logic [47:0] miss(int set, int class_id = 3);
      return lookup_word(set, 1'b0, 0, 24'(set * 4099 + 17), class_id, 9);
    endfunction

    function logic [47:0] hit(int set, int way);
      return lookup_word(set, 1'b1, way, 24'(set * 4099 + 17), 3, 9);
    endfunction

    function logic [15:0] last_victim();
      return victim_log.size() != 0 ? victim_log[victim_log.size() - 1].data : 16'hFFFF;
    endfunction

    // Fill every way of a set as pending, then reopen way 0
    task prepare_probe(int set);
      for (int w = 0; w < 8; w++)
        send_lookup(miss(set));
      wait_victims();
      send_fill(fill_word(set, 0, 1'b0, 0));
      cycles(4);
    endtask

    // One miss; returns its victim. A victim of way 0 is filled back as invalid.
    task probe(int set, output logic [15:0] victim);
      int number;
      int waited;
      send_lookup(miss(set));
      // other traffic may run, so wait for this miss's own victim
      number = victims_sent + miss_edges.size() - 1;
      waited = 0;
      while (victims_sent <= number && waited < 3000 && !finished) begin
        cycle();
        waited++;
      end
      if (victims_sent <= number) begin
        fail($sformatf("no victim for the probe of set %0d", set));
        victim = '1;
        return;
      end
      victim = victim_log[victim_log.size() - (victims_sent - number)].data;
      if (verbose)
        $display("edge %0d: probe of set %0d gave %04h", edge_now, set, victim);
      if (!victim[12] && victim[11:9] == 3'd0) begin
        send_fill(fill_word(set, 0, 1'b0, 0));
        cycles(4);
      end
    endtask

    task expect_probe(int set, bit pinned, string what);
      logic [15:0] victim;
      probe(set, victim);
      if (pinned && !victim[12])
        fail($sformatf("%s: way %0d of set %0d issued, way 0 should be pinned", what, victim[11:9], set));
      if (!pinned && (victim[12] || victim[11:9] != 3'd0))
        fail($sformatf("%s: set %0d gave victim %04h, way 0 should be free", what, set, victim));
    endtask

    //==========================================================================
    // WORKLOAD
    //==========================================================================

    task test_workload();
      real rate;
      set_phase("test_workload");
      bring_up();
      set_time_mode(1);
      set_traffic(1'b1, 1'b1, 1'b1, 1'b1);
      set_victim_ready(0);
      set_measure(1'b1);
      cycles(4000);
      set_measure(1'b0);
      set_traffic(1'b0, 1'b0, 1'b0, 1'b1);
      wait_victims();

      rate = offered_cycles == 0 ? 0.0 : 100.0 * real'(accepted_lookups) / real'(offered_cycles);
      $display("FIGURE lookup_rate_pct %0.2f", rate);
      $display("FIGURE victim_latency_max %0d", latency_max);
      $display("workload: %0d lookups offered, %0d accepted, %0d misses, %0d victims with none, %0d to the set before",
               offered_cycles, accepted_lookups, counter[CTR_MISSES], counter[CTR_NO_VICTIM], same_set_lookups);
      if (rate < 100.0)
        fail($sformatf("lookup rate %0.2f%% below 100%%", rate));
      if (latency_max > 6)
        fail($sformatf("victim latency %0d above 6", latency_max));
      if (victims_sent < 500)
        fail("the workload produced too few victims to judge");

      quiesce();
      set_time_mode(0);
      cycles(time_lag + 20);
      read_all_registers();
    endtask

    //==========================================================================
    // CASE FILES
    //==========================================================================

    localparam int CASE_OPS = 1 << 16;

    logic [63:0]  case_ops [CASE_OPS];
    logic [31:0]  case_victims [CASE_OPS];
    logic [127:0] case_estimates [1024];
    logic [63:0]  case_set_state [512];

    function void clear_case_arrays();
      for (int i = 0; i < CASE_OPS; i++) begin
        case_ops[i] = '1;
        case_victims[i] = '1;
      end
      for (int i = 0; i < 1024; i++)
        case_estimates[i] = '1;
      for (int i = 0; i < 512; i++)
        case_set_state[i] = '1;
    endfunction

    function bit file_present(string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0)
        return 1'b0;
      $fclose(handle);
      return 1'b1;
    endfunction

    task test_case(string name, bit victims_needed, bit estimates_needed);
      string base;
      bit have_victims;
      bit have_estimates;
      bit have_set_state;
      int victim_count;
      int first_victim;
      int op_count;
      set_phase("test_case");
      base = {"tests/cases/", name};
      if (!file_present({base, ".ops.hex"})) begin
        fail({"case file missing: ", base, ".ops.hex"});
        return;
      end
      have_victims = file_present({base, ".victims.hex"});
      have_estimates = file_present({base, ".estimates.hex"});
      have_set_state = file_present({base, ".setstate.hex"});
      if (victims_needed && !have_victims)
        fail({"case file missing: ", base, ".victims.hex"});
      if (victims_needed && !have_set_state)
        fail({"case file missing: ", base, ".setstate.hex"});
      if (estimates_needed && !have_estimates)
        fail({"case file missing: ", base, ".estimates.hex"});
      clear_case_arrays();
      $readmemh({base, ".ops.hex"}, case_ops);
      if (have_victims)
        $readmemh({base, ".victims.hex"}, case_victims);
      if (have_estimates)
        $readmemh({base, ".estimates.hex"}, case_estimates);
      if (have_set_state)
        $readmemh({base, ".setstate.hex"}, case_set_state);

      bring_up();
      first_victim = victim_log.size();
      op_count = 0;
      for (int i = 0; i < CASE_OPS && !finished; i++) begin
        logic [63:0] op;
        op = case_ops[i];
        op_count++;
        case (op[63:60])
          4'd0: break;
          4'd1: send_lookup(op[47:0]);
          4'd2: send_dma(op[15:0]);
          4'd3: send_fill(op[15:0]);
          4'd4: send_timer(op[39:0]);
          4'd5: cycles(int'(op[31:0]));
          4'd6: write_reg(op[43:32], op[31:0]);
          default: begin
            fail($sformatf("%s: operation %0d reads %016h", name, i, op));
            break;
          end
        endcase
      end
      if (op_count >= CASE_OPS)
        fail({name, ": the operations do not end with a zero word"});
      wait_victims();
      cycles(64);

      set_phase("victims in order");
      victim_count = 0;
      for (int i = first_victim; i < victim_log.size(); i++) begin
        logic [31:0] expected;
        expected = case_victims[victim_count];
        if (have_victims) begin
          if (!expected[16])
            fail($sformatf("%s: victim %0d (%04h) beyond the expected list", name, victim_count,
                           victim_log[i].data));
          else if (expected[15:0] != victim_log[i].data)
            fail($sformatf("%s: victim %0d is %04h, the model gives %04h", name, victim_count,
                           victim_log[i].data, expected[15:0]));
        end
        victim_count++;
      end
      if (have_victims && case_victims[victim_count][16])
        fail($sformatf("%s: %0d victims sent, the model gives more", name, victim_count));
      $display("%s: %0d operations, %0d victims", name, op_count, victim_count);

      hold_engine();
      if (have_estimates)
        for (int bank = 0; bank < 4; bank++)
          for (int row = 0; row < 256; row++) begin
            logic [127:0] data;
            logic [1:0] resp;
            indirect_read(MEM_ESTIMATE0 + bank, row, data, resp);
            if (resp != RESP_OKAY)
              fail($sformatf("%s: estimate bank %0d row %0d answered %0d", name, bank, row, resp));
            else if (data != case_estimates[256 * bank + row])
              fail($sformatf("%s: estimate bank %0d row %0d reads %032h, the model gives %032h", name, bank,
                             row, data, case_estimates[256 * bank + row]));
          end
      if (have_set_state)
        for (int bank = 0; bank < 4; bank++)
          for (int row = 0; row < 128; row++) begin
            logic [127:0] data;
            logic [1:0] resp;
            indirect_read(MEM_SET_STATE0 + bank, row, data, resp);
            if (resp != RESP_OKAY)
              fail($sformatf("%s: set-state bank %0d row %0d answered %0d", name, bank, row, resp));
            else if (data[63:0] != case_set_state[128 * bank + row])
              fail($sformatf("%s: set-state bank %0d row %0d reads %016h, the model gives %016h", name, bank,
                             row, data[63:0], case_set_state[128 * bank + row]));
          end
      for (int bank = 0; bank < 4; bank++)
        expect_reg(REG_EST_DROP0 + 12'(4 * bank), 32'd0, 32'hFFFF_FFFF, {name, ": EST_DROP"});
      read_all_registers();
    endtask

    //==========================================================================
    // DROPS
    //==========================================================================

    // One lookup of the training phase. The 64th lookup is kept off the sampled sets, since
    // whether it sees its own epoch step is open.
    task training_lookup(logic [47:0] data);
      if (lookup_index % 64 == 63)
        send_lookup(lookup_word(1, 1'b1, 0, 24'h000001, 1, 1));
      send_lookup(data);
    endtask

    // Training of the predictor through the sampler, with every update landing: bursts of at
    // most three sampled lookups and long gaps. The counters and the history are compared at
    // the end, and a miss more than 20 cycles after the last training has an exact insert value.
    task predictor_training();
      int sets [4] = '{16, 32, 48, 64};
      logic [23:0] conns [4][3];
      set_phase("predictor training through the sampler");
      set_predictor_exact(1'b1);
      for (int i = 0; i < 4; i++)
        for (int c = 0; c < 3; c++)
          conns[i][c] = 24'($urandom);
      for (int i = 0; i < 4; i++) begin
        for (int w = 0; w < 8; w++) begin
          training_lookup(lookup_word(sets[i], 1'b0, 0, conns[i][w % 3], i + 4 * (w % 3), 8 * w + 5));
          cycles(3);
        end
        wait_victims();
        for (int w = 0; w < 8; w++)
          send_fill(fill_word(sets[i], w, 1'b1, random_range(0, 7)));
        cycles(24);
      end
      for (int burst = 0; burst < 40; burst++) begin
        int i;
        i = burst % 4;
        for (int k = 0; k < 3; k++) begin
          int c;
          c = random_range(0, 2);
          if (chance(60))
            training_lookup(lookup_word(sets[i], 1'b1, random_range(0, 7), conns[i][c], i + 4 * c,
                                        random_range(0, 127)));
          else
            training_lookup(lookup_word(sets[i], 1'b0, 0, conns[i][c], i + 4 * c, random_range(0, 127)));
        end
        wait_victims();
        // every way picked by a miss is filled again, so the sets keep free ways
        for (int v = victim_log.size() - 3; v < victim_log.size(); v++)
          if (v >= 0 && !victim_log[v].data[12] && victim_log[v].m + 40 > edge_now)
            send_fill(fill_word(victim_log[v].data[8:0], victim_log[v].data[11:9], 1'b1, 3));
        cycles(random_range(12, 30));
      end
      wait_victims();
      cycles(24);
      // with the sampler off nothing is trained or recorded
      set_ctrl(CTRL_RESET & ~32'h20);
      cycles(CTRL_LAG);
      for (int k = 0; k < 12; k++) begin
        training_lookup(lookup_word(sets[k % 4], k % 2 == 0, k % 8, conns[k % 4][k % 3], k, 3 * k));
        cycles(3);
      end
      wait_victims();
      set_ctrl(CTRL_RESET);
      cycles(CTRL_LAG + 24);
      // a sampled miss that finds every way pending returns none and leaves the history alone
      for (int w = 0; w < 9; w++) begin
        training_lookup(lookup_word(80, 1'b0, 0, conns[0][w % 3], 2, 40));
        cycles(4);
      end
      wait_victims();
      cycles(40);
      $display("predictor training: %0d counter updates, %0d insert values checked exactly, %0d rows",
               training_updates, exact_inserts, trained_rows.num());
      expect_reg(REG_PRED_DROP, 32'd0, '1, "PRED_DROP after spaced training");
      expect_reg(REG_SAMPLE_DROP, 32'd0, '1, "SAMPLE_DROP after spaced training");
      hold_engine();
      foreach (trained_rows[key])
        check_rows(MEM_PREDICTOR0 + key / 256, '{key % 256});
      for (int i = 0; i < 4; i++)
        check_rows(MEM_SAMPLER, '{2 * (sets[i] / 16), 2 * (sets[i] / 16) + 1});
      check_rows(MEM_SAMPLER, '{10, 11});
      release_engine();
      set_predictor_exact(1'b0);
    endtask

    // Predictor bank 0 read in every cycle by misses with bank 0 signatures, while three sampled
    // lookups send one training update each to bank 0. The updates wait in the queue behind the
    // reads, the queue never fills, and every update must land once the reads stop.
    task predictor_queue_waiting();
      int sampled [3] = '{384, 400, 416};
      int sampled_at [3] = '{6, 10, 14};
      logic [13:0] history [3] = '{{5'd3, 8'h21, 1'b0}, {5'd17, 8'h21, 1'b0}, {5'd9, 8'h47, 1'b0}};
      int others [6];
      int updates;
      longint start;
      logic [127:0] word;
      logic [1:0] resp;
      set_phase("predictor bank 0 updates waiting behind back-to-back reads");
      set_predictor_exact(1'b1);
      for (int i = 0; i < 3; i++) begin
        if (set_used[sampled[i]])
          fail($sformatf("sampled set %0d was taken before the waiting-update case", sampled[i]));
        mark_set_used(sampled[i]);
      end
      foreach (others[i])
        others[i] = fresh_set();

      // trained rows at 2, and the history of ways 0 and 1 of each sampled set
      hold_engine();
      foreach (history[i]) begin
        indirect_write(MEM_PREDICTOR0, int'(history[i][8:1]), {64'd0, {32{2'b10}}}, resp);
        if (resp != RESP_OKAY)
          fail($sformatf("indirect write of predictor row %0d answered %0d", history[i][8:1], resp));
      end
      for (int i = 0; i < 3; i++) begin
        word = '0;
        word[16 * (i % 2) +: 16] = {1'b1, 1'b0, history[i]};
        indirect_write(MEM_SAMPLER, 2 * (sampled[i] / 16), word, resp);
        if (resp != RESP_OKAY)
          fail($sformatf("indirect write of sampler row %0d answered %0d", 2 * (sampled[i] / 16), resp));
      end
      release_engine();
      write_reg(REG_PRED_DROP, 0);
      write_reg(REG_SAMPLE_DROP, 0);

      // Length 2 gives T = 4, so every new entry has a bank 0 signature in row 0xF0, away
      // from the trained rows, and no insert value depends on when an update lands.
      // A miss of a fresh sampled set takes way 0, the hit names way 1.
      for (int i = 0; i < 40; i++) begin
        logic [23:0] conn;
        int set;
        bit is_hit;
        conn = conn_for_index({2'd2, 8'(200 + i / 4), 2'(i % 4)}, 8'hA5, 4'(i));
        set = others[i % 6];
        is_hit = 1'b0;
        for (int k = 0; k < 3; k++)
          if (i == sampled_at[k]) begin
            set = sampled[k];
            is_hit = k == 1;
          end
        stream.push_back(lookup_word(set, is_hit, 1, conn, i % 16, 2));
      end
      updates = training_updates;
      start = edge_now;
      while (stream.size() != 0)
        cycle();
      wait_victims();
      if (last_lookup_edge - start > 40)
        fail($sformatf("the bank 0 stream took %0d cycles for 40 lookups", last_lookup_edge - start));
      if (training_updates - updates != 3)
        fail($sformatf("the bank 0 stream gave %0d training updates, expected 3", training_updates - updates));
      cycles(40);

      expect_reg(REG_PRED_DROP, 32'd0, '1, "PRED_DROP with three updates waiting in bank 0");
      expect_reg(REG_SAMPLE_DROP, 32'd0, '1, "SAMPLE_DROP with sampled lookups four cycles apart");
      hold_engine();
      check_rows(MEM_PREDICTOR0, '{8'h21, 8'h47, 8'hF0});
      foreach (sampled[i])
        check_rows(MEM_SAMPLER, '{2 * (sampled[i] / 16)});
      release_engine();
      set_predictor_exact(1'b0);
    endtask

    // Predictor bank 1 read in every cycle by misses whose signature has bit 0 set, while six
    // sampled misses each send one training update to bank 1. The queue takes four and the
    // other two are dropped. A full queue with no update arriving counts nothing.
    task predictor_queue_drops();
      int sampled [6] = '{256, 272, 288, 304, 320, 336};
      int others [6];
      logic [127:0] word;
      logic [1:0] resp;
      logic [31:0] drops;
      set_phase("predictor bank 1 queue full under back-to-back reads");
      for (int i = 0; i < 6; i++) begin
        if (set_used[sampled[i]])
          fail($sformatf("sampled set %0d was taken before the predictor queue case", sampled[i]));
        mark_set_used(sampled[i]);
        others[i] = fresh_set();
      end

      // history of way 0 in each sampled set: valid, reuse 0, a bank 1 signature
      hold_engine();
      for (int i = 0; i < 6; i++) begin
        word = '0;
        word[15:0] = {1'b1, 1'b0, 14'(16'h0A41 + 16'(4 * i))};
        indirect_write(MEM_SAMPLER, 2 * (sampled[i] / 16), word, resp);
        if (resp != RESP_OKAY)
          fail($sformatf("indirect write of sampler row %0d answered %0d", 2 * (sampled[i] / 16), resp));
      end
      release_engine();
      write_reg(REG_PRED_DROP, 0);
      write_reg(REG_SAMPLE_DROP, 0);

      // a new estimate entry with length 4 gives T = 8, so signature bit 0 is 1
      for (int i = 0; i < 45; i++) begin
        logic [23:0] conn;
        int set;
        conn = conn_for_index({2'd3, 8'(180 + i / 4), 2'(i % 4)}, 8'hC3, 4'(i));
        set = (i % 3 == 1 && i / 3 < 6) ? sampled[i / 3] : others[i % 6];
        stream.push_back(lookup_word(set, 1'b0, 0, conn, i % 16, 4));
      end
      while (stream.size() != 0)
        cycle();
      wait_victims();
      cycles(60);
      read_value(REG_PRED_DROP, drops);
      if (drops != 32'd2)
        fail($sformatf("PRED_DROP reads %0d after six updates to a queue of four that could not drain, expected 2",
                       drops));
      expect_reg(REG_SAMPLE_DROP, 32'd0, '1, "SAMPLE_DROP with sampled misses three cycles apart");
      write_reg(REG_PRED_DROP, 0);
      write_reg(REG_SAMPLE_DROP, 0);
    endtask

    task test_drops();
      int touched [4][$];
      logic [23:0] conn;
      set_phase("test_drops");
      bring_up();
      for (int b = 0; b < 4; b++)
        plan_drops(b, 0, 0);

      set_phase("forwards from the write-back queue: one row, back to back and spaced");
      for (int i = 0; i < 12; i++) begin
        logic [11:0] index;
        index = {2'(i % 3), 8'd5, 2'd0};
        conn = conn_for_index(index, 8'(i % 2 == 0 ? 8'h00 : 8'h3C), 4'(i));
        send_lookup(lookup_word(fresh_set(), 1'b1, i % 8, conn, i, 10 * i + 3));
        if (i % 2 == 1)
          cycles(3 + i % 3);
      end
      touched[0].push_back(5);
      cycles(40);

      set_phase("bank 2 read in every cycle: four updates queue, the rest are dropped");
      plan_drops(2, 4, 96);
      for (int i = 0; i < 100; i++) begin
        logic [11:0] index;
        index = {2'($urandom), 8'(i), 2'd2};
        conn = conn_for_index(index, 8'($urandom), 4'($urandom));
        stream.push_back(lookup_word(random_range(1, 511) | 1, 1'b1, random_range(0, 7), conn,
                                     random_range(0, 15), random_range(0, 127)));
        touched[2].push_back(i);
      end
      while (stream.size() != 0)
        cycle();
      cycles(40);
      if (drop_plan_keep[2] != 0 || drop_plan_drop[2] != 0)
        fail("the bank 2 burst was not taken back to back");

      set_phase("bank 1 with misses");
      plan_drops(1, 4, 36);
      for (int i = 0; i < 40; i++) begin
        logic [11:0] index;
        index = {2'($urandom), 8'(100 + i), 2'd1};
        conn = conn_for_index(index, 8'($urandom), 4'($urandom));
        stream.push_back(lookup_word(fresh_set(), 1'b0, 0, conn, random_range(0, 15), random_range(0, 127)));
        touched[1].push_back(100 + i);
      end
      while (stream.size() != 0)
        cycle();
      wait_victims();
      cycles(40);

      expect_reg(REG_EST_DROP0, 32'd0, '1, "EST_DROP0");
      expect_reg(REG_EST_DROP0 + 12'd4, 32'd36, '1, "EST_DROP1");
      expect_reg(REG_EST_DROP0 + 12'd8, 32'd96, '1, "EST_DROP2");
      expect_reg(REG_EST_DROP0 + 12'd12, 32'd0, '1, "EST_DROP3");
      expect_reg(REG_PRED_DROP, 32'd0, '1, "PRED_DROP");
      expect_reg(REG_SAMPLE_DROP, 32'd0, '1, "SAMPLE_DROP");
      read_all_registers();
      predictor_training();
      predictor_queue_waiting();
      predictor_queue_drops();

      hold_engine();
      touched[3].push_back(0);
      touched[3].push_back(255);
      for (int b = 0; b < 4; b++) begin
        int rows [];
        rows = new[touched[b].size()];
        foreach (touched[b][i])
          rows[i] = touched[b][i];
        check_rows(MEM_ESTIMATE0 + b, rows);
      end
      release_engine();
    endtask

    //==========================================================================
    // RACES
    //==========================================================================

    int sets_in_use [$];

    function int used_set(int bank = -1);
      int set;
      set = fresh_set(bank);
      sets_in_use.push_back(set);
      return set;
    endfunction

    task race_protection();
      set_phase("race_protection");
      set_phase("pins and arms 0 to 4 edges after a same-set miss");
      // kinds: DMA pin, arm with always set, arm inside its window, arm outside its window
      for (int kind = 0; kind < 4; kind++)
        for (int offset = 0; offset <= 4; offset++) begin
          int set;
          logic [15:0] victim;
          int expected;
          int number;
          set = used_set();
          number = 8 + 5 * kind + offset;
          offer_lookup(miss(set));
          cycles(offset);
          case (kind)
            0: offer_dma(dma_word(set, 0, 1'b1, offset));
            1: offer_timer(timer_word(int'(now_model) + 16'h1000, number, 1'b1, set, 0, 0, 1'b1));
            2: offer_timer(timer_word(int'(now_model) + 16'h0100, number, 1'b1, set, 0, 1, 1'b0));
            default: offer_timer(timer_word(int'(now_model) + 16'h0101, number, 1'b1, set, 0, 0, 1'b0));
          endcase
          wait_victims();
          while (dma_queue.size() != 0 || timer_queue.size() != 0)
            cycle();
          victim = last_victim();
          expected = offset <= 3 && kind != 3 ? 1 : 0;
          if (victim[12] || int'(victim[11:9]) != expected)
            fail($sformatf("protection: %s accepted %0d edges after the miss, victim %04h, expected way %0d",
                           kind == 0 ? "pin" : "arm", offset, victim, expected));
          if (kind == 0)
            send_dma(dma_word(set, 0, 1'b0, offset));
          else
            send_timer(timer_word(0, number, 1'b0, set, 0, 0, 1'b0));
          cycles(8);
        end

      set_phase("unpins and disarms around a miss: effect by the fifth edge, none before their own");
      for (int kind = 0; kind < 2; kind++)
        for (int i = 0; i < 3; i++) begin
          int offsets [3] = '{0, 2, 5};
          int offset;
          int set;
          logic [15:0] victim;
          offset = offsets[i];
          set = used_set();
          if (kind == 0)
            send_dma(dma_word(set, 0, 1'b1, 1));
          else
            send_timer(timer_word(int'(now_model) + 16'h1000, 40 + i, 1'b1, set, 0, 0, 1'b1));
          cycles(6);
          offer_lookup(miss(set));
          cycles(offset);
          if (kind == 0)
            offer_dma(dma_word(set, 0, 1'b0, 1));
          else
            offer_timer(timer_word(0, 40 + i, 1'b0, set, 0, 0, 1'b0));
          wait_victims();
          while (dma_queue.size() != 0 || timer_queue.size() != 0)
            cycle();
          victim = last_victim();
          if (offset == 0 && (victim[12] || victim[11:9] != 3'd0))
            fail($sformatf("an %s five edges before the decision left way 0 pinned (victim %04h)",
                           kind == 0 ? "unpin" : "disarm", victim));
          if (offset == 5 && (victim[12] || victim[11:9] != 3'd1))
            fail($sformatf("an %s at the decision edge already unpinned way 0 (victim %04h)",
                           kind == 0 ? "unpin" : "disarm", victim));
          cycles(8);
        end

      set_phase("back-to-back misses, the second protected by a pin three edges after it");
      begin
        int set;
        set = used_set();
        offer_lookup(miss(set));
        cycle();
        offer_lookup(miss(set));
        cycles(3);
        offer_dma(dma_word(set, 1, 1'b1, 2));
        wait_victims();
        if (victim_log[victim_log.size() - 2].data[11:9] != 3'd0 || last_victim()[11:9] != 3'd2)
          fail($sformatf("back-to-back misses with a late pin gave ways %0d and %0d, expected 0 and 2",
                         victim_log[victim_log.size() - 2].data[11:9], last_victim()[11:9]));
        send_dma(dma_word(set, 1, 1'b0, 2));
        cycles(8);
      end
    endtask

    task race_bursts();
      set_phase("race_bursts");
      set_phase("miss bursts at spacings 1 to 6 with fills held back");
      for (int spacing = 1; spacing <= 6; spacing++) begin
        int set;
        bit [7:0] seen;
        set = used_set();
        for (int w = 0; w < 8; w++) begin
          send_lookup(miss(set));
          cycle();
        end
        wait_victims();
        for (int w = 0; w < 8; w++)
          send_fill(fill_word(set, w, 1'b1, random_range(0, 7)));
        cycles(6);
        for (int i = 0; i < 9; i++) begin
          send_lookup(miss(set));
          cycles(spacing - 1);
        end
        wait_victims();
        seen = '0;
        for (int i = 0; i < 9; i++) begin
          logic [15:0] victim;
          victim = victim_log[victim_log.size() - 9 + i].data;
          if (i < 8) begin
            if (victim[12] || seen[victim[11:9]])
              fail($sformatf("burst at spacing %0d: miss %0d got %04h, a way already issued or none",
                             spacing, i, victim));
            else
              seen[victim[11:9]] = 1'b1;
          end else if (!victim[12])
            fail($sformatf("burst at spacing %0d: a ninth miss got way %0d with every way pending", spacing,
                           victim[11:9]));
        end
      end

      set_phase("a clear written in a free cycle reaches the next victim of its set");
      for (int delta = 3; delta <= 8; delta++) begin
        int set;
        set = used_set();
        for (int w = 0; w < 8; w++)
          send_lookup(miss(set));
        wait_victims();
        cycles(4);
        // the fill is taken at edge k and the miss decided at edge k + delta
        if (delta >= 5) begin
          offer_fill(fill_word(set, 5, 1'b1, 2));
          cycles(delta - 5);
          offer_lookup(miss(set));
        end else begin
          offer_lookup(miss(set));
          cycles(5 - delta);
          offer_fill(fill_word(set, 5, 1'b1, 2));
        end
        wait_victims();
        while (fill_queue.size() != 0)
          cycle();
        if (last_victim()[12] || last_victim()[11:9] != 3'd5)
          fail($sformatf("a fill complete %0d edges before the decision did not free its way (victim %04h)", delta,
                         last_victim()));
      end

      set_phase("a fill acts on the victim decided two edges after it, not one");
      begin
        int set;
        set = used_set();
        for (int w = 0; w < 8; w++)
          send_lookup(miss(set));
        wait_victims();
        offer_lookup(miss(set));
        cycle();
        offer_lookup(miss(set));
        cycles(3);
        offer_fill(fill_word(set, 3, 1'b1, 4));
        wait_victims();
        if (!victim_log[victim_log.size() - 2].data[12])
          fail("a fill acted on the victim decided one edge after it");
        if (last_victim()[12] || last_victim()[11:9] != 3'd3)
          fail($sformatf("a fill did not act on the victim decided two edges after it (victim %04h)",
                         last_victim()));
      end
    endtask

    // Fill clears while bank 0 is written in every cycle
    task race_busy_bank();
      int x;
      int background [$];
      logic [31:0] used;
      logic [15:0] victim;
      int accepted;
      set_phase("race_busy_bank");
      x = used_set(0);
      for (int w = 0; w < 8; w++)
        send_lookup(miss(x));
      wait_victims();
      for (int s = 4; s < 512; s += 4)
        if (s[3:0] != 4'd0 && !set_used[s] && s != x && background.size() < 72) begin
          background.push_back(s);
          mark_set_used(s);
          sets_in_use.push_back(s);
        end
      for (int round = 0; round < 7; round++)
        foreach (background[i])
          stream.push_back(lookup_word(background[i], 1'b0, 0, 24'(background[i] * 31 + round), 5, 20));
      set_fill_check(1'b0);
      cycles(20);

      set_phase("two clears wait, then a miss of their set merges both");
      send_fill(fill_word(x, 3, 1'b1, 2));
      send_fill(fill_word(x, 5, 1'b1, 2));
      cycles(30);
      read_value(REG_PINS_USED, used);
      if (used[15:8] != 8'd2)
        fail($sformatf("PINS_USED shows %0d waiting clears, expected 2 while their bank is written in every cycle",
                       used[15:8]));
      for (int i = 0; i < 3; i++) begin
        stream.push_front(miss(x));
        cycles(4);
      end
      cycles(30);
      read_value(REG_PINS_USED, used);
      if (used[15:8] != 8'd0)
        fail($sformatf("PINS_USED shows %0d waiting clears after their set was looked up", used[15:8]));

      set_phase("a clear merged into a miss that picks its way again must not come back");
      send_fill(fill_word(x, 3, 1'b1, 1));
      stream.push_front(miss(x));
      cycles(60);

      set_phase("sixteen clears fill the table, the seventeenth waits");
      for (int i = 1; i <= 17; i++)
        offer_fill(fill_word(16 * i, 0, 1'b1, 3));
      cycles(40);
      accepted = 17 - fill_queue.size();
      if (accepted != 16)
        fail($sformatf("%0d fill completes taken while their bank was written in every cycle, the table holds 16",
                       accepted));
      read_value(REG_PINS_USED, used);
      if (used[15:8] != 8'd16)
        fail($sformatf("PINS_USED shows %0d waiting clears, expected 16", used[15:8]));
      if (stream.size() == 0)
        fail("the background stream ran out before the end of the busy-bank case");
      stream.delete();
      while (fill_queue.size() != 0)
        cycle();
      cycles(40);
      read_value(REG_PINS_USED, used);
      if (used[15:8] != 8'd0)
        fail($sformatf("PINS_USED shows %0d waiting clears once the bank is free", used[15:8]));
      set_fill_check(1'b1);
      probe(x, victim);
      if (!victim[12])
        fail($sformatf("way %0d of set %0d issued again: a merged clear came back", victim[11:9], x));
    endtask

    // Hits alternating between sets 0 and 4 must not hold fill clears of bank 0 forever
    task race_alternating_hits();
      int target;
      logic [31:0] used;
      longint start;
      for (int i = 0; i < 2; i++) begin
        int set;
      set_phase("race_alternating_hits");
        set = 4 * i;
        sets_in_use.push_back(set);
        for (int w = 0; w < 8; w++)
          send_lookup(miss(set));
        wait_victims();
        for (int w = 0; w < 8; w++)
          send_fill(fill_word(set, w, 1'b1, random_range(0, 7)));
      end
      target = used_set(0);
      for (int w = 0; w < 8; w++)
        send_lookup(miss(target));
      wait_victims();
      for (int i = 0; i < 16; i++)
        stream.push_back(hit(4 * (i % 2), (i / 2) % 8));
      set_stream_repeat(1'b1);
      cycles(10);
      for (int w = 0; w < 8; w++)
        offer_fill(fill_word(target, w, 1'b1, 3));
      start = edge_now;
      used = '1;
      while (edge_now < start + 400 && (fill_queue.size() != 0 || used[15:8] != 8'd0))
        read_value(REG_PINS_USED, used);
      if (fill_queue.size() != 0 || used[15:8] != 8'd0)
        fail($sformatf("fill clears of bank 0 still waiting while hits alternate between sets 0 and 4 (%0d offered, %0d waiting)",
                       fill_queue.size(), used[15:8]));
      stream.delete();
      set_stream_repeat(1'b0);
      while (fill_queue.size() != 0)
        cycle();
      wait_victims();
      cycles(6);
      send_lookup(miss(target));
      wait_victims();
    endtask

    // Full pin table and overflow
    task race_pin_table();
      int sets [8];
      int extra;
      int probe_set;
      logic [15:0] victim;
      set_phase("race_pin_table");
      for (int i = 0; i < 8; i++)
        sets[i] = used_set();
      extra = used_set();
      for (int i = 0; i < 32; i++)
        send_dma(dma_word(sets[i / 4], i % 4, 1'b1, i % 8));
      cycles(REG_LAG);
      read_status_registers();
      set_phase("the 33rd pin goes to the overflow count and every miss returns none");
      send_dma(dma_word(extra, 0, 1'b1, 3));
      cycles(2);
      probe_set = used_set();
      probe(probe_set, victim);
      if (!victim[12])
        fail($sformatf("a miss with the pin overflow count non-zero gave way %0d", victim[11:9]));
      cycles(REG_LAG);
      read_status_registers();
      send_dma(dma_word(extra, 1, 1'b1, 4));
      send_dma(dma_word(sets[0], 0, 1'b0, 0));
      probe(probe_set, victim);
      if (!victim[12])
        fail("a miss with the pin overflow count at 2 and a free entry returned a way");
      send_dma(dma_word(extra, 0, 1'b0, 3));
      cycles(REG_LAG);
      read_status_registers();
      send_dma(dma_word(extra, 1, 1'b0, 4));
      cycles(6);
      probe(probe_set, victim);
      if (victim[12])
        fail("misses still return none after the overflow count went back to zero");
      set_phase("the freed entry takes a new pin, which protects its way");
      send_dma(dma_word(extra, 0, 1'b1, 5));
      cycles(2);
      send_lookup(miss(extra));
      wait_victims();
      if (last_victim()[12] || last_victim()[11:9] != 3'd1)
        fail($sformatf("a pin in a freed entry did not protect its way (victim %04h)", last_victim()));
      cycles(REG_LAG);
      read_status_registers();
      set_phase("unpins of everything, then one too many");
      for (int i = 1; i < 32; i++)
        send_dma(dma_word(sets[i / 4], i % 4, 1'b0, i % 8));
      send_dma(dma_word(extra, 0, 1'b0, 5));
      send_dma(dma_word(extra, 7, 1'b0, 6));
      cycles(REG_LAG);
      read_status_registers();
      read_counters();

      // The 64th pin of one way finds its count at 63 and goes to the overflow count, and the
      // 64th unpin then matches no entry and takes it back.
      set_phase("a pin that finds its count at 63 goes to the overflow count");
      probe_set = used_set();
      prepare_probe(probe_set);
      write_reg(REG_UNPIN_ERRORS, 0);
      for (int i = 0; i < 64; i++)
        send_dma(dma_word(probe_set, 0, 1'b1, 6));
      cycles(2);
      expect_probe(probe_set, 1'b1, "miss after 64 pins of one way");
      cycles(REG_LAG);
      expect_reg(REG_PIN_OVERFLOW, 32'd1, 32'hFFFF_FFFF, "64 pins of one way");
      expect_reg(REG_PINS_USED, 32'd1, 32'h0000_003F, "64 pins of one way");
      read_status_registers();
      for (int i = 0; i < 63; i++)
        send_dma(dma_word(probe_set, 0, 1'b0, 6));
      cycles(REG_LAG);
      expect_reg(REG_PINS_USED, 32'd0, 32'h0000_003F, "63 unpins after 64 pins");
      expect_reg(REG_PIN_OVERFLOW, 32'd1, 32'hFFFF_FFFF, "63 unpins after 64 pins");
      expect_probe(probe_set, 1'b1, "miss after 63 unpins, the overflow count still at 1");
      send_dma(dma_word(probe_set, 0, 1'b0, 6));
      cycles(REG_LAG);
      expect_reg(REG_PIN_OVERFLOW, 32'd0, 32'hFFFF_FFFF, "64th unpin");
      expect_reg(REG_UNPIN_ERRORS, 32'd0, 32'hFFFF_FFFF, "64th unpin takes the overflow count back");
      expect_probe(probe_set, 1'b0, "miss after the 64th unpin");
      cycles(REG_LAG);
      read_status_registers();
      read_counters();
    endtask

    // Model-check counterexample. A miss picks way 0 of set 5, two more misses of the set follow
    // five and six edges later, and the fill of way 0 is abandoned at edge 8. The miss decided
    // at edge 10 merges the clear and picks way 0 again, so no copy of that clear may reach the
    // row afterwards, whether by a free write cycle of bank 1 or by the later lookup.
    task race_abandoned_fill();
      int set;
      longint start;
      longint lookup_edges [$];
      logic [15:0] victims [3];
      logic [127:0] data;
      logic [1:0] resp;
      logic [31:0] ctrl_before;
      int first;
      set_phase("race_abandoned_fill");
      set = 5;
      if (set_used[set])
        fail("set 5 was taken before the abandoned-fill case");
      mark_set_used(set);
      sets_in_use.push_back(set);
      ctrl_before = ctrl_reg;
      // predictor and sampler off, fixed insertion value 2
      set_ctrl(32'h0000_0008);
      cycles(CTRL_LAG + 2);
      first = victim_log.size();

      offer_lookup(miss(set));
      cycle();
      start = last_lookup_edge;
      lookup_edges.push_back(last_lookup_edge);
      cycles(4);
      offer_lookup(miss(set));
      offer_lookup(miss(set));
      cycle();
      lookup_edges.push_back(last_lookup_edge);
      cycle();
      lookup_edges.push_back(last_lookup_edge);
      cycle();
      offer_fill(fill_word(set, 0, 1'b0, 0));
      cycle();
      if (lookup_edges[1] != start + 5 || lookup_edges[2] != start + 6 || last_fill_edge != start + 8)
        fail($sformatf("abandoned-fill case ran at edges %0d, %0d and fill %0d from %0d, planned 5, 6 and 8",
                       lookup_edges[1], lookup_edges[2], last_fill_edge, start));
      wait_victims();
      for (int i = 0; i < 3; i++)
        victims[i] = victim_log[first + i].data;

      // the fill at edge 8 acts on the decision at edge 10
      if (victims[0][12] || victims[0][11:9] != 3'd0 || victims[0][15:13] != 3'd2)
        fail($sformatf("abandoned fill: first victim %04h, expected way 0 insert 2", victims[0]));
      if (victims[1][12] || victims[1][11:9] != 3'd0 || victims[1][15:13] != 3'd2)
        fail($sformatf("abandoned fill: second victim %04h, expected way 0 again after the clear at edge 8",
                       victims[1]));
      if (victims[2][12] || victims[2][11:9] != 3'd1 || victims[2][15:13] != 3'd2)
        fail($sformatf("abandoned fill: third victim %04h, expected way 1 with way 0 pending again",
                       victims[2]));

      cycles(40);
      hold_engine();
      indirect_read(MEM_SET_STATE0 + set % 4, set / 4, data, resp);
      if (resp != RESP_OKAY)
        fail($sformatf("indirect read of set %0d answered %0d", set, resp));
      else begin
        bit picked_again;
        picked_again = 1'b0;
        for (int i = 1; i < 3; i++)
          if (!victims[i][12] && victims[i][11:9] == 3'd0)
            picked_again = 1'b1;
        if (picked_again && !data[5])
          fail($sformatf("set 5 way 0 was picked again after its clear but reads %02h, not pending: the old clear came back",
                         data[7:0]));
        if (data[63:0] != 64'h0707_0707_0707_2222)
          fail($sformatf("set 5 reads %016h after the abandoned-fill case, expected 0707070707072222",
                         data[63:0]));
      end
      release_engine();
      set_ctrl(ctrl_before);
      cycles(CTRL_LAG + 2);
    endtask

    task race_backpressure();
      set_phase("race_backpressure");
      set_victim_ready(1, 35);
      for (int i = 0; i < 300; i++) begin
        int set;
        set = random_range(1, 511);
        if (set[3:0] == 4'd0)
          set++;
        stream.push_back(lookup_word(set, chance(30), random_range(0, 7), 24'($urandom), 2, 5));
        sets_in_use.push_back(set);
      end
      while (stream.size() != 0)
        cycle();
      set_victim_ready(2);
      for (int i = 0; i < 20; i++)
        stream.push_back(miss(sets_in_use[i]));
      cycles(40);
      set_victim_ready(1, 70);
      cycles(20);
      set_victim_ready(0);
      wait_victims();
    endtask

    // Victim search in every bank with each way in turn the only eligible way holding the
    // largest rrpv, for every rrpv from 1 to 7, and last as the only eligible invalid way.
    // Rows are written through the indirect port while the engine is held. The next way up
    // is pending with rrpv 7 in every pass, so it must be passed over.
    task victim_search_levels();
      int sets [4][8];
      int searched [$];
      set_phase("victim_search_levels");
      for (int b = 0; b < 4; b++)
        for (int w = 0; w < 8; w++)
          sets[b][w] = used_set(b);
      for (int b = 0; b < 4; b++)
        for (int w = 0; w < 8; w++)
          searched.push_back(sets[b][w]);
      for (int pass = 0; pass < 8; pass++) begin
        int first;
        hold_engine();
        // rows aged by the previous pass, judged by the model
        if (pass > 0)
          check_sets(searched);
        for (int b = 0; b < 4; b++)
          for (int w = 0; w < 8; w++) begin
            logic [127:0] row;
            logic [1:0] resp;
            row = '0;
            for (int v = 0; v < 8; v++)
              if (pass == 7)
                row[8 * v +: 8] = v == w ? 8'h07 : (v == (w + 1) % 8 ? 8'h27 : 8'h0F);
              else if (v == w)
                row[8 * v +: 8] = 8'(8'h08 + pass + 1);
              else if (v == (w + 1) % 8)
                row[8 * v +: 8] = 8'h2F;
              else
                row[8 * v +: 8] = 8'(8'h08 + (v + w) % (pass + 1));
            indirect_write(MEM_SET_STATE0 + b, sets[b][w] / 4, row, resp);
            if (resp != RESP_OKAY)
              fail($sformatf("indirect write of set %0d answered %0d", sets[b][w], resp));
          end
        release_engine();
        for (int b = 0; b < 4; b++)
          for (int w = 0; w < 8; w++)
            send_lookup(miss(sets[b][w]));
        wait_victims();
        first = victim_log.size() - 32;
        for (int b = 0; b < 4; b++)
          for (int w = 0; w < 8; w++) begin
            logic [15:0] victim;
            victim = victim_log[first + 8 * b + w].data;
            if (victim[8:0] != 9'(sets[b][w]) || victim[12] || victim[11:9] != 3'(w))
              fail($sformatf("search pass %0d: set %0d (bank %0d) gave victim %04h, expected way %0d",
                             pass, sets[b][w], b, victim, w));
          end
        for (int b = 0; b < 4; b++)
          for (int w = 0; w < 8; w++)
            send_fill(fill_word(sets[b][w], w, 1'b1, 2));
        cycles(8);
      end
      hold_engine();
      check_sets(searched);
      release_engine();
    endtask

    // Fill completes merged into the S4 update. Hits to way 7 of the set in every cycle put a
    // lookup of the set at S4 within two edges of each fill, and the row is then read back.
    task merged_fill_clear();
      int set;
      int rrpv [4] = '{3, 1, 0, 2};
      logic [127:0] data;
      logic [1:0] resp;
      set_phase("merged_fill_clear");
      set = used_set();
      for (int w = 0; w < 4; w++)
        send_lookup(miss(set));
      wait_victims();
      for (int w = 0; w < 4; w++) begin
        for (int i = 0; i < 10; i++)
          offer_lookup(hit(set, 7));
        cycles(4);
        offer_fill(fill_word(set, w, 1'b1, rrpv[w]));
        while ((lookup_queue.size() != 0 || fill_queue.size() != 0) && !finished)
          cycle();
        cycles(8);
      end
      wait_victims();
      cycles(20);
      hold_engine();
      indirect_read(MEM_SET_STATE0 + set % 4, set / 4, data, resp);
      if (resp != RESP_OKAY)
        fail($sformatf("indirect read of set %0d answered %0d", set, resp));
      else
        for (int w = 0; w < 4; w++)
          if (data[8 * w +: 8] != {5'b00001, 3'(rrpv[w])})
            fail($sformatf("merged fill of set %0d way %0d with rrpv %0d reads %02h, expected %02h",
                           set, w, rrpv[w], data[8 * w +: 8], {5'b00001, 3'(rrpv[w])}));
      release_engine();
    endtask

    // A clear merged at S4 from every table entry into every way. Clears of two other sets of
    // the bank wait in the lower entries while hits to a fourth set, each of which changes its
    // row, keep the bank's write port busy, and three hits to the probed set then merge its
    // clear. The merged way holds rrpv 3 against rrpv 4 on the ways not hit, so the next miss
    // must pass it over.
    task merged_fill_entries();
      int set;
      int busy;
      int waiting [2];
      set_phase("merged_fill_entries");
      set = used_set(1);
      busy = used_set(1);
      waiting[0] = used_set(1);
      waiting[1] = used_set(1);
      for (int entry = 0; entry < 16; entry++)
        for (int w = 0; w < 8; w++) begin
          logic [127:0] row;
          logic [1:0] resp;
          logic [15:0] victim;
          hold_engine();
          row = '0;
          for (int v = 0; v < 8; v++)
            row[8 * v +: 8] = v == w ? 8'h2C : 8'h0C;
          indirect_write(MEM_SET_STATE0 + 1, set / 4, row, resp);
          if (resp != RESP_OKAY)
            fail($sformatf("indirect write of set %0d answered %0d", set, resp));
          indirect_write(MEM_SET_STATE0 + 1, busy / 4, {64'd0, {8{8'h0C}}}, resp);
          if (resp != RESP_OKAY)
            fail($sformatf("indirect write of set %0d answered %0d", busy, resp));
          release_engine();
          // the stream writes its first row at S5, so the clears wait seven cycles for it
          for (int h = 0; h < entry + 8; h++)
            offer_lookup(hit(busy, h % 8));
          for (int h = 1; h <= 3; h++)
            offer_lookup(hit(set, (w + h) % 8));
          cycles(7);
          for (int k = 0; k < entry; k++)
            offer_fill(fill_word(waiting[k / 8], k % 8, 1'b0, 0));
          offer_fill(fill_word(set, w, 1'b1, 3));
          while ((lookup_queue.size() != 0 || fill_queue.size() != 0) && !finished)
            cycle();
          cycles(24);
          send_lookup(miss(set));
          wait_victims();
          victim = last_victim();
          if (victim[12] || victim[11:9] == 3'(w))
            fail($sformatf("set %0d: victim %04h after a merged fill of way %0d with rrpv 3 behind %0d waiting clears",
                           set, victim, w, entry));
          send_fill(fill_word(set, victim[11:9], 1'b1, 4));
          cycles(6);
        end
    endtask

    task test_races();
      set_phase("test_races");
      bring_up();
      race_abandoned_fill();
      race_protection();
      race_bursts();
      race_busy_bank();
      race_pin_table();
      victim_search_levels();
      merged_fill_clear();
      merged_fill_entries();
      race_backpressure();
      race_alternating_hits();
      quiesce();
      read_all_registers();
      hold_engine();
      sets_in_use.sort();
      check_sets(sets_in_use.unique());
      release_engine();
    endtask

    //==========================================================================
    // TIMERS
    //==========================================================================

    function logic [39:0] arm(int number, int deadline, int set, int window = 0, bit steady = 1'b1);
      return timer_word(deadline, number, 1'b1, set, 0, window, steady);
    endfunction

    function logic [39:0] disarm(int number);
      return timer_word(int'($urandom), number, 1'b0, random_range(0, 511), random_range(0, 7), 0, 1'b0);
    endfunction

    task step_time(logic [15:0] target);
      if (verbose)
        $display("edge %0d: time from %04h to %04h", edge_now, tb_count, target);
      set_time_mode(2, target);
      while (tb_count != target && !finished)
        cycle();
      set_time_mode(0);
      cycles(time_lag + 12);
    endtask

    task jump_time(logic [15:0] value);
      request_jump(value);
      while (tb_count != value && !finished)
        cycle();
      cycles(time_lag + 12);
    endtask

    // Expiry order. Slots 10 to 45 fall due together. The lowest of them must expire first and the
    // highest last, a slot armed 32,768 counts ahead while they expire must go before the highest,
    // and a lower slot due one count later must wait for all of them. Probes give each watched
    // slot's expiry edge e a range: a probe decided at d that saw the way pinned gives e >= d - 4,
    // one that saw it free gives e <= d - 1.
    task timer_expiry_order();
      int watched [4];
      int sets [4];
      longint low [4];
      longint high [4];
      bit free_seen [4];
      logic [15:0] start;
      int filler;
      int processed;
      bit late_armed;
      int rotation;
      set_phase("timer_expiry_order");
      start = now_model;
      watched = '{10, 45, SLOTS - 1, 3};
      filler = used_set();
      for (int i = 0; i < 4; i++) begin
        sets[i] = used_set();
        prepare_probe(sets[i]);
        low[i] = 0;
        high[i] = 64'h7FFF_FFFF;
        free_seen[i] = 1'b0;
      end
      for (int k = 10; k <= 45; k++)
        send_timer(arm(k, int'(start) + 1, k == 10 ? sets[0] : (k == 45 ? sets[1] : filler)));
      send_timer(arm(3, int'(start) + 2, sets[3]));
      cycles(8);
      processed = victim_log.size();
      late_armed = 1'b0;
      rotation = 0;
      set_time_mode(2, start + 16'd2);
      for (int round = 0; round < 1500 && !(free_seen[0] && free_seen[1] && free_seen[2] && free_seen[3])
           && !finished; round++) begin
        // the slot far ahead is armed once the first expiry has been seen
        if (free_seen[0] && !late_armed && timer_queue.size() == 0) begin
          offer_timer(arm(SLOTS - 1, int'(now_model) + 32768, sets[2]));
          late_armed = 1'b1;
        end
        if (lookup_queue.size() == 0) begin
          int pick;
          do begin
            pick = rotation % 4;
            rotation++;
          end while (free_seen[pick] || (pick == 2 && !late_armed));
          offer_lookup(miss(sets[pick]));
        end
        cycle();
        while (processed < victim_log.size()) begin
          int index;
          longint decided;
          logic [15:0] victim;
          victim = victim_log[processed].data;
          decided = victim_log[processed].m + 5;
          processed++;
          index = -1;
          for (int i = 0; i < 4; i++)
            if (int'(victim[8:0]) == sets[i])
              index = i;
          if (index < 0 || free_seen[index])
            continue;
          if (victim[12]) begin
            if (decided - 4 > low[index])
              low[index] = decided - 4;
          end else begin
            high[index] = decided - 1;
            free_seen[index] = 1'b1;
          end
        end
      end
      set_time_mode(0);
      wait_victims();
      for (int i = 0; i < 4; i++) begin
        if (!free_seen[i])
          fail($sformatf("timer slot %0d never expired", watched[i]));
        if (verbose)
          $display("slot %0d: pinned until %0d, free by %0d", watched[i], low[i], high[i]);
      end
      // e(10) < e(45), e(47) < e(45), e(45) < e(3)
      if (low[0] >= high[1])
        fail($sformatf("slot 45 expired before slot 10 of the same deadline (free by %0d, slot 10 pinned until %0d)",
                       high[1], low[0]));
      if (low[2] >= high[1])
        fail($sformatf("slot %0d, armed 32,768 ahead, expired after slot 45 (pinned until %0d, slot 45 free by %0d)",
                       SLOTS - 1, low[2], high[1]));
      if (low[1] >= high[3])
        fail($sformatf("slot 3, due one count later, expired before slot 45 (free by %0d, slot 45 pinned until %0d)",
                       high[3], low[1]));
      cycles(time_lag);
      read_reg(REG_TIME);
      read_reg(REG_EXPIRIES);
    endtask

    // Re-arming a due slot in every cycle keeps it from being counted as expired
    task timer_arm_against_expiry();
      logic [31:0] expiries;
      logic [15:0] base;
      int set;
      set_phase("timer_arm_against_expiry");
      set = used_set();
      write_reg(REG_EXPIRIES, 0);
      base = now_model;
      send_timer(arm(SLOTS - 2, int'(base) + 1, set));
      set_time_mode(2, base + 16'd1);
      for (int i = 0; i < 40; i++)
        offer_timer(arm(SLOTS - 2, int'(base) + 1, set));
      while (timer_queue.size() != 0)
        cycle();
      set_time_mode(0);
      cycles(time_lag + 20);
      read_value(REG_EXPIRIES, expiries);
      if (expiries != 32'd1)
        fail($sformatf("a due slot armed again in every cycle counted %0d expiries, expected 1", expiries));

      set_phase("the same ending with a disarm: nothing is counted");
      write_reg(REG_EXPIRIES, 0);
      base = now_model;
      send_timer(arm(SLOTS - 1, int'(base) + 1, set));
      set_time_mode(2, base + 16'd1);
      for (int i = 0; i < 40; i++)
        offer_timer(arm(SLOTS - 1, int'(base) + 1, set));
      offer_timer(disarm(SLOTS - 1));
      while (timer_queue.size() != 0)
        cycle();
      set_time_mode(0);
      cycles(time_lag + 20);
      read_value(REG_EXPIRIES, expiries);
      if (expiries != 32'd0)
        fail($sformatf("a due slot armed in every cycle and then disarmed counted %0d expiries", expiries));
      write_reg(REG_EXPIRIES, 0);
      read_reg(REG_TIME);
    endtask

    // Every slot alone, armed with its deadline passed, must expire and leave no slot armed
    task timer_each_slot_expires();
      int set;
      logic [31:0] time_word;
      set_phase("timer_each_slot_expires");
      set = used_set();
      for (int k = 0; k < SLOTS; k++) begin
        send_timer(arm(k, int'(now_model) - 5, set));
        cycles(16);
        read_value(REG_TIME, time_word);
        if (time_word[22:16] != 7'd0)
          fail($sformatf("slot %0d armed alone with its deadline passed did not expire (%0d slots armed)",
                         k, time_word[22:16]));
      end
    endtask

    // Neighbouring slots k and k+1, both due with different distances and visible to the tree
    // together behind four earlier slots. A third slot with a distance between theirs must
    // expire after the nearer of the two. A wrong pick between the pair puts the nearer slot
    // at least 8 cycles after the third, which probes of their two ways can tell.
    task timer_neighbour_order();
      int sets [2];
      int filler;
      logic [31:0] time_word;
      set_phase("timer_neighbour_order");
      filler = used_set();
      for (int i = 0; i < 2; i++) begin
        sets[i] = used_set();
        prepare_probe(sets[i]);
      end
      for (int k = 0; k + 1 < SLOTS; k++)
        for (int orientation = 0; orientation < (k % 2 == 0 ? 2 : 1); orientation++) begin
          int near_slot;
          int far_slot;
          int others [5];
          int count;
          longint low [2];
          longint high [2];
          bit free_seen [2];
          int processed;
          int pick;
          logic [15:0] base;
          near_slot = orientation == 0 ? k : k + 1;
          far_slot = orientation == 0 ? k + 1 : k;
          count = 0;
          for (int s = (k + 8) % SLOTS; count < 5; s = (s + 1) % SLOTS)
            if (s != k && s != k + 1) begin
              others[count] = s;
              count++;
            end
          base = now_model;
          for (int i = 0; i < 4; i++)
            offer_timer(arm(others[i], int'(base) - 100, filler));
          offer_timer(arm(far_slot, int'(base) - 20, filler));
          offer_timer(timer_word(int'(base) - 40, near_slot, 1'b1, sets[0], 0, 0, 1'b1));
          offer_timer(timer_word(int'(base) - 30, others[4], 1'b1, sets[1], 0, 0, 1'b1));
          while (timer_queue.size() != 0 && !finished)
            cycle();
          cycles(2);
          for (int i = 0; i < 2; i++) begin
            low[i] = 0;
            high[i] = 64'h7FFF_FFFF;
            free_seen[i] = 1'b0;
          end
          processed = victim_log.size();
          pick = 0;
          for (int round = 0; round < 200 && !(free_seen[0] && free_seen[1]) && !finished; round++) begin
            if (lookup_queue.size() == 0) begin
              if (free_seen[pick])
                pick = 1 - pick;
              offer_lookup(miss(sets[pick]));
              pick = 1 - pick;
            end
            cycle();
            while (processed < victim_log.size()) begin
              int index;
              longint decided;
              logic [15:0] victim;
              victim = victim_log[processed].data;
              decided = victim_log[processed].m + 5;
              processed++;
              index = int'(victim[8:0]) == sets[0] ? 0 : (int'(victim[8:0]) == sets[1] ? 1 : -1);
              if (index < 0 || free_seen[index])
                continue;
              if (victim[12]) begin
                if (decided - 4 > low[index])
                  low[index] = decided - 4;
              end else begin
                high[index] = decided - 1;
                free_seen[index] = 1'b1;
              end
            end
          end
          wait_victims();
          if (!free_seen[0] || !free_seen[1])
            fail($sformatf("slots %0d and %0d: a due slot never expired", near_slot, others[4]));
          else if (low[0] == 0 || low[1] == 0)
            fail($sformatf("slots %0d and %0d: the first probes found their ways free, so the order was not seen",
                           near_slot, others[4]));
          else if (low[0] >= high[1])
            fail($sformatf("slot %0d (distance -40) expired after slot %0d (distance -30) with slot %0d (distance -20) due beside it: free by %0d, pinned until %0d",
                           near_slot, others[4], far_slot, high[1], low[0]));
          for (int i = 0; i < 2; i++) begin
            send_fill(fill_word(sets[i], 0, 1'b0, 0));
            cycles(4);
          end
          cycles(8);
          read_value(REG_TIME, time_word);
          if (time_word[22:16] != 7'd0)
            fail($sformatf("slots %0d and %0d: %0d slots still armed after the order case", near_slot,
                           far_slot, time_word[22:16]));
        end
    endtask

    // Every slot armed with always on way 7 of a set whose other ways are pending: the
    // miss must find no victim
    task timer_always_way();
      int set;
      set_phase("timer_always_way");
      set = used_set();
      for (int w = 0; w < 7; w++)
        send_lookup(miss(set));
      wait_victims();
      for (int k = 0; k < SLOTS; k++) begin
        logic [15:0] victim;
        send_timer(timer_word(int'(now_model) + 1000, k, 1'b1, set, 7, 0, 1'b1));
        cycles(2);
        send_lookup(miss(set));
        wait_victims();
        victim = last_victim();
        if (!victim[12])
          fail($sformatf("slot %0d pins way 7 of set %0d always, but the miss gave victim %04h", k, set, victim));
        send_timer(disarm(k));
        cycles(6);
      end
    endtask

    task test_timers();
      int probe_sets [8];
      logic [15:0] now;
      set_phase("test_timers");
      bring_up();
      jump_time(16'h0200);
      for (int i = 0; i < 8; i++) begin
        probe_sets[i] = used_set();
        prepare_probe(probe_sets[i]);
      end
      now = now_model;

      set_phase("arm and disarm");
      send_timer(arm(5, int'(now) + 300, probe_sets[0]));
      cycles(2);
      expect_probe(probe_sets[0], 1'b1, "armed slot");
      send_timer(disarm(5));
      cycles(6);
      expect_probe(probe_sets[0], 1'b0, "disarmed slot");
      send_timer(disarm(5));
      read_reg(REG_TIME);

      set_phase("window edges, each window");
      for (int w = 0; w < 4; w++) begin
        int length;
        length = int'(window_reg[w]);
        send_timer(arm(20 + w, int'(now) + length, probe_sets[1], w, 1'b0));
        cycles(2);
        expect_probe(probe_sets[1], 1'b1, $sformatf("deadline at the end of window %0d", w));
        send_timer(arm(20 + w, int'(now) + length + 1, probe_sets[1], w, 1'b0));
        cycles(6);
        expect_probe(probe_sets[1], 1'b0, $sformatf("deadline just past window %0d", w));
        send_timer(disarm(20 + w));
      end

      set_phase("a window register written while a slot is armed");
      write_reg(REG_WINDOW0 + 12'd8, 32'h0000_8007);
      cycles(CTRL_LAG);
      send_timer(arm(30, int'(now) + 7, probe_sets[2], 2, 1'b0));
      cycles(2);
      expect_probe(probe_sets[2], 1'b1, "deadline at the end of a written window");
      write_reg(REG_WINDOW0 + 12'd8, 32'h0000_0006);
      cycles(CTRL_LAG + 6);
      expect_probe(probe_sets[2], 1'b0, "window shortened below the deadline");
      write_reg(REG_WINDOW0 + 12'd8, 32'h0000_1000);
      send_timer(disarm(30));

      set_phase("slots that do not exist");
      write_reg(REG_TIMER_ERRORS, 0);
      send_timer(arm(SLOTS, int'(now) + 100, probe_sets[3]));
      send_timer(arm(63, int'(now) + 100, probe_sets[3]));
      send_timer(arm(64, int'(now) + 100, probe_sets[3]));
      send_timer(arm(255, int'(now) + 100, probe_sets[3]));
      send_timer(disarm(200));
      send_timer(disarm(SLOTS));
      send_timer(disarm(41));
      cycles(4);
      expect_probe(probe_sets[3], 1'b0, "arm of a slot that does not exist");
      cycles(REG_LAG);
      read_reg(REG_TIMER_ERRORS);
      expect_reg(REG_TIMER_ERRORS, 32'd6, 32'hFFFF_FFFF, "arms and disarms of slots at and above the slot count");
      send_timer(arm(SLOTS - 1, int'(now) + 100, probe_sets[3]));
      cycles(2);
      expect_probe(probe_sets[3], 1'b1, "arm of the highest slot");
      send_timer(disarm(SLOTS - 1));
      cycles(6);
      expect_reg(REG_TIMER_ERRORS, 32'd6, 32'hFFFF_FFFF, "arm and disarm of the highest slot");

      set_phase("an arm overwrites its slot");
      send_timer(arm(9, int'(now) + 500, probe_sets[4]));
      cycles(6);
      send_timer(arm(9, int'(now) + 500, probe_sets[5]));
      cycles(6);
      expect_probe(probe_sets[4], 1'b0, "slot armed again for another way");
      expect_probe(probe_sets[5], 1'b1, "slot armed again for another way");
      send_timer(disarm(9));
      cycles(6);

      set_phase("deadlines already passed, 32,768 ahead, and 32,767 ahead");
      send_timer(arm(11, int'(now) - 5, probe_sets[6]));
      send_timer(arm(12, int'(now) + 32768, probe_sets[6]));
      send_timer(arm(13, int'(now) + 32767, probe_sets[7]));
      cycles(time_lag);
      read_reg(REG_TIME);
      read_reg(REG_EXPIRIES);
      expect_probe(probe_sets[6], 1'b0, "expired arms");
      expect_probe(probe_sets[7], 1'b1, "deadline 32,767 ahead");
      send_timer(disarm(13));

      set_phase("expiry as the time passes the deadline");
      send_timer(arm(14, int'(now) + 1, probe_sets[0]));
      send_timer(arm(15, int'(now) + 2, probe_sets[1]));
      send_timer(arm(16, int'(now) + 2, probe_sets[2], 3, 1'b0));
      cycles(4);
      read_reg(REG_TIME);
      step_time(now + 16'd1);
      read_reg(REG_TIME);
      read_reg(REG_EXPIRIES);
      expect_probe(probe_sets[0], 1'b0, "slot past its deadline");
      expect_probe(probe_sets[1], 1'b1, "slot one count before its deadline");
      step_time(now + 16'd2);
      read_reg(REG_TIME);
      read_reg(REG_EXPIRIES);
      expect_probe(probe_sets[1], 1'b0, "slot past its deadline");
      expect_probe(probe_sets[2], 1'b0, "slot past its deadline");

      // eight slots on the eight ways of one set, some of them pinning
      set_phase("eight slots on the ways of one set");
      begin
        int set;
        set = used_set();
        for (int w = 0; w < 8; w++) begin
          int window;
          int distance;
          bit steady;
          window = w % 4;
          steady = w == 5;
          distance = w % 3 == 0 ? int'(window_reg[window]) : int'(window_reg[window]) + 1 + w;
          send_timer(timer_word(int'(now_model) + distance, 20 + w, 1'b1, set, w, window, steady));
        end
        cycles(4);
        for (int i = 0; i < 5; i++)
          send_lookup(miss(set));
        wait_victims();
        for (int w = 0; w < 8; w++)
          send_timer(disarm(20 + w));
      end

      timer_expiry_order();
      timer_arm_against_expiry();
      timer_each_slot_expires();
      timer_always_way();
      timer_neighbour_order();

      set_phase("every slot armed");
      for (int i = 0; i < SLOTS; i++)
        send_timer(arm(i, int'(now_model) + 1000 + i, random_range(0, 511), 0, 1'b0));
      cycles(REG_LAG);
      read_reg(REG_TIME);
      for (int i = 0; i < SLOTS; i++)
        send_timer(disarm(i));
      cycles(REG_LAG);
      read_reg(REG_TIME);
      quiesce();
      read_all_registers();
      hold_engine();
      check_sets(sets_in_use);
      release_engine();
    endtask

    //==========================================================================
    // TIME COUNT
    //==========================================================================

    task test_time();
      int probes [6];
      logic [15:0] values [7] = '{16'h5555, 16'hAAAA, 16'h7FFF, 16'h8000, 16'hFFFF, 16'h0001, 16'h1000};
      set_phase("test_time");
      bring_up();
      read_status_registers();

      set_phase("counting");
      set_time_mode(2, 16'd150);
      while (tb_count != 16'd150) begin
        read_reg(REG_TIME);
        read_reg(REG_STATUS);
      end
      set_time_mode(0);
      cycles(time_lag + 12);
      read_status_registers();
      read_reg(REG_TIME_JUMPS);

      set_phase("jumps");
      foreach (values[i]) begin
        jump_time(values[i]);
        read_reg(REG_TIME);
        read_reg(REG_TIME_JUMPS);
        read_reg(REG_STATUS);
      end
      jump_time(16'h1002);
      read_reg(REG_TIME);
      read_reg(REG_TIME_JUMPS);

      set_phase("deadlines across the wrap");
      for (int i = 0; i < 6; i++) begin
        probes[i] = used_set();
        prepare_probe(probes[i]);
      end
      jump_time(16'hFFF0);
      send_timer(arm(1, 16'h0005, probes[0]));
      send_timer(arm(2, 16'hFFFA, probes[1]));
      send_timer(arm(3, 16'h7FF0, probes[2]));
      send_timer(arm(4, 16'h7FEF, probes[3]));
      send_timer(arm(5, 16'h0050, probes[4], 0, 1'b0));
      send_timer(arm(6, 16'hFF00, probes[5], 0, 1'b0));
      cycles(time_lag);
      read_reg(REG_TIME);
      read_reg(REG_EXPIRIES);
      expect_probe(probes[0], 1'b1, "deadline 21 ahead across the wrap");
      expect_probe(probes[1], 1'b1, "deadline 10 ahead");
      expect_probe(probes[2], 1'b0, "deadline 32,768 ahead");
      expect_probe(probes[3], 1'b1, "deadline 32,767 ahead");
      expect_probe(probes[4], 1'b1, "window reaching across the wrap");
      expect_probe(probes[5], 1'b0, "deadline 240 behind");
      step_time(16'hFFF9);
      read_reg(REG_TIME);
      step_time(16'hFFFA);
      read_reg(REG_TIME);
      read_reg(REG_EXPIRIES);
      expect_probe(probes[1], 1'b0, "deadline reached");
      expect_probe(probes[0], 1'b1, "deadline across the wrap not reached");
      step_time(16'h0004);
      read_reg(REG_TIME);
      read_reg(REG_TIME_JUMPS);
      expect_probe(probes[0], 1'b1, "deadline across the wrap not reached");
      step_time(16'h0005);
      read_reg(REG_TIME);
      read_reg(REG_EXPIRIES);
      expect_probe(probes[0], 1'b0, "deadline across the wrap reached");
      send_timer(disarm(4));
      send_timer(disarm(5));

      set_phase("timebase reset with armed timers and traffic on other sets");
      begin
        logic [15:0] now;
        int background [$];
        now = now_model;
        send_timer(arm(7, int'(now) + 100, probes[0], 0, 1'b0));
        send_timer(arm(8, int'(now) + 5000, probes[1]));
        send_timer(arm(9, int'(now) + 1000, probes[2], 0, 1'b0));
        cycles(8);
        for (int i = 0; i < 24; i++)
          background.push_back(used_set());
        foreach (background[i])
          for (int k = 0; k < 3; k++)
            stream.push_back(lookup_word(background[i], k == 2, 0, 24'(i), 1, 2));
        set_stream_repeat(1'b1);
        assert_tb_reset();
        set_time_mode(1);
        cycles(resume_lag + 10);
        read_status_registers();
        expect_probe(probes[0], 1'b1, "window pin during the timebase reset");
        expect_probe(probes[1], 1'b1, "pin during the timebase reset");
        expect_probe(probes[2], 1'b0, "slot outside its window during the timebase reset");
        set_phase("expiry waits while the time is not good");
        send_timer(arm(10, int'(now), probes[3]));
        cycles(REG_LAG);
        read_reg(REG_TIME);
        read_reg(REG_EXPIRIES);
        expect_probe(probes[3], 1'b1, "due slot while expiry is suspended");
        release_tb_reset();
        cycles(resume_lag + 20);
        stream.delete();
        set_stream_repeat(1'b0);
        set_time_mode(0);
        cycles(time_lag + 12);
        read_status_registers();
        read_reg(REG_TIME_JUMPS);
        read_reg(REG_EXPIRIES);
        expect_probe(probes[0], 1'b0, "timer flushed by the first time after the timebase reset");
        expect_probe(probes[1], 1'b0, "timer flushed by the first time after the timebase reset");
        expect_probe(probes[3], 1'b0, "timer flushed by the first time after the timebase reset");
      end

      set_phase("a jump with armed timers and traffic");
      send_timer(arm(20, int'(now_model) + 50, probes[0], 0, 1'b0));
      send_timer(arm(21, int'(now_model) + 9000, probes[1]));
      cycles(8);
      expect_probe(probes[0], 1'b1, "window pin before a jump");
      set_traffic(1'b1, 1'b0, 1'b0, 1'b0);
      cycles(50);
      jump_time(now_model + 16'd3000);
      cycles(50);
      set_traffic(1'b0, 1'b0, 1'b0, 1'b0);
      wait_victims();
      cycles(8);
      read_reg(REG_TIME_JUMPS);
      read_reg(REG_TIME);
      expect_probe(probes[0], 1'b0, "timer flushed by a jump");
      expect_probe(probes[1], 1'b0, "timer flushed by a jump");

      set_phase("a core reset while the count is far from zero starts the count without a jump");
      core_reset(RESET_SETTLE);
      cycles(time_lag + 12);
      read_status_registers();
      read_counters();
      expect_reg(REG_TIME_JUMPS, 32'd0, 32'hFFFF_FFFF, "first time after a core reset");
      expect_reg(REG_TIME, {16'd0, tb_count}, 32'h0000_FFFF, "first time after a core reset");
      step_time(tb_count + 16'd1);
      expect_reg(REG_TIME_JUMPS, 32'd0, 32'hFFFF_FFFF, "count stepping after a core reset");

      set_phase("a core reset during a timebase reset: the first time afterwards starts the count");
      assert_tb_reset();
      cycles(tb_reset_cycles + 10);
      core_reset(RESET_SETTLE);
      jump_time(tb_count + 16'd700);
      release_tb_reset();
      cycles(resume_lag + 20);
      read_status_registers();
      read_counters();
      expect_reg(REG_TIME_JUMPS, 32'd0, 32'hFFFF_FFFF, "first time after a core and a timebase reset");

      set_phase("a timebase reset alone still gives one jump when the count runs again");
      assert_tb_reset();
      cycles(tb_reset_cycles + 10);
      release_tb_reset();
      set_time_mode(1);
      cycles(resume_lag + 20);
      set_time_mode(0);
      cycles(time_lag + 12);
      read_status_registers();
      read_counters();
      expect_reg(REG_TIME_JUMPS, 32'd1, 32'hFFFF_FFFF, "first time after a timebase reset alone");
    endtask

    //==========================================================================
    // RESETS
    //==========================================================================

    function void traffic_start();
      set_traffic(1'b1, 1'b1, 1'b1, 1'b1);
    endfunction

    task test_resets();
      set_phase("test_resets");
      bring_up();
      set_time_mode(1);
      set_ctrl(32'h0000_002C);
      write_reg(REG_WINDOW0 + 12'd4, 32'h0000_0123);
      traffic_start();
      cycles(300);

      set_phase("core reset alone in the middle of traffic; the ports keep offering");
      assert_core_reset();
      cycles(20);
      release_core_reset();
      wait_core_up();
      cycles(200);
      read_reg(REG_CTRL);
      read_reg(REG_WINDOW0 + 12'd4);
      quiesce();
      read_all_registers();

      set_phase("core reset with every slot armed");
      begin
        int sets [SLOTS];
        for (int i = 0; i < SLOTS; i++) begin
          sets[i] = used_set();
          send_timer(arm(i, int'(now_model) + 2000, sets[i]));
        end
        cycles(REG_LAG);
        read_reg(REG_TIME);
        core_reset(RESET_SETTLE);
        read_reg(REG_TIME);
        for (int i = 0; i < SLOTS; i += 7)
          expect_probe(sets[i], 1'b0, "slot armed before the core reset");
      end
      hold_engine();
      check_memory_samples();
      release_engine();

      set_phase("AXI reset alone in the middle of traffic, with an access in flight");
      set_traffic(1'b1, 1'b1, 1'b1, 1'b0);
      cycles(100);
      begin
        axi_op_t op;
        op = read_op(REG_LOOKUPS);
        op.ready_delay = 6;
        axi_queue.push_back(op);
        cycles(6);
        axi_reset(2 * RESET_SETTLE);
        read_reg(REG_CTRL);
        read_reg(REG_WINDOW0 + 12'd4);
        cycles(200);
        read_counters();
      end

      set_phase("timebase reset alone in the middle of traffic");
      assert_tb_reset();
      cycles(tb_reset_cycles + 20);
      read_reg(REG_STATUS);
      release_tb_reset();
      cycles(200);
      quiesce();
      read_all_registers();

      set_phase("each reset alone at its minimum length from traffic, and all together");
      for (int which = 0; which < 4; which++) begin
        string names [4] = '{"core", "AXI", "timebase", "all"};
        set_phase({names[which], " reset at its minimum length from traffic"});
        traffic_start();
        cycles(random_range(50, 150));
        if (which == 0 || which == 3)
          assert_core_reset();
        if (which == 1 || which == 3)
          assert_axi_reset();
        if (which == 2 || which == 3)
          assert_tb_reset();
        for (int c = 1; c <= tb_reset_cycles; c++) begin
          cycle();
          if (c == RESET_SETTLE && core_state == IN_RESET)
            release_core_reset();
          if (c == 2 * RESET_SETTLE && axi_state == IN_RESET)
            release_axi_reset();
        end
        if (tb_state == IN_RESET)
          release_tb_reset();
        if (core_state != UP)
          wait_core_up();
        cycles(100);
        quiesce();
        read_all_registers();
      end
      hold_engine();
      check_memory_samples();
      release_engine();

      set_phase("AXI reset in each cycle of a write and of a read");
      for (int offset = 0; offset < 6; offset++)
        for (int kind = 0; kind < 2; kind++) begin
          axi_op_t op;
          op = kind == 0 ? write_op(REG_WINDOW0 + 12'd12, 32'h0000_1234) : read_op(REG_WINDOW0 + 12'd12);
          op.order = 1;
          op.gap = 2;
          op.ready_delay = 2;
          while (bus.axi_high == 1'b0)
            cycle();
          axi_queue.push_back(op);
          cycles(2 * offset + 1);
          axi_reset(2 * RESET_SETTLE);
          read_reg(REG_WINDOW0 + 12'd12);
          read_reg(REG_CTRL);
        end

      set_phase("core reset around an indirect access: it completes, with SLVERR if the core was gone");
      for (int offset = -4; offset < 6; offset++) begin
        axi_op_t op;
        hold_engine();
        write_reg(REG_IND_ADDR, 32'h0000_0100);
        op = write_op(REG_IND_CMD, 32'd1);
        op.check = 1'b0;
        while (!bus.axi_high)
          cycle();
        if (offset < 0) begin
          assert_core_reset();
          cycles(-offset);
          axi_queue.push_back(op);
          cycles(RESET_SETTLE + offset);
        end else begin
          axi_queue.push_back(op);
          cycles(offset);
          assert_core_reset();
          cycles(RESET_SETTLE);
        end
        release_core_reset();
        wait_core_up();
        while (axi_busy || axi_queue.size() != 0)
          cycle();
        forget_indirect_data();
        release_engine();
      end

      set_phase("address taken before a core reset, data offered during it: wready stays low");
      begin
        axi_op_t op;
        op = write_op(12'h0F0, 32'hFFFF_FFFF);
        op.order = 1;
        op.gap = 20;
        axi_queue.push_back(op);
        while (!aw_done)
          cycle();
        assert_core_reset();
        cycles(RESET_SETTLE);
        release_core_reset();
        wait_core_up();
        while (axi_busy)
          cycle();
        read_reg(12'h0F0);
      end

      set_phase("accesses offered during the core reset and the sweep are taken after it");
      assert_core_reset();
      axi_queue.push_back(read_op(REG_ID));
      axi_queue.push_back(write_op(REG_WINDOW0, 32'h0000_0042));
      axi_queue.push_back(read_op(REG_WINDOW0));
      cycles(RESET_SETTLE);
      release_core_reset();
      wait_core_up();
      while (axi_busy || axi_queue.size() != 0)
        cycle();
      read_all_registers();
    endtask

    //==========================================================================
    // REGISTER FILE
    //==========================================================================

    task test_axi();
      logic [1:0] resp;
      logic [127:0] data;
      int sets [$];
      set_phase("test_axi");
      bring_up();

      set_phase("reset values, every address of the map and a few beyond");
      for (int address = 0; address < 12'h130; address += 4)
        read_reg(12'(address));
      read_reg(12'h800);
      read_reg(12'hFFC);

      set_phase("writable bits and strobes");
      for (int i = 0; i < 10; i++) begin
        logic [11:0] list [10] = '{REG_CTRL, 12'h010, 12'h014, 12'h018, 12'h01C, REG_IND_ADDR, 12'h110, 12'h114,
                                   12'h118, 12'h11C};
        logic [11:0] address;
        address = list[i];
        write_reg(address, 32'hFFFF_FFFF);
        read_reg(address);
        write_reg(address, 32'h0000_0000);
        read_reg(address);
        for (int b = 0; b < 4; b++) begin
          write_reg(address, $urandom, 4'(1 << b));
          read_reg(address);
        end
        write_reg(address, $urandom, 4'b0101);
        read_reg(address);
        write_reg(address, $urandom, 4'b1010);
        read_reg(address);
      end
      set_ctrl(CTRL_RESET);
      for (int i = 0; i < 4; i++)
        write_reg(REG_WINDOW0 + 12'(4 * i), {17'd0, 15'h0100 << (2 * i)});

      set_phase("read-only and unused addresses ignore writes");
      for (int i = 0; i < 12; i++) begin
        logic [11:0] list [12] = '{REG_ID, REG_STATUS, REG_TIME, REG_PIN_OVERFLOW, REG_PIN_ENGINE0,
                                   REG_PIN_ENGINE1, REG_PINS_USED, 12'h064, 12'h0FC, 12'h108, 12'h120, 12'h7F0};
        write_reg(list[i], 32'hFFFF_FFFF);
        read_reg(list[i]);
      end

      set_phase("handshake orders and response back-pressure");
      for (int order = 0; order < 3; order++) begin
        axi_op_t op;
        axi_result_t result;
        op = write_op(REG_WINDOW0 + 12'd4, 32'h0000_0300 + order);
        op.order = order;
        op.gap = 3;
        op.ready_delay = order + 2;
        axi_access(op, result);
        op = read_op(REG_WINDOW0 + 12'd4);
        op.ready_delay = order + 1;
        axi_access(op, result);
      end
      begin
        axi_op_t op;
        axi_result_t result;
        op = write_op(REG_CTRL, 32'h0000_0030);
        op.with_read = 1'b1;
        op.read_address = REG_CTRL;
        axi_access(op, result);
        if (result.rdata != 32'h0000_0030)
          fail($sformatf("a read offered with a write to the same register read %08h, the write goes first",
                         result.rdata));
        set_ctrl(CTRL_RESET);
      end

      set_phase("counters");
      for (int i = 0; i < 6; i++) begin
        int set;
        set = used_set();
        sets.push_back(set);
        for (int k = 0; k < 9; k++)
          send_lookup(miss(set));
        send_lookup(hit(set, 2));
        send_lookup(hit(set, 3));
      end
      send_timer(arm(3, int'(now_model) - 1, sets[0]));
      send_timer(arm(4, int'(now_model) + 16'h8000, sets[0]));
      send_timer(arm(70, 0, sets[0]));
      send_timer(disarm(90));
      send_dma(dma_word(sets[1], 2, 1'b0, 6));
      jump_time(16'h0100);
      jump_time(16'h0300);
      wait_victims();
      cycles(REG_LAG + time_lag);
      read_counters();
      read_status_registers();
      for (int c = 0; c < COUNTERS; c++)
        write_reg(counter_address(c), $urandom, c % 2 == 0 ? 4'hF : 4'(1 << (c % 4)));
      cycles(REG_LAG);
      read_counters();
      for (int k = 0; k < 5; k++)
        send_lookup(miss(sets[1]));
      send_lookup(hit(sets[1], 1));
      send_dma(dma_word(sets[1], 2, 1'b0, 6));
      wait_victims();
      cycles(REG_LAG);
      read_counters();

      set_phase("PIN_ENGINE wraps at 256, unpins that match nothing count too");
      for (int i = 0; i < 300; i++)
        send_dma(dma_word(sets[2], 5, 1'b1, 5));
      for (int i = 0; i < 10; i++)
        send_dma(dma_word(sets[2], 5, 1'b0, 5));
      for (int i = 0; i < 3; i++)
        send_dma(dma_word(sets[3], 1, 1'b0, 2));
      cycles(REG_LAG);
      read_status_registers();
      read_counters();
      for (int i = 0; i < 290; i++)
        send_dma(dma_word(sets[2], 5, 1'b0, 5));
      cycles(REG_LAG);
      read_status_registers();

      set_phase("fixed insertion value with the predictor off");
      set_ctrl(32'h0000_0014);
      cycles(CTRL_LAG);
      for (int i = 0; i < 4; i++)
        send_lookup(miss(used_set()));
      wait_victims();
      if (last_victim()[15:13] != 3'd5)
        fail($sformatf("insert value %0d with the predictor off and CTRL[4:2] = 5", last_victim()[15:13]));
      set_ctrl(CTRL_RESET);

      set_phase("hold stops lookups and fills, not pins and timers");
      set_ctrl(CTRL_RESET | 32'h1);
      offer_lookup(miss(sets[4]));
      offer_fill(fill_word(sets[4], 0, 1'b1, 2));
      send_dma(dma_word(sets[4], 1, 1'b1, 0));
      send_timer(arm(6, int'(now_model) + 600, sets[4]));
      cycles(30);
      if (lookup_queue.size() == 0 || fill_queue.size() == 0)
        fail("a lookup or fill complete was taken while hold was set");
      read_reg(REG_STATUS);

      set_phase("indirect access while not idle fails");
      begin
        set_ctrl(CTRL_RESET);
        while (lookup_queue.size() != 0 || fill_queue.size() != 0)
          cycle();
        indirect(MEM_ESTIMATE0, 3, 1, resp);
        if (resp != RESP_SLVERR)
          fail("IND_CMD accepted while hold is clear");
      end

      set_phase("every memory through the indirect port");
      hold_engine();
      check_memory_samples();
      check_sets(sets);
      for (int memory = 0; memory <= MEM_SAMPLER; memory++) begin
        logic [127:0] pattern;
        int row;
        pattern = {$urandom, $urandom, $urandom, $urandom};
        row = random_range(2, memory_rows(memory) - 3);
        if (memory >= MEM_SET_STATE0 && memory < MEM_PREDICTOR0)
          pattern = {64'd0, 64'h2F0E_2D8C_0B2A_0907};
        indirect_write(memory, row, pattern, resp);
        if (resp != RESP_OKAY)
          fail($sformatf("indirect write of memory %0d row %0d answered %0d", memory, row, resp));
        indirect_read(memory, row, data, resp);
        indirect_read(memory, row - 1, data, resp);
        indirect_read(memory, row + 1, data, resp);
      end
      set_phase("a set written through the indirect port picks its victim from the new contents");
      begin
        int set;
        set = used_set();
        indirect_write(MEM_SET_STATE0 + set % 4, set / 4, {64'd0, 64'h2B_0E_06_8C_0D_2A_0F_05}, resp);
        release_engine();
        send_lookup(miss(set));
        send_lookup(miss(set));
        send_lookup(miss(set));
        wait_victims();
        hold_engine();
        check_sets('{set});
      end
      set_phase("estimates written through the indirect port feed the filters");
      begin
        logic [23:0] conn;
        conn = conn_for_index(12'h9A5, 8'h77, 4'h3);
        indirect_write(MEM_ESTIMATE0 + 1, 8'h69, {32'h10203040, 32'h5060_7780 | 32'h77, 32'h0, 32'h0}, resp);
        release_engine();
        send_lookup(lookup_word(used_set(), 1'b1, 1, conn, 2, 100));
        cycles(20);
        hold_engine();
        check_rows(MEM_ESTIMATE0 + 1, '{8'h69});
      end

      set_phase("commands that must fail leave memories and data alone");
      indirect_read(MEM_SET_STATE0, 5, data, resp);
      for (int i = 0; i < 3; i++) begin
        int list [3] = '{11, 12, 15};
        indirect(list[i], 0, 1, resp);
        if (resp != RESP_SLVERR)
          fail($sformatf("IND_CMD to memory %0d answered %0d", list[i], resp));
      end
      indirect(MEM_SET_STATE0, 128, 2, resp);
      if (resp != RESP_SLVERR)
        fail("IND_CMD write to set-state row 128 did not fail");
      indirect(MEM_SAMPLER, 64, 1, resp);
      if (resp != RESP_SLVERR)
        fail("IND_CMD read of sampler row 64 did not fail");
      indirect(MEM_SAMPLER, 255, 2, resp);
      if (resp != RESP_SLVERR)
        fail("IND_CMD write of sampler row 255 did not fail");
      for (int i = 0; i < 4; i++)
        read_reg(REG_IND_DATA0 + 12'(4 * i));
      check_rows(MEM_SET_STATE0, '{0, 5});
      check_rows(MEM_SAMPLER, '{0, 63});
      release_engine();
      quiesce();
      read_all_registers();
    endtask

    task run();
      void'($value$plusargs("period_ns=%f", period_ns));
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      verbose = $test$plusargs("verbose");
      void'($value$plusargs("trace_set=%d", trace_set));
      void'($urandom(seed));
      time_lag = int'($ceil(3.0 * TB_PERIOD / period_ns)) + 12;
      resume_lag = int'($ceil(5.0 * TB_PERIOD / period_ns)) + 16;
      tb_reset_cycles = int'($ceil(8.0 * TB_PERIOD / period_ns)) + 2;
      if (tb_reset_cycles < 2 * RESET_SETTLE)
        tb_reset_cycles = 2 * RESET_SETTLE;
      $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);
      case (test_name)
        "workload": test_workload();
        "bittrue":  test_case("bittrue", 1'b0, 1'b1);
        "victims":  test_case("victims", 1'b1, 1'b0);
        "drops":    test_drops();
        "races":    test_races();
        "resets":   test_resets();
        "time":     test_time();
        "timers":   test_timers();
        "axi":      test_axi();
        default:    fail({"unknown test ", test_name});
      endcase
      if (ambiguous_sets != 0)
        note($sformatf("%0d set states left unchecked after victims that more than one timing allowed",
                       ambiguous_sets));
      finish_run();
    endtask

  endclass

endpackage
