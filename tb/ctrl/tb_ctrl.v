`timescale 1ns / 1ps
// Testbench of ctrl_top: registers, repeated tags, reset requests, SPI, strobes, event merge, rx clock monitor
module tb_ctrl;

    reg clk_ctrl = 0;
    reg clk_core = 0;
    always #10 clk_ctrl = !clk_ctrl;
    always #5.555 clk_core = !clk_core;

    reg ctrl_rst = 1;
    reg core_rst = 0;

    integer passed = 0;
    integer failed = 0;
    integer seed = 71;
    integer case_errors = 0;

    task check(input ok, input [8*120-1:0] what);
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

    // control cycles since the control reset
    integer ctrl_cycle = 0;
    always @(posedge clk_ctrl) ctrl_cycle <= ctrl_rst ? 0 : ctrl_cycle + 1;

    // Inputs from other domains
    reg          reg_req = 0;
    reg  [7:0]   reg_tag = 0, reg_operation = 0;
    reg  [15:0]  reg_address = 0;
    reg  [31:0]  reg_wdata = 0;
    wire         reg_ack;
    wire [7:0]   reg_rsp_tag, reg_rsp_status;
    wire [15:0]  reg_rsp_address;
    wire [31:0]  reg_rsp_data;
    reg          rx_locked = 0;
    reg  [2:0]   core_status = 0;
    reg  [111:0] rx_count_gray = 0;
    reg  [31:0]  dispatch_count_gray = 0;
    reg  [31:0]  tx_count_gray = 0;
    reg  [95:0]  core_count_gray = 0;
    wire         imu_sclk, imu_cs_n, imu_mosi, imu_miso;
    reg          imu_drdy = 0;
    reg  [3:0]   cam_strobe = 0;
    reg          rx_clock_div16 = 0;
    wire         event_valid, event_ready, event_flush;
    wire [35:0]  event_data;
    wire         link_up, rx_reset, core_reset, hram_reset, tx_reset, log_enable, dump_toggle;

    ctrl_top control (
        .clk(clk_ctrl), .rst(ctrl_rst),
        .reg_req(reg_req), .reg_tag(reg_tag), .reg_operation(reg_operation), .reg_address(reg_address),
        .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rsp_tag(reg_rsp_tag), .reg_rsp_status(reg_rsp_status),
        .reg_rsp_address(reg_rsp_address), .reg_rsp_data(reg_rsp_data),
        .rx_locked(rx_locked), .core_status(core_status), .rx_count_gray(rx_count_gray),
        .dispatch_count_gray(dispatch_count_gray), .tx_count_gray(tx_count_gray), .core_count_gray(core_count_gray),
        .imu_sclk(imu_sclk), .imu_cs_n(imu_cs_n), .imu_mosi(imu_mosi), .imu_miso(imu_miso), .imu_drdy(imu_drdy),
        .cam_strobe(cam_strobe), .rx_clock_div16(rx_clock_div16),
        .event_valid(event_valid), .event_ready(event_ready), .event_data(event_data), .event_flush(event_flush),
        .link_up(link_up), .rx_reset(rx_reset), .core_reset(core_reset), .hram_reset(hram_reset),
        .tx_reset(tx_reset), .log_enable(log_enable), .dump_toggle(dump_toggle)
    );

    tb_imu_slave imu (.sclk(imu_sclk), .cs_n(imu_cs_n), .mosi(imu_mosi), .miso(imu_miso));

    // Event FIFO into a core-side reader
    wire        record_valid, record_flush;
    reg         record_ready = 1;
    wire [35:0] record_data;

    async_fifo #(.WIDTH(36), .ADDR_BITS(4)) ctrl_to_core_fifo (
        .wr_clk(clk_ctrl), .wr_rst(ctrl_rst), .wr_halt(1'b0), .wr_valid(event_valid), .wr_ready(event_ready),
        .wr_data(event_data), .wr_flush(event_flush),
        .rd_clk(clk_core), .rd_rst(core_rst), .rd_halt(1'b0), .rd_valid(record_valid), .rd_ready(record_ready),
        .rd_data(record_data), .rd_flush(record_flush));

    reg [35:0] record_word [0:4095][0:9];
    integer    record_kind [0:4095];
    reg [47:0] record_stamp [0:4095];
    integer    record_count = 0;
    reg [35:0] partial [0:9];
    integer    partial_length = 0;
    integer    record_errors = 0;
    reg [47:0] last_stamp = 0;
    integer    word_index;

    task record_error(input [8*80-1:0] what);
        begin
            record_errors = record_errors + 1;
            if (record_errors < 12) $display("  record at %0t ns: %0s", $time, what);
        end
    endtask

    function integer record_length(input [2:0] kind);
        case (kind)
            1, 2: record_length = 6;
            3: record_length = 10;
            default: record_length = 1;
        endcase
    endfunction

    always @(posedge clk_core) begin
        if (core_rst || record_flush) partial_length = 0;
        else if (record_valid && record_ready) begin
            if (record_data[35] != (partial_length == 0)) record_error("first-word flag");
            if (record_data[35]) partial_length = 0;
            if (partial_length != 0 && record_data[35:32] != 0) record_error("bits 35:32 of a later word");
            if (partial_length < 10) partial[partial_length] = record_data;
            partial_length = partial_length + 1;
            if (partial_length == record_length(partial[0][34:32])) begin
                if (record_length(partial[0][34:32]) == 1) record_error("unknown record kind");
                for (word_index = 0; word_index < 10; word_index = word_index + 1)
                    record_word[record_count][word_index] = partial[word_index];
                record_kind[record_count] = partial[0][34:32];
                record_stamp[record_count] = {partial[0][31:16], partial[1][31:0]};
                if (record_stamp[record_count] < last_stamp) record_error("stamp decreased along the stream");
                last_stamp = record_stamp[record_count];
                record_count = record_count + 1;
                partial_length = 0;
            end
        end
    end

    // next record of a kind from a position, -1 if none
    function integer find_record(input integer kind, input integer from);
        integer index;
        begin
            find_record = -1;
            for (index = from; index < record_count && find_record < 0; index = index + 1)
                if (record_kind[index] == kind) find_record = index;
        end
    endfunction

    // Register exchange from the core side
    reg [1:0] ack_sync = 0;
    always @(posedge clk_core) ack_sync <= {ack_sync[0], reg_ack};

    reg [7:0]  response_tag, response_status;
    reg [15:0] response_address;
    reg [31:0] response_data;
    realtime   exchange_end;

    reg [7:0] last_tag = 0;
    task access(input [7:0] tag, input [7:0] operation, input [15:0] address, input [31:0] data);
        begin
            last_tag = tag;
            while (ack_sync[1]) @(posedge clk_core);
            #1;
            reg_tag = tag;
            reg_operation = operation;
            reg_address = address;
            reg_wdata = data;
            @(posedge clk_core) #1 reg_req = 1;
            while (!ack_sync[1]) @(posedge clk_core);
            repeat (2) @(posedge clk_core);
            response_tag = reg_rsp_tag;
            response_status = reg_rsp_status;
            response_address = reg_rsp_address;
            response_data = reg_rsp_data;
            #1 reg_req = 0;
            while (reg_ack) #1;
            exchange_end = $realtime;
            while (ack_sync[1]) @(posedge clk_core);
        end
    endtask

    reg [8*120-1:0] text;

    task expect_response(input [7:0] tag, input [7:0] status, input [15:0] address, input [31:0] data,
                         input [8*32-1:0] what);
        begin
            $sformat(text, "%0s: tag %h status %0d address %h data %h, expected %h %0d %h %h", what,
                     response_tag, response_status, response_address, response_data, tag, status, address, data);
            check(response_tag == tag && response_status == status && response_address == address
                  && response_data == data, text);
        end
    endtask

    reg [7:0] next_tag = 8'h40;
    task read_register(input [15:0] address, output [31:0] data);
        begin
            if (next_tag == last_tag) next_tag = next_tag + 1;
            access(next_tag, 0, address, 0);
            next_tag = next_tag + 1;
            data = response_data;
        end
    endtask

    task write_register(input [15:0] address, input [31:0] data);
        begin
            if (next_tag == last_tag) next_tag = next_tag + 1;
            access(next_tag, 1, address, data);
            next_tag = next_tag + 1;
        end
    endtask

    // Counters of the control domain
    localparam IMU_SAMPLES = 16'h0144, IMU_OVERRUNS = 16'h0148, FRAMES = 16'h014C,
               STROBE_DUPLICATES = 16'h0150, EVENTS_DROPPED = 16'h0154, RX_CLOCK_LOSSES = 16'h0158,
               REPEATED_TAGS = 16'h015C;

    reg [31:0] counter_start [0:7];
    reg [31:0] value;
    task snapshot;
        integer index;
        for (index = 0; index < 7; index = index + 1) begin
            read_register(16'h0144 + 4 * index, value);
            counter_start[index] = value;
        end
    endtask

    task check_counter(input [15:0] address, input integer steps);
        begin
            read_register(address, value);
            $sformat(text, "counter 0x%04h stepped %0d, expected %0d", address,
                     value - counter_start[(address - 16'h0144) / 4], steps);
            check(value - counter_start[(address - 16'h0144) / 4] == steps, text);
        end
    endtask

    function [15:0] binary_to_gray(input [15:0] binary);
        binary_to_gray = binary ^ (binary >> 1);
    endfunction

    // Sensor inputs, all changed 7 ns after a control clock edge so stamps are exact
    integer stamp_lag = -1;

    task check_stamp(input [47:0] stamp, input integer cycle, input [8*32-1:0] what);
        begin
            if (stamp_lag < 0) begin
                stamp_lag = stamp - cycle;
                $display("  stamps lag the pin edge by %0d control cycles", stamp_lag);
                check(stamp_lag >= 2 && stamp_lag <= 4, "stamp lag outside 2 to 4 cycles");
            end
            $sformat(text, "%0s stamp %0d, edge in cycle %0d, lag %0d", what, stamp, cycle, stamp_lag);
            check(stamp == cycle + stamp_lag, text);
        end
    endtask

    task drdy_edge(output integer cycle);
        begin
            @(posedge clk_ctrl) #7 imu_drdy = 1;
            cycle = ctrl_cycle;
        end
    endtask

    task strobe_edge(input integer camera, output integer cycle);
        begin
            @(posedge clk_ctrl) #7 cam_strobe[camera] = 1;
            cycle = ctrl_cycle;
        end
    endtask

    // edge in a chosen control cycle, same phase as above
    task strobe_at(input integer camera, input integer target);
        begin
            while (ctrl_cycle < target) begin
                @(posedge clk_ctrl);
                #7;
            end
            cam_strobe[camera] = 1;
        end
    endtask

    task drdy_at(input integer target);
        begin
            while (ctrl_cycle < target) begin
                @(posedge clk_ctrl);
                #7;
            end
            imu_drdy = 1;
        end
    endtask

    // pulse widths: data-ready 2 us, strobes 1 us
    always @(posedge imu_drdy) #2000 imu_drdy = 0;
    genvar camera_index;
    generate
        for (camera_index = 0; camera_index < 4; camera_index = camera_index + 1) begin : strobe_width
            always @(posedge cam_strobe[camera_index]) #1000 cam_strobe[camera_index] = 0;
        end
    endgenerate

    task wait_records(input integer count, input integer limit);
        integer cycles;
        begin
            cycles = 0;
            while (record_count < count && cycles < limit) begin
                @(posedge clk_ctrl);
                cycles = cycles + 1;
            end
            $sformat(text, "%0d records after %0d cycles, expected %0d", record_count, cycles, count);
            check(record_count >= count, text);
        end
    endtask

    task delay_us(input integer us);
        repeat (us) #1000;
    endtask

    // Clock monitor input: divide-by-16 of a 100 MHz clock, with a ppm offset
    reg  rx_clock_run = 1;
    real rx_ppm = 0.0;
    integer rx_edges = 0;
    realtime last_rx_edge = 0;
    initial begin
        #3.7;
        forever begin
            #(80.0 * (1.0 - rx_ppm * 1.0e-6));
            if (rx_clock_run) begin
                rx_clock_div16 = !rx_clock_div16;
                rx_edges = rx_edges + 1;
                last_rx_edge = $realtime;
            end
        end
    end

    realtime first_good = -1;
    realtime ctrl_release;
    initial begin
        wait (!ctrl_rst);
        ctrl_release = $realtime;
        wait (!rx_reset);
        first_good = $realtime;
    end

    // Frame checks
    task check_frame_event(input integer index, input [7:0] id, input integer cycle, input [35:0] weight,
                           input [35:0] threshold);
        begin
            check(index >= 0, "frame event missing");
            if (index >= 0) begin
                check_stamp(record_stamp[index], cycle, "frame event");
                $sformat(text, "frame event id %0d, expected %0d", record_word[index][0][15:8], id);
                check(record_word[index][0][15:8] == id, text);
                $sformat(text, "frame event parameters %h %h %h %h", record_word[index][2], record_word[index][3],
                         record_word[index][4], record_word[index][5]);
                check(record_word[index][2][3:0] == weight[35:32] && record_word[index][3][31:0] == weight[31:0]
                      && record_word[index][4][3:0] == threshold[35:32] && record_word[index][5][31:0] == threshold[31:0],
                      text);
            end
        end
    endtask

    task check_report(input integer index, input [7:0] id, input [3:0] mask, input [3:0] duplicates,
                      input [47:0] frame_time, input integer window, input [191:0] times);
        integer camera;
        reg [47:0] close;
        begin
            check(index >= 0, "frame report missing");
            if (index >= 0) begin
                $sformat(text, "report id %0d mask %b duplicates %0d, expected %0d %b %0d", record_word[index][0][15:8],
                         record_word[index][0][7:4], record_word[index][0][3:0], id, mask, duplicates);
                check(record_word[index][0][15:8] == id && record_word[index][0][7:4] == mask
                      && record_word[index][0][3:0] == duplicates, text);
                close = record_stamp[index];
                $sformat(text, "window close stamp %0d, frame time %0d plus window %0d", close, frame_time, window);
                check(close >= frame_time + window && close <= frame_time + window + 1, text);
                for (camera = 0; camera < 4; camera = camera + 1) begin
                    $sformat(text, "camera %0d strobe time %0d, expected %0d", camera,
                             {record_word[index][2 + 2 * camera][15:0], record_word[index][3 + 2 * camera][31:0]},
                             times[48 * camera +: 48]);
                    check({record_word[index][2 + 2 * camera][15:0], record_word[index][3 + 2 * camera][31:0]}
                          == times[48 * camera +: 48], text);
                end
            end
        end
    endtask

    integer phase, count;
    integer index, cycles, first, event_index, report_index, sample_index, camera;
    integer strobe_cycle [0:3];
    integer drdy_cycle;
    integer pulse_length, sample_number;
    reg [7:0]   frame_id;
    reg [111:0] imu_data;
    reg [191:0] times;
    reg [47:0]  frame_time;
    reg [35:0]  weight, threshold;
    realtime    ack_time, pulse_time;
    reg         dump_level;

    initial begin
        repeat (5) @(posedge clk_ctrl);
        #1 ctrl_rst = 0;
        repeat (20) @(posedge clk_ctrl);

        // Tag zero first: the kept tag is cleared by the control reset
        start_case;
        access(8'h00, 0, 16'h0000, 0);
        expect_response(8'h00, 0, 16'h0000, 32'h4D53434B, "ID with tag 0 after the control reset");
        end_case("first_request_tag_zero");

        // UPDATE_DMIN default zero
        start_case;
        access(8'h07, 0, 16'h0028, 0);
        expect_response(8'h07, 0, 16'h0028, 32'h0, "UPDATE_DMIN low default");
        access(8'h08, 0, 16'h002C, 0);
        expect_response(8'h08, 0, 16'h002C, 32'h0, "UPDATE_DMIN high default");
        end_case("update_dmin_default");

        // A high word written first after the control reset takes the
        // default's low word
        start_case;
        access(8'h30, 1, 16'h0024, 32'h4);
        access(8'h31, 0, 16'h0020, 0);
        $sformat(text, "PIXEL_WEIGHT low %h after its high word alone, expected 87424000", response_data);
        check(response_data === 32'h8742_4000, text);
        access(8'h32, 1, 16'h002C, 32'h3);
        access(8'h33, 0, 16'h0028, 0);
        $sformat(text, "UPDATE_DMIN low %h after its high word alone, expected 00000000", response_data);
        check(response_data === 32'h0, text);
        access(8'h34, 1, 16'h0020, 32'h8742_4000);
        access(8'h35, 1, 16'h0024, 32'h4);
        access(8'h36, 1, 16'h0028, 32'h0);
        access(8'h37, 1, 16'h002C, 32'h0);
        end_case("parameter_high_word_first");

        // Register reads and writes
        start_case;
        access(8'h02, 0, 16'h0010, 0);
        expect_response(8'h02, 0, 16'h0010, 100000, "STROBE_WINDOW default");
        access(8'h03, 1, 16'h0010, 5000);
        expect_response(8'h03, 0, 16'h0010, 100000, "STROBE_WINDOW write");
        access(8'h04, 0, 16'h0010, 0);
        expect_response(8'h04, 0, 16'h0010, 5000, "STROBE_WINDOW read back");
        access(8'h05, 0, 16'h0020, 0);
        expect_response(8'h05, 0, 16'h0020, 32'h8742_4000, "PIXEL_WEIGHT low default");
        access(8'h06, 0, 16'h0024, 0);
        expect_response(8'h06, 0, 16'h0024, 32'h4, "PIXEL_WEIGHT high default");
        access(8'h09, 1, 16'h0020, 32'h1234_5678);
        expect_response(8'h09, 0, 16'h0020, 32'h8742_4000, "PIXEL_WEIGHT low write");
        access(8'h0A, 0, 16'h0020, 0);
        expect_response(8'h0A, 0, 16'h0020, 32'h8742_4000, "staged low word not read back");
        access(8'h0B, 1, 16'h0024, 32'h5);
        access(8'h0C, 0, 16'h0020, 0);
        expect_response(8'h0C, 0, 16'h0020, 32'h1234_5678, "PIXEL_WEIGHT low after the high word");
        access(8'h0D, 0, 16'h0024, 0);
        expect_response(8'h0D, 0, 16'h0024, 32'h5, "PIXEL_WEIGHT high");
        access(8'h0E, 1, 16'h0028, 32'h9ABC_DEF0);
        access(8'h0F, 1, 16'h002C, 32'hA);
        access(8'h10, 0, 16'h0028, 0);
        expect_response(8'h10, 0, 16'h0028, 32'h9ABC_DEF0, "UPDATE_DMIN low");
        access(8'h11, 0, 16'h002C, 0);
        expect_response(8'h11, 0, 16'h002C, 32'hA, "UPDATE_DMIN high");
        access(8'h12, 1, 16'h0000, 32'h1111_1111);
        expect_response(8'h12, 2, 16'h0000, 32'h4D53434B, "write to ID refused");
        access(8'h13, 0, 16'h0000, 0);
        expect_response(8'h13, 0, 16'h0000, 32'h4D53434B, "ID unchanged");
        access(8'h14, 1, 16'h0144, 32'h7);
        check(response_status == 2, "write to a counter not refused");
        access(8'h15, 0, 16'h0160, 0);
        expect_response(8'h15, 1, 16'h0160, 0, "unmapped 0x0160");
        access(8'h16, 0, 16'h2000, 0);
        expect_response(8'h16, 1, 16'h2000, 0, "unmapped 0x2000");
        access(8'h17, 2, 16'h0010, 32'h77);
        check(response_tag == 8'h17 && response_status == 2 && response_address == 16'h0010, "operation 2 refused");
        access(8'h18, 0, 16'h0010, 0);
        expect_response(8'h18, 0, 16'h0010, 5000, "refused operation wrote nothing");
        access(8'h19, 1, 16'h0004, 32'h0000_0100);
        check(log_enable == 1, "log enable not set");
        access(8'h1A, 0, 16'h0004, 0);
        expect_response(8'h1A, 0, 16'h0004, 32'h100, "CONTROL read");
        access(8'h1B, 1, 16'h0004, 32'h0000_0000);
        check(log_enable == 0, "log enable not cleared");
        core_status = 3'b101;
        repeat (10) @(posedge clk_ctrl);
        access(8'h1C, 0, 16'h0008, 0);
        expect_response(8'h1C, 0, 16'h0008, 32'hA, "STATUS with core status 101 and the link down");
        core_status = 0;
        end_case("register_read_write");

        // Counters of other domains arrive in Gray code
        start_case;
        for (index = 0; index < 7; index = index + 1) rx_count_gray[16 * index +: 16] = binary_to_gray(16'h1000 + 37 * index);
        dispatch_count_gray = {binary_to_gray(16'h8001), binary_to_gray(16'h00FF)};
        tx_count_gray = {binary_to_gray(16'hFFFF), binary_to_gray(16'h1234)};
        for (index = 0; index < 6; index = index + 1) core_count_gray[16 * index +: 16] = binary_to_gray(16'h0300 + 5 * index);
        repeat (10) @(posedge clk_ctrl);
        for (index = 0; index < 17; index = index + 1) begin
            read_register(16'h0100 + 4 * index, value);
            case (index)
                0, 1, 2, 3, 4, 5, 6: first = 16'h1000 + 37 * index;
                7: first = 16'h00FF;
                8: first = 16'h8001;
                9: first = 16'h1234;
                10: first = 16'hFFFF;
                default: first = 16'h0300 + 5 * (index - 11);
            endcase
            $sformat(text, "counter 0x%04h read %h, expected %h", 16'h0100 + 4 * index, value, first);
            check(value == first, text);
        end
        end_case("counters_from_gray");

        // Repeated tags
        start_case;
        snapshot;
        access(8'h03, 1, 16'h0010, 500);
        expect_response(8'h03, 0, 16'h0010, 5000, "first write with tag 3");
        access(8'h03, 1, 16'h0010, 777);
        expect_response(8'h03, 0, 16'h0010, 5000, "repeated tag 3");
        access(8'h03, 0, 16'h0000, 0);
        expect_response(8'h03, 0, 16'h0010, 5000, "repeated tag 3 as a read of ID");
        access(8'h04, 0, 16'h0010, 0);
        expect_response(8'h04, 0, 16'h0010, 500, "write executed once");
        access(8'h03, 1, 16'h0010, 777);
        expect_response(8'h03, 0, 16'h0010, 500, "older tag executed again");
        access(8'h05, 0, 16'h0010, 0);
        expect_response(8'h05, 0, 16'h0010, 777, "older tag wrote");
        // dump start is the one write that is not idempotent
        dump_level = dump_toggle;
        access(8'h06, 1, 16'h0004, 32'h0000_0200);
        check(dump_toggle != dump_level, "dump_toggle did not toggle");
        dump_level = dump_toggle;
        access(8'h06, 1, 16'h0004, 32'h0000_0200);
        repeat (5) @(posedge clk_ctrl);
        check(dump_toggle == dump_level, "repeated dump start toggled again");
        check_counter(REPEATED_TAGS, 3);
        write_register(16'h0010, 1000);
        end_case("repeated_tag");

        // Reset request: response first, pulse after 1,024 cycles, repeated tag does not reset again
        start_case;
        snapshot;
        for (index = 0; index < 3; index = index + 1) begin
            fork
                begin
                    access(8'h20 + index, 1, 16'h0004, 32'h1 << index);
                    ack_time = exchange_end;
                end
                begin
                    pulse_time = -1;
                    pulse_length = 0;
                    cycles = 0;
                    while ((pulse_time < 0 || core_reset || hram_reset || tx_reset) && cycles < 5000) begin
                        @(posedge clk_ctrl) #1;
                        cycles = cycles + 1;
                        if ((core_reset || hram_reset || tx_reset) && pulse_time < 0) begin
                            pulse_time = $realtime;
                            check({tx_reset, hram_reset, core_reset} == (3'b001 << index), "wrong reset asserted");
                        end
                        if (core_reset || hram_reset || tx_reset) pulse_length = pulse_length + 1;
                    end
                end
            join
            expect_response(8'h20 + index, 0, 16'h0004, 32'h0, "reset request");
            $sformat(text, "reset %0d: pulse of %0d cycles, %0.1f cycles after the exchange ended, expected 64 and 1,024",
                     index, pulse_length, (pulse_time - ack_time) / 20.0);
            check(pulse_time > 0 && pulse_length == 64 && pulse_time - ack_time >= 1024 * 20.0 - 20.0
                  && pulse_time - ack_time <= 1024 * 20.0 + 80.0, text);
            if (index == 0) $display("  %0s", text);
        end
        // repeat of the last reset request: kept response, no pulse
        fork
            access(8'h22, 1, 16'h0004, 32'h4);
            begin
                cycles = 0;
                repeat (2000) begin
                    @(posedge clk_ctrl);
                    if (core_reset || hram_reset || tx_reset) cycles = cycles + 1;
                end
            end
        join
        expect_response(8'h22, 0, 16'h0004, 32'h0, "repeated reset request");
        check(cycles == 0, "repeated reset request reset again");
        // a request right after a reset request waits until 64 cycles after the pulse
        fork
            begin
                access(8'h23, 1, 16'h0004, 32'h3);
                ack_time = $realtime;
            end
            begin
                while (!(core_reset || hram_reset)) @(posedge clk_ctrl);
                #1 check(core_reset && hram_reset && !tx_reset, "core and hram resets not raised together");
            end
        join
        access(8'h24, 0, 16'h0010, 0);
        expect_response(8'h24, 0, 16'h0010, 1000, "request behind a reset request");
        $sformat(text, "request behind a reset request answered %0.0f ns after the first, expected at least %0d",
                 $realtime - ack_time, (1024 + 64 + 64) * 20);
        check($realtime - ack_time >= (1024 + 64 + 64) * 20, text);
        check_counter(REPEATED_TAGS, 1);
        end_case("repeated_reset_request");

        // SPI burst timing, byte order and the sample record
        start_case;
        snapshot;
        first = record_count;
        sample_number = -1;
        for (index = 0; index < 4; index = index + 1) begin
            imu_data = {$random(seed), $random(seed), $random(seed), $random(seed)};
            imu.data = imu_data;
            imu.miso_delay = index % 2 ? 75.0 : 10.0;
            drdy_edge(drdy_cycle);
            wait_records(first + index + 1, 2000);
            sample_index = find_record(1, first + index);
            check(sample_index >= 0, "sample record missing");
            if (sample_index >= 0) begin
                check_stamp(record_stamp[sample_index], drdy_cycle, "data-ready");
                $sformat(text, "sample words %h %h %h %h, IMU data %h", record_word[sample_index][2], record_word[sample_index][3],
                         record_word[sample_index][4], record_word[sample_index][5], imu_data);
                check(record_word[sample_index][2][31:0] == imu_data[111:80]
                      && record_word[sample_index][3][31:0] == imu_data[79:48]
                      && record_word[sample_index][4][31:0] == imu_data[47:16]
                      && record_word[sample_index][5][31:16] == imu_data[15:0]
                      && record_word[sample_index][5][0] == 0, text);
                if (sample_number >= 0) check(record_word[sample_index][0][15:0] == sample_number + 1, "sample number");
                sample_number = record_word[sample_index][0][15:0];
            end
            delay_us(20 + index);
        end
        check(imu.errors == 0, "SPI timing or command");
        check(imu.bursts == 4, "burst count");
        check_counter(IMU_SAMPLES, 4);
        check_counter(IMU_OVERRUNS, 0);
        end_case("spi_burst");

        // Data-ready during a burst: ignored, counted and flagged
        start_case;
        snapshot;
        first = record_count;
        imu.data = {$random(seed), $random(seed), $random(seed), $random(seed)};
        drdy_edge(drdy_cycle);
        delay_us(5);
        imu_drdy = 0;
        delay_us(1);
        drdy_edge(cycles);
        delay_us(30);
        check(record_count == first + 1, "one record for the burst");
        sample_index = find_record(1, first);
        if (sample_index >= 0) begin
            check(record_word[sample_index][5][0] == 1, "missed flag not set");
            check_stamp(record_stamp[sample_index], drdy_cycle, "data-ready");
        end
        check(imu.bursts == 5, "a burst was started by the overrun edge");
        check_counter(IMU_OVERRUNS, 1);
        check_counter(IMU_SAMPLES, 1);
        end_case("imu_overrun");

        // Two data-ready edges 732 cycles apart both start a burst, 700 apart is an overrun
        start_case;
        snapshot;
        delay_us(10);
        first = record_count;
        drdy_edge(drdy_cycle);
        drdy_at(drdy_cycle + 732);
        wait_records(first + 2, 3000);
        check(record_count == first + 2, "two samples");
        if (record_count >= first + 2) begin
            check_stamp(record_stamp[first + 1], drdy_cycle + 732, "second data-ready");
            check(record_word[first][5][0] == 0 && record_word[first + 1][5][0] == 0, "missed flag set");
        end
        check_counter(IMU_OVERRUNS, 0);
        delay_us(20);
        snapshot;
        first = record_count;
        drdy_edge(drdy_cycle);
        drdy_at(drdy_cycle + 700);
        delay_us(40);
        check(record_count == first + 1, "one sample for an edge 700 cycles after the last");
        check_counter(IMU_OVERRUNS, 1);
        check(imu.errors == 0, "SPI timing");
        end_case("spi_back_to_back");

        // Four strobes a few microseconds apart form one frame
        start_case;
        snapshot;
        write_register(16'h0010, 1000);
        read_register(16'h0020, value);
        weight[31:0] = value;
        read_register(16'h0024, value);
        weight[35:32] = value[3:0];
        read_register(16'h0028, value);
        threshold[31:0] = value;
        read_register(16'h002C, value);
        threshold[35:32] = value[3:0];
        first = record_count;
        strobe_edge(0, strobe_cycle[0]);
        delay_us(3);
        strobe_edge(2, strobe_cycle[2]);
        delay_us(2);
        strobe_edge(1, strobe_cycle[1]);
        delay_us(2);
        strobe_edge(3, strobe_cycle[3]);
        wait_records(first + 2, 3000);
        event_index = find_record(2, first);
        report_index = find_record(3, first);
        check(event_index >= 0 && report_index > event_index, "frame event before its report");
        frame_id = event_index >= 0 ? record_word[event_index][0][15:8] : 0;
        check(frame_id == 0, "first frame id after the control reset is not zero");
        check_frame_event(event_index, frame_id, strobe_cycle[0], weight, threshold);
        for (camera = 0; camera < 4; camera = camera + 1) times[48 * camera +: 48] = strobe_cycle[camera] + stamp_lag;
        check_report(report_index, frame_id, 4'hF, 0, strobe_cycle[0] + stamp_lag, 1000, times);
        check(record_count == first + 2, "extra records");
        check_counter(FRAMES, 1);
        end_case("strobe_group");

        // One camera missing, then the next frame grouped correctly
        start_case;
        snapshot;
        first = record_count;
        strobe_edge(3, strobe_cycle[3]);
        delay_us(4);
        strobe_edge(0, strobe_cycle[0]);
        delay_us(1);
        strobe_edge(1, strobe_cycle[1]);
        wait_records(first + 2, 3000);
        report_index = find_record(3, first);
        times = 0;
        times[48 * 3 +: 48] = strobe_cycle[3] + stamp_lag;
        times[0 +: 48] = strobe_cycle[0] + stamp_lag;
        times[48 +: 48] = strobe_cycle[1] + stamp_lag;
        check_frame_event(find_record(2, first), frame_id + 1, strobe_cycle[3], weight, threshold);
        check_report(report_index, frame_id + 1, 4'b1011, 0, strobe_cycle[3] + stamp_lag, 1000, times);
        delay_us(5);
        first = record_count;
        strobe_edge(2, strobe_cycle[2]);
        delay_us(1);
        strobe_edge(1, strobe_cycle[1]);
        strobe_edge(0, strobe_cycle[0]);
        delay_us(2);
        strobe_edge(3, strobe_cycle[3]);
        wait_records(first + 2, 3000);
        for (camera = 0; camera < 4; camera = camera + 1) times[48 * camera +: 48] = strobe_cycle[camera] + stamp_lag;
        check_frame_event(find_record(2, first), frame_id + 2, strobe_cycle[2], weight, threshold);
        check_report(find_record(3, first), frame_id + 2, 4'hF, 0, strobe_cycle[2] + stamp_lag, 1000, times);
        check_counter(FRAMES, 2);
        check_counter(STROBE_DUPLICATES, 0);
        end_case("strobe_missing_camera");

        // Duplicate strobe of one camera inside the window
        start_case;
        snapshot;
        delay_us(5);
        first = record_count;
        strobe_edge(1, strobe_cycle[1]);
        delay_us(2);
        strobe_edge(0, strobe_cycle[0]);
        delay_us(3);
        strobe_edge(1, cycles);
        delay_us(1);
        strobe_edge(2, strobe_cycle[2]);
        strobe_edge(3, strobe_cycle[3]);
        wait_records(first + 2, 3000);
        for (camera = 0; camera < 4; camera = camera + 1) times[48 * camera +: 48] = strobe_cycle[camera] + stamp_lag;
        check_frame_event(find_record(2, first), frame_id + 3, strobe_cycle[1], weight, threshold);
        check_report(find_record(3, first), frame_id + 3, 4'hF, 1, strobe_cycle[1] + stamp_lag, 1000, times);
        check(record_count == first + 2, "extra records");
        check_counter(STROBE_DUPLICATES, 1);
        check_counter(FRAMES, 1);
        end_case("strobe_duplicate");

        // Strobe 1 us after data-ready: the frame event follows the sample
        start_case;
        for (index = 0; index < 2; index = index + 1) begin
            delay_us(30);
            first = record_count;
            imu.data = {$random(seed), $random(seed), $random(seed), $random(seed)};
            drdy_edge(drdy_cycle);
            delay_us(index == 0 ? 1 : 12);
            strobe_edge(0, strobe_cycle[0]);
            wait_records(first + 3, 4000);
            sample_index = find_record(1, first);
            event_index = find_record(2, first);
            report_index = find_record(3, first);
            $sformat(text, "records in order sample %0d, frame event %0d, report %0d", sample_index, event_index, report_index);
            check(sample_index == first && event_index == first + 1 && report_index == first + 2, text);
            if (sample_index >= 0) check_stamp(record_stamp[sample_index], drdy_cycle, "data-ready");
            if (event_index >= 0) check_stamp(record_stamp[event_index], strobe_cycle[0], "strobe");
        end
        check(record_errors == 0, "record stream");
        end_case("strobe_1us_after_drdy");

        // Default window of 2 ms: a strobe 1.5 ms after the first joins the frame
        start_case;
        write_register(16'h0010, 100000);
        delay_us(10);
        first = record_count;
        strobe_edge(2, strobe_cycle[2]);
        delay_us(1500);
        strobe_edge(3, strobe_cycle[3]);
        wait_records(first + 2, 120000);
        times = 0;
        times[96 +: 48] = strobe_cycle[2] + stamp_lag;
        times[144 +: 48] = strobe_cycle[3] + stamp_lag;
        check_report(find_record(3, first), frame_id + 6, 4'b1100, 0, strobe_cycle[2] + stamp_lag, 100000, times);
        write_register(16'h0010, 1000);
        end_case("strobe_window_default");

        // Strobes of two cameras in one cycle open a frame together
        start_case;
        delay_us(5);
        first = record_count;
        @(posedge clk_ctrl) #7 cam_strobe = 4'b0101;
        strobe_cycle[0] = ctrl_cycle;
        delay_us(4);
        strobe_edge(1, strobe_cycle[1]);
        wait_records(first + 2, 3000);
        times = 0;
        times[0 +: 48] = strobe_cycle[0] + stamp_lag;
        times[96 +: 48] = strobe_cycle[0] + stamp_lag;
        times[48 +: 48] = strobe_cycle[1] + stamp_lag;
        check_frame_event(find_record(2, first), frame_id + 7, strobe_cycle[0], weight, threshold);
        check_report(find_record(3, first), frame_id + 7, 4'b0111, 0, strobe_cycle[0] + stamp_lag, 1000, times);
        end_case("strobe_same_cycle");

        // Strobe in the last cycle of a window joins, in the cycle it closes opens the next frame
        start_case;
        delay_us(5);
        first = record_count;
        strobe_edge(0, strobe_cycle[0]);
        strobe_at(1, strobe_cycle[0] + 999);
        strobe_cycle[1] = strobe_cycle[0] + 999;
        strobe_at(2, strobe_cycle[0] + 1000);
        strobe_cycle[2] = strobe_cycle[0] + 1000;
        wait_records(first + 4, 3000);
        times = 0;
        times[0 +: 48] = strobe_cycle[0] + stamp_lag;
        times[48 +: 48] = strobe_cycle[1] + stamp_lag;
        check_frame_event(first, frame_id + 8, strobe_cycle[0], weight, threshold);
        check_report(first + 1, frame_id + 8, 4'b0011, 0, strobe_cycle[0] + stamp_lag, 1000, times);
        check_frame_event(first + 2, frame_id + 9, strobe_cycle[2], weight, threshold);
        times = 0;
        times[96 +: 48] = strobe_cycle[2] + stamp_lag;
        check_report(first + 3, frame_id + 9, 4'b0100, 0, strobe_cycle[2] + stamp_lag, 1000, times);
        $sformat(text, "kinds in order %0d %0d %0d %0d, expected 2 3 2 3", record_kind[first], record_kind[first + 1],
                 record_kind[first + 2], record_kind[first + 3]);
        check(record_kind[first] == 2 && record_kind[first + 1] == 3 && record_kind[first + 2] == 2
              && record_kind[first + 3] == 3, text);
        end_case("strobe_window_edge");

        // Window shortened while open: applies from the next cycle
        start_case;
        delay_us(5);
        first = record_count;
        strobe_edge(3, strobe_cycle[3]);
        delay_us(10);
        write_register(16'h0010, 300);
        ack_time = $realtime;
        wait_records(first + 2, 200);
        report_index = find_record(3, first);
        check(report_index >= 0 && ($realtime - ack_time) < 2000, "report not sent soon after the window was shortened");
        if (report_index >= 0) begin
            $sformat(text, "close stamp %0d, frame time %0d", record_stamp[report_index], strobe_cycle[3] + stamp_lag);
            check(record_stamp[report_index] >= strobe_cycle[3] + stamp_lag + 300
                  && record_stamp[report_index] <= ctrl_cycle + stamp_lag, text);
        end
        write_register(16'h0010, 1000);
        end_case("strobe_window_write");

        // 260 short frames: frame ids count modulo 256
        start_case;
        snapshot;
        write_register(16'h0010, 50);
        delay_us(5);
        first = record_count;
        for (index = 0; index < 260; index = index + 1) begin
            strobe_edge(index % 4, cycles);
            delay_us(2);
        end
        delay_us(5);
        count = 0;
        cycles = 0;
        for (index = first; index < record_count; index = index + 1)
            if (record_kind[index] == 2) begin
                if (record_word[index][0][15:8] != ((frame_id + 11 + count) & 8'hFF) && cycles == 0) begin
                    $sformat(text, "frame %0d has id %0d, expected %0d", count, record_word[index][0][15:8],
                             (frame_id + 11 + count) & 8'hFF);
                    check(0, text);
                    cycles = 1;
                end
                count = count + 1;
            end
        $sformat(text, "%0d frame events of 260", count);
        check(count == 260, text);
        check_counter(FRAMES, 260);
        check(record_errors == 0, "record stream");
        write_register(16'h0010, 1000);
        end_case("frame_id_wrap");

        // Data-ready and a strobe in the same cycle: the sample goes first
        start_case;
        delay_us(30);
        first = record_count;
        @(posedge clk_ctrl) #7;
        imu_drdy = 1;
        cam_strobe[2] = 1;
        drdy_cycle = ctrl_cycle;
        wait_records(first + 3, 4000);
        $sformat(text, "kinds in order %0d %0d %0d, expected 1 2 3", record_kind[first], record_kind[first + 1],
                 record_kind[first + 2]);
        check(record_kind[first] == 1 && record_kind[first + 1] == 2 && record_kind[first + 2] == 3, text);
        check(record_stamp[first] == record_stamp[first + 1], "equal stamps");
        end_case("strobe_same_stamp_as_drdy");

        // Records lost while the core does not read are counted, the rest arrive whole
        start_case;
        snapshot;
        delay_us(30);
        record_ready = 0;
        first = record_count;
        for (index = 0; index < 7; index = index + 1) begin
            drdy_edge(drdy_cycle);
            delay_us(16);
        end
        record_ready = 1;
        delay_us(40);
        read_register(EVENTS_DROPPED, value);
        count = value - counter_start[(EVENTS_DROPPED - 16'h0144) / 4];
        $sformat(text, "%0d samples delivered and %0d dropped of 7", record_count - first, count);
        check(count > 0 && record_count - first + count == 7, text);
        $display("  %0s", text);
        check(record_errors == 0, "record stream");
        check_counter(IMU_SAMPLES, 7);
        end_case("events_dropped");

        // RX clock monitor: good after 8,192 cycles, lost after 64 without an edge
        start_case;
        snapshot;
        while (rx_reset) @(posedge clk_ctrl);
        $sformat(text, "rx_reset released %0.0f ns after the control reset, expected 163,840 to 165,400",
                 first_good - ctrl_release);
        check(first_good - ctrl_release >= 163840 && first_good - ctrl_release <= 165400, text);
        $display("  %0s", text);
        rx_locked = 1;
        repeat (10) @(posedge clk_ctrl);
        check(link_up, "link_up with the clock good and the receiver locked");
        rx_locked = 0;
        repeat (10) @(posedge clk_ctrl);
        check(!link_up, "link_up without lock");
        rx_locked = 1;
        repeat (10) @(posedge clk_ctrl);
        read_register(16'h0008, value);
        check(value[0], "STATUS link up");
        for (phase = 0; phase < 3; phase = phase + 1) begin
            // a pause of 30 cycles is not a loss
            rx_clock_run = 0;
            #(600);
            rx_clock_run = 1;
            repeat (200) @(posedge clk_ctrl);
            check(!rx_reset && link_up, "a short pause counted as a loss");
            // stop
            rx_clock_run = 0;
            cycles = 0;
            while (!rx_reset && cycles < 400) begin
                @(posedge clk_ctrl);
                cycles = cycles + 1;
            end
            $sformat(text, "clock lost %0.0f ns after its last edge, expected 1,280 to 1,420", $realtime - last_rx_edge);
            check(rx_reset && $realtime - last_rx_edge >= 1280 - 20 && $realtime - last_rx_edge <= 1420, text);
            if (phase == 0) $display("  %0s", text);
            check(!link_up, "link_up with the clock lost");
            repeat (300) @(posedge clk_ctrl);
            // restart at 0, +200 and -200 ppm
            rx_ppm = phase == 0 ? 0.0 : (phase == 1 ? 200.0 : -200.0);
            rx_clock_run = 1;
            @(rx_clock_div16);
            ack_time = $realtime;
            while (rx_reset && $realtime - ack_time < 200000) @(posedge clk_ctrl);
            $sformat(text, "clock good %0.0f ns after restart at %0.0f ppm, expected 163,840 to 165,400",
                     $realtime - ack_time, rx_ppm);
            check(!rx_reset && $realtime - ack_time >= 163840 - 1300 && $realtime - ack_time <= 165400, text);
            $display("  %0s", text);
            repeat (10) @(posedge clk_ctrl);
            check(link_up, "link_up after the clock came back");
        end
        check_counter(RX_CLOCK_LOSSES, 3);
        end_case("rx_clock_monitor");

        // Core reset alone while records flow: the first record after it is whole and new
        start_case;
        snapshot;
        record_ready = 0;
        first = record_count;
        for (index = 0; index < 3; index = index + 1) begin
            drdy_edge(drdy_cycle);
            delay_us(16);
        end
        strobe_edge(1, strobe_cycle[1]);
        delay_us(5);
        @(posedge clk_core) #1 core_rst = 1;
        record_ready = 1;
        repeat (10) @(posedge clk_core);
        #1 core_rst = 0;
        first = record_count;
        delay_us(30);
        report_index = find_record(3, first);
        check(report_index >= 0, "report of the frame opened before the flush not delivered after it");
        drdy_edge(drdy_cycle);
        wait_records(report_index + 2, 4000);
        sample_index = find_record(1, first);
        check(sample_index >= 0, "sample after the core reset");
        if (sample_index >= 0) check_stamp(record_stamp[sample_index], drdy_cycle, "data-ready after the core reset");
        check(record_errors == 0, "record stream across the flush");
        read_register(EVENTS_DROPPED, value);
        $display("  %0d records dropped across the flush", value - counter_start[(EVENTS_DROPPED - 16'h0144) / 4]);
        check(value != counter_start[(EVENTS_DROPPED - 16'h0144) / 4], "EVENTS_DROPPED did not step");
        end_case("event_flush");

        // Low words staged before a control reset are gone after it
        start_case;
        access(8'h38, 1, 16'h0020, 32'h1357_9BDF);
        access(8'h39, 1, 16'h0028, 32'h2468_ACE0);
        @(posedge clk_ctrl) #1 ctrl_rst = 1;
        repeat (5) @(posedge clk_ctrl);
        #1 ctrl_rst = 0;
        repeat (20) @(posedge clk_ctrl);
        access(8'h3A, 0, 16'h0020, 0);
        expect_response(8'h3A, 0, 16'h0020, 32'h8742_4000, "PIXEL_WEIGHT low after the reset");
        access(8'h3B, 0, 16'h0028, 0);
        expect_response(8'h3B, 0, 16'h0028, 32'h0, "UPDATE_DMIN low after the reset");
        access(8'h3C, 1, 16'h0024, 32'h4);
        access(8'h3D, 0, 16'h0020, 0);
        $sformat(text, "PIXEL_WEIGHT low %h after the default high word, expected 87424000", response_data);
        check(response_data === 32'h8742_4000, text);
        access(8'h3E, 1, 16'h002C, 32'h0);
        access(8'h3F, 0, 16'h0028, 0);
        $sformat(text, "UPDATE_DMIN low %h after the default high word, expected 00000000", response_data);
        check(response_data === 32'h0, text);
        end_case("parameter_low_word_across_reset");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "ctrl_top testbench failed");
        $finish;
    end

    initial begin
        #20_000_000;
        $display("time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

endmodule
