// Flush handshake between the two sides of a clock crossing.
// A reset on either side makes both sides flush. The write side raises
// request, the read side clears its pointer and answers with acknowledge,
// the write side then clears its own pointer and drops request once its own
// reset and the read side's reset are over, and both sides leave the flush
// when acknowledge has dropped. A side never clears its pointer while the
// other side is still reading it. A halt input announces the other side's
// reset and acts on the flush like this side's own reset, so the side stops
// in the same cycle instead of a synchronizer delay later.
module flush_control (
    input  wr_clk,
    input  wr_rst,
    input  wr_halt,
    input  wr_idle,
    output wr_clear,
    output wr_flush,

    input  rd_clk,
    input  rd_rst,
    input  rd_halt,
    output rd_clear,
    output rd_flush
);

    reg request;
    reg release_wait;
    reg read_hold;
    reg acknowledge;
    wire read_hold_w;
    wire acknowledge_w;
    wire request_r;

    // power-up state is a flush in progress
    initial begin
        request = 1'b1;
        release_wait = 1'b0;
        read_hold = 1'b1;
        acknowledge = 1'b0;
    end

    // write side

    sync_bit #(.WIDTH(2), .INIT(2'b10)) read_state_to_write (
        .clk(wr_clk),
        .data_in({read_hold, acknowledge}),
        .data_out({read_hold_w, acknowledge_w})
    );

    always @(posedge wr_clk)
        if (wr_rst || wr_halt || read_hold_w) begin
            request <= 1'b1;
            release_wait <= 1'b0;
        end else if (request && acknowledge_w && wr_idle) begin
            request <= 1'b0;
            release_wait <= 1'b1;
        end else if (release_wait && !acknowledge_w) begin
            release_wait <= 1'b0;
        end

    assign wr_clear = request && acknowledge_w;
    assign wr_flush = wr_rst || wr_halt || request || release_wait;

    // read side

    sync_bit #(.WIDTH(1), .INIT(1'b1)) request_to_read (
        .clk(rd_clk),
        .data_in(request),
        .data_out(request_r)
    );

    always @(posedge rd_clk) begin
        if (rd_rst || rd_halt)
            read_hold <= 1'b1;
        else if (request_r)
            read_hold <= 1'b0;
        acknowledge <= request_r;
    end

    assign rd_clear = request_r;
    assign rd_flush = rd_rst || rd_halt || read_hold || acknowledge || request_r;

endmodule
