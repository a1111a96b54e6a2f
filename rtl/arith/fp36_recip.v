// fp36 reciprocal by pipelined restoring division, one quotient bit a stage.
// For a significand m in (1, 2) the quotient 2/m is formed to 29 bits. The
// remainder is never zero unless m = 1, so the 29th bit alone decides the
// rounding and the result is correctly rounded without a sticky term.
module fp36_recip (
    input  wire        clk,
    input  wire [35:0] a,
    output reg  [35:0] y,
    output reg         sat
);

    localparam STAGES = 28;

    // Operand and first remainder, the leading quotient bit is always one
    reg        s1_sign, s1_zero, s1_power;
    reg  [7:0] s1_exp;
    reg [27:0] s1_sig;
    reg [28:0] s1_rem;

    wire  [7:0] a_exp = (a[34:27] == 8'd255) ? 8'd254 : a[34:27];
    wire [27:0] a_sig = (a[34:27] == 8'd255) ? {28{1'b1}} : {1'b1, a[26:0]};

    always @(posedge clk) begin
        s1_sign  <= a[35];
        s1_zero  <= a[34:27] == 8'd0;
        s1_power <= a[34:27] != 8'd255 && a[26:0] == 27'd0;
        s1_exp   <= a_exp;
        s1_sig   <= a_sig;
        s1_rem   <= {28'h800_0000 - {1'b0, a_sig[26:0]}, 1'b0};
    end

    // Division stages, each stage a slice of the flat buses below
    wire [11*STAGES+10:0] pipe_ctrl;
    wire [28*STAGES-1:0]  pipe_sig;
    wire [29*STAGES-1:0]  pipe_rem;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [28*STAGES+27:0] pipe_quot;
    /* verilator lint_on UNUSEDSIGNAL */

    assign pipe_ctrl[10:0] = {s1_sign, s1_zero, s1_power, s1_exp};
    assign pipe_sig[27:0]  = s1_sig;
    assign pipe_rem[28:0]  = s1_rem;
    assign pipe_quot[27:0] = 28'd0;

    genvar i;
    generate
        for (i = 0; i < STAGES; i = i + 1) begin : stage
            wire [27:0] sig   = pipe_sig[28*i +: 28];
            wire [28:0] rem   = pipe_rem[29*i +: 29];
            wire [26:0] quot  = pipe_quot[28*i +: 27];
            /* verilator lint_off UNUSEDSIGNAL */
            wire [29:0] trial = {1'b0, rem} - {2'b00, sig};
            /* verilator lint_on UNUSEDSIGNAL */
            wire        fits  = !trial[29];

            reg [10:0] ctrl_q;
            reg [27:0] quot_q;

            always @(posedge clk) begin
                ctrl_q <= pipe_ctrl[11*i +: 11];
                quot_q <= {quot, fits};
            end

            assign pipe_ctrl[11*(i+1) +: 11] = ctrl_q;
            assign pipe_quot[28*(i+1) +: 28] = quot_q;

            if (i < STAGES - 1) begin : carry_on
                reg [27:0] sig_q;
                reg [28:0] rem_q;

                always @(posedge clk) begin
                    sig_q <= sig;
                    rem_q <= fits ? {trial[27:0], 1'b0} : {rem[27:0], 1'b0};
                end

                assign pipe_sig[28*(i+1) +: 28] = sig_q;
                assign pipe_rem[29*(i+1) +: 29] = rem_q;
            end
        end
    endgenerate

    // Round on the last quotient bit and pack
    wire        f_sign  = pipe_ctrl[11*STAGES + 10];
    wire        f_zero  = pipe_ctrl[11*STAGES + 9];
    wire        f_power = pipe_ctrl[11*STAGES + 8];
    wire  [7:0] f_exp   = pipe_ctrl[11*STAGES +: 8];
    wire [27:0] quot    = pipe_quot[28*STAGES +: 28];

    wire [26:0] frac    = quot[27:1] + {26'd0, quot[0]};
    wire  [8:0] exp_out = f_power ? 9'd254 - {1'b0, f_exp} : 9'd253 - {1'b0, f_exp};
    wire        flush   = exp_out[8] || exp_out == 9'd0;

    always @(posedge clk) begin
        sat <= f_zero;
        if (f_zero)
            y <= {1'b0, 8'd254, {27{1'b1}}};
        else if (flush)
            y <= 36'd0;
        else
            y <= {f_sign, exp_out[7:0], f_power ? 27'd0 : frac};
    end

endmodule
