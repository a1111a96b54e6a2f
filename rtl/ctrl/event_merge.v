// Merge of IMU samples, frame events and frame reports into the ctrl-to-core
// FIFO in timestamp order. Each source has a one-record holding register. An
// event stamped after the start of the SPI burst in progress waits until that
// burst's sample has been queued, because the sample is stamped at data-ready
// but only complete about 14.5 us later.
module event_merge (
    input              clk,
    input              rst,

    input              sample_valid,
    input      [47:0]  sample_stamp,
    input      [111:0] sample_data,
    input              sample_missed,
    input              burst_busy,
    input      [47:0]  burst_stamp,

    input              frame_valid,
    input      [7:0]   frame_id,
    input      [47:0]  frame_stamp,
    input      [35:0]  pixel_weight,
    input      [35:0]  update_dmin,

    input              report_valid,
    input      [7:0]   report_id,
    input      [3:0]   report_mask,
    input      [3:0]   report_duplicates,
    input      [47:0]  report_stamp,
    input      [191:0] report_times,

    output             event_valid,
    input              event_ready,
    output reg [35:0]  event_data,
    input              event_flush,

    output reg [15:0]  sample_count,
    output reg [2:0]   dropped
);

    localparam KIND_SAMPLE = 3'd1;
    localparam KIND_FRAME  = 3'd2;
    localparam KIND_REPORT = 3'd3;

    // holding registers
    reg         sample_held;
    reg [47:0]  held_sample_stamp;
    reg [111:0] held_sample_data;
    reg         held_sample_missed;
    reg [15:0]  held_sample_count;

    reg         frame_held;
    reg [7:0]   held_frame_id;
    reg [47:0]  held_frame_stamp;
    reg [35:0]  held_pixel_weight;
    reg [35:0]  held_update_dmin;

    reg         report_held;
    reg [7:0]   held_report_id;
    reg [3:0]   held_report_mask;
    reg [3:0]   held_report_duplicates;
    reg [47:0]  held_report_stamp;
    reg [191:0] held_report_times;

    // order
    wire frame_free  = !(burst_busy && burst_stamp <= held_frame_stamp);
    wire report_free = !(burst_busy && burst_stamp <= held_report_stamp);

    wire pick_sample = sample_held &&
                       (!frame_held  || held_sample_stamp <= held_frame_stamp) &&
                       (!report_held || held_sample_stamp <= held_report_stamp);
    wire pick_report = report_held && report_free &&
                       (!sample_held || held_report_stamp < held_sample_stamp) &&
                       (!frame_held  || held_report_stamp <= held_frame_stamp);
    wire pick_frame  = frame_held && frame_free &&
                       (!sample_held || held_frame_stamp < held_sample_stamp) &&
                       (!report_held || held_frame_stamp < held_report_stamp);

    // writer
    reg  [2:0] kind;
    reg  [3:0] word_index;
    reg  [3:0] word_final;
    reg        writing;

    wire word_taken = event_valid && event_ready;
    wire start      = !writing && !event_flush && (pick_sample || pick_report || pick_frame);
    wire [2:0] start_kind = pick_sample ? KIND_SAMPLE : pick_report ? KIND_REPORT : KIND_FRAME;
    wire done       = word_taken && word_index == word_final;

    assign event_valid = writing;

    always @* begin
        event_data = 36'd0;
        case (kind)
            KIND_SAMPLE:
                case (word_index)
                    4'd0: event_data = {1'b1, KIND_SAMPLE, held_sample_stamp[47:32], held_sample_count};
                    4'd1: event_data = {4'd0, held_sample_stamp[31:0]};
                    4'd2: event_data = {4'd0, held_sample_data[111:80]};
                    4'd3: event_data = {4'd0, held_sample_data[79:48]};
                    4'd4: event_data = {4'd0, held_sample_data[47:16]};
                    default: event_data = {4'd0, held_sample_data[15:0], 15'd0, held_sample_missed};
                endcase
            KIND_FRAME:
                case (word_index)
                    4'd0: event_data = {1'b1, KIND_FRAME, held_frame_stamp[47:32], held_frame_id, 8'd0};
                    4'd1: event_data = {4'd0, held_frame_stamp[31:0]};
                    4'd2: event_data = {32'd0, held_pixel_weight[35:32]};
                    4'd3: event_data = {4'd0, held_pixel_weight[31:0]};
                    4'd4: event_data = {32'd0, held_update_dmin[35:32]};
                    default: event_data = {4'd0, held_update_dmin[31:0]};
                endcase
            default:
                case (word_index)
                    4'd0: event_data = {1'b1, KIND_REPORT, held_report_stamp[47:32], held_report_id,
                                  held_report_mask, held_report_duplicates};
                    4'd1: event_data = {4'd0, held_report_stamp[31:0]};
                    4'd2: event_data = {20'd0, held_report_times[47:32]};
                    4'd3: event_data = {4'd0, held_report_times[31:0]};
                    4'd4: event_data = {20'd0, held_report_times[95:80]};
                    4'd5: event_data = {4'd0, held_report_times[79:48]};
                    4'd6: event_data = {20'd0, held_report_times[143:128]};
                    4'd7: event_data = {4'd0, held_report_times[127:96]};
                    4'd8: event_data = {20'd0, held_report_times[191:176]};
                    default: event_data = {4'd0, held_report_times[175:144]};
                endcase
        endcase
    end

    wire       lost_sample = sample_valid && sample_held && !(done && kind == KIND_SAMPLE);
    wire       lost_frame  = frame_valid  && frame_held  && !(done && kind == KIND_FRAME);
    wire       lost_report = report_valid && report_held && !(done && kind == KIND_REPORT);
    wire [2:0] flushed     = {2'd0, sample_held} + {2'd0, frame_held} + {2'd0, report_held} +
                             {2'd0, sample_valid} + {2'd0, frame_valid} + {2'd0, report_valid};

    always @(posedge clk) begin
        if (rst) begin
            sample_held  <= 1'b0;
            frame_held   <= 1'b0;
            report_held  <= 1'b0;
            writing      <= 1'b0;
            sample_count <= 16'd0;
            dropped      <= 3'd0;
        end else if (event_flush) begin
            // core in reset, drop everything
            sample_held  <= 1'b0;
            frame_held   <= 1'b0;
            report_held  <= 1'b0;
            writing      <= 1'b0;
            dropped      <= flushed;
            if (sample_valid)
                sample_count <= sample_count + 16'd1;
        end else begin
            dropped <= {2'd0, lost_sample} + {2'd0, lost_frame} + {2'd0, lost_report};

            if (start) begin
                writing    <= 1'b1;
                kind       <= start_kind;
                word_index <= 4'd0;
                word_final <= pick_sample ? 4'd5 : pick_report ? 4'd9 : 4'd5;
            end else if (done) begin
                writing <= 1'b0;
                case (kind)
                    KIND_SAMPLE: sample_held <= 1'b0;
                    KIND_FRAME:  frame_held  <= 1'b0;
                    default:     report_held <= 1'b0;
                endcase
            end else if (word_taken) begin
                word_index <= word_index + 4'd1;
            end

            if (sample_valid) begin
                sample_count <= sample_count + 16'd1;
                if (!sample_held || done && kind == KIND_SAMPLE) begin
                    sample_held        <= 1'b1;
                    held_sample_stamp  <= sample_stamp;
                    held_sample_data   <= sample_data;
                    held_sample_missed <= sample_missed;
                    held_sample_count  <= sample_count;
                end
            end

            if (frame_valid && (!frame_held || done && kind == KIND_FRAME)) begin
                frame_held        <= 1'b1;
                held_frame_id     <= frame_id;
                held_frame_stamp  <= frame_stamp;
                held_pixel_weight <= pixel_weight;
                held_update_dmin  <= update_dmin;
            end

            if (report_valid && (!report_held || done && kind == KIND_REPORT)) begin
                report_held            <= 1'b1;
                held_report_id         <= report_id;
                held_report_mask       <= report_mask;
                held_report_duplicates <= report_duplicates;
                held_report_stamp      <= report_stamp;
                held_report_times      <= report_times;
            end
        end
    end

endmodule
