// fp36 adder, round to nearest even once, seven-stage pipeline
module fp36_add (
    input  wire        clk,
    input  wire [35:0] a,
    input  wire [35:0] b,
    output reg  [35:0] y,
    output reg         sat
);

    // Operands, exponent 255 read as the largest magnitude
    reg        a_sign, b_sign;
    reg  [7:0] a_exp, b_exp;
    reg [27:0] a_sig, b_sig;

    always @(posedge clk) begin
        a_sign <= a[35];
        b_sign <= b[35];
        a_exp  <= (a[34:27] == 8'd255) ? 8'd254 : a[34:27];
        b_exp  <= (b[34:27] == 8'd255) ? 8'd254 : b[34:27];
        a_sig  <= (a[34:27] == 8'd0) ? 28'd0 :
                  (a[34:27] == 8'd255) ? {28{1'b1}} : {1'b1, a[26:0]};
        b_sig  <= (b[34:27] == 8'd0) ? 28'd0 :
                  (b[34:27] == 8'd255) ? {28{1'b1}} : {1'b1, b[26:0]};
    end

    // Order by magnitude
    function [4:0] trailing_zeros;
        input [27:0] value;
        integer i;
        begin
            trailing_zeros = 5'd28;
            for (i = 27; i >= 0; i = i - 1)
                if (value[i])
                    trailing_zeros = i[4:0];
        end
    endfunction

    wire       a_larger  = {a_exp, a_sig} >= {b_exp, b_sig};
    wire [7:0] a_minus_b = a_exp - b_exp;
    wire [7:0] b_minus_a = b_exp - a_exp;
    wire [4:0] a_tz      = trailing_zeros(a_sig);
    wire [4:0] b_tz      = trailing_zeros(b_sig);

    reg        s2_sign, s2_sub;
    reg  [7:0] s2_exp;
    reg [27:0] s2_big, s2_small;
    reg  [5:0] s2_dist;
    reg  [4:0] s2_small_tz;

    always @(posedge clk) begin
        s2_sign     <= a_larger ? a_sign : b_sign;
        s2_sub      <= a_sign ^ b_sign;
        s2_exp      <= a_larger ? a_exp : b_exp;
        s2_big      <= a_larger ? a_sig : b_sig;
        s2_small    <= a_larger ? b_sig : a_sig;
        s2_small_tz <= a_larger ? b_tz : a_tz;
        if (a_larger)
            s2_dist <= (a_minus_b > 8'd31) ? 6'd32 : a_minus_b[5:0];
        else
            s2_dist <= (b_minus_a > 8'd31) ? 6'd32 : b_minus_a[5:0];
    end

    // Align the smaller operand, guard, round and sticky below the larger
    wire [30:0] shifted = {s2_small, 3'b000} >> s2_dist;
    wire        lost    = (s2_small != 28'd0) && ({1'b0, s2_small_tz} + 6'd3 < s2_dist);

    reg        s3_sign, s3_sub;
    reg  [7:0] s3_exp;
    reg [27:0] s3_big;
    reg [30:0] s3_small;

    always @(posedge clk) begin
        s3_sign  <= s2_sign;
        s3_sub   <= s2_sub;
        s3_exp   <= s2_exp;
        s3_big   <= s2_big;
        s3_small <= {shifted[30:1], shifted[0] | lost};
    end

    // Add or subtract
    reg        s4_sign;
    reg  [7:0] s4_exp;
    reg [31:0] s4_sum;

    always @(posedge clk) begin
        s4_sign <= s3_sign;
        s4_exp  <= s3_exp;
        if (s3_sub)
            s4_sum <= {1'b0, s3_big, 3'b000} - {1'b0, s3_small};
        else
            s4_sum <= {1'b0, s3_big, 3'b000} + {1'b0, s3_small};
    end

    // Leading zero count
    function [5:0] leading_zeros;
        input [31:0] value;
        integer i;
        begin
            leading_zeros = 6'd32;
            for (i = 0; i <= 31; i = i + 1)
                if (value[i])
                    leading_zeros = 6'd31 - i[5:0];
        end
    endfunction

    reg        s5_sign;
    reg  [7:0] s5_exp;
    reg [30:0] s5_sum;
    reg  [5:0] s5_lz;

    always @(posedge clk) begin
        s5_sign <= s4_sign;
        s5_exp  <= s4_exp;
        s5_sum  <= s4_sum[30:0];
        s5_lz   <= leading_zeros(s4_sum);
    end

    // Normalize
    wire [30:0] normal = s5_sum << s5_lz[4:0];

    reg        s6_sign, s6_round, s6_sticky;
    reg  [7:0] s6_exp;
    reg [26:0] s6_frac;
    reg        s6_flush, s6_flush_up, s6_over, s6_over_up;
    wire [9:0] exp_normal = {2'b00, s5_exp} + 10'd1 - {4'b0000, s5_lz};

    always @(posedge clk) begin
        s6_sign     <= s5_sign;
        s6_exp      <= exp_normal[7:0];
        s6_frac     <= normal[30:4];
        s6_round    <= normal[3];
        s6_sticky   <= |normal[2:0];
        s6_flush    <= s5_lz[5] || exp_normal[9] || exp_normal == 10'd0;
        s6_flush_up <= s5_lz[5] || exp_normal[9];
        s6_over     <= !exp_normal[9] && exp_normal >= 10'd255;
        s6_over_up  <= !exp_normal[9] && exp_normal >= 10'd254;
    end

    // Round, then apply the exponent range chosen by the rounding carry
    wire        increment = s6_round & (s6_sticky | s6_frac[0]);
    wire        carry     = increment & (&s6_frac);
    wire [26:0] rounded   = s6_frac + {26'd0, increment};
    wire  [7:0] exp_up    = s6_exp + 8'd1;
    wire        flush     = carry ? s6_flush_up : s6_flush;
    wire        overflow  = carry ? s6_over_up : s6_over;

    always @(posedge clk) begin
        sat <= overflow;
        if (flush)
            y <= 36'd0;
        else if (overflow)
            y <= {s6_sign, 8'd254, {27{1'b1}}};
        else
            y <= {s6_sign, carry ? exp_up : s6_exp, rounded};
    end

endmodule
