// Log-record source of the core. Each tap writes its records into a buffer of
// its own (two sample slots, a pose slot, a frame slot and a message ring, a
// block RAM each), and the state and covariance snapshot is packed into a
// staging ring in one more block RAM. One reader then copies
// whole committed records into the record FIFO, taps first. Received messages
// are kept as their raw words and take their header, stamp and kind words
// only on the way out, so the message ring is written at most once a cycle.
module core_log (
    input              clk,
    input              rst,

    input              event_tap,
    input      [35:0]  event_data,
    input              message_tap,
    input      [35:0]  message_data,
    input              pose_tap,
    input      [35:0]  pose_data,
    input              frame_tap,
    input      [35:0]  frame_data,

    input              snapshot_start,
    input      [7:0]   snapshot_frame,
    input      [47:0]  snapshot_time,
    input              state_valid,
    output             state_ready,
    input      [35:0]  state_data,
    input              state_last,
    input              cov_valid,
    output             cov_ready,
    input      [35:0]  cov_data,
    input              cov_last,

    output             record_valid,
    input              record_ready,
    output     [35:0]  record_data,
    input              record_flush,

    output reg [15:0]  dropped
);

    localparam [7:0] TYPE_SAMPLE   = 8'h01;
    localparam [7:0] TYPE_FRAME    = 8'h02;
    localparam [7:0] TYPE_MESSAGE  = 8'h03;
    localparam [7:0] TYPE_POSE     = 8'h04;
    localparam [7:0] TYPE_STATE    = 8'h05;
    localparam [7:0] TYPE_COV      = 8'h06;

    // ------------------------------------------------------------------
    // Event tap: stamps and sample records

    // Two slots of eight words. A slot holds header, stamp and the four
    // payload words gyro x y, gyro z accel x, accel y z, temperature.
    (* ram_style = "block", no_rw_check *)
    reg [31:0] sample_ram [0:15];
    reg [2:0]  event_index;
    reg [15:0] event_stamp_high;
    reg [47:0] event_stamp;
    reg        stamp_changed;
    reg        sample_open;
    reg        sample_fill;
    reg        sample_drain;
    reg [1:0]  sample_full;
    reg [15:0] sample_half;

    wire       event_start = event_data[35];
    wire [2:0] event_kind = event_data[34:32];
    wire       event_word = event_tap && !event_start;
    wire       stamp_update = event_word && event_index == 3'd1;

    wire sample_begin = event_tap && event_start && event_kind == 3'd1 && !sample_full[sample_fill];
    wire sample_word = event_word && sample_open;
    wire sample_commit = sample_word && event_index == 3'd5;
    wire sample_drop = event_tap && event_start && (sample_open || event_kind == 3'd1 && sample_full[sample_fill]);

    // temperature goes last, so word 2 is written in place 5
    reg [2:0]  sample_place;
    reg [31:0] sample_value;

    always @(*) begin
        sample_place = event_index;
        sample_value = {sample_half, event_data[31:16]};
        if (event_start) begin
            sample_place = 3'd0;
            sample_value = {TYPE_SAMPLE, 8'd5, event_data[31:16]};
        end else if (event_index == 3'd1) begin
            sample_value = event_data[31:0];
        end else if (event_index == 3'd2) begin
            sample_place = 3'd5;
            sample_value = {event_data[31:16], 16'd0};
        end else begin
            sample_place = event_index - 3'd1;
        end
    end

    always @(posedge clk)
        if (sample_begin || sample_word)
            sample_ram[{sample_fill, sample_place}] <= sample_value;

    always @(posedge clk) begin
        if (event_tap)
            sample_half <= event_data[15:0];
        if (event_tap && event_start) begin
            event_index <= 3'd1;
            event_stamp_high <= event_data[31:16];
        end else if (event_word && event_index != 3'd7) begin
            event_index <= event_index + 3'd1;
        end

        if (rst) begin
            event_index <= 3'd7;
            event_stamp <= 48'd0;
            sample_open <= 1'b0;
            sample_fill <= 1'b0;
        end else begin
            if (stamp_update)
                event_stamp <= {event_stamp_high, event_data[31:0]};
            if (event_tap && event_start)
                sample_open <= sample_begin;
            else if (sample_commit)
                sample_open <= 1'b0;
            if (sample_commit)
                sample_fill <= !sample_fill;
        end
    end

    // ------------------------------------------------------------------
    // Pose tap: the 16 payload words of one pose, stamp kept aside

    (* ram_style = "block", no_rw_check *)
    reg [31:0] pose_ram [0:15];
    reg        pose_open;
    reg [4:0]  pose_index;
    reg        pose_full;
    reg [47:0] pose_stamp;

    wire pose_start = pose_data[35];
    wire pose_last = pose_data[34];
    wire pose_begin = pose_tap && pose_start && !pose_full;
    wire pose_word = pose_tap && !pose_start && pose_open;
    wire pose_end = pose_word && (pose_last || pose_index == 5'd16);
    wire pose_good = pose_end && pose_last && pose_index == 5'd16;
    wire pose_drop = pose_tap && pose_start && (pose_open || pose_full) || pose_end && !pose_good;

    wire [3:0] pose_place = pose_index[3:0] - 4'd1;

    always @(posedge clk)
        if (pose_word)
            pose_ram[pose_place] <= pose_data[31:0];

    always @(posedge clk) begin
        if (pose_word && pose_index == 5'd1)
            pose_stamp[47:16] <= pose_data[31:0];
        if (pose_word && pose_index == 5'd2)
            pose_stamp[15:0] <= pose_data[31:16];
        if (pose_begin)
            pose_index <= 5'd1;
        else if (pose_word)
            pose_index <= pose_index + 5'd1;

        if (rst) begin
            pose_open <= 1'b0;
        end else begin
            if (pose_tap && pose_start)
                pose_open <= pose_begin;
            else if (pose_end)
                pose_open <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Frame tap: the 7 payload words of one announcement, stamped with the
    // earliest strobe

    (* ram_style = "block", no_rw_check *)
    reg [31:0] frame_ram [0:7];
    reg        frame_open;
    reg [2:0]  frame_index;
    reg        frame_full;
    reg [31:0] frame_previous;
    reg [47:0] frame_time;
    reg        frame_time_set;

    wire frame_start = frame_data[35];
    wire frame_last = frame_data[34];
    wire frame_begin = frame_tap && frame_start && !frame_full;
    wire frame_word = frame_tap && !frame_start && frame_open;
    wire frame_end = frame_word && (frame_last || frame_index == 3'd7);
    wire frame_good = frame_end && frame_last && frame_index == 3'd7;
    wire frame_drop = frame_tap && frame_start && (frame_open || frame_full) || frame_end && !frame_good;

    // strobe times of cameras 0 and 2 end in words 3 and 6, of 1 and 3 in 4 and 7
    wire        strobe_high_aligned = frame_index == 3'd3 || frame_index == 3'd6;
    wire        strobe_low_aligned = frame_index == 3'd4 || frame_index == 3'd7;
    wire [47:0] strobe_time = strobe_high_aligned ? {frame_previous, frame_data[31:16]}
                                                  : {frame_previous[15:0], frame_data[31:0]};
    wire        strobe_earlier = !frame_time_set || strobe_time < frame_time;
    wire        strobe_seen = frame_word && (strobe_high_aligned || strobe_low_aligned)
                              && strobe_time != 48'd0;

    always @(posedge clk)
        if (frame_word)
            frame_ram[frame_index - 3'd1] <= frame_data[31:0];

    always @(posedge clk) begin
        if (frame_word)
            frame_previous <= frame_data[31:0];
        if (frame_begin) begin
            frame_index <= 3'd1;
            frame_time <= 48'd0;
            frame_time_set <= 1'b0;
        end else if (frame_word) begin
            frame_index <= frame_index + 3'd1;
            if (strobe_seen && strobe_earlier) begin
                frame_time <= strobe_time;
                frame_time_set <= 1'b1;
            end
        end

        if (rst) begin
            frame_open <= 1'b0;
        end else begin
            if (frame_tap && frame_start)
                frame_open <= frame_begin;
            else if (frame_end)
                frame_open <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Message tap: raw message words in a 512-word ring

    // Entry: bit 35 new stamp (first word only), 34 last, 33:32 kind, 31:0
    // data. A first word with bit 35 set takes the next entry of the stamp
    // queue, every other message reuses the stamp of the one before it. The
    // queue keeps the entry last taken, so it holds 15 new stamps at most,
    // and 14 are let in because the count is a cycle old.
    (* no_rw_check *)
    reg [35:0] message_ram [0:511];
    reg [47:0] stamp_ram [0:15];
    reg [9:0]  message_head;
    reg [9:0]  message_commit;
    reg [9:0]  message_tail;
    reg        message_open;
    reg [8:0]  message_left;
    reg        message_flagged;
    reg [4:0]  stamp_head;
    reg [4:0]  stamp_tail;

    wire       message_start = message_data[35];
    wire       message_last = message_data[34];
    wire [1:0] message_kind = message_data[33:32];
    wire [7:0] batch_count = message_data[23:16];
    wire [8:0] message_words = message_kind == 2'd1 ? 9'd3 :
                               message_kind == 2'd3 ? 9'd2 : {1'b0, batch_count} + 9'd1;

    // Free space a cycle late, so one word and one stamp are kept in hand.
    // It is 512 - (head - tail), formed as (tail - head) with bit 9 flipped
    // to save a subtractor.
    reg  [9:0] message_free;
    reg        stamp_room;
    wire       message_room = {1'b0, message_words} < message_free;
    wire       message_flag = stamp_changed || message_open && message_flagged;
    wire       message_fits = message_kind != 2'd0 && !(message_kind == 2'd2 && batch_count > 8'd252)
                              && message_room && (!message_flag || stamp_room);

    wire message_begin = message_tap && message_start && message_fits;
    wire message_single = message_words == 9'd1;
    wire message_word = message_tap && !message_start && message_open;
    wire message_final = message_left == 9'd1;

    wire begin_commit = message_begin && message_last && message_single;
    wire begin_bad = message_begin && message_last != message_single;
    wire word_commit = message_word && message_last && message_final;
    wire word_bad = message_word && message_last != message_final;
    wire message_write = message_begin || message_word;
    wire message_commit_now = begin_commit || word_commit;
    wire message_cut = message_tap && message_start && message_open;
    wire message_refused = message_tap && message_start && !message_fits && message_kind != 2'd0;
    wire message_lost_flag = message_flagged && (word_bad || message_cut && !message_begin);

    wire [9:0] message_place = message_begin ? message_commit : message_head;

    always @(posedge clk)
        if (message_write)
            message_ram[message_place[8:0]] <= {message_begin && message_flag, message_last,
                                                message_kind, message_data[31:0]};

    always @(posedge clk)
        if (message_begin && message_flag)
            stamp_ram[stamp_head[3:0]] <= event_stamp;

    always @(posedge clk) begin
        if (message_begin) begin
            message_left <= message_words - 9'd1;
            message_flagged <= message_flag;
        end else if (message_word) begin
            message_left <= message_left - 9'd1;
        end

        message_free <= (message_tail - message_head) ^ 10'd512;
        stamp_room <= stamp_head - stamp_tail < 5'd14;

        if (rst) begin
            message_head <= 10'd0;
            message_commit <= 10'd0;
            message_open <= 1'b0;
            stamp_head <= 5'd0;
            stamp_changed <= 1'b1;
        end else begin
            if (message_write)
                message_head <= message_place + 10'd1;
            else if (!message_open)
                message_head <= message_commit;
            if (message_commit_now)
                message_commit <= message_place + 10'd1;

            if (message_tap && message_start)
                message_open <= message_begin && !message_last && !message_single;
            else if (message_word && (message_last || message_final))
                message_open <= 1'b0;

            if (begin_commit && message_flag || word_commit && message_flagged)
                stamp_head <= stamp_head + 5'd1;

            if (stamp_update || message_lost_flag || begin_bad && message_flag)
                stamp_changed <= 1'b1;
            else if (message_begin && !begin_bad)
                stamp_changed <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Snapshot writer: state record and covariance chunks, packed

    localparam [2:0] SNAP_IDLE  = 3'd0;
    localparam [2:0] SNAP_STAMP = 3'd1;
    localparam [2:0] SNAP_ID    = 3'd2;
    localparam [2:0] SNAP_BODY  = 3'd3;
    localparam [2:0] SNAP_DRAIN = 3'd4;

    (* no_rw_check *)
    reg [35:0] snap_ram [0:511];
    reg [9:0]  snap_head;
    reg [9:0]  snap_commit;
    reg [9:0]  snap_tail;
    reg [2:0]  snap_state;
    reg        snap_cov;
    reg [4:0]  snap_chunk;
    reg [7:0]  snap_left;
    reg [3:0]  snap_phase;
    reg        snap_ended;
    reg [35:0] snap_previous;
    reg [7:0]  snap_frame;
    reg [47:0] snap_time;
    reg        state_finished;

    reg  [9:0] snap_free;
    wire       chunk_short = snap_chunk == 5'd27;
    wire [8:0] chunk_length = chunk_short ? 9'd192 : 9'd255;
    // compares on the low byte, so they stay out of carry chains
    wire       snap_plenty = snap_free[9:8] != 2'd0;
    wire       state_go = state_valid && (snap_plenty || snap_free[7:0] > 8'd147);
    // Chunks wait until the snapshot's state stream has ended, so the state
    // record comes first even when the state values are late.
    wire       cov_go = state_finished && cov_valid && (snap_plenty || snap_free[7:0] > chunk_length[7:0]);

    wire        value_valid = snap_cov ? cov_valid : state_valid;
    wire [35:0] value = snap_cov ? cov_data : state_data;
    wire        value_last = snap_cov ? cov_last : state_last;
    wire        pack_slot = snap_state == SNAP_BODY && snap_phase != 4'd8;
    wire        value_take = !rst && value_valid && (pack_slot || snap_state == SNAP_DRAIN);
    wire        body_take = value_take && snap_state == SNAP_BODY;
    wire        record_done = snap_state == SNAP_BODY && snap_phase == 4'd8 && snap_left == 8'd0;
    wire        value_short = body_take && value_last && snap_left != 8'd1;

    assign state_ready = !rst && !snap_cov && (pack_slot || snap_state == SNAP_DRAIN);
    assign cov_ready = !rst && snap_cov && (pack_slot || snap_state == SNAP_DRAIN);

    // Word j of a group of nine is bits 4j+35..4j+4 of the previous value
    // followed by the current one, and word 8 is the previous value's low 32.
    wire [71:0] pack_pair = {snap_previous, value} >> ({snap_phase, 2'b00} + 6'd4);

    reg        snap_write;
    reg [35:0] snap_word;

    always @(*) begin
        snap_write = 1'b0;
        snap_word = {2'b00, 2'b00, pack_pair[31:0]};
        case (snap_state)
            SNAP_IDLE: begin
                snap_write = state_go || cov_go;
                snap_word = {1'b1, 3'b000, state_go ? TYPE_STATE : TYPE_COV,
                             state_go ? 8'd146 : chunk_length[7:0] - 8'd1, snap_time[47:32]};
            end
            SNAP_STAMP: begin
                snap_write = 1'b1;
                snap_word = {4'b0000, snap_time[31:0]};
            end
            SNAP_ID: begin
                snap_write = 1'b1;
                snap_word = {4'b0000, snap_frame, snap_cov ? {3'b000, snap_chunk} : 8'd0, 16'd0};
            end
            SNAP_BODY: begin
                snap_write = snap_phase == 4'd8 || body_take && !value_short;
                snap_word = {1'b0, record_done, 2'b00, pack_pair[31:0]};
            end
            default: ;
        endcase
    end

    always @(posedge clk)
        if (snap_write)
            snap_ram[snap_head[8:0]] <= snap_word;

    always @(posedge clk) begin
        if (snapshot_start) begin
            snap_frame <= snapshot_frame;
            snap_time <= snapshot_time;
        end
        if (value_take)
            snap_previous <= value;
        snap_free <= (snap_tail - snap_head) ^ 10'd512;

        if (rst) begin
            snap_head <= 10'd0;
            snap_commit <= 10'd0;
            snap_state <= SNAP_IDLE;
            snap_cov <= 1'b0;
            snap_chunk <= 5'd0;
            state_finished <= 1'b0;
        end else begin
            if (value_take && value_last)
                state_finished <= !snap_cov;
            else if (snapshot_start)
                state_finished <= 1'b0;

            if (value_short)
                snap_head <= snap_commit;
            else if (snap_write)
                snap_head <= snap_head + 10'd1;
            if (record_done)
                snap_commit <= snap_head + 10'd1;

            case (snap_state)
                SNAP_IDLE:
                    if (state_go || cov_go) begin
                        snap_cov <= !state_go;
                        snap_left <= state_go ? 8'd128 : chunk_short ? 8'd168 : 8'd224;
                        snap_phase <= 4'd0;
                        snap_ended <= 1'b0;
                        snap_state <= SNAP_STAMP;
                    end
                SNAP_STAMP:
                    snap_state <= SNAP_ID;
                SNAP_ID:
                    snap_state <= SNAP_BODY;
                SNAP_BODY:
                    if (value_short) begin
                        snap_chunk <= 5'd0;
                        snap_state <= SNAP_IDLE;
                    end else if (snap_phase == 4'd8) begin
                        snap_phase <= 4'd0;
                        if (record_done) begin
                            if (snap_ended || !snap_cov || chunk_short)
                                snap_chunk <= 5'd0;
                            else
                                snap_chunk <= snap_chunk + 5'd1;
                            snap_state <= !snap_ended && (!snap_cov || chunk_short) ? SNAP_DRAIN : SNAP_IDLE;
                        end
                    end else if (body_take) begin
                        snap_phase <= snap_phase + 4'd1;
                        snap_left <= snap_left - 8'd1;
                        if (value_last)
                            snap_ended <= 1'b1;
                    end
                default:
                    if (value_take && value_last)
                        snap_state <= SNAP_IDLE;
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Reader: one whole record at a time into the record FIFO

    // Stage one picks the source and reads, stage two holds the buffers'
    // read registers and forms the word, stage three drives the FIFO. A new
    // record starts only when the stages behind are empty, so a flush meets
    // at most one record in flight.
    localparam [2:0] SOURCE_SAMPLE   = 3'd0;
    localparam [2:0] SOURCE_POSE     = 3'd1;
    localparam [2:0] SOURCE_FRAME    = 3'd2;
    localparam [2:0] SOURCE_MESSAGE  = 3'd3;
    localparam [2:0] SOURCE_SNAPSHOT = 3'd4;

    localparam [2:0] READ_IDLE    = 3'd0;
    localparam [2:0] READ_SLOT    = 3'd1;
    localparam [2:0] READ_RING    = 3'd2;
    localparam [2:0] READ_STAMP   = 3'd3;
    localparam [2:0] READ_KIND    = 3'd4;
    localparam [2:0] READ_FIRST   = 3'd5;
    localparam [2:0] READ_HEAD    = 3'd6;

    localparam [1:0] WORD_BODY    = 2'd0;
    localparam [1:0] WORD_HEADER  = 2'd1;
    localparam [1:0] WORD_STAMP   = 2'd2;
    localparam [1:0] WORD_KIND    = 2'd3;

    reg  [2:0]  read_state;
    reg  [2:0]  read_source;
    reg  [7:0]  read_index;
    reg  [7:0]  read_end;
    reg         discard;
    reg  [7:0]  head_batch;
    reg  [1:0]  head_kind;
    reg         head_flag;

    reg         stage_valid;
    reg  [2:0]  stage_source;
    reg  [1:0]  stage_word;
    reg         stage_first;
    reg         stage_final;

    reg  [31:0] slot_q;
    reg  [31:0] sample_q;
    reg  [31:0] pose_q;
    reg  [31:0] frame_q;
    reg  [1:0]  stage_slot;
    reg  [35:0] message_q;
    reg  [35:0] snap_q;

    reg         out_valid;
    reg  [35:0] out_data;

    wire move = !out_valid || record_ready;
    wire pipe_empty = !stage_valid && !out_valid;
    wire start_read = read_state == READ_IDLE && pipe_empty && !discard && !record_flush;

    wire sample_ready = sample_full[sample_drain];
    wire message_ready = message_commit != message_tail;
    wire snap_ready = snap_commit != snap_tail;

    // message length from its first word, kept in registers
    wire [8:0] head_words = head_kind == 2'd1 ? 9'd3 :
                            head_kind == 2'd3 ? 9'd2 : {1'b0, head_batch} + 9'd1;
    wire [7:0] head_count = head_words[7:0] + 8'd2;

    reg        issue;
    reg        issue_first;
    reg        issue_final;
    reg  [1:0] issue_word;
    reg        slot_read;
    reg        message_read;
    reg        snap_read;

    always @(*) begin
        issue = 1'b0;
        issue_first = 1'b0;
        issue_final = read_index == read_end;
        issue_word = WORD_BODY;
        slot_read = 1'b0;
        message_read = 1'b0;
        snap_read = 1'b0;
        case (read_state)
            READ_SLOT: begin
                issue = 1'b1;
                issue_first = read_index == 8'd0;
                slot_read = 1'b1;
            end
            READ_RING: begin
                issue = read_source == SOURCE_SNAPSHOT || read_index != 8'd0;
                message_read = read_source == SOURCE_MESSAGE;
                snap_read = read_source == SOURCE_SNAPSHOT;
            end
            READ_HEAD: begin
                issue = 1'b1;
                issue_word = WORD_HEADER;
            end
            READ_STAMP: begin
                issue = 1'b1;
                issue_word = WORD_STAMP;
            end
            READ_KIND: begin
                issue = 1'b1;
                issue_word = WORD_KIND;
            end
            READ_FIRST:
                issue = 1'b1;
            default: ;
        endcase
    end

    wire [3:0] sample_address = {sample_drain, read_index[2:0]};
    wire [3:0] payload_address = read_index[3:0] - 4'd2;
    wire [47:0] slot_stamp = read_source == SOURCE_POSE ? pose_stamp : frame_time;
    reg  [31:0] slot_word;
    reg  [1:0]  slot_place;

    // Pose and frame take header and stamp words from their registers. The
    // three slot buffers are block RAMs, all read at once, and stage two
    // picks the word.
    always @(*) begin
        slot_word = slot_stamp[31:0];
        if (read_index == 8'd0)
            slot_word = {read_source == SOURCE_POSE ? TYPE_POSE : TYPE_FRAME,
                         read_source == SOURCE_POSE ? 8'd17 : 8'd8, slot_stamp[47:32]};
        slot_place = 2'd0;
        if (read_source == SOURCE_SAMPLE)
            slot_place = 2'd1;
        else if (read_index > 8'd1)
            slot_place = read_source == SOURCE_POSE ? 2'd2 : 2'd3;
    end

    always @(posedge clk)
        if (move && slot_read) begin
            sample_q <= sample_ram[sample_address];
            pose_q <= pose_ram[payload_address];
            frame_q <= frame_ram[payload_address[2:0]];
        end

    always @(posedge clk)
        if (move) begin
            if (slot_read)
                slot_q <= slot_word;
            if (message_read)
                message_q <= message_ram[message_tail[8:0]];
            if (snap_read)
                snap_q <= snap_ram[snap_tail[8:0]];
        end

    wire slot_done = move && read_state == READ_SLOT && issue_final;

    always @(posedge clk) begin
        if (rst) begin
            read_state <= READ_IDLE;
            message_tail <= 10'd0;
            snap_tail <= 10'd0;
            sample_drain <= 1'b0;
        end else if (start_read) begin
            read_index <= 8'd0;
            if (sample_ready || pose_full || frame_full) begin
                read_source <= sample_ready ? SOURCE_SAMPLE : pose_full ? SOURCE_POSE : SOURCE_FRAME;
                read_end <= sample_ready ? 8'd5 : pose_full ? 8'd17 : 8'd8;
                read_state <= READ_SLOT;
            end else if (message_ready || snap_ready) begin
                read_source <= message_ready ? SOURCE_MESSAGE : SOURCE_SNAPSHOT;
                read_end <= 8'd255;
                read_state <= READ_RING;
            end
        end else if (move) begin
            if (message_read)
                message_tail <= message_tail + 10'd1;
            if (snap_read)
                snap_tail <= snap_tail + 10'd1;
            if (read_state == READ_SLOT || read_state == READ_RING)
                read_index <= read_index + 8'd1;

            case (read_state)
                READ_SLOT:
                    if (issue_final) begin
                        if (read_source == SOURCE_SAMPLE)
                            sample_drain <= !sample_drain;
                        read_state <= READ_IDLE;
                    end

                // The record length comes from the first word once it sits
                // in the read register: from the header count of a snapshot
                // record (never below 2, so the second read is never the
                // last), or from the kind of a message. A message waits a
                // cycle for it, so that its header is formed from registers
                // and not from the block RAM output.
                READ_RING:
                    if (read_source == SOURCE_MESSAGE && read_index == 8'd0) begin
                        read_state <= READ_HEAD;
                    end else begin
                        if (read_source == SOURCE_SNAPSHOT && read_index == 8'd1)
                            read_end <= snap_q[23:16];
                        if (issue_final)
                            read_state <= READ_IDLE;
                    end
                READ_HEAD: begin
                    head_kind <= message_q[33:32];
                    head_batch <= message_q[23:16];
                    head_flag <= message_q[35];
                    read_state <= READ_STAMP;
                end
                READ_STAMP: begin
                    read_end <= head_words[7:0] - 8'd1;
                    read_state <= READ_KIND;
                end
                READ_KIND:
                    read_state <= READ_FIRST;
                READ_FIRST:
                    read_state <= read_end == 8'd0 ? READ_IDLE : READ_RING;
                default: ;
            endcase
        end
    end

    // stage two
    reg  [35:0] stage_data;
    wire [3:0]  stamp_place = head_flag && stage_word == WORD_HEADER ? stamp_tail[3:0]
                                                                   : stamp_tail[3:0] - 4'd1;
    wire [47:0] message_stamp = stamp_ram[stamp_place];
    wire        stamp_pop = move && stage_valid && stage_source == SOURCE_MESSAGE
                            && stage_word == WORD_HEADER && head_flag;

    always @(*) begin
        case (stage_slot)
            2'd1:    stage_data = {stage_first, stage_final, 2'b00, sample_q};
            2'd2:    stage_data = {stage_first, stage_final, 2'b00, pose_q};
            2'd3:    stage_data = {stage_first, stage_final, 2'b00, frame_q};
            default: stage_data = {stage_first, stage_final, 2'b00, slot_q};
        endcase
        case (stage_source)
            SOURCE_MESSAGE:
                case (stage_word)
                    WORD_HEADER: stage_data = {4'b1000, TYPE_MESSAGE, head_count, message_stamp[47:32]};
                    WORD_STAMP:  stage_data = {4'b0000, message_stamp[31:0]};
                    WORD_KIND:   stage_data = {4'b0000, 6'd0, head_kind, 24'd0};
                    default:     stage_data = {1'b0, message_q[34], 2'b00, message_q[31:0]};
                endcase
            SOURCE_SNAPSHOT:
                stage_data = {snap_q[35:34], 2'b00, snap_q[31:0]};
            default: ;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
            out_valid <= 1'b0;
            discard <= 1'b0;
            stamp_tail <= 5'd0;
        end else begin
            if (stamp_pop)
                stamp_tail <= stamp_tail + 5'd1;
            if (move) begin
                stage_valid <= issue;
                stage_source <= read_source;
                stage_word <= issue_word;
                stage_first <= issue_first;
                stage_slot <= slot_place;
                stage_final <= issue_final;
                out_valid <= stage_valid && !discard && !record_flush;
                out_data <= stage_data;
            end
            if (record_flush)
                out_valid <= 1'b0;

            // a flush drops the record in flight, and the rest of it runs through unseen
            if (record_flush && (read_state != READ_IDLE || !pipe_empty))
                discard <= 1'b1;
            else if (read_state == READ_IDLE && !stage_valid)
                discard <= 1'b0;
        end
    end

    assign record_valid = out_valid && !rst;
    assign record_data = out_data;

    // ------------------------------------------------------------------
    // Slot flags and the drop counter

    wire flush_drop = record_flush && !discard && (read_state != READ_IDLE || !pipe_empty);

    always @(posedge clk)
        if (rst) begin
            sample_full <= 2'b00;
            pose_full <= 1'b0;
            frame_full <= 1'b0;
        end else begin
            if (sample_commit)
                sample_full[sample_fill] <= 1'b1;
            if (slot_done && read_source == SOURCE_SAMPLE)
                sample_full[sample_drain] <= 1'b0;
            if (pose_good)
                pose_full <= 1'b1;
            else if (slot_done && read_source == SOURCE_POSE)
                pose_full <= 1'b0;
            if (frame_good)
                frame_full <= 1'b1;
            else if (slot_done && read_source == SOURCE_FRAME)
                frame_full <= 1'b0;
        end

    // counted a cycle after the drop
    reg  [7:0]  drop_pulses;
    wire [3:0]  drop_events = {3'd0, drop_pulses[0]} + {3'd0, drop_pulses[1]} + {3'd0, drop_pulses[2]}
                              + {3'd0, drop_pulses[3]} + {3'd0, drop_pulses[4]} + {3'd0, drop_pulses[5]}
                              + {3'd0, drop_pulses[6]} + {3'd0, drop_pulses[7]};
    wire [16:0] dropped_sum = {1'b0, dropped} + {13'd0, drop_events};

    always @(posedge clk)
        if (rst) begin
            drop_pulses <= 8'd0;
            dropped <= 16'd0;
        end else begin
            drop_pulses <= {sample_drop, pose_drop, frame_drop, message_cut, message_refused,
                            begin_bad || word_bad, value_short, flush_drop};
            dropped <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
        end

    wire unused_bits = &{1'b0, pose_data[33:32], frame_data[33:32], snap_q[33:32],
                         head_words[8], chunk_length[8], pack_pair[71:32], 1'b0};

endmodule
