`timescale 1ns / 1ps
// Simulation model of the ECP5 ECLKSYNCB, written from the documented
// behaviour in the High-Speed I/O technical note: STOP is taken on a falling
// edge of ECLKI, so the edge clock stops and restarts without a runt pulse.
module ECLKSYNCB (
    input  ECLKI,
    input  STOP,
    output ECLKO
);

    reg stopped;

    initial stopped = 1'b0;

    always @(negedge ECLKI)
        stopped <= STOP;

    assign ECLKO = ECLKI && !stopped;

endmodule
