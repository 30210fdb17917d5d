// Read buffer second free slot, one step of both copies
// The miter gives both copies one state and one set of inputs, except for the free-slot registers
// (slot_any, slot_next, named return_slot_* in the channel) and the pick fields, which each copy
// holds apart. They may differ where the mutant leaves them unused: the free-slot registers while
// pick_valid is high, the pick fields while it is low. From any such pair of states, both copies must
// give equal outputs, equal next states of the shared registers, equal macro pins whenever a macro
// is enabled, and a next pair of the same kind.
module read_buffer_second_free_step (
  input wire        pick_valid,
  input wire        original_slot_any,
  input wire        mutant_slot_any,
  input wire [5:0]  original_slot_next,
  input wire [5:0]  mutant_slot_next,
  input wire [41:0] original_pick,
  input wire [41:0] mutant_pick
);

  wire        trigger;
  wire        pick_valid_next;
  wire        original_slot_any_next;
  wire        mutant_slot_any_next;
  wire [5:0]  original_slot_next_next;
  wire [5:0]  mutant_slot_next_next;
  wire [41:0] original_pick_next;
  wire [41:0] mutant_pick_next;

  // Pick fields: write, activate, bank, row, column, slot and tid, from bit 0 up
  miter u_miter (
    .\in_pick_valid.q           (pick_valid),
    .\gold_pick_valid.d         (pick_valid_next),
    .\gold.return_slot_any.q    (original_slot_any),
    .\gate.return_slot_any.q    (mutant_slot_any),
    .\gold.return_slot_next.q   (original_slot_next),
    .\gate.return_slot_next.q   (mutant_slot_next),
    .\gold.pick_write.q         (original_pick[0]),
    .\gate.pick_write.q         (mutant_pick[0]),
    .\gold.pick_activate.q      (original_pick[1]),
    .\gate.pick_activate.q      (mutant_pick[1]),
    .\gold.pick_bank.q          (original_pick[6:2]),
    .\gate.pick_bank.q          (mutant_pick[6:2]),
    .\gold.pick_row.q           (original_pick[24:7]),
    .\gate.pick_row.q           (mutant_pick[24:7]),
    .\gold.pick_column.q        (original_pick[29:25]),
    .\gate.pick_column.q        (mutant_pick[29:25]),
    .\gold.pick_slot.q          (original_pick[35:30]),
    .\gate.pick_slot.q          (mutant_pick[35:30]),
    .\gold.pick_tid.q           (original_pick[41:36]),
    .\gate.pick_tid.q           (mutant_pick[41:36]),
    .\gold.return_slot_any.d    (original_slot_any_next),
    .\gate.return_slot_any.d    (mutant_slot_any_next),
    .\gold.return_slot_next.d   (original_slot_next_next),
    .\gate.return_slot_next.d   (mutant_slot_next_next),
    .\gold.pick_write.d         (original_pick_next[0]),
    .\gate.pick_write.d         (mutant_pick_next[0]),
    .\gold.pick_activate.d      (original_pick_next[1]),
    .\gate.pick_activate.d      (mutant_pick_next[1]),
    .\gold.pick_bank.d          (original_pick_next[6:2]),
    .\gate.pick_bank.d          (mutant_pick_next[6:2]),
    .\gold.pick_row.d           (original_pick_next[24:7]),
    .\gate.pick_row.d           (mutant_pick_next[24:7]),
    .\gold.pick_column.d        (original_pick_next[29:25]),
    .\gate.pick_column.d        (mutant_pick_next[29:25]),
    .\gold.pick_slot.d          (original_pick_next[35:30]),
    .\gate.pick_slot.d          (mutant_pick_next[35:30]),
    .\gold.pick_tid.d           (original_pick_next[41:36]),
    .\gate.pick_tid.d           (mutant_pick_next[41:36]),
    .trigger                    (trigger)
  );

  always @* begin
    // Assume a pair of states of that kind
    if (pick_valid) begin
      assume (original_pick == mutant_pick);
    end else begin
      assume (original_slot_any == mutant_slot_any);
      assume (original_slot_next == mutant_slot_next);
    end

    // Prove the step
    assert (!trigger);
    if (pick_valid_next) begin
      assert (original_pick_next == mutant_pick_next);
    end else begin
      assert (original_slot_any_next == mutant_slot_any_next);
      assert (original_slot_next_next == mutant_slot_next_next);
    end
  end

endmodule
