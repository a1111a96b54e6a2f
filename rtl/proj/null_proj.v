// Null-space projection of one track's rows onto the left null space of its
// feature columns. Rows are loaded into four slots and pass pivots 0, 1 and 2
// in order, each pivot being a small engine that vectors one row and then
// rotates it column by column. The three pivots share two full multipliers and
// one adder through a reservation table, so vectorings and rotations of
// different rows interleave. Rows that are not absorbed leave through an output
// buffer with their weight, clone columns and residual.
module null_proj (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [35:0] in_data,
    /* verilator lint_off UNUSEDSIGNAL */
    // Records have a fixed length, so the loader counts words instead
    input  wire        in_last,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        in_track_last,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [35:0] out_data,
    output wire        out_last,
    output wire        out_track_last,
    output wire        status_valid,
    output reg   [5:0] status_rows,
    output reg         status_rejected,
    output reg         status_sat
);

`include "fp36_latency.vh"

    localparam LM = `FP36_MUL_LAT;
    localparam LA = `FP36_ADD_LAT;
    localparam LR = `FP36_RECIP_LAT;
    localparam LC = `FP36_COEF_LAT;

    // Rotation stages, cycles after issue
    localparam SA = 3;
    localparam SS = SA + LM;
    localparam SX = SS + LA;
    localparam SB = SX + LM;
    localparam SR = SB + LA;

    // Vectoring stages, cycles after start. The lead keeps every product of a
    // new vectoring clear of the rotations already issued.
    localparam P0 = SX;
    localparam PC = P0 + LC;
    localparam P1 = P0 + LM;
    localparam P2 = P1 + LM;
    localparam P3 = P2 + LA;
    localparam P4 = P3 + 2 + LR;
    localparam P5 = P4 + LM;
    localparam PS = P5 + LC;
    localparam P6 = P5 + LM;

    // The iterative reciprocal takes an operand every 15 cycles at most
    localparam RECIP_SPACING = 15;
    localparam PR = P4 - LR;

    localparam RES_A   = P5 + 1;
    localparam RES_B   = P4 + 1;
    localparam RES_ADD = P2 + 1;
    localparam DONE_DELAY = SR + 3;

    localparam [6:0] LAST_COLUMN = 7'd99;
    localparam [6:0] WORDS_IN    = 7'd101;
    localparam [6:0] WORDS_OUT   = 7'd98;
    localparam [7:0] HALF_EXP    = 8'd126;

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] VEC   = 2'd1;
    localparam [1:0] ALLOC = 2'd2;
    localparam [1:0] ROT   = 2'd3;

    localparam [1:0] TO_FEAT = 2'd1;
    localparam [1:0] TO_WORK = 2'd2;
    localparam [1:0] TO_OUT  = 2'd3;

    localparam [1:0] FROM_SUB    = 2'd0;
    localparam [1:0] FROM_COPY   = 2'd1;
    localparam [1:0] FROM_WEIGHT = 2'd2;

    function [35:0] pad;
        input [25:0] coefficient;
        pad = {coefficient, 10'd0};
    endfunction

    function is_zero;
        input [7:0] exponent;
        is_zero = exponent == 8'd0;
    endfunction

    // Slots. The feature words x_0..x_2 of slot s are at 4 s + k, and δ of
    // slot s at s. The loader shares each memory's write port with the
    // rotations or the vectorings and waits a cycle when they write, because
    // their writes cannot be moved. Zero flags of δ and of the features are
    // kept beside them for the skip test.
    (* ram_style = "distributed" *) reg [35:0] feat [0:15];
    (* ram_style = "distributed" *) reg [35:0] delta [0:3];
    reg  [15:0] feat_zero;
    reg   [3:0] delta_zero;
    reg   [3:0] slot_full, slot_first, slot_end, slot_absorbed, slot_moved, slot_sat;
    reg   [1:0] slot_stage [0:3];

    // Pivots
    reg   [1:0] state [0:2];
    reg   [1:0] owner [0:2];
    reg   [6:0] count [0:2];
    reg   [6:0] column [0:2];

    // Pivot words in distributed memory, addressed by pivot. The
    // reservations give each vectoring step to one pivot a cycle, so each
    // has one write port.
    (* ram_style = "distributed" *) reg [35:0] pivot_d     [0:3];
    (* ram_style = "distributed" *) reg [35:0] pivot_d_old [0:3];
    (* ram_style = "distributed" *) reg [35:0] pivot_t     [0:3];
    (* ram_style = "distributed" *) reg [25:0] pivot_cx    [0:3];
    (* ram_style = "distributed" *) reg [25:0] pivot_sbar  [0:3];
    (* ram_style = "distributed" *) reg [25:0] pivot_cbar  [0:3];
    reg   [2:0] pivot_live, pivot_second, pivot_fresh, pivot_copy;
    reg   [8:0] out_base;

    // Reservations, bit i is the cycle i from now
    reg [RES_A-1:0]   busy_a;
    reg [RES_B-1:0]   busy_b;
    reg [RES_ADD-1:0] busy_add;

    // Output buffer and record queue
    reg   [9:0] out_alloc, out_read;
    reg   [4:0] pending;
    reg   [3:0] record_write, record_read;
    // Record entries in distributed memory: {row, end, rejected, sat, rows}
    (* ram_style = "distributed" *) reg [9:0] record_mem [0:15];

    // Arithmetic
    reg  [35:0] mul_a_x, mul_a_y, mul_b_x, mul_b_y, add_x, add_y;
    wire [35:0] mul_a_out, mul_b_out, sub_out, add_out, recip_out;
    wire [25:0] coef_x_out, coef_c_out, coef_s_out;
    wire        mul_a_sat, mul_b_sat, sub_sat, add_sat, recip_sat;
    wire        coef_x_sat, coef_c_sat, coef_s_sat;

    // Rotation pipeline
    reg  [SR:1] rot_valid, rot_arith;
    reg  [SX:1] rot_write;
    wire [35:0] in_read, work_read, factor_read;
    reg  [35:0] x3, r3, r16;
    wire [35:0] x9, x16, r15, r22;

    // Control word of an issue, narrowed as the stages need less
    reg  [26:0] c1, c2;
    reg  [24:0] c3;
    wire [24:0] c9, c15;
    reg  [24:0] c16;
    wire [11:0] c22;
    wire [10:0] c29;

    wire [1:0] c1_pivot = c1[1:0];
    wire [1:0] c29_pivot = c29[1:0];
    wire [1:0] c1_slot = c1[3:2];
    wire [1:0] c9_slot = c9[3:2], c16_slot = c16[3:2], c22_slot = c22[3:2], c29_slot = c29[3:2];
    wire [6:0] c1_column = c1[10:4], c29_column = c29[10:4];
    wire [1:0] c16_feat = c16[5:4];
    wire       c16_second = c16[11], c22_second = c22[11];
    wire [1:0] c16_to = c16[13:12];
    wire [1:0] c16_from = c16[15:14];
    wire [8:0] c16_addr = c16[24:16];
    wire       c2_moved = c2[25];
    wire       c2_fresh = c2[26];

    // Pivot requests
    reg  [1:0] row [0:2];
    reg  [2:0] ready_now, skip_now, ready, skip, act, want_vector, want_rot, fit_rot;
    reg  [2:0] sel_v1, sel_v2, sel_v3, sel_vr, sel_v4, sel_v5, sel_vc, sel_vs, sel_v6;
    reg        record_room;

    // The record queue room is registered, so it keeps one entry spare for the
    // commit of the cycle before, and the 4-bit pointers never see 16 entries
    always @(posedge clk)
        record_room <= {1'b0, record_write - record_read} + pending < 5'd14;

    always @(*) begin : requests
        integer q;
        for (q = 0; q < 3; q = q + 1) begin
            row[q]         = owner[q];
            ready_now[q]   = state[q] == IDLE && slot_full[owner[q]] && slot_stage[owner[q]] == q[1:0];
            skip_now[q]    = delta_zero[owner[q]] || feat_zero[{owner[q], q[1:0]}];
            want_vector[q] = state[q] == IDLE && ready[q] && !skip[q] && (q != 2 || record_room);
            want_rot[q]    = state[q] == ROT;
        end
    end

    // Vectoring steps, decoded a cycle ahead
    always @(posedge clk) begin : steps
        integer q;
        for (q = 0; q < 3; q = q + 1) begin
            if (rst || state[q] != VEC) begin
                sel_vc[q] <= 1'b0;
                sel_v1[q] <= 1'b0;
                sel_v2[q] <= 1'b0;
                sel_v3[q] <= 1'b0;
                sel_vr[q] <= 1'b0;
                sel_v4[q] <= 1'b0;
                sel_v5[q] <= 1'b0;
                sel_vs[q] <= 1'b0;
                sel_v6[q] <= 1'b0;
            end else begin
                sel_vc[q] <= count[q] == PC - 1;
                sel_v1[q] <= count[q] == P1 - 1;
                sel_v2[q] <= count[q] == P2 - 1;
                sel_v3[q] <= count[q] == P3 - 1;
                sel_vr[q] <= count[q] == PR - 1;
                sel_v4[q] <= count[q] == P4 - 1;
                sel_v5[q] <= count[q] == P5 - 1;
                sel_vs[q] <= count[q] == PS - 1;
                sel_v6[q] <= count[q] == P6 - 1;
            end
        end
    end

    // Vectoring operands. The reservations let only one pivot use
    // multiplier A, or the adder, in a cycle, so one read of the slot and
    // pivot memories serves all three. The operands of the multipliers are
    // fetched early: the pivot and the kind of operand are decoded three
    // cycles before the use and registered, the memories are read from those
    // registers, and the word is registered again, ready to be chosen into
    // the operand register in the cycle before the use.
    reg  [1:0] next_add, fetch_next;
    reg        next_t, fetch_hit, fetch_next_cx, fetch_next_d_old;
    always @(*) begin : next_users
        integer q;
        next_add         = 2'd0;
        next_t           = 1'b0;
        fetch_next       = 2'd0;
        fetch_hit        = 1'b0;
        fetch_next_cx    = 1'b0;
        fetch_next_d_old = 1'b0;
        for (q = 0; q < 3; q = q + 1) begin
            if (state[q] == VEC) begin
                if (count[q] == P0 - 1)
                    next_t = 1'b1;
                if (count[q] == P2 - 1)
                    next_add = q[1:0];
                if (count[q] == P0 - 3 || count[q] == P1 - 3 || count[q] == P4 - 3 || count[q] == P5 - 3) begin
                    fetch_next = q[1:0];
                    fetch_hit  = 1'b1;
                end
                if (count[q] == P1 - 3)
                    fetch_next_cx = 1'b1;
                if (count[q] == P4 - 3)
                    fetch_next_d_old = 1'b1;
            end
        end
    end

    reg  [1:0] fetch_pivot;
    reg        fetch_cx, fetch_d_old;
    reg [35:0] ax_ahead, x_ahead, bx_ahead;

    always @(posedge clk)
        if (fetch_hit) begin
            fetch_pivot <= fetch_next;
            fetch_cx    <= fetch_next_cx;
            fetch_d_old <= fetch_next_d_old;
        end

    wire [1:0] fetch_slot = owner[fetch_pivot];
    wire [3:0] fetch_feat = {fetch_slot, fetch_pivot};

    always @(posedge clk) begin
        if (fetch_cx)
            ax_ahead <= pad(pivot_cx[fetch_pivot]);
        else if (fetch_d_old)
            ax_ahead <= pivot_d_old[fetch_pivot];
        else
            ax_ahead <= delta[fetch_slot];
        x_ahead  <= feat[fetch_feat];
        bx_ahead <= pivot_t[fetch_pivot];
    end

    reg [35:0] vector_addx;
    reg        vector_fresh;
    wire       next_fresh = slot_first[owner[next_add]] || !pivot_live[next_add];
    always @(posedge clk) begin
        vector_addx  <= next_fresh ? 36'd0 : pivot_d[next_add];
        vector_fresh <= next_fresh;
    end

    // Vectoring start and rotation issue
    reg  [3:0] recip_wait;
    wire fit_vector = !busy_a[P0] && !busy_a[P1] && !busy_a[P4] && !busy_a[P5] &&
                   !busy_b[P4] && !busy_add[P2] && recip_wait == 4'd0;
    wire [1:0] vector_pivot = want_vector[2] ? 2'd2 : want_vector[1] ? 2'd1 : 2'd0;
    wire       vector_start = fit_vector && |want_vector;

    // A pivot's row is looked at from registers, and a pivot that has just
    // acted sits out one cycle so that it never sees its old row again
    always @(*) begin : acting
        integer q;
        for (q = 0; q < 3; q = q + 1)
            act[q] = state[q] == IDLE && ready[q] &&
                     ((skip[q] && (q != 2 || record_room)) || (vector_start && vector_pivot == q[1:0]));
    end

    always @(posedge clk) begin
        if (rst) begin
            ready <= 3'd0;
            skip  <= 3'd0;
        end else begin
            ready <= ready_now & ~act;
            skip  <= skip_now;
        end
    end

    reg [2:0] arith_next;
    always @(*) begin : issue_fit
        integer q;
        for (q = 0; q < 3; q = q + 1) begin
            arith_next[q] = !pivot_copy[q] && !(q == 2 && column[q] == 7'd2);
            fit_rot[q]    = want_rot[q] && (!arith_next[q] ||
                            (!busy_a[SA] && !busy_b[SX] && !busy_add[SB] &&
                             !(pivot_second[q] && busy_a[SX])));
        end
    end

    wire       issue       = !vector_start && |fit_rot;
    wire [1:0] issue_pivot = fit_rot[2] ? 2'd2 : fit_rot[1] ? 2'd1 : 2'd0;

    // Issue control word
    reg    [26:0] issue_word;
    reg           issue_arith, issue_write;
    reg     [1:0] issue_slot, issue_to, issue_from;
    reg     [6:0] issue_column;
    reg     [8:0] issue_addr;
    reg     [8:0] out_addr;
    always @(*) begin
        issue_slot   = owner[issue_pivot];
        issue_column = column[issue_pivot];
        issue_arith  = arith_next[issue_pivot];
        issue_write  = !slot_absorbed[issue_slot];
        out_addr     = out_base + {2'd0, issue_column} - 9'd2;
        if (issue_pivot == 2'd2) begin
            issue_to   = TO_OUT;
            issue_addr = out_addr;
        end else begin
            issue_to   = (issue_column <= 7'd2) ? TO_FEAT : TO_WORK;
            issue_addr = {issue_slot, issue_column + 7'd1};
        end
        if (pivot_copy[issue_pivot] && issue_column != 7'd2)
            issue_from = FROM_COPY;
        else if (issue_pivot == 2'd2 && issue_column == 7'd2)
            issue_from = FROM_WEIGHT;
        else
            issue_from = FROM_SUB;
        issue_word = {pivot_fresh[issue_pivot], slot_moved[issue_slot], issue_addr, issue_from,
                      issue_to, pivot_second[issue_pivot] && issue_arith,
                      issue_column, issue_slot, issue_pivot};
    end

    // Reservation table
    always @(posedge clk) begin
        if (rst) begin
            busy_a   <= {RES_A{1'b0}};
            busy_b   <= {RES_B{1'b0}};
            busy_add <= {RES_ADD{1'b0}};
            recip_wait <= 4'd0;
        end else begin
            busy_a   <= busy_a >> 1;
            busy_b   <= busy_b >> 1;
            busy_add <= busy_add >> 1;
            if (vector_start)
                recip_wait <= RECIP_SPACING - 1;
            else if (recip_wait != 4'd0)
                recip_wait <= recip_wait - 4'd1;
            if (vector_start) begin
                busy_a[P0 - 1] <= 1'b1;
                busy_a[P1 - 1] <= 1'b1;
                busy_a[P4 - 1] <= 1'b1;
                busy_a[P5 - 1] <= 1'b1;
                busy_b[P4 - 1] <= 1'b1;
                busy_add[P2 - 1] <= 1'b1;
            end
            if (issue && issue_arith) begin
                busy_a[SA - 1] <= 1'b1;
                busy_b[SX - 1] <= 1'b1;
                busy_add[SB - 1] <= 1'b1;
                if (pivot_second[issue_pivot])
                    busy_a[SX - 1] <= 1'b1;
            end
        end
    end

    // Rotation pipeline, valid bits
    always @(posedge clk) begin
        if (rst) begin
            rot_valid <= {SR{1'b0}};
            rot_arith <= {SR{1'b0}};
            rot_write <= {SX{1'b0}};
        end else begin
            rot_valid <= {rot_valid[SR-1:1], issue};
            rot_arith <= {rot_arith[SR-1:1], issue && issue_arith};
            rot_write <= {rot_write[SX-1:1], issue && issue_write};
        end
    end

    // Rotation pipeline, control words and operands
    always @(posedge clk) begin
        c1 <= issue_word;
        c2 <= c1;
        c3 <= c2[24:0];
        c16 <= c15;
        x3 <= c2_moved ? work_read : in_read;
        r3 <= c2_fresh ? 36'd0 : factor_read;
        r16 <= r15;
    end

    // The word delays take a block RAM each and the control delays
    // flip-flops, both cheaper in LUTs than distributed memory
    proj_delay #(.WIDTH(25), .DELAY(SS - SA),     .REGISTERS(1)) delay_c9  (.clk(clk), .din(c3),        .dout(c9));
    proj_delay #(.WIDTH(25), .DELAY(SX - SS - 1), .REGISTERS(1)) delay_c15 (.clk(clk), .din(c9),        .dout(c15));
    proj_delay #(.WIDTH(12), .DELAY(SB - SX),     .REGISTERS(1)) delay_c22 (.clk(clk), .din(c16[11:0]), .dout(c22));
    proj_delay #(.WIDTH(11), .DELAY(SR - SB),     .REGISTERS(1)) delay_c29 (.clk(clk), .din(c22[10:0]), .dout(c29));
    proj_delay #(.WIDTH(36), .DELAY(SS - SA),     .BLOCK(1))     delay_x9  (.clk(clk), .din(x3),        .dout(x9));
    proj_delay #(.WIDTH(36), .DELAY(SX - SS),     .BLOCK(1))     delay_x16 (.clk(clk), .din(x9),        .dout(x16));
    proj_delay #(.WIDTH(36), .DELAY(SX - SA - 1), .BLOCK(1))     delay_r15 (.clk(clk), .din(r3),        .dout(r15));
    proj_delay #(.WIDTH(36), .DELAY(SB - SX),     .BLOCK(1))     delay_r22 (.clk(clk), .din(r16),       .dout(r22));

    // Memories
    reg  [1:0] load_slot;
    reg  [6:0] load_word;
    wire       load = in_valid && in_ready;

    wire       write_stage = rot_valid[SX] && rot_write[SX];
    wire       write_work  = write_stage && (c16_to == TO_WORK || c16_to == TO_FEAT);
    wire       write_out   = write_stage && c16_to == TO_OUT;
    wire       write_feat  = write_stage && c16_to == TO_FEAT;

    // Pivot 2 keeps one row from its first issue to its last, so the row's
    // weight can be taken from the pivot's owner
    reg [35:0] out_weight;
    always @(posedge clk)
        out_weight <= delta[owner[2]];

    reg [35:0] out_word;
    always @(*) begin
        case (c16_from)
            FROM_COPY:   out_word = x16;
            FROM_WEIGHT: out_word = out_weight;
            default:     out_word = sub_out;
        endcase
    end

    // The loader waits while a rotation writes a feature word or a
    // vectoring ends, if its own word would go to the same memory
    wire load_feat  = load_word != 7'd0 && load_word <= 7'd3;
    wire load_waits = write_feat && load_feat || |sel_v6 && load_word == 7'd0;

    always @(posedge clk) begin
        if (write_feat && !rst)
            feat[{c16_slot, c16_feat}] <= sub_out;
        else if (load && load_feat)
            feat[{load_slot, load_word[1:0] - 2'd1}] <= in_data;
    end

    // Pivot word writes, by the pivot whose step it is (bits 2 and 1 of the
    // one-hot step, pivot 0 otherwise)
    function [1:0] step_pivot;
        input [2:1] step;
        step_pivot = step[2] ? 2'd2 : step[1] ? 2'd1 : 2'd0;
    endfunction

    always @(posedge clk) begin
        if (|sel_v6 && !rst)
            delta[owner[step_pivot(sel_v6[2:1])]] <= mul_a_out;
        else if (load && load_word == 7'd0)
            delta[load_slot] <= in_data;
    end

    always @(posedge clk)
        if (!rst) begin
            if (|sel_vc)
                pivot_cx[step_pivot(sel_vc[2:1])] <= coef_x_out;
            if (|sel_v1)
                pivot_t[step_pivot(sel_v1[2:1])] <= mul_a_out;
            if (|sel_v2)
                pivot_d_old[step_pivot(sel_v2[2:1])] <= vector_addx;
            if (|sel_v3)
                pivot_d[step_pivot(sel_v3[2:1])] <= add_out;
            if (|sel_vs) begin
                pivot_cbar[step_pivot(sel_vs[2:1])] <= coef_c_out;
                pivot_sbar[step_pivot(sel_vs[2:1])] <= coef_s_out;
            end
        end

    proj_ram input_ram (
        .clk(clk), .write_enable(load),
        .write_addr({load_slot, load_word}), .write_data(in_data),
        .read_addr({c1_slot, c1_column + 7'd1}), .read_data(in_read));

    proj_ram work_ram (
        .clk(clk), .write_enable(write_work),
        .write_addr(c16_addr), .write_data(sub_out),
        .read_addr({c1_slot, c1_column + 7'd1}), .read_data(work_read));

    proj_ram factor_ram (
        .clk(clk), .write_enable(rot_valid[SR] && rot_arith[SR]),
        .write_addr({c29_pivot, c29_column}), .write_data(add_out),
        .read_addr({c1_pivot, c1_column}), .read_data(factor_read));

    wire [35:0] buffer_read;
    proj_ram out_ram (
        .clk(clk), .write_enable(write_out),
        .write_addr(c16_addr), .write_data(out_word),
        .read_addr(out_read[8:0]), .read_data(buffer_read));

    // Shared arithmetic, one user a cycle as reserved. Operands that are
    // known ahead are chosen into registers, the rest are ORed. A
    // multiplier result is used only in its reserved cycles, so the operand
    // registers need not be cleared between users, except where they are
    // ORed with a result.
    wire        use_rot_add  = rot_arith[SB];
    wire        use_rot_b    = rot_arith[SX];
    wire        use_prod     = |(sel_v1 | sel_v5);
    wire        use_recip    = |sel_v4;
    wire        use_d        = |sel_v2;

    wire        next_rot_a   = rot_arith[SA-1];
    wire        next_rot_a2  = rot_arith[SX-1] && c15[11];
    wire        next_rot_b   = rot_arith[SX-1];

    reg  [35:0] a_x, a_y, b_x;

    always @(posedge clk) begin
        if (next_rot_a)
            a_x <= pad(pivot_cx[c2[1:0]]);
        else if (next_rot_a2)
            a_x <= pad(pivot_cbar[c15[1:0]]);
        else
            a_x <= ax_ahead;

        if (next_rot_a2)
            a_y <= r15;
        else if (next_t)
            a_y <= x_ahead;
        else
            a_y <= 36'd0;

        b_x <= next_rot_b ? pad(pivot_sbar[c15[1:0]]) : bx_ahead;
    end

    // The factor word r3 comes straight from its block, so it is ORed in
    // after its register rather than chosen ahead
    wire use_rot_a = rot_arith[SA];

    always @(*) begin
        mul_a_x = a_x;
        mul_a_y = a_y | ({36{use_rot_a}} & r3) | ({36{use_prod}} & mul_a_out) | ({36{use_recip}} & recip_out);
        mul_b_x = b_x;
        mul_b_y = ({36{use_rot_b && c16_second}} & x16) | ({36{use_rot_b && !c16_second}} & sub_out) |
                  ({36{use_recip}} & recip_out);
        add_x   = ({36{use_rot_add && c22_second}} & mul_a_out) | ({36{use_rot_add && !c22_second}} & r22) |
                  ({36{use_d}} & vector_addx);
        add_y   = ({36{use_rot_add}} & mul_b_out) | ({36{use_d}} & mul_a_out);
    end

    fp36_mul   mul_a   (.clk(clk), .a(mul_a_x), .b(mul_a_y), .y(mul_a_out), .sat(mul_a_sat));
    fp36_mul   mul_b   (.clk(clk), .a(mul_b_x), .b(mul_b_y), .y(mul_b_out), .sat(mul_b_sat));
    fp36_sub   sub     (.clk(clk), .a(x9), .b(mul_a_out), .y(sub_out), .sat(sub_sat));
    fp36_add   add     (.clk(clk), .a(add_x), .b(add_y), .y(add_out), .sat(add_sat));
    // The reciprocal's first stage lands far from the adder, so its operand
    // passes two more registers on the way
    reg [35:0] recip_hop, recip_in;
    always @(posedge clk) begin
        recip_hop <= add_out;
        recip_in  <= recip_hop;
    end

    // Every vectoring starts its reciprocal at the same step, so vectorings
    // that start 15 cycles apart or more never overrun it
    /* verilator lint_off UNUSEDSIGNAL */
    wire recip_idle;
    /* verilator lint_on UNUSEDSIGNAL */
    fp36_recip_iter recip (.clk(clk), .start(|sel_vr), .a(recip_in), .y(recip_out), .sat(recip_sat),
                           .idle(recip_idle));
    fp36_coef  coef_x  (.clk(clk), .a(a_y), .y(coef_x_out), .sat(coef_x_sat));
    fp36_coef  coef_c  (.clk(clk), .a(mul_a_out), .y(coef_c_out), .sat(coef_c_sat));
    fp36_coef  coef_s  (.clk(clk), .a(mul_b_out), .y(coef_s_out), .sat(coef_s_sat));

    // Saturation, charged to the slot of the row that owns the operation
    reg [3:0] sat_hit;
    always @(*) begin : saturation
        integer q;
        sat_hit = 4'd0;
        if (rot_arith[SS] && mul_a_sat)
            sat_hit[c9_slot] = 1'b1;
        if (rot_arith[SX] && sub_sat)
            sat_hit[c16_slot] = 1'b1;
        if (rot_arith[SB] && (mul_b_sat || (c22_second && mul_a_sat)))
            sat_hit[c22_slot] = 1'b1;
        if (rot_arith[SR] && add_sat)
            sat_hit[c29_slot] = 1'b1;
        for (q = 0; q < 3; q = q + 1) begin
            if ((sel_v1[q] || sel_v2[q] || sel_v5[q] || sel_v6[q]) && mul_a_sat)
                sat_hit[row[q]] = 1'b1;
            if ((sel_v5[q] && mul_b_sat) || (sel_v3[q] && add_sat) || (sel_v4[q] && recip_sat) ||
                (sel_vc[q] && coef_x_sat) || (sel_vs[q] && (coef_s_sat || (pivot_second[q] && coef_c_sat))))
                sat_hit[row[q]] = 1'b1;
        end
    end

    // Rows finished with pivot 2, in order, after their last writes
    wire       done_in = (state[2] == IDLE && ready[2] && skip[2] && slot_absorbed[owner[2]] && record_room) ||
                         (state[2] == ROT && issue && issue_pivot == 2'd2 && column[2] == LAST_COLUMN);
    reg  [DONE_DELAY:1] done_valid;
    wire [1:0] done_slot;
    proj_delay #(.WIDTH(2), .DELAY(DONE_DELAY), .REGISTERS(1)) delay_done (.clk(clk), .din(owner[2]), .dout(done_slot));

    // Track totals at each finished row
    reg  [5:0] track_rows;
    reg  [1:0] track_absorbed;
    reg        track_sat;
    wire       done       = done_valid[DONE_DELAY];
    wire       done_emit  = !slot_absorbed[done_slot];
    wire       done_end   = slot_end[done_slot];
    wire [5:0] rows_next  = track_rows + {5'd0, done_emit};
    wire [1:0] abs_next   = (track_absorbed == 2'd3 || done_emit) ? track_absorbed : track_absorbed + 2'd1;
    wire       sat_next   = track_sat || slot_sat[done_slot];
    wire       record_push = done && (done_emit || done_end);

    // Output side
    reg  [35:0] queue_data [0:3];
    reg   [3:0] queue_last, queue_track_last, queue_rejected, queue_sat;
    reg   [5:0] queue_rows [0:3];
    reg   [2:0] queue_count;
    reg   [1:0] queue_head, queue_tail;
    reg         reading, read_last, read_track_last, read_rejected, read_sat;
    reg   [5:0] read_rows;
    reg   [6:0] read_word;

    wire [4:0] record_count = {1'b0, record_write - record_read};
    wire [3:0] record_next  = record_read + 4'd1;

    wire [9:0] head_entry   = record_mem[record_read];
    // The end flag of the entry behind the head is not needed
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0] next_entry   = record_mem[record_next];
    /* verilator lint_on UNUSEDSIGNAL */
    wire       head_is_row  = head_entry[9];
    wire       head_is_end  = head_entry[8];
    wire       next_is_row  = next_entry[9];
    wire [7:0] status_entry = head_is_end ? head_entry[7:0] : next_entry[7:0];
    wire       head_row   = record_count != 5'd0 && head_is_row;
    wire       head_alone = record_count != 5'd0 && !head_is_row && queue_count == 3'd0 && !reading;
    wire       word_final = read_word == WORDS_OUT - 7'd1;
    wire       final_known = head_is_end || record_count >= 5'd2;
    wire       final_track = head_is_end || !next_is_row;
    wire       take       = out_valid && out_ready;
    wire       room_queue = queue_count + {2'd0, reading} <= 3'd2;
    wire       read_issue = !rst && head_row && room_queue && (!word_final || final_known);
    wire [1:0] pop        = head_alone ? 2'd1 :
                            !(read_issue && word_final) ? 2'd0 :
                            (head_is_end || next_is_row) ? 2'd1 : 2'd2;
    wire [9:0] out_free   = 10'd512 - (out_alloc - out_read);

    // Both valid outputs are held low for the whole reset, its first cycle too
    reg    status_pulse;
    assign status_valid   = status_pulse && !rst;
    assign out_valid      = queue_count != 3'd0 && !rst;
    assign out_data       = queue_data[queue_head];
    assign out_last       = queue_last[queue_head];
    assign out_track_last = queue_track_last[queue_head];
    assign in_ready       = !rst && !slot_full[load_slot] && !load_waits;

    always @(posedge clk) begin
        if (rst) begin
            queue_count   <= 3'd0;
            queue_head    <= 2'd0;
            queue_tail    <= 2'd0;
            reading       <= 1'b0;
            read_word     <= 7'd0;
            out_read      <= 10'd0;
            record_read   <= 4'd0;
            status_pulse  <= 1'b0;
            status_rows   <= 6'd0;
            status_rejected <= 1'b0;
            status_sat    <= 1'b0;
            queue_last    <= 4'd0;
            queue_track_last <= 4'd0;
        end else begin
            reading <= read_issue;
            if (read_issue) begin
                out_read        <= out_read + 10'd1;
                read_word       <= word_final ? 7'd0 : read_word + 7'd1;
                read_last       <= word_final;
                read_track_last <= word_final && final_track;
                read_rejected   <= status_entry[7];
                read_sat        <= status_entry[6];
                read_rows       <= status_entry[5:0];
            end
            record_read <= record_read + {2'd0, pop};

            // Ring of words ahead of the port, three in use at most
            if (take)
                queue_head <= queue_head + 2'd1;
            if (reading) begin
                queue_data[queue_tail]       <= buffer_read;
                queue_last[queue_tail]       <= read_last;
                queue_track_last[queue_tail] <= read_track_last;
                queue_rejected[queue_tail]   <= read_rejected;
                queue_sat[queue_tail]        <= read_sat;
                queue_rows[queue_tail]       <= read_rows;
                queue_tail                   <= queue_tail + 2'd1;
            end
            queue_count <= queue_count + {2'd0, reading} - {2'd0, take};

            // Status after the track's last word, or alone for a track without rows
            status_pulse <= (take && queue_track_last[queue_head]) || head_alone;
            if (head_alone) begin
                status_rejected <= head_entry[7];
                status_sat      <= head_entry[6];
                status_rows     <= head_entry[5:0];
            end else begin
                status_rows     <= queue_rows[queue_head];
                status_rejected <= queue_rejected[queue_head];
                status_sat      <= queue_sat[queue_head];
            end
        end
    end

    // Record queue
    always @(posedge clk) begin
        if (rst) begin
            record_write     <= 4'd0;
            track_rows     <= 6'd0;
            track_absorbed <= 2'd0;
            track_sat      <= 1'b0;
        end else if (done) begin
            if (record_push) begin
                record_mem[record_write]      <= {done_emit, done_end, abs_next != 2'd3, sat_next, rows_next};
                record_write                <= record_write + 4'd1;
            end
            track_rows     <= done_end ? 6'd0 : rows_next;
            track_absorbed <= done_end ? 2'd0 : abs_next;
            track_sat      <= !done_end && sat_next;
        end
    end

    // Loader, slots and pivots
    reg new_track;
    reg commit_two;
    always @(*) begin
        commit_two = (state[2] == IDLE && ready[2] && record_room &&
                      (skip[2] || (vector_start && vector_pivot == 2'd2)));
    end

    always @(posedge clk) begin : pivots
        integer q;
        if (rst) begin
            load_slot  <= 2'd0;
            load_word  <= 7'd0;
            new_track  <= 1'b1;
            slot_full  <= 4'd0;
            pivot_live <= 3'd0;
            pivot_copy <= 3'd0;
            pending    <= 5'd0;
            out_alloc  <= 10'd0;
            done_valid <= {DONE_DELAY{1'b0}};
            for (q = 0; q < 3; q = q + 1) begin
                state[q] <= IDLE;
                owner[q] <= 2'd0;
            end
        end else begin
            done_valid <= {done_valid[DONE_DELAY-1:1], done_in};
            pending    <= pending + {4'd0, commit_two} - {4'd0, done};
            slot_sat   <= slot_sat | sat_hit;

            // Loader
            if (load) begin
                if (load_word == 7'd0) begin
                    delta_zero[load_slot] <= is_zero(in_data[34:27]);
                end else if (load_word <= 7'd3) begin
                    feat_zero[{load_slot, load_word[1:0] - 2'd1}] <= is_zero(in_data[34:27]);
                end
                if (load_word == WORDS_IN - 7'd1) begin
                    load_word                <= 7'd0;
                    load_slot                <= load_slot + 2'd1;
                    new_track                <= in_track_last;
                    slot_full[load_slot]     <= 1'b1;
                    slot_first[load_slot]    <= new_track;
                    slot_end[load_slot]      <= in_track_last;
                    slot_absorbed[load_slot] <= 1'b0;
                    slot_moved[load_slot]    <= 1'b0;
                    slot_sat[load_slot]      <= 1'b0;
                    slot_stage[load_slot]    <= 2'd0;
                end else begin
                    load_word <= load_word + 7'd1;
                end
            end

            // New weight at the end of a vectoring
            if (|sel_v6) begin
                delta_zero[owner[sel_v6[2] ? 2 : sel_v6[1] ? 1 : 0]] <= is_zero(mul_a_out[34:27]);
            end

            // Feature words rotated at pivots 0 and 1
            if (write_feat) begin
                feat_zero[{c16_slot, c16_feat}] <= is_zero(sub_out[34:27]);
            end

            if (done)
                slot_full[done_slot] <= 1'b0;

            for (q = 0; q < 3; q = q + 1) begin
                case (state[q])
                    IDLE: if (ready[q]) begin
                        if (skip[q] && (q != 2 || record_room)) begin
                            if (slot_first[row[q]])
                                pivot_live[q] <= 1'b0;
                            if (q == 2 && !slot_absorbed[row[q]]) begin
                                pivot_copy[q] <= 1'b1;
                                column[q]     <= 7'd2;
                                state[q]      <= ALLOC;
                            end else begin
                                slot_stage[row[q]] <= q[1:0] + 2'd1;
                                owner[q]           <= owner[q] + 2'd1;
                            end
                        end else if (vector_start && vector_pivot == q[1:0]) begin
                            pivot_copy[q] <= 1'b0;
                            state[q]      <= VEC;
                            count[q]      <= 7'd1;
                        end
                    end

                    VEC: begin
                        count[q] <= count[q] + 7'd1;
                        if (sel_v2[q]) begin
                            pivot_fresh[q] <= vector_fresh;
                            if (is_zero(vector_addx[34:27]))
                                slot_absorbed[row[q]] <= 1'b1;
                        end
                        if (sel_v3[q])
                            pivot_live[q] <= 1'b1;
                        if (sel_v5[q])
                            pivot_second[q] <= mul_a_out[34:27] < HALF_EXP;
                        if (sel_v6[q]) begin
                            if (q == 2 && !slot_absorbed[row[q]]) begin
                                column[q] <= 7'd2;
                                state[q]  <= ALLOC;
                            end else begin
                                column[q] <= (q == 2) ? 7'd3 : q[6:0] + 7'd1;
                                state[q]  <= ROT;
                            end
                        end
                    end

                    ALLOC: if (out_free >= {3'd0, WORDS_OUT}) begin
                        out_base  <= out_alloc[8:0];
                        out_alloc <= out_alloc + {3'd0, WORDS_OUT};
                        state[q]  <= ROT;
                    end

                    default: if (issue && issue_pivot == q[1:0]) begin
                        column[q] <= column[q] + 7'd1;
                        if (column[q] == LAST_COLUMN) begin
                            state[q]           <= IDLE;
                            owner[q]           <= owner[q] + 2'd1;
                            slot_stage[row[q]] <= q[1:0] + 2'd1;
                            if (q != 2 && !slot_absorbed[row[q]])
                                slot_moved[row[q]] <= 1'b1;
                        end
                    end
                endcase
            end
        end
    end

endmodule
