// Sukhona-MTP testbench
module mtp_tb;
  import mtp_tb_pkg::*;

  localparam int UNKNOWN = 2;
  localparam int ON = 1;
  localparam int OFF = 0;

  // Outcomes of a read response
  localparam int OUT_VERSION_A = 0;
  localparam int OUT_VERSION_B = 1;
  localparam int OUT_LOCAL = 2;
  localparam int OUT_CUT_A = 3;
  localparam int OUT_CUT_B = 4;

  // Sustained stream of reads that the block answers itself
  localparam int LOCAL_STREAM_READS = 1200;
  localparam int LOCAL_WAIT_LIMIT = 500;

  // Counted cycles from acceptance to answer (answer_wait says which cycles count). A read alone
  // takes the 7 cycles that the specification allows to its command, the controller's delay (at most
  // 90 cycles in this bench) and 10 cycles more to beat 1 on the link, since it takes 17 cycles in
  // all with no delay. Ahead of it can be the 48 tracker entries, the 4 other requests between the
  // ports and the tracker, and the 8 younger row hits that the pick may prefer before it goes as the
  // oldest, each two cycles at its busiest port. That makes 7 + 90 + 10 + 2 x 60 = 227 cycles.
  localparam int ANSWER_WAIT_LIMIT = 227;

  // Clocks, resets and test pins
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Link
  logic m2s_req_valid;
  logic m2s_req_ready;
  logic [3:0] m2s_req_opcode;
  logic [1:0] m2s_req_meta_field;
  logic [1:0] m2s_req_meta_value;
  logic [15:0] m2s_req_tag;
  logic [45:0] m2s_req_address;
  logic m2s_rwd_valid;
  logic m2s_rwd_ready;
  logic [3:0] m2s_rwd_opcode;
  logic [1:0] m2s_rwd_meta_field;
  logic [1:0] m2s_rwd_meta_value;
  logic [15:0] m2s_rwd_tag;
  logic [45:0] m2s_rwd_address;
  logic [255:0] m2s_rwd_data;
  logic [31:0] m2s_rwd_byte_en;
  logic m2s_rwd_poison;
  logic m2s_rwd_beat;
  logic s2m_ndr_valid;
  logic s2m_ndr_ready;
  logic [2:0] s2m_ndr_opcode;
  logic [15:0] s2m_ndr_tag;
  logic [1:0] s2m_ndr_devload;
  logic s2m_drs_valid;
  logic s2m_drs_ready;
  logic [2:0] s2m_drs_opcode;
  logic [15:0] s2m_drs_tag;
  logic [255:0] s2m_drs_data;
  logic s2m_drs_poison;
  logic [1:0] s2m_drs_devload;
  logic s2m_drs_beat;

  // DRAM channels
  logic ch0_cmd_valid;
  logic ch0_cmd_ready;
  logic ch0_cmd_op;
  logic ch0_cmd_activate;
  logic [4:0] ch0_cmd_bank;
  logic [17:0] ch0_cmd_row;
  logic [4:0] ch0_cmd_column;
  logic [5:0] ch0_cmd_slot;
  logic [255:0] ch0_cmd_data;
  logic [31:0] ch0_cmd_byte_en;
  logic ch0_cmd_poison;
  logic ch0_cmd_last;
  logic ch0_rd_valid;
  logic ch0_rd_ready;
  logic [5:0] ch0_rd_slot;
  logic [255:0] ch0_rd_data;
  logic ch0_rd_poison;
  logic ch0_rd_beat;
  logic ch1_cmd_valid;
  logic ch1_cmd_ready;
  logic ch1_cmd_op;
  logic ch1_cmd_activate;
  logic [4:0] ch1_cmd_bank;
  logic [17:0] ch1_cmd_row;
  logic [4:0] ch1_cmd_column;
  logic [5:0] ch1_cmd_slot;
  logic [255:0] ch1_cmd_data;
  logic [31:0] ch1_cmd_byte_en;
  logic ch1_cmd_poison;
  logic ch1_cmd_last;
  logic ch1_rd_valid;
  logic ch1_rd_ready;
  logic [5:0] ch1_rd_slot;
  logic [255:0] ch1_rd_data;
  logic ch1_rd_poison;
  logic ch1_rd_beat;
  logic ch1_reset;

  // Power and configuration
  logic pwr_ch1_req;
  logic pwr_ch1_good;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  mtp dut (.*);

  // Single-slave bus: the slave's own ready closes the loop
  assign ahb_hready = ahb_hreadyout;

  // Run settings and clocks

  string test_name;
  longint unsigned seed;
  real period_ns;
  real fabric_period_ns;
  longint cycle;
  int errors;
  logic [63:0] random_state;

  initial begin
    period_ns = 1.111;
    fabric_period_ns = 2.5;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("hclk_period_ns=%f", fabric_period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start the fabric clock a third of a period late, so its edges drift against clk
  initial begin
    hclk = 1'b0;
    #(0.37);
    forever #(fabric_period_ns / 2.0) hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic chance(input int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int word = 0; word < 16; word++) line[word * 32 +: 32] = random32();
    return line;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %0t cycle %0d: %s", $time, cycle, message);
  endfunction

  // Bench knobs

  int req_gap_percent;
  int rwd_gap_percent;
  int beat_gap_percent;
  int ndr_ready_percent;
  int drs_ready_percent;
  logic drs_take_one_beat;
  int channel_ready_percent [2];
  logic channel_hold_low [2];
  int channel_held_limit [2];
  logic channel_refresh [2];
  int return_delay_min;
  int return_delay_max;
  logic ch1_dead;
  logic rail_cut;
  logic stray_return [2];
  logic duplicate_return [2];
  logic hold_returns [2];
  logic beat0_first [2];

  // DRAM controllers and the channel 1 regulator

  int dram_errors [2];
  int dram_commands [2];
  int dram_refreshes [2];
  int dram_activates [2];
  int dram_duplicates [2];
  int dram_returns_due [2];
  logic dram0_reset;
  logic dram1_reset;

  assign dram0_reset = rst_n !== 1'b1;
  assign dram1_reset = rst_n !== 1'b1 || ch1_reset !== 1'b0 || ch1_dead;

  mtp_dram_model #(.CHANNEL(0)) u_dram0 (
    .clk(clk), .reset(dram0_reset), .seed(seed ^ 64'hA5), .ready_percent(channel_ready_percent[0]),
    .hold_ready_low(channel_hold_low[0]), .held_limit(channel_held_limit[0]),
    .refresh_enable(channel_refresh[0]), .stray_return(stray_return[0]),
    .duplicate_return(duplicate_return[0]), .hold_returns(hold_returns[0]), .beat0_first(beat0_first[0]),
    .return_delay_min(return_delay_min), .return_delay_max(return_delay_max),
    .cmd_valid(ch0_cmd_valid), .cmd_ready(ch0_cmd_ready), .cmd_op(ch0_cmd_op),
    .cmd_activate(ch0_cmd_activate), .cmd_bank(ch0_cmd_bank), .cmd_row(ch0_cmd_row),
    .cmd_column(ch0_cmd_column), .cmd_slot(ch0_cmd_slot), .cmd_data(ch0_cmd_data),
    .cmd_byte_en(ch0_cmd_byte_en), .cmd_poison(ch0_cmd_poison), .cmd_last(ch0_cmd_last),
    .rd_valid(ch0_rd_valid), .rd_ready(ch0_rd_ready), .rd_slot(ch0_rd_slot), .rd_data(ch0_rd_data),
    .rd_poison(ch0_rd_poison), .rd_beat(ch0_rd_beat), .errors(dram_errors[0]),
    .commands(dram_commands[0]), .activates(dram_activates[0]), .refreshes(dram_refreshes[0]),
    .duplicates(dram_duplicates[0]), .returns_due(dram_returns_due[0])
  );

  mtp_dram_model #(.CHANNEL(1)) u_dram1 (
    .clk(clk), .reset(dram1_reset), .seed(seed ^ 64'h5A00), .ready_percent(channel_ready_percent[1]),
    .hold_ready_low(channel_hold_low[1]), .held_limit(channel_held_limit[1]),
    .refresh_enable(channel_refresh[1]), .stray_return(stray_return[1]),
    .duplicate_return(duplicate_return[1]), .hold_returns(hold_returns[1]), .beat0_first(beat0_first[1]),
    .return_delay_min(return_delay_min), .return_delay_max(return_delay_max),
    .cmd_valid(ch1_cmd_valid), .cmd_ready(ch1_cmd_ready), .cmd_op(ch1_cmd_op),
    .cmd_activate(ch1_cmd_activate), .cmd_bank(ch1_cmd_bank), .cmd_row(ch1_cmd_row),
    .cmd_column(ch1_cmd_column), .cmd_slot(ch1_cmd_slot), .cmd_data(ch1_cmd_data),
    .cmd_byte_en(ch1_cmd_byte_en), .cmd_poison(ch1_cmd_poison), .cmd_last(ch1_cmd_last),
    .rd_valid(ch1_rd_valid), .rd_ready(ch1_rd_ready), .rd_slot(ch1_rd_slot), .rd_data(ch1_rd_data),
    .rd_poison(ch1_rd_poison), .rd_beat(ch1_rd_beat), .errors(dram_errors[1]),
    .commands(dram_commands[1]), .activates(dram_activates[1]), .refreshes(dram_refreshes[1]),
    .duplicates(dram_duplicates[1]), .returns_due(dram_returns_due[1])
  );

  // Raise power-good a set number of cycles after the request (never for an absent DIMM), and drop
  // it at once on a cut. When the request falls, power-good falls after good_hold_cycles; a request
  // back within that time finds the rail still up.
  int good_delay;
  int good_delay_cycles;
  logic good_never;
  int good_hold_cycles;
  int good_low_count;

  always @(posedge clk or posedge rail_cut) begin : regulator
    if (rail_cut) begin
      pwr_ch1_good <= 1'b0;
      good_delay <= 0;
    end else if (pwr_ch1_req === 1'b1) begin
      good_low_count <= 0;
      if (good_delay < good_delay_cycles - 1) good_delay <= good_delay + 1;
      else if (!good_never) pwr_ch1_good <= 1'b1;
    end else if (pwr_ch1_good === 1'b1 && good_low_count < good_hold_cycles) begin
      good_low_count <= good_low_count + 1;
    end else begin
      good_delay <= 0;
      good_low_count <= 0;
      pwr_ch1_good <= 1'b0;
    end
  end

  // Register shadows, as the bench last wrote them

  hdm_range_t shadow_ranges [4];
  logic ch1_enable_shadow;
  logic [23:0] devload_shadow;
  longint devload_stable_from;
  logic ch1_ctrl_write_busy;
  logic devload_write_busy;

  function automatic void reset_shadows();
    for (int index = 0; index < 4; index++) shadow_ranges[index] = '0;
    ch1_enable_shadow = 1'b1;
    devload_shadow = DEVLOAD_RESET[23:0];
    devload_stable_from = cycle + 16;
  endfunction

  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] value);
    int index;
    index = (address - 12'h100) >> 4;
    if (address == REG_CH1_CTRL) ch1_enable_shadow = value[0];
    if (address == REG_DEVLOAD) begin
      devload_shadow = value[23:0];
      devload_stable_from = cycle + 16;
    end
    if (address >= 12'h100 && address < 12'h140) begin
      case (address[3:0])
        4'h0: shadow_ranges[index].base = value[23:0];
        4'h4: shadow_ranges[index].limit = value[23:0];
        4'h8: shadow_ranges[index].control = {value[8], 3'b000, value[4:0]};
        4'hC: shadow_ranges[index].dpa = value[5:0];
        default: ;
      endcase
    end
  endfunction

  // Channel 1 availability as the bench knows it. A change passes through UNKNOWN for 8 cycles,
  // which covers the synchronizer and the pipeline between the port and the tracker. A request
  // accepted while CH1_CTRL is being written may go either way, but once a write of 0 has ended,
  // every later request decodes with the channel unavailable, so OFF holds at once. The channel
  // stays unavailable after that write until it has been off (ch1_reset high), even if enable
  // is set again during GOING_OFF.

  int ch1_mode;
  int ch1_raw_mode;
  int ch1_settle;
  int ch1_epoch;
  logic ch1_wait_off;

  always @(posedge clk) begin : ch1_mode_tracker
    int raw;
    if (ch1_reset === 1'b1) ch1_wait_off = 1'b0;
    if (ch1_ctrl_write_busy) raw = UNKNOWN;
    else if (pwr_ch1_good === 1'b1 && ch1_reset === 1'b0 && ch1_enable_shadow && !ch1_wait_off && rst_n === 1'b1
             && !rail_cut)
      raw = ON;
    else raw = OFF;
    if (raw == OFF && ch1_raw_mode == UNKNOWN && !ch1_enable_shadow) begin
      forget_channel_one();
      ch1_raw_mode = raw;
      ch1_settle = 0;
      ch1_mode = OFF;
      ch1_epoch++;
    end else if (raw != ch1_raw_mode) begin
      if (raw == OFF) forget_channel_one();
      ch1_raw_mode = raw;
      ch1_settle = 8;
      if (ch1_mode != UNKNOWN) begin
        ch1_mode = UNKNOWN;
        ch1_epoch++;
      end
    end else if (ch1_settle > 0) begin
      ch1_settle--;
      if (ch1_settle == 0 && raw != UNKNOWN) begin
        ch1_mode = raw;
        ch1_epoch++;
      end
    end
  end

  // Reference lines. Each write makes a new version of its line, and a read remembers the
  // version it must return.

  logic [511:0] version_data [$];
  logic version_poison [$];
  logic version_unknown [$];
  logic version_complete [$];
  logic [511:0] version_write_data [$];
  logic [63:0] version_write_byte_en [$];
  logic version_write_poison [$];
  int line_version [logic [28:0]];

  function automatic int add_version(input logic [511:0] data, input logic poison, input logic unknown,
                                     input logic complete);
    version_data.push_back(data);
    version_poison.push_back(poison);
    version_unknown.push_back(unknown);
    version_complete.push_back(complete);
    version_write_data.push_back('0);
    version_write_byte_en.push_back('0);
    version_write_poison.push_back(1'b0);
    return version_data.size() - 1;
  endfunction

  function automatic int current_version(input logic channel, input logic [27:0] cla);
    if (!line_version.exists({channel, cla}))
      line_version[{channel, cla}] = add_version(line_pattern(channel, cla), 1'b0, 1'b0, 1'b1);
    return line_version[{channel, cla}];
  endfunction

  function automatic void forget_line(input logic channel, input logic [27:0] cla);
    line_version[{channel, cla}] = add_version('0, 1'b0, 1'b1, 1'b1);
  endfunction

  // Channel 1 contents are lost whenever its rail may go down
  function automatic void forget_channel_one();
    foreach (line_version[key]) begin
      if (key[28]) line_version[key] = add_version('0, 1'b0, 1'b1, 1'b1);
    end
  endfunction

  // Requests in flight, by tag

  logic tag_active [65536];
  logic tag_done [65536];
  logic tag_read [65536];
  logic tag_dram [65536];
  logic tag_write [65536];
  logic tag_rwd [65536];
  logic tag_channel [65536];
  logic [27:0] tag_cla [65536];
  longint tag_cycle [65536];
  longint tag_sequence [65536];
  int tag_epoch [65536];
  logic tag_uncertain [65536];
  logic tag_force_local [65536];
  logic tag_force_dram [65536];
  logic tag_loose_data [65536];
  logic tag_cmd_seen [65536];
  int tag_latency [65536];
  int tag_version_a [65536];
  int tag_version_b [65536];
  logic [4:0] tag_outcomes [65536];
  logic [15:0] tag_next;
  longint sequence_next;
  int active_tags [$];

  // Answer waits, and the older requests to the same line still outstanding
  int tag_counted_wait [65536];
  int tag_ahead [65536];
  logic [45:0] tag_address [65536];
  logic tag_late [65536];

  // Counters
  longint accepted_total;
  longint released_total;
  int requests_accepted;
  int responses_checked;
  int same_line_pairs;
  int local_reads;
  int commands_matched;
  int outcome_counts [5];

  function automatic logic certain(input int tag);
    if (tag_force_local[tag] || tag_force_dram[tag]) return 1'b1;
    if (tag_channel[tag] == 1'b0) return 1'b1;
    return !tag_uncertain[tag] && tag_epoch[tag] == ch1_epoch;
  endfunction

  function automatic void drop_active(input int tag);
    foreach (active_tags[index]) begin
      if (active_tags[index] == tag) begin
        active_tags.delete(index);
        break;
      end
    end
  endfunction

  // Record a request at the edge that accepted it (a write's beat 0)
  function automatic void accept(input request_t item);
    int tag;
    logic [29:0] decoded;
    logic hit;
    logic channel;
    logic [27:0] cla;
    logic local_ch1;
    logic [63:0] byte_en;
    logic [511:0] mask;
    int old_version;
    int new_version;
    int other;
    tag = int'(item.tag);
    decoded = hdm_decode(item.address, shadow_ranges);
    hit = decoded[29];
    channel = hit ? decoded[28] : 1'b0;
    cla = hit ? decoded[27:0] : 28'd0;
    if (tag_active[tag]) fail($sformatf("bench reused tag 0x%04h", tag));

    // Count the older requests to the line. Of a Req and RwD pair taken in one edge, either may go
    // first, so each counts the other.
    tag_ahead[tag] = 0;
    foreach (active_tags[index]) begin
      other = active_tags[index];
      if (tag_channel[other] == channel && tag_cla[other] == cla) begin
        tag_ahead[tag]++;
        if (tag_cycle[other] == cycle) tag_ahead[other]++;
      end
    end
    tag_active[tag] = 1'b1;
    tag_done[tag] = 1'b0;
    active_tags.push_back(tag);
    tag_cycle[tag] = cycle;
    tag_sequence[tag] = sequence_next++;
    tag_counted_wait[tag] = 0;
    tag_address[tag] = item.address;
    tag_late[tag] = 1'b0;
    tag_channel[tag] = channel;
    tag_cla[tag] = cla;
    tag_epoch[tag] = ch1_epoch;
    tag_uncertain[tag] = hit && channel && ch1_mode == UNKNOWN;
    tag_force_local[tag] = 1'b0;
    tag_force_dram[tag] = 1'b0;
    tag_loose_data[tag] = item.write && item.beat_flip != 2'b00;
    tag_cmd_seen[tag] = 1'b0;
    tag_latency[tag] = -1;
    tag_version_a[tag] = -1;
    tag_version_b[tag] = -1;
    tag_read[tag] = 1'b0;
    tag_dram[tag] = 1'b0;
    tag_write[tag] = 1'b0;
    tag_rwd[tag] = item.write;
    local_ch1 = hit && channel && ch1_mode == OFF;
    accepted_total++;
    requests_accepted++;
    if (!item.write) begin
      if (item.opcode == MEM_RD || item.opcode == MEM_RD_DATA) begin
        tag_read[tag] = 1'b1;
        tag_dram[tag] = hit && !local_ch1;
        if (tag_dram[tag]) tag_version_a[tag] = current_version(channel, cla);
        tag_outcomes[tag] = tag_dram[tag] ? 5'b00001 : 5'b00100;
        if (!tag_dram[tag]) local_reads++;
      end
    end else if (item.opcode == MEM_WR || item.opcode == MEM_WR_PTL) begin
      if (hit && !local_ch1) begin
        tag_dram[tag] = 1'b1;
        tag_write[tag] = 1'b1;
        byte_en = item.opcode == MEM_WR ? '1 : item.byte_en;
        mask = byte_mask(byte_en);
        old_version = current_version(channel, cla);
        new_version = add_version((version_data[old_version] & ~mask) | (item.data & mask),
                                  (&byte_en) ? |item.poison : (version_poison[old_version] | (|item.poison)),
                                  tag_uncertain[tag] || tag_loose_data[tag]
                                  || (version_unknown[old_version] && !(&byte_en)), 1'b0);
        version_write_data[new_version] = item.data;
        version_write_byte_en[new_version] = byte_en;
        version_write_poison[new_version] = |item.poison;
        line_version[{channel, cla}] = new_version;
        tag_version_a[tag] = new_version;
      end
    end
  endfunction

  // Beat 1 of a write has been taken
  function automatic void complete_write(input int tag);
    if (tag_active[tag] && tag_write[tag]) version_complete[tag_version_a[tag]] = 1'b1;
  endfunction

  function automatic string kind_name(input logic write);
    string name;
    if (write) name = "write";
    else name = "read";
    return name;
  endfunction

  function automatic string request_name(input int tag);
    string name;
    if (tag_read[tag]) name = "read";
    else if (tag_write[tag]) name = "write";
    else name = "no-data";
    return name;
  endfunction

  function automatic string port_name(input int tag);
    return tag_rwd[tag] ? "RwD" : "Req";
  endfunction

  // A response may start only once every older request to its line has been answered
  function automatic void check_line_order(input int tag, input string kind);
    int other;
    foreach (active_tags[index]) begin
      other = active_tags[index];
      if (other != tag && tag_channel[other] == tag_channel[tag] && tag_cla[other] == tag_cla[tag]
          && tag_sequence[other] < tag_sequence[tag] && tag_cycle[other] != tag_cycle[tag] && certain(other)
          && certain(tag))
        fail($sformatf("%s for tag 0x%04h (%s, accepted at cycle %0d) before older tag 0x%04h (%s, cycle %0d) to the same line was answered",
                       kind, tag, port_name(tag), tag_cycle[tag], other, port_name(other), tag_cycle[other]));
    end
  endfunction

  // Longest answer wait of each request kind
  localparam int WAIT_KINDS = 6;
  int kind_answers [WAIT_KINDS];
  int longest_wait [WAIT_KINDS];
  int longest_counted_wait [WAIT_KINDS];
  int longest_counted_tag [WAIT_KINDS];

  function automatic int wait_kind(input int tag);
    if (tag_read[tag] && tag_dram[tag] && !tag_force_local[tag]) return tag_channel[tag] ? 1 : 0;
    if (tag_read[tag]) return 2;
    if (tag_write[tag]) return tag_channel[tag] ? 4 : 3;
    return 5;
  endfunction

  function automatic string wait_kind_name(input int kind);
    case (kind)
      0: return "ch0 read";
      1: return "ch1 read";
      2: return "local read";
      3: return "ch0 write";
      4: return "ch1 write";
      default: return "no-data";
    endcase
  endfunction

  function automatic void record_wait(input int tag);
    int kind;
    int waited;
    kind = wait_kind(tag);
    waited = int'(cycle - tag_cycle[tag]);
    kind_answers[kind]++;
    if (waited > longest_wait[kind]) longest_wait[kind] = waited;
    if (tag_counted_wait[tag] > longest_counted_wait[kind]) begin
      longest_counted_wait[kind] = tag_counted_wait[tag];
      longest_counted_tag[kind] = tag;
    end
  endfunction

  function automatic void release_tag(input int tag);
    int other;
    record_wait(tag);
    foreach (active_tags[index]) begin
      other = active_tags[index];
      if (other != tag && tag_channel[other] == tag_channel[tag] && tag_cla[other] == tag_cla[tag] && tag_ahead[other] > 0
          && (tag_sequence[other] > tag_sequence[tag] || tag_cycle[other] == tag_cycle[tag]))
        tag_ahead[other]--;
    end
    tag_active[tag] = 1'b0;
    tag_done[tag] = 1'b1;
    drop_active(tag);
    released_total++;
    responses_checked++;
  endfunction

  // Drop every request without response, as a core reset does
  function automatic void scoreboard_reset();
    foreach (active_tags[index]) begin
      int tag;
      tag = active_tags[index];
      if (tag_write[tag]) forget_line(tag_channel[tag], tag_cla[tag]);
      tag_active[tag] = 1'b0;
      tag_done[tag] = 1'b1;
    end
    active_tags.delete();
    accepted_total = 0;
    released_total = 0;
  endfunction

  // Link driver

  request_t req_queue [$];
  request_t rwd_queue [$];
  request_t req_item;
  request_t rwd_item;
  logic req_loaded;
  logic rwd_loaded;
  int req_delay;
  int rwd_delay;
  logic rwd_second;
  longint rwd_second_offered;
  int beat_one_wait_max;
  longint first_accept_edge;
  longint reset_release_edge;

  task automatic present_req();
    m2s_req_valid <= 1'b1;
    m2s_req_opcode <= req_item.opcode;
    m2s_req_tag <= req_item.tag;
    m2s_req_address <= req_item.address;
    m2s_req_meta_field <= random32();
    m2s_req_meta_value <= random32();
  endtask

  task automatic present_rwd(input logic beat);
    m2s_rwd_valid <= 1'b1;
    m2s_rwd_opcode <= rwd_item.opcode;
    m2s_rwd_tag <= rwd_item.tag;
    m2s_rwd_address <= rwd_item.address;
    m2s_rwd_meta_field <= random32();
    m2s_rwd_meta_value <= random32();
    m2s_rwd_beat <= beat ^ rwd_item.beat_flip[beat];
    m2s_rwd_data <= beat ? rwd_item.data[511:256] : rwd_item.data[255:0];
    m2s_rwd_byte_en <= beat ? rwd_item.byte_en[63:32] : rwd_item.byte_en[31:0];
    m2s_rwd_poison <= rwd_item.poison[beat];
  endtask

  always @(posedge clk) begin : link_driver
    logic req_fire;
    logic rwd_fire;
    logic rwd_header;
    int req_tag;
    int rwd_tag;
    logic [29:0] req_key;
    logic [29:0] rwd_key;
    int version_before;
    req_fire = m2s_req_valid === 1'b1 && m2s_req_ready === 1'b1;
    rwd_fire = m2s_rwd_valid === 1'b1 && m2s_rwd_ready === 1'b1;
    if (rst_n !== 1'b1) begin
      if (req_fire || rwd_fire) fail("link transfer taken while rst_n is low");
      req_fire = 1'b0;
      rwd_fire = 1'b0;
      // Abandon a write split by the reset and keep the next item offered
      if (rwd_second) begin
        rwd_second = 1'b0;
        rwd_loaded = 1'b0;
        m2s_rwd_valid <= 1'b0;
      end
    end
    rwd_header = rwd_fire && !rwd_second;
    if ((req_fire || rwd_header) && first_accept_edge < 0) first_accept_edge = cycle;

    // Record acceptances. A read and a write to one line in one edge may see either version.
    if (req_fire && rwd_header) begin
      req_key = hdm_decode(req_item.address, shadow_ranges);
      rwd_key = hdm_decode(rwd_item.address, shadow_ranges);
      version_before = -1;
      if (req_key[29] && req_key == rwd_key) begin
        version_before = current_version(req_key[28], req_key[27:0]);
        same_line_pairs++;
      end
      accept(rwd_item);
      accept(req_item);
      req_tag = int'(req_item.tag);
      rwd_tag = int'(rwd_item.tag);
      if (version_before >= 0 && tag_read[req_tag] && tag_dram[req_tag] && tag_write[rwd_tag]) begin
        tag_version_b[req_tag] = version_before;
        tag_outcomes[req_tag] = tag_outcomes[req_tag] | 5'b00010;
      end
    end else begin
      if (rwd_header) accept(rwd_item);
      if (req_fire) accept(req_item);
    end
    if (rwd_fire && rwd_second) begin
      complete_write(int'(rwd_item.tag));
      if (cycle - rwd_second_offered > beat_one_wait_max) beat_one_wait_max = int'(cycle - rwd_second_offered);
    end

    // Next Req item
    if (req_fire) begin
      req_loaded = 1'b0;
      m2s_req_valid <= 1'b0;
    end
    if (!req_loaded && req_queue.size() > 0) begin
      req_item = req_queue.pop_front();
      req_loaded = 1'b1;
      req_delay = int'(req_item.lead_gap) + (chance(req_gap_percent) ? random_range(1, 4) : 0);
    end
    if (req_loaded && (req_fire || m2s_req_valid !== 1'b1)) begin
      if (req_delay == 0) present_req();
      else req_delay--;
    end

    // Next RwD beat
    if (rwd_fire) begin
      m2s_rwd_valid <= 1'b0;
      if (!rwd_second) begin
        rwd_second = 1'b1;
        rwd_delay = int'(rwd_item.beat_gap) + (chance(beat_gap_percent) ? random_range(1, 8) : 0);
      end else begin
        rwd_second = 1'b0;
        rwd_loaded = 1'b0;
      end
    end
    if (!rwd_loaded && rwd_queue.size() > 0) begin
      rwd_item = rwd_queue.pop_front();
      rwd_loaded = 1'b1;
      rwd_second = 1'b0;
      rwd_delay = int'(rwd_item.lead_gap) + (chance(rwd_gap_percent) ? random_range(1, 4) : 0);
    end
    if (rwd_loaded && (rwd_fire || m2s_rwd_valid !== 1'b1)) begin
      if (rwd_delay == 0) begin
        present_rwd(rwd_second);
        if (rwd_second) rwd_second_offered = cycle + 1;
      end else begin
        rwd_delay--;
      end
    end
  end

  // Occupancy bounds for DevLoad. After edge e the tracker holds between A - R - 5 and A - R
  // requests, where A counts acceptances and R releases up to e. The port registers, skid buffers
  // and decode register hold at most five requests ahead of the tracker.

  int occupancy_history [16];
  int devload_low [2];
  int devload_high [2];
  logic devload_known [2];
  int devload_checks;

  always @(posedge clk) begin : occupancy_count
    occupancy_history[cycle % 16] <= int'(accepted_total - released_total);
  end

  // Occupancy bounds of a response first offered at this edge
  function automatic void devload_window(input int port);
    int low;
    int high;
    low = 1 << 30;
    high = -1;
    if (cycle < 16) begin
      devload_known[port] = 1'b0;
      return;
    end
    for (longint past = cycle - 5; past <= cycle - 1; past++) begin
      if (occupancy_history[past % 16] < low) low = occupancy_history[past % 16];
      if (occupancy_history[past % 16] > high) high = occupancy_history[past % 16];
    end
    devload_low[port] = low - 5 < 0 ? 0 : low - 5;
    devload_high[port] = high;
    devload_known[port] = cycle >= devload_stable_from && !devload_write_busy;
  endfunction

  function automatic void check_devload(input int port, input logic [1:0] devload, input int tag);
    logic [1:0] lowest;
    logic [1:0] highest;
    if (!devload_known[port]) return;
    lowest = devload_code(devload_low[port], devload_shadow);
    highest = devload_code(devload_high[port], devload_shadow);
    devload_checks++;
    if (devload < lowest || devload > highest)
      fail($sformatf("%s tag 0x%04h DevLoad %0d, occupancy between %0d and %0d gives %0d to %0d",
                     port == 0 ? "NDR" : "DRS", tag, devload, devload_low[port], devload_high[port],
                     lowest, highest));
  endfunction

  // Responses

  logic ndr_offered;
  logic drs_offered;
  int channel1_beats0;
  int drs_open_tag;
  logic [1:0] last_ndr_devload;

  function automatic void check_ndr();
    int tag;
    tag = int'(s2m_ndr_tag);
    last_ndr_devload = s2m_ndr_devload;
    if (s2m_ndr_opcode !== 3'b000) fail($sformatf("NDR tag 0x%04h opcode %0b, not Cmp", tag, s2m_ndr_opcode));
    if (!tag_active[tag]) begin
      fail($sformatf("NDR for tag 0x%04h, which is %s", tag, tag_done[tag] ? "already answered or dropped" : "not outstanding"));
      return;
    end
    if (tag_read[tag]) fail($sformatf("NDR for read tag 0x%04h", tag));
    if (tag_write[tag] && certain(tag) && !tag_cmd_seen[tag])
      fail($sformatf("NDR for write tag 0x%04h before its last command transfer", tag));
    check_line_order(tag, "NDR");
    check_devload(0, s2m_ndr_devload, tag);
    release_tag(tag);
  endfunction

  // Narrow the possible outcomes of a read with one beat
  function automatic logic [4:0] beat_outcomes(input int tag, input logic beat, input logic [255:0] data,
                                               input logic poison);
    logic [4:0] fits;
    int version;
    fits = '0;
    for (int index = 0; index < 2; index++) begin
      version = index == 0 ? tag_version_a[tag] : tag_version_b[tag];
      if (version >= 0) begin
        if (version_unknown[version]) begin
          fits[index] = 1'b1;
          fits[index + 3] = 1'b1;
        end else if (version_complete[version]) begin
          if ((beat ? version_data[version][511:256] : version_data[version][255:0]) === data
              && version_poison[version] === poison) fits[index] = 1'b1;
          if (beat == 1'b0) fits[index + 3] = fits[index];
          else fits[index + 3] = poison === 1'b1;
        end
      end
    end
    fits[OUT_LOCAL] = poison === 1'b1 && data === '0;
    return fits;
  endfunction

  function automatic void check_drs();
    int tag;
    logic [4:0] allowed;
    logic [4:0] fits;
    int version;
    tag = int'(s2m_drs_tag);
    if (s2m_drs_opcode !== 3'b000) fail($sformatf("DRS tag 0x%04h opcode %0b, not MemData", tag, s2m_drs_opcode));
    if (s2m_drs_beat == 1'b0) begin
      if (drs_open_tag >= 0) fail($sformatf("DRS beat 0 of tag 0x%04h before beat 1 of tag 0x%04h", tag, drs_open_tag));
      drs_open_tag = tag;
    end else begin
      if (drs_open_tag != tag) fail($sformatf("DRS beat 1 of tag 0x%04h without its beat 0", tag));
      drs_open_tag = -1;
    end
    if (!tag_active[tag]) begin
      fail($sformatf("DRS for tag 0x%04h, which is %s", tag, tag_done[tag] ? "already answered or dropped" : "not outstanding"));
      return;
    end
    if (!tag_read[tag]) begin
      fail($sformatf("DRS for tag 0x%04h, which expects an NDR", tag));
      return;
    end

    // Outcomes allowed before any beat
    if (s2m_drs_beat == 1'b0) begin
      if (tag_force_local[tag]) allowed = 5'b00100;
      else if (!tag_dram[tag]) allowed = 5'b00100;
      else if (certain(tag)) allowed = tag_version_b[tag] >= 0 ? 5'b00011 : 5'b00001;
      else allowed = tag_version_b[tag] >= 0 ? 5'b11111 : 5'b01101;
      if (tag_dram[tag] && certain(tag) && !tag_force_local[tag] && !tag_cmd_seen[tag])
        fail($sformatf("DRS for read tag 0x%04h before its read command", tag));
      check_line_order(tag, "DRS");
    end else begin
      allowed = tag_outcomes[tag];
      // A rail loss between the beats may still cut the line
      if (!certain(tag) && tag_dram[tag]) allowed = allowed | {allowed[OUT_VERSION_B], allowed[OUT_VERSION_A], 3'b000};
    end
    fits = beat_outcomes(tag, s2m_drs_beat, s2m_drs_data, s2m_drs_poison) & allowed;
    if (fits == '0) begin
      version = tag_version_a[tag];
      if (allowed == 5'b00100 || version < 0)
        fail($sformatf("DRS beat %0d tag 0x%04h: expected poisoned zero data, got poison %0b data %0h",
                       s2m_drs_beat, tag, s2m_drs_poison, s2m_drs_data));
      else if (!version_complete[version])
        fail($sformatf("DRS beat %0d tag 0x%04h returned before beat 1 of the write it must see", s2m_drs_beat, tag));
      else
        fail($sformatf("DRS beat %0d tag 0x%04h line ch%0d CLA 0x%07h: expected poison %0b data %0h, got poison %0b data %0h (allowed outcomes %05b)",
                       s2m_drs_beat, tag, tag_channel[tag], tag_cla[tag], version_poison[version],
                       s2m_drs_beat ? version_data[version][511:256] : version_data[version][255:0],
                       s2m_drs_poison, s2m_drs_data, allowed));
    end
    tag_outcomes[tag] = fits == '0 ? allowed : fits;
    if (s2m_drs_beat == 1'b1 && fits != '0 && !certain(tag) && tag_dram[tag]) begin
      for (int index = 0; index < 5; index++) begin
        if (fits[index]) begin
          outcome_counts[index]++;
          break;
        end
      end
    end
    check_devload(1, s2m_drs_devload, tag);
    if (s2m_drs_beat == 1'b0 && tag_channel[tag] && tag_dram[tag]) channel1_beats0++;
    if (s2m_drs_beat == 1'b1) release_tag(tag);
  endfunction

  always @(posedge clk) begin : response_monitor
    logic ndr_fire;
    logic drs_fire;
    ndr_fire = s2m_ndr_valid === 1'b1 && s2m_ndr_ready === 1'b1;
    drs_fire = s2m_drs_valid === 1'b1 && s2m_drs_ready === 1'b1;
    if (rst_n !== 1'b1) begin
      if (ndr_fire || drs_fire) fail("response transfer while rst_n is low");
      ndr_offered = 1'b0;
      drs_offered = 1'b0;
      drs_open_tag = -1;
    end else begin
      // Window for DevLoad where a response is first offered
      if (s2m_ndr_valid === 1'b1 && !ndr_offered) devload_window(0);
      if (s2m_drs_valid === 1'b1 && !drs_offered) devload_window(1);
      if (ndr_fire) check_ndr();
      if (drs_fire) check_drs();
      ndr_offered = s2m_ndr_valid === 1'b1 && !ndr_fire;
      drs_offered = s2m_drs_valid === 1'b1 && !drs_fire;
    end

    s2m_ndr_ready <= chance(ndr_ready_percent);
    if (drs_take_one_beat) begin
      // Take lines until one beat 0 of a channel 1 line has gone, then hold its beat 1
      if (drs_fire && s2m_drs_beat == 1'b0 && tag_channel[int'(s2m_drs_tag)] && tag_dram[int'(s2m_drs_tag)]) begin
        drs_take_one_beat = 1'b0;
        s2m_drs_ready <= 1'b0;
      end else begin
        s2m_drs_ready <= s2m_drs_valid === 1'b1 && !(s2m_drs_beat == 1'b1 && tag_channel[int'(s2m_drs_tag)]
                         && tag_dram[int'(s2m_drs_tag)]);
      end
    end else begin
      s2m_drs_ready <= chance(drs_ready_percent);
    end
  end

  // A cycle counts toward a request's wait unless something outside holds the block (a response or
  // command offered and refused, beat 1 of a write not yet offered, read returns held by a
  // controller, channel 1 powering up or changing state), or the request or one ahead of it in the
  // tracker's arrival order still waits for an older request to its own line
  logic outside_hold;
  logic behind_line;
  int late_messages;

  always @(posedge clk) begin : answer_wait
    int tag;
    outside_hold = rst_n !== 1'b1
                   || (s2m_ndr_valid === 1'b1 && s2m_ndr_ready !== 1'b1)
                   || (s2m_drs_valid === 1'b1 && s2m_drs_ready !== 1'b1)
                   || (ch0_cmd_valid === 1'b1 && ch0_cmd_ready !== 1'b1)
                   || (ch1_cmd_valid === 1'b1 && ch1_cmd_ready !== 1'b1)
                   || (rwd_second && m2s_rwd_valid !== 1'b1)
                   || (hold_returns[0] && dram_returns_due[0] > 0)
                   || (hold_returns[1] && dram_returns_due[1] > 0)
                   || ch1_mode == UNKNOWN || (pwr_ch1_req === 1'b1 && ch1_reset === 1'b1);
    behind_line = 1'b0;
    foreach (active_tags[index]) begin
      tag = active_tags[index];
      if (tag_ahead[tag] > 0) behind_line = 1'b1;
      if (!outside_hold && !behind_line) tag_counted_wait[tag]++;
      if (tag_counted_wait[tag] > ANSWER_WAIT_LIMIT && !tag_late[tag]) begin
        tag_late[tag] = 1'b1;
        if (late_messages < 10)
          fail($sformatf("%s tag 0x%04h (%s, ch%0d CLA 0x%07h, address 0x%012h) unanswered %0d cycles after its acceptance at cycle %0d, %0d of them counted, over the limit of %0d",
                         request_name(tag), tag, port_name(tag), tag_channel[tag], tag_cla[tag], tag_address[tag],
                         cycle - tag_cycle[tag], tag_cycle[tag], tag_counted_wait[tag], ANSWER_WAIT_LIMIT));
        else errors++;
        late_messages++;
      end
    end
  end

  // DRAM commands against the requests

  logic command_open [2];
  logic command_activate [2];
  logic [255:0] command_data [2];
  logic [31:0] command_byte_en [2];
  logic command_poison [2];
  longint command_offered_edge [2];
  logic command_offered [2];
  int channel_commands [2];
  int tag_command_number [65536];

  // Open-row table as the scheduler keeps it: the row of the last command to each bank
  logic scheduler_open [2][32];
  logic [17:0] scheduler_row [2][32];
  int order_checks;
  int order_messages;

  function automatic logic scheduler_hit(input logic channel, input logic [27:0] cla);
    return scheduler_open[channel][cla[9:5]] && scheduler_row[channel][cla[9:5]] == cla[27:10];
  endfunction

  function automatic void order_fail(input string message);
    if (order_messages < 10) fail(message);
    else errors++;
    order_messages++;
  endfunction

  function automatic logic same_key(input int tag, input logic channel, input logic [27:0] cla);
    return tag_channel[tag] == channel && tag_cla[tag] == cla;
  endfunction

  function automatic void match_command(input logic channel, input logic write, input logic activate,
                                        input logic [4:0] bank, input logic [17:0] row, input logic [4:0] column,
                                        input logic [511:0] data, input logic [63:0] byte_en,
                                        input logic poison);
    int best;
    int tag;
    int version;
    logic [27:0] cla;
    logic [511:0] mask;
    cla = {row, bank, column};
    best = -1;
    foreach (active_tags[index]) begin
      tag = active_tags[index];
      if (tag_dram[tag] && !tag_force_local[tag] && !tag_cmd_seen[tag] && tag_write[tag] == write
          && same_key(tag, channel, cla)) begin
        if (best < 0 || tag_sequence[tag] < tag_sequence[best]) best = tag;
      end
    end
    if (best < 0) begin
      fail($sformatf("ch%0d %s command to bank %0d row 0x%0h column %0d matches no outstanding request",
                     channel, kind_name(write), bank, row, column));
      return;
    end

    // Every older request to the line must have been answered, unless its channel 1 outcome is open
    foreach (active_tags[index]) begin
      tag = active_tags[index];
      if (tag != best && same_key(tag, channel, cla) && tag_sequence[tag] < tag_sequence[best]) begin
        if (tag_cycle[tag] == tag_cycle[best] && !tag_cmd_seen[tag]) continue;
        if (!certain(tag)) continue;
        fail($sformatf("ch%0d command for tag 0x%04h (%s, accepted at cycle %0d) while older tag 0x%04h (%s, cycle %0d) to the same line is outstanding",
                       channel, best, port_name(best), tag_cycle[best], tag, port_name(tag), tag_cycle[tag]));
      end
    end

    // Row hits issue oldest first and misses oldest first, so two reads, or two writes, to one bank
    // and row of a channel issue in the order in which they were accepted
    foreach (active_tags[index]) begin
      tag = active_tags[index];
      if (tag != best && tag_dram[tag] && !tag_force_local[tag] && !tag_cmd_seen[tag] && tag_write[tag] == write
          && tag_channel[tag] == channel && tag_cla[tag][27:5] == cla[27:5] && tag_cla[tag] != cla
          && tag_sequence[tag] < tag_sequence[best] && certain(tag) && certain(best))
        fail($sformatf("ch%0d %s for tag 0x%04h (cycle %0d) issued before older tag 0x%04h (cycle %0d) to the same bank and row",
                       channel, kind_name(write), best, tag_cycle[best], tag, tag_cycle[tag]));
    end

    // The pick takes the oldest eligible row hit, else the oldest eligible entry, and a forced pick
    // takes the oldest entry. A queued read is always eligible, because a channel has 64 read-return
    // slots and at most 48 reads outstanding. So when a command leaves, no older read of its channel
    // may still wait that is a row hit, and none at all when the command is a row miss. An older
    // request is always queued before a younger one, and commands leave in the order of their picks.
    foreach (active_tags[index]) begin
      tag = active_tags[index];
      if (tag != best && tag_read[tag] && tag_dram[tag] && !tag_force_local[tag] && !tag_cmd_seen[tag]
          && tag_channel[tag] == channel && tag_cycle[tag] < tag_cycle[best] && certain(tag) && certain(best)) begin
        order_checks++;
        if (activate)
          order_fail($sformatf("ch%0d row-miss %s for tag 0x%04h (cycle %0d) issued while older read tag 0x%04h (cycle %0d) still waits",
                               channel, kind_name(write), best, tag_cycle[best], tag, tag_cycle[tag]));
        else if (scheduler_hit(channel, tag_cla[tag]))
          order_fail($sformatf("ch%0d %s for tag 0x%04h (cycle %0d) issued before older row-hit read tag 0x%04h (cycle %0d, bank %0d)",
                               channel, kind_name(write), best, tag_cycle[best], tag, tag_cycle[tag], tag_cla[tag][9:5]));
      end
    end

    tag_cmd_seen[best] = 1'b1;
    tag_latency[best] = int'(command_offered_edge[channel] - tag_cycle[best] - 1);
    channel_commands[channel]++;
    tag_command_number[best] = channel_commands[channel];
    commands_matched++;
    if (write) begin
      version = tag_version_a[best];
      mask = byte_mask(version_write_byte_en[version]);
      if (!version_complete[version])
        fail($sformatf("ch%0d write command for tag 0x%04h before its beat 1 was taken", channel, best));
      else if (!tag_loose_data[best]
               && (byte_en !== version_write_byte_en[version]
                   || (data & mask) !== (version_write_data[version] & mask)
                   || poison !== version_write_poison[version]))
        fail($sformatf("ch%0d write tag 0x%04h: byte enables %h poison %0b data %h, expected %h %0b %h",
                       channel, best, byte_en, poison, data & mask, version_write_byte_en[version],
                       version_write_poison[version], version_write_data[version] & mask));
    end
  endfunction

  task automatic command_monitor(input int channel, input logic valid, input logic ready, input logic op,
                                 input logic activate, input logic [4:0] bank, input logic [17:0] row, input logic [4:0] column,
                                 input logic [255:0] data, input logic [31:0] byte_en, input logic poison,
                                 input logic in_reset);
    if (in_reset) begin
      command_open[channel] = 1'b0;
      command_offered[channel] = 1'b0;
      for (int index = 0; index < 32; index++) scheduler_open[channel][index] = 1'b0;
      return;
    end
    if (valid === 1'b1 && !command_offered[channel] && !command_open[channel]) command_offered_edge[channel] = cycle;
    command_offered[channel] = valid === 1'b1 && ready !== 1'b1;
    if (valid !== 1'b1 || ready !== 1'b1) return;
    if (!command_open[channel]) begin
      if (op == 1'b0) begin
        match_command(channel[0], 1'b0, activate, bank, row, column, '0, '0, 1'b0);
        scheduler_open[channel][bank] = 1'b1;
        scheduler_row[channel][bank] = row;
      end else begin
        command_open[channel] = 1'b1;
        command_activate[channel] = activate;
        command_data[channel] = data;
        command_byte_en[channel] = byte_en;
        command_poison[channel] = poison;
      end
    end else begin
      command_open[channel] = 1'b0;
      match_command(channel[0], 1'b1, command_activate[channel], bank, row, column, {data, command_data[channel]},
                    {byte_en, command_byte_en[channel]}, poison | command_poison[channel]);
      scheduler_open[channel][bank] = 1'b1;
      scheduler_row[channel][bank] = row;
    end
  endtask

  always @(posedge clk) begin : channel0_monitor
    command_monitor(0, ch0_cmd_valid, ch0_cmd_ready, ch0_cmd_op, ch0_cmd_activate, ch0_cmd_bank, ch0_cmd_row, ch0_cmd_column,
                    ch0_cmd_data, ch0_cmd_byte_en, ch0_cmd_poison, rst_n !== 1'b1);
  end

  always @(posedge clk) begin : channel1_monitor
    command_monitor(1, ch1_cmd_valid, ch1_cmd_ready, ch1_cmd_op, ch1_cmd_activate, ch1_cmd_bank, ch1_cmd_row, ch1_cmd_column,
                    ch1_cmd_data, ch1_cmd_byte_en, ch1_cmd_poison,
                    rst_n !== 1'b1 || ch1_reset !== 1'b0);
  end

  // Port rules

  int stable_errors [6];
  logic core_up;
  logic ch1_up;

  assign core_up = rst_n === 1'b1;
  assign ch1_up = rst_n === 1'b1 && ch1_reset === 1'b0;

  mtp_stable_check #(.WIDTH(21), .NAME("s2m_ndr")) u_ndr_stable (
    .clk(clk), .enable(core_up), .valid(s2m_ndr_valid), .ready(s2m_ndr_ready),
    .payload({s2m_ndr_opcode, s2m_ndr_tag, s2m_ndr_devload}), .errors(stable_errors[0]));
  mtp_stable_check #(.WIDTH(279), .NAME("s2m_drs")) u_drs_stable (
    .clk(clk), .enable(core_up), .valid(s2m_drs_valid), .ready(s2m_drs_ready),
    .payload({s2m_drs_opcode, s2m_drs_tag, s2m_drs_data, s2m_drs_poison, s2m_drs_devload, s2m_drs_beat}),
    .errors(stable_errors[1]));
  mtp_stable_check #(.WIDTH(326), .NAME("ch0_cmd")) u_ch0_stable (
    .clk(clk), .enable(core_up), .valid(ch0_cmd_valid), .ready(ch0_cmd_ready),
    .payload({ch0_cmd_op, ch0_cmd_activate, ch0_cmd_bank, ch0_cmd_row, ch0_cmd_column, ch0_cmd_slot,
              ch0_cmd_data, ch0_cmd_byte_en, ch0_cmd_poison, ch0_cmd_last}), .errors(stable_errors[2]));
  mtp_stable_check #(.WIDTH(326), .NAME("ch1_cmd")) u_ch1_stable (
    .clk(clk), .enable(ch1_up), .valid(ch1_cmd_valid), .ready(ch1_cmd_ready),
    .payload({ch1_cmd_op, ch1_cmd_activate, ch1_cmd_bank, ch1_cmd_row, ch1_cmd_column, ch1_cmd_slot,
              ch1_cmd_data, ch1_cmd_byte_en, ch1_cmd_poison, ch1_cmd_last}), .errors(stable_errors[3]));

  // Read-return readiness, clamps and outputs in reset
  int core_up_edges;
  int ch1_up_edges;
  int rule_messages;

  function automatic void rule_fail(input string message);
    if (rule_messages < 10) fail(message);
    else errors++;
    rule_messages++;
  endfunction

  // Power-up holds the channel 1 reset for 16 cycles after power-good
  logic last_good;
  logic last_ch1_reset;
  longint good_rise_edge;
  int power_ups;
  int power_downs;
  longint power_down_edge;
  logic last_req;

  always @(posedge clk) begin : power_up_rules
    if (pwr_ch1_good === 1'b1 && last_good !== 1'b1) good_rise_edge = cycle;
    if (pwr_ch1_req === 1'b0 && last_req === 1'b1) begin
      power_downs++;
      power_down_edge = cycle;
    end
    last_req = pwr_ch1_req;
    if (ch1_reset === 1'b0 && last_ch1_reset === 1'b1 && rst_n === 1'b1) begin
      power_ups++;
      if (pwr_ch1_good !== 1'b1 || pwr_ch1_req !== 1'b1)
        rule_fail("ch1_reset fell without pwr_ch1_req and pwr_ch1_good high");
      else if (cycle - good_rise_edge < 16)
        rule_fail($sformatf("ch1_reset fell %0d cycles after pwr_ch1_good rose, before 16 cycles of reset",
                            cycle - good_rise_edge));
    end
    last_good = pwr_ch1_good;
    last_ch1_reset = ch1_reset;
  end

  // Reset timing
  realtime clk_rise_time = -1.0;
  realtime reset_change_time = -1.0;

  always @(posedge clk) begin : reset_timing
    clk_rise_time = $realtime;
    if (reset_change_time == $realtime) fail("rst_n changed on a clk edge, so the port checks race the design");
  end

  always @(rst_n) begin
    reset_change_time = $realtime;
    if (clk_rise_time == $realtime) fail("rst_n changed on a clk edge, so the port checks race the design");
  end

  // A reset pulse between two edges still resets the core
  logic core_pulse;

  always @(negedge rst_n) core_pulse = 1'b1;

  always @(posedge clk) begin : port_rules
    core_up_edges = rst_n === 1'b1 && !core_pulse ? core_up_edges + 1 : 0;
    core_pulse = 1'b0;
    ch1_up_edges = rst_n === 1'b1 && ch1_reset === 1'b0 ? ch1_up_edges + 1 : 0;
    if (rst_n !== 1'b1 && cycle > 4) begin
      if (m2s_req_ready !== 1'b0 || m2s_rwd_ready !== 1'b0 || s2m_ndr_valid !== 1'b0 || s2m_drs_valid !== 1'b0
          || ch0_cmd_valid !== 1'b0 || ch1_cmd_valid !== 1'b0 || ch0_rd_ready !== 1'b0 || ch1_rd_ready !== 1'b0)
        rule_fail("a link ready, response valid, command valid or read-return ready is high in core reset");
      if (cycle > 4 && (pwr_ch1_req !== 1'b0 || ch1_reset !== 1'b1))
        rule_fail("pwr_ch1_req is not low or ch1_reset not high in core reset");
    end
    if (core_up_edges > 3 && ch0_rd_ready !== 1'b1) rule_fail("ch0_rd_ready is low outside reset");
    if (ch1_up_edges > 3 && ch1_rd_ready !== 1'b1) rule_fail("ch1_rd_ready is low while channel 1 is on");
    if (ch1_reset === 1'b1 && ch1_cmd_valid === 1'b1 && core_up_edges > 3)
      rule_fail("ch1_cmd_valid is high while ch1_reset is high");
  end

  // AHB-Lite master

  logic ahb_busy;

  // The master runs on hclk, and a task hands it one transfer and waits until it ends
  logic ahb_start;
  logic ahb_done;
  logic ahb_second_pending;
  logic ahb_second_sequential;
  logic [11:0] ahb_second_address;
  logic [31:0] ahb_first_data;
  logic ahb_first_error;
  longint fabric_edges;
  longint fabric_release_edge;
  longint ahb_address_edge;
  int ahb_phase;
  int ahb_waits;
  logic ahb_first_error_cycle;
  logic ahb_command_write;
  logic [11:0] ahb_command_address;
  logic [31:0] ahb_command_data;
  logic [2:0] ahb_command_size;
  logic [31:0] ahb_result_data;
  logic ahb_result_error;
  logic ahb_result_aborted;

  always @(posedge hclk) begin : ahb_master
    fabric_edges++;
    if (ahb_phase != 0 && hresetn !== 1'b1) begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_result_aborted = 1'b1;
      ahb_done = 1'b1;
      ahb_phase = 0;
    end else begin
      case (ahb_phase)
        0: begin
          if (ahb_start) begin
            ahb_start = 1'b0;
            ahb_hsel <= 1'b1;
            ahb_htrans <= 2'b10;
            ahb_haddr <= ahb_command_address;
            ahb_hwrite <= ahb_command_write;
            ahb_hsize <= ahb_command_size;
            ahb_phase = 1;
            ahb_waits = 0;
          end
        end
        1: begin
          // The address phase ends at the first edge with ready high
          ahb_waits++;
          if (ahb_hreadyout === 1'b1) begin
            ahb_address_edge = fabric_edges;
            if (ahb_second_pending) begin
              ahb_haddr <= ahb_second_address;
              ahb_hwrite <= 1'b0;
              ahb_htrans <= ahb_second_sequential ? 2'b11 : 2'b10;
            end else begin
              ahb_hsel <= 1'b0;
              ahb_htrans <= 2'b00;
            end
            ahb_hwdata <= ahb_command_write ? ahb_command_data : random32();
            ahb_first_error_cycle = 1'b0;
            ahb_phase = 2;
            ahb_waits = 0;
          end else if (ahb_waits > 400) begin
            fail($sformatf("AHB address phase to 0x%03h never taken", ahb_command_address));
            ahb_result_aborted = 1'b1;
            ahb_done = 1'b1;
            ahb_phase = 0;
          end
        end
        default: begin
          ahb_waits++;
          if (ahb_hreadyout !== 1'b1) begin
            ahb_first_error_cycle = ahb_hresp === 1'b1;
            if (ahb_waits > 400) begin
              fail($sformatf("AHB access to 0x%03h never completed", ahb_command_address));
              ahb_result_aborted = 1'b1;
              ahb_done = 1'b1;
              ahb_phase = 0;
            end
          end else begin
            ahb_result_data = ahb_hrdata;
            ahb_result_error = ahb_hresp === 1'b1;
            // A register access crosses to the core domain and back, so it cannot end without waiting
            if (!ahb_result_error && ahb_waits == 1)
              fail($sformatf("AHB access to 0x%03h ended OKAY without a wait state", ahb_command_address));
            if (ahb_result_error && !ahb_first_error_cycle)
              fail($sformatf("AHB ERROR response to 0x%03h without its first cycle (hreadyout low, hresp high)",
                             ahb_command_address));
            if (ahb_second_pending) begin
              // The second address phase was taken at this edge, so its data phase starts now
              ahb_second_pending = 1'b0;
              ahb_first_data = ahb_result_data;
              ahb_first_error = ahb_result_error;
              ahb_command_address = ahb_second_address;
              ahb_command_write = 1'b0;
              ahb_hsel <= 1'b0;
              ahb_htrans <= 2'b00;
              ahb_first_error_cycle = 1'b0;
              ahb_waits = 0;
            end else begin
              ahb_done = 1'b1;
              ahb_phase = 0;
            end
          end
        end
      endcase
    end
  end

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output logic error,
                              output logic aborted);
    while (ahb_busy) @(posedge hclk);
    ahb_busy = 1'b1;
    if (write && address[11:2] == REG_CH1_CTRL[11:2]) ch1_ctrl_write_busy = 1'b1;
    if (write && address[11:2] == REG_DEVLOAD[11:2]) devload_write_busy = 1'b1;
    ahb_command_write = write;
    ahb_command_address = address;
    ahb_command_data = wdata;
    ahb_command_size = size;
    ahb_result_data = '0;
    ahb_result_error = 1'b0;
    ahb_result_aborted = 1'b0;
    ahb_done = 1'b0;
    ahb_start = 1'b1;
    while (!ahb_done) @(posedge hclk);
    rdata = ahb_result_data;
    error = ahb_result_error;
    aborted = ahb_result_aborted;
    if (write && !error && !aborted) shadow_write({address[11:2], 2'b00}, wdata);
    if (write && !error && !aborted && address[11:2] == REG_CH1_CTRL[11:2] && !wdata[0]) ch1_wait_off = 1'b1;
    ch1_ctrl_write_busy = 1'b0;
    devload_write_busy = 1'b0;
    ahb_busy = 1'b0;
  endtask

  // Two reads back to back: the master drives the second address phase during the first data phase
  task automatic register_read_pair(input logic [11:0] first, input logic [11:0] second, input logic sequential,
                                    output logic [31:0] first_data, output logic [31:0] second_data);
    while (ahb_busy) @(posedge hclk);
    ahb_busy = 1'b1;
    ahb_second_sequential = sequential;
    ahb_command_write = 1'b0;
    ahb_command_address = first;
    ahb_command_data = '0;
    ahb_command_size = 3'b010;
    ahb_second_address = second;
    ahb_second_pending = 1'b1;
    ahb_result_data = '0;
    ahb_result_error = 1'b0;
    ahb_result_aborted = 1'b0;
    ahb_done = 1'b0;
    ahb_start = 1'b1;
    while (!ahb_done) @(posedge hclk);
    first_data = ahb_first_data;
    second_data = ahb_result_data;
    if (ahb_first_error || ahb_result_error || ahb_result_aborted)
      fail($sformatf("back-to-back reads of 0x%03h and 0x%03h ended with an error or an abort", first, second));
    ahb_busy = 1'b0;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic error;
    logic aborted;
    ahb_transfer(1'b1, address, value, 3'b010, unused, error, aborted);
    if (error || aborted) fail($sformatf("AHB write to 0x%03h ended with %s", address, error ? "ERROR" : "an abort"));
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    logic aborted;
    ahb_transfer(1'b0, address, '0, 3'b010, value, error, aborted);
    if (error || aborted) fail($sformatf("AHB read of 0x%03h ended with %s", address, error ? "ERROR" : "an abort"));
  endtask

  task automatic register_expect(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    logic [31:0] value;
    register_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, value, expected, mask));
  endtask

  // AHB-Lite response rules at the slave ports. A transfer is in its data phase from the edge that
  // takes its address phase until the edge with ahb_hreadyout high, and the slave must show ready
  // and OKAY whenever none is.
  localparam int AHB_WAIT_LIMIT = 32;

  logic ahb_rules_armed;
  logic ahb_in_data_phase;
  logic ahb_error_first_seen;
  int ahb_low_edges;
  int ahb_longest_wait;

  // Forget the transfer in progress when hresetn falls, even between two edges
  always @(negedge hresetn) begin : ahb_rules_reset
    ahb_rules_armed = 1'b1;
    ahb_in_data_phase = 1'b0;
    ahb_error_first_seen = 1'b0;
    ahb_low_edges = 0;
  end

  always @(posedge hclk) begin : ahb_rules
    if (ahb_rules_armed && hresetn !== 1'b1) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) rule_fail("ahb_hreadyout low or ahb_hresp high in fabric reset");
      ahb_in_data_phase = 1'b0;
      ahb_error_first_seen = 1'b0;
      ahb_low_edges = 0;
    end else if (ahb_rules_armed) begin
      if ((ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1) || (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1))
        rule_fail("ahb_hreadyout or ahb_hresp is unknown outside fabric reset");
      if (!ahb_in_data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        rule_fail("AHB slave not ready with OKAY while no transfer is in its data phase");
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !ahb_error_first_seen)
        rule_fail("AHB ERROR response with ahb_hreadyout high in its first cycle");
      if (ahb_error_first_seen && (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b1))
        rule_fail("AHB ERROR response not ended in its second cycle");
      ahb_error_first_seen = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
      ahb_low_edges = ahb_hreadyout === 1'b1 ? 0 : ahb_low_edges + 1;
      if (ahb_low_edges > ahb_longest_wait) ahb_longest_wait = ahb_low_edges;
      if (ahb_low_edges == AHB_WAIT_LIMIT)
        rule_fail($sformatf("ahb_hreadyout low for %0d hclk edges, so the bus hangs", AHB_WAIT_LIMIT));
      if (ahb_hreadyout === 1'b1) ahb_in_data_phase = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;
    end
  end

  // Pipelined master for sequences of back-to-back transfers. It drops the sequence as soon as
  // hresetn falls, as a master on the same reset would, also for a pulse between two hclk edges.
  localparam int SEQUENCE_LIMIT = 12;

  ahb_step_t sequence_steps [SEQUENCE_LIMIT];
  int sequence_length;
  int sequence_outcome [SEQUENCE_LIMIT];
  logic [31:0] sequence_rdata [SEQUENCE_LIMIT];
  logic sequence_error_formed [SEQUENCE_LIMIT];
  realtime sequence_taken_time [SEQUENCE_LIMIT];
  logic sequence_active;
  int sequence_issue;
  int sequence_address_step;
  int sequence_data_step;
  int sequence_waits;
  logic sequence_first_error;

  function automatic void sequence_drop();
    for (int step = 0; step < sequence_length; step++)
      if (sequence_outcome[step] == STEP_PENDING) sequence_outcome[step] = STEP_ABORTED;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    sequence_address_step = -1;
    sequence_data_step = -1;
    sequence_active = 1'b0;
  endfunction

  always @(negedge hresetn) begin : sequence_abort
    if (sequence_active) sequence_drop();
  end

  always @(posedge hclk) begin : sequence_master
    int step;
    if (sequence_active) begin
      if (ahb_hreadyout === 1'b1) begin
        // End the data phase in progress
        step = sequence_data_step;
        if (step >= 0) begin
          sequence_rdata[step] = ahb_hrdata;
          sequence_outcome[step] = ahb_hresp === 1'b1 ? STEP_ERROR : STEP_OKAY;
          sequence_error_formed[step] = sequence_first_error;
        end

        // Start the data phase of the address phase taken at this edge
        step = sequence_address_step;
        sequence_data_step = step;
        sequence_first_error = 1'b0;
        sequence_waits = 0;
        if (step >= 0) begin
          sequence_taken_time[step] = $realtime;
          ahb_hwdata <= sequence_steps[step].write ? sequence_steps[step].data : random32();
        end

        // Drive the next address phase
        if (sequence_issue < sequence_length) begin
          step = sequence_issue;
          sequence_issue++;
          sequence_address_step = step;
          ahb_hsel <= 1'b1;
          ahb_htrans <= 2'b10;
          ahb_haddr <= sequence_steps[step].address;
          ahb_hwrite <= sequence_steps[step].write;
          ahb_hsize <= 3'b010;
        end else begin
          sequence_address_step = -1;
          ahb_hsel <= 1'b0;
          ahb_htrans <= 2'b00;
        end
        if (sequence_data_step < 0 && sequence_address_step < 0) sequence_active = 1'b0;
      end else begin
        sequence_first_error = ahb_hresp === 1'b1;
        sequence_waits++;
        if (sequence_waits > 400) begin
          fail($sformatf("AHB access to 0x%03h in a sequence never completed",
                         sequence_steps[sequence_data_step < 0 ? 0 : sequence_data_step].address));
          sequence_drop();
        end
      end
    end
  end

  // Hand the steps to the sequence master; it drives the first address phase at the next hclk edge
  task automatic sequence_begin(input int length);
    while (ahb_busy) @(posedge hclk);
    ahb_busy = 1'b1;
    sequence_length = length;
    for (int step = 0; step < SEQUENCE_LIMIT; step++) begin
      sequence_outcome[step] = STEP_PENDING;
      sequence_rdata[step] = '0;
      sequence_error_formed[step] = 1'b0;
      sequence_taken_time[step] = -1.0;
    end
    sequence_issue = 0;
    sequence_address_step = -1;
    sequence_data_step = -1;
    sequence_waits = 0;
    sequence_first_error = 1'b0;
    sequence_active = 1'b1;
  endtask

  task automatic sequence_finish();
    wait (!sequence_active);
    for (int step = 0; step < sequence_length; step++)
      if (sequence_steps[step].write && sequence_outcome[step] == STEP_OKAY)
        shadow_write({sequence_steps[step].address[11:2], 2'b00}, sequence_steps[step].data);
    ahb_busy = 1'b0;
  endtask

  function automatic string step_text(input int step);
    case (sequence_outcome[step])
      STEP_OKAY: return $sformatf("OKAY 0x%08h", sequence_rdata[step]);
      STEP_ERROR: begin
        if (sequence_error_formed[step]) return "ERROR";
        return "ERROR without its first cycle";
      end
      STEP_ABORTED: return "aborted";
      default: return "pending";
    endcase
  endfunction

  // Traffic generation

  hdm_range_t traffic_ranges [4];
  logic [45:0] miss_base;

  function automatic void standard_ranges();
    traffic_ranges[0] = {24'h000010, 24'h000014, 9'h003, 6'h00};
    traffic_ranges[1] = {24'h000020, 24'h000021, 9'h001, 6'h08};
    traffic_ranges[2] = {24'h000030, 24'h000031, 9'h101, 6'h08};
    traffic_ranges[3] = {24'h000040, 24'h000042, 9'h00B, 6'h10};
    miss_base = {24'h000080, 22'b0};
  endfunction

  task automatic program_ranges();
    for (int index = 0; index < 4; index++) begin
      register_write(REG_HDM + 12'(16 * index), 32'(traffic_ranges[index].base));
      register_write(REG_HDM + 12'(16 * index) + 12'h4, 32'(traffic_ranges[index].limit));
      register_write(REG_HDM + 12'(16 * index) + 12'h8, 32'(traffic_ranges[index].control));
      register_write(REG_HDM + 12'(16 * index) + 12'hC, 32'(traffic_ranges[index].dpa));
    end
  endtask

  // First row of each standard range in the channel's DRAM
  function automatic logic [17:0] row_base(input int range);
    return 18'({traffic_ranges[range].dpa, 22'b0} >> 10);
  endfunction

  // Line address for a channel, bank, row offset and column through a standard range
  function automatic logic [45:0] line_address(input int range, input logic channel, input logic [4:0] bank,
                                               input int row, input logic [4:0] column);
    logic [27:0] cla;
    cla = {row_base(range) + 18'(row), bank, column};
    return hdm_encode(traffic_ranges[range], channel, cla - {traffic_ranges[range].dpa, 22'b0});
  endfunction

  // Channel and CLA as the bench decodes them now
  function automatic logic [29:0] decode_now(input logic [45:0] address);
    return hdm_decode(address, shadow_ranges);
  endfunction

  function automatic logic [15:0] new_tag();
    tag_next++;
    return tag_next;
  endfunction

  function automatic request_t make_read(input logic [45:0] address, input logic [3:0] opcode);
    request_t item;
    item = '0;
    item.opcode = opcode;
    item.tag = new_tag();
    item.address = address;
    return item;
  endfunction

  function automatic request_t make_write(input logic [45:0] address, input logic [3:0] opcode,
                                          input logic [63:0] byte_en, input logic [1:0] poison);
    request_t item;
    item = '0;
    item.write = 1'b1;
    item.opcode = opcode;
    item.tag = new_tag();
    item.address = address;
    item.data = random_line();
    item.byte_en = opcode == MEM_WR ? {random32(), random32()} : byte_en;
    item.poison = poison;
    return item;
  endfunction

  task automatic send(input request_t item);
    if (item.write) rwd_queue.push_back(item);
    else req_queue.push_back(item);
  endtask

  function automatic logic link_idle();
    return req_queue.size() == 0 && rwd_queue.size() == 0 && !req_loaded && !rwd_loaded;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until every request offered has been answered
  task automatic wait_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while ((!link_idle() || active_tags.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: %0d requests still outstanding after %0d cycles (queued %0d/%0d)", what,
                     active_tags.size(), limit, req_queue.size(), rwd_queue.size()));
      for (int index = 0; index < active_tags.size() && index < 8; index++) begin
        int tag;
        tag = active_tags[index];
        $display("  tag 0x%04h %s ch%0d CLA 0x%07h accepted at cycle %0d, command %0s", tag,
                 request_name(tag), tag_channel[tag], tag_cla[tag], tag_cycle[tag], tag_cmd_seen[tag] ? "seen" : "not seen");
      end
      // Forget them so the next step starts clean
      scoreboard_reset();
    end
  endtask

  task automatic wait_queue_below(input int depth);
    while (req_queue.size() >= depth || rwd_queue.size() >= depth) @(posedge clk);
  endtask

  task automatic wait_ch1_state(input int state, input int limit);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      register_read(REG_CH1_STATUS, value);
      polls++;
    end while (value[1:0] != 2'(state) && polls < limit);
    if (value[1:0] != 2'(state)) fail($sformatf("CH1_STATUS state stays %0d, expected %0d", value[1:0], state));
  endtask

  task automatic wait_ch1_on(input string what);
    int waited;
    waited = 0;
    while ((ch1_reset !== 1'b0 || ch1_mode != ON) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 3000) fail($sformatf("%s: channel 1 did not come on (ch1_reset %b)", what, ch1_reset));
  endtask

  function automatic void all_ready();
    req_gap_percent = 0;
    rwd_gap_percent = 0;
    beat_gap_percent = 0;
    ndr_ready_percent = 100;
    drs_ready_percent = 100;
    channel_ready_percent[0] = 100;
    channel_ready_percent[1] = 100;
    channel_hold_low[0] = 1'b0;
    channel_hold_low[1] = 1'b0;
    channel_held_limit[0] = 0;
    channel_held_limit[1] = 0;
    channel_refresh[0] = 1'b0;
    channel_refresh[1] = 1'b0;
  endfunction

  function automatic void random_ready(input int low, input int high);
    req_gap_percent = random_range(0, 40);
    rwd_gap_percent = random_range(0, 40);
    beat_gap_percent = random_range(0, 30);
    ndr_ready_percent = random_range(low, high);
    drs_ready_percent = random_range(low, high);
    channel_ready_percent[0] = random_range(low, high);
    channel_ready_percent[1] = random_range(low, high);
  endfunction

  // Random line from a small pool, so lines, banks and rows collide
  logic [45:0] pool [$];

  task automatic make_pool(input int lines, input int banks, input int rows);
    int range;
    logic channel;
    pool.delete();
    for (int index = 0; index < lines; index++) begin
      range = random_range(0, 3);
      channel = range == 1 ? 1'b0 : (range == 2 ? 1'b1 : random32() % 2);
      pool.push_back(line_address(range, channel, 5'(random_range(0, banks - 1) * 7), random_range(1, rows),
                                  5'(random32())));
    end
  endtask

  function automatic request_t random_request(input int no_data_percent, input int odd_percent);
    logic [45:0] address;
    int pick;
    address = pool[random32() % pool.size()];
    if (chance(odd_percent)) begin
      pick = random_range(0, 3);
      if (pick == 0) return make_read(miss_base + 46'(random32() % 4096), MEM_RD);
      if (pick == 1) return make_write(miss_base + 46'(random32() % 4096), MEM_WR, '1, 2'b00);
      if (pick == 2) return make_read(address, 4'(random_range(3, 8)));
      return make_write(address, 4'(random_range(3, 15)), '1, 2'b00);
    end
    if (chance(no_data_percent)) return make_read(address, chance(50) ? MEM_INV : MEM_INV_NT);
    pick = random_range(0, 9);
    if (pick < 4) return make_read(address, chance(70) ? MEM_RD : MEM_RD_DATA);
    if (pick < 7) return make_write(address, MEM_WR, '1, chance(10) ? 2'(random_range(1, 3)) : 2'b00);
    return make_write(address, MEM_WR_PTL, {random32(), random32()} & {random32(), random32()},
                      chance(10) ? 2'(random_range(1, 3)) : 2'b00);
  endfunction

  task automatic random_traffic(input int count, input int no_data_percent, input int odd_percent);
    for (int index = 0; index < count; index++) begin
      wait_queue_below(4);
      send(random_request(no_data_percent, odd_percent));
    end
  endtask

  // Resets

  task automatic power_on_reset();
    #(period_ns * 0.2);
    rst_n = 1'b0;
    hresetn = 1'b0;
    scoreboard_reset();
    reset_shadows();
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
  endtask

  // Drop rst_n between edges and check that every link ready and valid falls at once
  task automatic core_reset(input int length, input string what);
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    scoreboard_reset();
    reset_shadows();
    #(period_ns * 0.05);
    if (m2s_req_ready !== 1'b0 || m2s_rwd_ready !== 1'b0 || s2m_ndr_valid !== 1'b0 || s2m_drs_valid !== 1'b0
        || ch0_cmd_valid !== 1'b0 || ch1_cmd_valid !== 1'b0 || ch0_rd_ready !== 1'b0 || ch1_rd_ready !== 1'b0
        || pwr_ch1_req !== 1'b0 || ch1_reset !== 1'b1)
      fail($sformatf("%s: outputs did not fall when rst_n fell (req ready %b rwd ready %b ndr %b drs %b cmd %b%b rd ready %b%b pwr %b ch1_reset %b)",
                     what, m2s_req_ready, m2s_rwd_ready, s2m_ndr_valid, s2m_drs_valid, ch0_cmd_valid,
                     ch1_cmd_valid, ch0_rd_ready, ch1_rd_ready, pwr_ch1_req, ch1_reset));
    repeat (length) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    first_accept_edge = -1;
    reset_release_edge = cycle;
  endtask

  // Start a core reset in one AHB write, counted in hclk edges after the edge at which the write is
  // handed to the master (2 is the edge that samples its address phase), and expect ERROR
  task automatic reset_in_access(input int edge_count, input real length_ns, input string what);
    logic [31:0] value;
    logic error;
    logic aborted;
    @(posedge hclk);
    #(fabric_period_ns * 0.04);
    fork
      ahb_transfer(1'b1, REG_DEVLOAD, 32'h00050403, 3'b010, value, error, aborted);
      begin
        repeat (edge_count) @(posedge hclk);
        #(fabric_period_ns * 0.04);

        // Drop rst_n 0.4 of a clk period after the next clk edge, which is still within the same
        // hclk period. An offset from hclk alone can land on a clk edge, where the port checks
        // read rst_n low and the outputs from before the edge.
        @(posedge clk);
        #(period_ns * 0.4);
        rst_n = 1'b0;
        scoreboard_reset();
        reset_shadows();
        #(length_ns);
        rst_n = 1'b1;
      end
    join
    $display("  %s: the write ended %s", what, error ? "with ERROR" : (aborted ? "aborted" : "OKAY"));
    if (!error) fail($sformatf("%s: the AHB write did not end with ERROR", what));
    wait_ch1_on(what);
    register_expect(REG_DEVLOAD, DEVLOAD_RESET, 32'hFFFFFFFF, {what, ": DEVLOAD at its reset value"});
  endtask

  // Rising edges of both clocks, so that a planned reset edge can be kept off them
  realtime clk_last_rise = 0.0;
  realtime clk_rise_period = 1.0;
  realtime hclk_last_rise = 0.0;
  realtime hclk_rise_period = 1.0;

  always @(posedge clk) begin : clk_edge_times
    clk_rise_period = $realtime - clk_last_rise;
    clk_last_rise = $realtime;
  end

  always @(posedge hclk) begin : hclk_edge_times
    hclk_rise_period = $realtime - hclk_last_rise;
    hclk_last_rise = $realtime;
  end

  function automatic logic near_rise(input realtime at, input realtime last_rise, input realtime period);
    realtime phase;
    phase = at - last_rise;
    phase = phase - period * $floor(phase / period);
    return phase < 0.03 || phase > period - 0.03;
  endfunction

  // Move a planned reset edge 70 ps later until it is at least 30 ps from every rising edge of
  // clk and hclk. In a zero-delay simulation a reset that changes on an edge races the flops.
  function automatic realtime off_edges(input realtime at);
    for (int pass = 0; pass < 6; pass++) begin
      if (near_rise(at, clk_last_rise, clk_rise_period) || near_rise(at, hclk_last_rise, hclk_rise_period))
        at += 0.07;
    end
    return at;
  endfunction

  // Pulse hresetn low from start for width, both in ns of absolute time, and return the rise
  task automatic fabric_reset_pulse(input realtime start, input realtime width, output realtime rise);
    realtime fall;
    fall = off_edges(start);
    #(fall - $realtime);
    hresetn = 1'b0;
    rise = off_edges(fall + width);
    #(rise - $realtime);
    hresetn = 1'b1;
  endtask

  // Pulse rst_n the same way; the bench forgets its requests and register shadows as it falls
  task automatic core_reset_pulse(input realtime start, input realtime width, output realtime rise);
    realtime fall;
    fall = off_edges(start);
    #(fall - $realtime);
    rst_n = 1'b0;
    scoreboard_reset();
    reset_shadows();
    rise = off_edges(fall + width);
    #(rise - $realtime);
    rst_n = 1'b1;
  endtask

  // Tests

  // Peak workload: fresh lines, every access a row miss, both channels
  logic feeding;
  int repeat_every;
  int row_counter [2][32];
  int bank_counter;
  logic [45:0] recent_lines [$];
  logic [45:0] written_lines [$];

  function automatic logic [45:0] workload_line();
    logic channel;
    logic [4:0] bank;
    int row;
    bank_counter++;
    channel = bank_counter[0];
    bank = 5'((bank_counter >> 1) * 5);
    row_counter[channel][bank]++;
    row = row_counter[channel][bank];
    return line_address(0, channel, bank, row, 5'(random32()));
  endfunction

  task automatic workload_feeder();
    logic [45:0] address;
    int count;
    count = 0;
    while (feeding) begin
      while (feeding && req_queue.size() < 6) begin
        count++;
        if (repeat_every > 0 && count % repeat_every == 0 && recent_lines.size() > 4)
          address = recent_lines[recent_lines.size() - 1 - random_range(0, 3)];
        else if (chance(25) && written_lines.size() > 300)
          address = written_lines[random_range(0, written_lines.size() - 300)];
        else address = workload_line();
        send(make_read(address, MEM_RD));
        recent_lines.push_back(address);
      end
      while (feeding && rwd_queue.size() < 6) begin
        count++;
        if (repeat_every > 0 && count % repeat_every == 0 && recent_lines.size() > 4)
          address = recent_lines[recent_lines.size() - 1 - random_range(0, 3)];
        else address = workload_line();
        send(make_write(address, chance(80) ? MEM_WR : MEM_WR_PTL, {random32(), random32()} | 64'hFF, 2'b00));
        recent_lines.push_back(address);
        written_lines.push_back(address);
      end
      while (recent_lines.size() > 64) void'(recent_lines.pop_front());
      @(posedge clk);
    end
  endtask

  task automatic measure(input int length, output real cycles_per_line);
    longint released_start;
    longint accepted_start;
    longint released_count;
    int commands_start;
    int activates_start;
    released_start = released_total;
    accepted_start = accepted_total;
    commands_start = dram_commands[0] + dram_commands[1];
    activates_start = dram_activates[0] + dram_activates[1];
    wait_cycles(length);
    released_count = released_total - released_start;
    cycles_per_line = released_count > 0 ? real'(length) / real'(released_count) : 1.0e9;
    $display("  %0d lines answered and %0d accepted in %0d cycles, %0d command transfers of which %0d activate",
             released_count, accepted_total - accepted_start, length,
             dram_commands[0] + dram_commands[1] - commands_start, dram_activates[0] + dram_activates[1] - activates_start);
  endtask

  task automatic test_workload();
    real cycles_per_line;
    realtime window_start;
    $display("workload: fresh lines, every access a row miss, reads and writes mixed, both channels");
    all_ready();
    return_delay_min = 6;
    return_delay_max = 20;
    feeding = 1'b1;
    repeat_every = 0;
    fork
      workload_feeder();
    join_none
    wait_cycles(400);
    $display("workload: measuring the steady window");
    window_start = $realtime;
    measure(2400, cycles_per_line);
    $display("FIGURE cycles_per_line %0.3f", cycles_per_line);
    $display("FIGURE peak_window_start_ns %0.1f", window_start);
    $display("FIGURE peak_window_end_ns %0.1f", $realtime);
    if (dram_commands[0] == 0 || dram_commands[1] == 0) fail("workload did not reach both channels");

    $display("workload: one line in 32 repeats a line still outstanding");
    repeat_every = 32;
    wait_cycles(200);
    measure(1200, cycles_per_line);
    $display("FIGURE cycles_per_line_repeats %0.3f", cycles_per_line);
    feeding = 1'b0;
    wait_idle(3000, "workload drain");
    $display("workload: %0d requests, %0d ch0 and %0d ch1 command transfers", requests_accepted,
             dram_commands[0], dram_commands[1]);
  endtask

  // Uncontended latency from acceptance to the command
  task automatic test_latency();
    request_t item;
    int tag;
    int worst;
    logic [45:0] address;
    $display("latency: single requests, reads and writes on both channels");
    all_ready();
    worst = 0;
    for (int index = 0; index < 24; index++) begin
      address = line_address(index % 4 == 1 ? 1 : (index % 4 == 2 ? 2 : 0), index % 4 == 2 ? 1'b1 : 1'(index / 2),
                             5'(index * 3), index % 3, 5'(index));
      if (index % 3 == 1) item = make_write(address, MEM_WR, '1, 2'b00);
      else if (index % 3 == 2) item = make_write(address, MEM_WR_PTL, {random32(), random32()}, 2'b00);
      else item = make_read(address, index % 2 ? MEM_RD : MEM_RD_DATA);
      tag = int'(item.tag);
      send(item);
      wait_idle(200, "latency request");
      if (tag_latency[tag] < 0) begin
        fail($sformatf("latency: no command seen for tag 0x%04h", tag));
      end else begin
        $display("  %s ch%0d: command valid %0d cycles after acceptance", item.write ? "write" : "read",
                 tag_channel[tag], tag_latency[tag]);
        if (tag_latency[tag] > worst) worst = tag_latency[tag];
        if (tag_latency[tag] != 6)
          fail($sformatf("latency of tag 0x%04h is %0d cycles, the specification gives 6", tag, tag_latency[tag]));
      end
      wait_cycles(4);
    end
    $display("FIGURE command_latency_cycles %0d", worst);
  endtask

  // Same-line traffic, a read and a write in one edge, late beat 1, poison, misses
  task automatic test_hazards();
    logic [45:0] lines [8];
    request_t write_item;
    request_t read_item;
    request_t probe;
    int count_before;
    int count_after;
    all_ready();
    for (int index = 0; index < 8; index++) lines[index] = line_address(index % 4, index % 4 == 1 ? 1'b0 : (index % 4 == 2 ? 1'b1 : 1'(index / 4)), 5'(index), 3, 5'(index * 4));

    $display("hazard: back-to-back requests to one line with the stream behind them");
    for (int round = 0; round < 24; round++) begin
      send(make_read(lines[round % 8], MEM_RD));
      send(make_read(lines[round % 8], MEM_RD));
      send(make_read(lines[(round + 1) % 8], MEM_RD_DATA));
      send(make_read(lines[(round + 2) % 8], MEM_RD));
      send(make_write(lines[round % 8], MEM_WR, '1, 2'b00));
      send(make_write(lines[round % 8], MEM_WR_PTL, {random32(), random32()}, 2'b00));
      send(make_write(lines[(round + 3) % 8], MEM_WR, '1, 2'b00));
      if (round % 6 == 5) wait_idle(2000, "back-to-back rounds");
    end
    wait_idle(2000, "back-to-back");

    $display("hazard: a read and a write to one line offered in the same cycle");
    same_line_pairs = 0;
    for (int round = 0; round < 12; round++) begin
      write_item = make_write(lines[round % 8], round % 2 ? MEM_WR : MEM_WR_PTL, {random32(), random32()}, 2'b00);
      read_item = make_read(lines[round % 8], MEM_RD);
      @(posedge clk);
      send(write_item);
      send(read_item);
      wait_idle(500, "same-cycle pair");
    end
    $display("  %0d pairs taken in one edge", same_line_pairs);
    if (same_line_pairs == 0) fail("no read and write to one line were taken in the same edge");

    $display("hazard: late beat 1 with a read of the same line behind it");
    beat_one_wait_max = 0;
    for (int round = 0; round < 6; round++) begin
      write_item = make_write(lines[round], MEM_WR, '1, round == 3 ? 2'b10 : 2'b00);
      write_item.beat_gap = 8'(20 + round * 10);
      send(write_item);
      wait_cycles(3);
      send(make_read(lines[round], MEM_RD));
      send(make_read(lines[(round + 1) % 8], MEM_RD));
      wait_idle(1000, "late beat 1");
    end
    $display("  beat 1 waited at most %0d cycles for ready", beat_one_wait_max);
    if (beat_one_wait_max > 8) fail($sformatf("beat 1 of a write waited %0d cycles behind a stalled read", beat_one_wait_max));

    $display("hazard: writes with gaps between beats, poisoned writes read back");
    beat_gap_percent = 60;
    for (int round = 0; round < 40; round++) begin
      send(make_write(lines[round % 8], round % 3 == 0 ? MEM_WR_PTL : MEM_WR, {random32(), random32()},
                      round % 5 == 0 ? 2'b01 : (round % 7 == 0 ? 2'b10 : 2'b00)));
      send(make_read(lines[round % 8], MEM_RD));
      if (round % 4 == 0) send(make_read(lines[(round + 5) % 8], MEM_RD_DATA));
    end
    wait_idle(3000, "beat gaps and poison");
    beat_gap_percent = 0;

    // Put a held read into each tracker entry in turn (entry i of a bank is taken once entries 0 to
    // i-1 are in use) and check that a MemInv to its line waits for it. With the last entry taken
    // the bank is full, so entry 0 then holds a MemInv that the NDR port releases after the probe,
    // and the probe would take that entry if it missed the line.
    $display("hazard: every tracker entry holds back a request to its line");
    all_ready();
    for (int depth = 0; depth < BANK_ENTRIES; depth++) begin
      for (int bank = 0; bank < 4; bank++) begin
        drs_ready_percent = 0;
        if (depth == BANK_ENTRIES - 1) ndr_ready_percent = 0;
        for (int index = 0; index <= depth; index++)
          send(make_read(line_address(1, 1'b0, 5'(index), 100 + depth, 5'(bank + 4 * (bank + depth % 2))),
                         index == 0 && depth == BANK_ENTRIES - 1 ? MEM_INV : MEM_RD));
        wait_cycles(depth + 12);
        probe = make_read(line_address(1, 1'b0, 5'(depth), 100 + depth, 5'(bank + 4 * (bank + depth % 2))), MEM_INV);
        send(probe);
        wait_cycles(12);
        if (depth == BANK_ENTRIES - 1) begin
          ndr_ready_percent = 100;
          wait_cycles(12);
        end
        if (tag_done[int'(probe.tag)]) fail($sformatf("MemInv answered while tracker entry %0d of bank %0d held its line", depth, bank));
        drs_ready_percent = 100;
        wait_idle(300, "tracker entry probe");
      end
    end

    $display("hazard: RwD beat fields out of order are logged with the write's tag");
    for (int flip = 1; flip < 4; flip++) begin
      register_write(REG_ERR_STATUS, 32'hFF);
      read_error_count(count_before);
      write_item = make_write(lines[flip], flip == 2 ? MEM_WR_PTL : MEM_WR, {random32(), random32()}, 2'b00);
      write_item.beat_flip = 2'(flip);
      write_item.beat_gap = 8'(flip * 3);
      send(write_item);
      send(make_read(lines[flip], MEM_RD));
      wait_idle(500, "beat field out of order");
      register_expect(REG_ERR_STATUS, 32'h80, 32'hFF, "beat field out of order");
      register_expect(REG_ERR_FIRST, {write_item.tag, 16'h0008}, 32'hFFFF_000F, "first error is the beat field");
      read_error_count(count_after);
      if (count_after - count_before != (flip == 3 ? 2 : 1))
        fail($sformatf("ERR_COUNT rose by %0d for beat fields %02b out of order", count_after - count_before, flip));
      send(make_write(lines[flip], MEM_WR, '1, 2'b00));
      send(make_read(lines[flip], MEM_RD));
      wait_idle(500, "line rewritten after a beat field error");
    end
    register_write(REG_ERR_STATUS, 32'hFF);
    register_expect(REG_ERR_FIRST, 32'h0, 32'hFFFF_FFFF, "ERR_FIRST once ERR_STATUS is clear");

    $display("hazard: decode misses and unsupported opcodes among normal traffic");
    register_write(REG_ERR_STATUS, 32'hFF);
    make_pool(12, 2, 3);
    random_ready(60, 100);
    random_traffic(300, 10, 15);
    wait_idle(4000, "misses and unsupported opcodes");
    register_expect(REG_ERR_STATUS, 32'h3, 32'h3, "decode miss and unsupported bits");
  endtask

  // Random readies, refresh and a long ready-low on one channel
  task automatic test_backpressure();
    int commands_before;
    int line_index;
    longint released_before;
    int depths [3];
    int depth;
    $display("backpressure: random readies and gaps on every port, refresh on both channels");
    channel_refresh[0] = 1'b1;
    channel_refresh[1] = 1'b1;
    make_pool(24, 3, 4);
    for (int phase = 0; phase < 4; phase++) begin
      random_ready(20, 90);
      $display("  phase %0d: NDR ready %0d%%, DRS ready %0d%%, command ready %0d%% and %0d%%", phase,
               ndr_ready_percent, drs_ready_percent, channel_ready_percent[0], channel_ready_percent[1]);
      random_traffic(250, 5, 3);
    end
    wait_idle(6000, "random backpressure");
    $display("  %0d and %0d refreshes", dram_refreshes[0], dram_refreshes[1]);
    if (dram_refreshes[0] == 0 || dram_refreshes[1] == 0) fail("no refresh happened on a channel");

    $display("backpressure: channel 0 ready low for 400 cycles under full traffic");
    all_ready();
    channel_refresh[0] = 1'b0;
    channel_refresh[1] = 1'b0;
    make_pool(64, 8, 8);
    fork
      random_traffic(500, 0, 0);
      begin
        wait_cycles(60);
        channel_hold_low[0] = 1'b1;
        wait_cycles(400);
        channel_hold_low[0] = 1'b0;
      end
    join
    wait_idle(4000, "long ready-low");

    // With the DRS port held, reserve read-return slots from several depths: a queue full of reads
    // behind a held command port reserves 16 slots back to back. At the deepest level more reads
    // wait behind the held port while the link takes two lines, so that the picks reserve the two
    // freed slots and then fresh ones below slots whose lines are still held.
    $display("backpressure: read-return slots reserved back to back at depths 0, 16 and 24");
    register_write(REG_ERR_STATUS, 32'hFF);
    depths = '{0, 16, 24};
    for (int channel = 0; channel < 2; channel++) begin
      foreach (depths[level]) begin
        depth = depths[level];
        all_ready();
        drs_ready_percent = 0;
        line_index = 0;
        commands_before = dram_commands[channel];
        repeat (depth) begin
          send(make_read(line_address(channel == 0 ? 1 : 2, 1'(channel), 5'(line_index / 4), 60, 5'(line_index)), MEM_RD));
          line_index++;
        end
        for (int waited = 0; waited < 500 && dram_commands[channel] - commands_before < depth; waited++) @(posedge clk);
        channel_hold_low[channel] = 1'b1;
        repeat (16) begin
          send(make_read(line_address(channel == 0 ? 1 : 2, 1'(channel), 5'(line_index / 4), 60, 5'(line_index)), MEM_RD));
          line_index++;
        end
        wait_cycles(50);
        channel_hold_low[channel] = 1'b0;
        for (int waited = 0; waited < 500 && dram_commands[channel] - commands_before < depth + 16; waited++) @(posedge clk);
        wait_cycles(40);
        register_expect(REG_TRACKER, 32'(depth + 16), 32'hFF, "reads held by the DRS port");
        if (depth == 24) begin
          channel_hold_low[channel] = 1'b1;
          while (line_index < TRACKER_ENTRIES) begin
            send(make_read(line_address(channel == 0 ? 1 : 2, 1'(channel), 5'(line_index / 4), 60, 5'(line_index)), MEM_RD));
            line_index++;
          end
          wait_cycles(40);
          register_expect(REG_TRACKER, 32'(TRACKER_ENTRIES), 32'hFF, "every tracker entry in use");
          released_before = released_total;
          drs_ready_percent = 100;
          for (int waited = 0; waited < 200 && released_total - released_before < 2; waited++) @(posedge clk);
          drs_ready_percent = 0;
          wait_cycles(20);
          channel_hold_low[channel] = 1'b0;
          for (int waited = 0; waited < 500 && dram_commands[channel] - commands_before < TRACKER_ENTRIES; waited++) @(posedge clk);
          wait_cycles(40);
          register_expect(REG_TRACKER, 32'(TRACKER_ENTRIES - (released_total - released_before)), 32'hFF,
                          "reads held after two lines left");
        end
        wait_cycles(100);
        drs_ready_percent = 60;
        wait_idle(1500, "reads held by the DRS port");
      end
    end
    register_expect(REG_ERR_STATUS, 32'h0, 32'h60, "no read return dropped while slots were reserved");

    // Hold the command port so that 16 writes hold write slots, then drain
    $display("backpressure: 16 writes per channel with the command port held");
    for (int channel = 0; channel < 2; channel++) begin
      all_ready();
      channel_hold_low[channel] = 1'b1;
      for (int index = 0; index < 16; index++)
        send(make_write(line_address(channel == 0 ? 1 : 2, 1'(channel), 5'(index), 61, 5'(index)), MEM_WR_PTL,
                        {random32(), random32()}, 2'b00));
      wait_cycles(80);
      channel_hold_low[channel] = 1'b0;
      wait_idle(1000, "16 writes held");
    end
  endtask

  // Let a write go first as a row miss while a younger read of its row waits in a lower queue
  // position, and no other entry of that bank is left to correct the read's flag afterwards. The
  // read must then issue as a row hit. Behind a held command port the channel takes three commands
  // into its output registers, so three reads sent first leave the queue empty and the next requests
  // fill it from position 0. The write waits for its beat 1 while the oldest reads leave and their
  // positions are filled again below it.
  task automatic queue_pair(input int channel, input int older, input int younger, input int round);
    request_t item;
    int range;
    int write_tag;
    int commands_before;
    int row;
    int spare;
    range = channel == 0 ? 1 : 2;
    row = 150 + 2 * (round % 2);
    channel_hold_low[channel] = 1'b1;
    wait_cycles(2);

    // Fill the output registers, then queue older reads of another bank below the write
    commands_before = dram_commands[channel];
    for (int index = 0; index < older + 3; index++) begin
      send(make_read(line_address(range, 1'(channel), 5'd21, row, 5'(index)), MEM_RD));
      if (index == 2) wait_cycles(10);
    end
    while (req_queue.size() > 0 || req_loaded) @(posedge clk);
    wait_cycles(3);
    item = make_write(line_address(range, 1'(channel), 5'd13, row, 5'd0), MEM_WR, '1, 2'b00);
    item.beat_gap = 8'(20 + 3 * younger);
    write_tag = int'(item.tag);
    send(item);
    while (!tag_active[write_tag]) @(posedge clk);
    wait_cycles(3);

    // Let the reads in the lowest positions leave, so that the output registers are full again,
    // then fill those positions with younger reads and the read of the write's row. The port may
    // take one command more than asked, and when no older read is left to replace it, a spare read
    // fills the output registers first.
    channel_hold_low[channel] = 1'b0;
    for (int waited = 0; waited < 200 && dram_commands[channel] - commands_before < younger + 1; waited++) @(posedge clk);
    channel_hold_low[channel] = 1'b1;
    wait_cycles(3);
    spare = dram_commands[channel] - commands_before - older;
    if (spare < 0) spare = 0;
    for (int index = 0; index < spare; index++)
      send(make_read(line_address(range, 1'(channel), 5'd21, row, 5'(index + 28)), MEM_RD));
    if (spare > 0) wait_cycles(8);
    for (int index = 0; index < younger; index++)
      send(make_read(line_address(range, 1'(channel), 5'd21, row, 5'(index + 20)), MEM_RD));
    send(make_read(line_address(range, 1'(channel), 5'd13, row, 5'd1), MEM_RD));

    // End with a MemInv of another bank and row, which takes no queue entry, so that the last
    // request looked up differs from every queued one
    send(make_read(line_address(range, 1'(channel), 5'd21, row + 1, 5'd31), MEM_INV));
    while (req_queue.size() > 0 || req_loaded) @(posedge clk);
    for (int waited = 0; waited < 200 && !version_complete[tag_version_a[write_tag]]; waited++) @(posedge clk);
    if (!version_complete[tag_version_a[write_tag]]) fail("queue pair: beat 1 of the write was not taken");
    wait_cycles(3);
    channel_hold_low[channel] = 1'b0;
    for (int waited = 0; waited < 200 && dram_commands[channel] - commands_before < older + younger + spare + 6; waited++)
      @(posedge clk);
  endtask

  // Keep a queue full while writes stream in behind it, so that many picks meet a fill into the
  // write-data macros and choose among the queued reads alone. With every request a row miss the
  // pick takes the oldest eligible entry, and with every request a row hit the oldest eligible hit.
  task automatic queue_with_fills(input int channel, input logic hits);
    int range;
    logic [45:0] address;
    range = channel == 0 ? 1 : 2;
    all_ready();
    channel_ready_percent[channel] = 50;
    for (int index = 0; index < 160; index++) begin
      wait_queue_below(4);
      if (index % 5 < 2) begin
        address = line_address(range, 1'(channel), 5'd12, hits ? 90 : 200 + index, 5'(index));
        send(make_write(address, chance(50) ? MEM_WR : MEM_WR_PTL, {random32(), random32()}, 2'b00));
      end else begin
        address = line_address(range, 1'(channel), 5'd11, hits ? 90 : 200 + index, 5'(index));
        send(make_read(address, MEM_RD));
      end
    end
    wait_idle(2000, hits ? "row hits with fills" : "row misses with fills");
  endtask

  // Two reads of one bank in queue positions low and high, the one at high older, picked while a
  // fill into the write-data macros holds back every write. Positions below low hold row-miss writes
  // and those from low to high-1 row-hit writes. One command let through the held port picks the
  // write at low, and the younger read takes its place. The port then opens in the edge at which a
  // write is offered, because its beat-0 fill and the first pick both come three edges later.
  task automatic pair_under_fill(input int channel, input int low, input int high, input logic hits, input int miss_row);
    request_t item;
    int range;
    int base;
    range = channel == 0 ? 1 : 2;

    // Fill the output registers, then the positions below high
    channel_hold_low[channel] = 1'b1;
    wait_cycles(2);
    for (int index = 0; index < 3; index++) send(make_read(line_address(range, 1'(channel), 5'd13, 5, 5'(index)), MEM_RD));
    wait_cycles(10);
    for (int index = 0; index < high; index++) begin
      if (index < low) item = make_write(line_address(range, 1'(channel), 5'd14, 100 + index, 5'(index)), MEM_WR, '1, 2'b00);
      else item = make_write(line_address(range, 1'(channel), 5'd12, 90, 5'(index)), MEM_WR, '1, 2'b00);
      send(item);
    end
    while (!tag_active[int'(item.tag)]) @(posedge clk);
    item = make_read(line_address(range, 1'(channel), 5'd11, hits ? 90 : miss_row, 5'd20), MEM_RD);
    send(item);
    while (!tag_active[int'(item.tag)]) @(posedge clk);
    wait_cycles(6);

    // Let one command through, so that the write at low is picked
    base = dram_commands[channel];
    channel_held_limit[channel] = base + 1;
    while (dram_commands[channel] < base + 1) @(posedge clk);
    wait_cycles(6);
    item = make_read(line_address(range, 1'(channel), 5'd11, hits ? 90 : miss_row + 1, 5'd21), MEM_RD);
    send(item);
    while (!tag_active[int'(item.tag)]) @(posedge clk);
    wait_cycles(6);

    // Open the port together with a write that fills the macros
    send(make_write(line_address(range, 1'(channel), 5'd14, 30, 5'd0), MEM_WR, '1, 2'b00));
    channel_hold_low[channel] = 1'b0;
    wait_idle(1000, "pair under fill");
  endtask

  // An old row-miss read behind a stream of row hits must go out within the limit
  task automatic test_starvation();
    int round;
    longint sweep_start;
    logic [45:0] address;
    int first_command;
    int victim;
    int passes;
    int stream_tag;
    request_t item;
    $display("starvation: row-B read behind a stream of row-A hits in bank 3 of channel 0");
    all_ready();
    for (int round = 0; round < 3; round++) begin
      // Open row A, then queue four hits, the row-B read and a stream of hits behind it
      send(make_read(line_address(1, 1'b0, 5'd3, 10 + round, 5'd0), MEM_RD));
      wait_idle(500, "row A opened");
      channel_hold_low[0] = 1'b1;
      for (int column = 1; column < 5; column++) begin
        item = make_read(line_address(1, 1'b0, 5'd3, 10 + round, 5'(column)), MEM_RD);
        stream_tag = int'(item.tag);
        send(item);
      end
      item = make_read(line_address(1, 1'b0, 5'd3, 40 + round, 5'd0), MEM_RD);
      victim = int'(item.tag);
      send(item);
      for (int column = 5; column < 32; column++) send(make_read(line_address(1, 1'b0, 5'd3, 10 + round, 5'(column)), MEM_RD));
      wait_cycles(60);
      first_command = dram_commands[0];
      channel_hold_low[0] = 1'b0;
      while (!tag_cmd_seen[victim] && dram_commands[0] - first_command < 200) @(posedge clk);
      wait_cycles(1);
      passes = tag_command_number[victim] - tag_command_number[stream_tag] - 1;
      $display("  round %0d: %0d row-A commands between the last older read and the row-B read", round, passes);
      if (!tag_cmd_seen[victim]) fail("the row-B read was never sent");
      else if (passes > 8) fail($sformatf("the row-B read was passed over %0d times, the limit is 8", passes));
      else if (passes < 1) fail("no row hit passed the row-B read, so the scenario did not form");
      if (!tag_cmd_seen[stream_tag] || tag_command_number[stream_tag] > tag_command_number[victim])
        fail("the row-A reads older than the row-B read did not go first");
      wait_idle(2000, "starvation round");
    end

    $display("starvation: same-bank reads and writes over several rows with random readies");
    make_pool(16, 1, 6);
    random_ready(30, 100);
    random_traffic(500, 0, 0);
    wait_idle(4000, "same-bank rows");

    // Fill each queue with one bank's requests over three rows while its ready is low, so that
    // every queue position holds same-bank entries of other rows when the picks run
    $display("starvation: full queues of one bank over three rows");
    for (int channel = 0; channel < 2; channel++) begin
      for (int round = 0; round < 4; round++) begin
        all_ready();
        channel_hold_low[channel] = 1'b1;
        for (int index = 0; index < 16; index++) begin
          address = line_address(channel == 0 ? 1 : 2, 1'(channel), 5'(round * 7 + 2), 50 + round * 3 + random_range(0, 2),
                                 5'(index));
          if (chance(40)) send(make_write(address, chance(50) ? MEM_WR : MEM_WR_PTL, {random32(), random32()}, 2'b00));
          else send(make_read(address, MEM_RD));
        end
        wait_cycles(50);
        channel_hold_low[channel] = 1'b0;
        channel_ready_percent[channel] = random_range(30, 90);
        wait_idle(1000, "one bank over three rows");
      end
    end

    $display("starvation: a write goes first as a row miss above a younger read of its row, every pair of positions");
    all_ready();
    return_delay_min = 2;
    return_delay_max = 6;
    round = 0;
    sweep_start = cycle;
    for (int channel = 0; channel < 2; channel++) begin
      for (int older = 1; older < 16; older++) begin
        for (int younger = 0; younger < older; younger++) begin
          queue_pair(channel, older, younger, round);
          round++;
        end
      end
    end
    wait_idle(1000, "queue pairs");
    $display("  %0d pairs in %0d cycles", round, cycle - sweep_start);
    return_delay_min = 4;
    return_delay_max = 30;

    // Most requests hit one row, so requests to the other rows of the bank wait for the forced
    // pick, which then re-flags a queue full of entries of that bank
    $display("starvation: one row of a bank takes most requests, forced picks among full queues");
    for (int channel = 0; channel < 2; channel++) begin
      for (int round = 0; round < 8; round++) begin
        all_ready();
        channel_ready_percent[channel] = 60;
        for (int index = 0; index < 60; index++) begin
          address = line_address(channel == 0 ? 1 : 2, 1'(channel), 5'(round * 5 + 1),
                                 chance(80) ? 70 : 71 + random_range(0, 2), 5'(random32()));
          if (chance(25)) send(make_write(address, MEM_WR, '1, 2'b00));
          else send(make_read(address, MEM_RD));
        end
        wait_idle(2000, "one row taking most requests");
      end
    end

    // Three banks and four rows in one queue, so that entries of other banks sit between those
    // that a pick re-flags
    $display("starvation: three banks and four rows in each queue with varying readies");
    for (int channel = 0; channel < 2; channel++) begin
      for (int round = 0; round < 16; round++) begin
        all_ready();
        channel_ready_percent[channel] = random_range(40, 80);
        for (int index = 0; index < 40; index++) begin
          address = line_address(channel == 0 ? 1 : 2, 1'(channel), 5'(random_range(0, 2) * 9),
                                 chance(60) ? 80 : 81 + random_range(0, 2), 5'(random32()));
          if (chance(30)) send(make_write(address, MEM_WR, '1, 2'b00));
          else send(make_read(address, MEM_RD));
        end
        wait_idle(2000, "three banks and four rows");
      end
    end

    $display("starvation: full queues with write fills on, every request a row miss, then every one a row hit");
    for (int channel = 0; channel < 2; channel++) begin
      queue_with_fills(channel, 1'b0);
      queue_with_fills(channel, 1'b1);
    end

    $display("starvation: two reads in every pair of queue positions, the higher one older, picked during a fill");
    all_ready();
    return_delay_min = 2;
    return_delay_max = 6;
    sweep_start = cycle;
    round = 0;
    for (int channel = 0; channel < 2; channel++) begin
      send(make_read(line_address(channel == 0 ? 1 : 2, 1'(channel), 5'd11, 90, 5'd31), MEM_RD));
      send(make_read(line_address(channel == 0 ? 1 : 2, 1'(channel), 5'd12, 90, 5'd31), MEM_RD));
      wait_idle(500, "rows opened for the pairs under fill");
      for (int hits = 1; hits >= 0; hits--) begin
        for (int high = 1; high < 16; high++) begin
          for (int low = 0; low < high; low++) begin
            pair_under_fill(channel, low, high, 1'(hits), 100 + 2 * round);
            round++;
          end
        end
      end
    end
    $display("  %0d pairs, row hits and row misses, in %0d cycles", round, cycle - sweep_start);
    return_delay_min = 4;
    return_delay_max = 30;
  endtask

  // Range controls, either as programmed or with every range moved to channel 0 one-way
  task automatic write_range_controls(input logic to_channel0);
    for (int index = 0; index < 4; index++) begin
      register_write(REG_HDM + 12'(16 * index) + 12'h8,
                     to_channel0 ? 32'h001 : 32'(traffic_ranges[index].control));
    end
  endtask

  // Cycles since the oldest outstanding request was accepted
  function automatic int oldest_wait(output int tag);
    int longest;
    longest = 0;
    tag = -1;
    foreach (active_tags[index]) begin
      if (cycle - tag_cycle[active_tags[index]] > longest) begin
        longest = int'(cycle - tag_cycle[active_tags[index]]);
        tag = active_tags[index];
      end
    end
    return longest;
  endfunction

  task automatic read_error_count(output int count);
    logic [31:0] value;
    register_read(REG_ERR_COUNT, value);
    count = int'(value[15:0]);
  endtask

  // Channel 1 taken offline by software with a channel 1 request stalled on a full tracker bank
  task automatic test_ch1_offline();
    request_t item;
    int stalled;
    int after_read;
    int after_write;
    int held;
    int count_before;
    int count_after;
    int block_completed;
    logic streaming;
    int waiting;
    int longest_wait;
    int longest_tag;
    logic [31:0] value;
    $display("ch1_offline: traffic on both channels");
    make_pool(24, 4, 4);
    random_ready(50, 100);
    random_traffic(200, 5, 0);
    wait_idle(3000, "traffic before offline");

    $display("ch1_offline: CH1_STATUS counts channel 1 requests held by ready low");
    all_ready();
    channel_hold_low[1] = 1'b1;
    for (int index = 0; index < 6; index++) send(make_read(line_address(2, 1'b1, 5'(index * 5), 24, 5'(index * 4 + 1)), MEM_RD));
    for (int index = 0; index < 3; index++) send(make_read(line_address(1, 1'b0, 5'(index), 24, 5'(index)), MEM_RD));
    wait_cycles(40);
    register_expect(REG_CH1_STATUS, 32'h0000_0606, 32'h0000_FF07, "six channel 1 requests in the tracker");
    register_expect(REG_TRACKER, 32'd6, 32'hFF, "tracker entries with channel 1 held");
    channel_hold_low[1] = 1'b0;
    wait_idle(1000, "channel 1 requests released");
    register_expect(REG_CH1_STATUS, 32'h0000_0006, 32'h0000_FF07, "no channel 1 request left");

    $display("ch1_offline: fill tracker bank 0 with channel 0 reads held by ready low");
    register_write(REG_ERR_STATUS, 32'hFF);
    read_error_count(count_before);
    channel_hold_low[0] = 1'b1;
    for (int index = 0; index < BANK_ENTRIES; index++) send(make_read(line_address(1, 1'b0, 5'(index), 20, 5'd4), MEM_RD));
    wait_cycles(40);
    item = make_read(line_address(2, 1'b1, 5'd9, 20, 5'd8), MEM_RD);
    stalled = int'(item.tag);
    send(item);
    wait_cycles(20);
    register_expect(REG_TRACKER, 32'(BANK_ENTRIES), 32'hFF, "tracker entries with bank 0 full");
    register_expect(REG_CH1_STATUS, 32'h0000_0106, 32'h0000_FF07, "one channel 1 request stalled in decode");

    // The stalled read may go to the channel or be completed by the block, because the bench
    // cannot see when it was decoded. Requests accepted after the write must be completed by the
    // block, and the first of them is logged first unless the stalled read was.
    $display("ch1_offline: request offline while the channel 1 read is stalled");
    register_write(REG_CH1_CTRL, 32'h0);
    $display("  read tag 0x%04h accepted at cycle %0d, CH1_CTRL written to 0 by cycle %0d", stalled,
             tag_cycle[stalled], cycle);
    item = make_read(line_address(2, 1'b1, 5'd10, 20, 5'd9), MEM_RD);
    after_read = int'(item.tag);
    send(item);
    wait_cycles(6);
    item = make_write(line_address(2, 1'b1, 5'd11, 20, 5'd10), MEM_WR, '1, 2'b00);
    after_write = int'(item.tag);
    send(item);
    send(make_read(line_address(1, 1'b0, 5'd12, 21, 5'd5), MEM_RD));
    wait_cycles(40);
    register_expect(REG_CH1_STATUS, 32'h3, 32'h3, "GOING_OFF while a channel 1 request is left");
    if (pwr_ch1_req !== 1'b1) fail("pwr_ch1_req fell while a channel 1 request was left");
    channel_hold_low[0] = 1'b0;
    wait_idle(1000, "release of the full bank");
    wait_ch1_state(OFF, 50);
    wait_cycles(40);
    if (pwr_ch1_req !== 1'b0 || ch1_reset !== 1'b1) fail("OFF without pwr_ch1_req low and ch1_reset high");
    if (tag_cmd_seen[after_read] || tag_cmd_seen[after_write])
      fail("a channel 1 request accepted after the offline write reached the channel");
    block_completed = tag_outcomes[stalled][OUT_LOCAL] ? 3 : 2;
    $display("  the stalled read was %s", block_completed == 3 ? "completed by the block" : "answered by the channel");
    if (block_completed == 2 && !tag_cmd_seen[stalled]) fail("the stalled read was answered with data but no read command was seen");
    register_expect(REG_ERR_STATUS, 32'h4, 32'hFF, "requests completed while channel 1 was not on");
    register_expect(REG_ERR_FIRST, {block_completed == 3 ? 16'(stalled) : 16'(after_read), 16'h0003},
                    32'hFFFF_000F, "first request completed by the block");
    read_error_count(count_after);
    if (count_after - count_before != block_completed)
      fail($sformatf("ERR_COUNT rose by %0d, expected %0d", count_after - count_before, block_completed));

    $display("ch1_offline: requests while channel 1 is off, channel 0 traffic beside them");
    register_write(REG_ERR_STATUS, 32'hFF);
    random_ready(50, 100);
    random_traffic(200, 5, 0);
    wait_idle(3000, "traffic while off");
    register_expect(REG_ERR_STATUS, 32'h4, 32'hFF, "channel 1 requests while off");
    register_expect(REG_CH1_STATUS, 32'h0, 32'h0000_FF07, "off and idle");

    // Every request must be answered while the link keeps sending. The tracker drains in about
    // 100 cycles at one line every two, so a read still waiting after LOCAL_WAIT_LIMIT cycles,
    // with every ready high, has been passed over for good.
    $display("ch1_offline: a stream of channel 1 reads while it is off, each answered within %0d cycles",
             LOCAL_WAIT_LIMIT);
    all_ready();
    register_write(REG_ERR_STATUS, 32'hFF);
    streaming = 1'b1;
    longest_wait = 0;
    fork
      begin
        for (int index = 0; index < LOCAL_STREAM_READS; index++) begin
          wait_queue_below(4);
          send(make_read(line_address(2, 1'b1, 5'(index / 32), 100 + index / 1024, 5'(index)), MEM_RD));
        end
        while (!link_idle()) @(posedge clk);
        streaming = 1'b0;
      end
      while (streaming) begin
        @(posedge clk);
        waiting = oldest_wait(longest_tag);
        if (waiting > longest_wait) longest_wait = waiting;
        if (waiting > LOCAL_WAIT_LIMIT) begin
          fail($sformatf("read tag 0x%04h (ch%0d CLA 0x%07h) still unanswered %0d cycles after it was accepted, while the stream runs",
                         longest_tag, tag_channel[longest_tag], tag_cla[longest_tag], waiting));
          streaming = 1'b0;
        end
      end
    join
    wait_idle(2000, "stream of reads while off");
    $display("  the longest wait was %0d cycles", longest_wait);
    register_expect(REG_ERR_STATUS, 32'h4, 32'hFF, "channel 1 reads completed while off");

    $display("ch1_offline: enable written to 0 while powering up a DIMM that never gives power-good");
    all_ready();
    good_never = 1'b1;
    register_write(REG_ERR_STATUS, 32'hFF);
    register_write(REG_CH1_CTRL, 32'h1);
    wait_cycles(60);
    register_expect(REG_CH1_STATUS, 32'h1, 32'h0000_FF07, "POWERING_UP without power-good");
    if (pwr_ch1_req !== 1'b1 || ch1_reset !== 1'b1) fail("POWERING_UP without pwr_ch1_req high and ch1_reset high");
    send(make_read(line_address(2, 1'b1, 5'd3, 22, 5'd3), MEM_RD));
    send(make_write(line_address(2, 1'b1, 5'd4, 22, 5'd3), MEM_WR_PTL, {random32(), random32()}, 2'b00));
    wait_idle(500, "channel 1 requests while powering up");
    register_write(REG_CH1_CTRL, 32'h0);
    if (pwr_ch1_req !== 1'b0 || ch1_reset !== 1'b1) fail("pwr_ch1_req still high or ch1_reset low after enable was cleared in POWERING_UP");
    register_expect(REG_CH1_STATUS, 32'h0, 32'h0000_FF07, "OFF at once after enable was cleared in POWERING_UP");
    register_expect(REG_ERR_STATUS, 32'h4, 32'hFF, "no rail loss logged for a power-up given up");
    good_never = 1'b0;

    $display("ch1_offline: power-good 100 cycles after pwr_ch1_req");
    good_delay_cycles = 100;
    register_write(REG_ERR_STATUS, 32'hFF);
    register_write(REG_CH1_CTRL, 32'h1);
    if (pwr_ch1_req !== 1'b1 || ch1_reset !== 1'b1) fail("POWERING_UP without pwr_ch1_req high and ch1_reset high");
    wait_cycles(40);
    register_expect(REG_CH1_STATUS, 32'h1, 32'h7, "POWERING_UP while power-good is low");
    wait_ch1_state(2, 200);
    wait_ch1_on("power-up with late power-good");
    register_expect(REG_CH1_STATUS, 32'h6, 32'hFF07, "channel 1 on and idle");
    register_expect(REG_ERR_STATUS, 32'h0, 32'hFF, "no rail loss while waiting for power-good");
    register_expect(REG_CH1_CTRL, 32'h1, 32'hFFFF_FFFF, "enable kept through a late power-good");
    good_delay_cycles = 20;

    $display("ch1_offline: channel 1 at full rate");
    channel_ready_percent[1] = 60;
    for (int index = 0; index < 300; index++) begin
      wait_queue_below(6);
      if (index % 3 == 2) send(make_read(line_address(2, 1'b1, 5'((index - 2) % 32), 30 + (index - 2) / 32, 5'(index - 2)), MEM_RD));
      else send(make_write(line_address(2, 1'b1, 5'(index % 32), 30 + index / 32, 5'(index)), MEM_WR, '1, 2'b00));
    end
    wait_idle(4000, "channel 1 at full rate");
    register_expect(REG_CH1_STATUS, 32'h6, 32'hFF07, "channel 1 on and idle after traffic");

    // Protocol model finding 2: the orderly offline sequence completes without error
    $display("ch1_offline: MemWr to channel 1 stalled at a full bank, ranges moved to channel 0, then offline");
    all_ready();
    register_write(REG_ERR_STATUS, 32'hFF);
    read_error_count(count_before);
    drs_ready_percent = 0;
    for (int index = 0; index < BANK_ENTRIES; index++) send(make_read(line_address(1, 1'b0, 5'(index), 26, 5'd12), MEM_RD));
    wait_cycles(60);
    item = make_write(line_address(2, 1'b1, 5'd9, 26, 5'd12), MEM_WR, '1, 2'b00);
    held = int'(item.tag);
    send(item);
    wait_cycles(20);
    register_expect(REG_CH1_STATUS, 32'h0000_0106, 32'h0000_FF07, "the channel 1 write stalled in decode");
    write_range_controls(1'b1);
    register_write(REG_CH1_CTRL, 32'h0);
    tag_force_dram[held] = 1'b1;
    wait_cycles(20);
    register_expect(REG_CH1_STATUS, 32'h3, 32'h3, "GOING_OFF with the write left");
    drs_ready_percent = 100;
    wait_idle(1000, "stalled write released");
    if (!tag_cmd_seen[held]) fail("the stalled channel 1 write did not reach DRAM");
    wait_ch1_state(OFF, 50);
    register_expect(REG_ERR_STATUS, 32'h0, 32'hFF, "orderly offline without error");
    read_error_count(count_after);
    if (count_after != count_before) fail($sformatf("ERR_COUNT rose by %0d in the orderly offline", count_after - count_before));

    $display("ch1_offline: ranges back as programmed, channel 1 powered up again");
    write_range_controls(1'b0);
    register_write(REG_CH1_CTRL, 32'h1);
    wait_ch1_on("power-up after the orderly offline");
    for (int index = 0; index < 20; index++) send(make_read(line_address(2, 1'b1, 5'(index), 28, 5'(index)), MEM_RD));
    wait_idle(1000, "channel 1 traffic after it came back");
    register_expect(REG_CH1_STATUS, 32'h6, 32'hFF07, "channel 1 on and idle at the end");
  endtask

  // Enable set again while channel 1 waits in GOING_OFF, and a rail loss with a write in decode
  task automatic test_ch1_corners();
    request_t item;
    int held;
    int downs_before;
    $display("ch1_corners: traffic on both channels");
    make_pool(16, 4, 4);
    random_ready(60, 100);
    random_traffic(100, 5, 0);
    wait_idle(3000, "traffic before GOING_OFF");

    $display("ch1_corners: enable written to 0 and back to 1 with a channel 1 read held");
    all_ready();
    register_write(REG_ERR_STATUS, 32'hFF);
    channel_hold_low[1] = 1'b1;
    item = make_read(line_address(2, 1'b1, 5'd5, 27, 5'd2), MEM_RD);
    held = int'(item.tag);
    send(item);
    wait_cycles(30);
    downs_before = power_downs;
    register_write(REG_CH1_CTRL, 32'h0);
    register_write(REG_CH1_CTRL, 32'h1);

    // The read was in the channel queue before either write, so it is answered by the channel
    tag_force_dram[held] = 1'b1;
    register_expect(REG_CH1_STATUS, 32'h3, 32'h3, "GOING_OFF kept after enable was set again");
    if (pwr_ch1_req !== 1'b1) fail("pwr_ch1_req fell while a channel 1 request was left");
    channel_hold_low[1] = 1'b0;
    wait_idle(500, "read left in GOING_OFF");

    $display("ch1_corners: channel 1 goes off, then powers up again");
    for (int waited = 0; waited < 2000 && power_downs == downs_before; waited++) @(posedge clk);
    if (power_downs == downs_before) fail("channel 1 did not go off after the held read was answered");
    else $display("  pwr_ch1_req fell at cycle %0d", power_down_edge);
    wait_ch1_on("power-up after GOING_OFF");
    if (power_downs != downs_before + 1)
      fail($sformatf("pwr_ch1_req fell %0d times, once expected, the last at cycle %0d", power_downs - downs_before,
                     power_down_edge));
    register_expect(REG_ERR_STATUS, 32'h0, 32'hFF, "no error when enable was set again during GOING_OFF");
    register_expect(REG_CH1_CTRL, 32'h1, 32'h1, "enable kept when it was set again during GOING_OFF");
    register_expect(REG_CH1_STATUS, 32'h6, 32'hFF07, "channel 1 on and idle after powering up again");

    $display("ch1_corners: traffic on both channels after the power cycle");
    random_ready(60, 100);
    random_traffic(100, 5, 0);
    wait_idle(3000, "traffic after the power cycle");

    $display("ch1_corners: rail loss with a channel 1 write waiting in decode for a tracker entry");
    all_ready();
    if (ch1_reset !== 1'b0) begin
      register_write(REG_CH1_CTRL, 32'h1);
      wait_ch1_on("power-up before the rail loss");
    end
    register_write(REG_ERR_STATUS, 32'hFF);
    channel_hold_low[0] = 1'b1;
    for (int index = 0; index < BANK_ENTRIES; index++) send(make_read(line_address(1, 1'b0, 5'(index), 40, 5'd8), MEM_RD));
    wait_cycles(40);
    item = make_write(line_address(2, 1'b1, 5'd20, 41, 5'd4), MEM_WR, '1, 2'b00);
    held = int'(item.tag);
    send(item);
    wait_cycles(20);
    register_expect(REG_TRACKER, 32'(BANK_ENTRIES), 32'hFF, "tracker bank 0 full of channel 0 reads");
    register_expect(REG_CH1_STATUS, 32'h0000_0106, 32'h0000_FF07, "a channel 1 write waiting in decode");
    #(period_ns * 0.45);
    rail_cut = 1'b1;
    wait_cycles(5);
    ch1_dead = 1'b1;
    wait_cycles(40);
    channel_hold_low[0] = 1'b0;
    wait_idle(1000, "write in decode at the rail loss");
    if (tag_cmd_seen[held]) fail("the write waiting in decode reached the channel after the rail loss");
    register_expect(REG_ERR_STATUS, 32'h18, 32'h18, "rail lost, and the write in decode completed with the clean-up's error");
    rail_cut = 1'b0;
    ch1_dead = 1'b0;
    register_write(REG_ERR_STATUS, 32'hFF);
    register_write(REG_CH1_CTRL, 32'h1);
    wait_ch1_on("power-up after the rail loss");
    random_ready(60, 100);
    random_traffic(100, 5, 0);
    wait_idle(3000, "traffic after the rail loss");
  endtask

  // Rail loss with channel 1 writes held by ch1_cmd_ready low, and one more channel 1 write sent
  // late_cycles after the writes are counted (none when negative), which lands from before the cut
  // to after it. Every channel 1 write then ends with a logged error, whichever way the block
  // completes it, so ERR_COUNT rises by one for the rail loss and one for each write.
  int rail_case;

  task automatic rail_loss_error_count(input int writes, input int late_cycles);
    int count_before;
    int count_after;
    int expected;
    logic [31:0] status;
    string what;
    if (writes == 1) what = "rail loss with one held channel 1 write";
    else what = $sformatf("rail loss with %0d held channel 1 writes", writes);
    if (late_cycles >= 0 && late_cycles < 6) what = $sformatf("%s and one sent %0d cycle(s) before the cut", what, 6 - late_cycles);
    if (late_cycles == 6) what = {what, " and one sent in the cycle of the cut"};
    if (late_cycles > 6) what = $sformatf("%s and one sent %0d cycle(s) after the cut", what, late_cycles - 6);
    all_ready();
    register_write(REG_ERR_STATUS, 32'hFF);
    channel_hold_low[1] = 1'b1;
    for (int index = 0; index < writes; index++)
      send(make_write(line_address(2, 1'b1, 5'(index), 100 + rail_case, 5'(index)), MEM_WR, '1, 2'b00));
    wait_cycles(40);
    read_error_count(count_before);
    fork
      begin
        if (late_cycles >= 0) begin
          wait_cycles(late_cycles);
          send(make_write(line_address(2, 1'b1, 5'd20, 100 + rail_case, 5'd20), MEM_WR, '1, 2'b00));
        end
      end
      begin
        wait_cycles(6);
        #(period_ns * 0.45);
        rail_cut = 1'b1;
      end
    join
    wait_cycles(5);
    ch1_dead = 1'b1;
    wait_cycles(40);
    channel_hold_low[1] = 1'b0;
    wait_idle(1000, what);
    read_error_count(count_after);
    register_read(REG_ERR_STATUS, status);
    expected = 1 + writes + (late_cycles >= 0 ? 1 : 0);
    $display("  %s: ERR_COUNT rose by %0d, ERR_STATUS 0x%02h", what, count_after - count_before, status[7:0]);
    if (count_after - count_before != expected)
      fail($sformatf("%s: ERR_COUNT rose from %0d to %0d, expected %0d more (the rail loss and each write)", what,
                     count_before, count_after, expected));
    if (status[4:3] != 2'b11) fail($sformatf("%s: ERR_STATUS 0x%08h lacks bit 3 or bit 4", what, status));
    register_expect(REG_ERR_FIRST, 32'h4, 32'hF, {what, ": first error is the rail loss"});
    rail_cut = 1'b0;
    ch1_dead = 1'b0;
    register_write(REG_ERR_STATUS, 32'hFF);
    register_write(REG_CH1_CTRL, 32'h1);
    wait_ch1_on({what, ": power-up"});
    rail_case++;
  endtask

  // Rail loss mid-traffic with the link's response readies low
  task automatic test_rail_loss();
    logic [31:0] value;
    request_t item;
    int waiting;
    int cut_before;
    int beats_before;
    $display("rail_loss: traffic on both channels, then the responses held");
    make_pool(32, 4, 4);
    random_ready(60, 100);
    random_traffic(150, 0, 0);
    wait_idle(3000, "traffic before the cut");
    ndr_ready_percent = 0;
    drs_ready_percent = 0;
    req_gap_percent = 0;
    rwd_gap_percent = 0;
    return_delay_min = 30;
    return_delay_max = 90;
    for (int index = 0; index < 24; index++) begin
      if (index % 3 == 2) send(make_write(line_address(index % 2 ? 2 : 1, 1'(index % 2), 5'(index), 70, 5'(index)), MEM_WR, '1, 2'b00));
      else send(make_read(line_address(index % 2 ? 2 : 1, 1'(index % 2), 5'(index), 70, 5'(index)), MEM_RD));
    end
    wait_cycles(40);
    $display("rail_loss: channel 1 commands held by ready low");
    channel_hold_low[1] = 1'b1;
    for (int index = 0; index < 12; index++) begin
      if (index % 3 == 2) send(make_write(line_address(2, 1'b1, 5'(index), 71, 5'(index)), MEM_WR, '1, 2'b00));
      else send(make_read(line_address(2, 1'b1, 5'(index), 71, 5'(index)), MEM_RD));
    end
    wait_cycles(40);
    $display("rail_loss: take one DRS beat 0 of channel 1 and hold beat 1");
    drs_take_one_beat = 1'b1;
    for (int waited = 0; waited < 300 && drs_take_one_beat; waited++) @(posedge clk);
    if (drs_take_one_beat) $display("  no channel 1 DRS was offered; going on without a split line");
    drs_take_one_beat = 1'b0;
    wait_cycles(5);

    $display("rail_loss: power-good falls, the controller stops 5 cycles later");
    #(period_ns * 0.45);
    rail_cut = 1'b1;
    wait_cycles(5);
    ch1_dead = 1'b1;
    wait_cycles(40);
    if (ch1_reset !== 1'b1 || pwr_ch1_req !== 1'b0) fail("ch1_reset not high or pwr_ch1_req not low after rail loss");

    channel_hold_low[1] = 1'b0;
    return_delay_min = 4;
    return_delay_max = 30;
    $display("rail_loss: responses released, channel 0 keeps working");
    ndr_ready_percent = 100;
    drs_ready_percent = 80;
    random_traffic(200, 0, 0);
    wait_idle(4000, "rail loss");
    $display("  channel 1 reads open at the cut: %0d answered with data, %0d poisoned by the clean-up, %0d cut after beat 0",
             outcome_counts[OUT_VERSION_A] + outcome_counts[OUT_VERSION_B], outcome_counts[OUT_LOCAL],
             outcome_counts[OUT_CUT_A] + outcome_counts[OUT_CUT_B]);
    if (outcome_counts[OUT_LOCAL] == 0) fail("no channel 1 read was completed by the clean-up, so the scenario did not form");
    register_expect(REG_ERR_STATUS, 32'h18, 32'h18, "rail lost and writes completed by the clean-up");
    register_expect(REG_CH1_CTRL, 32'h0, 32'h1, "enable cleared by rail loss");
    register_expect(REG_CH1_STATUS, 32'h0, 32'h3, "channel 1 off after rail loss");

    $display("rail_loss: rail back, channel 1 powered up by software");
    rail_cut = 1'b0;
    ch1_dead = 1'b0;
    register_write(REG_ERR_STATUS, 32'hFF);
    register_write(REG_CH1_CTRL, 32'h1);
    wait_ch1_on("power-up after rail loss");
    random_ready(60, 100);
    make_pool(32, 4, 4);
    random_traffic(300, 5, 0);
    wait_idle(4000, "traffic after power-up");
    register_read(REG_ERR_STATUS, value);
    if (value[6]) fail("a channel 1 read return arrived for a slot that was not reserved after power-up");

    // Returns held, then every beat 0 before any beat 1: the beats 1 fill the read-return macro
    // back to back, so the first complete line sends beat 0 and its beat 1 waits in the channel
    $display("rail_loss: rail lost between the two DRS beats of a channel 1 line");
    all_ready();
    return_delay_min = 2;
    return_delay_max = 4;
    hold_returns[1] = 1'b1;
    beat0_first[1] = 1'b1;
    for (int index = 0; index < 30; index++) send(make_read(line_address(2, 1'b1, 5'(index), 80, 5'(index)), MEM_RD));
    for (int waited = 0; waited < 500 && dram_returns_due[1] < 30; waited++) @(posedge clk);
    if (dram_returns_due[1] < 30) fail($sformatf("only %0d channel 1 reads reached the controller", dram_returns_due[1]));
    cut_before = outcome_counts[OUT_CUT_A] + outcome_counts[OUT_CUT_B];
    beats_before = channel1_beats0;
    hold_returns[1] = 1'b0;
    for (int waited = 0; waited < 200 && channel1_beats0 == beats_before; waited++) @(posedge clk);
    #(period_ns * 0.45);
    rail_cut = 1'b1;
    wait_cycles(5);
    ch1_dead = 1'b1;
    wait_cycles(40);
    hold_returns[1] = 1'b0;
    beat0_first[1] = 1'b0;
    return_delay_min = 4;
    return_delay_max = 30;
    wait_idle(1000, "lines cut by the rail loss");
    $display("  %0d channel 1 lines cut after beat 0", outcome_counts[OUT_CUT_A] + outcome_counts[OUT_CUT_B] - cut_before);
    if (outcome_counts[OUT_CUT_A] + outcome_counts[OUT_CUT_B] == cut_before)
      fail("no channel 1 line ended with a poisoned beat 1 after the rail loss, so the scenario did not form");
    register_expect(REG_ERR_STATUS, 32'h8, 32'h8, "rail lost between the beats");
    rail_cut = 1'b0;
    ch1_dead = 1'b0;
    register_write(REG_ERR_STATUS, 32'hFF);
    register_write(REG_CH1_CTRL, 32'h1);
    wait_ch1_on("power-up after the cut line");
    random_traffic(100, 5, 0);
    wait_idle(3000, "traffic after the cut line");

    // A read decoded to channel 1 and waiting for a tracker entry when isolation is set is
    // completed by the block
    $display("rail_loss: rail lost with a channel 1 read waiting in decode");
    all_ready();
    channel_hold_low[0] = 1'b1;
    for (int index = 0; index < BANK_ENTRIES; index++) send(make_read(line_address(1, 1'b0, 5'(index), 92, 5'd12), MEM_RD));
    wait_cycles(40);
    item = make_read(line_address(2, 1'b1, 5'd7, 92, 5'd4), MEM_RD);
    waiting = int'(item.tag);
    send(item);
    wait_cycles(20);
    register_expect(REG_CH1_STATUS, 32'h0000_0106, 32'h0000_FF07, "a channel 1 read waiting in decode");
    #(period_ns * 0.45);
    rail_cut = 1'b1;
    tag_force_local[waiting] = 1'b1;
    tag_dram[waiting] = 1'b0;
    wait_cycles(5);
    ch1_dead = 1'b1;
    wait_cycles(40);
    channel_hold_low[0] = 1'b0;
    wait_idle(1000, "read in decode at the rail loss");
    rail_cut = 1'b0;
    ch1_dead = 1'b0;
    register_write(REG_ERR_STATUS, 32'hFF);
    register_write(REG_CH1_CTRL, 32'h1);
    wait_ch1_on("power-up after the read in decode");

    // Channel 0 reads held in tracker entries 0 to 39 put the channel 1 writes in the top entries,
    // 40 to 47, and the tracker is then full
    $display("rail_loss: channel 1 writes in the top tracker entries at the rail loss");
    all_ready();
    register_write(REG_ERR_STATUS, 32'hFF);
    drs_ready_percent = 0;
    for (int index = 0; index < TRACKER_ENTRIES - 8; index++)
      send(make_read(line_address(1, 1'b0, 5'(index / 4), 90, 5'(index)), MEM_RD));
    wait_cycles(100);
    channel_hold_low[1] = 1'b1;
    for (int index = 0; index < 8; index++)
      send(make_write(line_address(2, 1'b1, 5'(index), 91, 5'(index)), MEM_WR, '1, 2'b00));
    wait_cycles(40);
    register_expect(REG_TRACKER, 32'(TRACKER_ENTRIES), 32'hFF, "40 reads and 8 channel 1 writes held");
    #(period_ns * 0.45);
    rail_cut = 1'b1;
    wait_cycles(5);
    ch1_dead = 1'b1;
    wait_cycles(40);
    drs_ready_percent = 100;
    channel_hold_low[1] = 1'b0;
    wait_idle(1000, "writes completed by the clean-up");
    register_expect(REG_ERR_STATUS, 32'h18, 32'hFF, "rail lost and writes completed by the clean-up");
    rail_cut = 1'b0;
    ch1_dead = 1'b0;
    register_write(REG_ERR_STATUS, 32'hFF);
    register_write(REG_CH1_CTRL, 32'h1);
    wait_ch1_on("power-up after the upper-entry clean-up");

    $display("rail_loss: ERR_COUNT counts the rail loss and each write completed by the clean-up");
    rail_case = 0;
    rail_loss_error_count(1, -1);
    rail_loss_error_count(2, -1);
    rail_loss_error_count(3, -1);
    rail_loss_error_count(6, -1);
    rail_loss_error_count(8, -1);
    $display("rail_loss: one more write reaches the link from 6 cycles before the cut to 4 after it");
    for (int late = 0; late <= 10; late++) rail_loss_error_count(6, late);
  endtask

  // Short resets across register reads

  localparam logic [31:0] SWEEP_DEVLOAD = 32'h00040302;

  int sweep_trials;
  int sweep_misses;
  int sweep_messages;
  logic trial_missed;

  function automatic ahb_step_t make_step(input logic write, input logic [11:0] address, input logic [31:0] data);
    ahb_step_t step;
    step.write = write;
    step.address = address;
    step.data = data;
    return step;
  endfunction

  function automatic void sweep_start();
    sweep_trials = 0;
    sweep_misses = 0;
    sweep_messages = 0;
  endfunction

  // Print the first few misses of a sweep and count the rest
  function automatic void trial_fail(input string message);
    trial_missed = 1'b1;
    sweep_messages++;
    if (sweep_messages <= 8) fail(message);
    else errors++;
  endfunction

  function automatic void trial_end();
    sweep_trials++;
    if (trial_missed) sweep_misses++;
  endfunction

  function automatic string sequence_text();
    string text;
    text = "";
    for (int step = 0; step < sequence_length; step++) begin
      if (step > 0) text = {text, ", "};
      text = {text, $sformatf("0x%03h %s", sequence_steps[step].address, step_text(step))};
    end
    return text;
  endfunction

  // Write HDM_BASE_3 and read DEVLOAD back to back, and pulse hresetn offset ns after the edge that
  // takes the read's address phase. From the third hclk edge after the release, four reads follow
  // back to back, and each must end OKAY with its own register's value.
  task automatic fabric_reset_trial(input realtime offset, input realtime width, input logic [31:0] base);
    realtime rise;
    realtime third_edge;
    string trial;
    trial_missed = 1'b0;
    trial = $sformatf("fabric reset of %0.2f ns at %0.2f ns into a DEVLOAD read", width, offset);
    sequence_steps[0] = make_step(1'b1, REG_HDM + 12'h30, base);
    sequence_steps[1] = make_step(1'b0, REG_DEVLOAD, SWEEP_DEVLOAD);
    sequence_begin(2);
    fork
      sequence_finish();
      begin
        wait (sequence_taken_time[1] >= 0.0 || !sequence_active);
        fabric_reset_pulse((sequence_taken_time[1] >= 0.0 ? sequence_taken_time[1] : $realtime) + offset, width, rise);
      end
    join
    if (sequence_outcome[0] != STEP_OKAY || sequence_outcome[1] == STEP_ERROR
        || (sequence_outcome[1] == STEP_OKAY && sequence_rdata[1] !== SWEEP_DEVLOAD))
      trial_fail($sformatf("%s: before the release %s", trial, sequence_text()));

    // Hold the master one edge, so the third edge after the release takes the first address phase
    @(posedge hclk);
    third_edge = $realtime + 2.0 * hclk_rise_period;
    #(fabric_period_ns * 0.1);
    sequence_steps[0] = make_step(1'b0, REG_DEVLOAD, SWEEP_DEVLOAD);
    sequence_steps[1] = make_step(1'b0, REG_HDM + 12'h30, base);
    sequence_steps[2] = make_step(1'b0, REG_ID, ID_VALUE);
    sequence_steps[3] = make_step(1'b0, REG_CH1_CTRL, 32'h1);
    sequence_begin(4);
    sequence_finish();
    for (int step = 0; step < 4; step++) begin
      if (sequence_outcome[step] != STEP_OKAY || sequence_rdata[step] !== sequence_steps[step].data) begin
        trial_fail($sformatf("%s: after it %s, expected OKAY 0x%08h 0x%08h 0x%08h 0x%08h", trial, sequence_text(),
                             sequence_steps[0].data, sequence_steps[1].data, sequence_steps[2].data,
                             sequence_steps[3].data));
        break;
      end
    end
    if (sequence_taken_time[0] < third_edge - 0.01 || sequence_taken_time[0] > third_edge + 0.01)
      trial_fail($sformatf("%s: the first address phase after it was taken %0.3f ns after the third edge", trial,
                           sequence_taken_time[0] - third_edge));
    trial_end();
  endtask

  // Registers that hold the same value before and after a core reset, read in turn
  function automatic ahb_step_t core_trial_step(input int index);
    case (index % 3)
      0: return make_step(1'b0, REG_DEVLOAD, DEVLOAD_RESET);
      1: return make_step(1'b0, REG_ID, ID_VALUE);
      default: return make_step(1'b0, REG_CH1_CTRL, 32'h1);
    endcase
  endfunction

  // Read DEVLOAD, ID and CH1_CTRL in turn, starting from the one that first selects, back to back,
  // and pulse rst_n offset ns after the edge that takes the first address phase. Each read ends with
  // a two-cycle ERROR or OKAY with its register's value, and a read taken 15 ns or more after rst_n
  // rose ends OKAY. When the sequence ends before such a read, three more follow from 15 ns after
  // the release.

  task automatic core_reset_trial(input realtime offset, input realtime width, input int first, input int reads,
                                  output int late_reads);
    realtime rise;
    logic late;
    string trial;
    string expected;
    trial_missed = 1'b0;
    trial = $sformatf("core reset of %0.2f ns at %0.2f ns into the first read", width, offset);
    for (int step = 0; step < reads; step++) sequence_steps[step] = core_trial_step(first + step);
    sequence_begin(reads);
    fork
      sequence_finish();
      begin
        wait (sequence_taken_time[0] >= 0.0 || !sequence_active);
        core_reset_pulse((sequence_taken_time[0] >= 0.0 ? sequence_taken_time[0] : $realtime) + offset, width, rise);
      end
    join
    late_reads = 0;
    for (int round = 0; round < 2 && late_reads == 0; round++) begin
      if (round == 1) begin
        if ($realtime < rise + 15.0) #(rise + 15.0 - $realtime);
        for (int step = 0; step < 3; step++) sequence_steps[step] = core_trial_step(first + reads + step);
        sequence_begin(3);
        sequence_finish();
      end
      for (int step = 0; step < sequence_length; step++) begin
        late = sequence_taken_time[step] >= rise + 15.0;
        if (sequence_outcome[step] == STEP_OKAY && sequence_rdata[step] === sequence_steps[step].data) begin
          if (late) late_reads++;
        end else if (!(sequence_outcome[step] == STEP_ERROR && sequence_error_formed[step] && !late) && !trial_missed) begin
          expected = $sformatf("OKAY 0x%08h", sequence_steps[step].data);
          if (!late) expected = {"ERROR or ", expected};
          trial_fail($sformatf("%s: read %0d, taken %0.2f ns after rst_n rose, ended %s (expected %s); reads: %s",
                               trial, step, sequence_taken_time[step] - rise, step_text(step), expected,
                               sequence_text()));
        end
      end
    end
    trial_end();
  endtask

  // Edges of clk from the first falling edge that sees pwr_ch1_good high to the first that sees
  // ch1_reset low, in a power-up that is under way or about to start
  task automatic measure_power_up(input string what, output int edges);
    int waited;
    waited = 0;
    while (pwr_ch1_good !== 1'b1 && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    edges = 0;
    while (ch1_reset !== 1'b0 && edges < 3000) begin
      @(negedge clk);
      edges++;
    end
    if (waited >= 3000 || edges >= 3000)
      fail($sformatf("%s: channel 1 did not come on (pwr_ch1_good %b, ch1_reset %b)", what, pwr_ch1_good, ch1_reset));
  endtask

  // A core reset sets CH1_CTRL.enable to 1, so channel 1 powers up again as soon as the reset ends.
  // Each power-up must hold ch1_reset as long as one that started from OFF, also when the reset
  // before it cut a power-up at any edge of its ramp, from power-good rising to past ch1_reset
  // falling.
  task automatic resets_in_power_up();
    int reference;
    int edges;
    int misses;
    $display("resets: core resets at each edge of a channel 1 power-up");
    wait_ch1_on("before the power-up trials");
    core_reset(8, "core reset before the power-up trials");
    measure_power_up("power-up from OFF", reference);
    $display("  ch1_reset falls %0d edges after pwr_ch1_good rises in a power-up from OFF", reference);
    if (reference < 16) fail($sformatf("ch1_reset fell %0d edges after pwr_ch1_good rose, fewer than 16", reference));
    misses = 0;
    for (int offset = 0; offset <= reference + 2; offset++) begin
      core_reset(8, "core reset to start a power-up");
      while (pwr_ch1_good !== 1'b1) @(negedge clk);
      repeat (offset) @(negedge clk);
      core_reset(8, $sformatf("core reset %0d edges into a power-up", offset));
      measure_power_up($sformatf("power-up after a core reset %0d edges into the last", offset), edges);
      $display("  core reset %0d edges after pwr_ch1_good rose: the next power-up takes %0d edges", offset, edges);
      if (edges != reference) begin
        misses++;
        rule_fail($sformatf("ch1_reset fell %0d edges after pwr_ch1_good rose in the power-up after a core reset %0d edges into the last, %0d from OFF",
                            edges, offset, reference));
      end
    end
    $display("  %0d power-ups after a cut one, %0d with another length", reference + 3, misses);
    wait_ch1_on("power-up after the power-up trials");
    program_ranges();
    random_traffic(100, 5, 0);
    wait_idle(3000, "traffic after the power-up trials");
  endtask

  task automatic reset_sweeps();
    realtime fabric_widths [9];
    realtime core_widths [12];
    int late_reads;
    int late_total;
    int unreached;
    fabric_widths = '{0.5, 0.75, 1.0, 1.25, 1.5, 1.8, 2.0, 2.25, 2.5};
    core_widths = '{0.5, 0.8, 1.0, 1.3, 1.6, 2.0, 2.5, 3.0, 3.5, 4.0, 5.0, 6.0};

    $display("resets: fabric reset of 1.8 ns in a DEVLOAD read 7.9 ns after an HDM_BASE_3 write ended");
    register_write(REG_DEVLOAD, SWEEP_DEVLOAD);
    register_write(REG_HDM + 12'h30, 32'h507);
    sweep_start();
    fabric_reset_trial(7.9, 1.8, 32'h507);
    $display("resets: fabric reset pulses of 0.5 to 2.5 ns across the read, then four reads back to back");
    for (int index = 0; index < 48; index++)
      fabric_reset_trial(0.3 + 0.33 * index, fabric_widths[index % 9], 32'h500 + 32'(index));
    $display("  %0d fabric reset trials, %0d with a wrong answer", sweep_trials, sweep_misses);
    if (sweep_misses > 0) fail($sformatf("%0d of %0d fabric reset trials gave a wrong answer", sweep_misses, sweep_trials));
    register_write(REG_DEVLOAD, DEVLOAD_RESET);

    $display("resets: core reset of 4.0 ns early in a DEVLOAD read, reads of DEVLOAD, ID and CH1_CTRL in turn");
    sweep_start();
    late_total = 0;
    unreached = 0;
    for (int index = 0; index < 15; index++) begin
      core_reset_trial(2.0 + 0.5 * index, 4.0, 0, 6, late_reads);
      late_total += late_reads;
      if (late_reads == 0) unreached++;
    end
    $display("resets: core reset pulses of 0.5 to 6 ns in 0.3 ns steps across the read");
    for (int index = 0; index < 53; index++) begin
      core_reset_trial(0.1 + 0.3 * index, core_widths[index % 12], 0, 6, late_reads);
      late_total += late_reads;
      if (late_reads == 0) unreached++;
    end
    $display("resets: core reset pulses of 0.5 to 2 ns in 0.2 ns steps across an ID read");
    for (int index = 0; index < 80; index++) begin
      core_reset_trial(0.1 + 0.2 * index, core_widths[(index % 3) * 2 + index % 2], 1, 4, late_reads);
      late_total += late_reads;
      if (late_reads == 0) unreached++;
    end
    $display("  %0d core reset trials, %0d with a wrong answer, %0d reads checked OKAY after the reset",
             sweep_trials, sweep_misses, late_total);
    if (sweep_misses > 0) fail($sformatf("%0d of %0d core reset trials gave a wrong answer", sweep_misses, sweep_trials));
    if (unreached > 0) fail($sformatf("%0d core reset trials took no read 15 ns after the reset", unreached));
    $display("  longest AHB wait in this run: %0d hclk edges with ahb_hreadyout low", ahb_longest_wait);
    wait_ch1_on("power-up after the reset sweeps");
    program_ranges();
  endtask

  // Each reset alone in mid-traffic, then an access in the first cycle after it
  task automatic test_resets();
    logic [31:0] value;
    logic error;
    logic aborted;
    int count_before;
    int count_after;
    int duplicates_before;
    $display("resets: traffic on both channels with reads in flight");
    make_pool(24, 4, 4);
    random_ready(60, 100);
    return_delay_min = 20;
    return_delay_max = 60;
    random_traffic(200, 5, 0);

    $display("resets: core reset with valid held high on both link ports");
    req_gap_percent = 0;
    rwd_gap_percent = 0;
    beat_gap_percent = 0;

    // Wait until each port offers the item that it loaded under the random gaps. A lead or beat
    // gap left over from the traffic above can keep valid low for up to eight cycles, past the
    // edge at which rst_n falls.
    do @(negedge clk);
    while ((req_loaded && m2s_req_valid !== 1'b1) || (rwd_loaded && m2s_rwd_valid !== 1'b1));

    // Queue more than the ports can take in the three edges before the reset
    for (int index = 0; index < 6; index++) begin
      send(make_read(line_address(0, 1'(index), 5'd1, 2, 5'(index)), MEM_RD));
      send(make_write(line_address(0, 1'(index), 5'd2, 2, 5'(index)), MEM_WR, '1, 2'b00));
    end
    wait_cycles(2);
    fork
      begin
        core_reset(40, "core reset");
      end
      begin
        // Sample on the fall itself, because core_reset first waits for an edge
        @(negedge rst_n);
        $display("  link valids at the reset: Req %b, RwD %b", m2s_req_valid, m2s_rwd_valid);
        if (m2s_req_valid !== 1'b1 || m2s_rwd_valid !== 1'b1) fail("the bench did not hold valid high into the core reset");
      end
      begin
        wait_cycles(6);
        ahb_transfer(1'b0, REG_ID, '0, 3'b010, value, error, aborted);
        if (!error) fail("an AHB read during core reset did not end with ERROR");
        ahb_transfer(1'b1, REG_DEVLOAD, 32'h00111111, 3'b010, value, error, aborted);
        if (!error) fail("an AHB write during core reset did not end with ERROR");
      end
    join
    while (first_accept_edge < 0) @(posedge clk);
    $display("  first transfer taken at edge %0d after rst_n rose", first_accept_edge - reset_release_edge + 1);
    if (first_accept_edge - reset_release_edge + 1 > 3)
      fail($sformatf("the first transfer after core reset waited until edge %0d, the link ready should rise after edge 2",
                     first_accept_edge - reset_release_edge + 1));
    return_delay_min = 4;
    return_delay_max = 30;
    wait_idle(2000, "requests after core reset");
    register_expect(REG_ERR_STATUS, 32'h1, 32'h1, "decode miss of the first request after reset");
    register_expect(REG_DEVLOAD, DEVLOAD_RESET, 32'hFFFFFFFF, "DEVLOAD back at its reset value");
    wait_ch1_on("power-up after core reset");
    program_ranges();

    $display("resets: reads after the core reset return the right data");
    random_traffic(200, 5, 0);
    wait_idle(3000, "traffic after core reset");

    $display("resets: read-return beats for slots with no read are dropped and logged");
    register_write(REG_ERR_STATUS, 32'hFF);
    stray_return[0] = 1'b1;
    wait_cycles(20);
    stray_return[0] = 1'b0;
    register_expect(REG_ERR_STATUS, 32'h20, 32'hFF, "channel 0 return to a slot not reserved");
    stray_return[1] = 1'b1;
    wait_cycles(20);
    stray_return[1] = 1'b0;
    register_expect(REG_ERR_STATUS, 32'h60, 32'hFF, "channel 1 return to a slot not reserved");

    $display("resets: a read-return beat received twice is dropped and logged");
    for (int channel = 0; channel < 2; channel++) begin
      register_write(REG_ERR_STATUS, 32'hFF);
      read_error_count(count_before);
      duplicates_before = dram_duplicates[channel];
      duplicate_return[channel] = 1'b1;
      for (int index = 0; index < 4; index++)
        send(make_read(line_address(channel == 0 ? 1 : 2, 1'(channel), 5'(index + 8), 5, 5'(index)), MEM_RD));
      wait_idle(1000, "reads with a beat sent twice");
      duplicate_return[channel] = 1'b0;
      if (dram_duplicates[channel] != duplicates_before + 1) fail($sformatf("channel %0d sent no beat twice", channel));
      register_expect(REG_ERR_STATUS, channel == 0 ? 32'h20 : 32'h40, 32'hFF, "read-return beat received twice");
      register_expect(REG_ERR_FIRST, channel == 0 ? 32'h6 : 32'h7, 32'hF, "first error is the repeated beat");
      read_error_count(count_after);
      if (count_after != count_before + 1) fail($sformatf("ERR_COUNT rose by %0d for one repeated beat", count_after - count_before));
    end
    register_write(REG_ERR_STATUS, 32'hFF);
    random_traffic(100, 5, 0);
    wait_idle(3000, "traffic after stray returns");

    $display("resets: fabric reset in the middle of an AHB access, traffic running");
    fork
      random_traffic(200, 5, 0);
      begin
        fork
          ahb_transfer(1'b1, REG_DEVLOAD, 32'h00403020, 3'b010, value, error, aborted);
          begin
            @(posedge hclk);
            @(posedge hclk);
            #(fabric_period_ns * 0.3);
            hresetn = 1'b0;
            #(fabric_period_ns * 0.05);
            if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout is not high at once when hresetn falls");
          end
        join
        if (!aborted) $display("  the AHB write ended before the fabric reset");
        repeat (4) @(posedge hclk);
        if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout is low during fabric reset");
        #(fabric_period_ns * 0.3);
        hresetn = 1'b1;
        fabric_release_edge = fabric_edges;
        // Hold the master for one edge, so that the third edge after the release samples the
        // address phase, the first that the slave takes
        @(posedge hclk);
        #(fabric_period_ns * 0.1);
        register_expect(REG_ID, 32'h4D545001, 32'hFFFFFFFF, "first access after fabric reset");
        if (ahb_address_edge - fabric_release_edge != 3)
          fail($sformatf("the first AHB address phase after fabric reset was sampled at edge %0d after the release, not 3",
                         ahb_address_edge - fabric_release_edge));
        register_read(REG_DEVLOAD, value);
        if (value != DEVLOAD_RESET && value != 32'h00403020)
          fail($sformatf("DEVLOAD reads 0x%08h after a write cut by fabric reset", value));
        register_write(REG_DEVLOAD, DEVLOAD_RESET);
      end
    join
    wait_idle(3000, "traffic across fabric reset");

    $display("resets: core reset starting during an AHB write");
    wait_idle(2000, "before resets in AHB writes");
    reset_in_access(0, period_ns * 20, "reset from the data phase");
    reset_in_access(1, period_ns * 20, "reset from the wait for the core");

    // A pulse that ends within two clk edges is not seen on the hclk side, so the request is still
    // high when the register side leaves reset, and the register side answers it with an error.
    // The regulator holds power-good through the short drop of pwr_ch1_req.
    good_hold_cycles = 8;
    reset_in_access(4, 0.05, "short reset while the write waits for the core");
    good_hold_cycles = 0;
    program_ranges();

    $display("resets: second core reset with DRS and commands in flight, then the first-cycle access");
    random_ready(40, 100);
    fork
      random_traffic(100, 0, 0);
      begin
        wait_cycles(150);
        core_reset(10, "second core reset");
      end
    join
    wait_idle(2000, "after second core reset");
    wait_ch1_on("power-up after second core reset");
    program_ranges();
    random_traffic(150, 5, 0);
    wait_idle(3000, "final traffic");

    resets_in_power_up();
    reset_sweeps();
  endtask

  // Register map, the model's transactions and decode table, DevLoad thresholds
  int vector_file;
  string vector_line;

  function automatic string trimmed(input string text);
    int last;
    last = text.len() - 1;
    while (last >= 0 && (text.getc(last) == 8'h0A || text.getc(last) == 8'h0D || text.getc(last) == 8'h20)) last--;
    return text.substr(0, last);
  endfunction

  task automatic check_register_table();
    string name;
    string access;
    logic [31:0] offset;
    logic [31:0] reset_value;
    logic [31:0] mask;
    logic [31:0] idle;
    logic [31:0] pattern;
    int entries;
    $display("regs: reset values from tests/cases/registers.txt");
    vector_file = $fopen("tests/cases/registers.txt", "r");
    if (vector_file == 0) begin
      fail("cannot open tests/cases/registers.txt");
      return;
    end
    entries = 0;
    while ($fgets(vector_line, vector_file)) begin
      vector_line = trimmed(vector_line);
      if (vector_line.len() < 4 || vector_line.substr(0, 2) != "reg") continue;
      if ($sscanf(vector_line, "reg %h %s %s %h %h %h", offset, name, access, reset_value, mask, idle) != 6) begin
        fail($sformatf("unreadable line in registers.txt: %s", vector_line));
        continue;
      end
      entries++;
      register_expect(12'(offset), idle, 32'hFFFFFFFF, {name, " after reset"});
      if (access == "RW") begin
        pattern = random32();
        register_write(12'(offset), 32'hFFFFFFFF);
        register_expect(12'(offset), mask, 32'hFFFFFFFF, {name, " written with all ones"});
        register_write(12'(offset), pattern);
        register_expect(12'(offset), pattern & mask, 32'hFFFFFFFF, {name, " written with a pattern"});
        register_write(12'(offset), 32'h0);
        register_expect(12'(offset), 32'h0, 32'hFFFFFFFF, {name, " written with zero"});
        register_write(12'(offset), reset_value);
        if (12'(offset) == REG_CH1_CTRL) begin
          wait_ch1_state(2, 200);
          wait_ch1_on("CH1_CTRL restored");
        end
      end else if (access == "RO" || access == "NONE") begin
        register_write(12'(offset), 32'hFFFFFFFF);
        register_expect(12'(offset), idle, name == "CH1_STATUS" ? 32'h0000FF03 : 32'hFFFFFFFF,
                        {name, " after a write"});
      end
    end
    $fclose(vector_file);
    if (entries < 20) fail($sformatf("registers.txt holds %0d registers", entries));
    wait_ch1_on("after the register table");
  endtask

  task automatic check_wrong_size();
    logic [31:0] value;
    logic error;
    logic aborted;
    $display("regs: transfers of the wrong size end with ERROR");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_transfer(1'b1, REG_DEVLOAD, 32'h00010203, 3'(size), value, error, aborted);
      if (!error) fail($sformatf("a write of size %0d did not end with ERROR", size));
      ahb_transfer(1'b0, REG_ID, '0, 3'(size), value, error, aborted);
      if (!error) fail($sformatf("a read of size %0d did not end with ERROR", size));
    end
    register_expect(REG_DEVLOAD, DEVLOAD_RESET, 32'hFFFFFFFF, "DEVLOAD after wrong-size writes");
  endtask

  // Run one request alone and compare its response with the model's
  task automatic expect_response(input request_t item, input string kind, input int devload,
                                 input logic poison, input logic [511:0] data);
    int tag;
    int waited;
    tag = int'(item.tag);
    send(item);
    waited = 0;
    if (kind == "ndr") begin
      while (!(s2m_ndr_valid === 1'b1 && s2m_ndr_ready === 1'b1 && s2m_ndr_tag == 16'(tag)) && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      @(posedge clk);
      if (waited >= 400) fail($sformatf("model transaction tag 0x%04h: no NDR", tag));
      else if (int'(last_ndr_devload) != devload)
        fail($sformatf("model transaction tag 0x%04h: DevLoad %0d, model %0d", tag, last_ndr_devload, devload));
    end else begin
      while (!(s2m_drs_valid === 1'b1 && s2m_drs_ready === 1'b1 && s2m_drs_tag == 16'(tag)) && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 400) begin
        fail($sformatf("model transaction tag 0x%04h: no DRS", tag));
      end else begin
        for (int beat = 0; beat < 2; beat++) begin
          while (!(s2m_drs_valid === 1'b1 && s2m_drs_ready === 1'b1)) @(posedge clk);
          if (s2m_drs_poison !== poison || s2m_drs_data !== (s2m_drs_beat ? data[511:256] : data[255:0])
              || int'(s2m_drs_devload) != devload)
            fail($sformatf("model transaction tag 0x%04h beat %0d: poison %0b DevLoad %0d data %h, model %0b %0d %h",
                           tag, s2m_drs_beat, s2m_drs_poison, s2m_drs_devload, s2m_drs_data, poison, devload,
                           s2m_drs_beat ? data[511:256] : data[255:0]));
          @(posedge clk);
        end
      end
    end
    wait_idle(200, "model transaction");
    wait_cycles(3);
  endtask

  task automatic replay_transactions();
    string word;
    string kind;
    logic [31:0] offset;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] opcode;
    logic [31:0] tag;
    logic [45:0] address;
    logic [511:0] data;
    logic [63:0] byte_en;
    int devload;
    int poison;
    int poison_high;
    int count;
    request_t item;
    $display("regs: replaying tests/cases/transactions.txt");
    vector_file = $fopen("tests/cases/transactions.txt", "r");
    if (vector_file == 0) begin
      fail("cannot open tests/cases/transactions.txt");
      return;
    end
    count = 0;
    while ($fgets(vector_line, vector_file)) begin
      vector_line = trimmed(vector_line);
      if (vector_line.len() < 3 || vector_line.getc(0) == "#") continue;
      void'($sscanf(vector_line, "%s", word));
      count++;
      if (word == "wr") begin
        void'($sscanf(vector_line, "wr %h %h", offset, value));
        register_write(12'(offset), value);
      end else if (word == "rd") begin
        void'($sscanf(vector_line, "rd %h %h %h", offset, value, mask));
        register_expect(12'(offset), value, mask, $sformatf("model step %0d", count));
      end else if (word == "ch1") begin
        void'($sscanf(vector_line, "ch1 %d", value));
        register_write(REG_CH1_CTRL, value);
        if (value[0]) begin
          wait_ch1_state(2, 200);
          wait_ch1_on("model step");
        end else begin
          wait_ch1_state(OFF, 200);
          wait_cycles(40);
        end
      end else if (word == "req") begin
        poison = 0;
        data = '0;
        if ($sscanf(vector_line, "req %h %h %h %s", opcode, tag, address, kind) != 4)
          fail($sformatf("unreadable model step: %s", vector_line));
        else if (kind == "drs" && $sscanf(vector_line, "req %h %h %h %s %d %d %h", opcode, tag, address, kind,
                                          devload, poison, data) != 7)
          fail($sformatf("unreadable model step: %s", vector_line));
        else if (kind == "ndr" && $sscanf(vector_line, "req %h %h %h %s %d", opcode, tag, address, kind, devload) != 5)
          fail($sformatf("unreadable model step: %s", vector_line));
        item = make_read(address, 4'(opcode));
        item.tag = 16'(tag);
        expect_response(item, kind, devload, 1'(poison), data);
      end else if (word == "rwd") begin
        if ($sscanf(vector_line, "rwd %h %h %h %h %h %d %d %s %d", opcode, tag, address, data, byte_en, poison,
                    poison_high, kind, devload) != 9)
          fail($sformatf("unreadable model step: %s", vector_line));
        item = make_write(address, 4'(opcode), byte_en, {1'(poison_high), 1'(poison)});
        item.tag = 16'(tag);
        item.data = data;
        item.byte_en = byte_en;
        expect_response(item, kind, devload, 1'b0, '0);
      end else begin
        fail($sformatf("unknown model step: %s", vector_line));
      end
    end
    $fclose(vector_file);
    $display("  %0d model steps", count);
    if (count < 100) fail("transactions.txt is shorter than expected");
  endtask

  // Send each probe of the decode table alone and match its command with the table's address
  task automatic check_decode_table();
    string word;
    int ident;
    int current;
    int probes;
    logic [31:0] fields [16];
    logic [45:0] address;
    int hit;
    int channel;
    logic [27:0] cla;
    logic [31:0] bank;
    logic [31:0] row;
    logic [31:0] column;
    logic [29:0] decoded;
    request_t item;
    int tag;
    int commands_before [2];
    $display("regs: decode table from tests/cases/decode_map.txt");
    vector_file = $fopen("tests/cases/decode_map.txt", "r");
    if (vector_file == 0) begin
      fail("cannot open tests/cases/decode_map.txt");
      return;
    end
    probes = 0;
    current = -1;
    while ($fgets(vector_line, vector_file)) begin
      vector_line = trimmed(vector_line);
      if (vector_line.len() < 3 || vector_line.getc(0) == "#") continue;
      void'($sscanf(vector_line, "%s", word));
      if (word == "config") begin
        if ($sscanf(vector_line, "config %d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", ident,
                    fields[0], fields[1], fields[2], fields[3], fields[4], fields[5], fields[6], fields[7],
                    fields[8], fields[9], fields[10], fields[11], fields[12], fields[13], fields[14],
                    fields[15]) != 17) fail($sformatf("unreadable decode table line: %s", vector_line));
        $display("  range programming %0d", ident);
        for (int index = 0; index < 16; index++) register_write(REG_HDM + 12'(16 * (index / 4) + 4 * (index % 4)), fields[index]);
        current = ident;
      end else if (word == "probe") begin
        if ($sscanf(vector_line, "probe %d %h %d %d %h %h %h %h", ident, address, hit, channel, cla, bank, row,
                    column) != 8 || ident != current) begin
          fail($sformatf("unreadable decode table line: %s", vector_line));
          continue;
        end
        probes++;
        decoded = decode_now(address);
        if (decoded[29] != 1'(hit) || (hit != 0 && (decoded[28] != 1'(channel) || decoded[27:0] != cla)))
          fail($sformatf("bench decode of 0x%012h gives %0h, the model %0d %0d %07h", address, decoded, hit, channel, cla));
        item = make_read(address, MEM_RD);
        tag = int'(item.tag);
        commands_before[0] = dram_commands[0];
        commands_before[1] = dram_commands[1];
        send(item);
        wait_idle(400, "decode probe");
        if (hit == 0) begin
          if (dram_commands[0] != commands_before[0] || dram_commands[1] != commands_before[1])
            fail($sformatf("decode miss 0x%012h reached a channel", address));
        end else if (!tag_cmd_seen[tag]) begin
          fail($sformatf("probe 0x%012h: no read command on ch%0d bank %0d row 0x%0h column %0d", address,
                         channel, bank, row, column));
        end else if (dram_commands[channel] != commands_before[channel] + 1) begin
          fail($sformatf("probe 0x%012h: the read did not go to ch%0d", address, channel));
        end
      end
    end
    $fclose(vector_file);
    $display("  %0d probes", probes);
    if (probes < 150) fail("decode_map.txt holds fewer probes than expected");
  endtask

  // Hold the DRS port so that reads stay in the tracker, then read DevLoad from a MemInv probe. The
  // held reads fill the tracker banks in turn, so the probe goes to the bank that is filled next,
  // which has room up to the last entry.
  task automatic devload_plateaus(input logic [23:0] thresholds, input int levels [$]);
    int held;
    int tag;
    logic [45:0] address;
    request_t item;
    int expected;
    $display("regs: DevLoad thresholds %0d, %0d, %0d", thresholds[7:0], thresholds[15:8], thresholds[23:16]);
    register_write(REG_DEVLOAD, 32'(thresholds));
    all_ready();
    drs_ready_percent = 0;
    held = 0;
    foreach (levels[index]) begin
      while (held < levels[index]) begin
        address = line_address(held % 2 == 0 ? 1 : 2, 1'(held % 2), 5'(held / 8), 50, 5'(held % 8));
        send(make_read(address, MEM_RD));
        held++;
      end
      wait_cycles(80);
      register_expect(REG_TRACKER, 32'(held), 32'hFF, $sformatf("TRACKER with %0d reads held", held));
      item = make_read(line_address(1, 1'b0, 5'd31, 60 + index, 5'(held % 4)), MEM_INV);
      tag = int'(item.tag);
      send(item);
      while (!tag_done[tag]) @(posedge clk);
      expected = devload_code(held + 1, thresholds);
      if (int'(last_ndr_devload) != expected)
        fail($sformatf("DevLoad %0d at occupancy %0d, expected %0d", last_ndr_devload, held + 1, expected));
      else $display("  occupancy %0d: DevLoad %0d", held + 1, last_ndr_devload);
    end
    drs_ready_percent = 100;
    wait_idle(2000, "DevLoad plateau drain");
  endtask

  task automatic test_registers();
    int levels [$];
    logic [31:0] first_data;
    logic [31:0] second_data;
    check_register_table();
    check_wrong_size();

    $display("regs: two reads back to back, the second address phase in the first data phase");
    for (int round = 0; round < 3; round++) begin
      register_read_pair(REG_ID, REG_DEVLOAD, 1'(round), first_data, second_data);
      if (first_data !== 32'h4D545001 || second_data !== DEVLOAD_RESET)
        fail($sformatf("back-to-back reads of ID and DEVLOAD gave 0x%08h and 0x%08h", first_data, second_data));
      register_read_pair(REG_CH1_CTRL, REG_ID, 1'(round), first_data, second_data);
      if (first_data !== 32'h1 || second_data !== 32'h4D545001)
        fail($sformatf("back-to-back reads of CH1_CTRL and ID gave 0x%08h and 0x%08h", first_data, second_data));
    end

    $display("regs: the two low address bits are ignored");
    register_expect(REG_ID | 12'h3, 32'h4D545001, 32'hFFFFFFFF, "ID read at byte offset 3");
    register_write(REG_DEVLOAD | 12'h2, 32'h00332211);
    register_expect(REG_DEVLOAD | 12'h1, 32'h00332211, 32'hFFFFFFFF, "DEVLOAD written and read at byte offsets");
    register_write(REG_DEVLOAD, DEVLOAD_RESET);

    $display("regs: core reset before the model's transactions");
    core_reset(8, "reset before the model's transactions");
    wait_ch1_on("after reset");
    replay_transactions();

    core_reset(8, "reset before the decode table");
    wait_ch1_on("after reset");
    check_decode_table();

    standard_ranges();
    program_ranges();
    levels = '{0, 6, 7, 8, 18, 19, 20, 38, 39, 40, 47};
    devload_plateaus(24'h281408, levels);
    levels = '{10, 11, 12, 22, 23, 24, 34, 35, 36, 47};
    devload_plateaus(DEVLOAD_RESET[23:0], levels);
    register_expect(REG_TRACKER, 32'h0, 32'hFF, "TRACKER when idle");
  endtask

  // Long random mix of everything
  task automatic test_random();
    $display("random: mixed requests, readies and refresh over all ranges");
    channel_refresh[0] = chance(50);
    channel_refresh[1] = chance(50);
    for (int phase = 0; phase < 6; phase++) begin
      make_pool(random_range(4, 40), random_range(1, 8), random_range(1, 8));
      random_ready(random_range(10, 70), 100);
      return_delay_min = random_range(2, 10);
      return_delay_max = return_delay_min + random_range(0, 60);
      $display("  phase %0d: %0d lines, readies from %0d%%", phase, pool.size(), ndr_ready_percent);
      random_traffic(250, 8, 4);
    end
    wait_idle(6000, "random traffic");
  endtask

  // Run control

  longint watchdog_cycles;

  // Start after time 0, when the run has set its limit
  initial begin : watchdog
    #1;
    while (cycle < watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  task automatic finish_run();
    int total;
    total = errors + dram_errors[0] + dram_errors[1];
    foreach (stable_errors[index]) total += stable_errors[index];
    $display("answer waits from acceptance, and the counted cycles held to the limit of %0d:", ANSWER_WAIT_LIMIT);
    for (int kind = 0; kind < WAIT_KINDS; kind++) begin
      if (kind_answers[kind] > 0)
        $display("  %s: %0d answered, longest %0d cycles, %0d counted (tag 0x%h)", wait_kind_name(kind),
                 kind_answers[kind], longest_wait[kind], longest_counted_wait[kind], 16'(longest_counted_tag[kind]));
    end
    $display("summary: %0d requests, %0d responses checked, %0d commands matched, %0d older reads checked against the pick order, %0d DevLoad checks, %0d local reads, %0d channel 1 power-ups",
             requests_accepted, responses_checked, commands_matched, order_checks, devload_checks, local_reads, power_ups);
    if (total == 0 && requests_accepted > 0) begin
      $display("BENCH PASS");
    end else begin
      if (requests_accepted == 0) $display("BENCH FAIL no request was accepted");
      $display("BENCH FAIL %0d errors", total);
    end
    $finish;
  endtask

  // Each test runs in a process of its own
  event test_start;
  logic test_finished;

  initial begin : run_workload
    @(test_start);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin : run_latency
    @(test_start);
    if (test_name == "latency") begin
      test_latency();
      test_finished = 1'b1;
    end
  end

  initial begin : run_hazard
    @(test_start);
    if (test_name == "hazard") begin
      test_hazards();
      test_finished = 1'b1;
    end
  end

  initial begin : run_backpressure
    @(test_start);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_finished = 1'b1;
    end
  end

  initial begin : run_starvation
    @(test_start);
    if (test_name == "starvation") begin
      test_starvation();
      test_finished = 1'b1;
    end
  end

  initial begin : run_ch1_offline
    @(test_start);
    if (test_name == "ch1_offline") begin
      test_ch1_offline();
      test_finished = 1'b1;
    end
  end

  initial begin : run_ch1_corners
    @(test_start);
    if (test_name == "ch1_corners") begin
      test_ch1_corners();
      test_finished = 1'b1;
    end
  end

  initial begin : run_rail_loss
    @(test_start);
    if (test_name == "rail_loss") begin
      test_rail_loss();
      test_finished = 1'b1;
    end
  end

  initial begin : run_resets
    @(test_start);
    if (test_name == "resets") begin
      test_resets();
      test_finished = 1'b1;
    end
  end

  initial begin : run_regs
    @(test_start);
    if (test_name == "regs") begin
      test_registers();
      test_finished = 1'b1;
    end
  end

  initial begin : run_random
    @(test_start);
    if (test_name == "random") begin
      test_random();
      test_finished = 1'b1;
    end
  end

  initial begin : unknown_test
    @(test_start);
    if (test_name != "workload" && test_name != "latency" && test_name != "hazard" && test_name != "backpressure" && test_name != "starvation" && test_name != "ch1_offline" && test_name != "ch1_corners" && test_name != "rail_loss" && test_name != "resets" && test_name != "regs" && test_name != "random") begin
      fail($sformatf("unknown test %s", test_name));
      test_finished = 1'b1;
    end
  end

  initial begin : main
    int unused;
    errors = 0;
    cycle = 0;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h2545F4914F6CDD1D ^ (seed * 64'h9E3779B97F4A7C15);
    if (random_state == 0) random_state = 64'd1;
    watchdog_cycles = 0;
    test_finished = 1'b0;
    for (int tag = 0; tag < 65536; tag++) begin
      tag_active[tag] = 1'b0;
      tag_done[tag] = 1'b0;
      tag_read[tag] = 1'b0;
      tag_dram[tag] = 1'b0;
      tag_write[tag] = 1'b0;
      tag_rwd[tag] = 1'b0;
      tag_channel[tag] = 1'b0;
      tag_cla[tag] = '0;
      tag_cmd_seen[tag] = 1'b0;
      tag_force_local[tag] = 1'b0;
      tag_force_dram[tag] = 1'b0;
      tag_loose_data[tag] = 1'b0;
      tag_latency[tag] = -1;
      tag_version_a[tag] = -1;
      tag_version_b[tag] = -1;
      tag_outcomes[tag] = '0;
      tag_uncertain[tag] = 1'b0;
      tag_epoch[tag] = 0;
      tag_cycle[tag] = 0;
      tag_sequence[tag] = 0;
      tag_command_number[tag] = 0;
      tag_counted_wait[tag] = 0;
      tag_ahead[tag] = 0;
      tag_address[tag] = '0;
      tag_late[tag] = 1'b0;
    end
    for (int index = 0; index < 16; index++) occupancy_history[index] = 0;
    for (int channel = 0; channel < 2; channel++) begin
      for (int bank = 0; bank < 32; bank++) row_counter[channel][bank] = 0;
      command_open[channel] = 1'b0;
      command_activate[channel] = 1'b0;
      command_offered[channel] = 1'b0;
      command_offered_edge[channel] = 0;
      for (int bank = 0; bank < 32; bank++) begin
        scheduler_open[channel][bank] = 1'b0;
        scheduler_row[channel][bank] = '0;
      end
      channel_commands[channel] = 0;
      command_data[channel] = '0;
      command_byte_en[channel] = '0;
      command_poison[channel] = 1'b0;
      devload_low[channel] = 0;
      devload_high[channel] = 0;
      devload_known[channel] = 1'b0;
    end
    late_messages = 0;
    for (int kind = 0; kind < WAIT_KINDS; kind++) begin
      kind_answers[kind] = 0;
      longest_wait[kind] = 0;
      longest_counted_wait[kind] = 0;
      longest_counted_tag[kind] = 0;
    end
    tag_next = 16'h1000;
    sequence_next = 0;
    accepted_total = 0;
    released_total = 0;
    requests_accepted = 0;
    responses_checked = 0;
    same_line_pairs = 0;
    local_reads = 0;
    commands_matched = 0;
    devload_checks = 0;
    order_checks = 0;
    order_messages = 0;
    last_good = 1'b0;
    last_ch1_reset = 1'b1;
    good_rise_edge = 0;
    power_ups = 0;
    power_downs = 0;
    power_down_edge = 0;
    last_req = 1'b0;
    for (int index = 0; index < 5; index++) outcome_counts[index] = 0;
    bank_counter = 0;
    feeding = 1'b0;
    repeat_every = 0;
    drs_open_tag = -1;
    channel1_beats0 = 0;
    ndr_offered = 1'b0;
    drs_offered = 1'b0;
    last_ndr_devload = '0;
    req_loaded = 1'b0;
    rwd_loaded = 1'b0;
    req_delay = 0;
    rwd_delay = 0;
    rwd_second = 1'b0;
    rwd_second_offered = 0;
    beat_one_wait_max = 0;
    first_accept_edge = -1;
    req_item = '0;
    rwd_item = '0;
    core_up_edges = 0;
    core_pulse = 1'b0;
    ch1_up_edges = 0;
    rule_messages = 0;
    ch1_mode = OFF;
    ch1_raw_mode = OFF;
    ch1_settle = 0;
    ch1_epoch = 0;
    ch1_ctrl_write_busy = 1'b0;
    ch1_wait_off = 1'b0;
    devload_write_busy = 1'b0;
    ahb_busy = 1'b0;
    ahb_start = 1'b0;
    ahb_done = 1'b0;
    ahb_phase = 0;
    ahb_waits = 0;
    ahb_second_pending = 1'b0;
    ahb_second_sequential = 1'b0;
    ahb_second_address = '0;
    ahb_first_data = '0;
    ahb_first_error = 1'b0;
    fabric_edges = 0;
    fabric_release_edge = 0;
    ahb_address_edge = 0;
    ahb_first_error_cycle = 1'b0;
    ahb_rules_armed = 1'b0;
    ahb_in_data_phase = 1'b0;
    ahb_error_first_seen = 1'b0;
    ahb_low_edges = 0;
    ahb_longest_wait = 0;
    sequence_active = 1'b0;
    sequence_length = 0;
    sequence_issue = 0;
    sequence_address_step = -1;
    sequence_data_step = -1;
    sequence_waits = 0;
    sequence_first_error = 1'b0;
    sweep_start();
    trial_missed = 1'b0;
    pwr_ch1_good = 1'b0;
    good_delay = 0;
    ch1_dead = 1'b0;
    rail_cut = 1'b0;
    stray_return[0] = 1'b0;
    stray_return[1] = 1'b0;
    duplicate_return[0] = 1'b0;
    duplicate_return[1] = 1'b0;
    hold_returns[0] = 1'b0;
    hold_returns[1] = 1'b0;
    beat0_first[0] = 1'b0;
    beat0_first[1] = 1'b0;
    good_hold_cycles = 0;
    good_low_count = 0;
    good_delay_cycles = 20;
    good_never = 1'b0;
    ch1_wait_off = 1'b0;
    drs_take_one_beat = 1'b0;
    return_delay_min = 4;
    return_delay_max = 30;
    all_ready();
    reset_shadows();
    standard_ranges();

    // Inputs at rest
    rst_n = 1'b1;
    hresetn = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    m2s_req_valid = 1'b0;
    m2s_req_opcode = '0;
    m2s_req_meta_field = '0;
    m2s_req_meta_value = '0;
    m2s_req_tag = '0;
    m2s_req_address = '0;
    m2s_rwd_valid = 1'b0;
    m2s_rwd_opcode = '0;
    m2s_rwd_meta_field = '0;
    m2s_rwd_meta_value = '0;
    m2s_rwd_tag = '0;
    m2s_rwd_address = '0;
    m2s_rwd_data = '0;
    m2s_rwd_byte_en = '0;
    m2s_rwd_poison = 1'b0;
    m2s_rwd_beat = 1'b0;
    s2m_ndr_ready = 1'b0;
    s2m_drs_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;

    case (test_name)
      "workload": watchdog_cycles = 9000;
      "latency": watchdog_cycles = 6000;
      "regs": watchdog_cycles = 40000;
      "resets": watchdog_cycles = 40000;
      "starvation": watchdog_cycles = 130000;
      default: watchdog_cycles = 30000;
    endcase
    $display("test %s, seed %0d, clk period %0.3f ns, hclk period %0.3f ns", test_name, seed, period_ns,
             fabric_period_ns);

    power_on_reset();
    wait_ch1_on("power-on");
    if (test_name != "regs") program_ranges();

    -> test_start;
    wait (test_finished);
    wait_idle(4000, "end of test");
    finish_run();
  end

endmodule
