`timescale 1ns / 1ps
// Register path from the rx FIFO through msg_dispatch and ctrl_top to the response FIFO, with the reset requests wired back
module tb_ctrl_chain;

    reg clk_rx = 0;
    reg clk_core = 0;
    reg clk_tx = 0;
    reg clk_ctrl = 0;
    always #5 clk_rx = !clk_rx;
    always #5.555 clk_core = !clk_core;
    initial begin
        #1.3;
        forever #5 clk_tx = !clk_tx;
    end
    always #10 clk_ctrl = !clk_ctrl;

    reg power_reset = 1;

    integer passed = 0;
    integer failed = 0;
    integer case_errors = 0;
    reg [8*120-1:0] text;

    task check(input ok, input [8*120-1:0] what);
        if (ok !== 1'b1) begin
            case_errors = case_errors + 1;
            $display("  mismatch: %0s", what);
        end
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
            case_errors = 0;
        end
    endtask

    // Domain resets as at the top level
    wire core_reset_request, tx_reset_request, hram_reset_request;
    wire core_rst, tx_rst, rx_rst, ctrl_rst;

    reset_sync ctrl_reset_sync (.clk(clk_ctrl), .reset_in(power_reset), .reset_out(ctrl_rst));
    reset_sync core_reset_sync (.clk(clk_core), .reset_in(power_reset | core_reset_request), .reset_out(core_rst));
    reset_sync tx_reset_sync (.clk(clk_tx), .reset_in(power_reset | tx_reset_request), .reset_out(tx_rst));
    reset_sync rx_reset_sync (.clk(clk_rx), .reset_in(power_reset), .reset_out(rx_rst));

    // Host requests enter as received message words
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

    wire        obs_valid, batch_valid;
    wire        reg_req, reg_ack;
    wire [7:0]  reg_tag, reg_operation, reg_rsp_tag, reg_rsp_status;
    wire [15:0] reg_address, reg_rsp_address;
    wire [31:0] reg_wdata, reg_rsp_data;
    wire        rsp_valid, rsp_ready, rsp_flush;
    wire [35:0] rsp_data;
    wire [31:0] dispatch_count_gray;

    msg_dispatch dispatch (
        .clk(clk_core), .rst(core_rst),
        .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data), .rx_flush(rx_flush),
        .obs_valid(obs_valid), .obs_ready(1'b1), .obs_slot(), .obs_generation(), .obs_frame(), .obs_camera(),
        .obs_x(), .obs_y(),
        .batch_valid(batch_valid), .batch_ready(1'b1), .batch_header(), .batch_frame(), .batch_count(),
        .batch_slot(), .batch_generation(), .batch_last(), .batch_cut(),
        .reg_req(reg_req), .reg_tag(reg_tag), .reg_operation(reg_operation), .reg_address(reg_address),
        .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rsp_tag(reg_rsp_tag), .reg_rsp_status(reg_rsp_status),
        .reg_rsp_address(reg_rsp_address), .reg_rsp_data(reg_rsp_data),
        .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_data(rsp_data), .rsp_flush(rsp_flush),
        .count_gray(dispatch_count_gray)
    );

    wire        tx_valid, tx_flush;
    reg         tx_ready = 0;
    wire [35:0] tx_data;

    async_fifo #(.WIDTH(36), .ADDR_BITS(4)) response_fifo (
        .wr_clk(clk_core), .wr_rst(core_rst), .wr_halt(1'b0), .wr_valid(rsp_valid), .wr_ready(rsp_ready),
        .wr_data(rsp_data), .wr_flush(rsp_flush),
        .rd_clk(clk_tx), .rd_rst(tx_rst), .rd_halt(1'b0), .rd_valid(tx_valid), .rd_ready(tx_ready),
        .rd_data(tx_data), .rd_flush(tx_flush));

    wire event_valid, event_flush;
    wire [35:0] event_data;

    ctrl_top control (
        .clk(clk_ctrl), .rst(ctrl_rst),
        .reg_req(reg_req), .reg_tag(reg_tag), .reg_operation(reg_operation), .reg_address(reg_address),
        .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rsp_tag(reg_rsp_tag), .reg_rsp_status(reg_rsp_status),
        .reg_rsp_address(reg_rsp_address), .reg_rsp_data(reg_rsp_data),
        .rx_locked(1'b0), .core_status(3'b000), .rx_count_gray(112'h0),
        .dispatch_count_gray(dispatch_count_gray), .tx_count_gray(32'h0), .core_count_gray(96'h0),
        .imu_sclk(), .imu_cs_n(), .imu_mosi(), .imu_miso(1'b1), .imu_drdy(1'b0),
        .cam_strobe(4'b0000), .rx_clock_div16(1'b0),
        .event_valid(event_valid), .event_ready(1'b0), .event_data(event_data), .event_flush(1'b0),
        .link_up(), .rx_reset(), .core_reset(core_reset_request), .hram_reset(hram_reset_request),
        .tx_reset(tx_reset_request), .log_enable(), .dump_toggle()
    );

    // tx side: whenever a response appears the arbiter is busy for 640 cycles, a 510-byte frame,
    // a pose and a frame announcement
    reg [35:0] response_word [0:2];
    integer    response_length = 0;
    integer    responses = 0;
    realtime   response_time;
    integer    busy = 0;
    reg [7:0]  last_tag;
    reg [7:0]  last_status;
    reg [15:0] last_address;
    reg [31:0] last_data;

    integer tx_state = 0;
    always @(posedge clk_tx) begin
        if (tx_rst || tx_flush) begin
            response_length = 0;
            tx_state = 0;
        end else begin
            if (tx_valid && tx_ready) begin
                response_word[response_length] = tx_data;
                response_length = response_length + 1;
                if (response_length == 3) begin
                    check(response_word[0] == 36'h8_8300_0008 && !response_word[1][35] && response_word[2][34],
                          "response header or flags");
                    last_tag = response_word[1][31:24];
                    last_status = response_word[1][23:16];
                    last_address = response_word[1][15:0];
                    last_data = response_word[2][31:0];
                    response_time = $realtime;
                    responses = responses + 1;
                    response_length = 0;
                    tx_state = 0;
                end
            end
            case (tx_state)
                0: if (tx_valid && !tx_ready) begin
                       tx_state = 1;
                       busy = 640;
                   end
                1: begin
                       busy = busy - 1;
                       if (busy == 0) tx_state = 2;
                   end
            endcase
        end
        tx_ready <= tx_state == 2;
    end

    task request(input [7:0] tag, input [7:0] operation, input [15:0] address, input [31:0] data);
        begin
            writer.push({4'b1011, tag, operation, address});
            writer.push({4'b0111, data});
        end
    endtask

    // reset pulses seen by the core and tx domains
    integer  core_pulses = 0, tx_pulses = 0;
    realtime core_pulse_time, tx_pulse_time;
    always @(posedge core_reset_request) begin
        core_pulses = core_pulses + 1;
        core_pulse_time = $realtime;
    end
    always @(posedge tx_reset_request) begin
        tx_pulses = tx_pulses + 1;
        tx_pulse_time = $realtime;
    end

    task wait_response(input integer count, input integer limit);
        integer cycles;
        begin
            cycles = 0;
            while (responses < count && cycles < limit) begin
                @(posedge clk_tx);
                cycles = cycles + 1;
            end
            check(responses >= count, "response did not arrive");
        end
    endtask

    integer phase, count;

    initial begin
        repeat (6) @(posedge clk_ctrl);
        #1 power_reset = 0;
        repeat (40) @(posedge clk_ctrl);

        // Core and tx reset requests, each repeated by the host after the reset
        for (phase = 0; phase < 2; phase = phase + 1) begin
            count = responses;
            request(8'h31 + phase, 1, 16'h0004, phase == 0 ? 32'h1 : 32'h4);
            wait_response(count + 1, 20000);
            $sformat(text, "response tag %h status %0d address %h", last_tag, last_status, last_address);
            check(last_tag == 8'h31 + phase && last_status == 0 && last_address == 16'h0004, text);
            repeat (3000) @(posedge clk_ctrl);
            if (phase == 0) begin
                $sformat(text, "core reset pulses %0d, response read %0.0f ns before the pulse",
                         core_pulses, core_pulse_time - response_time);
                check(core_pulses == 1 && tx_pulses == 0 && core_pulse_time > response_time, text);
            end else begin
                $sformat(text, "tx reset pulses %0d, response read %0.0f ns before the pulse",
                         tx_pulses, tx_pulse_time - response_time);
                check(core_pulses == 1 && tx_pulses == 1 && tx_pulse_time > response_time, text);
            end
            $display("  %0s", text);

            // the host did not see it in time and repeats the tag
            count = responses;
            request(8'h31 + phase, 1, 16'h0004, phase == 0 ? 32'h1 : 32'h4);
            wait_response(count + 1, 20000);
            $sformat(text, "repeat: tag %h status %0d address %h data %h", last_tag, last_status, last_address, last_data);
            check(last_tag == 8'h31 + phase && last_status == 0 && last_address == 16'h0004 && last_data == 0, text);
            repeat (3000) @(posedge clk_ctrl);
            check(core_pulses == 1 && tx_pulses == phase, "repeated reset request reset again");
            end_case(phase == 0 ? "repeated_reset_request_core" : "repeated_reset_request_tx");
        end

        // A request offered in the first cycle after a core reset is answered
        count = responses;
        request(8'h40, 1, 16'h0004, 32'h1);
        wait_response(count + 1, 20000);
        while (!core_rst) @(posedge clk_core);
        while (core_rst) @(posedge clk_core);
        request(8'h41, 0, 16'h0000, 0);
        wait_response(count + 2, 20000);
        $sformat(text, "request after the core reset: tag %h status %0d data %h", last_tag, last_status, last_data);
        check(last_tag == 8'h41 && last_status == 0 && last_data == 32'h4D53434B, text);
        check(core_pulses == 2, "core reset count");
        end_case("request_after_core_reset");

        // A request behind a core reset request waits, is discarded with the core, and is executed when repeated
        count = responses;
        request(8'h50, 1, 16'h0004, 32'h1);
        request(8'h51, 1, 16'h0010, 1234);
        wait_response(count + 1, 20000);
        check(last_tag == 8'h50, "reset request answered first");
        repeat (4000) @(posedge clk_ctrl);
        $sformat(text, "%0d responses after the reset request, expected 1", responses - count);
        check(responses == count + 1, text);
        request(8'h52, 0, 16'h0010, 0);
        wait_response(count + 2, 20000);
        $sformat(text, "STROBE_WINDOW %0d after the discarded write, expected 100000", last_data);
        check(last_tag == 8'h52 && last_data == 100000, text);
        request(8'h51, 1, 16'h0010, 1234);
        request(8'h53, 0, 16'h0010, 0);
        wait_response(count + 4, 40000);
        check(last_tag == 8'h53 && last_data == 1234, "repeated write not executed");
        check(core_pulses == 3, "core reset count");
        end_case("request_behind_core_reset");

        // A request behind a tx reset request waits and is answered after the window
        count = responses;
        request(8'h60, 1, 16'h0004, 32'h4);
        request(8'h61, 0, 16'h0000, 0);
        wait_response(count + 2, 40000);
        $sformat(text, "responses %0d, last tag %h data %h", responses - count, last_tag, last_data);
        check(responses == count + 2 && last_tag == 8'h61 && last_data == 32'h4D53434B, text);
        check(response_time > tx_pulse_time, "request answered before the tx reset");
        check(tx_pulses == 2, "tx reset count");
        end_case("request_behind_tx_reset");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "register chain testbench failed");
        $finish;
    end

    initial begin
        #20_000_000;
        $display("time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

endmodule
