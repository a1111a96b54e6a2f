// Link receive gearing. The host's forwarded clock enters on a PCLK pin and
// drives edge clock 0 of bank 6, and two IDDRX2F turn each pair into a nibble
// per rx cycle, the earliest bit in bit 3. The data inputs pass through
// DELAYG in ECLK_CENTERED mode to match the edge clock's insertion delay.
// A free-running divide-by-16 of the rx clock, outside every reset, lets the
// control domain watch the clock.
module link_phy_rx (
    input        clk_rx_edge,
    input        edge_stop,
    input        divider_reset,
    output       clk_rx,
    output       rx_clock_divided,

    input  [1:0] pad_data,

    output reg [3:0] rx_nibble0,
    output reg [3:0] rx_nibble1
);

    wire       rx_eclk;
    wire [1:0] delayed;
    wire [3:0] word0;
    wire [3:0] word1;

    ECLKSYNCB edge_sync (
        .ECLKI(clk_rx_edge),
        .STOP(edge_stop),
        .ECLKO(rx_eclk)
    );

    CLKDIVF #(
        .DIV("2.0")
    ) divider (
        .CLKI(rx_eclk),
        .RST(divider_reset),
        .ALIGNWD(1'b0),
        .CDIVX(clk_rx)
    );

    // input delay and gearing, pair 0 then pair 1
    DELAYG #(
        .DEL_MODE("ECLK_CENTERED")
    ) pair0_delay (
        .A(pad_data[0]),
        .Z(delayed[0])
    );

    DELAYG #(
        .DEL_MODE("ECLK_CENTERED")
    ) pair1_delay (
        .A(pad_data[1]),
        .Z(delayed[1])
    );

    IDDRX2F pair0_gear (
        .D(delayed[0]),
        .SCLK(clk_rx),
        .ECLK(rx_eclk),
        .RST(divider_reset),
        .ALIGNWD(1'b0),
        .Q0(word0[3]),
        .Q1(word0[2]),
        .Q2(word0[1]),
        .Q3(word0[0])
    );

    IDDRX2F pair1_gear (
        .D(delayed[1]),
        .SCLK(clk_rx),
        .ECLK(rx_eclk),
        .RST(divider_reset),
        .ALIGNWD(1'b0),
        .Q0(word1[3]),
        .Q1(word1[2]),
        .Q2(word1[1]),
        .Q3(word1[0])
    );

    always @(posedge clk_rx) begin
        rx_nibble0 <= word0;
        rx_nibble1 <= word1;
    end

    // clock monitor tap
    reg [3:0] monitor_count;

    initial monitor_count = 4'd0;

    always @(posedge clk_rx)
        monitor_count <= monitor_count + 1'b1;

    assign rx_clock_divided = monitor_count[3];

endmodule
