// Bad input of the handshake check: the register handshake before the left-over acknowledge mend. The
// slave takes the answer on its synchronized acknowledge with the core's tag and data read directly,
// and raises a request again after lowering it on a left-over acknowledge, so after a short fabric
// reset the core serves requests twice and the slave can take a word that has just changed.
// Configuration and status registers
module mtp_csr
  import mtp_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 48
)
(
  input  logic        clk,
  input  logic        rst_n,

  // Request from the AHB slave, held while ahb_req is high
  input  logic        ahb_req,
  input  logic        ahb_tag,
  input  logic [9:0]  ahb_address,
  input  logic        ahb_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] ahb_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        ack,
  output logic        ack_tag,
  output logic [31:0] ack_rdata,
  output logic        ready,

  // Status
  input  logic [1:0]  ch1_state,
  input  logic        ch1_good,
  input  logic [7:0]  ch1_count,
  input  logic [7:0]  occupancy,
  input  logic        rail_lost,

  // Error events
  input  logic [2:0]  err_alloc,
  input  logic [15:0] err_alloc_tag,
  input  logic        err_cleanup,
  input  logic [7:0]  err_cleanup_count,
  input  logic [15:0] err_cleanup_tag,
  input  logic [1:0]  err_return,
  input  logic        err_beat,
  input  logic [15:0] err_beat_tag,

  // Configuration
  output logic        ch1_enable,
  output logic [7:0]  devload_t1,
  output logic [7:0]  devload_t2,
  output logic [7:0]  devload_t3,
  output logic [95:0] hdm_base,
  output logic [95:0] hdm_limit,
  output logic [3:0]  hdm_enable,
  output logic [3:0]  hdm_two_way,
  output logic [11:0] hdm_granularity,
  output logic [3:0]  hdm_target,
  output logic [23:0] hdm_dpa
);

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CH1_CTRL = 10'h001;
  localparam logic [9:0] ADDR_CH1_STATUS = 10'h002;
  localparam logic [9:0] ADDR_DEVLOAD = 10'h003;
  localparam logic [9:0] ADDR_TRACKER = 10'h004;
  localparam logic [9:0] ADDR_ERR_STATUS = 10'h008;
  localparam logic [9:0] ADDR_ERR_FIRST = 10'h009;
  localparam logic [9:0] ADDR_ERR_COUNT = 10'h00A;

  localparam logic [1:0] ACCESS_SETTLE = 2'd0;
  localparam logic [1:0] ACCESS_IDLE = 2'd1;
  localparam logic [1:0] ACCESS_DO = 2'd2;
  localparam logic [1:0] ACCESS_ACK = 2'd3;

  logic                  req_sync;
  logic [1:0]            access_q;
  logic                  ack_q;
  logic                  ack_tag_q;
  logic [31:0]           ack_rdata_q;
  logic                  ready_q;
  logic                  tag_q;
  logic [9:0]            address_q;
  logic                  write_q;
  logic [23:0]           wdata_q;
  logic                  do_write;
  logic                  hdm_select;
  logic [1:0]            hdm_index;
  logic [1:0]            hdm_field;
  logic [31:0]           read_data;

  logic                  ch1_enable_q;
  logic [23:0]           devload_q;
  logic [95:0]           base_q;
  logic [95:0]           limit_q;
  logic [3:0]            enable_q;
  logic [3:0]            two_way_q;
  logic [11:0]           granularity_q;
  logic [3:0]            target_q;
  logic [23:0]           dpa_q;

  logic [ERR_BITS-1:0]   status_q;
  logic [3:0]            first_code_q;
  logic [15:0]           first_tag_q;
  logic [15:0]           count_q;
  logic [2:0]            alloc_q;
  logic [15:0]           alloc_tag_q;
  logic                  cleanup_q;
  logic [7:0]            cleanup_count_q;
  logic [15:0]           cleanup_tag_q;
  logic                  lost_q;
  logic [1:0]            return_q;
  logic                  beat_q;
  logic [15:0]           beat_tag_q;
  logic [ERR_BITS-1:0]   event_bits;
  logic [ERR_BITS-1:0]   status_kept;
  logic [3:0]            event_code;
  logic [15:0]           event_tag;
  logic [7:0]            event_count;
  logic [16:0]           count_sum;

  // Synchronize the request
  mtp_sync u_req_sync (
    .clk (clk),
    .d   (ahb_req),
    .q   (req_sync)
  );

  // Access sequence. After reset a request already high is one that the reset met, and the core
  // stays not ready until it falls, so that the slave sees the reset and ends that access with an
  // error however short the reset was.
  always_ff @(posedge clk) begin
    if (~rst_n) begin
      access_q <= ACCESS_SETTLE;
      ack_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      case (access_q)
        ACCESS_SETTLE: begin
          if (~req_sync) begin
            access_q <= ACCESS_IDLE;
            ready_q <= 1'b1;
          end
        end
        ACCESS_IDLE: begin
          if (req_sync) begin
            access_q <= ACCESS_DO;
          end
        end
        ACCESS_DO: begin
          access_q <= ACCESS_ACK;
          ack_q <= 1'b1;
        end
        default: begin
          if (~req_sync) begin
            access_q <= ACCESS_IDLE;
            ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // Capture the held request once the synchronized request is seen
  always_ff @(posedge clk) begin
    if ((access_q == ACCESS_IDLE) & req_sync) begin
      address_q <= ahb_address;
      tag_q <= ahb_tag;
      write_q <= ahb_write;
      wdata_q <= ahb_wdata[23:0];
    end
  end

  // Load the answer for a new request only. It has no reset, so that a core reset never changes a
  // word that the slave may still take.
  always_ff @(posedge clk) begin
    if (access_q == ACCESS_DO) begin
      ack_tag_q <= tag_q;
      ack_rdata_q <= read_data;
    end
  end

  assign ack = ack_q;
  assign ack_tag = ack_tag_q;
  assign ack_rdata = ack_rdata_q;
  assign ready = ready_q;

  // Decode
  assign do_write = (access_q == ACCESS_DO) & write_q;
  assign hdm_select = address_q[9:4] == 6'b000100;
  assign hdm_index = address_q[3:2];
  assign hdm_field = address_q[1:0];

  // Read data
  always_comb begin
    read_data = '0;
    if (hdm_select) begin
      case (hdm_field)
        2'd0: read_data = {8'd0, base_q[24*hdm_index +: 24]};
        2'd1: read_data = {8'd0, limit_q[24*hdm_index +: 24]};
        2'd2: read_data = {23'd0, target_q[hdm_index], 3'd0, granularity_q[3*hdm_index +: 3],
                           two_way_q[hdm_index], enable_q[hdm_index]};
        default: read_data = {26'd0, dpa_q[6*hdm_index +: 6]};
      endcase
    end else begin
      case (address_q)
        ADDR_ID: read_data = MTP_ID;
        ADDR_CH1_CTRL: read_data = {31'd0, ch1_enable_q};
        ADDR_CH1_STATUS: read_data = {16'd0, ch1_count, 5'd0, ch1_good, ch1_state};
        ADDR_DEVLOAD: read_data = {8'd0, devload_q};
        ADDR_TRACKER: read_data = {24'd0, occupancy};
        ADDR_ERR_STATUS: read_data = {24'd0, status_q};
        ADDR_ERR_FIRST: read_data = {first_tag_q, 12'd0, first_code_q};
        ADDR_ERR_COUNT: read_data = {16'd0, count_q};
        default: read_data = '0;
      endcase
    end
  end

  // Writable registers; a rail loss clears the channel 1 enable over a write
  always_ff @(posedge clk) begin
    if (~rst_n) begin
      ch1_enable_q <= 1'b1;
      devload_q <= {8'(3 * TRACKER_ENTRIES / 4), 8'(TRACKER_ENTRIES / 2), 8'(TRACKER_ENTRIES / 4)};
      base_q <= '0;
      limit_q <= '0;
      enable_q <= '0;
      two_way_q <= '0;
      granularity_q <= '0;
      target_q <= '0;
      dpa_q <= '0;
    end else begin
      if (rail_lost) begin
        ch1_enable_q <= 1'b0;
      end else if (do_write & (address_q == ADDR_CH1_CTRL)) begin
        ch1_enable_q <= wdata_q[0];
      end
      if (do_write & (address_q == ADDR_DEVLOAD)) begin
        devload_q <= wdata_q[23:0];
      end
      // Write one range; a loop with constant slices keeps the netlist's part-selects plain
      for (int index = 0; index < HDM_RANGES; index++) begin
        if (do_write & hdm_select & (hdm_index == index)) begin
          case (hdm_field)
            2'd0: base_q[24*index +: 24] <= wdata_q[23:0];
            2'd1: limit_q[24*index +: 24] <= wdata_q[23:0];
            2'd2: begin
              enable_q[index] <= wdata_q[0];
              two_way_q[index] <= wdata_q[1];
              granularity_q[3*index +: 3] <= wdata_q[4:2];
              target_q[index] <= wdata_q[8];
            end
            default: dpa_q[6*index +: 6] <= wdata_q[5:0];
          endcase
        end
      end
    end
  end

  assign ch1_enable = ch1_enable_q;
  assign devload_t1 = devload_q[7:0];
  assign devload_t2 = devload_q[15:8];
  assign devload_t3 = devload_q[23:16];

  assign hdm_base = base_q;
  assign hdm_limit = limit_q;
  assign hdm_enable = enable_q;
  assign hdm_two_way = two_way_q;
  assign hdm_granularity = granularity_q;
  assign hdm_target = target_q;
  assign hdm_dpa = dpa_q;

  // Capture the error events; channel 1's return error arrives through the clamp
  always_ff @(posedge clk) begin
    if (~rst_n) begin
      alloc_q <= '0;
      alloc_tag_q <= '0;
      cleanup_q <= 1'b0;
      cleanup_count_q <= '0;
      cleanup_tag_q <= '0;
      lost_q <= 1'b0;
      return_q <= '0;
      beat_q <= 1'b0;
      beat_tag_q <= '0;
    end else begin
      alloc_q <= err_alloc;
      alloc_tag_q <= err_alloc_tag;
      cleanup_q <= err_cleanup;
      cleanup_count_q <= err_cleanup_count;
      cleanup_tag_q <= err_cleanup_tag;
      lost_q <= rail_lost;
      return_q <= err_return;
      beat_q <= err_beat;
      beat_tag_q <= err_beat_tag;
    end
  end

  assign event_bits[ERR_DECODE_MISS] = alloc_q == 3'(ERR_DECODE_MISS + 1);
  assign event_bits[ERR_UNSUPPORTED] = alloc_q == 3'(ERR_UNSUPPORTED + 1);
  assign event_bits[ERR_CH1_UNAVAILABLE] = alloc_q == 3'(ERR_CH1_UNAVAILABLE + 1);
  assign event_bits[ERR_CH1_RAIL_LOST] = lost_q;
  assign event_bits[ERR_CH1_WRITE_LOST] = cleanup_q | (alloc_q == 3'(ERR_CH1_WRITE_LOST + 1));
  assign event_bits[ERR_CH0_RETURN] = return_q[0];
  assign event_bits[ERR_CH1_RETURN] = return_q[1];
  assign event_bits[ERR_BEAT_ORDER] = beat_q;

  // Lowest event of the cycle, its tag, and the number of errors. Bit 4 counts each write that the
  // clean-up completes and a write made local at its allocation, which can meet in one cycle.
  always_comb begin
    event_code = '0;
    event_count = '0;
    for (int k = ERR_BITS - 1; k >= 0; k--) begin
      if (event_bits[k]) begin
        event_code = 4'(k + 1);
      end
      if (k != ERR_CH1_WRITE_LOST) begin
        event_count = event_count + 8'(event_bits[k]);
      end
    end
    event_count = event_count + cleanup_count_q + 8'(alloc_q == 3'(ERR_CH1_WRITE_LOST + 1));
    case (event_code)
      4'(ERR_DECODE_MISS + 1),
      4'(ERR_UNSUPPORTED + 1),
      4'(ERR_CH1_UNAVAILABLE + 1): event_tag = alloc_tag_q;
      4'(ERR_CH1_WRITE_LOST + 1): event_tag = cleanup_q ? cleanup_tag_q : alloc_tag_q;
      4'(ERR_BEAT_ORDER + 1): event_tag = beat_tag_q;
      default: event_tag = '0;
    endcase
  end

  // Error log. ERR_FIRST reads 0 whenever ERR_STATUS is all clear.
  assign status_kept = do_write & (address_q == ADDR_ERR_STATUS) ? status_q & ~wdata_q[7:0] : status_q;
  assign count_sum = {1'b0, count_q} + 17'(event_count);

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      status_q <= '0;
      first_code_q <= '0;
      first_tag_q <= '0;
      count_q <= '0;
    end else begin
      status_q <= status_kept | event_bits;
      if (status_kept == '0) begin
        first_code_q <= event_code;
        first_tag_q <= event_tag;
      end
      count_q <= count_sum[16] ? 16'hFFFF : count_sum[15:0];
    end
  end

endmodule
