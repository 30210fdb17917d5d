// Synchronizer model for the handshake check
`timescale 1ns/1ps
module mtp_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic   meta_q;
  logic   sync_q;
  logic   arrived;
  logic   arrived_last;
  logic   arrived_before;
  longint arrived_ps = -1000000;
  real    delay_ns = 0.0;
  int     delay_ps = 0;
  int     window_ps = 0;
  integer seed = 1;
  int     arrived_pulses = 0;
  int     meta_pulse = 0;
  int     sync_pulse = 0;
  string  path;
  string  crossing;
  string  key;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // Take this instance's arrival delay and metastable window from the plusargs. Only the four
  // register handshake crossings get them; every other synchronizer is two plain flops.
  initial begin
    path = $sformatf("%m");
    crossing = "";
    if (path.len() > 11) begin
      if (path.substr(path.len() - 10, path.len() - 1) == "u_req_sync") begin
        crossing = "req";
      end else if (path.substr(path.len() - 10, path.len() - 1) == "u_ack_sync") begin
        crossing = "ack";
      end else if (path.substr(path.len() - 10, path.len() - 1) == "u_tag_sync") begin
        crossing = "tag";
      end else if (path.substr(path.len() - 11, path.len() - 1) == "u_core_sync") begin
        crossing = "ready";
      end
    end
    if (crossing != "") begin
      key = {"delay_", crossing, "=%d"};
      if (!$value$plusargs(key, delay_ps)) begin
        delay_ps = 0;
      end
      if (!$value$plusargs("window=%d", window_ps)) begin
        window_ps = 0;
      end
      if ($value$plusargs("seed=%d", seed)) begin
        seed = seed * 8 + crossing.len();
      end
      delay_ns = delay_ps / 1000.0;
      if (delay_ps > 0 || window_ps > 0) begin
        $display("handshake: %s arrives %0d ps late, first stage either way within %0d ps of a change", path,
                 delay_ps, window_ps);
      end
    end
  end

  // Delay the input by the crossing's path, keeping every pulse
  always @(d) begin
    if (delay_ps == 0) begin
      arrived = d;
    end else begin
      arrived <= #(delay_ns) d;
    end
  end

  always @(arrived) begin
    arrived_before = arrived_last;
    arrived_last = arrived;
    arrived_ps = now_ps();
    if (arrived === 1'b1) begin
      arrived_pulses++;
    end
  end

  // Sample twice. A first stage whose input changed within the window before the edge takes the old
  // or the new value at random. The pulse numbers follow the values, so that the testbench knows
  // which rise of the input the output shows.
  always @(posedge clk) begin
    logic taken;
    taken = arrived;
    if (window_ps > 0 && now_ps() - arrived_ps < window_ps && ($random(seed) & 1) == 0) begin
      taken = arrived_before;
    end
    sync_q <= meta_q;
    sync_pulse <= meta_pulse;
    meta_q <= taken;
    meta_pulse <= taken === 1'b1 ? arrived_pulses : 0;
  end

  assign q = sync_q;

endmodule
