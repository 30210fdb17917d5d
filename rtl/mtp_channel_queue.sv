// Channel request queue, open-row table and pick
module mtp_channel_queue #(
  parameter int TRACKER_ENTRIES = 48,
  localparam int TID_W = $clog2(TRACKER_ENTRIES)
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             enq_valid,
  input  logic [TID_W-1:0] enq_tid,
  input  logic             enq_write,
  input  logic [4:0]       enq_bank,
  input  logic [17:0]      enq_row,
  input  logic [4:0]       enq_column,
  input  logic [5:0]       enq_wslot,

  input  logic             fill0_valid,
  input  logic [5:0]       fill0_slot,
  input  logic             fill1_valid,
  input  logic [5:0]       fill1_slot,
  input  logic [63:0]      slot_complete,
  input  logic             done0_valid,
  input  logic             done1_valid,

  input  logic             return_slot_any,
  input  logic [5:0]       return_slot_next,
  input  logic             out_free,

  output logic             read_valid,
  output logic [5:0]       read_slot,
  output logic             reserve,

  output logic             pick_valid,
  output logic             pick_write,
  output logic             pick_activate,
  output logic [4:0]       pick_bank,
  output logic [17:0]      pick_row,
  output logic [4:0]       pick_column,
  output logic [5:0]       pick_slot,
  output logic [TID_W-1:0] pick_tid,

  output logic             credit_return
);

  localparam int DEPTH = mtp_pkg::QUEUE_DEPTH;
  localparam int STARVE_LIMIT = mtp_pkg::STARVE_LIMIT;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;
  localparam int BANKS = 32;
  localparam int COUNT_W = $clog2(STARVE_LIMIT + 1);

  // Position of the pair (low, high), low < high, in the triangular pair tables
  function automatic int pair(input int low, input int high);
    return low * DEPTH - (low * (low + 1)) / 2 + high - low - 1;
  endfunction

  // Entries
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0][TID_W-1:0] entry_tid;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0][4:0]       entry_bank;
  logic [DEPTH-1:0][17:0]      entry_row;
  logic [DEPTH-1:0][4:0]       entry_column;
  logic [DEPTH-1:0][5:0]       entry_wslot;
  logic [DEPTH-1:0] entry_hit;
  logic [DEPTH-1:0] entry_ready;

  // Pair tables: same bank, same row, and which of the two is older
  logic [PAIRS-1:0] pair_bank;
  logic [PAIRS-1:0] pair_row;
  logic [PAIRS-1:0] pair_low_older;

  // Open-row table
  logic [BANKS-1:0] open_valid;
  logic [BANKS-1:0][17:0]      open_row;

  logic               free_found;
  logic [INDEX_W-1:0] free_index;
  logic [DEPTH-1:0]   enq_select;
  logic [DEPTH-1:0]   free_after_enq;
  logic               next_free_found;
  logic [INDEX_W-1:0] next_free_index;

  logic [DEPTH-1:0] enq_bank_equal;
  logic [DEPTH-1:0] enq_row_equal;
  logic             enq_slot_done;
  logic             enq_table_hit;
  logic             enq_pending_bank;
  logic             enq_pick_bank;
  logic             enq_pick_row;
  logic             enq_hit;

  logic             fill_busy;
  logic [DEPTH-1:0] eligible_free [2];
  logic [DEPTH-1:0] hit_eligible_free [2];
  logic [DEPTH-1:0] oldest_hit_free [2];
  logic [DEPTH-1:0] oldest_eligible_free [2];
  logic [1:0]       any_eligible_free;
  logic [1:0]       oldest_can_go_free;
  logic [1:0]       any_hit_free;
  logic [DEPTH-1:0] oldest;
  logic [DEPTH-1:0] oldest_hit;
  logic [DEPTH-1:0] oldest_eligible;
  logic [DEPTH-1:0] pick;
  logic             any_eligible;
  logic             any_hit;
  logic             oldest_can_go;
  logic             force_oldest;
  logic             fire;
  logic [COUNT_W-1:0] passed_count;
  logic             at_limit;

  logic             picked_hit;
  logic [TID_W-1:0] picked_tid;
  logic [4:0]       picked_bank;
  logic [17:0]      picked_row;
  logic [4:0]       picked_column;
  logic             steered_write;
  logic             choose_oldest;
  logic             choose_hit;
  logic             choose_eligible;

  logic [DEPTH-1:0] same_bank_as_pick;
  logic [DEPTH-1:0] same_row_as_pick;

  // Find the oldest member of a set of entries
  function automatic logic [DEPTH-1:0] oldest_of(input logic [DEPTH-1:0] members, input logic [PAIRS-1:0] low_older);
    logic [DEPTH-1:0] result;
    for (int entry = 0; entry < DEPTH; entry++) begin
      logic beaten;
      beaten = 1'b0;
      for (int other = 0; other < DEPTH; other++) begin
        if (other < entry) begin
          beaten = beaten | (members[other] & low_older[pair(other, entry)]);
        end else if (other > entry) begin
          beaten = beaten | (members[other] & ~low_older[pair(entry, other)]);
        end
      end
      result[entry] = members[entry] & ~beaten;
    end
    return result;
  endfunction

  // Find whether the chosen entry shares a pair property with an entry
  function automatic logic shares(input logic [DEPTH-1:0] chosen, input logic [PAIRS-1:0] pair_bits, input int entry);
    logic result;
    result = 1'b0;
    for (int other = 0; other < DEPTH; other++) begin
      if (other < entry) begin
        result = result | (chosen[other] & pair_bits[pair(other, entry)]);
      end else if (other > entry) begin
        result = result | (chosen[other] & pair_bits[pair(entry, other)]);
      end
    end
    return result;
  endfunction

  // Compare the incoming request with every queued entry
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      enq_bank_equal[entry] = enq_bank == entry_bank[entry];
      enq_row_equal[entry] = enq_row == entry_row[entry];
    end
  end

  // Choose the eligible entries
  // A fill into the write-data macros holds back every write entry in that cycle. The candidates
  // are found for both values of fill_busy in parallel (index 1: a fill is on), and fill_busy,
  // which comes from the decode unit's fill register across the die, only selects between them.
  // The result is the same as applying fill_busy to each entry first.
  assign fill_busy = fill0_valid | fill1_valid;

  always_comb begin
    for (int busy = 0; busy < 2; busy++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (entry_write[entry]) begin
          eligible_free[busy][entry] = entry_valid[entry] & entry_ready[entry] & (busy == 0);
        end else begin
          eligible_free[busy][entry] = entry_valid[entry] & return_slot_any;
        end
      end
    end
  end

  // Pick the oldest row hit, else the oldest eligible entry. The oldest entry goes first once
  // it has been passed over STARVE_LIMIT times and can issue.
  assign oldest = oldest_of(entry_valid, pair_low_older);

  always_comb begin
    for (int busy = 0; busy < 2; busy++) begin
      hit_eligible_free[busy] = eligible_free[busy] & entry_hit;
      oldest_hit_free[busy] = oldest_of(hit_eligible_free[busy], pair_low_older);
      oldest_eligible_free[busy] = oldest_of(eligible_free[busy], pair_low_older);
      any_eligible_free[busy] = |eligible_free[busy];
      any_hit_free[busy] = |hit_eligible_free[busy];
      oldest_can_go_free[busy] = |(oldest & eligible_free[busy]);
    end
  end

  assign oldest_hit = fill_busy ? oldest_hit_free[1] : oldest_hit_free[0];
  assign oldest_eligible = fill_busy ? oldest_eligible_free[1] : oldest_eligible_free[0];
  assign any_eligible = fill_busy ? any_eligible_free[1] : any_eligible_free[0];
  assign any_hit = fill_busy ? any_hit_free[1] : any_hit_free[0];
  assign oldest_can_go = fill_busy ? oldest_can_go_free[1] : oldest_can_go_free[0];
  assign at_limit = passed_count == COUNT_W'(STARVE_LIMIT);
  assign force_oldest = at_limit & oldest_can_go;

  // Steer among the three candidates with one AND-OR level. Each candidate's matches and write
  // slot are found in parallel, so the wide fanout of the pick stays off the hit-flag and
  // macro-address paths.
  assign choose_oldest = force_oldest;
  assign choose_hit = ~force_oldest & any_hit;
  assign choose_eligible = ~force_oldest & ~any_hit;
  assign pick = ({DEPTH{choose_oldest}} & oldest) | ({DEPTH{choose_hit}} & oldest_hit) | ({DEPTH{choose_eligible}} & oldest_eligible);

  assign fire = any_eligible & ~pick_valid & out_free;

  // Select the fields of the picked entry
  always_comb begin
    picked_hit = 1'b0;
    picked_tid = '0;
    picked_bank = '0;
    picked_row = '0;
    picked_column = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      picked_hit = picked_hit | (pick[entry] & entry_hit[entry]);
      picked_tid = picked_tid | ({TID_W{pick[entry]}} & entry_tid[entry]);
      picked_bank = picked_bank | ({5{pick[entry]}} & entry_bank[entry]);
      picked_row = picked_row | ({18{pick[entry]}} & entry_row[entry]);
      picked_column = picked_column | ({5{pick[entry]}} & entry_column[entry]);
    end
  end

  // Read the write data at the pick, and reserve a return slot for a read. The write flag and
  // slot of the pick are found for both values of fill_busy too, so that fill_busy reaches the
  // read buffer's reservation through one select.
  always_comb begin
    logic [5:0] slot_oldest;
    logic [5:0] slot_hit [2];
    logic [5:0] slot_eligible [2];
    logic       write_oldest;
    logic [1:0] write_hit;
    logic [1:0] write_eligible;
    logic [1:0] force_free;
    logic [5:0] read_slot_free [2];
    logic [1:0] steered_write_free;
    slot_oldest = '0;
    write_oldest = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      slot_oldest = slot_oldest | ({6{oldest[entry]}} & entry_wslot[entry]);
      write_oldest = write_oldest | (oldest[entry] & entry_write[entry]);
    end
    for (int busy = 0; busy < 2; busy++) begin
      slot_hit[busy] = '0;
      slot_eligible[busy] = '0;
      write_hit[busy] = 1'b0;
      write_eligible[busy] = 1'b0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        slot_hit[busy] = slot_hit[busy] | ({6{oldest_hit_free[busy][entry]}} & entry_wslot[entry]);
        slot_eligible[busy] = slot_eligible[busy] | ({6{oldest_eligible_free[busy][entry]}} & entry_wslot[entry]);
        write_hit[busy] = write_hit[busy] | (oldest_hit_free[busy][entry] & entry_write[entry]);
        write_eligible[busy] = write_eligible[busy] | (oldest_eligible_free[busy][entry] & entry_write[entry]);
      end
      force_free[busy] = at_limit & oldest_can_go_free[busy];
      if (force_free[busy]) begin
        read_slot_free[busy] = slot_oldest;
        steered_write_free[busy] = write_oldest;
      end else if (any_hit_free[busy]) begin
        read_slot_free[busy] = slot_hit[busy];
        steered_write_free[busy] = write_hit[busy];
      end else begin
        read_slot_free[busy] = slot_eligible[busy];
        steered_write_free[busy] = write_eligible[busy];
      end
    end
    read_slot = fill_busy ? read_slot_free[1] : read_slot_free[0];
    steered_write = fill_busy ? steered_write_free[1] : steered_write_free[0];
  end

  assign read_valid = fire & steered_write;
  assign reserve = fire & ~steered_write;

  // Register the pick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      pick_valid <= fire;
      credit_return <= fire;
    end
  end

  // The fields load every cycle without an enable. Every user qualifies them with pick_valid,
  // and a valid pick always moves on at the next edge.
  always_ff @(posedge clk) begin
    pick_write <= steered_write;
    pick_activate <= ~picked_hit;
    pick_bank <= picked_bank;
    pick_row <= picked_row;
    pick_column <= picked_column;
    pick_slot <= steered_write ? read_slot : return_slot_next;
    pick_tid <= picked_tid;
  end

  // Count the picks that pass over an oldest entry that could have gone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed_count <= '0;
    end else if (fire) begin
      if (|(pick & oldest)) begin
        passed_count <= '0;
      end else if (oldest_can_go && !at_limit) begin
        passed_count <= passed_count + COUNT_W'(1);
      end
    end
  end

  // Find which queued entries share the bank and the row of each candidate
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      same_bank_as_pick[entry] = (choose_oldest & shares(oldest, pair_bank, entry)) | (choose_hit & shares(oldest_hit, pair_bank, entry)) | (choose_eligible & shares(oldest_eligible, pair_bank, entry));
      same_row_as_pick[entry] = (choose_oldest & shares(oldest, pair_row, entry)) | (choose_hit & shares(oldest_hit, pair_row, entry)) | (choose_eligible & shares(oldest_eligible, pair_row, entry));
    end
  end

  // Find the row-hit flag of the incoming request. A pick in this cycle comes first, then the
  // pick of the cycle before, which reaches the open-row table only at this edge.
  assign enq_table_hit = open_valid[enq_bank] & (open_row[enq_bank] == enq_row);
  assign enq_pending_bank = pick_valid & (pick_bank == enq_bank);
  assign enq_pick_bank = fire & ((choose_oldest & |(oldest & enq_bank_equal)) | (choose_hit & |(oldest_hit & enq_bank_equal)) | (choose_eligible & |(oldest_eligible & enq_bank_equal)));
  assign enq_pick_row = (choose_oldest & |(oldest & enq_row_equal)) | (choose_hit & |(oldest_hit & enq_row_equal)) | (choose_eligible & |(oldest_eligible & enq_row_equal));

  always_comb begin
    if (enq_pick_bank) begin
      enq_hit = enq_pick_row;
    end else if (enq_pending_bank) begin
      enq_hit = pick_row == enq_row;
    end else begin
      enq_hit = enq_table_hit;
    end
  end

  // Find whether the write data of the incoming request are complete
  assign enq_slot_done = slot_complete[enq_wslot] | (done0_valid & (fill0_slot == enq_wslot)) | (done1_valid & (fill1_slot == enq_wslot));

  // Keep the next free entry in a register. The entry a pick frees counts from the next cycle,
  // which the credit loop through the tracker always allows.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      enq_select[entry] = enq_valid & free_found & (free_index == INDEX_W'(entry));
    end
  end

  assign free_after_enq = ~entry_valid & ~enq_select;

  mtp_first_set #(
    .WIDTH (DEPTH)
  ) u_next_free (
    .request (free_after_enq),
    .found   (next_free_found),
    .index   (next_free_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_found <= 1'b1;
      free_index <= '0;
    end else begin
      free_found <= next_free_found;
      free_index <= next_free_index;
    end
  end

  // Update the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_ready <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (enq_select[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_ready[entry] <= enq_write & enq_slot_done;
        end else begin
          if (fire && pick[entry]) begin
            entry_valid[entry] <= 1'b0;
          end

          if ((done0_valid && fill0_slot == entry_wslot[entry]) || (done1_valid && fill1_slot == entry_wslot[entry])) begin
            entry_ready[entry] <= entry_write[entry];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (enq_select[entry]) begin
        entry_tid[entry] <= enq_tid;
        entry_write[entry] <= enq_write;
        entry_bank[entry] <= enq_bank;
        entry_row[entry] <= enq_row;
        entry_column[entry] <= enq_column;
        entry_wslot[entry] <= enq_wslot;
        entry_hit[entry] <= enq_hit;
      end else if (fire && same_bank_as_pick[entry]) begin
        entry_hit[entry] <= same_row_as_pick[entry];
      end
    end
  end

  // Fill the pair tables for the incoming request. It is younger than every queued entry.
  always_ff @(posedge clk) begin
    for (int low = 0; low < DEPTH; low++) begin
      for (int high = 0; high < DEPTH; high++) begin
        if (high > low && enq_select[low]) begin
          pair_bank[pair(low, high)] <= enq_bank_equal[high];
          pair_row[pair(low, high)] <= enq_row_equal[high];
          pair_low_older[pair(low, high)] <= 1'b0;
        end else if (high > low && enq_select[high]) begin
          pair_bank[pair(low, high)] <= enq_bank_equal[low];
          pair_row[pair(low, high)] <= enq_row_equal[low];
          pair_low_older[pair(low, high)] <= 1'b1;
        end
      end
    end
  end

  // Write the open-row table from the pick register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= '0;
    end else if (pick_valid) begin
      open_valid[pick_bank] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      open_row[pick_bank] <= pick_row;
    end
  end

endmodule
