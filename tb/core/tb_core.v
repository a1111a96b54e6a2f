// msckf_core driven from a command script; every output word goes to outputs.txt for the checker
`timescale 1ns / 1ps

module tb_core;

  localparam TIMEOUT = 3000000;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg         rst = 1'b1;
  reg         event_valid = 1'b0;
  wire        event_ready;
  reg  [35:0] event_data = 36'd0;
  reg         event_flush = 1'b0;
  reg         obs_valid = 1'b0;
  wire        obs_ready;
  reg  [15:0] obs_slot = 16'd0;
  reg  [4:0]  obs_generation = 5'd0;
  reg  [7:0]  obs_frame = 8'd0, obs_camera = 8'd0;
  reg  [23:0] obs_x = 24'd0, obs_y = 24'd0;
  reg         batch_valid = 1'b0;
  wire        batch_ready;
  reg         batch_header = 1'b0, batch_last = 1'b0, batch_cut = 1'b0;
  reg  [7:0]  batch_frame = 8'd0, batch_count = 8'd0;
  reg  [15:0] batch_slot = 16'd0;
  reg  [4:0]  batch_generation = 5'd0;
  reg         message_tap = 1'b0;
  reg  [35:0] message_data = 36'd0;
  wire        pose_valid, frame_valid, record_valid;
  reg         pose_ready = 1'b0, frame_ready = 1'b0, record_ready = 1'b0;
  wire [35:0] pose_data, frame_data, record_data;
  reg         pose_flush = 1'b0, frame_flush = 1'b0, record_flush = 1'b0;
  reg         link_up = 1'b1;
  wire [2:0]  core_status;
  wire [95:0] core_count_gray;

  msckf_core dut (
    .clk(clk), .rst(rst),
    .event_valid(event_valid), .event_ready(event_ready), .event_data(event_data), .event_flush(event_flush),
    .obs_valid(obs_valid), .obs_ready(obs_ready), .obs_slot(obs_slot), .obs_generation(obs_generation),
    .obs_frame(obs_frame), .obs_camera(obs_camera), .obs_x(obs_x), .obs_y(obs_y),
    .batch_valid(batch_valid), .batch_ready(batch_ready), .batch_header(batch_header),
    .batch_frame(batch_frame), .batch_count(batch_count), .batch_slot(batch_slot),
    .batch_generation(batch_generation), .batch_last(batch_last), .batch_cut(batch_cut),
    .message_tap(message_tap), .message_data(message_data),
    .pose_valid(pose_valid), .pose_ready(pose_ready), .pose_data(pose_data), .pose_flush(pose_flush),
    .frame_valid(frame_valid), .frame_ready(frame_ready), .frame_data(frame_data), .frame_flush(frame_flush),
    .record_valid(record_valid), .record_ready(record_ready), .record_data(record_data),
    .record_flush(record_flush),
    .link_up(link_up), .core_status(core_status), .core_count_gray(core_count_gray));

  integer cycle = 0, last_output = 0, stall = 0, snaps = 0, seed, out, fd, code, started = 0, reset_cycles;
  reg [1023:0] dir;
  reg [127:0] command;
  reg [63:0] a0, a1, a2, a3, a4, a5, a6, a7;

  // The testbench changes its signals only at the falling edge and looks at
  // valid and ready a delta later, so a transfer is seen exactly when the
  // rising edge in between takes it, whatever the simulator's process order.
  always @(posedge clk) cycle = cycle + 1;

  // outputs: random ready, every word taken is logged
  always @(negedge clk) begin
    pose_ready = ($urandom % 100) >= stall;
    frame_ready = ($urandom % 100) >= stall;
    record_ready = ($urandom % 100) >= stall;
    #1;
    if (pose_valid && pose_ready) begin
      $fdisplay(out, "pose %0d %09x", cycle, pose_data);
      last_output = cycle;
    end
    if (frame_valid && frame_ready) begin
      $fdisplay(out, "frame %0d %09x", cycle, frame_data);
      last_output = cycle;
    end
    if (record_valid && record_ready) begin
      $fdisplay(out, "record %0d %09x", cycle, record_data);
      last_output = cycle;
      if (record_data[35] && record_data[31:24] == 8'h05) snaps = snaps + 1;
    end
    if (rst && started && (event_ready || obs_ready || batch_ready))
      $fdisplay(out, "error a port is ready while rst is high, cycle %0d", cycle);
    if (!rst && started && ^{event_ready, obs_ready, batch_ready, pose_valid, frame_valid, record_valid,
                             core_status} === 1'bx)
      $fdisplay(out, "error unknown control output at cycle %0d", cycle);
  end

  // Length of the covariance unit's sync output stream (P_SYOUT), the longest
  // seen so far, for placing a core reset in its last cycles.
  integer sync_run = 0, sync_longest = 0;
  always @(negedge clk)
    if (dut.cov.phase == dut.cov.P_SYOUT)
      sync_run = sync_run + 1;
    else begin
      if (sync_run > sync_longest) sync_longest = sync_run;
      sync_run = 0;
    end

  task gap(input integer n);
    begin
      repeat (n) @(negedge clk);
    end
  endtask

  task timed_out(input [127:0] what);
    begin
      $fdisplay(out, "error time-out in %0s at cycle %0d", what, cycle);
      $display("time-out in %0s at cycle %0d", what, cycle);
    end
  endtask

  // holds the word until a rising edge takes it, then returns at the next falling edge
  task await(input integer stream, input [127:0] what);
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

  integer begun, stream, target;
  reg seen;
  initial begin
    if (!$value$plusargs("dir=%s", dir)) dir = "build/tbcore";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    code = $urandom(seed);
    fd = $fopen({dir, "/commands.txt"}, "r");
    out = $fopen({dir, "/outputs.txt"}, "w");
    if (fd == 0) begin
      $display("no command script in %0s", dir);
      $finish;
    end
    // from a random start of the flops the reset must last the 64 cycles of the reset plan
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;
    repeat (reset_cycles) @(negedge clk);
    rst = 1'b0;
    started = 1;
    @(negedge clk);

    code = $fscanf(fd, "%s", command);
    while (code == 1 && command != "end") begin
      if (command == "case") begin
        code = $fscanf(fd, "%h %h", a0, a1);
        if (a0 != 0) begin
          $fdisplay(out, "counters %024x", core_count_gray);
          $fdisplay(out, "caseend %0d", cycle);
        end
        $fdisplay(out, "case %0d %0d", a0, cycle);
        $display("case %0d at cycle %0d", a0, cycle);
        stall = a1;
      end else if (command == "ev") begin
        code = $fscanf(fd, "%h %h", a0, a1);
        gap(a0);
        event_valid = 1'b1;
        event_data = a1[35:0];
        await(0, "event");
        event_valid = 1'b0;
      end else if (command == "obs") begin
        code = $fscanf(fd, "%h %h %h %h %h %h %h", a0, a1, a2, a3, a4, a5, a6);
        gap(a0);
        obs_valid = 1'b1;
        obs_slot = a1;
        obs_generation = a2;
        obs_frame = a3;
        obs_camera = a4;
        obs_x = a5;
        obs_y = a6;
        await(1, "observation");
        obs_valid = 1'b0;
      end else if (command == "bat") begin
        code = $fscanf(fd, "%h %h %h %h %h %h %h %h", a0, a1, a2, a3, a4, a5, a6, a7);
        gap(a0);
        batch_valid = 1'b1;
        batch_header = a1;
        batch_frame = a2;
        batch_count = a3;
        batch_slot = a4;
        batch_generation = a5;
        batch_last = a6;
        batch_cut = a7;
        await(2, "batch");
        batch_valid = 1'b0;
      end else if (command == "tap") begin
        code = $fscanf(fd, "%h", a0);
        message_tap = 1'b1;
        message_data = a0[35:0];
        @(negedge clk);
        message_tap = 1'b0;
      end else if (command == "wait") begin
        code = $fscanf(fd, "%h", a0);
        gap(a0);
      end else if (command == "waitsnap") begin
        code = $fscanf(fd, "%h", a0);
        begun = cycle;
        while (snaps < a0 && cycle - begun < TIMEOUT) @(negedge clk);
        if (snaps < a0) timed_out("snapshot");
      end else if (command == "link") begin
        code = $fscanf(fd, "%h", a0);
        link_up = a0[0];
        gap(8);
      end else if (command == "mark") begin
        code = $fscanf(fd, "%h", a0);
        $fdisplay(out, "mark %0d %0d", a0, cycle);
      end else if (command == "reset") begin
        code = $fscanf(fd, "%h", a0);
        $fdisplay(out, "reset %0d", cycle);
        rst = 1'b1;
        {event_flush, pose_flush, frame_flush, record_flush} = 4'hF;
        gap(a0);
        rst = 1'b0;
        {event_flush, pose_flush, frame_flush, record_flush} = 4'h0;
      end else if (command == "syncreset") begin
        // a core reset of a1 cycles whose first edge closes the a0-th last cycle of the next sync output stream
        code = $fscanf(fd, "%h %h", a0, a1);
        target = sync_longest - a0 + 1;
        begun = cycle;
        stream = 0;
        seen = 1'b0;
        while (!seen && sync_longest > 0 && target > 0 && cycle - begun < TIMEOUT) begin
          if (dut.cov.phase == dut.cov.P_SYOUT) begin
            stream = stream + 1;
            seen = stream == target;
          end else
            stream = 0;
          if (!seen) @(negedge clk);
        end
        if (!seen) begin
          $fdisplay(out, "error reset not placed in a sync output stream (longest %0d cycles, cycle %0d)",
                    sync_longest, cycle);
          $display("reset not placed in a sync output stream at cycle %0d", cycle);
        end
        $fdisplay(out, "reset %0d", cycle);
        rst = 1'b1;
        {event_flush, pose_flush, frame_flush, record_flush} = 4'hF;
        gap(a1);
        rst = 1'b0;
        {event_flush, pose_flush, frame_flush, record_flush} = 4'h0;
      end else if (command == "waitcorrection") begin
        // until the IMU unit takes the last correction word of an update
        begun = cycle;
        seen = 1'b0;
        while (!seen && cycle - begun < TIMEOUT) begin
          #1;
          seen = dut.dx_valid && dut.dx_ready && dut.dx_last;
          @(negedge clk);
        end
        if (!seen) timed_out("correction");
      end else if (command == "waitsnapstart") begin
        // until a0 cycles after the sequencer starts a snapshot
        code = $fscanf(fd, "%h", a0);
        begun = cycle;
        seen = 1'b0;
        while (!seen && cycle - begun < TIMEOUT) begin
          seen = dut.snapshot_start;
          @(negedge clk);
        end
        if (!seen) timed_out("snapshot start");
        gap(a0);
      end else if (command == "quiet") begin
        code = $fscanf(fd, "%h", a0);
        begun = cycle;
        last_output = cycle;
        while (cycle - last_output < a0 && cycle - begun < TIMEOUT) @(negedge clk);
        if (cycle - last_output < a0) timed_out("quiet");
      end else begin
        $fdisplay(out, "error unknown command %0s", command);
        $display("unknown command %0s", command);
      end
      code = $fscanf(fd, "%s", command);
    end
    $fdisplay(out, "counters %024x", core_count_gray);
    $fdisplay(out, "caseend %0d", cycle);
    $fclose(out);
    $display("simulated %0d cycles", cycle);
    $finish;
  end

endmodule
