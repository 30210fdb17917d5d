// Sukhona-MTP bench definitions
package mtp_tb_pkg;

  // Link opcodes
  localparam logic [3:0] MEM_INV = 4'b0000;
  localparam logic [3:0] MEM_RD = 4'b0001;
  localparam logic [3:0] MEM_RD_DATA = 4'b0010;
  localparam logic [3:0] MEM_INV_NT = 4'b1001;
  localparam logic [3:0] MEM_WR = 4'b0001;
  localparam logic [3:0] MEM_WR_PTL = 4'b0010;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CH1_CTRL = 12'h004;
  localparam logic [11:0] REG_CH1_STATUS = 12'h008;
  localparam logic [11:0] REG_DEVLOAD = 12'h00C;
  localparam logic [11:0] REG_TRACKER = 12'h010;
  localparam logic [11:0] REG_ERR_STATUS = 12'h020;
  localparam logic [11:0] REG_ERR_FIRST = 12'h024;
  localparam logic [11:0] REG_ERR_COUNT = 12'h028;
  localparam logic [11:0] REG_HDM = 12'h100;

  // Value of the ID register
  localparam logic [31:0] ID_VALUE = 32'h4D545001;

  // Tracker size, and the DevLoad thresholds at reset: a quarter, half and three quarters of it
  localparam int TRACKER_ENTRIES = 48;
  localparam int BANK_ENTRIES = TRACKER_ENTRIES / 4;
  localparam logic [31:0] DEVLOAD_RESET = {8'd0, 8'(3 * TRACKER_ENTRIES / 4), 8'(TRACKER_ENTRIES / 2),
                                           8'(TRACKER_ENTRIES / 4)};

  // Request handed to the link driver
  typedef struct packed {
    logic         write;
    logic [3:0]   opcode;
    logic [15:0]  tag;
    logic [45:0]  address;
    logic [511:0] data;
    logic [63:0]  byte_en;
    logic [1:0]   poison;
    logic [7:0]   lead_gap;
    logic [7:0]   beat_gap;
    logic [1:0]   beat_flip;
  } request_t;

  // One transfer of a pipelined AHB sequence: the write data, or the value that a read must return
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } ahb_step_t;

  // How a transfer of a sequence ended
  localparam int STEP_PENDING = 0;
  localparam int STEP_OKAY = 1;
  localparam int STEP_ERROR = 2;
  localparam int STEP_ABORTED = 3;

  // Range programming as the registers hold it
  typedef struct packed {
    logic [23:0] base;
    logic [23:0] limit;
    logic [8:0]  control;
    logic [5:0]  dpa;
  } hdm_range_t;

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Contents of a DRAM line that was never written
  function automatic logic [511:0] line_pattern(input logic channel, input logic [27:0] cla);
    logic [511:0] result;
    for (int word = 0; word < 16; word++) begin
      result[word * 32 +: 32] = mix32({channel, cla, 3'b101} ^ (32'h9E3779B9 * (word + 1)));
    end
    return result;
  endfunction

  function automatic int granularity(input hdm_range_t range);
    return (range.control[4:2] > 3'd4) ? 4 : int'(range.control[4:2]);
  endfunction

  // Decode a line address: {hit, channel, CLA}
  function automatic logic [29:0] hdm_decode(input logic [45:0] hpa, input hdm_range_t ranges [4]);
    logic [23:0] top;
    logic [45:0] offset;
    logic [45:0] line;
    logic [27:0] cla;
    logic channel;
    int bit_index;
    top = hpa[45:22];
    for (int index = 0; index < 4; index++) begin
      if (ranges[index].control[0] && ranges[index].base <= top && top < ranges[index].limit) begin
        offset = hpa - {ranges[index].base, 22'b0};
        if (ranges[index].control[1]) begin
          bit_index = 2 + granularity(ranges[index]);
          channel = offset[bit_index];
          line = ((offset >> (bit_index + 1)) << bit_index) | (offset & ((46'd1 << bit_index) - 46'd1));
        end else begin
          channel = ranges[index].control[8];
          line = offset;
        end
        cla = {ranges[index].dpa, 22'b0} + line[27:0];
        return {1'b1, channel, cla};
      end
    end
    return 30'b0;
  endfunction

  // Line address that lands on a channel and a line offset within a range
  function automatic logic [45:0] hdm_encode(input hdm_range_t range, input logic channel,
                                             input logic [27:0] line);
    logic [45:0] offset;
    int bit_index;
    if (range.control[1]) begin
      bit_index = 2 + granularity(range);
      offset = ((46'(line) >> bit_index) << (bit_index + 1)) | (46'(channel) << bit_index)
             | (46'(line) & ((46'd1 << bit_index) - 46'd1));
    end else begin
      offset = 46'(line);
    end
    return {range.base, 22'b0} + offset;
  endfunction

  function automatic logic [1:0] devload_code(input int occupancy, input logic [23:0] thresholds);
    if (occupancy < int'(thresholds[7:0])) return 2'd0;
    if (occupancy < int'(thresholds[15:8])) return 2'd1;
    if (occupancy < int'(thresholds[23:16])) return 2'd2;
    return 2'd3;
  endfunction

  // Expand 64 byte enables to a bit mask
  function automatic logic [511:0] byte_mask(input logic [63:0] byte_en);
    logic [511:0] mask;
    for (int index = 0; index < 64; index++) mask[index * 8 +: 8] = {8{byte_en[index]}};
    return mask;
  endfunction

endpackage
