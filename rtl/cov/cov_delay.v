// Fixed delay line of DEPTH registers, DEPTH = 0 passes straight through
module cov_delay #(
    parameter WIDTH = 1,
    parameter DEPTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    generate
        if (DEPTH == 0) begin : wire_through
            assign out = in;
        end else begin : registers
            reg [WIDTH-1:0] stage [0:DEPTH-1];
            integer i;
            always @(posedge clk) begin
                stage[0] <= in;
                for (i = 1; i < DEPTH; i = i + 1)
                    stage[i] <= stage[i-1];
            end
            assign out = stage[DEPTH-1];
        end
    endgenerate

endmodule
