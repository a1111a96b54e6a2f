`timescale 1ns / 1ps
// Top-level testbench of msckf_top, driven and observed at its ports only
module tb_top;

    // run options
    integer seed = 1;
    integer drdy_period_ns = 250000;
    integer frame_period_ns = 1000000;
    integer four_state = 0;
    real    first_unknown_time = 0.0;
    integer long_run = 0;
    integer short_run = 0;
    integer brief_run = 0;
    integer record_fd = 0;
    reg [8*512-1:0] record_path;
    reg [8*512-1:0] stimulus_path;

    // ports
    reg        osc_clk = 1'b0;
    reg        reset_n = 1'b0;
    wire       imu_sclk;
    wire       imu_cs_n;
    wire       imu_mosi;
    wire       imu_miso;
    reg        imu_drdy = 1'b0;
    reg  [3:0] cam_strobe = 4'd0;
    reg        link_rx_clk = 1'b0;
    reg  [1:0] link_rx_data = 2'd0;
    wire       link_tx_clk;
    wire [1:0] link_tx_data;
    wire       hram_ck;
    wire       hram_cs_n;
    wire       hram_reset_n;
    wire       hram_rwds;
    wire [7:0] hram_dq;

    // The late-batch limit is cut from 10 ms to 0.3 ms, as the frame period
    // of CI is cut from 33.3 ms to 1 ms. run.sh defines TOP_LATE_CYCLES when
    // msckf_top has the parameter, and without it the late case fails.
    localparam LATE_LIMIT_CYCLES = 27000;

`ifdef TOP_LATE_CYCLES
    msckf_top #(.LATE_CYCLES(LATE_LIMIT_CYCLES)) dut (
`else
    msckf_top dut (
`endif
        .osc_clk(osc_clk),
        .reset_n(reset_n),
        .imu_sclk(imu_sclk),
        .imu_cs_n(imu_cs_n),
        .imu_mosi(imu_mosi),
        .imu_miso(imu_miso),
        .imu_drdy(imu_drdy),
        .cam_strobe(cam_strobe),
        .link_rx_clk(link_rx_clk),
        .link_rx_data(link_rx_data),
        .link_tx_clk(link_tx_clk),
        .link_tx_data(link_tx_data),
        .hram_ck(hram_ck),
        .hram_cs_n(hram_cs_n),
        .hram_reset_n(hram_reset_n),
        .hram_rwds(hram_rwds),
        .hram_dq(hram_dq)
    );

    tb_imu_slave imu (
        .sclk(imu_sclk),
        .cs_n(imu_cs_n),
        .mosi(imu_mosi),
        .miso(imu_miso)
    );

    // 256 KiB stored, because a dump of the motion frames reaches about 100 KiB
    hyperram_model #(.MEMORY_BITS(18)) ram (
        .ck(hram_ck),
        .cs_n(hram_cs_n),
        .reset_n(hram_reset_n),
        .dq(hram_dq),
        .rwds(hram_rwds)
    );

    // 25 MHz oscillator
    always #20.0 osc_clk = !osc_clk;

    // results
    integer passed = 0;
    integer failed = 0;
    integer case_errors = 0;
    reg [8*160-1:0] text;

    task check(input ok, input [8*160-1:0] what);
        if (ok !== 1'b1) begin
            case_errors = case_errors + 1;
            $display("  mismatch at %0.3f us: %0s", $realtime / 1000.0, what);
        end
    endtask

    task end_case(input [8*48-1:0] name);
        begin
            if (case_errors == 0) begin
                passed = passed + 1;
                $display("PASS %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s (%0d mismatches)", name, case_errors);
            end
            case_errors = 0;
        end
    endtask

    function [31:0] crc_step(input [31:0] crc, input [7:0] data);
        integer bit_index;
        begin
            crc_step = crc ^ {24'd0, data};
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                crc_step = crc_step[0] ? (crc_step >> 1) ^ 32'hEDB88320 : crc_step >> 1;
        end
    endfunction

    // ------------------------------------------------------------------
    // Host transmitter: a byte queue sent on two pairs at 400 Mb/s with a
    // forwarded 200 MHz clock centred in each bit. The bit period follows
    // host_ppm, and edges are placed on an accumulated real time so that
    // offsets below the 1 ps resolution still add up.

    reg  [7:0] host_queue [0:65535];
    real       host_byte_time [0:65535];
    integer    host_head = 0;
    integer    host_tail = 0;
    real       host_ppm = 0.0;
    reg        host_clock_stopped = 1'b0;
    reg        host_drop_queue = 1'b0;
    reg        host_drift = 1'b1;
    reg  [7:0] host_byte = 8'hC5;
    reg  [7:0] host_sequence = 8'd0;
    integer    host_frames_sent = 0;
    integer    host_frames_corrupted = 0;

    initial begin : host_transmit
        real    edge_time;
        real    period;
        integer bit_slot;
        integer start_delay_ps;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        $display("host link: seed %0d", seed);
        start_delay_ps = {$random(seed)} % 5000;
        bit_slot = {$random(seed)} % 4;
        link_rx_clk = $random(seed);
        host_ppm = ($random(seed) % 200);
        $display("host link: first bit slot %0d, start %0d ps, %0.0f ppm", bit_slot, start_delay_ps, host_ppm);
        #(start_delay_ps / 1000.0);
        edge_time = $realtime;
        forever begin
            if (bit_slot == 0) begin
                if (host_drop_queue) begin
                    host_head = host_tail;
                    host_drop_queue = 1'b0;
                end
                if (host_head != host_tail) begin
                    host_byte = host_queue[host_head[15:0]];
                    host_byte_time[host_head[15:0]] = $realtime;
                    host_head = host_head + 1;
                end else
                    host_byte = 8'hC5;
            end
            link_rx_data[0] = host_byte[7 - bit_slot];
            link_rx_data[1] = host_byte[3 - bit_slot];
            period = 2.5 / (1.0 + host_ppm * 1.0e-6);
            #(edge_time + period / 2.0 - $realtime);
            if (!host_clock_stopped)
                link_rx_clk = !link_rx_clk;
            edge_time = edge_time + period;
            #(edge_time - $realtime);
            bit_slot = (bit_slot + 1) % 4;
        end
    end

    // frequency wander between -250 and +250 ppm, 10 ppm a microsecond
    initial begin : host_wander
        real step;
        step = 1.0;
        forever begin
            #100.0;
            if (host_drift) begin
                host_ppm = host_ppm + step;
                if (host_ppm > 250.0) step = -1.0;
                if (host_ppm < -250.0) step = 1.0;
            end
        end
    end

    // queue one frame, the CRC optionally corrupted
    reg [7:0] frame_payload [0:1023];

    task host_send(input [7:0] frame_type, input integer length, input corrupt, output integer end_index);
        reg [31:0] crc;
        integer    index;
        begin
            crc = 32'hFFFFFFFF;
            host_queue[host_tail[15:0]] = 8'hD5;
            host_queue[host_tail[15:0] + 16'd1] = 8'h3C;
            host_queue[host_tail[15:0] + 16'd2] = frame_type;
            host_queue[host_tail[15:0] + 16'd3] = length[15:8];
            host_queue[host_tail[15:0] + 16'd4] = length[7:0];
            host_queue[host_tail[15:0] + 16'd5] = host_sequence;
            crc = crc_step(crc, frame_type);
            crc = crc_step(crc, length[15:8]);
            crc = crc_step(crc, length[7:0]);
            crc = crc_step(crc, host_sequence);
            for (index = 0; index < length; index = index + 1) begin
                host_queue[host_tail[15:0] + 16'd6 + index[15:0]] = frame_payload[index];
                crc = crc_step(crc, frame_payload[index]);
            end
            crc = ~crc;
            if (corrupt) crc = crc ^ 32'h0000_0100;
            for (index = 0; index < 4; index = index + 1)
                host_queue[host_tail[15:0] + 16'd6 + length[15:0] + index[15:0]] = crc[8 * index +: 8];
            end_index = host_tail + 9 + length;
            // one idle byte at least between frames
            host_queue[host_tail[15:0] + 16'd10 + length[15:0]] = 8'hC5;
            host_tail = host_tail + 11 + length;
            host_sequence = host_sequence + 8'd1;
            host_frames_sent = host_frames_sent + 1;
            if (corrupt) host_frames_corrupted = host_frames_corrupted + 1;
        end
    endtask

    task wait_host_idle;
        while (host_head != host_tail) #10.0;
    endtask

    // ------------------------------------------------------------------
    // Engine transmitter: sample both pairs on both forwarded clock edges,
    // find the byte boundary from the idle byte, then parse frames.

    reg  [3:0] engine_shift0 = 4'd0;
    reg  [3:0] engine_shift1 = 4'd0;
    integer    engine_phase = 0;
    integer    engine_idle_run [0:3];
    integer    engine_lock_phase = -1;
    integer    engine_locks = 0;
    integer    engine_unknown_bits = 0;
    integer    engine_bytes = 0;

    integer    parse_state = 0;
    integer    parse_length = 0;
    integer    parse_count = 0;
    reg  [7:0] parse_type = 8'd0;
    reg  [7:0] parse_sequence = 8'd0;
    reg [31:0] parse_crc = 32'd0;
    reg [31:0] parse_received_crc = 32'd0;
    reg  [7:0] parse_payload [0:1023];

    integer    frames_good = 0;
    integer    frames_bad_crc = 0;
    integer    frames_unknown = 0;
    integer    frames_bad_length = 0;
    integer    sequence_errors = 0;
    integer    sequence_restarts = 0;
    reg  [7:0] last_sequence = 8'd0;
    reg        have_sequence = 1'b0;
    integer    allow_sequence_restart = 0;
    integer    responses = 0;
    integer    unexpected_types = 0;
    real       last_frame_time = 0.0;
    real       first_restart_time = 0.0;

    // register responses by tag
    integer    response_count [0:255];
    reg  [7:0] response_status [0:255];
    reg [15:0] response_address [0:255];
    reg [31:0] response_data [0:255];
    reg  [7:0] response_sequence [0:255];
    real       response_time [0:255];

    // log messages
    integer    log_data_messages = 0;
    integer    log_data_bytes = 0;
    integer    log_status_messages = 0;
    reg  [7:0] log_last_status = 8'hFF;
    reg [31:0] log_last_offset = 32'd0;

    integer init_index;
    initial begin
        for (init_index = 0; init_index < 4; init_index = init_index + 1)
            engine_idle_run[init_index] = 0;
        for (init_index = 0; init_index < 256; init_index = init_index + 1)
            response_count[init_index] = 0;
    end

    // poses, frame announcements and log messages
    integer    poses = 0;
    integer    pose_errors = 0;
    integer    pose_gaps = 0;
    integer    poses_injected = 0;
    integer    poses_late = 0;
    integer    injected_sample = 0;
    integer    injection_sample [0:63];
    reg  [7:0] injection_applied [0:63];
    reg        injection_late [0:63];
    reg [15:0] last_pose_number = 16'd0;
    reg        have_pose = 1'b0;
    integer    pose_seen [0:4095];
    reg [15:0] pose_flags [0:4095];
    reg  [7:0] last_applied_frame = 8'hFF;
    real       stamp_offset_min = 1.0e18;
    real       stamp_offset_max = -1.0e18;
    integer    stamps_compared = 0;

    integer    announcements = 0;
    integer    announcement_errors = 0;
    integer    announced [0:1023];
    integer    last_announced_group = -1;

    integer    frames_aborted = 0;
    integer    aborted_poses = 0;
    integer    aborted_announcements = 0;
    integer    aborted_log = 0;
    integer    aborted_unzeroed = 0;
    integer    log_offset_errors = 0;
    reg [31:0] log_next_offset = 32'd0;
    reg        log_in_dump = 1'b0;

    integer message_index;
    initial begin
        for (message_index = 0; message_index < 4096; message_index = message_index + 1)
            pose_seen[message_index] = 0;
        for (message_index = 0; message_index < 1024; message_index = message_index + 1)
            announced[message_index] = 0;
    end

    // sensor records, filled by the stimulus processes below
    integer    drdy_edges = 0;
    real       drdy_time [0:4095];
    real       strobe_time [0:4095];
    reg  [3:0] group_duplicates [0:1023];
    integer    strobe_groups = 0;
    integer    strobe_started = -1;

    function [47:0] payload_stamp(input integer first);
        payload_stamp = {parse_payload[first], parse_payload[first + 1], parse_payload[first + 2],
                         parse_payload[first + 3], parse_payload[first + 4], parse_payload[first + 5]};
    endfunction

    // a pin edge against the stamp that the engine gave it: the lag of two to
    // three control cycles must be the same for every edge within one cycle
    task note_stamp(input real edge_time, input [47:0] stamp);
        real offset;
        begin
            offset = edge_time - 20.0 * stamp;
            if (offset < stamp_offset_min) stamp_offset_min = offset;
            if (offset > stamp_offset_max) stamp_offset_max = offset;
            stamps_compared = stamps_compared + 1;
        end
    endtask

    task record_payload(input [8*10-1:0] kind);
        integer index;
        begin
            if (record_fd != 0) begin
                $fwrite(record_fd, "%0s %0.3f %0d ", kind, $realtime, parse_sequence);
                for (index = 0; index < parse_length; index = index + 1)
                    $fwrite(record_fd, "%h", parse_payload[index]);
                $fwrite(record_fd, "\n");
            end
        end
    endtask

    task pose_received;
        reg [15:0] number;
        reg [15:0] flags;
        integer    index;
        reg        format_ok;
        begin
            poses = poses + 1;
            record_payload("pose");
            number = {parse_payload[6], parse_payload[7]};
            flags = {parse_payload[8], parse_payload[9]};
            format_ok = parse_length == 62 && flags[15:4] == 12'd0 && parse_payload[11] == 8'd0;
            for (index = 0; index < 10; index = index + 1)
                if (parse_payload[12 + 5 * index][7:4] != 4'd0) format_ok = 1'b0;
            if (!format_ok) begin
                pose_errors = pose_errors + 1;
                $display("  pose at %0.3f us: length %0d flags %h reserved %h or a value wider than 36 bits",
                         $realtime / 1000.0, parse_length, flags, parse_payload[11]);
            end
            if (have_pose && number != last_pose_number + 16'd1) begin
                pose_gaps = pose_gaps + 1;
                $display("  pose at %0.3f us: sample %0d after %0d", $realtime / 1000.0, number, last_pose_number);
            end
            have_pose = 1'b1;
            last_pose_number = number;
            if (number < drdy_edges && number < 4096) begin
                pose_seen[number] = pose_seen[number] + 1;
                pose_flags[number] = flags;
                note_stamp(drdy_time[number], payload_stamp(0));
            end else begin
                pose_errors = pose_errors + 1;
                $display("  pose at %0.3f us for sample %0d, only %0d data-ready edges sent", $realtime / 1000.0,
                         number, drdy_edges);
            end
            if (flags[2]) begin
                injection_sample[poses_injected % 64] = number;
                injection_applied[poses_injected % 64] = parse_payload[10];
                injection_late[poses_injected % 64] = flags[3];
                poses_injected = poses_injected + 1;
                injected_sample = number;
            end
            if (flags[3]) poses_late = poses_late + 1;
            last_applied_frame = parse_payload[10];
        end
    endtask

    task announcement_received;
        integer group;
        integer camera;
        reg [47:0] stamp;
        reg        format_ok;
        begin
            announcements = announcements + 1;
            record_payload("frame");
            group = parse_payload[0];
            format_ok = parse_length == 28 && parse_payload[1] == 8'h0F && parse_payload[2][7:5] == 3'd0;
            if (format_ok && group < strobe_groups && group < 1024) begin
                announced[group] = announced[group] + 1;
                last_announced_group = group;
                if (parse_payload[2][3:0] != group_duplicates[group]) format_ok = 1'b0;
                for (camera = 0; camera < 4; camera = camera + 1) begin
                    stamp = payload_stamp(4 + 6 * camera);
                    note_stamp(strobe_time[4 * group + camera], stamp);
                end
            end else
                format_ok = 1'b0;
            if (!format_ok) begin
                announcement_errors = announcement_errors + 1;
                $display("  frame announcement at %0.3f us: length %0d, frame %0d of %0d groups, mask %h, status %h",
                         $realtime / 1000.0, parse_length, group, strobe_groups, parse_payload[1], parse_payload[2]);
            end
        end
    endtask

    task log_data_received;
        reg [31:0] offset;
        begin
            log_data_messages = log_data_messages + 1;
            log_data_bytes = log_data_bytes + parse_length - 4;
            offset = {parse_payload[0], parse_payload[1], parse_payload[2], parse_payload[3]};
            if (!log_in_dump) begin
                log_in_dump = 1'b1;
                log_next_offset = 32'd0;
            end
            if (offset != log_next_offset || parse_length < 5 || parse_length[1:0] != 2'd0) begin
                log_offset_errors = log_offset_errors + 1;
                $display("  log data at %0.3f us: offset %0d length %0d, expected offset %0d", $realtime / 1000.0,
                         offset, parse_length, log_next_offset);
            end
            log_next_offset = offset + parse_length - 4;
            record_payload("logdata");
        end
    endtask

    task log_status_received;
        begin
            log_status_messages = log_status_messages + 1;
            log_last_status = parse_payload[0];
            log_last_offset = {parse_payload[1], parse_payload[2], parse_payload[3], parse_payload[4]};
            if (parse_length != 5) unexpected_types = unexpected_types + 1;
            if (!log_in_dump) log_next_offset = 32'd0;
            // complete: the end of the data sent; aborted or overrun: the end of
            // the last message queued, which may be the one cut on the link
            if ((log_last_status == 8'd0 && log_last_offset != log_next_offset)
                || (log_last_status != 8'd0 && (log_last_offset < log_next_offset
                                                || log_last_offset > log_next_offset + 496))) begin
                log_offset_errors = log_offset_errors + 1;
                $display("  log status %0d at %0.3f us: offset %0d after data up to %0d", log_last_status,
                         $realtime / 1000.0, log_last_offset, log_next_offset);
            end
            log_in_dump = 1'b0;
            record_payload("logstatus");
            $display("  log status %0d, ring offset %0d at %0.3f us", log_last_status,
                     log_last_offset, $realtime / 1000.0);
        end
    endtask

    task frame_done;
        reg ok;
        reg aborted;
        begin
            ok = (~parse_crc) === parse_received_crc;
            aborted = parse_crc === parse_received_crc;
            if (^{parse_crc, parse_received_crc} === 1'bx) begin
                frames_unknown = frames_unknown + 1;
                ok = 1'b0;
                aborted = 1'b0;
                $display("  engine frame at %0.3f us: type %h with unknown bits", $realtime / 1000.0, parse_type);
            end
            last_frame_time = $realtime;
            if (have_sequence && parse_sequence != last_sequence + 8'd1) begin
                if (parse_sequence == 8'd0 && allow_sequence_restart > 0) begin
                    sequence_restarts = sequence_restarts + 1;
                    allow_sequence_restart = allow_sequence_restart - 1;
                    first_restart_time = $realtime;
                end else begin
                    sequence_errors = sequence_errors + 1;
                    $display("  engine frame at %0.3f us: sequence %0d after %0d", $realtime / 1000.0,
                             parse_sequence, last_sequence);
                end
            end
            have_sequence = 1'b1;
            last_sequence = parse_sequence;
            if (aborted) begin
                // a frame ended early by its sender: zero bytes and the inverted CRC
                frames_aborted = frames_aborted + 1;
                case (parse_type)
                    8'h81: aborted_poses = aborted_poses + 1;
                    8'h82: aborted_announcements = aborted_announcements + 1;
                    8'h84, 8'h85: aborted_log = aborted_log + 1;
                    default: ;
                endcase
                if (parse_length > 0 && parse_payload[parse_length - 1] != 8'd0)
                    aborted_unzeroed = aborted_unzeroed + 1;
                if (record_fd != 0) $fdisplay(record_fd, "aborted %0.3f %h", $realtime, parse_type);
                $display("  engine frame at %0.3f us: type %h length %0d ended early (inverted CRC)",
                         $realtime / 1000.0, parse_type, parse_length);
            end else if (!ok) begin
                if (frames_unknown == 0 || ^{parse_crc, parse_received_crc} !== 1'bx)
                    frames_bad_crc = frames_bad_crc + 1;
                $display("  engine frame at %0.3f us: type %h length %0d CRC %h, expected %h",
                         $realtime / 1000.0, parse_type, parse_length, parse_received_crc, ~parse_crc);
            end else begin
                frames_good = frames_good + 1;
                case (parse_type)
                    8'h81: pose_received;
                    8'h82: announcement_received;
                    8'h83: begin
                        responses = responses + 1;
                        response_count[parse_payload[0]] = response_count[parse_payload[0]] + 1;
                        response_status[parse_payload[0]] = parse_payload[1];
                        response_address[parse_payload[0]] = {parse_payload[2], parse_payload[3]};
                        response_data[parse_payload[0]] = {parse_payload[4], parse_payload[5],
                                                           parse_payload[6], parse_payload[7]};
                        response_sequence[parse_payload[0]] = parse_sequence;
                        response_time[parse_payload[0]] = $realtime;
                        if (parse_length != 8) unexpected_types = unexpected_types + 1;
                    end
                    8'h84: log_data_received;
                    8'h85: log_status_received;
                    default: begin
                        unexpected_types = unexpected_types + 1;
                        $display("  engine frame of unexpected type %h at %0.3f us", parse_type,
                                 $realtime / 1000.0);
                    end
                endcase
            end
        end
    endtask

    task engine_byte(input [7:0] data);
        begin
            engine_bytes = engine_bytes + 1;
            case (parse_state)
                0: if (data == 8'hD5) parse_state = 1;
                1: parse_state = data == 8'h3C ? 2 : (data == 8'hD5 ? 1 : 0);
                2: begin
                    parse_type = data;
                    parse_crc = crc_step(32'hFFFFFFFF, data);
                    parse_state = 3;
                end
                3: begin
                    parse_length[15:8] = data;
                    parse_crc = crc_step(parse_crc, data);
                    parse_state = 4;
                end
                4: begin
                    parse_length = {16'd0, parse_length[15:8], data};
                    parse_crc = crc_step(parse_crc, data);
                    parse_state = 5;
                end
                5: begin
                    parse_sequence = data;
                    parse_crc = crc_step(parse_crc, data);
                    parse_count = 0;
                    if (parse_length > 500) begin
                        frames_bad_length = frames_bad_length + 1;
                        $display("  engine frame at %0.3f us: length %0d", $realtime / 1000.0, parse_length);
                        parse_state = 0;
                    end else
                        parse_state = parse_length == 0 ? 7 : 6;
                end
                6: begin
                    parse_payload[parse_count] = data;
                    parse_crc = crc_step(parse_crc, data);
                    parse_count = parse_count + 1;
                    if (parse_count == parse_length) begin
                        parse_count = 0;
                        parse_state = 7;
                    end
                end
                default: begin
                    parse_received_crc[8 * parse_count +: 8] = data;
                    parse_count = parse_count + 1;
                    if (parse_count == 4) begin
                        frame_done;
                        parse_state = 0;
                    end
                end
            endcase
        end
    endtask

    always @(link_tx_clk) begin : engine_receive
        reg [7:0] candidate;
        if (link_tx_clk === 1'b0 || link_tx_clk === 1'b1) begin
            if (^link_tx_data === 1'bx) begin
                engine_unknown_bits = engine_unknown_bits + 1;
                if (engine_unknown_bits < 4)
                    $display("  engine TX data unknown at %0.3f us", $realtime / 1000.0);
            end
            engine_shift0 = {engine_shift0[2:0], link_tx_data[0]};
            engine_shift1 = {engine_shift1[2:0], link_tx_data[1]};
            engine_phase = (engine_phase + 1) % 4;
            candidate = {engine_shift0, engine_shift1};
            if (engine_lock_phase < 0) begin
                if (candidate === 8'hC5)
                    engine_idle_run[engine_phase] = engine_idle_run[engine_phase] + 1;
                else
                    engine_idle_run[engine_phase] = 0;
                if (engine_idle_run[engine_phase] == 16) begin
                    engine_lock_phase = engine_phase;
                    engine_locks = engine_locks + 1;
                end
            end else if (engine_phase == engine_lock_phase)
                engine_byte(candidate);
        end
    end

    // ------------------------------------------------------------------
    // Register access over the link

    reg  [7:0] next_tag = 8'd1;
    reg  [7:0] last_status;
    reg [31:0] last_data;
    reg [15:0] last_address;
    reg  [7:0] last_response_sequence;
    reg        last_answered;
    integer    sent_end [0:255];

    function [7:0] new_tag(input integer dummy);
        begin
            new_tag = next_tag;
            next_tag = next_tag == 8'd255 ? 8'd1 : next_tag + 8'd1;
            response_count[new_tag] = 0;
        end
    endfunction

    // queue a register request without waiting
    task register_post(input [7:0] tag, input [7:0] operation, input [15:0] address, input [31:0] data,
                       input corrupt);
        integer end_index;
        begin
            frame_payload[0] = tag;
            frame_payload[1] = operation;
            frame_payload[2] = address[15:8];
            frame_payload[3] = address[7:0];
            frame_payload[4] = data[31:24];
            frame_payload[5] = data[23:16];
            frame_payload[6] = data[15:8];
            frame_payload[7] = data[7:0];
            host_send(8'h03, 8, corrupt, end_index);
            sent_end[tag] = end_index;
        end
    endtask

    task wait_response(input [7:0] tag, input integer limit_ns);
        integer waited;
        begin
            waited = 0;
            while (response_count[tag] == 0 && waited < limit_ns) begin
                #20.0;
                waited = waited + 20;
            end
            last_answered = response_count[tag] != 0;
            last_status = response_status[tag];
            last_address = response_address[tag];
            last_data = response_data[tag];
            last_response_sequence = response_sequence[tag];
        end
    endtask

    task register_tagged(input [7:0] tag, input [7:0] operation, input [15:0] address, input [31:0] data);
        begin
            response_count[tag] = 0;
            register_post(tag, operation, address, data, 1'b0);
            wait_response(tag, 100000);
            if (!last_answered) begin
                $sformat(text, "no response to tag %0d (operation %0d, address %h)", tag, operation, address);
                check(0, text);
            end
        end
    endtask

    task register_read(input [15:0] address, output [31:0] data);
        begin
            register_tagged(new_tag(0), 8'd0, address, 32'd0);
            if (last_answered) begin
                $sformat(text, "read %h: status %0d, address %h", address, last_status, last_address);
                check(last_status == 8'd0 && last_address == address, text);
            end
            data = last_data;
        end
    endtask

    task register_write(input [15:0] address, input [31:0] data);
        begin
            register_tagged(new_tag(0), 8'd1, address, data);
            if (last_answered) begin
                $sformat(text, "write %h: status %0d, address %h", address, last_status, last_address);
                check(last_status == 8'd0 && last_address == address, text);
            end
        end
    endtask

    task expect_read(input [15:0] address, input [31:0] expected, input [8*48-1:0] what);
        reg [31:0] value;
        begin
            register_read(address, value);
            $sformat(text, "%0s (%h) reads %h, expected %h", what, address, value, expected);
            check(value == expected, text);
        end
    endtask

    // ------------------------------------------------------------------
    // Sensors: IMU data-ready, camera strobes

    integer drdy_enable = 0;
    integer strobe_enable = 0;
    integer strobe_duplicates = 0;

    // IMU data: before the motion starts the rest counts with a little noise,
    // then the counts of the motion table, one entry a data-ready period
    reg [111:0] imu_table [0:4095];
    integer     imu_table_size = 0;
    reg [111:0] imu_rest = 112'd0;
    reg  [35:0] motion_weight = 36'd0;
    real        motion_start = -1.0;
    integer     motion_group = -1;
    integer     motion_frames = 0;
    integer     motion_overruns = 0;
    integer     group_offset_ns [0:255];
    real        strobe_offset_ns = 124000.0;

    function [15:0] jitter(input [15:0] count);
        jitter = count + $random(seed) % 5;
    endfunction

    initial begin : data_ready
        integer     step;
        reg [111:0] data;
        #1000.0;
        forever begin
            #(drdy_period_ns - 2000.0);
            if (drdy_enable) begin
                if (imu_table_size == 0)
                    data = {$random(seed), $random(seed), $random(seed), $random(seed)};
                else if (motion_start >= 0.0 && $realtime > motion_start - 1.0) begin
                    step = ($realtime - motion_start) / drdy_period_ns;
                    if (step >= imu_table_size) begin
                        step = imu_table_size - 1;
                        motion_overruns = motion_overruns + 1;
                    end
                    data = imu_table[step];
                end else begin
                    data = {imu_rest[111:96], jitter(imu_rest[95:80]), jitter(imu_rest[79:64]),
                            jitter(imu_rest[63:48]), jitter(imu_rest[47:32]), jitter(imu_rest[31:16]),
                            jitter(imu_rest[15:0])};
                    data[111:96] = imu_rest[111:96] + {$random(seed)} % 64;
                end
                imu.data = data;
                drdy_time[drdy_edges % 4096] = $realtime;
                if (record_fd != 0) $fdisplay(record_fd, "drdy %0d %0.3f %h", drdy_edges, $realtime, data);
                imu_drdy = 1'b1;
                drdy_edges = drdy_edges + 1;
            end
            #2000.0;
            imu_drdy = 1'b0;
        end
    end

    // Four cameras a few microseconds apart on a grid of the frame period,
    // and every third frame a duplicate of camera 2 inside the window. The
    // offset into the period is 1 us after a data-ready edge for the motion
    // frames that ask for it.
    initial begin : strobes
        integer camera;
        integer grid;
        integer relative;
        integer group;
        real    offset;
        grid = 1;
        forever begin
            offset = strobe_offset_ns;
            relative = strobe_groups - motion_group;
            if (motion_group >= 0 && relative >= 0 && relative < motion_frames)
                offset = group_offset_ns[relative];
            if (grid * 1.0 * frame_period_ns + offset > $realtime)
                #(grid * 1.0 * frame_period_ns + offset - $realtime);
            if (strobe_enable) begin
                group = strobe_groups % 1024;
                strobe_started = strobe_groups;
                for (camera = 0; camera < 4; camera = camera + 1) begin
                    strobe_time[4 * group + camera] = $realtime;
                    cam_strobe[camera] = 1'b1;
                    #500.0;
                    cam_strobe[camera] = 1'b0;
                    if (camera < 3) #(1000.0 + {$random(seed)} % 3000);
                end
                group_duplicates[group] = 4'd0;
                if (strobe_groups % 3 == 2) begin
                    #(1000.0 + {$random(seed)} % 3000);
                    cam_strobe[2] = 1'b1;
                    #500.0;
                    cam_strobe[2] = 1'b0;
                    strobe_duplicates = strobe_duplicates + 1;
                    group_duplicates[group] = 4'd1;
                end
                if (record_fd != 0)
                    $fdisplay(record_fd, "group %0d %0d %0.3f %0.3f %0.3f %0.3f", strobe_groups,
                              group_duplicates[group], strobe_time[4 * group], strobe_time[4 * group + 1],
                              strobe_time[4 * group + 2], strobe_time[4 * group + 3]);
                strobe_groups = strobe_groups + 1;
            end
            grid = grid + 1;
        end
    end

    // ------------------------------------------------------------------
    // Host observations and batches of the motion frames. Each frame's
    // observations go out once its announcement has arrived, so that they
    // carry its frame id, and its batches at their delay after the strobe.

    reg  [87:0] observation_word [0:1023];
    reg  [31:0] batch_word [0:1023];
    integer     batches_sent = 0;
    real        batch_sent_time [0:63];
    integer     batch_end_index [0:63];
    integer     observation_end_index [0:255];
    integer     observation_delay_ns [0:255];
    integer     batch_sent_frame [0:63];
    integer     batch_sent_corrupt [0:63];

    initial begin : host_tracks
        integer relative;
        integer group;
        integer index;
        integer entry;
        integer count;
        integer end_index;
        integer last_end;
        real    send_time;
        relative = 0;
        forever begin
            // a frame with an observation delay is not announced first: its
            // observations go out that long after its first strobe
            while (motion_group < 0 || relative >= motion_frames
                   || (observation_delay_ns[relative] == 0 && last_announced_group < motion_group + relative)
                   || (observation_delay_ns[relative] != 0 && strobe_started < motion_group + relative))
                #(observation_delay_ns[relative % 256] != 0 ? 100.0 : 1000.0);
            group = motion_group + relative;
            if (observation_delay_ns[relative] != 0) begin
                send_time = strobe_time[4 * (group % 1024)] + observation_delay_ns[relative];
                if (send_time > $realtime) #(send_time - $realtime);
            end
            last_end = -1;
            for (index = 0; index < 1024 && observation_word[index] !== {88{1'b1}}; index = index + 1)
                if (observation_word[index][63:56] == relative) begin
                    // bit 87 marks an observation sent with a corrupted CRC
                    for (entry = 0; entry < 11; entry = entry + 1)
                        frame_payload[entry] = observation_word[index][87 - 8 * entry -: 8];
                    frame_payload[0][7] = 1'b0;
                    frame_payload[3] = group % 256;
                    host_send(8'h01, 11, observation_word[index][87], end_index);
                    if (!observation_word[index][87]) last_end = end_index;
                    if (record_fd != 0)
                        $fdisplay(record_fd, "%0s %0.3f %h%h%h%h%h%h%h%h%h%h%h",
                                  observation_word[index][87] ? "badobs" : "obs", $realtime, frame_payload[0],
                                  frame_payload[1], frame_payload[2], frame_payload[3], frame_payload[4],
                                  frame_payload[5], frame_payload[6], frame_payload[7], frame_payload[8],
                                  frame_payload[9], frame_payload[10]);
                end
            observation_end_index[relative] = last_end;
            index = 0;
            while (batch_word[index] !== 32'hFFFF_FFFF && index < 1000) begin
                count = batch_word[index][15:0];
                if (batch_word[index][31:24] == relative) begin
                    send_time = strobe_time[4 * (group % 1024)] + batch_word[index + 1];
                    if (send_time > $realtime) #(send_time - $realtime);
                    frame_payload[0] = group % 256;
                    frame_payload[1] = count;
                    for (entry = 0; entry < count; entry = entry + 1) begin
                        frame_payload[2 + 3 * entry] = batch_word[index + 2 + entry][31:24];
                        frame_payload[3 + 3 * entry] = batch_word[index + 2 + entry][23:16];
                        frame_payload[4 + 3 * entry] = batch_word[index + 2 + entry][15:8];
                    end
                    host_send(8'h02, 2 + 3 * count, batch_word[index][16 +: 8] != 0, end_index);
                    batch_sent_time[batches_sent % 64] = $realtime;
                    batch_end_index[batches_sent % 64] = end_index;
                    batch_sent_frame[batches_sent % 64] = group;
                    batch_sent_corrupt[batches_sent % 64] = batch_word[index][16 +: 8] != 0;
                    batches_sent = batches_sent + 1;
                    if (record_fd != 0) begin
                        $fwrite(record_fd, "batch %0.3f %0d ", $realtime, batch_word[index][16 +: 8] != 0);
                        for (entry = 0; entry < 2 + 3 * count; entry = entry + 1)
                            $fwrite(record_fd, "%h", frame_payload[entry]);
                        $fwrite(record_fd, "\n");
                    end
                end
                index = index + 2 + count;
            end
            relative = relative + 1;
        end
    end

    // stimulus tables from the scenario generator
    initial begin : stimulus
        integer index;
        reg [35:0] sizes [0:4];
        for (index = 0; index < 1024; index = index + 1) begin
            observation_word[index] = {88{1'b1}};
            batch_word[index] = 32'hFFFF_FFFF;
        end
        for (index = 0; index < 5; index = index + 1) sizes[index] = 36'd0;
        for (index = 0; index < 256; index = index + 1) begin
            observation_delay_ns[index] = 0;
            observation_end_index[index] = -1;
        end
        if ($value$plusargs("stimulus=%s", stimulus_path)) begin
            $readmemh({stimulus_path, "/sizes.hex"}, sizes);
            imu_table_size = sizes[0];
            motion_frames = sizes[1];
            $readmemh({stimulus_path, "/imu.hex"}, imu_table);
            imu_rest = imu_table[imu_table_size];
            motion_weight = sizes[4];
            $readmemh({stimulus_path, "/offsets.hex"}, group_offset_ns);
            $readmemh({stimulus_path, "/early.hex"}, observation_delay_ns);
            if (sizes[2] != 0) $readmemh({stimulus_path, "/observations.hex"}, observation_word);
            if (sizes[3] != 0) $readmemh({stimulus_path, "/batches.hex"}, batch_word);
        end
        if ($value$plusargs("record=%s", record_path)) begin
            record_fd = $fopen(record_path, "w");
            if (record_fd == 0) $display("  cannot open %0s", record_path);
        end
    end

    // ------------------------------------------------------------------
    // HyperRAM pins

    integer hram_transactions = 0;
    integer hram_reset_pulses = 0;
    real    hram_reset_fall_time = 0.0;
    real    hram_reset_rise_time = 0.0;

    always @(negedge hram_cs_n) hram_transactions = hram_transactions + 1;
    always @(negedge hram_reset_n) begin
        hram_reset_pulses = hram_reset_pulses + 1;
        hram_reset_fall_time = $realtime;
    end
    always @(posedge hram_reset_n) hram_reset_rise_time = $realtime;

    // ------------------------------------------------------------------
    // Transfers at the ports of the seven FIFOs while the other side is in
    // reset. These are the only signals read from inside the design.

    crossing_watch #(.NAME("rx_to_core_fifo")) rx_to_core_watch (
        .wr_clk(dut.rx_to_core_fifo.wr_clk), .wr_rst(dut.rx_to_core_fifo.wr_rst),
        .wr_valid(dut.rx_to_core_fifo.wr_valid), .wr_ready(dut.rx_to_core_fifo.wr_ready),
        .rd_clk(dut.rx_to_core_fifo.rd_clk), .rd_rst(dut.rx_to_core_fifo.rd_rst),
        .rd_valid(dut.rx_to_core_fifo.rd_valid), .rd_ready(dut.rx_to_core_fifo.rd_ready)
    );

    crossing_watch #(.NAME("pose_fifo")) pose_watch (
        .wr_clk(dut.pose_fifo.wr_clk), .wr_rst(dut.pose_fifo.wr_rst),
        .wr_valid(dut.pose_fifo.wr_valid), .wr_ready(dut.pose_fifo.wr_ready),
        .rd_clk(dut.pose_fifo.rd_clk), .rd_rst(dut.pose_fifo.rd_rst),
        .rd_valid(dut.pose_fifo.rd_valid), .rd_ready(dut.pose_fifo.rd_ready)
    );

    crossing_watch #(.NAME("frame_fifo")) frame_watch (
        .wr_clk(dut.frame_fifo.wr_clk), .wr_rst(dut.frame_fifo.wr_rst),
        .wr_valid(dut.frame_fifo.wr_valid), .wr_ready(dut.frame_fifo.wr_ready),
        .rd_clk(dut.frame_fifo.rd_clk), .rd_rst(dut.frame_fifo.rd_rst),
        .rd_valid(dut.frame_fifo.rd_valid), .rd_ready(dut.frame_fifo.rd_ready)
    );

    crossing_watch #(.NAME("response_fifo")) response_watch (
        .wr_clk(dut.response_fifo.wr_clk), .wr_rst(dut.response_fifo.wr_rst),
        .wr_valid(dut.response_fifo.wr_valid), .wr_ready(dut.response_fifo.wr_ready),
        .rd_clk(dut.response_fifo.rd_clk), .rd_rst(dut.response_fifo.rd_rst),
        .rd_valid(dut.response_fifo.rd_valid), .rd_ready(dut.response_fifo.rd_ready)
    );

    crossing_watch #(.NAME("log_fifo")) log_watch (
        .wr_clk(dut.log_fifo.wr_clk), .wr_rst(dut.log_fifo.wr_rst),
        .wr_valid(dut.log_fifo.wr_valid), .wr_ready(dut.log_fifo.wr_ready),
        .rd_clk(dut.log_fifo.rd_clk), .rd_rst(dut.log_fifo.rd_rst),
        .rd_valid(dut.log_fifo.rd_valid), .rd_ready(dut.log_fifo.rd_ready)
    );

    crossing_watch #(.NAME("ctrl_to_core_fifo")) ctrl_to_core_watch (
        .wr_clk(dut.ctrl_to_core_fifo.wr_clk), .wr_rst(dut.ctrl_to_core_fifo.wr_rst),
        .wr_valid(dut.ctrl_to_core_fifo.wr_valid), .wr_ready(dut.ctrl_to_core_fifo.wr_ready),
        .rd_clk(dut.ctrl_to_core_fifo.rd_clk), .rd_rst(dut.ctrl_to_core_fifo.rd_rst),
        .rd_valid(dut.ctrl_to_core_fifo.rd_valid), .rd_ready(dut.ctrl_to_core_fifo.rd_ready)
    );

    crossing_watch #(.NAME("core_to_hram_fifo")) core_to_hram_watch (
        .wr_clk(dut.core_to_hram_fifo.wr_clk), .wr_rst(dut.core_to_hram_fifo.wr_rst),
        .wr_valid(dut.core_to_hram_fifo.wr_valid), .wr_ready(dut.core_to_hram_fifo.wr_ready),
        .rd_clk(dut.core_to_hram_fifo.rd_clk), .rd_rst(dut.core_to_hram_fifo.rd_rst),
        .rd_valid(dut.core_to_hram_fifo.rd_valid), .rd_ready(dut.core_to_hram_fifo.rd_ready)
    );

    // words written while the read side was in reset and read while the
    // write side was, over all seven FIFOs
    function integer words_into_reset(input integer dummy);
        words_into_reset = rx_to_core_watch.writes + pose_watch.writes + frame_watch.writes
                           + response_watch.writes + log_watch.writes + ctrl_to_core_watch.writes
                           + core_to_hram_watch.writes;
    endfunction

    function integer words_out_of_reset(input integer dummy);
        words_out_of_reset = rx_to_core_watch.reads + pose_watch.reads + frame_watch.reads
                             + response_watch.reads + log_watch.reads + ctrl_to_core_watch.reads
                             + core_to_hram_watch.reads;
    endfunction

    // ------------------------------------------------------------------
    // Four-state check of the control outputs once reset_n is high and both
    // PLL models have locked. Every domain leaves reset within three of its
    // own cycles, so the check starts 200 ns after the later of the two.

    reg     four_state_armed = 1'b0;
    integer unknown_outputs = 0;
    wire    plls_locked = dut.pll_a_lock === 1'b1 && dut.pll_b_lock === 1'b1;

    always @(posedge plls_locked or posedge reset_n)
        if (plls_locked && reset_n === 1'b1) begin
            #200.0;
            four_state_armed = 1'b1;
        end

    wire [10:0] control_outputs = {imu_sclk, imu_cs_n, imu_mosi, link_tx_clk, link_tx_data,
                                   hram_ck, hram_cs_n, hram_reset_n, 2'b00};

    always @(control_outputs or four_state_armed)
        if (four_state_armed && (^control_outputs === 1'bx)) begin
            if (unknown_outputs == 0) first_unknown_time = $realtime;
            unknown_outputs = unknown_outputs + 1;
            if (unknown_outputs < 6)
                $display("  unknown control output at %0.3f us: imu_sclk %b imu_cs_n %b imu_mosi %b link_tx_clk %b link_tx_data %b hram_ck %b hram_cs_n %b hram_reset_n %b",
                         $realtime / 1000.0, imu_sclk, imu_cs_n, imu_mosi, link_tx_clk, link_tx_data,
                         hram_ck, hram_cs_n, hram_reset_n);
        end

    // ------------------------------------------------------------------
    // Cases

    `include "tb_top_cases.vh"

endmodule

// Counts the transfers of one FIFO that happen while the other side is in
// reset: a write at a write clock edge with rd_rst high, a read at a read
// clock edge with wr_rst high
module crossing_watch #(
    parameter NAME = "fifo"
) (
    input wr_clk,
    input wr_rst,
    input wr_valid,
    input wr_ready,
    input rd_clk,
    input rd_rst,
    input rd_valid,
    input rd_ready
);

    integer writes = 0;
    integer reads = 0;

    always @(posedge wr_clk)
        if (wr_valid === 1'b1 && wr_ready === 1'b1 && rd_rst === 1'b1) begin
            if (writes < 3)
                $display("  %0s: word written at %0.3f us while the read side is in reset", NAME, $realtime / 1000.0);
            writes = writes + 1;
        end

    always @(posedge rd_clk)
        if (rd_valid === 1'b1 && rd_ready === 1'b1 && wr_rst === 1'b1) begin
            if (reads < 3)
                $display("  %0s: word read at %0.3f us while the write side is in reset", NAME, $realtime / 1000.0);
            reads = reads + 1;
        end

endmodule
