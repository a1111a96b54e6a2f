// Reset synchronizer: asserts at once, releases on the third clock edge
module reset_sync #(
    parameter STAGES = 3
) (
    input  clk,
    input  reset_in,
    output reset_out
);

    (* async_reg = "true" *) reg [STAGES-1:0] chain;

    initial chain = {STAGES{1'b1}};

    always @(posedge clk or posedge reset_in)
        if (reset_in)
            chain <= {STAGES{1'b1}};
        else
            chain <= {chain[STAGES-2:0], 1'b0};

    assign reset_out = chain[STAGES-1];

endmodule
