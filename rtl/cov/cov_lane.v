`include "fp36_latency.vh"

// Multiply-add lane of the covariance unit. Each operation forms
// a + x*y, where a is zero, the running sum of a chain slot (or its
// negation) or a side operand, and writes the sum back to that slot.
// The direct inputs drive the adder alone, for the two-adder stream of the
// marginalization.
module cov_lane (
    input  wire        clk,

    // operands, cycle 0
    input  wire        op_valid,
    input  wire [35:0] op_x,
    input  wire [35:0] op_y,

    // adder operands, FP36_MUL_LAT cycles later
    input  wire  [1:0] add_mode,
    input  wire        add_negate,
    input  wire  [4:0] add_slot,
    input  wire [35:0] add_side,
    input  wire        direct,
    input  wire [35:0] direct_a,
    input  wire [35:0] direct_b,

    output wire [35:0] result,
    output wire        sat
);

    localparam MODE_ZERO   = 2'd0;
    localparam MODE_SUM    = 2'd1;
    localparam MODE_NEGSUM = 2'd2;
    localparam MODE_SIDE   = 2'd3;

    // The adder reads any word with a zero exponent as zero, so a flipped
    // sign on a zero operand is harmless and needs no exponent test.
    function [35:0] negate;
        input [35:0] value;
        negate = {~value[35], value[34:0]};
    endfunction

    // Product
    wire [35:0] product;
    wire        product_sat;
    wire        product_valid;

    fp36_mul multiply (
        .clk (clk),
        .a   (op_x),
        .b   (op_y),
        .y   (product),
        .sat (product_sat)
    );

    cov_delay #(.WIDTH(1), .DEPTH(`FP36_MUL_LAT)) product_valid_delay (
        .clk (clk),
        .in  (op_valid),
        .out (product_valid)
    );

    // Chain sums
    reg [35:0] sums [0:31];
    wire [35:0] sum_read = sums[add_slot];

    // Adder operands
    reg [35:0] operand_a;
    reg [35:0] operand_b;
    reg        operand_valid;
    reg  [4:0] operand_slot;

    always @(posedge clk) begin
        operand_valid <= product_valid | direct;
        operand_slot  <= add_slot;
        if (direct) begin
            operand_a <= direct_a;
            operand_b <= direct_b;
        end else begin
            case (add_mode)
                MODE_ZERO:   operand_a <= 36'd0;
                MODE_SUM:    operand_a <= sum_read;
                MODE_NEGSUM: operand_a <= negate(sum_read);
                MODE_SIDE:   operand_a <= add_side;
            endcase
            operand_b <= add_negate ? negate(product) : product;
        end
    end

    // Sum
    wire [35:0] sum;
    wire        sum_sat;
    wire        sum_valid;
    wire  [4:0] sum_slot;

    fp36_add accumulate (
        .clk (clk),
        .a   (operand_a),
        .b   (operand_b),
        .y   (sum),
        .sat (sum_sat)
    );

    cov_delay #(.WIDTH(6), .DEPTH(`FP36_ADD_LAT)) sum_tag_delay (
        .clk (clk),
        .in  ({operand_valid, operand_slot}),
        .out ({sum_valid, sum_slot})
    );

    always @(posedge clk)
        if (sum_valid)
            sums[sum_slot] <= sum;

    assign result = sum;
    assign sat    = (product_sat & product_valid) | (sum_sat & sum_valid);

endmodule
