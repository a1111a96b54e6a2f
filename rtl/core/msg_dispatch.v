// Dispatcher of received host messages in the core domain. It reads checked
// messages from the rx-to-core FIFO, drops any word outside a message, and
// hands observations to the track store, batches to the frame sequencer and
// register requests to the control domain. A register request is carried by
// a four-phase handshake whose acknowledge brings the response back, and the
// response is queued for the transmitter before the request is released.
module msg_dispatch (
    input              clk,
    input              rst,

    // rx-to-core FIFO
    input              rx_valid,
    output reg         rx_ready,
    input      [35:0]  rx_data,
    input              rx_flush,

    // observation stream
    output reg         obs_valid,
    input              obs_ready,
    output reg [15:0]  obs_slot,
    output reg [4:0]   obs_generation,
    output reg [7:0]   obs_frame,
    output reg [7:0]   obs_camera,
    output reg [23:0]  obs_x,
    output reg [23:0]  obs_y,

    // batch stream
    output reg         batch_valid,
    input              batch_ready,
    output reg         batch_header,
    output reg [7:0]   batch_frame,
    output reg [7:0]   batch_count,
    output reg [15:0]  batch_slot,
    output reg [4:0]   batch_generation,
    output reg         batch_last,
    output reg         batch_cut,

    // register handshake with the control domain
    output reg         reg_req,
    output reg [7:0]   reg_tag,
    output reg [7:0]   reg_operation,
    output reg [15:0]  reg_address,
    output reg [31:0]  reg_wdata,
    input              reg_ack,
    input      [7:0]   reg_rsp_tag,
    input      [7:0]   reg_rsp_status,
    input      [15:0]  reg_rsp_address,
    input      [31:0]  reg_rsp_data,

    // core-to-tx response FIFO
    output reg         rsp_valid,
    input              rsp_ready,
    output reg [35:0]  rsp_data,
    input              rsp_flush,

    output     [31:0]  count_gray
);

    localparam KIND_OBSERVATION = 2'd1;
    localparam KIND_BATCH       = 2'd2;
    localparam KIND_REGISTER    = 2'd3;

    localparam S_IDLE        = 4'd0;
    localparam S_OBSERVATION = 4'd1;
    localparam S_OBS_SEND    = 4'd2;
    localparam S_BATCH_END   = 4'd3;
    localparam S_BATCH_ENTRY = 4'd4;
    localparam S_BATCH_CUT   = 4'd5;
    localparam S_REGISTER    = 4'd6;
    localparam S_ACK_CLEAR   = 4'd7;
    localparam S_ACK_WAIT    = 4'd8;
    localparam S_RESPONSE    = 4'd9;
    localparam S_RELEASE     = 4'd10;

    reg  [3:0] state;
    reg  [1:0] word_index;
    reg        in_fragment;

    wire ack;

    sync_bit ack_sync (
        .clk      (clk),
        .data_in  (reg_ack),
        .data_out (ack)
    );

    wire        word_in    = rx_valid && rx_ready;
    wire        word_start = rx_data[35];
    wire        word_last  = rx_data[34];
    wire [1:0]  word_kind  = rx_data[33:32];
    wire [31:0] word_data  = rx_data[31:0];

    // A message begins only at a start word. Anything else seen while idle,
    // or a start word cutting into a message, is a fragment left by a flush.
    wire fragment_word = word_in && state == S_IDLE && !word_start;
    wire fragment_cut  = word_in && word_start && (state == S_OBSERVATION || state == S_REGISTER);
    wire batch_break   = state == S_BATCH_ENTRY && (rx_flush || rx_valid && rx_data[35]);

    always @* begin
        case (state)
            S_IDLE, S_OBSERVATION, S_REGISTER: rx_ready = !rst;
            S_BATCH_ENTRY:                     rx_ready = !rst && (batch_ready || !batch_valid) && !rx_data[35];
            default:                           rx_ready = 1'b0;
        endcase
    end

    // start of a message
    task begin_message;
        begin
            word_index <= 2'd1;
            case (word_kind)
                KIND_OBSERVATION: begin
                    obs_slot       <= word_data[31:16];
                    obs_generation <= word_data[12:8];
                    obs_frame      <= word_data[7:0];
                    state          <= word_last ? S_IDLE : S_OBSERVATION;
                end
                KIND_BATCH: begin
                    batch_valid      <= 1'b1;
                    batch_header     <= 1'b1;
                    batch_frame      <= word_data[31:24];
                    batch_count      <= word_data[23:16];
                    batch_slot       <= 16'd0;
                    batch_generation <= 5'd0;
                    batch_last       <= word_last;
                    batch_cut        <= 1'b0;
                    state            <= word_last ? S_BATCH_END : S_BATCH_ENTRY;
                end
                KIND_REGISTER: begin
                    reg_tag       <= word_data[31:24];
                    reg_operation <= word_data[23:16];
                    reg_address   <= word_data[15:0];
                    state         <= word_last ? S_IDLE : S_REGISTER;
                end
                default:
                    state <= S_IDLE;
            endcase
        end
    endtask

    always @(posedge clk) begin
        if (rst) begin
            state       <= S_IDLE;
            obs_valid   <= 1'b0;
            batch_valid <= 1'b0;
            reg_req     <= 1'b0;
            rsp_valid   <= 1'b0;
            in_fragment <= 1'b0;
        end else begin
            if (word_in)
                in_fragment <= fragment_word;

            case (state)
                S_IDLE:
                    if (word_in && word_start)
                        begin_message;

                S_OBSERVATION:
                    if (rx_flush) begin
                        state <= S_IDLE;
                    end else if (word_in && word_start) begin
                        begin_message;
                    end else if (word_in) begin
                        word_index <= word_index + 2'd1;
                        if (word_index == 2'd1) begin
                            obs_camera <= word_data[31:24];
                            obs_x      <= word_data[23:0];
                            if (word_last)
                                state <= S_IDLE;
                        end else begin
                            obs_y <= word_data[31:8];
                            if (word_last) begin
                                obs_valid <= 1'b1;
                                state     <= S_OBS_SEND;
                            end else begin
                                state <= S_IDLE;
                            end
                        end
                    end

                S_OBS_SEND:
                    if (obs_ready) begin
                        obs_valid <= 1'b0;
                        state     <= S_IDLE;
                    end

                S_BATCH_END:
                    if (batch_ready) begin
                        batch_valid <= 1'b0;
                        state       <= S_IDLE;
                    end

                S_BATCH_ENTRY:
                    if (batch_break) begin
                        if (batch_ready)
                            batch_valid <= 1'b0;
                        state <= S_BATCH_CUT;
                    end else if (word_in) begin
                        batch_valid      <= 1'b1;
                        batch_header     <= 1'b0;
                        batch_slot       <= word_data[31:16];
                        batch_generation <= word_data[12:8];
                        batch_last       <= word_last;
                        if (word_last)
                            state <= S_BATCH_END;
                    end else if (batch_ready) begin
                        batch_valid <= 1'b0;
                    end

                // close the record so that the sequencer drops the batch
                S_BATCH_CUT:
                    if (batch_ready || !batch_valid) begin
                        batch_valid      <= 1'b1;
                        batch_header     <= 1'b0;
                        batch_slot       <= 16'd0;
                        batch_generation <= 5'd0;
                        batch_last       <= 1'b1;
                        batch_cut        <= 1'b1;
                        state            <= S_BATCH_END;
                    end

                S_REGISTER:
                    if (rx_flush) begin
                        state <= S_IDLE;
                    end else if (word_in && word_start) begin
                        begin_message;
                    end else if (word_in) begin
                        reg_wdata <= word_data;
                        state     <= word_last ? S_ACK_CLEAR : S_IDLE;
                    end

                S_ACK_CLEAR:
                    if (!ack) begin
                        reg_req <= 1'b1;
                        state   <= S_ACK_WAIT;
                    end

                S_ACK_WAIT:
                    if (ack) begin
                        rsp_valid       <= 1'b1;
                        rsp_data        <= {4'b1000, 8'h83, 8'h00, 16'd8};
                        word_index      <= 2'd0;
                        state           <= S_RESPONSE;
                    end

                S_RESPONSE:
                    if (rsp_flush) begin
                        // The transmitter is in reset and the response is lost
                        // with its FIFO. The host recovers it by repeating the tag.
                        rsp_valid <= 1'b0;
                        reg_req   <= 1'b0;
                        state     <= S_RELEASE;
                    end else if (rsp_ready) begin
                        word_index <= word_index + 2'd1;
                        case (word_index)
                            2'd0: rsp_data <= {4'b0000, reg_rsp_tag, reg_rsp_status, reg_rsp_address};
                            2'd1: rsp_data <= {4'b0100, reg_rsp_data};
                            default: begin
                                rsp_valid <= 1'b0;
                                reg_req   <= 1'b0;
                                state     <= S_RELEASE;
                            end
                        endcase
                    end

                S_RELEASE:
                    if (!ack)
                        state <= S_IDLE;

                default:
                    state <= S_IDLE;
            endcase
        end
    end

    // counters
    gray_counter #(.WIDTH(16)) fragment_counter (
        .clk        (clk),
        .rst        (rst),
        .increment  (fragment_word && !in_fragment || fragment_cut ||
                     rx_flush && (state == S_OBSERVATION || state == S_REGISTER)),
        .count_gray (count_gray[15:0])
    );

    gray_counter #(.WIDTH(16)) cut_counter (
        .clk        (clk),
        .rst        (rst),
        .increment  (state == S_BATCH_ENTRY && batch_break),
        .count_gray (count_gray[31:16])
    );

endmodule
