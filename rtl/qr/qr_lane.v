// One pair lane of the Givens array: rotates column j of a row against pivot
// row k of the factor. The lane owns the columns j with (j - 1) mod LANES equal
// to LANE, both their factor elements and their row buffer words. Stage timing
// is set by the issue pipeline of qr_array, which broadcasts the per-stage
// controls, so the lane itself keeps only its data delay lines and its own
// copies of the few controls that drive a whole datapath. The factor memory is
// never cleared: a read of a pivot row that no rotation has written in this
// frame is forced to zero by the block's output reset.
`include "fp36_latency.vh"

module qr_lane #(
    parameter LANES      = 10,
    parameter LANE       = 0,
    parameter SLOT_BITS  = 5,
    parameter GROUP_BITS = $clog2((96 + LANES - 1) / LANES)
) (
    input  wire                 clk,

    // Issue, stage 0
    input  wire [GROUP_BITS-1:0] issue_group,
    input  wire [6:0]           issue_pivot,
    input  wire                 issue_fresh,   // pivot row not yet written
    input  wire [SLOT_BITS-1:0] x_read_slot,   // stage 5
    input  wire [GROUP_BITS-1:0] x_read_group,

    // Broadcast controls, each at its own stage
    input  wire [25:0]          coef_a,        // stage 3, c_x or coef(c̄)
    input  wire                 rmul_a_check,  // stage 8
    input  wire                 inject,        // stage 8, second form pass one
    input  wire [25:0]          coef_b,        // stage 15, s̄
    input  wire                 x_write,       // stage 15
    input  wire                 form_two,      // stage 14
    input  wire [SLOT_BITS-1:0] x_slot,        // stage 15
    input  wire [GROUP_BITS-1:0] x_group,      // stage 15
    input  wire                 b_check,       // stage 20
    input  wire                 r_write,       // stage 27
    input  wire [GROUP_BITS-1:0] r_group,      // stage 26
    input  wire [6:0]           r_pivot,       // stage 26

    // Row load
    input  wire                 load_write,
    input  wire [SLOT_BITS+GROUP_BITS-1:0] load_addr,
    input  wire [35:0]          load_data,

    // Factor read, zero unless read_select
    input  wire                 read_factor,
    input  wire                 read_select,
    input  wire [GROUP_BITS-1:0] read_group,
    input  wire [6:0]           read_pivot,
    output wire [35:0]          factor_word,

    output wire [35:0]          x_new,        // x' at stage 15
    output reg                  sat
);

    localparam A_LAT = `FP36_ADD_LAT;
    localparam R_LAT = `FP36_RMUL_LAT;
    localparam X_TAP = R_LAT;                     // x at the subtractor, after r̄
    localparam X_OLD = R_LAT + A_LAT;             // x at rmul b, second form
    localparam R_TAP = 2 * R_LAT + A_LAT;         // r̄ at the adder
    localparam INJECT = R_LAT + 2;                // P3 joins the r̄ delay

    // Column-major packing, column j = LANES g + LANE + 1 holds pivots 0..j-1,
    // so group g starts at LANES g(g - 1)/2 + g (LANE + 1)
    localparam GROUPS     = (96 + LANES - 1) / LANES;
    localparam OWN_GROUPS = (LANES * (GROUPS - 1) + LANE + 1 <= 96) ? GROUPS : GROUPS - 1;
    localparam [31:0] FACTOR_WORDS = LANES * OWN_GROUPS * (OWN_GROUPS - 1) / 2
                                   + OWN_GROUPS * (LANE + 1);

    // A lane's factor must fit one 512-word block, which holds for 10 lanes
    // and more (510 words in lane 5 at 10 lanes). Fewer lanes stop the
    // elaboration here.
    generate
        if (FACTOR_WORDS > 512) begin : factor_check
            qr_lane_factor_exceeds_one_block unsupported_lanes ();
        end
    endgenerate

    /* verilator lint_off UNUSEDSIGNAL */
    function [8:0] base;
        input [GROUP_BITS-1:0] group;
        integer n;
        reg [31:0] start;
        begin
            base = 9'd0;
            for (n = 1; n < GROUPS; n = n + 1) begin
                start = LANES * n * (n - 1) / 2 + n * (LANE + 1);
                if ({{(32 - GROUP_BITS){1'b0}}, group} == n)
                    base = start[8:0];
            end
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // Memories. Reads and writes never meet on one address in a cycle (the
    // issue rules keep every read behind its write), so no bypass is built.
    (* no_rw_check *) reg [35:0] factor_mem [0:511];
    (* no_rw_check *) reg [35:0] row_mem    [0:(1 << (SLOT_BITS + GROUP_BITS)) - 1];

    reg  [SLOT_BITS+GROUP_BITS-1:0] x_addr;
    reg                  r_fresh;
    reg  [35:0]          r_read, x_read, r_data, x_data;

    // Factor addresses. The broadcast group and pivot are registered in each
    // lane, and the address is formed behind them into the block, so that
    // the sum stays in the lane. The keep stops Yosys from merging the copies
    // of the lanes, whose base tables it would then share across the device.
    reg  [GROUP_BITS-1:0] issue_group_copy, back_group;
    reg  [6:0]            issue_pivot_copy, back_pivot;

    (* keep *)
    always @(posedge clk) begin
        issue_group_copy <= issue_group;
        issue_pivot_copy <= issue_pivot;
        back_group       <= r_group;
        back_pivot       <= r_pivot;
    end

    wire [8:0] r_issue_addr = base(issue_group_copy) + {2'b00, issue_pivot_copy};
    wire [8:0] r_read_addr  = read_factor ? base(read_group) + {2'b00, read_pivot} : r_issue_addr;
    wire [8:0] r_back_addr  = base(back_group) + {2'b00, back_pivot};
    wire       r_zero       = read_factor ? !read_select : r_fresh;

    always @(posedge clk)
        r_fresh <= issue_fresh;

    // The row word is read five stages after the factor word, so that it
    // reaches the subtractor at stage 8 without a delay line. The later read
    // sees no newer write. The x' of this issue is written at stage 15, the
    // row's previous pivot issued at least 27 cycles earlier, and the loader
    // writes only free slots.
    always @(posedge clk) begin
        x_addr <= {x_read_slot, x_read_group};
        x_read <= row_mem[x_addr];
    end

    // Output reset of the factor block
    always @(posedge clk)
        if (r_zero)
            r_read <= 36'd0;
        else
            r_read <= factor_mem[r_read_addr];

    // A fabric register behind each block output, because the block's own
    // output delay leaves too little of the cycle
    always @(posedge clk) begin
        r_data <= r_read;
        x_data <= x_read;
    end

    assign factor_word = r_read;

    // Second form selects, one copy a lane. Each drives 36 multiplexers, and
    // without the keep Yosys merges the copies into one register for all lanes.
    reg inject_q, form_q;

    (* keep *)
    always @(posedge clk) begin
        inject_q <= inject;
        form_q   <= form_two;
    end

    // Rotation datapath. Each data delay is named by the stage at which its
    // output is used. The two long ones take a block each, and the short one
    // is a flip-flop line, which costs no logic cells.
    wire [35:0] p_one, p_two, x_sum, r_sum;
    wire        p_one_sat, p_two_sat, x_sum_sat, r_sum_sat;
    wire [35:0] x_at_sub, x_at_rmul, r_at_inject, r_at_add;

    assign x_at_sub = x_data;

    qr_delay #(.WIDTH(36), .DELAY(X_OLD - X_TAP), .STYLE("block"))  x_delay_b (
        .clk (clk),
        .in  (x_at_sub),
        .out (x_at_rmul)
    );

    qr_delay #(.WIDTH(36), .DELAY(INJECT - 1), .STYLE("register")) r_delay_a (
        .clk (clk),
        .in  (r_data),
        .out (r_at_inject)
    );

    qr_delay #(.WIDTH(36), .DELAY(R_TAP - INJECT + 1), .STYLE("block")) r_delay_b (
        .clk (clk),
        .in  (inject_q ? p_one : r_at_inject),
        .out (r_at_add)
    );

    fp36_rmul rmul_a (.clk(clk), .c(coef_a), .a(r_data), .y(p_one), .sat(p_one_sat));
    fp36_sub  sub_x  (.clk(clk), .a(x_at_sub), .b(p_one), .y(x_sum), .sat(x_sum_sat));
    fp36_rmul rmul_b (.clk(clk), .c(coef_b), .a(form_q ? x_at_rmul : x_sum),
                      .y(p_two), .sat(p_two_sat));
    fp36_add  add_r  (.clk(clk), .a(r_at_add), .b(p_two), .y(r_sum), .sat(r_sum_sat));

    // Write back, r̄ at stage 27 and x at stage 15
    always @(posedge clk) begin
        if (r_write)
            factor_mem[r_back_addr] <= r_sum;
        if (x_write || load_write)
            row_mem[x_write ? {x_slot, x_group} : load_addr] <= x_write ? x_sum : load_data;
    end

    assign x_new = x_sum;

    // Saturation of the products and sums that are used
    always @(posedge clk)
        sat <= (rmul_a_check & p_one_sat) | (x_write & x_sum_sat)
             | (b_check & p_two_sat) | (r_write & r_sum_sat);

endmodule
