`timescale 1ns / 1ps
// Testbench of link_rx and its rx-to-core FIFO
module tb_link_rx;

    reg clk_rx = 0;
    reg clk_core = 0;
    reg rx_clock_run = 1;
    always #5 clk_rx = rx_clock_run ? !clk_rx : clk_rx;
    always #5.555 clk_core = !clk_core;

    reg rx_rst = 1;
    reg core_rst = 1;

    integer passed = 0;
    integer failed = 0;
    integer seed = 31;
    integer case_errors = 0;

    task check(input ok, input [8*72-1:0] what);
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

    // Line: one byte a cycle, split into the two pair nibbles and rotated
    reg  [7:0] line_queue [$];
    reg  [1:0] rotation = 0;
    reg  [3:0] previous0 = 0;
    reg  [3:0] previous1 = 0;
    reg  [3:0] rx_nibble0 = 0;
    reg  [3:0] rx_nibble1 = 0;
    reg  [7:0] line_byte;
    reg  [7:0] shifted0, shifted1;
    integer    line_cycle = 0;

    always @(posedge clk_rx) begin
        line_byte = (line_queue.size() != 0) ? line_queue.pop_front() : 8'hC5;
        shifted0 = {previous0, line_byte[7:4]} >> rotation;
        shifted1 = {previous1, line_byte[3:0]} >> rotation;
        rx_nibble0 <= shifted0[3:0];
        rx_nibble1 <= shifted1[3:0];
        previous0 <= line_byte[7:4];
        previous1 <= line_byte[3:0];
        line_cycle <= line_cycle + 1;
    end

    // Device under test and the rx-to-core FIFO
    wire        msg_valid, msg_ready, msg_flush;
    wire [35:0] msg_data;
    wire        locked;
    wire [111:0] count_gray;
    wire        rd_valid, rd_flush;
    reg         rd_ready = 0;
    wire [35:0] rd_data;

    link_rx receiver (
        .clk(clk_rx), .rst(rx_rst),
        .rx_nibble0(rx_nibble0), .rx_nibble1(rx_nibble1),
        .msg_valid(msg_valid), .msg_ready(msg_ready), .msg_data(msg_data), .msg_flush(msg_flush),
        .locked(locked), .count_gray(count_gray)
    );

    async_fifo #(.WIDTH(36), .ADDR_BITS(5)) rx_to_core_fifo (
        .wr_clk(clk_rx), .wr_rst(rx_rst), .wr_halt(1'b0), .wr_valid(msg_valid), .wr_ready(msg_ready),
        .wr_data(msg_data), .wr_flush(msg_flush),
        .rd_clk(clk_core), .rd_rst(core_rst), .rd_halt(1'b0), .rd_valid(rd_valid), .rd_ready(rd_ready),
        .rd_data(rd_data), .rd_flush(rd_flush)
    );

    // Counters, lowest address in the low bits
    function [15:0] gray_to_binary(input [15:0] gray);
        integer bit_index;
        begin
            gray_to_binary[15] = gray[15];
            for (bit_index = 14; bit_index >= 0; bit_index = bit_index - 1)
                gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
        end
    endfunction

    localparam FRAMES = 0, CRC_ERRORS = 1, TYPE_ERRORS = 2, LENGTH_ERRORS = 3,
               OVERFLOWS = 4, SEQUENCE_GAPS = 5, LOCK_LOSSES = 6;

    function [15:0] counter(input integer index);
        counter = gray_to_binary(count_gray[16*index +: 16]);
    endfunction

    reg [15:0] counter_start [0:6];
    task snapshot;
        integer index;
        for (index = 0; index < 7; index = index + 1) counter_start[index] = counter(index);
    endtask

    task check_counters(input integer frames, input integer crc, input integer type_count,
                        input integer length, input integer overflow, input integer gaps,
                        input integer losses);
        reg [15:0] expected [0:6];
        integer index;
        reg [8*72-1:0] text;
        begin
            expected[0] = frames; expected[1] = crc; expected[2] = type_count; expected[3] = length;
            expected[4] = overflow; expected[5] = gaps; expected[6] = losses;
            for (index = 0; index < 7; index = index + 1) begin
                if (expected[index] != 16'hFFFF && (counter(index) - counter_start[index]) != expected[index]) begin
                    $sformat(text, "counter 0x%04h stepped %0d, expected %0d", 16'h0100 + 4 * index,
                             counter(index) - counter_start[index], expected[index]);
                    check(0, text);
                end
            end
        end
    endtask

    // Expected messages: must arrive, may arrive, or must not arrive
    localparam MUST = 0, MAY = 1, NEVER = 2;
    reg [35:0] expected_word [0:65535];
    integer    message_base [0:4095];
    integer    message_length [0:4095];
    integer    message_mode [0:4095];
    integer    message_head = 0;
    integer    message_tail = 0;
    integer    word_tail = 0;
    integer    stream_errors = 0;
    integer    delivered = 0;

    reg [35:0] received [0:1023];
    integer    received_length = 0;

    function message_matches(input integer index);
        integer word;
        begin
            message_matches = message_length[index] == received_length;
            for (word = 0; word < received_length && message_matches; word = word + 1)
                if (expected_word[message_base[index] + word] !== received[word]) message_matches = 0;
        end
    endfunction

    task stream_error(input [8*72-1:0] what);
        begin
            stream_errors = stream_errors + 1;
            if (stream_errors < 12) $display("  stream at %0t ns: %0s", $time, what);
        end
    endtask

    task match_message;
        integer index, found;
        begin
            found = -1;
            for (index = message_head; index < message_tail && found < 0; index = index + 1)
                if (message_matches(index)) found = index;
            if (found < 0) begin
                stream_error("message that was never sent, or sent differently");
                $display("    first word %h, %0d words", received[0], received_length);
            end else begin
                for (index = message_head; index < found; index = index + 1)
                    if (message_mode[index] == MUST) begin
                        stream_error("message skipped");
                        $display("    message %0d skipped, first word %h", index, expected_word[message_base[index]]);
                    end
                if (message_mode[found] == NEVER) begin
                    stream_error("message delivered that must be dropped");
                    $display("    message %0d, first word %h", found, received[0]);
                end
                message_head = found + 1;
                delivered = delivered + 1;
            end
        end
    endtask

    // Core side reader with random stalls
    integer stall_percent = 30;
    reg     hold_reader = 0;
    integer flush_drops = 0;
    always @(posedge clk_core) begin
        if (core_rst || rd_flush) begin
            if (received_length != 0) flush_drops = flush_drops + 1;
            received_length = 0;
        end else if (rd_valid && rd_ready) begin
            if (rd_data[35]) begin
                if (received_length != 0) stream_error("start word inside a message");
                received_length = 0;
            end else if (received_length == 0) begin
                stream_error("word outside a message");
            end
            if (received_length < 1024) received[received_length] = rd_data;
            received_length = received_length + 1;
            if (rd_data[34]) begin
                match_message;
                received_length = 0;
            end
        end
        rd_ready <= !hold_reader && ({$random(seed)} % 100 >= stall_percent);
    end

    // Frames
    reg [7:0]  payload [0:1023];
    integer    payload_length;
    reg [7:0]  sequence_number = 0;
    reg [31:0] crc;

    function [31:0] crc_step(input [31:0] crc_in, input [7:0] data);
        integer bit_index;
        begin
            crc_step = crc_in ^ data;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                crc_step = crc_step[0] ? (crc_step >> 1) ^ 32'hEDB88320 : crc_step >> 1;
        end
    endfunction

    task put(input [7:0] value);
        begin
            line_queue.push_back(value);
            crc = crc_step(crc, value);
        end
    endtask

    task idle(input integer count);
        repeat (count) line_queue.push_back(8'hC5);
    endtask

    // crc_flip flips bits of the sent CRC, length_field is the length sent
    task send_frame(input [7:0] type_byte, input integer length_field, input [31:0] crc_flip);
        integer index;
        begin
            line_queue.push_back(8'hD5);
            line_queue.push_back(8'h3C);
            crc = 32'hFFFFFFFF;
            put(type_byte);
            put(length_field[15:8]);
            put(length_field[7:0]);
            put(sequence_number);
            for (index = 0; index < payload_length; index = index + 1) put(payload[index]);
            crc = ~crc ^ crc_flip;
            line_queue.push_back(crc[7:0]);
            line_queue.push_back(crc[15:8]);
            line_queue.push_back(crc[23:16]);
            line_queue.push_back(crc[31:24]);
            sequence_number = sequence_number + 1;
        end
    endtask

    // random byte that is never the first sync byte
    function [7:0] random_byte(input integer dummy);
        begin
            random_byte = $random(seed);
            if (random_byte == 8'hD5) random_byte = 8'h55;
        end
    endfunction

    // expected message words from the payload in payload[]
    task expect_message(input [7:0] type_byte, input integer mode);
        integer index, words;
        reg [1:0] kind;
        reg [31:0] data;
        begin
            kind = type_byte[1:0];
            message_base[message_tail] = word_tail;
            message_mode[message_tail] = mode;
            words = 0;
            if (type_byte == 8'h02) begin
                expected_word[word_tail] = {4'b0, kind, payload[0], payload[1], 16'h0000};
                words = 1;
                for (index = 2; index + 2 < payload_length; index = index + 3) begin
                    expected_word[word_tail + words] = {4'b0, kind, payload[index], payload[index + 1], payload[index + 2], 8'h00};
                    words = words + 1;
                end
            end else begin
                for (index = 0; index < payload_length; index = index + 4) begin
                    data = {payload[index],
                            index + 1 < payload_length ? payload[index + 1] : 8'h00,
                            index + 2 < payload_length ? payload[index + 2] : 8'h00,
                            index + 3 < payload_length ? payload[index + 3] : 8'h00};
                    expected_word[word_tail + words] = {4'b0, kind, data};
                    words = words + 1;
                end
            end
            expected_word[word_tail][35] = 1;
            expected_word[word_tail + words - 1][34] = 1;
            message_length[message_tail] = words;
            word_tail = word_tail + words;
            message_tail = message_tail + 1;
        end
    endtask

    // a whole observation frame in embedded[], expected at the core with the given mode
    reg [7:0] embedded [0:31];
    integer   embedded_length;
    task make_embedded(input integer mode);
        integer index;
        reg [31:0] sum;
        begin
            make_observation;
            expect_message(8'h01, mode);
            embedded[0] = 8'hD5;
            embedded[1] = 8'h3C;
            embedded[2] = 8'h01;
            embedded[3] = 8'h00;
            embedded[4] = 8'd11;
            embedded[5] = 8'h00;
            for (index = 0; index < 11; index = index + 1) embedded[6 + index] = payload[index];
            sum = 32'hFFFFFFFF;
            for (index = 2; index < 17; index = index + 1) sum = crc_step(sum, embedded[index]);
            sum = ~sum;
            embedded[17] = sum[7:0];
            embedded[18] = sum[15:8];
            embedded[19] = sum[23:16];
            embedded[20] = sum[31:24];
            embedded_length = 21;
        end
    endtask

    task make_observation;
        integer index;
        begin
            payload_length = 11;
            for (index = 0; index < 11; index = index + 1) payload[index] = random_byte(0);
        end
    endtask

    task make_register;
        integer index;
        begin
            payload_length = 8;
            for (index = 0; index < 8; index = index + 1) payload[index] = random_byte(0);
        end
    endtask

    task make_batch(input integer count);
        integer index;
        begin
            payload_length = 2 + 3 * count;
            payload[0] = random_byte(0);
            payload[1] = count;
            for (index = 2; index < payload_length; index = index + 1) payload[index] = random_byte(0);
        end
    endtask

    // good frame of the given type, expected at the core
    task send_good(input [7:0] type_byte, input integer mode);
        begin
            case (type_byte)
                8'h01: make_observation;
                8'h02: make_batch({$random(seed)} % 40);
                default: make_register;
            endcase
            send_frame(type_byte, payload_length, 0);
            expect_message(type_byte, mode);
        end
    endtask

    task send_random_good(input integer mode);
        integer choice;
        begin
            choice = {$random(seed)} % 3;
            send_good(choice + 1, mode);
        end
    endtask

    task wait_line;
        while (line_queue.size() != 0) @(posedge clk_rx);
    endtask

    // line empty, ring and FIFO drained, every message checked
    task drain(input integer limit);
        integer cycles;
        begin
            wait_line;
            cycles = 0;
            while (cycles < limit && message_pending(0)) begin
                @(posedge clk_core);
                cycles = cycles + 1;
            end
            repeat (60) @(posedge clk_core);
        end
    endtask

    function message_pending(input integer dummy);
        integer index;
        begin
            message_pending = 0;
            for (index = message_head; index < message_tail; index = index + 1)
                if (message_mode[index] == MUST) message_pending = 1;
        end
    endfunction

    task check_delivered;
        begin
            check(!message_pending(0), "a message that must arrive did not");
            check(stream_errors == 0, "message stream at the core is wrong");
            message_head = message_tail;
            stream_errors = 0;
        end
    endtask

    // wait for lock and return the cycles taken
    task wait_lock(input integer limit, output integer cycles);
        begin
            cycles = 0;
            while (!locked && cycles < limit) begin
                @(posedge clk_rx);
                cycles = cycles + 1;
            end
        end
    endtask

    task reset_rx(input integer cycles);
        begin
            @(posedge clk_rx) #1 rx_rst = 1;
            repeat (cycles) @(posedge clk_rx);
            #1 rx_rst = 0;
        end
    endtask

    integer phase, index, cycles, start_cycle, count;
    reg [8*72-1:0] text;
    reg [8*40-1:0] name;
    reg flush_seen_low;

    initial begin
        repeat (8) @(posedge clk_core);
        #1 core_rst = 0;

        // Alignment from idle at every rotation, then one frame of each type
        for (phase = 0; phase < 4; phase = phase + 1) begin
            start_case;
            @(posedge clk_rx) #1 rx_rst = 1;
            rotation = phase;
            line_queue.delete();
            repeat (6) @(posedge clk_rx);
            for (index = 0; index < 40; index = index + 1) line_queue.push_back(random_byte(0) | 8'h02);
            #1 rx_rst = 0;
            wait_line;
            check(!locked, "locked on non-idle bytes");
            wait_lock(200, cycles);
            $sformat(text, "lock after %0d idle cycles, expected 16 to 24", cycles);
            check(cycles >= 16 && cycles <= 24, text);
            $display("  rotation %0d: %0s", phase, text);
            snapshot;
            idle(3);
            send_good(8'h01, MUST);
            idle(1);
            send_good(8'h02, MUST);
            idle(2);
            send_good(8'h03, MUST);
            drain(4000);
            check_delivered;
            check(locked, "lock held");
            check_counters(3, 0, 0, 0, 0, 0, 0);
            $sformat(name, "align_rotation_%0d", phase);
            end_case(name);
        end

        // Exactly 16 idle bytes in a row are needed at every rotation
        start_case;
        for (phase = 0; phase < 4; phase = phase + 1) begin
            @(posedge clk_rx) #1 rx_rst = 1;
            rotation = phase;
            line_queue.delete();
            repeat (6) @(posedge clk_rx);
            #1 rx_rst = 0;
            count = 16;
            repeat (8) line_queue.push_back(8'h00);
            idle(count - 1);
            repeat (30) line_queue.push_back(8'h00);
            wait_line;
            $sformat(text, "locked after %0d idle line bytes at rotation %0d", count - 1, phase);
            check(!locked, text);
            idle(count);
            repeat (30) line_queue.push_back(8'h00);
            wait_line;
            $sformat(text, "not locked after %0d idle line bytes at rotation %0d", count, phase);
            check(locked, text);
        end
        idle(20);
        snapshot;
        send_good(8'h03, MUST);
        drain(4000);
        check_delivered;
        check_counters(1, 0, 0, 0, 0, 0, 0);
        end_case("lock_needs_16_idle");

        // Good frames of every type with random gaps and stalls
        start_case;
        snapshot;
        for (index = 0; index < 120; index = index + 1) begin
            idle(1 + {$random(seed)} % 12);
            send_random_good(MUST);
        end
        make_batch(255);
        send_frame(8'h02, payload_length, 0);
        expect_message(8'h02, MUST);
        idle(2);
        make_batch(0);
        send_frame(8'h02, payload_length, 0);
        expect_message(8'h02, MUST);
        drain(60000);
        check_delivered;
        check_counters(122, 0, 0, 0, 0, 0, 0);
        end_case("good_frames");

        // Ring wraps many times with dropped frames and long reader holds between good ones
        start_case;
        snapshot;
        count = 0;
        for (index = 0; index < 400; index = index + 1) begin
            idle(1 + {$random(seed)} % 4);
            if (index % 5 == 3) begin
                make_batch({$random(seed)} % 60);
                send_frame(8'h02, payload_length, 32'h4);
                expect_message(8'h02, NEVER);
            end else begin
                if ({$random(seed)} % 3 == 0) begin
                    make_batch(100 + {$random(seed)} % 155);
                    send_frame(8'h02, payload_length, 0);
                    expect_message(8'h02, MUST);
                end else send_random_good(MUST);
                count = count + 1;
            end
            if (index % 16 == 0) hold_reader = !hold_reader;
        end
        while (line_queue.size() > 0) begin
            repeat (300) @(posedge clk_core);
            hold_reader = !hold_reader;
        end
        hold_reader = 0;
        drain(100000);
        check_delivered;
        check_counters(count, 80, 0, 0, 0, 16'hFFFF, 0);
        end_case("ring_wrap_with_drops");

        // Sequence gap counted once
        start_case;
        snapshot;
        idle(4);
        send_good(8'h01, MUST);
        sequence_number = sequence_number + 5;
        idle(4);
        send_good(8'h03, MUST);
        idle(4);
        send_good(8'h01, MUST);
        drain(4000);
        check_delivered;
        check_counters(3, 0, 0, 0, 0, 1, 0);
        end_case("sequence_gap");

        // CRC error drops exactly that frame
        for (phase = 1; phase <= 3; phase = phase + 1) begin
            start_case;
            snapshot;
            idle(3);
            send_good(phase, MUST);
            idle(3);
            case (phase)
                1: make_observation;
                2: make_batch(30);
                default: make_register;
            endcase
            send_frame(phase, payload_length, 32'h0000_0100 << phase);
            expect_message(phase, NEVER);
            idle(1);
            send_good(phase, MUST);
            idle(2);
            send_good(3 - (phase % 3), MUST);
            drain(6000);
            check_delivered;
            check_counters(3, 1, 0, 0, 0, 1, 0);
            check(locked, "lock held");
            $sformat(name, "crc_error_type_%0d", phase);
            end_case(name);
        end

        // Unknown type: dropped, then hunts for the next sync at once
        start_case;
        snapshot;
        idle(5);
        line_queue.push_back(8'hD5);
        line_queue.push_back(8'h3C);
        line_queue.push_back(8'h04);
        line_queue.push_back(8'h00);
        line_queue.push_back(8'h0A);
        line_queue.push_back(8'h00);
        for (index = 0; index < 14; index = index + 1) line_queue.push_back(random_byte(0));
        idle(2);
        send_good(8'h01, MUST);
        // a whole frame inside the payload of an unknown type is found by the hunt
        idle(5);
        line_queue.push_back(8'hD5);
        line_queue.push_back(8'h3C);
        line_queue.push_back(8'h81);
        line_queue.push_back(8'h00);
        line_queue.push_back(8'h20);
        line_queue.push_back(8'h00);
        line_queue.push_back(8'h11);
        send_good(8'h03, MUST);
        for (index = 0; index < 9; index = index + 1) line_queue.push_back(random_byte(0));
        idle(3);
        send_good(8'h02, MUST);
        drain(6000);
        check_delivered;
        check_counters(3, 0, 2, 0, 0, 16'hFFFF, 0);
        check(locked, "lock held");
        end_case("type_error_hunt");

        // Over-long and wrong lengths
        start_case;
        snapshot;
        for (phase = 0; phase < 5; phase = phase + 1) begin
            idle(4);
            case (phase)
                0: begin make_observation; payload_length = 12; payload[11] = 8'h33;
                         send_frame(8'h01, 12, 0); expect_message(8'h01, NEVER); end
                1: begin make_register; send_frame(8'h03, 9, 0); end
                2: begin make_batch(255); payload_length = 200; send_frame(8'h02, 770, 0); end
                3: begin make_batch(0); payload_length = 1; send_frame(8'h02, 1, 0); end
                4: begin make_batch(2); payload[1] = 3; send_frame(8'h02, payload_length, 0);
                         expect_message(8'h02, NEVER); end
            endcase
            idle(3);
            send_random_good(MUST);
        end
        // a frame inside the payload of an over-long batch is found by the hunt
        idle(4);
        line_queue.push_back(8'hD5);
        line_queue.push_back(8'h3C);
        line_queue.push_back(8'h02);
        line_queue.push_back(8'h03);
        line_queue.push_back(8'h02);
        line_queue.push_back(8'h00);
        send_good(8'h01, MUST);
        for (index = 0; index < 20; index = index + 1) line_queue.push_back(random_byte(0));
        idle(3);
        send_good(8'h03, MUST);
        drain(8000);
        check_delivered;
        check_counters(7, 0, 0, 6, 0, 16'hFFFF, 0);
        check(locked, "lock held");
        end_case("length_error_hunt");

        // Batch lengths 769 and 770 around the limit: 769 is read to its end and
        // fails its count, 770 fails at once and the hunt finds a frame inside it
        start_case;
        snapshot;
        for (phase = 0; phase < 2; phase = phase + 1) begin
            idle(3);
            make_embedded(phase == 0 ? NEVER : MUST);
            make_batch(255);
            payload_length = 769;
            for (index = 767; index < 769; index = index + 1) payload[index] = random_byte(0);
            for (index = 0; index < embedded_length; index = index + 1) payload[100 + index] = embedded[index];
            send_frame(8'h02, 769 + phase, 0);
            idle(3);
            send_good(8'h03, MUST);
        end
        drain(8000);
        check_delivered;
        check_counters(3, 0, 0, 2, 0, 16'hFFFF, 0);
        check(locked, "lock held");
        end_case("batch_length_limit");

        // Sync pattern inside payloads
        start_case;
        snapshot;
        idle(3);
        make_observation;
        for (index = 0; index < 11; index = index + 1) payload[index] = index % 2 ? 8'h3C : 8'hD5;
        send_frame(8'h01, 11, 0);
        expect_message(8'h01, MUST);
        idle(1);
        make_register;
        for (index = 0; index < 8; index = index + 1) payload[index] = index % 2 ? 8'h3C : 8'hD5;
        send_frame(8'h03, 8, 0);
        expect_message(8'h03, MUST);
        idle(1);
        make_batch(20);
        for (index = 2; index < payload_length; index = index + 1) payload[index] = index % 2 ? 8'hD5 : 8'h3C;
        send_frame(8'h02, payload_length, 0);
        expect_message(8'h02, MUST);
        idle(1);
        send_good(8'h01, MUST);
        drain(6000);
        check_delivered;
        check_counters(4, 0, 0, 0, 0, 0, 0);
        end_case("sync_in_payload");

        // Stray first sync bytes right before a frame
        start_case;
        snapshot;
        idle(3);
        line_queue.push_back(8'hD5);
        send_good(8'h01, MUST);
        idle(2);
        line_queue.push_back(8'hD5);
        line_queue.push_back(8'hD5);
        send_good(8'h03, MUST);
        idle(2);
        line_queue.push_back(8'hD5);
        idle(1);
        send_good(8'h02, MUST);
        drain(6000);
        check_delivered;
        check_counters(3, 0, 0, 0, 0, 0, 0);
        end_case("stray_sync_byte");

        // Three bad frames, a good one, three bad: lock is kept
        start_case;
        snapshot;
        for (phase = 0; phase < 2; phase = phase + 1) begin
            for (index = 0; index < 3; index = index + 1) begin
                idle(2);
                make_register;
                send_frame(8'h03, 8, 32'h1);
                expect_message(8'h03, NEVER);
            end
            idle(2);
            send_good(8'h01, MUST);
        end
        drain(6000);
        check_delivered;
        check(locked, "lock held");
        check_counters(2, 6, 0, 0, 0, 16'hFFFF, 0);
        end_case("lock_kept_three_errors");

        // Four bad frames in a row: lock lost, relock on idle
        start_case;
        snapshot;
        idle(2);
        make_register; send_frame(8'h03, 8, 32'h8000_0000);
        idle(2);
        make_observation; send_frame(8'h01, 11, 32'h1);
        idle(2);
        make_register; send_frame(8'h05, 8, 0);
        idle(2);
        make_batch(3); send_frame(8'h02, payload_length, 32'h10);
        start_cycle = line_cycle + line_queue.size();
        wait_line;
        repeat (6) @(posedge clk_rx);
        check(!locked, "lock not lost after four bad frames");
        cycles = 0;
        while (!locked && cycles < 200) begin
            @(posedge clk_rx);
            cycles = cycles + 1;
        end
        $sformat(text, "relock %0d cycles after the last bad byte, expected 16 to 32", line_cycle - start_cycle);
        check(locked && line_cycle - start_cycle >= 16 && line_cycle - start_cycle <= 32, text);
        idle(2);
        send_good(8'h02, MUST);
        drain(4000);
        check_delivered;
        check_counters(1, 3, 1, 0, 0, 0, 1);
        end_case("lock_loss_four_errors");

        // Bit slip on an idle line: lock lost within 1,024 bytes, relock at the new rotation
        start_case;
        snapshot;
        idle(2);
        send_good(8'h01, MUST);
        wait_line;
        repeat (4) @(posedge clk_rx);
        rotation = rotation + 1;
        start_cycle = line_cycle;
        cycles = 0;
        while (locked && cycles < 1200) begin
            @(posedge clk_rx);
            cycles = cycles + 1;
        end
        $sformat(text, "lock lost %0d cycles after the slip, expected 1,024 to 1,040", cycles);
        check(!locked && cycles >= 1020 && cycles <= 1040, text);
        $display("  %0s", text);
        wait_lock(200, cycles);
        $sformat(text, "relock %0d cycles after the loss, expected 16 to 24", cycles);
        check(locked && cycles >= 16 && cycles <= 24, text);
        idle(3);
        send_good(8'h03, MUST);
        idle(3);
        send_good(8'h02, MUST);
        drain(4000);
        check_delivered;
        check_counters(3, 0, 0, 0, 0, 16'hFFFF, 1);
        end_case("lock_loss_bit_slip");

        // Non-idle bytes while hunting: 1,023 keep the lock, 1,024 lose it
        start_case;
        snapshot;
        idle(2);
        for (index = 0; index < 1023; index = index + 1) line_queue.push_back(8'h12);
        idle(1);
        wait_line;
        repeat (8) @(posedge clk_rx);
        check(locked, "lock lost after 1,023 non-idle bytes");
        for (index = 0; index < 1024; index = index + 1) line_queue.push_back(8'h12);
        idle(1);
        wait_line;
        repeat (8) @(posedge clk_rx);
        check(!locked, "lock kept after 1,024 non-idle bytes");
        wait_lock(200, cycles);
        check(locked, "relock on idle");
        idle(2);
        send_good(8'h01, MUST);
        drain(4000);
        check_delivered;
        check_counters(1, 0, 0, 0, 0, 16'hFFFF, 1);
        end_case("lock_loss_hunting");

        // Ring overflow while the core does not read
        start_case;
        snapshot;
        hold_reader = 1;
        for (index = 0; index < 4; index = index + 1) begin
            idle(2);
            make_batch(255);
            send_frame(8'h02, payload_length, 0);
            expect_message(8'h02, MUST);
        end
        idle(2);
        make_batch(255);
        send_frame(8'h02, payload_length, 0);
        expect_message(8'h02, NEVER);
        idle(2);
        send_good(8'h01, MUST);
        wait_line;
        repeat (50) @(posedge clk_rx);
        hold_reader = 0;
        drain(20000);
        check_delivered;
        check_counters(5, 0, 0, 0, 1, 16'hFFFF, 0);
        end_case("ring_overflow");

        // RX reset alone in mid-frame, then a frame in the first cycle after it
        start_case;
        stall_percent = 80;
        idle(2);
        send_good(8'h01, MAY);
        idle(2);
        make_batch(255);
        send_frame(8'h02, payload_length, 0);
        expect_message(8'h02, MAY);
        idle(2);
        make_batch(255);
        send_frame(8'h02, payload_length, 0);
        expect_message(8'h02, NEVER);
        while (line_queue.size() > 400) @(posedge clk_rx);
        flush_drops = 0;
        #1 rx_rst = 1;
        line_queue.delete();
        repeat (4) @(posedge clk_rx);
        #1 rx_rst = 0;
        make_observation;
        send_frame(8'h01, 11, 0);
        expect_message(8'h01, NEVER);
        @(posedge clk_rx);
        @(posedge clk_rx);
        for (index = 0; index < 7; index = index + 1) begin
            $sformat(text, "counter 0x%04h is %0d after the rx reset", 16'h0100 + 4 * index, counter(index));
            check(counter(index) == 0, text);
        end
        snapshot;
        check(!locked, "lock survived the rx reset");
        wait_line;
        check(!locked, "locked on the frame after the reset");
        wait_lock(200, cycles);
        $sformat(text, "relock %0d cycles after the frame, expected 16 to 24", cycles);
        check(locked && cycles >= 16 && cycles <= 24, text);
        idle(3);
        send_good(8'h03, MUST);
        idle(3);
        send_good(8'h01, MUST);
        drain(20000);
        stall_percent = 30;
        check_delivered;
        check_counters(2, 0, 0, 0, 0, 0, 0);
        $display("  core side dropped %0d partial messages in the flush", flush_drops);
        end_case("rx_reset_mid_frame");

        // RX clock stops in mid-message with the rx reset asserted at once: the core
        // drains what is queued, keeps the message open, and drops it when the flush comes
        start_case;
        stall_percent = 90;
        idle(2);
        make_batch(255);
        send_frame(8'h02, payload_length, 0);
        expect_message(8'h02, NEVER);
        idle(2);
        send_good(8'h01, MAY);
        while (received_length < 20) @(posedge clk_core);
        flush_drops = 0;
        @(posedge clk_rx) #1 rx_clock_run = 0;
        rx_rst = 1;
        line_queue.delete();
        stall_percent = 0;
        repeat (600) @(posedge clk_core);
        check(!rd_valid && !rd_flush, "core side still busy or already flushing while the rx clock is stopped");
        check(received_length > 20, "queued words not drained while the rx clock is stopped");
        check(flush_drops == 0, "open message dropped before the rx clock came back");
        rx_clock_run = 1;
        repeat (10) @(posedge clk_rx);
        #1 rx_rst = 0;
        snapshot;
        wait_lock(200, cycles);
        check(locked, "relock after the clock came back");
        check(flush_drops == 1, "open message not dropped by the flush");
        idle(2);
        send_good(8'h03, MUST);
        idle(2);
        send_good(8'h02, MUST);
        stall_percent = 30;
        drain(8000);
        check_delivered;
        check_counters(2, 0, 0, 0, 0, 0, 0);
        end_case("rx_clock_stop_mid_message");

        // Core reset alone while a message is half read
        start_case;
        stall_percent = 90;
        snapshot;
        idle(2);
        for (index = 0; index < 3; index = index + 1) begin
            make_batch(200);
            send_frame(8'h02, payload_length, 0);
            expect_message(8'h02, NEVER);
            idle(2);
        end
        wait_line;
        repeat (20) @(posedge clk_rx);
        while (received_length < 20) @(posedge clk_core);
        flush_drops = 0;
        #1 core_rst = 1;
        repeat (10) @(posedge clk_rx);
        // committed while the flush runs
        send_good(8'h01, NEVER);
        wait_line;
        while (!msg_flush) @(posedge clk_rx);
        repeat (20) @(posedge clk_core);
        #1 core_rst = 0;
        // in progress when the flush ends
        idle(1);
        make_batch(255);
        send_frame(8'h02, payload_length, 0);
        expect_message(8'h02, MUST);
        start_cycle = line_cycle;
        count = line_cycle + line_queue.size();
        flush_seen_low = 0;
        while (line_queue.size() != 0) begin
            @(posedge clk_rx);
            if (!msg_flush && !flush_seen_low) begin
                flush_seen_low = 1;
                cycles = line_cycle;
            end
        end
        check(flush_seen_low && cycles > start_cycle + 6 && cycles < count - 4,
              "test setup: flush did not end inside the following frame");
        stall_percent = 30;
        idle(2);
        send_good(8'h03, MUST);
        idle(2);
        send_good(8'h01, MUST);
        drain(20000);
        check(flush_drops == 1, "the half-read message was not dropped at the core");
        check_delivered;
        check_counters(7, 0, 0, 0, 0, 0, 0);
        end_case("core_flush_mid_message");

        // Core reset alone, then a frame whose first byte comes in the first cycle after it
        start_case;
        snapshot;
        idle(1);
        send_good(8'h02, MAY);
        wait_line;
        @(posedge clk_core) #1 core_rst = 1;
        repeat (8) @(posedge clk_core);
        @(posedge clk_rx);
        #1 core_rst = 0;
        send_good(8'h01, MAY);
        idle(1);
        send_good(8'h03, MUST);
        drain(6000);
        check_delivered;
        check_counters(3, 0, 0, 0, 0, 0, 0);
        end_case("core_reset_first_cycle");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "link_rx testbench failed");
        $finish;
    end

    initial begin
        #20_000_000;
        $display("time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

endmodule
