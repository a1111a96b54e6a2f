// Link transmit gearing. Each tx cycle one byte goes out through two ODDRX2F,
// bits 7..4 on pair 0 and 3..0 on pair 1, most significant bit first, clocked
// by the 200 MHz edge clock of bank 7. A third ODDRX2F sends the forwarded
// clock as a fixed 1010 pattern on the 90 degree edge clock, so its edges
// sit in the middle of each bit. The gearing is reset only with its divider,
// so the forwarded clock keeps running through a reset of the tx domain.
module link_phy_tx (
    input        clk_tx_edge,
    input        clk_tx_edge_90,
    input        edge_stop,
    input        divider_reset,
    output       clk_tx,

    input  [7:0] tx_byte,

    output [1:0] pad_data,
    output       pad_clk
);

    wire tx_eclk;
    wire tx_eclk_90;

    // edge clocks 0 and 1 of bank 7
    ECLKSYNCB data_edge_sync (
        .ECLKI(clk_tx_edge),
        .STOP(edge_stop),
        .ECLKO(tx_eclk)
    );

    ECLKSYNCB clock_edge_sync (
        .ECLKI(clk_tx_edge_90),
        .STOP(edge_stop),
        .ECLKO(tx_eclk_90)
    );

    CLKDIVF #(
        .DIV("2.0")
    ) divider (
        .CLKI(tx_eclk),
        .RST(divider_reset),
        .ALIGNWD(1'b0),
        .CDIVX(clk_tx)
    );

    // data pairs
    ODDRX2F pair0_gear (
        .SCLK(clk_tx),
        .ECLK(tx_eclk),
        .RST(divider_reset),
        .D0(tx_byte[7]),
        .D1(tx_byte[6]),
        .D2(tx_byte[5]),
        .D3(tx_byte[4]),
        .Q(pad_data[0])
    );

    ODDRX2F pair1_gear (
        .SCLK(clk_tx),
        .ECLK(tx_eclk),
        .RST(divider_reset),
        .D0(tx_byte[3]),
        .D1(tx_byte[2]),
        .D2(tx_byte[1]),
        .D3(tx_byte[0]),
        .Q(pad_data[1])
    );

    // forwarded clock, constant pattern, so its SCLK phase does not matter
    ODDRX2F clock_gear (
        .SCLK(clk_tx),
        .ECLK(tx_eclk_90),
        .RST(divider_reset),
        .D0(1'b1),
        .D1(1'b0),
        .D2(1'b1),
        .D3(1'b0),
        .Q(pad_clk)
    );

endmodule
