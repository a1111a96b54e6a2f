// Track engine: triangulates one finished track at a time and sends its
// builder row records. A microcode sequencer issues one operation a cycle to
// one fp36 multiplier, adder and reciprocal behind a three-port register file,
// with loops over the observations modulo scheduled by the generator. The row
// emitter streams the 101-word records from a shadow copy of the row words
// while the next track is received and triangulated.
`include "fp36_latency.vh"

module track_engine (
    input  wire        clk,
    input  wire        rst,

    input  wire [35:0] pixel_weight,
    input  wire  [3:0] anchor_slot,

    input  wire        clone_valid,
    output wire        clone_ready,
    input  wire [35:0] clone_data,
    input  wire        clone_last,
    output wire        table_done,

    input  wire        track_valid,
    output wire        track_ready,
    input  wire [23:0] track_x,
    input  wire [23:0] track_y,
    input  wire  [1:0] track_camera,
    input  wire  [3:0] track_slot,
    input  wire        track_live,
    input  wire        track_last,

    output wire        row_valid,
    input  wire        row_ready,
    output wire [35:0] row_data,
    output wire        row_last,
    output wire        row_track_last,

    output reg         status_valid,
    output reg   [2:0] status_code,
    output wire        busy,
    output reg         sat_flag
);

    reg [71:0] microcode [0:1023];

`include "track_microcode.vh"

    localparam OPERAND   = 4;
    localparam MUL_OUT   = OPERAND + `FP36_MUL_LAT;
    localparam ADD_OUT   = OPERAND + `FP36_ADD_LAT;
    localparam FMA_OUT   = MUL_OUT + `FP36_ADD_LAT;
    localparam RECIP_OUT = OPERAND + `FP36_RECIP_LAT;
    localparam SEL_OUT   = OPERAND + 1;

    localparam [2:0] OP_CTRL = 3'd0, OP_MUL = 3'd1, OP_ADD = 3'd2, OP_FMA = 3'd3, OP_RECIP = 3'd4,
                     OP_CMP = 3'd5, OP_SEL = 3'd6;
    localparam [1:0] MARK_END = 2'd1, MARK_LOOP = 2'd2, MARK_STATUS = 2'd3;
    localparam [1:0] MODE_ABS = 2'd0, MODE_OBS = 2'd1, MODE_TEMP = 2'd2;

    localparam [2:0] ST_EMPTY = 3'd0, ST_LOAD = 3'd1, ST_POSE = 3'd2, ST_READY = 3'd3, ST_BEATS = 3'd4,
                     ST_TRACK = 3'd5;

    localparam [35:0] WORD_ZERO = 36'd0;

    function [35:0] negate;
        input [35:0] word;
        input        flip;
        negate = {word[35] ^ (flip && word[34:27] != 8'd0), word[34:0]};
    endfunction

    // Exact fp36 word of a fixed-point coordinate with 21 fraction bits, from
    // its magnitude and the position of its leading one
    function [4:0] top_bit;
        input [23:0] magnitude;
        integer      bit_index;
        begin
            top_bit = 5'd0;
            for (bit_index = 0; bit_index < 24; bit_index = bit_index + 1)
                if (magnitude[bit_index])
                    top_bit = bit_index[4:0];
        end
    endfunction

    function [35:0] coordinate_word;
        input        negative;
        input [23:0] magnitude;
        input  [4:0] top;
        reg   [22:0] shifted;
        begin
            shifted = magnitude[22:0] << (5'd23 - top);
            if (magnitude == 24'd0)
                coordinate_word = WORD_ZERO;
            else
                coordinate_word = {negative, 8'd106 + {3'd0, top}, shifted, 4'd0};
        end
    endfunction

    // Unit state

    reg   [2:0] state;
    reg         program_done;
    wire        table_mode = state == ST_POSE;

    // Track registers, filled by the observation beats
    reg   [3:0] slot_of [0:15];
    reg   [9:0] pose_base_of [0:15];
    reg  [15:0] live;
    reg   [4:0] count;
    reg   [4:0] live_count;
    reg   [3:0] beat;
    reg  [23:0] first_x, first_y;
    reg   [3:0] first_slot;
    reg   [1:0] first_camera;

    wire  [4:0] loop_count = table_mode ? 5'd16 : count;

    // Microcode sequencer

    reg         program_start;
    reg   [9:0] program_entry;
    reg         run;
    reg   [9:0] pc;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [71:0] instruction;
    /* verilator lint_on UNUSEDSIGNAL */
    reg   [9:0] hold;
    reg   [4:0] k;
    reg   [2:0] stages;
    reg         loop_setup;
    reg         more;
    reg   [2:0] iteration;
    reg         building;
    reg   [4:0] built;
    reg   [7:0] flags;
    wire        emitter_reading;
    reg         row_start;

    wire  [2:0] op         = instruction[71:69];
    wire  [1:0] mark       = instruction[68:67];
    wire  [9:0] value      = instruction[52:43];
    wire        is_ctrl    = op == OP_CTRL;

    // The ROM output leaves the block RAM late and is not registered, so the
    // sequencer never decodes op or sub. It reads a control word from bits
    // that are zero in every operation word: bits 2:0 mark NEXT, AGAIN and
    // ROWS, bit 3 a WAIT with a count other than 0, and the mark field END,
    // LOOP and STATUS. Only ROWS waits for the emitter, so the other control
    // words issue whenever issue_go is high. We keep the register terms as
    // nets of their own, because the LUT mapper takes the ROM output for an
    // early signal and would otherwise bury it deep in the logic cones.
    reg         hold_zero;
    wire  [9:0] pc_next = pc + 10'd1;

    (* keep *) wire       issue_go   = run && hold_zero;
    (* keep *) wire       stall_go   = issue_go && emitter_reading;
    (* keep *) wire       fetch_go   = issue_go && !program_start;
    (* keep *) wire       fetch_hold = fetch_go && emitter_reading;
    (* keep *) wire       next_go    = fetch_go && more;
    (* keep *) wire       again_go   = fetch_go && iteration != 3'd4;
    (* keep *) wire [9:0] fetch_base = program_start ? program_entry : fetch_go ? pc_next : pc;

    (* keep *) wire       issue_ok   = issue_go && !(instruction[2] && stall_go);
    (* keep *) wire       taken      = (instruction[0] && next_go) || (instruction[1] && again_go);
    (* keep *) wire [9:0] step_address = (instruction[2] && fetch_hold) ? pc : fetch_base;
    wire  [9:0] rom_address = taken ? value : step_address;

    (* keep *) wire       do_end     = issue_go && mark == MARK_END;
    (* keep *) wire       do_loop    = issue_go && mark == MARK_LOOP;
    (* keep *) wire       do_status  = issue_go && mark == MARK_STATUS;
    (* keep *) wire       do_next    = issue_go && instruction[0];
    (* keep *) wire       do_again   = issue_go && instruction[1];
    (* keep *) wire       do_rows    = issue_go && instruction[2] && !emitter_reading;

    // The flags settle long before the status word issues, so the code is
    // formed a cycle ahead and the ROM output sees only a register.
    wire        few = live_count < 5'd2;
    reg   [2:0] code;
    (* keep *) wire       code_stop   = code != 3'd0;
    // END, or STATUS with a code other than 0
    (* keep *) wire       program_end = issue_go && mark[0] && (!mark[1] || code_stop);

    always @(posedge clk)
        code <= few ? 3'd1 : flags[FLAG_SING] ? 3'd2 : flags[FLAG_BEHIND] ? 3'd3 : flags[FLAG_LARGE] ? 3'd4 : 3'd0;

    always @(posedge clk) begin
        instruction <= microcode[rom_address];
        pc <= rom_address;
    end

    always @(posedge clk) begin
        if (rst)
            run <= 1'b0;
        else if (program_start)
            run <= 1'b1;
        else if (program_end)
            run <= 1'b0;
    end

    // Hold counter. The count is loaded from every word without a hold and
    // read only after a WAIT word with bit 3 set.
    (* keep *) wire       hold_done  = rst || program_start || (!hold_zero && hold == 10'd1);

    always @(posedge clk) begin
        hold_zero <= hold_done || (hold_zero && !(issue_go && instruction[3]));
        hold <= hold_zero ? value : hold - 10'd1;
    end

    // Loop counters; `built` tells the emitter which observations have their row words.
    // The passes of a loop are counted from the cycle after its LOOP word,
    // which is never followed at once by its NEXT word. The next values are
    // kept apart from the control word decode for the same reason as above.
    wire  [4:0] trip = loop_count + {2'd0, stages} - 5'd1;
    (* keep *) wire [4:0] k_next         = k + 5'd1;
    (* keep *) wire       more_next      = k_next + 5'd1 < trip;
    (* keep *) wire       more_first     = loop_count + {2'd0, stages} > 5'd2;
    (* keep *) wire [4:0] built_next     = (k_next > {2'd0, stages}) ? k_next - {2'd0, stages} : 5'd0;
    (* keep *) wire [2:0] iteration_next = (iteration == 3'd4) ? 3'd0 : iteration + 3'd1;

    always @(posedge clk) begin
        if (rst) begin
            k <= 5'd0;
            loop_setup <= 1'b0;
            iteration <= 3'd0;
            building <= 1'b0;
            built <= 5'd0;
            program_done <= 1'b0;
            status_valid <= 1'b0;
            status_code <= 3'd0;
        end else begin
            program_done <= program_end;
            status_valid <= do_status;
            loop_setup <= do_loop;
            if (do_loop) begin
                k <= 5'd0;
                stages <= value[2:0];
            end
            if (do_next) begin
                k <= k_next;
                more <= more_next;
            end else if (loop_setup) begin
                more <= more_first;
            end
            if (do_next && building)
                built <= built_next;
            if (do_again)
                iteration <= iteration_next;
            if (do_status)
                status_code <= code;
            if (do_rows) begin
                building <= 1'b1;
                built <= 5'd0;
            end
            if (do_end) begin
                building <= 1'b0;
                built <= 5'd16;
            end
        end
    end

    // Stage 1: observation index of the operation
    reg         s1_issue;
    reg   [2:0] s1_op;
    reg         s1_na, s1_nb;
    reg   [1:0] s1_kind;
    reg   [5:0] s1_n;
    reg   [2:0] s1_flag;
    reg   [3:0] s1_spare;
    reg  [12:0] s1_a, s1_b, s1_c, s1_d;

    always @(posedge clk) begin
        s1_issue <= issue_ok && !is_ctrl && !rst;
        s1_op    <= op;
        s1_na    <= instruction[66];
        s1_nb    <= instruction[65];
        s1_kind  <= instruction[64:63];
        s1_n     <= (instruction[64:63] == 2'd1) ? {2'd0, instruction[62:59]} :
                    {1'b0, k} - {2'd0, instruction[62:59]};
        s1_flag  <= instruction[58:56];
        s1_a     <= instruction[55:43];
        s1_b     <= instruction[42:30];
        s1_c     <= instruction[29:17];
        s1_d     <= instruction[16:4];
        s1_spare <= instruction[7:4];
    end

    // Stage 2: predicate and addresses
    wire  [3:0] s1_index = s1_n[3:0];
    wire  [3:0] s1_slot  = slot_of[s1_index];
    wire  [9:0] s1_base  = pose_base_of[s1_index];
    wire        in_range = s1_kind == 2'd0 || (!s1_n[5] && s1_n[4:0] < loop_count);
    wire        live_ok  = s1_kind != 2'd3 || live[s1_index];

    function [10:0] address;
        input [12:0] field;
        input  [3:0] index;
        input  [3:0] slot;
        input  [9:0] base;
        begin
            case (field[12:11])
                MODE_ABS:  address = field[10:0];
                MODE_OBS:  address = {2'b00, index, field[4:0]};
                MODE_TEMP: address = {3'b010, index[1:0], field[5:0]};
                default:   address = field[6] ? {4'b1110, slot, field[2:0]} :
                                                {1'b1, base + {4'd0, field[5:0]}};
            endcase
        end
    endfunction

    // Operands a and c never carry a POSE field (the generator refuses one),
    // so their addresses skip the pose table and its adder.
    /* verilator lint_off UNUSEDSIGNAL */
    function [9:0] register_address;
        input [12:0] field;
        input  [3:0] index;
        begin
            case (field[12:11])
                MODE_OBS:  register_address = {1'b0, index, field[4:0]};
                MODE_TEMP: register_address = {2'b10, index[1:0], field[5:0]};
                default:   register_address = field[9:0];
            endcase
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    reg         s2_valid;
    reg   [2:0] s2_op;
    reg         s2_na, s2_nb;
    reg   [2:0] s2_flag;
    reg   [3:0] s2_spare;
    // operands a and c read the register file only
    reg   [9:0] s2_a, s2_c;
    reg  [10:0] s2_b, s2_d;

    always @(posedge clk) begin
        s2_valid <= s1_issue && in_range && live_ok && !rst;
        s2_op    <= s1_op;
        s2_na    <= s1_na;
        s2_nb    <= s1_nb;
        s2_flag  <= s1_flag;
        s2_spare <= s1_spare;
        s2_a     <= register_address(s1_a, s1_index);
        s2_b     <= address(s1_b, s1_index, s1_slot, s1_base);
        s2_c     <= register_address(s1_c, s1_index);
        s2_d     <= address(s1_d, s1_index, s1_slot, s1_base);
    end

    // Memories

    reg         write_enable;
    reg  [10:0] write_address;
    reg  [35:0] write_data;
    wire [35:0] a_data, b_data, c_data, pose_data;
    wire  [9:0] c_address;

    track_ram #(.ADDRESS_BITS (10), .CONSTANTS (1)) register_file_a (
        .clk (clk), .write_enable (write_enable && !write_address[10]), .write_address (write_address[9:0]),
        .write_data (write_data), .read_address (s2_a), .read_data (a_data)
    );

    track_ram #(.ADDRESS_BITS (10), .CONSTANTS (1)) register_file_b (
        .clk (clk), .write_enable (write_enable && !write_address[10]), .write_address (write_address[9:0]),
        .write_data (write_data), .read_address (s2_b[9:0]), .read_data (b_data)
    );

    track_ram #(.ADDRESS_BITS (10), .CONSTANTS (1)) register_file_c (
        .clk (clk), .write_enable (write_enable && !write_address[10]), .write_address (write_address[9:0]),
        .write_data (write_data), .read_address (c_address), .read_data (c_data)
    );

    track_ram #(.ADDRESS_BITS (10)) pose_table (
        .clk (clk), .write_enable (write_enable && write_address[10]), .write_address (write_address[9:0]),
        .write_data (write_data), .read_address (s2_b[9:0]), .read_data (pose_data)
    );

    // Row words of every observation are copied as they are written
    wire        row_write = write_enable && write_address[10:9] == 2'b00 && write_address[4];
    reg   [8:0] row_read_address;
    wire [35:0] row_word;

    track_ram #(.ADDRESS_BITS (9)) row_buffer (
        .clk (clk), .write_enable (row_write), .write_address ({1'b0, write_address[8:5], write_address[3:0]}),
        .write_data (write_data), .read_address (row_read_address), .read_data (row_word)
    );

    // Pipeline timing of each operation kind
    wire        s2_mul   = s2_valid && s2_op == OP_MUL;
    wire        s2_add   = s2_valid && s2_op == OP_ADD;
    wire        s2_fma   = s2_valid && s2_op == OP_FMA;
    wire        s2_recip = s2_valid && s2_op == OP_RECIP;
    wire        s2_cmp   = s2_valid && s2_op == OP_CMP;
    wire        s2_sel   = s2_valid && s2_op == OP_SEL;

    wire        operand_cmp, operand_na, operand_nb, operand_pose, operand_recip;
    wire  [2:0] operand_flag;
    wire  [3:0] operand_spare;

    track_delay #(.WIDTH (12), .DEPTH (OPERAND - 2)) operand_fields (
        .clk (clk),
        .in  ({s2_cmp, s2_na, s2_nb, s2_b[10], s2_flag, s2_spare, s2_recip}),
        .out ({operand_cmp, operand_na, operand_nb, operand_pose, operand_flag, operand_spare, operand_recip})
    );

    track_delay #(.WIDTH (10), .DEPTH (MUL_OUT - 4)) c_read (
        .clk (clk), .in (s2_c), .out (c_address)
    );

    wire        sel_write, mul_write, add_write, fma_write, recip_write, fma_product;
    wire [10:0] sel_address, mul_address, add_address, fma_address, recip_address;

    track_delay #(.WIDTH (12), .DEPTH (SEL_OUT - 2)) sel_result (
        .clk (clk), .in ({s2_sel, s2_d}), .out ({sel_write, sel_address})
    );

    track_delay #(.WIDTH (13), .DEPTH (MUL_OUT - 2)) mul_result (
        .clk (clk), .in ({s2_mul, s2_fma, s2_d}), .out ({mul_write, fma_product, mul_address})
    );

    track_delay #(.WIDTH (12), .DEPTH (ADD_OUT - 2)) add_result (
        .clk (clk), .in ({s2_add, s2_d}), .out ({add_write, add_address})
    );

    track_delay #(.WIDTH (12), .DEPTH (FMA_OUT - 2)) fma_result (
        .clk (clk), .in ({s2_fma, s2_d}), .out ({fma_write, fma_address})
    );

    track_delay #(.WIDTH (12), .DEPTH (RECIP_OUT - 2)) recip_result (
        .clk (clk), .in ({s2_recip, s2_d}), .out ({recip_write, recip_address})
    );

    // Arithmetic
    wire [35:0] a_operand = negate(a_data, operand_na);
    wire [35:0] b_operand = negate(operand_pose ? pose_data : b_data, operand_nb);
    wire [35:0] mul_y, add_y, recip_y;
    wire        mul_sat, add_sat, recip_sat;

    fp36_mul multiplier (.clk (clk), .a (a_operand), .b (b_operand), .y (mul_y), .sat (mul_sat));

    fp36_add adder (
        .clk (clk), .a (fma_product ? c_data : a_operand), .b (fma_product ? mul_y : b_operand),
        .y (add_y), .sat (add_sat)
    );

    // The programs place reciprocals at least 15 cycles apart, which the
    // iterative unit needs. A start while it is busy would lose a result, so
    // it raises sat_flag as well.
    wire        recip_idle;
    wire        recip_overrun = operand_recip && !recip_idle;

    fp36_recip_iter reciprocal (
        .clk (clk), .start (operand_recip), .a (a_operand), .y (recip_y), .sat (recip_sat), .idle (recip_idle)
    );

    always @(posedge clk) begin
        if (rst)
            sat_flag <= 1'b0;
        else if (((mul_write || fma_product) && mul_sat) || ((add_write || fma_write) && add_sat)
                 || (recip_write && recip_sat) || recip_overrun)
            sat_flag <= 1'b1;
    end

    // Compare and select
    wire        a_negative = a_operand[35] && a_operand[34:27] != 8'd0;
    wire        b_negative = b_operand[35] && b_operand[34:27] != 8'd0;
    wire [34:0] a_magnitude = (a_operand[34:27] == 8'd0) ? 35'd0 : a_operand[34:0];
    wire [34:0] b_magnitude = (b_operand[34:27] == 8'd0) ? 35'd0 : b_operand[34:0];
    // one magnitude comparator, below taken as neither above nor equal
    wire        magnitude_above = a_magnitude > b_magnitude;
    wire        magnitude_equal = a_magnitude == b_magnitude;
    wire        greater = (a_negative != b_negative) ? b_negative :
                          a_negative ? !magnitude_above && !magnitude_equal : magnitude_above;
    wire        differ  = a_negative != b_negative || !magnitude_equal;
    wire        relation = (operand_spare[3] ? differ : greater) ^ operand_spare[2];
    reg  [35:0] selected;

    reg         compare_valid;
    reg   [2:0] compare_flag;
    reg   [1:0] compare_mode;
    reg         compare_result;

    // The compare result is registered and applied a cycle later (t + 5),
    // which the generator's schedule allows for.
    always @(posedge clk) begin
        compare_valid <= operand_cmp && !rst;
        compare_flag <= operand_flag;
        compare_mode <= operand_spare[1:0];
        compare_result <= relation;
        if (rst) begin
            flags <= 8'd0;
        end else if (compare_valid) begin
            case (compare_mode)
                2'd0:    flags[compare_flag] <= compare_result;
                2'd1:    flags[compare_flag] <= flags[compare_flag] & compare_result;
                default: flags[compare_flag] <= flags[compare_flag] | compare_result;
            endcase
        end
        selected <= flags[operand_flag] ? a_operand : b_operand;
    end

    // Write port: one result a cycle by the schedule, loads only while no
    // program runs. The result lines have no reset, so the port is closed
    // while rst is high.
    reg         load_write;
    reg  [10:0] load_address;
    reg  [35:0] load_data;

    always @(*) begin
        write_enable = !rst;
        write_address = load_address;
        write_data = load_data;
        if (sel_write) begin
            write_address = sel_address;
            write_data = selected;
        end else if (mul_write) begin
            write_address = mul_address;
            write_data = mul_y;
        end else if (add_write) begin
            write_address = add_address;
            write_data = add_y;
        end else if (fma_write) begin
            write_address = fma_address;
            write_data = add_y;
        end else if (recip_write) begin
            write_address = recip_address;
            write_data = recip_y;
        end else begin
            write_enable = load_write && !rst;
        end
    end

    // Table load, observation beats and program starts

    reg   [3:0] clone_slot;
    reg   [2:0] clone_word;
    reg         weight_pending;
    reg   [2:0] beat_phase;
    reg         beat_final;
    reg  [23:0] beat_x, beat_y;
    reg  [23:0] magnitude, magnitude_late;
    reg   [4:0] top;
    reg   [3:0] beat_index;
    reg         track_pending;
    integer     slot_index;

    // One converter for both coordinates: x enters in beat phase 1 and y in
    // phase 2, and their words leave in phases 3 and 4.
    wire [23:0] coordinate = (beat_phase == 3'd1) ? beat_x : beat_y;

    always @(posedge clk) begin
        magnitude <= coordinate[23] ? ~coordinate + 24'd1 : coordinate;
        magnitude_late <= magnitude;
        top <= top_bit(magnitude);
    end

    wire [35:0] coordinate_value = coordinate_word(beat_phase == 3'd3 ? beat_x[23] : beat_y[23],
                                                   magnitude_late, top);

    assign clone_ready = !rst && (state == ST_EMPTY || state == ST_READY || state == ST_LOAD);
    // A clone word offered in the same cycle as the first beat goes first
    assign track_ready = !rst && ((state == ST_READY && !clone_valid) || state == ST_BEATS) && beat_phase == 3'd0
                         && !beat_final && !track_pending;
    assign table_done  = state == ST_READY;

    wire        clone_take = clone_valid && clone_ready;
    wire        beat_take  = track_valid && track_ready;
    wire        beat_own   = track_live || beat == 4'd0;
    wire  [3:0] beat_slot  = beat_own ? track_slot : first_slot;
    wire  [1:0] beat_camera = beat_own ? track_camera : first_camera;

    // pose row 48 slot + 12 camera, formed as 4 (3 m) with m = 4 slot + camera
    wire  [7:0] beat_triple = {1'b0, beat_slot, beat_camera, 1'b0} + {2'b00, beat_slot, beat_camera};

    always @(posedge clk) begin
        load_write <= 1'b0;
        program_start <= 1'b0;
        if (rst) begin
            state <= ST_EMPTY;
            weight_pending <= 1'b0;
            beat_phase <= 3'd0;
            beat_final <= 1'b0;
            track_pending <= 1'b0;
            clone_slot <= 4'd0;
            clone_word <= 3'd0;
            beat <= 4'd0;
        end else begin
            case (state)
                ST_EMPTY, ST_READY, ST_LOAD: begin
                    if (clone_take) begin
                        state <= ST_LOAD;
                        load_write <= 1'b1;
                        load_address <= {4'b1110, clone_slot, clone_word};
                        load_data <= clone_data;
                        if (clone_word == 3'd6 || clone_last) begin
                            clone_word <= 3'd0;
                            clone_slot <= clone_slot + 4'd1;
                        end else begin
                            clone_word <= clone_word + 3'd1;
                        end
                        if (clone_last)
                            weight_pending <= 1'b1;
                    end else if (weight_pending) begin
                        weight_pending <= 1'b0;
                        load_write <= 1'b1;
                        load_address <= REG_WEIGHT;
                        load_data <= pixel_weight;
                        clone_slot <= 4'd0;
                        clone_word <= 3'd0;
                        state <= ST_POSE;
                        program_entry <= ENTRY_POSE;
                        program_start <= 1'b1;
                        for (slot_index = 0; slot_index < 16; slot_index = slot_index + 1) begin
                            slot_of[slot_index] <= slot_index[3:0];
                            pose_base_of[slot_index] <= 10'd48 * slot_index[9:0];
                        end
                    end else if (beat_take) begin
                        state <= ST_BEATS;
                    end
                end

                ST_POSE:
                    if (program_done)
                        state <= ST_READY;

                ST_TRACK:
                    if (program_done)
                        state <= ST_READY;

                default: ;
            endcase

            // Beats: magnitudes, leading ones, then the words of x and y, one step a cycle
            if (beat_take) begin
                beat_phase <= 3'd1;
                beat_index <= beat;
                beat_x <= beat_own ? track_x : first_x;
                beat_y <= beat_own ? track_y : first_y;
                slot_of[beat] <= beat_slot;
                pose_base_of[beat] <= {beat_triple, 2'b00};
                live[beat] <= track_live;
                if (beat == 4'd0) begin
                    first_x <= track_x;
                    first_y <= track_y;
                    first_slot <= track_slot;
                    first_camera <= track_camera;
                    live[15:1] <= 15'd0;
                    live_count <= {4'd0, track_live};
                end else begin
                    live_count <= live_count + {4'd0, track_live};
                end
                beat <= beat + 4'd1;
                if (track_last || beat == 4'd15) begin
                    beat_final <= 1'b1;
                    count <= {1'b0, beat} + 5'd1;
                    beat <= 4'd0;
                end
            end

            case (beat_phase)
                3'd1:
                    beat_phase <= 3'd2;
                3'd2:
                    beat_phase <= 3'd3;
                3'd3: begin
                    beat_phase <= 3'd4;
                    load_write <= 1'b1;
                    load_address <= {2'b00, beat_index, 5'd0};
                    load_data <= coordinate_value;
                end
                3'd4: begin
                    beat_phase <= 3'd0;
                    load_write <= 1'b1;
                    load_address <= {2'b00, beat_index, 5'd1};
                    load_data <= coordinate_value;
                    if (beat_final) begin
                        beat_final <= 1'b0;
                        track_pending <= 1'b1;
                    end
                end
                default: ;
            endcase

            if (track_pending) begin
                track_pending <= 1'b0;
                state <= ST_TRACK;
                program_entry <= ENTRY_TRACK;
                program_start <= 1'b1;
            end
        end
    end

    // Row emitter

    reg         emitting;
    reg  [15:0] emit_live;
    reg   [3:0] emit_slot [0:15];
    reg   [3:0] emit_last;
    reg  [35:0] emit_weight;
    reg   [3:0] emit_anchor;
    reg   [3:0] emit_n;
    reg         emit_axis;
    reg   [6:0] emit_word;
    reg   [3:0] emit_column_slot;
    reg   [2:0] emit_column;

    localparam FIFO_DEPTH = 8;

    reg  [37:0] fifo_data [0:FIFO_DEPTH-1];
    reg   [2:0] fifo_read, fifo_write;
    reg   [3:0] fifo_count;
    reg   [2:0] pipe_valid;
    wire  [1:0] inflight = {1'b0, pipe_valid[0]} + {1'b0, pipe_valid[1]} + {1'b0, pipe_valid[2]};

    assign emitter_reading = row_start || emitting || pipe_valid != 3'd0;
    assign busy = state == ST_LOAD || state == ST_POSE || state == ST_BEATS || state == ST_TRACK
                  || beat_phase != 3'd0 || track_pending || emitter_reading || fifo_count != 4'd0;

    reg   [3:0] last_live;
    integer     live_index;

    always @(*) begin
        last_live = 4'd0;
        for (live_index = 0; live_index < 16; live_index = live_index + 1)
            if (live[live_index] && live_index < count)
                last_live = live_index[3:0];
    end

    // The emitter starts a cycle after the rows word to keep it off the ROM output
    always @(posedge clk)
        row_start <= do_rows && !rst;
    wire        emit_dead = !emit_live[emit_n];
    wire        room = {1'b0, fifo_count} + {3'd0, inflight} < FIFO_DEPTH;
    wire        emit_step = emitting && room && ({1'b0, emit_n} < built);
    wire        emit_word_step = emit_step && !emit_dead;
    wire  [3:0] emit_own_slot = emit_slot[emit_n];
    wire        row_end = emit_word == 7'd100;
    wire        track_end = row_end && emit_axis && emit_n == emit_last;

    // Source of the word: 0 zero, 1 weight, 2 row word, 3 negated row word
    reg   [1:0] source;
    reg   [3:0] row_offset;

    always @(*) begin
        source = 2'd0;
        row_offset = 4'd0;
        if (emit_word == 7'd0) begin
            source = 2'd1;
        end else if (emit_word <= 7'd3) begin
            source = 2'd2;
            row_offset = (emit_axis ? 4'd3 : 4'd0) + emit_word[3:0] - 4'd1;
        end else if (emit_word == 7'd100) begin
            source = 2'd2;
            row_offset = emit_axis ? 4'd13 : 4'd12;
        end else if (emit_column_slot == emit_own_slot) begin
            if (emit_column < 3'd3) begin
                source = (emit_own_slot == emit_anchor) ? 2'd0 : 2'd3;
                row_offset = (emit_axis ? 4'd3 : 4'd0) + {1'b0, emit_column};
            end else begin
                source = 2'd2;
                row_offset = (emit_axis ? 4'd9 : 4'd6) + {1'b0, emit_column} - 4'd3;
            end
        end
    end

    reg   [1:0] pipe_source [0:2];
    reg   [1:0] pipe_end [0:2];
    integer     emit_index;

    always @(posedge clk) begin
        if (rst) begin
            emitting <= 1'b0;
            pipe_valid <= 3'd0;
        end else begin
            if (row_start) begin
                emitting <= 1'b1;
                emit_live <= live;
                emit_last <= last_live;
                emit_weight <= pixel_weight;
                emit_anchor <= anchor_slot;
                emit_n <= 4'd0;
                emit_axis <= 1'b0;
                emit_word <= 7'd0;
                emit_column_slot <= 4'd0;
                emit_column <= 3'd0;
                for (emit_index = 0; emit_index < 16; emit_index = emit_index + 1)
                    emit_slot[emit_index] <= slot_of[emit_index];
            end else if (emit_step) begin
                if (emit_dead) begin
                    emit_n <= emit_n + 4'd1;
                end else if (row_end) begin
                    emit_word <= 7'd0;
                    emit_column_slot <= 4'd0;
                    emit_column <= 3'd0;
                    emit_axis <= !emit_axis;
                    if (emit_axis) begin
                        emit_n <= emit_n + 4'd1;
                        if (emit_n == emit_last)
                            emitting <= 1'b0;
                    end
                end else begin
                    emit_word <= emit_word + 7'd1;
                    if (emit_word >= 7'd4) begin
                        if (emit_column == 3'd5) begin
                            emit_column <= 3'd0;
                            emit_column_slot <= emit_column_slot + 4'd1;
                        end else begin
                            emit_column <= emit_column + 3'd1;
                        end
                    end
                end
            end
            pipe_valid <= {pipe_valid[1:0], emit_word_step};
        end
        row_read_address <= {1'b0, emit_n, row_offset};
        pipe_source[0] <= source;
        pipe_end[0] <= {track_end, row_end};
        pipe_source[1] <= pipe_source[0];
        pipe_end[1] <= pipe_end[0];
        pipe_source[2] <= pipe_source[1];
        pipe_end[2] <= pipe_end[1];
    end

    // Output queue
    reg  [35:0] emit_data;

    always @(*) begin
        case (pipe_source[2])
            2'd0:    emit_data = WORD_ZERO;
            2'd1:    emit_data = emit_weight;
            2'd2:    emit_data = row_word;
            default: emit_data = negate(row_word, 1'b1);
        endcase
    end

    wire        fifo_push = pipe_valid[2];
    wire        fifo_pop  = row_valid && row_ready;
    wire [37:0] fifo_head = fifo_data[fifo_read];

    always @(posedge clk) begin
        if (rst) begin
            fifo_read <= 3'd0;
            fifo_write <= 3'd0;
            fifo_count <= 4'd0;
        end else begin
            if (fifo_push) begin
                fifo_data[fifo_write] <= {pipe_end[2], emit_data};
                fifo_write <= fifo_write + 3'd1;
            end
            if (fifo_pop)
                fifo_read <= fifo_read + 3'd1;
            fifo_count <= fifo_count + {3'd0, fifo_push} - {3'd0, fifo_pop};
        end
    end

    assign row_valid      = !rst && fifo_count != 4'd0;
    assign row_data       = fifo_head[35:0];
    assign row_last       = fifo_head[36];
    assign row_track_last = fifo_head[37];

endmodule
