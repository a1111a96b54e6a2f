// Merges the projected rows of the two engine paths into the QR array in batch track order.
// Track t comes from path t mod 2. The engine status says whether the track
// makes rows at all, and the projection status closes the track, so the fold
// sees the rows of track 0, then track 1 and so on, whatever the timing.
module row_merge (
    input              clk,
    input              rst,

    input              start,
    input      [6:0]   count,
    output reg         done,
    output reg         used,

    input      [1:0]   engine_status_valid,
    input      [5:0]   engine_status_code,

    input      [1:0]   proj_valid,
    output     [1:0]   proj_ready,
    input      [71:0]  proj_data,
    input      [1:0]   proj_last,
    input      [1:0]   proj_track_last,
    input      [1:0]   proj_status_valid,
    input      [1:0]   proj_status_rejected,

    output             row_valid,
    input              row_ready,
    output     [35:0]  row_data,
    output             row_last,

    output reg         track_rejected
);

    localparam [1:0] M_IDLE = 2'd0, M_ENGINE = 2'd1, M_ROWS = 2'd2, M_STATUS = 2'd3;

    reg  [1:0] state;
    reg  [6:0] tracks;
    reg  [6:0] track;
    wire       path = track[0];

    // status queues, four deep for each path
    reg  [2:0] engine_code [0:7];
    reg  [1:0] engine_head [0:1];
    reg  [1:0] engine_tail [0:1];
    reg  [2:0] engine_fill [0:1];
    reg  [3:0] proj_flag;
    reg  [3:0] proj_flag_1;
    reg  [1:0] proj_head [0:1];
    reg  [1:0] proj_tail [0:1];
    reg  [2:0] proj_fill [0:1];

    wire       engine_present = engine_fill[path] != 3'd0;
    wire [2:0] engine_front = engine_code[{path, engine_head[path]}];
    wire       proj_present = proj_fill[path] != 3'd0;
    wire       proj_front = path ? proj_flag_1[proj_head[1]] : proj_flag[proj_head[0]];

    wire engine_pop = state == M_ENGINE && engine_present;
    wire proj_pop = (state == M_ROWS || state == M_STATUS) && proj_present;

    // row stream from the current path; a waiting status means the track had
    // no rows, and the next row on that path already belongs to a later track
    wire forwarding = state == M_ROWS && !proj_present;
    assign row_valid = forwarding && (path ? proj_valid[1] : proj_valid[0]);
    assign row_data = path ? proj_data[71:36] : proj_data[35:0];
    assign row_last = path ? proj_last[1] : proj_last[0];
    assign proj_ready = forwarding ? {path && row_ready, !path && row_ready} : 2'b00;

    wire word_taken = row_valid && row_ready;
    wire track_end = word_taken && row_last && (path ? proj_track_last[1] : proj_track_last[0]);

    integer p;

    always @(posedge clk) begin
        if (rst) begin
            for (p = 0; p < 2; p = p + 1) begin
                engine_head[p] <= 2'd0;
                engine_tail[p] <= 2'd0;
                engine_fill[p] <= 3'd0;
                proj_head[p] <= 2'd0;
                proj_tail[p] <= 2'd0;
                proj_fill[p] <= 3'd0;
            end
        end else begin
            for (p = 0; p < 2; p = p + 1) begin
                if (engine_status_valid[p]) begin
                    engine_code[{p[0], engine_tail[p]}] <= engine_status_code[3 * p +: 3];
                    engine_tail[p] <= engine_tail[p] + 2'd1;
                end
                if (engine_pop && path == p[0])
                    engine_head[p] <= engine_head[p] + 2'd1;
                engine_fill[p] <= engine_fill[p] + {2'd0, engine_status_valid[p]}
                                  - {2'd0, engine_pop && path == p[0]};

                if (proj_status_valid[p])
                    proj_tail[p] <= proj_tail[p] + 2'd1;
                if (proj_pop && path == p[0])
                    proj_head[p] <= proj_head[p] + 2'd1;
                proj_fill[p] <= proj_fill[p] + {2'd0, proj_status_valid[p]}
                                - {2'd0, proj_pop && path == p[0]};
            end
        end
        if (proj_status_valid[0])
            proj_flag[proj_tail[0]] <= proj_status_rejected[0];
        if (proj_status_valid[1])
            proj_flag_1[proj_tail[1]] <= proj_status_rejected[1];
    end

    always @(posedge clk) begin
        track_rejected <= 1'b0;
        if (rst) begin
            state <= M_IDLE;
            done  <= 1'b0;
            used  <= 1'b0;
        end else begin
            case (state)
                M_IDLE:
                    if (start) begin
                        tracks <= count;
                        track  <= 7'd0;
                        used   <= 1'b0;
                        done   <= count == 7'd0;
                        if (count != 7'd0)
                            state <= M_ENGINE;
                    end

                // a rejected track makes no rows and no projection status
                M_ENGINE:
                    if (engine_present) begin
                        if (engine_front == 3'd0) begin
                            used  <= 1'b1;
                            state <= M_ROWS;
                        end else begin
                            track <= track + 7'd1;
                            if (track + 7'd1 == tracks) begin
                                state <= M_IDLE;
                                done  <= 1'b1;
                            end
                        end
                    end

                // a status before any row closes a track without output rows
                M_ROWS:
                    if (proj_present || track_end) begin
                        if (proj_present) begin
                            track_rejected <= proj_front;
                            track <= track + 7'd1;
                            if (track + 7'd1 == tracks) begin
                                state <= M_IDLE;
                                done  <= 1'b1;
                            end else begin
                                state <= M_ENGINE;
                            end
                        end else begin
                            state <= M_STATUS;
                        end
                    end

                M_STATUS:
                    if (proj_present) begin
                        track_rejected <= proj_front;
                        track <= track + 7'd1;
                        if (track + 7'd1 == tracks) begin
                            state <= M_IDLE;
                            done  <= 1'b1;
                        end else begin
                            state <= M_ENGINE;
                        end
                    end

                default: state <= M_IDLE;
            endcase
        end
    end

endmodule
