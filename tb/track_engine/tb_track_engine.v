// track_engine batches with random gaps and stalls against the bit-exact triangulation and builder
`timescale 1ns / 1ps

module tb_track_engine;

  localparam MAX_BATCHES = 64;
  localparam MAX_TRACKS = 256;
  localparam MAX_OBS = 4096;
  localparam MAX_ROWS = 262144;
  localparam ROW_WORDS = 101;
  localparam CLONE_WORDS = 112;
  localparam WATCHDOG = 200000;
  localparam CASE_LIMIT = 3000000;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg         rst = 1'b1;
  reg  [35:0] pixel_weight = 36'd0;
  reg  [3:0]  anchor_slot = 4'd0;
  reg         clone_valid = 1'b0;
  wire        clone_ready;
  reg  [35:0] clone_data = 36'd0;
  reg         clone_last = 1'b0;
  wire        table_done;
  reg         track_valid = 1'b0;
  wire        track_ready;
  reg  [23:0] track_x = 24'd0;
  reg  [23:0] track_y = 24'd0;
  reg  [1:0]  track_camera = 2'd0;
  reg  [3:0]  track_slot = 4'd0;
  reg         track_live = 1'b0;
  reg         track_last = 1'b0;
  wire        row_valid;
  reg         row_ready = 1'b0;
  wire [35:0] row_data;
  wire        row_last;
  wire        row_track_last;
  wire        status_valid;
  wire [2:0]  status_code;
  wire        busy;
  wire        sat_flag;

  track_engine dut (
    .clk(clk), .rst(rst), .pixel_weight(pixel_weight), .anchor_slot(anchor_slot),
    .clone_valid(clone_valid), .clone_ready(clone_ready), .clone_data(clone_data), .clone_last(clone_last),
    .table_done(table_done),
    .track_valid(track_valid), .track_ready(track_ready), .track_x(track_x), .track_y(track_y),
    .track_camera(track_camera), .track_slot(track_slot), .track_live(track_live), .track_last(track_last),
    .row_valid(row_valid), .row_ready(row_ready), .row_data(row_data), .row_last(row_last),
    .row_track_last(row_track_last), .status_valid(status_valid), .status_code(status_code),
    .busy(busy), .sat_flag(sat_flag));

  // Vectors
  reg [47:0] batch_mem [0:MAX_BATCHES-1];
  reg [35:0] clone_mem [0:MAX_BATCHES*CLONE_WORDS-1];
  reg [23:0] track_mem [0:MAX_TRACKS-1];
  reg [55:0] obs_mem   [0:MAX_OBS-1];
  reg [37:0] row_mem   [0:MAX_ROWS-1];

  integer batches, tracks, observations, row_words, cases, seed;
  integer cycle = 0;
  reg [1023:0] dir;

  integer batch_track_first [0:MAX_BATCHES-1];
  integer track_obs_first   [0:MAX_TRACKS-1];
  integer track_row_first   [0:MAX_TRACKS-1];
  integer track_start       [0:MAX_TRACKS-1];
  integer track_end         [0:MAX_TRACKS-1];
  reg     track_done        [0:MAX_TRACKS-1];

  function [7:0] track_obs_count;
    input integer t;
    track_obs_count = track_mem[t][23:16];
  endfunction

  function [7:0] track_status;
    input integer t;
    track_status = track_mem[t][15:8];
  endfunction

  function [7:0] track_rows;
    input integer t;
    track_rows = track_mem[t][7:0];
  endfunction

  function chance;
    input integer percent;
    chance = ($unsigned($random(seed)) % 100) < percent;
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // Case state
  integer case_first_track = 0;
  integer case_end_track = 0;
  integer case_errors = 0;
  integer last_progress = 0;
  integer case_start = 0;
  reg     case_abort = 1'b0;
  reg     stop_drivers = 1'b0;
  reg     first_reported = 1'b0;
  integer protocol_lines = 0;

  // the first rule broken is printed, and each different one after it, up to eight lines a case
  reg [8*80-1:0] last_protocol = 0;

  task protocol_error;
    input [8*80-1:0] what;
    begin
      if (what != last_protocol && protocol_lines < 8) begin
        $display("  %0s at cycle %0d", what, cycle);
        protocol_lines = protocol_lines + 1;
      end
      last_protocol = what;
      case_errors = case_errors + 1;
    end
  endtask

  // Row ready
  integer ready_percent = 100;

  always @(posedge clk) row_ready <= #1 chance(ready_percent);

  // Table load and observation monitor
  reg     table_pending = 1'b1;
  reg     load_open = 1'b0;
  reg     load_tail = 1'b0;
  reg     load_finished = 1'b0;
  integer clone_taken = 0;
  integer beats_taken = 0;
  integer beat_track = 0;

  always @(posedge clk)
    if (rst) begin
      table_pending = 1'b1;
      load_open = 1'b0;
      load_tail = 1'b0;
      load_finished = 1'b0;
    end else begin
      if ((load_open || load_tail) && table_done === 1'b1) protocol_error("table_done high during a table load");
      load_tail = 1'b0;
      if (table_pending && load_finished && !load_open && table_done === 1'b1) table_pending = 1'b0;

      if (track_valid && track_ready === 1'b1) begin
        if (table_pending) protocol_error("observation taken before table_done");
        if (beat_track < case_end_track && beats_taken == track_obs_first[beat_track]) begin
          track_start[beat_track] = cycle;
          if (table_done !== 1'b1) protocol_error("first observation of a track taken while table_done is low");
        end
        beats_taken = beats_taken + 1;
        if (beat_track < case_end_track &&
            beats_taken == track_obs_first[beat_track] + track_obs_count(beat_track))
          beat_track = beat_track + 1;
        last_progress = cycle;
      end

      if (clone_valid && clone_ready === 1'b1) begin
        clone_taken = clone_taken + 1;
        table_pending = 1'b1;
        load_open = !clone_last;
        load_tail = clone_last;
        load_finished = clone_last;
        last_progress = cycle;
      end
    end

  // Status and row checker. Statuses come in track order, and the rows of a used track follow its status.
  integer status_ptr = 0;
  integer row_ptr = 0;
  integer row_track = 0;
  integer words_seen = 0;
  integer status_seen = 0;

  function integer row_first;
    input integer t;
    row_first = t < tracks ? track_row_first[t] : row_words;
  endfunction

  task report_word;
    input [37:0] got;
    input [37:0] want;
    integer word;
    begin
      word = row_ptr - track_row_first[row_track];
      if (!first_reported)
        $display("  first mismatch: track %0d of the case, row %0d, word %0d: expected %h got %h (%0s)",
                 row_track - case_first_track, word / ROW_WORDS, word % ROW_WORDS, want, got,
                 got[35:0] !== want[35:0] ? "data" : "last flags");
      first_reported = 1'b1;
    end
  endtask

  always @(posedge clk)
    if (!rst) begin
      if (status_valid === 1'b1) begin
        status_seen = status_seen + 1;
        last_progress = cycle;
        if (status_ptr >= case_end_track)
          protocol_error("status with no track outstanding");
        else begin
          if (beats_taken < track_obs_first[status_ptr] + track_obs_count(status_ptr))
            protocol_error("status before the track's last observation was taken");
          if (status_code !== track_status(status_ptr)) begin
            if (!first_reported)
              $display("  first mismatch: track %0d of the case (%0d observations): status expected %0d got %0d",
                       status_ptr - case_first_track, track_obs_count(status_ptr), track_status(status_ptr),
                       status_code);
            first_reported = 1'b1;
            case_errors = case_errors + 1;
          end
          if (track_status(status_ptr) != 0) begin
            track_end[status_ptr] = cycle;
            track_done[status_ptr] = 1'b1;
          end
          status_ptr = status_ptr + 1;
        end
      end

      if (row_valid === 1'b1 && row_ready) begin
        words_seen = words_seen + 1;
        last_progress = cycle;
        while (row_track < case_end_track && track_status(row_track) != 0) row_track = row_track + 1;
        if (row_track >= case_end_track)
          protocol_error("row word with no used track outstanding");
        else begin
          if (row_track >= status_ptr) protocol_error("row word before its track's status");
          if ({row_track_last, row_last, row_data} !== row_mem[row_ptr]) begin
            report_word({row_track_last, row_last, row_data}, row_mem[row_ptr]);
            case_errors = case_errors + 1;
          end
          row_ptr = row_ptr + 1;
          if (row_ptr == row_first(row_track + 1)) begin
            track_end[row_track] = cycle;
            track_done[row_track] = 1'b1;
            row_track = row_track + 1;
          end
        end
      end
    end

  // table_done stays low from a track's first observation taken to its status. Checked on the
  // falling edge, after every transfer of the rising edge has been counted, and a status in the
  // current cycle already ends its track. Rows may still be going out when table_done rises.
  integer next_status;

  always @(negedge clk) begin
    next_status = status_ptr + (status_valid === 1'b1 && status_ptr < case_end_track);
    if (!rst && !case_abort && table_done === 1'b1 && next_status < case_end_track &&
        beats_taken > track_obs_first[next_status])
      protocol_error("table_done high between a track's first observation and its status");
  end

  // Reset and protocol rules
  always @(posedge clk) begin
    if (rst && clone_ready === 1'b1) protocol_error("clone_ready high in reset");
    if (rst && track_ready === 1'b1) protocol_error("track_ready high in reset");
    if (rst && row_valid === 1'b1) protocol_error("row_valid high in reset");
    if (rst && status_valid === 1'b1) protocol_error("status_valid high in reset");
    if (!rst && ^{clone_ready, track_ready, row_valid, status_valid, table_done, busy, sat_flag} === 1'bx)
      protocol_error("unknown control output");
    if (!rst && row_valid === 1'b1 && ^{row_last, row_track_last} === 1'bx)
      protocol_error("unknown row_last or row_track_last");
    if (!rst && status_valid === 1'b1 && ^status_code === 1'bx) protocol_error("unknown status_code");
    if (!rst && row_valid === 1'b1 && busy !== 1'b1) protocol_error("row_valid high while busy is low");
    if (!rst && cycle - case_start > CASE_LIMIT && !case_abort) begin
      $display("  timeout: case still running after %0d cycles", CASE_LIMIT);
      case_errors = case_errors + 1;
      case_abort = 1'b1;
    end
    if (!rst && cycle - last_progress > WATCHDOG && !case_abort) begin
      $display("  timeout: no transfer for %0d cycles, %0d observations, %0d clone words, %0d status, %0d row words taken",
               WATCHDOG, beats_taken - track_obs_first[case_first_track], clone_taken, status_seen, words_seen);
      case_errors = case_errors + 1;
      case_abort = 1'b1;
    end
  end

  // Input drivers. A word, once offered, is held until it is taken. Gaps only come between words.
  integer valid_percent = 100;

  task offer_clone;
    input integer index;
    begin
      clone_data <= #1 clone_mem[index];
      clone_last <= #1 index % CLONE_WORDS == CLONE_WORDS - 1;
    end
  endtask

  task offer_beat;
    input integer index;
    begin
      {track_live, track_last, track_slot, track_camera, track_y, track_x} <= #1 obs_mem[index];
    end
  endtask

  task send_clones;
    input integer batch;
    input eager;
    integer w;
    reg offered;
    begin
      w = 0;
      offered = eager;
      while (w < CLONE_WORDS && !case_abort && !stop_drivers) begin
        if (!offered) offered = chance(valid_percent);
        clone_valid <= #1 offered;
        offer_clone(batch * CLONE_WORDS + w);
        @(posedge clk);
        if (offered && clone_ready === 1'b1) begin
          w = w + 1;
          offered = 1'b0;
        end
      end
      clone_valid <= #1 1'b0;
      clone_last <= #1 1'b0;
    end
  endtask

  // the first batch after reset offers its first observation at once, a later one after its
  // first clone word has been taken
  task send_tracks;
    input integer batch;
    input eager;
    integer w, first, count;
    reg offered;
    begin
      first = track_obs_first[batch_track_first[batch]];
      count = 0;
      for (w = batch_track_first[batch]; w < batch_track_first[batch] + batch_mem[batch][43:36]; w = w + 1)
        count = count + track_obs_count(w);
      if (!eager) begin
        w = clone_taken;
        while (clone_taken == w && !case_abort) @(posedge clk);
      end
      w = 0;
      offered = eager;
      while (w < count && !case_abort && !stop_drivers) begin
        if (!offered) offered = chance(valid_percent);
        track_valid <= #1 offered;
        offer_beat(first + w);
        @(posedge clk);
        if (offered && track_ready === 1'b1) begin
          w = w + 1;
          offered = 1'b0;
        end
      end
      track_valid <= #1 1'b0;
      track_last <= #1 1'b0;
    end
  endtask

  // wait until every status and row word before track end_track has been checked
  task drain;
    input integer end_track;
    begin
      while ((status_ptr < end_track || row_ptr < row_first(end_track)) && !case_abort) @(posedge clk);
    end
  endtask

  // Cycles per track, first observation taken to last row word or status
  integer worst16 = 0;
  integer worst16_case_stalls = 0;

  task report_cycles;
    input integer nostall;
    integer t;
    reg [8*600-1:0] line;
    begin
      for (t = case_first_track; t < case_end_track; t = t + 1)
        if (track_done[t]) begin
          $display("  track %0d: %0d observations, status %0d, %0d rows, %0d cycles", t - case_first_track,
                   track_obs_count(t), track_status(t), track_status(t) == 0 ? track_rows(t) : 0,
                   track_end[t] - track_start[t]);
          if (track_obs_count(t) == 16 && track_status(t) == 0) begin
            if (nostall && track_end[t] - track_start[t] > worst16) worst16 = track_end[t] - track_start[t];
            if (!nostall && track_end[t] - track_start[t] > worst16_case_stalls)
              worst16_case_stalls = track_end[t] - track_start[t];
          end
        end
    end
  endtask

  // Reset for 4 cycles with the batch's first clone word and observation offered all through it,
  // then check from the batch's first track on
  task reset_engine;
    input integer batch;
    integer first;
    begin
      first = batch_track_first[batch];
      rst <= #1 1'b1;
      pixel_weight <= #1 batch_mem[batch][35:0];
      anchor_slot <= #1 batch_mem[batch][47:44];
      clone_valid <= #1 1'b1;
      offer_clone(batch * CLONE_WORDS);
      track_valid <= #1 1'b1;
      offer_beat(track_obs_first[first]);
      repeat (4) @(posedge clk);
      status_ptr = first;
      beat_track = first;
      beats_taken = track_obs_first[first];
      row_track = first;
      row_ptr = track_row_first[first];
      clone_taken = 0;
      last_progress = cycle;
      rst <= #1 1'b0;
    end
  endtask

  // Cases
  integer passed = 0, failed = 0;
  integer file, got, mode, batch_first, batch_count, sat_expect, cut, first_batch, b, t, total_rows;
  reg [8*40-1:0] name;

  task finish;
    begin
      if (worst16 > 0)
        $display("cycles per 16-observation track without stalls: %0d at most", worst16);
      if (worst16_case_stalls > 0)
        $display("cycles per 16-observation track with stalls: %0d at most", worst16_case_stalls);
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0 || passed == 0) $fatal(1, "track_engine mismatches");
      $finish;
    end
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", dir)) dir = "build/tbeng";
    if (!$value$plusargs("cases=%d", cases)) cases = 0;
    if (!$value$plusargs("batches=%d", batches)) batches = 0;
    if (!$value$plusargs("tracks=%d", tracks)) tracks = 0;
    if (!$value$plusargs("observations=%d", observations)) observations = 0;
    if (!$value$plusargs("row_words=%d", row_words)) row_words = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (cases == 0 || batches == 0 || tracks == 0 || observations == 0 || row_words == 0 ||
        batches > MAX_BATCHES || tracks > MAX_TRACKS || observations > MAX_OBS || row_words > MAX_ROWS) begin
      $display("no vectors or too many");
      failed = 1;
      finish;
    end
    $readmemh({dir, "/batches.hex"}, batch_mem, 0, batches - 1);
    $readmemh({dir, "/clones.hex"}, clone_mem, 0, batches * CLONE_WORDS - 1);
    $readmemh({dir, "/tracks.hex"}, track_mem, 0, tracks - 1);
    $readmemh({dir, "/obs.hex"}, obs_mem, 0, observations - 1);
    $readmemh({dir, "/rows.hex"}, row_mem, 0, row_words - 1);

    // offsets
    batch_track_first[0] = 0;
    for (b = 1; b < batches; b = b + 1)
      batch_track_first[b] = batch_track_first[b - 1] + batch_mem[b - 1][43:36];
    track_obs_first[0] = 0;
    track_row_first[0] = 0;
    for (t = 1; t < tracks; t = t + 1) begin
      track_obs_first[t] = track_obs_first[t - 1] + track_obs_count(t - 1);
      track_row_first[t] = track_row_first[t - 1] + (track_status(t - 1) == 0 ? track_rows(t - 1) * ROW_WORDS : 0);
    end
    t = tracks - 1;
    if (track_obs_first[t] + track_obs_count(t) != observations ||
        track_row_first[t] + (track_status(t) == 0 ? track_rows(t) * ROW_WORDS : 0) != row_words) begin
      $display("vector files disagree with their counts");
      failed = 1;
      finish;
    end

    file = $fopen({dir, "/cases.txt"}, "r");
    if (file == 0) begin
      $display("cannot open cases.txt");
      failed = 1;
      finish;
    end

    while (!$feof(file)) begin
      got = $fscanf(file, "%s %d %d %d %d %d %d %d\n", name, mode, valid_percent, ready_percent, batch_first,
                    batch_count, sat_expect, cut);
      if (got == 8) begin
        case_first_track = batch_track_first[batch_first];
        case_end_track = batch_track_first[batch_first + batch_count - 1] +
                         batch_mem[batch_first + batch_count - 1][43:36];

        case_abort = 1'b0;
        case_errors = 0;
        first_reported = 1'b0;
        protocol_lines = 0;
        last_protocol = 0;
        words_seen = 0;
        status_seen = 0;
        case_start = cycle;
        last_progress = cycle;
        for (t = case_first_track; t < case_end_track; t = t + 1) track_done[t] = 1'b0;

        reset_engine(batch_first);
        if (table_done !== 1'b0) protocol_error("table_done not low in reset");
        first_batch = batch_first;

        // cut the first batch by a reset, inside its observations or inside its rows
        if (mode >= 2) begin
          fork
            send_clones(batch_first, 1'b1);
            send_tracks(batch_first, 1'b1);
            begin
              if (mode == 2)
                while (beats_taken < track_obs_first[case_first_track] + cut && !case_abort) @(posedge clk);
              else
                while (row_ptr < track_row_first[case_first_track] + cut && !case_abort) @(posedge clk);
              stop_drivers = 1'b1;
            end
          join
          stop_drivers = 1'b0;
          $display("  reset after %0d observations and %0d row words of the first batch, counts restart",
                   beats_taken - track_obs_first[case_first_track], row_ptr - track_row_first[case_first_track]);
          first_batch = batch_first + 1;
          reset_engine(first_batch);
          words_seen = 0;
          status_seen = 0;
        end

        for (b = first_batch; b < batch_first + batch_count && !case_abort; b = b + 1) begin
          if (b != first_batch) begin
            if (mode == 1)
              // next table offered as soon as the previous batch's observations are in
              while (beats_taken < track_obs_first[batch_track_first[b]] && !case_abort) @(posedge clk);
            else begin
              drain(batch_track_first[b]);
              repeat ($unsigned($random(seed)) % 20) @(posedge clk);
              pixel_weight <= #1 batch_mem[b][35:0];
              anchor_slot <= #1 batch_mem[b][47:44];
            end
          end
          fork
            send_clones(b, b == first_batch);
            send_tracks(b, b == first_batch);
          join
        end
        drain(case_end_track);
        repeat (200) @(posedge clk);

        if (!case_abort) begin
          if (busy !== 1'b0) protocol_error("busy high after the last track");
          if (table_done !== 1'b1) protocol_error("table_done low after the last track");
          if (sat_expect != 2 && sat_flag !== sat_expect[0])
            protocol_error(sat_expect ? "sat_flag low, the model saturates" : "sat_flag high, the model does not saturate");
        end

        total_rows = 0;
        for (t = batch_track_first[first_batch]; t < case_end_track; t = t + 1)
          total_rows = total_rows + (track_status(t) == 0 ? track_rows(t) : 0);
        if (case_errors == 0) begin
          passed = passed + 1;
          $display("PASS %0s: %0d tracks, %0d status, %0d of %0d row words, cycle %0d", name,
                   case_end_track - case_first_track, status_seen, words_seen, total_rows * ROW_WORDS, cycle);
        end else begin
          failed = failed + 1;
          $display("FAIL %0s: %0d errors, %0d tracks, %0d status, %0d of %0d row words, cycle %0d", name,
                   case_errors, case_end_track - case_first_track, status_seen, words_seen,
                   total_rows * ROW_WORDS, cycle);
        end
        report_cycles(valid_percent == 100 && ready_percent == 100);
        if (sat_expect == 2) $display("  sat_flag %b, not checked", sat_flag);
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
