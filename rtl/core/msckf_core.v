// Filter core: every unit of the core clock domain except the message dispatcher.
// The event stream feeds imu_prop, and a tap beside it picks out frame events
// for the frame sequencer and frame reports for the frame announcement. The
// sequencer drives the track store, the covariance unit, the two engine paths
// (track engine, null-space projection) and the QR array, which takes the
// projected rows of both paths in batch order through the row merge.
module msckf_core #(
    parameter LATE_CYCLES = 900000
) (
    input              clk,
    input              rst,

    // ctrl-to-core event FIFO, read side
    input              event_valid,
    output             event_ready,
    input      [35:0]  event_data,
    input              event_flush,

    // observation and batch streams from msg_dispatch
    input              obs_valid,
    output             obs_ready,
    input      [15:0]  obs_slot,
    input      [4:0]   obs_generation,
    input      [7:0]   obs_frame,
    input      [7:0]   obs_camera,
    input      [23:0]  obs_x,
    input      [23:0]  obs_y,

    input              batch_valid,
    output             batch_ready,
    input              batch_header,
    input      [7:0]   batch_frame,
    input      [7:0]   batch_count,
    input      [15:0]  batch_slot,
    input      [4:0]   batch_generation,
    input              batch_last,
    input              batch_cut,

    input              message_tap,
    input      [35:0]  message_data,

    // pose FIFO, write side
    output             pose_valid,
    input              pose_ready,
    output     [35:0]  pose_data,
    input              pose_flush,

    // frame FIFO, write side
    output             frame_valid,
    input              frame_ready,
    output     [35:0]  frame_data,
    input              frame_flush,

    // core-to-hram record FIFO, write side
    output             record_valid,
    input              record_ready,
    output     [35:0]  record_data,
    input              record_flush,

    input              link_up,
    output     [2:0]   core_status,
    output     [95:0]  core_count_gray
);

    // Link state, two flops
    wire link_up_sync;

    sync_bit link_sync (.clk (clk), .data_in (link_up), .data_out (link_up_sync));

    // Event stream: imu_prop reads it, the tap watches the words it takes
    wire        imu_event_ready;
    wire        events_enable;
    wire        announce_busy;
    wire        imu_busy, imu_state_hold;
    wire        report_start = event_data[35] && event_data[34:32] == 3'd3;
    wire        frame_start_word = event_data[35] && event_data[34:32] == 3'd2;

    // A report waits at the head of the stream while the last announcement is
    // still going out, so that its fields are not overwritten. An idle
    // imu_prop takes nothing while the sequencer holds the IMU state for a
    // snapshot.
    wire        event_open = events_enable && !(report_start && announce_busy)
                             && !(imu_state_hold && !imu_busy);
    wire        imu_event_valid = event_valid && event_open;
    assign      event_ready = imu_event_ready && event_open;
    wire        event_taken = event_valid && event_ready;
    wire        frame_waiting = imu_event_valid && frame_start_word && !imu_event_ready;

    wire         frame_event;
    wire [7:0]   frame_id;
    wire [47:0]  frame_time;
    wire [35:0]  frame_pixel_weight, frame_update_dmin;
    wire         report;
    wire [7:0]   report_frame;
    wire [3:0]   report_mask, report_duplicates;
    wire [191:0] report_times;

    event_tap tap (
        .clk (clk), .rst (rst), .flush (event_flush),
        .take (event_taken), .data (event_data),
        .frame_event (frame_event), .frame_id (frame_id), .frame_time (frame_time),
        .frame_pixel_weight (frame_pixel_weight), .frame_update_dmin (frame_update_dmin),
        .report (report), .report_frame (report_frame), .report_mask (report_mask),
        .report_duplicates (report_duplicates), .report_times (report_times)
    );

    // IMU propagation
    wire        imu_init_valid, imu_init_ready;
    wire [35:0] imu_init_data;
    wire        imu_held_valid, imu_held_release, imu_pending_valid;
    wire        imu_augment_valid, imu_augment_ready;
    wire  [3:0] imu_augment_slot;
    wire        imu_clone_read, imu_clone_ready;
    wire  [7:0] imu_clone_addr;
    wire [35:0] imu_clone_data;
    wire        imu_sat;
    wire [15:0] imu_live_slots;
    wire        imu_late_update;
    wire        inertial_only;
    wire  [7:0] last_frame;
    wire        held_read;
    wire  [8:0] held_addr;
    wire [35:0] held_data;
    wire        dx_valid, dx_ready, dx_last;
    wire [35:0] dx_data;
    wire        unused_pose_dropped;

    imu_prop imu (
        .clk (clk), .rst (rst),
        .event_valid (imu_event_valid), .event_ready (imu_event_ready), .event_data (event_data),
        .init_valid (imu_init_valid), .init_ready (imu_init_ready), .init_data (imu_init_data),
        .pose_valid (pose_valid), .pose_ready (pose_ready), .pose_data (pose_data),
        .pose_flush (pose_flush), .pose_dropped (unused_pose_dropped),
        .inertial_only (inertial_only), .late_update (imu_late_update), .last_frame (last_frame),
        .held_valid (imu_held_valid), .held_release (imu_held_release),
        .held_read (held_read), .held_addr (held_addr), .held_data (held_data),
        .pending_valid (imu_pending_valid),
        .augment_valid (imu_augment_valid), .augment_ready (imu_augment_ready),
        .augment_slot (imu_augment_slot),
        .clone_read (imu_clone_read), .clone_ready (imu_clone_ready),
        .clone_addr (imu_clone_addr), .clone_data (imu_clone_data),
        .dx_valid (dx_valid), .dx_ready (dx_ready), .dx_data (dx_data), .dx_last (dx_last),
        .live_slots (imu_live_slots),
        .busy (imu_busy), .sat_flag (imu_sat)
    );

    // Covariance
    wire        cov_cmd_valid, cov_cmd_ready, cov_cmd_first, cov_done;
    wire  [2:0] cov_cmd_op;
    wire  [3:0] cov_cmd_slot, cov_cmd_anchor;
    wire        cov_init_valid, cov_init_ready;
    wire [35:0] cov_init_data;
    wire        factor_read, factor_ready;
    wire  [6:0] factor_row, factor_col;
    wire [35:0] factor_data;
    wire        snap_request, snap_valid, snap_ready, snap_last;
    wire [35:0] snap_data;
    wire        cov_update_rejected, cov_sat;
    wire [35:0] update_dmin;

    cov_unit cov (
        .clk (clk), .rst (rst),
        .cmd_valid (cov_cmd_valid), .cmd_ready (cov_cmd_ready), .cmd_op (cov_cmd_op),
        .cmd_slot (cov_cmd_slot), .cmd_anchor (cov_cmd_anchor), .cmd_first (cov_cmd_first),
        .done (cov_done),
        .init_valid (cov_init_valid), .init_ready (cov_init_ready), .init_data (cov_init_data),
        .held_read (held_read), .held_addr (held_addr), .held_data (held_data),
        .factor_read (factor_read), .factor_row (factor_row), .factor_col (factor_col),
        .factor_data (factor_data), .factor_ready (factor_ready),
        .dx_valid (dx_valid), .dx_ready (dx_ready), .dx_data (dx_data), .dx_last (dx_last),
        .update_dmin (update_dmin),
        .snap_request (snap_request), .snap_valid (snap_valid), .snap_ready (snap_ready),
        .snap_data (snap_data), .snap_last (snap_last),
        .update_rejected (cov_update_rejected), .sat_flag (cov_sat)
    );

    // Track store
    wire  [7:0] live_first;
    wire  [4:0] live_count;
    wire        free_valid, free_ready;
    wire  [7:0] free_frame;
    wire  [1:0] buffer_full;
    wire        head_buffer;
    wire [15:0] buffer_frame;
    wire [13:0] buffer_tracks;
    wire        read_enable, read_buffer, read_valid;
    wire  [6:0] read_track;
    wire  [3:0] read_index;
    wire [71:0] read_data;
    wire        buffer_release;
    wire [95:0] track_count_gray;
    wire        unused_batch_count = ^batch_count;

    track_store store (
        .clk (clk), .rst (rst),
        .obs_valid (obs_valid), .obs_ready (obs_ready), .obs_slot (obs_slot),
        .obs_generation (obs_generation), .obs_frame (obs_frame), .obs_camera (obs_camera),
        .obs_x (obs_x), .obs_y (obs_y),
        .batch_valid (batch_valid), .batch_ready (batch_ready), .batch_header (batch_header),
        .batch_frame (batch_frame), .batch_slot (batch_slot), .batch_generation (batch_generation),
        .batch_last (batch_last), .batch_cut (batch_cut),
        .live_first (live_first), .live_count (live_count),
        .free_valid (free_valid), .free_ready (free_ready), .free_frame (free_frame),
        .buffer_full (buffer_full), .head_buffer (head_buffer), .buffer_frame (buffer_frame),
        .buffer_tracks (buffer_tracks),
        .read_enable (read_enable), .read_buffer (read_buffer), .read_track (read_track),
        .read_index (read_index), .read_valid (read_valid), .read_data (read_data),
        .buffer_release (buffer_release),
        .count_gray (track_count_gray)
    );

    // Engine paths: track engine into its null-space projection
    wire  [1:0] engine_clone_valid, engine_clone_ready;
    wire [35:0] engine_clone_data;
    wire        engine_clone_last;
    wire [35:0] pixel_weight;
    wire  [3:0] anchor_slot;
    wire  [1:0] track_valid, track_ready;
    wire [23:0] track_x, track_y;
    wire  [1:0] track_camera;
    wire  [3:0] track_slot;
    wire        track_live, track_last;
    wire  [1:0] engine_status_valid;
    wire  [5:0] engine_status_code;
    wire  [1:0] engine_sat;
    wire  [1:0] proj_valid, proj_ready, proj_last, proj_track_last;
    wire [71:0] proj_data;
    wire  [1:0] proj_status_valid, proj_status_rejected, proj_status_sat;
    wire [11:0] unused_proj_rows;
    wire  [1:0] unused_table_done, unused_engine_busy;

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : path
            wire        row_valid, row_ready, row_last, row_track_last;
            wire [35:0] row_data;

            track_engine engine (
                .clk (clk), .rst (rst),
                .pixel_weight (pixel_weight), .anchor_slot (anchor_slot),
                .clone_valid (engine_clone_valid[p]), .clone_ready (engine_clone_ready[p]),
                .clone_data (engine_clone_data), .clone_last (engine_clone_last),
                .table_done (unused_table_done[p]),
                .track_valid (track_valid[p]), .track_ready (track_ready[p]),
                .track_x (track_x), .track_y (track_y), .track_camera (track_camera),
                .track_slot (track_slot), .track_live (track_live), .track_last (track_last),
                .row_valid (row_valid), .row_ready (row_ready), .row_data (row_data),
                .row_last (row_last), .row_track_last (row_track_last),
                .status_valid (engine_status_valid[p]), .status_code (engine_status_code[3 * p +: 3]),
                .busy (unused_engine_busy[p]), .sat_flag (engine_sat[p])
            );

            null_proj projection (
                .clk (clk), .rst (rst),
                .in_valid (row_valid), .in_ready (row_ready), .in_data (row_data),
                .in_last (row_last), .in_track_last (row_track_last),
                .out_valid (proj_valid[p]), .out_ready (proj_ready[p]),
                .out_data (proj_data[36 * p +: 36]), .out_last (proj_last[p]),
                .out_track_last (proj_track_last[p]),
                .status_valid (proj_status_valid[p]), .status_rows (unused_proj_rows[6 * p +: 6]),
                .status_rejected (proj_status_rejected[p]), .status_sat (proj_status_sat[p])
            );
        end
    endgenerate

    // Track hand-out and row merge
    wire         tracks_start, tracks_buffer;
    wire  [6:0]  tracks_count;
    wire         feeder_done, merge_done, merge_used;
    wire [127:0] slot_frames;
    wire  [15:0] slot_live;
    wire         qr_row_valid, qr_row_ready, qr_row_last;
    wire  [35:0] qr_row_data;
    wire         track_rejected;

    track_feeder feeder (
        .clk (clk), .rst (rst),
        .start (tracks_start), .buffer (tracks_buffer), .count (tracks_count), .done (feeder_done),
        .slot_frames (slot_frames), .slot_live (slot_live),
        .read_enable (read_enable), .read_buffer (read_buffer), .read_track (read_track),
        .read_index (read_index), .read_valid (read_valid), .read_data (read_data),
        .track_valid (track_valid), .track_ready (track_ready),
        .track_x (track_x), .track_y (track_y), .track_camera (track_camera),
        .track_slot (track_slot), .track_live (track_live), .track_last (track_last)
    );

    row_merge merge (
        .clk (clk), .rst (rst),
        .start (tracks_start), .count (tracks_count), .done (merge_done), .used (merge_used),
        .engine_status_valid (engine_status_valid), .engine_status_code (engine_status_code),
        .proj_valid (proj_valid), .proj_ready (proj_ready), .proj_data (proj_data),
        .proj_last (proj_last), .proj_track_last (proj_track_last),
        .proj_status_valid (proj_status_valid), .proj_status_rejected (proj_status_rejected),
        .row_valid (qr_row_valid), .row_ready (qr_row_ready), .row_data (qr_row_data),
        .row_last (qr_row_last),
        .track_rejected (track_rejected)
    );

    // QR array
    wire        qr_frame_start, qr_idle, qr_rows_done, qr_sat, qr_row_error;
    wire [23:0] unused_second_form;

    qr_array qr (
        .clk (clk), .rst (rst),
        .frame_start (qr_frame_start), .idle (qr_idle),
        .row_valid (qr_row_valid), .row_ready (qr_row_ready), .row_data (qr_row_data),
        .row_last (qr_row_last), .rows_done (qr_rows_done),
        .factor_ready (factor_ready), .factor_read (factor_read), .factor_row (factor_row),
        .factor_col (factor_col), .factor_data (factor_data),
        .sat_flag (qr_sat), .second_form_count (unused_second_form),
        .row_error (qr_row_error)
    );

    // Frame sequencer
    wire         running;
    wire         snapshot_start;
    wire  [7:0]  snapshot_frame;
    wire  [47:0] snapshot_time;
    wire         state_valid, state_ready, state_last;
    wire  [35:0] state_data;
    wire         batch_missed, late_applied, update_rejected;
    wire         correction_taken = dx_valid && dx_ready;

    assign events_enable = running;

    frame_sequencer #(.LATE_CYCLES (LATE_CYCLES)) sequencer (
        .clk (clk), .rst (rst),
        .frame_event (frame_event), .frame_id (frame_id), .frame_time (frame_time),
        .frame_pixel_weight (frame_pixel_weight), .frame_update_dmin (frame_update_dmin),
        .frame_waiting (frame_waiting), .running (running),
        .imu_init_valid (imu_init_valid), .imu_init_ready (imu_init_ready),
        .imu_init_data (imu_init_data),
        .imu_held_valid (imu_held_valid), .imu_held_release (imu_held_release),
        .imu_pending_valid (imu_pending_valid),
        .imu_augment_valid (imu_augment_valid), .imu_augment_ready (imu_augment_ready),
        .imu_augment_slot (imu_augment_slot),
        .imu_clone_read (imu_clone_read), .imu_clone_ready (imu_clone_ready),
        .imu_clone_addr (imu_clone_addr), .imu_clone_data (imu_clone_data),
        .imu_busy (imu_busy), .imu_state_hold (imu_state_hold), .imu_live_slots (imu_live_slots),
        .imu_late_update (imu_late_update), .correction_taken (correction_taken),
        .cov_cmd_valid (cov_cmd_valid), .cov_cmd_ready (cov_cmd_ready), .cov_cmd_op (cov_cmd_op),
        .cov_cmd_slot (cov_cmd_slot), .cov_cmd_anchor (cov_cmd_anchor),
        .cov_cmd_first (cov_cmd_first), .cov_done (cov_done),
        .cov_init_valid (cov_init_valid), .cov_init_ready (cov_init_ready),
        .cov_init_data (cov_init_data),
        .cov_update_rejected (cov_update_rejected), .cov_update_dmin (update_dmin),
        .cov_snap_request (snap_request),
        .live_first (live_first), .live_count (live_count),
        .free_valid (free_valid), .free_ready (free_ready), .free_frame (free_frame),
        .buffer_full (buffer_full), .head_buffer (head_buffer), .buffer_frame (buffer_frame),
        .buffer_tracks (buffer_tracks), .buffer_release (buffer_release),
        .batch_valid (batch_valid), .batch_ready (batch_ready), .batch_header (batch_header),
        .batch_frame (batch_frame), .batch_cut (batch_cut),
        .engine_clone_valid (engine_clone_valid), .engine_clone_ready (engine_clone_ready),
        .engine_clone_data (engine_clone_data), .engine_clone_last (engine_clone_last),
        .pixel_weight (pixel_weight), .anchor_slot (anchor_slot),
        .tracks_start (tracks_start), .tracks_buffer (tracks_buffer), .tracks_count (tracks_count),
        .feeder_done (feeder_done), .merge_done (merge_done), .merge_used (merge_used),
        .slot_frames (slot_frames), .slot_live (slot_live),
        .qr_frame_start (qr_frame_start), .qr_idle (qr_idle), .qr_rows_done (qr_rows_done),
        .snapshot_start (snapshot_start), .snapshot_frame (snapshot_frame),
        .snapshot_time (snapshot_time),
        .state_valid (state_valid), .state_ready (state_ready), .state_data (state_data),
        .state_last (state_last),
        .link_up (link_up_sync), .inertial_only (inertial_only), .last_frame (last_frame),
        .batch_missed (batch_missed), .late_applied (late_applied),
        .update_rejected (update_rejected)
    );

    // Frame announcement
    frame_announce announce (
        .clk (clk), .rst (rst),
        .report (report), .report_frame (report_frame), .report_mask (report_mask),
        .report_duplicates (report_duplicates), .report_times (report_times),
        .inertial_only (inertial_only), .last_frame (last_frame),
        .busy (announce_busy),
        .frame_valid (frame_valid), .frame_ready (frame_ready), .frame_data (frame_data),
        .frame_flush (frame_flush)
    );

    // Log records
    wire [15:0] unused_log_dropped;

    core_log log (
        .clk (clk), .rst (rst),
        .event_tap (event_taken), .event_data (event_data),
        .message_tap (message_tap), .message_data (message_data),
        .pose_tap (pose_valid && pose_ready), .pose_data (pose_data),
        .frame_tap (frame_valid && frame_ready), .frame_data (frame_data),
        .snapshot_start (snapshot_start), .snapshot_frame (snapshot_frame),
        .snapshot_time (snapshot_time),
        .state_valid (state_valid), .state_ready (state_ready), .state_data (state_data),
        .state_last (state_last),
        .cov_valid (snap_valid), .cov_ready (snap_ready), .cov_data (snap_data),
        .cov_last (snap_last),
        .record_valid (record_valid), .record_ready (record_ready), .record_data (record_data),
        .record_flush (record_flush),
        .dropped (unused_log_dropped)
    );

    // Status, every bit from a flop because the control domain takes each one
    // through a two-flop synchronizer. Saturation is sticky until the core
    // reset. A row of the wrong length in the array is reported the same way,
    // because the factor of that frame cannot be trusted either.
    reg saturated;
    reg inertial_status;

    always @(posedge clk) begin
        if (rst) begin
            saturated <= 1'b0;
            inertial_status <= 1'b1;
        end else begin
            if (imu_sat || cov_sat || qr_sat || qr_row_error || |engine_sat ||
                |(proj_status_valid & proj_status_sat))
                saturated <= 1'b1;
            inertial_status <= inertial_only;
        end
    end

    assign core_status = {running, saturated, inertial_status};

    // Counters 0x012C .. 0x0140
    wire [15:0] missed_gray, late_gray, rejected_gray, updates_rejected_gray;
    wire [63:0] unused_track_counts = track_count_gray[95:32];

    track_counter missed_counter (.clk (clk), .rst (rst), .event_in (batch_missed),
                                  .count_gray (missed_gray));
    track_counter late_counter (.clk (clk), .rst (rst), .event_in (late_applied),
                                .count_gray (late_gray));
    track_counter rejected_counter (.clk (clk), .rst (rst), .event_in (track_rejected),
                                    .count_gray (rejected_gray));
    track_counter update_counter (.clk (clk), .rst (rst), .event_in (update_rejected),
                                  .count_gray (updates_rejected_gray));

    assign core_count_gray = {track_count_gray[31:16], updates_rejected_gray, rejected_gray,
                              late_gray, missed_gray, track_count_gray[15:0]};

endmodule
