// Fixed delay line in flip-flops, distributed memory or a block RAM
module proj_delay #(
    parameter WIDTH = 36,
    parameter DELAY = 6,
    // flip-flops for any delay, or a block RAM instead of distributed memory
    parameter REGISTERS = 0,
    parameter BLOCK = 0
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] din,
    output reg  [WIDTH-1:0] dout
);

    localparam BITS = (DELAY - 1 < 8) ? 3 : (DELAY - 1 < 16) ? 4 : (DELAY - 1 < 32) ? 5 : 6;

    generate
        if (REGISTERS != 0 || DELAY < 3) begin : registers
            reg [WIDTH-1:0] stage [0:DELAY-1];
            integer i;

            always @(posedge clk) begin
                stage[0] <= din;
                for (i = 1; i < DELAY; i = i + 1)
                    stage[i] <= stage[i - 1];
            end

            always @(*) dout = stage[DELAY - 1];
        end else if (BLOCK != 0) begin : block
            // The block's registered read and a fabric register behind it
            // take the last two cycles. The fabric register keeps the block's
            // slow clock-to-output out of the paths that use the word.
            localparam integer    LAG_COUNT = DELAY - 2;
            localparam [BITS-1:0] LAG = LAG_COUNT[BITS-1:0];

            (* ram_style = "block", no_rw_check *)
            reg [WIDTH-1:0] mem [0:(1 << BITS) - 1];
            reg  [BITS-1:0] write_addr;
            reg [WIDTH-1:0] word;

            initial write_addr = {BITS{1'b0}};

            always @(posedge clk) begin
                mem[write_addr] <= din;
                write_addr      <= write_addr + 1'b1;
                word            <= mem[write_addr - LAG];
                dout            <= word;
            end
        end else begin : ring
            // The read address trails the write address by DELAY - 1, and the
            // output register adds the last cycle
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
