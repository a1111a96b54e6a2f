// Host link receiver. The aligner tries the four bit rotations of the two
// pair nibbles against the idle byte and locks on the one that shows 16 idle
// bytes in a row. The parser checks each frame and packs its payload into
// message words in a local ring, and the drain copies a message into the
// rx-to-core FIFO only after its CRC has checked, so the core never sees an
// unchecked word.
module link_rx #(
    parameter RING_BITS = 10
) (
    input              clk,
    input              rst,

    input      [3:0]   rx_nibble0,
    input      [3:0]   rx_nibble1,

    output             msg_valid,
    input              msg_ready,
    output     [35:0]  msg_data,
    input              msg_flush,

    output reg         locked,
    output     [111:0] count_gray
);

    localparam IDLE_BYTE   = 8'hC5;
    localparam SYNC_FIRST  = 8'hD5;
    localparam SYNC_SECOND = 8'h3C;

    localparam KIND_OBSERVATION = 2'd1;
    localparam KIND_BATCH       = 2'd2;
    localparam KIND_REGISTER    = 2'd3;

    localparam S_HUNT        = 3'd0;
    localparam S_SYNC        = 3'd1;
    localparam S_TYPE        = 3'd2;
    localparam S_LENGTH_HIGH = 3'd3;
    localparam S_LENGTH_LOW  = 3'd4;
    localparam S_SEQUENCE    = 3'd5;
    localparam S_PAYLOAD     = 3'd6;
    localparam S_CRC         = 3'd7;

    localparam RING_WORDS = 1 << RING_BITS;

    // nibble windows
    reg [3:0] nibble0, nibble1, previous0, previous1;

    always @(posedge clk) begin
        nibble0   <= rx_nibble0;
        nibble1   <= rx_nibble1;
        previous0 <= nibble0;
        previous1 <= nibble1;
    end

    wire [6:0] window0 = {previous0, nibble0[3:1]};
    wire [6:0] window1 = {previous1, nibble1[3:1]};

    // one candidate byte per rotation
    wire [31:0] candidate;
    wire [3:0]  idle_match;
    wire [3:0]  lock_hit;
    reg  [19:0] idle_runs;

    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : rotation_gen
            assign candidate[8*r +: 8] = {window0[6-r -: 4], window1[6-r -: 4]};
            assign idle_match[r]       = candidate[8*r +: 8] == IDLE_BYTE;
            assign lock_hit[r]         = idle_match[r] && idle_runs[5*r +: 5] == 5'd15;

            always @(posedge clk) begin
                if (rst || locked)
                    idle_runs[5*r +: 5] <= 5'd0;
                else if (idle_match[r])
                    idle_runs[5*r +: 5] <= idle_runs[5*r +: 5] + 5'd1;
                else
                    idle_runs[5*r +: 5] <= 5'd0;
            end
        end
    endgenerate

    // lock
    reg  [1:0] rotation;
    reg  [7:0] rx_byte;
    reg        byte_valid;
    wire       lose_lock;

    always @(posedge clk) begin
        if (rst) begin
            locked   <= 1'b0;
            rotation <= 2'd0;
        end else if (!locked && lock_hit != 4'd0) begin
            locked   <= 1'b1;
            rotation <= lock_hit[0] ? 2'd0 : lock_hit[1] ? 2'd1 : lock_hit[2] ? 2'd2 : 2'd3;
        end else if (locked && lose_lock) begin
            locked   <= 1'b0;
        end
    end

    always @(posedge clk) begin
        rx_byte    <= candidate[8*rotation +: 8];
        byte_valid <= !rst && locked && !lose_lock;
    end

    // parser state
    reg  [2:0]  state;
    reg  [1:0]  kind;
    reg  [7:0]  length_high;
    reg  [15:0] length;
    reg  [15:0] remaining;
    reg  [7:0]  frame_sequence;
    reg  [7:0]  last_sequence;
    reg         sequence_known;
    reg  [31:0] crc;
    reg         crc_ok;
    reg  [1:0]  crc_index;
    reg  [31:0] word;
    reg  [1:0]  position;
    reg         first_word;
    reg         batch_count_ok;
    reg         overflow;
    reg  [2:0]  frame_errors;
    reg  [9:0]  hunt_bytes;

    wire [31:0] crc_next;

    crc32_byte crc_step (
        .crc_in  (crc),
        .data    (rx_byte),
        .crc_out (crc_next)
    );

    // ring pointers
    reg  [RING_BITS:0] write_pointer;
    reg  [RING_BITS:0] commit_pointer;
    reg  [RING_BITS:0] read_pointer;
    wire [RING_BITS:0] ring_used = write_pointer - read_pointer;
    wire               ring_full = ring_used[RING_BITS];

    // word packing
    wire [1:0]  word_limit = kind != KIND_BATCH ? 2'd3 : first_word ? 2'd1 : 2'd2;
    wire        final_byte = remaining == 16'd1;
    wire        word_done  = final_byte || position == word_limit;
    wire [31:0] word_fill  = word | ({rx_byte, 24'h000000} >> {position, 3'b000});
    wire        ring_write = byte_valid && state == S_PAYLOAD && word_done && !overflow && !ring_full;

    wire [15:0] batch_length = 16'd2 + {7'd0, rx_byte, 1'b0} + {8'd0, rx_byte};

    // frame outcome
    wire frame_end    = byte_valid && state == S_CRC && crc_index == 2'd3;
    wire crc_good     = crc_ok && rx_byte == ~crc[7:0];
    wire frame_good   = frame_end && crc_good && !overflow && (kind != KIND_BATCH || batch_count_ok);
    wire overflow_end = frame_end && overflow;
    wire crc_error    = frame_end && !overflow && !crc_good;
    wire count_error  = frame_end && !overflow && crc_good && kind == KIND_BATCH && !batch_count_ok;

    wire type_known   = rx_byte == 8'h01 || rx_byte == 8'h02 || rx_byte == 8'h03;
    wire type_error   = byte_valid && state == S_TYPE && !type_known;

    wire [15:0] length_received = {length_high, rx_byte};
    wire        length_fits = kind == KIND_OBSERVATION ? length_received == 16'd11 :
                              kind == KIND_REGISTER    ? length_received == 16'd8  :
                              length_received >= 16'd2 && length_received <= 16'd769;
    wire length_error = byte_valid && state == S_LENGTH_LOW && !length_fits || count_error;

    wire frame_error  = type_error || length_error || crc_error;
    wire sequence_gap = frame_good && sequence_known && frame_sequence != last_sequence + 8'd1;

    assign lose_lock = frame_error && frame_errors == 3'd3 ||
                       byte_valid && (state == S_HUNT || state == S_SYNC) &&
                       rx_byte != IDLE_BYTE && hunt_bytes == 10'd1023;

    always @(posedge clk) begin
        if (rst || !byte_valid) begin
            state          <= S_HUNT;
            sequence_known <= 1'b0;
            frame_errors   <= 3'd0;
            hunt_bytes     <= 10'd0;
        end else begin
            // loss-of-lock bookkeeping
            if (frame_good)
                frame_errors <= 3'd0;
            else if (frame_error)
                frame_errors <= frame_errors + 3'd1;

            if (frame_good || rx_byte == IDLE_BYTE && state == S_HUNT)
                hunt_bytes <= 10'd0;
            else if (state == S_HUNT || state == S_SYNC)
                hunt_bytes <= hunt_bytes + 10'd1;

            if (frame_good) begin
                last_sequence  <= frame_sequence;
                sequence_known <= 1'b1;
            end

            // framing
            case (state)
                S_HUNT:
                    if (rx_byte == SYNC_FIRST)
                        state <= S_SYNC;
                S_SYNC:
                    if (rx_byte == SYNC_SECOND) begin
                        state <= S_TYPE;
                        crc   <= 32'hFFFFFFFF;
                    end else if (rx_byte != SYNC_FIRST) begin
                        state <= S_HUNT;
                    end
                S_TYPE: begin
                    crc   <= crc_next;
                    kind  <= rx_byte[1:0];
                    state <= type_known ? S_LENGTH_HIGH : S_HUNT;
                end
                S_LENGTH_HIGH: begin
                    crc         <= crc_next;
                    length_high <= rx_byte;
                    state       <= S_LENGTH_LOW;
                end
                S_LENGTH_LOW: begin
                    crc       <= crc_next;
                    length    <= length_received;
                    remaining <= length_received;
                    state     <= length_fits ? S_SEQUENCE : S_HUNT;
                end
                S_SEQUENCE: begin
                    crc            <= crc_next;
                    frame_sequence       <= rx_byte;
                    word           <= 32'd0;
                    position       <= 2'd0;
                    first_word     <= 1'b1;
                    overflow       <= 1'b0;
                    batch_count_ok <= 1'b0;
                    state          <= S_PAYLOAD;
                end
                S_PAYLOAD: begin
                    crc       <= crc_next;
                    remaining <= remaining - 16'd1;
                    if (kind == KIND_BATCH && first_word && position == 2'd1)
                        batch_count_ok <= length == batch_length;
                    if (word_done) begin
                        word       <= 32'd0;
                        position   <= 2'd0;
                        first_word <= 1'b0;
                        if (ring_full)
                            overflow <= 1'b1;
                    end else begin
                        word     <= word_fill;
                        position <= position + 2'd1;
                    end
                    if (final_byte) begin
                        crc_ok    <= 1'b1;
                        crc_index <= 2'd0;
                        state     <= S_CRC;
                    end
                end
                S_CRC: begin
                    crc_ok    <= crc_good;
                    crc       <= {8'h00, crc[31:8]};
                    crc_index <= crc_index + 2'd1;
                    if (crc_index == 2'd3)
                        state <= S_HUNT;
                end
                default:
                    state <= S_HUNT;
            endcase
        end
    end

    // ring write and commit
    reg [35:0] ring [0:RING_WORDS-1];

    always @(posedge clk) begin
        if (ring_write)
            ring[write_pointer[RING_BITS-1:0]] <= {first_word, final_byte, kind, word_fill};
    end

    always @(posedge clk) begin
        if (rst) begin
            write_pointer  <= {(RING_BITS+1){1'b0}};
            commit_pointer <= {(RING_BITS+1){1'b0}};
        end else if (frame_good) begin
            commit_pointer <= write_pointer;
        end else if (!byte_valid || state == S_SEQUENCE) begin
            write_pointer  <= commit_pointer;
        end else if (ring_write) begin
            write_pointer  <= write_pointer + 1'b1;
        end
    end

    // drain into the rx-to-core FIFO
    reg [35:0] ring_data;
    reg        read_pending;
    reg [35:0] skid0, skid1;
    reg [1:0]  skid_count;

    wire pop   = msg_valid && msg_ready;
    wire issue = !msg_flush && read_pointer != commit_pointer &&
                 ({1'b0, skid_count} + {2'b00, read_pending} < 3'd2 || pop);

    assign msg_valid = skid_count != 2'd0 && !msg_flush;
    assign msg_data  = skid0;

    always @(posedge clk) begin
        if (issue)
            ring_data <= ring[read_pointer[RING_BITS-1:0]];
    end

    always @(posedge clk) begin
        if (rst) begin
            read_pointer <= {(RING_BITS+1){1'b0}};
            read_pending <= 1'b0;
            skid_count   <= 2'd0;
        end else if (msg_flush) begin
            // Drop every committed message still here, so that the core
            // restarts on a message boundary with nothing from before the flush.
            read_pointer <= commit_pointer;
            read_pending <= 1'b0;
            skid_count   <= 2'd0;
        end else begin
            read_pending <= issue;
            if (issue)
                read_pointer <= read_pointer + 1'b1;
            case ({read_pending, pop})
                2'b10: begin
                    if (skid_count == 2'd0)
                        skid0 <= ring_data;
                    else
                        skid1 <= ring_data;
                    skid_count <= skid_count + 2'd1;
                end
                2'b01: begin
                    skid0      <= skid1;
                    skid_count <= skid_count - 2'd1;
                end
                2'b11: begin
                    if (skid_count == 2'd1) begin
                        skid0 <= ring_data;
                    end else begin
                        skid0 <= skid1;
                        skid1 <= ring_data;
                    end
                end
                default: ;
            endcase
        end
    end

    // counters
    wire [6:0] count_event = {locked && lose_lock, sequence_gap, overflow_end,
                              length_error, type_error, crc_error, frame_good};

    genvar c;
    generate
        for (c = 0; c < 7; c = c + 1) begin : counter_gen
            gray_counter #(.WIDTH(16)) counter (
                .clk        (clk),
                .rst        (rst),
                .increment  (count_event[c]),
                .count_gray (count_gray[16*c +: 16])
            );
        end
    endgenerate

endmodule
