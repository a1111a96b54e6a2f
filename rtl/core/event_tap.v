// Field capture of frame events and frame reports on the core's event stream
module event_tap (
    input              clk,
    input              rst,
    input              flush,

    input              take,
    input      [35:0]  data,

    output reg         frame_event,
    output reg [7:0]   frame_id,
    output reg [47:0]  frame_time,
    output reg [35:0]  frame_pixel_weight,
    output reg [35:0]  frame_update_dmin,

    output reg         report,
    output reg [7:0]   report_frame,
    output reg [3:0]   report_mask,
    output reg [3:0]   report_duplicates,
    output reg [191:0] report_times
);

    localparam [2:0] KIND_SAMPLE = 3'd1, KIND_FRAME = 3'd2, KIND_REPORT = 3'd3;

    reg  [2:0]  kind;
    reg  [3:0]  index;
    reg         in_record;
    reg         sample_seen;
    reg  [15:0] stamp_high;
    reg  [15:0] first_fields;


    always @(posedge clk) begin
        frame_event <= 1'b0;
        report      <= 1'b0;

        if (rst || flush) begin
            in_record <= 1'b0;
            index     <= 4'd0;
            kind      <= 3'd0;
            if (rst)
                sample_seen <= 1'b0;
        end else if (take) begin
            if (data[35]) begin
                in_record    <= 1'b1;
                kind         <= data[34:32];
                index        <= 4'd1;
                stamp_high   <= data[31:16];
                first_fields <= data[15:0];
                if (data[34:32] == KIND_SAMPLE)
                    sample_seen <= 1'b1;
            end else if (in_record) begin
                index <= index + 4'd1;

                // frame event words 1 to 5
                if (kind == KIND_FRAME) begin
                    case (index)
                        4'd1: begin
                            frame_time <= {stamp_high, data[31:0]};
                            frame_id   <= first_fields[15:8];
                        end
                        4'd2: frame_pixel_weight[35:32] <= data[3:0];
                        4'd3: frame_pixel_weight[31:0]  <= data[31:0];
                        4'd4: frame_update_dmin[35:32]  <= data[3:0];
                        4'd5: begin
                            frame_update_dmin[31:0] <= data[31:0];
                            in_record <= 1'b0;
                            // imu_prop drops a frame event that comes before
                            // the first sample after init, and so do we
                            frame_event <= sample_seen;
                        end
                        default: ;
                    endcase
                end

                // frame report words 1 to 9
                if (kind == KIND_REPORT) begin
                    case (index)
                        4'd1: begin
                            report_frame      <= first_fields[15:8];
                            report_mask       <= first_fields[7:4];
                            report_duplicates <= first_fields[3:0];
                        end
                        4'd2: report_times[47:32]   <= data[15:0];
                        4'd3: report_times[31:0]    <= data[31:0];
                        4'd4: report_times[95:80]   <= data[15:0];
                        4'd5: report_times[79:48]   <= data[31:0];
                        4'd6: report_times[143:128] <= data[15:0];
                        4'd7: report_times[127:96]  <= data[31:0];
                        4'd8: report_times[191:176] <= data[15:0];
                        4'd9: report_times[175:144] <= data[31:0];
                        default: ;
                    endcase
                    if (index == 4'd9) begin
                        in_record <= 1'b0;
                        report    <= 1'b1;
                    end
                end

                if (kind == KIND_SAMPLE && index == 4'd5)
                    in_record <= 1'b0;
            end
        end
    end

endmodule
