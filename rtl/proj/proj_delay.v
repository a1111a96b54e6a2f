// Fixed delay line, distributed memory for three or more cycles
module proj_delay #(
    parameter WIDTH = 36,
    parameter DELAY = 6
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] din,
    output reg  [WIDTH-1:0] dout
);

    generate
        if (DELAY < 3) begin : registers
            reg [WIDTH-1:0] stage [0:DELAY-1];
            integer i;

            always @(posedge clk) begin
                stage[0] <= din;
                for (i = 1; i < DELAY; i = i + 1)
                    stage[i] <= stage[i - 1];
            end

            always @(*) dout = stage[DELAY - 1];
        end else begin : ring
            // The read address trails the write address by DELAY - 1, and the
            // output register adds the last cycle
            localparam BITS = (DELAY - 1 < 8) ? 3 : (DELAY - 1 < 16) ? 4 : (DELAY - 1 < 32) ? 5 : 6;
            localparam integer    LAG_COUNT = DELAY - 1;
            localparam [BITS-1:0] LAG = LAG_COUNT[BITS-1:0];

            reg [WIDTH-1:0] mem [0:(1 << BITS) - 1];
            reg  [BITS-1:0] write_addr;

            initial write_addr = {BITS{1'b0}};

            always @(posedge clk) begin
                mem[write_addr] <= din;
                write_addr      <= write_addr + 1'b1;
                dout            <= mem[write_addr - LAG];
            end
        end
    endgenerate

endmodule
