// Register bank of the control domain. A request arrives from the core over
// a four-phase handshake and is answered on the acknowledge. The last tag and
// its response are kept, and a request repeating that tag gets the kept
// response without being executed. Reset requests are issued as pulses only
// after the handshake has finished and a further delay, so that the response
// has already left the transmitter's FIFO when the reset flushes it.
module ctrl_regs #(
    parameter GRAY_COUNTERS   = 17,
    parameter BINARY_COUNTERS = 7,
    parameter RESET_DELAY     = 1024,
    parameter RESET_PULSE     = 64
) (
    input                                clk,
    input                                rst,

    input                                reg_req,
    input      [7:0]                     reg_tag,
    input      [7:0]                     reg_operation,
    input      [15:0]                    reg_address,
    input      [31:0]                    reg_wdata,
    output reg                           reg_ack,
    output reg [7:0]                     reg_rsp_tag,
    output reg [7:0]                     reg_rsp_status,
    output reg [15:0]                    reg_rsp_address,
    output reg [31:0]                    reg_rsp_data,

    input      [3:0]                     status,
    input      [16*GRAY_COUNTERS-1:0]    count_gray,
    input      [16*BINARY_COUNTERS-1:0]  count_binary,

    output reg [31:0]                    strobe_window,
    output reg [35:0]                    pixel_weight,
    output reg [35:0]                    update_dmin,
    output reg                           log_enable,
    output reg                           dump_toggle,
    output reg [2:0]                     reset_pulse,
    output reg                           repeated
);

    localparam STATUS_DONE      = 8'd0;
    localparam STATUS_UNMAPPED  = 8'd1;
    localparam STATUS_REFUSED   = 8'd2;

    localparam COUNTERS = GRAY_COUNTERS + BINARY_COUNTERS;

    localparam S_IDLE    = 2'd0;
    localparam S_EXECUTE = 2'd1;
    localparam S_RESPOND = 2'd2;
    localparam S_RELEASE = 2'd3;

    wire req;

    sync_bit req_sync (
        .clk      (clk),
        .data_in  (reg_req),
        .data_out (req)
    );

    reg [1:0]  state;
    reg        tag_valid;
    reg [31:0] pixel_low;
    reg [31:0] dmin_low;
    reg [2:0]  reset_pending;
    reg        reset_armed;
    reg [10:0] delay_count;
    reg [6:0]  pulse_count;
    reg        settling;

    // counter read
    wire [7:0]  counter_index = {2'b00, reg_address[7:2]};
    wire        counter_hit   = reg_address[15:8] == 8'h01 && reg_address[1:0] == 2'b00 &&
                                counter_index < COUNTERS;
    wire [511:0] gray_padded   = {{(16*(32-GRAY_COUNTERS)){1'b0}}, count_gray};
    wire [127:0] binary_padded = {{(16*(8-BINARY_COUNTERS)){1'b0}}, count_binary};
    wire [2:0]   binary_index  = counter_index[2:0] - GRAY_COUNTERS[2:0];
    wire [15:0]  gray_word     = gray_padded[16*counter_index[4:0] +: 16];
    wire [15:0]  binary_word   = binary_padded[16*binary_index +: 16];
    reg  [15:0] gray_decoded;
    integer     b;

    always @* begin
        for (b = 0; b < 16; b = b + 1)
            gray_decoded[b] = ^(gray_word >> b);
    end

    wire [15:0] counter_value = counter_index < GRAY_COUNTERS ? gray_decoded : binary_word;

    // decode
    reg [7:0]  result_status;
    reg [31:0] result_data;

    always @* begin
        result_status = STATUS_DONE;
        result_data   = 32'd0;
        if (reg_operation > 8'd1) begin
            result_status = STATUS_REFUSED;
        end else if (counter_hit) begin
            result_data = {16'd0, counter_value};
            if (reg_operation[0])
                result_status = STATUS_REFUSED;
        end else begin
            case (reg_address)
                16'h0000: begin
                    result_data = 32'h4D53434B;
                    if (reg_operation[0])
                        result_status = STATUS_REFUSED;
                end
                16'h0004: result_data = {23'd0, log_enable, 8'd0};
                16'h0008: begin
                    result_data = {28'd0, status};
                    if (reg_operation[0])
                        result_status = STATUS_REFUSED;
                end
                16'h0010: result_data = strobe_window;
                16'h0020: result_data = pixel_weight[31:0];
                16'h0024: result_data = {28'd0, pixel_weight[35:32]};
                16'h0028: result_data = update_dmin[31:0];
                16'h002C: result_data = {28'd0, update_dmin[35:32]};
                default:  result_status = STATUS_UNMAPPED;
            endcase
        end
    end

    wire execute   = state == S_EXECUTE && !(tag_valid && reg_tag == reg_rsp_tag);
    wire write_hit = execute && reg_operation == 8'd1 && result_status == STATUS_DONE;

    wire       reset_busy = reset_armed || reset_pulse != 3'd0 || settling;
    wire       released   = state == S_RELEASE && !req;
    wire       issue      = reset_armed && delay_count == 11'd0 && !released;
    wire [2:0] requested  = write_hit && reg_address == 16'h0004 ? reg_wdata[2:0] : 3'd0;
    wire [2:0] reset_pending_next = (issue ? 3'd0 : reset_pending) | requested;

    always @(posedge clk) begin
        if (rst) begin
            state         <= S_IDLE;
            reg_ack       <= 1'b0;
            tag_valid     <= 1'b0;
            repeated      <= 1'b0;
            strobe_window <= 32'd100000;
            pixel_weight  <= 36'h487424000;
            pixel_low     <= 32'h87424000;
            update_dmin   <= 36'd0;
            dmin_low      <= 32'd0;
            log_enable    <= 1'b0;
            dump_toggle   <= 1'b0;
            reset_pending <= 3'd0;
        end else begin
            repeated <= 1'b0;

            case (state)
                // No request runs from a reset request until its pulse has
                // ended and the flushes it started are over.
                S_IDLE:
                    if (req && !reg_ack && !reset_busy)
                        state <= S_EXECUTE;

                S_EXECUTE: begin
                    // A repeated tag leaves the kept response in place.
                    if (execute) begin
                        tag_valid       <= 1'b1;
                        reg_rsp_tag     <= reg_tag;
                        reg_rsp_status  <= result_status;
                        reg_rsp_address <= reg_address;
                        reg_rsp_data    <= result_data;
                    end else begin
                        repeated <= 1'b1;
                    end
                    state <= S_RESPOND;
                end

                S_RESPOND: begin
                    reg_ack <= 1'b1;
                    state   <= S_RELEASE;
                end

                S_RELEASE:
                    if (!req) begin
                        reg_ack <= 1'b0;
                        state   <= S_IDLE;
                    end
            endcase

            // writes
            if (write_hit) begin
                case (reg_address)
                    16'h0004: begin
                        log_enable    <= reg_wdata[8];
                        if (reg_wdata[9])
                            dump_toggle <= !dump_toggle;
                    end
                    16'h0010: strobe_window <= reg_wdata;
                    16'h0020: pixel_low     <= reg_wdata;
                    16'h0024: pixel_weight  <= {reg_wdata[3:0], pixel_low};
                    16'h0028: dmin_low      <= reg_wdata;
                    16'h002C: update_dmin   <= {reg_wdata[3:0], dmin_low};
                    default: ;
                endcase
            end

            reset_pending <= reset_pending_next;
        end
    end

    // reset pulses after the response has gone
    always @(posedge clk) begin
        if (rst) begin
            reset_armed <= 1'b0;
            reset_pulse <= 3'd0;
            delay_count <= 11'd0;
            pulse_count <= 7'd0;
            settling    <= 1'b0;
        end else begin
            if (released && reset_pending != 3'd0) begin
                reset_armed <= 1'b1;
                delay_count <= RESET_DELAY - 1;
            end else if (issue) begin
                reset_armed <= 1'b0;
                reset_pulse <= reset_pending;
                pulse_count <= RESET_PULSE - 1;
            end else if (reset_armed) begin
                delay_count <= delay_count - 11'd1;
            end

            if (reset_pulse != 3'd0 || settling) begin
                pulse_count <= pulse_count - 7'd1;
                if (pulse_count == 7'd0) begin
                    reset_pulse <= 3'd0;
                    settling    <= reset_pulse != 3'd0;
                    pulse_count <= RESET_PULSE - 1;
                end
            end
        end
    end

endmodule
