// Host link transmitter. At every frame boundary the arbiter takes the
// highest-priority source whose FIFO shows a message header, and the framer
// sends sync, header, payload and CRC one byte a cycle with the idle byte in
// between. A source that runs dry or flushes in mid-message gets its frame
// finished with zero bytes and the inverted CRC, so the host drops it.
module link_tx #(
    parameter SOURCES    = 4,
    parameter MAX_LENGTH = 500
) (
    input                       clk,
    input                       rst,

    input      [SOURCES-1:0]    src_valid,
    output reg [SOURCES-1:0]    src_ready,
    input      [36*SOURCES-1:0] src_data,
    input      [SOURCES-1:0]    src_flush,

    output reg [7:0]            tx_byte,
    output     [31:0]           count_gray
);

    localparam IDLE_BYTE = 8'hC5;

    localparam S_IDLE        = 4'd0;
    localparam S_SYNC_FIRST  = 4'd1;
    localparam S_SYNC_SECOND = 4'd2;
    localparam S_TYPE        = 4'd3;
    localparam S_LENGTH_HIGH = 4'd4;
    localparam S_LENGTH_LOW  = 4'd5;
    localparam S_SEQUENCE    = 4'd6;
    localparam S_PAYLOAD     = 4'd7;
    localparam S_CRC         = 4'd8;
    localparam S_DISCARD     = 4'd9;

    reg  [3:0]  state;
    reg  [1:0]  select;
    reg  [7:0]  frame_type;
    reg  [15:0] length;
    reg  [15:0] remaining;
    reg  [7:0]  frame_sequence;
    reg  [31:0] crc;
    reg  [31:0] crc_tail;
    reg  [1:0]  crc_index;
    reg  [7:0]  frame_byte;
    reg         covered;
    reg  [23:0] held;
    reg  [1:0]  byte_index;
    reg         ended;
    reg         aborted;

    // head of each source
    wire [SOURCES-1:0] head_start;
    wire [SOURCES-1:0] head_last;

    genvar g;
    generate
        for (g = 0; g < SOURCES; g = g + 1) begin : head_gen
            assign head_start[g] = src_data[36*g + 35];
            assign head_last[g]  = src_data[36*g + 34];
        end
    endgenerate

    // selected and winning heads
    reg  [1:0]  winner;
    reg         winner_found;
    reg         winner_last;
    reg  [7:0]  winner_type;
    reg  [15:0] winner_length;
    reg         select_start;
    reg         select_last;
    reg  [31:0] select_word;
    integer     i;

    wire select_valid = src_valid[select] && !src_flush[select];

    // lowest index first
    always @* begin
        winner        = 2'd0;
        winner_found  = 1'b0;
        winner_last   = 1'b0;
        winner_type   = 8'd0;
        winner_length = 16'd0;
        select_start  = 1'b0;
        select_last   = 1'b0;
        select_word   = 32'd0;
        for (i = SOURCES - 1; i >= 0; i = i - 1) begin
            if (src_valid[i] && head_start[i]) begin
                winner        = i[1:0];
                winner_found  = 1'b1;
                winner_last   = head_last[i];
                winner_type   = src_data[36*i + 24 +: 8];
                winner_length = src_data[36*i +: 16];
            end
            if (select == i[1:0]) begin
                select_start = head_start[i];
                select_last  = head_last[i];
                select_word  = src_data[36*i +: 32];
            end
        end
    end

    // payload word fetch
    wire need_word  = state == S_PAYLOAD && byte_index == 2'd0;
    wire take_word  = need_word && !ended && !aborted && select_valid && !select_start;
    wire word_short = need_word && !take_word;

    // The CRC runs one byte behind, on frame_byte, to keep it off the
    // source multiplexer path. Its first output byte therefore folds in the
    // last covered byte combinationally.
    wire [31:0] crc_next;
    wire [31:0] crc_final = aborted ? crc_next : ~crc_next;

    crc32_byte crc_step (
        .crc_in  (crc),
        .data    (frame_byte),
        .crc_out (crc_next)
    );

    reg  [7:0] next_byte;

    always @* begin
        case (state)
            S_SYNC_FIRST:  next_byte = 8'hD5;
            S_SYNC_SECOND: next_byte = 8'h3C;
            S_TYPE:        next_byte = frame_type;
            S_LENGTH_HIGH: next_byte = length[15:8];
            S_LENGTH_LOW:  next_byte = length[7:0];
            S_SEQUENCE:    next_byte = frame_sequence;
            S_PAYLOAD:     next_byte = word_short || aborted ? 8'h00 :
                                       byte_index == 2'd0 ? select_word[31:24] :
                                       byte_index == 2'd1 ? held[23:16] :
                                       byte_index == 2'd2 ? held[15:8] : held[7:0];
            S_CRC:         next_byte = crc_index == 2'd0 ? crc_final[7:0] : crc_tail[7:0];
            default:       next_byte = IDLE_BYTE;
        endcase
    end

    // source reads, none in reset
    always @* begin
        src_ready = {SOURCES{1'b0}};
        if (!rst) begin
            case (state)
                S_IDLE: begin
                    // Drop stray words (the tail of a cut message) at every head
                    // while the winner's header is taken.
                    src_ready = src_valid & ~head_start;
                    if (winner_found)
                        src_ready[winner] = 1'b1;
                end
                S_PAYLOAD:
                    src_ready[select] = take_word;
                S_DISCARD:
                    src_ready[select] = select_valid && !select_start;
                default: ;
            endcase
        end
    end

    wire frame_sent    = state == S_CRC && crc_index == 2'd3;
    wire frame_aborted = frame_sent && aborted || state == S_IDLE && winner_found &&
                         winner_length > MAX_LENGTH;

    always @(posedge clk) begin
        if (rst) begin
            state          <= S_IDLE;
            frame_sequence <= 8'd0;
            frame_byte     <= IDLE_BYTE;
            tx_byte        <= IDLE_BYTE;
            covered        <= 1'b0;
        end else begin
            frame_byte <= next_byte;
            tx_byte    <= frame_byte;
            covered    <= state >= S_TYPE && state <= S_PAYLOAD;
            if (state == S_SYNC_SECOND)
                crc <= 32'hFFFFFFFF;
            else if (covered)
                crc <= crc_next;

            case (state)
                S_IDLE:
                    if (winner_found) begin
                        select     <= winner;
                        frame_type <= winner_type;
                        length     <= winner_length;
                        remaining  <= winner_length;
                        ended      <= winner_last;
                        aborted    <= 1'b0;
                        byte_index <= 2'd0;
                        if (winner_length > MAX_LENGTH)
                            state <= winner_last ? S_IDLE : S_DISCARD;
                        else
                            state <= S_SYNC_FIRST;
                    end
                S_SYNC_FIRST:
                    state <= S_SYNC_SECOND;
                S_SYNC_SECOND:
                    state <= S_TYPE;
                S_TYPE:
                    state <= S_LENGTH_HIGH;
                S_LENGTH_HIGH:
                    state <= S_LENGTH_LOW;
                S_LENGTH_LOW:
                    state <= S_SEQUENCE;
                S_SEQUENCE: begin
                    crc_index <= 2'd0;
                    state     <= remaining == 16'd0 ? S_CRC : S_PAYLOAD;
                end
                S_PAYLOAD: begin
                    remaining  <= remaining - 16'd1;
                    byte_index <= byte_index + 2'd1;
                    if (take_word) begin
                        held  <= select_word[23:0];
                        ended <= select_last;
                    end
                    if (word_short || src_flush[select])
                        aborted <= 1'b1;
                    if (remaining == 16'd1)
                        state <= S_CRC;
                end
                S_CRC: begin
                    crc_tail  <= crc_index == 2'd0 ? {8'h00, crc_final[31:8]} : {8'h00, crc_tail[31:8]};
                    crc_index <= crc_index + 2'd1;
                    if (crc_index == 2'd3) begin
                        frame_sequence <= frame_sequence + 8'd1;
                        state          <= ended || aborted ? S_IDLE : S_DISCARD;
                    end
                end
                S_DISCARD:
                    if (src_flush[select] || select_valid && (select_start || select_last))
                        state <= S_IDLE;
                default:
                    state <= S_IDLE;
            endcase
        end
    end

    // counters
    gray_counter #(.WIDTH(16)) sent_counter (
        .clk        (clk),
        .rst        (rst),
        .increment  (frame_sent),
        .count_gray (count_gray[15:0])
    );

    gray_counter #(.WIDTH(16)) aborted_counter (
        .clk        (clk),
        .rst        (rst),
        .increment  (frame_aborted),
        .count_gray (count_gray[31:16])
    );

endmodule
