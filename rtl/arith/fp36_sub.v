// fp36 subtractor, add with the sign of b flipped
module fp36_sub (
    input  wire        clk,
    input  wire [35:0] a,
    input  wire [35:0] b,
    output wire [35:0] y,
    output wire        sat
);

    fp36_add add (
        .clk (clk),
        .a   (a),
        .b   ({~b[35], b[34:0]}),
        .y   (y),
        .sat (sat)
    );

endmodule
