// Reads the finished tracks of one buffer and hands them to the two track engines.
// Track t goes to engine t mod 2, one observation a beat, with its frame id
// translated to the clone slot that holds that frame. An observation of a
// frame that has no live clone goes out with track_live low.
module track_feeder (
    input              clk,
    input              rst,

    input              start,
    input              buffer,
    input      [6:0]   count,
    output reg         done,

    input      [127:0] slot_frames,
    input      [15:0]  slot_live,

    output reg         read_enable,
    output             read_buffer,
    output     [6:0]   read_track,
    output     [3:0]   read_index,
    input              read_valid,
    input      [71:0]  read_data,

    output     [1:0]   track_valid,
    input      [1:0]   track_ready,
    output reg [23:0]  track_x,
    output reg [23:0]  track_y,
    output reg [1:0]   track_camera,
    output reg [3:0]   track_slot,
    output reg         track_live,
    output reg         track_last
);

    localparam [1:0] F_IDLE = 2'd0, F_READ = 2'd1, F_WAIT = 2'd2, F_OFFER = 2'd3;

    reg  [1:0] state;
    reg        active_buffer;
    reg  [6:0] tracks;
    reg  [6:0] track;
    reg  [3:0] index;
    reg  [4:0] length;

    assign read_buffer = active_buffer;
    assign read_track = track;
    assign read_index = index;
    assign track_valid = (state == F_OFFER) ? {track[0], !track[0]} : 2'b00;

    wire       unused_read_bits = ^{read_data[37:36], read_data[6:0]};

    // frame id to clone slot
    wire [7:0] frame = read_data[47:40];
    reg [15:0] match;
    reg  [3:0] match_slot;
    integer s;

    always @(*) begin
        match_slot = 4'd0;
        for (s = 0; s < 16; s = s + 1) begin
            match[s] = slot_live[s] && slot_frames[8 * s +: 8] == frame;
            if (match[s])
                match_slot = s[3:0];
        end
    end

    wire [4:0] read_length = (read_data[11:7] == 5'd0) ? 5'd1 : read_data[11:7];
    wire [4:0] track_length = (index == 4'd0) ? read_length : length;
    wire       taken = track[0] ? track_ready[1] : track_ready[0];

    always @(posedge clk) begin
        read_enable <= 1'b0;
        if (rst) begin
            state <= F_IDLE;
            done  <= 1'b0;
        end else begin
            case (state)
                F_IDLE:
                    if (start) begin
                        active_buffer <= buffer;
                        tracks <= count;
                        track  <= 7'd0;
                        index  <= 4'd0;
                        done   <= count == 7'd0;
                        if (count != 7'd0) begin
                            state <= F_READ;
                            read_enable <= 1'b1;
                        end
                    end

                F_READ:
                    state <= F_WAIT;

                F_WAIT:
                    if (read_valid) begin
                        if (index == 4'd0)
                            length <= read_length;
                        track_x      <= read_data[71:48];
                        track_camera <= read_data[39:38];
                        track_y      <= read_data[35:12];
                        track_slot   <= match_slot;
                        track_live   <= |match;
                        track_last   <= {1'b0, index} + 5'd1 >= track_length;
                        state <= F_OFFER;
                    end

                F_OFFER:
                    if (taken) begin
                        if (track_last) begin
                            index <= 4'd0;
                            track <= track + 7'd1;
                            if (track + 7'd1 == tracks) begin
                                state <= F_IDLE;
                                done  <= 1'b1;
                            end else begin
                                state <= F_READ;
                                read_enable <= 1'b1;
                            end
                        end else begin
                            index <= index + 4'd1;
                            state <= F_READ;
                            read_enable <= 1'b1;
                        end
                    end

                default: state <= F_IDLE;
            endcase

            if (start && state == F_IDLE && count != 7'd0)
                done <= 1'b0;
        end
    end

endmodule
