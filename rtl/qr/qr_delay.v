// Fixed delay with a registered output, in distributed memory, block memory
// or flip-flops as STYLE selects
module qr_delay #(
    parameter WIDTH = 36,
    parameter DELAY = 5,
    parameter [87:0] STYLE = "distributed"   // "distributed" 2..32, "block" 3..512, "register" 1..
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    localparam [87:0] REGISTER = "register";
    localparam [87:0] BLOCK    = "block";

    generate
        if (STYLE == REGISTER) begin : flops
            reg [WIDTH-1:0] line [1:DELAY];
            integer n;

            always @(posedge clk) begin
                line[1] <= in;
                for (n = 2; n <= DELAY; n = n + 1)
                    line[n] <= line[n-1];
            end

            assign out = line[DELAY];

        end else if (STYLE == BLOCK) begin : block
            localparam BITS = (DELAY <= 4) ? 2 : $clog2(DELAY);
            localparam [31:0] LAG = DELAY - 2;

            // The block read adds a cycle ahead of the fabric register, so the
            // pointers are DELAY - 2 apart. They never meet, which no_rw_check
            // tells Yosys so that it builds no collision bypass.
            (* ram_style = "block", no_rw_check *) reg [WIDTH-1:0] mem [0:(1 << BITS) - 1];
            reg [BITS-1:0]  write_addr, read_addr;
            reg [WIDTH-1:0] block_q, out_q;

            initial begin
                write_addr = {BITS{1'b0}};
                read_addr  = {BITS{1'b0}} - LAG[BITS-1:0];
            end

            always @(posedge clk) begin
                mem[write_addr] <= in;
                write_addr      <= write_addr + 1'b1;
                read_addr       <= read_addr + 1'b1;
                block_q         <= mem[read_addr];
            end

            // Fabric register behind the block output
            always @(posedge clk)
                out_q <= block_q;

            assign out = out_q;

        end else begin : distributed
            localparam BITS = (DELAY <= 16) ? 4 : 5;
            localparam [31:0] LAG = DELAY - 1;

            reg [WIDTH-1:0] mem [0:(1 << BITS) - 1];
            reg [BITS-1:0]  write_addr, read_addr;
            reg [WIDTH-1:0] out_q;

            // The pointers need no reset, only a known start for simulation
            initial begin
                write_addr = {BITS{1'b0}};
                read_addr  = {BITS{1'b0}} - LAG[BITS-1:0];
            end

            always @(posedge clk) begin
                mem[write_addr] <= in;
                write_addr      <= write_addr + 1'b1;
                read_addr       <= read_addr + 1'b1;
                out_q           <= mem[read_addr];
            end

            assign out = out_q;
        end
    endgenerate

endmodule
