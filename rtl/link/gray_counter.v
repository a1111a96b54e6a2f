// Event counter held in Gray code for sampling from another clock domain
module gray_counter #(
    parameter WIDTH = 16
) (
    input                  clk,
    input                  rst,
    input                  increment,
    output reg [WIDTH-1:0] count_gray
);

    reg  [WIDTH-1:0] count;
    wire [WIDTH-1:0] count_next = count + 1'b1;

    always @(posedge clk) begin
        if (rst) begin
            count      <= {WIDTH{1'b0}};
            count_gray <= {WIDTH{1'b0}};
        end else if (increment) begin
            count      <= count_next;
            count_gray <= count_next ^ (count_next >> 1);
        end
    end

endmodule
