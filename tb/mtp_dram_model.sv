// DRAM controller model
module mtp_dram_model #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic [63:0]  seed,
  input  int           ready_percent,
  input  logic         hold_ready_low,
  input  int           held_limit,
  input  logic         refresh_enable,
  input  logic         stray_return,
  input  logic         duplicate_return,
  input  logic         hold_returns,
  input  logic         beat0_first,
  input  int           return_delay_min,
  input  int           return_delay_max,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_op,
  input  logic         cmd_activate,
  input  logic [4:0]   cmd_bank,
  input  logic [17:0]  cmd_row,
  input  logic [4:0]   cmd_column,
  input  logic [5:0]   cmd_slot,
  input  logic [255:0] cmd_data,
  input  logic [31:0]  cmd_byte_en,
  input  logic         cmd_poison,
  input  logic         cmd_last,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [5:0]   rd_slot,
  output logic [255:0] rd_data,
  output logic         rd_poison,
  output logic         rd_beat,
  output int           errors,
  output int           commands,
  output int           activates,
  output int           refreshes,
  output int           duplicates,
  output int           returns_due
);
  import mtp_tb_pkg::*;

  logic [63:0] random_state;
  longint cycle;

  // Stored lines, keyed by {row, bank, column}
  logic [511:0] memory_data [logic [27:0]];
  logic memory_poison [logic [27:0]];

  // Open rows
  logic [17:0] open_row [32];
  logic row_open [32];
  logic [17:0] saved_row [32];
  logic saved_open [32];

  // Read returns in flight, by slot
  logic pending [64];
  logic [1:0] pending_beats [64];
  logic [511:0] pending_data [64];
  logic pending_poison [64];
  longint pending_due [64];

  // First transfer of a write
  logic write_open;
  logic [4:0] write_bank;
  logic [17:0] write_row;
  logic [4:0] write_column;
  logic [5:0] write_slot;
  logic [255:0] write_data;
  logic [31:0] write_byte_en;
  logic write_poison;

  // One read-return beat for a slot with no read, sent once per rise of stray_return
  logic stray_sent;

  // One beat sent a second time, with other data, while its slot still waits for the other beat;
  // once per rise of duplicate_return
  logic duplicate_sent;

  // Refresh
  int refresh_timer;
  int refresh_left;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) return low;
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic void report(input string message);
    errors++;
    $display("BENCH FAIL %0t ch%0d controller: %s", $time, CHANNEL, message);
  endfunction

  function automatic void clear_state();
    for (int bank = 0; bank < 32; bank++) begin
      row_open[bank] = 1'b0;
      open_row[bank] = '0;
      saved_open[bank] = 1'b0;
      saved_row[bank] = '0;
    end
    for (int slot = 0; slot < 64; slot++) begin
      pending[slot] = 1'b0;
      pending_beats[slot] = 2'b00;
      pending_data[slot] = '0;
      pending_poison[slot] = 1'b0;
      pending_due[slot] = 0;
    end
    write_open = 1'b0;
    refresh_left = 0;
    refresh_timer = random_range(300, 900);
  endfunction

  function automatic logic [511:0] read_line(input logic [27:0] address);
    if (memory_data.exists(address)) return memory_data[address];
    return line_pattern(CHANNEL[0], address);
  endfunction

  function automatic logic read_poison(input logic [27:0] address);
    if (memory_poison.exists(address)) return memory_poison[address];
    return 1'b0;
  endfunction

  function automatic void check_row(input logic activate, input logic [4:0] bank, input logic [17:0] row);
    if (activate && row_open[bank] && open_row[bank] == row) begin
      report($sformatf("activate to bank %0d row 0x%0h, which the commands left open", bank, row));
    end
    if (activate) begin
      activates++;
      open_row[bank] = row;
      row_open[bank] = 1'b1;
    end else if (!row_open[bank] || open_row[bank] != row) begin
      report($sformatf("column command without activate to bank %0d row 0x%0h, open row %s",
                       bank, row, row_open[bank] ? $sformatf("0x%0h", open_row[bank]) : "none"));
    end
  endfunction

  // Take one command transfer
  function automatic void take_command();
    logic [27:0] address;
    logic [511:0] line;
    logic [63:0] byte_en;
    commands++;
    if (!write_open) begin
      check_row(cmd_activate, cmd_bank, cmd_row);
      if (cmd_op == 1'b0) begin
        if (cmd_last !== 1'b1) report("read command without last");
        if (cmd_data !== '0 || cmd_byte_en !== '0) report("read command with data or byte enables");
        address = {cmd_row, cmd_bank, cmd_column};
        if (pending[cmd_slot]) report($sformatf("read to slot %0d whose return is still due", cmd_slot));
        pending[cmd_slot] = 1'b1;
        pending_beats[cmd_slot] = 2'b11;
        pending_data[cmd_slot] = read_line(address);
        pending_poison[cmd_slot] = read_poison(address);
        pending_due[cmd_slot] = cycle + random_range(return_delay_min, return_delay_max);
      end else begin
        if (cmd_last !== 1'b0) report("write command whose first transfer has last set");
        write_open = 1'b1;
        write_bank = cmd_bank;
        write_row = cmd_row;
        write_column = cmd_column;
        write_slot = cmd_slot;
        write_data = cmd_data;
        write_byte_en = cmd_byte_en;
        write_poison = cmd_poison;
      end
    end else begin
      if (cmd_op !== 1'b1 || cmd_last !== 1'b1) report("second write transfer is not a write with last");
      if (cmd_bank != write_bank || cmd_row != write_row || cmd_column != write_column || cmd_slot != write_slot)
        report("second write transfer does not repeat the command");
      write_open = 1'b0;
      address = {write_row, write_bank, write_column};
      byte_en = {cmd_byte_en, write_byte_en};
      line = read_line(address);
      line = (line & ~byte_mask(byte_en)) | ({cmd_data, write_data} & byte_mask(byte_en));
      memory_data[address] = line;
      if (&byte_en) memory_poison[address] = write_poison | cmd_poison;
      else memory_poison[address] = read_poison(address) | write_poison | cmd_poison;
    end
  endfunction

  // Pick the next read-return beat among the lines that are due. With beat0_first, every beat 0
  // due goes before any beat 1, so the beats 1 then arrive back to back.
  task automatic present_beat();
    int candidates [$];
    int slot;
    logic beat;
    for (int index = 0; index < 64; index++) begin
      if (pending[index] && pending_due[index] <= cycle && (!beat0_first || pending_beats[index][0]))
        candidates.push_back(index);
    end
    if (beat0_first && candidates.size() == 0) begin
      for (int index = 0; index < 64; index++) begin
        if (pending[index] && pending_due[index] <= cycle) candidates.push_back(index);
      end
    end
    if (candidates.size() == 0 || hold_returns) begin
      rd_valid <= 1'b0;
      return;
    end
    slot = candidates[next_random() % candidates.size()];
    if (beat0_first) beat = !pending_beats[slot][0];
    else if (pending_beats[slot] == 2'b11) beat = next_random() % 2;
    else beat = pending_beats[slot][1];
    rd_valid <= 1'b1;
    rd_slot <= slot[5:0];
    rd_beat <= beat;
    rd_data <= beat ? pending_data[slot][511:256] : pending_data[slot][255:0];
    rd_poison <= pending_poison[slot];
  endtask

  initial begin
    errors = 0;
    commands = 0;
    activates = 0;
    refreshes = 0;
    stray_sent = 1'b0;
    duplicate_sent = 1'b0;
    duplicates = 0;
    returns_due = 0;
    cycle = 0;
    random_state = 64'h9E3779B97F4A7C15;
    cmd_ready = 1'b0;
    rd_valid = 1'b0;
    rd_slot = '0;
    rd_data = '0;
    rd_poison = 1'b0;
    rd_beat = 1'b0;
    write_bank = '0;
    write_row = '0;
    write_column = '0;
    write_slot = '0;
    write_data = '0;
    write_byte_en = '0;
    write_poison = 1'b0;
    clear_state();
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 0) random_state = seed ^ (64'h51ED27A3C0FFEE11 * (CHANNEL + 1)) | 64'd1;
    if (reset !== 1'b0) begin
      // Reset drops every read in flight and closes all rows
      clear_state();
      cmd_ready <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      if (cmd_valid === 1'b1 && cmd_ready) take_command();

      if (rd_valid && rd_ready === 1'b1 && duplicate_return && !duplicate_sent && pending[rd_slot]
          && pending_beats[rd_slot] == 2'b11) begin
        pending_beats[rd_slot][rd_beat] = 1'b0;
        duplicate_sent = 1'b1;
        duplicates++;
        rd_data <= ~rd_data;
        rd_poison <= 1'b0;
      end else if (rd_valid && rd_ready === 1'b1) begin
        pending_beats[rd_slot][rd_beat] = 1'b0;
        if (pending_beats[rd_slot] == 2'b00) pending[rd_slot] = 1'b0;
        present_beat();
      end else if (!rd_valid && stray_return && !stray_sent) begin
        stray_sent = 1'b1;
        rd_valid <= 1'b1;
        rd_slot <= 6'(next_random());
        rd_beat <= next_random() % 2;
        rd_data <= {8{next_random()}};
        rd_poison <= 1'b0;
      end else if (!rd_valid) begin
        present_beat();
      end
      if (!stray_return) stray_sent = 1'b0;
      if (!duplicate_return) duplicate_sent = 1'b0;
      returns_due = 0;
      for (int slot = 0; slot < 64; slot++) returns_due += int'(pending[slot]);

      // Refresh closes every row and opens them again before ready rises
      if (refresh_left > 0) begin
        refresh_left--;
        if (refresh_left == 0) begin
          for (int bank = 0; bank < 32; bank++) begin
            row_open[bank] = saved_open[bank];
            open_row[bank] = saved_row[bank];
          end
        end
      end else if (refresh_enable) begin
        refresh_timer--;
        if (refresh_timer <= 0) begin
          refreshes++;
          refresh_left = random_range(120, 280);
          refresh_timer = random_range(600, 1500);
          for (int bank = 0; bank < 32; bank++) begin
            saved_open[bank] = row_open[bank];
            saved_row[bank] = open_row[bank];
            row_open[bank] = 1'b0;
          end
        end
      end

      // While ready is held low, still take commands until the count reaches held_limit
      cmd_ready <= (!hold_ready_low || commands < held_limit) && refresh_left == 0
                   && int'(next_random() % 100) < ready_percent;
    end
  end

endmodule
