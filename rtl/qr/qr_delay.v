// Fixed delay of 2 to 32 cycles: distributed memory and one output register
module qr_delay #(
    parameter WIDTH = 36,
    parameter DELAY = 5
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] in,
    output reg  [WIDTH-1:0] out
);

    localparam BITS = (DELAY <= 16) ? 4 : 5;
    localparam [31:0] LAG = DELAY - 1;

    reg [WIDTH-1:0] mem [0:(1 << BITS) - 1];
    reg [BITS-1:0]  write_addr, read_addr;

    // The pointers need no reset, only a known start for simulation
    initial begin
        write_addr = {BITS{1'b0}};
        read_addr  = {BITS{1'b0}} - LAG[BITS-1:0];
    end

    always @(posedge clk) begin
        mem[write_addr] <= in;
        write_addr      <= write_addr + 1'b1;
        read_addr       <= read_addr + 1'b1;
        out             <= mem[read_addr];
    end

endmodule
