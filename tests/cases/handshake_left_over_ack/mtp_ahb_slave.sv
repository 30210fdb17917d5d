// Bad input of the handshake check: the register handshake before the left-over acknowledge mend. The
// slave takes the answer on its synchronized acknowledge with the core's tag and data read directly,
// and raises a request again after lowering it on a left-over acknowledge, so after a short fabric
// reset the core serves requests twice and the slave can take a word that has just changed.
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

  // Acknowledge from the core domain; tag and data held while ack is high
  input  logic        ack,
  input  logic        ack_tag,
  input  logic [31:0] ack_rdata
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_WDATA = 2'd1;
  localparam logic [1:0] STATE_WAIT = 2'd2;
  localparam logic [1:0] STATE_ERROR = 2'd3;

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
  logic        core_alive;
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

  mtp_sync u_core_sync (
    .clk (hclk),
    .d   (core_ready),
    .q   (core_alive)
  );

  assign start = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign size_ok = ahb_hsize == 3'b010;

  // An answer is taken only when it carries the tag of the request that waits for it. An
  // acknowledge left over from a request that a reset cut carries the other tag, and the request
  // is lowered until that acknowledge falls.
  assign issue = core_alive & (((state_q == STATE_IDLE) & start & size_ok & ~ahb_hwrite) | (state_q == STATE_WDATA));
  assign take = (state_q == STATE_WAIT) & core_alive & req_q & ack_sync & (ack_tag == tag_q);

  // Give each request a new tag. The tag survives a fabric reset, so that a new request never
  // matches the answer to one that the reset cut, and starts from 0 while the core is not ready.
  always_ff @(posedge hclk) begin
    if (~core_alive) begin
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
              req_q <= ~ack_sync;
            end
          end
        end
        STATE_WDATA: begin
          if (~core_alive) begin
            state_q <= STATE_ERROR;
            hresp_q <= 1'b1;
          end else begin
            state_q <= STATE_WAIT;
            req_q <= ~ack_sync;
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
            req_q <= 1'b1;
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

  // Address and write data holding registers
  always_ff @(posedge hclk) begin
    if (state_q == STATE_IDLE & start) begin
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
