`include "fp36_latency.vh"

// Covariance store, update, sync and augmentation, and marginalization.
// Two banks hold the packed upper triangle, and every pass reads the last
// finished bank and writes the other. The work runs on LANES multiply-add
// lanes in lock step. Each lane interleaves up to 31 chains, so a chain meets
// its own running sum once per group of slots, and the lanes read their
// operands from LANES workspace memories through a rotation.
module cov_unit #(
    parameter LANES  = 6,
    parameter CLONES = 16
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        cmd_valid,
    output wire        cmd_ready,
    input  wire  [2:0] cmd_op,
    input  wire  [3:0] cmd_slot,
    input  wire  [3:0] cmd_anchor,
    input  wire        cmd_first,
    output reg         done,

    input  wire        init_valid,
    output wire        init_ready,
    input  wire [35:0] init_data,

    output reg         held_read,
    output reg   [8:0] held_addr,
    input  wire [35:0] held_data,

    output reg         factor_read,
    output reg   [6:0] factor_row,
    output reg   [6:0] factor_col,
    input  wire [35:0] factor_data,
    input  wire        factor_ready,
    input  wire [35:0] update_dmin,

    output wire        dx_valid,
    input  wire        dx_ready,
    output wire [35:0] dx_data,
    output wire        dx_last,

    input  wire        snap_request,
    output wire        snap_valid,
    input  wire        snap_ready,
    output wire [35:0] snap_data,
    output wire        snap_last,

    output reg         update_rejected,
    output reg         sat_flag
);

    // ------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------
    localparam W          = LANES;
    localparam NS         = 15 + 6 * CLONES;            // states
    localparam NC         = 6 * CLONES;                 // factor columns
    localparam CI         = 15;                         // first clone index
    localparam NCW        = NC / W;                     // A row words a memory
    localparam PWORDS     = NS * (NS + 1) / 2;
    localparam BANK_BLOCKS = (PWORDS + 511) / 512;
    localparam ROWSLOTS   = (NS + W - 1) / W;           // slots for NS rows
    localparam YSLOTS     = (NS + W) / W;               // with the y row
    localparam XCW        = ROWSLOTS;                   // words of an NS-wide row
    localparam QCW        = (15 + W - 1) / W;           // words of a 15-wide row
    localparam SWORDS     = NC * (NC + 1) / 2;
    localparam SPM        = (SWORDS + W - 1) / W;
    localparam SB         = NS * NCW;                   // S region
    localparam YB         = NS * NCW;                   // y row
    localparam DXB        = (NS + 1) * NCW;             // correction
    localparam AEND       = DXB + ROWSLOTS;
    localparam BUF_BLOCK  = (AEND + 511) / 512;
    localparam SEND_BLOCKS = (SB + SPM + 511) / 512;
    localparam WS_BLOCKS  = (SEND_BLOCKS > BUF_BLOCK + 1) ? SEND_BLOCKS : BUF_BLOCK + 1;
    localparam BUFB       = BUF_BLOCK * 512;            // step 5 buffers
    localparam XB         = 0;                          // sync regions
    localparam VB         = 15 * XCW;
    localparam QB         = 30 * XCW;
    localparam PB         = QB + 15 * QCW;
    localparam MB         = 0;                          // marginalization rows
    localparam LB_RD      = NC * (NC - 1) / 2;          // write-bank vectors
    localparam LB_RES     = LB_RD + NC;
    localparam LB_Z       = LB_RES + NC;
    localparam SLOT_MIN   = `FP36_ADD_LAT + 2;
    localparam SPARE_SLOT = 5'd31;
    localparam ROW_GROUP  = (ROWSLOTS > SLOT_MIN) ? ROWSLOTS : SLOT_MIN;
    localparam Y_GROUP    = (YSLOTS > SLOT_MIN) ? YSLOTS : SLOT_MIN;

    // pipeline timing, cycles after an issue becomes visible
    localparam T_OP   = 5;                              // lane operands
    localparam T_ADD  = T_OP + `FP36_MUL_LAT;           // adder operands
    localparam T_RES  = T_ADD + 1 + `FP36_ADD_LAT;      // lane result
    localparam T_RES2 = T_RES + 2 + `FP36_ADD_LAT;      // second adder result
    localparam RAW    = T_RES + 1;                      // workspace write to read
    localparam BRAW   = T_RES + 2;                      // bank write to read
    localparam SETUP  = 5;

    // sized copies of the sizes, for index arithmetic
    localparam integer LANES_VALUE   = W;
    localparam integer HALF_NC_VALUE = NC / 2;
    localparam integer FOLD_R1_VALUE = NC % W;
    localparam integer FOLD_R2_VALUE = (NC / 2) % W;
    localparam integer FOLD_R3_VALUE = W * ((NC + W) / W) - (NC + 1);
    localparam integer FOLD_Q1_VALUE = NC / W;
    localparam integer FOLD_Q2_VALUE = (NC / 2) / W;
    localparam integer FOLD_Q3_VALUE = (NC + W) / W;
    localparam integer NS_NEXT_VALUE = NS + 1;
    localparam integer NS_LAST_VALUE = NS - 1;
    localparam integer NS_VALUE      = NS;
    localparam integer YB_VALUE      = YB;
    localparam integer BUFB_VALUE    = BUFB;
    localparam integer NCW_VALUE     = NCW;
    localparam integer XCW_VALUE     = XCW;
    localparam integer QCW_VALUE     = QCW;
    localparam integer BACK_R_VALUE  = (W - 5) % W;    // -5 = -W + (W - 5)
    localparam integer FORTH_R_VALUE = 7 % W;
    localparam integer FORTH_Q_VALUE = 7 / W;
    localparam integer FIRST_M_VALUE = 3 % W;
    localparam integer FIRST_D_VALUE = 3 / W;
    localparam integer SIGMA_HI_VALUE = (CI + 3) % W;   // sigma(k) - k by W
    localparam integer SIGMA_LO_VALUE = (CI - 3) % W;
    localparam integer LAST_Q_VALUE  = (NS - 1) / W;
    localparam integer YROW_M_VALUE  = NS % W;           // row NS of A
    localparam integer ONE_M_VALUE   = 1 % W;
    localparam integer ONE_D_VALUE   = 1 / W;
    localparam integer LAST_R_VALUE  = (NS - 1) % W;
    localparam [3:0]  LANES4     = LANES_VALUE[3:0];
    localparam [6:0]  HALF_NC    = HALF_NC_VALUE[6:0];
    localparam [3:0]  FOLD_R1    = FOLD_R1_VALUE[3:0];
    localparam [3:0]  FOLD_R2    = FOLD_R2_VALUE[3:0];
    localparam [3:0]  FOLD_R3    = FOLD_R3_VALUE[3:0];
    localparam [12:0] FOLD_Q1    = FOLD_Q1_VALUE[12:0];
    localparam [12:0] FOLD_Q2    = FOLD_Q2_VALUE[12:0];
    localparam [12:0] FOLD_Q3    = FOLD_Q3_VALUE[12:0];
    localparam [12:0] NS_NEXT    = NS_NEXT_VALUE[12:0];
    localparam [6:0]  NS_LAST    = NS_LAST_VALUE[6:0];
    localparam [11:0] YB12       = YB_VALUE[11:0];
    localparam [11:0] BUFB12     = BUFB_VALUE[11:0];
    localparam [11:0] NCW12      = NCW_VALUE[11:0];
    localparam [11:0] XCW12      = XCW_VALUE[11:0];
    localparam [11:0] QCW12      = QCW_VALUE[11:0];
    localparam [3:0]  BACK_R     = BACK_R_VALUE[3:0];
    localparam [3:0]  FORTH_R    = FORTH_R_VALUE[3:0];
    localparam [4:0]  FORTH_Q    = FORTH_Q_VALUE[4:0];
    localparam [2:0]  FIRST_M    = FIRST_M_VALUE[2:0];
    localparam [4:0]  FIRST_D    = FIRST_D_VALUE[4:0];
    localparam [2:0]  SIGMA_HI   = SIGMA_HI_VALUE[2:0];
    localparam [2:0]  SIGMA_LO   = SIGMA_LO_VALUE[2:0];
    localparam [4:0]  LAST_Q     = LAST_Q_VALUE[4:0];
    localparam [2:0]  LAST_R     = LAST_R_VALUE[2:0];
    localparam [2:0]  YROW_M     = YROW_M_VALUE[2:0];
    localparam [2:0]  ONE_M      = ONE_M_VALUE[2:0];
    localparam [4:0]  ONE_D      = ONE_D_VALUE[4:0];
    localparam [11:0] ROWS_BACK  = 12'd5 * NCW12;
    localparam [11:0] ROWS_FORTH = 12'd7 * NCW12;
    // W of the next row must be written before its first sweep reads it
    localparam W_GAP  = (RAW + 2 > NCW + SLOT_MIN) ? RAW + 2 - NCW - SLOT_MIN : 0;

    localparam [35:0] ONE      = {1'b0, 8'd127, 27'd0};
    localparam [35:0] MINUS_ONE = {1'b1, 8'd127, 27'd0};

    // ------------------------------------------------------------------
    // Small helpers
    // ------------------------------------------------------------------
    // {quotient, remainder} by W of a value below 16, one LUT a bit
    function [7:0] split_small;
        input [3:0] value;
        reg   [4:0] t;
        reg   [2:0] r;
        reg   [4:0] q;
        begin
            split_small = 8'd0;
            r = 3'd0;
            q = 5'd0;
            for (t = 5'd0; t < 5'd16; t = t + 5'd1) begin
                if (value == t[3:0])
                    split_small = {q, r};
                if (r == LANES4[2:0] - 3'd1) begin
                    r = 3'd0;
                    q = q + 5'd1;
                end else
                    r = r + 3'd1;
            end
        end
    endfunction

    function [2:0] lane_small;
        input [3:0] value;
        reg   [4:0] t;
        reg   [2:0] r;
        begin
            lane_small = 3'd0;
            r = 3'd0;
            for (t = 5'd0; t < 5'd16; t = t + 5'd1) begin
                if (value == t[3:0])
                    lane_small = r;
                r = (r == LANES4[2:0] - 3'd1) ? 3'd0 : r + 3'd1;
            end
        end
    endfunction

    function [2:0] add_mod;
        input [2:0] a;
        input [2:0] b;
        reg   [3:0] s;
        begin
            s = a + b;
            add_mod = (s >= LANES4) ? s[2:0] - LANES4[2:0] : s[2:0];
        end
    endfunction

    // {quotient, remainder} by W of a value plus a small addend
    function [7:0] split_add;
        input [4:0] quotient;
        input [2:0] remainder;
        input [2:0] addend;
        reg   [3:0] s;
        begin
            s = {1'b0, remainder} + {1'b0, addend};
            if (s >= LANES4)
                split_add = {quotient + 5'd1, s[2:0] - LANES4[2:0]};
            else
                split_add = {quotient, s[2:0]};
        end
    endfunction

    // value times a small constant, as a table
    function [11:0] times;
        input  [4:0] value;
        input [11:0] factor;
        reg    [5:0] t;
        reg   [11:0] product;
        begin
            times = 12'd0;
            product = 12'd0;
            for (t = 6'd0; t < 6'd32; t = t + 6'd1) begin
                if (value == t[4:0])
                    times = product;
                product = product + factor;
            end
        end
    endfunction

    // stride select of an address: 0 none, 1 NCW, 2 XCW, 3 QCW
    function [11:0] stride_offset;
        input [2:0] lane;
        input [1:0] select;
        case (select)
            2'd1:    stride_offset = times({2'b00, lane}, NCW12);
            2'd2:    stride_offset = times({2'b00, lane}, XCW12);
            2'd3:    stride_offset = times({2'b00, lane}, QCW12);
            default: stride_offset = 12'd0;
        endcase
    endfunction

    function [2:0] lane_of;
        input [2:0] memory;
        input [2:0] rotation;
        lane_of = (memory >= rotation) ? memory - rotation : memory + LANES4[2:0] - rotation;
    endfunction

    // next diagonal offset of the folded S layout, {quotient, remainder} by W
    function [15:0] fold_step;
        input [12:0] quotient;
        input  [2:0] remainder;
        input  [6:0] row;
        reg    [3:0] r;
        reg   [12:0] q;
        begin
            if (row + 7'd1 < HALF_NC) begin
                r = {1'b0, remainder} + FOLD_R1;
                q = FOLD_Q1;
            end else if (row + 7'd1 == HALF_NC) begin
                r = {1'b0, remainder} + FOLD_R2;
                q = FOLD_Q2;
            end else begin
                r = {1'b0, remainder} + FOLD_R3;
                q = 13'd0 - FOLD_Q3;
            end
            if (r >= LANES4) begin
                r = r - LANES4;
                q = q + 13'd1;
            end
            fold_step = {quotient + q, r[2:0]};
        end
    endfunction

    // Factor column k stands for state CI + k + 3 when k mod 6 < 3 and for
    // CI + k - 3 otherwise. A walk over k in that order steps by +1, but by -5
    // after offset 2 of a clone block and by +7 after offset 5.
    function [7:0] state_step;          // next {quotient, remainder} by W
        input [2:0] remainder;
        input [4:0] quotient;
        input       back;
        input       forth;
        reg   [3:0] r;
        reg   [4:0] q;
        begin
            if (back) begin
                r = {1'b0, remainder} + BACK_R;
                q = quotient - 5'd1;
            end else if (forth) begin
                r = {1'b0, remainder} + FORTH_R;
                q = quotient + FORTH_Q;
            end else begin
                r = {1'b0, remainder} + 4'd1;
                q = quotient;
            end
            if (r >= LANES4) begin
                r = r - LANES4;
                q = q + 5'd1;
            end
            state_step = {q, r[2:0]};
        end
    endfunction

    // The adder reads any word with a zero exponent as zero, so a flipped
    // sign on a zero operand is harmless and needs no exponent test.
    function [35:0] negate;
        input [35:0] value;
        negate = {~value[35], value[34:0]};
    endfunction

    // ------------------------------------------------------------------
    // Issue word, set by the sequencer and visible one cycle later
    // ------------------------------------------------------------------
    localparam X_MEMORY = 1'b0;
    localparam X_ONE    = 1'b1;
    localparam Y_SHARED = 1'b0;
    localparam Y_LOCAL  = 1'b1;
    localparam A_ZERO   = 2'd0;
    localparam A_SUM    = 2'd1;
    localparam A_NEGSUM = 2'd2;
    localparam A_SIDE   = 2'd3;
    localparam D_NONE   = 3'd0;
    localparam D_WS     = 3'd1;     // workspace through the rotation
    localparam D_BANK   = 3'd2;     // lane 0 result to the write bank
    localparam D_WBUF   = 3'd3;     // W buffer of step 5
    localparam D_REG    = 3'd4;     // marginalization partner register
    localparam D_PAIR   = 3'd5;     // marginalization second adder

    reg  [W-1:0] issue_valid;
    reg  [W-1:0] issue_wmask;
    reg    [4:0] issue_slot;
    reg    [1:0] issue_amode;
    reg          issue_negate;
    reg          issue_xsel;
    reg          issue_ysel;
    reg   [35:0] issue_y;
    reg    [1:0] issue_side;        // 0 bank, 1..3 anchor terms
    reg    [2:0] issue_rrot;
    reg   [11:0] issue_rrow;        // base address, row and column parts
    reg    [5:0] issue_rcol;
    reg    [1:0] issue_rstride;
    reg    [2:0] issue_rsplit;
    reg    [2:0] issue_dest;
    reg    [2:0] issue_wrot;
    reg   [12:0] issue_wrow;
    reg    [6:0] issue_wcol;
    reg    [1:0] issue_wstride;
    reg    [2:0] issue_wsplit;
    reg    [4:0] issue_gaddr;
    reg    [2:0] issue_pair;        // partner register or pair select
    reg    [1:0] issue_pair_sign;   // 0 none, 1 plus, 2 minus
    reg          issue_zero;

    // serial workspace port and bank requests
    reg          sread_en;
    reg          sread_buffer;      // step 5 row buffer, beside the lane reads
    reg    [2:0] sread_memory;
    reg   [11:0] sread_addr;
    reg          bread_en;          // last finished bank
    reg   [12:0] bread_addr;
    reg          wread_en;          // bank being written
    reg   [12:0] wread_addr;
    reg          bwrite_en;
    reg   [12:0] bwrite_addr;
    reg   [35:0] bwrite_data;

    reg          snap_busy;
    reg          w_fetch;           // W operand of step 5 to the broadcast
    reg    [2:0] w_fetch_lane;
    reg    [4:0] w_fetch_addr;
    reg    [7:0] row_lane_base;     // first element j of a step 5 slot
    wire  [35:0] w_shared [0:W-1];
    reg   [35:0] w_any;             // W word of the broadcast, OR of the lanes
    wire         dx_issue, dx_push;
    wire         dx_pop;
    reg   [35:0] dx_fifo [0:7];
    reg    [2:0] dx_wp, dx_rp;
    wire  [35:0] g_local [0:W-1];

    reg          cur;               // last finished bank
    reg   [15:0] live;
    reg    [3:0] anchor;
    reg          anchor_valid;

    // ------------------------------------------------------------------
    // Covariance banks
    // ------------------------------------------------------------------
    reg          snap_issue;
    reg   [12:0] snap_addr;
    reg          snap_bank;
    wire   [1:0] pass_read;
    wire  [12:0] pass_raddr [0:1];
    reg   [35:0] bank_q [0:1];      // read data, 3 cycles after the request
    reg   [35:0] bank_side_1;       // finished bank's read data, one cycle late

    assign pass_read[0]  = cur ? wread_en : bread_en;
    assign pass_read[1]  = cur ? bread_en : wread_en;
    assign pass_raddr[0] = cur ? wread_addr : bread_addr;
    assign pass_raddr[1] = cur ? bread_addr : wread_addr;

    wire snap_accept = snap_issue && !pass_read[snap_bank];

    // The result and copy delays have no reset and drain during the reset,
    // so no bank, workspace, small store or FIFO takes a write while rst is
    // high. Only the lanes' slot stores can, and every chain starts from zero.

    genvar bank, block, memory, lane, step_bit;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : banks
            wire [12:0] raddr = pass_read[bank] ? pass_raddr[bank] : snap_addr;
            wire        write = bwrite_en && (cur != bank) && !rst;
            wire [35:0] block_q [0:BANK_BLOCKS-1];
            reg  [35:0] block_r [0:BANK_BLOCKS-1];
            wire [35:0] block_or [0:BANK_BLOCKS];

            // A block's output is cleared unless it was read, so the read
            // data is the OR of the blocks. The clear is the block's own
            // output reset, because a cleared fabric register takes a
            // set/reset net of its own and fragments the logic tiles.
            assign block_or[0] = 36'd0;

            for (block = 0; block < BANK_BLOCKS; block = block + 1) begin : blocks
                cov_ram ram (
                    .clk           (clk),
                    .read_select   (raddr[12:9] == block),
                    .write_enable  (write && bwrite_addr[12:9] == block),
                    .write_address (bwrite_addr[8:0]),
                    .write_data    (bwrite_data),
                    .read_address  (raddr[8:0]),
                    .read_data     (block_q[block])
                );
                always @(posedge clk)
                    block_r[block] <= block_q[block];
                assign block_or[block + 1] = block_or[block] | block_r[block];
            end

            always @(posedge clk) begin
                bank_q[bank] <= block_or[BANK_BLOCKS];
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Workspace: W memories of WS_BLOCKS blocks. Each memory has one read
    // address from the lanes and one registered write port. Writes come from
    // the lanes or from the copy streams, never both in one cycle. A serial
    // read takes the lane addresses while the lanes are idle, except that
    // the step 5 mover reads its row buffer beside the lane reads, so the
    // buffer block has a second address.
    // ------------------------------------------------------------------
    reg  [11:0] lread_addr  [0:W-1];
    reg  [W-1:0] lane_on;           // memory read by a valid lane or the serial port
    wire [W-1:0] buffer_lane_select;
    reg  [11:0] mwrite_addr [0:W-1];
    reg  [35:0] mwrite_data [0:W-1];
    reg  [W-1:0] mwrite_en;
    reg         sread_buffer_1, sread_buffer_2, sread_buffer_3;
    reg   [2:0] sread_memory_1;
    reg   [8:0] sread_addr_1;
    reg         sread_buffer_4;
    reg  [35:0] buffer_word;
    wire [35:0] sread_q;            // serial word, 4 cycles after the request
    reg         pivot_bad;          // sread_q is negative or zero
    reg  [35:0] lane_word [0:W-1];  // lane port data of each memory
    wire [35:0] lane_pick [0:W-1];
    wire [35:0] buffer_pick [0:W-1];
    reg  [35:0] lane_any, buffer_any, lane_word_any;
    integer     any_memory;

    // sign and exponent of a word that is negative or zero
    function not_positive;
        input [8:0] top;
        not_positive = top[8] || top[7:0] == 8'd0;
    endfunction

    // A valid lane never reads the buffer block while the mover reads a
    // buffer, so the other memories' buffer words are then clear.
    always @(*) begin
        lane_any      = 36'd0;
        buffer_any    = 36'd0;
        lane_word_any = 36'd0;
        for (any_memory = 0; any_memory < W; any_memory = any_memory + 1) begin
            lane_any      = lane_any | lane_pick[any_memory];
            buffer_any    = buffer_any | buffer_pick[any_memory];
            lane_word_any = lane_word_any | lane_word[any_memory];
        end
    end

    always @(posedge clk) begin
        sread_buffer_1 <= sread_en && sread_buffer;
        sread_buffer_2 <= sread_buffer_1;
        sread_buffer_3 <= sread_buffer_2;
        sread_memory_1 <= sread_memory;
        sread_addr_1   <= sread_addr[8:0];
        sread_buffer_4 <= sread_buffer_3;
        buffer_word    <= buffer_any;
        pivot_bad      <= not_positive(sread_buffer_3 ? buffer_any[35:27] : lane_any[35:27]);
    end

    // The serial word is taken from the lane data registers, so that it
    // shares their OR trees, and only the pivot check has a register of
    // its own.
    assign sread_q = sread_buffer_4 ? buffer_word : lane_word_any;

    generate
        for (memory = 0; memory < W; memory = memory + 1) begin : workspace
            reg  [WS_BLOCKS-1:0] lselect_2;
            wire [WS_BLOCKS-1:0] lselect_1;
            wire [35:0] block_q [0:WS_BLOCKS-1];
            reg  [35:0] block_r [0:WS_BLOCKS-1];
            reg  [35:0] buffer_r;
            wire [35:0] block_or [0:WS_BLOCKS];
            wire        buffer_here = sread_buffer_1 && sread_memory_1 == memory;

            // lane data, the OR of the cleared block registers
            assign block_or[0] = 36'd0;

            for (block = 0; block < WS_BLOCKS; block = block + 1) begin : blocks
                wire [8:0] raddr;

                if (block == BUF_BLOCK) begin : buffer_port
                    assign raddr = buffer_here ? sread_addr_1 : lread_addr[memory][8:0];
                    always @(posedge clk)
                        buffer_r <= block_q[block];
                end else begin : lane_port
                    assign raddr = lread_addr[memory][8:0];
                end

                assign lselect_1[block] = lread_addr[memory][11:9] == block && lane_on[memory];

                // The buffer block's output also feeds the serial read, so
                // its lane copy is cleared in the fabric as well. Every other
                // block is cleared by its output reset alone.
                cov_ram ram (
                    .clk           (clk),
                    .read_select   (lselect_1[block] || (block == BUF_BLOCK && buffer_here)),
                    .write_enable  (mwrite_en[memory] && mwrite_addr[memory][11:9] == block && !rst),
                    .write_address (mwrite_addr[memory][8:0]),
                    .write_data    (mwrite_data[memory]),
                    .read_address  (raddr),
                    .read_data     (block_q[block])
                );
                always @(posedge clk) begin
                    lselect_2[block] <= lselect_1[block];
                    if (block == BUF_BLOCK)
                        block_r[block] <= lselect_2[block] ? block_q[block] : 36'd0;
                    else
                        block_r[block] <= block_q[block];
                end
                assign block_or[block + 1] = block_or[block] | block_r[block];
            end

            assign lane_pick[memory]   = block_or[WS_BLOCKS];
            assign buffer_lane_select[memory] = lselect_1[BUF_BLOCK];
            assign buffer_pick[memory] = buffer_r;

            always @(posedge clk)
                lane_word[memory] <= lane_pick[memory];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Lane port addresses, one a memory, registered. A memory's lane data
    // is cleared unless a valid lane or the serial port reads it. A serial
    // read is never issued beside a lane read, so it takes the base address
    // of every memory, and the serial word is the OR of the lane data.
    // ------------------------------------------------------------------
    wire [11:0] issue_rbase = issue_rrow + {6'd0, issue_rcol};
    wire        serial_read = sread_en && !sread_buffer;
    wire [11:0] read_base   = serial_read ? sread_addr : issue_rbase;
    wire  [1:0] read_stride = serial_read ? 2'd0 : issue_rstride;
    wire  [2:0] read_split  = serial_read ? 3'd0 : issue_rsplit;

    generate
        for (memory = 0; memory < W; memory = memory + 1) begin : read_addresses
            always @(posedge clk) begin
                lane_on[memory]    <= serial_read ? sread_memory == memory : issue_valid[lane_of(memory, issue_rrot)];
                lread_addr[memory] <= read_base
                    + stride_offset(lane_of(memory, issue_rrot), read_stride)
                    + ((memory < read_split) ? 12'd1 : 12'd0);
            end
        end
    endgenerate

    // The OR of the memories' read data is only right if these never meet,
    // so a testbench stops on either
    // synthesis translate_off
    always @(posedge clk)
        if (!rst && sread_buffer_1 && |buffer_lane_select)
            $fatal(1, "%t cov_unit: buffer read meets a lane read of the buffer block", $time);
    always @(posedge clk)
        if (!rst && serial_read && |issue_valid)
            $fatal(1, "%t cov_unit: serial read meets a lane read", $time);
    // synthesis translate_on

    // ------------------------------------------------------------------
    // Operand pipeline
    // ------------------------------------------------------------------
    wire [W-1:0] valid_4;
    wire   [2:0] rrot_4;
    wire         xsel_4, ysel_4;
    wire  [35:0] y_4;
    wire   [3:0] gaddr_2;

    cov_delay #(.WIDTH(W + 3 + 2 + 36), .DEPTH(T_OP - 1)) operand_delay (
        .clk (clk),
        .in  ({issue_valid, issue_rrot, issue_xsel, issue_ysel, issue_y}),
        .out ({valid_4, rrot_4, xsel_4, ysel_4, y_4})
    );

    // g is read from its block two cycles ahead of the operand register
    cov_delay #(.WIDTH(4), .DEPTH(T_OP - 3)) gaddr_delay (
        .clk (clk),
        .in  (issue_gaddr[3:0]),
        .out (gaddr_2)
    );

    reg  [35:0] op_x [0:W-1];
    reg  [35:0] op_y [0:W-1];
    reg  [W-1:0] op_valid;

    always @(posedge clk)
        op_valid <= valid_4;

    // Lane l takes memory l + rrot. The rotation is built from steps of 1, 2
    // and 4 memories, one 2:1 select a bit each, which maps to fewer LUTs
    // than a W:1 select behind a modulo add.
    wire [36*W-1:0] x_rotation [0:3];

    generate
        for (memory = 0; memory < W; memory = memory + 1) begin : x_words
            assign x_rotation[0][36*memory +: 36] = lane_word[memory];
        end
        for (step_bit = 0; step_bit < 3; step_bit = step_bit + 1) begin : x_steps
            for (lane = 0; lane < W; lane = lane + 1) begin : lanes
                assign x_rotation[step_bit + 1][36*lane +: 36] = rrot_4[step_bit]
                    ? x_rotation[step_bit][36*(((lane + (1 << step_bit)) % W)) +: 36]
                    : x_rotation[step_bit][36*lane +: 36];
            end
        end
        for (lane = 0; lane < W; lane = lane + 1) begin : operands
            always @(posedge clk) begin
                op_x[lane] <= (xsel_4 == X_ONE) ? ONE : x_rotation[3][36*lane +: 36];
                op_y[lane] <= (ysel_4 == Y_LOCAL) ? g_local[lane] : y_4;
            end
        end
    endgenerate

    // adder stage controls
    wire  [1:0] amode_add;
    wire        negate_add;
    wire  [4:0] slot_add;
    wire  [1:0] side_add;
    wire [35:0] bank_side_add;
    reg  [35:0] anchor_term [0:2];

    cov_delay #(.WIDTH(2 + 1 + 5 + 2), .DEPTH(T_ADD)) adder_delay (
        .clk (clk),
        .in  ({issue_amode, issue_negate, issue_slot, issue_side}),
        .out ({amode_add, negate_add, slot_add, side_add})
    );

    always @(posedge clk)
        bank_side_1 <= bank_q[cur];

    cov_delay #(.WIDTH(36), .DEPTH(T_ADD - 4)) side_delay (
        .clk (clk),
        .in  (bank_side_1),
        .out (bank_side_add)
    );

    wire [35:0] side_value = (side_add == 2'd0) ? bank_side_add : anchor_term[side_add - 2'd1];

    // result stage controls
    wire [W-1:0] wmask_r;
    wire   [2:0] dest_r, wrot_r, wsplit_r, pair_r;
    wire  [12:0] wbase_r;
    wire   [1:0] wstride_r, pair_sign_r;
    wire   [4:0] gaddr_r;
    wire         zero_r;

    cov_delay #(.WIDTH(W + 3 + 3 + 3 + 3 + 2 + 2 + 5 + 1), .DEPTH(T_RES)) result_delay (
        .clk (clk),
        .in  ({issue_wmask, issue_dest, issue_wrot, issue_wsplit, issue_pair,
               issue_wstride, issue_pair_sign, issue_gaddr, issue_zero}),
        .out ({wmask_r, dest_r, wrot_r, wsplit_r, pair_r,
               wstride_r, pair_sign_r, gaddr_r, zero_r})
    );

    // write base, summed in the first cycle of the delay
    reg  [12:0] wbase_1;

    always @(posedge clk)
        wbase_1 <= issue_wrow + {6'd0, issue_wcol};

    cov_delay #(.WIDTH(13), .DEPTH(T_RES - 1)) wbase_delay (
        .clk (clk),
        .in  (wbase_1),
        .out (wbase_r)
    );

    // ------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------
    wire [35:0] lane_result [0:W-1];
    wire [W-1:0] lane_sat;
    reg  [35:0] partner [0:5];
    reg         pair_override;
    reg  [35:0] pair_a, pair_b;

    generate
        for (lane = 0; lane < W; lane = lane + 1) begin : lanes
            cov_lane unit (
                .clk          (clk),
                .op_valid     (op_valid[lane]),
                .op_x         (op_x[lane]),
                .op_y         (op_y[lane]),
                .add_mode     (amode_add),
                .add_negate   (negate_add),
                .add_slot     (slot_add),
                .add_side     (side_value),
                .direct       ((lane == 1) ? pair_override : 1'b0),
                .direct_a     (pair_a),
                .direct_b     (pair_b),
                .result       (lane_result[lane]),
                .sat          (lane_sat[lane])
            );
        end
    endgenerate

    // Second adder of the marginalization stream: lane 1 adds the
    // partner column term to the row result of lane 0.
    always @(posedge clk) begin
        pair_override <= (dest_r == D_PAIR) && wmask_r[0];
        pair_a        <= lane_result[0];
        case (pair_sign_r)
            2'd1:    pair_b <= partner[pair_r];
            2'd2:    pair_b <= negate(partner[pair_r]);
            default: pair_b <= 36'd0;
        endcase
    end

    wire        pair_active_2;
    wire        zero_2;
    wire [12:0] waddr_2;

    cov_delay #(.WIDTH(15), .DEPTH(T_RES2 - T_RES)) pair_delay (
        .clk (clk),
        .in  ({dest_r == D_PAIR && wmask_r[0], zero_r, wbase_r}),
        .out ({pair_active_2, zero_2, waddr_2})
    );

    // ------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------

    // serial writes of the copy streams, merged into the memory ports
    wire        swrite_en;
    wire  [2:0] swrite_memory;
    wire [11:0] swrite_addr;
    wire [35:0] swrite_data;

    // A serial write is never issued beside a lane write, so it enters the
    // rotation in place of lane 0 and takes its memory as the rotation.
    wire        serial_write = swrite_en;
    wire  [2:0] write_rotation = serial_write ? swrite_memory : wrot_r;
    wire [11:0] write_base     = serial_write ? swrite_addr : wbase_r[11:0];
    wire  [1:0] write_stride   = serial_write ? 2'd0 : wstride_r;
    wire  [2:0] write_split    = serial_write ? 3'd0 : wsplit_r;

    // Memory m takes lane m - wrot, by steps of 1, 2 and 4 as for op_x
    wire [36*W-1:0] result_rotation [0:3];

    generate
        for (lane = 0; lane < W; lane = lane + 1) begin : result_words
            assign result_rotation[0][36*lane +: 36] = (lane == 0 && serial_write) ? swrite_data : lane_result[lane];
        end
        for (step_bit = 0; step_bit < 3; step_bit = step_bit + 1) begin : result_steps
            for (memory = 0; memory < W; memory = memory + 1) begin : memories
                assign result_rotation[step_bit + 1][36*memory +: 36] = write_rotation[step_bit]
                    ? result_rotation[step_bit][36*(((memory + W - ((1 << step_bit) % W)) % W)) +: 36]
                    : result_rotation[step_bit][36*memory +: 36];
            end
        end

        for (memory = 0; memory < W; memory = memory + 1) begin : write_ports
            wire serial_here = swrite_en && swrite_memory == memory;
            wire lane_here   = (dest_r == D_WS) && wmask_r[lane_of(memory, wrot_r)];

            always @(posedge clk) begin
                mwrite_en[memory]   <= serial_here || lane_here;
                mwrite_addr[memory] <= write_base
                    + stride_offset(lane_of(memory, write_rotation), write_stride)
                    + ((memory < write_split) ? 12'd1 : 12'd0);
                mwrite_data[memory] <= result_rotation[3][36*memory +: 36];
            end
        end
    endgenerate

    // synthesis translate_off
    always @(posedge clk)
        if (!rst && serial_write && dest_r == D_WS && |wmask_r)
            $fatal(1, "%t cov_unit: serial write meets a lane write", $time);
    // synthesis translate_on

    always @(posedge clk)
        if (dest_r == D_REG && wmask_r[0])
            partner[pair_r] <= lane_result[0];

    // ------------------------------------------------------------------
    // Bank writes: lane 0 results, the second adder and the copy streams
    // ------------------------------------------------------------------
    reg         copy_bank_en;
    reg  [12:0] copy_bank_addr;
    reg  [35:0] copy_bank_data;

    always @(posedge clk) begin
        if (pair_active_2) begin
            bwrite_en   <= 1'b1;
            bwrite_addr <= waddr_2;
            bwrite_data <= zero_2 ? 36'd0 : lane_result[1];
        end else if (dest_r == D_BANK && wmask_r[0]) begin
            bwrite_en   <= 1'b1;
            bwrite_addr <= wbase_r;
            bwrite_data <= lane_result[0];
        end else begin
            bwrite_en   <= copy_bank_en;
            bwrite_addr <= copy_bank_addr;
            bwrite_data <= copy_bank_data;
        end
    end

    // ------------------------------------------------------------------
    // Reciprocal, shared by the scan and the pivots
    // ------------------------------------------------------------------
    // The iterative reciprocal takes a new operand only while idle is high,
    // which is RECIP_GAP cycles after its last start. The scan issues its
    // operands exactly that far apart, and a pivot waits for idle.
    localparam [7:0] RECIP_GAP = 8'd15;

    reg         recip_valid;
    reg  [35:0] recip_in;
    wire [35:0] recip_out;
    wire        recip_sat;
    wire        recip_idle;
    wire        recip_done;
    reg   [6:0] recip_results;      // scan results written so far

    fp36_recip_iter reciprocal (
        .clk   (clk),
        .start (recip_valid),
        .a     (recip_in),
        .y     (recip_out),
        .sat   (recip_sat),
        .idle  (recip_idle)
    );

    cov_delay #(.WIDTH(1), .DEPTH(`FP36_RECIP_LAT)) recip_delay (
        .clk (clk),
        .in  (recip_valid),
        .out (recip_done)
    );

    // synthesis translate_off
    always @(posedge clk)
        if (!rst && recip_valid && !recip_idle)
            $fatal(1, "%t cov_unit: reciprocal started while busy", $time);
    // synthesis translate_on

    // ------------------------------------------------------------------
    // Copy streams: requests carry a descriptor that meets the data
    // ------------------------------------------------------------------
    localparam C_BANK   = 3'd2;     // write bank
    localparam C_DX     = 3'd3;     // correction FIFO
    localparam C_ANCHOR = 3'd4;     // anchor term register
    localparam C_PIVOT  = 3'd5;     // pivot check of step 3

    reg         bcopy_en;           // from bank reads, 3 cycles
    reg         bcopy_bank;
    reg   [2:0] bcopy_memory;
    reg  [11:0] bcopy_addr;
    reg         hcopy_en;           // from the held pair, 2 cycles
    reg   [2:0] hcopy_memory;
    reg  [11:0] hcopy_addr;
    reg         scopy_en;           // from the serial port or late bank, 4 cycles
    reg   [2:0] scopy_dest;
    reg         scopy_from_bank;
    reg         scopy_zero;
    reg  [12:0] scopy_addr;
    localparam K_DIAG     = 2'd0;   // factor copy kinds
    localparam K_RESIDUAL = 2'd1;
    localparam K_RECIP    = 2'd2;

    reg         fcopy_en;           // from the factor, 2 cycles
    reg   [1:0] fcopy_kind;
    reg   [6:0] fcopy_index;

    wire        bcopy_en_d, hcopy_en_d, scopy_en_d, fcopy_en_d;
    wire  [2:0] bcopy_memory_d, scopy_dest_d, hcopy_memory_d;
    wire        bcopy_bank_d, scopy_from_bank_d, scopy_zero_d;
    wire  [1:0] fcopy_kind_d;
    wire [11:0] bcopy_addr_d;
    wire [12:0] scopy_addr_d;
    wire [11:0] hcopy_addr_d;
    wire  [6:0] fcopy_index_d;

    cov_delay #(.WIDTH(1 + 1 + 3 + 12), .DEPTH(3)) bcopy_delay (
        .clk (clk),
        .in  ({bcopy_en, bcopy_bank, bcopy_memory, bcopy_addr}),
        .out ({bcopy_en_d, bcopy_bank_d, bcopy_memory_d, bcopy_addr_d})
    );

    cov_delay #(.WIDTH(1 + 3 + 12), .DEPTH(2)) hcopy_delay (
        .clk (clk),
        .in  ({hcopy_en, hcopy_memory, hcopy_addr}),
        .out ({hcopy_en_d, hcopy_memory_d, hcopy_addr_d})
    );

    cov_delay #(.WIDTH(1 + 3 + 1 + 1 + 13), .DEPTH(4)) scopy_delay (
        .clk (clk),
        .in  ({scopy_en, scopy_dest, scopy_from_bank, scopy_zero, scopy_addr}),
        .out ({scopy_en_d, scopy_dest_d, scopy_from_bank_d, scopy_zero_d, scopy_addr_d})
    );

    cov_delay #(.WIDTH(1 + 2 + 7), .DEPTH(3)) fcopy_delay (
        .clk (clk),
        .in  ({fcopy_en, fcopy_kind, fcopy_index}),
        .out ({fcopy_en_d, fcopy_kind_d, fcopy_index_d})
    );

    assign swrite_en     = bcopy_en_d || hcopy_en_d;
    assign swrite_memory = hcopy_en_d ? hcopy_memory_d : bcopy_memory_d;
    assign swrite_addr   = hcopy_en_d ? hcopy_addr_d : bcopy_addr_d;
    assign swrite_data   = hcopy_en_d ? held_data : bank_q[bcopy_bank_d ? ~cur : cur];

    // broadcast operand of the next sweep
    localparam F_NONE   = 2'd0;
    localparam F_FACTOR = 2'd1;
    localparam F_HELD   = 2'd2;
    localparam F_BANK   = 2'd3;

    reg   [1:0] fetch_source;
    reg   [1:0] fetch_1, fetch_2, fetch_3;
    reg  [35:0] bc_next, bc_now;

    reg         w_fetch_1, w_fetch_2;

    always @(posedge clk) begin
        fetch_1 <= fetch_source;
        fetch_2 <= fetch_1;
        fetch_3 <= fetch_2;
        w_fetch_1      <= w_fetch;
        w_fetch_2      <= w_fetch_1;
        if (w_fetch_2)
            bc_next <= w_any;
        else if (fetch_2 == F_FACTOR)
            bc_next <= factor_data;
        else if (fetch_2 == F_HELD)
            bc_next <= held_data;
        else if (fetch_3 == F_BANK)
            bc_next <= bank_q[~cur];
    end

    // ------------------------------------------------------------------
    // Small stores: pivot list, g, W buffer, FIFOs
    // ------------------------------------------------------------------
    // The pivot list is read one cycle behind its address, and every pass
    // reads it only after the scan has written it.
    (* ram_style = "block", no_rw_check *)
    reg  [17:0] klist [0:127];     // {k mod 6, k / W, k mod W, k}
    reg  [17:0] kentry;
    wire  [6:0] kentry_addr;
    reg   [2:0] scan_m, scan_six;   // index of the next scanned d_k
    reg   [4:0] scan_d;
    reg   [2:0] pivots_m;           // m by W
    reg   [4:0] pivots_d;
    reg         g_write;
    reg   [2:0] g_lane;
    reg   [3:0] g_addr;
    reg  [35:0] g_data;

    wire  [4:0] w_shared_addr;
    wire  [3:0] g_read_addr;
    wire [35:0] g_shared [0:W-1];

    // One block each for g and W of every lane. Both reads are registered
    // once more behind the block to keep the block output off the lane
    // operand and broadcast paths. g is written only by the pivots and read
    // by steps 5 and 6, and a W word is read at least one cycle after its
    // write, so neither block sees a read of the word being written.
    // A single-word read (g of step 6, W of the broadcast) clears the other
    // lanes' outputs, so the word is the OR of the six registers.
    wire         g_single;
    wire   [2:0] g_single_lane;

    generate
        for (lane = 0; lane < W; lane = lane + 1) begin : stores
            wire [35:0] g_q, w_q;
            reg  [35:0] g_hold, w_hold;

            cov_ram g_store (
                .clk           (clk),
                .read_select   (!g_single || g_single_lane == lane),
                .write_enable  (g_write && g_lane == lane && !rst),
                .write_address ({5'd0, g_addr}),
                .write_data    (g_data),
                .read_address  ({5'd0, g_read_addr}),
                .read_data     (g_q)
            );

            cov_ram w_store (
                .clk           (clk),
                .read_select   (w_fetch_lane == lane),
                .write_enable  (dest_r == D_WBUF && wmask_r[lane] && !rst),
                .write_address ({4'd0, gaddr_r}),
                .write_data    (lane_result[lane]),
                .read_address  ({4'd0, w_shared_addr}),
                .read_data     (w_q)
            );

            always @(posedge clk) begin
                g_hold <= g_q;
                w_hold <= w_q;
            end

            assign g_local[lane]  = g_hold;
            assign g_shared[lane] = g_hold;
            assign w_shared[lane] = w_hold;
        end
    endgenerate

    reg [35:0] g_any;
    integer any_lane;

    always @(*) begin
        g_any = 36'd0;
        w_any = 36'd0;
        for (any_lane = 0; any_lane < W; any_lane = any_lane + 1) begin
            g_any = g_any | g_shared[any_lane];
            w_any = w_any | w_shared[any_lane];
        end
    end

    // ------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------
    localparam P_IDLE   = 5'd0;
    localparam P_INIT   = 5'd1;
    localparam P_WAIT   = 5'd2;
    localparam P_DONE   = 5'd3;
    localparam P_SYX    = 5'd4;     // sync: rows 0..14 of P to the workspace
    localparam P_SYQ    = 5'd5;     // sync: Q_held to the workspace
    localparam P_SYT    = 5'd6;     // sync: Phi P for rows 0..14
    localparam P_SYP    = 5'd7;     // sync: T Phi' + Q
    localparam P_SYOUT  = 5'd8;     // sync and augmentation to the bank
    localparam P_SCAN   = 5'd9;     // update: informed pivots, 1/d, residual
    localparam P_COPY   = 5'd10;    // update: clone columns of P to A
    localparam P_STEPA  = 5'd11;    // update step 1
    localparam P_STEPS  = 5'd12;    // update step 2
    localparam P_LDL    = 5'd13;    // update step 3, one column
    localparam P_PIVOT  = 5'd14;    // update step 3, pivot and scaling
    localparam P_YROW   = 5'd15;    // update: residual as row NS of A
    localparam P_STEPB  = 5'd16;    // update step 4
    localparam P_ZVEC   = 5'd17;    // update step 6, z
    localparam P_DX     = 5'd18;    // update step 6, B z
    localparam P_ABS    = 5'd19;    // update step 7
    localparam P_STEP5  = 5'd20;    // update step 5
    localparam P_OUT    = 5'd21;    // update: correction stream
    localparam P_MRS    = 5'd22;    // marginalization: row starts
    localparam P_MPRE   = 5'd23;    // marginalization: rows of a and b
    localparam P_MOUT   = 5'd24;    // marginalization stream
    localparam P_START  = 5'd25;    // decide the pass of a taken command

    // Lane t is inside when base + t < limit, that is when limit - base > t,
    // so one subtraction serves every lane of a mask.
    function [W-1:0] lanes_above;
        input [9:0] room;
        integer t;
        for (t = 0; t < W; t = t + 1)
            lanes_above[t] = !room[9] && (room[8:0] > t[8:0]);
    endfunction

    function [W-1:0] lanes_below;
        input [7:0] base;
        input [7:0] limit;
        lanes_below = lanes_above({2'b00, limit} - {2'b00, base});
    endfunction

    // value times a constant, as shifts and adds
    function [11:0] scale;
        input [7:0] value;
        input [7:0] factor;
        integer t;
        begin
            scale = 12'd0;
            for (t = 0; t < 8; t = t + 1)
                if (factor[t])
                    scale = scale + ({4'd0, value} << t);
        end
    endfunction

    reg   [4:0] phase, after_wait;
    reg   [3:0] step;
    reg   [7:0] wait_count;
    reg   [2:0] command;
    reg   [3:0] slot_a, slot_b;
    reg         first_clone;
    reg         flip;

    reg   [6:0] group, sweep, sweeps;

    // the scan's factor reads walk the list one entry a cycle
    assign kentry_addr = (phase == P_SCAN && step == 4'd2) ? group + 7'd1 : group;

    always @(posedge clk)
        kentry <= klist[kentry_addr];
    reg   [4:0] slot, slots, slot_base, slot_count;
    reg   [2:0] setup;
    reg   [7:0] slot_index;          // W * slot (+ offset)
    reg  [11:0] slot_words;          // NCW * W * slot
    reg  [11:0] slot_words2;         // XCW * W * slot
    reg  [11:0] slot_words3;         // QCW * W * slot
    reg   [4:0] pivots_div;          // (m - 1) / W
    reg   [2:0] d_memory;            // D_q in the workspace
    reg  [11:0] d_addr;
    reg   [4:0] d_word;
    reg   [7:0] row_index;
    reg  [15:0] zz_next;
    reg [W-1:0] diag_mask;
    reg   [6:0] pivots, pivot_col;

    reg   [2:0] gm, cm, rm, um, vm;  // indices mod W
    reg   [5:0] block_offset;        // offset in the clone block, one-hot
    reg   [2:0] pivot_offset;
    reg   [4:0] gd, cd, ud, vd;      // indices div W
    reg  [11:0] gb, rb;              // row offsets
    reg  [12:0] zq, pq, sq;          // fold offsets, quotient and remainder
    reg   [2:0] zr, pr, sr;
    reg  [12:0] lrow, lrow2;         // q(q-1)/2 in the L region
    reg  [12:0] zcount, zrow, rs_row;
    reg   [6:0] u, v;
    reg   [8:0] hcount;
    reg  [35:0] g_now;

    // step 5 row state
    reg   [4:0] row_count, row_slots;
    reg         par;
    reg   [2:0] row_mod;
    reg   [4:0] row_div;
    reg  [11:0] row_words;

    // mover of step 5
    reg         mv_busy;
    reg   [5:0] mv_delay;
    reg         mv_drain, mv_pref;
    reg   [6:0] mv_drain_row, mv_pref_row, mv_e;
    reg  [12:0] mv_drain_rs, mv_pref_rs;
    reg   [2:0] mv_em;
    reg   [4:0] mv_ed;

    // marginalization state
    reg   [6:0] base_a, base_b;
    reg   [6:0] head_col [0:5];
    // head_z is kept in registers. Mapped as a memory, its write address
    // was registered from the next value of group, ten LUTs deep.
    (* mem2reg *)
    reg  [12:0] head_z [0:5];
    reg  [11:0] row_base;
    reg   [2:0] col_mod [0:5];
    reg   [4:0] col_div [0:5];
    reg   [2:0] row_pick;            // MR row of the row operation
    reg   [1:0] row_sign;            // 0 none, 1 plus, 2 minus
    reg         row_in_a;
    reg   [3:0] uc, vc;              // clone of u, v
    reg   [2:0] uo, vo;              // offset in the clone
    wire  [2:0] u_axis = (u < CI) ? {1'b0, u[1:0]} : uo - 3'd3;
    wire  [2:0] v_axis = (v < CI) ? {1'b0, v[1:0]} : vo - 3'd3;

    // sync stream stages
    reg         y0_valid, y0_zero, y0_last, y0_done;
    reg  [12:0] y0_z;
    reg   [6:0] y0_su, y0_sv;
    reg   [7:0] sy_u, sy_v;           // {quotient, remainder} of u and v by W
    reg   [7:0] y0_u_split, y0_v_split;
    reg   [7:0] ya_high_split;
    reg   [2:0] ya_low_mod;
    reg         ya_valid, ya_zero, ya_last;
    reg   [1:0] ya_kind;             // 0 bank, 1 PII, 2 V
    reg   [3:0] ya_low;
    reg  [12:0] ya_z;
    reg         yb_valid, yb_zero, yb_last;
    reg   [1:0] yb_kind;
    reg   [2:0] yb_memory;
    reg  [11:0] yb_row;
    reg  [12:0] yb_z;
    reg   [4:0] yb_column;

    // correction stream
    reg   [3:0] dx_count, dx_inflight;
    reg   [6:0] dx_sent;

    wire  [6:0] mr_row = (group < 3) ? base_b + group : base_a + group - 7'd3;

    // Packed index of (u, c) for the column c = head_col of partner term
    // group, stepped from that of (u - 1, c) when row u reads it. The step
    // of each term is decoded with the row.
    localparam [6:0] NS7 = NS_VALUE[6:0];
    reg         head_first;
    reg   [5:0] head_down;
    reg   [6:0] head_step;
    wire [12:0] head_next = head_z[group[2:0]]
                            + (head_first ? 13'd0 : head_down[group[2:0]] ? {6'd0, head_step} : 13'd1);

    // Packed index of the next element of a walk: down column c while the
    // row r is below the limit, else the next word. The three walks share
    // the adder down the column, and the tests only select the sum, to keep
    // them off the carry chain.
    localparam [6:0] COPY_LAST = NS_LAST - CI;
    wire        walk_down   = (phase == P_SYX && v < u) || (phase == P_COPY && v + CI < u)
                              || (phase == P_MPRE && v < mr_row);
    wire  [6:0] walk_step   = ((phase == P_COPY) ? COPY_LAST : NS_LAST) - v;
    wire [12:0] walk_far    = zcount + {6'd0, walk_step};
    wire [12:0] zcount_walk = walk_down ? walk_far : zcount + 13'd1;
    wire  [6:0] anchor_base = 7'd18 + {1'b0, anchor, 2'b00} + {2'b00, anchor, 1'b0};
    reg   [2:0] anchor_memory;
    reg   [4:0] anchor_word;
    reg   [6:0] anchor_rem;
    reg   [4:0] anchor_quo;

    // anchor position by W, by repeated subtraction while a pass runs
    always @(posedge clk) begin
        if (phase == P_IDLE) begin
            anchor_rem <= anchor_base;
            anchor_quo <= 5'd0;
        end else if (anchor_rem >= LANES_VALUE[6:0]) begin
            anchor_rem <= anchor_rem - LANES_VALUE[6:0];
            anchor_quo <= anchor_quo + 5'd1;
        end
        {anchor_word, anchor_memory} <= split_add(anchor_quo, anchor_rem[2:0], {1'b0, v[1:0]});
    end
    wire        snap_blocks = snap_busy && (snap_bank != cur);

    assign cmd_ready  = (phase == P_IDLE) && !snap_blocks && !rst;
    assign init_ready = (phase == P_INIT) && (u == v) && (u < 15) && !rst;
    assign w_shared_addr = w_fetch_addr;
    assign g_read_addr   = (phase == P_ZVEC) ? gd[3:0] : gaddr_2;
    assign g_single      = phase == P_ZVEC;
    assign g_single_lane = gm;

    // Workspace row of P'_II (a 15-wide row) or of Phi P, as a table. The
    // low index is below 15 whenever the row is used.
    function [11:0] sync_row;
        input       narrow;
        input [3:0] low;
        reg   [4:0] t;
        begin
            sync_row = 12'd0;
            for (t = 5'd0; t < 5'd16; t = t + 5'd1)
                if (low == t[3:0])
                    sync_row = narrow ? PB + scale({3'b000, t}, QCW) : VB + scale({3'b000, t}, XCW);
        end
    endfunction

    // source of a state index in the augmentation into slot s
    function [6:0] source_of;
        input [6:0] index;
        input [6:0] slot_first;
        reg   [6:0] offset;
        begin
            offset = index - slot_first;
            if (index >= slot_first && index < slot_first + 6)
                source_of = (offset < 3) ? offset : offset + 7'd9;
            else
                source_of = index;
        end
    endfunction

    // live slots other than a and b, whose positions the operations move
    reg [15:0] moving_mask;

    always @(posedge clk)
        moving_mask <= live & ~(16'd1 << slot_a) & ~(16'd1 << slot_b);

    task next_slot;
        begin
            slot        <= slot + 5'd1;
            slot_index  <= slot_index + W;
            slot_words  <= slot_words + NCW * W;
            row_lane_base <= row_lane_base + W;
        end
    endtask

    task first_slot;
        input [7:0] index;
        begin
            slot        <= 5'd0;
            slot_index  <= index;
            slot_words  <= 12'd0;
            slot_words2 <= 12'd0;
            slot_words3 <= 12'd0;
        end
    endtask

    task go_wait;
        input [7:0] cycles;
        input [4:0] next_phase;
        begin
            phase      <= P_WAIT;
            wait_count <= cycles;
            after_wait <= next_phase;
            step       <= 4'd0;
        end
    endtask

    task issue_lanes;
        input [W-1:0] valid;
        input   [1:0] amode;
        input         negative;
        input         xsel;
        input  [35:0] y;
        input   [2:0] rrot;
        input  [11:0] rrow;
        input   [5:0] rcol;
        input   [1:0] rstride;
        input   [2:0] rsplit;
        begin
            issue_valid   <= valid;
            issue_amode   <= amode;
            issue_negate  <= negative;
            issue_xsel    <= xsel;
            issue_ysel    <= Y_SHARED;
            issue_y       <= y;
            issue_rrot    <= rrot;
            issue_rrow    <= rrow;
            issue_rcol    <= rcol;
            issue_rstride <= rstride;
            issue_rsplit  <= rsplit;
        end
    endtask

    task issue_write;
        input   [2:0] dest;
        input [W-1:0] wmask;
        input   [2:0] wrot;
        input  [12:0] wrow;
        input   [6:0] wcol;
        input   [1:0] wstride;
        input   [2:0] wsplit;
        begin
            issue_dest    <= dest;
            issue_wmask   <= wmask;
            issue_wrot    <= wrot;
            issue_wrow    <= wrow;
            issue_wcol    <= wcol;
            issue_wstride <= wstride;
            issue_wsplit  <= wsplit;
        end
    endtask

    // Lane masks of the sweeps. A limit one higher shifts the mask by one
    // lane, since base + t < limit + 1 when base + t - 1 < limit.
    wire   [9:0] room_states = NS_VALUE[9:0] - {2'b00, slot_index};
    wire   [9:0] room_group  = {3'b000, group} - {2'b00, slot_index};
    wire   [9:0] room_pivots = {3'b000, pivots} - {2'b00, slot_index};
    wire [W-1:0] below_states  = lanes_above(room_states);
    wire [W-1:0] below_states1 = {below_states[W-2:0], !room_states[9]};
    wire [W-1:0] below_group   = lanes_above(room_group);
    wire [W-1:0] below_group1  = {below_group[W-2:0], !room_group[9]};
    wire [W-1:0] below_pivots  = lanes_above(room_pivots);
    wire [W-1:0] within_pivots = below_pivots & ~below_group;

    // column part of the S addresses of steps 2 and 3
    wire  [5:0] slot_column = {1'b0, slot_base} + {1'b0, slot};

    // broadcast of the current sweep: the fetched value is taken at slot 0
    wire [35:0] bc_value = (slot == 5'd0) ? bc_next : bc_now;

    // g of step 6, read from the store of lane q mod 6 alone
    wire [35:0] g_read = g_any;

    integer h;

    // d_k against the pivot threshold, the fp36 compare d >= dmin
    // registered with the factor word. An exponent of 255 reads as the
    // largest value, as in the model. Such a d_k is at least every threshold
    // and at most only the largest one, so otherwise the word itself is
    // compared, once.
    localparam [34:0] LARGEST = {8'd254, {27{1'b1}}};

    function [34:0] magnitude;
        input [34:0] value;
        magnitude = (value[34:27] == 8'd255) ? LARGEST : value;
    endfunction

    reg         dmin_sign, dmin_zero, dmin_largest;
    reg  [34:0] dmin_key;
    reg  [35:0] factor_q;
    reg         informed;
    wire        key_below  = factor_data[34:0] < dmin_key;
    wire        d_top      = factor_data[34:27] == 8'd255;
    wire        d_zero     = factor_data[34:27] == 8'd0;
    wire        d_at_least = d_top || !key_below;
    wire        d_at_most  = d_top ? dmin_largest : (key_below || factor_data[34:0] == dmin_key);

    always @(posedge clk) begin
        factor_q <= factor_data;
        informed <= !d_zero && (factor_data[35] ? (dmin_sign && !dmin_zero && d_at_most)
                                                : (dmin_sign || dmin_zero || d_at_least));
    end

    // (NS - 1 - i) / W + 1 from i by W
    always @(posedge clk) begin
        row_count <= ((row_mod > LAST_R) ? LAST_Q - 5'd1 : LAST_Q) - row_div + 5'd1;
        row_slots <= (row_count > SLOT_MIN) ? row_count : SLOT_MIN;
    end

    always @(posedge clk) begin
        // one-cycle strobes and default issue
        done            <= 1'b0;
        update_rejected <= 1'b0;
        issue_valid     <= {W{1'b0}};
        issue_wmask     <= {W{1'b0}};
        issue_dest      <= D_NONE;
        issue_slot      <= slot;
        issue_side      <= 2'd0;
        issue_gaddr     <= 5'd0;
        issue_pair      <= 3'd0;
        issue_pair_sign <= 2'd0;
        issue_zero      <= 1'b0;
        issue_ysel      <= Y_SHARED;

        // The operand and write fields are loaded in every cycle, because
        // only a valid lane or a set write mask uses them. Holding them put
        // one enable over 66 registers across the unit, and that net ended
        // the worst routed paths.
        issue_amode     <= A_ZERO;
        issue_negate    <= 1'b0;
        issue_xsel      <= X_MEMORY;
        issue_y         <= bc_value;
        issue_rrot      <= 3'd0;
        issue_rrow      <= 12'd0;
        issue_rcol      <= 6'd0;
        issue_rstride   <= 2'd0;
        issue_rsplit    <= 3'd0;
        issue_wrot      <= 3'd0;
        issue_wrow      <= 13'd0;
        issue_wcol      <= 7'd0;
        issue_wstride   <= 2'd0;
        issue_wsplit    <= 3'd0;

        fetch_source    <= F_NONE;
        w_fetch         <= 1'b0;
        factor_read     <= 1'b0;
        held_read       <= 1'b0;
        sread_en        <= 1'b0;
        sread_buffer    <= 1'b0;
        bread_en        <= 1'b0;
        wread_en        <= 1'b0;
        bcopy_en        <= 1'b0;
        hcopy_en        <= 1'b0;
        scopy_en        <= 1'b0;
        fcopy_en        <= 1'b0;
        recip_valid     <= 1'b0;
        g_write         <= 1'b0;
        bcopy_bank      <= 1'b0;

        if (slot == 5'd0)
            bc_now <= bc_next;

        case (phase)

        // The pass is decoded from registers one cycle after the command is
        // taken, to keep cmd_valid out of the next-phase logic.
        P_IDLE: begin
            if (cmd_valid && cmd_ready) begin
                phase       <= P_START;
                command     <= cmd_op;
                slot_a      <= cmd_slot;
                slot_b      <= cmd_anchor;
                first_clone <= cmd_first;
                dmin_sign   <= update_dmin[35];
                dmin_zero   <= update_dmin[34:27] == 8'd0;
                dmin_key    <= magnitude(update_dmin[34:0]);
                dmin_largest <= magnitude(update_dmin[34:0]) == LARGEST;
                base_a      <= 7'd18 + {1'b0, cmd_slot, 2'b00} + {2'b00, cmd_slot, 1'b0};
                base_b      <= 7'd18 + {1'b0, cmd_anchor, 2'b00} + {2'b00, cmd_anchor, 1'b0};
            end
        end

        P_START: begin
            flip        <= 1'b1;
            step        <= 4'd0;
            group       <= 7'd0;
            sweep       <= 7'd0;
            setup       <= 3'd0;
            u           <= 7'd0;
            v           <= 7'd0;
            zcount      <= 13'd0;
            first_slot(8'd0);
            case (command)
                3'd0: phase <= P_INIT;
                3'd1: begin
                    phase  <= P_SYX;
                    gm     <= 3'd0;
                    gb     <= 12'd0;
                    um     <= 3'd0;
                    ud     <= 5'd0;
                end
                3'd2: begin
                    phase    <= P_SCAN;
                    pivots   <= 7'd0;
                    recip_results <= 7'd0;
                    pivots_m <= 3'd0;
                    pivots_d <= 5'd0;
                    scan_m   <= 3'd0;
                    scan_d   <= 5'd0;
                    scan_six <= 3'd0;
                end
                3'd3: begin
                    phase  <= P_MRS;
                    um     <= 3'd0;
                    ud     <= 5'd0;
                    for (h = 0; h < 6; h = h + 1) begin
                        head_col[h] <= (h < 3) ? base_b + h[6:0] : base_a + h[6:0] - 7'd3;
                        head_z[h]   <= (h < 3) ? {6'd0, base_b + h[6:0]} : {6'd0, base_a + h[6:0] - 7'd3};
                    end
                end
                default: phase <= P_DONE;
            endcase
        end

        P_WAIT: begin
            if (wait_count == 8'd0)
                phase <= after_wait;
            else
                wait_count <= wait_count - 8'd1;
        end

        P_DONE: begin
            done  <= 1'b1;
            phase <= P_IDLE;
            if (flip)
                cur <= ~cur;
            case (command)
                3'd0: begin
                    live         <= 16'd0;
                    anchor_valid <= 1'b0;
                end
                3'd1: begin
                    live[slot_a] <= 1'b1;
                    if (first_clone) begin
                        anchor       <= slot_a;
                        anchor_valid <= 1'b1;
                    end
                end
                3'd3: begin
                    live[slot_a] <= 1'b0;
                    if (slot_a != slot_b)
                        anchor <= slot_b;
                    else
                        anchor_valid <= 1'b0;
                end
                default: ;
            endcase
        end

        // --------------------------------------------------------------
        // Initialization: IMU variances on the diagonal, zero elsewhere
        // --------------------------------------------------------------
        P_INIT: begin
            if (u != v || u >= 15 || init_valid) begin
                copy_bank_en   <= 1'b1;
                copy_bank_addr <= zcount;
                copy_bank_data <= (u == v && u < 15) ? init_data : 36'd0;
                zcount <= zcount_walk;
                if (v == NS - 1) begin
                    if (u == NS - 1)
                        go_wait(8'd8, P_DONE);
                    u <= u + 7'd1;
                    v <= u + 7'd1;
                end else
                    v <= v + 7'd1;
            end
        end

        // --------------------------------------------------------------
        // Sync and augmentation
        // --------------------------------------------------------------
        P_SYX: begin
            // u = k, v = y, zcount = packed index of P(k, y)
            bread_en     <= 1'b1;
            bread_addr   <= zcount;
            bcopy_en     <= 1'b1;
            bcopy_memory <= add_mod(gm, um);
            bcopy_addr   <= gb + {7'd0, ud};
            um <= add_mod(um, 3'd1);
            ud <= (um == W - 1) ? ud + 5'd1 : ud;
            zcount <= zcount_walk;
            if (v == NS - 1) begin
                v      <= 7'd0;
                um     <= 3'd0;
                ud     <= 5'd0;
                u      <= u + 7'd1;
                zcount <= {6'd0, u} + 13'd1;
                gm     <= add_mod(gm, 3'd1);
                gb     <= gb + XCW;
                if (u == 14) begin
                    go_wait(8'd6, P_SYQ);
                    u      <= 7'd0;
                    gm     <= 3'd0;
                    gb     <= 12'd0;
                    hcount <= 9'd225;
                end
            end else
                v <= v + 7'd1;
        end

        P_SYQ: begin
            // u = i, v = j of Q_held
            held_read    <= 1'b1;
            held_addr    <= hcount;
            hcount       <= hcount + 9'd1;
            hcopy_en     <= 1'b1;
            hcopy_memory <= add_mod(gm, um);
            hcopy_addr   <= QB + gb + {7'd0, ud};
            um <= add_mod(um, 3'd1);
            ud <= (um == W - 1) ? ud + 5'd1 : ud;
            if (v == 14) begin
                v  <= 7'd0;
                um <= 3'd0;
                ud <= 5'd0;
                u  <= u + 7'd1;
                gm <= add_mod(gm, 3'd1);
                gb <= gb + QCW;
                if (u == 14) begin
                    go_wait(8'd6, P_SYT);
                    group  <= 7'd0;
                    gm     <= 3'd0;
                    gb     <= 12'd0;
                    hcount <= 9'd0;
                    setup  <= SETUP;
                    sweep  <= 7'd0;
                    cm     <= 3'd0;
                    rb     <= 12'd0;
                    first_slot(8'd0);
                end
            end else
                v <= v + 7'd1;
        end

        P_SYT: begin
            // group i, sweep k, lanes over y = W s + l
            if (setup != 3'd0) begin
                setup <= setup - 3'd1;
                if (setup == SETUP) begin
                    fetch_source <= F_HELD;
                    held_read    <= 1'b1;
                    held_addr    <= hcount;
                end
            end else begin
                issue_lanes(below_states, (sweep == 7'd0) ? A_ZERO : A_SUM, 1'b0,
                            X_MEMORY, bc_value, cm, XB + rb, {1'b0, slot}, 2'd0, 3'd0);
                if (sweep == 14)
                    issue_write(D_WS, below_states, gm, VB + gb, {2'b00, slot}, 2'd0, 3'd0);
                if (slot == 5'd0 && sweep != 14) begin
                    fetch_source <= F_HELD;
                    held_read    <= 1'b1;
                    held_addr    <= hcount + {2'd0, sweep} + 9'd1;
                end
                if (slot + 5'd1 == ROW_GROUP) begin
                    first_slot(8'd0);
                    if (sweep == 14) begin
                        sweep  <= 7'd0;
                        cm     <= 3'd0;
                        rb     <= 12'd0;
                        group  <= group + 7'd1;
                        gm     <= add_mod(gm, 3'd1);
                        gb     <= gb + XCW;
                        hcount <= hcount + 9'd15;
                        setup  <= SETUP;
                        if (group == 14) begin
                            go_wait(RAW, P_SYP);
                            group  <= 7'd0;
                            gm     <= 3'd0;
                            gd     <= 5'd0;
                            hcount <= 9'd0;
                            cm     <= 3'd0;
                            cd     <= 5'd0;
                        end
                    end else begin
                        sweep <= sweep + 7'd1;
                        cm    <= add_mod(cm, 3'd1);
                        rb    <= rb + XCW;
                    end
                end else
                    next_slot;
            end
        end

        P_SYP: begin
            // group j, sweep k (15 is the Q sweep), lanes over i = W s + l <= j
            if (setup != 3'd0) begin
                setup <= setup - 3'd1;
                if (setup == SETUP) begin
                    fetch_source <= F_HELD;
                    held_read    <= 1'b1;
                    held_addr    <= hcount;
                end
            end else begin
                if (sweep != 15)
                    issue_lanes(below_group1, (sweep == 7'd0) ? A_ZERO : A_SUM, 1'b0,
                                X_MEMORY, bc_value, cm, VB + slot_words2, {1'b0, cd}, 2'd2, 3'd0);
                else begin
                    issue_lanes(below_group1, A_SUM, 1'b0,
                                X_MEMORY, ONE, gm, QB + slot_words3, {1'b0, gd}, 2'd3, 3'd0);
                    issue_write(D_WS, below_group1, gm,
                                PB + slot_words3, {2'b00, gd}, 2'd3, 3'd0);
                end
                if (slot == 5'd0 && sweep < 14) begin
                    fetch_source <= F_HELD;
                    held_read    <= 1'b1;
                    held_addr    <= hcount + {2'd0, sweep} + 9'd1;
                end
                if (slot + 5'd1 == SLOT_MIN) begin
                    first_slot(8'd0);
                    if (sweep == 15) begin
                        sweep  <= 7'd0;
                        cm     <= 3'd0;
                        cd     <= 5'd0;
                        group  <= group + 7'd1;
                        gm     <= add_mod(gm, 3'd1);
                        gd     <= (gm == W - 1) ? gd + 5'd1 : gd;
                        hcount <= hcount + 9'd15;
                        setup  <= SETUP;
                        if (group == 14) begin
                            go_wait(RAW, P_SYOUT);
                            u         <= 7'd0;
                            v         <= 7'd0;
                            sy_u      <= 8'd0;
                            sy_v      <= 8'd0;
                            zcount    <= 13'd0;
                            y0_valid  <= 1'b0;
                            y0_last   <= 1'b0;
                            y0_done   <= 1'b0;
                            ya_valid  <= 1'b0;
                            ya_last   <= 1'b0;
                            yb_valid  <= 1'b0;
                            yb_last   <= 1'b0;
                        end
                    end else begin
                        sweep <= sweep + 7'd1;
                        cm    <= add_mod(cm, 3'd1);
                        cd    <= (cm == W - 1) ? cd + 5'd1 : cd;
                    end
                end else begin
                    next_slot;
                    slot_words2 <= slot_words2 + XCW * W;
                    slot_words3 <= slot_words3 + QCW * W;
                end
            end
        end

        P_SYOUT: begin
            // stage 0: sources of element (u, v) in the augmented matrix
            if (!y0_done) begin
                y0_valid <= 1'b1;
                y0_done  <= (u == NS - 1);
                y0_z     <= zcount;
                y0_zero  <= first_clone && ((u >= 12 && u <= 14) || (v >= 12 && v <= 14));
                y0_last  <= (u == NS - 1);
                y0_u_split <= sy_u;
                y0_v_split <= sy_v;
                y0_su    <= source_of(u, base_a - 7'd3);
                y0_sv    <= source_of(v, base_a - 7'd3);
                zcount <= zcount_walk;
                if (v == NS - 1) begin
                    u    <= u + 7'd1;
                    v    <= u + 7'd1;
                    sy_u <= split_add(sy_u[7:3], sy_u[2:0], 3'd1);
                    sy_v <= split_add(sy_u[7:3], sy_u[2:0], 3'd1);
                end else begin
                    v    <= v + 7'd1;
                    sy_v <= split_add(sy_v[7:3], sy_v[2:0], 3'd1);
                end
            end else
                y0_valid <= 1'b0;

            // stage 1: which store holds it
            ya_valid <= y0_valid;
            ya_z     <= y0_z;
            ya_zero  <= y0_zero;
            ya_last  <= y0_last && y0_valid;
            if (y0_su < 15 && y0_sv < 15) begin
                ya_kind       <= 2'd1;
                ya_low        <= (y0_su < y0_sv) ? y0_su[3:0] : y0_sv[3:0];
                ya_high_split <= split_small((y0_su < y0_sv) ? y0_sv[3:0] : y0_su[3:0]);
                ya_low_mod    <= lane_small((y0_su < y0_sv) ? y0_su[3:0] : y0_sv[3:0]);
            end else if (y0_su < 15) begin
                ya_kind       <= 2'd2;
                ya_low        <= y0_su[3:0];
                ya_high_split <= y0_v_split;
                ya_low_mod    <= lane_small(y0_su[3:0]);
            end else if (y0_sv < 15) begin
                ya_kind       <= 2'd2;
                ya_low        <= y0_sv[3:0];
                ya_high_split <= y0_u_split;
                ya_low_mod    <= lane_small(y0_sv[3:0]);
            end else
                ya_kind <= 2'd0;

            // stage 2: memory, row offset and word of the column
            yb_valid  <= ya_valid;
            yb_z      <= ya_z;
            yb_zero   <= ya_zero;
            yb_last   <= ya_last;
            yb_kind   <= ya_kind;
            yb_memory <= add_mod(ya_low_mod, ya_high_split[2:0]);
            yb_row    <= sync_row(ya_kind == 2'd1, ya_low);
            yb_column <= ya_high_split[7:3];

            // stage 3: requests
            if (yb_valid) begin
                scopy_en        <= 1'b1;
                scopy_dest      <= C_BANK;
                scopy_addr      <= yb_z;
                scopy_zero      <= yb_zero;
                scopy_from_bank <= (yb_kind == 2'd0);
                if (yb_kind == 2'd0) begin
                    bread_en   <= 1'b1;
                    bread_addr <= yb_z;
                end else begin
                    sread_en     <= 1'b1;
                    sread_memory <= yb_memory;
                    sread_addr   <= yb_row + {7'd0, yb_column};
                end
                if (yb_last)
                    go_wait(8'd40, P_DONE);
            end
        end

        // --------------------------------------------------------------
        // Update: pivots, residual column and reciprocals of d
        // --------------------------------------------------------------
        P_SCAN: begin
            case (step)
                4'd0: if (factor_ready) begin
                    factor_read <= 1'b1;
                    factor_row  <= group;
                    factor_col  <= group;
                    fcopy_en    <= 1'b1;
                    fcopy_kind  <= K_DIAG;
                    fcopy_index <= group;
                    group       <= group + 7'd1;
                    if (group == NC - 1) begin
                        step       <= 4'd1;
                        wait_count <= 8'd8;
                        group      <= 7'd0;
                    end
                end
                4'd1: begin
                    pivots_div <= (pivots_m == 3'd0) ? pivots_d - 5'd1 : pivots_d;
                    if (wait_count == 8'd0) begin
                        step  <= 4'd2;
                        if (pivots == 7'd0) begin
                            flip  <= 1'b0;
                            phase <= P_DONE;
                        end
                    end else
                        wait_count <= wait_count - 8'd1;
                end
                4'd2: begin
                    factor_read <= 1'b1;
                    factor_row  <= kentry[6:0];
                    factor_col  <= NC;
                    fcopy_en    <= 1'b1;
                    fcopy_kind  <= K_RESIDUAL;
                    fcopy_index <= group;
                    group       <= group + 7'd1;
                    if (group + 7'd1 == pivots) begin
                        step       <= 4'd3;
                        wait_count <= 8'd1;
                        group      <= 7'd0;
                    end
                end

                // d_k once more, one word every RECIP_GAP cycles
                4'd3: begin
                    if (wait_count == 8'd0) begin
                        factor_read <= 1'b1;
                        factor_row  <= kentry[6:0];
                        factor_col  <= kentry[6:0];
                        fcopy_en    <= 1'b1;
                        fcopy_kind  <= K_RECIP;
                        group       <= group + 7'd1;
                        wait_count  <= RECIP_GAP - 8'd1;
                        if (group + 7'd1 == pivots) begin
                            go_wait(`FP36_RECIP_LAT + 8, P_COPY);
                            u      <= 7'd0;
                            v      <= 7'd0;
                            um     <= FIRST_M;
                            ud     <= FIRST_D;
                            block_offset <= 6'd1;
                            gm     <= 3'd0;
                            gb     <= 12'd0;
                            zcount <= CI;
                            zrow   <= CI;
                        end
                    end else
                        wait_count <= wait_count - 8'd1;
                end
                default: ;
            endcase
        end

        // clone columns of P to A in factor order, A[r][k] = P(r, state of
        // column k). The bank is read along the state columns CI + v, and
        // {ud, um} walks the matching k by W. u = r.
        P_COPY: begin
            bread_en     <= 1'b1;
            bread_addr   <= zcount;
            bcopy_en     <= 1'b1;
            bcopy_memory <= add_mod(gm, um);
            bcopy_addr   <= gb + {7'd0, ud};
            {ud, um}     <= state_step(um, ud, block_offset[2], block_offset[5]);
            block_offset <= {block_offset[4:0], block_offset[5]};
            zcount <= zcount_walk;
            if (v == NC - 1) begin
                v      <= 7'd0;
                um     <= FIRST_M;
                ud     <= FIRST_D;
                block_offset <= 6'd1;
                u      <= u + 7'd1;
                gm     <= add_mod(gm, 3'd1);
                gb     <= gb + NCW;
                zrow   <= (u < CI) ? zrow + NS - {6'd0, u} - 13'd1 : zrow + 13'd1;
                zcount <= (u < CI) ? zrow + NS - {6'd0, u} - 13'd1 : zrow + 13'd1;
                if (u == NS - 1) begin
                    go_wait(RAW, P_STEPA);
                    group <= 7'd0;
                    gm    <= 3'd0;
                    gd    <= 5'd0;
                    setup <= SETUP;
                    sweep <= 7'd0;
                end
            end else
                v <= v + 7'd1;
        end

        // step 1: A[i][q], group q, sweep p (column j = k + p), lanes over rows
        P_STEPA: begin
            if (setup != 3'd0) begin
                setup <= setup - 3'd1;
                if (setup == SETUP - 1) begin
                    pivot_col <= kentry[6:0];
                    cm        <= kentry[9:7];
                    cd        <= kentry[14:10];
                end
                if (setup == SETUP - 2) begin
                    sweeps    <= NC - pivot_col;
                    first_slot(8'd0);
                end
            end else begin
                issue_lanes(below_states, (sweep == 7'd0) ? A_ZERO : A_SUM, 1'b0,
                            X_MEMORY, (sweep == 7'd0) ? ONE : bc_value, cm, slot_words, {1'b0, cd}, 2'd1, 3'd0);
                if (sweep + 7'd1 == sweeps)
                    issue_write(D_WS, below_states, gm, {1'b0, slot_words}, {2'b00, gd}, 2'd1, 3'd0);
                if (slot == 5'd0 && sweep + 7'd1 < sweeps) begin
                    fetch_source <= F_FACTOR;
                    factor_read  <= 1'b1;
                    factor_row   <= pivot_col;
                    factor_col   <= pivot_col + sweep + 7'd1;
                end
                if (slot + 5'd1 == ROW_GROUP) begin
                    first_slot(8'd0);
                    if (sweep + 7'd1 == sweeps) begin
                        sweep <= 7'd0;
                        group <= group + 7'd1;
                        gm    <= add_mod(gm, 3'd1);
                        gd    <= (gm == W - 1) ? gd + 5'd1 : gd;
                        setup <= SETUP;
                        if (group + 7'd1 == pivots) begin
                            go_wait(RAW, P_STEPS);
                            group <= 7'd0;
                            gm    <= 3'd0;
                            gd    <= 5'd0;
                            zq    <= 13'd0;
                            zr    <= 3'd0;
                        end
                    end else begin
                        sweep <= sweep + 7'd1;
                        cm    <= add_mod(cm, 3'd1);
                        cd    <= (cm == W - 1) ? cd + 5'd1 : cd;
                    end
                end else
                    next_slot;
            end
        end

        // step 2: S[q][q'], group q, sweep p (row of the state of factor
        // column k + p), lanes over q'
        P_STEPS: begin
            if (setup != 3'd0) begin
                setup <= setup - 3'd1;
                if (setup == SETUP) begin
                    slot_base  <= gd;
                    slot_count <= pivots_div - gd + 5'd1;
                    first_slot({1'b0, group} - {5'd0, gm});
                end
                if (setup == SETUP - 1) begin
                    pivot_col    <= kentry[6:0];
                    pivot_offset <= kentry[17:15];
                    rm           <= kentry[9:7];
                    slots        <= (slot_count > SLOT_MIN) ? slot_count : SLOT_MIN;
                    zz_next      <= fold_step(zq, zr, group);
                    diag_mask    <= {{(W-1){1'b0}}, 1'b1} << gm;
                end
                if (setup == SETUP - 2) begin
                    row_index    <= {1'b0, pivot_col} + CI;
                    sweeps       <= NC + 7'd1 - pivot_col;
                    rm           <= add_mod(rm, (pivot_offset < 3'd3) ? SIGMA_HI : SIGMA_LO);
                end
                if (setup == SETUP - 3) begin
                    row_index    <= (pivot_offset < 3'd3) ? row_index + 8'd3 : row_index - 8'd3;
                    block_offset <= 6'd1 << pivot_offset;
                end
                if (setup == SETUP - 4)
                    rb <= scale(row_index, NCW);
            end else begin
                if (sweep + 7'd1 != sweeps) begin
                    issue_lanes((slot < slot_count) ? within_pivots : {W{1'b0}},
                                (sweep == 7'd0) ? A_ZERO : A_SUM, 1'b0,
                                X_MEMORY, (sweep == 7'd0) ? ONE : bc_value, rm, rb, slot_column, 2'd0, 3'd0);
                    if (sweep + 7'd2 == sweeps)
                        issue_write(D_WS,
                                    ((slot < slot_count) ? within_pivots : {W{1'b0}})
                                    & ~((slot == 5'd0) ? diag_mask : {W{1'b0}}),
                                    zr, SB + zq[11:0], {1'b0, slot_column}, 2'd0, zr);
                end else begin
                    issue_lanes((slot == 5'd0) ? diag_mask : {W{1'b0}},
                                A_SUM, 1'b0, X_ONE, bc_value, rm, rb, 6'd0, 2'd0, 3'd0);
                    issue_write(D_WS, (slot == 5'd0) ? diag_mask : {W{1'b0}},
                                zr, SB + zq[11:0], {1'b0, slot_column}, 2'd0, zr);
                end
                if (slot == 5'd0 && sweep + 7'd2 < sweeps) begin
                    fetch_source <= F_FACTOR;
                    factor_read  <= 1'b1;
                    factor_row   <= pivot_col;
                    factor_col   <= pivot_col + sweep + 7'd1;
                end else if (slot == 5'd0 && sweep + 7'd2 == sweeps) begin
                    fetch_source <= F_BANK;
                    wread_en     <= 1'b1;
                    wread_addr   <= LB_RD + {6'd0, group};
                end
                if (slot + 5'd1 == slots) begin
                    first_slot({1'b0, group} - {5'd0, gm});
                    if (sweep + 7'd1 == sweeps) begin
                        sweep     <= 7'd0;
                        group     <= group + 7'd1;
                        gm        <= add_mod(gm, 3'd1);
                        gd        <= (gm == W - 1) ? gd + 5'd1 : gd;
                        {zq, zr}  <= zz_next;
                        setup     <= SETUP;
                        if (group + 7'd1 == pivots) begin
                            go_wait(RAW, P_LDL);
                            group <= 7'd0;
                            gm    <= 3'd0;
                            gd    <= 5'd0;
                            zq    <= 13'd0;
                            zr    <= 3'd0;
                            lrow  <= 13'd0;
                        end
                    end else begin
                        sweep        <= sweep + 7'd1;
                        block_offset <= {block_offset[4:0], block_offset[5]};
                        if (block_offset[2]) begin
                            rm <= add_mod(rm, BACK_R[2:0]);
                            rb <= rb - ROWS_BACK;
                        end else if (block_offset[5]) begin
                            rm <= add_mod(rm, FORTH_R[2:0]);
                            rb <= rb + ROWS_FORTH;
                        end else begin
                            rm <= add_mod(rm, 3'd1);
                            rb <= rb + NCW;
                        end
                    end
                end else
                    next_slot;
            end
        end

        // step 3: column q of L D L', sweep p, lanes over q'
        P_LDL: begin
            if (setup != 3'd0) begin
                setup <= setup - 3'd1;
                if (setup == SETUP) begin
                    sweeps     <= group + 7'd1;
                    slot_base  <= gd;
                    slot_count <= pivots_div - gd + 5'd1;
                    first_slot({1'b0, group} - {5'd0, gm});
                    pq <= 13'd0;
                    pr <= 3'd0;
                end
                if (setup == SETUP - 1) begin
                    slots      <= (slot_count > SLOT_MIN) ? slot_count : SLOT_MIN;
                    zz_next    <= fold_step(zq, zr, group);
                end
                // diagonal of S at line offset zr + q, and the word after it
                if (setup == SETUP - 2)
                    {d_word, d_memory} <= split_add(gd, gm, zr);
                if (setup == SETUP - 3) begin
                    d_addr     <= SB + zq[11:0] + {7'd0, d_word};
                    sr         <= add_mod(d_memory, 3'd1);
                    d_word     <= (d_memory == W - 1) ? d_word + 5'd1 : d_word;
                end
                if (setup == SETUP - 4)
                    sq         <= zq + {8'd0, d_word};
            end else begin
                if (sweep == 7'd0)
                    issue_lanes((slot < slot_count) ? within_pivots : {W{1'b0}},
                                A_ZERO, 1'b0, X_MEMORY, ONE, zr, SB + zq[11:0], slot_column, 2'd0, zr);
                else
                    issue_lanes((slot < slot_count) ? within_pivots : {W{1'b0}},
                                A_SUM, 1'b1, X_MEMORY, bc_value, pr, SB + pq[11:0], slot_column, 2'd0, pr);
                if (sweep == group)
                    issue_write(D_WS, (slot < slot_count) ? within_pivots : {W{1'b0}},
                                zr, SB + zq[11:0], {1'b0, slot_column}, 2'd0, zr);
                if (slot == 5'd0 && sweep != group) begin
                    fetch_source <= F_BANK;
                    wread_en     <= 1'b1;
                    wread_addr   <= lrow + {6'd0, sweep};
                end
                if (slot + 5'd1 == slots) begin
                    first_slot({1'b0, group} - {5'd0, gm});
                    if (sweep == group) begin
                        phase      <= P_PIVOT;
                        step       <= 4'd0;
                        wait_count <= RAW;
                    end else begin
                        sweep <= sweep + 7'd1;
                        if (sweep != 7'd0)
                            {pq, pr} <= fold_step(pq, pr, sweep - 7'd1);
                    end
                end else
                    next_slot;
            end
        end

        // step 3: D_q, g_q and the scaled column L[q'][q]
        P_PIVOT: begin
            case (step)
                4'd0: begin
                    if (wait_count == 8'd0 && recip_idle) begin
                        sread_en     <= 1'b1;
                        sread_memory <= d_memory;
                        sread_addr   <= d_addr;
                        scopy_en        <= 1'b1;
                        scopy_dest      <= C_PIVOT;
                        scopy_from_bank <= 1'b0;
                        step <= 4'd1;
                    end else
                        wait_count <= wait_count - 8'd1;
                end
                4'd1: ;                 // pivot check below
                4'd2: begin
                    if (recip_done) begin
                        g_now   <= recip_out;
                        g_write <= 1'b1;
                        g_lane  <= gm;
                        g_addr  <= gd[3:0];
                        g_data  <= recip_out;
                        v       <= group + 7'd1;
                        lrow2   <= lrow + {6'd0, group};
                        step    <= 4'd3;
                    end
                end
                4'd3: begin
                    if (v < pivots) begin
                        issue_lanes({{(W-1){1'b0}}, 1'b1}, A_ZERO, 1'b0, X_MEMORY, g_now,
                                    sr, SB + sq[11:0], 6'd0, 2'd0, 3'd0);
                        issue_slot <= SPARE_SLOT;
                        issue_write(D_BANK, {{(W-1){1'b0}}, 1'b1}, 3'd0, lrow2, group, 2'd0, 3'd0);
                        v     <= v + 7'd1;
                        lrow2 <= lrow2 + {6'd0, v};
                        sr    <= add_mod(sr, 3'd1);
                        sq    <= (sr == W - 1) ? sq + 13'd1 : sq;
                    end else begin
                        lrow     <= lrow + {6'd0, group};
                        group    <= group + 7'd1;
                        gm       <= add_mod(gm, 3'd1);
                        gd       <= (gm == W - 1) ? gd + 5'd1 : gd;
                        {zq, zr} <= zz_next;
                        setup    <= SETUP;
                        sweep    <= 7'd0;
                        if (group + 7'd1 == pivots) begin
                            go_wait(BRAW, P_YROW);
                            v  <= 7'd0;
                            vm <= 3'd0;
                            vd <= 5'd0;
                        end else
                            go_wait(BRAW, P_LDL);
                    end
                end
                default: ;
            endcase
        end

        // residual column as row NS of A
        P_YROW: begin
            wread_en     <= 1'b1;
            wread_addr   <= LB_RES + {6'd0, v};
            bcopy_en     <= 1'b1;
            bcopy_bank   <= 1'b1;
            bcopy_memory <= add_mod(YROW_M, vm);
            bcopy_addr   <= YB12 + {7'd0, vd};
            vm <= add_mod(vm, 3'd1);
            vd <= (vm == W - 1) ? vd + 5'd1 : vd;
            v  <= v + 7'd1;
            if (v + 7'd1 == pivots) begin
                group <= 7'd1;
                gm    <= ONE_M;
                gd    <= ONE_D;
                lrow  <= 13'd0;
                sweep <= 7'd0;
                setup <= SETUP;
                if (pivots == 7'd1) begin
                    go_wait(RAW, P_ZVEC);
                    group <= 7'd0;
                    gm    <= 3'd0;
                    gd    <= 5'd0;
                    um    <= YROW_M;
                    ud    <= 5'd0;
                end else
                    go_wait(RAW, P_STEPB);
            end
        end

        // step 4: B[i][q], group q >= 1, sweep p, lanes over rows 0..NS
        P_STEPB: begin
            if (setup != 3'd0) begin
                setup <= setup - 3'd1;
                if (setup == SETUP) begin
                    sweeps <= group + 7'd1;
                    first_slot(8'd0);
                    cm <= 3'd0;
                    cd <= 5'd0;
                end
            end else begin
                if (sweep == 7'd0)
                    issue_lanes(below_states1, A_ZERO, 1'b0, X_MEMORY, ONE,
                                gm, slot_words, {1'b0, gd}, 2'd1, 3'd0);
                else
                    issue_lanes(below_states1, A_SUM, 1'b1, X_MEMORY, bc_value,
                                cm, slot_words, {1'b0, cd}, 2'd1, 3'd0);
                if (sweep == group)
                    issue_write(D_WS, below_states1, gm, {1'b0, slot_words}, {2'b00, gd}, 2'd1, 3'd0);
                if (slot == 5'd0 && sweep != group) begin
                    fetch_source <= F_BANK;
                    wread_en     <= 1'b1;
                    wread_addr   <= lrow + {6'd0, sweep};
                end
                if (slot + 5'd1 == Y_GROUP) begin
                    first_slot(8'd0);
                    if (sweep == group) begin
                        sweep <= 7'd0;
                        lrow  <= lrow + {6'd0, group};
                        group <= group + 7'd1;
                        gm    <= add_mod(gm, 3'd1);
                        gd    <= (gm == W - 1) ? gd + 5'd1 : gd;
                        setup <= SETUP;
                        if (group + 7'd1 == pivots) begin
                            go_wait(RAW, P_ZVEC);
                            group <= 7'd0;
                            gm    <= 3'd0;
                            gd    <= 5'd0;
                            um    <= YROW_M;
                            ud    <= 5'd0;
                        end
                    end else begin
                        sweep <= sweep + 7'd1;
                        if (sweep != 7'd0) begin
                            cm <= add_mod(cm, 3'd1);
                            cd <= (cm == W - 1) ? cd + 5'd1 : cd;
                        end
                    end
                end else
                    next_slot;
            end
        end

        // step 6: z_q = y_q g_q, lane 0
        P_ZVEC: begin
            // four cycles a word: g_q is read from its block, registered
            // behind it, selected and then used
            step  <= (step == 4'd3) ? 4'd0 : step + 4'd1;
            g_now <= g_read;
            if (step == 4'd3) begin
            issue_lanes({{(W-1){1'b0}}, 1'b1}, A_ZERO, 1'b0, X_MEMORY, g_now, add_mod(YROW_M, gm), YB, {1'b0, gd}, 2'd0, 3'd0);
            issue_slot <= SPARE_SLOT;
            issue_write(D_BANK, {{(W-1){1'b0}}, 1'b1}, 3'd0, LB_Z, group, 2'd0, 3'd0);
            group <= group + 7'd1;
            gm    <= add_mod(gm, 3'd1);
            gd    <= (gm == W - 1) ? gd + 5'd1 : gd;
            if (group + 7'd1 == pivots) begin
                go_wait(BRAW, P_DX);
                group  <= 7'd0;
                sweep  <= 7'd0;
                sweeps <= pivots;
                setup  <= SETUP;
                cm     <= 3'd0;
                cd     <= 5'd0;
                first_slot(8'd0);
            end
            end
        end

        // step 6: correction in the anchored form, one group over rows
        P_DX: begin
            if (setup != 3'd0) begin
                setup <= setup - 3'd1;
                if (setup == SETUP) begin
                    fetch_source <= F_BANK;
                    wread_en     <= 1'b1;
                    wread_addr   <= LB_Z;
                end
            end else begin
                issue_lanes(below_states, (sweep == 7'd0) ? A_ZERO : A_SUM, 1'b0,
                            X_MEMORY, bc_value, cm, slot_words, {1'b0, cd}, 2'd1, 3'd0);
                if (sweep + 7'd1 == sweeps)
                    issue_write(D_WS, below_states, 3'd0, DXB, {2'b00, slot}, 2'd0, 3'd0);
                if (slot == 5'd0 && sweep + 7'd1 < sweeps) begin
                    fetch_source <= F_BANK;
                    wread_en     <= 1'b1;
                    wread_addr   <= LB_Z + {6'd0, sweep} + 13'd1;
                end
                if (slot + 5'd1 == ROW_GROUP) begin
                    first_slot(8'd0);
                    if (sweep + 7'd1 == sweeps) begin
                        go_wait(RAW, P_ABS);
                        v  <= 7'd0;
                        u  <= 7'd0;
                        um <= 3'd0;
                        ud <= 5'd0;
                        uc <= 4'd0;
                        uo <= 3'd0;
                    end else begin
                        sweep <= sweep + 7'd1;
                        cm    <= add_mod(cm, 3'd1);
                        cd    <= (cm == W - 1) ? cd + 5'd1 : cd;
                    end
                end else
                    next_slot;
            end
        end

        // step 7: anchor terms added to the other positions, lane 0
        P_ABS: begin
            case (step)
                4'd0: begin             // three cycles a term, for the index tables
                    wait_count <= wait_count + 8'd1;
                    if (wait_count == 8'd2) begin
                        if (anchor_valid) begin
                            sread_en        <= 1'b1;
                            sread_memory    <= anchor_memory;
                            sread_addr      <= DXB + {7'd0, anchor_word};
                            scopy_en        <= 1'b1;
                            scopy_dest      <= C_ANCHOR;
                            scopy_from_bank <= 1'b0;
                            scopy_addr      <= {11'd0, v[1:0]};
                        end
                        v          <= v + 7'd1;
                        wait_count <= 8'd0;
                        if (v == 7'd2) begin
                            step       <= 4'd1;
                            wait_count <= 8'd6;
                        end
                    end
                end
                4'd1: begin
                    if (wait_count == 8'd0)
                        step <= 4'd2;
                    else
                        wait_count <= wait_count - 8'd1;
                end
                4'd2: begin
                    issue_lanes({{(W-1){1'b0}}, 1'b1},
                                (anchor_valid && ((u >= 12 && u <= 14) ||
                                 (u >= CI && uo >= 3 && live[uc] && uc != anchor))) ? A_SIDE : A_ZERO,
                                1'b0, X_MEMORY, (u >= CI && !live[uc]) ? 36'd0 : ONE,
                                um, DXB, {1'b0, ud}, 2'd0, 3'd0);
                    issue_slot <= SPARE_SLOT;
                    issue_side <= (u < CI) ? u[1:0] - 2'd3 : uo[1:0] - 2'd2;
                    issue_write(D_WS, {{(W-1){1'b0}}, 1'b1}, um, DXB, {2'b00, ud}, 2'd0, 3'd0);
                    um <= add_mod(um, 3'd1);
                    ud <= (um == W - 1) ? ud + 5'd1 : ud;
                    u  <= u + 7'd1;
                    if (u >= CI) begin
                        uo <= (uo == 3'd5) ? 3'd0 : uo + 3'd1;
                        uc <= (uo == 3'd5) ? uc + 4'd1 : uc;
                    end
                    if (u == NS - 1) begin
                        go_wait(RAW, P_STEP5);
                        group     <= 7'd0;
                        row_mod   <= 3'd0;
                        row_div   <= 5'd0;
                        row_words <= 12'd0;
                        rs_row    <= 13'd0;
                        par       <= 1'b0;
                    end
                end
                default: ;
            endcase
        end

        // step 5: row i of P - W B', see the mover below
        P_STEP5: begin
            case (step)
                4'd0: begin             // P of row 0 to its buffer
                    mv_busy      <= 1'b1;
                    mv_delay     <= 6'd0;
                    mv_drain     <= 1'b0;
                    mv_pref      <= 1'b1;
                    mv_pref_row  <= 7'd0;
                    mv_pref_rs   <= 13'd0;
                    mv_e         <= 7'd0;
                    mv_em        <= 3'd0;
                    mv_ed        <= 5'd0;
                    step         <= 4'd1;
                    slot         <= 5'd0;
                    slot_index   <= 8'd0;
                end
                4'd1, 4'd6: begin       // W of the next row
                    if (!mv_busy) begin
                        issue_lanes(below_pivots, A_ZERO, 1'b0, X_MEMORY, ONE,
                                    (step == 4'd1) ? row_mod : add_mod(row_mod, 3'd1),
                                    (step == 4'd1) ? row_words : row_words + NCW, {1'b0, slot}, 2'd0, 3'd0);
                        issue_ysel  <= Y_LOCAL;
                        issue_slot  <= SPARE_SLOT;
                        issue_gaddr <= {(step == 4'd1) ? par : ~par, slot[3:0]};
                        issue_write(D_WBUF, below_pivots, 3'd0, 13'd0, 7'd0, 2'd0, 3'd0);
                        if (slot + 5'd1 == NCW) begin
                            first_slot(8'd0);
                            if (step == 4'd1) begin
                                step       <= 4'd2;
                                wait_count <= RAW;
                            end else
                                step  <= 4'd7;
                        end else begin
                            slot       <= slot + 5'd1;
                            slot_index <= slot_index + W;
                        end
                    end
                end
                4'd2: begin
                    if (wait_count == 8'd0)
                        step <= 4'd3;
                    else
                        wait_count <= wait_count - 8'd1;
                end
                4'd3: begin             // row setup and mover jobs
                    row_lane_base <= {1'b0, group};
                    sweep  <= 7'd0;
                    cm     <= 3'd0;
                    cd     <= 5'd0;
                    first_slot(8'd0);
                    mv_busy      <= (group != 7'd0) || (group + 7'd1 < NS);
                    mv_delay     <= RAW + 2;
                    mv_drain     <= (group != 7'd0);
                    mv_drain_row <= group - 7'd1;
                    mv_drain_rs  <= rs_row - (NS_NEXT - {6'd0, group});
                    mv_pref      <= (group + 7'd1 < NS);
                    mv_pref_row  <= group + 7'd1;
                    mv_pref_rs   <= rs_row + (NS - {6'd0, group});
                    mv_e         <= 7'd0;
                    mv_em        <= 3'd0;
                    mv_ed        <= 5'd0;
                    w_fetch      <= 1'b1;
                    w_fetch_lane <= 3'd0;
                    w_fetch_addr <= {par, 4'd0};
                    wait_count   <= 8'd2;
                    step         <= 4'd11;
                end
                4'd11: begin
                    if (wait_count == 8'd0) begin
                        slots <= row_slots;
                        step  <= 4'd4;
                    end else
                        wait_count <= wait_count - 8'd1;
                end
                4'd4: begin             // main sweeps over q
                    issue_lanes(lanes_below(row_lane_base, NS), (sweep == 7'd0) ? A_ZERO : A_SUM, 1'b0,
                                X_MEMORY, bc_value, add_mod(row_mod, cm), row_words + slot_words, {1'b0, cd}, 2'd1, 3'd0);
                    if (slot == 5'd0 && sweep + 7'd1 < pivots) begin
                        w_fetch      <= 1'b1;
                        w_fetch_lane <= add_mod(cm, 3'd1);
                        w_fetch_addr <= {par, (cm == W - 1) ? cd[3:0] + 4'd1 : cd[3:0]};
                    end
                    if (slot + 5'd1 == slots) begin
                        first_slot(8'd0);
                        row_lane_base <= {1'b0, group};
                        if (sweep + 7'd1 == pivots)
                            step <= 4'd5;
                        else begin
                            sweep <= sweep + 7'd1;
                            cm    <= add_mod(cm, 3'd1);
                            cd    <= (cm == W - 1) ? cd + 5'd1 : cd;
                        end
                    end else
                        next_slot;
                end
                4'd5: begin
                    if (!mv_busy)
                        step <= (group + 7'd1 < NS) ? 4'd6 : 4'd7;
                end
                4'd7: begin             // P' = P - acc into the row buffer
                    issue_lanes(lanes_below(row_lane_base, NS), A_NEGSUM, 1'b0, X_MEMORY, ONE,
                                3'd0, BUFB + {6'd0, par, 5'd0}, {1'b0, slot}, 2'd0, 3'd0);
                    issue_write(D_WS, lanes_below(row_lane_base, NS), 3'd0, BUFB + {7'd0, par, 5'd0}, {2'b00, slot}, 2'd0, 3'd0);
                    if (slot + 5'd1 == slots) begin
                        first_slot(8'd0);
                        group     <= group + 7'd1;
                        par       <= ~par;
                        row_mod   <= add_mod(row_mod, 3'd1);
                        row_div   <= (row_mod == W - 1) ? row_div + 5'd1 : row_div;
                        row_words <= row_words + NCW;
                        rs_row    <= rs_row + (NS - {6'd0, group});
                        wait_count <= W_GAP;
                        if (group + 7'd1 == NS)
                            step <= 4'd8;
                        else
                            step <= 4'd10;
                    end else
                        next_slot;
                end
                4'd8: begin             // last row to the bank
                    mv_busy      <= 1'b1;
                    mv_delay     <= RAW + 2;
                    mv_drain     <= 1'b1;
                    mv_drain_row <= NS - 1;
                    mv_drain_rs  <= PWORDS - 1;
                    mv_pref      <= 1'b0;
                    mv_e         <= 7'd0;
                    mv_em        <= 3'd0;
                    mv_ed        <= 5'd0;
                    step         <= 4'd9;
                end
                4'd10: begin
                    if (wait_count == 8'd0)
                        step <= 4'd3;
                    else
                        wait_count <= wait_count - 8'd1;
                end
                4'd9: begin
                    if (!mv_busy) begin
                        go_wait(8'd8, P_OUT);
                        u           <= 7'd0;
                        um          <= 3'd0;
                        ud          <= 5'd0;
                        dx_sent     <= 7'd0;
                    end
                end
                default: ;
            endcase
        end

        // correction stream
        P_OUT: begin
            if (u < NS && dx_count + dx_inflight < 4'd6) begin
                sread_en        <= 1'b1;
                sread_memory    <= um;
                sread_addr      <= DXB + {7'd0, ud};
                scopy_en        <= 1'b1;
                scopy_dest      <= C_DX;
                scopy_from_bank <= 1'b0;
                scopy_addr      <= {6'd0, u};
                um <= add_mod(um, 3'd1);
                ud <= (um == W - 1) ? ud + 5'd1 : ud;
                u  <= u + 7'd1;
            end
            if (dx_sent == NS)
                go_wait(8'd2, P_DONE);
        end

        // --------------------------------------------------------------
        // Marginalization
        // --------------------------------------------------------------
        P_MRS: begin
            // u = state index, {ud, um} = u by W
            for (h = 0; h < 6; h = h + 1)
                if (u == head_col[h]) begin
                    col_mod[h] <= um;
                    col_div[h] <= ud;
                end
            um <= add_mod(um, 3'd1);
            ud <= (um == W - 1) ? ud + 5'd1 : ud;
            u  <= u + 7'd1;
            if (u == NS - 1) begin
                phase  <= P_MPRE;
                group  <= 7'd0;
                v      <= 7'd0;
                zcount <= {6'd0, base_b};
                gb     <= 12'd0;
                vm     <= 3'd0;
                vd     <= 5'd0;
            end
        end

        // rows b and a of P, full length, to the workspace: group = row t
        P_MPRE: begin
            bread_en     <= 1'b1;
            bread_addr   <= zcount;
            bcopy_en     <= 1'b1;
            bcopy_memory <= vm;
            bcopy_addr   <= gb + {7'd0, vd};
            vm <= add_mod(vm, 3'd1);
            vd <= (vm == W - 1) ? vd + 5'd1 : vd;
            zcount <= zcount_walk;
            if (v == NS - 1) begin
                v      <= 7'd0;
                vm     <= 3'd0;
                vd     <= 5'd0;
                group  <= group + 7'd1;
                gb     <= gb + XCW;
                zcount <= (group + 7'd1 < 3) ? {6'd0, base_b} + {6'd0, group} + 13'd1 : {6'd0, base_a} + {6'd0, group} - 13'd2;
                if (group == 7'd5) begin
                    go_wait(8'd6, P_MOUT);
                    u      <= 7'd0;
                    um     <= 3'd0;
                    ud     <= 5'd0;
                    uc     <= 4'd0;
                    uo     <= 3'd0;
                    zrow   <= 13'd0;
                    rs_row <= 13'd0;
                    step   <= 4'd0;
                end
            end else
                v <= v + 7'd1;
        end

        // rows u: six partner terms, then the stored elements (u, v >= u)
        P_MOUT: begin
            case (step)
                4'd0: begin             // row decode
                    head_first <= u == 7'd0;
                    head_step  <= NS7 - u;
                    for (h = 0; h < 6; h = h + 1)
                        head_down[h] <= u <= head_col[h];
                    row_in_a <= (u >= CI) && (uc == slot_a);
                    row_pick <= 3'd0;
                    row_sign <= 2'd0;
                    if (u >= 12 && (u < CI || (uo >= 3 && moving_mask[uc]))) begin
                        row_pick <= (slot_a != slot_b) ? u_axis : u_axis + 3'd3;
                        row_sign <= (slot_a != slot_b) ? 2'd2 : 2'd1;
                    end else if (u >= CI && uo >= 3 && uc == slot_b && slot_a != slot_b) begin
                        row_pick <= u_axis + 3'd3;
                        row_sign <= 2'd1;
                    end
                    group <= 7'd0;
                    step  <= 4'd3;
                end
                4'd3: begin             // row offset of the partner terms
                    row_base <= MB + scale({5'd0, row_pick}, XCW);
                    step <= 4'd1;
                end
                4'd1: begin             // partner terms R(u, b_beta), R(u, a_beta)
                    issue_lanes({{(W-1){1'b0}}, 1'b1}, A_SIDE, 1'b0, X_MEMORY,
                                (row_sign == 2'd1) ? ONE : (row_sign == 2'd2) ? MINUS_ONE : 36'd0,
                                col_mod[group[2:0]], row_base, {1'b0, col_div[group[2:0]]}, 2'd0, 3'd0);
                    issue_slot <= SPARE_SLOT;
                    issue_write(D_REG, {{(W-1){1'b0}}, 1'b1}, 3'd0, 13'd0, 7'd0, 2'd0, 3'd0);
                    issue_pair <= group[2:0];
                    bread_en   <= 1'b1;
                    bread_addr <= head_next;
                    head_z[group[2:0]] <= head_next;
                    group <= group + 7'd1;
                    if (group == 7'd5) begin
                        step   <= 4'd2;
                        v      <= u;
                        vm     <= um;
                        vd     <= ud;
                        vc     <= uc;
                        vo     <= uo;
                        zcount <= rs_row;
                    end
                end
                4'd2: begin             // elements of row u
                    issue_lanes({{(W-1){1'b0}}, 1'b1}, A_SIDE, 1'b0, X_MEMORY,
                                (row_sign == 2'd1) ? ONE : (row_sign == 2'd2) ? MINUS_ONE : 36'd0,
                                vm, row_base, {1'b0, vd}, 2'd0, 3'd0);
                    issue_slot <= SPARE_SLOT;
                    issue_write(D_PAIR, {{(W-1){1'b0}}, 1'b1}, 3'd0, zcount, 7'd0, 2'd0, 3'd0);
                    issue_zero <= row_in_a || (v >= CI && vc == slot_a);
                    if (v >= 12 && (v < CI || (vo >= 3 && moving_mask[vc]))) begin
                        issue_pair      <= (slot_a != slot_b) ? v_axis : v_axis + 3'd3;
                        issue_pair_sign <= (slot_a != slot_b) ? 2'd2 : 2'd1;
                    end else if (v >= CI && vo >= 3 && vc == slot_b && slot_a != slot_b) begin
                        issue_pair      <= v_axis + 3'd3;
                        issue_pair_sign <= 2'd1;
                    end
                    bread_en   <= 1'b1;
                    bread_addr <= zcount;
                    zcount <= zcount_walk;
                    vm <= add_mod(vm, 3'd1);
                    vd <= (vm == W - 1) ? vd + 5'd1 : vd;
                    if (v >= CI) begin
                        vo <= (vo == 3'd5) ? 3'd0 : vo + 3'd1;
                        vc <= (vo == 3'd5) ? vc + 4'd1 : vc;
                    end
                    v <= v + 7'd1;
                    if (v == NS - 1) begin
                        u      <= u + 7'd1;
                        um     <= add_mod(um, 3'd1);
                        ud     <= (um == W - 1) ? ud + 5'd1 : ud;
                        if (u >= CI) begin
                            uo <= (uo == 3'd5) ? 3'd0 : uo + 3'd1;
                            uc <= (uo == 3'd5) ? uc + 4'd1 : uc;
                        end
                        rs_row <= rs_row + (NS - {6'd0, u});
                        step   <= 4'd0;
                        if (u == NS - 1)
                            go_wait(T_RES2 + 4, P_DONE);
                    end
                end
                default: ;
            endcase
        end

        default: phase <= P_IDLE;
        endcase

        // --------------------------------------------------------------
        // Step 5 mover: drain a finished row to the bank, fetch the next
        // row of P into its buffer
        // --------------------------------------------------------------
        if (mv_busy) begin
            if (mv_delay != 6'd0)
                mv_delay <= mv_delay - 6'd1;
            else if (mv_drain) begin
                sread_en        <= 1'b1;
                sread_buffer    <= 1'b1;
                sread_memory    <= mv_em;
                sread_addr      <= BUFB + {6'd0, mv_drain_row[0], 5'd0} + {7'd0, mv_ed};
                scopy_en        <= 1'b1;
                scopy_dest      <= C_BANK;
                scopy_from_bank <= 1'b0;
                scopy_zero      <= 1'b0;
                scopy_addr      <= mv_drain_rs + {6'd0, mv_e};
                mv_e  <= mv_e + 7'd1;
                mv_em <= add_mod(mv_em, 3'd1);
                mv_ed <= (mv_em == W - 1) ? mv_ed + 5'd1 : mv_ed;
                if (mv_e + mv_drain_row == NS - 1) begin
                    mv_drain <= 1'b0;
                    mv_e     <= 7'd0;
                    mv_em    <= 3'd0;
                    mv_ed    <= 5'd0;
                end
            end else if (mv_pref) begin
                bread_en     <= 1'b1;
                bread_addr   <= mv_pref_rs + {6'd0, mv_e};
                bcopy_en     <= 1'b1;
                    bcopy_bank   <= 1'b0;
                bcopy_memory <= mv_em;
                bcopy_addr   <= BUFB12 + {6'd0, mv_pref_row[0], 5'd0} + {7'd0, mv_ed};
                mv_e  <= mv_e + 7'd1;
                mv_em <= add_mod(mv_em, 3'd1);
                mv_ed <= (mv_em == W - 1) ? mv_ed + 5'd1 : mv_ed;
                if (mv_e + mv_pref_row == NS - 1) begin
                    mv_pref <= 1'b0;
                    mv_busy <= 1'b0;
                end
            end else
                mv_busy <= 1'b0;
        end

        // --------------------------------------------------------------
        // Data meeting its descriptor
        // --------------------------------------------------------------
        copy_bank_en <= (phase == P_INIT) && (u != v || u >= 15 || init_valid);

        if (fcopy_en_d && !rst) begin
            case (fcopy_kind_d)
                K_DIAG: begin
                    scan_m   <= add_mod(scan_m, 3'd1);
                    scan_d   <= (scan_m == W - 1) ? scan_d + 5'd1 : scan_d;
                    scan_six <= (scan_six == 3'd5) ? 3'd0 : scan_six + 3'd1;
                    if (informed) begin
                        klist[pivots] <= {scan_six, scan_d, scan_m, fcopy_index_d};
                        pivots_m      <= add_mod(pivots_m, 3'd1);
                        pivots_d      <= (pivots_m == W - 1) ? pivots_d + 5'd1 : pivots_d;
                        pivots        <= pivots + 7'd1;
                    end
                end
                K_RESIDUAL: begin
                    copy_bank_en   <= 1'b1;
                    copy_bank_addr <= LB_RES + {6'd0, fcopy_index_d};
                    copy_bank_data <= factor_q;
                end
                default: begin
                    recip_valid <= 1'b1;
                    recip_in    <= factor_q;
                end
            endcase
        end

        // The scan's reciprocals come back in the order of K, some of them
        // in the wait that follows the scan. A pivot takes its own in step 3.
        if (recip_done && phase != P_PIVOT && !rst) begin
            copy_bank_en   <= 1'b1;
            copy_bank_addr <= LB_RD + {6'd0, recip_results};
            copy_bank_data <= recip_out;
            recip_results  <= recip_results + 7'd1;
        end

        if (scopy_en_d && !rst) begin
            case (scopy_dest_d)
                C_BANK: begin
                    copy_bank_en   <= 1'b1;
                    copy_bank_addr <= scopy_addr_d;
                    copy_bank_data <= scopy_zero_d ? 36'd0
                                      : scopy_from_bank_d ? bank_side_1 : sread_q;
                end
                C_DX: begin
                    dx_fifo[dx_wp] <= sread_q;
                    dx_wp <= dx_wp + 3'd1;
                end
                C_ANCHOR:
                    anchor_term[scopy_addr_d[1:0]] <= sread_q;
                C_PIVOT: begin
                    if (pivot_bad) begin
                        update_rejected <= 1'b1;
                        flip            <= 1'b0;
                        phase           <= P_DONE;
                    end else begin
                        recip_valid <= 1'b1;
                        recip_in    <= sread_q;
                        step        <= 4'd2;
                    end
                end
                default: ;
            endcase
        end

        // correction FIFO
        if (dx_pop) begin
            dx_rp   <= dx_rp + 3'd1;
            dx_sent <= dx_sent + 7'd1;
        end
        dx_count    <= dx_count + {3'd0, dx_push} - {3'd0, dx_pop};
        dx_inflight <= dx_inflight + {3'd0, dx_issue} - {3'd0, dx_push};

        // sticky saturation
        if ((|lane_sat) || (recip_done && recip_sat && phase != P_IDLE))
            sat_flag <= 1'b1;
        if (phase == P_IDLE && cmd_valid && cmd_ready && cmd_op == 3'd0)
            sat_flag <= 1'b0;

        if (rst) begin
            phase        <= P_IDLE;
            cur          <= 1'b0;
            live         <= 16'd0;
            anchor       <= 4'd0;
            anchor_valid <= 1'b0;
            sat_flag     <= 1'b0;
            mv_busy      <= 1'b0;
            dx_count     <= 4'd0;
            dx_inflight  <= 4'd0;
            dx_wp        <= 3'd0;
            dx_rp        <= 3'd0;
            dx_sent      <= 7'd0;
            copy_bank_en <= 1'b0;
            done         <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Correction port
    // ------------------------------------------------------------------
    assign dx_valid = (dx_count != 4'd0) && !rst;
    assign dx_data  = dx_fifo[dx_rp];
    assign dx_last  = dx_valid && (dx_sent == NS - 1);
    assign dx_pop   = dx_valid && dx_ready;
    assign dx_issue = scopy_en && scopy_dest == C_DX;
    assign dx_push  = scopy_en_d && scopy_dest_d == C_DX;

    // ------------------------------------------------------------------
    // Snapshot of the last finished bank. A pass owns the read port
    // whenever it reads that bank; the snapshot takes the free cycles.
    // ------------------------------------------------------------------
    reg        snap_pending;
    reg  [2:0] snap_inflight, snap_count_q;
    reg  [2:0] snap_wp, snap_rp;
    reg [12:0] snap_sent;
    reg [35:0] snap_fifo [0:7];
    wire       snap_arrive;
    wire       snap_pop = snap_valid && snap_ready;

    cov_delay #(.WIDTH(1), .DEPTH(3)) snap_delay (
        .clk (clk),
        .in  (snap_accept),
        .out (snap_arrive)
    );

    always @(*)
        snap_issue = snap_busy && (snap_addr < PWORDS)
                     && ({1'b0, snap_count_q} + {1'b0, snap_inflight} < 4'd6);

    always @(posedge clk) begin
        if (snap_request)
            snap_pending <= 1'b1;
        if (!snap_busy && (snap_pending || snap_request)) begin
            snap_busy    <= 1'b1;
            snap_pending <= 1'b0;
            snap_bank    <= cur;
            snap_addr    <= 13'd0;
            snap_sent    <= 13'd0;
        end
        if (snap_accept)
            snap_addr <= snap_addr + 13'd1;
        if (snap_arrive && !rst) begin
            snap_fifo[snap_wp] <= bank_q[snap_bank];
            snap_wp <= snap_wp + 3'd1;
        end
        if (snap_pop) begin
            snap_rp   <= snap_rp + 3'd1;
            snap_sent <= snap_sent + 13'd1;
            if (snap_sent == PWORDS - 1)
                snap_busy <= 1'b0;
        end
        snap_inflight <= snap_inflight + {2'd0, snap_accept} - {2'd0, snap_arrive};
        snap_count_q  <= snap_count_q + {2'd0, snap_arrive} - {2'd0, snap_pop};
        if (rst) begin
            snap_pending  <= 1'b0;
            snap_busy     <= 1'b0;
            snap_inflight <= 3'd0;
            snap_count_q  <= 3'd0;
            snap_wp       <= 3'd0;
            snap_rp       <= 3'd0;
        end
    end

    assign snap_valid = (snap_count_q != 3'd0) && !rst;
    assign snap_data  = snap_fifo[snap_rp];
    assign snap_last  = snap_valid && (snap_sent == PWORDS - 1);

endmodule
