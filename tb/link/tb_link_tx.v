`timescale 1ns / 1ps
// Testbench of link_tx with its four source FIFOs
module tb_link_tx;

    reg clk_tx = 0;
    reg clk_core = 0;
    reg clk_hram = 0;
    always #5 clk_tx = !clk_tx;
    always #5.555 clk_core = !clk_core;
    initial begin
        #3.3;
        forever #4.995 clk_hram = !clk_hram;
    end

    reg tx_rst = 1;
    reg core_rst = 1;
    reg hram_rst = 1;

    integer passed = 0;
    integer failed = 0;
    integer seed = 47;
    integer case_errors = 0;

    task check(input ok, input [8*80-1:0] what);
        if (ok !== 1'b1) begin
            case_errors = case_errors + 1;
            $display("  mismatch: %0s", what);
        end
    endtask

    task start_case;
        case_errors = 0;
    endtask

    task end_case(input [8*40-1:0] name);
        begin
            if (case_errors == 0) begin
                passed = passed + 1;
                $display("PASS %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s (%0d mismatches)", name, case_errors);
            end
        end
    endtask

    // Reference CRC-32, IEEE 802.3 reflected
    function [31:0] crc_step(input [31:0] crc_in, input [7:0] value);
        integer bit_index;
        begin
            crc_step = crc_in ^ value;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                crc_step = crc_step[0] ? (crc_step >> 1) ^ 32'hEDB88320 : crc_step >> 1;
        end
    endfunction

    // Sources and their FIFOs
    wire [3:0]   wr_valid, wr_ready, wr_flush;
    wire [143:0] wr_data;
    wire [3:0]   src_valid, src_ready, src_flush;
    wire [143:0] src_data;
    wire [7:0]   tx_byte;
    wire [31:0]  count_gray;

    tb_fifo_writer writer0 (.clk(clk_core), .rst(core_rst), .valid(wr_valid[0]), .ready(wr_ready[0]),
                          .data(wr_data[35:0]), .flush(wr_flush[0]));
    tb_fifo_writer writer1 (.clk(clk_core), .rst(core_rst), .valid(wr_valid[1]), .ready(wr_ready[1]),
                          .data(wr_data[71:36]), .flush(wr_flush[1]));
    tb_fifo_writer writer2 (.clk(clk_core), .rst(core_rst), .valid(wr_valid[2]), .ready(wr_ready[2]),
                          .data(wr_data[107:72]), .flush(wr_flush[2]));
    tb_fifo_writer writer3 (.clk(clk_hram), .rst(hram_rst), .valid(wr_valid[3]), .ready(wr_ready[3]),
                          .data(wr_data[143:108]), .flush(wr_flush[3]));

    async_fifo #(.WIDTH(36), .ADDR_BITS(5)) pose_fifo (
        .wr_clk(clk_core), .wr_rst(core_rst), .wr_halt(1'b0), .wr_valid(wr_valid[0]), .wr_ready(wr_ready[0]),
        .wr_data(wr_data[35:0]), .wr_flush(wr_flush[0]),
        .rd_clk(clk_tx), .rd_rst(tx_rst), .rd_halt(1'b0), .rd_valid(src_valid[0]), .rd_ready(src_ready[0]),
        .rd_data(src_data[35:0]), .rd_flush(src_flush[0]));
    async_fifo #(.WIDTH(36), .ADDR_BITS(4)) frame_fifo (
        .wr_clk(clk_core), .wr_rst(core_rst), .wr_halt(1'b0), .wr_valid(wr_valid[1]), .wr_ready(wr_ready[1]),
        .wr_data(wr_data[71:36]), .wr_flush(wr_flush[1]),
        .rd_clk(clk_tx), .rd_rst(tx_rst), .rd_halt(1'b0), .rd_valid(src_valid[1]), .rd_ready(src_ready[1]),
        .rd_data(src_data[71:36]), .rd_flush(src_flush[1]));
    async_fifo #(.WIDTH(36), .ADDR_BITS(4)) response_fifo (
        .wr_clk(clk_core), .wr_rst(core_rst), .wr_halt(1'b0), .wr_valid(wr_valid[2]), .wr_ready(wr_ready[2]),
        .wr_data(wr_data[107:72]), .wr_flush(wr_flush[2]),
        .rd_clk(clk_tx), .rd_rst(tx_rst), .rd_halt(1'b0), .rd_valid(src_valid[2]), .rd_ready(src_ready[2]),
        .rd_data(src_data[107:72]), .rd_flush(src_flush[2]));
    async_fifo #(.WIDTH(36), .ADDR_BITS(7)) log_fifo (
        .wr_clk(clk_hram), .wr_rst(hram_rst), .wr_halt(1'b0), .wr_valid(wr_valid[3]), .wr_ready(wr_ready[3]),
        .wr_data(wr_data[143:108]), .wr_flush(wr_flush[3]),
        .rd_clk(clk_tx), .rd_rst(tx_rst), .rd_halt(1'b0), .rd_valid(src_valid[3]), .rd_ready(src_ready[3]),
        .rd_data(src_data[143:108]), .rd_flush(src_flush[3]));

    link_tx transmitter (
        .clk(clk_tx), .rst(tx_rst),
        .src_valid(src_valid), .src_ready(src_ready), .src_data(src_data), .src_flush(src_flush),
        .tx_byte(tx_byte), .count_gray(count_gray)
    );

    function [15:0] gray_to_binary(input [15:0] gray);
        integer bit_index;
        begin
            gray_to_binary[15] = gray[15];
            for (bit_index = 14; bit_index >= 0; bit_index = bit_index - 1)
                gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
        end
    endfunction

    wire [15:0] tx_frames = gray_to_binary(count_gray[15:0]);
    wire [15:0] tx_aborts = gray_to_binary(count_gray[31:16]);
    reg  [15:0] frames_start, aborts_start;

    task snapshot;
        begin
            frames_start = tx_frames;
            aborts_start = tx_aborts;
        end
    endtask

    task check_counters(input integer frames, input integer aborts);
        reg [8*80-1:0] text;
        begin
            $sformat(text, "TX_FRAMES stepped %0d, expected %0d", tx_frames - frames_start, frames);
            check(tx_frames - frames_start == frames, text);
            $sformat(text, "TX_ABORTS stepped %0d, expected %0d", tx_aborts - aborts_start, aborts);
            check(tx_aborts - aborts_start == aborts, text);
        end
    endtask

    // Messages written so far
    reg [7:0] message_byte [0:1048575];
    integer   message_base [0:8191];
    integer   message_length [0:8191];
    reg [7:0] message_type [0:8191];
    integer   message_written [0:8191];
    integer   message_count = 0;
    integer   byte_tail = 0;

    function [7:0] random_byte(input integer dummy);
        begin
            random_byte = $random(seed);
            if (random_byte == 8'h00) random_byte = 8'h5A;
        end
    endfunction

    // Queue one message on its source, with words payload words (-1 for the natural count)
    task queue_message(input integer source, input [7:0] type_byte, input integer length,
                       input integer header_length, input integer words, output integer id);
        integer index, word_count;
        reg [35:0] word;
        begin
            id = message_count;
            message_base[id] = byte_tail;
            message_length[id] = length;
            message_type[id] = type_byte;
            message_written[id] = $time;
            for (index = 0; index < length + 4; index = index + 1)
                message_byte[byte_tail + index] = random_byte(0);
            byte_tail = byte_tail + length + 4;
            message_count = message_count + 1;
            word_count = words >= 0 ? words : (length + 3) / 4;
            word = {1'b1, words < 0 && word_count == 0, 2'b00, type_byte, 8'h00, header_length[15:0]};
            push_word(source, word);
            for (index = 0; index < word_count; index = index + 1) begin
                word = {1'b0, index == word_count - 1, 2'b00,
                        message_byte[message_base[id] + 4 * index],
                        message_byte[message_base[id] + 4 * index + 1],
                        message_byte[message_base[id] + 4 * index + 2],
                        message_byte[message_base[id] + 4 * index + 3]};
                push_word(source, word);
            end
        end
    endtask

    task push_word(input integer source, input [35:0] word);
        case (source)
            0: writer0.push(word);
            1: writer1.push(word);
            2: writer2.push(word);
            default: writer3.push(word);
        endcase
    endtask

    function integer natural_length(input [7:0] type_byte);
        case (type_byte)
            8'h81: natural_length = 62;
            8'h82: natural_length = 28;
            8'h83: natural_length = 8;
            8'h85: natural_length = 5;
            default: natural_length = 4 + {$random(seed)} % 497;
        endcase
    endfunction

    function integer source_of(input [7:0] type_byte);
        case (type_byte)
            8'h81: source_of = 0;
            8'h82: source_of = 1;
            8'h83: source_of = 2;
            default: source_of = 3;
        endcase
    endfunction

    task queue_natural(input [7:0] type_byte, output integer id);
        integer length;
        begin
            length = natural_length(type_byte);
            queue_message(source_of(type_byte), type_byte, length, length, -1, id);
        end
    endtask

    // Line monitor: idle bytes, sync, header, payload and CRC of every frame
    localparam GOOD = 0, INVERTED = 1, BAD = 2;
    reg [7:0]  frame_byte [0:1048575];
    integer    frame_base [0:8191];
    integer    frame_length [0:8191];
    reg [7:0]  frame_type [0:8191];
    reg [7:0]  frame_sequence [0:8191];
    integer    frame_status [0:8191];
    integer    frame_start [0:8191];
    integer    frame_count = 0;
    integer    frame_byte_tail = 0;
    integer    line_errors = 0;
    integer    tx_cycle = 0;
    integer    state = 0;
    integer    position = 0;
    integer    idle_run = 1;
    reg [7:0]  expected_sequence = 0;
    reg        sequence_known = 0;
    reg [31:0] running_crc;
    reg [31:0] received_crc;
    reg        reset_seen = 0;

    task line_error(input [8*80-1:0] what);
        begin
            line_errors = line_errors + 1;
            if (line_errors < 12) $display("  line at %0t ns: %0s (byte %h)", $time, what, tx_byte);
        end
    endtask

    always @(posedge clk_tx) begin
        tx_cycle = tx_cycle + 1;
        if (tx_rst) begin
            // a cut frame is dropped by the host; idle must go out one cycle after the reset
            if (reset_seen && tx_byte !== 8'hC5) line_error("non-idle byte during the tx reset");
            reset_seen = 1;
            state = 0;
            idle_run = 1;
            expected_sequence = 0;
            sequence_known = 1;
        end else begin
            reset_seen = 0;
            case (state)
                0: begin
                    if (tx_byte == 8'hC5) idle_run = idle_run + 1;
                    else if (tx_byte == 8'hD5) begin
                        if (idle_run == 0) line_error("no idle byte between frames");
                        state = 1;
                    end else line_error("byte between frames is neither idle nor sync");
                end
                1: begin
                    if (tx_byte == 8'h3C) begin
                        state = 2;
                        frame_start[frame_count] = tx_cycle - 2;
                        frame_base[frame_count] = frame_byte_tail;
                        running_crc = 32'hFFFFFFFF;
                    end else begin
                        line_error("second sync byte");
                        state = 0;
                    end
                end
                2: begin
                    frame_type[frame_count] = tx_byte;
                    running_crc = crc_step(running_crc, tx_byte);
                    state = 3;
                end
                3: begin
                    frame_length[frame_count] = tx_byte << 8;
                    running_crc = crc_step(running_crc, tx_byte);
                    state = 4;
                end
                4: begin
                    frame_length[frame_count] = frame_length[frame_count] | tx_byte;
                    running_crc = crc_step(running_crc, tx_byte);
                    if (frame_length[frame_count] > 500) line_error("frame longer than 500 bytes");
                    state = 5;
                end
                5: begin
                    frame_sequence[frame_count] = tx_byte;
                    running_crc = crc_step(running_crc, tx_byte);
                    if (sequence_known && tx_byte != expected_sequence) line_error("sequence number");
                    expected_sequence = tx_byte + 1;
                    sequence_known = 1;
                    position = 0;
                    state = frame_length[frame_count] == 0 ? 7 : 6;
                end
                6: begin
                    frame_byte[frame_byte_tail] = tx_byte;
                    frame_byte_tail = frame_byte_tail + 1;
                    running_crc = crc_step(running_crc, tx_byte);
                    position = position + 1;
                    if (position == frame_length[frame_count]) begin
                        position = 0;
                        state = 7;
                    end
                end
                7: begin
                    received_crc[8 * position +: 8] = tx_byte;
                    position = position + 1;
                    if (position == 4) begin
                        if (received_crc == ~running_crc) frame_status[frame_count] = GOOD;
                        else if (received_crc == running_crc) frame_status[frame_count] = INVERTED;
                        else begin
                            frame_status[frame_count] = BAD;
                            line_error("CRC neither good nor inverted");
                        end
                        frame_count = frame_count + 1;
                        idle_run = 0;
                        state = 0;
                    end
                end
            endcase
        end
    end

    // compare frame f with message m: good and whole, or cut (prefix, zeros, inverted CRC)
    localparam WHOLE = 0, CUT = 1, WHOLE_OR_CUT = 2;
    task check_frame(input integer f, input integer m, input integer outcome, input [8*40-1:0] what);
        integer index, prefix, length;
        reg [8*80-1:0] text;
        begin
            length = message_length[m];
            if (f >= frame_count) begin
                $sformat(text, "%0s: frame missing", what);
                check(0, text);
            end else begin
                prefix = 0;
                while (prefix < length && prefix < frame_length[f]
                       && frame_byte[frame_base[f] + prefix] == message_byte[message_base[m] + prefix])
                    prefix = prefix + 1;
                for (index = prefix; index < frame_length[f]; index = index + 1)
                    if (frame_byte[frame_base[f] + index] != 8'h00) prefix = -1;
                $sformat(text, "%0s: type %h length %0d, expected %h length %0d", what,
                         frame_type[f], frame_length[f], message_type[m], length);
                check(frame_type[f] == message_type[m] && frame_length[f] == length, text);
                if (frame_status[f] == GOOD) begin
                    $sformat(text, "%0s: good frame differs from its message at byte %0d", what, prefix);
                    check(outcome != CUT && prefix == length, text);
                end else begin
                    $sformat(text, "%0s: frame cut after %0d bytes, status %0d", what, prefix, frame_status[f]);
                    check(outcome != WHOLE && frame_status[f] == INVERTED && prefix >= 0 && prefix < length, text);
                end
            end
        end
    endtask

    // wait until the line has been idle for a while
    task wait_quiet(input integer limit);
        integer cycles, quiet;
        begin
            cycles = 0;
            quiet = 0;
            while (quiet < 40 && cycles < limit) begin
                @(posedge clk_tx);
                cycles = cycles + 1;
                quiet = (state == 0 && tx_byte == 8'hC5 && src_valid == 0) ? quiet + 1 : 0;
            end
            check(cycles < limit, "line did not go quiet");
        end
    endtask

    task wait_frame_start(input [7:0] type_byte, input integer limit);
        integer cycles;
        begin
            cycles = 0;
            while (!(state == 2 && tx_byte == type_byte) && cycles < limit) begin
                @(posedge clk_tx);
                cycles = cycles + 1;
            end
            check(cycles < limit, "frame did not start");
        end
    endtask

    integer id, first_frame, phase, index, count, cycles, latency;
    integer order [0:7];
    integer frame_index;
    integer source_ids [0:3][0:511];
    integer source_queued [0:3];
    integer source_seen [0:3];
    reg [31:0] reference;
    reg [8*80-1:0] text;
    reg [8*40-1:0] name;

    initial begin
        // Reference CRC of the check string
        start_case;
        reference = 32'hFFFFFFFF;
        reference = crc_step(reference, "1");
        reference = crc_step(reference, "2");
        reference = crc_step(reference, "3");
        reference = crc_step(reference, "4");
        reference = crc_step(reference, "5");
        reference = crc_step(reference, "6");
        reference = crc_step(reference, "7");
        reference = crc_step(reference, "8");
        reference = crc_step(reference, "9");
        check(~reference == 32'hCBF43926, "reference CRC of 123456789");
        end_case("crc_reference");

        repeat (6) @(posedge clk_core);
        #1 core_rst = 0;
        hram_rst = 0;
        tx_rst = 0;
        repeat (30) @(posedge clk_tx);

        // Every engine message type, sources offered at random times
        start_case;
        snapshot;
        first_frame = frame_count;
        for (index = 0; index < 4; index = index + 1) begin
            source_queued[index] = 0;
            source_seen[index] = 0;
        end
        for (index = 0; index < 320; index = index + 1) begin
            case ({$random(seed)} % 6)
                0, 1: phase = 8'h81;
                2: phase = 8'h82;
                3: phase = 8'h83;
                4: phase = 8'h84;
                default: phase = 8'h85;
            endcase
            queue_natural(phase, id);
            source_ids[source_of(phase)][source_queued[source_of(phase)]] = id;
            source_queued[source_of(phase)] = source_queued[source_of(phase)] + 1;
            repeat ({$random(seed)} % 40) @(posedge clk_core);
            if (phase == 8'h84) repeat (100) @(posedge clk_core);
        end
        wait_quiet(400000);
        for (frame_index = first_frame; frame_index < frame_count; frame_index = frame_index + 1) begin
            phase = source_of(frame_type[frame_index]);
            if (source_seen[phase] < source_queued[phase])
                check_frame(frame_index, source_ids[phase][source_seen[phase]], WHOLE, "message");
            source_seen[phase] = source_seen[phase] + 1;
        end
        for (index = 0; index < 4; index = index + 1) begin
            $sformat(text, "source %0d: %0d frames sent of %0d messages", index, source_seen[index], source_queued[index]);
            check(source_seen[index] == source_queued[index], text);
        end
        check(line_errors == 0, "line errors");
        check_counters(320, 0);
        end_case("every_message_type");

        // Poses first: a pose queued during a 510-byte log frame waits for that frame only
        start_case;
        line_errors = 0;
        snapshot;
        for (phase = 0; phase < 4; phase = phase + 1) begin
            first_frame = frame_count;
            queue_message(3, 8'h84, 500, 500, -1, order[0]);
            queue_message(3, 8'h84, 500, 500, -1, order[1]);
            wait_frame_start(8'h84, 2000);
            repeat (40 + 100 * phase) @(posedge clk_tx);
            @(posedge clk_core);
            queue_message(2, 8'h83, 8, 8, -1, order[4]);
            queue_message(1, 8'h82, 28, 28, -1, order[3]);
            queue_message(0, 8'h81, 62, 62, -1, order[2]);
            latency = $time;
            wait_quiet(20000);
            check_frame(first_frame, order[0], WHOLE, "log frame in flight");
            check_frame(first_frame + 1, order[2], WHOLE, "pose");
            check_frame(first_frame + 2, order[3], WHOLE, "frame announcement");
            check_frame(first_frame + 3, order[4], WHOLE, "response");
            check_frame(first_frame + 4, order[1], WHOLE, "second log frame");
            latency = (frame_start[first_frame + 1] * 10 - latency) / 10;
            $sformat(text, "pose waited %0d cycles, limit 510 + 1 + 8", latency);
            check(latency <= 519, text);
            if (phase == 0) $display("  pose waited %0d tx cycles behind the log frame", latency);
        end
        check(line_errors == 0, "line errors");
        check_counters(20, 0);
        end_case("pose_first");

        // Idle bytes between frames with every source always ready
        start_case;
        line_errors = 0;
        snapshot;
        first_frame = frame_count;
        for (index = 0; index < 8; index = index + 1) begin
            queue_message(0, 8'h81, 62, 62, -1, id);
            queue_message(1, 8'h82, 28, 28, -1, id);
            queue_message(2, 8'h83, 8, 8, -1, id);
            queue_message(3, 8'h85, 5, 5, -1, id);
        end
        wait_quiet(20000);
        count = 0;
        for (frame_index = first_frame + 1; frame_index < frame_count; frame_index = frame_index + 1) begin
            cycles = frame_start[frame_index] - (frame_start[frame_index - 1] + 10 + frame_length[frame_index - 1]);
            if (cycles < 1 || cycles > count) count = cycles;
        end
        $sformat(text, "idle bytes between back-to-back frames up to %0d", count);
        check(count >= 1, text);
        $display("  %0s", text);
        check(line_errors == 0, "line errors");
        check(frame_count - first_frame == 32, "frame count");
        check_counters(32, 0);
        end_case("idle_between_frames");

        // Log FIFO flushed by an hram reset in mid-frame
        start_case;
        line_errors = 0;
        snapshot;
        first_frame = frame_count;
        queue_message(3, 8'h84, 500, 500, -1, order[0]);
        wait_frame_start(8'h84, 2000);
        repeat (50) @(posedge clk_tx);
        @(posedge clk_hram) #1 hram_rst = 1;
        repeat (6) @(posedge clk_hram);
        #1 hram_rst = 0;
        @(posedge clk_hram);
        queue_message(3, 8'h85, 5, 5, -1, order[1]);
        queue_message(3, 8'h84, 200, 200, -1, order[2]);
        wait_quiet(20000);
        check_frame(first_frame, order[0], CUT, "flushed log frame");
        check_frame(first_frame + 1, order[1], WHOLE, "status after the flush");
        check_frame(first_frame + 2, order[2], WHOLE, "log frame after the flush");
        check(frame_count - first_frame == 3, "frame count");
        check(line_errors == 0, "line errors");
        check_counters(3, 1);
        end_case("tx_flush_mid_frame");

        // Pose and response FIFOs flushed by a core reset in mid-frame
        start_case;
        line_errors = 0;
        snapshot;
        first_frame = frame_count;
        queue_message(0, 8'h81, 62, 62, -1, order[0]);
        queue_message(2, 8'h83, 8, 8, -1, order[1]);
        wait_frame_start(8'h81, 2000);
        repeat (12) @(posedge clk_tx);
        @(posedge clk_core) #1 core_rst = 1;
        repeat (4) @(posedge clk_core);
        #1 core_rst = 0;
        queue_message(0, 8'h81, 62, 62, -1, order[2]);
        wait_quiet(20000);
        check_frame(first_frame, order[0], CUT, "flushed pose");
        check_frame(first_frame + 1, order[2], WHOLE, "pose after the flush");
        check(frame_count - first_frame == 2, "flushed response not sent");
        check(line_errors == 0, "line errors");
        check_counters(2, 1);
        end_case("core_flush_mid_frame");

        // Underrun: header alone, payload words much later
        start_case;
        line_errors = 0;
        snapshot;
        first_frame = frame_count;
        queue_message(1, 8'h82, 28, 28, 0, order[0]);
        repeat (200) @(posedge clk_core);
        for (index = 0; index < 7; index = index + 1)
            writer1.push({1'b0, index == 6, 34'h0_5A5A_5A5A});
        repeat (100) @(posedge clk_core);
        queue_message(1, 8'h82, 28, 28, -1, order[1]);
        wait_quiet(20000);
        check_frame(first_frame, order[0], CUT, "underrun frame");
        check_frame(first_frame + 1, order[1], WHOLE, "next frame announcement");
        check(frame_count - first_frame == 2, "late payload words sent as a frame");
        check(line_errors == 0, "line errors");
        check_counters(2, 1);
        end_case("underrun");

        // Last word before the length, and a message longer than its length
        start_case;
        line_errors = 0;
        snapshot;
        first_frame = frame_count;
        queue_message(2, 8'h83, 8, 20, -1, order[0]);
        message_length[order[0]] = 20;
        queue_message(2, 8'h83, 8, 8, -1, order[1]);
        queue_message(2, 8'h83, 16, 8, -1, order[2]);
        message_length[order[2]] = 8;
        queue_message(2, 8'h83, 8, 8, -1, order[3]);
        // start word before the length is reached
        queue_message(0, 8'h81, 62, 62, 5, order[4]);
        queue_message(0, 8'h81, 62, 62, -1, order[5]);
        wait_quiet(20000);
        // poses go first
        check_frame(first_frame, order[4], CUT, "pose cut by a start word");
        check_frame(first_frame + 1, order[5], WHOLE, "pose after the cut one");
        check_frame(first_frame + 2, order[0], CUT, "response with an early last");
        check_frame(first_frame + 3, order[1], WHOLE, "response after the early last");
        check_frame(first_frame + 4, order[2], WHOLE, "response longer than its length");
        check_frame(first_frame + 5, order[3], WHOLE, "response after the long one");
        check(frame_count - first_frame == 6, "frame count");
        check(line_errors == 0, "line errors");
        check_counters(6, 2);
        end_case("early_end_and_surplus");

        // Header longer than 500: dropped unsent
        start_case;
        line_errors = 0;
        snapshot;
        first_frame = frame_count;
        queue_message(3, 8'h84, 501, 501, -1, order[0]);
        queue_message(3, 8'h84, 100, 100, -1, order[1]);
        wait_quiet(20000);
        check_frame(first_frame, order[1], WHOLE, "log frame after the over-long one");
        check(frame_count - first_frame == 1, "over-long message sent");
        check(line_errors == 0, "line errors");
        check_counters(1, 1);
        end_case("overlong_header");

        // TX reset alone in mid-frame, then a message in the first cycle after it
        start_case;
        line_errors = 0;
        first_frame = frame_count;
        queue_message(3, 8'h84, 496, 496, -1, order[0]);
        queue_message(0, 8'h81, 62, 62, -1, order[1]);
        wait_frame_start(8'h81, 2000);
        wait_frame_start(8'h84, 2000);
        repeat (30) @(posedge clk_tx);
        @(posedge clk_tx) #1 tx_rst = 1;
        repeat (5) @(posedge clk_tx);
        check(tx_byte == 8'hC5, "idle byte during the reset");
        #1 tx_rst = 0;
        @(posedge clk_core);
        queue_message(0, 8'h81, 62, 62, -1, order[2]);
        @(posedge clk_tx);
        check(tx_frames == 0 && tx_aborts == 0, "tx counters restart from zero");
        snapshot;
        wait_quiet(20000);
        check_frame(first_frame, order[1], WHOLE, "pose before the reset");
        check(frame_count - first_frame == 2, "frame count after the reset");
        check_frame(first_frame + 1, order[2], WHOLE, "pose after the reset");
        check(frame_sequence[first_frame + 1] == 0, "sequence restarts at zero");
        check(line_errors == 0, "line errors");
        check_counters(1, 0);
        end_case("tx_reset_first_cycle");

        // TX reset between frames with a message offered at its release
        start_case;
        line_errors = 0;
        first_frame = frame_count;
        @(posedge clk_tx) #1 tx_rst = 1;
        repeat (3) @(posedge clk_tx);
        @(posedge clk_hram);
        queue_message(3, 8'h85, 5, 5, -1, order[0]);
        @(posedge clk_tx) #1 tx_rst = 0;
        wait_quiet(20000);
        check_frame(first_frame, order[0], WHOLE, "log status written during the reset");
        check(frame_count - first_frame == 1, "frame count");
        check(line_errors == 0, "line errors");
        end_case("tx_reset_between_frames");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "link_tx testbench failed");
        $finish;
    end

    initial begin
        #50_000_000;
        $display("time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

endmodule
