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

  typedef enum logic [1:0] {
    UPDATE_NONE,
    UPDATE_BOTH,
    UPDATE_HIGH,
    UPDATE_LOW
  } update_t;

  typedef logic [DEPTH-1:0] row_t;

  update_t last_update [PAIRS];
  bit      pair_seen [PAIRS][3];
  bit      pick_seen [DEPTH];
  int      pair_low [PAIRS];
  int      pair_high [PAIRS];
  string   place = $sformatf("%m");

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
  end

  function automatic string update_name(int kind);
    case (kind)
      0: return "both-inserted";
      1: return "high-inserted";
      default: return "low-inserted";
    endcase
  endfunction

  // Emulate the picks of the next cycle and the vernier word that they give.
  // The entry named loose is taken as second whenever it has an older due edge,
  // as if its two-or-more term were gone.
  function automatic logic [27:0] port_word(row_t older [DEPTH], int loose);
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
      int count;
      count = $countones(due_soon & older[i]);
      held_first[i] = due_soon[i] && count == 0;
      held_second[i] = due_soon[i] && (count == 1 || (i == loose && count > 1));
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
    wait (epc_tb.window_order_ran == 1'b1);
    pairs_done = 0;
    picks_done = 0;
    foreach (pair_seen[index]) begin
      if (pair_seen[index][0] && pair_seen[index][1] && pair_seen[index][2]) pairs_done++;
    end
    foreach (pick_seen[i]) begin
      if (pick_seen[i]) picks_done++;
    end
    $display("window cover %s: %0d of %0d pairs (%0.1f%%), %0d of %0d picks (%0.1f%%)",
             place, pairs_done, PAIRS, 100.0 * pairs_done / PAIRS, picks_done, DEPTH, 100.0 * picks_done / DEPTH);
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
    @(posedge clk);
    if (pairs_done < PAIRS || picks_done < DEPTH) begin
      $error("window cover %s: the age order case left %0d pairs and %0d picks undecided",
             place, PAIRS - pairs_done, DEPTH - picks_done);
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
