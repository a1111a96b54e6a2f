// Two-flop synchronizer, one instance per crossing bus of independent or Gray-coded bits
module sync_bit #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] INIT = {WIDTH{1'b0}}
) (
    input              clk,
    input  [WIDTH-1:0] data_in,
    output [WIDTH-1:0] data_out
);

    // The routed delay into capture is bounded in the crossing list, so no
    // false path is needed on data_in.
    (* async_reg = "true" *) reg [WIDTH-1:0] capture;
    (* async_reg = "true" *) reg [WIDTH-1:0] settle;

    initial begin
        capture = INIT;
        settle = INIT;
    end

    always @(posedge clk) begin
        capture <= data_in;
        settle <= capture;
    end

    assign data_out = settle;

endmodule
