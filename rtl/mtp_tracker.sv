// Banked hazard tracker
module mtp_tracker #(
  parameter int TRACKER_ENTRIES = 48,
  localparam int TID_W = $clog2(TRACKER_ENTRIES)
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          lk_valid,
  input  logic                          lk_channel,
  input  logic [27:0]                   lk_cla,
  input  logic                          lk_write,
  input  logic                          lk_local,
  input  logic                          lk_local_read,
  input  logic [2:0]                    lk_error,
  input  logic [15:0]                   lk_tag,
  input  logic [5:0]                    lk_wslot,
  output logic                          lk_stall,

  input  logic                          ch1_iso,
  input  logic                          ch1_reload,

  input  logic [1:0]                    credit_return,
  input  logic [1:0]                    wdone_valid,
  input  logic [2*TID_W-1:0]            wdone_tid,
  input  logic [1:0]                    drs_cap_valid,
  input  logic [2*TID_W-1:0]            drs_cap_tid,
  input  logic                          ndr_take,
  input  logic [TID_W-1:0]              ndr_take_tid,
  input  logic                          ldrs_take,
  input  logic [TID_W-1:0]              ldrs_take_tid,
  input  logic                          ndr_release,
  input  logic [TID_W-1:0]              ndr_release_tid,
  input  logic                          drs_release,
  input  logic [TID_W-1:0]              drs_release_tid,

  output logic [1:0]                    enq_valid,
  output logic [TID_W-1:0]              enq_tid,
  output logic                          enq_write,
  output logic [4:0]                    enq_bank,
  output logic [17:0]                   enq_row,
  output logic [4:0]                    enq_column,
  output logic [5:0]                    enq_wslot,

  output logic [TRACKER_ENTRIES-1:0]    ndrq_vec,
  output logic [TRACKER_ENTRIES-1:0]    ldrq_vec,
  output logic [16*TRACKER_ENTRIES-1:0] entry_tag,
  output logic [7:0]                    occupancy,
  output logic                          ch1_busy,
  output logic [7:0]                    ch1_count,

  output logic [2:0]                    err_alloc,
  output logic [15:0]                   err_alloc_tag,
  output logic                          err_cleanup,
  output logic [7:0]                    err_cleanup_count,
  output logic [15:0]                   err_cleanup_tag
);

  localparam int ENTRIES = TRACKER_ENTRIES;
  localparam int BANKS = mtp_pkg::TRACKER_BANKS;
  localparam int PER_BANK = ENTRIES / BANKS;
  localparam int INDEX_W = $clog2(PER_BANK);
  localparam int QUEUE_CREDITS = mtp_pkg::QUEUE_DEPTH;
  localparam logic [2:0] ERR_CODE_WRITE_LOST = 3'(mtp_pkg::ERR_CH1_WRITE_LOST + 1);

  // Entry state, one flop per state; FREE is none set
  logic [ENTRIES-1:0] state_chan;
  logic [ENTRIES-1:0] state_ndrq;
  logic [ENTRIES-1:0] state_ndrs;
  logic [ENTRIES-1:0] state_ldrq;
  logic [ENTRIES-1:0] state_drss;
  logic [ENTRIES-1:0] entry_used;

  // Entry contents. The bank is the entry number's low bits, so only CLA[27:2] is kept.
  logic [ENTRIES-1:0] entry_channel;
  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0][25:0]        entry_line;

  logic [1:0]         lk_bank;
  logic [26:0]        lk_key;
  logic [ENTRIES-1:0] entry_match;
  logic [BANKS-1:0]   bank_hit;
  logic               hit;
  logic               bank_full;
  logic               made_local;
  logic               dram;
  logic               no_credit;
  logic               allocate;

  logic [BANKS-1:0]   free_found;
  logic [BANKS-1:0][INDEX_W-1:0] free_index;
  logic [ENTRIES-1:0] entry_selected;
  logic [ENTRIES-1:0] entry_allocated;
  logic               alloc_chan;
  logic               alloc_ndrq;
  logic               alloc_ldrq;

  logic               wdone0_valid;
  logic               wdone1_valid;
  logic [TID_W-1:0]   wdone0_tid;
  logic [TID_W-1:0]   wdone1_tid;
  logic               drs_cap0_valid;
  logic               drs_cap1_valid;
  logic [TID_W-1:0]   drs_cap0_tid;
  logic [TID_W-1:0]   drs_cap1_tid;
  logic [ENTRIES-1:0] wdone_hit;
  logic [ENTRIES-1:0] drs_cap_hit;
  logic [ENTRIES-1:0] ndr_take_hit;
  logic [ENTRIES-1:0] ldrs_take_hit;
  logic [ENTRIES-1:0] release_hit;
  logic [ENTRIES-1:0] leave_chan;
  logic [ENTRIES-1:0] cleanup;
  logic [ENTRIES-1:0] cleanup_write;

  logic [1:0]         credit_taken;
  logic [1:0]         credit_back;
  logic [1:0][4:0]         credit_count;
  logic [1:0]         credit_avail;

  logic               ndr_release_ok;
  logic               drs_release_ok;
  logic [1:0]         released;
  logic [1:0]         ch1_released;
  logic [7:0]         ch1_entries;

  logic               cleanup_found;
  logic [TID_W-1:0]   cleanup_first;
  logic               cleanup_pending;
  logic [ENTRIES-1:0] cleanup_writes_q;
  logic [7:0]         cleanup_writes;
  logic [TID_W-1:0]   cleanup_entry;

  assign entry_used = state_chan | state_ndrq | state_ndrs | state_ldrq | state_drss;

  // Compare the line with every entry, then keep the result of its tracker bank. The bank
  // select comes last because it would otherwise fan out to every key bit.
  assign lk_bank = lk_cla[1:0];
  assign lk_key = {lk_channel, lk_cla[27:2]};

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_match[entry] = entry_used[entry] & ({entry_channel[entry], entry_line[entry]} == lk_key);
    end

    bank_hit = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      bank_hit[entry % BANKS] = bank_hit[entry % BANKS] | entry_match[entry];
    end
  end

  assign hit = bank_hit[lk_bank];

  // Decide the stall. A channel 1 request that meets isolation is answered by the block.
  assign bank_full = ~free_found[lk_bank];
  assign made_local = lk_channel & ~lk_local & ch1_iso;
  assign dram = ~lk_local & ~made_local;
  assign no_credit = dram & ~credit_avail[lk_channel];
  assign lk_stall = lk_valid & (hit | bank_full | no_credit);
  assign allocate = lk_valid & ~lk_stall;

  // Select the entry to allocate from the registered free index of each bank
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_selected[entry] = (lk_bank == 2'(entry % BANKS)) & free_found[entry % BANKS] & (free_index[entry % BANKS] == INDEX_W'(entry / BANKS));
    end
  end

  assign entry_allocated = {ENTRIES{allocate}} & entry_selected;
  assign alloc_chan = dram;
  assign alloc_ldrq = ~dram & (lk_local ? lk_local_read : ~lk_write);
  assign alloc_ndrq = ~dram & ~alloc_ldrq;

  // Decode the events
  assign wdone0_valid = wdone_valid[0];
  assign wdone1_valid = wdone_valid[1];
  assign wdone0_tid = wdone_tid[0 +: TID_W];
  assign wdone1_tid = wdone_tid[TID_W +: TID_W];
  assign drs_cap0_valid = drs_cap_valid[0];
  assign drs_cap1_valid = drs_cap_valid[1];
  assign drs_cap0_tid = drs_cap_tid[0 +: TID_W];
  assign drs_cap1_tid = drs_cap_tid[TID_W +: TID_W];

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      wdone_hit[entry] = (wdone0_valid & (wdone0_tid == TID_W'(entry))) | (wdone1_valid & (wdone1_tid == TID_W'(entry)));
      drs_cap_hit[entry] = (drs_cap0_valid & (drs_cap0_tid == TID_W'(entry))) | (drs_cap1_valid & (drs_cap1_tid == TID_W'(entry)));
      ndr_take_hit[entry] = ndr_take & (ndr_take_tid == TID_W'(entry));
      ldrs_take_hit[entry] = ldrs_take & (ldrs_take_tid == TID_W'(entry));
      release_hit[entry] = (ndr_release & (ndr_release_tid == TID_W'(entry)) & state_ndrs[entry]) | (drs_release & (drs_release_tid == TID_W'(entry)) & state_drss[entry]);
    end
  end

  // A channel event wins over the clean-up on the same entry
  assign leave_chan = state_chan & (wdone_hit | drs_cap_hit);
  assign cleanup = {ENTRIES{ch1_iso}} & state_chan & entry_channel & ~leave_chan;
  assign cleanup_write = cleanup & entry_write;

  // Update the entry states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_chan <= '0;
      state_ndrq <= '0;
      state_ndrs <= '0;
      state_ldrq <= '0;
      state_drss <= '0;
    end else begin
      state_chan <= (state_chan & ~leave_chan & ~cleanup) | (entry_allocated & {ENTRIES{alloc_chan}});
      state_ndrq <= (state_ndrq & ~ndr_take_hit) | (state_chan & wdone_hit) | cleanup_write | (entry_allocated & {ENTRIES{alloc_ndrq}});
      state_ndrs <= (state_ndrs & ~release_hit) | (state_ndrq & ndr_take_hit);
      state_ldrq <= (state_ldrq & ~ldrs_take_hit) | (cleanup & ~entry_write) | (entry_allocated & {ENTRIES{alloc_ldrq}});
      state_drss <= (state_drss & ~release_hit) | (state_chan & ~wdone_hit & drs_cap_hit) | (state_ldrq & ldrs_take_hit);
    end
  end

  assign ndrq_vec = state_ndrq;
  assign ldrq_vec = state_ldrq;

  // Write the contents of the selected entry on every lookup. A free entry may take a request
  // that then stalls, which keeps the allocate decision off these enables.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (lk_valid && entry_selected[entry]) begin
        entry_channel[entry] <= lk_channel;
        entry_write[entry] <= lk_write;
        entry_line[entry] <= lk_cla[27:2];
        entry_tag[16*entry +: 16] <= lk_tag;
      end
    end
  end

  // Keep the lowest free index of each bank in a register. Both outcomes of this cycle's
  // allocation are found first, so the allocate decision only steers the last multiplexer.
  generate
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      logic [PER_BANK-1:0] free_base;
      logic [PER_BANK-1:0] free_after_alloc;
      logic                keep_found;
      logic [INDEX_W-1:0]  keep_index;
      logic                take_found;
      logic [INDEX_W-1:0]  take_index;
      logic                bank_allocates;

      always_comb begin
        for (int index = 0; index < PER_BANK; index++) begin
          free_base[index] = ~entry_used[index * BANKS + bank] | release_hit[index * BANKS + bank];
        end

        free_after_alloc = free_base;
        free_after_alloc[free_index[bank]] = 1'b0;
      end

      mtp_first_set #(
        .WIDTH (PER_BANK)
      ) u_keep (
        .request (free_base),
        .found   (keep_found),
        .index   (keep_index)
      );

      mtp_first_set #(
        .WIDTH (PER_BANK)
      ) u_take (
        .request (free_after_alloc),
        .found   (take_found),
        .index   (take_index)
      );

      assign bank_allocates = allocate & (lk_bank == 2'(bank));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          free_found[bank] <= 1'b1;
          free_index[bank] <= '0;
        end else begin
          free_found[bank] <= bank_allocates ? take_found : keep_found;
          free_index[bank] <= bank_allocates ? take_index : keep_index;
        end
      end
    end
  endgenerate

  // Hand the request to its channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid <= '0;
    end else begin
      enq_valid[0] <= allocate & dram & ~lk_channel;
      enq_valid[1] <= allocate & dram & lk_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (lk_valid) begin
      enq_tid <= TID_W'({free_index[lk_bank], lk_bank});
      enq_write <= lk_write;
      enq_bank <= lk_cla[9:5];
      enq_row <= lk_cla[27:10];
      enq_column <= lk_cla[4:0];
      enq_wslot <= lk_wslot;
    end
  end

  // Count queue credits. Returns are registered first, because channel 1's arrive through the clamp.
  assign credit_taken[0] = allocate & dram & ~lk_channel;
  assign credit_taken[1] = allocate & dram & lk_channel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_back <= '0;
    end else begin
      credit_back[0] <= credit_return[0];
      credit_back[1] <= credit_return[1] & ~ch1_reload;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count[0] <= 5'(QUEUE_CREDITS);
      credit_count[1] <= 5'(QUEUE_CREDITS);
      credit_avail <= '1;
    end else begin
      for (int channel = 0; channel < 2; channel++) begin
        if (channel == 1 && ch1_reload) begin
          credit_count[channel] <= 5'(QUEUE_CREDITS);
          credit_avail[channel] <= 1'b1;
        end else if (credit_taken[channel]) begin
          credit_count[channel] <= credit_back[channel] ? credit_count[channel] : credit_count[channel] - 5'd1;
          credit_avail[channel] <= credit_back[channel] | (credit_count[channel] > 5'd1);
        end else begin
          credit_count[channel] <= credit_back[channel] ? credit_count[channel] + 5'd1 : credit_count[channel];
          credit_avail[channel] <= credit_back[channel] | (credit_count[channel] != 5'd0);
        end
      end
    end
  end

  // Count entries in use, in total and for channel 1
  assign ndr_release_ok = ndr_release & state_ndrs[ndr_release_tid];
  assign drs_release_ok = drs_release & state_drss[drs_release_tid];
  assign released = {ndr_release_ok, drs_release_ok};
  assign ch1_released = {ndr_release_ok & entry_channel[ndr_release_tid], drs_release_ok & entry_channel[drs_release_tid]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      ch1_entries <= '0;
    end else begin
      occupancy <= occupancy + {7'd0, allocate} - {7'd0, released[0]} - {7'd0, released[1]};
      ch1_entries <= ch1_entries + {7'd0, allocate & lk_channel} - {7'd0, ch1_released[0]} - {7'd0, ch1_released[1]};
    end
  end

  assign ch1_count = ch1_entries + {7'd0, lk_valid & lk_channel};
  assign ch1_busy = (ch1_entries != 8'd0) | (lk_valid & lk_channel);

  // Report errors of allocation and clean-up. The clean-up tag is read a cycle later from the
  // registered entry number, which keeps the tag multiplexer off the event decode.
  mtp_first_set #(
    .WIDTH (ENTRIES)
  ) u_cleanup_first (
    .request (cleanup_write),
    .found   (cleanup_found),
    .index   (cleanup_first)
  );

  // Count the writes of a clean-up from the registered set
  always_comb begin
    cleanup_writes = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      cleanup_writes = cleanup_writes + 8'(cleanup_writes_q[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_alloc <= '0;
      cleanup_pending <= 1'b0;
      cleanup_writes_q <= '0;
      err_cleanup <= 1'b0;
      err_cleanup_count <= '0;
    end else begin
      if (!allocate) begin
        err_alloc <= '0;
      end else if (lk_error != 3'd0) begin
        err_alloc <= lk_error;
      end else if (made_local & lk_write) begin
        err_alloc <= ERR_CODE_WRITE_LOST;
      end else begin
        err_alloc <= '0;
      end

      cleanup_pending <= cleanup_found;
      cleanup_writes_q <= cleanup_write;
      err_cleanup <= cleanup_pending;
      err_cleanup_count <= cleanup_writes;
    end
  end

  always_ff @(posedge clk) begin
    if (lk_valid) begin
      err_alloc_tag <= lk_tag;
    end

    if (cleanup_found) begin
      cleanup_entry <= cleanup_first;
    end

    if (cleanup_pending) begin
      err_cleanup_tag <= entry_tag[16*cleanup_entry +: 16];
    end
  end

endmodule
