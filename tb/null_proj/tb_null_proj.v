// null_proj tracks with random gaps and stalls against the bit-exact projection
`timescale 1ns / 1ps

module tb_null_proj;

  localparam MAX_IN = 131072;
  localparam MAX_OUT = 131072;
  localparam MAX_TRACKS = 256;
  localparam TIMEOUT = 200000;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg         rst = 1'b1;
  reg         in_valid = 1'b0;
  wire        in_ready;
  reg  [35:0] in_data = 36'd0;
  reg         in_last = 1'b0;
  reg         in_track_last = 1'b0;
  wire        out_valid;
  reg         out_ready = 1'b0;
  wire [35:0] out_data;
  wire        out_last;
  wire        out_track_last;
  wire        status_valid;
  wire [5:0]  status_rows;
  wire        status_rejected;
  wire        status_sat;

  null_proj dut (
    .clk(clk), .rst(rst),
    .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data), .in_last(in_last),
    .in_track_last(in_track_last),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data), .out_last(out_last),
    .out_track_last(out_track_last), .status_valid(status_valid), .status_rows(status_rows),
    .status_rejected(status_rejected), .status_sat(status_sat));

  reg [37:0] in_mem    [0:MAX_IN-1];
  reg [37:0] out_mem   [0:MAX_OUT-1];
  reg [23:0] track_mem [0:MAX_TRACKS-1];

  integer in_words, out_words, tracks, cases, seed;
  integer cycle = 0;
  reg [1023:0] dir;

  function chance;
    input integer percent;
    chance = ($unsigned($random(seed)) % 100) < percent;
  endfunction

  // Track offsets
  integer track_in_first  [0:MAX_TRACKS-1];
  integer track_out_first [0:MAX_TRACKS-1];

  // Output checker
  integer ready_percent = 100;
  integer expect_word = 0;
  integer expect_limit = 0;
  integer expect_status = 0;
  integer status_limit = 0;
  integer case_errors = 0;
  integer extra_words = 0;
  reg     first_reported = 1'b0;
  integer words_seen = 0;

  // Long stalls come on top of the random ones in the cases that ask for them.
  reg     long_stalls = 1'b0;
  integer ready_hold = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ready_hold > 0) ready_hold = ready_hold - 1;
    else if (long_stalls && chance(1)) ready_hold = 50 + $unsigned($random(seed)) % 400;
    out_ready <= #1 ready_hold == 0 && chance(ready_percent);
  end

  integer case_first_track = 0;

  task report_first;
    input [8*64-1:0] what;
    input [37:0] got;
    input [37:0] want;
    integer t;
    begin
      t = 0;
      while (t < tracks - 1 && track_out_first[t + 1] <= expect_word) t = t + 1;
      if (!first_reported)
        $display("  first failing word: %0s at track %0d of the case, row %0d, word %0d: got %h want %h",
                 what, t - case_first_track, (expect_word - track_out_first[t]) / 98,
                 (expect_word - track_out_first[t]) % 98, got, want);
      first_reported = 1'b1;
    end
  endtask

  always @(posedge clk)
    if (!rst && out_valid === 1'b1 && out_ready) begin
      words_seen = words_seen + 1;
      if (expect_word >= expect_limit) begin
        if (extra_words == 0)
          $display("  unexpected output word %h after the last expected word", out_data);
        extra_words = extra_words + 1;
        case_errors = case_errors + 1;
      end else begin
        if ({out_track_last, out_last, out_data} !== out_mem[expect_word]) begin
          report_first(out_data !== out_mem[expect_word][35:0] ? "data" : "last flags",
                       {out_track_last, out_last, out_data}, out_mem[expect_word]);
          case_errors = case_errors + 1;
        end
        expect_word = expect_word + 1;
      end
    end

  // Protocol errors, the first of each case reported
  reg protocol_reported = 1'b0;

  task protocol_error;
    input [8*72-1:0] what;
    begin
      if (!protocol_reported) $display("  %0s at cycle %0d", what, cycle);
      protocol_reported = 1'b1;
      case_errors = case_errors + 1;
    end
  endtask

  // Track status, due in the cycle after out_track_last is taken
  integer status_seen = 0;
  reg     status_due = 1'b0;
  wire [7:0] status = {status_rows, status_rejected, status_sat};

  always @(posedge clk) begin
    if (!rst && status_valid === 1'b1) begin
      if (expect_status >= status_limit)
        protocol_error("unexpected status");
      else if (status !== track_mem[expect_status][7:0]) begin
        if (!first_reported)
          $display("  status of track %0d of the case: got rows %0d rejected %b sat %b, want rows %0d rejected %b sat %b",
                   expect_status - case_first_track, status_rows, status_rejected, status_sat,
                   track_mem[expect_status][7:2], track_mem[expect_status][1],
                   track_mem[expect_status][0]);
        first_reported = 1'b1;
        case_errors = case_errors + 1;
      end else if (!status_due && track_mem[expect_status][7:2] != 0)
        protocol_error("status that does not follow its out_track_last word");
      expect_status = expect_status + 1;
      status_seen = status_seen + 1;
    end else if (!rst && status_due)
      protocol_error("no status in the cycle after an out_track_last word");
    status_due = !rst && out_valid === 1'b1 && out_ready && out_track_last === 1'b1;
  end

  // No transfer while in reset, no unknown control output after it
  integer valid_in_reset = 0;

  always @(posedge clk) begin
    if (rst && out_valid === 1'b1) valid_in_reset = valid_in_reset + 1;
    if (rst && in_ready === 1'b1) protocol_error("in_ready high in reset");
    if (rst && out_valid === 1'b1) protocol_error(out_ready ? "out_valid high in reset, out_ready high" :
                                                  "out_valid high in reset, out_ready low");
    if (rst && status_valid === 1'b1) protocol_error("status_valid high in reset");
    if (!rst && ^{in_ready, out_valid, status_valid} === 1'bx)
      protocol_error("unknown control output");
    if (!rst && out_valid === 1'b1 && ^{out_last, out_track_last} === 1'bx)
      protocol_error("unknown out_last or out_track_last");
    if (!rst && status_valid === 1'b1 && ^status === 1'bx)
      protocol_error("unknown status field");
  end

  // Input driver
  integer valid_percent = 100;
  integer words_sent = 0;

  // A word, once offered, is held until it is taken. Gaps only come between words.
  task send_words;
    input integer first;
    input integer count;
    input eager;
    integer w;
    reg offered;
    begin
      w = 0;
      offered = eager;
      while (w < count) begin
        if (!offered && long_stalls && chance(1))
          repeat (50 + $unsigned($random(seed)) % 400) begin
            in_valid <= #1 1'b0;
            @(posedge clk);
          end
        if (!offered) offered = chance(valid_percent);
        in_valid <= #1 offered;
        in_data <= #1 in_mem[first + w][35:0];
        in_last <= #1 in_mem[first + w][36];
        in_track_last <= #1 in_mem[first + w][37];
        @(posedge clk);
        if (offered && in_ready === 1'b1) begin
          w = w + 1;
          words_sent = words_sent + 1;
          offered = 1'b0;
        end
      end
      in_valid <= #1 1'b0;
      in_last <= #1 1'b0;
      in_track_last <= #1 1'b0;
    end
  endtask

  // wait until the checker has taken every expected word and status
  task drain;
    input integer word_end;
    input integer status_end;
    integer start;
    begin
      start = cycle;
      while ((expect_word < word_end || expect_status < status_end) && cycle - start < TIMEOUT)
        @(posedge clk);
      if (expect_word < word_end || expect_status < status_end) begin
        $display("  timeout: %0d of %0d output words, %0d of %0d status words",
                 expect_word - track_out_first[case_first_track],
                 word_end - track_out_first[case_first_track], expect_status - case_first_track,
                 status_end - case_first_track);
        case_errors = case_errors + 1;
      end
      repeat (300) @(posedge clk);
    end
  endtask

  // Cases
  integer passed = 0, failed = 0;
  integer file, got, mode, first_track, count, t, i;
  integer last_track, in_end, out_end, cut, reset_words;
  reg [8*40-1:0] name;

  task finish;
    begin
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0 || passed == 0) $fatal(1, "null_proj mismatches");
      $finish;
    end
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", dir)) dir = "build/tbproj";
    if (!$value$plusargs("in_words=%d", in_words)) in_words = 0;
    if (!$value$plusargs("out_words=%d", out_words)) out_words = 0;
    if (!$value$plusargs("tracks=%d", tracks)) tracks = 0;
    if (!$value$plusargs("cases=%d", cases)) cases = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (in_words == 0 || out_words == 0 || tracks == 0 || cases == 0) begin
      $display("no vectors");
      failed = 1;
      finish;
    end
    $readmemh({dir, "/in.hex"}, in_mem, 0, in_words - 1);
    $readmemh({dir, "/out.hex"}, out_mem, 0, out_words - 1);
    $readmemh({dir, "/tracks.hex"}, track_mem, 0, tracks - 1);
    track_in_first[0] = 0;
    track_out_first[0] = 0;
    for (t = 1; t < tracks; t = t + 1) begin
      track_in_first[t] = track_in_first[t - 1] + track_mem[t - 1][23:16] * 101;
      track_out_first[t] = track_out_first[t - 1] + track_mem[t - 1][15:8] * 98;
    end

    file = $fopen({dir, "/cases.txt"}, "r");
    if (file == 0) begin
      $display("cannot open cases.txt");
      failed = 1;
      finish;
    end

    repeat (5) @(posedge clk);
    while (!$feof(file)) begin
      got = $fscanf(file, "%s %d %d %d %d %d %d\n", name, mode, valid_percent, ready_percent,
                    first_track, count, reset_words);
      if (got == 7) begin
        last_track = first_track + count - 1;
        in_end = track_in_first[last_track] + track_mem[last_track][23:16] * 101;
        out_end = track_out_first[last_track] + track_mem[last_track][15:8] * 98;
        case_first_track = first_track;
        long_stalls = mode == 2;

        if (mode != 1) begin
          expect_word = track_out_first[first_track];
          expect_status = first_track;
          status_limit = last_track + 1;
          expect_limit = out_end;
          // every case starts in the first cycle after a reset or right after the last one
          if (rst) rst <= #1 1'b0;
          send_words(track_in_first[first_track], in_end - track_in_first[first_track], rst);
          drain(out_end, last_track + 1);
        end else begin
          // first track cut by a reset, the rest sent from the first cycle after it
          expect_word = track_out_first[first_track];
          expect_status = first_track;
          status_limit = first_track;
          expect_limit = track_out_first[first_track + 1];
          if (rst) rst <= #1 1'b0;
          send_words(track_in_first[first_track], reset_words, rst);

          // the next track's first word is offered all through the reset
          i = track_in_first[first_track + 1];
          in_valid <= #1 1'b1;
          in_data <= #1 in_mem[i][35:0];
          in_last <= #1 in_mem[i][36];
          in_track_last <= #1 in_mem[i][37];
          rst <= #1 1'b1;
          cut = expect_word - track_out_first[first_track];
          valid_in_reset = 0;
          repeat (4) @(posedge clk);
          $display("  reset for 4 cycles after %0d input words and %0d output words of the first track, out_valid high in %0d of them",
                   reset_words, cut, valid_in_reset);
          expect_word = track_out_first[first_track + 1];
          expect_status = first_track + 1;
          status_limit = last_track + 1;
          expect_limit = out_end;
          rst <= #1 1'b0;
          send_words(track_in_first[first_track + 1], in_end - track_in_first[first_track + 1], 1'b1);
          drain(out_end, last_track + 1);
        end

        if (case_errors == 0) begin
          passed = passed + 1;
          $display("PASS %0s: %0d tracks, %0d output words, %0d status words, cycle %0d", name,
                   count, words_seen, status_seen, cycle);
        end else begin
          failed = failed + 1;
          $display("FAIL %0s: %0d errors, %0d output words, %0d status words, cycle %0d", name,
                   case_errors, words_seen, status_seen, cycle);
        end
        case_errors = 0;
        extra_words = 0;
        first_reported = 1'b0;
        protocol_reported = 1'b0;
        words_seen = 0;
        status_seen = 0;
        $fflush;
      end
    end
    $fclose(file);
    if (passed + failed != cases) begin
      $display("FAIL cases.txt: %0d cases run, %0d expected", passed + failed, cases);
      failed = failed + 1;
    end
    finish;
  end

endmodule
