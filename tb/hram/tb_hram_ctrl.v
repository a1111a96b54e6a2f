`timescale 1ns / 1ps
// hram_ctrl through hram_phy into the device model: random bursts and masks
module tb_hram_ctrl;

    localparam MEMORY_BITS = 18;
    localparam TAG_BITS = 25 - MEMORY_BITS;

    integer passed = 0;
    integer failed = 0;
    integer seed = 1;

    // clocks, clk_hram_q 90 degrees behind clk_hram
    reg clk_hram = 1'b0;
    reg clk_hram_q = 1'b0;
    always #5 clk_hram = !clk_hram;
    initial begin
        #2.5;
        forever #5 clk_hram_q = !clk_hram_q;
    end

    reg rst = 1'b1;

    // controller
    reg         cmd_valid = 1'b0;
    wire        cmd_ready;
    reg         cmd_write = 1'b0;
    reg  [22:0] cmd_address = 23'd0;
    reg  [7:0]  cmd_length = 8'd0;
    wire        write_next;
    wire        read_valid;
    wire [15:0] read_data;
    wire        read_done;
    wire        read_short;
    wire        initialized;
    wire [6:0]  delay_tap;
    wire        calibration_failed;

    reg  [15:0] burst_data [0:255];
    reg  [1:0]  burst_mask [0:255];
    integer     write_index = 0;
    wire [15:0] write_data = burst_data[write_index];
    wire [1:0]  write_mask = burst_mask[write_index];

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

    hram_ctrl #(
        .POWER_UP(200)
    ) dut (
        .clk(clk_hram),
        .rst(rst),
        .initialized(initialized),
        .delay_tap(delay_tap),
        .calibration_failed(calibration_failed),
        .cmd_valid(cmd_valid),
        .cmd_ready(cmd_ready),
        .cmd_write(cmd_write),
        .cmd_address(cmd_address),
        .cmd_length(cmd_length),
        .write_next(write_next),
        .write_data(write_data),
        .write_mask(write_mask),
        .read_valid(read_valid),
        .read_data(read_data),
        .read_done(read_done),
        .read_short(read_short),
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

    // PHY and pads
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
        .hram_reset(rst),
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
        .MEMORY_BITS(MEMORY_BITS),
        .POWER_UP_NS(1500.0)
    ) device (
        .ck(pad_ck),
        .cs_n(pad_cs_n),
        .reset_n(pad_reset_n),
        .dq(hram_dq),
        .rwds(hram_rwds)
    );

    // reference memory, folded and tagged like the model
    reg [7:0]          expect_memory [0:(1 << MEMORY_BITS) - 1];
    reg [TAG_BITS-1:0] expect_tag [0:(1 << MEMORY_BITS) - 1];

    function [7:0] expect_byte(input [23:0] address);
        begin
            if (expect_tag[address[MEMORY_BITS-1:0]] == {1'b1, address[23:MEMORY_BITS]})
                expect_byte = expect_memory[address[MEMORY_BITS-1:0]];
            else
                expect_byte = 8'hEE;
        end
    endfunction

    task check(input condition, input [8*64-1:0] what);
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0t: %0s", $time, what);
            end
        end
    endtask

    // write data follow write_next
    always @(posedge clk_hram)
        if (write_next)
            write_index <= write_index + 1;

    // read data
    reg [15:0] got [0:255];
    integer    got_count = 0;

    always @(posedge clk_hram)
        if (read_valid) begin
            got[got_count] = read_data;
            got_count = got_count + 1;
        end

    // which capture alignment the delay gave
    integer aligned_words = 0;
    integer straddled_words = 0;

    always @(posedge clk_hram)
        if (dut.capture_open && dut.received != dut.length) begin
            if (dut.aligned)
                aligned_words = aligned_words + 1;
            if (dut.straddled)
                straddled_words = straddled_words + 1;
        end

    task issue(input write, input [22:0] address, input [7:0] length);
        begin
            @(posedge clk_hram);
            while (!cmd_ready) @(posedge clk_hram);
            cmd_valid <= 1'b1;
            cmd_write <= write;
            cmd_address <= address;
            cmd_length <= length;
            write_index <= 0;
            got_count = 0;
            @(posedge clk_hram);
            while (!(cmd_valid && cmd_ready)) @(posedge clk_hram);
            cmd_valid <= 1'b0;
        end
    endtask

    task write_burst(input [22:0] address, input [7:0] length, input masking);
        integer i;
        reg [23:0] byte_address;
        begin
            for (i = 0; i < length; i = i + 1) begin
                burst_data[i] = $random(seed);
                burst_mask[i] = masking ? ($random(seed) & 3) & ($random(seed) & 3) & ($random(seed) & 3) : 2'b00;
                byte_address = {address + i[22:0], 1'b0};
                if (!burst_mask[i][1]) begin
                    expect_memory[byte_address[MEMORY_BITS-1:0]] = burst_data[i][15:8];
                    expect_tag[byte_address[MEMORY_BITS-1:0]] = {1'b1, byte_address[23:MEMORY_BITS]};
                end
                byte_address = byte_address + 1;
                if (!burst_mask[i][0]) begin
                    expect_memory[byte_address[MEMORY_BITS-1:0]] = burst_data[i][7:0];
                    expect_tag[byte_address[MEMORY_BITS-1:0]] = {1'b1, byte_address[23:MEMORY_BITS]};
                end
            end
            issue(1'b1, address, length);
            @(posedge clk_hram);
            while (!cmd_ready) @(posedge clk_hram);
            check(write_index == length, "write burst took every word once");
        end
    endtask

    task read_burst(input [22:0] address, input [7:0] length);
        integer i;
        integer wrong;
        reg [23:0] byte_address;
        begin
            issue(1'b0, address, length);
            @(posedge clk_hram);
            while (!read_done) @(posedge clk_hram);
            wrong = 0;
            for (i = 0; i < length; i = i + 1) begin
                byte_address = {address + i[22:0], 1'b0};
                if (i >= got_count || got[i] !== {expect_byte(byte_address), expect_byte(byte_address + 24'd1)}) begin
                    if (wrong == 0)
                        $display("  read %h+%0d word %0d: got %h expected %h%h (%0d words back)", address, length, i,
                                 got[i], expect_byte(byte_address), expect_byte(byte_address + 24'd1), got_count);
                    wrong = wrong + 1;
                end
            end
            check(wrong == 0 && got_count == length && !read_short, "read burst matches the reference");
        end
    endtask

    integer    iteration;
    integer    index;
    reg [22:0] address;
    reg [7:0]  length;
    reg [22:0] old_address [0:15];
    reg [7:0]  old_length [0:15];
    time       ready_time;
    real       change;
    real       margin;

    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        for (index = 0; index < (1 << MEMORY_BITS); index = index + 1)
            expect_tag[index] = {TAG_BITS{1'b0}};

        repeat (5) @(posedge clk_hram);
        rst <= 1'b0;

        // start-up: no command is taken before the power-up wait and reset pulse
        cmd_valid <= 1'b1;
        cmd_write <= 1'b0;
        cmd_length <= 8'd1;
        @(posedge clk_hram);
        while (!cmd_ready) @(posedge clk_hram);
        ready_time = $time;
        cmd_valid <= 1'b0;
        check(ready_time > 2000 && initialized, "first command waits for power-up, reset pulse and recovery");

        // Calibration: the data change at the IDDRX1F 2.5 ns + tCKD + the tap
        // delay after each sampling edge, modulo the 5 ns byte.
        check(!calibration_failed, "calibration found good taps");
        check(phy.lane[0].capture_delay.taps == delay_tap && phy.lane[8].capture_delay.taps == delay_tap,
              "the DELAYF taps are where the calibration reports them");
        change = 2.5 + device.tckd + phy.lane[0].capture_delay.taps * 0.025;
        change = change - 5.0 * $floor(change / 5.0);
        margin = change < 5.0 - change ? change : 5.0 - change;
        $display("tap %0d, capture point %.2f ns from a data change, ready at %0t", phy.lane[0].capture_delay.taps, margin, ready_time);
        check(margin >= 0.9, "calibrated capture point at least 0.9 ns from a data change");
        @(posedge clk_hram);
        while (!read_done) @(posedge clk_hram);

        // random bursts, each read back, and older ones read again
        for (iteration = 0; iteration < 120; iteration = iteration + 1) begin
            address = $random(seed);
            length = 1 + ($random(seed) & 8'h7F);
            if (iteration % 10 == 3)
                length = 8'd255;
            if (iteration % 10 == 5)
                address = 23'h7F_FFFF - {15'd0, length} + 23'd1;
            write_burst(address, length, iteration % 3 == 1);
            read_burst(address, length);
            old_address[iteration % 16] = address;
            old_length[iteration % 16] = length;
            if (iteration >= 16 && iteration % 4 == 0) begin
                index = $random(seed) & 15;
                read_burst(old_address[index], old_length[index]);
            end
        end

        // a range never written reads as the model's fill value
        read_burst(23'h12_3450, 8'd16);

        repeat (20) @(posedge clk_hram);
        check(device.errors == 0, "device model saw no protocol or timing error");
        $display("tCKD %0d ps, %0d transactions, words captured rising edge first %0d, straddling two cycles %0d",
                 device.tckd_ps, device.transactions, aligned_words, straddled_words);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

endmodule
