`timescale 1ns / 1ps
// Testbench of async_fifo, handshake_sync and reset_sync
module tb_common;

    reg  wr_clk = 0;
    reg  rd_clk = 0;
    real wr_half = 5.0;
    real rd_half = 6.65;
    always #(wr_half) wr_clk = !wr_clk;
    always #(rd_half) rd_clk = !rd_clk;

    reg wr_rst = 1;
    reg rd_rst = 1;
    reg stall_write = 0;
    reg stall_read = 0;

    integer passed = 0;
    integer failed = 0;
    integer seed = 11;
    integer index;
    integer phase;
    integer timeout;

    task result(input ok, input [8*48-1:0] what);
        begin
            if (ok) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %s", what);
            end
        end
    endtask

    // FIFO under test
    wire        fifo_wr_valid, fifo_wr_ready, fifo_wr_flush;
    wire        fifo_rd_valid, fifo_rd_ready, fifo_rd_flush;
    wire [15:0] fifo_wr_data, fifo_rd_data;

    async_fifo #(.WIDTH(16), .ADDR_BITS(3)) fifo (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(fifo_wr_valid), .wr_ready(fifo_wr_ready),
        .wr_data(fifo_wr_data), .wr_flush(fifo_wr_flush),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(fifo_rd_valid), .rd_ready(fifo_rd_ready),
        .rd_data(fifo_rd_data), .rd_flush(fifo_rd_flush)
    );

    crossing_check #(.NAME("async_fifo"), .SEED(5)) fifo_check (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(fifo_wr_valid), .wr_ready(fifo_wr_ready),
        .wr_data(fifo_wr_data), .wr_flush(fifo_wr_flush),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(fifo_rd_valid), .rd_ready(fifo_rd_ready),
        .rd_data(fifo_rd_data), .rd_flush(fifo_rd_flush),
        .stall_write(stall_write), .stall_read(stall_read)
    );

    // handshake under test, same clocks and resets
    wire        hs_wr_valid, hs_wr_ready, hs_wr_flush;
    wire        hs_rd_valid, hs_rd_ready, hs_rd_flush;
    wire [15:0] hs_wr_data, hs_rd_data;

    handshake_sync #(.WIDTH(16)) handshake (
        .src_clk(wr_clk), .src_rst(wr_rst), .src_valid(hs_wr_valid), .src_ready(hs_wr_ready),
        .src_data(hs_wr_data), .src_flush(hs_wr_flush),
        .dst_clk(rd_clk), .dst_rst(rd_rst), .dst_valid(hs_rd_valid), .dst_ready(hs_rd_ready),
        .dst_data(hs_rd_data), .dst_flush(hs_rd_flush)
    );

    crossing_check #(.NAME("handshake_sync"), .SEED(9)) handshake_check (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(hs_wr_valid), .wr_ready(hs_wr_ready),
        .wr_data(hs_wr_data), .wr_flush(hs_wr_flush),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(hs_rd_valid), .rd_ready(hs_rd_ready),
        .rd_data(hs_rd_data), .rd_flush(hs_rd_flush),
        .stall_write(stall_write), .stall_read(stall_read)
    );

    // full seen at least once in each phase
    reg full_seen = 0;
    always @(posedge wr_clk)
        if (!fifo_wr_flush && !fifo_wr_ready)
            full_seen <= 1;

    // reset of one side alone, with both pointers away from zero and words in flight
    task wait_pointers_busy;
        begin
            // hold the reader back until words are in flight
            timeout = 0;
            while (!(fifo.write_binary != 0 && fifo.read_binary != 0 && fifo.write_binary != fifo.read_binary)
                   && timeout < 2000) begin
                @(posedge wr_clk) #1 timeout = timeout + 1;
                stall_read = fifo.read_binary != 0 && fifo.write_binary != 0;
            end
            result(timeout < 2000, "pointers non-zero with words in flight");
        end
    endtask

    task reset_write_side(input integer cycles);
        begin
            wait_pointers_busy;
            @(posedge wr_clk) #1 wr_rst = 1;
            repeat (cycles) @(posedge wr_clk);
            @(posedge wr_clk) #1 wr_rst = 0;
        end
    endtask

    task reset_read_side(input integer cycles);
        begin
            wait_pointers_busy;
            @(posedge rd_clk) #1 rd_rst = 1;
            repeat (cycles) @(posedge rd_clk);
            @(posedge rd_clk) #1 rd_rst = 0;
        end
    endtask

    task check_partner_flush(input which);
        begin
            // the other side must be flushing within a few of its own cycles
            wait (which ? wr_rst : rd_rst);
            stall_read = 0;
            timeout = 0;
            while (!(which ? fifo_rd_flush && hs_rd_flush : fifo_wr_flush && hs_wr_flush) && timeout < 2000) begin
                #1 timeout = timeout + 1;
            end
            result(timeout < 200, which ? "read side flushes on write reset" : "write side flushes on read reset");
        end
    endtask

    task run(input integer cycles);
        begin
            repeat (cycles) begin
                @(posedge wr_clk) #1 stall_read = ($random(seed) % 64 == 0) ? !stall_read : stall_read;
            end
        end
    endtask

    // reset synchronizer under test
    reg  sync_clk = 0;
    reg  sync_reset_in = 1;
    wire sync_reset_out;
    integer edges;
    always #4 sync_clk = !sync_clk;

    reset_sync reset_synchronizer (
        .clk(sync_clk),
        .reset_in(sync_reset_in),
        .reset_out(sync_reset_out)
    );

    task check_reset_sync;
        begin
            #1 result(sync_reset_out === 1'b1, "reset_sync out high from power-up");
            repeat (3) @(posedge sync_clk);
            #1.3 sync_reset_in = 0;
            edges = 0;
            while (sync_reset_out === 1'b1 && edges < 10) begin
                @(posedge sync_clk);
                #0.1 edges = edges + 1;
            end
            result(edges == 3, "reset_sync releases on third edge");
            #2.7 sync_reset_in = 1;
            #0.1 result(sync_reset_out === 1'b1, "reset_sync asserts without a clock edge");
            #0.5 sync_reset_in = 0;
            @(posedge sync_clk) #0.1 result(sync_reset_out === 1'b1, "reset_sync short pulse held");
            @(posedge sync_clk);
            @(posedge sync_clk) #0.1 result(sync_reset_out === 1'b0, "reset_sync released after short pulse");
        end
    endtask

    initial begin
        check_reset_sync;

        repeat (8) @(posedge wr_clk);
        #1 wr_rst = 0;
        @(posedge rd_clk) #1 rd_rst = 0;

        for (phase = 0; phase < 3; phase = phase + 1) begin
            if (phase == 1) begin
                wr_half = 8.5;
                rd_half = 3.5;
            end else if (phase == 2) begin
                wr_half = 5.0;
                rd_half = 5.05;
            end
            full_seen = 0;
            for (index = 0; index < 6; index = index + 1) begin
                run(300);
                fork
                    reset_write_side(1 + index);
                    check_partner_flush(1);
                join
                run(300);
                fork
                    reset_read_side(1 + index);
                    check_partner_flush(0);
                join
                if (index == 3) begin
                    run(200);
                    wait_pointers_busy;
                    @(posedge wr_clk) #1 wr_rst = 1;
                    @(posedge rd_clk) #1 rd_rst = 1;
                    repeat (5) @(posedge rd_clk);
                    #1 rd_rst = 0;
                    repeat (7) @(posedge wr_clk);
                    #1 wr_rst = 0;
                end
            end
            run(300);
            result(full_seen, "FIFO filled in this phase");
        end

        stall_write = 1;
        stall_read = 0;
        run(400);
        fifo_check.finish(500);
        handshake_check.finish(200);
        passed = passed + fifo_check.passed + handshake_check.passed;
        failed = failed + fifo_check.failed + handshake_check.failed;
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
