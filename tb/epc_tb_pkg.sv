// Testbench reference model
`timescale 1ns/1ps

package epc_tb_pkg;

  localparam int PINS = 4;
  localparam int RESPONSE_DEPTH = 16;
  localparam int READ_LATENCY = 10;
  localparam int EDGE_LATENCY = 11;

  // counter kinds in register order
  localparam int COLLISION = 0;
  localparam int OVERFLOW = 1;
  localparam int DISABLED_DROP = 2;

  // status bits
  localparam int SPACING_ERROR = 0;
  localparam int RESPONSE_OVERFLOW = 1;
  localparam int CAPTURE_UNDERFLOW = 2;
  localparam int CAPTURE_OVERFLOW = 3;

  // register addresses
  localparam int CONTROL = 'h0000;
  localparam int STATUS = 'h0001;
  localparam int CAPTURE_COUNT = 'h0002;
  localparam int CAPTURE_POP = 'h0003;

  typedef struct {
    int pin;
    int slot;
    int request_cycle;
    int request_order;
    int edge_type;
    int fine;
    int whole;
    int select_cycle;
    int due_cycle;
    bit matched;
  } edge_t;

  // a count or status event that happens at the end of one cycle in [low, high]
  typedef struct {
    int low;
    int high;
  } span_t;

  typedef enum int {
    EXPECT_VALUE,
    EXPECT_RANGE,
    EXPECT_RECORD
  } expect_kind_t;

  typedef struct {
    int cycle;
    int address;
    expect_kind_t kind;
    bit [31:0] value;
    bit [31:0] free;
    bit [31:0] low;
    bit [31:0] high;
    real act_time;
  } expect_t;

  function automatic int counter_address(int pin, int kind);
    return 'h0010 + 4 * pin + kind;
  endfunction

  function automatic int timeset_address(int index);
    return 'h0020 + index;
  endfunction

  function automatic int segment_address(int pin, int entry);
    return 'h1000 * (pin + 1) + entry;
  endfunction

  function automatic int segment_copy_address(int pin, int entry);
    return 'h1000 * (pin + 1) + 'h100 + entry;
  endfunction

  function automatic int deskew_address(int pin);
    return 'h1000 * (pin + 1) + 'h200;
  endfunction

  function automatic logic [165:0] config_word(int operation, int address, logic [31:0] data);
    logic [165:0] word;
    word = '0;
    word[31:0] = data;
    word[47:32] = address[15:0];
    word[49:48] = operation[1:0];
    return word;
  endfunction

  function automatic logic [165:0] add_edge(logic [165:0] word, int pin, int slot, int edge_type, int code);
    int base;
    base = 40 * pin + 20 * slot;
    word[base + 19] = 1'b1;
    word[base + 16 +: 3] = edge_type[2:0];
    word[base +: 16] = code[15:0];
    return word;
  endfunction

  function automatic logic [165:0] edge_header(int timeset, bit pattern_start);
    logic [165:0] word;
    word = '0;
    word[164:160] = timeset[4:0];
    word[165] = pattern_start;
    return word;
  endfunction

  function automatic int segment_index(int edge_type, int rate_class, int code);
    return ((edge_type & 7) << 5) | ((rate_class & 3) << 3) | ((code >> 13) & 7);
  endfunction

  // xorshift numbers, independent of the simulator's seed
  class random_source;

    bit [31:0] state;

    function new(bit [31:0] seed);
      state = seed;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function logic [165:0] request_bits();
      logic [191:0] wide;
      for (int i = 0; i < 6; i++) wide[32 * i +: 32] = next();
      return wide[165:0];
    endfunction

  endclass

  class epc_model;

    int window_depth = 16;
    bit capture_active = 1'b0;

    // configuration state
    bit [25:0] timeset [32];
    bit [31:0] segment [PINS][256];
    bit segment_written [PINS][256];
    bit [13:0] deskew [PINS];
    bit [3:0] pin_enable;
    bit capture_enable;
    bit spacing_check_off;
    int unknown_segment_uses = 0;
    int exempt_requests = 0;

    // period accumulator
    bit [15:0] phase;
    bit edge_seen;
    int last_edge_cycle;
    int spacing;
    int request_order = 0;

    // edges and reorder window
    edge_t edges[$];
    int due_lookup[int][$];
    edge_t pending[PINS][$];
    edge_t window[PINS][$];
    bit [111:0] planned[int];
    int next_select = 0;

    // counters and status
    span_t drops[PINS][3][$];
    int counter_clear[PINS][3];
    span_t status_sets[3][$];
    int status_clear[3];

    function new();
      foreach (segment_written[p, a]) segment_written[p][a] = 1'b0;
      clear_state(0);
    endfunction

    function void clear_state(int cycle);
      foreach (timeset[i]) timeset[i] = '0;
      foreach (deskew[p]) deskew[p] = '0;
      pin_enable = '0;
      capture_enable = 1'b0;
      spacing_check_off = 1'b0;
      phase = '0;
      edge_seen = 1'b0;
      last_edge_cycle = 0;
      spacing = 0;
      for (int p = 0; p < PINS; p++) begin
        pending[p].delete();
        window[p].delete();
        for (int k = 0; k < 3; k++) begin
          drops[p][k].delete();
          counter_clear[p][k] = -100;
        end
      end
      for (int b = 0; b < 3; b++) begin
        status_sets[b].delete();
        status_clear[b] = -100;
      end
      planned.delete();
      next_select = cycle;
    endfunction

    // Edges still on their way at a reset can show up for two cycles at most, so
    // the lookup keeps them that long.
    function void core_reset(int cycle);
      int dues[$];
      foreach (due_lookup[due]) begin
        if (due >= cycle + 2) dues.push_back(due);
      end
      foreach (dues[i]) due_lookup.delete(dues[i]);
      clear_state(cycle);
    endfunction

    // Return the cycle in which the next edge request keeps its spacing.
    function int next_edge_cycle();
      if (!edge_seen) return -1;
      return last_edge_cycle + spacing;
    endfunction

    function void edge_request(int cycle, logic [165:0] word);
      bit start;
      bit [25:0] entry;
      int rate_class;
      int whole_cycles;
      int fraction;
      int cycle_start;
      int sum;
      start = word[165];
      entry = timeset[word[164:160]];
      rate_class = int'(entry[25:24]);
      whole_cycles = int'(entry[23:16]);
      fraction = int'(entry[15:0]);

      // check spacing and advance the phase
      if (start) begin
        cycle_start = 0;
      end else begin
        cycle_start = int'(phase);
        if (edge_seen && (cycle - last_edge_cycle != spacing)) begin
          if (spacing_check_off) exempt_requests++;
          else status_sets[SPACING_ERROR].push_back('{cycle + 2, cycle + 2});
        end
      end
      sum = cycle_start + fraction;
      phase = sum[15:0];
      spacing = whole_cycles + sum[16];
      last_edge_cycle = cycle;
      edge_seen = 1'b1;
      request_order++;

      // correct each valid edge
      for (int p = 0; p < PINS; p++) begin
        for (int s = 0; s < 2; s++) begin
          int base;
          base = 40 * p + 20 * s;
          if (word[base + 19]) begin
            if (!pin_enable[p]) begin
              drops[p][DISABLED_DROP].push_back('{cycle + 2, cycle + 2});
            end else begin
              correct_edge(cycle, p, s, int'(word[base + 16 +: 3]), int'(word[base +: 16]), rate_class, cycle_start);
            end
          end
        end
      end
    endfunction

    function void correct_edge(int cycle, int p, int s, int edge_type, int code, int rate_class, int cycle_start);
      int address;
      bit [31:0] entry;
      longint offset;
      longint slope;
      longint corrected;
      longint rounded;
      edge_t e;
      address = segment_index(edge_type, rate_class, code);
      if (!segment_written[p][address]) unknown_segment_uses++;
      entry = segment[p][address];
      offset = longint'(entry[31:14]);
      slope = longint'(entry[13:0]);
      corrected = 64 * offset + 64 * longint'(deskew[p]) + longint'(cycle_start) + ((slope * (longint'(code) & 64'h1FFF)) >> 7);
      rounded = (corrected + 32) >> 6;
      e.pin = p;
      e.slot = s;
      e.request_cycle = cycle;
      e.request_order = request_order;
      e.edge_type = edge_type;
      e.fine = int'(rounded & 1023);
      e.whole = int'((rounded >> 10) & 511);
      e.select_cycle = cycle + EDGE_LATENCY - 2 + e.whole;
      e.due_cycle = cycle + EDGE_LATENCY + e.whole;
      e.matched = 1'b0;
      edges.push_back(e);
      due_lookup[e.due_cycle].push_back(edges.size() - 1);
      pending[p].push_back(e);
    endfunction

    function void config_write(int cycle, int address, bit [31:0] data);
      int pin;
      int offset;
      if (address == CONTROL) begin
        pin_enable = data[3:0];
        capture_enable = data[4];
        spacing_check_off = data[5];
      end else if (address == STATUS) begin
        for (int b = 0; b < 3; b++) begin
          if (data[b]) status_clear[b] = cycle + 1;
        end
      end else if (address >= 'h0010 && address <= 'h001F) begin
        if ((address & 3) != 3) counter_clear[(address - 'h10) / 4][address & 3] = cycle + 1;
      end else if (address >= 'h0020 && address <= 'h003F) begin
        timeset[address - 'h20] = data[25:0];
      end else if (address >= 'h1000 && address < 'h5000) begin
        pin = (address >> 12) - 1;
        offset = address & 'hFFF;
        if (pin_enable[pin]) begin
          if (offset < 'h200) begin
            segment[pin][offset & 'hFF] = data;
            segment_written[pin][offset & 'hFF] = 1'b1;
          end else if (offset == 'h200) begin
            deskew[pin] = data[13:0];
          end
        end
      end
    endfunction

    function void count_range(int pin, int kind, int cycle, output bit [31:0] low, output bit [31:0] high);
      int sure;
      int maybe;
      int clear;
      sure = 0;
      maybe = 0;
      clear = counter_clear[pin][kind];
      for (int i = 0; i < drops[pin][kind].size(); i++) begin
        if (drops[pin][kind][i].low > clear && drops[pin][kind][i].high <= cycle) sure++;
        if (drops[pin][kind][i].high > clear && drops[pin][kind][i].low <= cycle) maybe++;
      end
      low = (sure > 'hFFFF) ? 'hFFFF : sure;
      high = (maybe > 'hFFFF) ? 'hFFFF : maybe;
    endfunction

    function void status_bit(int b, int cycle, output bit value, output bit free);
      bit sure;
      bit maybe;
      sure = 1'b0;
      maybe = 1'b0;
      for (int i = 0; i < status_sets[b].size(); i++) begin
        if (status_sets[b][i].low >= status_clear[b] && status_sets[b][i].high <= cycle) sure = 1'b1;
        if (status_sets[b][i].high >= status_clear[b] && status_sets[b][i].low <= cycle) maybe = 1'b1;
      end
      value = sure;
      free = maybe && !sure;
    endfunction

    function void response_dropped(int cycle);
      status_sets[RESPONSE_OVERFLOW].push_back('{cycle, cycle + 3});
    endfunction

    function expect_t config_read(int cycle, int address);
      expect_t e;
      int pin;
      int offset;
      bit value;
      bit free;
      e.cycle = cycle;
      e.address = address;
      e.kind = EXPECT_VALUE;
      e.value = '0;
      e.free = '0;
      e.low = '0;
      e.high = '0;
      e.act_time = 0.0;
      if (address == CONTROL) begin
        e.value = {26'd0, spacing_check_off, capture_enable, pin_enable};
      end else if (address == STATUS) begin
        for (int b = 0; b < 3; b++) begin
          status_bit(b, cycle, value, free);
          e.value[b] = value;
          e.free[b] = free;
        end
        if (capture_active) e.free[3:2] = 2'b11;
      end else if (address == CAPTURE_COUNT || address == CAPTURE_POP) begin
        if (capture_active) begin
          e.kind = EXPECT_RECORD;
        end else if (address == CAPTURE_POP) begin
          status_sets[CAPTURE_UNDERFLOW].push_back('{cycle + 1, cycle + 3});
        end
      end else if (address >= 'h0010 && address <= 'h001F) begin
        if ((address & 3) != 3) begin
          e.kind = EXPECT_RANGE;
          count_range((address - 'h10) / 4, address & 3, cycle, e.low, e.high);
        end
      end else if (address >= 'h0020 && address <= 'h003F) begin
        e.value = {6'd0, timeset[address - 'h20]};
      end else if (address >= 'h1000 && address < 'h5000) begin
        pin = (address >> 12) - 1;
        offset = address & 'hFFF;
        if (pin_enable[pin]) begin
          if (offset < 'h200) begin
            e.value = segment[pin][offset & 'hFF];
            if (!segment_written[pin][offset & 'hFF]) e.kind = EXPECT_RECORD;
          end else if (offset == 'h200) begin
            e.value = {18'd0, deskew[pin]};
          end
        end
      end
      return e;
    endfunction

    // Run the window for one select cycle: issue, drop collisions, then insert.
    function void select_cycle(int cycle);
      for (int p = 0; p < PINS; p++) begin
        edge_t due[$];
        edge_t keep[$];
        edge_t issued[$];
        edge_t swap;
        bit [27:0] word;
        for (int i = 0; i < window[p].size(); i++) begin
          if (window[p][i].select_cycle == cycle) due.push_back(window[p][i]);
          else keep.push_back(window[p][i]);
        end
        foreach (due[i]) begin
          if (i < 2) issued.push_back(due[i]);
          else drops[p][COLLISION].push_back('{cycle, cycle + 4});
        end
        window[p] = keep;
        while (pending[p].size() > 0 && pending[p][0].request_cycle + EDGE_LATENCY - 3 <= cycle) begin
          edge_t e;
          e = pending[p].pop_front();
          if (window[p].size() < window_depth) window[p].push_back(e);
          else drops[p][OVERFLOW].push_back('{cycle, cycle + 4});
        end
        if (issued.size() == 2 && issued[1].fine < issued[0].fine) begin
          swap = issued[0];
          issued[0] = issued[1];
          issued[1] = swap;
        end
        word = '0;
        foreach (issued[s]) begin
          word[26 + s] = 1'b1;
          word[20 + 3 * s +: 3] = issued[s].edge_type[2:0];
          word[10 * s +: 10] = issued[s].fine[9:0];
        end
        if (issued.size() > 0) begin
          if (!planned.exists(cycle + 2)) planned[cycle + 2] = '0;
          planned[cycle + 2][28 * p +: 28] = word;
        end
      end
    endfunction

    function void advance(int cycle);
      while (next_select <= cycle - 2) begin
        select_cycle(next_select);
        next_select++;
      end
    endfunction

    function bit [111:0] vernier(int cycle);
      bit [111:0] word;
      advance(cycle);
      word = planned.exists(cycle) ? planned[cycle] : '0;
      if (planned.exists(cycle - 8)) planned.delete(cycle - 8);
      return word;
    endfunction

    // Match an observed edge with an unmatched request edge due in this cycle.
    function bit match_edge(int cycle, int pin, int edge_type, int fine);
      if (!due_lookup.exists(cycle)) return 1'b0;
      for (int i = 0; i < due_lookup[cycle].size(); i++) begin
        int index;
        index = due_lookup[cycle][i];
        if (!edges[index].matched && edges[index].pin == pin && edges[index].edge_type == edge_type && edges[index].fine == fine) begin
          edges[index].matched = 1'b1;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int unmatched_edges(int pin, int before_cycle);
      int count;
      count = 0;
      foreach (edges[i]) begin
        if (edges[i].pin == pin && edges[i].due_cycle < before_cycle && !edges[i].matched) count++;
      end
      return count;
    endfunction

    function int disabled_drops(int pin);
      return drops[pin][DISABLED_DROP].size();
    endfunction

  endclass

endpackage
