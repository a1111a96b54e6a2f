`timescale 1ns / 1ps
// Simulation model of the ECP5 DELAYG fixed input delay, written from the
// documented behaviour in the High-Speed I/O technical note. The tap count is
// DEL_VALUE in USER_DEFINED mode and the mode's fixed count otherwise, and
// TAP_PS is the assumed delay of one tap.
module DELAYG (
    input  A,
    output Z
);
    parameter DEL_MODE = "USER_DEFINED";
    parameter DEL_VALUE = 0;
    parameter real TAP_PS = 25.0;

    localparam integer TAPS = DEL_MODE == "DQS_ALIGNED_X2"      ? 6  :
                              DEL_MODE == "DQS_CMD_CLK"         ? 9  :
                              DEL_MODE == "ECLK_ALIGNED"        ? 21 :
                              DEL_MODE == "ECLK_CENTERED"       ? 11 :
                              DEL_MODE == "ECLKBRIDGE_ALIGNED"  ? 39 :
                              DEL_MODE == "ECLKBRIDGE_CENTERED" ? 29 :
                              DEL_MODE == "SCLK_ALIGNED"        ? 50 :
                              DEL_MODE == "SCLK_CENTERED"       ? 39 :
                              DEL_MODE == "SCLK_ZEROHOLD"       ? 59 : DEL_VALUE;

    reg delayed;

    initial delayed = 1'b0;

    always @(A)
        delayed <= #(TAPS * TAP_PS / 1000.0) A;

    assign Z = delayed;

endmodule
