// msckf_core at full load in real time: timed event and host scripts, every output word and transfer logged
`timescale 1ns / 1ps

module tb_core_full;

  localparam TIMEOUT = 4000000;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg         rst = 1'b1;
  reg         event_valid = 1'b0;
  wire        event_ready;
  reg  [35:0] event_data = 36'd0;
  reg         obs_valid = 1'b0;
  wire        obs_ready;
  reg  [15:0] obs_slot = 16'd0;
  reg  [4:0]  obs_generation = 5'd0;
  reg  [7:0]  obs_frame = 8'd0, obs_camera = 8'd0;
  reg  [23:0] obs_x = 24'd0, obs_y = 24'd0;
  reg         batch_valid = 1'b0;
  wire        batch_ready;
  reg         batch_header = 1'b0, batch_last = 1'b0;
  reg  [7:0]  batch_frame = 8'd0, batch_count = 8'd0;
  reg  [15:0] batch_slot = 16'd0;
  reg  [4:0]  batch_generation = 5'd0;
  reg         message_tap = 1'b0;
  reg  [35:0] message_data = 36'd0;
  wire        pose_valid, frame_valid, record_valid;
  wire [35:0] pose_data, frame_data, record_data;
  wire [2:0]  core_status;
  wire [95:0] core_count_gray;

  // every FIFO write side is always ready
  msckf_core dut (
    .clk(clk), .rst(rst),
    .event_valid(event_valid), .event_ready(event_ready), .event_data(event_data), .event_flush(1'b0),
    .obs_valid(obs_valid), .obs_ready(obs_ready), .obs_slot(obs_slot), .obs_generation(obs_generation),
    .obs_frame(obs_frame), .obs_camera(obs_camera), .obs_x(obs_x), .obs_y(obs_y),
    .batch_valid(batch_valid), .batch_ready(batch_ready), .batch_header(batch_header),
    .batch_frame(batch_frame), .batch_count(batch_count), .batch_slot(batch_slot),
    .batch_generation(batch_generation), .batch_last(batch_last), .batch_cut(1'b0),
    .message_tap(message_tap), .message_data(message_data),
    .pose_valid(pose_valid), .pose_ready(1'b1), .pose_data(pose_data), .pose_flush(1'b0),
    .frame_valid(frame_valid), .frame_ready(1'b1), .frame_data(frame_data), .frame_flush(1'b0),
    .record_valid(record_valid), .record_ready(1'b1), .record_data(record_data), .record_flush(1'b0),
    .link_up(1'b1), .core_status(core_status), .core_count_gray(core_count_gray));

  integer cycle = 0, out, started = 0, epoch = -1, events_taken = 0, events_done = 0, host_done = 0;

  // Inputs change at the falling edge and valid and ready are looked at a
  // delta later, so a transfer is seen exactly as the rising edge takes it.
  always @(posedge clk) cycle = cycle + 1;

  // transfers as the rising edge sees them, against the scripts' own counts at the end
  integer edge_events = 0, edge_obs = 0, edge_beats = 0, script_words = 0, script_beats = 0;
  always @(posedge clk) begin
    if (event_valid && event_ready) edge_events <= edge_events + 1;
    if (obs_valid && obs_ready) edge_obs <= edge_obs + 1;
    if (batch_valid && batch_ready) edge_beats <= edge_beats + 1;
  end

  // outputs and probes
  reg        qr_busy = 1'b0, factor_ready_q = 1'b0;
  integer    qr_rows = 0, qr_busy_cycles = 0;

  always @(negedge clk) begin
    #1;
    if (pose_valid) $fdisplay(out, "pose %0d %09x", cycle, pose_data);
    if (frame_valid) $fdisplay(out, "frame %0d %09x", cycle, frame_data);
    if (record_valid) $fdisplay(out, "record %0d %09x", cycle, record_data);
    if (dut.sequencer.snapshot_start)
      $fdisplay(out, "applied %0d %0d %0d", cycle, dut.sequencer.snapshot_frame, dut.sequencer.correction_seen);
    if (dut.qr.frame_start && dut.qr.idle) begin
      $fdisplay(out, "qrstart %0d", cycle);
      qr_busy = 1'b1;
      qr_rows = 0;
      qr_busy_cycles = 0;
    end else if (qr_busy) begin
      qr_busy_cycles = qr_busy_cycles + (dut.qr.idle ? 0 : 1);
    end
    if (dut.qr.row_valid && dut.qr.row_ready && dut.qr.row_last) qr_rows = qr_rows + 1;
    if (dut.sequencer.qr_rows_done) $fdisplay(out, "rowsdone %0d", cycle);
    if (dut.qr.factor_ready && !factor_ready_q && qr_busy) begin
      $fdisplay(out, "qrdone %0d %0d %0d", cycle, qr_rows, qr_busy_cycles);
      qr_busy = 1'b0;
    end
    factor_ready_q = dut.qr.factor_ready;
    if (!rst && started && ^{event_ready, obs_ready, batch_ready, pose_valid, frame_valid, record_valid,
                             core_status} === 1'bx)
      $fdisplay(out, "error unknown control output at cycle %0d", cycle);
  end

  // Both script processes call these tasks at the same time, so they must be
  // automatic. Static copies would share the stream argument and the result.
  task automatic timed_out(input [127:0] what);
    begin
      $fdisplay(out, "error time-out in %0s at cycle %0d", what, cycle);
      $display("time-out in %0s at cycle %0d", what, cycle);
    end
  endtask

  // holds the word until a rising edge takes it, then returns at the next falling edge
  task automatic await(input integer stream, input [127:0] what);
    integer begun;
    reg taken;
    begin
      begun = cycle;
      taken = 1'b0;
      while (!taken && cycle - begun < TIMEOUT) begin
        #1;
        taken = stream == 0 ? event_ready : stream == 1 ? obs_ready : batch_ready;
        @(negedge clk);
      end
      if (!taken) timed_out(what);
    end
  endtask

  // waits for the epoch and then for a cycle relative to it; -1 goes at once
  task automatic hold_until(input integer target);
    begin
      if (target >= 0) begin
        while (epoch < 0) @(negedge clk);
        while (cycle < epoch + target) @(negedge clk);
      end
    end
  endtask

  reg [1023:0] dir;
  integer fd_events, fd_host;

  initial begin
    if (!$value$plusargs("dir=%s", dir)) dir = "build/tbcorefull";
    fd_events = $fopen({dir, "/events.txt"}, "r");
    fd_host = $fopen({dir, "/host.txt"}, "r");
    out = $fopen({dir, "/outputs.txt"}, "w");
    if (fd_events == 0 || fd_host == 0) begin
      $display("no command script in %0s", dir);
      $finish;
    end
    repeat (8) @(negedge clk);
    rst = 1'b0;
    started = 1;
  end

  // event stream: one record a line, target cycle, word count, words
  integer code_e, target_e, words_e, index_e = 0, offered_e, i_e;
  reg [35:0] word_e;
  reg [7:0] tag_e;
  initial begin
    @(posedge started);
    @(negedge clk);
    code_e = $fscanf(fd_events, "%s", tag_e);
    while (code_e == 1 && tag_e == "e") begin
      code_e = $fscanf(fd_events, "%d %d", target_e, words_e);
      // the first timed record sets the epoch 20,000 cycles ahead, so that the core has
      // folded the start-up records before real time begins
      if (target_e >= 0 && epoch < 0) begin
        epoch = cycle + 20000 - target_e;
        $fdisplay(out, "epoch %0d", epoch);
      end
      hold_until(target_e);
      offered_e = cycle;
      for (i_e = 0; i_e < words_e; i_e = i_e + 1) begin
        code_e = $fscanf(fd_events, "%h", word_e);
        event_valid = 1'b1;
        event_data = word_e;
        await(0, "event");
        script_words = script_words + 1;
      end
      event_valid = 1'b0;
      // taken at the rising edge before this falling edge
      $fdisplay(out, "ev %0d %0d %0d", index_e, offered_e, cycle - 1);
      index_e = index_e + 1;
      events_taken = index_e;
      code_e = $fscanf(fd_events, "%s", tag_e);
    end
    events_done = 1;
  end

  // host stream: observations and batches, each behind a number of event records taken
  integer code_h, gate_h, target_h, beats_h, taps_h, index_o = 0, index_b = 0, offered_h, header_h, i_h;
  reg [63:0] a0, a1, a2, a3, a4, a5;
  reg [35:0] tap_h [0:255];
  reg [7:0] tag_h;
  initial begin
    @(posedge started);
    @(negedge clk);
    code_h = $fscanf(fd_host, "%s", tag_h);
    while (code_h == 1 && (tag_h == "o" || tag_h == "b")) begin
      if (tag_h == "o") begin
        code_h = $fscanf(fd_host, "%d %d %h %h %h %h %h %h", gate_h, target_h, a0, a1, a2, a3, a4, a5);
        for (i_h = 0; i_h < 3; i_h = i_h + 1) code_h = $fscanf(fd_host, "%h", tap_h[i_h]);
        while (events_taken < gate_h) @(negedge clk);
        hold_until(target_h);
        for (i_h = 0; i_h < 3; i_h = i_h + 1) begin
          message_tap = 1'b1;
          message_data = tap_h[i_h];
          @(negedge clk);
        end
        message_tap = 1'b0;
        obs_valid = 1'b1;
        obs_slot = a0;
        obs_generation = a1;
        obs_frame = a2;
        obs_camera = a3;
        obs_x = a4;
        obs_y = a5;
        await(1, "observation");
        obs_valid = 1'b0;
        $fdisplay(out, "ob %0d %0d", index_o, cycle - 1);
        index_o = index_o + 1;
      end else begin
        code_h = $fscanf(fd_host, "%d %d %d %d", gate_h, target_h, beats_h, taps_h);
        for (i_h = 0; i_h < taps_h; i_h = i_h + 1) code_h = $fscanf(fd_host, "%h", tap_h[i_h]);
        while (events_taken < gate_h) @(negedge clk);
        hold_until(target_h);
        for (i_h = 0; i_h < taps_h; i_h = i_h + 1) begin
          message_tap = 1'b1;
          message_data = tap_h[i_h];
          @(negedge clk);
        end
        message_tap = 1'b0;
        offered_h = cycle;
        for (i_h = 0; i_h < beats_h; i_h = i_h + 1) begin
          code_h = $fscanf(fd_host, "%h %h %h %h %h %h", a0, a1, a2, a3, a4, a5);
          batch_valid = 1'b1;
          batch_header = a0[0];
          batch_frame = a1;
          batch_count = a2;
          batch_slot = a3;
          batch_generation = a4;
          batch_last = a5[0];
          await(2, "batch");
          script_beats = script_beats + 1;
          batch_valid = 1'b0;
          if (i_h == 0) header_h = cycle - 1;
          repeat (3) @(negedge clk);
        end
        $fdisplay(out, "bt %0d %0d %0d %0d", index_b, offered_h, header_h, cycle - 4);
        index_b = index_b + 1;
      end
      code_h = $fscanf(fd_host, "%s", tag_h);
    end
    host_done = 1;
  end

  // end: both scripts done, then quiet outputs for a while
  integer last_output = 0, finish_wait;
  always @(negedge clk) if (pose_valid || frame_valid || record_valid) last_output = cycle;
  initial begin
    if (!$value$plusargs("tail=%d", finish_wait)) finish_wait = 200000;
    wait (events_done && host_done);
    while (cycle - last_output < finish_wait) @(negedge clk);
    if (edge_events != script_words || edge_obs != index_o || edge_beats != script_beats)
      $fdisplay(out, "error transfers at the ports %0d %0d %0d, script %0d %0d %0d", edge_events, edge_obs,
                edge_beats, script_words, index_o, script_beats);
    $fdisplay(out, "counters %024x", core_count_gray);
    $fdisplay(out, "end %0d", cycle);
    $fclose(out);
    $display("simulated %0d cycles", cycle);
    $finish;
  end

endmodule
