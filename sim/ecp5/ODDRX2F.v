`timescale 1ns / 1ps
// Simulation model of the ECP5 ODDRX2F 4:1 output gearing, written from the
// documented behaviour in the High-Speed I/O technical note. D0..D3 are taken
// on the SCLK rising edge and sent D0 first, one bit on each ECLK edge,
// starting at the ECLK rising edge that follows the next SCLK rising edge.
// SCLK must be the CLKDIVF output of ECLK or a clock of the same frequency.
// The latency of one SCLK cycle is the model's and not the silicon's.
module ODDRX2F (
    input  SCLK,
    input  ECLK,
    input  RST,
    input  D3,
    input  D2,
    input  D1,
    input  D0,
    output Q
);
    parameter GSR = "ENABLED";

    reg [3:0] captured;
    reg [3:0] word;
    reg [1:0] slot;
    reg       load;
    reg       sclk_low;
    reg       out;

    initial begin
        captured = 4'b0;
        word = 4'b0;
        slot = 2'd0;
        load = 1'b0;
        sclk_low = 1'b0;
        out = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST)
            captured <= 4'b0;
        else
            captured <= {D3, D2, D1, D0};

    // SCLK sampled away from its edges to find the word boundary
    always @(negedge ECLK)
        sclk_low <= !SCLK;

    always @(posedge ECLK or posedge RST)
        if (RST) begin
            word <= 4'b0;
            slot <= 2'd0;
            out <= 1'b0;
        end else if (sclk_low) begin
            word <= captured;
            out <= captured[0];
            slot <= 2'd1;
        end else begin
            out <= word[2];
            slot <= 2'd3;
        end

    always @(negedge ECLK)
        if (!RST)
            out <= word[slot];

    assign Q = out;

endmodule
