// Macro stand-ins for the step proofs
// A read returns read_word, which the proof script turns into an input shared by both copies. The
// pins are gathered in pin_probe, which the script exposes, so that the miter also compares the
// pins of both copies whenever the macro is enabled.
module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  wire [255:0] read_word;
  wire [263:0] pin_probe;

  assign pin_probe = ce_in ? {1'b1, we_in, addr_in, we_in ? wd_in : 256'd0} : 264'd0;

  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= read_word;
    end
  end

endmodule

module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  wire [63:0]  read_word;
  wire [142:0] pin_probe;

  assign pin_probe = {wen_in ? {1'b1, waddr_in, wdata_in & wmask_in, wmask_in} : 135'd0,
                      ren_in ? {1'b1, raddr_in} : 7'd0};

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_word;
    end
  end

endmodule
