// Log writer. Records from the core are checked against their header length
// and staged in a 1024-word buffer, and only a complete record is committed
// and written to the ring in bursts. A record never crosses a 4 KB block of
// the ring: when it would, the rest of the block is filled with zero words
// first, so every block starts with a record header and a dump can start on
// any block boundary.
module log_writer #(
    parameter RING_BITS   = 24,
    parameter [23:0] GUARD_BYTES = 24'h10_0000
) (
    input                      clk,
    input                      rst,
    input                      log_enable,

    input                      rec_valid,
    output                     rec_ready,
    input      [35:0]          rec_data,
    input                      rec_flush,

    output                     cmd_valid,
    input                      cmd_ready,
    output     [22:0]          cmd_address,
    output     [7:0]           cmd_length,
    input                      write_next,
    output     [15:0]          write_data,
    output     [1:0]           write_mask,

    output reg [23:0]          ring_offset,
    output reg [23:0]          ring_history,
    output reg [15:0]          dropped
);

    localparam [23:0] RING_MASK = {24{1'b1}} >> (24 - RING_BITS);
    localparam [23:0] SPAN = RING_MASK - GUARD_BYTES + 24'd1;
    localparam [6:0] BURST = 7'd64;

    localparam S_HUNT = 2'd0;
    localparam S_FILL = 2'd1;
    localparam S_BODY = 2'd2;
    localparam S_SKIP = 2'd3;

    // Staging buffer. Its index equals the ring word offset modulo 1024,
    // because both start at zero and advance together, so head[9:0] is the
    // position in the current block.
    reg [31:0] stage [0:1023];
    reg [31:0] stage_q;

    reg [10:0] head;
    reg [10:0] commit;
    reg [10:0] issue;
    reg [10:0] tail;
    reg        half;

    reg [1:0]  state;
    reg [7:0]  remaining;
    reg        final_due;
    reg        full;

    wire       word_start = rec_data[35];
    wire       word_last = rec_data[34];
    wire [7:0] word_count = rec_data[23:16];

    wire        space = !full;
    wire [9:0]  block_room = ~head[9:0];
    wire        needs_fill = {2'd0, word_count} > block_room;
    wire [1:0]  unused_kind = rec_data[33:32];

    // input side
    reg  stage_write;
    reg  [31:0] stage_word;
    reg  pop;

    always @(*) begin
        stage_write = 1'b0;
        stage_word = rec_data[31:0];
        pop = 1'b0;
        case (state)
            S_HUNT:
                if (rec_valid) begin
                    if (!word_start || !log_enable || word_count == 8'd0 || word_last)
                        pop = 1'b1;
                    else if (!needs_fill && space) begin
                        pop = 1'b1;
                        stage_write = 1'b1;
                    end
                end
            S_FILL: begin
                stage_word = 32'd0;
                stage_write = space;
            end
            S_BODY:
                if (rec_valid && !word_start && space) begin
                    pop = 1'b1;
                    stage_write = 1'b1;
                end
            default:
                pop = rec_valid && !word_start;
        endcase
        if (rst || rec_flush) begin
            pop = 1'b0;
            stage_write = 1'b0;
        end
    end

    assign rec_ready = pop;

    always @(posedge clk)
        if (stage_write)
            stage[head[9:0]] <= stage_word;

    // head moves back to the last commit on a flush or a dropped record
    wire body_word = rec_valid && !word_start && space;
    wire body_drop = rec_valid && word_start || body_word && (final_due != word_last);
    wire rewind = rec_flush || state == S_BODY && body_drop;
    wire [10:0] head_step = head + 11'd1;

    // The buffer-full flag is registered to keep the pointer subtraction out
    // of the head loop. Its next value is taken for each of the three head
    // moves from compares on the present pointers.
    wire tail_step = write_next && half;
    wire [10:0] used = head - tail;
    wire [10:0] committed = commit - tail;

    always @(posedge clk)
        if (rst)
            full <= 1'b0;
        else if (rewind)
            full <= !tail_step && committed == 11'd1024;
        else if (stage_write)
            full <= !tail_step && used == 11'd1023;
        else
            full <= full && !tail_step;

    always @(posedge clk) begin
        if (rst) begin
            state <= S_HUNT;
            head <= 11'd0;
            commit <= 11'd0;
            dropped <= 16'd0;
        end else if (rec_flush) begin
            head <= commit;
            if (state == S_BODY)
                dropped <= dropped + 16'd1;
            if (state != S_FILL)
                state <= S_HUNT;
        end else begin
            if (rewind)
                head <= commit;
            else if (stage_write)
                head <= head_step;

            case (state)
                S_HUNT:
                    if (rec_valid && word_start) begin
                        if (!log_enable)
                            state <= word_last ? S_HUNT : S_SKIP;
                        else if (word_count == 8'd0 || word_last)
                            dropped <= dropped + 16'd1;
                        else if (needs_fill)
                            state <= S_FILL;
                        else if (space) begin
                            remaining <= word_count;
                            final_due <= word_count == 8'd1;
                            state <= S_BODY;
                        end
                    end else if (rec_valid)
                        dropped <= dropped + 16'd1;

                // fill words are whole on their own and commit at once
                S_FILL:
                    if (space) begin
                        commit <= head_step;
                        if (head[9:0] == 10'h3FF)
                            state <= S_HUNT;
                    end

                S_BODY:
                    if (body_drop) begin
                        dropped <= dropped + 16'd1;
                        state <= word_start || word_last ? S_HUNT : S_SKIP;
                    end else if (body_word) begin
                        remaining <= remaining - 8'd1;
                        final_due <= remaining == 8'd2;
                        if (final_due) begin
                            commit <= head_step;
                            state <= S_HUNT;
                        end
                    end

                default:
                    if (rec_valid && (word_start || word_last))
                        state <= S_HUNT;
            endcase
        end
    end

    // Bursts. A burst takes up to 64 committed words and stops at
    // the block end, so it never runs past the end of the ring. Part of a
    // burst goes out early when no record is arriving. The committed count
    // and the offer are registered, so the offer is withdrawn for two cycles
    // after each burst and its length always matches the issue pointer.
    reg  [10:0] ready_words;
    wire [6:0]  limit = issue[9:6] == 4'hF ? 7'd64 - {1'b0, issue[5:0]} : BURST;
    wire [6:0]  burst_words = ready_words < {4'd0, limit} ? ready_words[6:0] : limit;
    wire        input_idle = state == S_HUNT && !rec_valid;

    reg        offer;
    reg [6:0]  offer_words;
    reg        accepted;
    wire       accept = offer && cmd_ready;

    always @(posedge clk) begin
        ready_words <= commit - issue;
        accepted <= accept;
        offer <= !rst && !accept && !accepted && ready_words != 11'd0
                 && (ready_words >= {4'd0, limit} || input_idle);
        offer_words <= burst_words;
    end

    assign cmd_valid = offer;
    assign cmd_length = {offer_words, 1'b0};
    assign cmd_address = ring_offset[23:1];

    wire [23:0] burst_bytes = {15'd0, offer_words, 2'b00};
    wire [23:0] history_room = SPAN - ring_history;

    always @(posedge clk)
        if (rst) begin
            issue <= 11'd0;
            ring_offset <= 24'd0;
            ring_history <= 24'd0;
        end else if (accept) begin
            issue <= issue + {4'd0, offer_words};
            ring_offset <= (ring_offset + burst_bytes) & RING_MASK;
            ring_history <= history_room > burst_bytes ? ring_history + burst_bytes : SPAN;
        end

    // write data, high half of each staged word first
    wire [10:0] tail_next = tail + {10'd0, write_next && half};

    always @(posedge clk) begin
        if (rst) begin
            tail <= 11'd0;
            half <= 1'b0;
        end else if (write_next) begin
            tail <= tail_next;
            half <= !half;
        end
        stage_q <= stage[tail_next[9:0]];
    end

    assign write_data = half ? stage_q[15:0] : stage_q[31:16];
    assign write_mask = 2'b00;

endmodule
