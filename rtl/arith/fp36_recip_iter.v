// fp36 reciprocal by iterated non-restoring division, two quotient bits a
// cycle on two carry chains in series. It forms the remainders and quotient
// bits of fp36_recip, but starts two steps earlier from the constant
// remainder 2^27, which leads to 2^29 - 3M without a subtractor of its own.
// The result waits in a holding register, so y and sat change exactly
// FP36_RECIP_LAT cycles after the start while the next operand is divided.
module fp36_recip_iter (
    input  wire        clk,
    input  wire        start,
    input  wire [35:0] a,
    output reg  [35:0] y,
    output reg         sat,
    output reg         idle
);

    localparam LAST_STEP = 4'd14;
    localparam LAST_WAIT = 4'd13;

    // Operand
    reg        operand_sign;
    reg  [7:0] operand_exp;
    reg [26:0] divisor_frac;

    always @(posedge clk)
        if (start) begin
            operand_sign <= a[35];
            operand_exp  <= a[34:27];
            divisor_frac <= a[26:0];
        end

    // Step control
    reg       busy;
    reg [3:0] step;

    // No reset port, as on the other primitives, so the control starts from
    // its configuration values
    initial begin
        busy = 1'b0;
        idle = 1'b1;
    end

    wire last_step = busy && step == LAST_STEP;

    always @(posedge clk) begin
        if (start) begin
            busy <= 1'b1;
            step <= 4'd0;
            idle <= 1'b0;
        end else if (busy) begin
            busy <= !last_step;
            step <= step + 4'd1;
            idle <= step == LAST_STEP - 4'd1 || last_step;
        end
    end

    // Two division steps
    reg  [28:0] remainder;
    reg  [25:0] quotient;
    wire [28:0] first_next, second_next;
    wire        first_fits  = !remainder[28];
    wire        second_fits = !first_next[28];

    add_sub_chain #(.WIDTH(29)) first_chain (
        .a        ({remainder[27:0], 1'b0}),
        .b        ({2'b01, divisor_frac}),
        .subtract (first_fits),
        .y        (first_next)
    );

    add_sub_chain #(.WIDTH(29)) second_chain (
        .a        ({first_next[27:0], 1'b0}),
        .b        ({2'b01, divisor_frac}),
        .subtract (second_fits),
        .y        (second_next)
    );

    // Remainder and quotient are not held between operations, because only
    // the fifteen steps after a start read them.
    always @(posedge clk) begin
        remainder <= start ? 29'h0800_0000 : second_next;
        quotient  <= {quotient[23:0], first_fits, second_fits};
    end

    // Result of the last step, kept while the next operand is divided
    reg        held_sign, held_zero, held_flush;
    reg  [7:0] held_exp;
    reg [27:0] held_quotient;

    wire [8:0] result_exp = 9'd253 - {1'b0, operand_exp};

    always @(posedge clk)
        if (last_step) begin
            held_sign     <= operand_sign;
            held_zero     <= operand_exp == 8'd0;
            held_flush    <= result_exp[8] || (result_exp == 9'd0 && divisor_frac != 27'd0);
            held_exp      <= result_exp[7:0];
            held_quotient <= {quotient, first_fits, second_fits};
        end

    // Output timer
    reg       waiting;
    reg [3:0] wait_count;

    initial waiting = 1'b0;

    always @(posedge clk) begin
        if (last_step) begin
            waiting    <= 1'b1;
            wait_count <= 4'd0;
        end else if (waiting) begin
            waiting    <= wait_count != LAST_WAIT;
            wait_count <= wait_count + 4'd1;
        end
    end

    // Round and range, as in fp36_recip
    wire [34:0] rounded = {held_exp, held_quotient[27:1]} + {34'd0, held_quotient[0]};

    always @(posedge clk)
        if (waiting && wait_count == LAST_WAIT) begin
            sat <= held_zero;
            if (held_zero)
                y <= {1'b0, 8'd254, {27{1'b1}}};
            else if (held_flush)
                y <= 36'd0;
            else
                y <= {held_sign, rounded};
        end

endmodule
