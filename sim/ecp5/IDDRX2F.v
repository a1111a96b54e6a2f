`timescale 1ns / 1ps
// Simulation model of the ECP5 IDDRX2F 1:4 input gearing, written from the
// documented behaviour in the High-Speed I/O technical note. D is sampled on
// both ECLK edges, and the four bits received before the ECLK rising edge
// that coincides with an SCLK rising edge appear on Q0..Q3 at the next SCLK
// rising edge, Q0 the earliest. ALIGNWD is not modelled here: the word
// boundary is moved with CLKDIVF ALIGNWD or in the fabric.
module IDDRX2F (
    input  D,
    input  SCLK,
    input  ECLK,
    input  RST,
    input  ALIGNWD,
    output Q3,
    output Q2,
    output Q1,
    output Q0
);
    parameter GSR = "ENABLED";

    reg [3:0] shift;
    reg [3:0] held;
    reg [3:0] word;
    reg       sclk_low;

    initial begin
        shift = 4'b0;
        held = 4'b0;
        word = 4'b0;
        sclk_low = 1'b0;
    end

    // newest bit enters at the bottom
    always @(posedge ECLK)
        shift <= {shift[2:0], D};

    always @(negedge ECLK) begin
        shift <= {shift[2:0], D};
        sclk_low <= !SCLK;
    end

    always @(posedge ECLK or posedge RST)
        if (RST)
            held <= 4'b0;
        else if (sclk_low)
            held <= shift;

    always @(posedge SCLK or posedge RST)
        if (RST)
            word <= 4'b0;
        else
            word <= held;

    assign {Q0, Q1, Q2, Q3} = word;

endmodule
