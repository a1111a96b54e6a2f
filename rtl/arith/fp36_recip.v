// fp36 reciprocal by pipelined non-restoring division, one quotient bit a
// stage. For a significand m in [1, 2) the quotient 2/m is formed to 29 bits.
// Each stage adds or subtracts the divisor as the sign of the last partial
// remainder says, so no stage restores, and the quotient bits are those of
// a restoring division. The round bit alone decides the rounding.
module fp36_recip (
    input  wire        clk,
    input  wire [35:0] a,
    output reg  [35:0] y,
    output reg         sat
);

    localparam STAGES = 28;

    // Operand and result exponent
    reg        s1_sign, s1_zero;
    reg  [8:0] s1_exp;
    reg [26:0] s1_frac;

    always @(posedge clk) begin
        s1_sign <= a[35];
        s1_zero <= a[34:27] == 8'd0;
        s1_exp  <= 9'd253 - {1'b0, a[34:27]};
        s1_frac <= a[26:0];
    end

    // Division stages, each stage a slice of the flat buses below
    wire [12*STAGES+11:0] pipe_ctrl;
    wire [28*STAGES-1:0]  pipe_sig;
    wire [29*STAGES+28:0] pipe_rem;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [27*STAGES+26:0] pipe_quot;
    /* verilator lint_on UNUSEDSIGNAL */

    // A result exponent of 0 flushes unless the operand is a power of two,
    // whose rounding carry lifts the exponent to 1. The verdict is prepared
    // here to keep the flush off the rounding carry in the last stage.
    wire s1_flush = s1_exp[8] || (s1_exp == 9'd0 && s1_frac != 27'd0);

    assign pipe_ctrl[11:0] = {s1_sign, s1_zero, s1_flush, s1_exp};
    assign pipe_sig[27:0]  = {1'b1, s1_frac};
    assign pipe_quot[26:0] = 27'd0;

    // First partial remainder 2^29 - 3M, formed as M - 4 frac
    assign pipe_rem[28:0]  = {2'b01, s1_frac} - {s1_frac, 2'b00};

    genvar i;
    generate
        for (i = 0; i < STAGES; i = i + 1) begin : stage
            wire [27:0] sig = pipe_sig[28*i +: 28];
            wire [28:0] rem = pipe_rem[29*i +: 29];

            reg [11:0] ctrl_q;
            reg [28:0] rem_q;
            reg [26:0] quot_q;

            if (i == 0) begin : first
                always @(posedge clk) begin
                    rem_q  <= rem;
                    quot_q <= 27'd0;
                end
            end else begin : step
                wire [25:0] quot = pipe_quot[27*i +: 26];
                wire        fits = !rem[28];
                wire [28:0] next;

                add_sub_chain #(.WIDTH(29)) chain (
                    .a        ({rem[27:0], 1'b0}),
                    .b        ({1'b0, sig}),
                    .subtract (fits),
                    .y        (next)
                );

                always @(posedge clk) begin
                    rem_q  <= next;
                    quot_q <= {quot, fits};
                end
            end

            if (i < STAGES - 1) begin : carry_on
                reg [27:0] sig_q;

                always @(posedge clk)
                    sig_q <= sig;

                assign pipe_sig[28*(i+1) +: 28] = sig_q;
            end

            always @(posedge clk)
                ctrl_q <= pipe_ctrl[12*i +: 12];

            assign pipe_ctrl[12*(i+1) +: 12] = ctrl_q;
            assign pipe_rem[29*(i+1) +: 29]  = rem_q;
            assign pipe_quot[27*(i+1) +: 27] = quot_q;
        end
    endgenerate

    // Round on the last quotient bit, the carry of a power of two runs into the exponent
    wire        f_sign  = pipe_ctrl[12*STAGES + 11];
    wire        f_zero  = pipe_ctrl[12*STAGES + 10];
    wire        f_flush = pipe_ctrl[12*STAGES + 9];
    wire  [8:0] f_exp   = pipe_ctrl[12*STAGES +: 9];
    wire [27:0] quot    = {pipe_quot[27*STAGES +: 27], !pipe_rem[29*STAGES + 28]};

    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] rounded = {f_exp, quot[27:1]} + {35'd0, quot[0]};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        sat <= f_zero;
        if (f_zero)
            y <= {1'b0, 8'd254, {27{1'b1}}};
        else if (f_flush)
            y <= 36'd0;
        else
            y <= {f_sign, rounded[34:0]};
    end

endmodule
