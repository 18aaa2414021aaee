package cre_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_TIME         = 12'h00C;
  localparam logic [11:0] REG_WINDOW0      = 12'h010;
  localparam logic [11:0] REG_LOOKUPS      = 12'h020;
  localparam logic [11:0] REG_MISSES       = 12'h024;
  localparam logic [11:0] REG_NO_VICTIM    = 12'h028;
  localparam logic [11:0] REG_EXPIRIES     = 12'h02C;
  localparam logic [11:0] REG_EST_DROP0    = 12'h030;
  localparam logic [11:0] REG_PRED_DROP    = 12'h040;
  localparam logic [11:0] REG_SAMPLE_DROP  = 12'h044;
  localparam logic [11:0] REG_PIN_OVERFLOW = 12'h048;
  localparam logic [11:0] REG_UNPIN_ERRORS = 12'h04C;
  localparam logic [11:0] REG_TIMER_ERRORS = 12'h050;
  localparam logic [11:0] REG_TIME_JUMPS   = 12'h054;
  localparam logic [11:0] REG_PIN_ENGINE0  = 12'h058;
  localparam logic [11:0] REG_PIN_ENGINE1  = 12'h05C;
  localparam logic [11:0] REG_PINS_USED    = 12'h060;
  localparam logic [11:0] REG_IND_ADDR     = 12'h100;
  localparam logic [11:0] REG_IND_CMD      = 12'h104;
  localparam logic [11:0] REG_IND_DATA0    = 12'h110;

  localparam logic [31:0] ID_VALUE   = 32'h4352_4501;
  localparam logic [31:0] CTRL_RESET = 32'h0000_002A;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Counter numbers, in address order from LOOKUPS
  localparam int CTR_LOOKUPS      = 0;
  localparam int CTR_MISSES       = 1;
  localparam int CTR_NO_VICTIM    = 2;
  localparam int CTR_EXPIRIES     = 3;
  localparam int CTR_EST_DROP0    = 4;
  localparam int CTR_PRED_DROP    = 8;
  localparam int CTR_SAMPLE_DROP  = 9;
  localparam int CTR_UNPIN_ERRORS = 10;
  localparam int CTR_TIMER_ERRORS = 11;
  localparam int CTR_TIME_JUMPS   = 12;
  localparam int COUNTERS         = 13;

  function automatic logic [11:0] counter_address(int number);
    case (number)
      CTR_UNPIN_ERRORS: return REG_UNPIN_ERRORS;
      CTR_TIMER_ERRORS: return REG_TIMER_ERRORS;
      CTR_TIME_JUMPS:   return REG_TIME_JUMPS;
      default:          return REG_LOOKUPS + 12'(4 * number);
    endcase
  endfunction

  // Counter number of an address, -1 when it is no counter
  function automatic int counter_number(logic [11:0] address);
    for (int number = 0; number < COUNTERS; number++)
      if (counter_address(number) == address)
        return number;
    return -1;
  endfunction

  // Memory numbers reached through IND_ADDR
  localparam int MEM_ESTIMATE0  = 0;
  localparam int MEM_SET_STATE0 = 4;
  localparam int MEM_PREDICTOR0 = 8;
  localparam int MEM_SAMPLER    = 10;

  function automatic int memory_rows(int memory);
    if (memory < MEM_SET_STATE0) return 256;
    if (memory < MEM_PREDICTOR0) return 128;
    if (memory < MEM_SAMPLER) return 256;
    if (memory == MEM_SAMPLER) return 64;
    return 0;
  endfunction

  function automatic int memory_width(int memory);
    return memory < MEM_SET_STATE0 ? 128 : 64;
  endfunction

  // PORT WORDS
  function automatic logic [47:0] lookup_word(int set, bit hit, int way, logic [23:0] conn,
                                              int class_id, int length);
    return {7'(length), 4'(class_id), conn, 3'(way), hit, 9'(set)};
  endfunction

  function automatic logic [15:0] dma_word(int set, int way, bit pin, int engine);
    return {3'(engine), pin, 3'(way), 9'(set)};
  endfunction

  function automatic logic [15:0] fill_word(int set, int way, bit ok, int rrpv);
    return {3'(rrpv), ok, 3'(way), 9'(set)};
  endfunction

  function automatic logic [39:0] timer_word(int deadline, int slot, bit arm, int set, int way,
                                             int window, bit steady);
    return {steady, 2'(window), 3'(way), 9'(set), arm, 8'(slot), 16'(deadline)};
  endfunction

  function automatic logic [15:0] binary_to_gray(logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  // SET STATE BYTES
  localparam logic [63:0] SET_ROW_INITIAL = {8{8'h07}};

  function automatic logic [7:0] filled_byte(bit ok, logic [2:0] rrpv);
    return ok ? {5'b00001, rrpv} : 8'h07;
  endfunction

  function automatic logic [7:0] hit_byte(logic [7:0] old);
    logic [1:0] hits;
    hits = old[7:6] == 2'd3 ? 2'd3 : old[7:6] + 2'd1;
    return {hits, old[5], 1'b1, old[3], 3'd0};
  endfunction

  // Victim search, ageing and insertion of one miss
  function automatic void select_victim(input logic [63:0] row, input logic [7:0] pin_mask,
                                        input bit overflow, input logic [2:0] insert,
                                        output bit none, output logic [2:0] way,
                                        output logic [63:0] next_row);
    logic [7:0] masked;
    logic [2:0] largest;
    bit found;
    for (int w = 0; w < 8; w++)
      masked[w] = pin_mask[w] | row[8 * w + 5];
    none = 1'b0;
    way = 3'd0;
    next_row = row;
    if (overflow || masked == 8'hFF) begin
      none = 1'b1;
      return;
    end

    found = 1'b0;
    for (int w = 0; w < 8; w++)
      if (!found && !masked[w] && !row[8 * w + 3]) begin
        way = 3'(w);
        found = 1'b1;
      end

    if (!found) begin
      largest = 3'd0;
      for (int w = 0; w < 8; w++)
        if (!masked[w] && row[8 * w +: 3] > largest)
          largest = row[8 * w +: 3];
      for (int w = 7; w >= 0; w--)
        if (!masked[w] && row[8 * w +: 3] == largest)
          way = 3'(w);
      for (int w = 0; w < 8; w++) begin
        int aged;
        aged = int'(row[8 * w +: 3]) + 7 - int'(largest);
        next_row[8 * w +: 3] = aged > 7 ? 3'd7 : 3'(aged);
      end
    end

    next_row[8 * way +: 8] = {5'b00100, insert};
  endfunction

  // ESTIMATES
  function automatic logic [11:0] estimate_index(logic [23:0] conn);
    return conn[11:0] ^ conn[23:12];
  endfunction

  // Connection number with a chosen estimate index and tag
  function automatic logic [23:0] conn_for_index(logic [11:0] index, logic [7:0] tag,
                                                 logic [3:0] middle);
    logic [11:0] high;
    high = {tag, middle};
    return {high, index ^ high};
  endfunction

  function automatic logic [7:0] saturate_byte(int value);
    if (value < 0) return 8'd0;
    if (value > 255) return 8'd255;
    return 8'(value);
  endfunction

  function automatic logic [31:0] estimate_update(logic [31:0] entry, logic [23:0] conn,
                                                  logic [6:0] length, logic [7:0] epoch);
    logic [7:0] tag;
    logic [7:0] age;
    int distance;
    int reuse;
    int traffic;
    int traffic_input;
    tag = conn[23:16];
    traffic_input = 2 * int'(length) > 255 ? 255 : 2 * int'(length);
    if (entry[7:0] != tag)
      return {8'(traffic_input), 8'd248, epoch, tag};
    age = epoch - entry[15:8];
    distance = age > 31 ? 31 : int'(age);
    reuse = int'(entry[23:16]);
    traffic = int'(entry[31:24]);
    reuse = reuse + ((8 * distance - reuse + 2) >>> 2);
    traffic = traffic + ((traffic_input - traffic + 4) >>> 3);
    return {saturate_byte(traffic), saturate_byte(reuse), epoch, tag};
  endfunction

  // Counts of ones in a way mask
  function automatic int ones(logic [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++)
      count += int'(value[i]);
    return count;
  endfunction

endpackage
