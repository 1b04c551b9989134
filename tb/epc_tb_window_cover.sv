// Window age order coverage
`timescale 1ns/1ps

module epc_tb_window_cover
  import epc_pkg::*;
#(
  parameter int DEPTH = EPC_WINDOW_DEPTH
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [DEPTH-1:0]      inserted,
  input logic [DEPTH-1:0]      insert_slot0,
  input logic [DEPTH-1:0]      insert_slot1,
  input logic [TYPE_WIDTH-1:0] insert_type [2],
  input logic [FINE_WIDTH-1:0] insert_fine [2],
  input logic [DEPTH-1:0]      due_soon,
  input logic [DEPTH-1:0]      older_than [DEPTH],
  input logic [TYPE_WIDTH-1:0] entry_type [DEPTH],
  input logic [FINE_WIDTH-1:0] entry_fine [DEPTH],
  input logic [DEPTH-1:0]      new_first,
  input logic [DEPTH-1:0]      new_second,
  input logic [1:0]            soon_any_two
);

  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;
  localparam int TREE_WIDTH = 1 << $clog2(DEPTH);

  typedef enum logic [1:0] {
    UPDATE_NONE,
    UPDATE_BOTH,
    UPDATE_HIGH,
    UPDATE_LOW
  } update_t;

  typedef enum logic [1:0] {
    TERM_NONE,
    TERM_PAIR,
    TERM_ANY
  } term_t;

  typedef logic [DEPTH-1:0] row_t;

  update_t last_update [PAIRS];
  bit      pair_seen [PAIRS][3];
  bit      pick_seen [DEPTH];
  int      pair_low [PAIRS];
  int      pair_high [PAIRS];
  bit      node_pair_bin [DEPTH][TREE_WIDTH];
  bit      node_any_bin [DEPTH][TREE_WIDTH];
  bit      node_pair_seen [DEPTH][TREE_WIDTH];
  bit      node_any_seen [DEPTH][TREE_WIDTH];
  int      node_pairs;
  int      node_anys;
  string   place = $sformatf("%m");

  // Tree nodes count from the root at 1, node n at level width w holds k = n - w,
  // and leaves are nodes TREE_WIDTH to 2 TREE_WIDTH - 1.
  function automatic int node_width(int node);
    return 1 << $clog2(node + 1) >> 1;
  endfunction

  function automatic bit holds_other(int node, int entry);
    int width;
    int span;
    width = node_width(node);
    span = TREE_WIDTH / width;
    for (int position = (node - width) * span; position < (node - width + 1) * span; position++) begin
      if (position < DEPTH && position != entry) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    int index;
    index = 0;
    for (int low = 0; low < DEPTH - 1; low++) begin
      for (int high = low + 1; high < DEPTH; high++) begin
        pair_low[index] = low;
        pair_high[index] = high;
        last_update[index] = UPDATE_NONE;
        index++;
      end
    end

    // List the tree bins of every entry
    node_pairs = 0;
    node_anys = 0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int node = 1; node < TREE_WIDTH; node++) begin
        node_any_bin[entry][node] = holds_other(node, entry);
        node_pair_bin[entry][node] = holds_other(2 * node, entry) && holds_other(2 * node + 1, entry);
        node_anys += int'(node_any_bin[entry][node]);
        node_pairs += int'(node_pair_bin[entry][node]);
      end
    end
  end

  // Any and two-or-more flags by the window's tree, with one node term held at 0
  function automatic logic [1:0] any_and_two(row_t bits, term_t term, int node);
    logic [TREE_WIDTH-1:0] any_level;
    logic [TREE_WIDTH-1:0] two_level;
    any_level = TREE_WIDTH'(bits);
    two_level = '0;
    for (int width = TREE_WIDTH / 2; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        logic both;
        logic either;
        both = any_level[2 * k] & any_level[2 * k + 1];
        either = any_level[2 * k] | any_level[2 * k + 1];
        if (term == TERM_PAIR && node == width + k) both = 1'b0;
        if (term == TERM_ANY && node == width + k) either = 1'b0;
        two_level[k] = two_level[2 * k] | two_level[2 * k + 1] | both;
        any_level[k] = either;
      end
    end
    return {two_level[0], any_level[0]};
  endfunction

  function automatic string update_name(int kind);
    case (kind)
      0: return "both-inserted";
      1: return "high-inserted";
      default: return "low-inserted";
    endcase
  endfunction

  // Emulate the picks of the next cycle and the vernier word that they give.
  // The entry named loose is taken as second whenever it has an older due edge,
  // as if its two-or-more term were gone. The entry named stuck has the given
  // term of one node of its tree held at 0.
  function automatic logic [27:0] port_word(row_t older [DEPTH], int loose, int stuck = -1,
                                            term_t term = TERM_NONE, int node = 0);
    row_t held_first;
    row_t held_second;
    row_t first;
    row_t second;
    logic [TYPE_WIDTH-1:0] first_type;
    logic [TYPE_WIDTH-1:0] second_type;
    logic [FINE_WIDTH-1:0] first_fine;
    logic [FINE_WIDTH-1:0] second_fine;
    logic [1:0] valid;
    for (int i = 0; i < DEPTH; i++) begin
      logic [1:0] any_two;
      any_two = any_and_two(due_soon & older[i], i == stuck ? term : TERM_NONE, node);
      if (i == loose) any_two[1] = 1'b0;
      held_first[i] = due_soon[i] & ~any_two[0];
      held_second[i] = due_soon[i] & any_two[0] & ~any_two[1];
    end
    first = held_first | (new_first & {DEPTH{~soon_any_two[0]}});
    second = held_second | (new_first & {DEPTH{soon_any_two[0] & ~soon_any_two[1]}})
           | (new_second & {DEPTH{~soon_any_two[0]}});

    // Read the chosen entries as the issue registers will
    first_type = '0;
    second_type = '0;
    first_fine = '0;
    second_fine = '0;
    for (int i = 0; i < DEPTH; i++) begin
      logic [TYPE_WIDTH-1:0] edge_type;
      logic [FINE_WIDTH-1:0] fine;
      edge_type = insert_slot0[i] ? insert_type[0] : insert_slot1[i] ? insert_type[1] : entry_type[i];
      fine = insert_slot0[i] ? insert_fine[0] : insert_slot1[i] ? insert_fine[1] : entry_fine[i];
      if (first[i]) begin
        first_type |= edge_type;
        first_fine |= fine;
      end
      if (second[i]) begin
        second_type |= edge_type;
        second_fine |= fine;
      end
    end

    // Put the smaller fine code in slot 0 as the pin does
    valid = {|second, |first};
    if (valid[1] && second_fine < first_fine) return {valid, first_type, second_type, first_fine, second_fine};
    return {valid, second_type, first_type, second_fine, first_fine};
  endfunction

  // Judge the picks registered at the end of this cycle, then follow the age bit updates.
  // Sample mid-cycle, where the window's registers and the gated age bits are settled.
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      foreach (last_update[index]) last_update[index] = UPDATE_NONE;
    end else begin
      if ($countones(due_soon) >= 2) begin
        row_t older [DEPTH];
        logic [27:0] plain;
        older = older_than;
        plain = port_word(older, -1);
        for (int index = 0; index < PAIRS; index++) begin
          int low;
          int high;
          low = pair_low[index];
          high = pair_high[index];
          if (due_soon[low] && due_soon[high] && last_update[index] != UPDATE_NONE &&
              !pair_seen[index][int'(last_update[index]) - 1]) begin
            older[high][low] = ~older[high][low];
            older[low][high] = ~older[low][high];
            if (port_word(older, -1) != plain) pair_seen[index][int'(last_update[index]) - 1] = 1'b1;
            older[high][low] = ~older[high][low];
            older[low][high] = ~older[low][high];
          end
        end
        for (int i = 0; i < DEPTH; i++) begin
          if (due_soon[i] && !pick_seen[i] && $countones(due_soon & older[i]) >= 2) begin
            if (port_word(older, i) != plain) pick_seen[i] = 1'b1;
          end
        end

        // Hold one node term of an entry at 0 where it alone sets a flag
        for (int i = 0; i < DEPTH; i++) begin
          row_t bits;
          int leaves [$];
          bits = due_soon & older[i];
          leaves = {};
          if (!due_soon[i] || $countones(bits) > 2) continue;
          for (int j = 0; j < DEPTH; j++) begin
            if (bits[j]) leaves.push_back(TREE_WIDTH + j);
          end
          if (leaves.size() == 2) begin
            int low;
            int high;
            low = leaves[0];
            high = leaves[1];
            while (low != high) begin
              low = low / 2;
              high = high / 2;
            end
            if (node_pair_bin[i][low] && !node_pair_seen[i][low] &&
                port_word(older, -1, i, TERM_PAIR, low) != plain) begin
              node_pair_seen[i][low] = 1'b1;
            end
          end else if (leaves.size() == 1) begin
            for (int node = leaves[0] / 2; node >= 1; node = node / 2) begin
              if (node_any_bin[i][node] && !node_any_seen[i][node] &&
                  port_word(older, -1, i, TERM_ANY, node) != plain) begin
                node_any_seen[i][node] = 1'b1;
              end
            end
          end
        end
      end

      // Record the update that each insert makes
      if (|inserted) begin
        for (int index = 0; index < PAIRS; index++) begin
          int low;
          int high;
          low = pair_low[index];
          high = pair_high[index];
          if (inserted[low] && inserted[high]) last_update[index] = UPDATE_BOTH;
          else if (inserted[high]) last_update[index] = UPDATE_HIGH;
          else if (inserted[low]) last_update[index] = UPDATE_LOW;
        end
      end
    end
  end

  // Report once the age order case has run, and fail a share below 100% a
  // cycle later, so that every pin reports before the run stops.
  initial begin : report
    int pairs_done;
    int picks_done;
    int node_pairs_done;
    int node_anys_done;
    string tree_share;
    wait (epc_tb.window_order_ran == 1'b1);
    pairs_done = 0;
    picks_done = 0;
    node_pairs_done = 0;
    node_anys_done = 0;
    foreach (pair_seen[index]) begin
      if (pair_seen[index][0] && pair_seen[index][1] && pair_seen[index][2]) pairs_done++;
    end
    foreach (pick_seen[i]) begin
      if (pick_seen[i]) picks_done++;
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int node = 1; node < TREE_WIDTH; node++) begin
        node_pairs_done += int'(node_pair_bin[entry][node] && node_pair_seen[entry][node]);
        node_anys_done += int'(node_any_bin[entry][node] && node_any_seen[entry][node]);
      end
    end
    tree_share = $sformatf("%0d of %0d pair nodes (%0.1f%%), %0d of %0d any nodes (%0.1f%%)",
                           node_pairs_done, node_pairs, 100.0 * node_pairs_done / node_pairs,
                           node_anys_done, node_anys, 100.0 * node_anys_done / node_anys);
    $display("window cover %s: %0d of %0d pairs (%0.1f%%), %0d of %0d picks (%0.1f%%), %s",
             place, pairs_done, PAIRS, 100.0 * pairs_done / PAIRS, picks_done, DEPTH, 100.0 * picks_done / DEPTH,
             tree_share);
    foreach (pair_seen[index]) begin
      for (int kind = 0; kind < 3; kind++) begin
        if (!pair_seen[index][kind]) begin
          $display("window cover %s: pair (%0d, %0d) never decided after its %s update",
                   place, pair_low[index], pair_high[index], update_name(kind));
        end
      end
    end
    foreach (pick_seen[i]) begin
      if (!pick_seen[i]) $display("window cover %s: entry %0d never decided by its two-or-more term", place, i);
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int node = 1; node < TREE_WIDTH; node++) begin
        if (node_pair_bin[entry][node] && !node_pair_seen[entry][node]) begin
          $display("window cover %s: entry %0d never decided by the pair term of node %0d (width %0d, k = %0d)",
                   place, entry, node, node_width(node), node - node_width(node));
        end
        if (node_any_bin[entry][node] && !node_any_seen[entry][node]) begin
          $display("window cover %s: entry %0d never decided by the any term of node %0d (width %0d, k = %0d)",
                   place, entry, node, node_width(node), node - node_width(node));
        end
      end
    end
    @(posedge clk);
    if (pairs_done < PAIRS || picks_done < DEPTH || node_pairs_done < node_pairs || node_anys_done < node_anys) begin
      $error("window cover %s: the age order case left %0d pairs, %0d picks, %0d pair nodes and %0d any nodes undecided",
             place, PAIRS - pairs_done, DEPTH - picks_done, node_pairs - node_pairs_done, node_anys - node_anys_done);
    end
  end

endmodule

bind epc_pin_window epc_tb_window_cover u_window_cover (
  .clk          (clk),
  .rst_n        (rst_n),
  .inserted     (inserted),
  .insert_slot0 (insert_slot0),
  .insert_slot1 (insert_slot1),
  .insert_type  (insert_type),
  .insert_fine  (insert_fine),
  .due_soon     (due_soon),
  .older_than   (older_than),
  .entry_type   (entry_type),
  .entry_fine   (entry_fine),
  .new_first    (new_first),
  .new_second   (new_second),
  .soon_any_two (soon_any_two)
);
