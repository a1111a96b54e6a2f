// fp36 adder, round to nearest even once, seven-stage pipeline.
// The operands are ordered by magnitude, the smaller one is aligned with the
// bits it loses folded into its lowest bit, and one carry chain adds or
// subtracts. The sum is normalized by whole nibbles and then by up to three
// places, and one increment of exponent and fraction rounds it, so a
// rounding carry moves the exponent by itself. The last step of each shift
// is made by the inputs of the carry chain that follows it.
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
    wire       a_larger;
    wire [7:0] distance;
    wire [7:0] a_clamped  = {a_exp[7:1], a_exp[0] & !a_top};
    wire [7:0] b_clamped  = {b_exp[7:1], b_exp[0] & !b_top};
    wire [7:0] big_exp    = a_larger ? a_clamped : b_clamped;
    wire       big_top    = a_larger ? a_top : b_top;
    wire       small_top  = a_larger ? b_top : a_top;
    wire       small_zero = a_larger ? b_zero : a_zero;
    wire       far        = distance[7:5] != 3'd0;

`ifdef SYNTHESIS
    // One chain compares the words and then subtracts the exponents. The
    // half between the two brings the compare result out and carries the one
    // of the subtraction in. The subtraction takes only the larger exponent
    // from the swap, because the propagate term of big - small is the same
    // in either order and its generate term is the bit of the larger one.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [44:0] order_s;
    /* verilator lint_on UNUSEDSIGNAL */

    fp36_add_carry #(.HALVES(45), .INIT({{8{16'hc30a}}, {37{16'h990a}}})) order (
        .carry_in  (1'b0),
        .a         ({big_exp, 1'b1, a_exp, a_frac, 1'b1}),
        .b         ({a_clamped, 1'b0, b_exp, b_frac, 1'b0}),
        .c         ({b_clamped, 37'd0}),
        .d         ({45{1'b1}}),
        .s         (order_s),
        .carry_out ()
    );

    assign a_larger = order_s[36];
    assign distance = order_s[44:37];
`else
    assign a_larger = {a_exp, a_frac} >= {b_exp, b_frac};
    assign distance = big_exp - (a_larger ? b_clamped : a_clamped);
`endif

    reg        s2_sign, s2_sub, s2_clear, s2_far;
    reg  [7:0] s2_exp;
    reg [27:0] s2_big;
    reg [26:0] s2_small;
    reg  [4:0] s2_dist;

    always @(posedge clk) begin
        s2_sign  <= a_larger ? a_sign : b_sign;
        s2_sub   <= a_sign ^ b_sign;
        s2_exp   <= big_exp;
        s2_big   <= {!(a_zero && b_zero), (a_larger ? a_frac : b_frac) | {27{big_top}}};
        s2_small <= (a_larger ? b_frac : a_frac) | {27{small_top}};
        s2_clear <= small_zero || far;
        s2_far   <= !small_zero && far;
        s2_dist  <= distance[4:0];
    end

    // Align the smaller operand, guard, round and sticky below the larger
    // Every shift step ORs the bits it drops into bit 0, which leaves the
    // sticky bit there at the end. A distance of 32 or more leaves only the
    // sticky bit, so the field is cleared and s2_far sets it. The step by one
    // place is made by the add chain, so only its sticky bit is formed here,
    // and a subtraction inverts the field here as well.
    wire [30:0] field   = s2_clear ? 31'd0 : {1'b1, s2_small, 3'b000};
    wire [30:0] shift8  = s2_dist[3] ? {8'd0, field[30:9], field[8] | (|field[7:0])} : field;
    wire [30:0] shift16 = s2_dist[4] ? {16'd0, shift8[30:17], shift8[16] | (|shift8[15:0])} : shift8;
    wire [30:0] shift4  = s2_dist[2] ? {4'd0, shift16[30:5], shift16[4] | (|shift16[3:0])} : shift16;
    wire [30:0] shift2  = s2_dist[1] ? {2'd0, shift4[30:3], shift4[2] | (|shift4[1:0])} : shift4;
    wire        sticky  = shift2[0] | (s2_dist[0] & shift2[1]) | s2_far;

    reg        s3_sign, s3_sub, s3_step;
    reg  [7:0] s3_exp;
    reg [27:0] s3_big;
    reg [30:0] s3_small;

    always @(posedge clk) begin
        s3_sign  <= s2_sign;
        s3_sub   <= s2_sub;
        s3_step  <= s2_dist[0];
        s3_exp   <= s2_exp;
        s3_big   <= s2_big;
        s3_small <= {shift2[30:1], sticky} ^ {31{s2_sub}};
    end

    // Add or subtract, last alignment step
    wire [31:0] sum;

`ifdef SYNTHESIS
    // Each half adds the larger operand to one of two neighbouring field
    // bits, chosen by D. The first half carries the subtract control in.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] add_s;
    /* verilator lint_on UNUSEDSIGNAL */

    fp36_add_carry #(.HALVES(33), .INIT({33{16'h665a}})) add (
        .carry_in  (1'b0),
        .a         ({1'b0, s3_big, 3'b000, s3_sub}),
        .b         ({1'b0, s3_sub, s3_small[30:2], 2'b00}),
        .c         ({s3_sub, s3_small, s3_sub}),
        .d         ({1'b0, {30{s3_step}}, 2'b00}),
        .s         (add_s),
        .carry_out ()
    );

    assign sum = add_s[32:1];
`else
    wire [30:0] addend = {s3_step ? {s3_sub, s3_small[30:2]} : s3_small[30:1], s3_small[0]};

    assign sum = {1'b0, s3_big, 3'b000} + {s3_sub, addend} + {31'd0, s3_sub};
`endif

    reg        s4_sign;
    reg  [7:0] s4_exp;
    reg [31:0] s4_sum;

    always @(posedge clk) begin
        s4_sign <= s3_sign;
        s4_exp  <= s3_exp;
        s4_sum  <= sum;
    end

    // Normalize by whole nibbles
    // Three or more leading zeros come only from a cancellation with
    // exponents at most one apart. Such a difference is exact and leaves the
    // two lowest sum bits clear, so the count skips them, and the sticky bit
    // takes bits 2 and 1 only when at most one zero leads.
    function [2:0] zero_nibbles;
        input [31:0] value;
        integer n;
        begin
            zero_nibbles = 3'd7;
            for (n = 0; n < 8; n = n + 1)
                if (value[4*n +: 4] != 4'd0)
                    zero_nibbles = 3'd7 - n[2:0];
        end
    endfunction

    wire  [2:0] coarse   = zero_nibbles({s4_sum[31:2], 2'b00});
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] shifted  = {s4_sum[31:1], 1'b0} << {coarse, 2'b00};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        overflow = s4_sum[31] && s4_exp == 8'd254;

    reg        s5_sign, s5_sticky, s5_over;
    reg  [7:0] s5_exp;
    reg  [2:0] s5_coarse;
    reg [31:1] s5_value;

    always @(posedge clk) begin
        s5_sign   <= s4_sign;
        s5_exp    <= s4_exp;
        s5_value  <= shifted[31:1];
        s5_coarse <= coarse;
        s5_sticky <= s4_sum[0] | (s4_sum[1] & (s4_sum[31] | s4_sum[30])) | (s4_sum[2] & s4_sum[31]);
        s5_over   <= overflow;
    end

    // Normalize by up to two places, exponent, rounding decision
    // The exponent is kept one low and the rounding chain adds the one back
    // at the hidden bit, so a negative exponent here is a result below the
    // range. An overflow takes one more off, which leaves exponent 254 for
    // the largest magnitude.
    wire        fine1   = !s5_value[31] && !s5_value[30];
    wire        fine0   = !s5_value[31] && (s5_value[30] || !s5_value[29]);
    wire        zero    = s5_value[31:28] == 4'd0;
    wire  [8:0] exp_low;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] normal  = {s5_value, 1'b0} << {fine1, fine0};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        up      = normal[3] && (s5_sticky || normal[4]) && !s5_over;
    wire        flush   = zero || exp_low[8];

`ifdef SYNTHESIS
    // The first half carries the one of the subtraction in, or none on an
    // overflow.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0] exp_low_s;
    /* verilator lint_on UNUSEDSIGNAL */
    wire       exponent_carry;

    fp36_add_carry #(.HALVES(10), .INIT({{9{16'h990a}}, 16'h0005})) exponent (
        .carry_in  (1'b0),
        .a         ({1'b0, s5_exp, s5_over}),
        .b         ({4'd0, s5_coarse, fine1, fine0, 1'b0}),
        .c         (10'd0),
        .d         (10'h3ff),
        .s         (exp_low_s),
        .carry_out (exponent_carry)
    );

    assign exp_low = exp_low_s[9:1];
`else
    assign exp_low = {1'b0, s5_exp} - {4'd0, s5_coarse, fine1, fine0} - {8'd0, s5_over};
`endif

    reg        s6_sign, s6_flush, s6_step, s6_up, s6_over, s6_top;
    reg  [7:0] s6_exp;
    reg [30:3] s6_pair;

    always @(posedge clk) begin
        s6_sign  <= s5_sign && !flush;
        s6_exp   <= exp_low[7:0];
        s6_pair  <= flush ? 28'd0 : fine1 ? s5_value[28:1] : s5_value[30:3];
        s6_step  <= fine0 || s5_over;
        s6_up    <= up;
        s6_over  <= s5_over;
        s6_top   <= exp_low[7:0] == 8'd253;
        s6_flush <= flush;
    end

    // Round by one increment of exponent and fraction, last normalization step
    // A flushed result clears every input of the chain, the hidden one too.
    // An overflow sets the fraction to all ones there. A sum that rounds up
    // from the largest magnitude is set back to it in the output register,
    // whose only set and reset this is.
    wire [34:0] rounded;

`ifdef SYNTHESIS
    // The fraction halves take one of two neighbouring bits, chosen by D,
    // and the half at the lowest exponent bit adds the hidden one. The first
    // half carries the increment in. The exponent chain ends just before it,
    // on a half whose carry out is not used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] round_s;
    /* verilator lint_on UNUSEDSIGNAL */

    fp36_add_carry #(.HALVES(36), .INIT({{7{16'h2200}}, 16'h1102, {27{16'heef0}}, 16'h000a})) round_up (
        .carry_in  (exponent_carry),
        .a         ({s6_exp, s6_pair[29:3], s6_up}),
        .b         ({{8{s6_flush}}, {27{s6_over}}, 1'b0}),
        .c         ({8'd0, s6_pair[30:4], 1'b0}),
        .d         ({8'hff, {27{s6_step}}, 1'b1}),
        .s         (round_s),
        .carry_out ()
    );

    assign rounded = round_s[35:1];
`else
    wire [26:0] frac = s6_step ? s6_pair[29:3] | {27{s6_over}} : s6_pair[30:4];

    assign rounded = {s6_flush ? 8'd0 : s6_exp, frac} + {7'd0, !s6_flush, 26'd0, s6_up};
`endif

    wire limit = s6_top && rounded[27];

    always @(posedge clk) begin
        sat      <= s6_over || limit;
        y[35:28] <= {s6_sign, rounded[34:28]};
        if (limit)
            y[27:0] <= 28'h7ffffff;
        else
            y[27:0] <= rounded[27:0];
    end

endmodule

`ifdef SYNTHESIS
// Carry chain of CCU2C cells for fp36_add
// The generate term of a half is INIT[3:0] on A and B alone, so a half that
// uses C or D either ties D high or has INIT[3:0] equal to its function at
// C = D = 0. The first half of every chain in fp36_add has a propagate term
// of 0, so the carry coming into it is never used. Chains of one stage or of
// two neighbouring stages are therefore joined end to end, and nextpnr adds
// one cell to feed a constant in and one to bring the last carry out for
// each joined chain instead of for each part.
module fp36_add_carry #(
    parameter                 HALVES = 4,
    parameter [16*HALVES-1:0] INIT   = 0
) (
    input  wire              carry_in,
    input  wire [HALVES-1:0] a,
    input  wire [HALVES-1:0] b,
    input  wire [HALVES-1:0] c,
    input  wire [HALVES-1:0] d,
    output wire [HALVES-1:0] s,
    output wire              carry_out
);

    localparam                 SLICES   = (HALVES + 1) / 2;
    localparam [32*SLICES-1:0] INIT_ALL = INIT;

    wire [2*SLICES-1:0] a_all = a;
    wire [2*SLICES-1:0] b_all = b;
    wire [2*SLICES-1:0] c_all = c;
    wire [2*SLICES-1:0] d_all = d;
    wire [2*SLICES-1:0] s_all;
    wire   [SLICES:0]   carry;

    assign carry[0]  = carry_in;
    assign s         = s_all[HALVES-1:0];
    assign carry_out = carry[SLICES];

    genvar i;
    generate
        for (i = 0; i < SLICES; i = i + 1) begin : slice
            CCU2C #(
                .INIT0     (INIT_ALL[32*i +: 16]),
                .INIT1     (INIT_ALL[32*i+16 +: 16]),
                .INJECT1_0 ("NO"),
                .INJECT1_1 ("NO")
            ) ccu (
                .CIN  (carry[i]),
                .A0   (a_all[2*i]),
                .B0   (b_all[2*i]),
                .C0   (c_all[2*i]),
                .D0   (d_all[2*i]),
                .A1   (a_all[2*i+1]),
                .B1   (b_all[2*i+1]),
                .C1   (c_all[2*i+1]),
                .D1   (d_all[2*i+1]),
                .S0   (s_all[2*i]),
                .S1   (s_all[2*i+1]),
                .COUT (carry[i+1])
            );
        end
    endgenerate

endmodule
`endif
