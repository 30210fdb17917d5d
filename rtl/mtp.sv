// Sukhona-MTP top level
module mtp #(
  parameter int TRACKER_ENTRIES = 48
) (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,

  // M2S Req
  input  logic         m2s_req_valid,
  output logic         m2s_req_ready,
  input  logic [3:0]   m2s_req_opcode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   m2s_req_meta_field,
  input  logic [1:0]   m2s_req_meta_value,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0]  m2s_req_tag,
  input  logic [45:0]  m2s_req_address,

  // M2S RwD
  input  logic         m2s_rwd_valid,
  output logic         m2s_rwd_ready,
  input  logic [3:0]   m2s_rwd_opcode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   m2s_rwd_meta_field,
  input  logic [1:0]   m2s_rwd_meta_value,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0]  m2s_rwd_tag,
  input  logic [45:0]  m2s_rwd_address,
  input  logic [255:0] m2s_rwd_data,
  input  logic [31:0]  m2s_rwd_byte_en,
  input  logic         m2s_rwd_poison,
  input  logic         m2s_rwd_beat,

  // S2M NDR
  output logic         s2m_ndr_valid,
  input  logic         s2m_ndr_ready,
  output logic [2:0]   s2m_ndr_opcode,
  output logic [15:0]  s2m_ndr_tag,
  output logic [1:0]   s2m_ndr_devload,

  // S2M DRS
  output logic         s2m_drs_valid,
  input  logic         s2m_drs_ready,
  output logic [2:0]   s2m_drs_opcode,
  output logic [15:0]  s2m_drs_tag,
  output logic [255:0] s2m_drs_data,
  output logic         s2m_drs_poison,
  output logic [1:0]   s2m_drs_devload,
  output logic         s2m_drs_beat,

  // DRAM channel 0
  output logic         ch0_cmd_valid,
  input  logic         ch0_cmd_ready,
  output logic         ch0_cmd_op,
  output logic         ch0_cmd_activate,
  output logic [4:0]   ch0_cmd_bank,
  output logic [17:0]  ch0_cmd_row,
  output logic [4:0]   ch0_cmd_column,
  output logic [5:0]   ch0_cmd_slot,
  output logic [255:0] ch0_cmd_data,
  output logic [31:0]  ch0_cmd_byte_en,
  output logic         ch0_cmd_poison,
  output logic         ch0_cmd_last,
  input  logic         ch0_rd_valid,
  output logic         ch0_rd_ready,
  input  logic [5:0]   ch0_rd_slot,
  input  logic [255:0] ch0_rd_data,
  input  logic         ch0_rd_poison,
  input  logic         ch0_rd_beat,

  // DRAM channel 1
  output logic         ch1_cmd_valid,
  input  logic         ch1_cmd_ready,
  output logic         ch1_cmd_op,
  output logic         ch1_cmd_activate,
  output logic [4:0]   ch1_cmd_bank,
  output logic [17:0]  ch1_cmd_row,
  output logic [4:0]   ch1_cmd_column,
  output logic [5:0]   ch1_cmd_slot,
  output logic [255:0] ch1_cmd_data,
  output logic [31:0]  ch1_cmd_byte_en,
  output logic         ch1_cmd_poison,
  output logic         ch1_cmd_last,
  input  logic         ch1_rd_valid,
  output logic         ch1_rd_ready,
  input  logic [5:0]   ch1_rd_slot,
  input  logic [255:0] ch1_rd_data,
  input  logic         ch1_rd_poison,
  input  logic         ch1_rd_beat,
  output logic         ch1_reset,

  // Power and configuration
  output logic         pwr_ch1_req,
  input  logic         pwr_ch1_good,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

  localparam int TID_W = $clog2(TRACKER_ENTRIES);

  // Channel outputs in clamp order
  localparam int CMD_W = 1 + 1 + 1 + 5 + 18 + 5 + 6 + 256 + 32 + 1 + 1 + TID_W;
  localparam int DRS_W = 1 + TID_W + 256 + 1 + 1;
  localparam int EVENT_W = 1 + 1 + 6 + 1;
  localparam int CH_OUT_W = CMD_W + DRS_W + EVENT_W;

  // Resets
  logic                         core_rst_n;
  logic                         fabric_rst_n;

  // Ingress to decode
  logic                         in_valid;
  logic                         in_write;
  logic [3:0]                   in_opcode;
  logic [15:0]                  in_tag;
  logic [45:0]                  in_address;
  logic [255:0]                 in_data;
  logic [31:0]                  in_byte_en;
  logic                         in_poison;
  logic                         in_take;
  logic                         b1_dest_valid;
  logic                         b1_dest_channel;
  logic [5:0]                   b1_dest_slot;
  logic                         b1_dest_drop;
  logic                         b1_taken;
  logic [1:0]                   fill1_valid;
  logic [5:0]                   fill1_slot;
  logic [255:0]                 fill1_data;
  logic [31:0]                  fill1_byte_en;
  logic                         fill1_poison;
  logic                         err_beat;
  logic [15:0]                  err_beat_tag;

  // Decode to tracker and channels
  logic                         lk_valid;
  logic                         lk_channel;
  logic [27:0]                  lk_cla;
  logic                         lk_write;
  logic                         lk_local;
  logic                         lk_local_read;
  logic [2:0]                   lk_error;
  logic [15:0]                  lk_tag;
  logic [5:0]                   lk_wslot;
  logic                         lk_stall;
  logic [1:0]                   fill0_valid;
  logic [5:0]                   fill0_slot;
  logic [255:0]                 fill0_data;
  logic [31:0]                  fill0_byte_en;
  logic                         fill0_poison;

  // Tracker
  logic [1:0]                   enq_valid;
  logic [TID_W-1:0]             enq_tid;
  logic                         enq_write;
  logic [4:0]                   enq_bank;
  logic [17:0]                  enq_row;
  logic [4:0]                   enq_column;
  logic [5:0]                   enq_wslot;
  logic [TRACKER_ENTRIES-1:0]    ndrq_vec;
  logic [TRACKER_ENTRIES-1:0]    ldrq_vec;
  logic [16*TRACKER_ENTRIES-1:0] entry_tag;
  logic [7:0]                   occupancy;
  logic                         ch1_busy;
  logic [7:0]                   ch1_count;
  logic [2:0]                   err_alloc;
  logic [15:0]                  err_alloc_tag;
  logic                         err_cleanup;
  logic [7:0]                   err_cleanup_count;
  logic [15:0]                  err_cleanup_tag;

  // Events toward the tracker
  logic [1:0]                   credit_return;
  logic [1:0]                   wdone_valid;
  logic [2*TID_W-1:0]           wdone_tid;
  logic [1:0]                   drs_cap_valid;
  logic [2*TID_W-1:0]           drs_cap_tid;
  logic                         ndr_take;
  logic [TID_W-1:0]             ndr_take_tid;
  logic                         ldrs_take;
  logic [TID_W-1:0]             ldrs_take_tid;
  logic                         ndr_release;
  logic [TID_W-1:0]             ndr_release_tid;
  logic                         drs_release;
  logic [TID_W-1:0]             drs_release_tid;

  // Channel outputs, channel 1 after the clamp
  logic [1:0]                   out_valid;
  logic [1:0]                   out_op;
  logic [1:0]                   out_activate;
  logic [1:0][4:0]              out_bank;
  logic [1:0][17:0]             out_row;
  logic [1:0][4:0]              out_column;
  logic [1:0][5:0]              out_slot;
  logic [1:0][255:0]            out_data;
  logic [1:0][31:0]             out_byte_en;
  logic [1:0]                   out_poison;
  logic [1:0]                   out_last;
  logic [1:0][TID_W-1:0]        out_tid;
  logic [1:0]                   out_ready;
  logic [1:0]                   drs_valid;
  logic [2*TID_W-1:0]           drs_tid;
  logic [511:0]                 drs_data;
  logic [1:0]                   drs_poison;
  logic [1:0]                   drs_last;
  logic [1:0]                   drs_ready;
  logic [1:0]                   wfree_valid;
  logic [11:0]                  wfree_slot;
  logic [1:0]                   err_return;
  // Channel 1 outputs ahead of the clamp
  logic                         ch1_out_valid;
  logic                         ch1_out_op;
  logic                         ch1_out_activate;
  logic [4:0]                   ch1_out_bank;
  logic [17:0]                  ch1_out_row;
  logic [4:0]                   ch1_out_column;
  logic [5:0]                   ch1_out_slot;
  logic [255:0]                 ch1_out_data;
  logic [31:0]                  ch1_out_byte_en;
  logic                         ch1_out_poison;
  logic                         ch1_out_last;
  logic [TID_W-1:0]             ch1_out_tid;
  logic                         ch1_drs_valid;
  logic [TID_W-1:0]             ch1_drs_tid;
  logic [255:0]                 ch1_drs_data;
  logic                         ch1_drs_poison;
  logic                         ch1_drs_last;
  logic                         ch1_credit_return;
  logic                         ch1_wfree_valid;
  logic [5:0]                   ch1_wfree_slot;
  logic                         ch1_err_return;
  logic [CH_OUT_W-1:0]          ch1_raw;
  logic [CH_OUT_W-1:0]          ch1_clamped;

  // Read return toward the channels
  logic [1:0]                   rd_valid;
  logic [1:0][5:0]              rd_slot;
  logic [1:0][255:0]            rd_data;
  logic [1:0]                   rd_poison;
  logic [1:0]                   rd_beat;

  // Channel 1 power
  logic                         ch1_clk;
  logic                         ch1_rst_n;
  logic                         ch1_iso;
  logic                         ch1_clamp_en;
  logic                         ch1_avail;
  logic                         ch1_reload;
  logic [1:0]                   ch1_state;
  logic                         ch1_good;
  logic                         rail_lost;

  // Registers
  logic                         ahb_req;
  logic                         ahb_req_tag;
  logic [9:0]                   ahb_req_address;
  logic                         ahb_req_write;
  logic [31:0]                  ahb_req_wdata;
  logic                         ahb_ack;
  logic                         ahb_ack_tag;
  logic [31:0]                  ahb_ack_rdata;
  logic                         ahb_core_ready;
  logic                         ch1_enable;
  logic [7:0]                   devload_t1;
  logic [7:0]                   devload_t2;
  logic [7:0]                   devload_t3;
  logic [95:0]                  hdm_base;
  logic [95:0]                  hdm_limit;
  logic [3:0]                   hdm_enable;
  logic [3:0]                   hdm_two_way;
  logic [11:0]                  hdm_granularity;
  logic [3:0]                   hdm_target;
  logic [23:0]                  hdm_dpa;

  // Scan chains are stitched in the netlist
  assign scan_out = '0;

  // Reset synchronizers
  mtp_reset_sync u_rst_core (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  mtp_reset_sync u_rst_fabric (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .test_mode   (test_mode),
    .rst_n       (fabric_rst_n)
  );

  // Link ingress
  mtp_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .m2s_req_valid   (m2s_req_valid),
    .m2s_req_ready   (m2s_req_ready),
    .m2s_req_opcode  (m2s_req_opcode),
    .m2s_req_tag     (m2s_req_tag),
    .m2s_req_address (m2s_req_address),
    .m2s_rwd_valid   (m2s_rwd_valid),
    .m2s_rwd_ready   (m2s_rwd_ready),
    .m2s_rwd_opcode  (m2s_rwd_opcode),
    .m2s_rwd_tag     (m2s_rwd_tag),
    .m2s_rwd_address (m2s_rwd_address),
    .m2s_rwd_data    (m2s_rwd_data),
    .m2s_rwd_byte_en (m2s_rwd_byte_en),
    .m2s_rwd_poison  (m2s_rwd_poison),
    .m2s_rwd_beat    (m2s_rwd_beat),
    .in_valid        (in_valid),
    .in_write        (in_write),
    .in_opcode       (in_opcode),
    .in_tag          (in_tag),
    .in_address      (in_address),
    .in_data         (in_data),
    .in_byte_en      (in_byte_en),
    .in_poison       (in_poison),
    .in_take         (in_take),
    .b1_dest_valid   (b1_dest_valid),
    .b1_dest_channel (b1_dest_channel),
    .b1_dest_slot    (b1_dest_slot),
    .b1_dest_drop    (b1_dest_drop),
    .b1_taken        (b1_taken),
    .fill1_valid     (fill1_valid),
    .fill1_slot      (fill1_slot),
    .fill1_data      (fill1_data),
    .fill1_byte_en   (fill1_byte_en),
    .fill1_poison    (fill1_poison),
    .err_beat        (err_beat),
    .err_beat_tag    (err_beat_tag)
  );

  // HDM decode
  mtp_hdm_decode u_decode (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .in_valid        (in_valid),
    .in_write        (in_write),
    .in_opcode       (in_opcode),
    .in_tag          (in_tag),
    .in_address      (in_address),
    .in_data         (in_data),
    .in_byte_en      (in_byte_en),
    .in_poison       (in_poison),
    .in_take         (in_take),
    .hdm_base        (hdm_base),
    .hdm_limit       (hdm_limit),
    .hdm_enable      (hdm_enable),
    .hdm_two_way     (hdm_two_way),
    .hdm_granularity (hdm_granularity),
    .hdm_target      (hdm_target),
    .hdm_dpa         (hdm_dpa),
    .ch1_avail       (ch1_avail),
    .ch1_iso         (ch1_iso),
    .ch1_reload      (ch1_reload),
    .lk_valid        (lk_valid),
    .lk_channel      (lk_channel),
    .lk_cla          (lk_cla),
    .lk_write        (lk_write),
    .lk_local        (lk_local),
    .lk_local_read   (lk_local_read),
    .lk_error        (lk_error),
    .lk_tag          (lk_tag),
    .lk_wslot        (lk_wslot),
    .lk_stall        (lk_stall),
    .fill0_valid     (fill0_valid),
    .fill0_slot      (fill0_slot),
    .fill0_data      (fill0_data),
    .fill0_byte_en   (fill0_byte_en),
    .fill0_poison    (fill0_poison),
    .b1_dest_valid   (b1_dest_valid),
    .b1_dest_channel (b1_dest_channel),
    .b1_dest_slot    (b1_dest_slot),
    .b1_dest_drop    (b1_dest_drop),
    .b1_taken        (b1_taken),
    .wfree_valid     (wfree_valid),
    .wfree_slot      (wfree_slot)
  );

  // Hazard tracker
  mtp_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .lk_valid        (lk_valid),
    .lk_channel      (lk_channel),
    .lk_cla          (lk_cla),
    .lk_write        (lk_write),
    .lk_local        (lk_local),
    .lk_local_read   (lk_local_read),
    .lk_error        (lk_error),
    .lk_tag          (lk_tag),
    .lk_wslot        (lk_wslot),
    .lk_stall        (lk_stall),
    .ch1_iso         (ch1_iso),
    .ch1_reload      (ch1_reload),
    .credit_return   (credit_return),
    .wdone_valid     (wdone_valid),
    .wdone_tid       (wdone_tid),
    .drs_cap_valid   (drs_cap_valid),
    .drs_cap_tid     (drs_cap_tid),
    .ndr_take        (ndr_take),
    .ndr_take_tid    (ndr_take_tid),
    .ldrs_take       (ldrs_take),
    .ldrs_take_tid   (ldrs_take_tid),
    .ndr_release     (ndr_release),
    .ndr_release_tid (ndr_release_tid),
    .drs_release     (drs_release),
    .drs_release_tid (drs_release_tid),
    .enq_valid       (enq_valid),
    .enq_tid         (enq_tid),
    .enq_write       (enq_write),
    .enq_bank        (enq_bank),
    .enq_row         (enq_row),
    .enq_column      (enq_column),
    .enq_wslot       (enq_wslot),
    .ndrq_vec        (ndrq_vec),
    .ldrq_vec        (ldrq_vec),
    .entry_tag       (entry_tag),
    .occupancy       (occupancy),
    .ch1_busy        (ch1_busy),
    .ch1_count       (ch1_count),
    .err_alloc       (err_alloc),
    .err_alloc_tag   (err_alloc_tag),
    .err_cleanup       (err_cleanup),
    .err_cleanup_count (err_cleanup_count),
    .err_cleanup_tag   (err_cleanup_tag)
  );

  // Channel 0
  mtp_channel #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_ch0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enq_valid     (enq_valid[0]),
    .enq_tid       (enq_tid),
    .enq_write     (enq_write),
    .enq_bank      (enq_bank),
    .enq_row       (enq_row),
    .enq_column    (enq_column),
    .enq_wslot     (enq_wslot),
    .fill0_valid   (fill0_valid[0]),
    .fill0_slot    (fill0_slot),
    .fill0_data    (fill0_data),
    .fill0_byte_en (fill0_byte_en),
    .fill0_poison  (fill0_poison),
    .fill1_valid   (fill1_valid[0]),
    .fill1_slot    (fill1_slot),
    .fill1_data    (fill1_data),
    .fill1_byte_en (fill1_byte_en),
    .fill1_poison  (fill1_poison),
    .rd_valid      (rd_valid[0]),
    .rd_slot       (rd_slot[0]),
    .rd_data       (rd_data[0]),
    .rd_poison     (rd_poison[0]),
    .rd_beat       (rd_beat[0]),
    .out_ready     (out_ready[0]),
    .drs_ready     (drs_ready[0]),
    .out_valid     (out_valid[0]),
    .out_op        (out_op[0]),
    .out_activate  (out_activate[0]),
    .out_bank      (out_bank[0]),
    .out_row       (out_row[0]),
    .out_column    (out_column[0]),
    .out_slot      (out_slot[0]),
    .out_data      (out_data[0]),
    .out_byte_en   (out_byte_en[0]),
    .out_poison    (out_poison[0]),
    .out_last      (out_last[0]),
    .out_tid       (out_tid[0]),
    .drs_valid     (drs_valid[0]),
    .drs_tid       (drs_tid[TID_W-1:0]),
    .drs_data      (drs_data[255:0]),
    .drs_poison    (drs_poison[0]),
    .drs_last      (drs_last[0]),
    .credit_return (credit_return[0]),
    .wfree_valid   (wfree_valid[0]),
    .wfree_slot    (wfree_slot[5:0]),
    .err_return    (err_return[0])
  );

  // Channel 1 on the switched supply
  mtp_channel #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_ch1 (
    .clk           (ch1_clk),
    .rst_n         (ch1_rst_n),
    .enq_valid     (enq_valid[1]),
    .enq_tid       (enq_tid),
    .enq_write     (enq_write),
    .enq_bank      (enq_bank),
    .enq_row       (enq_row),
    .enq_column    (enq_column),
    .enq_wslot     (enq_wslot),
    .fill0_valid   (fill0_valid[1]),
    .fill0_slot    (fill0_slot),
    .fill0_data    (fill0_data),
    .fill0_byte_en (fill0_byte_en),
    .fill0_poison  (fill0_poison),
    .fill1_valid   (fill1_valid[1]),
    .fill1_slot    (fill1_slot),
    .fill1_data    (fill1_data),
    .fill1_byte_en (fill1_byte_en),
    .fill1_poison  (fill1_poison),
    .rd_valid      (rd_valid[1]),
    .rd_slot       (rd_slot[1]),
    .rd_data       (rd_data[1]),
    .rd_poison     (rd_poison[1]),
    .rd_beat       (rd_beat[1]),
    .out_ready     (out_ready[1]),
    .drs_ready     (drs_ready[1]),
    .out_valid     (ch1_out_valid),
    .out_op        (ch1_out_op),
    .out_activate  (ch1_out_activate),
    .out_bank      (ch1_out_bank),
    .out_row       (ch1_out_row),
    .out_column    (ch1_out_column),
    .out_slot      (ch1_out_slot),
    .out_data      (ch1_out_data),
    .out_byte_en   (ch1_out_byte_en),
    .out_poison    (ch1_out_poison),
    .out_last      (ch1_out_last),
    .out_tid       (ch1_out_tid),
    .drs_valid     (ch1_drs_valid),
    .drs_tid       (ch1_drs_tid),
    .drs_data      (ch1_drs_data),
    .drs_poison    (ch1_drs_poison),
    .drs_last      (ch1_drs_last),
    .credit_return (ch1_credit_return),
    .wfree_valid   (ch1_wfree_valid),
    .wfree_slot    (ch1_wfree_slot),
    .err_return    (ch1_err_return)
  );

  assign ch1_raw = {ch1_out_valid, ch1_out_op, ch1_out_activate, ch1_out_bank, ch1_out_row,
                    ch1_out_column, ch1_out_slot, ch1_out_data, ch1_out_byte_en, ch1_out_poison,
                    ch1_out_last, ch1_out_tid, ch1_drs_valid, ch1_drs_tid, ch1_drs_data,
                    ch1_drs_poison, ch1_drs_last, ch1_credit_return, ch1_wfree_valid,
                    ch1_wfree_slot, ch1_err_return};

  // Channel 1 clamp
  mtp_ch1_clamp #(
    .WIDTH (CH_OUT_W)
  ) u_ch1_iso (
    .enable   (ch1_clamp_en),
    .data_in  (ch1_raw),
    .data_out (ch1_clamped)
  );

  assign {out_valid[1], out_op[1], out_activate[1], out_bank[1], out_row[1], out_column[1],
          out_slot[1], out_data[1], out_byte_en[1], out_poison[1], out_last[1], out_tid[1],
          drs_valid[1], drs_tid[2*TID_W-1:TID_W], drs_data[511:256], drs_poison[1], drs_last[1],
          credit_return[1], wfree_valid[1], wfree_slot[11:6], err_return[1]} = ch1_clamped;

  // Channel 0 port
  mtp_channel_port #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_ch0_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .isolate        (1'b0),
    .out_valid      (out_valid[0]),
    .out_op         (out_op[0]),
    .out_activate   (out_activate[0]),
    .out_bank       (out_bank[0]),
    .out_row        (out_row[0]),
    .out_column     (out_column[0]),
    .out_slot       (out_slot[0]),
    .out_data       (out_data[0]),
    .out_byte_en    (out_byte_en[0]),
    .out_poison     (out_poison[0]),
    .out_last       (out_last[0]),
    .out_tid        (out_tid[0]),
    .out_ready      (out_ready[0]),
    .cmd_valid      (ch0_cmd_valid),
    .cmd_ready      (ch0_cmd_ready),
    .cmd_op         (ch0_cmd_op),
    .cmd_activate   (ch0_cmd_activate),
    .cmd_bank       (ch0_cmd_bank),
    .cmd_row        (ch0_cmd_row),
    .cmd_column     (ch0_cmd_column),
    .cmd_slot       (ch0_cmd_slot),
    .cmd_data       (ch0_cmd_data),
    .cmd_byte_en    (ch0_cmd_byte_en),
    .cmd_poison     (ch0_cmd_poison),
    .cmd_last       (ch0_cmd_last),
    .dram_rd_valid  (ch0_rd_valid),
    .dram_rd_ready  (ch0_rd_ready),
    .dram_rd_slot   (ch0_rd_slot),
    .dram_rd_data   (ch0_rd_data),
    .dram_rd_poison (ch0_rd_poison),
    .dram_rd_beat   (ch0_rd_beat),
    .rd_valid       (rd_valid[0]),
    .rd_slot        (rd_slot[0]),
    .rd_data        (rd_data[0]),
    .rd_poison      (rd_poison[0]),
    .rd_beat        (rd_beat[0]),
    .wdone_valid    (wdone_valid[0]),
    .wdone_tid      (wdone_tid[TID_W-1:0])
  );

  // Channel 1 port, flushed while channel 1 is isolated
  mtp_channel_port #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_ch1_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .isolate        (ch1_iso),
    .out_valid      (out_valid[1]),
    .out_op         (out_op[1]),
    .out_activate   (out_activate[1]),
    .out_bank       (out_bank[1]),
    .out_row        (out_row[1]),
    .out_column     (out_column[1]),
    .out_slot       (out_slot[1]),
    .out_data       (out_data[1]),
    .out_byte_en    (out_byte_en[1]),
    .out_poison     (out_poison[1]),
    .out_last       (out_last[1]),
    .out_tid        (out_tid[1]),
    .out_ready      (out_ready[1]),
    .cmd_valid      (ch1_cmd_valid),
    .cmd_ready      (ch1_cmd_ready),
    .cmd_op         (ch1_cmd_op),
    .cmd_activate   (ch1_cmd_activate),
    .cmd_bank       (ch1_cmd_bank),
    .cmd_row        (ch1_cmd_row),
    .cmd_column     (ch1_cmd_column),
    .cmd_slot       (ch1_cmd_slot),
    .cmd_data       (ch1_cmd_data),
    .cmd_byte_en    (ch1_cmd_byte_en),
    .cmd_poison     (ch1_cmd_poison),
    .cmd_last       (ch1_cmd_last),
    .dram_rd_valid  (ch1_rd_valid),
    .dram_rd_ready  (ch1_rd_ready),
    .dram_rd_slot   (ch1_rd_slot),
    .dram_rd_data   (ch1_rd_data),
    .dram_rd_poison (ch1_rd_poison),
    .dram_rd_beat   (ch1_rd_beat),
    .rd_valid       (rd_valid[1]),
    .rd_slot        (rd_slot[1]),
    .rd_data        (rd_data[1]),
    .rd_poison      (rd_poison[1]),
    .rd_beat        (rd_beat[1]),
    .wdone_valid    (wdone_valid[1]),
    .wdone_tid      (wdone_tid[2*TID_W-1:TID_W])
  );

  // Channel 1 power
  mtp_ch1_power u_ch1_power (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .pwr_ch1_good (pwr_ch1_good),
    .pwr_ch1_req  (pwr_ch1_req),
    .ch1_reset    (ch1_reset),
    .ch1_enable   (ch1_enable),
    .ch1_busy     (ch1_busy),
    .ch1_clk      (ch1_clk),
    .ch1_rst_n    (ch1_rst_n),
    .ch1_iso      (ch1_iso),
    .ch1_clamp_en (ch1_clamp_en),
    .ch1_avail    (ch1_avail),
    .ch1_reload   (ch1_reload),
    .ch1_state    (ch1_state),
    .ch1_good     (ch1_good),
    .rail_lost    (rail_lost)
  );

  // Responses
  mtp_response #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_response (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ndrq_vec        (ndrq_vec),
    .ldrq_vec        (ldrq_vec),
    .entry_tag       (entry_tag),
    .occupancy       (occupancy),
    .devload_t1      (devload_t1),
    .devload_t2      (devload_t2),
    .devload_t3      (devload_t3),
    .ch1_iso         (ch1_iso),
    .drs_valid       (drs_valid),
    .drs_tid         (drs_tid),
    .drs_data        (drs_data),
    .drs_poison      (drs_poison),
    .drs_last        (drs_last),
    .drs_ready       (drs_ready),
    .s2m_ndr_valid   (s2m_ndr_valid),
    .s2m_ndr_ready   (s2m_ndr_ready),
    .s2m_ndr_opcode  (s2m_ndr_opcode),
    .s2m_ndr_tag     (s2m_ndr_tag),
    .s2m_ndr_devload (s2m_ndr_devload),
    .s2m_drs_valid   (s2m_drs_valid),
    .s2m_drs_ready   (s2m_drs_ready),
    .s2m_drs_opcode  (s2m_drs_opcode),
    .s2m_drs_tag     (s2m_drs_tag),
    .s2m_drs_data    (s2m_drs_data),
    .s2m_drs_poison  (s2m_drs_poison),
    .s2m_drs_devload (s2m_drs_devload),
    .s2m_drs_beat    (s2m_drs_beat),
    .drs_cap_valid   (drs_cap_valid),
    .drs_cap_tid     (drs_cap_tid),
    .ndr_take        (ndr_take),
    .ndr_take_tid    (ndr_take_tid),
    .ldrs_take       (ldrs_take),
    .ldrs_take_tid   (ldrs_take_tid),
    .ndr_release     (ndr_release),
    .ndr_release_tid (ndr_release_tid),
    .drs_release     (drs_release),
    .drs_release_tid (drs_release_tid)
  );

  // AHB slave on the fabric clock
  mtp_ahb_slave u_ahb (
    .hclk          (hclk),
    .rst_n         (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .core_ready    (ahb_core_ready),
    .req           (ahb_req),
    .req_tag       (ahb_req_tag),
    .req_address   (ahb_req_address),
    .req_write     (ahb_req_write),
    .req_wdata     (ahb_req_wdata),
    .ack           (ahb_ack),
    .ack_tag       (ahb_ack_tag),
    .ack_rdata     (ahb_ack_rdata)
  );

  // Registers on the core clock
  mtp_csr #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_csr (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ahb_req         (ahb_req),
    .ahb_tag         (ahb_req_tag),
    .ahb_address     (ahb_req_address),
    .ahb_write       (ahb_req_write),
    .ahb_wdata       (ahb_req_wdata),
    .ack             (ahb_ack),
    .ack_tag         (ahb_ack_tag),
    .ack_rdata       (ahb_ack_rdata),
    .ready           (ahb_core_ready),
    .ch1_state       (ch1_state),
    .ch1_good        (ch1_good),
    .ch1_count       (ch1_count),
    .occupancy       (occupancy),
    .rail_lost       (rail_lost),
    .err_alloc       (err_alloc),
    .err_alloc_tag   (err_alloc_tag),
    .err_cleanup       (err_cleanup),
    .err_cleanup_count (err_cleanup_count),
    .err_cleanup_tag   (err_cleanup_tag),
    .err_return      (err_return),
    .err_beat        (err_beat),
    .err_beat_tag    (err_beat_tag),
    .ch1_enable      (ch1_enable),
    .devload_t1      (devload_t1),
    .devload_t2      (devload_t2),
    .devload_t3      (devload_t3),
    .hdm_base        (hdm_base),
    .hdm_limit       (hdm_limit),
    .hdm_enable      (hdm_enable),
    .hdm_two_way     (hdm_two_way),
    .hdm_granularity (hdm_granularity),
    .hdm_target      (hdm_target),
    .hdm_dpa         (hdm_dpa)
  );

endmodule
