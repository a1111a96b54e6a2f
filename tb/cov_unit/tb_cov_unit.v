// cov_unit passes with random gaps and stalls against the bit-exact model
`timescale 1ns / 1ps

module tb_cov_unit;

  localparam PACKED = 6216;
  localparam FACTOR_WORDS = 96 * 97;
  localparam TIMEOUT = 600000;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg         rst = 1'b1;
  reg         cmd_valid = 1'b0;
  wire        cmd_ready;
  reg  [2:0]  cmd_op = 3'd0;
  reg  [3:0]  cmd_slot = 4'd0;
  reg  [3:0]  cmd_anchor = 4'd0;
  reg         cmd_first = 1'b0;
  wire        done;
  reg         init_valid = 1'b0;
  wire        init_ready;
  reg  [35:0] init_data = 36'd0;
  wire        held_read;
  wire [8:0]  held_addr;
  reg  [35:0] held_data = 36'd0;
  wire        factor_read;
  wire [6:0]  factor_row;
  wire [6:0]  factor_col;
  reg  [35:0] factor_data = 36'd0;
  reg         factor_ready = 1'b0;
  wire        dx_valid;
  reg         dx_ready = 1'b0;
  wire [35:0] dx_data;
  wire        dx_last;
  reg         snap_request = 1'b0;
  wire        snap_valid;
  reg         snap_ready = 1'b0;
  wire [35:0] snap_data;
  wire        snap_last;
  wire        update_rejected;
  wire        sat_flag;

  cov_unit dut (
    .clk(clk), .rst(rst),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_op(cmd_op), .cmd_slot(cmd_slot),
    .cmd_anchor(cmd_anchor), .cmd_first(cmd_first), .done(done),
    .init_valid(init_valid), .init_ready(init_ready), .init_data(init_data),
    .held_read(held_read), .held_addr(held_addr), .held_data(held_data),
    .factor_read(factor_read), .factor_row(factor_row), .factor_col(factor_col),
    .factor_data(factor_data), .factor_ready(factor_ready),
    .dx_valid(dx_valid), .dx_ready(dx_ready), .dx_data(dx_data), .dx_last(dx_last),
    .snap_request(snap_request), .snap_valid(snap_valid), .snap_ready(snap_ready),
    .snap_data(snap_data), .snap_last(snap_last), .update_dmin(36'd0),
    .update_rejected(update_rejected), .sat_flag(sat_flag));

  reg [15:0] command_mem [0:255];
  reg [35:0] init_mem    [0:4095];
  reg [35:0] held_mem    [0:65535];
  reg [35:0] factor_mem  [0:262143];
  reg [35:0] dx_mem      [0:8191];
  reg [35:0] snap_mem    [0:524287];

  integer commands, seed, ready_percent, valid_percent;
  integer n_init, n_held, n_factor, n_dx, n_snap;
  integer passed = 0, failed = 0;
  integer cycle = 0, command = 0;
  integer held_base = 0, factor_base = 0;
  reg [1023:0] dir;

  function chance;
    input integer percent;
    chance = ($unsigned($random(seed)) % 100) < percent;
  endfunction

  task fail;
    input [8*64-1:0] what;
    begin
      failed = failed + 1;
      if (failed <= 20) $display("command %0d: %0s", command, what);
    end
  endtask

  // Held pair and factor memories. A read in cycle n returns its word in
  // cycle n + 2 only, and every other cycle shows noise.
  reg       held_p1 = 1'b0;
  reg [8:0] held_a1;
  reg       factor_p1 = 1'b0;
  reg [6:0] row_1, col_1;
  reg       sync_open = 1'b0, update_open = 1'b0;

  always @(posedge clk) begin
    held_p1 <= held_read;
    held_a1 <= held_addr;
    if (held_p1) held_data <= held_mem[held_base + held_a1];
    else held_data <= {$random(seed), $random(seed)};
    if (held_read && !rst && (!sync_open || held_addr >= 450)) fail("held pair read outside a sync or range");

    factor_p1 <= factor_read;
    row_1 <= factor_row;
    col_1 <= factor_col;
    if (factor_p1) factor_data <= factor_mem[factor_base + row_1 * 97 + col_1];
    else factor_data <= {$random(seed), $random(seed)};
    if (factor_read && !rst && (!factor_ready || !update_open || factor_row > 95 || factor_col > 96))
      fail("factor read outside an update or range");
  end

  // correction stream
  integer dx_count = 0, dx_base = 0, dx_seen = 0;
  reg dx_expected = 1'b0;
  always @(posedge clk) begin
    if (dx_valid && dx_ready) begin
      if (!dx_expected || dx_count >= 111) fail("unexpected correction word");
      else begin
        if (dx_data === dx_mem[dx_base + dx_count] && dx_last === (dx_count == 110))
          passed = passed + 1;
        else begin
          failed = failed + 1;
          if (failed <= 20)
            $display("command %0d: dx[%0d] got %h last %b want %h", command, dx_count, dx_data,
                     dx_last, dx_mem[dx_base + dx_count]);
        end
        dx_count = dx_count + 1;
      end
    end
    dx_ready <= chance(ready_percent);
  end

  // snapshot stream
  integer snap_count = 0, snap_base = 0, snap_errors = 0;
  reg snap_open = 1'b0;
  always @(posedge clk) begin
    if (snap_valid && snap_ready) begin
      if (!snap_open || snap_count >= PACKED) fail("unexpected snapshot word");
      else begin
        if (snap_data === snap_mem[snap_base + snap_count] && snap_last === (snap_count == PACKED - 1))
          passed = passed + 1;
        else begin
          failed = failed + 1;
          if (snap_errors == 0)
            $display("command %0d: snapshot word %0d got %h last %b want %h", command, snap_count,
                     snap_data, snap_last, snap_mem[snap_base + snap_count]);
          snap_errors = snap_errors + 1;
        end
        snap_count = snap_count + 1;
      end
    end
    snap_ready <= chance(ready_percent);
  end

  integer held_reads = 0, factor_reads = 0;
  always @(posedge clk) begin
    if (held_read) held_reads = held_reads + 1;
    if (factor_read) factor_reads = factor_reads + 1;
  end

  // control outputs must be known once reset has ended
  reg unknown_seen = 1'b0;
  always @(posedge clk)
    if (!rst && !unknown_seen && ^{cmd_ready, done, init_ready, held_read, factor_read, dx_valid,
                                 snap_valid, update_rejected, sat_flag} === 1'bx) begin
      fail("unknown control output");
      unknown_seen = 1'b1;
    end

  // pulses seen during a command
  integer done_count = 0;
  reg rejected_seen = 1'b0;
  always @(posedge clk) begin
    if (done) done_count = done_count + 1;
    if (update_rejected) rejected_seen = 1'b1;
    cycle <= cycle + 1;
  end

  // progress note for long passes
  always @(posedge clk)
    if (cycle % 100000 == 99999) begin
      $display("cycle %0d: command %0d, cmd_ready %b, done %0d, dx %0d, snapshot %0d, held reads %0d, factor reads %0d",
               cycle + 1, command, cmd_ready, done_count, dx_count, snap_count, held_reads, factor_reads);
      $fflush;
    end

  task wait_for;
    input integer limit;
    begin
      if (cycle > limit) begin
        $display("timeout in command %0d: cmd_ready %b done seen %0d dx %0d snapshot %0d",
                 command, cmd_ready, done_count, dx_count, snap_count);
        failed = failed + 1;
        finish;
      end
      @(posedge clk);
    end
  endtask

  task snapshot_start;
    begin
      snap_count = 0;
      snap_errors = 0;
      snap_open = 1'b1;
      snap_request <= #1 1'b1;
      @(posedge clk);
      snap_request <= #1 1'b0;
    end
  endtask

  task snapshot_finish;
    integer limit;
    begin
      limit = cycle + TIMEOUT;
      while (snap_count < PACKED) wait_for(limit);
      snap_open = 1'b0;
      snap_base = snap_base + PACKED;
      if (snap_errors > 0) $display("command %0d: %0d snapshot words differ", command, snap_errors);
    end
  endtask

  task send_init;
    integer w;
    reg offered;
    begin
      w = 0;
      offered = 1'b0;
      while (w < 15) begin
        if (!offered) offered = chance(valid_percent);
        init_valid <= #1 offered;
        init_data <= #1 init_mem[n_init + w];
        @(posedge clk);
        if (offered && init_ready === 1'b1) begin
          w = w + 1;
          offered = 1'b0;
        end
      end
      init_valid <= #1 1'b0;
      n_init = n_init + 15;
    end
  endtask

  task finish;
    begin
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0 || passed == 0) $fatal(1, "cov_unit mismatches");
      $finish;
    end
  endtask

  reg [15:0] word;
  integer limit, done_before;

  initial begin
    if (!$value$plusargs("dir=%s", dir)) dir = "build/arith/cov_unit";
    if (!$value$plusargs("commands=%d", commands)) commands = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ready_percent=%d", ready_percent)) ready_percent = 70;
    if (!$value$plusargs("valid_percent=%d", valid_percent)) valid_percent = 70;
    if (!$value$plusargs("init_words=%d", n_init)) n_init = 0;
    if (!$value$plusargs("held_words=%d", n_held)) n_held = 0;
    if (!$value$plusargs("factor_words=%d", n_factor)) n_factor = 0;
    if (!$value$plusargs("dx_words=%d", n_dx)) n_dx = 0;
    if (!$value$plusargs("snap_words=%d", n_snap)) n_snap = 0;
    if (commands == 0) begin
      failed = 1;
      finish;
    end
    $readmemh({dir, "/commands.hex"}, command_mem, 0, commands - 1);
    if (n_init > 0) $readmemh({dir, "/init.hex"}, init_mem, 0, n_init - 1);
    if (n_held > 0) $readmemh({dir, "/held.hex"}, held_mem, 0, n_held - 1);
    if (n_factor > 0) $readmemh({dir, "/factor.hex"}, factor_mem, 0, n_factor - 1);
    if (n_dx > 0) $readmemh({dir, "/dx.hex"}, dx_mem, 0, n_dx - 1);
    if (n_snap > 0) $readmemh({dir, "/snap.hex"}, snap_mem, 0, n_snap - 1);
    n_init = 0;

    repeat (5) @(posedge clk);
    rst <= #1 1'b0;
    repeat (3) @(posedge clk);

    for (command = 0; command < commands; command = command + 1) begin
      word = command_mem[command];
      limit = cycle + TIMEOUT;
      rejected_seen = 1'b0;
      done_before = done_count;
      dx_count = 0;
      dx_expected = word[14];
      sync_open = word[2:0] == 3'd1;
      update_open = word[2:0] == 3'd2;
      factor_ready <= #1 word[2:0] == 3'd2;

      // command handshake
      repeat ($unsigned($random(seed)) % 3) @(posedge clk);
      cmd_valid <= #1 1'b1;
      cmd_op <= #1 word[2:0];
      cmd_slot <= #1 word[6:3];
      cmd_anchor <= #1 word[10:7];
      cmd_first <= #1 word[11];
      @(posedge clk);
      while (cmd_ready !== 1'b1) wait_for(limit);
      cmd_valid <= #1 1'b0;

      if (word[2:0] == 3'd0) send_init;
      if (word[12]) begin
        repeat (5 + $unsigned($random(seed)) % 40) @(posedge clk);
        if (done_count != done_before) fail("pass ended before the snapshot request");
        snapshot_start;
      end

      while (done_count == done_before) wait_for(limit);
      if (word[12]) snapshot_finish;
      while (dx_expected && dx_count < 111) wait_for(limit);
      repeat (20) @(posedge clk);
      if (done_count != done_before + 1) fail("done pulsed more than once");
      if (rejected_seen !== word[13]) fail("update_rejected differs");
      else passed = passed + 1;
      if (sat_flag !== word[15]) fail("sat_flag differs");
      else passed = passed + 1;
      sync_open = 1'b0;
      update_open = 1'b0;
      factor_ready <= #1 1'b0;
      if (word[2:0] == 3'd1) held_base = held_base + 450;
      if (word[2:0] == 3'd2) factor_base = factor_base + FACTOR_WORDS;
      if (dx_expected) dx_base = dx_base + 111;
      dx_expected = 1'b0;

      // the finished bank
      snapshot_start;
      snapshot_finish;
      $display("command %0d (op %0d) finished at cycle %0d, %0d failed so far", command, word[2:0],
               cycle, failed);
      $fflush;
    end
    finish;
  end

endmodule
