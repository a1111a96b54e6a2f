// Core reset while a frame close is pending: after the new init no frame may be
// closed and every core counter must read zero.
`timescale 1ns / 1ps
module tb_core_reset;

    reg clk = 1'b0;
    always #5.555 clk = !clk;

    reg         rst = 1'b1;
    reg         event_valid = 1'b0;
    reg  [35:0] event_data = 36'd0;
    wire        event_ready;
    wire        obs_ready, batch_ready, pose_valid, frame_valid, record_valid;
    wire [35:0] pose_data, frame_data, record_data;
    wire [2:0]  core_status;
    wire [95:0] count_gray;

    msckf_core core (
        .clk(clk), .rst(rst),
        .event_valid(event_valid), .event_ready(event_ready), .event_data(event_data), .event_flush(1'b0),
        .obs_valid(1'b0), .obs_ready(obs_ready), .obs_slot(16'd0), .obs_generation(5'd0), .obs_frame(8'd0),
        .obs_camera(8'd0), .obs_x(24'd0), .obs_y(24'd0),
        .batch_valid(1'b0), .batch_ready(batch_ready), .batch_header(1'b0), .batch_frame(8'd0),
        .batch_count(8'd0), .batch_slot(16'd0), .batch_generation(5'd0), .batch_last(1'b0), .batch_cut(1'b0),
        .message_tap(1'b0), .message_data(36'd0),
        .pose_valid(pose_valid), .pose_ready(1'b1), .pose_data(pose_data), .pose_flush(1'b0),
        .frame_valid(frame_valid), .frame_ready(1'b1), .frame_data(frame_data), .frame_flush(1'b0),
        .record_valid(record_valid), .record_ready(1'b1), .record_data(record_data), .record_flush(1'b0),
        .link_up(1'b1), .core_status(core_status), .core_count_gray(count_gray)
    );

    integer passed = 0;
    integer failed = 0;
    integer poses = 0;

    always @(posedge clk)
        if (pose_valid && pose_data[35])
            poses = poses + 1;

    function [15:0] from_gray(input [15:0] gray);
        integer i;
        begin
            from_gray[15] = gray[15];
            for (i = 14; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i + 1] ^ gray[i];
        end
    endfunction

    // Inputs change on the falling edge, and the word is taken at the rising
    // edge where event_ready is high.
    task send_word(input [35:0] word);
        begin
            @(negedge clk);
            event_valid = 1'b1;
            event_data  = word;
            @(posedge clk);
            while (!event_ready) @(posedge clk);
            @(negedge clk);
            event_valid = 1'b0;
        end
    endtask

    // sample record: stamp in 20 ns ticks, level IMU at rest
    task send_sample(input [15:0] number, input [31:0] stamp);
        begin
            send_word({1'b1, 3'd1, 16'd0, number});
            send_word({4'd0, stamp});
            send_word({4'd0, 16'd0, 16'd0});
            send_word({4'd0, 16'd0, 16'd0});
            send_word({4'd0, 16'd0, 16'd0});
            send_word({4'd0, 16'd2048, 16'd0});
        end
    endtask

    // frame event with PIXEL_WEIGHT 250,000 and UPDATE_DMIN 1e-3
    task send_frame(input [7:0] id, input [31:0] stamp);
        begin
            send_word({1'b1, 3'd2, 16'd0, id, 8'd0});
            send_word({4'd0, stamp});
            send_word({32'd0, 4'h4});
            send_word({4'd0, 32'h8742_4000});
            send_word({32'd0, 4'h3});
            send_word({4'd0, 32'hA831_26E9});
        end
    endtask

    task wait_running(input integer limit);
        integer n;
        begin
            n = 0;
            while (!core_status[2] && n < limit) begin
                @(posedge clk);
                n = n + 1;
            end
        end
    endtask

    task check(input condition, input [8*48-1:0] name);
        begin
            if (condition) begin
                passed = passed + 1;
                $display("PASS %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s", name);
            end
        end
    endtask

    integer n;
    reg     reached;

    initial begin
        repeat (80) @(posedge clk);
        rst <= 1'b0;
        wait_running(20000);
        check(core_status[2], "init_after_first_reset");

        // two samples and frame 1, which is synced and augmented without a batch
        send_sample(16'd0, 32'd1000);
        repeat (12000) @(posedge clk);
        send_sample(16'd1, 32'd51000);
        repeat (12000) @(posedge clk);
        send_frame(8'd1, 32'd60000);
        repeat (30000) @(posedge clk);
        send_sample(16'd2, 32'd101000);
        repeat (12000) @(posedge clk);
        check(core.sequencer.open_valid && poses == 2, "frame_1_open_and_two_poses");

        // frame 2 finds frame 1 open without its batch, so a close is requested;
        // the reset comes in the very next cycle
        fork
            send_frame(8'd2, 32'd110000);
            begin
                reached = 1'b0;
                for (n = 0; n < 20000 && !reached; n = n + 1) begin
                    @(posedge clk);
                    #1;
                    if (core.sequencer.close_request) begin
                        reached = 1'b1;
                        rst <= 1'b1;
                    end
                end
            end
        join
        check(reached, "close_requested_before_reset");
        repeat (80) @(posedge clk);
        rst <= 1'b0;
        wait_running(20000);
        check(core_status[2], "init_after_second_reset");
        repeat (2000) @(posedge clk);
        check(from_gray(count_gray[31:16]) == 16'd0, "no_frame_closed_after_reset");
        check(count_gray == 96'd0, "core_counters_zero_after_reset");
        check(core_status[0] == 1'b1, "inertial_only_after_reset");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
