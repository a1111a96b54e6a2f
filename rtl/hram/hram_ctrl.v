// HyperRAM controller for one x8 device at the hram clock, one CK cycle and
// one 16-bit word per clock. Each command runs a whole transaction: chip
// select one clock early, the 48-bit command-address word, the fixed double
// latency, the data burst and a trailing clock, then CS# high. Read data come
// back through the PHY's IDDRX1F, and a word is taken wherever RWDS shows a
// high byte followed by a low one, so the capture works with either clock
// edge leading. After every reset the input delay is calibrated by reading a
// pattern at each of the 128 taps and settling in the middle of the longest
// run of good reads.
module hram_ctrl #(
    parameter LATENCY        = 6,
    parameter CS_HIGH        = 1,
    parameter POWER_UP       = 15000,
    parameter RESET_PULSE    = 25,
    parameter RESET_RECOVERY = 25,
    parameter READ_TIMEOUT   = 16,
    parameter CALIBRATE      = 1
) (
    input             clk,
    input             rst,

    output reg        initialized,
    output reg [6:0]  delay_tap,
    output reg        calibration_failed,

    input             cmd_valid,
    output            cmd_ready,
    input             cmd_write,
    input      [22:0] cmd_address,
    input      [7:0]  cmd_length,

    output            write_next,
    input      [15:0] write_data,
    input      [1:0]  write_mask,

    output reg        read_valid,
    output reg [15:0] read_data,
    output reg        read_done,
    output reg        read_short,

    output reg        ck_enable,
    output reg        cs_n,
    output reg        device_reset_n,
    output reg [15:0] dq_out,
    output reg        dq_drive,
    output reg [1:0]  rwds_out,
    output reg        rwds_drive,
    input      [15:0] dq_in,
    input      [1:0]  rwds_in,

    output reg        delay_load_n,
    output reg        delay_move,
    output reg        delay_down,
    input             delay_limit
);

    localparam [8:0]  FIRST_DATA     = 3 + 2 * LATENCY;
    localparam [8:0]  FETCH_FIRST    = 1 + 2 * LATENCY;
    localparam [13:0] POWER_LAST     = POWER_UP - 1;
    localparam [13:0] RESET_LAST     = RESET_PULSE - 1;
    localparam [13:0] RECOVERY_LAST  = RESET_RECOVERY - 1;
    localparam [13:0] TIMEOUT_LAST   = READ_TIMEOUT - 1;
    localparam [13:0] GAP_LAST       = CS_HIGH - 1;

    localparam S_POWER   = 4'd0;
    localparam S_RESET   = 4'd1;
    localparam S_RECOVER = 4'd2;
    localparam S_IDLE    = 4'd3;
    localparam S_LEAD    = 4'd4;
    localparam S_CLOCK   = 4'd5;
    localparam S_TRAIL   = 4'd6;
    localparam S_READ    = 4'd7;
    localparam S_GAP     = 4'd8;

    reg [3:0]  state;
    reg [13:0] count;
    reg [8:0]  clock_number;
    reg [8:0]  last_clock;
    reg        writing;
    reg [7:0]  length;
    reg [31:0] command;
    reg        capture_open;
    reg [7:0]  received;
    reg [15:0] write_word;
    reg [1:0]  write_word_mask;

    // Set once the power-up wait has passed. It keeps its value through a
    // lone hram reset, so only the first start waits the 150 us.
    reg powered;
    initial powered = 1'b0;

    wire unused_limit = delay_limit;

    // The calibration issues its own commands to the transaction engine, and
    // users see neither its commands nor its data.
    reg         calibrating;
    reg         calibration_issue;
    reg         calibration_write;
    reg  [2:0]  pattern_index;
    reg         fetch;

    wire        engine_valid = calibrating ? calibration_issue : cmd_valid && initialized;
    wire        engine_write = calibrating ? calibration_write : cmd_write;
    wire [22:0] engine_address = calibrating ? 23'd0 : cmd_address;
    wire [7:0]  engine_length = calibrating ? 8'd8 : cmd_length;
    reg  [15:0] pattern;

    always @(*)
        case (pattern_index)
            3'd0: pattern = 16'hFF00;
            3'd1: pattern = 16'h00FF;
            3'd2: pattern = 16'hA55A;
            3'd3: pattern = 16'h5AA5;
            3'd4: pattern = 16'h0FF0;
            3'd5: pattern = 16'hF00F;
            3'd6: pattern = 16'h3CC3;
            default: pattern = 16'hC33C;
        endcase

    assign cmd_ready = state == S_IDLE && initialized;
    assign write_next = fetch && !calibrating;

    wire [8:0] next_clock = clock_number + 9'd1;

    // Decodes of the clock being set up are registered one clock ahead,
    // which keeps the clock counter's adder off the paths into the pins.
    // They are loaded in S_LEAD and on every clock of S_CLOCK.
    wire [8:0] load_clock = state == S_LEAD ? 9'd1 : next_clock;
    wire [8:0] load_next = state == S_LEAD ? 9'd2 : clock_number + 9'd2;
    reg        at_last;
    reg        to_second;
    reg        to_third;
    reg        to_data;
    reg        to_rwds;
    reg        to_capture;
    reg        to_fetch;

    always @(posedge clk)
        if (state == S_LEAD || state == S_CLOCK) begin
            at_last <= load_clock == last_clock;
            to_second <= load_next == 9'd2;
            to_third <= load_next == 9'd3;
            to_data <= load_next >= FIRST_DATA;
            to_rwds <= load_next == FIRST_DATA - 9'd1;
            to_capture <= load_next == FIRST_DATA;
            to_fetch <= load_next >= FETCH_FIRST && load_next + 9'd2 <= last_clock;
        end

    // command-address word: read, memory space, linear burst, word address
    wire [47:0] new_command = {!engine_write, 1'b0, 1'b1, 9'd0, engine_address[22:3], 13'd0, engine_address[2:0]};

    always @(posedge clk) begin
        read_done <= 1'b0;
        fetch <= 1'b0;

        if (rst) begin
            state <= powered ? S_RESET : S_POWER;
            count <= 14'd0;
            ck_enable <= 1'b0;
            cs_n <= 1'b1;
            device_reset_n <= !powered;
            dq_drive <= 1'b0;
            rwds_drive <= 1'b0;
            rwds_out <= 2'b00;
            capture_open <= 1'b0;
            read_short <= 1'b0;
        end else begin
            case (state)
                // power-up wait, then a reset pulse and the recovery time
                S_POWER: begin
                    device_reset_n <= 1'b1;
                    count <= count + 14'd1;
                    if (count == POWER_LAST) begin
                        powered <= 1'b1;
                        count <= 14'd0;
                        state <= S_RESET;
                    end
                end

                S_RESET: begin
                    device_reset_n <= 1'b0;
                    count <= count + 14'd1;
                    if (count == RESET_LAST) begin
                        count <= 14'd0;
                        state <= S_RECOVER;
                    end
                end

                S_RECOVER: begin
                    device_reset_n <= 1'b1;
                    count <= count + 14'd1;
                    if (count == RECOVERY_LAST)
                        state <= S_IDLE;
                end

                S_IDLE:
                    if (engine_valid) begin
                        command <= new_command[31:0];
                        writing <= engine_write;
                        length <= engine_length;
                        last_clock <= FIRST_DATA + {1'b0, engine_length} - 9'd1;
                        read_short <= 1'b0;
                        cs_n <= 1'b0;
                        dq_drive <= 1'b1;
                        dq_out <= new_command[47:32];
                        state <= S_LEAD;
                    end

                S_LEAD: begin
                    ck_enable <= 1'b1;
                    clock_number <= 9'd1;
                    state <= S_CLOCK;
                end

                // registers hold clock clock_number, set up the next one
                S_CLOCK:
                    if (at_last) begin
                        ck_enable <= 1'b0;
                        dq_drive <= 1'b0;
                        rwds_drive <= 1'b0;
                        state <= S_TRAIL;
                    end else begin
                        // Write data are taken two clocks ahead into write_word,
                        // which keeps the writer's buffer output off the pin path.
                        clock_number <= next_clock;
                        fetch <= writing && to_fetch;
                        if (to_second)
                            dq_out <= command[31:16];
                        else if (to_third)
                            dq_out <= command[15:0];
                        else if (!to_data) begin
                            // host takes RWDS one clock before the write data
                            dq_drive <= 1'b0;
                            rwds_out <= 2'b00;
                            rwds_drive <= writing && to_rwds;
                        end else if (writing) begin
                            dq_out <= write_word;
                            dq_drive <= 1'b1;
                            rwds_out <= write_word_mask;
                            rwds_drive <= 1'b1;
                        end

                        if (!writing && to_capture)
                            capture_open <= 1'b1;
                    end

                // CS# stays low for one clock after the last CK edge
                S_TRAIL: begin
                    cs_n <= 1'b1;
                    count <= 14'd0;
                    state <= writing ? S_GAP : S_READ;
                end

                S_READ: begin
                    count <= count + 14'd1;
                    if (received == length || count == TIMEOUT_LAST) begin
                        capture_open <= 1'b0;
                        read_done <= !calibrating;
                        read_short <= received != length;
                        count <= 14'd0;
                        state <= S_GAP;
                    end
                end

                S_GAP: begin
                    count <= count + 14'd1;
                    if (count == GAP_LAST)
                        state <= S_IDLE;
                end

                default:
                    state <= S_RESET;
            endcase
        end
    end

    always @(posedge clk)
        if (fetch) begin
            write_word <= calibrating ? pattern : write_data;
            write_word_mask <= calibrating ? 2'b00 : write_mask;
        end

    // read capture, rising-edge byte first
    reg [7:0] rise_byte;
    reg [7:0] fall_byte;
    reg       rise_flag;
    reg       fall_flag;
    reg [7:0] held_byte;
    reg       held_flag;

    always @(posedge clk) begin
        rise_byte <= dq_in[15:8];
        fall_byte <= dq_in[7:0];
        rise_flag <= rwds_in[1];
        fall_flag <= rwds_in[0];
        held_byte <= fall_byte;
        held_flag <= fall_flag;
    end

    wire aligned = rise_flag && !fall_flag;
    wire straddled = held_flag && !rise_flag;

    reg captured;

    always @(posedge clk) begin
        captured <= 1'b0;
        if (rst || state == S_IDLE) begin
            received <= 8'd0;
        end else if (capture_open && received != length && (aligned || straddled)) begin
            captured <= 1'b1;
            read_data <= aligned ? {rise_byte, fall_byte} : {held_byte, rise_byte};
            received <= received + 8'd1;
        end
    end

    always @(*)
        read_valid = captured && !calibrating;

    // Calibration. Write the pattern once, then read it back at every tap
    // from 0 to 127, reload the tap and step up to the middle of the longest
    // run of taps that read the pattern whole.
    localparam C_START = 3'd0;
    localparam C_WAIT  = 3'd1;
    localparam C_CHECK = 3'd2;
    localparam C_MOVE  = 3'd3;
    localparam C_LOAD  = 3'd4;
    localparam C_SET   = 3'd5;

    reg [2:0] calibration_state;
    reg [1:0] pulse;
    reg [6:0] tap;
    reg [6:0] steps;
    reg       pattern_good;
    reg [7:0] run_length;
    reg [6:0] run_start;
    reg [7:0] best_length;
    reg [6:0] best_start;

    wire       engine_done = state == S_IDLE && !calibration_issue;
    wire       read_good = pattern_good && !read_short;
    wire [7:0] next_run = run_length + 8'd1;
    wire [6:0] next_start = run_length == 8'd0 ? tap : run_start;

    always @(posedge clk) begin
        if (rst) begin
            initialized <= 1'b0;
            calibrating <= 1'b0;
            calibration_issue <= 1'b0;
            calibration_state <= C_START;
            delay_load_n <= 1'b0;
            delay_move <= 1'b0;
            delay_down <= 1'b0;
            delay_tap <= 7'd0;
            calibration_failed <= 1'b0;
        end else begin
            delay_load_n <= 1'b1;

            if (state == S_RECOVER && count == RECOVERY_LAST) begin
                if (CALIBRATE != 0) begin
                    calibrating <= 1'b1;
                    calibration_issue <= 1'b1;
                    calibration_write <= 1'b1;
                    calibration_state <= C_WAIT;
                    tap <= 7'd0;
                    run_length <= 8'd0;
                    best_length <= 8'd0;
                    best_start <= 7'd64;
                end else
                    initialized <= 1'b1;
            end

            if (calibration_issue && state == S_IDLE) begin
                calibration_issue <= 1'b0;
                pattern_index <= 3'd0;
                pattern_good <= 1'b1;
            end

            if (calibrating && fetch)
                pattern_index <= pattern_index + 3'd1;

            if (calibrating && captured) begin
                pattern_index <= pattern_index + 3'd1;
                if (read_data != pattern)
                    pattern_good <= 1'b0;
            end

            case (calibration_state)
                C_WAIT:
                    if (engine_done && calibrating) begin
                        if (calibration_write) begin
                            calibration_write <= 1'b0;
                            calibration_issue <= 1'b1;
                        end else
                            calibration_state <= C_CHECK;
                    end

                C_CHECK: begin
                    if (read_good) begin
                        run_length <= next_run;
                        run_start <= next_start;
                        if (next_run > best_length) begin
                            best_length <= next_run;
                            best_start <= next_start;
                        end
                    end else
                        run_length <= 8'd0;
                    pulse <= 2'd0;
                    calibration_state <= tap == 7'd127 ? C_LOAD : C_MOVE;
                end

                // one tap up, MOVE two cycles high and two low
                C_MOVE: begin
                    pulse <= pulse + 2'd1;
                    delay_move <= pulse[1] == 1'b0;
                    if (pulse == 2'd3) begin
                        tap <= tap + 7'd1;
                        calibration_issue <= 1'b1;
                        calibration_state <= C_WAIT;
                    end
                end

                C_LOAD: begin
                    delay_load_n <= 1'b0;
                    pulse <= 2'd0;
                    steps <= best_start + best_length[7:1];
                    calibration_failed <= best_length == 8'd0;
                    delay_tap <= best_start + best_length[7:1];
                    calibration_state <= C_SET;
                end

                // LOADN has been high for two cycles before the first MOVE edge
                C_SET: begin
                    pulse <= pulse + 2'd1;
                    delay_move <= pulse[1] == 1'b1 && steps != 7'd0;
                    if (pulse == 2'd3) begin
                        if (steps == 7'd0) begin
                            calibrating <= 1'b0;
                            initialized <= 1'b1;
                            calibration_state <= C_START;
                        end else
                            steps <= steps - 7'd1;
                    end
                end

                default: ;
            endcase
        end
    end

endmodule
