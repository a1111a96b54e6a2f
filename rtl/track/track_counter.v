// Gray event counter whose steps are kept at least three cycles apart
module track_counter (
    input             clk,
    input             rst,
    input             event_in,
    output     [15:0] count_gray
);

    reg  [2:0] backlog;
    reg  [1:0] gap;

    wire step = backlog != 3'd0 && gap == 2'd0;

    // Events that come closer together wait in the backlog, which saturates
    // at seven. The store never produces a burst that long. The event selects
    // between two backlogs formed from flops, because it comes late.
    wire [2:0] with_event    = step || backlog == 3'd7 ? backlog : backlog + 3'd1;
    wire [2:0] without_event = step ? backlog - 3'd1 : backlog;

    always @(posedge clk) begin
        if (rst) begin
            backlog <= 3'd0;
            gap     <= 2'd0;
        end else begin
            backlog <= event_in ? with_event : without_event;

            if (step)
                gap <= 2'd2;
            else if (gap != 2'd0)
                gap <= gap - 2'd1;
        end
    end

    gray_counter #(.WIDTH(16)) counter (
        .clk        (clk),
        .rst        (rst),
        .increment  (step),
        .count_gray (count_gray)
    );

endmodule
