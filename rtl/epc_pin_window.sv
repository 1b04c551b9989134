// Pin reorder window
module epc_pin_window
  import epc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             insert_valid,
  input  logic [TYPE_WIDTH-1:0]  insert_type [2],
  input  logic [FINE_WIDTH-1:0]  insert_fine [2],
  input  logic [WHOLE_WIDTH-1:0] insert_whole [2],
  output logic [1:0]             issue_valid,
  output logic [TYPE_WIDTH-1:0]  issue_type [2],
  output logic [FINE_WIDTH-1:0]  issue_fine [2],
  output logic [4:0]             collisions,
  output logic [1:0]             overflows,
  output logic                   busy
);

  localparam int DEPTH = EPC_WINDOW_DEPTH;
  localparam int PAIR_COUNT = DEPTH * (DEPTH - 1) / 2;
  localparam int TREE_WIDTH = 1 << $clog2(DEPTH);
  localparam int AGE_GROUP = 6;
  localparam int AGE_GROUPS = (DEPTH + AGE_GROUP - 1) / AGE_GROUP;
  localparam int AGE_GATES = AGE_GROUPS * (AGE_GROUPS + 1) / 2;

  // position of the age bit of entries low < high
  function automatic int pair_index(input int low, input int high);
    return low * DEPTH - low * (low + 1) / 2 + high - low - 1;
  endfunction

  // gate of the age bits between entry groups low <= high
  function automatic int age_gate_index(input int low_group, input int high_group);
    return low_group * AGE_GROUPS - low_group * (low_group - 1) / 2 + high_group - low_group;
  endfunction

  // Whether any bit is set and whether two or more are, by a tree
  function automatic logic [1:0] any_and_two(input logic [DEPTH-1:0] bits);
    logic [TREE_WIDTH-1:0] any_level;
    logic [TREE_WIDTH-1:0] two_level;
    any_level = TREE_WIDTH'(bits);
    two_level = '0;
    for (int width = TREE_WIDTH / 2; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        two_level[k] = two_level[2 * k] | two_level[2 * k + 1] | (any_level[2 * k] & any_level[2 * k + 1]);
        any_level[k] = any_level[2 * k] | any_level[2 * k + 1];
      end
    end
    return {two_level[0], any_level[0]};
  endfunction

  logic [WHOLE_WIDTH-1:0] time_next;
  logic [WHOLE_WIDTH-1:0] time_after_next;
  logic [DEPTH-1:0]       occupied;
  logic [DEPTH-1:0]       due;
  logic [DEPTH-1:0]       due_soon;
  logic [TYPE_WIDTH-1:0]  entry_type [DEPTH];
  logic [FINE_WIDTH-1:0]  entry_fine [DEPTH];
  logic [WHOLE_WIDTH-1:0] entry_target [DEPTH];
  logic [PAIR_COUNT-1:0]  low_is_older;
  logic [DEPTH-1:0]       older_than [DEPTH];

  logic [DEPTH-1:0]       free;
  logic [DEPTH-1:0]       first_free;
  logic [DEPTH-1:0]       other_free;
  logic [DEPTH-1:0]       second_free;
  logic [DEPTH-1:0]       insert_slot0;
  logic [DEPTH-1:0]       insert_slot1;
  logic [DEPTH-1:0]       inserted;
  logic [1:0]             dropped;
  logic [WHOLE_WIDTH-1:0] insert_target [2];
  logic [1:0]             due_next_cycle;
  logic [1:0]             due_after_next;
  logic [DEPTH-1:0]       due_next;
  logic [DEPTH-1:0]       new_due0;
  logic [DEPTH-1:0]       new_due1;
  logic [1:0]             new_due;
  logic [DEPTH-1:0]       entry_clk;
  logic [AGE_GROUPS-1:0]  group_inserted;
  logic [AGE_GATES-1:0]   age_clk;

  logic [1:0]             soon_any_two;
  logic [1:0]             older_any_two [DEPTH];
  logic [DEPTH-1:0]       held_first;
  logic [DEPTH-1:0]       held_second;
  logic [DEPTH-1:0]       new_first;
  logic [DEPTH-1:0]       new_second;
  logic [DEPTH-1:0]       next_first;
  logic [DEPTH-1:0]       next_second;
  logic [DEPTH-1:0]       first;
  logic [DEPTH-1:0]       second;
  logic [TYPE_WIDTH-1:0]  first_type;
  logic [FINE_WIDTH-1:0]  first_fine;
  logic [TYPE_WIDTH-1:0]  second_type;
  logic [FINE_WIDTH-1:0]  second_fine;
  logic [4:0]             due_count;

  // The time base holds the number of the next cycle. Each entry keeps the number of the
  // cycle in which it falls due. Its compare with the number of the cycle after next
  // loads a soon-due flag, which becomes the due flag a cycle later, so that next cycle's
  // picks are registered and issue starts from registers. The 9-bit count wraps after
  // 512 cycles, which is more than the longest hold of 289.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_next <= '0;
    end else begin
      time_next <= time_next + 1'b1;
    end
  end

  assign time_after_next = time_next + 1'b1;

  // Take the two lowest free entries, slot 0 first
  assign free = ~occupied | due;
  assign first_free = free & (~free + 1'b1);
  assign other_free = free & ~first_free;
  assign second_free = other_free & (~other_free + 1'b1);
  assign insert_slot0 = insert_valid[0] ? first_free : '0;
  assign insert_slot1 = insert_valid[1] ? (insert_valid[0] ? second_free : first_free) : '0;
  assign inserted = insert_slot0 | insert_slot1;
  assign dropped[0] = insert_valid[0] & ~|free;
  assign dropped[1] = insert_valid[1] & (insert_valid[0] ? ~|other_free : ~|free);

  // Compute due times
  for (genvar slot = 0; slot < 2; slot++) begin : g_insert
    assign insert_target[slot] = time_next + insert_whole[slot];
    assign due_next_cycle[slot] = insert_whole[slot] == '0;
    assign due_after_next[slot] = insert_whole[slot] == WHOLE_WIDTH'(1);
  end

  // Next cycle's due flags: a new edge with W = 0, or a held edge that was soon due
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (insert_slot0[i]) begin
        due_next[i] = due_next_cycle[0];
      end else if (insert_slot1[i]) begin
        due_next[i] = due_next_cycle[1];
      end else begin
        due_next[i] = due_soon[i];
      end
    end
  end

  // Edges stored now with W = 0
  assign new_due0 = insert_slot0 & due_next;
  assign new_due1 = insert_slot1 & due_next;
  assign new_due[0] = insert_valid[0] & ~dropped[0] & due_next_cycle[0];
  assign new_due[1] = insert_valid[1] & ~dropped[1] & due_next_cycle[1];

  // Occupancy, due flags and the flags of edges due in the cycle after next. A held edge
  // compares its due cycle with the cycle after next. An edge that is due now holds the
  // number of this cycle and one due next cycle that of the next, so neither matches.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
      due <= '0;
      due_soon <= '0;
    end else begin
      due <= due_next;
      for (int i = 0; i < DEPTH; i++) begin
        occupied[i] <= inserted[i] | (occupied[i] & ~due[i]);
        if (insert_slot0[i]) begin
          due_soon[i] <= due_after_next[0];
        end else if (insert_slot1[i]) begin
          due_soon[i] <= due_after_next[1];
        end else begin
          due_soon[i] <= occupied[i] & (entry_target[i] == time_after_next);
        end
      end
    end
  end

  // Window entries, clocked only on insert
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [TYPE_WIDTH-1:0]  stored_type;
    logic [FINE_WIDTH-1:0]  stored_fine;
    logic [WHOLE_WIDTH-1:0] stored_target;

    epc_clock_gate u_gate (
      .clk         (clk),
      .enable      (inserted[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        stored_type <= '0;
        stored_fine <= '0;
        stored_target <= '0;
      end else if (insert_slot1[i]) begin
        stored_type <= insert_type[1];
        stored_fine <= insert_fine[1];
        stored_target <= insert_target[1];
      end else begin
        stored_type <= insert_type[0];
        stored_fine <= insert_fine[0];
        stored_target <= insert_target[0];
      end
    end

    assign entry_type[i] = stored_type;
    assign entry_fine[i] = stored_fine;
    assign entry_target[i] = stored_target;
  end

  // Age matrix, gated by groups of entries
  // A bit changes only when one of its two entries is inserted, so the bits
  // between two groups of entries share a gate that opens when either group
  // takes an edge.
  for (genvar group = 0; group < AGE_GROUPS; group++) begin : g_age_group
    assign group_inserted[group] = |inserted[group * AGE_GROUP +: AGE_GROUP];
  end

  for (genvar low_group = 0; low_group < AGE_GROUPS; low_group++) begin : g_age_low
    for (genvar high_group = low_group; high_group < AGE_GROUPS; high_group++) begin : g_age_high
      epc_clock_gate u_gate (
        .clk         (clk),
        .enable      (group_inserted[low_group] | group_inserted[high_group]),
        .test_enable (scan_en),
        .gated_clk   (age_clk[age_gate_index(low_group, high_group)])
      );
    end
  end

  // A new edge is younger than every held edge, and slot 0 of a request is older
  // than slot 1. Bits of free entries are rewritten when the entry is taken again.
  for (genvar low = 0; low < DEPTH - 1; low++) begin : g_age_row
    for (genvar high = low + 1; high < DEPTH; high++) begin : g_age_bit
      localparam int BIT = pair_index(low, high);
      localparam int GATE = age_gate_index(low / AGE_GROUP, high / AGE_GROUP);

      always_ff @(posedge age_clk[GATE] or negedge rst_n) begin
        if (!rst_n) begin
          low_is_older[BIT] <= 1'b0;
        end else if (inserted[low] && inserted[high]) begin
          low_is_older[BIT] <= insert_slot0[low];
        end else if (inserted[high]) begin
          low_is_older[BIT] <= 1'b1;
        end else if (inserted[low]) begin
          low_is_older[BIT] <= 1'b0;
        end
      end
    end
  end

  // Expand the age bits to one row of older entries each
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i) begin
          older_than[i][j] = low_is_older[pair_index(j, i)];
        end else if (j > i) begin
          older_than[i][j] = ~low_is_older[pair_index(i, j)];
        end else begin
          older_than[i][j] = 1'b0;
        end
      end
    end
  end

  // Pick next cycle's due edges. Held edges that fall due next cycle are older than the
  // edges inserted now with W = 0, and slot 0 of a request is older than slot 1. Among
  // the held edges, the first has no older one that falls due with it and the second has
  // exactly one.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      older_any_two[i] = any_and_two(due_soon & older_than[i]);
      held_first[i] = due_soon[i] & ~older_any_two[i][0];
      held_second[i] = due_soon[i] & older_any_two[i][0] & ~older_any_two[i][1];
    end
  end

  assign soon_any_two = any_and_two(due_soon);
  assign new_first = new_due0 | (new_due1 & {DEPTH{~new_due[0]}});
  assign new_second = new_due1 & {DEPTH{new_due[0]}};
  assign next_first = held_first | (new_first & {DEPTH{~soon_any_two[0]}});
  assign next_second = held_second | (new_first & {DEPTH{soon_any_two[0] & ~soon_any_two[1]}})
                     | (new_second & {DEPTH{~soon_any_two[0]}});

  // Registered picks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '0;
      second <= '0;
    end else begin
      first <= next_first;
      second <= next_second;
    end
  end

  // Read the chosen entries
  always_comb begin
    first_type = '0;
    first_fine = '0;
    second_type = '0;
    second_fine = '0;
    for (int i = 0; i < DEPTH; i++) begin
      first_type = first_type | (entry_type[i] & {TYPE_WIDTH{first[i]}});
      first_fine = first_fine | (entry_fine[i] & {FINE_WIDTH{first[i]}});
      second_type = second_type | (entry_type[i] & {TYPE_WIDTH{second[i]}});
      second_fine = second_fine | (entry_fine[i] & {FINE_WIDTH{second[i]}});
    end
  end

  // Count the due edges
  always_comb begin
    due_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      due_count = due_count + 5'(due[i]);
    end
  end

  // T10 issue registers in age order, and drop counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= '0;
      issue_type[0] <= '0;
      issue_type[1] <= '0;
      issue_fine[0] <= '0;
      issue_fine[1] <= '0;
      collisions <= '0;
      overflows <= '0;
    end else begin
      issue_valid <= {|second, |first};
      issue_type[0] <= first_type;
      issue_type[1] <= second_type;
      issue_fine[0] <= first_fine;
      issue_fine[1] <= second_fine;
      collisions <= (due_count > 5'd2) ? due_count - 5'd2 : 5'd0;
      overflows <= {1'b0, dropped[0]} + {1'b0, dropped[1]};
    end
  end

  assign busy = |occupied | |issue_valid;

  // Check that at most one entry is chosen for each issue slot, that the two differ and
  // that the registered picks are due
  first_one_hot: assert property (@(posedge clk) disable iff (!rst_n) (first & (first - 1'b1)) == '0);
  second_one_hot: assert property (@(posedge clk) disable iff (!rst_n) (second & (second - 1'b1)) == '0);
  picks_apart: assert property (@(posedge clk) disable iff (!rst_n) (first & second) == '0);
  picks_due: assert property (@(posedge clk) disable iff (!rst_n) ((first | second) & ~due) == '0);

endmodule
