// RX clock monitor on the divide-by-16 of the raw rx clock
module clock_monitor #(
    parameter LOST_CYCLES = 64,
    parameter GOOD_CYCLES = 8192
) (
    input      clk,
    input      rst,
    input      rx_clock_div16,
    output reg clock_good,
    output reg clock_lost
);

    wire level;
    reg  level_last;
    reg  [6:0]  gap;
    reg  [13:0] run;

    sync_bit div_sync (
        .clk      (clk),
        .data_in  (rx_clock_div16),
        .data_out (level)
    );

    always @(posedge clk)
        level_last <= level;

    wire toggled = level != level_last;

    always @(posedge clk) begin
        if (rst) begin
            gap        <= 7'd0;
            run        <= 14'd0;
            clock_good <= 1'b0;
            clock_lost <= 1'b0;
        end else begin
            clock_lost <= 1'b0;
            if (toggled)
                gap <= 7'd0;
            else if (gap != LOST_CYCLES)
                gap <= gap + 7'd1;

            // no edge for LOST_CYCLES, or still running up
            if (gap == LOST_CYCLES) begin
                run <= 14'd0;
                if (clock_good)
                    clock_lost <= 1'b1;
                clock_good <= 1'b0;
            end else if (run != GOOD_CYCLES) begin
                run <= run + 14'd1;
            end else begin
                clock_good <= 1'b1;
            end
        end
    end

endmodule
