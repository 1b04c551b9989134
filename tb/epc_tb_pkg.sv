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

    // count the edges of a pin that found the window full at the end of a cycle
    function int overflows_at(int pin, int cycle);
      int count;
      count = 0;
      for (int i = 0; i < drops[pin][OVERFLOW].size(); i++) begin
        if (drops[pin][OVERFLOW][i].low == cycle) count++;
      end
      return count;
    endfunction

    function bit inserted_by(int cycle);
      return next_select > cycle;
    endfunction

  endclass

  // regional clock gates

  localparam int GATE_COUNT = 6;
  localparam int GATE_READ = 4;
  localparam int GATE_WRITE = 5;

  // levels and predictions: a gate passes the edge, stops it, may do either,
  // or is not judged (power-up, test mode)
  localparam int GATE_STOP = 0;
  localparam int GATE_PASS = 1;
  localparam int GATE_EITHER = 2;
  localparam int GATE_UNJUDGED = 3;

  localparam int NEVER = 32'h3FFF_FFFF;
  localparam int UNKNOWN_COUNT = 100000;
  localparam real SAME_TIME_NS = 0.0005;

  function automatic int either_of(int a, int b);
    return a == b ? a : GATE_EITHER;
  endfunction

  function automatic int any_of(int a, int b);
    if (a == GATE_PASS || b == GATE_PASS) return GATE_PASS;
    if (a == GATE_STOP && b == GATE_STOP) return GATE_STOP;
    return GATE_EITHER;
  endfunction

  function automatic int all_of(int a, int b);
    if (a == GATE_STOP || b == GATE_STOP) return GATE_STOP;
    if (a == GATE_PASS && b == GATE_PASS) return GATE_PASS;
    return GATE_EITHER;
  endfunction

  function automatic int none_of(int a);
    if (a == GATE_EITHER) return GATE_EITHER;
    return a == GATE_PASS ? GATE_STOP : GATE_PASS;
  endfunction

  function automatic string gate_name(int gate);
    if (gate < 4) return $sformatf("pin%0d", gate);
    return gate == GATE_READ ? "capture_read" : "capture_write";
  endfunction

  // a reset on one port, low from fall_time to rise_time (below 0 while still low)
  typedef struct {
    real fall_time;
    real rise_time;
    int fall;
    int rise;
    bit fall_at_edge;
    bit rise_at_edge;
    bit fall_known;
    bit rise_known;
  } reset_event_t;

  typedef struct {
    real time_ns;
    bit value;
  } port_change_t;

  typedef struct {
    int cycle;
    bit [4:0] value;
  } control_write_t;

  // a cycle up to which a disabled pin stays busy for one forwarded request
  typedef struct {
    int request;
    int term;
    bit edge_term;
    bit resolved;
    int slot;
    int due;
  } drain_term_t;

  typedef struct {
    real time_ns;
    bit meas_valid;
    int seen;
    int predicted;
    bit processed;
    int cycle;
  } tmu_edge_t;

  // a pop on the read side, counted in tmu_clk edges until the write side sees it
  typedef struct {
    real time_ns;
    bit certain;
    int edges_low;
    int edges_high;
    bit counted_high;
  } pop_event_t;

  // Predict the edges of every regional gate from port events. The core side
  // is stepped once for each core_clk edge, and the tmu_clk edges are taken in
  // time order between them.
  class epc_gate_model;

    epc_model model;

    // core_clk edges by the cycle each one ends
    real edge_time[int];
    int edges_logged = 0;
    int next_step = 0;

    // port events
    reset_event_t core_resets[$];
    reset_event_t tmu_resets[$];
    port_change_t core_port[$];
    port_change_t tmu_port[$];
    real suspend_from = -1.0;
    real suspend_to = -1.0;
    control_write_t controls[$];
    bit [4:0] control_at[int];
    bit pop_request[int];

    // pin gates
    int pin_next = 0;
    bit [3:0] pin_enable = '0;
    int disable_cycle[PINS];
    drain_term_t drain_terms[PINS][$];
    int pass_before[PINS];

    // capture read gate
    int capture_next = 0;
    bit capture_enable = 1'b0;
    int capture_after[int];
    int activity_at[int];
    int count_low[int];
    int count_high[int];
    int visible_low[int];
    int visible_high[int];
    int popped[int];

    // capture write side
    tmu_edge_t tmu_edges[$];
    real tmu_last_time = -1.0;
    int tmu_first;
    int tmu_second;
    int core_first;
    int core_second;
    int enable_first;
    int enable_second;
    int pending;
    int activity;
    int written_low;
    int written_high;
    int freed_low;
    int freed_high;
    pop_event_t pops[$];

    // tallies
    int judged[GATE_COUNT];
    int loose[GATE_COUNT];
    int passed[GATE_COUNT];

    function new(epc_model bench_model);
      model = bench_model;
      core_resets.push_back('{-1.0, -1.0, 1, NEVER, 1'b0, 1'b0, 1'b1, 1'b0});
      tmu_resets.push_back('{0.0, -1.0, 0, NEVER, 1'b0, 1'b0, 1'b1, 1'b0});
      for (int p = 0; p < PINS; p++) begin
        disable_cycle[p] = -10;
        pass_before[p] = GATE_EITHER;
      end
      forget_tmu_side();
      foreach (judged[i]) begin
        judged[i] = 0;
        loose[i] = 0;
        passed[i] = 0;
      end
    endfunction

    function void forget_tmu_side();
      tmu_first = GATE_EITHER;
      tmu_second = GATE_EITHER;
      core_first = GATE_EITHER;
      core_second = GATE_EITHER;
      enable_first = GATE_EITHER;
      enable_second = GATE_EITHER;
      pending = GATE_EITHER;
      activity = GATE_EITHER;
      written_low = 0;
      written_high = UNKNOWN_COUNT;
      freed_low = 0;
      freed_high = 0;
      pops.delete();
    endfunction

    // record port events

    function void core_edge(real time_ns);
      edge_time[edges_logged] = time_ns;
      edges_logged++;
    endfunction

    function void core_reset_port(real time_ns, bit value);
      core_port.push_back('{time_ns, value});
      if (!value) core_resets.push_back('{time_ns, -1.0, 0, NEVER, 1'b0, 1'b0, 1'b0, 1'b0});
      else if (core_resets[core_resets.size() - 1].rise_time < 0.0) core_resets[core_resets.size() - 1].rise_time = time_ns;
    endfunction

    function void tmu_reset_port(real time_ns, bit value);
      tmu_port.push_back('{time_ns, value});
      if (!value) tmu_resets.push_back('{time_ns, -1.0, 0, NEVER, 1'b0, 1'b0, 1'b0, 1'b0});
      else if (tmu_resets[tmu_resets.size() - 1].rise_time < 0.0) tmu_resets[tmu_resets.size() - 1].rise_time = time_ns;
    endfunction

    function void test_mode_port(real time_ns, bit value);
      if (value) begin
        suspend_from = time_ns;
        suspend_to = 1.0e30;
      end else begin
        suspend_to = time_ns;
      end
    endfunction

    function bit suspended(real time_ns);
      return suspend_from >= 0.0 && time_ns > suspend_from - SAME_TIME_NS && time_ns < suspend_to + SAME_TIME_NS;
    endfunction

    function void tmu_edge(real time_ns, bit meas_valid);
      tmu_edges.push_back('{time_ns, meas_valid, -1, GATE_UNJUDGED, 1'b0, 0});
    endfunction

    function void tmu_gate_seen(int edges);
      if (tmu_edges.size() > 0) tmu_edges[tmu_edges.size() - 1].seen = edges;
    endfunction

    // Take an accepted request. A request is forwarded to a pin that was
    // enabled when it was accepted; new_edges are its corrected edges.
    function void accept(int k, bit cfg, logic [165:0] word, bit [3:0] enabled, bit refused, edge_t new_edges[$]);
      int operation;
      int address;
      int offset;
      int pin;
      if (!cfg) begin
        bit [3:0] seen;
        seen = '0;
        foreach (new_edges[i]) begin
          pin = new_edges[i].pin;
          if (!seen[pin]) drain_terms[pin].push_back('{k, k + 6, 1'b0, 1'b1, 0, 0});
          seen[pin] = 1'b1;
          drain_terms[pin].push_back('{k, new_edges[i].due_cycle + 2, 1'b1, 1'b0, new_edges[i].slot, new_edges[i].due_cycle});
        end
        return;
      end
      operation = int'(word[49:48]);
      address = int'(word[47:32]);
      if (operation == 1 && address == CONTROL) begin
        controls.push_back('{k, word[4:0]});
        control_at[k] = word[4:0];
      end
      if (operation == 2 && !refused && address == CAPTURE_POP) pop_request[k] = 1'b1;
      if (!(operation == 1 || (operation == 2 && !refused)) || address < 'h1000 || address >= 'h5000) return;
      pin = (address >> 12) - 1;
      offset = address & 'hFFF;
      if (!enabled[pin] || offset > 'h200) return;
      drain_terms[pin].push_back('{k, k + 6, 1'b0, 1'b1, 0, 0});
      if (operation == 2) drain_terms[pin].push_back('{k, k + 11, 1'b0, 1'b1, 0, 0});
      else if (offset == 'h200) drain_terms[pin].push_back('{k, k + 10, 1'b0, 1'b1, 0, 0});
    endfunction

    // cycle in which an event at time_ns falls, and whether it meets the edge that starts it
    function int cycle_of(real time_ns, output bit at_edge);
      int c;
      c = edges_logged;
      while (c > 0 && edge_time[c - 1] > time_ns + SAME_TIME_NS) c--;
      at_edge = c > 0 && edge_time[c - 1] > time_ns - SAME_TIME_NS;
      return c;
    endfunction

    // Give whether cycle c lies in [fall + first, rise + last] of any reset
    // on the port. A fall or rise that meets a core_clk edge leaves the cycle
    // next to the span open. Cycles are kept once the edge after the event
    // is logged.
    function int reset_window(ref reset_event_t resets[$], input int c, int first, int last);
      int result;
      real latest;
      result = GATE_STOP;
      latest = edges_logged > 0 ? edge_time[edges_logged - 1] : -1.0;
      foreach (resets[i]) begin
        int fall;
        int rise;
        bit fall_at_edge;
        bit rise_at_edge;
        if (resets[i].fall_known) begin
          fall = resets[i].fall;
          fall_at_edge = resets[i].fall_at_edge;
        end else begin
          fall = cycle_of(resets[i].fall_time, fall_at_edge);
          if (latest > resets[i].fall_time + SAME_TIME_NS) begin
            resets[i].fall = fall;
            resets[i].fall_at_edge = fall_at_edge;
            resets[i].fall_known = 1'b1;
          end
        end
        if (resets[i].rise_known) begin
          rise = resets[i].rise;
          rise_at_edge = resets[i].rise_at_edge;
        end else if (resets[i].rise_time < 0.0) begin
          rise = NEVER;
          rise_at_edge = 1'b0;
        end else begin
          rise = cycle_of(resets[i].rise_time, rise_at_edge);
          if (latest > resets[i].rise_time + SAME_TIME_NS) begin
            resets[i].rise = rise;
            resets[i].rise_at_edge = rise_at_edge;
            resets[i].rise_known = 1'b1;
          end
        end
        if (c >= fall + first && c <= rise + last) begin
          if (rise_at_edge && c == rise + last) result = any_of(result, GATE_EITHER);
          else result = GATE_PASS;
        end else if (fall_at_edge && c == fall + first - 1) begin
          result = any_of(result, GATE_EITHER);
        end
      end
      return result;
    endfunction

    function int core_window(int c, int first, int last);
      return reset_window(core_resets, c, first, last);
    endfunction

    function int tmu_window(int c, int first, int last);
      return reset_window(tmu_resets, c, first, last);
    endfunction

    // port level at a tmu_clk edge, either when it changes at that time
    function int port_at(ref port_change_t changes[$], input real time_ns, int power_up);
      int level;
      level = power_up;
      foreach (changes[i]) begin
        if (changes[i].time_ns < time_ns - SAME_TIME_NS) level = changes[i].value;
        else if (changes[i].time_ns < time_ns + SAME_TIME_NS) level = either_of(level, changes[i].value);
      end
      return level;
    endfunction

    function bit fell_since(ref port_change_t changes[$], input real after, real upto);
      foreach (changes[i]) begin
        if (!changes[i].value && changes[i].time_ns > after && changes[i].time_ns < upto + SAME_TIME_NS) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Step the write side over one tmu_clk edge. The enable is sampled as
    // capture_level, and q is the cycle that ends at the first core_clk edge
    // after the edge (q_at_edge when the two meet).
    function void tmu_step(int index, int capture_level, int q, bit q_at_edge);
      real t;
      int pass;
      int clear;
      int full;
      int write;
      int tmu_level;
      int core_level;
      int next_pending;
      int low_level;
      int high_level;
      t = tmu_edges[index].time_ns;

      // clear the synchronisers of a reset that fell since the last edge
      if (fell_since(tmu_port, tmu_last_time, t)) begin
        tmu_first = GATE_STOP;
        tmu_second = GATE_STOP;
      end
      if (fell_since(core_port, tmu_last_time, t)) begin
        core_first = GATE_STOP;
        core_second = GATE_STOP;
      end
      tmu_level = port_at(tmu_port, t, GATE_STOP);
      core_level = port_at(core_port, t, GATE_STOP);

      // gate terms before the edge
      pass = any_of(any_of(enable_second, pending), none_of(tmu_second));
      clear = none_of(all_of(tmu_second, core_second));
      tmu_edges[index].predicted = suspended(t) ? GATE_UNJUDGED : pass;
      tmu_edges[index].processed = 1'b1;
      tmu_edges[index].cycle = q;

      // judge a pending result against the pops seen so far
      low_level = written_low - freed_high;
      high_level = written_high - freed_low;
      full = low_level >= 256 ? GATE_PASS : (high_level < 256 ? GATE_STOP : GATE_EITHER);
      write = all_of(all_of(pending, none_of(full)), none_of(clear));
      if (write != GATE_STOP) begin
        written_high++;
        visible_high[q + 2] = visible_high.exists(q + 2) ? visible_high[q + 2] + 1 : 1;
        if (write == GATE_PASS) begin
          written_low++;
          visible_low[q + 2 + int'(q_at_edge)] = visible_low.exists(q + 2 + int'(q_at_edge)) ? visible_low[q + 2 + int'(q_at_edge)] + 1 : 1;
        end
      end

      // move the pops one edge further through the synchroniser
      for (int i = pops.size() - 1; i >= 0; i--) begin
        if (pops[i].time_ns < t - SAME_TIME_NS) begin
          pops[i].edges_low++;
          pops[i].edges_high++;
        end else if (pops[i].time_ns < t + SAME_TIME_NS) begin
          pops[i].edges_high++;
        end
        if (pops[i].edges_high >= 2 && !pops[i].counted_high) begin
          freed_high++;
          pops[i].counted_high = 1'b1;
        end
        if (pops[i].edges_low >= 2) begin
          if (pops[i].certain) freed_low++;
          pops.delete(i);
        end
      end

      // registers at the edge
      // no result is taken at an edge that sees either reset
      if (tmu_second == GATE_STOP) next_pending = GATE_STOP;
      else if (tmu_second == GATE_PASS) next_pending = all_of(all_of(int'(tmu_edges[index].meas_valid), enable_second), core_second);
      else next_pending = either_of(GATE_STOP, all_of(all_of(int'(tmu_edges[index].meas_valid), enable_second), core_second));
      if (clear == GATE_PASS) activity = GATE_STOP;
      else if (clear == GATE_STOP) activity = any_of(enable_second, pending);
      else activity = either_of(GATE_STOP, any_of(enable_second, pending));
      if (pass == GATE_PASS) pending = next_pending;
      else if (pass == GATE_EITHER) pending = either_of(pending, next_pending);
      enable_second = enable_first;
      enable_first = capture_level;
      if (tmu_level == GATE_STOP) begin
        tmu_first = GATE_STOP;
        tmu_second = GATE_STOP;
      end else begin
        tmu_second = tmu_level == GATE_PASS ? tmu_first : either_of(GATE_STOP, tmu_first);
        tmu_first = tmu_level == GATE_PASS ? GATE_PASS : GATE_EITHER;
      end
      if (core_level == GATE_STOP) begin
        core_first = GATE_STOP;
        core_second = GATE_STOP;
      end else begin
        core_second = core_level == GATE_PASS ? core_first : either_of(GATE_STOP, core_first);
        core_first = core_level == GATE_PASS ? GATE_PASS : GATE_EITHER;
      end
      if (clear == GATE_PASS) begin
        written_low = 0;
        written_high = 0;
        freed_low = 0;
        freed_high = 0;
        pops.delete();
      end
      tmu_last_time = t;
    endfunction

    // Resolve the edge terms whose window insert the bench model has made:
    // the last edges of a request that found the window full drain at f + 11.
    function void resolve_terms(int p);
      for (int i = 0; i < drain_terms[p].size(); i++) begin
        if (drain_terms[p][i].edge_term && !drain_terms[p][i].resolved && model.inserted_by(drain_terms[p][i].request + 8)) begin
          int total;
          int order;
          int lost;
          total = 0;
          order = 0;
          for (int j = 0; j < drain_terms[p].size(); j++) begin
            if (drain_terms[p][j].edge_term && drain_terms[p][j].request == drain_terms[p][i].request) begin
              total++;
              if (drain_terms[p][j].slot < drain_terms[p][i].slot) order++;
            end
          end
          lost = model.overflows_at(p, drain_terms[p][i].request + 8);
          if (order >= total - lost) drain_terms[p][i].term = drain_terms[p][i].request + 11;
          drain_terms[p][i].resolved = 1'b1;
        end
      end
    endfunction

    // drained by cycle x after the latest disable
    function bit drained(int p, int x);
      if (x < disable_cycle[p] + 2) return 1'b0;
      for (int i = 0; i < drain_terms[p].size(); i++) begin
        if (drain_terms[p][i].request < disable_cycle[p] && drain_terms[p][i].term > x) return 1'b0;
      end
      return 1'b1;
    endfunction

    function int count_level(int x);
      if (!count_low.exists(x)) return GATE_EITHER;
      if (count_low[x] > 0) return GATE_PASS;
      return count_high[x] == 0 ? GATE_STOP : GATE_EITHER;
    endfunction

    // Step the core side over the edge that ends cycle c and give the
    // predicted edge of the four pin gates and the capture read gate.
    function void core_step(int c, output int predicted [GATE_COUNT]);
      real t;
      bit at_edge;
      int reset;
      int clear;
      int low;
      int high;
      int hit;
      int activity_before;
      int capture_term;
      int count_term;
      int activity_term;
      t = edge_time[c];

      // tmu_clk edges before this core_clk edge
      foreach (tmu_edges[i]) begin
        if (!tmu_edges[i].processed && tmu_edges[i].time_ns < t - SAME_TIME_NS)
          tmu_step(i, capture_after.exists(c - 1) ? capture_after[c - 1] : GATE_EITHER, c, 1'b0);
      end

      // capture enable register after the edge
      clear = core_window(c, 1, 2);
      if (c < 2) capture_after[c] = GATE_EITHER;
      else if (clear == GATE_PASS) capture_after[c] = GATE_STOP;
      else begin
        int value;
        value = capture_after.exists(c - 1) ? capture_after[c - 1] : GATE_EITHER;
        if (control_at.exists(c - 1)) value = control_at[c - 1][4];
        capture_after[c] = clear == GATE_STOP ? value : either_of(GATE_STOP, value);
      end

      // held count in cycle c, and a pop that acts in it
      reset = any_of(core_window(c, 1, 2), tmu_window(c, 1, 2));
      if (count_low.exists(c - 1)) begin
        low = count_low[c - 1];
        high = count_high[c - 1];
        if (popped.exists(c - 1)) begin
          if (popped[c - 1] == GATE_PASS) begin
            low = low > 0 ? low - 1 : 0;
            high = high > 0 ? high - 1 : 0;
          end else if (popped[c - 1] == GATE_EITHER) begin
            low = low > 0 ? low - 1 : 0;
          end
        end
      end else begin
        low = 0;
        high = UNKNOWN_COUNT;
      end
      if (visible_low.exists(c)) low += visible_low[c];
      if (visible_high.exists(c)) high += visible_high[c];
      if (reset == GATE_PASS) begin
        low = 0;
        high = 0;
      end else if (reset == GATE_EITHER) begin
        low = 0;
      end
      count_low[c] = low;
      count_high[c] = high;
      if (pop_request.exists(c - 1)) begin
        hit = all_of(count_level(c), none_of(reset));
        popped[c] = hit;
        if (hit != GATE_STOP) pops.push_back('{t, hit == GATE_PASS, 0, 0, 1'b0});
      end

      // tmu_clk edges that meet this core_clk edge
      activity_before = activity;
      foreach (tmu_edges[i]) begin
        if (!tmu_edges[i].processed && tmu_edges[i].time_ns < t + SAME_TIME_NS)
          tmu_step(i, either_of(capture_after.exists(c - 1) ? capture_after[c - 1] : GATE_EITHER, capture_after[c]), c, 1'b1);
      end
      activity_at[c] = either_of(activity_before, activity);

      // pin gates
      while (pin_next < controls.size() && controls[pin_next].cycle <= c - 2) begin
        for (int p = 0; p < PINS; p++) begin
          if (pin_enable[p] && !controls[pin_next].value[p]) disable_cycle[p] = controls[pin_next].cycle;
        end
        pin_enable = controls[pin_next].value[3:0];
        pin_next++;
      end
      reset = core_window(c, 2, 3);
      if (reset == GATE_PASS) pin_enable = '0;
      for (int p = 0; p < PINS; p++) begin
        int rule;
        if (reset == GATE_PASS) begin
          drain_terms[p].delete();
          disable_cycle[p] = c - 2;
        end
        resolve_terms(p);
        for (int i = drain_terms[p].size() - 1; i >= 0; i--) begin
          if (drain_terms[p][i].resolved && drain_terms[p][i].term < c - 1) drain_terms[p].delete(i);
        end
        if (pin_enable[p]) rule = GATE_PASS;
        else rule = all_of(pass_before[p], drained(p, c - 1) ? GATE_STOP : GATE_PASS);
        predicted[p] = any_of(reset, rule);
        if (c < 3) predicted[p] = GATE_UNJUDGED;
        pass_before[p] = predicted[p] == GATE_UNJUDGED ? GATE_EITHER : predicted[p];
      end

      // capture read gate
      while (capture_next < controls.size() && controls[capture_next].cycle <= c - 3) begin
        capture_enable = controls[capture_next].value[4];
        capture_next++;
      end
      if (reset == GATE_PASS) capture_enable = 1'b0;
      capture_term = int'(capture_enable);
      count_term = count_level(c - 1);
      activity_term = activity_at.exists(c - 3) ? activity_at[c - 3] : GATE_EITHER;
      if (activity_term == GATE_STOP && !(activity_at.exists(c - 4) && activity_at[c - 4] == GATE_STOP)) activity_term = GATE_EITHER;
      predicted[GATE_READ] = any_of(any_of(capture_term, count_term), any_of(activity_term, any_of(reset, tmu_window(c, 2, 3))));
      if (c < 3) predicted[GATE_READ] = GATE_UNJUDGED;
      predicted[GATE_WRITE] = GATE_UNJUDGED;

      // Judge nothing from test mode on until a reset has opened every gate again.
      if (suspended(t) || (suspend_from >= 0.0 && suspend_to < 1.0e29 && t < suspend_to + 2.5 * (t - edge_time[c - 1]))) begin
        foreach (predicted[i]) predicted[i] = GATE_UNJUDGED;
        if (suspended(t)) forget_tmu_side();
      end

      // forget old cycles
      if (c >= 8) begin
        capture_after.delete(c - 8);
        activity_at.delete(c - 8);
        count_low.delete(c - 8);
        count_high.delete(c - 8);
        visible_low.delete(c - 8);
        visible_high.delete(c - 8);
        popped.delete(c - 8);
        pop_request.delete(c - 8);
        control_at.delete(c - 8);
      end
    endfunction

    // Count a judged edge: seen is the number of rising edges counted
    function bit judge(int gate, int predicted, int seen);
      if (predicted == GATE_UNJUDGED) return 1'b1;
      judged[gate]++;
      passed[gate] += seen;
      if (predicted == GATE_EITHER) begin
        loose[gate]++;
        return seen <= 1;
      end
      return seen == predicted;
    endfunction

  endclass

endpackage
