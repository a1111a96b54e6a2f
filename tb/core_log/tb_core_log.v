// core_log with concurrent taps, snapshots, stalls, flushes and a reset; words.txt goes to the checker
`timescale 1ns / 1ps

module tb_core_log;

  localparam MAX_TAPS = 65536;
  localparam MAX_CASES = 64;
  localparam MAX_SNAPS = 16;
  localparam CASE_TIMEOUT = 4000000;
  localparam QUIET = 800;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg         rst = 1'b1;
  reg         event_tap = 1'b0, message_tap = 1'b0, pose_tap = 1'b0, frame_tap = 1'b0;
  reg  [35:0] event_data = 36'd0, message_data = 36'd0, pose_data = 36'd0, frame_data = 36'd0;
  reg         snapshot_start = 1'b0;
  reg  [7:0]  snapshot_frame = 8'd0;
  reg  [47:0] snapshot_time = 48'd0;
  reg         state_valid = 1'b0, state_last = 1'b0;
  reg  [35:0] state_data = 36'd0;
  wire        state_ready;
  reg         cov_valid = 1'b0, cov_last = 1'b0;
  reg  [35:0] cov_data = 36'd0;
  wire        cov_ready;
  wire        record_valid;
  reg         record_ready = 1'b0;
  wire [35:0] record_data;
  reg         record_flush = 1'b0;
  wire [15:0] dropped;

  core_log dut (
    .clk(clk), .rst(rst),
    .event_tap(event_tap), .event_data(event_data),
    .message_tap(message_tap), .message_data(message_data),
    .pose_tap(pose_tap), .pose_data(pose_data),
    .frame_tap(frame_tap), .frame_data(frame_data),
    .snapshot_start(snapshot_start), .snapshot_frame(snapshot_frame), .snapshot_time(snapshot_time),
    .state_valid(state_valid), .state_ready(state_ready), .state_data(state_data), .state_last(state_last),
    .cov_valid(cov_valid), .cov_ready(cov_ready), .cov_data(cov_data), .cov_last(cov_last),
    .record_valid(record_valid), .record_ready(record_ready), .record_data(record_data),
    .record_flush(record_flush), .dropped(dropped));

  // stimulus memories
  reg [51:0]  tap_mem [0:4*MAX_TAPS-1];
  reg [51:0]  tap_load [0:MAX_TAPS-1];
  reg [383:0] case_mem [0:MAX_CASES-1];
  reg [103:0] snap_mem [0:MAX_SNAPS-1];
  reg [35:0]  state_mem [0:MAX_SNAPS*128-1];
  reg [35:0]  cov_mem [0:MAX_SNAPS*6216-1];

  integer cases, seed, out, i, s;
  integer cycle = 0;
  reg [1023:0] dir;

  // rising edges so far, the same in every block of one time step
  function integer edge_count(input dummy);
    edge_count = ($time + 5) / 10;
  endfunction

  // per-stream tap pointers
  integer tap_ptr [0:3];
  integer tap_begin [0:3];
  integer event_repeats;
  integer tap_end [0:3];
  integer tap_wait [0:3];
  reg     tap_armed [0:3];
  reg     running = 1'b0;
  reg     in_reset = 1'b0;
  reg     first_after_reset = 1'b0;

  // output stall settings of the case
  integer ready_low, full_every, full_length, flush_after, flush_length, reset_after;
  integer case_cycle, words_out, flush_left, reset_left;
  reg     flush_done, reset_done;

  // snapshot pointers
  integer snap_ptr, snap_end, state_ptr, cov_ptr, state_left, cov_left, state_gap, cov_gap;
  integer snap_phase, snap_wait, state_hold, cov_hold, state_delay;

  task load_taps(input integer stream, input [1023:0] name);
    integer k;
    begin
      for (k = 0; k < MAX_TAPS; k = k + 1) tap_load[k] = 52'd0;
      $readmemh(name, tap_load);
      for (k = 0; k < MAX_TAPS; k = k + 1) tap_mem[stream * MAX_TAPS + k] = tap_load[k];
    end
  endtask

  // tap drivers: one word a cycle at most on each tap, after its delay
  always @(posedge clk) begin
    event_tap <= 1'b0;
    message_tap <= 1'b0;
    pose_tap <= 1'b0;
    frame_tap <= 1'b0;
    if (running && !in_reset) begin
      for (s = 0; s < 4; s = s + 1)
        if (tap_ptr[s] < tap_end[s]) begin
          if (!tap_armed[s]) begin
            tap_wait[s] = (first_after_reset && s == 0) ? 0 : tap_mem[s * MAX_TAPS + tap_ptr[s]][51:36];
            tap_armed[s] = 1'b1;
          end
          if (tap_wait[s] > 0)
            tap_wait[s] = tap_wait[s] - 1;
          else begin
            $fdisplay(out, "t %0d %0d %09x", s, edge_count(0) + 1, tap_mem[s * MAX_TAPS + tap_ptr[s]][35:0]);
            case (s)
              0: begin event_tap <= 1'b1; event_data <= tap_mem[s * MAX_TAPS + tap_ptr[s]][35:0]; end
              1: begin message_tap <= 1'b1; message_data <= tap_mem[s * MAX_TAPS + tap_ptr[s]][35:0]; end
              2: begin pose_tap <= 1'b1; pose_data <= tap_mem[s * MAX_TAPS + tap_ptr[s]][35:0]; end
              default: begin frame_tap <= 1'b1; frame_data <= tap_mem[s * MAX_TAPS + tap_ptr[s]][35:0]; end
            endcase
            tap_ptr[s] = tap_ptr[s] + 1;
            tap_armed[s] = 1'b0;
            // the event records of a case may be sent several times over
            if (s == 0 && tap_ptr[s] == tap_end[s] && event_repeats > 0) begin
              tap_ptr[s] = tap_begin[s];
              event_repeats = event_repeats - 1;
            end
          end
        end
      first_after_reset = 1'b0;
    end
  end

  // snapshot driver: start pulse, then state and covariance words side by side
  always @(posedge clk) begin
    snapshot_start <= 1'b0;
    if (state_valid && state_ready) begin
      state_ptr = state_ptr + 1;
      state_left = state_left - 1;
      state_hold = ($urandom % (state_gap + 1));
    end
    if (cov_valid && cov_ready) begin
      cov_ptr = cov_ptr + 1;
      cov_left = cov_left - 1;
      cov_hold = ($urandom % (cov_gap + 1));
    end
    if (running && !in_reset) begin
      case (snap_phase)
        0: if (snap_ptr < snap_end) begin
             snap_wait = snap_mem[snap_ptr][103:88];
             state_gap = snap_mem[snap_ptr][31:24];
             cov_gap = snap_mem[snap_ptr][23:16];
             state_delay = snap_mem[snap_ptr][15:0];
             snap_phase = 1;
           end
        1: if (snap_wait > 0) snap_wait = snap_wait - 1;
           else begin
             snapshot_start <= 1'b1;
             snapshot_frame <= snap_mem[snap_ptr][87:80];
             snapshot_time <= snap_mem[snap_ptr][79:32];
             state_left = 128;
             cov_left = 6216;
             // the values follow the pulse, from the next cycle on, and the
             // state values may be held back further
             state_hold = 2 + state_delay;
             cov_hold = 2;
             snap_phase = 2;
           end
        default: if (state_left == 0 && cov_left == 0) begin
             snap_ptr = snap_ptr + 1;
             snap_phase = 0;
           end
      endcase
    end
    if (state_hold > 0) state_hold = state_hold - 1;
    if (cov_hold > 0) cov_hold = cov_hold - 1;
    state_valid <= snap_phase == 2 && state_left > 0 && state_hold == 0 && !in_reset;
    state_data <= state_mem[state_ptr];
    state_last <= state_left == 1;
    cov_valid <= snap_phase == 2 && cov_left > 0 && cov_hold == 0 && !in_reset;
    cov_data <= cov_mem[cov_ptr];
    cov_last <= cov_left == 1;
  end

  // record FIFO side: random ready, full periods, a flush or a reset after a set number of words
  reg stalls_on = 1'b0;
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (record_valid && record_ready) begin
      $fdisplay(out, "w %0d %09x", edge_count(0), record_data);
      words_out = words_out + 1;
    end
    if (rst && cycle > 10 && (state_ready || cov_ready))
      $fdisplay(out, "error %0s while rst is high, cycle %0d", state_ready ? "state_ready" : "cov_ready", cycle);
    if (!rst && (^{record_valid, state_ready, cov_ready, dropped} === 1'bx ||
                 record_valid && ^record_data === 1'bx))
      $fdisplay(out, "error unknown output at cycle %0d", cycle);
    case_cycle = case_cycle + 1;

    if (flush_left > 0) begin
      flush_left = flush_left - 1;
      record_flush <= flush_left > 0;
      record_ready <= 1'b0;
    end else if (reset_left > 0) begin
      reset_left = reset_left - 1;
      rst <= reset_left > 0;
      in_reset = reset_left > 0;
      if (reset_left == 0) first_after_reset = 1'b1;
      record_ready <= 1'b0;
    end else if (running && flush_after > 0 && !flush_done && words_out >= flush_after) begin
      flush_done = 1'b1;
      flush_left = flush_length + 1;
      record_flush <= 1'b1;
      record_ready <= 1'b0;
      $fdisplay(out, "flush %0d", edge_count(0));
    end else if (running && reset_after > 0 && !reset_done && words_out >= reset_after) begin
      reset_done = 1'b1;
      reset_left = 4;
      rst <= 1'b1;
      in_reset = 1'b1;
      record_ready <= 1'b0;
      $fdisplay(out, "reset %0d", edge_count(0));
      // a source in reset abandons its record, so each tap skips to its next start word
      for (s = 0; s < 4; s = s + 1) begin
        while (tap_ptr[s] < tap_end[s] && !tap_mem[s * MAX_TAPS + tap_ptr[s]][35])
          tap_ptr[s] = tap_ptr[s] + 1;
        tap_armed[s] = 1'b0;
      end
    end else if (stalls_on) begin
      record_ready <= !(full_every > 0 && (case_cycle % full_every) < full_length) &&
                      ($urandom % 100) >= ready_low;
    end else
      record_ready <= 1'b1;
  end

  function inputs_done(input dummy);
    begin
      inputs_done = tap_ptr[0] >= tap_end[0] && tap_ptr[1] >= tap_end[1] && tap_ptr[2] >= tap_end[2] &&
                    tap_ptr[3] >= tap_end[3] && snap_ptr >= snap_end && snap_phase == 0;
    end
  endfunction

  integer c, quiet, start_cycle;
  reg [15:0] dropped_start;
  reg [383:0] settings;
  integer base [0:3];
  integer snap_base;

  initial begin
    if (!$value$plusargs("dir=%s", dir)) dir = "build/tbcorelog";
    if (!$value$plusargs("cases=%d", cases)) begin
      $display("no +cases");
      $display("0 passed, 1 failed");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    i = $urandom(seed);
    load_taps(0, {dir, "/tap0.hex"});
    load_taps(1, {dir, "/tap1.hex"});
    load_taps(2, {dir, "/tap2.hex"});
    load_taps(3, {dir, "/tap3.hex"});
    $readmemh({dir, "/cases.hex"}, case_mem);
    $readmemh({dir, "/snap.hex"}, snap_mem);
    $readmemh({dir, "/state.hex"}, state_mem);
    $readmemh({dir, "/cov.hex"}, cov_mem);
    out = $fopen({dir, "/words.txt"}, "w");
    for (s = 0; s < 4; s = s + 1) begin
      base[s] = 0;
      tap_ptr[s] = 0;
      tap_end[s] = 0;
      tap_begin[s] = 0;
      tap_armed[s] = 1'b0;
    end
    snap_base = 0;
    snap_ptr = 0; snap_end = 0; snap_phase = 0; state_ptr = 0; cov_ptr = 0;
    state_left = 0; cov_left = 0; state_hold = 0; cov_hold = 0; state_gap = 0; cov_gap = 0;
    state_delay = 0;
    flush_left = 0; reset_left = 0; words_out = 0; case_cycle = 0;
    ready_low = 0; full_every = 0; full_length = 0; flush_after = 0; flush_length = 0; reset_after = 0;
    event_repeats = 0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    for (c = 0; c < cases; c = c + 1) begin
      settings = case_mem[c];
      @(posedge clk);
      for (s = 0; s < 4; s = s + 1) begin
        tap_ptr[s] = base[s];
        tap_begin[s] = base[s];
        tap_end[s] = base[s] + settings[383 - 32 * s -: 32];
        base[s] = tap_end[s];
      end
      snap_ptr = snap_base;
      snap_end = snap_base + settings[255:224];
      snap_base = snap_end;
      ready_low = settings[223:192];
      full_every = settings[191:160];
      full_length = settings[159:128];
      flush_after = settings[127:96];
      flush_length = settings[95:64];
      reset_after = settings[63:32];
      event_repeats = settings[31:0];
      flush_done = 1'b0;
      reset_done = 1'b0;
      words_out = 0;
      case_cycle = 0;
      dropped_start = dropped;
      start_cycle = cycle;
      $fdisplay(out, "case %0d", c);
      stalls_on = 1'b1;
      running = 1'b1;
      while (!inputs_done(0) && cycle - start_cycle < CASE_TIMEOUT) @(posedge clk);
      stalls_on = 1'b0;
      quiet = 0;
      while (quiet < QUIET && cycle - start_cycle < CASE_TIMEOUT) begin
        @(posedge clk);
        quiet = (record_valid || flush_left > 0 || reset_left > 0) ? 0 : quiet + 1;
      end
      running = 1'b0;
      if (cycle - start_cycle >= CASE_TIMEOUT)
        $fdisplay(out, "error time-out after %0d cycles", CASE_TIMEOUT);
      $fdisplay(out, "dropped %04x %04x %04x", reset_done ? dropped : dropped - dropped_start, dropped_start, dropped);
    end
    $fdisplay(out, "end");
    $fclose(out);
    $display("simulated %0d cycles", cycle);
    $finish;
  end

endmodule
