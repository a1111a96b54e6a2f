// fp36 adder, round to nearest even once, seven-stage pipeline.
// The operands are ordered by magnitude, the smaller one is aligned with the
// bits it loses folded into its lowest bit, and one carry chain adds or
// subtracts. The sum is normalized and rounded by a single increment of
// exponent and fraction, so a rounding carry moves the exponent by itself.
module fp36_add (
    input  wire        clk,
    input  wire [35:0] a,
    input  wire [35:0] b,
    output reg  [35:0] y,
    output reg         sat
);

    // Operands
    reg        a_sign, b_sign, a_zero, b_zero, a_top, b_top;
    reg  [7:0] a_exp, b_exp;
    reg [26:0] a_frac, b_frac;

    always @(posedge clk) begin
        a_sign <= a[35];
        b_sign <= b[35];
        a_exp  <= a[34:27];
        b_exp  <= b[34:27];
        a_frac <= a[26:0];
        b_frac <= b[26:0];
        a_zero <= a[34:27] == 8'd0;
        b_zero <= b[34:27] == 8'd0;
        a_top  <= a[34:27] == 8'd255;
        b_top  <= b[34:27] == 8'd255;
    end

    // Order by magnitude, exponent distance
    // The raw words are compared, which orders every pair correctly once an
    // exponent of 255 is read as 254 with all fraction bits set, because two
    // words that compare wrongly then have equal values. A zero operand
    // keeps its fraction bits here. As the smaller one it loses them in the
    // alignment, and as the larger one (both zero) it gets no hidden bit, so
    // the sum lies below the range and is flushed.
    wire       a_larger  = {a_exp, a_frac} >= {b_exp, b_frac};
    wire [7:0] a_clamped = {a_exp[7:1], a_exp[0] & !a_top};
    wire [7:0] b_clamped = {b_exp[7:1], b_exp[0] & !b_top};
    wire [7:0] big_exp   = a_larger ? a_clamped : b_clamped;
    wire [7:0] small_exp = a_larger ? b_clamped : a_clamped;
    wire [7:0] distance  = big_exp - small_exp;
    wire       big_top   = a_larger ? a_top : b_top;
    wire       small_top = a_larger ? b_top : a_top;

    reg        s2_sign, s2_sub, s2_small_zero;
    reg  [7:0] s2_exp;
    reg [27:0] s2_big;
    reg [26:0] s2_small;
    reg  [4:0] s2_dist;

    always @(posedge clk) begin
        s2_sign       <= a_larger ? a_sign : b_sign;
        s2_sub        <= a_sign ^ b_sign;
        s2_exp        <= big_exp;
        s2_big        <= {!(a_zero && b_zero), (a_larger ? a_frac : b_frac) | {27{big_top}}};
        s2_small      <= (a_larger ? b_frac : a_frac) | {27{small_top}};
        s2_small_zero <= a_larger ? b_zero : a_zero;
        s2_dist       <= (distance[7:5] != 3'd0) ? 5'd31 : distance[4:0];
    end

    // Align the smaller operand, guard, round and sticky below the larger
    // Every shift step ORs the bits it drops into bit 0, which leaves the
    // sticky bit there at the end.
    wire [30:0] field   = s2_small_zero ? 31'd0 : {1'b1, s2_small, 3'b000};
    wire [30:0] shift16 = s2_dist[4] ? {16'd0, field[30:17], field[16] | (|field[15:0])} : field;
    wire [30:0] shift8  = s2_dist[3] ? {8'd0, shift16[30:9], shift16[8] | (|shift16[7:0])} : shift16;
    wire [30:0] shift4  = s2_dist[2] ? {4'd0, shift8[30:5], shift8[4] | (|shift8[3:0])} : shift8;
    wire [30:0] shift2  = s2_dist[1] ? {2'd0, shift4[30:3], shift4[2] | (|shift4[1:0])} : shift4;
    wire [30:0] shift1  = s2_dist[0] ? {1'd0, shift2[30:2], shift2[1] | shift2[0]} : shift2;

    reg        s3_sign, s3_sub;
    reg  [7:0] s3_exp;
    reg [27:0] s3_big;
    reg [30:0] s3_small;

    always @(posedge clk) begin
        s3_sign  <= s2_sign;
        s3_sub   <= s2_sub;
        s3_exp   <= s2_exp;
        s3_big   <= s2_big;
        s3_small <= shift1;
    end

    // Add or subtract
    wire [31:0] sum;

    add_sub_chain #(.WIDTH(32)) add_sub (
        .a        ({1'b0, s3_big, 3'b000}),
        .b        ({1'b0, s3_small}),
        .subtract (s3_sub),
        .y        (sum)
    );

    reg        s4_sign;
    reg  [7:0] s4_exp;
    reg [31:0] s4_sum;

    always @(posedge clk) begin
        s4_sign <= s3_sign;
        s4_exp  <= s3_exp;
        s4_sum  <= sum;
    end

    // Leading zero count, nibble by nibble
    // Three or more leading zeros come only from a cancellation with
    // exponents at most one apart. Such a difference is exact and leaves the
    // two lowest sum bits clear, so the count skips them, and the sticky bit
    // takes bits 2 and 1 only when at most one zero leads. The count less
    // one is kept as well, so that the exponent takes a single subtraction.
    function [5:0] leading_zeros;
        input [31:0] value;
        integer i;
        reg [3:0] nibble;
        begin
            leading_zeros = 6'd32;
            for (i = 0; i < 8; i = i + 1) begin
                nibble = value[4*i +: 4];
                if (nibble != 4'd0)
                    leading_zeros = {1'b0, 3'd7 - i[2:0], nibble[3] ? 2'd0 : nibble[2] ? 2'd1 : nibble[1] ? 2'd2 : 2'd3};
            end
        end
    endfunction

    reg        s5_sign, s5_sticky;
    reg  [7:0] s5_exp;
    reg [29:0] s5_sum;
    reg  [5:0] s5_lz, s5_lz_less_one;

    always @(posedge clk) begin
        s5_sign   <= s4_sign;
        s5_exp    <= s4_exp;
        s5_sum    <= s4_sum[30:1];
        s5_sticky <= s4_sum[0] | (s4_sum[1] & (s4_sum[31] | s4_sum[30])) | (s4_sum[2] & s4_sum[31]);
        s5_lz     <= leading_zeros({s4_sum[31:2], 2'b00});
        s5_lz_less_one <= leading_zeros({s4_sum[31:2], 2'b00}) - 6'd1;
    end

    // Normalize, range verdicts, overflow written as the largest magnitude
    /* verilator lint_off UNUSEDSIGNAL */
    wire [29:0] normal     = s5_sum << s5_lz[4:0];
    /* verilator lint_on UNUSEDSIGNAL */
    wire  [9:0] exp_normal = {2'b00, s5_exp} - {{4{s5_lz_less_one[5]}}, s5_lz_less_one};
    wire        overflow   = !exp_normal[9] && exp_normal >= 10'd255;

    reg        s6_sign, s6_round, s6_sticky;
    reg  [7:0] s6_exp;
    reg [26:0] s6_frac;
    reg        s6_flush, s6_low, s6_over, s6_top;

    always @(posedge clk) begin
        s6_sign   <= s5_sign;
        s6_exp    <= overflow ? 8'd254 : exp_normal[7:0];
        s6_frac   <= normal[29:3] | {27{overflow}};
        s6_round  <= normal[2] & !overflow;
        s6_sticky <= s5_sticky;
        s6_flush  <= s5_lz[5] || exp_normal[9];
        s6_low    <= exp_normal == 10'd0;
        s6_over   <= overflow;
        s6_top    <= exp_normal == 10'd254;
    end

    // Round by one increment of exponent and fraction
    // At the largest exponent a carry would leave the range, so the increment
    // is dropped there and the word stays at the largest magnitude.
    wire        increment = s6_round & (s6_sticky | s6_frac[0]);
    wire        at_limit  = s6_top & (&s6_frac);
    wire [34:0] rounded   = {s6_exp, s6_frac} + {34'd0, increment & !at_limit};
    wire        carry     = rounded[27] ^ s6_exp[0];

    always @(posedge clk) begin
        sat <= s6_over | (at_limit & increment);
        if (s6_flush || (s6_low && !carry))
            y <= 36'd0;
        else
            y <= {s6_sign, rounded};
    end

endmodule
