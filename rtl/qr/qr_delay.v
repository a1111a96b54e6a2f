// Fixed delay of 2 to 16 cycles: distributed memory and one output register
module qr_delay #(
    parameter WIDTH = 36,
    parameter DELAY = 5
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] in,
    output reg  [WIDTH-1:0] out
);

    localparam [31:0] LAG = DELAY - 1;

    reg [WIDTH-1:0] mem [0:15];
    reg [3:0]       write_addr, read_addr;

    // The pointers need no reset, only a known start for simulation
    initial begin
        write_addr = 4'd0;
        read_addr  = 4'd0 - LAG[3:0];
    end

    always @(posedge clk) begin
        mem[write_addr] <= in;
        write_addr      <= write_addr + 4'd1;
        read_addr       <= read_addr + 4'd1;
        out             <= mem[read_addr];
    end

endmodule
