// Register handshake crossing testbench
`timescale 1ns/1ps

module mtp_handshake_tb;

  // Rated clock periods, in ps. The burst part also runs at periods up to 2% away from them.
  localparam int CLK_PS = 1111;
  localparam int HCLK_PS = 2500;

  // The answer word must be still for one core period before an hclk edge that can take it
  localparam int SETTLE_PS = 1111;

  // Registers read in turn, with their values after reset
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h4D54_5001;
  localparam logic [11:0] DEVLOAD_ADDRESS = 12'h00C;
  localparam logic [31:0] DEVLOAD_VALUE = 32'h0024_180C;

  // Core reset sweep: start from one hclk period before the address phase to the end of the read's
  // return to idle, in steps of 250 ps. Each width takes the phases in turn, shifted by one from one
  // width to the next, so that every start meets every phase.
  localparam int CORE_START_FIRST_PS = -2500;
  localparam int CORE_START_LAST_PS = 25000;
  localparam int CORE_START_STEP_PS = 250;
  localparam int CORE_WIDTHS = 6;
  int core_width_ps [CORE_WIDTHS] = '{500, 1300, 3100, 10000, 17500, 37500};
  localparam int PHASES = 5;
  int phase_ps [PHASES] = '{0, 222, 444, 667, 889};

  // Fabric reset sweep, phases as above
  localparam int FABRIC_START_FIRST_PS = -2500;
  localparam int FABRIC_START_LAST_PS = 25000;
  localparam int FABRIC_START_STEP_PS = 500;
  localparam int FABRIC_WIDTHS = 3;
  int fabric_width_ps [FABRIC_WIDTHS] = '{500, 2000, 5000};

  // Burst part: a short fabric reset from 0 to 9.5 ns after the request of the first read of a run
  // of back-to-back reads of a pipelined master rises, in steps of 500 ps, at eight phases of hclk to
  // clk, for each pair of clock periods; then a short core reset from 0 to 9.75 ns after that rise,
  // in steps of 250 ps, at four phases
  localparam int BURST_READS = 10;
  localparam int BURST_START_LAST_PS = 9500;
  localparam int BURST_START_STEP_PS = 500;
  localparam int BURST_WIDTHS = 3;
  int burst_width_ps [BURST_WIDTHS] = '{500, 1500, 4000};
  localparam int BURST_PHASES = 8;
  localparam int BURST_CORE_START_LAST_PS = 9750;
  localparam int BURST_CORE_START_STEP_PS = 250;
  localparam int BURST_CORE_WIDTHS = 4;
  int burst_core_width_ps [BURST_CORE_WIDTHS] = '{500, 1500, 4000, 6000};
  localparam int BURST_CORE_PHASES = 4;
  localparam int PERIOD_SETS = 4;
  int clk_set_ps [PERIOD_SETS] = '{1111, 1133, 1089, 1114};
  int hclk_set_ps [PERIOD_SETS] = '{2500, 2450, 2550, 2464};

  // Registers read in turn by the burst part, so that each answer differs from the one before
  localparam int BURST_REGISTERS = 3;
  logic [11:0] burst_address [BURST_REGISTERS] = '{12'h00C, 12'h000, 12'h004};
  logic [31:0] burst_value [BURST_REGISTERS] = '{32'h0024_180C, 32'h4D54_5001, 32'h0000_0001};

  // The request word must be still for one core period before a core edge that captures it, so that
  // it has crossed on its bounded path, however late within the bound
  localparam int CAPTURE_SETTLE_PS = 1111;

  // An access that no core reset holds or meets may still end with ERROR when its address phase is
  // taken up to this long after rst_n rises: the slave learns of the reset through its readiness
  // synchronizer, and the core is ready again only once it has seen the cut request fall
  localparam int ERROR_WINDOW_PS = 30000;

  localparam int HANG_CYCLES = 200;
  localparam int RECOVERY_READS = 40;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [7:0]   scan_out;
  logic         m2s_req_ready;
  logic         m2s_rwd_ready;
  logic         s2m_ndr_valid;
  logic [2:0]   s2m_ndr_opcode;
  logic [15:0]  s2m_ndr_tag;
  logic [1:0]   s2m_ndr_devload;
  logic         s2m_drs_valid;
  logic [2:0]   s2m_drs_opcode;
  logic [15:0]  s2m_drs_tag;
  logic [255:0] s2m_drs_data;
  logic         s2m_drs_poison;
  logic [1:0]   s2m_drs_devload;
  logic         s2m_drs_beat;
  logic [1:0]   cmd_valid;
  logic [1:0]   cmd_op;
  logic [1:0]   cmd_activate;
  logic [1:0]   cmd_last;
  logic [1:0]   cmd_poison;
  logic [1:0]   rd_ready;
  logic [4:0]   cmd_bank [2];
  logic [17:0]  cmd_row [2];
  logic [4:0]   cmd_column [2];
  logic [5:0]   cmd_slot [2];
  logic [255:0] cmd_data [2];
  logic [31:0]  cmd_byte_en [2];
  logic         ch1_reset;
  logic         pwr_ch1_req;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  // Clock periods in ps, changed only between trials
  int clk_ps = CLK_PS;
  int hclk_ps = HCLK_PS;

  function automatic real ns(input longint ps);
    return ps / 1000.0;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // Run clk, rising first at 555 ps
  longint clk_rise_ps = 0;

  initial begin
    forever begin
      #(ns(clk_ps / 2)) clk = 1'b1;
      clk_rise_ps = now_ps();
      #(ns(clk_ps - clk_ps / 2)) clk = 1'b0;
    end
  end

  // Run hclk. A stretch lengthens one low phase, which sets the phase to clk.
  real hclk_stretch = 0.0;

  initial begin
    forever begin
      #(ns(hclk_ps / 2));
      if (hclk_stretch > 0.0) begin
        #(hclk_stretch);
        hclk_stretch = 0.0;
      end
      hclk = 1'b1;
      #(ns(hclk_ps - hclk_ps / 2)) hclk = 1'b0;
    end
  end

  // Board regulator: power-good follows the enable after the rail has ramped
  logic pwr_ch1_good = 1'b0;

  always @(pwr_ch1_req) begin
    if (pwr_ch1_req === 1'b1) begin
      pwr_ch1_good <= #20 1'b1;
    end else begin
      pwr_ch1_good <= 1'b0;
    end
  end

  // Link and channels at rest, AHB driven by the tasks below
  mtp dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (8'h00),
    .scan_out           (scan_out),
    .m2s_req_valid      (1'b0),
    .m2s_req_ready      (m2s_req_ready),
    .m2s_req_opcode     (4'h0),
    .m2s_req_meta_field (2'b00),
    .m2s_req_meta_value (2'b00),
    .m2s_req_tag        (16'h0000),
    .m2s_req_address    (46'h0),
    .m2s_rwd_valid      (1'b0),
    .m2s_rwd_ready      (m2s_rwd_ready),
    .m2s_rwd_opcode     (4'h0),
    .m2s_rwd_meta_field (2'b00),
    .m2s_rwd_meta_value (2'b00),
    .m2s_rwd_tag        (16'h0000),
    .m2s_rwd_address    (46'h0),
    .m2s_rwd_data       (256'h0),
    .m2s_rwd_byte_en    (32'h0),
    .m2s_rwd_poison     (1'b0),
    .m2s_rwd_beat       (1'b0),
    .s2m_ndr_valid      (s2m_ndr_valid),
    .s2m_ndr_ready      (1'b1),
    .s2m_ndr_opcode     (s2m_ndr_opcode),
    .s2m_ndr_tag        (s2m_ndr_tag),
    .s2m_ndr_devload    (s2m_ndr_devload),
    .s2m_drs_valid      (s2m_drs_valid),
    .s2m_drs_ready      (1'b1),
    .s2m_drs_opcode     (s2m_drs_opcode),
    .s2m_drs_tag        (s2m_drs_tag),
    .s2m_drs_data       (s2m_drs_data),
    .s2m_drs_poison     (s2m_drs_poison),
    .s2m_drs_devload    (s2m_drs_devload),
    .s2m_drs_beat       (s2m_drs_beat),
    .ch0_cmd_valid      (cmd_valid[0]),
    .ch0_cmd_ready      (1'b1),
    .ch0_cmd_op         (cmd_op[0]),
    .ch0_cmd_activate   (cmd_activate[0]),
    .ch0_cmd_bank       (cmd_bank[0]),
    .ch0_cmd_row        (cmd_row[0]),
    .ch0_cmd_column     (cmd_column[0]),
    .ch0_cmd_slot       (cmd_slot[0]),
    .ch0_cmd_data       (cmd_data[0]),
    .ch0_cmd_byte_en    (cmd_byte_en[0]),
    .ch0_cmd_poison     (cmd_poison[0]),
    .ch0_cmd_last       (cmd_last[0]),
    .ch0_rd_valid       (1'b0),
    .ch0_rd_ready       (rd_ready[0]),
    .ch0_rd_slot        (6'h00),
    .ch0_rd_data        (256'h0),
    .ch0_rd_poison      (1'b0),
    .ch0_rd_beat        (1'b0),
    .ch1_cmd_valid      (cmd_valid[1]),
    .ch1_cmd_ready      (1'b1),
    .ch1_cmd_op         (cmd_op[1]),
    .ch1_cmd_activate   (cmd_activate[1]),
    .ch1_cmd_bank       (cmd_bank[1]),
    .ch1_cmd_row        (cmd_row[1]),
    .ch1_cmd_column     (cmd_column[1]),
    .ch1_cmd_slot       (cmd_slot[1]),
    .ch1_cmd_data       (cmd_data[1]),
    .ch1_cmd_byte_en    (cmd_byte_en[1]),
    .ch1_cmd_poison     (cmd_poison[1]),
    .ch1_cmd_last       (cmd_last[1]),
    .ch1_rd_valid       (1'b0),
    .ch1_rd_ready       (rd_ready[1]),
    .ch1_rd_slot        (6'h00),
    .ch1_rd_data        (256'h0),
    .ch1_rd_poison      (1'b0),
    .ch1_rd_beat        (1'b0),
    .ch1_reset          (ch1_reset),
    .pwr_ch1_req        (pwr_ch1_req),
    .pwr_ch1_good       (pwr_ch1_good),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (1'b0),
    .ahb_hsize          (3'b010),
    .ahb_hwdata         (32'h0),
    .ahb_hready         (ahb_hreadyout),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp)
  );

  // Record every change of the answer word, tag and read data
  logic [32:0] word_seen = 'x;
  logic [32:0] word_before = 'x;
  longint      word_changed_ps = -1000000;

  always @(dut.u_csr.ack_tag or dut.u_csr.ack_rdata) begin
    word_before = word_seen;
    word_seen = {dut.u_csr.ack_tag, dut.u_csr.ack_rdata};
    word_changed_ps = now_ps();
  end

  // Number the core's acknowledge pulses. The synchronizer model numbers the same pulses as they
  // arrive and carries each number through its two stages beside the value.
  int ack_pulses = 0;

  always @(posedge dut.u_csr.ack) begin
    ack_pulses++;
  end

  // Judge every hclk edge where the synchronized acknowledge is high, the edges that can take the
  // word: the word must have been still for SETTLE_PS. At an edge where the slave takes the answer,
  // the acknowledge must also be the newest that the core raised, not one left over from an earlier
  // service. Signals are sampled before the edge updates them, and the word 1 ps after, so that a
  // change at the edge itself counts as 0 ps before it.
  bit     checking = 1'b0;
  int     edges = 0;
  int     takes = 0;
  int     violations = 0;
  int     left_over_takes = 0;
  longint closest_ps = -1;

  always @(posedge hclk) begin : judge
    logic   ack_seen;
    logic   take_seen;
    int     carried;
    int     newest;
    longint edge_ps;
    longint before_ps;
    ack_seen = dut.u_ahb.ack_sync;
    take_seen = dut.u_ahb.take;
    carried = dut.u_ahb.u_ack_sync.sync_pulse;
    newest = ack_pulses;
    edge_ps = now_ps();
    #0.001;
    if (checking && ack_seen === 1'b1) begin
      edges++;
      before_ps = edge_ps - word_changed_ps;
      if (closest_ps < 0 || before_ps < closest_ps) begin
        closest_ps = before_ps;
      end
      if (before_ps < SETTLE_PS) begin
        violations++;
        $display("handshake: violation at the hclk edge at %0.3f ns: tag and ack_rdata %h -> %h at %0.3f ns, %0d ps before the edge%s",
                 ns(edge_ps), word_before, word_seen, ns(word_changed_ps), before_ps,
                 take_seen === 1'b1 ? ", taken" : "");
      end
      if (take_seen === 1'b1) begin
        takes++;
        if (carried != newest) begin
          left_over_takes++;
          $display("handshake: answer taken at %0.3f ns on acknowledge pulse %0d while the core has raised pulse %0d",
                   ns(edge_ps), carried, newest);
        end
      end
    end
  end

  // Record every change of the request word at the slave, and judge every core edge that captures it:
  // the word must have been still for CAPTURE_SETTLE_PS. Signals are sampled before the edge updates
  // them, and the word 1 ps after, as above.
  longint request_changed_ps = -1000000;
  int     captures = 0;
  int     capture_violations = 0;
  longint capture_closest_ps = -1;

  always @(dut.u_ahb.req_tag or dut.u_ahb.req_address or dut.u_ahb.req_write or dut.u_ahb.req_wdata) begin
    request_changed_ps = now_ps();
  end

  always @(posedge clk) begin : judge_capture
    logic   capture_seen;
    longint edge_ps;
    longint before_ps;
    capture_seen = dut.u_csr.access_q === 2'd1 && dut.u_csr.req_sync === 1'b1;
    edge_ps = now_ps();
    #0.001;
    if (checking && capture_seen) begin
      captures++;
      before_ps = edge_ps - request_changed_ps;
      if (capture_closest_ps < 0 || before_ps < capture_closest_ps) begin
        capture_closest_ps = before_ps;
      end
      if (before_ps < CAPTURE_SETTLE_PS) begin
        capture_violations++;
        $display("handshake: the core captured the request at %0.3f ns, %0d ps after the slave changed its word",
                 ns(edge_ps), before_ps);
      end
    end
  end

  // Core resets seen, for judging ERROR responses
  int     core_resets = 0;
  longint core_release_ps = -1000000;
  int     errors_late = 0;
  int     errors_outside = 0;
  longint error_latest_ps = -1;

  always @(negedge rst_n) begin
    core_resets++;
  end

  always @(posedge rst_n) begin
    core_release_ps = now_ps();
  end

  // Judge an access that ended with ERROR. It may, if the core reset held it at its address phase or
  // met it before it ended; otherwise its address phase must lie within ERROR_WINDOW_PS after rst_n
  // last rose.
  task automatic judge_error(input longint address_ps, input bit held, input int resets_before,
                             input logic [11:0] address);
    longint after_ps;
    if (held || core_resets != resets_before) begin
      return;
    end
    errors_late++;
    after_ps = address_ps - core_release_ps;
    if (after_ps > error_latest_ps) begin
      error_latest_ps = after_ps;
    end
    if (after_ps > ERROR_WINDOW_PS) begin
      errors_outside++;
      $display("handshake: read of 0x%03h taken at %0.3f ns, %0d ps after rst_n rose, ended with ERROR",
               address, ns(address_ps), after_ps);
    end
  endtask

  // Read one register. An access still waiting after HANG_CYCLES is cut short and counted.
  int reads_okay = 0;
  int reads_error = 0;
  int hangs = 0;
  int wrong_words = 0;

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic okay);
    int     cycles;
    longint address_ps;
    bit     held;
    int     resets_before;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    address_ps = now_ps();
    held = rst_n !== 1'b1;
    resets_before = core_resets;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (ahb_hreadyout !== 1'b1 && cycles < HANG_CYCLES);
    data = ahb_hrdata;
    okay = ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0;
    if (ahb_hreadyout !== 1'b1) begin
      hangs++;
      $display("handshake: read of 0x%03h at %0.3f ns did not end in %0d hclk cycles", address, $realtime,
               HANG_CYCLES);
    end else if (okay) begin
      reads_okay++;
    end else begin
      reads_error++;
      judge_error(address_ps, held, resets_before, address);
    end
  endtask

  // Read the next register in turn and compare an OKAY answer with its value
  bit next_is_id = 1'b1;

  task automatic read_next(input bit judge_word, output logic okay);
    logic [11:0] address;
    logic [31:0] expected;
    logic [31:0] data;
    address = next_is_id ? ID_ADDRESS : DEVLOAD_ADDRESS;
    expected = next_is_id ? ID_VALUE : DEVLOAD_VALUE;
    next_is_id = !next_is_id;
    ahb_read(address, data, okay);
    if (okay && judge_word && data !== expected) begin
      wrong_words++;
      $display("handshake: read of 0x%03h ending at %0.3f ns gave %h with OKAY, expected %h", address, $realtime,
               data, expected);
    end
  endtask

  // Read until the core answers
  int stuck = 0;

  task automatic recover();
    logic okay;
    int   attempt;
    okay = 1'b0;
    for (attempt = 0; attempt < RECOVERY_READS && !okay; attempt++) begin
      read_next(1'b1, okay);
    end
    if (!okay) begin
      stuck++;
      $display("handshake: no OKAY answer in %0d reads up to %0.3f ns", RECOVERY_READS, $realtime);
    end
  endtask

  // Move the next hclk rising edge to offset_ps after a clk rising edge and wait for it
  task automatic set_phase(input int offset_ps);
    longint rise_ps;
    longint move_ps;
    @(negedge hclk);
    rise_ps = now_ps() + hclk_ps / 2;
    move_ps = ((offset_ps - (rise_ps - clk_rise_ps)) % clk_ps + clk_ps) % clk_ps;
    hclk_stretch = ns(move_ps);
    @(posedge hclk);
  endtask

  // One trial: a read whose address phase is taken one hclk period after this phase edge, and a reset
  // pulse starting start_ps from that address phase edge
  int core_trials = 0;
  int fabric_trials = 0;

  task automatic trial(input bit fabric, input int offset_ps, input int start_ps, input int width_ps);
    logic okay;
    set_phase(offset_ps);
    fork
      begin
        #(ns(hclk_ps + start_ps));
        if (fabric) begin
          hresetn = 1'b0;
          #(ns(width_ps)) hresetn = 1'b1;
        end else begin
          rst_n = 1'b0;
          #(ns(width_ps)) rst_n = 1'b1;
        end
      end
      begin
        read_next(!fabric, okay);
      end
    join
    if (fabric) begin
      fabric_trials++;
    end else begin
      core_trials++;
    end

    // Give the slave the three hclk edges after a fabric reset before the next transfer
    repeat (3) @(posedge hclk);
    recover();
  endtask

  // Back-to-back reads of a pipelined master: the address phase of each read is driven during the
  // data phase of the one before. An answer is judged only for a read whose address phase the slave
  // took out of reset and that no fabric reset met before it ended.
  int fabric_resets = 0;
  int burst_next = 0;

  always @(negedge hresetn) begin
    fabric_resets++;
  end

  task automatic burst_reads(input int count);
    int          issued;
    int          ended;
    int          cycles;
    bit          in_data;
    bit          data_judged;
    int          data_register;
    int          data_resets;
    longint      data_address_ps;
    bit          data_held;
    int          data_core_resets;
    int          address_register;
    logic [31:0] data;
    issued = 0;
    ended = 0;
    in_data = 1'b0;
    address_register = burst_next;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= burst_address[address_register];
    cycles = 0;
    while (ended < count && cycles < HANG_CYCLES) begin
      @(posedge hclk);
      cycles++;
      if (ahb_hreadyout === 1'b1) begin
        cycles = 0;
        if (in_data) begin
          // The data phase ends at this edge
          ended++;
          data = ahb_hrdata;
          if (ahb_hresp !== 1'b0) begin
            reads_error++;
            judge_error(data_address_ps, data_held, data_core_resets, burst_address[data_register]);
          end else begin
            reads_okay++;
            if (data_judged && data_resets == fabric_resets && data !== burst_value[data_register]) begin
              wrong_words++;
              $display("handshake: burst read of 0x%03h ending at %0.3f ns gave %h with OKAY, expected %h",
                       burst_address[data_register], $realtime, data, burst_value[data_register]);
            end
          end
        end
        in_data = 1'b0;
        if (issued < count) begin
          // The address phase is taken at this edge
          issued++;
          in_data = 1'b1;
          data_register = address_register;
          data_judged = dut.u_ahb.rst_n === 1'b1;
          data_resets = fabric_resets;
          data_address_ps = now_ps();
          data_held = rst_n !== 1'b1;
          data_core_resets = core_resets;
          address_register = (address_register + 1) % BURST_REGISTERS;
        end
        if (issued < count) begin
          ahb_haddr <= burst_address[address_register];
        end else begin
          ahb_hsel <= 1'b0;
          ahb_htrans <= 2'b00;
        end
      end
    end
    if (ended < count) begin
      hangs++;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      $display("handshake: burst read %0d of %0d at %0.3f ns did not end in %0d hclk cycles", ended + 1, count,
               $realtime, HANG_CYCLES);
    end
    burst_next = address_register;
  endtask

  // One burst trial: a run of reads starting one hclk period after this phase edge, and a fabric or
  // core reset pulse starting start_ps after the request of the first read rises
  int burst_trials = 0;
  int burst_core_trials = 0;

  task automatic burst_trial(input bit fabric, input int offset_ps, input int start_ps, input int width_ps);
    set_phase(offset_ps);
    fork
      begin
        @(posedge dut.u_ahb.req);
        #(ns(start_ps));
        if (fabric) begin
          hresetn = 1'b0;
          #(ns(width_ps)) hresetn = 1'b1;
        end else begin
          rst_n = 1'b0;
          #(ns(width_ps)) rst_n = 1'b1;
        end
      end
      begin
        burst_reads(BURST_READS);
      end
    join
    if (fabric) begin
      burst_trials++;
    end else begin
      burst_core_trials++;
    end
    repeat (3) @(posedge hclk);
    recover();
  endtask

  int group_trials;
  int group_edges;
  int group_violations;
  int group_left_over;
  int group_wrong;
  int group_captures;
  string part;
  int period_set;

  initial begin
    // The part to run: resets (core and fabric resets over single reads, rated periods) or burst
    // (short fabric resets over back-to-back reads, at the periods of +period_set)
    if (!$value$plusargs("part=%s", part)) begin
      part = "resets";
    end
    if (!$value$plusargs("period_set=%d", period_set)) begin
      period_set = 0;
    end
    if (part != "resets" && part != "burst" || period_set < 0 || period_set >= PERIOD_SETS) begin
      $display("handshake: unknown part %s or period set %0d", part, period_set);
      $display("HANDSHAKE FAIL");
      $finish;
    end
    if (part == "burst") begin
      clk_ps = clk_set_ps[period_set];
      hclk_ps = hclk_set_ps[period_set];
    end
    $display("handshake: part %s, clk %0d ps, hclk %0d ps, answer word must be still %0d ps before a taking edge",
             part, clk_ps, hclk_ps, SETTLE_PS);

    // Release the resets apart and read both registers once
    repeat (12) @(posedge clk);
    #0.3 rst_n = 1'b1;
    repeat (6) @(posedge hclk);
    #0.6 hresetn = 1'b1;
    repeat (3) @(posedge hclk);
    checking = 1'b1;
    recover();
    $display("handshake: both resets released, first reads done at %0.3f ns", $realtime);

    // Sweep core resets over a read
    for (int width = 0; part == "resets" && width < CORE_WIDTHS; width++) begin
      group_trials = core_trials;
      group_edges = edges;
      group_violations = violations;
      for (int step = 0; CORE_START_FIRST_PS + step * CORE_START_STEP_PS <= CORE_START_LAST_PS; step++) begin
        trial(1'b0, phase_ps[(step + width) % PHASES], CORE_START_FIRST_PS + step * CORE_START_STEP_PS,
              core_width_ps[width]);
      end
      $display("handshake: rst_n %0.1f ns wide, %0d starts: %0d edges checked, %0d violations, at %0.0f ns",
               ns(core_width_ps[width]), core_trials - group_trials, edges - group_edges,
               violations - group_violations, $realtime);
    end

    // Sweep short fabric resets over a read
    for (int width = 0; part == "resets" && width < FABRIC_WIDTHS; width++) begin
      group_trials = fabric_trials;
      group_edges = edges;
      group_violations = violations;
      for (int step = 0; FABRIC_START_FIRST_PS + step * FABRIC_START_STEP_PS <= FABRIC_START_LAST_PS; step++) begin
        trial(1'b1, phase_ps[(2 * step + width) % PHASES], FABRIC_START_FIRST_PS + step * FABRIC_START_STEP_PS,
              fabric_width_ps[width]);
      end
      $display("handshake: hresetn %0.1f ns wide, %0d starts: %0d edges checked, %0d violations, at %0.0f ns",
               ns(fabric_width_ps[width]), fabric_trials - group_trials, edges - group_edges,
               violations - group_violations, $realtime);
    end
    // Sweep short fabric resets over runs of back-to-back reads
    for (int width = 0; part == "burst" && width < BURST_WIDTHS; width++) begin
      group_trials = burst_trials;
      group_edges = edges;
      group_violations = violations;
      group_left_over = left_over_takes;
      for (int phase = 0; phase < BURST_PHASES; phase++) begin
        for (int start_ps = 0; start_ps <= BURST_START_LAST_PS; start_ps += BURST_START_STEP_PS) begin
          burst_trial(1'b1, phase * clk_ps / BURST_PHASES, start_ps, burst_width_ps[width]);
        end
      end
      $display("handshake: hresetn %0.1f ns wide over %0d-read runs, %0d trials: %0d edges checked, %0d violations, %0d answers taken on a left-over acknowledge, at %0.0f ns",
               ns(burst_width_ps[width]), BURST_READS, burst_trials - group_trials, edges - group_edges,
               violations - group_violations, left_over_takes - group_left_over, $realtime);
    end
    // Sweep short core resets over runs of back-to-back reads
    for (int width = 0; part == "burst" && width < BURST_CORE_WIDTHS; width++) begin
      group_trials = burst_core_trials;
      group_edges = edges;
      group_violations = violations;
      group_left_over = left_over_takes;
      group_wrong = wrong_words;
      group_captures = capture_violations;
      for (int phase = 0; phase < BURST_CORE_PHASES; phase++) begin
        for (int start_ps = 0; start_ps <= BURST_CORE_START_LAST_PS; start_ps += BURST_CORE_START_STEP_PS) begin
          burst_trial(1'b0, phase * clk_ps / BURST_CORE_PHASES, start_ps, burst_core_width_ps[width]);
        end
      end
      $display("handshake: rst_n %0.1f ns wide over %0d-read runs, %0d trials: %0d edges checked, %0d violations, %0d answers taken on a left-over acknowledge, %0d wrong words, %0d captures of a changing request, at %0.0f ns",
               ns(burst_core_width_ps[width]), BURST_READS, burst_core_trials - group_trials, edges - group_edges,
               violations - group_violations, left_over_takes - group_left_over, wrong_words - group_wrong,
               capture_violations - group_captures, $realtime);
    end
    checking = 1'b0;

    $display("handshake: %0d core reset trials, %0d fabric reset trials, %0d burst trials with a fabric reset, %0d with a core reset",
             core_trials, fabric_trials, burst_trials, burst_core_trials);
    $display("handshake: %0d reads OKAY, %0d ERROR, %0d not ended, %0d wrong words, %0d recoveries without an OKAY",
             reads_okay, reads_error, hangs, wrong_words, stuck);
    $display("handshake: %0d hclk edges checked with the acknowledge high, %0d violations, closest change %0d ps before an edge",
             edges, violations, closest_ps);
    $display("handshake: %0d answers taken, %0d on a left-over acknowledge", takes, left_over_takes);
    $display("handshake: %0d core captures of the request checked, %0d of a word changed less than %0d ps before, closest change %0d ps before",
             captures, capture_violations, CAPTURE_SETTLE_PS, capture_closest_ps);
    $display("handshake: %0d reads ended with ERROR that no core reset held or met, latest taken %0d ps after rst_n rose, %0d past %0d ps",
             errors_late, error_latest_ps, errors_outside, ERROR_WINDOW_PS);
    if (edges > 0 && takes > 0 && captures > 0 && violations == 0 && left_over_takes == 0 && hangs == 0 &&
        wrong_words == 0 && stuck == 0 && capture_violations == 0 && errors_outside == 0) begin
      $display("HANDSHAKE PASS");
    end else begin
      $display("HANDSHAKE FAIL");
    end
    $finish;
  end

endmodule
