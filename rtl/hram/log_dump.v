// Log dump reader. A dump request reads the ring from the first block
// boundary past the guard distance up to the write offset at the request, one
// 496-byte message at a time into one half of a two-message buffer, while the
// other half is sent to the log FIFO as a log data message. Every burst that
// the writer issues during the dump is checked against the data not yet read,
// and a burst that would overwrite them ends the dump with the overrun status.
module log_dump #(
    parameter RING_BITS  = 24,
    parameter BLOCK_BITS = 12
) (
    input             clk,
    input             rst,
    input             request_toggle,

    input      [23:0] ring_offset,
    input      [23:0] ring_history,
    input             write_issue,
    input      [7:0]  write_length,

    output            cmd_valid,
    input             cmd_ready,
    output     [22:0] cmd_address,
    output     [7:0]  cmd_length,
    input             read_valid,
    input      [15:0] read_data,
    input             read_done,

    output            log_valid,
    input             log_ready,
    output reg [35:0] log_data,
    input             log_flush,

    output reg        dump_open
);

    localparam [24:0] RING = 25'd1 << RING_BITS;
    localparam [23:0] RING_MASK = {24{1'b1}} >> (24 - RING_BITS);
    localparam [23:0] BLOCK_MASK = (24'd1 << BLOCK_BITS) - 24'd1;
    localparam [8:0]  MESSAGE = 9'd496;
    localparam [8:0]  PART = 9'd248;

    localparam [7:0] COMPLETE = 8'd0;
    localparam [7:0] OVERRUN = 8'd1;
    localparam [7:0] ABORTED = 8'd2;

    localparam SEND_IDLE = 2'd0;
    localparam SEND_DATA = 2'd1;
    localparam SEND_STATUS = 2'd2;

    // Kept through a lone hram reset, so that a dump cut by the reset still
    // ends with its status. dump_position is the end of the last message queued.
    reg [23:0] dump_position;
    initial dump_open = 1'b0;

    reg [7:0]  result;
    reg        toggle_seen;

    // reader state
    reg        reading;
    reg [23:0] read_offset;
    reg [24:0] read_left;
    reg [25:0] margin;
    reg        burst_busy;
    reg        fill_active;
    reg        fill_half;
    reg [8:0]  fill_left;
    reg [8:0]  fill_bytes;
    reg [23:0] fill_offset;
    reg [6:0]  fill_word;
    reg        pair;
    reg [15:0] pair_high;
    reg [1:0]  full;
    reg [23:0] half_offset [0:1];
    reg [8:0]  half_bytes [0:1];
    reg [6:0]  half_last [0:1];

    reg [31:0] buffer [0:255];
    reg [31:0] buffer_q;

    // Dump range, worked out over three cycles. A dump starts only when no
    // write burst has changed the writer's offsets for four cycles, so the
    // range and the overrun margin match the writer's position.
    reg [23:0] offset_delayed;
    reg [23:0] oldest;
    reg [23:0] end_offset;
    reg [23:0] first;
    reg [23:0] span;
    reg [23:0] start_offset;
    reg [2:0]  settle;

    always @(posedge clk) begin
        offset_delayed <= ring_offset;
        oldest <= (ring_offset - ring_history) & RING_MASK;
        end_offset <= offset_delayed;
        first <= ((oldest + BLOCK_MASK) & ~BLOCK_MASK) & RING_MASK;
        span <= (end_offset - first) & RING_MASK;
        start_offset <= first;
        if (rst || write_issue)
            settle <= 3'd0;
        else if (settle != 3'd4)
            settle <= settle + 3'd1;
    end

    wire start = request_toggle != toggle_seen && !dump_open && settle == 3'd4;

    // Read bursts of at most 248 bytes that stop at the end of the ring. The
    // limit is registered, which is why an offer waits two cycles after a burst.
    wire        near_end = (read_offset[23:8] | ~RING_MASK[23:8]) == 16'hFFFF;
    wire [8:0]  ring_left = 9'd256 - {1'b0, read_offset[7:0]};
    reg  [8:0]  part;

    always @(posedge clk)
        part <= near_end && ring_left < PART ? ring_left : PART;

    wire [8:0]  burst_bytes = fill_left < part ? fill_left : part;
    wire [8:0]  message_bytes = read_left < {16'd0, MESSAGE} ? read_left[8:0] : MESSAGE;
    wire [25:0] write_bytes = {17'd0, write_length, 1'b0};

    reg       offer;
    reg [8:0] offer_bytes;
    reg       accepted;
    wire      accept = cmd_valid && cmd_ready;

    always @(posedge clk) begin
        accepted <= accept;
        offer <= !rst && !accept && !accepted && reading && fill_active && fill_left != 9'd0 && !burst_busy;
        offer_bytes <= burst_bytes;
    end

    assign cmd_valid = offer && reading && fill_active && !burst_busy;
    assign cmd_address = read_offset[23:1];
    assign cmd_length = offer_bytes[8:1];

    always @(posedge clk) begin
        if (rst) begin
            toggle_seen <= request_toggle;
            result <= ABORTED;
            reading <= 1'b0;
            burst_busy <= 1'b0;
            fill_active <= 1'b0;
            fill_half <= 1'b0;
        end else begin
            if (start) begin
                toggle_seen <= request_toggle;
                result <= COMPLETE;
                reading <= span != 24'd0;
                read_offset <= start_offset;
                read_left <= {1'b0, span};
                margin <= {1'b0, RING - {1'b0, span}} - (write_issue ? write_bytes : 26'd0);
            end

            // next message
            if (reading && !fill_active && !full[fill_half] && read_left != 25'd0) begin
                fill_active <= 1'b1;
                fill_bytes <= message_bytes;
                fill_left <= message_bytes;
                fill_offset <= read_offset;
                fill_word <= 7'd0;
                pair <= 1'b0;
            end

            if (accept) begin
                burst_busy <= 1'b1;
                read_offset <= (read_offset + {15'd0, offer_bytes}) & RING_MASK;
                read_left <= read_left - {16'd0, offer_bytes};
                fill_left <= fill_left - offer_bytes;
                margin <= margin + {17'd0, offer_bytes};
            end

            if (read_valid && fill_active) begin
                pair <= !pair;
                if (!pair)
                    pair_high <= read_data;
                else
                    fill_word <= fill_word + 7'd1;
            end

            if (read_done) begin
                burst_busy <= 1'b0;
                if (fill_left == 9'd0) begin
                    fill_active <= 1'b0;
                    fill_half <= !fill_half;
                end
            end

            if (reading && read_left == 25'd0 && !fill_active)
                reading <= 1'b0;

            // the writer has priority, so a burst that would overwrite unread data ends the dump
            if (write_issue && reading) begin
                if (write_bytes > margin) begin
                    reading <= 1'b0;
                    fill_active <= 1'b0;
                    result <= OVERRUN;
                end else
                    margin <= margin - write_bytes;
            end
        end
    end

    always @(posedge clk)
        if (read_valid && fill_active && pair)
            buffer[{fill_half, fill_word}] <= {pair_high, read_data};

    always @(posedge clk)
        if (read_done && fill_left == 9'd0 && fill_active) begin
            half_offset[fill_half] <= fill_offset;
            half_bytes[fill_half] <= fill_bytes;
            half_last[fill_half] <= fill_bytes[8:2] - 7'd1;
        end

    // sender
    reg [1:0] send_state;
    reg [1:0] send_index;
    reg       send_half;
    reg [6:0] send_word;

    wire [8:0] send_bytes = half_bytes[send_half];
    wire [6:0] last_word = half_last[send_half];
    wire       take = log_valid && log_ready;
    wire       data_phase = send_state == SEND_DATA && send_index == 2'd2;
    wire [6:0] send_word_next = send_word + {6'd0, take && data_phase};
    wire       status_due = dump_open && !reading && !fill_active && full == 2'b00;

    assign log_valid = !rst && !log_flush && send_state != SEND_IDLE;

    always @(posedge clk)
        buffer_q <= buffer[{send_half, send_word_next}];

    always @(*) begin
        log_data = {1'b0, 1'b0, 2'b00, buffer_q};
        if (send_state == SEND_STATUS) begin
            case (send_index)
                2'd0: log_data = {1'b1, 1'b0, 2'b00, 8'h85, 8'h00, 16'd5};
                2'd1: log_data = {1'b0, 1'b0, 2'b00, result, 8'h00, dump_position[23:8]};
                default: log_data = {1'b0, 1'b1, 2'b00, dump_position[7:0], 24'd0};
            endcase
        end else if (send_index == 2'd0)
            log_data = {1'b1, 1'b0, 2'b00, 8'h84, 8'h00, 7'd0, send_bytes + 9'd4};
        else if (send_index == 2'd1)
            log_data = {1'b0, 1'b0, 2'b00, 8'h00, half_offset[send_half]};
        else
            log_data[34] = send_word == last_word;
    end

    always @(posedge clk) begin
        if (rst) begin
            send_state <= SEND_IDLE;
            send_index <= 2'd0;
            send_half <= 1'b0;
            send_word <= 7'd0;
            full <= 2'b00;
        end else begin
            if (start) begin
                dump_open <= 1'b1;
                dump_position <= start_offset;
            end

            if (read_done && fill_left == 9'd0 && fill_active)
                full[fill_half] <= 1'b1;

            // a flush restarts the message, which is sent again whole
            if (log_flush) begin
                send_index <= 2'd0;
                send_word <= 7'd0;
            end else case (send_state)
                SEND_IDLE:
                    if (full[send_half])
                        send_state <= SEND_DATA;
                    else if (status_due)
                        send_state <= SEND_STATUS;

                SEND_DATA:
                    if (take) begin
                        if (send_index != 2'd2)
                            send_index <= send_index + 2'd1;
                        else begin
                            send_word <= send_word_next;
                            if (send_word == last_word) begin
                                full[send_half] <= 1'b0;
                                send_half <= !send_half;
                                send_index <= 2'd0;
                                send_word <= 7'd0;
                                dump_position <= (half_offset[send_half] + {15'd0, send_bytes}) & RING_MASK;
                                send_state <= SEND_IDLE;
                            end
                        end
                    end

                default:
                    if (take) begin
                        send_index <= send_index + 2'd1;
                        if (send_index == 2'd2) begin
                            send_index <= 2'd0;
                            dump_open <= 1'b0;
                            send_state <= SEND_IDLE;
                        end
                    end
            endcase
        end
    end

endmodule
