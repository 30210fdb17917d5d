// Tracker channel 1 count, one step of both copies
// The miter gives both copies one state and one set of inputs. Where that state meets the invariants
// of tracker_invariants.sv, or reset is asserted, both copies must give equal outputs and next states.
module tracker_ch1_entries_step (
  input wire        rst_n,
  input wire [47:0] state_chan,
  input wire [47:0] state_ndrq,
  input wire [47:0] state_ndrs,
  input wire [47:0] state_ldrq,
  input wire [47:0] state_drss,
  input wire [47:0] entry_channel,
  input wire [3:0]  free_found,
  input wire [15:0] free_index,
  input wire [7:0]  ch1_entries,
  input wire        ndr_release,
  input wire [5:0]  ndr_release_tid,
  input wire        drs_release,
  input wire [5:0]  drs_release_tid
);

  wire        trigger;
  wire [47:0] used;
  reg  [7:0]  ch1_used;
  reg         invariants;
  integer     entry;
  integer     bank;

  assign used = state_chan | state_ndrq | state_ndrs | state_ldrq | state_drss;

  // Connect the shared state. The NDRQ and LDRQ states keep the names of their outputs.
  miter u_miter (
    .in_rst_n             (rst_n),
    .\in_state_chan.q     (state_chan),
    .\in_ndrq_vec.q       (state_ndrq),
    .\in_state_ndrs.q     (state_ndrs),
    .\in_ldrq_vec.q       (state_ldrq),
    .\in_state_drss.q     (state_drss),
    .\in_entry_channel.q  (entry_channel),
    .\in_free_found.q     (free_found),
    .\in_free_index.q     (free_index),
    .\in_ch1_entries.q    (ch1_entries),
    .in_ndr_release       (ndr_release),
    .in_ndr_release_tid   (ndr_release_tid),
    .in_drs_release       (drs_release),
    .in_drs_release_tid   (drs_release_tid),
    .trigger              (trigger)
  );

  always @* begin
    // Find the invariants of the state
    ch1_used = 8'd0;
    invariants = 1'b1;
    for (entry = 0; entry < 48; entry = entry + 1) begin
      ch1_used = ch1_used + {7'd0, used[entry] & entry_channel[entry]};
      if ({4'd0, state_chan[entry]} + state_ndrq[entry] + state_ndrs[entry] + state_ldrq[entry] + state_drss[entry] > 5'd1) begin
        invariants = 1'b0;
      end
    end
    if (ch1_entries != ch1_used) begin
      invariants = 1'b0;
    end
    for (bank = 0; bank < 4; bank = bank + 1) begin
      if (free_found[bank] && (free_index[4*bank +: 4] >= 12 || used[4 * free_index[4*bank +: 4] + bank])) begin
        invariants = 1'b0;
      end
    end

    // Assume the invariants out of reset, and the releases of tracker_invariants.sv
    assume (invariants || !rst_n);
    if (ndr_release) assume (ndr_release_tid < 48);
    if (drs_release) assume (drs_release_tid < 48);

    assert (!trigger);
  end

endmodule
