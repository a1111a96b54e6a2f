// Fixed delay line of DEPTH registers, DEPTH at least 1
module track_delay #(
    parameter WIDTH = 1,
    parameter DEPTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    reg [WIDTH*DEPTH-1:0] stages;

    generate
        if (DEPTH == 1) begin : single
            always @(posedge clk)
                stages <= in;
        end else begin : chain
            always @(posedge clk)
                stages <= {stages[WIDTH*(DEPTH-1)-1:0], in};
        end
    endgenerate

    assign out = stages[WIDTH*DEPTH-1 -: WIDTH];

endmodule
