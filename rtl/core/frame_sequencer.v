// Frame sequencer of the filter core.
// It starts the filter after a reset, follows the frame events that the event
// stream brings, and runs each frame through the units in the order of the
// schedule: sync and augmentation, batch (clone table, tracks, fold), update,
// injection, snapshot, marginalization with re-anchoring and the slot walk.
// A frame whose batch has not come by the next frame event is closed without
// an update, so the window keeps sliding while the link is down.
module frame_sequencer #(
    parameter LATE_CYCLES = 900000
) (
    input              clk,
    input              rst,

    // frame events from the event stream
    input              frame_event,
    input      [7:0]   frame_id,
    input      [47:0]  frame_time,
    input      [35:0]  frame_pixel_weight,
    input      [35:0]  frame_update_dmin,
    input              frame_waiting,
    output reg         running,

    // imu_prop
    output             imu_init_valid,
    input              imu_init_ready,
    output     [35:0]  imu_init_data,
    input              imu_held_valid,
    output reg         imu_held_release,
    input              imu_pending_valid,
    output             imu_augment_valid,
    input              imu_augment_ready,
    output     [3:0]   imu_augment_slot,
    output             imu_clone_read,
    input              imu_clone_ready,
    output reg [7:0]   imu_clone_addr,
    input      [35:0]  imu_clone_data,
    input              imu_busy,
    output reg         imu_state_hold,
    output     [15:0]  imu_live_slots,
    output reg         imu_late_update,
    input              correction_taken,

    // cov_unit
    output             cov_cmd_valid,
    input              cov_cmd_ready,
    output reg [2:0]   cov_cmd_op,
    output reg [3:0]   cov_cmd_slot,
    output reg [3:0]   cov_cmd_anchor,
    output reg         cov_cmd_first,
    input              cov_done,
    output             cov_init_valid,
    input              cov_init_ready,
    output     [35:0]  cov_init_data,
    input              cov_update_rejected,
    output     [35:0]  cov_update_dmin,
    output reg         cov_snap_request,

    // track_store
    output reg [7:0]   live_first,
    output reg [4:0]   live_count,
    output             free_valid,
    input              free_ready,
    output reg [7:0]   free_frame,
    input      [1:0]   buffer_full,
    input              head_buffer,
    input      [15:0]  buffer_frame,
    input      [13:0]  buffer_tracks,
    output reg         buffer_release,
    input              batch_valid,
    input              batch_ready,
    input              batch_header,
    input      [7:0]   batch_frame,
    input              batch_cut,

    // track engines
    output     [1:0]   engine_clone_valid,
    input      [1:0]   engine_clone_ready,
    output reg [35:0]  engine_clone_data,
    output             engine_clone_last,
    output     [35:0]  pixel_weight,
    output     [3:0]   anchor_slot,

    // track feeder and row merge
    output             tracks_start,
    output reg         tracks_buffer,
    output reg [6:0]   tracks_count,
    input              feeder_done,
    input              merge_done,
    input              merge_used,
    output     [127:0] slot_frames,
    output     [15:0]  slot_live,

    // qr_array
    output             qr_frame_start,
    input              qr_idle,
    output reg         qr_rows_done,

    // snapshot into the log
    output reg         snapshot_start,
    output reg [7:0]   snapshot_frame,
    output reg [47:0]  snapshot_time,
    output             state_valid,
    input              state_ready,
    output     [35:0]  state_data,
    output             state_last,

    // status
    input              link_up,
    output             inertial_only,
    output reg [7:0]   last_frame,
    output reg         batch_missed,
    output reg         late_applied,
    output reg         update_rejected
);

    localparam [4:0] S_INIT_IMU    = 5'd0,  S_INIT_CMD    = 5'd1,  S_INIT_COV    = 5'd2,
                     S_INIT_WAIT   = 5'd3,  S_IDLE        = 5'd4,  S_QR_START    = 5'd5,
                     S_TABLE       = 5'd6,  S_TRACKS_GO   = 5'd7,  S_TRACKS      = 5'd8,
                     S_UPDATE_CMD  = 5'd9,  S_UPDATE_WAIT = 5'd10, S_INJECT      = 5'd11,
                     S_SNAPSHOT    = 5'd12, S_CLOSE       = 5'd13, S_MARG_CMD    = 5'd14,
                     S_MARG_WAIT   = 5'd15, S_FREE_SETTLE = 5'd16, S_FREE        = 5'd17,
                     S_SYNC_WAIT   = 5'd18, S_SYNC_CMD    = 5'd19, S_SYNC_DONE   = 5'd20,
                     S_AUGMENT     = 5'd21;

    localparam [2:0] OP_INIT = 3'd0, OP_SYNC = 3'd1, OP_UPDATE = 3'd2, OP_MARGINALIZE = 3'd3;

    localparam [35:0] WORD_ONE = 36'h3F8000000;

    reg  [4:0]  state;
    reg  [4:0]  init_index;
    reg  [1:0]  settle;

    // Clone table: slot s holds frame slot_frame[s] while slot_used[s]
    reg  [7:0]  slot_frame [0:15];
    reg  [15:0] slot_used;
    reg  [3:0]  next_slot;
    reg  [4:0]  clones;
    wire [3:0]  oldest_slot = next_slot - clones[3:0];

    // open frame (augmented, waiting for or running its batch) and pending frame
    reg         open_valid, open_started, open_arrived, open_late;
    reg  [7:0]  open_frame;
    reg  [47:0] open_time;
    reg  [35:0] open_pixel_weight, open_update_dmin;
    reg  [19:0] open_elapsed;
    reg         pending_flag, pending_arrived, pending_late;
    reg  [7:0]  pending_frame;
    reg  [47:0] pending_time;
    reg  [35:0] pending_pixel_weight, pending_update_dmin;
    reg  [19:0] pending_elapsed;
    reg         close_request;

    // batch being processed
    reg  [7:0]  batch_frame_id;
    reg  [47:0] batch_time;
    reg         batch_late;
    reg         released;
    reg         correction_seen;
    reg  [1:0]  frames_since_update;

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : table_bus
            assign slot_frames[8 * g +: 8] = slot_frame[g];
        end
    endgenerate
    assign slot_live = slot_used;
    assign imu_live_slots = slot_used;
    assign anchor_slot = oldest_slot;
    assign pixel_weight = open_pixel_weight;
    assign cov_update_dmin = open_update_dmin;

    // Init words: q = (1, 0, 0, 0), v = p = b_g = b_a = 0, then the IMU variances
    function [35:0] variance;
        input [3:0] index;
        case (index)
            4'd0, 4'd1:         variance = 36'h37D1B7176;   // 0.005²
            4'd2:               variance = 36'h38D1B7176;   // 0.01²
            4'd3, 4'd4, 4'd5:   variance = 36'h3716FEB4A;   // 3e-3², gyro bias
            4'd6, 4'd7, 4'd8:   variance = 36'h39D1B7176;   // 0.02²
            4'd9, 4'd10, 4'd11: variance = 36'h3B23D70A4;   // 5e-2², accelerometer bias
            default:            variance = 36'h368637BD0;   // 0.002²
        endcase
    endfunction

    assign imu_init_valid = state == S_INIT_IMU;
    assign imu_init_data = (init_index == 5'd0) ? WORD_ONE : 36'd0;
    assign cov_init_valid = state == S_INIT_COV;
    assign cov_init_data = variance(init_index[3:0]);

    assign cov_cmd_valid = state == S_INIT_CMD || state == S_UPDATE_CMD || state == S_MARG_CMD
                           || state == S_SYNC_CMD;
    assign imu_augment_valid = state == S_AUGMENT;
    assign imu_augment_slot = next_slot;
    assign free_valid = state == S_FREE;
    assign qr_frame_start = state == S_QR_START && qr_idle;
    assign tracks_start = state == S_TRACKS_GO;

    // Live range of the track store: oldest clone to the newest frame event
    wire [7:0] newest = pending_flag ? pending_frame : slot_frame[next_slot - 4'd1];
    wire [7:0] first = (clones != 5'd0) ? slot_frame[oldest_slot] : pending_frame;
    wire [7:0] span = newest - first + 8'd1;
    wire       any_live = clones != 5'd0 || pending_flag;

    always @(posedge clk) begin
        live_first <= first;
        live_count <= !any_live ? 5'd0 : (span > 8'd31) ? 5'd31 : span[4:0];
    end

    // A batch counts as arrived once its header is on the batch stream, taken
    // or still waiting, or once a buffer holds it.
    wire head_full = buffer_full[head_buffer];
    wire [7:0] head_frame = head_buffer ? buffer_frame[15:8] : buffer_frame[7:0];
    wire [6:0] head_tracks = head_buffer ? buffer_tracks[13:7] : buffer_tracks[6:0];
    wire open_in_buffer = (buffer_full[0] && buffer_frame[7:0] == open_frame)
                          || (buffer_full[1] && buffer_frame[15:8] == open_frame);
    wire open_available = open_arrived || open_in_buffer;

    reg  [7:0] stream_frame;
    wire header_seen = batch_valid && batch_header;
    wire cut_taken = batch_valid && batch_ready && batch_cut;

    assign inertial_only = !link_up || frames_since_update == 2'd2;

    // The open frame is being closed from the cycle that takes the close
    // request until S_CLOSE clears open_valid, and no request is raised for it
    // meanwhile.
    wire open_closing = (state == S_IDLE && settle == 2'b00 && close_request) || state == S_CLOSE;

    // Clone port reader: clone table to the engines, or state words to the log.
    // The 16 IMU words of a snapshot are read back to back into a buffer while
    // imu_prop is held idle, so that no sample can change the state between
    // them and the hold lasts only as long as the burst.
    localparam [2:0] R_IDLE = 3'd0, R_ISSUE = 3'd1, R_WAIT = 3'd2, R_CAPTURE = 3'd3, R_OFFER = 3'd4,
                     R_BURST = 3'd5, R_FILL = 3'd6;
    reg  [2:0] reader;
    reg        reader_state_mode;
    reg        reader_go_table, reader_go_state, reader_finished;
    reg  [7:0] reader_index;
    reg  [3:0] reader_slot;
    reg  [2:0] reader_word;
    reg  [1:0] engine_taken;
    wire       reader_last = reader_state_mode ? reader_index == 8'd127 : reader_index == 8'd111;
    wire [7:0] reader_next = reader_index + 8'd1;

    // IMU state buffer
    reg  [35:0] state_words [0:15];
    reg  [3:0]  burst_index, fill_index;
    reg  [1:0]  burst_returns;
    wire        burst_take = reader == R_BURST && imu_clone_ready;
    wire        state_words_read = burst_take && burst_index == 4'd15;
    wire        buffered = reader_state_mode && reader_index[7:4] == 4'd0;

    function [7:0] state_address;
        input [3:0] index;
        case (index)
            4'd0, 4'd1, 4'd2, 4'd3: state_address = 8'd128 + {4'd0, index};         // q
            4'd4, 4'd5, 4'd6:       state_address = 8'd140 + {4'd0, index};         // v at 144
            4'd7, 4'd8, 4'd9:       state_address = 8'd125 + {4'd0, index};         // p at 132
            default:                state_address = 8'd137 + {4'd0, index};         // b_g, b_a at 147
        endcase
    endfunction

    assign imu_clone_read = reader == R_ISSUE || reader == R_BURST;
    assign engine_clone_valid = (reader == R_OFFER && !reader_state_mode) ? ~engine_taken : 2'b00;
    assign engine_clone_last = reader_last;
    assign state_valid = reader == R_OFFER && reader_state_mode;
    assign state_data = engine_clone_data;
    assign state_last = reader_last;

    wire [1:0] engine_now = engine_taken | (engine_clone_valid & engine_clone_ready);
    wire       offer_done = reader_state_mode ? state_ready : engine_now == 2'b11;

    // burst data follows each read by two cycles
    always @(posedge clk) begin
        burst_returns <= rst ? 2'b00 : {burst_returns[0], burst_take};
        if (burst_returns[1])
            state_words[fill_index] <= imu_clone_data;
        if (reader == R_IDLE)
            fill_index <= 4'd0;
        else if (burst_returns[1])
            fill_index <= fill_index + 4'd1;
    end

    always @(posedge clk) begin
        reader_finished <= 1'b0;
        if (rst) begin
            reader <= R_IDLE;
        end else begin
            case (reader)
                R_IDLE:
                    if (reader_go_table || reader_go_state) begin
                        reader <= reader_go_state ? R_BURST : R_ISSUE;
                        reader_state_mode <= reader_go_state;
                        reader_index <= 8'd0;
                        reader_slot  <= 4'd0;
                        reader_word  <= 3'd0;
                        burst_index  <= 4'd0;
                        imu_clone_addr <= reader_go_state ? state_address(4'd0) : 8'd0;
                    end
                R_BURST:
                    if (imu_clone_ready) begin
                        burst_index <= burst_index + 4'd1;
                        imu_clone_addr <= state_address(burst_index + 4'd1);
                        if (burst_index == 4'd15)
                            reader <= R_FILL;
                    end
                R_FILL:
                    if (burst_returns[1] && fill_index == 4'd15)
                        reader <= R_CAPTURE;
                R_ISSUE:
                    if (imu_clone_ready)
                        reader <= R_WAIT;
                R_WAIT:
                    reader <= R_CAPTURE;
                R_CAPTURE: begin
                    // a slot that is not live has words from before the
                    // last reset or marginalization, so the log gets zeros
                    if (buffered)
                        engine_clone_data <= state_words[reader_index[3:0]];
                    else if (reader_state_mode && !slot_used[reader_slot])
                        engine_clone_data <= 36'd0;
                    else
                        engine_clone_data <= imu_clone_data;
                    engine_taken <= 2'b00;
                    reader <= R_OFFER;
                end
                R_OFFER: begin
                    engine_taken <= engine_now;
                    if (offer_done) begin
                        reader_index <= reader_next;
                        if (reader_last) begin
                            reader <= R_IDLE;
                            reader_finished <= 1'b1;
                        end else if (reader_state_mode && reader_next < 8'd16) begin
                            reader <= R_CAPTURE;
                        end else begin
                            reader <= R_ISSUE;
                            // slot s, word w sits at 8s + w
                            if (reader_state_mode && reader_next == 8'd16) begin
                                imu_clone_addr <= 8'd0;
                            end else if (reader_word == 3'd6) begin
                                reader_word <= 3'd0;
                                reader_slot <= reader_slot + 4'd1;
                                imu_clone_addr <= {1'b0, reader_slot + 4'd1, 3'd0};
                            end else begin
                                reader_word <= reader_word + 3'd1;
                                imu_clone_addr <= {1'b0, reader_slot, reader_word + 3'd1};
                            end
                        end
                    end
                end
                default: reader <= R_IDLE;
            endcase
        end
    end

    // Main sequence
    always @(posedge clk) begin
        imu_held_release <= 1'b0;
        imu_late_update  <= 1'b0;
        cov_snap_request <= 1'b0;
        buffer_release   <= 1'b0;
        qr_rows_done     <= 1'b0;
        snapshot_start   <= 1'b0;
        reader_go_table  <= 1'b0;
        reader_go_state  <= 1'b0;
        batch_missed     <= 1'b0;
        late_applied     <= 1'b0;
        update_rejected  <= 1'b0;
        settle <= {settle[0], 1'b0};

        if (rst) begin
            state        <= S_INIT_IMU;
            init_index   <= 5'd0;
            running      <= 1'b0;
            slot_used    <= 16'd0;
            next_slot    <= 4'd0;
            clones       <= 5'd0;
            open_valid   <= 1'b0;
            open_started <= 1'b0;
            open_arrived <= 1'b0;
            open_late    <= 1'b0;
            pending_flag <= 1'b0;
            pending_arrived <= 1'b0;
            pending_late <= 1'b0;
            close_request <= 1'b0;
            imu_state_hold <= 1'b0;
            frames_since_update <= 2'd2;
            last_frame   <= 8'hFF;
            settle       <= 2'b00;
            open_pixel_weight <= 36'd0;
            open_update_dmin  <= 36'd0;
        end else begin
            case (state)
                // start of the filter
                S_INIT_IMU:
                    if (imu_init_ready) begin
                        init_index <= init_index + 5'd1;
                        if (init_index == 5'd15) begin
                            init_index <= 5'd0;
                            cov_cmd_op <= OP_INIT;
                            state <= S_INIT_CMD;
                        end
                    end
                S_INIT_CMD:
                    if (cov_cmd_ready)
                        state <= S_INIT_COV;
                S_INIT_COV:
                    if (cov_init_ready) begin
                        init_index <= init_index + 5'd1;
                        if (init_index == 5'd14)
                            state <= S_INIT_WAIT;
                    end
                S_INIT_WAIT:
                    if (cov_done) begin
                        running <= 1'b1;
                        state <= S_IDLE;
                    end

                S_IDLE:
                    if (settle != 2'b00) begin
                        // a release is still reaching the track store
                    end else if (close_request) begin
                        close_request <= 1'b0;
                        batch_missed <= 1'b1;
                        state <= S_CLOSE;
                    end else if (pending_flag && !open_valid) begin
                        state <= S_SYNC_WAIT;
                    end else if (head_full) begin
                        if (open_valid && !open_started && head_frame == open_frame) begin
                            open_started   <= 1'b1;
                            batch_frame_id <= open_frame;
                            batch_time     <= open_time;
                            batch_late     <= open_late;
                            tracks_buffer  <= head_buffer;
                            tracks_count   <= head_tracks;
                            if (head_tracks == 7'd0) begin
                                buffer_release <= 1'b1;
                                settle <= 2'b11;
                                state <= S_CLOSE;
                            end else begin
                                state <= S_QR_START;
                            end
                        end else if (!(pending_flag && head_frame == pending_frame)) begin
                            // a batch of a frame that has been closed
                            buffer_release <= 1'b1;
                            settle <= 2'b11;
                        end
                    end

                // batch
                S_QR_START:
                    if (qr_idle) begin
                        reader_go_table <= 1'b1;
                        state <= S_TABLE;
                    end
                S_TABLE:
                    if (reader_finished)
                        state <= S_TRACKS_GO;
                S_TRACKS_GO: begin
                    released <= 1'b0;
                    state <= S_TRACKS;
                end
                S_TRACKS: begin
                    if (feeder_done && !released) begin
                        released <= 1'b1;
                        buffer_release <= 1'b1;
                        settle <= 2'b11;
                    end
                    if (merge_done && (released || feeder_done)) begin
                        qr_rows_done <= 1'b1;
                        cov_cmd_op <= OP_UPDATE;
                        correction_seen <= 1'b0;
                        state <= merge_used ? S_UPDATE_CMD : S_CLOSE;
                    end
                end
                S_UPDATE_CMD:
                    if (cov_cmd_ready)
                        state <= S_UPDATE_WAIT;
                // The hold starts with the correction, or with the end of a pass
                // that sends none, and imu_prop then stays idle from the end of
                // its current request until the IMU words have been read.
                S_UPDATE_WAIT: begin
                    if (correction_taken)
                        correction_seen <= 1'b1;
                    if (correction_taken || cov_done)
                        imu_state_hold <= 1'b1;
                    if (cov_done) begin
                        update_rejected <= cov_update_rejected;
                        state <= S_INJECT;
                    end
                end
                // imu_prop goes idle at the end of the injection, or of the
                // request it is serving when no correction was sent
                S_INJECT:
                    if (!imu_busy) begin
                        if (correction_seen) begin
                            last_frame <= batch_frame_id;
                            frames_since_update <= 2'd0;
                            late_applied <= batch_late;
                            imu_late_update <= batch_late;
                        end
                        snapshot_start   <= 1'b1;
                        snapshot_frame   <= batch_frame_id;
                        snapshot_time    <= batch_time;
                        reader_go_state  <= 1'b1;
                        state <= S_SNAPSHOT;
                    end
                S_SNAPSHOT:
                    if (reader_finished)
                        state <= S_CLOSE;

                // close the frame: marginalize when the window is full
                S_CLOSE: begin
                    open_valid <= 1'b0;
                    if (clones == 5'd16) begin
                        state <= S_MARG_CMD;
                        cov_cmd_op <= OP_MARGINALIZE;
                        cov_cmd_slot <= oldest_slot;
                        cov_cmd_anchor <= oldest_slot + 4'd1;
                    end else begin
                        state <= S_IDLE;
                    end
                end
                S_MARG_CMD:
                    if (cov_cmd_ready)
                        state <= S_MARG_WAIT;
                S_MARG_WAIT:
                    if (cov_done) begin
                        free_frame <= slot_frame[oldest_slot];
                        slot_used[oldest_slot] <= 1'b0;
                        clones <= clones - 5'd1;
                        settle <= 2'b11;
                        state <= S_FREE_SETTLE;
                    end
                // the freed frame leaves the live range before the walk starts
                S_FREE_SETTLE:
                    if (!settle[1])
                        state <= S_FREE;
                S_FREE:
                    if (free_ready)
                        state <= S_IDLE;

                // sync and augmentation of the pending frame
                S_SYNC_WAIT:
                    if (imu_held_valid && imu_pending_valid) begin
                        state <= S_SYNC_CMD;
                        cov_cmd_op <= OP_SYNC;
                        cov_cmd_slot <= next_slot;
                        cov_cmd_first <= clones == 5'd0;
                    end
                S_SYNC_CMD:
                    if (cov_cmd_ready)
                        state <= S_SYNC_DONE;
                S_SYNC_DONE:
                    if (cov_done) begin
                        imu_held_release <= 1'b1;
                        state <= S_AUGMENT;
                    end
                S_AUGMENT:
                    if (imu_augment_ready) begin
                        slot_frame[next_slot] <= pending_frame;
                        slot_used[next_slot] <= 1'b1;
                        next_slot <= next_slot + 4'd1;
                        clones <= clones + 5'd1;
                        open_valid        <= 1'b1;
                        open_started      <= 1'b0;
                        open_frame        <= pending_frame;
                        open_time         <= pending_time;
                        open_pixel_weight <= pending_pixel_weight;
                        open_update_dmin  <= pending_update_dmin;
                        open_elapsed      <= pending_elapsed;
                        open_arrived      <= pending_arrived;
                        open_late         <= pending_late;
                        pending_flag      <= 1'b0;
                        state <= S_IDLE;
                    end

                default: state <= S_IDLE;
            endcase

            if (state_words_read)
                imu_state_hold <= 1'b0;

            // The covariance words are asked for once the log has taken the
            // first state word, because the log writes the state record
            // first and the covariance unit's bank stays held while its
            // snapshot waits.
            if (reader == R_OFFER && reader_state_mode && reader_index == 8'd0 && state_ready)
                cov_snap_request <= 1'b1;

            // elapsed time since each frame event, saturating
            if (open_elapsed != 20'hFFFFF && state != S_AUGMENT)
                open_elapsed <= open_elapsed + 20'd1;
            if (pending_elapsed != 20'hFFFFF)
                pending_elapsed <= pending_elapsed + 20'd1;

            // batch arrivals and cut batches
            if (header_seen) begin
                stream_frame <= batch_frame;
                if (open_valid && batch_frame == open_frame && !open_arrived) begin
                    open_arrived <= 1'b1;
                    open_late <= open_elapsed >= LATE_CYCLES;
                end
                if (pending_flag && batch_frame == pending_frame && !pending_arrived) begin
                    pending_arrived <= 1'b1;
                    pending_late <= pending_elapsed >= LATE_CYCLES;
                end
            end
            if (cut_taken) begin
                if (open_valid && stream_frame == open_frame && !open_started)
                    open_arrived <= 1'b0;
                if (pending_flag && stream_frame == pending_frame)
                    pending_arrived <= 1'b0;
            end

            // A frame event closes the open frame as missed when its batch has
            // not arrived. A frame event that waits at the head of the stream
            // behind a pending frame does the same for a batch that arrived
            // but never reached a buffer.
            if (frame_event) begin
                pending_flag         <= 1'b1;
                pending_frame        <= frame_id;
                pending_time         <= frame_time;
                pending_pixel_weight <= frame_pixel_weight;
                pending_update_dmin  <= frame_update_dmin;
                pending_elapsed      <= 20'd0;
                pending_arrived      <= 1'b0;
                pending_late         <= 1'b0;
                if (frames_since_update != 2'd2)
                    frames_since_update <= frames_since_update + 2'd1;
                if (open_valid && !open_started && !open_available && !open_closing)
                    close_request <= 1'b1;
            end
            if (frame_waiting && pending_flag && open_valid && !open_started && !open_closing)
                close_request <= 1'b1;
            if (open_started)
                close_request <= 1'b0;
        end
    end

endmodule
