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

    // A lone reset is announced to the other side, which flushes at once,
    // before the reset rises
    reg wr_halt = 0;
    reg rd_halt = 0;
    reg stall_write = 0;
    reg stall_read = 0;
    reg every_cycle = 0;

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
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_halt(wr_halt), .wr_valid(fifo_wr_valid), .wr_ready(fifo_wr_ready),
        .wr_data(fifo_wr_data), .wr_flush(fifo_wr_flush),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_halt(rd_halt), .rd_valid(fifo_rd_valid), .rd_ready(fifo_rd_ready),
        .rd_data(fifo_rd_data), .rd_flush(fifo_rd_flush)
    );

    crossing_check #(.NAME("async_fifo"), .SEED(5)) fifo_check (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(fifo_wr_valid), .wr_ready(fifo_wr_ready),
        .wr_data(fifo_wr_data), .wr_flush(fifo_wr_flush),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(fifo_rd_valid), .rd_ready(fifo_rd_ready),
        .rd_data(fifo_rd_data), .rd_flush(fifo_rd_flush),
        .stall_write(stall_write), .stall_read(stall_read), .every_cycle(every_cycle)
    );

    // handshake under test, same clocks and resets
    wire        hs_wr_valid, hs_wr_ready, hs_wr_flush;
    wire        hs_rd_valid, hs_rd_ready, hs_rd_flush;
    wire [15:0] hs_wr_data, hs_rd_data;

    handshake_sync #(.WIDTH(16)) handshake (
        .src_clk(wr_clk), .src_rst(wr_rst), .src_halt(wr_halt), .src_valid(hs_wr_valid), .src_ready(hs_wr_ready),
        .src_data(hs_wr_data), .src_flush(hs_wr_flush),
        .dst_clk(rd_clk), .dst_rst(rd_rst), .dst_halt(rd_halt), .dst_valid(hs_rd_valid), .dst_ready(hs_rd_ready),
        .dst_data(hs_rd_data), .dst_flush(hs_rd_flush)
    );

    crossing_check #(.NAME("handshake_sync"), .SEED(9)) handshake_check (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(hs_wr_valid), .wr_ready(hs_wr_ready),
        .wr_data(hs_wr_data), .wr_flush(hs_wr_flush),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(hs_rd_valid), .rd_ready(hs_rd_ready),
        .rd_data(hs_rd_data), .rd_flush(hs_rd_flush),
        .stall_write(stall_write), .stall_read(stall_read), .every_cycle(every_cycle)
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
            @(posedge rd_clk) #1 rd_halt = 1;
            @(posedge wr_clk) #1 wr_rst = 1;
            repeat (cycles) @(posedge wr_clk);
            @(posedge wr_clk) #1 wr_rst = 0;
            @(posedge rd_clk) #1 rd_halt = 0;
        end
    endtask

    task reset_read_side(input integer cycles);
        begin
            wait_pointers_busy;
            @(posedge wr_clk) #1 wr_halt = 1;
            @(posedge rd_clk) #1 rd_rst = 1;
            repeat (cycles) @(posedge rd_clk);
            @(posedge rd_clk) #1 rd_rst = 0;
            @(posedge wr_clk) #1 wr_halt = 0;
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

    // Steady flow: a word offered in every write cycle and the reader always
    // ready, while one side is reset for 1 to 6 of its cycles. The other side
    // is told one of its cycles ahead, the reset asserts at twelve points
    // spread over the other side's clock period and releases on an edge of
    // its own clock. The notice ends at the other side's first edge in the
    // reset or at its first edge after it, in turn. Every transfer while the
    // other side is in reset counts as a lost word.
    integer fifo_writes_before;
    integer fifo_reads_before;
    integer handshake_writes_before;
    integer handshake_reads_before;
    integer fifo_words_before;
    integer handshake_words_before;
    integer step;

    task steady_resets(input real write_half, input real read_half);
        begin
            wr_half = write_half;
            rd_half = read_half;
            every_cycle = 1;
            fifo_writes_before = fifo_check.writes_in_read_reset;
            fifo_reads_before = fifo_check.reads_in_write_reset;
            handshake_writes_before = handshake_check.writes_in_read_reset;
            handshake_reads_before = handshake_check.reads_in_write_reset;
            fifo_words_before = fifo_check.words_read;
            handshake_words_before = handshake_check.words_read;

            for (step = 0; step < 12; step = step + 1) begin
                repeat (60) @(posedge wr_clk);
                @(posedge wr_clk) #1 wr_halt = 1;
                @(posedge wr_clk) #((step + 0.5) * 2.0 * write_half / 12.0) rd_rst = 1;
                if (step % 2) @(posedge wr_clk) #1 wr_halt = 0;
                repeat (1 + step % 6) @(posedge rd_clk);
                #1 rd_rst = 0;
                @(posedge wr_clk) #1 wr_halt = 0;
            end
            for (step = 0; step < 12; step = step + 1) begin
                repeat (60) @(posedge wr_clk);
                @(posedge rd_clk) #1 rd_halt = 1;
                @(posedge rd_clk) #((step + 0.5) * 2.0 * read_half / 12.0) wr_rst = 1;
                if (step % 2) @(posedge rd_clk) #1 rd_halt = 0;
                repeat (1 + step % 6) @(posedge wr_clk);
                #1 wr_rst = 0;
                @(posedge rd_clk) #1 rd_halt = 0;
            end
            repeat (60) @(posedge wr_clk);
            every_cycle = 0;

            $display("  write %0.3f ns, read %0.3f ns: words written into a read-side reset: async_fifo %0d, handshake_sync %0d; read during a write-side reset: %0d, %0d",
                     2.0 * write_half, 2.0 * read_half, fifo_check.writes_in_read_reset - fifo_writes_before,
                     handshake_check.writes_in_read_reset - handshake_writes_before,
                     fifo_check.reads_in_write_reset - fifo_reads_before,
                     handshake_check.reads_in_write_reset - handshake_reads_before);
            result(fifo_check.writes_in_read_reset == fifo_writes_before,
                   "async_fifo: no word written into a read reset");
            result(handshake_check.writes_in_read_reset == handshake_writes_before,
                   "handshake_sync: no word sent into a read reset");
            result(fifo_check.reads_in_write_reset == fifo_reads_before,
                   "async_fifo: no word read in a write reset");
            result(handshake_check.reads_in_write_reset == handshake_reads_before,
                   "handshake_sync: no word read in a write reset");
            result(fifo_check.words_read - fifo_words_before > 24 * 40
                   && handshake_check.words_read - handshake_words_before > 24 * 5,
                   "steady flow between the resets");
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
                    // both sides at once, as a system reset asserts
                    wait_pointers_busy;
                    @(posedge wr_clk) #1 begin
                        wr_rst = 1;
                        rd_rst = 1;
                    end
                    repeat (5) @(posedge rd_clk);
                    #1 rd_rst = 0;
                    repeat (7) @(posedge wr_clk);
                    #1 wr_rst = 0;
                end
            end
            run(300);
            result(full_seen, "FIFO filled in this phase");
        end

        // core to hram and tx, then back
        steady_resets(5.555, 5.0);
        steady_resets(5.0, 5.555);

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
