// Channel read-return buffer
module mtp_read_buffer #(
  parameter int TRACKER_ENTRIES = 48,
  localparam int TID_W = $clog2(TRACKER_ENTRIES)
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             rd_valid,
  input  logic [5:0]       rd_slot,
  input  logic [255:0]     rd_data,
  input  logic             rd_poison,
  input  logic             rd_beat,

  input  logic             reserve,
  output logic             slot_any,
  output logic [5:0]       slot_next,

  input  logic             tid_valid,
  input  logic [5:0]       tid_slot,
  input  logic [TID_W-1:0] tid,

  output logic             drs_valid,
  output logic [TID_W-1:0] drs_tid,
  output logic [255:0]     drs_data,
  output logic             drs_poison,
  output logic             drs_last,
  input  logic             drs_ready,

  output logic             err_return
);

  logic [63:0]      slot_free;
  logic [63:0]      beat0_received;
  logic [63:0]      beat1_received;
  logic [63:0]      beat0_poison;
  logic [63:0]      beat1_poison;
  logic [63:0][TID_W-1:0] slot_tid;

  logic       fill_ok;
  logic       fill_beat0;
  logic       fill_beat1;
  logic       line_done;

  logic [63:0][5:0] line_fifo;
  logic [6:0] fifo_write_pointer;
  logic [6:0] fifo_read_pointer;
  logic       fifo_empty;
  logic [5:0] stay_pointer;
  logic [5:0] advance_pointer;
  logic [5:0] head_slot;

  logic       drain_phase;
  logic       drain_beat0;
  logic       drain_beat1;
  logic       drain_space;

  logic             pending_valid;
  logic             pending_last;
  logic [5:0]       pending_slot;
  logic [TID_W-1:0] pending_tid;
  logic             pending_poison;

  logic [255:0] macro_data0;
  logic [255:0] macro_data1;

  logic             hold_valid;
  logic [TID_W-1:0] hold_tid;
  logic [255:0]     hold_data;
  logic             hold_poison;
  logic             hold_last;
  logic [5:0]       hold_slot;
  logic [5:0]       drs_slot;

  logic        drs_leave;
  logic        release_slot;
  logic [63:0] free_base;
  logic [63:0] free_after_reserve;
  logic        first_any;
  logic [5:0]  first_free;
  logic        second_any;
  logic [5:0]  second_free;

  // Check a returned beat against its slot
  assign fill_beat0 = rd_valid & ~rd_beat;
  assign fill_beat1 = rd_valid & rd_beat;
  assign fill_ok = rd_valid & ~slot_free[rd_slot] & ~(rd_beat ? beat1_received[rd_slot] : beat0_received[rd_slot]);
  assign line_done = fill_ok & (rd_beat ? beat0_received[rd_slot] : beat1_received[rd_slot]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_return <= 1'b0;
    end else begin
      err_return <= rd_valid & ~fill_ok;
    end
  end

  // Queue completed lines in the order they complete
  assign fifo_empty = fifo_write_pointer == fifo_read_pointer;
  assign stay_pointer = fifo_read_pointer[5:0];
  assign advance_pointer = fifo_read_pointer[5:0] + 6'd1;

  // Keep the head slot in a register, because it addresses both macros and the slot tables.
  // Both candidates are read before the drain decides whether to pop.
  always_ff @(posedge clk) begin
    if (drain_beat1) begin
      if (line_done && fifo_write_pointer[5:0] == advance_pointer) begin
        head_slot <= rd_slot;
      end else begin
        head_slot <= line_fifo[advance_pointer];
      end
    end else begin
      if (line_done && fifo_write_pointer[5:0] == stay_pointer) begin
        head_slot <= rd_slot;
      end else begin
        head_slot <= line_fifo[stay_pointer];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_done) begin
      line_fifo[fifo_write_pointer[5:0]] <= rd_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
    end else begin
      if (line_done) begin
        fifo_write_pointer <= fifo_write_pointer + 7'd1;
      end

      if (drain_beat1) begin
        fifo_read_pointer <= fifo_read_pointer + 7'd1;
      end
    end
  end

  // Drain beat 0 from macro C and beat 1 from macro D, each when its macro is not filled.
  // A read is issued only when the output pair has room for its data two edges later.
  assign drs_leave = drs_valid & drs_ready;
  assign drain_space = ({1'b0, drs_valid} + {1'b0, hold_valid} + {1'b0, pending_valid} - {1'b0, drs_leave}) <= 2'd1;
  assign drain_beat0 = ~fifo_empty & ~drain_phase & ~fill_beat0 & drain_space;
  assign drain_beat1 = ~fifo_empty & drain_phase & ~fill_beat1 & drain_space;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_phase <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (drain_beat0) begin
        drain_phase <= 1'b1;
      end else if (drain_beat1) begin
        drain_phase <= 1'b0;
      end

      pending_valid <= drain_beat0 | drain_beat1;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_beat0 || drain_beat1) begin
      pending_last <= drain_beat1;
      pending_slot <= head_slot;
      pending_tid <= slot_tid[head_slot];
      pending_poison <= drain_beat1 ? beat1_poison[head_slot] : beat0_poison[head_slot];
    end
  end

  // Return-data macros
  mtp_sram_64x256 u_beat0 (
    .clk        (clk),
    .enable     ((fill_ok & ~rd_beat) | drain_beat0),
    .write      (fill_beat0),
    .address    (fill_beat0 ? rd_slot : head_slot),
    .write_data (rd_data),
    .read_data  (macro_data0)
  );

  mtp_sram_64x256 u_beat1 (
    .clk        (clk),
    .enable     ((fill_ok & rd_beat) | drain_beat1),
    .write      (fill_beat1),
    .address    (fill_beat1 ? rd_slot : head_slot),
    .write_data (rd_data),
    .read_data  (macro_data1)
  );

  // Capture the macro data into a two-entry output buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drs_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (!drs_valid || drs_leave) begin
        drs_valid <= hold_valid | pending_valid;
        hold_valid <= hold_valid & pending_valid;
      end else if (pending_valid) begin
        hold_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!drs_valid || drs_leave) begin
      if (hold_valid) begin
        drs_tid <= hold_tid;
        drs_data <= hold_data;
        drs_poison <= hold_poison;
        drs_last <= hold_last;
        drs_slot <= hold_slot;
      end else begin
        drs_tid <= pending_tid;
        drs_data <= pending_last ? macro_data1 : macro_data0;
        drs_poison <= pending_poison;
        drs_last <= pending_last;
        drs_slot <= pending_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending_valid) begin
      hold_tid <= pending_tid;
      hold_data <= pending_last ? macro_data1 : macro_data0;
      hold_poison <= pending_poison;
      hold_last <= pending_last;
      hold_slot <= pending_slot;
    end
  end

  // Free a slot when its second beat leaves
  assign release_slot = drs_leave & drs_last;

  // Keep the next free slot in a register. Both outcomes of the reservation are found before
  // it is known, so the pick only steers a final multiplexer.
  always_comb begin
    free_base = slot_free;
    if (release_slot) begin
      free_base[drs_slot] = 1'b1;
    end

    free_after_reserve = free_base;
    free_after_reserve[slot_next] = 1'b0;
  end

  mtp_first_set #(
    .WIDTH (64)
  ) u_first_free (
    .request (free_base),
    .found   (first_any),
    .index   (first_free)
  );

  mtp_first_set #(
    .WIDTH (64)
  ) u_second_free (
    .request (free_after_reserve),
    .found   (second_any),
    .index   (second_free)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= '1;
      slot_any <= 1'b1;
      slot_next <= '0;
    end else begin
      slot_free <= reserve ? free_after_reserve : free_base;
      slot_any <= reserve ? second_any : first_any;
      slot_next <= reserve ? second_free : first_free;
    end
  end

  // Record the tid of a reserved slot from the pick register
  always_ff @(posedge clk) begin
    if (tid_valid) begin
      slot_tid[tid_slot] <= tid;
    end
  end

  // Track received beats and their poison
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat0_received <= '0;
      beat1_received <= '0;
    end else begin
      if (fill_ok && !rd_beat) begin
        beat0_received[rd_slot] <= 1'b1;
      end

      if (fill_ok && rd_beat) begin
        beat1_received[rd_slot] <= 1'b1;
      end

      if (release_slot) begin
        beat0_received[drs_slot] <= 1'b0;
        beat1_received[drs_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_ok && !rd_beat) begin
      beat0_poison[rd_slot] <= rd_poison;
    end

    if (fill_ok && rd_beat) begin
      beat1_poison[rd_slot] <= rd_poison;
    end
  end

endmodule
