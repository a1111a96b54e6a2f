`timescale 1ns / 1ps
// hram_unit with its boundary FIFOs, PHY and the device model on a 64 KB
// ring: logging, dumps, an overrun, a core reset in mid-record and an hram
// reset in mid-dump, with the accesses in the first cycle after each reset
module tb_hram_log;

    localparam RING_BITS = 16;
    localparam RING = 1 << RING_BITS;
    localparam GUARD = 8192;
    localparam SPAN = RING - GUARD;
    localparam BLOCK = 4096;

    integer passed = 0;
    integer failed = 0;
    integer seed = 7;

    task check(input condition, input [8*72-1:0] what);
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0t: %0s", $time, what);
            end
        end
    endtask

    // clocks: hram and its quadrature copy, core at 90 MHz, tx slightly off 100 MHz, ctrl at 50 MHz
    reg clk_hram = 1'b0;
    reg clk_hram_q = 1'b0;
    reg clk_core = 1'b0;
    reg clk_tx = 1'b0;
    reg clk_ctrl = 1'b0;
    always #5 clk_hram = !clk_hram;
    initial begin
        #2.5;
        forever #5 clk_hram_q = !clk_hram_q;
    end
    always #5.55 clk_core = !clk_core;
    always #5.03 clk_tx = !clk_tx;
    always #10 clk_ctrl = !clk_ctrl;

    // Lone resets as msckf_top makes them. A notice from the control domain
    // halts the far sides through their synchronizers, and the reset request
    // follows RESET_LEAD control cycles later.
    localparam RESET_LEAD = 8;
    localparam NOTICE_CYCLES = 64;

    reg system_reset = 1'b1;
    reg core_notice = 1'b0;
    reg hram_notice = 1'b0;
    reg [2*RESET_LEAD-1:0] reset_delay = {2*RESET_LEAD{1'b0}};
    wire core_request;
    wire hram_request;

    always @(posedge clk_ctrl)
        reset_delay <= {reset_delay[2*RESET_LEAD-3:0], hram_notice, core_notice};

    assign {hram_request, core_request} = reset_delay[2*RESET_LEAD-1 -: 2];

    // notices in the far sides' clocks
    wire hram_notice_core;
    wire hram_notice_tx;
    wire core_notice_hram;

    sync_bit reset_notice_to_core (.clk(clk_core), .data_in(hram_notice), .data_out(hram_notice_core));
    sync_bit reset_notice_to_tx (.clk(clk_tx), .data_in(hram_notice), .data_out(hram_notice_tx));
    sync_bit reset_notice_to_hram (.clk(clk_hram), .data_in(core_notice), .data_out(core_notice_hram));

    // resets
    wire core_reset;
    wire hram_reset;
    wire tx_reset;

    reset_sync core_reset_sync (.clk(clk_core), .reset_in(system_reset || core_request), .reset_out(core_reset));
    reset_sync hram_reset_sync (.clk(clk_hram), .reset_in(system_reset || hram_request), .reset_out(hram_reset));
    reset_sync tx_reset_sync (.clk(clk_tx), .reset_in(system_reset), .reset_out(tx_reset));

    // record FIFO, core to hram
    wire        core_valid;
    wire        core_ready;
    wire [35:0] core_data;
    wire        core_flush;
    wire        rec_valid;
    wire        rec_ready;
    wire [35:0] rec_data;
    wire        rec_flush;

    async_fifo #(.WIDTH(36), .ADDR_BITS(5)) core_to_hram_fifo (
        .wr_clk(clk_core), .wr_rst(core_reset), .wr_halt(hram_notice_core),
        .wr_valid(core_valid), .wr_ready(core_ready), .wr_data(core_data), .wr_flush(core_flush),
        .rd_clk(clk_hram), .rd_rst(hram_reset), .rd_halt(core_notice_hram),
        .rd_valid(rec_valid), .rd_ready(rec_ready), .rd_data(rec_data), .rd_flush(rec_flush)
    );

    // log FIFO, hram to tx
    wire        log_valid;
    wire        log_ready;
    wire [35:0] log_data;
    wire        log_flush;
    wire        tx_valid;
    reg         tx_ready_bit = 1'b0;
    wire        tx_ready = tx_ready_bit;
    wire [35:0] tx_data;
    wire        tx_flush;

    // the tx domain is reset only with the others here, so wr_halt stays low
    async_fifo #(.WIDTH(36), .ADDR_BITS(7)) log_fifo (
        .wr_clk(clk_hram), .wr_rst(hram_reset), .wr_halt(1'b0),
        .wr_valid(log_valid), .wr_ready(log_ready), .wr_data(log_data), .wr_flush(log_flush),
        .rd_clk(clk_tx), .rd_rst(tx_reset), .rd_halt(hram_notice_tx),
        .rd_valid(tx_valid), .rd_ready(tx_ready), .rd_data(tx_data), .rd_flush(tx_flush)
    );

    // unit, PHY and device
    reg         log_enable = 1'b0;
    reg         dump_toggle = 1'b0;
    wire        dump_open;
    wire [15:0] dropped;
    wire        initialized;
    wire [6:0]  delay_tap;
    wire        calibration_failed;
    wire        ck_enable;
    wire        cs_n;
    wire        device_reset_n;
    wire [15:0] dq_out;
    wire        dq_drive;
    wire [1:0]  rwds_out;
    wire        rwds_drive;
    wire [15:0] dq_in;
    wire [1:0]  rwds_in;
    wire        delay_load_n;
    wire        delay_move;
    wire        delay_down;
    wire        delay_limit;

    hram_unit #(
        .RING_BITS(RING_BITS),
        .GUARD_BYTES(GUARD),
        .POWER_UP(200)
    ) dut (
        .clk(clk_hram),
        .rst(hram_reset),
        .log_enable_async(log_enable),
        .dump_toggle_async(dump_toggle),
        .rec_valid(rec_valid),
        .rec_ready(rec_ready),
        .rec_data(rec_data),
        .rec_flush(rec_flush),
        .log_valid(log_valid),
        .log_ready(log_ready),
        .log_data(log_data),
        .log_flush(log_flush),
        .dump_open(dump_open),
        .dropped(dropped),
        .initialized(initialized),
        .delay_tap(delay_tap),
        .calibration_failed(calibration_failed),
        .ck_enable(ck_enable),
        .cs_n(cs_n),
        .device_reset_n(device_reset_n),
        .dq_out(dq_out),
        .dq_drive(dq_drive),
        .rwds_out(rwds_out),
        .rwds_drive(rwds_drive),
        .dq_in(dq_in),
        .rwds_in(rwds_in),
        .delay_load_n(delay_load_n),
        .delay_move(delay_move),
        .delay_down(delay_down),
        .delay_limit(delay_limit)
    );

    wire       pad_ck;
    wire       pad_cs_n;
    wire       pad_reset_n;
    wire [7:0] pad_dq_out;
    wire [7:0] pad_dq_tristate;
    wire       pad_rwds_out;
    wire       pad_rwds_tristate;
    wire [7:0] hram_dq;
    wire       hram_rwds;

    hram_phy phy (
        .clk_hram(clk_hram),
        .clk_hram_q(clk_hram_q),
        .hram_reset(hram_reset),
        .ck_enable(ck_enable),
        .cs_n(cs_n),
        .device_reset_n(device_reset_n),
        .dq_out(dq_out),
        .dq_drive(dq_drive),
        .rwds_out(rwds_out),
        .rwds_drive(rwds_drive),
        .dq_in(dq_in),
        .rwds_in(rwds_in),
        .delay_load_n(delay_load_n),
        .delay_move(delay_move),
        .delay_down(delay_down),
        .delay_limit(delay_limit),
        .pad_ck(pad_ck),
        .pad_cs_n(pad_cs_n),
        .pad_reset_n(pad_reset_n),
        .pad_dq_out(pad_dq_out),
        .pad_dq_tristate(pad_dq_tristate),
        .pad_dq_in(hram_dq),
        .pad_rwds_out(pad_rwds_out),
        .pad_rwds_tristate(pad_rwds_tristate),
        .pad_rwds_in(hram_rwds)
    );

    assign hram_dq = pad_dq_tristate[0] ? 8'bz : pad_dq_out;
    assign hram_rwds = pad_rwds_tristate ? 1'bz : pad_rwds_out;

    hyperram_model #(
        .MEMORY_BITS(RING_BITS),
        .POWER_UP_NS(1500.0)
    ) device (
        .ck(pad_ck),
        .cs_n(pad_cs_n),
        .reset_n(pad_reset_n),
        .dq(hram_dq),
        .rwds(hram_rwds)
    );

    // ------------------------------------------------------------------
    // Expected log: the records in the order they reach the ring, placed
    // as the writer places them, at unwrapped word positions since the
    // last restart of the ring.
    reg [31:0] image [0:262143];
    integer    image_words = 0;

    // records waiting to be written by the core, one word each
    reg [35:0] queue [0:262143];
    integer    queue_head = 0;
    integer    queue_tail = 0;
    integer    queue_stop = 1 << 30;
    integer    record_first = 0;
    reg        in_record = 1'b0;
    reg        restart_pending = 1'b0;
    reg        restart_seen = 1'b0;
    reg        logging = 1'b0;
    integer    records_logged = 0;
    integer    records_cut = 0;
    integer    core_rate = 50;
    integer    record_serial = 0;

    task queue_record(input integer words);
        integer i;
        reg [47:0] stamp;
        begin
            record_serial = record_serial + 1;
            stamp = {16'h0000, record_serial[15:0], 16'h0000} + $random(seed);
            queue[queue_tail] = {1'b1, 1'b0, 2'b00, 8'd1 + record_serial[7:0] % 8'd5, words[7:0], stamp[47:32]};
            queue[queue_tail + 1] = {1'b0, words == 1, 2'b00, stamp[31:0]};
            for (i = 2; i <= words; i = i + 1)
                queue[queue_tail + i] = {1'b0, i == words, 2'b00, $random(seed)};
            queue_tail = queue_tail + words + 1;
        end
    endtask

    task queue_records(input integer bytes);
        integer total;
        integer words;
        begin
            total = 0;
            while (total < bytes) begin
                words = 1 + ($random(seed) & 8'hFF) % 255;
                queue_record(words);
                total = total + 4 * (words + 1);
            end
        end
    endtask

    // the writer's placement: zero fill to the block end when a record does not fit
    task place_record(input integer first);
        integer words;
        integer i;
        begin
            words = queue[first][23:16] + 1;
            if (image_words % 1024 + words > 1024)
                while (image_words % 1024 != 0) begin
                    image[image_words] = 32'd0;
                    image_words = image_words + 1;
                end
            for (i = 0; i < words; i = i + 1) begin
                image[image_words] = queue[first + i][31:0];
                image_words = image_words + 1;
            end
            records_logged = records_logged + 1;
        end
    endtask

    // core side of the record FIFO, with random gaps
    reg core_gap = 1'b0;
    assign core_valid = queue_head < queue_tail && queue_head < queue_stop && !core_gap;
    assign core_data = queue[queue_head];

    // The head moves with a nonblocking update, so the FIFO samples the
    // word of this cycle at the same edge.
    integer head;


    always @(posedge clk_core) begin
        core_gap <= ($random(seed) % 100) >= core_rate;
        head = queue_head;
        if (core_flush) begin
            // the ring restarts with the first record after an hram reset's flush
            if (restart_pending)
                restart_seen = 1'b1;
            // a record cut by the flush is dropped whole
            if (in_record) begin
                records_cut = records_cut + 1;
                head = head + 1;
                while (head < queue_tail && !queue[head][35])
                    head = head + 1;
                in_record = 1'b0;
            end
        end else begin
            if (restart_seen) begin
                image_words = 0;
                restart_pending = 1'b0;
                restart_seen = 1'b0;
            end
            if (core_valid && core_ready) begin
                if (core_data[35]) begin
                    in_record = 1'b1;
                    record_first = head;
                end
                if (core_data[34]) begin
                    in_record = 1'b0;
                    if (logging)
                        place_record(record_first);
                end
                head = head + 1;
            end
        end
        queue_head <= head;
    end

    // ------------------------------------------------------------------
    // tx side: message parser with random stalls
    integer tx_rate = 100;
    reg [7:0]  message_type [0:4095];
    reg [31:0] message_offset [0:4095];
    integer    message_bytes [0:4095];
    integer    message_first [0:4095];
    reg [7:0]  message_status [0:4095];
    integer    messages = 0;
    reg [31:0] payload [0:1048575];
    integer    payload_words = 0;
    integer    current_words = 0;
    integer    current_expected = 0;
    integer    current_first = 0;
    reg [15:0] current_length = 16'd0;
    reg [7:0]  current_type = 8'd0;
    reg        current_open = 1'b0;
    integer    fragments = 0;
    integer    messages_cut = 0;
    integer    framing_errors = 0;

    always @(posedge clk_tx) begin
        tx_ready_bit <= ($random(seed) % 100) < tx_rate;
        if (tx_flush) begin
            if (current_open)
                messages_cut = messages_cut + 1;
            current_open = 1'b0;
        end else if (tx_valid && tx_ready) begin
            if (!current_open) begin
                if (!tx_data[35]) begin
                    fragments = fragments + 1;
                    $display("%0t tx: word %h outside a message", $time, tx_data);
                end else begin
                    current_open = 1'b1;
                    current_type = tx_data[31:24];
                    current_length = tx_data[15:0];
                    current_expected = 1 + (tx_data[15:0] + 3) / 4;
                    current_words = 1;
                    current_first = payload_words;
                    if (tx_data[34] || tx_data[15:0] > 500 || tx_data[15:0] == 0) begin
                        framing_errors = framing_errors + 1;
                        current_open = 1'b0;
                    end
                end
            end else begin
                if (tx_data[35]) begin
                    framing_errors = framing_errors + 1;
                    $display("%0t tx: start word inside a message", $time);
                end
                payload[payload_words] = tx_data[31:0];
                payload_words = payload_words + 1;
                current_words = current_words + 1;
                if (tx_data[34] != (current_words == current_expected)) begin
                    framing_errors = framing_errors + 1;
                    $display("%0t tx: last flag on word %0d of %0d", $time, current_words, current_expected);
                    current_open = 1'b0;
                end else if (tx_data[34]) begin
                    current_open = 1'b0;
                    message_type[messages] = current_type;
                    message_first[messages] = current_first;
                    if (current_type == 8'h84) begin
                        message_offset[messages] = payload[current_first];
                        message_bytes[messages] = current_length - 4;
                        message_first[messages] = current_first + 1;
                    end else begin
                        message_status[messages] = payload[current_first][31:24];
                        message_offset[messages] = {payload[current_first][23:0], payload[current_first + 1][31:24]};
                        message_bytes[messages] = 0;
                    end
                    messages = messages + 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // port rules during resets
    integer hram_reset_transfers = 0;

    always @(posedge clk_hram)
        if (hram_reset && ((rec_valid && rec_ready) || (log_valid && log_ready)))
            hram_reset_transfers = hram_reset_transfers + 1;

    // Partner sides take nothing from the notice's arrival in their own
    // clock, or from the first cycle of the reset if that comes first, until
    // their flush ends.
    reg     core_side_window = 1'b0;
    reg     tx_side_window = 1'b0;
    integer core_side_taken = 0;
    integer tx_side_taken = 0;

    always @(posedge clk_core) begin
        core_side_window = hram_notice_core || hram_reset || (core_side_window && core_flush);
        if (core_side_window && core_valid && core_ready) begin
            core_side_taken = core_side_taken + 1;
            $display("%0t core side: word %h taken %0s", $time, core_data,
                     hram_reset ? "in the hram reset" : "after the hram notice");
        end
    end

    always @(posedge clk_tx) begin
        tx_side_window = hram_notice_tx || hram_reset || (tx_side_window && tx_flush);
        if (tx_side_window && tx_valid && tx_ready) begin
            tx_side_taken = tx_side_taken + 1;
            $display("%0t tx side: word %h taken %0s", $time, tx_data,
                     hram_reset ? "in the hram reset" : "after the hram notice");
        end
    end

    // no unknown control output once the first reset has ended
    integer unknown_outputs = 0;
    reg     started = 1'b0;

    always @(posedge clk_hram) begin
        if (!hram_reset)
            started <= 1'b1;
        if (started && ^{ck_enable, cs_n, device_reset_n, dq_drive, rwds_drive, delay_load_n, delay_move,
                          delay_down, rec_ready, log_valid, dump_open, initialized} === 1'bx)
            unknown_outputs = unknown_outputs + 1;
    end

    // ------------------------------------------------------------------
    // dump checks

    // largest unwrapped byte position not above limit with this ring offset
    function integer unwrap(input integer offset, input integer limit);
        begin
            unwrap = limit - ((limit - offset) % RING + RING) % RING;
        end
    endfunction

    task request_dump;
        begin
            @(posedge clk_hram);
            dump_toggle = !dump_toggle;
        end
    endtask

    integer mark;
    integer status_index;
    integer dump_end;
    integer first_message;
    integer end_position;
    integer start_position;

    task wait_status(input integer limit_us);
        integer waited;
        begin
            waited = 0;
            status_index = -1;
            while (status_index < 0 && waited < limit_us * 10) begin
                @(posedge clk_tx);
                #0.1;
                while (status_index < 0 && mark < messages) begin
                    if (message_type[mark] == 8'h85)
                        status_index = mark;
                    mark = mark + 1;
                end
                waited = waited + 1;
            end
        end
    endtask

    // compare the data messages from first_index up to the status with the image
    task check_data(input integer first_index, input integer expect_start, input [8*40-1:0] what);
        integer m;
        integer position;
        integer wrong;
        integer i;
        integer word_position;
        begin
            position = expect_start;
            wrong = 0;
            for (m = first_index; m < status_index; m = m + 1) begin
                if (message_type[m] != 8'h84 || message_offset[m] != position % RING
                        || message_bytes[m] > 496 || message_bytes[m] % 4 != 0) begin
                    if (wrong == 0)
                        $display("  message %0d: type %h offset %h expected %h, %0d bytes", m,
                                 message_type[m], message_offset[m], position % RING, message_bytes[m]);
                    wrong = wrong + 1;
                end
                for (i = 0; i < message_bytes[m] / 4; i = i + 1) begin
                    word_position = position / 4 + i;
                    if (word_position >= image_words || payload[message_first[m] + i] !== image[word_position]) begin
                        if (wrong == 0)
                            $display("  byte %0d: got %h expected %h", position + 4 * i,
                                     payload[message_first[m] + i], image[word_position]);
                        wrong = wrong + 1;
                    end
                end
                position = position + message_bytes[m];
            end
            check(wrong == 0, {what, ": data messages match the log"});
            dump_end = position;
        end
    endtask

    // a whole dump at full speed, with the log quiet
    task full_dump(input [8*40-1:0] what);
        begin
            mark = messages;
            first_message = messages;
            request_dump;
            wait_status(4000);
            check(status_index >= 0, {what, ": dump ends with a status"});
            if (status_index >= 0) begin
                check(message_status[status_index] == 8'd0, {what, ": status complete"});
                end_position = image_words * 4;
                check(message_offset[status_index] == end_position % RING, {what, ": dump ends at the write offset"});
                start_position = end_position <= SPAN ? 0 : (end_position - SPAN + BLOCK - 1) / BLOCK * BLOCK;
                check_data(first_message, start_position, what);
                check(dump_end == end_position, {what, ": data reach the write offset"});
            end
        end
    endtask

    // wait until the records are in the ring
    task settle;
        begin
            while (queue_head < queue_tail && queue_head < queue_stop) @(posedge clk_core);
            #60_000;
        end
    endtask

    integer i;
    integer records_before;
    integer received_before;

    initial begin
        if ($value$plusargs("seed=%d", seed)) ;

        // power-up with every domain in reset
        #100;
        system_reset = 1'b0;
        log_enable = 1'b1;
        logging = 1'b1;
        #3000;

        // empty ring: a dump of nothing
        full_dump("empty ring");

        // records, then a dump of all of them
        queue_records(30000);
        settle;
        full_dump("first 30 KB");
        check(dropped == 0, "no record dropped by the writer");

        // a record while logging is disabled is not logged
        log_enable = 1'b0;
        logging = 1'b0;
        #200;
        queue_record(12);
        settle;
        log_enable = 1'b1;
        logging = 1'b1;
        #200;
        queue_records(2000);
        settle;
        full_dump("logging disabled for one record");

        // past the end of the ring: the dump starts a guard ahead of the writer
        queue_records(90000);
        settle;
        full_dump("ring wrapped");

        // slow host, fast logging: the writer overtakes the dump
        tx_rate = 2;
        mark = messages;
        first_message = messages;
        records_before = image_words * 4;
        request_dump;
        #5000;
        core_rate = 90;
        queue_records(24000);
        wait_status(20000);
        check(status_index >= 0, "overrun: dump ends with a status");
        if (status_index >= 0) begin
            check(message_status[status_index] == 8'd1, "overrun: status overrun");
            start_position = (records_before - SPAN + BLOCK - 1) / BLOCK * BLOCK;
            check_data(first_message, start_position, "overrun");
            check(message_offset[status_index] == dump_end % RING, "overrun: status gives the end of the data sent");
            check(status_index > first_message, "overrun: some data were sent first");
        end
        tx_rate = 100;
        core_rate = 50;
        settle;
        full_dump("after the overrun");

        // core reset with a record cut in half
        queue_record(100);
        queue_stop = queue_tail - 40;
        queue_records(3000);
        #20_000;
        records_before = records_cut;
        @(posedge clk_ctrl);
        core_notice <= 1'b1;
        repeat (NOTICE_CYCLES) @(posedge clk_ctrl);
        core_notice <= 1'b0;
        // the next record is offered from the first cycle after the reset
        queue_stop = 1 << 30;
        settle;
        check(records_cut == records_before + 1, "core reset: the cut record is dropped by the core side");
        full_dump("core reset in mid-record");

        // hram reset in the middle of a dump, with records arriving
        tx_rate = 10;
        mark = messages;
        first_message = messages;
        received_before = messages;
        request_dump;
        queue_records(6000);
        while (messages < received_before + 3) @(posedge clk_tx);
        queue_records(3000);
        #1500;
        @(posedge clk_ctrl);
        check(current_open, "hram reset: the notice comes in mid-message");
        received_before = messages_cut;
        hram_notice <= 1'b1;
        restart_pending = 1'b1;
        repeat (NOTICE_CYCLES) @(posedge clk_ctrl);
        hram_notice <= 1'b0;
        // a dump request and a record in the first cycle after the reset
        while (hram_reset) @(posedge clk_hram);
        dump_toggle = !dump_toggle;
        queue_records(4000);
        wait_status(4000);
        check(status_index >= 0, "hram reset: the cut dump ends with a status");
        if (status_index >= 0) begin
            check(message_status[status_index] == 8'd2, "hram reset: status aborted");
        end
        check(hram_reset_transfers == 0, "hram reset: no transfer on the unit's ports during the reset");
        check(core_side_taken == 0 && tx_side_taken == 0, "hram reset: partner sides take nothing from the notice to the flush end");
        check(messages_cut == received_before + 1, "hram reset: the message in progress is cut by the flush");
        tx_rate = 100;

        // the request from the first cycle after the reset, on the restarted ring
        first_message = status_index + 1;
        mark = status_index + 1;
        wait_status(4000);
        check(status_index >= 0, "after hram reset: the new dump ends with a status");
        if (status_index >= 0) begin
            check(message_status[status_index] == 8'd0, "after hram reset: status complete");
            end_position = unwrap(message_offset[status_index], image_words * 4);
            check_data(first_message, 0, "after hram reset");
            check(dump_end == end_position, "after hram reset: data reach the status offset");
        end
        settle;
        full_dump("after hram reset, all records");

        check(fragments == 0 && framing_errors == 0, "no word read outside or across a message");
        check(device.errors == 0, "device model saw no protocol or timing error");
        check(unknown_outputs == 0, "no unknown control output after the first reset");
        check(!calibration_failed, "input delay calibrated after each reset");
        $display("%0d records logged, %0d cut, %0d messages, %0d cut by a flush, %0d device transactions",
                 records_logged, records_cut, messages, messages_cut, device.transactions);
        $display("words taken from the hram notice to the flush end: %0d by the core side, %0d by the tx side",
                 core_side_taken, tx_side_taken);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

    initial begin
        #60_000_000;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

endmodule
