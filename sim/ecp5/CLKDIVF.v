`timescale 1ns / 1ps
// Simulation model of the ECP5 CLKDIVF in divide-by-2 mode, written from the
// documented behaviour in the High-Speed I/O technical note. RST holds CDIVX
// low and the first CLKI rising edge after release raises it, so a divider
// released while its edge clock is stopped starts in a known phase. A rising
// ALIGNWD swallows one CLKI cycle, which slips the word boundary of the
// gearing by two bits.
module CLKDIVF (
    input  CLKI,
    input  RST,
    input  ALIGNWD,
    output CDIVX
);
    parameter GSR = "DISABLED";
    parameter DIV = "2.0";

    reg divided;
    reg align_last;

    initial begin
        divided = 1'b0;
        align_last = 1'b0;
        if (DIV != "2.0")
            $display("CLKDIVF %m: only DIV 2.0 is modelled");
    end

    always @(posedge CLKI or posedge RST)
        if (RST) begin
            divided <= 1'b0;
            align_last <= 1'b0;
        end else begin
            align_last <= ALIGNWD;
            if (!(ALIGNWD && !align_last))
                divided <= !divided;
        end

    assign CDIVX = divided;

endmodule
