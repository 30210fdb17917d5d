// Tracker invariants from reset
module tracker_invariants (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lk_valid,
  input  logic         lk_channel,
  input  logic [27:0]  lk_cla,
  input  logic         lk_write,
  input  logic         lk_local,
  input  logic         lk_local_read,
  input  logic [2:0]   lk_error,
  input  logic [15:0]  lk_tag,
  input  logic [5:0]   lk_wslot,
  input  logic         ch1_iso,
  input  logic         ch1_reload,
  input  logic [1:0]   credit_return,
  input  logic [1:0]   wdone_valid,
  input  logic [11:0]  wdone_tid,
  input  logic [1:0]   drs_cap_valid,
  input  logic [11:0]  drs_cap_tid,
  input  logic         ndr_take,
  input  logic [5:0]   ndr_take_tid,
  input  logic         ldrs_take,
  input  logic [5:0]   ldrs_take_tid,
  input  logic         ndr_release,
  input  logic [5:0]   ndr_release_tid,
  input  logic         drs_release,
  input  logic [5:0]   drs_release_tid
);

  localparam int ENTRIES = 48;
  localparam int BANKS = 4;
  localparam int PER_BANK = ENTRIES / BANKS;

  mtp_tracker u_tracker (
    .clk, .rst_n, .lk_valid, .lk_channel, .lk_cla, .lk_write, .lk_local, .lk_local_read, .lk_error,
    .lk_tag, .lk_wslot, .lk_stall (), .ch1_iso, .ch1_reload, .credit_return, .wdone_valid,
    .wdone_tid, .drs_cap_valid, .drs_cap_tid, .ndr_take, .ndr_take_tid, .ldrs_take, .ldrs_take_tid,
    .ndr_release, .ndr_release_tid, .drs_release, .drs_release_tid, .enq_valid (), .enq_tid (),
    .enq_write (), .enq_bank (), .enq_row (), .enq_column (), .enq_wslot (), .ndrq_vec (),
    .ldrq_vec (), .entry_tag (), .occupancy (), .ch1_busy (), .ch1_count (), .err_alloc (),
    .err_alloc_tag (), .err_cleanup (), .err_cleanup_tag ()
  );

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // Assumptions: reset is asserted in the first cycle, from an arbitrary state, and a release names
  // one of the 48 entries (Microarchitecture, Tracker entry: a tid is an entry number). The release
  // tids are the only event tids that the tracker uses as an index, where a number beyond the 48
  // reads an unknown bit. This proof does not show that the response unit keeps to that. Every other
  // input is free in every cycle.
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
    if (ndr_release) assume (ndr_release_tid < ENTRIES);
    if (drs_release) assume (drs_release_tid < ENTRIES);
  end

  // Count the channel 1 entries of each bank as the events change them. One count over all 48
  // entries is too hard for the solver, four counts of 12 are not.
  logic [BANKS-1:0][3:0] bank_count;
  logic [BANKS-1:0][3:0] bank_used;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n) begin
        bank_count[bank] <= '0;
      end else begin
        bank_count[bank] <= bank_count[bank]
          + 4'(u_tracker.allocate & lk_channel & (u_tracker.lk_bank == 2'(bank)))
          - 4'(u_tracker.ch1_released[1] & (ndr_release_tid[1:0] == 2'(bank)))
          - 4'(u_tracker.ch1_released[0] & (drs_release_tid[1:0] == 2'(bank)));
      end
    end
  end

  always_comb begin
    bank_used = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      bank_used[entry % BANKS] = bank_used[entry % BANKS] + 4'(u_tracker.entry_used[entry] & u_tracker.entry_channel[entry]);
    end
  end

  // Invariants, in every cycle after the first edge
  always_comb begin
    if (!first) begin
      // The channel 1 count is the number of channel 1 entries in use
      assert (u_tracker.ch1_entries == 8'(bank_count[0]) + 8'(bank_count[1]) + 8'(bank_count[2]) + 8'(bank_count[3]));
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (bank_count[bank] == bank_used[bank]);
      end

      // Each entry is in at most one state
      for (int entry = 0; entry < ENTRIES; entry++) begin
        assert ($countones({u_tracker.state_chan[entry], u_tracker.state_ndrq[entry], u_tracker.state_ndrs[entry],
                            u_tracker.state_ldrq[entry], u_tracker.state_drss[entry]}) <= 1);
      end

      // The registered free index names a free entry of its bank
      for (int bank = 0; bank < BANKS; bank++) begin
        if (u_tracker.free_found[bank]) begin
          assert (u_tracker.free_index[bank] < PER_BANK);
          assert (!u_tracker.entry_used[BANKS * u_tracker.free_index[bank] + bank]);
        end
      end
    end
  end

endmodule
