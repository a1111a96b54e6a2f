`timescale 1ns / 1ps
// Simulation model of the ECP5 IDDRX1F, written from the documented
// behaviour in the High-Speed I/O technical note: D is sampled on both SCLK
// edges and the pair appears at the next SCLK rising edge, Q0 the bit of the
// rising edge and Q1 the bit of the falling edge after it.
module IDDRX1F (
    input  D,
    input  SCLK,
    input  RST,
    output Q0,
    output Q1
);
    parameter GSR = "ENABLED";

    reg rise;
    reg fall;
    reg [1:0] word;

    initial begin
        rise = 1'b0;
        fall = 1'b0;
        word = 2'b0;
    end

    always @(negedge SCLK)
        fall <= D;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise <= 1'b0;
            word <= 2'b0;
        end else begin
            rise <= D;
            word <= {fall, rise};
        end

    assign Q0 = word[0];
    assign Q1 = word[1];

endmodule
