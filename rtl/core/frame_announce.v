// Frame announcement (message 0x82) writer for the frame FIFO
module frame_announce (
    input              clk,
    input              rst,

    input              report,
    input      [7:0]   report_frame,
    input      [3:0]   report_mask,
    input      [3:0]   report_duplicates,
    input      [191:0] report_times,
    input              inertial_only,
    input      [7:0]   last_frame,

    output             busy,

    output             frame_valid,
    input              frame_ready,
    output     [35:0]  frame_data,
    input              frame_flush
);

    reg  [31:0] payload [0:6];
    reg         sending;
    reg  [2:0]  index;

    wire [47:0] time0 = report_times[47:0];
    wire [47:0] time1 = report_times[95:48];
    wire [47:0] time2 = report_times[143:96];
    wire [47:0] time3 = report_times[191:144];
    wire [7:0]  status = {3'd0, inertial_only, report_duplicates};

    assign busy = sending;
    assign frame_valid = sending && !frame_flush;
    assign frame_data = (index == 3'd0) ? {1'b1, 1'b0, 2'd0, 8'h82, 8'h00, 16'd28}
                                        : {1'b0, index == 3'd7, 2'd0, payload[index - 3'd1]};

    always @(posedge clk) begin
        if (rst) begin
            sending <= 1'b0;
            index   <= 3'd0;
        end else if (frame_flush) begin
            // the FIFO drops the partial message, and so do we
            sending <= 1'b0;
            index   <= 3'd0;
        end else if (sending) begin
            if (frame_ready) begin
                index <= index + 3'd1;
                if (index == 3'd7)
                    sending <= 1'b0;
            end
        end else if (report) begin
            sending <= 1'b1;
            index   <= 3'd0;
        end
    end

    // payload, four bytes a word, strobe times big-endian
    always @(posedge clk) begin
        if (report && !sending) begin
            payload[0] <= {report_frame, 4'd0, report_mask, status, last_frame};
            payload[1] <= time0[47:16];
            payload[2] <= {time0[15:0], time1[47:32]};
            payload[3] <= time1[31:0];
            payload[4] <= time2[47:16];
            payload[5] <= {time2[15:0], time3[47:32]};
            payload[6] <= time3[31:0];
        end
    end

endmodule
