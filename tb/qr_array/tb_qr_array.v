// qr_array frames with random gaps against the bit-exact fold
`timescale 1ns / 1ps

module tb_qr_array;

  localparam MAX_WORDS = 65536;
  localparam MAX_FRAMES = 64;
  localparam FACTOR_WORDS = 96 * 97;
  localparam TIMEOUT = 500000;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg         rst = 1'b1;
  reg         frame_start = 1'b0;
  wire        idle;
  reg         row_valid = 1'b0;
  wire        row_ready;
  reg  [35:0] row_data = 36'd0;
  reg         row_last = 1'b0;
  reg         rows_done_pulse = 1'b0;
  reg         done_with_last = 1'b0;
  wire        rows_done;
  wire        factor_ready;
  reg         factor_read = 1'b0;
  reg  [6:0]  factor_row = 7'd0;
  reg  [6:0]  factor_col = 7'd0;
  wire [35:0] factor_data;
  wire        sat_flag;
  wire [23:0] second_form_count;

  qr_array dut (
    .clk(clk), .rst(rst), .frame_start(frame_start), .idle(idle),
    .row_valid(row_valid), .row_ready(row_ready), .row_data(row_data), .row_last(row_last),
    .rows_done(rows_done), .factor_ready(factor_ready), .factor_read(factor_read),
    .factor_row(factor_row), .factor_col(factor_col), .factor_data(factor_data),
    .sat_flag(sat_flag), .second_form_count(second_form_count));

  reg [35:0] row_mem    [0:MAX_WORDS-1];
  reg [47:0] frame_mem  [0:MAX_FRAMES-1];
  reg [35:0] factor_mem [0:MAX_FRAMES*FACTOR_WORDS-1];

  integer frames, words, seed, valid_percent, read_percent;
  integer passed = 0, failed = 0;
  integer cycle = 0, frame = 0;
  reg [1023:0] dir;

  // final row word accepted this cycle
  reg final_row = 1'b0;
  assign rows_done = rows_done_pulse | (done_with_last & row_valid & row_ready & row_last & final_row);

  // control outputs must be known once reset has ended
  reg unknown_seen = 1'b0;
  always @(posedge clk)
    if (!rst && !unknown_seen && ^{idle, row_ready, factor_ready, sat_flag, second_form_count} === 1'bx) begin
      $display("unknown control output at cycle %0d", cycle);
      unknown_seen = 1'b1;
      failed = failed + 1;
    end

  // read pipeline: request, then data two cycles later
  reg        pipe1_valid = 1'b0, pipe2_valid = 1'b0;
  reg [31:0] pipe1_index, pipe2_index;
  integer    read_errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (pipe2_valid) begin
      if (factor_data === factor_mem[pipe2_index]) passed = passed + 1;
      else begin
        if (read_errors == 0)
          $display("frame %0d factor (%0d, %0d): got %h want %h", frame,
                   (pipe2_index % FACTOR_WORDS) / 97, pipe2_index % 97, factor_data,
                   factor_mem[pipe2_index]);
        read_errors = read_errors + 1;
        failed = failed + 1;
      end
    end
    pipe2_valid <= pipe1_valid;
    pipe2_index <= pipe1_index;
    pipe1_valid <= factor_read;
    pipe1_index <= frame * FACTOR_WORDS + factor_row * 97 + factor_col;
  end

  // every frame, including its read-back, must finish within TIMEOUT cycles
  integer frame_begin = 0;
  integer words_taken = 0;
  always @(posedge clk)
    if (row_valid && row_ready) words_taken <= words_taken + 1;

  always @(posedge clk)
    if (cycle - frame_begin > TIMEOUT) begin
      $display("timeout in frame %0d: %0d row words taken, idle %b row_ready %b factor_ready %b",
               frame, words_taken, idle, row_ready, factor_ready);
      failed = failed + 1;
      finish;
    end

  function chance;
    input integer percent;
    chance = ($unsigned($random(seed)) % 100) < percent;
  endfunction

  // A word, once offered, is held until it is taken. Gaps only come between words.
  task send_rows;
    input integer first;
    input integer count;
    integer w;
    reg offered;
    begin
      w = 0;
      offered = 1'b0;
      while (w < count * 98) begin
        if (!offered) offered = chance(valid_percent);
        row_valid <= #1 offered;
        row_data <= #1 row_mem[first + w];
        row_last <= #1 (w % 98) == 97;
        final_row <= #1 w >= (count - 1) * 98;
        @(posedge clk);
        if (offered && row_ready === 1'b1) begin
          w = w + 1;
          offered = 1'b0;
        end
      end
      row_valid <= #1 1'b0;
      row_last <= #1 1'b0;
    end
  endtask

  task read_factor;
    integer k, j, order;
    begin
      order = chance(50);
      for (k = 0; k < 96; k = k + 1)
        for (j = 0; j < 97; j = j + 1) begin
          while (!chance(read_percent)) begin
            factor_read <= #1 1'b0;
            @(posedge clk);
          end
          factor_read <= #1 1'b1;
          factor_row <= #1 order ? k : 95 - k;
          factor_col <= #1 order ? j : 96 - j;
          @(posedge clk);
        end
      factor_read <= #1 1'b0;
      repeat (4) @(posedge clk);
    end
  endtask

  task finish;
    begin
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0 || passed == 0) $fatal(1, "qr_array mismatches");
      $finish;
    end
  endtask

  integer first_word, rows, delay, expected_sat, expected_count;

  initial begin
    if (!$value$plusargs("dir=%s", dir)) dir = "build/arith/qr_array";
    if (!$value$plusargs("frames=%d", frames)) frames = 0;
    if (!$value$plusargs("words=%d", words)) words = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("valid_percent=%d", valid_percent)) valid_percent = 70;
    if (!$value$plusargs("read_percent=%d", read_percent)) read_percent = 60;
    if (words > 0) $readmemh({dir, "/rows.hex"}, row_mem, 0, words - 1);
    $readmemh({dir, "/frames.hex"}, frame_mem, 0, frames - 1);
    $readmemh({dir, "/factor.hex"}, factor_mem, 0, frames * FACTOR_WORDS - 1);
    if (frames == 0) begin
      failed = 1;
      finish;
    end

    repeat (5) @(posedge clk);
    rst <= #1 1'b0;
    first_word = 0;

    for (frame = 0; frame < frames; frame = frame + 1) begin
      frame_begin = cycle;
      rows = frame_mem[frame][47:25];
      expected_sat = frame_mem[frame][24];
      expected_count = frame_mem[frame][23:0];

      while (idle !== 1'b1) @(posedge clk);
      repeat ($unsigned($random(seed)) % 4) @(posedge clk);
      frame_start <= #1 1'b1;
      @(posedge clk);
      frame_start <= #1 1'b0;

      // rows_done with the final word on odd frames, a few cycles later on even ones
      done_with_last <= #1 (frame % 2 == 1) && rows > 0;
      if (rows > 0) send_rows(first_word, rows);
      first_word = first_word + rows * 98;
      done_with_last <= #1 1'b0;
      if (!(frame % 2 == 1 && rows > 0)) begin
        delay = $unsigned($random(seed)) % 12;
        repeat (delay) @(posedge clk);
        rows_done_pulse <= #1 1'b1;
        @(posedge clk);
        rows_done_pulse <= #1 1'b0;
      end

      while (factor_ready !== 1'b1) @(posedge clk);
      repeat ($unsigned($random(seed)) % 4) @(posedge clk);
      read_errors = 0;
      read_factor;

      if (sat_flag === expected_sat[0]) passed = passed + 1;
      else begin
        $display("frame %0d sat_flag %b want %0d", frame, sat_flag, expected_sat);
        failed = failed + 1;
      end
      if (second_form_count === expected_count[23:0]) passed = passed + 1;
      else begin
        $display("frame %0d second_form_count %0d want %0d", frame, second_form_count,
                 expected_count);
        failed = failed + 1;
      end
      $display("frame %0d: %0d rows, %0d factor mismatches, cycle %0d", frame, rows,
               read_errors, cycle);
      $fflush;
    end
    finish;
  end

endmodule
