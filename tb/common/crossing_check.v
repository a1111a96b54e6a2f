`timescale 1ns / 1ps
// Traffic source, sink and scoreboard for one crossing under test
module crossing_check #(
    parameter NAME = "crossing",
    parameter SEED = 1
) (
    input             wr_clk,
    input             wr_rst,
    output reg        wr_valid,
    input             wr_ready,
    output [15:0]     wr_data,
    input             wr_flush,

    input             rd_clk,
    input             rd_rst,
    input             rd_valid,
    output reg        rd_ready,
    input  [15:0]     rd_data,
    input             rd_flush,

    input             stall_write,
    input             stall_read,
    input             every_cycle
);

    integer passed = 0;
    integer failed = 0;
    integer seed_w = SEED;
    integer seed_r = SEED * 7 + 3;

    // failures are counted once per kind
    reg fail_ready_in_flush = 0;
    reg fail_valid_in_flush = 0;
    reg fail_flush_in_reset = 0;
    reg fail_accept_after_reset = 0;
    reg fail_sequence = 0;
    reg fail_write_during_read_reset = 0;
    reg fail_read_during_write_reset = 0;

    // words are {epoch, serial}, the epoch counts the writer's flushes
    reg [3:0]  epoch = 0;
    reg [11:0] serial = 0;
    assign wr_data = {epoch, serial};

    reg        wr_flush_seen = 0;
    reg        wr_rst_last = 0;
    reg        rd_rst_last = 0;
    integer    words_written = 0;
    integer    words_read = 0;
    integer    words_since_flush = 0;

    // transfers while the other side is in reset, each of them a lost word
    integer    writes_in_read_reset = 0;
    integer    reads_in_write_reset = 0;

    always @(posedge wr_clk) begin
        if (wr_ready && wr_flush) fail_ready_in_flush <= 1;
        if (wr_rst && !wr_flush) fail_flush_in_reset <= 1;
        if (wr_rst_last && !wr_rst && wr_valid && wr_ready) fail_accept_after_reset <= 1;
        if (rd_rst && wr_valid && wr_ready) begin
            fail_write_during_read_reset <= 1;
            writes_in_read_reset = writes_in_read_reset + 1;
        end

        wr_flush_seen <= wr_flush;
        if (wr_flush) begin
            if (!wr_flush_seen)
                epoch <= epoch + 1;
            serial <= 0;
        end else if (wr_valid && wr_ready) begin
            serial <= serial + 1;
            words_written = words_written + 1;
        end

        // an access is offered in the first cycle after a reset ends
        wr_rst_last <= wr_rst;
        if (wr_rst_last && !wr_rst || every_cycle)
            wr_valid <= 1;
        else
            wr_valid <= !stall_write && ($random(seed_w) % 4 != 0);
    end

    reg        rd_flush_since_word = 1;
    reg [3:0]  read_epoch = 4'hf;
    reg [11:0] read_serial = 0;

    always @(posedge rd_clk) begin
        if (rd_valid && rd_flush) fail_valid_in_flush <= 1;
        if (rd_rst && !rd_flush) fail_flush_in_reset <= 1;
        if (rd_rst_last && !rd_rst && rd_valid && rd_ready) fail_accept_after_reset <= 1;
        if (wr_rst && rd_valid && rd_ready) begin
            fail_read_during_write_reset <= 1;
            reads_in_write_reset = reads_in_write_reset + 1;
        end

        if (rd_flush)
            rd_flush_since_word <= 1;

        if (rd_valid && rd_ready) begin
            words_read = words_read + 1;
            words_since_flush = words_since_flush + 1;
            if (rd_flush_since_word) begin
                // first word after a flush starts a newer epoch at zero
                if (rd_data[15:12] == read_epoch || rd_data[11:0] != 0) begin
                    fail_sequence <= 1;
                    $display("%s: stale word %h after flush", NAME, rd_data);
                end
            end else if (rd_data != {read_epoch, read_serial}) begin
                fail_sequence <= 1;
                $display("%s: got %h, expected %h", NAME, rd_data, {read_epoch, read_serial});
            end
            read_epoch <= rd_data[15:12];
            read_serial <= rd_data[11:0] + 1;
            rd_flush_since_word <= 0;
        end

        rd_rst_last <= rd_rst;
        if (rd_rst_last && !rd_rst || every_cycle)
            rd_ready <= 1;
        else
            rd_ready <= !stall_read && ($random(seed_r) % 3 != 0);
    end

    initial begin
        wr_valid = 0;
        rd_ready = 0;
    end

    task result(input ok, input [8*40-1:0] what);
        begin
            if (ok) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %s: %s", NAME, what);
            end
        end
    endtask

    task finish(input integer expected_tail);
        begin
            $display("  %0s: %0d words written while the read side was in reset, %0d read while the write side was",
                     NAME, writes_in_read_reset, reads_in_write_reset);
            result(!fail_ready_in_flush, "wr_ready low while flushing");
            result(!fail_valid_in_flush, "rd_valid low while flushing");
            result(!fail_flush_in_reset, "flush high during own reset");
            result(!fail_accept_after_reset, "no transfer in first cycle after reset");
            result(!fail_write_during_read_reset, "no write while read side in reset");
            result(!fail_read_during_write_reset, "no read while write side in reset");
            result(!fail_sequence, "words in order, none stale or repeated");
            result(words_read > expected_tail, "traffic moved");
            result(serial == 0 || (read_epoch == epoch && read_serial == serial), "drained after last flush");
        end
    endtask

endmodule
