// Add or subtract under a run-time control, one carry chain
module add_sub_chain #(
    parameter WIDTH = 32
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             subtract,
    output wire [WIDTH-1:0] y
);

`ifdef SYNTHESIS
    // Yosys builds a - b and a + b as two chains and a mux, or inverts b in
    // LUTs ahead of one chain. We place the CCU2C cells ourselves so that
    // the control goes to their C input and the inversion costs nothing.
    // Bit 0 of the chain is a dummy with a = 1 and b = 0 whose carry out
    // equals subtract, the carry in of a two's complement subtraction.
    localparam CELLS = (WIDTH + 2) / 2;

    wire [2*CELLS-1:0] chain_a = {{(2*CELLS-WIDTH-1){1'b0}}, a, 1'b1};
    wire [2*CELLS-1:0] chain_b = {{(2*CELLS-WIDTH-1){1'b0}}, b, 1'b0};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2*CELLS-1:0] chain_y;
    wire [CELLS:0]     carry;
    /* verilator lint_on UNUSEDSIGNAL */

    assign carry[0] = 1'b0;

    genvar i;
    generate
        for (i = 0; i < CELLS; i = i + 1) begin : slice
            CCU2C #(
                .INIT0     (16'b1001011010101010),
                .INIT1     (16'b1001011010101010),
                .INJECT1_0 ("NO"),
                .INJECT1_1 ("NO")
            ) ccu (
                .CIN  (carry[i]),
                .A0   (chain_a[2*i]),
                .B0   (chain_b[2*i]),
                .C0   (subtract),
                .D0   (1'b1),
                .A1   (chain_a[2*i+1]),
                .B1   (chain_b[2*i+1]),
                .C1   (subtract),
                .D1   (1'b1),
                .S0   (chain_y[2*i]),
                .S1   (chain_y[2*i+1]),
                .COUT (carry[i+1])
            );
        end
    endgenerate

    assign y = chain_y[WIDTH:1];
`else
    assign y = subtract ? a - b : a + b;
`endif

endmodule
