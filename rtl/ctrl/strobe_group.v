// Camera strobe stamping and frame grouping. The first strobe after a quiet
// window opens a frame and stamps it, other cameras inside the window join
// it, and a second strobe of one camera inside the window is only counted.
// When the window closes the frame's report (mask and strobe times) is issued.
module strobe_group (
    input              clk,
    input              rst,
    input      [47:0]  timestamp,
    input      [31:0]  window,
    input      [3:0]   cam_strobe,

    output reg         frame_valid,
    output reg [7:0]   frame_id,
    output reg [47:0]  frame_stamp,

    output reg         report_valid,
    output reg [7:0]   report_id,
    output reg [3:0]   report_mask,
    output reg [3:0]   report_duplicates,
    output reg [47:0]  report_stamp,
    output reg [191:0] report_times,

    output reg [2:0]   duplicates
);

    wire [3:0] strobe;
    reg  [3:0] strobe_last;

    sync_bit #(.WIDTH(4)) strobe_sync (
        .clk      (clk),
        .data_in  (cam_strobe),
        .data_out (strobe)
    );

    always @(posedge clk)
        strobe_last <= strobe;

    wire [3:0] edges = strobe & ~strobe_last;

    reg         open;
    reg [31:0]  elapsed;
    reg [7:0]   next_id;
    reg [3:0]   mask;
    reg [3:0]   frame_duplicates;
    reg [191:0] times;

    wire in_window  = open && elapsed < window;
    wire closing    = open && !in_window;
    wire [3:0] repeated = in_window ? edges & mask : 4'd0;
    wire [2:0] repeated_count = {2'd0, repeated[0]} + {2'd0, repeated[1]} + {2'd0, repeated[2]} + {2'd0, repeated[3]};
    wire [4:0] duplicates_sum = {1'b0, frame_duplicates} + {2'd0, repeated_count};

    integer k;

    always @(posedge clk) begin
        if (rst) begin
            open         <= 1'b0;
            next_id      <= 8'd0;
            frame_valid  <= 1'b0;
            report_valid <= 1'b0;
            duplicates   <= 3'd0;
        end else begin
            frame_valid  <= 1'b0;
            report_valid <= 1'b0;
            duplicates   <= repeated_count;

            if (open && !closing)
                elapsed <= elapsed + 32'd1;

            // window closed, report the frame
            if (closing) begin
                open              <= 1'b0;
                report_valid      <= 1'b1;
                report_id         <= frame_id;
                report_mask       <= mask;
                report_duplicates <= frame_duplicates;
                report_stamp      <= timestamp;
                report_times      <= times;
            end

            if (in_window) begin
                mask             <= mask | edges;
                frame_duplicates <= duplicates_sum[4] ? 4'hF : duplicates_sum[3:0];
                for (k = 0; k < 4; k = k + 1)
                    if (edges[k] && !mask[k])
                        times[48*k +: 48] <= timestamp;
            end else if (edges != 4'd0) begin
                // first strobe of a new frame
                open             <= 1'b1;
                elapsed          <= 32'd1;
                mask             <= edges;
                frame_duplicates <= 4'd0;
                frame_valid      <= 1'b1;
                frame_id         <= next_id;
                frame_stamp      <= timestamp;
                next_id          <= next_id + 8'd1;
                for (k = 0; k < 4; k = k + 1)
                    times[48*k +: 48] <= edges[k] ? timestamp : 48'd0;
            end
        end
    end

endmodule
