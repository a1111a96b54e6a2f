// QR Givens array. Projected rows are folded into the 96 x 97 factor by
// square-root-free Givens rotations on LANES pair lanes and one shared
// vectoring pipeline. Up to SLOTS rows are in flight at different pivots, and
// a row may vectorize or rotate at pivot k only after the row ahead of it has
// written back its own d_k or r̄ at that pivot, so the result is the same as
// folding the rows one after another.
`include "fp36_latency.vh"

module qr_array #(
    parameter LANES     = 10,
    parameter SLOT_BITS = 5
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        frame_start,
    output wire        idle,

    input  wire        row_valid,
    output wire        row_ready,
    input  wire [35:0] row_data,
    input  wire        row_last,
    input  wire        rows_done,

    output reg         factor_ready,
    input  wire        factor_read,
    input  wire [6:0]  factor_row,
    input  wire [6:0]  factor_col,
    output reg  [35:0] factor_data,

    output reg         sat_flag,
    output reg  [23:0] second_form_count,
    output reg         row_error
);

    localparam SLOTS  = 1 << SLOT_BITS;
    localparam GROUPS     = (96 + LANES - 1) / LANES;
    localparam GROUP_BITS = $clog2(GROUPS);

    localparam [31:0] GROUPS_LESS = GROUPS - 1;
    localparam [GROUP_BITS-1:0] LAST_GROUP = GROUPS_LESS[GROUP_BITS-1:0];
    localparam [GROUP_BITS-1:0] GROUP_ONE  = 1;
    localparam [31:0] LANES_LESS  = LANES - 1;
    localparam [3:0]  LAST_LANE   = LANES_LESS[3:0];

    // First pivot whose burst starts in the last group
    localparam [31:0] LAST_FIRST  = LANES * (GROUPS - 1);
    localparam [6:0]  LAST_PIVOT  = LAST_FIRST[6:0];

    // Lane pipeline stages, counted from issue
    localparam R_LAT    = `FP36_RMUL_LAT;
    localparam A_LAT    = `FP36_ADD_LAT;
    localparam S_READ   = 3;
    localparam S_RMUL_A = S_READ + R_LAT;
    localparam S_INJECT = S_RMUL_A + 1;
    localparam S_X      = S_RMUL_A + A_LAT;
    localparam S_RMUL_B = S_X + R_LAT;
    localparam S_R      = S_RMUL_B + A_LAT;

    // A slot waits COOL cycles after its last issue before the row behind it
    // may issue at the same pivot. The pick pipeline adds five more cycles,
    // which puts every read of r̄ after its write at stage S_R.
    localparam COOL = S_R - 5;

    // Lane numbers are four bits wide
    generate
        if (LANES > 16) begin : lane_check
            qr_array_lanes_above_16 unsupported_lanes ();
        end
    endgenerate

    integer i;

    // Group and lane of a rotated column j = LANES g + lane + 1, written as a
    // table of the 96 columns, which maps to fewer LUTs than compares
    function [GROUP_BITS-1:0] group_of;
        input [6:0] column;
        integer n;
        reg   [3:0] lane;
        reg   [GROUP_BITS-1:0] group;
        begin
            group_of = {GROUP_BITS{1'b0}};
            lane     = 4'd0;
            group    = {GROUP_BITS{1'b0}};
            for (n = 1; n <= 96; n = n + 1) begin
                if ({25'd0, column} == n)
                    group_of = group;
                if (lane == LAST_LANE) begin
                    lane  = 4'd0;
                    group = group + GROUP_ONE;
                end else
                    lane = lane + 4'd1;
            end
        end
    endfunction

    function [3:0] lane_of;
        input [6:0] column;
        integer n;
        reg   [3:0] lane;
        begin
            lane_of = 4'd0;
            lane    = 4'd0;
            for (n = 1; n <= 96; n = n + 1) begin
                if ({25'd0, column} == n)
                    lane_of = lane;
                lane = (lane == LAST_LANE) ? 4'd0 : lane + 4'd1;
            end
        end
    endfunction

    // Group and lane of column k + 1, as tables of the pivot k. Indexing by
    // the pivot keeps the increment out of the decode, which halves its depth.
    function [GROUP_BITS-1:0] pivot_group;
        input [6:0] pivot;
        integer n;
        reg   [3:0] lane;
        reg   [GROUP_BITS-1:0] group;
        begin
            pivot_group = {GROUP_BITS{1'b0}};
            lane        = 4'd0;
            group       = {GROUP_BITS{1'b0}};
            for (n = 0; n < 96; n = n + 1) begin
                if ({25'd0, pivot} == n)
                    pivot_group = group;
                if (lane == LAST_LANE) begin
                    lane  = 4'd0;
                    group = group + GROUP_ONE;
                end else
                    lane = lane + 4'd1;
            end
        end
    endfunction

    function [3:0] pivot_lane;
        input [6:0] pivot;
        integer n;
        reg   [3:0] lane;
        begin
            pivot_lane = 4'd0;
            lane       = 4'd0;
            for (n = 0; n < 96; n = n + 1) begin
                if ({25'd0, pivot} == n)
                    pivot_lane = lane;
                lane = (lane == LAST_LANE) ? 4'd0 : lane + 4'd1;
            end
        end
    endfunction

    // Lanes of a group whose column exists (j <= 96)
    function [LANES-1:0] group_mask;
        input [GROUP_BITS-1:0] group;
        integer n;
        begin
            for (n = 0; n < LANES; n = n + 1)
                group_mask[n] = {25'd0, first_column(group)} + n <= 96;
        end
    endfunction

    // First rotated column of a group
    function [6:0] first_column;
        input [GROUP_BITS-1:0] group;
        integer n;
        reg   [6:0] column;
        begin
            first_column = 7'd1;
            column       = 7'd1;
            for (n = 0; n < GROUPS; n = n + 1) begin
                if ({{(32 - GROUP_BITS){1'b0}}, group} == n)
                    first_column = column;
                column = column + {3'd0, LAST_LANE} + 7'd1;
            end
        end
    endfunction

    // Frame control
    reg        clearing, running, done_seen, idle_q;
    reg  [8:0] clear_addr;
    wire       empty;

    // idle is registered, because frame_start && idle fans out to the clear
    // of the whole frame state
    assign idle = idle_q;

    always @(posedge clk)
        idle_q <= !rst && !clearing && empty && !(frame_start && idle_q);

    always @(posedge clk) begin
        if (rst) begin
            clearing     <= 1'b0;
            running      <= 1'b0;
            done_seen    <= 1'b0;
            factor_ready <= 1'b0;
            clear_addr   <= 9'd0;
        end else begin
            if (frame_start && idle) begin
                clearing     <= 1'b1;
                running      <= 1'b0;
                done_seen    <= 1'b0;
                factor_ready <= 1'b0;
                clear_addr   <= 9'd0;
            end else if (clearing) begin
                clear_addr <= clear_addr + 9'd1;
                if (clear_addr == 9'd511) begin
                    clearing <= 1'b0;
                    running  <= 1'b1;
                end
            end

            if (rows_done && (running || clearing) && !(frame_start && idle))
                done_seen <= 1'b1;
            if (done_seen && running && empty) begin
                factor_ready <= 1'b1;
                running      <= 1'b0;
                done_seen    <= 1'b0;
            end
        end
    end

    // Slot ring, rows in arrival order from head
    reg  [SLOT_BITS-1:0] head, tail;
    reg  [SLOT_BITS:0]   count;

    reg  [SLOTS-1:0] head_onehot, tail_onehot;
    reg  [SLOTS-1:0] busy, coef_ready, vector_wait, x_zero, w_zero, cooling, at_end;
    reg  [6:0]       pivot     [0:SLOTS-1];
    reg  [6:0]       done_next [0:SLOTS-1];
    reg  [6:0]       vdone     [0:SLOTS-1];

    // Per-slot words in distributed memory
    reg  [35:0] x_mem    [0:SLOTS-1];
    reg  [35:0] w_mem    [0:SLOTS-1];
    reg  [25:0] cx_mem   [0:SLOTS-1];
    reg  [51:0] coef_mem [0:SLOTS-1];   // s̄, coef(c̄)

    // The identity and form flags of a slot's coefficients sit in flip-flops,
    // so the take of a burst decides its length without a memory read
    reg  [SLOTS-1:0] coef_identity, coef_form;

    // Loader
    reg  [6:0]           word;
    reg  [36*LANES-37:0] group_shift;
    reg  [3:0]           group_lane;
    reg  [GROUP_BITS-1:0] group_index;
    reg                  pend_valid, pend_sched, pend_last;
    reg  [4:0]           pend_wait;
    reg  [SLOT_BITS-1:0] pend_slot;
    reg  [GROUP_BITS-1:0] pend_group;
    reg  [35:0]          pend_data  [0:LANES-1];

    reg                  cap_valid;
    reg                  w_hold_valid, x_hold_valid;
    reg  [35:0]          w_hold, x_hold;
    reg  [SLOT_BITS-1:0] hold_slot;
    reg  [SLOT_BITS-1:0] cap_slot;
    reg  [35:0]          cap_data;

    wire                 vec_done;
    wire [SLOT_BITS-1:0] vec_done_slot;
    wire [35:0]          vec_done_weight;

    // Rows are counted to their fixed 98 words rather than ended by row_last,
    // so row_ready never depends on the word being offered. row_last is only
    // checked against the count, in row_error.

    // The word position and a full ring are decoded into flags a cycle ahead,
    // so that row_ready and the accept fan-out start at flip-flops.
    reg  word_first, word_second, word_gather, row_end, lane_last, group_full;
    reg  slots_full;

    assign row_ready = running && !done_seen && !slots_full
                    && !(group_full && pend_valid);

    wire accept = row_valid && row_ready;

    assign empty = count == 0 && word_first && !pend_valid;

    // Issue state
    reg                  cur_valid, cur_pass, cur_form, cur_identity;
    reg  [SLOT_BITS-1:0] cur_slot;
    reg  [6:0]           cur_pivot;
    reg  [GROUP_BITS-1:0] cur_group;
    reg                  cur_at_first;
    reg  [25:0]          cur_cx, cur_sbar, cur_cbar;
    reg                  cur_fresh, cur_catch;

    // Pivot rows written in this frame, one bit a pivot in distributed
    // memory. The factor memories are never cleared, so the lanes read a row
    // whose bit is low as zero. The frame clear resets the bits.
    (* ram_style = "distributed" *) reg pivot_written [0:95];

    reg                  next_valid;
    reg  [SLOT_BITS-1:0] next_slot;
    reg  [SLOTS-1:0]     next_onehot, cur_onehot;
    reg  [6:0]           next_pivot;
    reg                  next_identity, next_form;

    reg  cur_last;
    wire cur_finish = cur_valid && cur_last;
    wire hold_issue = pend_valid && !pend_sched;
    wire take_next  = next_valid && (!cur_valid || cur_finish) && !hold_issue;

    // Oldest request at or after the head, as {found, one-hot}. The lowest
    // set bit is isolated with one carry chain instead of a priority chain.
    // The chain runs over the requests after the head and then over all of
    // them, so the head wraps without a second chain.
    function [SLOTS:0] oldest;
        input [SLOTS-1:0] request;
        input [SLOTS-1:0] after_head;
        reg   [2*SLOTS-1:0] both, lowest;
        begin
            both   = {request, request & after_head};
            lowest = both & (~both + 1'b1);
            oldest = {|request, lowest[2*SLOTS-1:SLOTS] | lowest[SLOTS-1:0]};
        end
    endfunction

    function [SLOT_BITS-1:0] encode;
        input [SLOTS-1:0] onehot;
        integer n;
        begin
            encode = {SLOT_BITS{1'b0}};
            for (n = 0; n < SLOTS; n = n + 1)
                if (onehot[n])
                    encode = encode | n[SLOT_BITS-1:0];
        end
    endfunction

    reg  [SLOTS-1:0] after_head;
    reg  [SLOTS-1:0] rotate_ok, vector_ok;

    // A row never gets ahead of the row in front of it, so its pivot and its
    // vectoring count are at most those of that row, and a compare for
    // inequality is enough.
    always @(posedge clk) begin
        after_head <= {SLOTS{1'b1}} << head;
        for (i = 0; i < SLOTS; i = i + 1) begin
            rotate_ok[i] <= busy[i] && coef_ready[i] && !cooling[i]
                         && (head_onehot[i]
                             || done_next[(i + SLOTS - 1) % SLOTS] != pivot[i]);
            vector_ok[i] <= vector_wait[i]
                         && (head_onehot[i]
                             || vdone[(i + SLOTS - 1) % SLOTS] != vdone[i]);
        end
    end

    // Rotation pick in two stages. A candidate is held until it moves into
    // next. The eligibility word lags the slot state by a cycle, so the
    // candidate and the slot taken last cycle are masked out of it.
    reg              cand_valid;
    reg  [SLOTS-1:0] cand, taken;

    wire             take_cand  = cand_valid && (!next_valid || take_next);
    wire [SLOTS:0]   rotate_new = oldest(rotate_ok & ~(cand | taken), after_head);

    reg  [6:0] cand_pivot;

    always @(*) begin
        cand_pivot = 7'd0;
        for (i = 0; i < SLOTS; i = i + 1)
            cand_pivot = cand_pivot | (cand[i] ? pivot[i] : 7'd0);
    end

    always @(posedge clk) begin
        if (rst) begin
            cand_valid <= 1'b0;
            cand       <= {SLOTS{1'b0}};
            taken      <= {SLOTS{1'b0}};
            next_valid <= 1'b0;
        end else begin
            if (!cand_valid || take_cand) begin
                cand_valid <= rotate_new[SLOTS];
                cand       <= rotate_new[SLOTS-1:0];
            end
            taken <= take_cand ? cand : {SLOTS{1'b0}};
            if (take_cand) begin
                next_valid <= 1'b1;
                next_slot  <= encode(cand);
                next_onehot <= cand;
                next_pivot <= cand_pivot;
                next_identity <= |(cand & coef_identity);
                next_form     <= |(cand & coef_form);
            end else if (take_next)
                next_valid <= 1'b0;
        end
    end

    // Burst of groups for one row and pivot. cur_last marks the burst's last
    // issue a cycle ahead, because take_next fans out to every cur register.
    // A burst runs to the last group, except an identity step, which ends
    // after its first issue.
    wire [51:0] next_coef  = coef_mem[next_slot];
    wire [GROUP_BITS-1:0] next_first = pivot_group(next_pivot);
    wire        next_at_end = next_pivot >= LAST_PIVOT;

    always @(posedge clk) begin
        if (rst)
            cur_valid <= 1'b0;
        else if (take_next) begin
            cur_valid    <= 1'b1;
            cur_slot     <= next_slot;
            cur_onehot   <= next_onehot;
            cur_pivot    <= next_pivot;
            cur_group    <= next_first;
            cur_at_first <= 1'b1;
            cur_pass     <= 1'b0;
            cur_identity <= next_identity;
            cur_form     <= next_form;
            cur_sbar     <= next_coef[51:26];
            cur_cbar     <= next_coef[25:0];
            cur_cx       <= cx_mem[next_slot];
            cur_last     <= (next_identity || next_at_end) && !next_form;
            cur_fresh    <= !pivot_written[next_pivot];
            cur_catch    <= next_pivot != 7'd95;
        end else if (cur_finish)
            cur_valid <= 1'b0;
        else if (cur_valid) begin
            if (cur_form && !cur_pass) begin
                cur_pass <= 1'b1;
                cur_last <= cur_group == LAST_GROUP;
            end else begin
                cur_pass     <= 1'b0;
                cur_at_first <= 1'b0;
                cur_group    <= cur_group + GROUP_ONE;
                cur_last     <= cur_group == LAST_GROUP - GROUP_ONE && !cur_form;
            end
        end
    end

    // A burst marks its pivot two cycles after it is taken, from the cur
    // registers and then through a register, so that neither the read of
    // next_coef nor the clear address reaches the write enable. The next read
    // of that bit, by the row behind, is at least COOL cycles later. The
    // weights d_k are cleared from the same registers.
    reg       cur_taken, written_write, written_value, clear_word;
    reg [6:0] written_addr;

    always @(posedge clk) begin
        cur_taken     <= !rst && take_next;
        clear_word    <= !rst && clearing && clear_addr < 9'd96;
        written_write <= !rst && (clearing ? clear_addr < 9'd96 : cur_taken && !cur_identity);
        written_addr  <= clearing ? clear_addr[6:0] : cur_pivot;
        written_value <= !clearing;
    end

    always @(posedge clk)
        if (written_write)
            pivot_written[written_addr] <= written_value;

    // Lanes active in this issue, and whether x_{k+1} is captured. In the
    // first group the lanes below column k + 1 are dropped from the enables at
    // stage 2. The lane of column k + 1 is decoded from cur_pivot into a
    // register at stage 1, which keeps the decode off the take of a burst.
    wire [LANES-1:0] active = cur_valid ? group_mask(cur_group) : {LANES{1'b0}};
    wire             catch  = cur_valid && !cur_pass && cur_at_first && cur_catch;

    reg  [3:0]           first_lane;
    reg                  first_issue;
    reg  [SLOT_BITS-1:0] first_slot;
    reg  [LANES-1:0]     first_keep;

    always @(posedge clk) begin
        first_lane  <= pivot_lane(cur_pivot);
        first_issue <= cur_at_first;
        first_slot  <= cur_slot;
        for (i = 0; i < LANES; i = i + 1)
            first_keep[i] <= !first_issue || {28'd0, first_lane} <= i;
    end

    // Broadcast pipeline. The enables stay in flip-flops with a reset, and
    // the words that only travel with them go through distributed-memory
    // delays.
    reg [LANES-1:0]     line_active [1:S_R];
    reg [LANES-1:0]     line_write  [1:S_R];
    reg                 line_catch  [1:S_X];
    reg                 line_inject [1:S_INJECT-1];
    reg                 line_form   [1:S_X-1];
    reg [25:0]          line_coef_a [1:S_READ-1];

    wire [SLOT_BITS-1:0] x_slot;
    wire [3:0]           x_lane;
    wire [GROUP_BITS-1:0] x_group, r_group, x_read_group;
    wire [SLOT_BITS-1:0] x_read_slot;
    wire [6:0]           r_pivot, x_pivot;
    wire [25:0]          b_coef;

    qr_delay #(.WIDTH(SLOT_BITS + 4), .DELAY(S_X - 1)) slot_delay (
        .clk (clk),
        .in  ({first_slot, first_lane}),
        .out ({x_slot, x_lane})
    );

    // The row word address reaches the lanes at stage 5, because the lanes
    // read the word as late as the subtractor allows
    qr_delay #(.WIDTH(SLOT_BITS + GROUP_BITS), .DELAY(R_LAT), .STYLE("register")) word_delay (
        .clk (clk),
        .in  ({cur_slot, cur_group}),
        .out ({x_read_slot, x_read_group})
    );

    qr_delay #(.WIDTH(GROUP_BITS + 7), .DELAY(S_X)) place_delay_x (
        .clk (clk),
        .in  ({cur_group, cur_pivot}),
        .out ({x_group, x_pivot})
    );

    // Flip-flop lines, no logic cells
    qr_delay #(.WIDTH(GROUP_BITS + 7), .DELAY(S_R - 1 - S_X), .STYLE("register")) place_delay_r (
        .clk (clk),
        .in  ({x_group, x_pivot}),
        .out ({r_group, r_pivot})
    );

    qr_delay #(.WIDTH(26), .DELAY(S_X - 1), .STYLE("register")) coef_b_delay (
        .clk (clk),
        .in  (cur_identity ? 26'd0 : cur_sbar),
        .out (b_coef)
    );

    wire [LANES-1:0] write_now = cur_identity ? {LANES{1'b0}} : (cur_pass ? {LANES{1'b0}} : active);

    always @(posedge clk) begin
        if (rst)
            for (i = 1; i <= S_R; i = i + 1) begin
                line_active[i] <= {LANES{1'b0}};
                line_write[i]  <= {LANES{1'b0}};
            end
        else begin
            line_active[1] <= active;
            line_write[1]  <= write_now;
            line_active[2] <= line_active[1];
            line_write[2]  <= line_write[1];
            line_active[3] <= line_active[2] & first_keep;
            line_write[3]  <= line_write[2] & first_keep;
            for (i = 4; i <= S_R; i = i + 1) begin
                line_active[i] <= line_active[i-1];
                line_write[i]  <= line_write[i-1];
            end
        end
        line_catch[1]  <= catch;
        line_inject[1] <= cur_valid && cur_form && !cur_pass;
        line_form[1]   <= cur_form;
        line_coef_a[1] <= cur_pass ? cur_cbar : (cur_identity ? 26'd0 : cur_cx);
        for (i = 2; i <= S_READ - 1; i = i + 1)
            line_coef_a[i] <= line_coef_a[i-1];
        for (i = 2; i <= S_X; i = i + 1)
            line_catch[i] <= line_catch[i-1];
        for (i = 2; i <= S_X - 1; i = i + 1)
            line_form[i] <= line_form[i-1];
        for (i = 2; i <= S_INJECT - 1; i = i + 1)
            line_inject[i] <= line_inject[i-1];
        if (rst)
            for (i = 1; i <= S_X; i = i + 1)
                line_catch[i] <= 1'b0;
    end

    // Factor read request
    wire [GROUP_BITS-1:0] read_group = group_of(factor_col);
    wire       read_now    = factor_read && factor_ready;

    reg        read_q;
    reg  [LANES-1:0] read_lane;

    always @(*)
        for (i = 0; i < LANES; i = i + 1)
            read_lane[i] = factor_col > factor_row && lane_of(factor_col) == i[3:0]
                        && pivot_written[factor_row];

    // Lanes
    wire [36*LANES-1:0] lane_factor, lane_x;
    wire [LANES-1:0]    lane_sat;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : lane
            reg [25:0] coef_a, coef_b;

            // Last stage of the coefficient lines, one copy a lane. Without the
            // keep Yosys merges the identical copies, and the one register left
            // then feeds the multipliers of every lane across the device.
            (* keep *)
            always @(posedge clk) begin
                coef_a <= line_coef_a[S_READ-1];
                coef_b <= b_coef;
            end

            qr_lane #(
                .LANES     (LANES),
                .LANE      (l),
                .SLOT_BITS (SLOT_BITS),
                .GROUP_BITS (GROUP_BITS)
            ) pair (
                .clk          (clk),
                .issue_group  (cur_group),
                .issue_pivot  (cur_pivot),
                .issue_fresh  (cur_fresh),
                .x_read_slot  (x_read_slot),
                .x_read_group (x_read_group),
                .coef_a       (coef_a),
                .rmul_a_check (line_active[S_RMUL_A][l]),
                .inject       (line_inject[S_INJECT-1]),
                .coef_b       (coef_b),
                .x_write      (line_write[S_X][l]),
                .form_two     (line_form[S_X-1]),
                .x_slot       (x_slot),
                .x_group      (x_group),
                .b_check      (line_write[S_RMUL_B][l]),
                .r_write      (line_write[S_R][l]),
                .r_group      (r_group),
                .r_pivot      (r_pivot),
                .load_write   (pend_valid && pend_sched && pend_wait == 5'd0),
                .load_addr    ({pend_slot, pend_group}),
                .load_data    (pend_data[l]),
                .read_factor  (read_now),
                .read_select  (read_lane[l]),
                .read_group   (read_group),
                .read_pivot   (factor_row),
                .factor_word  (lane_factor[36*l +: 36]),
                .x_new        (lane_x[36*l +: 36]),
                .sat          (lane_sat[l])
            );
        end
    endgenerate

    // Factor read word, from one lane at most. The lanes are ORed in groups
    // of four that are kept as nodes of their own, so that the word reaches
    // factor_data through two LUT levels behind the block outputs, the path
    // that limits the array's clock.
    localparam READ_GROUPS = (LANES + 3) / 4;

    (* keep *) wire [36*READ_GROUPS-1:0] factor_group;
    reg  [35:0] factor_any;

    genvar r;
    generate
        for (r = 0; r < READ_GROUPS; r = r + 1) begin : read_or
            localparam FIRST = 4 * r;
            localparam LAST  = (4 * r + 3 < LANES) ? 4 * r + 3 : LANES - 1;

            reg [35:0] group_or;
            integer n;

            always @(*) begin
                group_or = 36'd0;
                for (n = FIRST; n <= LAST; n = n + 1)
                    group_or = group_or | lane_factor[36*n +: 36];
            end

            assign factor_group[36*r +: 36] = group_or;
        end
    endgenerate

    always @(*) begin
        factor_any = 36'd0;
        for (i = 0; i < READ_GROUPS; i = i + 1)
            factor_any = factor_any | factor_group[36*i +: 36];
    end

    // Captured x_{k+1}, selected by a registered lane number
    always @(posedge clk) begin
        if (rst)
            cap_valid <= 1'b0;
        else
            cap_valid <= line_catch[S_X];
        cap_slot <= x_slot;
        cap_data <= lane_x[36*x_lane +: 36];
    end

    // Vectoring, one start every third cycle. The oldest-slot search is
    // registered one-hot, and the candidate's slot number, pivot and skip
    // flag are formed from that register a cycle later, so a start in phase 0
    // takes the search of phase 1. The slot started last is masked out of the
    // eligibility word, which lags the slot state by a cycle.
    reg  [1:0]           phase;
    reg                  vsearch_valid, vcand_valid, vcand_skip;
    reg  [SLOTS-1:0]     vsearch, vcand, started;
    reg  [SLOT_BITS-1:0] vcand_slot;
    reg                  skip_q;
    reg  [6:0]           vcand_pivot, skip_count;
    reg  [6:0]           vsearch_pivot;

    wire [SLOTS:0]       vector_new = oldest(vector_ok & ~started, after_head);
    wire [SLOT_BITS-1:0] vpick_slot = vcand_slot;
    wire vec_go    = phase == 2'd0 && vcand_valid;
    wire vec_start = vec_go && !vcand_skip;

    always @(*) begin
        vsearch_pivot = 7'd0;
        for (i = 0; i < SLOTS; i = i + 1)
            vsearch_pivot = vsearch_pivot | (vsearch[i] ? vdone[i] : 7'd0);
    end

    wire                 cx_write, d_written, vec_form;
    wire [SLOT_BITS-1:0] cx_slot, d_slot;
    wire [6:0]           d_count;
    wire [25:0]          cx_word, vec_sbar, vec_cbar;
    wire [35:0]          d_word;
    wire                 vec_sat;

    always @(posedge clk) begin
        if (rst) begin
            phase         <= 2'd0;
            vsearch_valid <= 1'b0;
            vsearch       <= {SLOTS{1'b0}};
            vcand_valid   <= 1'b0;
            vcand         <= {SLOTS{1'b0}};
            started       <= {SLOTS{1'b0}};
            skip_q        <= 1'b0;
        end else begin
            phase         <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
            vsearch_valid <= vector_new[SLOTS];
            vsearch       <= vector_new[SLOTS-1:0];
            vcand_valid   <= vsearch_valid;
            vcand         <= vsearch;
            started       <= vec_go ? vcand : {SLOTS{1'b0}};
            skip_q        <= vec_go && vcand_skip;
        end
        vcand_slot  <= encode(vsearch);
        vcand_pivot <= vsearch_pivot;
        vcand_skip  <= |(vsearch & (x_zero | w_zero));
        skip_count  <= vcand_pivot + 7'd1;
    end

    qr_vector #(
        .SLOT_BITS (SLOT_BITS)
    ) vector (
        .clk           (clk),
        .rst           (rst),
        .phase         (phase),
        .start         (vec_start),
        .start_slot    (vpick_slot),
        .start_pivot   (vcand_pivot),
        .start_x       (x_mem[vpick_slot]),
        .start_weight  (w_mem[vpick_slot]),
        .cx_write      (cx_write),
        .cx_slot       (cx_slot),
        .cx            (cx_word),
        .d_written     (d_written),
        .d_slot        (d_slot),
        .d_count       (d_count),
        .done          (vec_done),
        .done_slot     (vec_done_slot),
        .done_sbar     (vec_sbar),
        .done_cbar     (vec_cbar),
        .done_form_two (vec_form),
        .done_weight   (vec_done_weight),
        .clear_write   (clear_word),
        .clear_addr    (written_addr),
        .read_factor   (factor_ready),
        .read_diagonal (factor_col == factor_row),
        .read_pivot    (factor_row),
        .d_word        (d_word),
        .sat           (vec_sat)
    );

    // Per-slot memories
    always @(posedge clk) begin
        if (cx_write)
            cx_mem[cx_slot] <= cx_word;
        if (vec_done)
            coef_mem[vec_done_slot] <= {vec_sbar, vec_cbar};
        if (vec_done)
            w_mem[vec_done_slot] <= vec_done_weight;
        else if (w_hold_valid)
            w_mem[hold_slot] <= w_hold;
        if (cap_valid)
            x_mem[cap_slot] <= cap_data;
        else if (x_hold_valid)
            x_mem[hold_slot] <= x_hold;
    end

    // δ and x_0 of a new row wait here for a free write port, at most a
    // cycle or two, long before the row is loaded
    always @(posedge clk) begin
        if (rst) begin
            w_hold_valid <= 1'b0;
            x_hold_valid <= 1'b0;
        end else begin
            if (accept && word_first)
                w_hold_valid <= 1'b1;
            else if (!vec_done)
                w_hold_valid <= 1'b0;
            if (accept && word_second)
                x_hold_valid <= 1'b1;
            else if (!cap_valid)
                x_hold_valid <= 1'b0;
        end
        if (accept && word_first) begin
            w_hold    <= row_data;
            hold_slot <= tail;
        end
        if (accept && word_second)
            x_hold <= row_data;
    end

    // Loader, words 2..97 gathered a group at a time. The words shift through
    // group_shift toward lane 0, so a group reaches its lanes in order without
    // a write decode, and the word that completes it goes straight to pend.
    localparam TAIL_WORDS = 96 - (GROUPS - 1) * LANES;

    // A short last group sits at the top of the shift register
    wire [36*LANES-1:0] group_word = {row_data, group_shift};
    wire [36*LANES-1:0] tail_word  = group_word >> (36 * (LANES - TAIL_WORDS));

    wire lane_last_next = word_gather ? !group_full && group_lane == LAST_LANE - 4'd1 : lane_last;

    always @(posedge clk) begin
        if (rst) begin
            word        <= 7'd0;
            word_first  <= 1'b1;
            word_second <= 1'b0;
            word_gather <= 1'b0;
            row_end     <= 1'b0;
            lane_last   <= 1'b0;
            group_full  <= 1'b0;
            group_lane  <= 4'd0;
            group_index <= {GROUP_BITS{1'b0}};
            pend_valid  <= 1'b0;
            pend_sched  <= 1'b0;
        end else begin
            if (accept) begin
                word        <= row_end ? 7'd0 : word + 7'd1;
                word_first  <= row_end;
                word_second <= word_first;
                word_gather <= !row_end && !word_first;
                row_end     <= word == 7'd96;
                lane_last   <= lane_last_next;
                group_full  <= !row_end && !word_first && (word == 7'd96 || lane_last_next);
                if (word_gather) begin
                    group_shift <= group_word[36*LANES-1:36];
                    group_lane  <= group_full ? 4'd0 : group_lane + 4'd1;
                    if (group_full)
                        group_index <= row_end ? {GROUP_BITS{1'b0}} : group_index + GROUP_ONE;
                end
            end

            if (pend_valid && pend_sched) begin
                if (pend_wait == 5'd0) begin
                    pend_valid <= 1'b0;
                    pend_sched <= 1'b0;
                end else
                    pend_wait <= pend_wait - 5'd1;
            end else if (pend_valid && !cur_valid) begin
                pend_sched <= 1'b1;
                pend_wait  <= S_X - 1;
            end

            if (accept && group_full) begin
                pend_valid <= 1'b1;
                pend_slot  <= tail;
                pend_group <= group_index;
                pend_last  <= row_end;
                for (i = 0; i < LANES; i = i + 1)
                    pend_data[i] <= row_end ? tail_word[36*i +: 36] : group_word[36*i +: 36];
            end
        end
    end

    // Slot state
    wire row_loaded = pend_valid && pend_sched && pend_wait == 5'd0 && pend_last;
    wire new_row    = accept && word_first;
    wire pop        = |(head_onehot & busy & at_end & ~cooling);
    wire full_now       = pop ? count == SLOTS + 1 : count == SLOTS;
    wire full_after_row = pop ? count == SLOTS : count == SLOTS - 1;

    // A slot cools for COOL cycles after its last issue. The slot number
    // travels down a delay line, and at its end the slot's pivot becomes
    // visible to the row behind. The number is decoded into a one-hot
    // register in the line's last stage, so no slot compare follows it.
    reg  [COOL-1:1]      cool_valid;
    reg  [SLOTS-1:0]     cool_onehot;
    wire [SLOT_BITS-1:0] cool_slot;

    qr_delay #(.WIDTH(SLOT_BITS), .DELAY(COOL - 1), .STYLE("register")) cool_delay (
        .clk (clk),
        .in  (cur_slot),
        .out (cool_slot)
    );

    always @(posedge clk) begin
        if (rst)
            cool_valid <= {(COOL-1){1'b0}};
        else
            cool_valid <= {cool_valid[COOL-2:1], cur_finish};
        for (i = 0; i < SLOTS; i = i + 1)
            cool_onehot[i] <= !rst && cool_valid[COOL-1] && cool_slot == i[SLOT_BITS-1:0];
    end

    // The vectored-pivot count is written by a skip (phase 1) or by
    // d_written, which qr_vector never raises in phase 1, so both share one
    // value. Both carry the pivot that was started plus one, formed into a
    // register ahead of the write, so no count is read back. The slot of a
    // skip is the one-hot word started.
    wire [6:0] vdone_value = d_written ? d_count : skip_count;
    wire [6:0]           pivot_value = cur_pivot + 7'd1;

    always @(posedge clk) begin
        for (i = 0; i < SLOTS; i = i + 1) begin
            if (new_row && tail_onehot[i]) begin
                pivot[i]     <= 7'd0;
                done_next[i] <= 7'd0;
                vdone[i]     <= 7'd0;
            end
            if ((d_written && d_slot == i[SLOT_BITS-1:0]) || (skip_q && started[i]))
                vdone[i] <= vdone_value;
            if (cool_onehot[i])
                done_next[i] <= pivot[i];
            if (cur_finish && cur_onehot[i])
                pivot[i] <= pivot_value;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            head        <= {SLOT_BITS{1'b0}};
            head_onehot <= {{(SLOTS-1){1'b0}}, 1'b1};
            tail        <= {SLOT_BITS{1'b0}};
            tail_onehot <= {{(SLOTS-1){1'b0}}, 1'b1};
            count       <= {(SLOT_BITS+1){1'b0}};
            slots_full  <= 1'b0;
            busy        <= {SLOTS{1'b0}};
            coef_ready  <= {SLOTS{1'b0}};
            vector_wait <= {SLOTS{1'b0}};
            cooling     <= {SLOTS{1'b0}};
        end else begin
            // New row
            for (i = 0; i < SLOTS; i = i + 1)
                if (tail_onehot[i]) begin
                    if (new_row) begin
                        at_end[i] <= 1'b0;
                        w_zero[i] <= row_data[34:27] == 8'd0;
                    end
                    if (accept && word_second)
                        x_zero[i] <= row_data[34:27] == 8'd0;
                end
            if (accept && row_end) begin
                tail        <= tail + 1'b1;
                tail_onehot <= {tail_onehot[SLOTS-2:0], tail_onehot[SLOTS-1]};
            end
            if (row_loaded) begin
                busy[pend_slot]        <= 1'b1;
                vector_wait[pend_slot] <= 1'b1;
            end

            // Vectoring
            for (i = 0; i < SLOTS; i = i + 1)
                if (vec_go && vcand[i])
                    vector_wait[i] <= 1'b0;
            for (i = 0; i < SLOTS; i = i + 1)
                if (skip_q && started[i]) begin
                    coef_ready[i]    <= 1'b1;
                    coef_identity[i] <= 1'b1;
                    coef_form[i]     <= 1'b0;
                end
            if (vec_done) begin
                coef_ready[vec_done_slot]    <= 1'b1;
                coef_identity[vec_done_slot] <= 1'b0;
                coef_form[vec_done_slot]     <= vec_form;
                w_zero[vec_done_slot]        <= vec_done_weight[34:27] == 8'd0;
            end
            if (cap_valid) begin
                x_zero[cap_slot]      <= cap_data[34:27] == 8'd0;
                vector_wait[cap_slot] <= 1'b1;
            end

            // Rotation
            for (i = 0; i < SLOTS; i = i + 1)
                if (take_cand && cand[i])
                    coef_ready[i] <= 1'b0;
            cooling <= cooling & ~cool_onehot;
            for (i = 0; i < SLOTS; i = i + 1)
                if (cur_finish && cur_onehot[i]) begin
                    cooling[i] <= 1'b1;
                    at_end[i]  <= cur_pivot == 7'd95;
                end

            // Finished row
            for (i = 0; i < SLOTS; i = i + 1)
                if (pop && head_onehot[i])
                    busy[i] <= 1'b0;
            if (pop) begin
                head        <= head + 1'b1;
                head_onehot <= {head_onehot[SLOTS-2:0], head_onehot[SLOTS-1]};
            end
            count      <= count + {{SLOT_BITS{1'b0}}, new_row} - {{SLOT_BITS{1'b0}}, pop};
            slots_full <= new_row ? full_after_row : full_now;
        end
    end

    // Factor read, two cycles. Only the lane that holds r̄_kj passes its block
    // output, so the word is an OR of the lanes and d_k, with no mux behind
    // the block output delay.
    always @(posedge clk) begin
        read_q        <= read_now;
        if (read_q)
            factor_data <= factor_any | d_word;
    end

    // Flags
    always @(posedge clk) begin
        if (rst || (frame_start && idle)) begin
            sat_flag          <= 1'b0;
            second_form_count <= 24'd0;
            row_error         <= 1'b0;
        end else begin
            if (accept && row_last != row_end)
                row_error <= 1'b1;
            if ((|lane_sat) || vec_sat)
                sat_flag <= 1'b1;
            if (vec_done && vec_form)
                second_form_count <= second_form_count + 24'd1;
        end
    end

endmodule
