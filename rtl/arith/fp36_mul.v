// fp36 multiplier on four MULT18X18D, six-stage pipeline
module fp36_mul (
    input  wire        clk,
    input  wire [35:0] a,
    input  wire [35:0] b,
    output reg  [35:0] y,
    output reg         sat
);

    // Operands, exponent 255 read as the largest magnitude
    reg        s1_sign, s1_zero;
    reg  [9:0] s1_exp;
    reg [27:0] a_sig, b_sig;

    always @(posedge clk) begin
        s1_sign <= a[35] ^ b[35];
        s1_zero <= (a[34:27] == 8'd0) || (b[34:27] == 8'd0);
        s1_exp  <= {2'b00, (a[34:27] == 8'd255) ? 8'd254 : a[34:27]}
                 + {2'b00, (b[34:27] == 8'd255) ? 8'd254 : b[34:27]};
        a_sig   <= (a[34:27] == 8'd255) ? {28{1'b1}} : {1'b1, a[26:0]};
        b_sig   <= (b[34:27] == 8'd255) ? {28{1'b1}} : {1'b1, b[26:0]};
    end

    // Partial products, one multiplier block each
    reg        s2_sign, s2_zero;
    reg  [9:0] s2_exp;
    reg [35:0] high_high;
    reg [27:0] high_low, low_high;
    reg [19:0] low_low;

    always @(posedge clk) begin
        s2_sign   <= s1_sign;
        s2_zero   <= s1_zero;
        s2_exp    <= s1_exp;
        high_high <= a_sig[27:10] * b_sig[27:10];
        high_low  <= a_sig[27:10] * b_sig[9:0];
        low_high  <= a_sig[9:0] * b_sig[27:10];
        low_low   <= a_sig[9:0] * b_sig[9:0];
    end

    // Sum of the partial products
    reg        s3_sign, s3_zero;
    reg  [9:0] s3_exp;
    reg [55:0] s3_outer;
    reg [28:0] s3_middle;

    always @(posedge clk) begin
        s3_sign   <= s2_sign;
        s3_zero   <= s2_zero;
        s3_exp    <= s2_exp;
        s3_outer  <= {high_high, low_low};
        s3_middle <= {1'b0, high_low} + {1'b0, low_high};
    end

    reg        s4_sign, s4_zero;
    reg  [9:0] s4_exp;
    reg [55:0] product;

    always @(posedge clk) begin
        s4_sign <= s3_sign;
        s4_zero <= s3_zero;
        s4_exp  <= s3_exp;
        product <= s3_outer + {17'd0, s3_middle, 10'd0};
    end

    // Normalize
    reg        s5_sign, s5_round, s5_sticky;
    reg  [7:0] s5_exp;
    reg [26:0] s5_frac;
    reg        s5_flush, s5_flush_up, s5_over, s5_over_up;
    wire [9:0] exp_normal = s4_exp - 10'd127 + {9'd0, product[55]};

    always @(posedge clk) begin
        s5_sign     <= s4_sign;
        s5_exp      <= exp_normal[7:0];
        s5_frac     <= product[55] ? product[54:28] : product[53:27];
        s5_round    <= product[55] ? product[27] : product[26];
        s5_sticky   <= product[55] ? |product[26:0] : |product[25:0];
        s5_flush    <= s4_zero || exp_normal[9] || exp_normal == 10'd0;
        s5_flush_up <= s4_zero || exp_normal[9];
        s5_over     <= !s4_zero && !exp_normal[9] && exp_normal >= 10'd255;
        s5_over_up  <= !s4_zero && !exp_normal[9] && exp_normal >= 10'd254;
    end

    // Round, then apply the exponent range chosen by the rounding carry
    wire        increment = s5_round & (s5_sticky | s5_frac[0]);
    wire        carry     = increment & (&s5_frac);
    wire [26:0] rounded   = s5_frac + {26'd0, increment};
    wire  [7:0] exp_up    = s5_exp + 8'd1;
    wire        flush     = carry ? s5_flush_up : s5_flush;
    wire        overflow  = carry ? s5_over_up : s5_over;

    always @(posedge clk) begin
        sat <= overflow;
        if (flush)
            y <= 36'd0;
        else if (overflow)
            y <= {s5_sign, 8'd254, {27{1'b1}}};
        else
            y <= {s5_sign, carry ? exp_up : s5_exp, rounded};
    end

endmodule
