// Asynchronous FIFO with Gray-coded pointers and a show-ahead read port.
// Pointers cross through two-flop synchronizers, one Gray bit changing per
// word. A reset of either side starts the flush handshake of flush_control,
// which clears both pointers while the other side ignores them, so no stale
// entry is ever seen as valid. wr_halt and rd_halt announce a reset of the
// other side and start the flush ahead of it.
module async_fifo #(
    parameter WIDTH = 8,
    parameter ADDR_BITS = 4
) (
    input              wr_clk,
    input              wr_rst,
    input              wr_halt,
    input              wr_valid,
    output             wr_ready,
    input  [WIDTH-1:0] wr_data,
    output             wr_flush,

    input              rd_clk,
    input              rd_rst,
    input              rd_halt,
    output             rd_valid,
    input              rd_ready,
    output [WIDTH-1:0] rd_data,
    output             rd_flush
);

    localparam DEPTH = 1 << ADDR_BITS;
    localparam [ADDR_BITS+2:0] TOP_TWO = {2'b11, {ADDR_BITS+1{1'b0}}} >> 2;
    localparam [ADDR_BITS:0] FULL_MASK = TOP_TWO[ADDR_BITS:0];

    // Block RAM even when shallow, because a distributed RAM of 36-bit words
    // takes more logic cells than the device can spare
    (* ram_style = "block" *) reg [WIDTH-1:0] memory [0:DEPTH-1];

    reg  [ADDR_BITS:0] write_binary;
    reg  [ADDR_BITS:0] write_gray;
    reg  [ADDR_BITS:0] read_binary;
    reg  [ADDR_BITS:0] read_gray;
    wire [ADDR_BITS:0] read_gray_w;
    wire [ADDR_BITS:0] write_gray_r;

    reg             fetched_valid;
    reg [WIDTH-1:0] fetched_data;
    reg             output_valid;
    reg [WIDTH-1:0] output_data;

    wire write_clear;
    wire read_clear;

    // power-up state, held by the flush until both resets are over
    initial begin
        write_binary = {ADDR_BITS+1{1'b0}};
        write_gray = {ADDR_BITS+1{1'b0}};
        read_binary = {ADDR_BITS+1{1'b0}};
        read_gray = {ADDR_BITS+1{1'b0}};
        fetched_valid = 1'b0;
        output_valid = 1'b0;
    end

    flush_control flush (
        .wr_clk(wr_clk),
        .wr_rst(wr_rst),
        .wr_halt(wr_halt),
        .wr_idle(write_binary == {ADDR_BITS+1{1'b0}}),
        .wr_clear(write_clear),
        .wr_flush(wr_flush),
        .rd_clk(rd_clk),
        .rd_rst(rd_rst),
        .rd_halt(rd_halt),
        .rd_clear(read_clear),
        .rd_flush(rd_flush)
    );

    // pointer crossings
    sync_bit #(.WIDTH(ADDR_BITS + 1)) read_gray_to_write (
        .clk(wr_clk),
        .data_in(read_gray),
        .data_out(read_gray_w)
    );

    sync_bit #(.WIDTH(ADDR_BITS + 1)) write_gray_to_read (
        .clk(rd_clk),
        .data_in(write_gray),
        .data_out(write_gray_r)
    );

    // write side
    wire               full = write_gray == (read_gray_w ^ FULL_MASK);
    wire               write = wr_valid && wr_ready;
    wire [ADDR_BITS:0] write_next = write_binary + 1'b1;

    assign wr_ready = !wr_flush && !full;

    always @(posedge wr_clk) begin
        if (write)
            memory[write_binary[ADDR_BITS-1:0]] <= wr_data;

        if (write_clear) begin
            write_binary <= {ADDR_BITS+1{1'b0}};
            write_gray <= {ADDR_BITS+1{1'b0}};
        end else if (write) begin
            write_binary <= write_next;
            write_gray <= write_next ^ (write_next >> 1);
        end
    end

    // Read side. Words pass through the memory's read register and then
    // output_data, so the consumer never sees the block RAM's slow output.
    wire               empty = read_gray == write_gray_r;
    wire               take = rd_valid && rd_ready;
    wire               advance = fetched_valid && (!output_valid || take);
    wire               fetch = !rd_flush && !empty && (!fetched_valid || advance);
    wire [ADDR_BITS:0] read_next = read_binary + 1'b1;

    assign rd_valid = output_valid && !rd_flush;
    assign rd_data = output_data;

    always @(posedge rd_clk) begin
        if (fetch)
            fetched_data <= memory[read_binary[ADDR_BITS-1:0]];
        if (advance)
            output_data <= fetched_data;

        if (rd_flush) begin
            fetched_valid <= 1'b0;
            output_valid <= 1'b0;
        end else begin
            if (fetch)
                fetched_valid <= 1'b1;
            else if (advance)
                fetched_valid <= 1'b0;
            if (advance)
                output_valid <= 1'b1;
            else if (take)
                output_valid <= 1'b0;
        end

        if (read_clear) begin
            read_binary <= {ADDR_BITS+1{1'b0}};
            read_gray <= {ADDR_BITS+1{1'b0}};
        end else if (fetch) begin
            read_binary <= read_next;
            read_gray <= read_next ^ (read_next >> 1);
        end
    end

endmodule
