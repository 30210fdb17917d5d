// AHB-Lite slave and register request handshake
module mtp_ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Core readiness, from the core clock domain
  input  logic        core_ready,

  // Request toward the core domain, held while req is high
  output logic        req,
  output logic        req_tag,
  output logic [9:0]  req_address,
  output logic        req_write,
  output logic [31:0] req_wdata,

  // Acknowledge from the core domain. The tag changes one core period before ack rises and stays
  // until after ack falls, and the data is held from the rise of ack until the next request.
  input  logic        ack,
  input  logic        ack_tag,
  input  logic [31:0] ack_rdata
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_WDATA = 2'd1;
  localparam logic [1:0] STATE_WAIT = 2'd2;
  localparam logic [1:0] STATE_ERROR = 2'd3;

  // hclk periods after a fabric reset, or after the core was last seen not ready, before a request is
  // raised
  localparam int DRAIN_CYCLES = 6;

  logic [1:0]  state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        req_q;
  logic        tag_q;
  logic [9:0]  address_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic        ack_sync;
  logic        ack_tag_sync;
  logic        core_alive;
  logic [2:0]  drain_q;
  logic        drained;
  logic        start;
  logic        size_ok;
  logic        issue;
  logic        take;

  // Synchronize the acknowledge and the core reset state
  mtp_sync u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  mtp_sync u_tag_sync (
    .clk (hclk),
    .d   (ack_tag),
    .q   (ack_tag_sync)
  );

  mtp_sync u_core_sync (
    .clk (hclk),
    .d   (core_ready),
    .q   (core_alive)
  );

  assign start = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign size_ok = ahb_hsize == 3'b010;

  // An answer is taken only when the synchronized acknowledge and the synchronized tag show the
  // request that waits for it. The tag reaches the synchronizer before the acknowledge and leaves it
  // after, so the two always show the same service, and the data of that service was loaded when its
  // acknowledge rose, two hclk periods or more before the taking edge. An acknowledge left over from
  // a request that a reset cut carries the other tag, and the request is lowered until that
  // acknowledge falls; the drain below keeps such an acknowledge from reaching a later request.
  assign issue = core_alive & (((state_q == STATE_IDLE) & start & size_ok & ~ahb_hwrite) | (state_q == STATE_WDATA));
  assign take = (state_q == STATE_WAIT) & core_alive & req_q & ack_sync & (ack_tag_sync == tag_q);

  // A reset can cut a request that the core has taken or is about to take: a fabric reset, or a core
  // reset that the slave learns of late, through u_core_sync, when the core may already be ready
  // again and have taken the next request. The core sees the request fall up to three core periods
  // late, may answer it meanwhile, and lowers that acknowledge a period later; the fall then passes
  // the synchronizer in up to three hclk periods, under 15 ns after the request fell. So the slave
  // raises no request until DRAIN_CYCLES hclk periods after it last sees the core not ready, and
  // DRAIN_CYCLES + 1 after a fabric reset ends, seven or more after it dropped the request, and the
  // cut request's answer has come and gone first. The core then serves each request once, and its
  // answer never changes while the slave can take it. In a fabric reset the count holds
  // DRAIN_CYCLES + 1 from the edge after the one where the request was seen low; that value
  // restarts the tag.
  always_ff @(posedge hclk) begin
    if (~rst_n) begin
      drain_q <= req_q ? 3'(DRAIN_CYCLES) : 3'(DRAIN_CYCLES + 1);
    end else if (~core_alive) begin
      drain_q <= 3'(DRAIN_CYCLES);
    end else if (~drained) begin
      drain_q <= drain_q - 3'd1;
    end
  end

  assign drained = drain_q == 3'd0;

  // Give each request a new tag. The tag changes only when the slave takes a transfer that goes to
  // the core, never while the core may still capture a request that was dropped, so a new request
  // never gets the tag of one that a reset cut. It starts from 0 only in a fabric reset, two hclk
  // periods or more after the request fell.
  always_ff @(posedge hclk) begin
    if (~rst_n & (drain_q == 3'(DRAIN_CYCLES + 1))) begin
      tag_q <= 1'b0;
    end else if (rst_n & issue) begin
      tag_q <= ~tag_q;
    end
  end

  // Transfer sequence
  always_ff @(posedge hclk) begin
    if (~rst_n) begin
      state_q <= STATE_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
      req_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          hresp_q <= 1'b0;
          if (start) begin
            write_q <= ahb_hwrite;
            hreadyout_q <= 1'b0;
            if (~size_ok | ~core_alive) begin
              state_q <= STATE_ERROR;
              hresp_q <= 1'b1;
            end else if (ahb_hwrite) begin
              state_q <= STATE_WDATA;
            end else begin
              state_q <= STATE_WAIT;
              req_q <= drained & ~ack_sync;
            end
          end
        end
        STATE_WDATA: begin
          if (~core_alive) begin
            state_q <= STATE_ERROR;
            hresp_q <= 1'b1;
          end else begin
            state_q <= STATE_WAIT;
            req_q <= drained & ~ack_sync;
          end
        end
        STATE_WAIT: begin
          if (~core_alive) begin
            state_q <= STATE_ERROR;
            hresp_q <= 1'b1;
            req_q <= 1'b0;
          end else if (take) begin
            req_q <= 1'b0;
            hrdata_q <= ack_rdata;
            state_q <= STATE_IDLE;
            hreadyout_q <= 1'b1;
          end else if (ack_sync) begin
            req_q <= 1'b0;
          end else begin
            req_q <= drained;
          end
        end
        default: begin
          // Second cycle of the ERROR response
          state_q <= STATE_IDLE;
          hreadyout_q <= 1'b1;
        end
      endcase
    end
  end

  // Address and write data holding registers, loaded only out of reset, so that they never change
  // while the core may still capture a request that a fabric reset cut
  always_ff @(posedge hclk) begin
    if (rst_n & (state_q == STATE_IDLE) & start) begin
      address_q <= ahb_haddr[11:2];
    end
    if (state_q == STATE_WDATA) begin
      wdata_q <= ahb_hwdata;
    end
  end

  assign req = req_q;
  assign req_tag = tag_q;
  assign req_address = address_q;
  assign req_write = write_q;
  assign req_wdata = wdata_q;

  // A slave in reset shows ready and OKAY at once
  assign ahb_hreadyout = hreadyout_q | ~rst_n;
  assign ahb_hresp = hresp_q & rst_n;
  assign ahb_hrdata = hrdata_q;

endmodule
