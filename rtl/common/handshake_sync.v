// Request and acknowledge crossing for one word at a time.
// The source toggles request with the word held in a register, the
// destination toggles acknowledge when it takes the word, and the word is
// never changed while the two toggles differ. Resets flush both sides
// through the same handshake as the FIFO, and src_halt and dst_halt start
// that flush ahead of an announced reset of the other side.
module handshake_sync #(
    parameter WIDTH = 32
) (
    input              src_clk,
    input              src_rst,
    input              src_halt,
    input              src_valid,
    output             src_ready,
    input  [WIDTH-1:0] src_data,
    output             src_flush,

    input              dst_clk,
    input              dst_rst,
    input              dst_halt,
    output             dst_valid,
    input              dst_ready,
    output [WIDTH-1:0] dst_data,
    output             dst_flush
);

    reg             request;
    reg             acknowledge;
    reg [WIDTH-1:0] held_data;
    wire            acknowledge_s;
    wire            request_d;
    wire            source_clear;
    wire            destination_clear;

    initial begin
        request = 1'b0;
        acknowledge = 1'b0;
    end

    flush_control flush (
        .wr_clk(src_clk),
        .wr_rst(src_rst),
        .wr_halt(src_halt),
        .wr_idle(!request),
        .wr_clear(source_clear),
        .wr_flush(src_flush),
        .rd_clk(dst_clk),
        .rd_rst(dst_rst),
        .rd_halt(dst_halt),
        .rd_clear(destination_clear),
        .rd_flush(dst_flush)
    );

    sync_bit acknowledge_to_source (
        .clk(src_clk),
        .data_in(acknowledge),
        .data_out(acknowledge_s)
    );

    sync_bit request_to_destination (
        .clk(dst_clk),
        .data_in(request),
        .data_out(request_d)
    );

    // source side
    assign src_ready = !src_flush && request == acknowledge_s;

    always @(posedge src_clk)
        if (source_clear) begin
            request <= 1'b0;
        end else if (src_valid && src_ready) begin
            held_data <= src_data;
            request <= !request;
        end

    // destination side, held_data is stable while request_d differs from acknowledge
    assign dst_valid = !dst_flush && request_d != acknowledge;
    assign dst_data = held_data;

    always @(posedge dst_clk)
        if (destination_clear)
            acknowledge <= 1'b0;
        else if (dst_valid && dst_ready)
            acknowledge <= !acknowledge;

endmodule
