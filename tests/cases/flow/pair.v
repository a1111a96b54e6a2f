// Two clock domains and one synchronized crossing, for the flow tests
module pair (
    input  wire       clk_fast,
    input  wire       clk_slow,
    input  wire       reset,
    input  wire [3:0] value,
    output reg  [3:0] seen
);
    reg [3:0] launch;
    reg [3:0] sync0, sync1;

    always @(posedge clk_fast)
        if (reset) launch <= 4'd0;
        else launch <= launch + value;

    always @(posedge clk_slow) begin
        sync0 <= launch;
        sync1 <= sync0;
        seen <= sync1;
    end
endmodule
