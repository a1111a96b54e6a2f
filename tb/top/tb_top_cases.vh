// Cases of tb_top, included into the module body

    localparam [31:0] ID_VALUE = 32'h4D53434B;
    localparam [15:0] CONTROL = 16'h0004;
    localparam [15:0] STATUS = 16'h0008;
    localparam [15:0] STROBE_WINDOW = 16'h0010;
    localparam [15:0] PIXEL_WEIGHT = 16'h0020;
    localparam [15:0] UPDATE_DMIN = 16'h0028;
    localparam [15:0] RX_FRAMES = 16'h0100;
    localparam [15:0] RX_CRC_ERRORS = 16'h0104;
    localparam [15:0] RX_SEQUENCE_GAPS = 16'h0114;
    localparam [15:0] RX_LOCK_LOSSES = 16'h0118;
    localparam [15:0] BATCHES_CUT = 16'h0120;
    localparam [15:0] TX_FRAMES = 16'h0124;
    localparam [15:0] TX_ABORTS = 16'h0128;
    localparam [15:0] OBS_NOT_LIVE = 16'h012C;
    localparam [15:0] BATCHES_MISSED = 16'h0130;
    localparam [15:0] LATE_UPDATES = 16'h0134;
    localparam [15:0] ENTRIES_DROPPED = 16'h0140;
    localparam [15:0] IMU_SAMPLES = 16'h0144;
    localparam [15:0] IMU_OVERRUNS = 16'h0148;
    localparam [15:0] FRAMES = 16'h014C;
    localparam [15:0] STROBE_DUPLICATES = 16'h0150;
    localparam [15:0] RX_CLOCK_LOSSES = 16'h0158;
    localparam [15:0] REPEATED_TAGS = 16'h015C;

    // strobe window in 20 ns ticks: 50 us with the shortened frames of CI,
    // the 2 ms default in the long run
    reg [31:0] TEST_WINDOW = 32'd2500;

    reg [31:0] value;
    reg [31:0] count_before;
    reg [31:0] other_before;
    real       time_mark;
    real       reset_response_time;
    integer    status_before;
    integer    pulses_before;
    integer    transactions_before;
    integer    restarts_before;
    integer    bad_before;
    integer    index;
    reg  [7:0] tag;
    reg  [7:0] kept_status;
    reg [15:0] kept_address;
    reg [31:0] kept_data;

    // ------------------------------------------------------------------
    // Read streams across a lone reset

    reg  [7:0] stream_tag [0:255];
    integer    stream_length = 0;

    // Reads of ID from now for total_ns, back to back between dense_from and
    // dense_to and one a microsecond elsewhere
    task stream_reads(input real total_ns, input real dense_from, input real dense_to);
        real start;
        begin
            start = $realtime;
            stream_length = 0;
            while ($realtime - start < total_ns && stream_length < 200) begin
                stream_tag[stream_length] = new_tag(0);
                register_post(stream_tag[stream_length], 8'd0, 16'h0000, 32'd0, 1'b0);
                stream_length = stream_length + 1;
                if ($realtime - start >= dense_from && $realtime - start < dense_to)
                    while (host_tail - host_head > 2) #5.0;
                else
                    #1000.0;
            end
        end
    endtask

    function real stream_end(input integer position);
        stream_end = host_byte_time[sent_end[stream_tag[position]] % 65536] + 10.0;
    endfunction

    // every read answered at most once and with the ID; with all_answered
    // every one, otherwise the answered ones form a suffix that holds every
    // read ending after answered_after and none ending before lost_before
    task stream_check(input all_answered, input real lost_before, input real answered_after,
                      output integer unanswered);
        integer position;
        integer first_answered;
        begin
            unanswered = 0;
            first_answered = -1;
            for (position = 0; position < stream_length; position = position + 1) begin
                tag = stream_tag[position];
                $sformat(text, "stream read %0d (tag %0d) answered %0d times", position, tag, response_count[tag]);
                check(response_count[tag] <= 1, text);
                if (response_count[tag] != 0) begin
                    $sformat(text, "stream read %0d: status %0d data %h", position, response_status[tag],
                             response_data[tag]);
                    check(response_status[tag] == 8'd0 && response_data[tag] == ID_VALUE, text);
                    if (first_answered < 0) first_answered = position;
                end else begin
                    unanswered = unanswered + 1;
                    if (all_answered) begin
                        $sformat(text, "stream read %0d (tag %0d, sent by %0.3f us) not answered", position,
                                 tag, stream_end(position) / 1000.0);
                        check(0, text);
                    end else if (first_answered >= 0) begin
                        $sformat(text, "stream read %0d unanswered after read %0d was answered", position,
                                 first_answered);
                        check(0, text);
                    end else if (stream_end(position) > answered_after) begin
                        $sformat(text, "stream read %0d sent by %0.3f us, after %0.3f us, not answered",
                                 position, stream_end(position) / 1000.0, answered_after / 1000.0);
                        check(0, text);
                    end
                end
                if (!all_answered && response_count[tag] != 0 && stream_end(position) < lost_before) begin
                    $sformat(text, "stream read %0d sent by %0.3f us, before %0.3f us, was answered", position,
                             stream_end(position) / 1000.0, lost_before / 1000.0);
                    check(0, text);
                end
            end
            if (first_answered >= 0)
                $display("  %0d reads, %0d lost, first kept read sent by %0.3f us, reset response at %0.3f us",
                     stream_length, unanswered, stream_end(first_answered) / 1000.0, reset_response_time / 1000.0);
            else
                $display("  %0d reads, all lost", stream_length);
            check(first_answered >= 0, "no read of the stream was answered");
        end
    endtask

    // the host repeats every unanswered tag
    task stream_repeat;
        integer position;
        begin
            for (position = 0; position < stream_length; position = position + 1) begin
                tag = stream_tag[position];
                if (response_count[tag] == 0) begin
                    register_post(tag, 8'd0, 16'h0000, 32'd0, 1'b0);
                    wait_response(tag, 50000);
                    $sformat(text, "repeated tag %0d: answered %0b, status %0d, data %h", tag, last_answered,
                             last_status, last_data);
                    check(last_answered && last_status == 8'd0 && last_data == ID_VALUE, text);
                end
            end
        end
    endtask

    // CONTROL write and its response, the time of the response kept
    task request_reset(input [31:0] bits, output [7:0] request_tag);
        begin
            request_tag = new_tag(0);
            register_tagged(request_tag, 8'd1, CONTROL, bits);
            reset_response_time = response_time[request_tag];
            $sformat(text, "reset request %h: status %0d", bits, last_status);
            check(last_answered && last_status == 8'd0, text);
        end
    endtask

    // expected FIFO fill since the last flush, for the record
    // Words written since each FIFO's last flush, from what the host saw:
    // two a request into rx_to_core_fifo, three a response into
    // response_fifo and three a log status into log_fifo. The pointers
    // count modulo twice the depth.
    integer responses_at_rx_flush = 0;
    integer responses_at_response_flush = 0;
    integer status_at_log_flush = 0;

    task note_pointers(input [8*24-1:0] what, input check_rx, input check_response, input check_log);
        integer rx_words;
        integer response_words;
        integer log_words;
        begin
            rx_words = (2 * (responses - responses_at_rx_flush)) % 64;
            response_words = (3 * (responses - responses_at_response_flush)) % 32;
            log_words = (3 * (log_status_messages - status_at_log_flush)) % 256;
            $display("  before the %0s: FIFO pointers about rx_to_core %0d, response %0d, log %0d", what,
                     rx_words, response_words, log_words);
            $sformat(text, "a FIFO pointer at zero before the %0s", what);
            check((!check_rx || rx_words != 0) && (!check_response || response_words != 0)
                  && (!check_log || log_words != 0), text);
        end
    endtask

    // ------------------------------------------------------------------

    integer lost;
    real    response_latency;
    real    aim_time;
    real    restart_time;
    real    stop_time;
    integer time_limit_us = 40000;

    // ------------------------------------------------------------------
    // Checks of the pose and announcement streams

    // windows in which a lone core reset and its init may lose samples and
    // reports, and windows with the host clock stopped
    real    loss_from [0:31];
    real    loss_to [0:31];
    integer loss_windows = 0;
    real    down_from [0:7];
    real    down_to [0:7];
    integer down_windows = 0;
    integer tx_cut_allowance = 0;
    integer aborted_at_tx_reset = 0;

    function in_loss_window(input real time_ns);
        integer window;
        begin
            in_loss_window = 1'b0;
            for (window = 0; window < loss_windows; window = window + 1)
                if (time_ns >= loss_from[window] && time_ns <= loss_to[window]) in_loss_window = 1'b1;
        end
    endfunction

    task wait_log_status(input integer count, input real limit_ns);
        real start;
        begin
            start = $realtime;
            while (log_status_messages < count && $realtime < start + limit_ns) #1000.0;
        end
    endtask

    task wait_injection(input integer injected, input real limit_ns);
        real start;
        begin
            start = $realtime;
            while (poses_injected == injected && $realtime < start + limit_ns) #1000.0;
        end
    endtask

    task wait_batches(input integer count, input real limit_ns);
        real start;
        begin
            start = $realtime;
            while (batches_sent < count && $realtime < start + limit_ns) #1000.0;
            $sformat(text, "batch %0d not sent", count);
            check(batches_sent >= count, text);
        end
    endtask

    // Poses whose pose starts (about 18 us after the edge) while the host
    // clock is surely down must carry the inertial-only flag
    task count_down_flags(input integer first_window, output integer down_poses, output integer unflagged);
        integer n;
        integer window;
        begin
            down_poses = 0;
            unflagged = 0;
            for (n = 0; n < drdy_edges && n < 4096; n = n + 1)
                for (window = first_window; window < down_windows; window = window + 1)
                    if (pose_seen[n] != 0 && drdy_time[n] + 18000.0 > down_from[window] + 3000.0
                        && drdy_time[n] + 18000.0 < down_to[window] + 160000.0) begin
                        down_poses = down_poses + 1;
                        if (!pose_flags[n][0]) begin
                            unflagged = unflagged + 1;
                            $display("  pose of sample %0d at %0.3f us, link down, flags %h", n,
                                     drdy_time[n] / 1000.0, pose_flags[n]);
                        end
                    end
        end
    endtask

    task check_down_flags;
        integer down_poses;
        integer unflagged;
        begin
            count_down_flags(0, down_poses, unflagged);
            $sformat(text, "%0d of %0d poses started with the link down not flagged inertial-only", unflagged, down_poses);
            check(unflagged == 0, text);
        end
    endtask

    task pose_stream_check;
        integer n;
        integer missing;
        integer unexplained;
        integer duplicated;
        begin
            missing = 0;
            unexplained = 0;
            duplicated = 0;
            for (n = 0; n < drdy_edges && n < 4096; n = n + 1) begin
                if (pose_seen[n] > 1) duplicated = duplicated + 1;
                if (pose_seen[n] == 0) begin
                    missing = missing + 1;
                    // the first sample after an init only loads
                    if (n != 0 && !in_loss_window(drdy_time[n])) begin
                        unexplained = unexplained + 1;
                        if (unexplained < 4)
                            $display("  no pose for sample %0d (data-ready at %0.3f us)", n, drdy_time[n] / 1000.0);
                    end
                end
            end
            $sformat(text, "%0d poses for %0d data-ready edges and %0d bursts, %0d missing (%0d outside a reset window), %0d repeated, %0d count gaps, %0d malformed",
                     poses, drdy_edges, imu.bursts, missing, unexplained, duplicated, pose_gaps, pose_errors);
            $display("  %0s", text);
            check(unexplained == 0 && duplicated == 0 && pose_errors == 0 && pose_gaps <= loss_windows
                  && missing <= 1 + 3 * loss_windows && poses + missing == imu.bursts && poses > 0, text);
            $sformat(text, "pin edge minus 20 ns times stamp spans %0.3f ns over %0d stamps, one cycle allowed",
                     stamp_offset_max - stamp_offset_min, stamps_compared);
            $display("  %0s", text);
            check(stamps_compared > 0 && stamp_offset_max - stamp_offset_min <= 20.001, text);
        end
    endtask

    task announcement_check;
        integer group;
        integer missing;
        integer unexplained;
        integer duplicated;
        begin
            missing = 0;
            unexplained = 0;
            duplicated = 0;
            for (group = 0; group < strobe_groups && group < 1024; group = group + 1) begin
                if (announced[group] > 1) duplicated = duplicated + 1;
                if (announced[group] == 0) begin
                    missing = missing + 1;
                    if (!in_loss_window(strobe_time[4 * group] + 50000.0)) begin
                        unexplained = unexplained + 1;
                        $display("  no announcement of frame %0d (strobe at %0.3f us)", group,
                                 strobe_time[4 * group] / 1000.0);
                    end
                end
            end
            $sformat(text, "%0d announcements for %0d strobe groups, %0d missing (%0d outside a reset window), %0d repeated, %0d malformed",
                     announcements, strobe_groups, missing, unexplained, duplicated, announcement_errors);
            $display("  %0s", text);
            check(unexplained == 0 && duplicated == 0 && announcement_errors == 0 && announcements > 0
                  && missing <= 2 * loss_windows, text);
        end
    endtask

    // ------------------------------------------------------------------
    // Lone resets in a stream of host messages

    // Observations of a frame that is not live, back to back until end_time.
    // The core drops each one and logs it as a message record, so words pass
    // rx_to_core_fifo and core_to_hram_fifo all the time.
    task stream_observations(input real end_time);
        integer end_index;
        integer entry;
        begin
            frame_payload[0] = 8'h00;
            frame_payload[1] = 8'd200;
            frame_payload[2] = 8'd1;
            frame_payload[3] = (strobe_groups + 128) % 256;
            for (entry = 4; entry < 11; entry = entry + 1) frame_payload[entry] = entry;
            while ($realtime < end_time) begin
                host_send(8'h01, 11, 1'b0, end_index);
                while (host_tail - host_head > 2 && $realtime < end_time) #5.0;
            end
        end
    endtask

    // The reset of a CONTROL request comes about 21 us after its last byte
    // on the line. The stream covers 17 to 26 us after that byte and starts
    // 30 ns later at every step, so that over eight steps the reset meets
    // every point of a 22-byte observation frame.
    real domain_reset_time = 0.0;
    always @(posedge dut.core_reset or posedge dut.hram_reset) domain_reset_time = $realtime;

    task resets_in_stream(input [31:0] bits, input integer steps);
        integer    step;
        integer    words_before;
        real       request_end;
        reg  [7:0] request_tag;
        begin
            for (step = 0; step < steps; step = step + 1) begin
                words_before = words_into_reset(0) + words_out_of_reset(0);
                wait_host_idle;
                request_tag = new_tag(0);
                register_post(request_tag, 8'd1, CONTROL, bits, 1'b0);
                wait_on_line(sent_end[request_tag]);
                request_end = host_end(sent_end[request_tag]);
                while ($realtime < request_end + 17000.0 + 30.0 * step) #1.0;
                stream_observations(request_end + 26000.0);
                wait_response(request_tag, 10000);
                reset_response_time = response_time[request_tag];
                $sformat(text, "reset request %h: answered %0b, status %0d", bits, last_answered, last_status);
                check(last_answered && last_status == 8'd0, text);
                if (bits[0]) begin
                    if (record_fd != 0) $fdisplay(record_fd, "corereset %0.3f", reset_response_time);
                    loss_from[loss_windows] = reset_response_time - 10000.0;
                    loss_to[loss_windows] = reset_response_time + 120000.0 + drdy_period_ns;
                    loss_windows = loss_windows + 1;
                end
                $display("  reset %0d at %0.3f us, %0.3f us after the request, %0d words taken across it", step,
                         domain_reset_time / 1000.0, (domain_reset_time - request_end) / 1000.0,
                         words_into_reset(0) + words_out_of_reset(0) - words_before);
                // the control unit takes the next request only 64 cycles after the pulse
                #5000.0;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Motion frames with tracks from the host: an update, the link lost
    // right after it, a batch lost to a CRC error and its slots reused, a
    // late batch whose update overlaps the next frame's sync, and log dumps

    // end of a host frame on the line, from its last byte, once it has gone out
    function real host_end(input integer end_index);
        host_end = end_index >= 0 && host_head > end_index ? host_byte_time[end_index % 65536] + 10.0 : 1.0e18;
    endfunction

    task wait_on_line(input integer end_index);
        while (end_index >= 0 && host_head <= end_index) #10.0;
    endtask

    // A correction went in after the record of the sample before the first
    // flagged pose, because that sample's pose went out without the flag. A
    // host message whose last byte is 2 us ahead of that record was taken by
    // the core before the update ended.
    function real injection_after(input integer injection);
        injection_after = drdy_time[(injection_sample[injection % 64] - 1) % 4096] + 14500.0;
    endfunction

    task wait_injections(input integer count, input real limit_ns);
        real start;
        begin
            start = $realtime;
            while (poses_injected < count && $realtime < start + limit_ns) #1000.0;
        end
    endtask

    task motion_cases;
        integer    first_period;
        integer    injected_before;
        integer    late_before;
        integer    aborted_before;
        integer    down_poses;
        integer    unflagged;
        integer    clear;
        integer    n;
        reg [31:0] crc_before;
        reg [31:0] missed_before;
        reg [31:0] dropped_before;
        reg [31:0] late_count_before;
        reg [31:0] not_live_before;
        integer    corrupted_before;
        real       injection_time;
        integer    earlier;
        integer    group;
        real       gap;
        real       bound;
        begin
            register_read(OBS_NOT_LIVE, not_live_before);

            // the short baselines of CI need a small pixel noise (PIXEL_WEIGHT
            // is 1/sigma squared), set before the motion frames
            register_write(PIXEL_WEIGHT, motion_weight[31:0]);
            register_write(PIXEL_WEIGHT + 16'd4, {28'd0, motion_weight[35:32]});
            if (record_fd != 0) $fdisplay(record_fd, "param %0.3f %h", $realtime, motion_weight);

            // the motion starts on the data-ready edge 1 us before a period
            first_period = $floor($realtime / frame_period_ns) + 1;
            if (first_period * 1.0 * frame_period_ns - $realtime < 20000.0) first_period = first_period + 1;
            motion_start = first_period * 1.0 * frame_period_ns - 1000.0;
            #(first_period * 1.0 * frame_period_ns - $realtime);
            motion_group = strobe_groups;
            $display("  motion from %0.3f us, first motion frame %0d", motion_start / 1000.0, motion_group);

            // tracks of motion frames 0 to 2, whose strobes come 1 us after a
            // data-ready edge, and their batch 250 us after the strobe
            register_read(LATE_UPDATES, late_count_before);
            injected_before = poses_injected;
            wait_batches(1, 4000000.0);
            wait_injection(injected_before, 1500000.0);
            injection_time = $realtime;
            $sformat(text, "update of frame %0d: %0d poses with the injection flag, last applied frame %0d",
                     batch_sent_frame[0], poses_injected - injected_before, last_applied_frame);
            $display("  %0s at %0.3f us", text, $realtime / 1000.0);
            check(poses_injected == injected_before + 1 && last_applied_frame == batch_sent_frame[0] % 256, text);
            expect_read(LATE_UPDATES, late_count_before, "LATE_UPDATES after an update in time");
            end_case("batch_update");

            // the host clock stopped right after the update: poses carry the
            // inertial-only flag while the link is down and not before
            #300000.0;
            wait_host_idle;
            host_clock_stopped = 1'b1;
            host_drop_queue = 1'b1;
            stop_time = $realtime;
            #100000.0;
            host_clock_stopped = 1'b0;
            restart_time = $realtime;
            if (record_fd != 0) $fdisplay(record_fd, "linkdown %0.3f %0.3f", stop_time, restart_time);
            down_from[down_windows] = stop_time;
            down_to[down_windows] = restart_time;
            down_windows = down_windows + 1;
            while ($realtime < restart_time + 175000.0) #1000.0;
            expect_read(16'h0000, ID_VALUE, "ID after relock");
            count_down_flags(down_windows - 1, down_poses, unflagged);
            clear = 0;
            for (n = 0; n < drdy_edges && n < 4096; n = n + 1)
                if (pose_seen[n] != 0 && drdy_time[n] > injection_time && drdy_time[n] + 18000.0 < stop_time
                    && !pose_flags[n][0])
                    clear = clear + 1;
            $sformat(text, "%0d poses with the link down, %0d of them not flagged, %0d unflagged poses after the update before the stop",
                     down_poses, unflagged, clear);
            $display("  %0s", text);
            check(down_poses > 0 && unflagged == 0 && clear > 0, text);
            end_case("link_down_inertial_only");

            // batch of motion frame 6 dropped for its CRC, its slots restarted
            // with a new generation in frames 7 to 9 except slot 53, whose
            // stale entry in the batch of frame 9 is dropped and counted
            // the corrupted observations of slot 17 count as well
            corrupted_before = host_frames_corrupted;
            register_read(RX_CRC_ERRORS, crc_before);
            register_read(ENTRIES_DROPPED, dropped_before);
            injected_before = poses_injected;
            wait_batches(2, 6000000.0);
            #20000.0;
            $display("  %0d corrupted host frames since the count was read", host_frames_corrupted - corrupted_before);
            expect_read(RX_CRC_ERRORS, crc_before + host_frames_corrupted - corrupted_before,
                        "RX_CRC_ERRORS after the corrupted frames");
            register_read(BATCHES_MISSED, missed_before);
            while (strobe_groups <= batch_sent_frame[1] + 1) #1000.0;
            #100000.0;
            expect_read(BATCHES_MISSED, missed_before + 1, "BATCHES_MISSED after the next frame event");
            check(poses_injected == injected_before, "update from a batch dropped for its CRC");
            wait_batches(3, 4000000.0);
            wait_injection(injected_before, 1500000.0);
            $sformat(text, "update of frame %0d: %0d poses with the injection flag, last applied frame %0d",
                     batch_sent_frame[2], poses_injected - injected_before, last_applied_frame);
            $display("  %0s", text);
            check(poses_injected == injected_before + 1 && last_applied_frame == batch_sent_frame[2] % 256, text);
            expect_read(ENTRIES_DROPPED, dropped_before + 1, "ENTRIES_DROPPED, the stale entry of slot 53");
            end_case("crc_dropped_batch_slot_reuse");

            // batch of motion frame 12 sent 0.8 of a frame period after its
            // strobe, past the scaled late limit
            register_read(LATE_UPDATES, late_count_before);
            injected_before = poses_injected;
            late_before = poses_late;
            wait_batches(4, 6000000.0);
            wait_injection(injected_before, 1500000.0);
            $sformat(text, "late update of frame %0d: %0d poses with the injection flag, %0d with the late flag, last applied frame %0d",
                     batch_sent_frame[3], poses_injected - injected_before, poses_late - late_before,
                     last_applied_frame);
            $display("  %0s", text);
            check(poses_injected == injected_before + 1 && poses_late == late_before + 1
                  && last_applied_frame == batch_sent_frame[3] % 256, text);
            expect_read(LATE_UPDATES, late_count_before + 1, "LATE_UPDATES after the late batch");
            end_case("batch_30ms_after_strobe");

            // The late update ended after the next frame event, so that frame's
            // sync pass started while the snapshot was read out. The dump brings
            // the snapshot to the host, and the record check compares it with
            // the model.
            #300000.0;
            status_before = log_status_messages;
            register_write(CONTROL, 32'h0000_0300);
            wait_log_status(status_before + 1, 4000000.0);
            $sformat(text, "dump: %0d status messages, status %0d at offset %0d", log_status_messages - status_before,
                     log_last_status, log_last_offset);
            $display("  %0s", text);
            check(log_status_messages == status_before + 1 && log_last_status == 8'd0
                  && log_last_offset > 32'd28308, text);
            end_case("snapshot_during_sync");

            // hram reset while that log streams out again: the log frame in
            // flight ends early, the dump ends aborted, a later dump completes
            aborted_before = aborted_log;
            status_before = log_status_messages;
            register_write(CONTROL, 32'h0000_0300);
            #50000.0;
            request_reset(32'h0000_0102, tag);
            wait_log_status(status_before + 1, 300000.0);
            $sformat(text, "dump cut by the hram reset: %0d status messages, status %0d at offset %0d, %0d log frames ended early",
                     log_status_messages - status_before, log_last_status, log_last_offset, aborted_log - aborted_before);
            $display("  %0s", text);
            check(log_status_messages == status_before + 1 && log_last_status == 8'd2
                  && aborted_log == aborted_before + 1, text);
            #50000.0;
            status_before = log_status_messages;
            register_write(CONTROL, 32'h0000_0300);
            wait_log_status(status_before + 1, 300000.0);
            $sformat(text, "later dump: status %0d at offset %0d", log_last_status, log_last_offset);
            check(log_status_messages == status_before + 1 && log_last_status == 8'd0, text);
            end_case("lone_reset_hram_during_dump");

            // host clock stopped for 0.5 ms across the strobe of motion frame
            // 16; the tracks of frames 14, 15 and 17 are batched late in frame
            // 17, the first frame after the relock, and updated without a reset
            register_read(LATE_UPDATES, late_count_before);
            injected_before = poses_injected;
            late_before = poses_late;
            restarts_before = sequence_restarts;
            while ($realtime < (first_period + 16) * 1.0 * frame_period_ns - 300000.0) #1000.0;
            wait_host_idle;
            host_clock_stopped = 1'b1;
            host_drop_queue = 1'b1;
            stop_time = $realtime;
            #500000.0;
            host_clock_stopped = 1'b0;
            restart_time = $realtime;
            if (record_fd != 0) $fdisplay(record_fd, "linkdown %0.3f %0.3f", stop_time, restart_time);
            down_from[down_windows] = stop_time;
            down_to[down_windows] = restart_time;
            down_windows = down_windows + 1;
            while ($realtime < restart_time + 175000.0) #1000.0;
            expect_read(16'h0000, ID_VALUE, "ID after relock");
            wait_batches(5, 3000000.0);
            wait_injection(injected_before, 1500000.0);
            // the correction went in before the flagged sample's record was
            // taken, 14.5 us after its data-ready edge
            injection_time = drdy_time[injected_sample % 4096] + 14500.0;
            $sformat(text, "frame %0d after relock: in by %0.3f us, strobe of frame %0d at %0.3f us, %0d injection and %0d late flags, last applied %0d",
                     batch_sent_frame[4], injection_time / 1000.0, batch_sent_frame[4] + 2,
                     ((first_period + 19) * frame_period_ns + strobe_offset_ns) / 1000.0,
                     poses_injected - injected_before, poses_late - late_before, last_applied_frame);
            $display("  %0s", text);
            check(poses_injected == injected_before + 1 && poses_late == late_before + 1
                  && last_applied_frame == batch_sent_frame[4] % 256
                  && injection_time < (first_period + 19) * 1.0 * frame_period_ns + strobe_offset_ns, text);
            count_down_flags(down_windows - 1, down_poses, unflagged);
            $sformat(text, "%0d poses with the link down, %0d of them not flagged", down_poses, unflagged);
            $display("  %0s", text);
            check(down_poses > 0 && unflagged == 0, text);
            expect_read(LATE_UPDATES, late_count_before + 1, "LATE_UPDATES after the batch after relock");
            register_read(STATUS, value);
            $sformat(text, "STATUS %h after the update, expected 00000009 (link up, filter running)", value);
            check(value === 32'h0000_0009, text);
            check(sequence_restarts == restarts_before, "tx sequence restarted");
            end_case("late_batch_after_relock");

            // Observations of motion frame 18, of two tracks continued from
            // frame 17 and two new ones, go out while the late update of frame
            // 17 still runs, and all four are batched with frame 20
            earlier = poses_injected - 1;
            group = motion_group + 18;
            wait_on_line(observation_end_index[18]);
            time_mark = host_end(observation_end_index[18]);
            bound = injection_after(earlier);
            if (time_mark > 1.0e17) $display("  the observations of frame %0d have not gone out", motion_group + 18);
            $sformat(text, "observations of frame %0d on the line by %0.3f us, update of frame %0d in after %0.3f us",
                     group, time_mark / 1000.0, injection_applied[earlier % 64], bound / 1000.0);
            $display("  %0s", text);
            check(injection_applied[earlier % 64] == (group - 1) % 256 && time_mark + 2000.0 < bound, text);
            register_read(ENTRIES_DROPPED, dropped_before);
            injected_before = poses_injected;
            late_before = poses_late;
            wait_batches(6, 3000000.0);
            wait_injection(injected_before, 1500000.0);
            $sformat(text, "update of frame %0d: %0d injection and %0d late flags, last applied %0d",
                     batch_sent_frame[5], poses_injected - injected_before, poses_late - late_before,
                     last_applied_frame);
            $display("  %0s", text);
            check(poses_injected == injected_before + 1 && poses_late == late_before
                  && batch_sent_frame[5] == group + 2 && last_applied_frame == (group + 2) % 256, text);
            expect_read(OBS_NOT_LIVE, not_live_before, "OBS_NOT_LIVE over the motion frames");
            expect_read(ENTRIES_DROPPED, dropped_before, "ENTRIES_DROPPED after the batch of frame 20");
            end_case("late_batch_next_frame_observations");

            // Batch of motion frame 21 at strobe + 29 ms scaled, the strobe of
            // frame 22 right behind it, and the batch of frame 22 0.5 ms scaled
            // (15 us) later, taken while the update of 21 runs. Slots 20 to 22
            // of the batch of 21 are restarted in frame 22 and batched with 24.
            register_read(LATE_UPDATES, late_count_before);
            injected_before = poses_injected;
            late_before = poses_late;
            group = motion_group + 21;
            wait_batches(8, 4000000.0);
            wait_on_line(batch_end_index[7]);
            time_mark = host_end(batch_end_index[6]);
            gap = host_end(batch_end_index[7]) - time_mark;
            $sformat(text, "batch of frame %0d on the line %0.3f us after the batch of frame %0d, strobe of frame %0d %0.3f us after it",
                     batch_sent_frame[7], gap / 1000.0, batch_sent_frame[6], group + 1,
                     (strobe_time[4 * ((group + 1) % 1024)] - time_mark) / 1000.0);
            $display("  %0s", text);
            check(batch_sent_frame[6] == group && batch_sent_frame[7] == group + 1 && gap > 14000.0 && gap < 16000.0
                  && strobe_time[4 * ((group + 1) % 1024)] > time_mark
                  && strobe_time[4 * ((group + 1) % 1024)] < time_mark + gap - 4000.0, text);
            wait_injections(injected_before + 2, 3000000.0);
            if (poses_injected >= injected_before + 1) begin
                bound = injection_after(injected_before);
                $sformat(text, "batch of frame %0d in by %0.3f us, update of frame %0d in after %0.3f us, applied %0d late %0b",
                         group + 1, (time_mark + gap) / 1000.0, group, bound / 1000.0,
                         injection_applied[injected_before % 64], injection_late[injected_before % 64]);
                $display("  %0s", text);
                check(injection_applied[injected_before % 64] == group % 256 && injection_late[injected_before % 64]
                      && time_mark + gap + 2000.0 < bound, text);
            end
            $sformat(text, "%0d updates after the two batches, %0d late flags, last applied %0d", poses_injected - injected_before,
                     poses_late - late_before, last_applied_frame);
            $display("  %0s", text);
            check(poses_injected == injected_before + 2 && poses_late == late_before + 1
                  && injection_applied[(injected_before + 1) % 64] == (group + 1) % 256
                  && !injection_late[(injected_before + 1) % 64], text);
            expect_read(LATE_UPDATES, late_count_before + 1, "LATE_UPDATES after the batches of 21 and 22");

            // slots 20 to 22 in their new generation and slot 17 in
            // generation 17, batched with frame 24
            register_read(ENTRIES_DROPPED, dropped_before);
            injected_before = poses_injected;
            wait_batches(9, 4000000.0);
            wait_injection(injected_before, 1500000.0);
            $sformat(text, "update of frame %0d: %0d injection flags, last applied %0d", batch_sent_frame[8],
                     poses_injected - injected_before, last_applied_frame);
            $display("  %0s", text);
            check(poses_injected == injected_before + 1 && batch_sent_frame[8] == group + 3
                  && last_applied_frame == (group + 3) % 256, text);
            expect_read(ENTRIES_DROPPED, dropped_before, "ENTRIES_DROPPED after the batch of frame 24");
            end_case("batches_0p5ms_apart");

            // Slot 17 held generation 1 from motion frame 2, and generation 17
            // came in frame 18 while the update of frame 17 ran. Frame 2 was
            // still live then, so with a 4-bit generation the new track would
            // have taken the old observation, which the model comparison of
            // the update of frame 24 would show.
            time_mark = host_end(observation_end_index[18]);
            bound = injection_after(earlier);
            if (time_mark > 1.0e17) $display("  the observations of frame %0d have not gone out", motion_group + 18);
            $sformat(text, "slot 17 generation 17 on the line by %0.3f us, update of frame %0d in after %0.3f us",
                     time_mark / 1000.0, injection_applied[earlier % 64], bound / 1000.0);
            $display("  %0s", text);
            check(injection_applied[earlier % 64] == (motion_group + 17) % 256 && time_mark + 2000.0 < bound, text);
            expect_read(OBS_NOT_LIVE, not_live_before, "OBS_NOT_LIVE after the batch of frame 24");

            // dump the log, so that the model check compares the snapshots of
            // the updates of frames 17 to 24 as well
            #300000.0;
            status_before = log_status_messages;
            register_write(CONTROL, 32'h0000_0300);
            wait_log_status(status_before + 1, 4000000.0);
            $sformat(text, "dump after the update of frame 24: %0d status messages, status %0d at offset %0d",
                     log_status_messages - status_before, log_last_status, log_last_offset);
            $display("  %0s", text);
            check(log_status_messages == status_before + 1 && log_last_status == 8'd0, text);
            end_case("generation_wrap");
        end
    endtask

    // ------------------------------------------------------------------
    // A batch of the open frame cut by a host clock stop while its entries
    // drain into the core, with one or two strobes in the outage, the relock
    // and one more frame. The loss of the host clock flushes the core's side
    // of the message FIFO at once, so BATCHES_CUT steps then and the open
    // frame is closed as missed once, by the first strobe of the outage.

    task batch_cut_cases;
        integer    outage_strobes;
        integer    open_group;
        integer    groups_at_stop;
        integer    groups_at_restart;
        integer    end_index;
        integer    entry;
        integer    missed_after_relock;
        integer    missed_after_next;
        reg [31:0] missed_before;
        reg [31:0] cut_before;
        begin
            // a frame is open 300 us after its strobe
            open_group = strobe_groups;
            while (strobe_groups <= open_group) #1000.0;
            while ($realtime < strobe_time[4 * (open_group % 1024)] + 300000.0) #1000.0;

            for (outage_strobes = 1; outage_strobes <= 2; outage_strobes = outage_strobes + 1) begin
                missed_after_relock = outage_strobes;
                missed_after_next = outage_strobes == 1 ? 2 : 3;
                register_read(BATCHES_MISSED, missed_before);
                register_read(BATCHES_CUT, cut_before);

                // 255 entries, the clock stopped 1 us after the last byte
                frame_payload[0] = open_group % 256;
                frame_payload[1] = 8'd255;
                for (entry = 0; entry < 255; entry = entry + 1) begin
                    frame_payload[2 + 3 * entry] = 8'd0;
                    frame_payload[3 + 3 * entry] = entry;
                    frame_payload[4 + 3 * entry] = 8'd1;
                end
                host_send(8'h02, 2 + 3 * 255, 1'b0, end_index);
                wait_on_line(end_index);
                #(host_end(end_index) + 1000.0 - $realtime);
                host_clock_stopped = 1'b1;
                host_drop_queue = 1'b1;
                stop_time = $realtime;
                groups_at_stop = strobe_groups;

                // relock 100 us after the last strobe of the outage
                #(outage_strobes * 1.0 * frame_period_ns + 100000.0);
                host_clock_stopped = 1'b0;
                restart_time = $realtime;
                groups_at_restart = strobe_groups;
                if (record_fd != 0) $fdisplay(record_fd, "linkdown %0.3f %0.3f", stop_time, restart_time);
                down_from[down_windows] = stop_time;
                down_to[down_windows] = restart_time;
                down_windows = down_windows + 1;
                while ($realtime < restart_time + 175000.0) #1000.0;
                expect_read(16'h0000, ID_VALUE, "ID after relock");
                register_read(BATCHES_MISSED, value);
                $sformat(text, "BATCHES_MISSED %0d after the relock, %0d before the batch, expected %0d (%0d strobes with the clock stopped)",
                         value, missed_before, missed_before + missed_after_relock, groups_at_restart - groups_at_stop);
                $display("  %0s", text);
                check(value == missed_before + missed_after_relock && groups_at_restart - groups_at_stop == outage_strobes,
                      text);
                expect_read(BATCHES_CUT, cut_before + 1, "BATCHES_CUT after the relock");
                $sformat(text, "%0d strobe groups between the restart and the reads after the relock",
                         strobe_groups - groups_at_restart);
                check(strobe_groups == groups_at_restart, text);

                // one more frame, open for the next pass
                open_group = strobe_groups;
                while (strobe_groups <= open_group) #1000.0;
                while ($realtime < strobe_time[4 * (open_group % 1024)] + 300000.0) #1000.0;
                register_read(BATCHES_MISSED, value);
                $sformat(text, "BATCHES_MISSED %0d after the next frame, %0d before the batch, expected %0d", value,
                         missed_before, missed_before + missed_after_next);
                $display("  %0s", text);
                check(value == missed_before + missed_after_next, text);
                expect_read(BATCHES_CUT, cut_before + 1, "BATCHES_CUT after the next frame");
                end_case(outage_strobes == 1 ? "batch_cut_one_strobe_in_outage" : "batch_cut_two_strobes_in_outage");
            end
        end
    endtask

    initial begin : watchdog
        if ($value$plusargs("time_limit_us=%d", time_limit_us)) ;
        #(time_limit_us * 1000.0);
        $display("FAIL time_limit (%0d us of simulated time)", time_limit_us);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

    initial begin : main
        integer first_answer;
        if ($test$plusargs("four_state")) four_state = 1;
        if ($test$plusargs("long")) long_run = 1;
        if ($test$plusargs("short")) short_run = 1;
        if ($test$plusargs("brief")) brief_run = 1;
        if (long_run) TEST_WINDOW = 32'd100000;
        if ($value$plusargs("drdy_period_ns=%d", drdy_period_ns)) ;
        if ($value$plusargs("frame_period_ns=%d", frame_period_ns)) ;

        #(300.0 + {$random(seed)} % 200);
        reset_n = 1'b1;

        // link start-up: poll the ID until the rx clock is good and the
        // receiver has locked
        #150000.0;
        first_answer = 0;
        while (first_answer == 0 && $realtime < 260000.0) begin
            tag = new_tag(0);
            register_post(tag, 8'd0, 16'h0000, 32'd0, 1'b0);
            wait_response(tag, 5000);
            if (last_answered) first_answer = 1;
        end
        $display("  link up: first ID read answered at %0.3f us", $realtime / 1000.0);
        $sformat(text, "first answer at %0.3f us, expected after the 163.84 us clock check", $realtime / 1000.0);
        check(first_answer == 1 && $realtime > 164000.0, text);
        $sformat(text, "ID status %0d data %h", last_status, last_data);
        check(last_status == 8'd0 && last_data == ID_VALUE, text);
        expect_read(16'h0000, ID_VALUE, "ID");
        end_case("register_read_id");

        register_read(STATUS, value);
        $sformat(text, "STATUS %h, expected 0000000b (link up, inertial-only, filter running)", value);
        check(value === 32'h0000_000B, text);
        end_case("status_link_up");

        // the four-state run is cut to one pose, because Icarus takes minutes a millisecond
        if (brief_run) begin
            drdy_enable = 1;
            time_mark = $realtime;
            while (poses == 0 && $realtime < time_mark + 2.0 * drdy_period_ns + 60000.0) #1000.0;
            #20000.0;
            $sformat(text, "%0d poses for %0d data-ready edges", poses, drdy_edges);
            check(poses == drdy_edges - 1 && poses > 0 && pose_errors == 0, text);
            end_case("brief_pose");
        end else begin

        // registers and parameters
        expect_read(STROBE_WINDOW, 32'd100000, "STROBE_WINDOW default");
        expect_read(PIXEL_WEIGHT, 32'h8742_4000, "PIXEL_WEIGHT low default");
        expect_read(PIXEL_WEIGHT + 16'd4, 32'h0000_0004, "PIXEL_WEIGHT high default");
        expect_read(UPDATE_DMIN, 32'h0000_0000, "UPDATE_DMIN low default");
        expect_read(UPDATE_DMIN + 16'd4, 32'h0000_0000, "UPDATE_DMIN high default");
        register_write(STROBE_WINDOW, TEST_WINDOW);
        check(last_data == 32'd100000, "STROBE_WINDOW write does not return the old value");
        expect_read(STROBE_WINDOW, TEST_WINDOW, "STROBE_WINDOW");
        register_write(PIXEL_WEIGHT, 32'h1234_5678);
        expect_read(PIXEL_WEIGHT, 32'h8742_4000, "PIXEL_WEIGHT low, staged only");
        register_write(PIXEL_WEIGHT + 16'd4, 32'h0000_0005);
        expect_read(PIXEL_WEIGHT, 32'h1234_5678, "PIXEL_WEIGHT low");
        expect_read(PIXEL_WEIGHT + 16'd4, 32'h0000_0005, "PIXEL_WEIGHT high");
        register_write(PIXEL_WEIGHT, 32'h8742_4000);
        register_write(PIXEL_WEIGHT + 16'd4, 32'h0000_0004);
        expect_read(PIXEL_WEIGHT, 32'h8742_4000, "PIXEL_WEIGHT low restored");
        end_case("register_write_parameter");

        register_tagged(new_tag(0), 8'd0, 16'h0160, 32'd0);
        $sformat(text, "unmapped read: status %0d data %h", last_status, last_data);
        check(last_status == 8'd1 && last_data == 32'd0, text);
        register_tagged(new_tag(0), 8'd1, 16'h0000, 32'h1111_2222);
        $sformat(text, "write to ID: status %0d data %h", last_status, last_data);
        check(last_status == 8'd2 && last_data == ID_VALUE, text);
        register_tagged(new_tag(0), 8'd1, RX_FRAMES, 32'h0);
        check(last_status == 8'd2, "write to a counter not refused");
        register_tagged(new_tag(0), 8'd2, STROBE_WINDOW, 32'd12);
        $sformat(text, "operation 2: status %0d", last_status);
        check(last_status == 8'd2, text);
        expect_read(STROBE_WINDOW, TEST_WINDOW, "STROBE_WINDOW after operation 2");
        end_case("register_unmapped_and_refused");

        // repeated tag answered from the kept response
        register_read(REPEATED_TAGS, count_before);
        tag = new_tag(0);
        register_tagged(tag, 8'd1, STROBE_WINDOW, 32'd500);
        kept_status = last_status;
        kept_address = last_address;
        kept_data = last_data;
        check(last_status == 8'd0 && last_data == TEST_WINDOW, "first write of the tag");
        register_tagged(tag, 8'd1, STROBE_WINDOW, 32'd777);
        $sformat(text, "repeated tag answered %0d %h %h, kept %0d %h %h", last_status, last_address, last_data,
                 kept_status, kept_address, kept_data);
        check(last_status == kept_status && last_address == kept_address && last_data == kept_data, text);
        expect_read(STROBE_WINDOW, 32'd500, "STROBE_WINDOW after the repeated tag");
        expect_read(REPEATED_TAGS, count_before + 1, "REPEATED_TAGS");
        register_write(STROBE_WINDOW, TEST_WINDOW);
        end_case("repeated_register_tag");

        // CRC-corrupted host frame dropped and counted
        register_read(RX_CRC_ERRORS, count_before);
        register_read(RX_SEQUENCE_GAPS, other_before);
        tag = new_tag(0);
        register_post(tag, 8'd1, STROBE_WINDOW, 32'd999, 1'b1);
        wait_response(tag, 20000);
        check(!last_answered, "corrupted frame answered");
        expect_read(STROBE_WINDOW, TEST_WINDOW, "STROBE_WINDOW after the corrupted write");
        expect_read(RX_CRC_ERRORS, count_before + 1, "RX_CRC_ERRORS");
        expect_read(RX_SEQUENCE_GAPS, other_before + 1, "RX_SEQUENCE_GAPS");
        end_case("crc_dropped_host_frame");

        // sensors run from here on, at rest until the motion starts
        drdy_enable = 1;
        strobe_enable = 1;
        if (record_fd != 0) $fdisplay(record_fd, "window %0d", TEST_WINDOW);

        // log dump of the empty ring
        status_before = log_status_messages;
        register_write(CONTROL, 32'h0000_0300);
        #20000.0;
        check(log_status_messages == status_before + 1, "not exactly one log status after a dump request");
        $sformat(text, "dump status %0d offset %0d, expected complete at 0", log_last_status, log_last_offset);
        check(log_last_status == 8'd0 && log_last_offset == 32'd0, text);
        check(log_data_messages == 0, "log data from an empty ring");
        expect_read(CONTROL, 32'h0000_0100, "CONTROL log enable");
        check(hram_transactions >= 129, "HyperRAM calibration did not run");
        end_case("log_dump_complete");

        // repeated reset request: hram and tx at once, then the same tag again
        register_read(REPEATED_TAGS, count_before);
        pulses_before = hram_reset_pulses;
        restarts_before = sequence_restarts;
        allow_sequence_restart = 1;
        tx_cut_allowance = tx_cut_allowance + 1;
        request_reset(32'h0000_0106, tag);
        aborted_at_tx_reset = frames_aborted;
        kept_data = last_data;
        responses_at_response_flush = responses;
        status_at_log_flush = log_status_messages;
        #60000.0;
        // the repeat must follow the request directly, so the first frame
        // after the tx reset is its response
        register_tagged(tag, 8'd1, CONTROL, 32'h0000_0106);
        $sformat(text, "repeated reset request answered %0b status %0d data %h", last_answered, last_status, last_data);
        check(last_answered && last_status == 8'd0 && last_data == kept_data, text);
        $sformat(text, "%0d RESET# pulses, %0d sequence restarts after the request, response sequence %0d",
                 hram_reset_pulses - pulses_before, sequence_restarts - restarts_before, last_response_sequence);
        check(hram_reset_pulses == pulses_before + 1 && sequence_restarts == restarts_before + 1
              && last_response_sequence == 8'd0, text);
        allow_sequence_restart = 0;
        #60000.0;
        expect_read(16'h0000, ID_VALUE, "ID after the repeated request");
        check(hram_reset_pulses == pulses_before + 1, "repeated request reset the hram domain again");
        check(sequence_restarts == restarts_before + 1, "repeated request reset the tx domain again");
        expect_read(REPEATED_TAGS, count_before + 1, "REPEATED_TAGS");
        end_case("repeated_reset_request");

        // Lone core reset in mid-traffic, timed to cut a pose on the line: the
        // reset comes 20.3 us after its response arrives, and a pose is on the
        // line from 18.7 to 19.4 us after its data-ready edge. A frame cut in
        // flight must end with zero bytes and the inverted CRC.
        for (index = 0; index < 4; index = index + 1) register_read(16'h0000, value);
        wait_host_idle;
        tag = new_tag(0);
        time_mark = $realtime;
        register_post(tag, 8'd0, 16'h0000, 32'd0, 1'b0);
        wait_response(tag, 100000);
        response_latency = response_time[tag] - time_mark;
        aim_time = ($floor(($realtime + 1000.0 + 1300.0 + response_latency + 5000.0) / drdy_period_ns) + 1)
                   * drdy_period_ns - 1000.0 - 1300.0 - response_latency;
        #(aim_time - $realtime);
        note_pointers("core reset", 1, 1, 0);
        restarts_before = sequence_restarts;
        bad_before = frames_bad_crc;
        count_before = frames_aborted;
        other_before = aborted_poses + aborted_announcements;
        request_reset(32'h0000_0101, tag);
        if (record_fd != 0) $fdisplay(record_fd, "corereset %0.3f", reset_response_time);
        // samples and reports that the reset and the following init can lose
        loss_from[loss_windows] = reset_response_time - 10000.0;
        loss_to[loss_windows] = reset_response_time + 120000.0 + drdy_period_ns;
        loss_windows = loss_windows + 1;
        responses_at_rx_flush = responses;
        responses_at_response_flush = responses;
        stream_reads(32000.0, 17000.0, 26000.0);
        #30000.0;
        stream_check(1'b0, reset_response_time + 14000.0, reset_response_time + 24000.0, lost);
        stream_repeat;
        check(sequence_restarts == restarts_before, "core reset restarted the tx sequence");
        check(frames_bad_crc == bad_before, "bad engine frame around the core reset");
        $sformat(text, "%0d poses or announcements cut in flight by the core reset (response latency %0.3f us), %0d cut frames not ending in a zero byte",
                 aborted_poses + aborted_announcements - other_before, response_latency / 1000.0, aborted_unzeroed);
        $display("  %0s", text);
        check(aborted_poses + aborted_announcements == other_before + 1 && aborted_unzeroed == 0, text);
        expect_read(16'h0000, ID_VALUE, "ID after the core reset");
        #100000.0;
        register_read(STATUS, value);
        $sformat(text, "STATUS %h after the core reset, expected 0000000b", value);
        check(value === 32'h0000_000B, text);
        end_case("lone_reset_core");

        // lone tx reset in mid-traffic, after a dump so that the log FIFO has moved too
        status_before = log_status_messages;
        register_write(CONTROL, 32'h0000_0300);
        wait_log_status(status_before + 1, 300000.0);
        check(log_status_messages == status_before + 1, "no log status before the tx reset");
        $sformat(text, "dump before the tx reset: status %0d at offset %0d", log_last_status, log_last_offset);
        check(log_last_status == 8'd0 && log_last_offset > 32'd0, text);
        for (index = 0; index < 3; index = index + 1) register_read(16'h0000, value);
        note_pointers("tx reset", 0, 1, 1);
        restarts_before = sequence_restarts;
        bad_before = frames_bad_crc + frames_bad_length;
        allow_sequence_restart = 1;
        tx_cut_allowance = tx_cut_allowance + 1;
        request_reset(32'h0000_0104, tag);
        aborted_at_tx_reset = frames_aborted;
        responses_at_response_flush = responses;
        status_at_log_flush = log_status_messages;
        stream_reads(32000.0, 17000.0, 26000.0);
        #30000.0;
        stream_check(1'b1, 0.0, 0.0, lost);
        $sformat(text, "%0d tx sequence restarts", sequence_restarts - restarts_before);
        check(sequence_restarts == restarts_before + 1, text);
        $sformat(text, "first frame after the tx reset at %0.3f us, response at %0.3f us", first_restart_time / 1000.0,
                 reset_response_time / 1000.0);
        check(first_restart_time > reset_response_time + 13500.0, text);
        // a pose or announcement on the line when the reset comes is cut short
        // and fails its CRC on the host side
        $sformat(text, "%0d bad engine frames around the tx reset", frames_bad_crc + frames_bad_length - bad_before);
        check(frames_bad_crc + frames_bad_length <= bad_before + 1, text);
        allow_sequence_restart = 0;
        end_case("lone_reset_tx");

        // lone hram reset in mid-traffic with a dump queued right behind it
        status_before = log_status_messages;
        register_write(CONTROL, 32'h0000_0300);
        wait_log_status(status_before + 1, 300000.0);
        check(log_status_messages == status_before + 1, "no log status before the hram reset");
        note_pointers("hram reset", 0, 0, 1);
        pulses_before = hram_reset_pulses;
        status_before = log_status_messages;
        transactions_before = hram_transactions;
        request_reset(32'h0000_0102, tag);
        status_at_log_flush = log_status_messages;
        register_post(new_tag(0), 8'd1, CONTROL, 32'h0000_0300, 1'b0);
        stream_reads(32000.0, 17000.0, 26000.0);
        #30000.0;
        stream_check(1'b1, 0.0, 0.0, lost);
        check(hram_reset_pulses == pulses_before + 1, "no RESET# pulse");
        // the response may wait behind a log frame, a pose and an announcement
        $sformat(text, "RESET# low %0.3f us from %0.3f us, response at %0.3f us",
                 (hram_reset_rise_time - hram_reset_fall_time) / 1000.0, hram_reset_fall_time / 1000.0,
                 reset_response_time / 1000.0);
        check(hram_reset_fall_time > reset_response_time + 13500.0
              && hram_reset_fall_time < reset_response_time + 21500.0
              && hram_reset_rise_time - hram_reset_fall_time > 1500.0
              && hram_reset_rise_time - hram_reset_fall_time < 1700.0, text);
        $display("  %0s", text);
        wait_log_status(status_before + 1, 300000.0);
        #40000.0;
        $sformat(text, "%0d HyperRAM transactions after the reset", hram_transactions - transactions_before);
        check(hram_transactions - transactions_before >= 129, text);
        check(log_status_messages == status_before + 1, "not exactly one log status for the queued dump");
        // the ring restarts at offset 0, and the records written since the
        // reset are dumped
        $sformat(text, "queued dump: status %0d, offset %0d, data up to %0d", log_last_status, log_last_offset,
                 log_next_offset);
        check(log_last_status == 8'd0 && log_last_offset == log_next_offset, text);
        end_case("lone_reset_hram");

        // rx clock stopped in mid-frame, relock at +200 ppm and later -200 ppm
        for (index = 0; index < 2; index = index + 1) begin
            register_read(RX_CLOCK_LOSSES, count_before);
            wait_host_idle;
            tag = new_tag(0);
            register_post(tag, 8'd1, STROBE_WINDOW, 32'd3333, 1'b0);
            while (host_tail - host_head > 9) #1.0;
            host_clock_stopped = 1'b1;
            host_drop_queue = 1'b1;
            stop_time = $realtime;
            #5000.0;
            host_drift = 1'b0;
            host_ppm = index == 0 ? 200.0 : -200.0;
            host_clock_stopped = 1'b0;
            restart_time = $realtime;
            if (record_fd != 0) $fdisplay(record_fd, "linkdown %0.3f %0.3f", stop_time, restart_time);
            down_from[down_windows] = stop_time;
            down_to[down_windows] = restart_time;
            down_windows = down_windows + 1;
            #100000.0;
            register_post(new_tag(0), 8'd0, 16'h0000, 32'd0, 1'b0);
            wait_response(next_tag - 8'd1, 10000);
            check(!last_answered, "read answered while the rx domain is held after the clock came back");
            while ($realtime < restart_time + 170000.0) #100.0;
            expect_read(16'h0000, ID_VALUE, "ID after relock");
            check(response_count[tag] == 0, "write cut by the clock stop was answered");
            expect_read(RX_CLOCK_LOSSES, count_before + 1, "RX_CLOCK_LOSSES");
            expect_read(RX_FRAMES, 32'd3, "RX_FRAMES since the relock");
            expect_read(RX_CRC_ERRORS, 32'd0, "RX_CRC_ERRORS since the relock");
            expect_read(RX_LOCK_LOSSES, 32'd0, "RX_LOCK_LOSSES since the relock");
            expect_read(STROBE_WINDOW, TEST_WINDOW, "STROBE_WINDOW after the cut write");
            host_drift = 1'b1;
        end
        check_down_flags;
        end_case("rx_clock_stop_relock");

        if (!short_run && imu_table_size != 0) motion_cases;

        // the outage must span one and then two frame periods, too long for the long run
        if (short_run && !long_run) batch_cut_cases;

        // long run: register traffic with a wandering host clock over
        // more than one frame period of the sensors
        if (long_run) begin
            time_mark = $realtime;
            while ($realtime < time_mark + 36000000.0) begin
                register_read(16'h0000, value);
                check(value == ID_VALUE, "ID during the soak");
                register_read(STROBE_WINDOW, value);
                check(value == TEST_WINDOW, "STROBE_WINDOW during the soak");
                #(20000.0 + {$random(seed)} % 60000);
            end
            end_case("long_soak");
        end

        // Lone core and hram resets while host messages stream through the
        // core into the log: no FIFO takes or gives a word while the other
        // side is in reset. They come after the motion frames, because a core
        // reset empties the clone window that the motion frames start from.
        count_before = words_into_reset(0);
        other_before = words_out_of_reset(0);
        resets_in_stream(32'h0000_0101, 8);
        #100000.0;
        expect_read(16'h0000, ID_VALUE, "ID after the core resets");
        $sformat(text, "%0d words written into a FIFO whose read side was in reset and %0d read from one whose write side was, over eight core resets",
                 words_into_reset(0) - count_before, words_out_of_reset(0) - other_before);
        $display("  %0s", text);
        check(words_into_reset(0) == count_before && words_out_of_reset(0) == other_before, text);
        end_case("core_resets_in_message_stream");

        count_before = words_into_reset(0);
        other_before = words_out_of_reset(0);
        pulses_before = hram_reset_pulses;
        resets_in_stream(32'h0000_0102, 8);
        #20000.0;
        $sformat(text, "%0d RESET# pulses for eight hram resets", hram_reset_pulses - pulses_before);
        check(hram_reset_pulses == pulses_before + 8, text);
        $sformat(text, "%0d words written into a FIFO whose read side was in reset and %0d read from one whose write side was, over eight hram resets",
                 words_into_reset(0) - count_before, words_out_of_reset(0) - other_before);
        $display("  %0s", text);
        check(words_into_reset(0) == count_before && words_out_of_reset(0) == other_before, text);
        end_case("hram_resets_in_message_stream");

        // sensors: stop, let the last burst finish, compare the counters
        drdy_enable = 0;
        strobe_enable = 0;
        #(drdy_period_ns + 20000.0);
        expect_read(IMU_SAMPLES, drdy_edges, "IMU_SAMPLES");
        expect_read(IMU_OVERRUNS, 32'd0, "IMU_OVERRUNS");
        expect_read(FRAMES, strobe_groups, "FRAMES");
        expect_read(STROBE_DUPLICATES, strobe_duplicates, "STROBE_DUPLICATES");
        $sformat(text, "IMU slave: %0d bursts for %0d data-ready edges, %0d errors", imu.bursts, drdy_edges, imu.errors);
        check(imu.bursts == drdy_edges && imu.errors == 0 && drdy_edges > 3, text);
        check(motion_overruns == 0, "motion ran past its IMU table");
        end_case("imu_and_strobes");

        // one pose for every data-ready edge, in order, with the edge's stamp
        pose_stream_check;
        end_case("pose_stream");

        announcement_check;
        end_case("frame_announcements");

        // the whole engine stream
        $sformat(text, "engine link: %0d locks, %0d good frames, %0d bad CRC, %0d bad length, %0d sequence errors, %0d unexpected, %0d ended early (%0d poses, %0d announcements, %0d log)",
                 engine_locks, frames_good, frames_bad_crc, frames_bad_length, sequence_errors, unexpected_types,
                 frames_aborted, aborted_poses, aborted_announcements, aborted_log);
        $display("  %0s", text);
        check(engine_locks == 1 && frames_bad_crc + frames_bad_length <= tx_cut_allowance && sequence_errors == 0
              && unexpected_types == 0 && frames_good > 100 && log_offset_errors == 0, text);
        // the tx counters restart at every tx reset
        expect_read(TX_ABORTS, frames_aborted - aborted_at_tx_reset, "TX_ABORTS since the last tx reset");
        end_case("engine_link_stream");

        $sformat(text, "HyperRAM model: %0d errors in %0d transactions", ram.errors, hram_transactions);
        check(ram.errors == 0, text);
        end_case("hyperram_device_rules");

        // every FIFO over the whole run
        $display("  words written while the read side was in reset / read while the write side was: rx_to_core %0d/%0d, pose %0d/%0d, frame %0d/%0d, response %0d/%0d, log %0d/%0d, ctrl_to_core %0d/%0d, core_to_hram %0d/%0d",
                 rx_to_core_watch.writes, rx_to_core_watch.reads, pose_watch.writes, pose_watch.reads,
                 frame_watch.writes, frame_watch.reads, response_watch.writes, response_watch.reads,
                 log_watch.writes, log_watch.reads, ctrl_to_core_watch.writes, ctrl_to_core_watch.reads,
                 core_to_hram_watch.writes, core_to_hram_watch.reads);
        $sformat(text, "%0d FIFO words written into a read-side reset, %0d read in a write-side reset, over the run",
                 words_into_reset(0), words_out_of_reset(0));
        check(words_into_reset(0) == 0 && words_out_of_reset(0) == 0, text);
        end_case("crossings_closed_in_reset");

        end

        if (four_state) begin
            $sformat(text, "%0d unknown control output changes, the first at %0.3f us, %0d engine frames with unknown bits",
                     unknown_outputs, first_unknown_time / 1000.0, frames_unknown);
            check(four_state_armed && unknown_outputs == 0 && frames_unknown == 0, text);
            end_case("four_state_outputs");
        end

        if (record_fd != 0) begin
            $fdisplay(record_fd, "end %0.3f", $realtime);
            $fclose(record_fd);
        end
        $display("simulated %0.1f us", $realtime / 1000.0);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1);
        $finish;
    end
