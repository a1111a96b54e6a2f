// Rotation coefficient, fp36 significand rounded to 18 bits
module fp36_coef (
    input  wire        clk,
    input  wire [35:0] a,
    output reg  [25:0] y,
    output reg         sat
);

    reg        s1_sign, s1_zero;
    reg  [7:0] s1_exp;
    reg [26:0] s1_frac;
    reg        s1_top;

    always @(posedge clk) begin
        s1_sign <= a[35];
        s1_zero <= a[34:27] == 8'd0;
        s1_exp  <= (a[34:27] == 8'd255) ? 8'd254 : a[34:27];
        s1_frac <= (a[34:27] == 8'd255) ? {27{1'b1}} : a[26:0];
        s1_top  <= a[34:27] >= 8'd254;
    end

    // Round to nearest even, a carry raises the exponent
    wire        increment = s1_frac[9] & ((|s1_frac[8:0]) | s1_frac[10]);
    wire        carry     = increment & (&s1_frac[26:10]);
    wire [16:0] rounded   = s1_frac[26:10] + {16'd0, increment};
    wire  [7:0] exp_up    = s1_exp + 8'd1;
    wire        overflow  = !s1_zero && carry && s1_top;

    always @(posedge clk) begin
        sat <= overflow;
        if (s1_zero)
            y <= 26'd0;
        else if (overflow)
            y <= {s1_sign, 8'd254, {17{1'b1}}};
        else
            y <= {s1_sign, carry ? exp_up : s1_exp, rounded};
    end

endmodule
