`timescale 1ns / 1ps
// Testbench of msg_dispatch between the rx FIFO, the streams, the control handshake and the response FIFO
module tb_msg_dispatch;

    reg clk_rx = 0;
    reg clk_core = 0;
    reg clk_tx = 0;
    reg clk_ctrl = 0;
    always #5 clk_rx = !clk_rx;
    always #5.555 clk_core = !clk_core;
    initial begin
        #2.1;
        forever #5.02 clk_tx = !clk_tx;
    end
    always #10 clk_ctrl = !clk_ctrl;

    reg rx_rst = 1;
    reg core_rst = 1;
    reg tx_rst = 1;

    integer passed = 0;
    integer failed = 0;
    integer seed = 53;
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

    // rx side writer and FIFO
    wire        wr_valid, wr_ready, wr_flush;
    wire [35:0] wr_data;
    wire        rx_valid, rx_ready, rx_flush;
    wire [35:0] rx_data;

    tb_fifo_writer writer (.clk(clk_rx), .rst(rx_rst), .valid(wr_valid), .ready(wr_ready),
                           .data(wr_data), .flush(wr_flush));

    async_fifo #(.WIDTH(36), .ADDR_BITS(5)) rx_to_core_fifo (
        .wr_clk(clk_rx), .wr_rst(rx_rst), .wr_halt(1'b0), .wr_valid(wr_valid), .wr_ready(wr_ready),
        .wr_data(wr_data), .wr_flush(wr_flush),
        .rd_clk(clk_core), .rd_rst(core_rst), .rd_halt(1'b0), .rd_valid(rx_valid), .rd_ready(rx_ready),
        .rd_data(rx_data), .rd_flush(rx_flush));

    // Device under test
    wire        obs_valid;
    reg         obs_ready = 0;
    wire [15:0] obs_slot;
    wire [4:0]  obs_generation;
    wire [7:0]  obs_frame, obs_camera;
    wire [23:0] obs_x, obs_y;
    wire        batch_valid;
    reg         batch_ready = 0;
    wire        batch_header, batch_last, batch_cut;
    wire [7:0]  batch_frame, batch_count;
    wire [15:0] batch_slot;
    wire [4:0]  batch_generation;
    wire        reg_req;
    wire [7:0]  reg_tag, reg_operation;
    wire [15:0] reg_address;
    wire [31:0] reg_wdata;
    reg         reg_ack = 0;
    reg  [7:0]  reg_rsp_tag = 0, reg_rsp_status = 0;
    reg  [15:0] reg_rsp_address = 0;
    reg  [31:0] reg_rsp_data = 0;
    wire        rsp_valid, rsp_ready, rsp_flush;
    wire [35:0] rsp_data;
    wire [31:0] count_gray;

    msg_dispatch dispatch (
        .clk(clk_core), .rst(core_rst),
        .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data), .rx_flush(rx_flush),
        .obs_valid(obs_valid), .obs_ready(obs_ready), .obs_slot(obs_slot), .obs_generation(obs_generation),
        .obs_frame(obs_frame), .obs_camera(obs_camera), .obs_x(obs_x), .obs_y(obs_y),
        .batch_valid(batch_valid), .batch_ready(batch_ready), .batch_header(batch_header),
        .batch_frame(batch_frame), .batch_count(batch_count), .batch_slot(batch_slot),
        .batch_generation(batch_generation), .batch_last(batch_last), .batch_cut(batch_cut),
        .reg_req(reg_req), .reg_tag(reg_tag), .reg_operation(reg_operation), .reg_address(reg_address),
        .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rsp_tag(reg_rsp_tag), .reg_rsp_status(reg_rsp_status),
        .reg_rsp_address(reg_rsp_address), .reg_rsp_data(reg_rsp_data),
        .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_data(rsp_data), .rsp_flush(rsp_flush),
        .count_gray(count_gray)
    );

    wire        tx_valid, tx_flush;
    reg         tx_ready = 0;
    wire [35:0] tx_data;

    async_fifo #(.WIDTH(36), .ADDR_BITS(4)) response_fifo (
        .wr_clk(clk_core), .wr_rst(core_rst), .wr_halt(1'b0), .wr_valid(rsp_valid), .wr_ready(rsp_ready),
        .wr_data(rsp_data), .wr_flush(rsp_flush),
        .rd_clk(clk_tx), .rd_rst(tx_rst), .rd_halt(1'b0), .rd_valid(tx_valid), .rd_ready(tx_ready),
        .rd_data(tx_data), .rd_flush(tx_flush));

    function [15:0] gray_to_binary(input [15:0] gray);
        integer bit_index;
        begin
            gray_to_binary[15] = gray[15];
            for (bit_index = 14; bit_index >= 0; bit_index = bit_index - 1)
                gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
        end
    endfunction

    wire [15:0] fragments = gray_to_binary(count_gray[15:0]);
    wire [15:0] batches_cut = gray_to_binary(count_gray[31:16]);
    reg  [15:0] fragments_start, cut_start;

    task snapshot;
        begin
            fragments_start = fragments;
            cut_start = batches_cut;
        end
    endtask

    task check_counters(input integer fragment_count, input integer cut_count);
        reg [8*80-1:0] text;
        begin
            $sformat(text, "RX_FRAGMENTS stepped %0d, expected %0d", fragments - fragments_start, fragment_count);
            check(fragments - fragments_start == fragment_count, text);
            $sformat(text, "BATCHES_CUT stepped %0d, expected %0d", batches_cut - cut_start, cut_count);
            check(batches_cut - cut_start == cut_count, text);
        end
    endtask

    // Expected deliveries, in order. Each is an observation (3 words), a register
    // request (2 words), or a batch whose transfers are compared one by one.
    localparam MUST = 0, NEVER = 2;
    reg [35:0] expected_word [0:65535];
    integer    expected_base [0:8191];
    integer    expected_words [0:8191];
    integer    expected_kind [0:8191];
    integer    expected_mode [0:8191];
    integer    expected_cut [0:8191];
    integer    expected_head = 0;
    integer    expected_tail = 0;
    integer    word_tail = 0;
    integer    order_errors = 0;

    task order_error(input [8*80-1:0] what);
        begin
            order_errors = order_errors + 1;
            if (order_errors < 12) $display("  stream at %0t ns: %0s", $time, what);
        end
    endtask

    // record the message just pushed, with the entries expected before a cut (-1 for none)
    task queue_words(input integer kind, input integer words, input integer mode, input integer cut);
        begin
            expected_base[expected_tail] = word_tail - words;
            expected_words[expected_tail] = words;
            expected_kind[expected_tail] = kind;
            expected_mode[expected_tail] = mode;
            expected_cut[expected_tail] = cut;
            expected_tail = expected_tail + 1;
        end
    endtask

    task push(input [35:0] word);
        begin
            expected_word[word_tail] = word;
            word_tail = word_tail + 1;
            writer.push(word);
        end
    endtask

    function [31:0] random_word(input integer dummy);
        random_word = $random(seed);
    endfunction

    task send_observation(input integer mode);
        reg [31:0] data;
        begin
            data = random_word(0);
            push({4'b1001, data});
            data = random_word(0);
            push({4'b0001, data});
            data = random_word(0);
            push({4'b0101, data[31:8], 8'h00});
            queue_words(1, 3, mode, -1);
        end
    endtask

    task send_register(input integer mode, input [7:0] operation);
        reg [31:0] data;
        begin
            data = random_word(0);
            push({4'b1011, data[31:24], operation, data[15:0]});
            data = random_word(0);
            push({4'b0111, data});
            queue_words(3, 2, mode, -1);
        end
    endtask

    task send_batch(input integer count, input integer mode);
        reg [31:0] data;
        integer index;
        begin
            data = random_word(0);
            push({1'b1, count == 0, 2'b10, data[31:24], count[7:0], 16'h0000});
            for (index = 0; index < count; index = index + 1) begin
                data = random_word(0);
                push({1'b0, index == count - 1, 2'b10, data[31:8], 8'h00});
            end
            queue_words(2, count + 1, mode, -1);
        end
    endtask

    integer obs_stall = 30;
    integer batch_stall = 30;
    reg [1:0] ack_core = 0;
    reg core_reset_seen = 0;

    // Observation stream
    reg [8*80-1:0] text;
    integer delivered = 0;

    function integer next_expected(input integer kind);
        integer index;
        begin
            next_expected = -1;
            for (index = expected_head; index < expected_tail && next_expected < 0; index = index + 1)
                if (expected_mode[index] != NEVER) next_expected = index;
        end
    endfunction

    task take(input integer kind, output integer index);
        begin
            index = next_expected(kind);
            if (index < 0) order_error("delivery with nothing expected");
            else if (expected_kind[index] != kind) begin
                $sformat(text, "kind %0d delivered, expected kind %0d (message %0d)", kind, expected_kind[index], index);
                order_error(text);
            end
        end
    endtask

    integer obs_index;
    reg [35:0] word0, word1, word2;
    always @(posedge clk_core) begin
        if (!core_rst && obs_valid && obs_ready) begin
            if (reg_req || (ack_core[1] && !core_reset_seen))
                handshake_error("observation taken during a register exchange");
            take(1, obs_index);
            if (obs_index >= 0) begin
                word0 = expected_word[expected_base[obs_index]];
                word1 = expected_word[expected_base[obs_index] + 1];
                word2 = expected_word[expected_base[obs_index] + 2];
                if (obs_slot !== word0[31:16] || obs_generation !== word0[12:8] || obs_frame !== word0[7:0]
                    || obs_camera !== word1[31:24] || obs_x !== word1[23:0] || obs_y !== word2[31:8]) begin
                    $sformat(text, "observation fields of message %0d", obs_index);
                    order_error(text);
                end
                expected_head = obs_index + 1;
                delivered = delivered + 1;
            end
        end
        obs_ready <= {$random(seed)} % 100 >= obs_stall;
    end

    // Batch stream: header, entries, batch_last, or a cut transfer
    integer batch_index = -1;
    integer batch_position = 0;
    always @(posedge clk_core) begin
        if (core_rst) batch_index = -1;
        else if (batch_valid && batch_ready) begin
            if (batch_header) begin
                if (batch_index >= 0) order_error("batch header inside a batch");
                take(2, batch_index);
                batch_position = 0;
                if (batch_index >= 0) begin
                    word0 = expected_word[expected_base[batch_index]];
                    if (batch_frame !== word0[31:24] || batch_count !== word0[23:16] || batch_cut
                        || batch_last !== (word0[23:16] == 0)) begin
                        $sformat(text, "batch header of message %0d", batch_index);
                        order_error(text);
                    end
                end
            end else if (batch_index < 0) begin
                order_error("batch entry outside a batch");
            end else if (batch_cut) begin
                if (!batch_last) order_error("cut transfer without batch_last");
                if (expected_cut[batch_index] != batch_position) begin
                    $sformat(text, "batch %0d cut after %0d entries, expected %0d", batch_index,
                             batch_position, expected_cut[batch_index]);
                    order_error(text);
                end
            end else begin
                batch_position = batch_position + 1;
                word1 = expected_word[expected_base[batch_index] + batch_position];
                if (batch_position >= expected_words[batch_index] || batch_slot !== word1[31:16]
                    || batch_generation !== word1[12:8]
                    || batch_last !== (expected_cut[batch_index] < 0 && batch_position == expected_words[batch_index] - 1)) begin
                    $sformat(text, "batch %0d entry %0d", batch_index, batch_position);
                    order_error(text);
                end
            end
            if (batch_index >= 0 && batch_last) begin
                if (!batch_cut && expected_cut[batch_index] >= 0) begin
                    $sformat(text, "batch %0d ended without the expected cut", batch_index);
                    order_error(text);
                end
                expected_head = batch_index + 1;
                delivered = delivered + 1;
                batch_index = -1;
            end
        end
        batch_ready <= {$random(seed)} % 100 >= batch_stall;
    end


    // Control domain model of the four-phase exchange
    reg  [2:0]  req_sync = 0;
    reg  [7:0]  held_tag, held_operation;
    reg  [15:0] held_address;
    reg  [31:0] held_wdata;
    integer     exchanges = 0;
    integer     ack_delay = 0;
    integer     ctrl_state = 0;
    integer     ctrl_wait = 0;
    integer     handshake_errors = 0;
    reg [31:0]  response_data [0:255];
    reg [7:0]   response_status [0:255];
    reg [7:0]   response_tag [0:255];
    reg [15:0]  response_address [0:255];
    integer     reg_index;
    reg         captured = 0;

    task handshake_error(input [8*80-1:0] what);
        begin
            handshake_errors = handshake_errors + 1;
            if (handshake_errors < 12) $display("  handshake at %0t ns: %0s", $time, what);
        end
    endtask

    always @(posedge clk_ctrl) begin
        req_sync <= {req_sync[1:0], reg_req};
        case (ctrl_state)
            0: if (req_sync[1]) begin
                   ctrl_state = 1;
                   ctrl_wait = ack_delay;
                   captured = 0;
               end
            1: begin
                   // fields are read two cycles after the first flop took the flag
                   if (!captured) begin
                       held_tag = reg_tag;
                       held_operation = reg_operation;
                       held_address = reg_address;
                       held_wdata = reg_wdata;
                       captured = 1;
                   end
                   // a withdrawn request is not executed
                   if (!req_sync[1]) ctrl_state = 0;
                   else if (ctrl_wait > 0) ctrl_wait = ctrl_wait - 1;
                   else begin
                       reg_rsp_tag <= held_tag;
                       reg_rsp_status <= held_operation;
                       reg_rsp_address <= held_address;
                       reg_rsp_data <= held_wdata ^ 32'h5A5A_0000;
                       response_tag[exchanges % 256] = held_tag;
                       response_status[exchanges % 256] = held_operation;
                       response_address[exchanges % 256] = held_address;
                       response_data[exchanges % 256] = held_wdata ^ 32'h5A5A_0000;
                       exchanges = exchanges + 1;
                       ctrl_state = 2;
                   end
               end
            2: begin
                   reg_ack <= 1;
                   ctrl_state = 3;
               end
            3: if (!req_sync[1]) begin
                   reg_ack <= 0;
                   ctrl_state = 0;
               end
        endcase
        if (ctrl_state != 0 && captured && reg_req && (reg_tag !== held_tag || reg_operation !== held_operation
            || reg_address !== held_address || reg_wdata !== held_wdata))
            handshake_error("request fields changed while reg_req was high");
    end

    // Core-side view of the exchange
    reg        reg_req_last = 0;
    integer    response_words = 0;
    integer    response_flushed = 0;
    always @(posedge clk_core) begin
        if (core_rst) core_reset_seen <= 1;
        else if (!ack_core[1]) core_reset_seen <= 0;
        ack_core <= {ack_core[0], reg_ack};
        if (rsp_valid && rsp_ready) response_words = response_words + 1;
        if (rsp_flush) response_flushed = 1;
        if (reg_req && !reg_req_last) begin
            if (reg_ack) handshake_error("reg_req raised while reg_ack is high");
            take(3, reg_index);
            if (reg_index >= 0) begin
                word0 = expected_word[expected_base[reg_index]];
                word1 = expected_word[expected_base[reg_index] + 1];
                if (reg_tag !== word0[31:24] || reg_operation !== word0[23:16] || reg_address !== word0[15:0]
                    || reg_wdata !== word1[31:0]) begin
                    $sformat(text, "register request fields of message %0d", reg_index);
                    order_error(text);
                end
                expected_head = reg_index + 1;
                delivered = delivered + 1;
            end
            response_words = 0;
            response_flushed = 0;
        end
        if (!reg_req && reg_req_last && !core_rst && !response_flushed && response_words != 3)
            handshake_error("reg_req fell before the whole response was in the FIFO");
        reg_req_last <= reg_req;
    end

    // tx side reader of responses
    reg [35:0] response_word [0:2];
    integer    response_length = 0;
    integer    responses = 0;
    integer    response_errors = 0;
    integer    response_next = 0;
    integer    tx_stall = 30;
    reg        tx_hold = 0;

    task response_error(input [8*80-1:0] what);
        begin
            response_errors = response_errors + 1;
            if (response_errors < 12) $display("  response at %0t ns: %0s", $time, what);
        end
    endtask

    always @(posedge clk_tx) begin
        if (tx_rst || tx_flush) response_length = 0;
        else if (tx_valid && tx_ready) begin
            if (tx_data[35] != (response_length == 0)) response_error("start flag");
            if (tx_data[35]) response_length = 0;
            response_word[response_length % 3] = tx_data;
            response_length = response_length + 1;
            if (response_length == 3) begin
                // skip responses that were flushed on the way
                while (response_next < exchanges
                       && (response_tag[response_next % 256] !== response_word[1][31:24]
                           || response_data[response_next % 256] !== response_word[2][31:0]))
                    response_next = response_next + 1;
                if (response_word[0] !== 36'h8_8300_0008 || response_next >= exchanges
                    || response_word[1] !== {4'b0000, response_tag[response_next % 256], response_status[response_next % 256],
                                             response_address[response_next % 256]}
                    || response_word[2] !== {4'b0100, response_data[response_next % 256]}) begin
                    response_error("response words");
                    $display("    %h %h %h", response_word[0], response_word[1], response_word[2]);
                end
                response_next = response_next + 1;
                responses = responses + 1;
                response_length = 0;
            end
        end
        tx_ready <= !tx_hold && {$random(seed)} % 100 >= tx_stall;
    end

    task wait_done(input integer limit);
        integer cycles;
        begin
            cycles = 0;
            while (cycles < limit && (writer.queued(0) != 0 || pending(0))) begin
                @(posedge clk_core);
                cycles = cycles + 1;
            end
            repeat (100) @(posedge clk_core);
        end
    endtask

    function pending(input integer dummy);
        integer index;
        begin
            pending = 0;
            for (index = expected_head; index < expected_tail; index = index + 1)
                if (expected_mode[index] == MUST) pending = 1;
        end
    endfunction

    task check_stream;
        begin
            check(!pending(0), "a message that must be delivered was not");
            check(order_errors == 0, "deliveries differ from the messages");
            check(handshake_errors == 0, "register handshake");
            check(response_errors == 0, "responses at the tx side");
            order_errors = 0;
            handshake_errors = 0;
            response_errors = 0;
            expected_head = expected_tail;
        end
    endtask

    integer index, count, responses_start, exchanges_start, full_seen, cycles;

    initial begin
        repeat (6) @(posedge clk_ctrl);
        #1 rx_rst = 0;
        core_rst = 0;
        tx_rst = 0;
        repeat (30) @(posedge clk_core);

        // Every message kind routed, with stalls on every side
        start_case;
        snapshot;
        responses_start = responses;
        exchanges_start = exchanges;
        for (index = 0; index < 300; index = index + 1) begin
            case ({$random(seed)} % 5)
                0, 1: send_observation(MUST);
                2: send_batch({$random(seed)} % 12, MUST);
                3: send_batch(0, MUST);
                default: send_register(MUST, {$random(seed)} % 2);
            endcase
            if ({$random(seed)} % 4 == 0) repeat ({$random(seed)} % 20) @(posedge clk_rx);
        end
        wait_done(200000);
        check_stream;
        $sformat(text, "%0d responses for %0d exchanges", responses - responses_start, exchanges - exchanges_start);
        check(responses - responses_start == exchanges - exchanges_start, text);
        check_counters(0, 0);
        end_case("routed_with_stalls");

        // A batch that cannot be taken holds everything behind it in the rx FIFO
        start_case;
        snapshot;
        batch_stall = 100;
        repeat (4) @(posedge clk_core);
        count = delivered;
        send_batch(5, MUST);
        for (index = 0; index < 12; index = index + 1) begin
            send_observation(MUST);
            send_register(MUST, 0);
        end
        full_seen = 0;
        repeat (400) begin
            @(posedge clk_rx);
            if (wr_valid && !wr_ready) full_seen = 1;
        end
        check(full_seen, "rx FIFO never filled while the batch stream stalled");
        check(delivered == count, "message delivered past a stalled batch");
        batch_stall = 30;
        wait_done(100000);
        check_stream;
        check_counters(0, 0);
        end_case("batch_stall_holds_stream");

        // Fragments: cut by a start word, cut by a flush, and words after a flush
        start_case;
        snapshot;
        push({4'b1001, random_word(0)});
        push({4'b0001, random_word(0)});
        queue_words(1, 2, NEVER, -1);
        send_register(MUST, 1);
        send_batch(6, MUST);
        wait_done(20000);
        check_counters(1, 0);
        // batch cut by a start word
        snapshot;
        push({4'b1010, 8'h21, 8'd5, 16'h0});
        push({4'b0010, random_word(0)});
        push({4'b0010, random_word(0)});
        queue_words(2, 3, MUST, 2);
        send_observation(MUST);
        wait_done(20000);
        check_counters(16'hFFFF & fragments - fragments_start, 1);
        // observation and batch cut by an rx reset alone, then words without a start
        snapshot;
        push({4'b1001, random_word(0)});
        push({4'b0001, random_word(0)});
        queue_words(1, 2, NEVER, -1);
        repeat (30) @(posedge clk_rx);
        @(posedge clk_rx) #1 rx_rst = 1;
        repeat (3) @(posedge clk_rx);
        #1 rx_rst = 0;
        repeat (60) @(posedge clk_core);
        check_counters(1, 0);
        snapshot;
        push({4'b0101, random_word(0)});
        push({4'b0001, random_word(0)});
        queue_words(1, 2, NEVER, -1);
        send_observation(MUST);
        wait_done(20000);
        check_counters(1, 0);
        snapshot;
        push({4'b1010, 8'h22, 8'd9, 16'h0});
        push({4'b0010, random_word(0)});
        push({4'b0010, random_word(0)});
        push({4'b0010, random_word(0)});
        queue_words(2, 4, MUST, 3);
        repeat (60) @(posedge clk_rx);
        @(posedge clk_rx) #1 rx_rst = 1;
        repeat (3) @(posedge clk_rx);
        #1 rx_rst = 0;
        repeat (60) @(posedge clk_core);
        check_counters(16'hFFFF & fragments - fragments_start, 1);
        snapshot;
        for (index = 0; index < 5; index = index + 1) push({1'b0, index == 4, 2'b10, random_word(0)});
        queue_words(2, 5, NEVER, -1);
        send_batch(3, MUST);
        send_register(MUST, 0);
        wait_done(20000);
        check_counters(1, 0);
        check_stream;
        end_case("fragment_after_flush");

        // Register requests one after another, each waiting for the last exchange
        start_case;
        snapshot;
        responses_start = responses;
        exchanges_start = exchanges;
        ack_delay = 40;
        for (index = 0; index < 10; index = index + 1) begin
            send_register(MUST, index % 3);
            send_observation(MUST);
        end
        wait_done(100000);
        ack_delay = 0;
        check_stream;
        $sformat(text, "%0d responses for %0d exchanges", responses - responses_start, exchanges - exchanges_start);
        check(responses - responses_start == 10 && exchanges - exchanges_start == 10, text);
        check_counters(0, 0);
        end_case("register_handshake");

        // Response FIFO flushed by a tx reset while a response is being written
        start_case;
        snapshot;
        tx_hold = 1;
        exchanges_start = exchanges;
        responses_start = responses;
        // the FIFO takes 18 words, so the seventh response cannot be finished
        for (index = 0; index < 7; index = index + 1) send_register(MUST, 0);
        cycles = 0;
        while (exchanges - exchanges_start < 7 && cycles < 20000) begin
            @(posedge clk_core);
            cycles = cycles + 1;
        end
        repeat (40) @(posedge clk_core);
        $display("  %0d words of the last response written before the flush", response_words);
        check(reg_req, "test setup: response was not held up by a full FIFO");
        @(posedge clk_tx) #1 tx_rst = 1;
        repeat (3) @(posedge clk_tx);
        #1 tx_rst = 0;
        tx_hold = 0;
        responses_start = responses;
        send_register(MUST, 1);
        send_observation(MUST);
        wait_done(20000);
        check_stream;
        check(responses - responses_start == 1, "response after the flush");
        end_case("response_flush");

        // Core reset alone during an exchange, then a message offered at its release
        start_case;
        ack_delay = 300;
        send_register(MUST, 0);
        while (!reg_req) @(posedge clk_core);
        repeat (5) @(posedge clk_core);
        #1 core_rst = 1;
        @(posedge clk_core);
        @(posedge clk_core) #1;
        check(!reg_req, "reg_req not withdrawn by the core reset");
        repeat (4) @(posedge clk_core);
        #1 core_rst = 0;
        ack_delay = 0;
        send_observation(MUST);
        send_register(MUST, 1);
        cycles = 0;
        while (reg_ack && cycles < 2000) begin
            @(posedge clk_core);
            cycles = cycles + 1;
        end
        wait_done(20000);
        check_stream;
        end_case("core_reset_exchange");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "msg_dispatch testbench failed");
        $finish;
    end

    initial begin
        #20_000_000;
        $display("time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

endmodule
