`timescale 1ns / 1ps
// Simulation model of the ECP5 DELAYF adjustable input delay, written from
// the documented behaviour in the High-Speed I/O technical note. LOADN low
// loads the initial tap count, each MOVE rising edge steps one tap (up with
// DIRECTION low, down with DIRECTION high), and CFLAG is high at either end
// of the 128 taps. TAP_PS is the assumed delay of one tap.
module DELAYF (
    input  A,
    input  LOADN,
    input  MOVE,
    input  DIRECTION,
    output Z,
    output CFLAG
);
    parameter DEL_MODE = "USER_DEFINED";
    parameter DEL_VALUE = 0;
    parameter real TAP_PS = 25.0;

    integer taps;
    reg     delayed;

    initial begin
        taps = DEL_VALUE;
        delayed = 1'b0;
    end

    always @(negedge LOADN)
        taps = DEL_VALUE;

    always @(posedge MOVE)
        if (LOADN) begin
            if (!DIRECTION && taps < 127)
                taps = taps + 1;
            else if (DIRECTION && taps > 0)
                taps = taps - 1;
        end

    always @(A)
        delayed <= #(taps * TAP_PS / 1000.0) A;

    assign Z = delayed;
    assign CFLAG = (taps == 127 && !DIRECTION) || (taps == 0 && DIRECTION);

endmodule
