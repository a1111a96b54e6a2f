`timescale 1ns / 1ps
// Simulation model of the ECP5 ODDRX1F, written from the documented
// behaviour in the High-Speed I/O technical note: D0 and D1 are taken on the
// SCLK rising edge, D0 drives Q while SCLK is high and D1 while it is low.
module ODDRX1F (
    input  SCLK,
    input  RST,
    input  D0,
    input  D1,
    output Q
);
    parameter GSR = "ENABLED";

    reg second;
    reg out;

    initial begin
        second = 1'b0;
        out = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            out <= 1'b0;
            second <= 1'b0;
        end else begin
            out <= D0;
            second <= D1;
        end

    always @(negedge SCLK)
        if (!RST)
            out <= second;

    assign Q = out;

endmodule
