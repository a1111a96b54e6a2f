// IMU propagation unit. A sequencer runs the straight-line programs of the
// microcode ROM (mean integration, Φ and Q_d, injection, copies) on one fp36
// multiplier and one fp36 adder, and a loop engine on the same two units folds
// Φ and Q_d into the running pair, moves it to the held pair and carries a
// correction through Φ. Requests are served one at a time, except that a
// sample may run its mean integration while a frame event's fold is parked.
`include "fp36_latency.vh"

module imu_prop (
    input  wire        clk,
    input  wire        rst,

    input  wire        event_valid,
    output wire        event_ready,
    input  wire [35:0] event_data,

    input  wire        init_valid,
    output wire        init_ready,
    input  wire [35:0] init_data,

    output wire        pose_valid,
    input  wire        pose_ready,
    output wire [35:0] pose_data,
    input  wire        pose_flush,
    output reg         pose_dropped,
    input  wire        inertial_only,
    input  wire        late_update,
    input  wire  [7:0] last_frame,

    output reg         held_valid,
    input  wire        held_release,
    input  wire        held_read,
    input  wire  [8:0] held_addr,
    output wire [35:0] held_data,

    output reg         pending_valid,
    input  wire        augment_valid,
    output wire        augment_ready,
    input  wire  [3:0] augment_slot,
    input  wire        clone_read,
    output wire        clone_ready,
    input  wire  [7:0] clone_addr,
    output wire [35:0] clone_data,

    input  wire        dx_valid,
    output wire        dx_ready,
    input  wire [35:0] dx_data,
    input  wire        dx_last,
    input  wire [15:0] live_slots,

    output wire        busy,
    output reg         sat_flag
);

    reg [35:0] microcode [0:511];

`include "imu_microcode.vh"

    localparam READ_LAT     = 2;
    localparam MUL_WRITE    = READ_LAT + `FP36_MUL_LAT;
    localparam ADD_WRITE    = READ_LAT + `FP36_ADD_LAT;
    localparam ACC_READ     = `FP36_MUL_LAT;
    localparam FIRST_DELAY  = READ_LAT + `FP36_MUL_LAT;
    localparam ENGINE_WRITE = READ_LAT + `FP36_MUL_LAT + `FP36_ADD_LAT;

    localparam [1:0] OP_WAIT = 2'd0, OP_MUL = 2'd1, OP_ADD = 2'd2, OP_EMIT = 2'd3;

    localparam [35:0] WORD_ONE = 36'h3f8000000;

    // Engine jobs
    localparam [3:0] JOB_T = 4'd0, JOB_Q = 4'd1, JOB_DIAG = 4'd2, JOB_MIRROR = 4'd3, JOB_COPY = 4'd4,
                     JOB_HOLD = 4'd5, JOB_RESTART = 4'd6, JOB_VECTOR = 4'd7, JOB_PHI_INIT = 4'd8,
                     JOB_AUGMENT = 4'd9;

    localparam [2:0] A_X = 3'd0, A_T = 3'd1, A_P0 = 3'd2, A_H = 3'd3, A_ONE = 3'd4, A_ZERO = 3'd5;
    localparam [1:0] B_X = 2'd0, B_P0 = 2'd1, B_ONE = 2'd2;
    localparam [1:0] ACC_NONE = 2'd0, ACC_X = 2'd1, ACC_T = 2'd2, ACC_P1 = 2'd3;
    localparam [1:0] D_X = 2'd0, D_T = 2'd1, D_H = 2'd2, D_RF = 2'd3;

    // Unit states
    localparam [2:0] ST_IDLE = 3'd0, ST_EVENT = 3'd1, ST_LOAD = 3'd2, ST_STEP = 3'd3, ST_DX = 3'd4,
                     ST_INIT = 3'd5;

    // Step list: kind 13:12 (0 end, 1 program, 2 job), base 11:10, flag 9, entry or job 8:0
    localparam [1:0] STEP_END = 2'd0, STEP_PROGRAM = 2'd1, STEP_JOB = 2'd2;
    localparam [1:0] BASE_ZERO = 2'd0, BASE_SLOT = 2'd1, BASE_STATE = 2'd2, BASE_PENDING = 2'd3;
    localparam [5:0] STEPS_SAMPLE = 6'd0, STEPS_FRAME = 6'd9, STEPS_INIT = 6'd21, STEPS_CLONE = 6'd25,
                     STEPS_HELD = 6'd27, STEPS_CORRECT = 6'd30, STEPS_AUGMENT = 6'd35;

    function [13:0] step_word;
        input [5:0] index;
        case (index)
            6'd0:  step_word = {STEP_PROGRAM, BASE_ZERO, 1'b1, ENTRY_MEAN};
            6'd1:  step_word = {STEP_PROGRAM, BASE_ZERO, 1'b0, ENTRY_PHI};
            6'd2:  step_word = {STEP_PROGRAM, BASE_ZERO, 1'b0, ENTRY_COMMIT};
            6'd3:  step_word = {STEP_JOB, 2'b00, 1'b0, 5'd0, JOB_T};
            6'd4:  step_word = {STEP_JOB, 2'b00, 1'b0, 5'd0, JOB_Q};
            6'd5:  step_word = {STEP_JOB, 2'b00, 1'b0, 5'd0, JOB_DIAG};
            6'd6:  step_word = {STEP_JOB, 2'b00, 1'b0, 5'd0, JOB_MIRROR};
            6'd7:  step_word = {STEP_JOB, 2'b00, 1'b0, 5'd0, JOB_COPY};
            6'd9:  step_word = {STEP_PROGRAM, BASE_ZERO, 1'b0, ENTRY_PREPARE};
            6'd10: step_word = {STEP_PROGRAM, BASE_ZERO, 1'b0, ENTRY_MEAN};
            6'd11: step_word = {STEP_PROGRAM, BASE_ZERO, 1'b0, ENTRY_PENDING};
            6'd12: step_word = {STEP_PROGRAM, BASE_ZERO, 1'b0, ENTRY_PHI};
            6'd13: step_word = {STEP_JOB, 2'b00, 1'b0, 5'd0, JOB_T};
            6'd14: step_word = {STEP_JOB, 2'b00, 1'b0, 5'd0, JOB_Q};
            6'd15: step_word = {STEP_JOB, 2'b00, 1'b0, 5'd0, JOB_DIAG};
            6'd16: step_word = {STEP_JOB, 2'b00, 1'b0, 5'd0, JOB_MIRROR};
            6'd17: step_word = {STEP_JOB, 2'b00, 1'b0, 5'd0, JOB_COPY};
            6'd18: step_word = {STEP_JOB, 2'b00, 1'b0, 5'd0, JOB_HOLD};
            6'd19: step_word = {STEP_JOB, 2'b00, 1'b0, 5'd0, JOB_RESTART};
            6'd21: step_word = {STEP_JOB, 2'b00, 1'b0, 5'd0, JOB_PHI_INIT};
            6'd22: step_word = {STEP_JOB, 2'b00, 1'b0, 5'd0, JOB_RESTART};
            6'd23: step_word = {STEP_PROGRAM, BASE_ZERO, 1'b0, ENTRY_ROTATION};
            6'd25: step_word = {STEP_PROGRAM, BASE_SLOT, 1'b0, ENTRY_INJECT_POSE};
            6'd27: step_word = {STEP_JOB, 2'b00, 1'b1, 5'd0, JOB_VECTOR};
            6'd28: step_word = {STEP_PROGRAM, BASE_ZERO, 1'b0, ENTRY_HELD_ROWS};
            6'd29: step_word = {STEP_PROGRAM, BASE_PENDING, 1'b0, ENTRY_INJECT_POSE};
            6'd30: step_word = {STEP_JOB, 2'b00, 1'b0, 5'd0, JOB_VECTOR};
            6'd31: step_word = {STEP_PROGRAM, BASE_ZERO, 1'b0, ENTRY_IMU_ROWS};
            6'd32: step_word = {STEP_PROGRAM, BASE_STATE, 1'b0, ENTRY_INJECT_POSE};
            6'd33: step_word = {STEP_PROGRAM, BASE_ZERO, 1'b0, ENTRY_IMU_REST};
            6'd35: step_word = {STEP_JOB, 2'b00, 1'b0, 5'd0, JOB_AUGMENT};
            default: step_word = 14'd0;
        endcase
    endfunction

    // Exact conversion of an integer below 2^28 in magnitude, in two steps
    function [4:0] top_bit;
        input [27:0] magnitude;
        integer      bit_index;
        begin
            top_bit = 5'd0;
            for (bit_index = 0; bit_index < 28; bit_index = bit_index + 1)
                if (magnitude[bit_index])
                    top_bit = bit_index[4:0];
        end
    endfunction

    function [35:0] integer_word;
        input        negative;
        input [27:0] magnitude;
        input  [4:0] top;
        reg   [27:0] shifted;
        begin
            shifted = magnitude << (5'd27 - top);
            if (!shifted[27])
                integer_word = 36'd0;
            else
                integer_word = {negative, 8'd127 + {3'd0, top}, shifted[26:0]};
        end
    endfunction

    function [27:0] interval_count;
        input [47:0] later;
        input [47:0] earlier;
        reg   [47:0] difference;
        begin
            difference = later - earlier;
            interval_count = (difference[47:28] != 20'd0) ? 28'hfffffff : difference[27:0];
        end
    endfunction

    // Memories

    wire [35:0] p0_data, p1_data, x_data, t_data, h_data;
    reg   [8:0] p0_read_address, p1_read_address, x_read_address, t_read_address, h_read_address;
    reg         rf_write;
    reg   [8:0] rf_write_address;
    reg  [35:0] rf_write_data;
    wire        x_write, t_write, h_write;
    wire  [8:0] engine_write_address;
    wire [35:0] engine_write_data;

    imu_ram register_file_a (
        .clk (clk), .write_enable (rf_write), .write_address (rf_write_address),
        .write_data (rf_write_data), .read_address (p0_read_address), .read_data (p0_data)
    );

    imu_ram register_file_b (
        .clk (clk), .write_enable (rf_write), .write_address (rf_write_address),
        .write_data (rf_write_data), .read_address (p1_read_address), .read_data (p1_data)
    );

    imu_ram running_pair (
        .clk (clk), .write_enable (x_write), .write_address (engine_write_address),
        .write_data (engine_write_data), .read_address (x_read_address), .read_data (x_data)
    );

    imu_ram product_rows (
        .clk (clk), .write_enable (t_write), .write_address (engine_write_address),
        .write_data (engine_write_data), .read_address (t_read_address), .read_data (t_data)
    );

    imu_ram held_pair (
        .clk (clk), .write_enable (h_write), .write_address (engine_write_address),
        .write_data (engine_write_data), .read_address (h_read_address), .read_data (h_data)
    );

    assign held_data  = h_data;
    assign clone_data = p1_data;

    // Arithmetic units

    reg  [35:0] mul_a, mul_b, add_a, add_b;
    wire [35:0] mul_y, add_y;
    wire        mul_sat, add_sat;

    fp36_mul multiplier (.clk (clk), .a (mul_a), .b (mul_b), .y (mul_y), .sat (mul_sat));
    fp36_add adder (.clk (clk), .a (add_a), .b (add_b), .y (add_y), .sat (add_sat));

    // Microcode sequencer

    reg         program_start;
    reg   [8:0] program_entry;
    reg   [8:0] program_base;
    reg         program_run;
    reg   [8:0] pc;
    reg  [35:0] instruction;
    reg   [8:0] hold;

    wire  [1:0] op       = instruction[35:34];
    wire        issue_ok = program_run && (hold == 9'd0);
    wire        is_wait  = (op == OP_WAIT);
    wire        program_end = issue_ok && is_wait && instruction[8];
    wire        issue    = issue_ok && !is_wait;
    wire  [8:0] rom_address = program_start ? program_entry : (issue_ok ? pc + 9'd1 : pc);
    reg         program_done;

    // The ROM word comes unregistered from the block RAM, so the program end
    // is registered before the step list sees it and the fetch address does
    // not depend on the word.
    always @(posedge clk)
        program_done <= program_end && !rst;

    always @(posedge clk) begin
        instruction <= microcode[rom_address];
        pc <= rom_address;
    end

    always @(posedge clk) begin
        if (rst) begin
            program_run <= 1'b0;
            hold <= 9'd0;
        end else if (program_start) begin
            program_run <= 1'b1;
            hold <= 9'd0;
        end else if (program_end) begin
            program_run <= 1'b0;
        end else if (hold != 9'd0) begin
            hold <= hold - 9'd1;
        end else if (issue_ok) begin
            hold <= is_wait ? instruction[26:18] : {7'd0, instruction[28:27]};
        end
    end

    // Relative offsets are below 8 and bases are multiples of 8, so an OR adds them
    wire  [8:0] micro_a = instruction[26:18] | (instruction[31] ? program_base : 9'd0);
    wire  [8:0] micro_b = instruction[17:9];
    wire  [8:0] micro_d = instruction[8:0] | (instruction[30] ? program_base : 9'd0);

    wire        micro_na, micro_nb, micro_const, emit_valid;
    wire  [3:0] micro_const_index;
    wire  [3:0] emit_slot;

    imu_delay #(.WIDTH (12), .DEPTH (READ_LAT)) micro_operands (
        .clk (clk),
        .in  ({instruction[33], instruction[32], instruction[29], instruction[12:9],
               issue && op == OP_EMIT, instruction[3:0]}),
        .out ({micro_na, micro_nb, micro_const, micro_const_index, emit_valid, emit_slot})
    );

    wire        micro_mul_write, micro_add_write;
    wire  [8:0] micro_mul_address, micro_add_address;

    imu_delay #(.WIDTH (10), .DEPTH (MUL_WRITE)) micro_mul_result (
        .clk (clk), .in ({issue && op == OP_MUL, micro_d}), .out ({micro_mul_write, micro_mul_address})
    );

    imu_delay #(.WIDTH (10), .DEPTH (ADD_WRITE)) micro_add_result (
        .clk (clk), .in ({issue && op == OP_ADD, micro_d}), .out ({micro_add_write, micro_add_address})
    );

    // Loop engine

    reg         job_start;
    reg   [3:0] job_next;
    reg         job_next_held;
    reg         engine_run;
    reg         engine_issuing;
    reg   [4:0] engine_drain;
    reg   [3:0] job;
    reg         job_held;
    reg   [3:0] job_slot;
    reg   [3:0] outer, middle;
    reg   [4:0] inner;

    // Row offsets 15m and 15n and the Φ column address PHI + k are kept in
    // registers of their own, so each address takes one addition at most.
    reg   [7:0] middle15, inner15;
    reg   [8:0] phi_column;

    wire  [3:0] outer_last  = (job == JOB_T || job == JOB_Q || job == JOB_VECTOR) ? 4'd14 : 4'd0;
    wire  [3:0] middle_first = (job == JOB_MIRROR) ? 4'd1 : 4'd0;
    wire  [3:0] middle_last = (job == JOB_DIAG || job == JOB_VECTOR || job == JOB_AUGMENT) ? 4'd0 : 4'd14;
    wire  [4:0] inner_last  = (job == JOB_T || job == JOB_HOLD || job == JOB_RESTART) ? 5'd29 :
                              (job == JOB_MIRROR) ? {1'b0, middle} - 5'd1 :
                              (job == JOB_AUGMENT) ? 5'd6 : 5'd14;
    reg         park_request;
    reg   [4:0] park_count;
    wire        engine_stall = (job == JOB_VECTOR && job_held && held_read) || park_request;
    wire        engine_issue = engine_issuing && !engine_stall;
    wire        engine_end   = engine_run && !engine_issuing && engine_drain == 5'd0;

    // A sample may park the engine between two issues of a frame event's
    // job. Once the last issued product has been written the multiplier and
    // adder belong to the sequencer until the sample's mean is done.
    wire        parked = park_request && park_count == 5'd0;
    wire        engine_mode = engine_run && !parked;

    always @(posedge clk) begin
        if (engine_issue)
            park_count <= ENGINE_WRITE[4:0] + 5'd2;
        else if (park_count != 5'd0)
            park_count <= park_count - 5'd1;
    end

    always @(posedge clk) begin
        if (rst) begin
            engine_run <= 1'b0;
            engine_issuing <= 1'b0;
            engine_drain <= 5'd0;
        end else if (job_start) begin
            engine_run <= 1'b1;
            engine_issuing <= 1'b1;
            engine_drain <= ENGINE_WRITE[4:0] + 5'd2;
            job <= job_next;
            job_held <= job_next_held;
            outer <= 4'd0;
            middle <= (job_next == JOB_MIRROR) ? 4'd1 : 4'd0;
            middle15 <= (job_next == JOB_MIRROR) ? 8'd15 : 8'd0;
            inner <= 5'd0;
            inner15 <= 8'd0;
            phi_column <= REG_PHI_BASE;
        end else if (engine_issue) begin
            if (inner == inner_last) begin
                if (middle == middle_last) begin
                    if (outer == outer_last)
                        engine_issuing <= 1'b0;
                    outer <= outer + 4'd1;
                    phi_column <= phi_column + 9'd1;
                    middle <= middle_first;
                    middle15 <= (job == JOB_MIRROR) ? 8'd15 : 8'd0;
                    inner <= 5'd0;
                    inner15 <= 8'd0;
                end else begin
                    middle <= middle + 4'd1;
                    middle15 <= middle15 + 8'd15;
                    inner <= (job == JOB_Q) ? {1'b0, middle} + 5'd1 : 5'd0;
                    inner15 <= (job == JOB_Q) ? middle15 + 8'd15 : 8'd0;
                end
            end else begin
                inner <= inner + 5'd1;
                inner15 <= inner15 + 8'd15;
            end
        end else if (engine_run && !engine_issuing) begin
            if (engine_drain == 5'd0)
                engine_run <= 1'b0;
            else
                engine_drain <= engine_drain - 5'd1;
        end
    end

    // Operand and destination of one engine issue
    wire        diagonal = {1'b0, middle} == inner;

    reg   [2:0] a_source;
    reg   [1:0] b_source;
    reg   [1:0] acc_source;
    reg   [1:0] destination;
    reg         first;
    reg   [8:0] x_operand, t_operand, p0_operand, h_operand, acc_address, destination_address;

    always @(*) begin
        a_source = A_ZERO;
        b_source = B_ONE;
        acc_source = ACC_NONE;
        destination = D_X;
        first = 1'b1;
        x_operand = 9'd0;
        t_operand = 9'd0;
        p0_operand = 9'd0;
        h_operand = 9'd0;
        acc_address = 9'd0;
        destination_address = 9'd0;
        case (job)
            JOB_T: begin
                a_source = A_P0;
                p0_operand = phi_column + {1'b0, middle15};
                b_source = B_X;
                x_operand = {outer, inner};
                acc_source = ACC_T;
                acc_address = {middle, inner};
                first = outer == 4'd0;
                destination = D_T;
                destination_address = {middle, inner};
            end
            JOB_Q: begin
                a_source = A_T;
                t_operand = {middle, 5'd15 + {1'b0, outer}};
                b_source = B_P0;
                p0_operand = phi_column + {1'b0, inner15};
                acc_source = ACC_X;
                acc_address = {middle, 5'd15 + inner};
                first = outer == 4'd0;
                destination_address = {middle, 5'd15 + inner};
            end
            JOB_DIAG: begin
                a_source = A_P0;
                p0_operand = REG_QD + {4'd0, inner};
                acc_source = ACC_X;
                acc_address = {inner[3:0], 5'd15 + inner};
                first = 1'b0;
                destination_address = {inner[3:0], 5'd15 + inner};
            end
            JOB_MIRROR: begin
                a_source = A_X;
                x_operand = {inner[3:0], 5'd15 + {1'b0, middle}};
                destination_address = {middle, 5'd15 + inner};
            end
            JOB_COPY: begin
                a_source = A_T;
                t_operand = {middle, inner};
                destination_address = {middle, inner};
            end
            JOB_HOLD: begin
                a_source = A_X;
                x_operand = {middle, inner};
                destination = D_H;
                destination_address = {1'b0, middle15} + {4'd0, inner} + ((inner < 5'd15) ? 9'd0 : 9'd210);
            end
            JOB_RESTART: begin
                a_source = diagonal ? A_ONE : A_ZERO;
                destination_address = {middle, inner};
            end
            JOB_VECTOR: begin
                a_source = job_held ? A_H : A_X;
                h_operand = {1'b0, inner15} + {5'd0, outer};
                x_operand = {inner[3:0], 1'b0, outer};
                b_source = B_P0;
                p0_operand = REG_VIN + {5'd0, outer};
                acc_source = ACC_P1;
                acc_address = REG_VOUT + {4'd0, inner};
                first = outer == 4'd0;
                destination = D_RF;
                destination_address = REG_VOUT + {4'd0, inner};
            end
            JOB_PHI_INIT: begin
                a_source = diagonal ? A_ONE : A_ZERO;
                destination = D_RF;
                destination_address = REG_PHI_BASE + {1'b0, middle15} + {4'd0, inner};
            end
            JOB_AUGMENT: begin
                a_source = A_P0;
                p0_operand = REG_PENDING_Q + {4'd0, inner};
                destination = D_RF;
                destination_address = {2'b00, job_slot, inner[2:0]};
            end
            default: ;
        endcase
    end

    wire  [2:0] engine_a_source;
    wire  [1:0] engine_b_source;

    imu_delay #(.WIDTH (5), .DEPTH (READ_LAT)) engine_operands (
        .clk (clk), .in ({a_source, b_source}), .out ({engine_a_source, engine_b_source})
    );

    wire        acc_valid;
    wire  [1:0] acc_read_source;
    wire  [8:0] acc_read_address;

    imu_delay #(.WIDTH (12), .DEPTH (ACC_READ)) engine_accumulator (
        .clk (clk), .in ({engine_issue, acc_source, acc_address}),
        .out ({acc_valid, acc_read_source, acc_read_address})
    );

    wire        sum_valid, sum_first;
    wire  [1:0] sum_source;

    imu_delay #(.WIDTH (4), .DEPTH (FIRST_DELAY)) engine_first (
        .clk (clk), .in ({engine_issue, first, acc_source}), .out ({sum_valid, sum_first, sum_source})
    );

    wire        engine_write;
    wire  [1:0] engine_destination;

    imu_delay #(.WIDTH (12), .DEPTH (ENGINE_WRITE)) engine_result (
        .clk (clk), .in ({engine_issue, destination, destination_address}),
        .out ({engine_write, engine_destination, engine_write_address})
    );

    assign engine_write_data = add_y;
    // The result lines have no reset, so the stores take no write while rst is high
    assign x_write = engine_write && engine_destination == D_X && !rst;
    assign t_write = engine_write && engine_destination == D_T && !rst;
    assign h_write = engine_write && engine_destination == D_H && !rst;

    // Read ports
    wire clone_port_busy = program_run || (engine_run && (job == JOB_VECTOR || job == JOB_AUGMENT
                                                           || job == JOB_PHI_INIT));
    assign clone_ready = !rst && !clone_port_busy;

    always @(*) begin
        x_read_address = (acc_valid && acc_read_source == ACC_X) ? acc_read_address : x_operand;
        t_read_address = (acc_valid && acc_read_source == ACC_T) ? acc_read_address : t_operand;
        h_read_address = held_read ? held_addr : h_operand;
        p0_read_address = program_run ? micro_a : p0_operand;
        if (program_run)
            p1_read_address = micro_b;
        else if (acc_valid && acc_read_source == ACC_P1)
            p1_read_address = acc_read_address;
        else
            p1_read_address = clone_read ? {1'b0, clone_addr} : 9'd0;
    end

    // Unit operands
    reg [35:0] engine_a, engine_b, accumulated;
    wire [35:0] micro_a_word = {p0_data[35] ^ micro_na, p0_data[34:0]};
    wire [35:0] micro_b_word = micro_const ? constant_word(micro_const_index) : {p1_data[35] ^ micro_nb, p1_data[34:0]};

    always @(*) begin
        case (engine_a_source)
            A_X:     engine_a = x_data;
            A_T:     engine_a = t_data;
            A_P0:    engine_a = p0_data;
            A_H:     engine_a = h_data;
            A_ONE:   engine_a = WORD_ONE;
            default: engine_a = 36'd0;
        endcase
        case (engine_b_source)
            B_X:     engine_b = x_data;
            B_P0:    engine_b = p0_data;
            default: engine_b = WORD_ONE;
        endcase
        case (sum_source)
            ACC_X:   accumulated = x_data;
            ACC_T:   accumulated = t_data;
            ACC_P1:  accumulated = p1_data;
            default: accumulated = 36'd0;
        endcase
        if (engine_mode) begin
            mul_a = engine_a;
            mul_b = engine_b;
            add_a = mul_y;
            add_b = sum_first ? 36'd0 : accumulated;
        end else begin
            mul_a = micro_a_word;
            mul_b = micro_b_word;
            add_a = micro_a_word;
            add_b = micro_b_word;
        end
    end

    // Saturation, counted only on results that are written
    wire saturated = (mul_sat && (micro_mul_write || sum_valid)) || (add_sat && (micro_add_write || engine_write));

    // Event, init and correction intake

    reg   [2:0] state;
    reg   [2:0] word_index;
    reg         record_frame;
    reg  [47:0] stamp;
    reg  [15:0] sample_number;
    reg  [15:0] counts [0:5];
    reg  [47:0] last_sample_time, running_time;
    reg         initialized, have_sample;
    reg   [3:0] load_index, load_last;
    reg   [8:0] load_base;
    reg   [5:0] step_pointer;
    reg         step_launched;
    reg   [2:0] activity;
    reg         return_to_dx;
    reg   [6:0] dx_index;
    reg   [3:0] dx_slot;
    reg   [2:0] dx_word;
    reg         dx_finished;
    reg   [3:0] init_index;
    reg         emit_enable;
    reg         direct_write;
    reg   [8:0] direct_address;
    reg  [35:0] direct_data;
    reg         injected, sat_since_pose, late_since_pose;
    reg         pose_start;
    reg         nesting, sample_deferred, job_finished;
    reg   [2:0] saved_activity;
    reg   [5:0] saved_step;
    reg  [27:0] mean_interval, fold_interval, convert_magnitude;
    reg         convert_write, convert_negative;
    reg   [8:0] convert_address;
    reg  [27:0] normalize_magnitude;
    reg         normalize_write, normalize_negative;
    reg   [4:0] normalize_top;
    reg   [8:0] normalize_address;
    reg  [47:0] pose_stamp;
    reg  [15:0] pose_number;
    reg  [15:0] pose_flags;
    reg   [7:0] pose_frame;
    reg         pose_busy;
    reg   [4:0] pose_index;


    localparam [2:0] ACT_SAMPLE = 3'd0, ACT_FRAME = 3'd1, ACT_INIT = 3'd2, ACT_CLONE = 3'd3,
                     ACT_CORRECT = 3'd4, ACT_AUGMENT = 3'd5, ACT_NESTED = 3'd6;

    wire        start_word  = event_data[35];
    wire  [2:0] event_kind  = event_data[34:32];
    wire        frame_blocked = event_kind == 3'd2 && (held_valid || pending_valid);
    wire        idle = state == ST_IDLE;
    wire        take_init = idle && init_valid;
    wire        take_augment = idle && !init_valid && augment_valid && pending_valid;
    wire        take_dx = idle && !init_valid && !take_augment && dx_valid && initialized;
    wire        sample_waiting = event_valid && start_word && event_kind == 3'd1;
    wire        dx_interleave = state == ST_DX && sample_waiting && dx_word == 3'd0 && !dx_finished;
    wire [13:0] step = step_word(step_pointer);
    wire        frame_jobs = state == ST_STEP && activity == ACT_FRAME && step_launched
                             && step[13:12] == STEP_JOB;
    wire        nest_take = frame_jobs && sample_waiting && !sample_deferred && !nesting;

    // Report and stray words are dropped during a frame event's jobs as well
    // as from idle, so that a sample behind them can still nest.
    wire        record_word = start_word && (event_kind == 3'd1 || event_kind == 3'd2);
    wire        drop_take = frame_jobs && event_valid && !record_word;
    wire        take_event = (idle && !init_valid && !take_augment && !take_dx && event_valid
                              && !(start_word && frame_blocked)) || dx_interleave || nest_take
                             || drop_take;

    // No port takes a transfer while the unit is in reset
    assign event_ready = !rst && (take_event || (state == ST_EVENT && !(start_word && word_index != 3'd0)));
    assign init_ready = !rst && state == ST_INIT;
    assign augment_ready = !rst && take_augment;
    assign dx_ready = !rst && state == ST_DX && !dx_interleave && !dx_finished;
    assign busy = !idle;

    wire        pending_write = convert_write || normalize_write || direct_write;
    wire        launch_ok = !pending_write && !(park_request && !parked);
    wire [15:0] load_count = counts[(load_index[2:0] > 3'd5) ? 3'd0 : load_index[2:0]];
    wire [27:0] load_magnitude = (load_index == 4'd6) ? mean_interval :
                                 (load_index == 4'd7) ? fold_interval :
                                 (load_count[15] ? {12'd0, 16'd0 - load_count} : {12'd0, load_count});
    wire        load_negative = load_index < 4'd6 && load_count[15];

    // The intervals are formed while the record is read, and each loaded
    // word is converted over the two cycles after it is selected, so the
    // 48-bit subtraction, the leading-one search and the shift each get a
    // cycle of their own.
    always @(posedge clk) begin
        mean_interval <= interval_count(stamp, last_sample_time);
        fold_interval <= interval_count(stamp, running_time);
        convert_write <= state == ST_LOAD;
        convert_negative <= load_negative;
        convert_magnitude <= load_magnitude;
        convert_address <= (load_index == 4'd6) ? REG_NMEAN :
                           (load_index == 4'd7) ? REG_NFOLD : load_base + {5'd0, load_index};
        normalize_write <= convert_write;
        normalize_negative <= convert_negative;
        normalize_magnitude <= convert_magnitude;
        normalize_top <= top_bit(convert_magnitude);
        normalize_address <= convert_address;
    end

    always @(*) begin
        program_start = 1'b0;
        program_entry = step[8:0];
        job_start = 1'b0;
        job_next = step[3:0];
        job_next_held = step[9];
        if (state == ST_STEP && !step_launched && launch_ok) begin
            program_start = step[13:12] == STEP_PROGRAM;
            job_start = step[13:12] == STEP_JOB;
        end
    end

    always @(posedge clk) begin
        direct_write <= normalize_write;
        direct_data <= integer_word(normalize_negative, normalize_magnitude, normalize_top);
        direct_address <= normalize_address;
        pose_start <= 1'b0;
        pose_dropped <= 1'b0;

        if ((take_event && !drop_take) || (state == ST_EVENT && event_ready && event_valid)) begin
            if (state == ST_EVENT || start_word) begin
                case (word_index)
                    3'd0: begin
                        stamp[47:32] <= event_data[31:16];
                        sample_number <= event_data[15:0];
                        record_frame <= event_kind == 3'd2;
                    end
                    3'd1: stamp[31:0] <= event_data[31:0];
                    3'd2: counts[0] <= event_data[15:0];
                    3'd3: begin
                        counts[1] <= event_data[31:16];
                        counts[2] <= event_data[15:0];
                    end
                    3'd4: begin
                        counts[3] <= event_data[31:16];
                        counts[4] <= event_data[15:0];
                    end
                    default: counts[5] <= event_data[31:16];
                endcase
            end
        end

        if (rst) begin
            state <= ST_IDLE;
            initialized <= 1'b0;
            have_sample <= 1'b0;
            held_valid <= 1'b0;
            pending_valid <= 1'b0;
            step_launched <= 1'b0;
            return_to_dx <= 1'b0;
            word_index <= 3'd0;
            sat_flag <= 1'b0;
            injected <= 1'b0;
            sat_since_pose <= 1'b0;
            late_since_pose <= 1'b0;
            emit_enable <= 1'b0;
            nesting <= 1'b0;
            park_request <= 1'b0;
            sample_deferred <= 1'b0;
            job_finished <= 1'b0;
        end else begin
            if (held_release)
                held_valid <= 1'b0;
            if (engine_end)
                job_finished <= 1'b1;
            if (saturated) begin
                sat_flag <= 1'b1;
                sat_since_pose <= 1'b1;
            end
            if (late_update)
                late_since_pose <= 1'b1;

            case (state)
                ST_IDLE: begin
                    if (take_init) begin
                        state <= ST_INIT;
                        init_index <= 4'd0;
                    end else if (take_augment) begin
                        job_slot <= augment_slot;
                        activity <= ACT_AUGMENT;
                        step_pointer <= STEPS_AUGMENT;
                        state <= ST_STEP;
                    end else if (take_dx) begin
                        state <= ST_DX;
                        dx_index <= 7'd0;
                        dx_slot <= 4'd0;
                        dx_word <= 3'd0;
                        dx_finished <= 1'b0;
                    end else if (take_event && start_word && (event_kind == 3'd1 || event_kind == 3'd2)) begin
                        state <= ST_EVENT;
                        word_index <= 3'd1;
                    end
                end

                ST_EVENT: begin
                    if (event_valid && start_word) begin
                        // a record cut short is dropped, its start word stays for the idle state
                        state <= nesting ? ST_STEP : return_to_dx ? ST_DX : ST_IDLE;
                        return_to_dx <= 1'b0;
                        nesting <= 1'b0;
                        park_request <= 1'b0;
                        word_index <= 3'd0;
                    end else if (event_valid) begin
                        word_index <= word_index + 3'd1;
                        if (word_index == 3'd5) begin
                            word_index <= 3'd0;
                            if (!initialized || (record_frame && !have_sample)) begin
                                state <= return_to_dx ? ST_DX : ST_IDLE;
                                return_to_dx <= 1'b0;
                            end else begin
                                state <= ST_LOAD;
                                if (record_frame) begin
                                    load_index <= 4'd6;
                                    load_last <= 4'd7;
                                end else begin
                                    load_index <= 4'd0;
                                    load_last <= have_sample ? 4'd7 : 4'd5;
                                end
                                load_base <= have_sample ? REG_CG1 : REG_CG0;
                            end
                        end
                    end
                end

                ST_LOAD: begin
                    load_index <= load_index + 4'd1;
                    if (load_index == load_last) begin
                        if (nesting) begin
                            saved_activity <= activity;
                            saved_step <= step_pointer;
                            activity <= ACT_NESTED;
                            step_pointer <= STEPS_SAMPLE;
                            step_launched <= 1'b0;
                            state <= ST_STEP;
                        end else if (record_frame) begin
                            // the next sample folds from the frame time
                            running_time <= stamp;
                            activity <= ACT_FRAME;
                            step_pointer <= STEPS_FRAME;
                            state <= ST_STEP;
                        end else if (!have_sample) begin
                            have_sample <= 1'b1;
                            last_sample_time <= stamp;
                            running_time <= stamp;
                            state <= return_to_dx ? ST_DX : ST_IDLE;
                            return_to_dx <= 1'b0;
                        end else begin
                            activity <= ACT_SAMPLE;
                            step_pointer <= STEPS_SAMPLE;
                            state <= ST_STEP;
                        end
                    end
                end

                ST_INIT: begin
                    if (init_valid) begin
                        direct_write <= 1'b1;
                        direct_data <= init_data;
                        init_index <= init_index + 4'd1;
                        if (init_index < 4'd4)
                            direct_address <= REG_STATE_Q + {5'd0, init_index};
                        else if (init_index < 4'd7)
                            direct_address <= REG_VEL + {5'd0, init_index} - 9'd4;
                        else if (init_index < 4'd10)
                            direct_address <= REG_STATE_P + {5'd0, init_index} - 9'd7;
                        else if (init_index < 4'd13)
                            direct_address <= REG_BG + {5'd0, init_index} - 9'd10;
                        else
                            direct_address <= REG_BA + {5'd0, init_index} - 9'd13;
                        if (init_index == 4'd15) begin
                            activity <= ACT_INIT;
                            step_pointer <= STEPS_INIT;
                            state <= ST_STEP;
                        end
                    end
                end

                ST_DX: begin
                    if (dx_interleave) begin
                        return_to_dx <= 1'b1;
                        state <= ST_EVENT;
                        word_index <= 3'd1;
                    end else if (dx_finished) begin
                        activity <= ACT_CORRECT;
                        step_pointer <= held_valid ? STEPS_HELD : STEPS_CORRECT;
                        state <= ST_STEP;
                    end else if (dx_valid) begin
                        direct_write <= 1'b1;
                        direct_data <= dx_data;
                        dx_index <= dx_index + 7'd1;
                        if (dx_index < 7'd15) begin
                            direct_address <= REG_VIN + {2'd0, dx_index};
                        end else begin
                            direct_address <= REG_CDX + {6'd0, dx_word};
                            dx_word <= dx_word + 3'd1;
                            if (dx_word == 3'd5) begin
                                dx_word <= 3'd0;
                                dx_slot <= dx_slot + 4'd1;
                                job_slot <= dx_slot;
                                if (live_slots[dx_slot]) begin
                                    activity <= ACT_CLONE;
                                    step_pointer <= STEPS_CLONE;
                                    state <= ST_STEP;
                                end
                            end
                        end
                        if (dx_index == 7'd110 || dx_last)
                            dx_finished <= 1'b1;
                    end
                end

                ST_STEP: begin
                    if (nest_take) begin
                        nesting <= 1'b1;
                        park_request <= 1'b1;
                        state <= ST_EVENT;
                        word_index <= 3'd1;
                    end else if (!launch_ok && !step_launched) begin
                        // loaded words reach the register file, a parked job drains
                    end else if (!step_launched) begin
                        if (step[13:12] == STEP_END) begin
                            case (activity)
                                ACT_SAMPLE: begin
                                    last_sample_time <= stamp;
                                    running_time <= stamp;
                                end
                                ACT_FRAME: begin
                                    held_valid <= 1'b1;
                                    pending_valid <= 1'b1;
                                end
                                ACT_INIT: begin
                                    initialized <= 1'b1;
                                    have_sample <= 1'b0;
                                    held_valid <= 1'b0;
                                    pending_valid <= 1'b0;
                                end
                                ACT_CORRECT: injected <= 1'b1;
                                ACT_AUGMENT: pending_valid <= 1'b0;
                                default: ;
                            endcase
                            if (activity == ACT_FRAME && sample_deferred) begin
                                sample_deferred <= 1'b0;
                                activity <= ACT_SAMPLE;
                                step_pointer <= STEPS_SAMPLE + 6'd1;
                            end else if (activity == ACT_CLONE || return_to_dx) begin
                                state <= ST_DX;
                                return_to_dx <= 1'b0;
                            end else begin
                                state <= ST_IDLE;
                            end
                        end else begin
                            step_launched <= 1'b1;
                            if (step[13:12] == STEP_PROGRAM && step[9]) begin
                                emit_enable <= !pose_busy;
                                pose_dropped <= pose_busy;
                            end else begin
                                emit_enable <= 1'b0;
                            end
                        end
                    end else if (program_done && activity == ACT_NESTED) begin
                        activity <= saved_activity;
                        step_pointer <= saved_step;
                        park_request <= 1'b0;
                        nesting <= 1'b0;
                        sample_deferred <= 1'b1;
                        if (emit_enable) begin
                            pose_start <= 1'b1;
                            emit_enable <= 1'b0;
                        end
                    end else if ((program_done || job_finished) && activity != ACT_NESTED) begin
                        step_launched <= 1'b0;
                        step_pointer <= step_pointer + 6'd1;
                        job_finished <= 1'b0;
                        if (program_done && emit_enable) begin
                            pose_start <= 1'b1;
                            emit_enable <= 1'b0;
                        end
                    end
                end

                default: state <= ST_IDLE;
            endcase

            if (pose_start) begin
                injected <= 1'b0;
                sat_since_pose <= saturated;
                late_since_pose <= late_update;
            end
        end
    end

    always @(*) begin
        case (step[11:10])
            BASE_SLOT:    program_base = {2'b00, job_slot, 3'd0};
            BASE_STATE:   program_base = REG_STATE_Q;
            BASE_PENDING: program_base = REG_PENDING_Q;
            default:      program_base = 9'd0;
        endcase
    end

    // Register file write port
    always @(*) begin
        rf_write = !rst;
        if (micro_mul_write) begin
            rf_write_address = micro_mul_address;
            rf_write_data = mul_y;
        end else if (micro_add_write) begin
            rf_write_address = micro_add_address;
            rf_write_data = add_y;
        end else if (engine_write && engine_destination == D_RF) begin
            rf_write_address = engine_write_address;
            rf_write_data = add_y;
        end else begin
            rf_write = direct_write && !rst;
            rf_write_address = direct_address;
            rf_write_data = direct_data;
        end
    end

    // Pose message

    // The ten pose words sit in LUT RAM and go out in order, 40 bits each
    // (four zero bits and the word), so every payload word from the fourth on
    // is cut from the word read now and the one read before it.
    reg  [35:0] pose_word [0:15];
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [35:0] pose_previous;
    /* verilator lint_on UNUSEDSIGNAL */
    reg   [3:0] pose_read;
    reg   [2:0] pose_cut;

    always @(posedge clk) begin
        if (emit_valid && emit_enable)
            pose_word[emit_slot] <= p0_data;
        if (program_start && step[9] && !pose_busy) begin
            pose_stamp <= stamp;
            pose_number <= sample_number;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            pose_busy <= 1'b0;
            pose_index <= 5'd0;
        end else if (pose_start) begin
            pose_busy <= 1'b1;
            pose_index <= 5'd0;
            pose_flags <= {12'd0, late_since_pose || late_update, injected, sat_since_pose || saturated,
                           inertial_only};
            pose_frame <= last_frame;
        end else if (pose_flush) begin
            pose_busy <= 1'b0;
        end else if (pose_busy && pose_ready) begin
            pose_index <= pose_index + 5'd1;
            if (pose_index == 5'd16)
                pose_busy <= 1'b0;
        end
    end

    // read address and cut of each payload word
    always @(*) begin
        pose_read = 4'd0;
        pose_cut = 3'd5;
        case (pose_index)
            5'd4:  begin pose_read = 4'd0;  pose_cut = 3'd0; end
            5'd5:  begin pose_read = 4'd1;  pose_cut = 3'd1; end
            5'd6:  begin pose_read = 4'd2;  pose_cut = 3'd2; end
            5'd7:  begin pose_read = 4'd3;  pose_cut = 3'd3; end
            5'd8:  begin pose_read = 4'd4;  pose_cut = 3'd4; end
            5'd9:  begin pose_read = 4'd4;  pose_cut = 3'd0; end
            5'd10: begin pose_read = 4'd5;  pose_cut = 3'd1; end
            5'd11: begin pose_read = 4'd6;  pose_cut = 3'd2; end
            5'd12: begin pose_read = 4'd7;  pose_cut = 3'd3; end
            5'd13: begin pose_read = 4'd8;  pose_cut = 3'd4; end
            5'd14: begin pose_read = 4'd8;  pose_cut = 3'd0; end
            5'd15: begin pose_read = 4'd9;  pose_cut = 3'd1; end
            5'd16: begin pose_read = 4'd9;  pose_cut = 3'd6; end
            default: ;
        endcase
    end

    wire [35:0] pose_current = pose_word[pose_read];

    always @(posedge clk)
        if (pose_busy && pose_ready)
            pose_previous <= pose_current;

    reg  [31:0] payload_word;

    always @(*) begin
        case (pose_cut)
            3'd0: payload_word = {4'd0, pose_current[35:8]};
            3'd1: payload_word = {pose_previous[7:0], 4'd0, pose_current[35:16]};
            3'd2: payload_word = {pose_previous[15:0], 4'd0, pose_current[35:24]};
            3'd3: payload_word = {pose_previous[23:0], 4'd0, pose_current[35:32]};
            3'd4: payload_word = pose_previous[31:0];
            3'd6: payload_word = {pose_previous[15:0], 16'd0};
            default:
                case (pose_index[1:0])
                    2'd1:    payload_word = pose_stamp[47:16];
                    2'd2:    payload_word = {pose_stamp[15:0], pose_number};
                    default: payload_word = {pose_flags, pose_frame, 8'd0};
                endcase
        endcase
    end

    assign pose_valid = pose_busy && !rst;
    assign pose_data = (pose_index == 5'd0) ? {4'b1000, 8'h81, 8'h00, 16'd62}
                                            : {1'b0, pose_index == 5'd16, 2'b00, payload_word};

endmodule
