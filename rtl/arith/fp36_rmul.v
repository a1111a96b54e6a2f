// Rotation multiply, 18-bit coefficient by fp36 on two MULT18X18D, five-stage pipeline
module fp36_rmul (
    input  wire        clk,
    input  wire [25:0] c,
    input  wire [35:0] a,
    output reg  [35:0] y,
    output reg         sat
);

    // Operands, exponent 255 read as the largest magnitude
    reg        s1_sign, s1_zero;
    reg  [9:0] s1_exp;
    reg [17:0] c_sig;
    reg [27:0] a_sig;

    always @(posedge clk) begin
        s1_sign <= c[25] ^ a[35];
        s1_zero <= (c[24:17] == 8'd0) || (a[34:27] == 8'd0);
        s1_exp  <= {2'b00, (c[24:17] == 8'd255) ? 8'd254 : c[24:17]}
                 + {2'b00, (a[34:27] == 8'd255) ? 8'd254 : a[34:27]};
        c_sig   <= (c[24:17] == 8'd255) ? {18{1'b1}} : {1'b1, c[16:0]};
        a_sig   <= (a[34:27] == 8'd255) ? {28{1'b1}} : {1'b1, a[26:0]};
    end

    // Partial products
    reg        s2_sign, s2_zero;
    reg  [9:0] s2_exp;
    reg [35:0] high;
    reg [27:0] low;

    always @(posedge clk) begin
        s2_sign <= s1_sign;
        s2_zero <= s1_zero;
        s2_exp  <= s1_exp;
        high    <= c_sig * a_sig[27:10];
        low     <= c_sig * a_sig[9:0];
    end

    reg        s3_sign, s3_zero;
    reg  [9:0] s3_exp;
    reg [45:0] product;

    always @(posedge clk) begin
        s3_sign <= s2_sign;
        s3_zero <= s2_zero;
        s3_exp  <= s2_exp;
        product <= {high, 10'd0} + {18'd0, low};
    end

    // Normalize
    reg        s4_sign, s4_round, s4_sticky;
    reg  [7:0] s4_exp;
    reg [26:0] s4_frac;
    reg        s4_flush, s4_flush_up, s4_over, s4_over_up;
    wire [9:0] exp_normal = s3_exp - 10'd127 + {9'd0, product[45]};

    always @(posedge clk) begin
        s4_sign     <= s3_sign;
        s4_exp      <= exp_normal[7:0];
        s4_frac     <= product[45] ? product[44:18] : product[43:17];
        s4_round    <= product[45] ? product[17] : product[16];
        s4_sticky   <= product[45] ? |product[16:0] : |product[15:0];
        s4_flush    <= s3_zero || exp_normal[9] || exp_normal == 10'd0;
        s4_flush_up <= s3_zero || exp_normal[9];
        s4_over     <= !s3_zero && !exp_normal[9] && exp_normal >= 10'd255;
        s4_over_up  <= !s3_zero && !exp_normal[9] && exp_normal >= 10'd254;
    end

    // Round, then apply the exponent range chosen by the rounding carry
    wire        increment = s4_round & (s4_sticky | s4_frac[0]);
    wire        carry     = increment & (&s4_frac);
    wire [26:0] rounded   = s4_frac + {26'd0, increment};
    wire  [7:0] exp_up    = s4_exp + 8'd1;
    wire        flush     = carry ? s4_flush_up : s4_flush;
    wire        overflow  = carry ? s4_over_up : s4_over;

    always @(posedge clk) begin
        sat <= overflow;
        if (flush)
            y <= 36'd0;
        else if (overflow)
            y <= {s4_sign, 8'd254, {27{1'b1}}};
        else
            y <= {s4_sign, carry ? exp_up : s4_exp, rounded};
    end

endmodule
