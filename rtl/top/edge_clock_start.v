// Start-up of an edge clock and its divider: stop the edge clock, reset and
// release the divider, then restart the edge clock, so the divided clock
// starts in a fixed phase to the edge clock. The sequence reruns whenever
// clock_good drops. With IDLE_RUNNING set the edge clock and divider run
// while clock_good is low, so a monitor on the divided clock can see the
// source return, and each stop is 24 cycles.
module edge_clock_start #(
    parameter IDLE_RUNNING = 0
) (
    input      clk,
    input      reset,
    input      clock_good,
    output reg edge_stop,
    output reg divider_reset,
    output reg ready
);

    localparam [3:0] STEP = 4'd7;
    localparam IDLE_LEVEL = IDLE_RUNNING ? 1'b0 : 1'b1;

    reg [2:0] state;
    reg [3:0] wait_count;

    initial begin
        state = 3'd0;
        wait_count = 4'd0;
        edge_stop = IDLE_LEVEL;
        divider_reset = IDLE_LEVEL;
        ready = 1'b0;
    end

    always @(posedge clk)
        if (reset || !clock_good) begin
            state <= 3'd0;
            wait_count <= 4'd0;
            edge_stop <= IDLE_LEVEL;
            divider_reset <= IDLE_LEVEL;
            ready <= 1'b0;
        end else if (state == 3'd5) begin
            ready <= 1'b1;
        end else if (wait_count != STEP) begin
            wait_count <= wait_count + 1'b1;
        end else begin
            wait_count <= 4'd0;
            state <= state + 1'b1;
            case (state)
                3'd0: edge_stop <= 1'b1;
                3'd1: divider_reset <= 1'b1;
                3'd2: divider_reset <= 1'b0;
                3'd3: edge_stop <= 1'b0;
                default: ;
            endcase
        end

endmodule
