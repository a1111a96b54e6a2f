`timescale 1ns / 1ps
// Simulation model of the ECP5 EHXPLLL, written from the documented behaviour
// of the sysCLOCK PLL. It measures CLKI, derives the VCO from CLKI_DIV,
// CLKFB_DIV and the feedback output's divider, and places every output
// edge at its CPHASE + FPHASE/8 VCO periods relative to the feedback output,
// which is aligned to CLKI. Dynamic phase shift, standby and the internal
// feedback paths are not modelled.
module EHXPLLL (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output reg CLKOP,
    output reg CLKOS,
    output reg CLKOS2,
    output reg CLKOS3,
    output LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);
    parameter CLKI_DIV = 1;
    parameter CLKFB_DIV = 1;
    parameter CLKOP_DIV = 8;
    parameter CLKOS_DIV = 8;
    parameter CLKOS2_DIV = 8;
    parameter CLKOS3_DIV = 8;
    parameter CLKOP_ENABLE = "ENABLED";
    parameter CLKOS_ENABLE = "DISABLED";
    parameter CLKOS2_ENABLE = "DISABLED";
    parameter CLKOS3_ENABLE = "DISABLED";
    parameter CLKOP_CPHASE = 0;
    parameter CLKOS_CPHASE = 0;
    parameter CLKOS2_CPHASE = 0;
    parameter CLKOS3_CPHASE = 0;
    parameter CLKOP_FPHASE = 0;
    parameter CLKOS_FPHASE = 0;
    parameter CLKOS2_FPHASE = 0;
    parameter CLKOS3_FPHASE = 0;
    parameter FEEDBK_PATH = "CLKOP";
    parameter CLKOP_TRIM_POL = "RISING";
    parameter CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL = "RISING";
    parameter CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA = "DIVA";
    parameter OUTDIVIDER_MUXB = "DIVB";
    parameter OUTDIVIDER_MUXC = "DIVC";
    parameter OUTDIVIDER_MUXD = "DIVD";
    parameter PLL_LOCK_MODE = 0;
    parameter PLL_LOCK_DELAY = 200;
    parameter STDBY_ENABLE = "DISABLED";
    parameter REFIN_RESET = "DISABLED";
    parameter SYNC_ENABLE = "DISABLED";
    parameter INT_LOCK_STICKY = "ENABLED";
    parameter DPHASE_SOURCE = "DISABLED";
    parameter PLLRST_ENA = "DISABLED";
    parameter INTFB_WAKE = "DISABLED";

    // input cycles of a stable period before LOCK rises
    parameter LOCK_CYCLES = 16;

    localparam integer FEEDBACK_DIV = FEEDBK_PATH == "CLKOS"  ? CLKOS_DIV :
                                      FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
                                      FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : CLKOP_DIV;
    localparam integer FEEDBACK_PHASE8 = FEEDBK_PATH == "CLKOS"  ? 8 * CLKOS_CPHASE + CLKOS_FPHASE :
                                         FEEDBK_PATH == "CLKOS2" ? 8 * CLKOS2_CPHASE + CLKOS2_FPHASE :
                                         FEEDBK_PATH == "CLKOS3" ? 8 * CLKOS3_CPHASE + CLKOS3_FPHASE :
                                         8 * CLKOP_CPHASE + CLKOP_FPHASE;

    reg     locked;
    real    input_period;
    real    last_edge;
    real    vco_period;
    real    start_time;
    integer stable_cycles;
    integer generation;

    assign LOCK = locked;
    assign INTLOCK = locked;
    assign REFCLK = CLKI;
    assign CLKINTFB = 1'b0;

    initial begin
        locked = 1'b0;
        input_period = 0.0;
        last_edge = -1.0;
        stable_cycles = 0;
        generation = 0;
        CLKOP = 1'b0;
        CLKOS = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
    end

    // reference measurement and lock
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            locked <= 1'b0;
            stable_cycles = 0;
            last_edge = -1.0;
            generation = generation + 1;
        end else begin
            if (last_edge >= 0.0) begin
                if (input_period > 0.0 && ($realtime - last_edge) > 0.99 * input_period
                    && ($realtime - last_edge) < 1.01 * input_period)
                    stable_cycles = stable_cycles + 1;
                else
                    stable_cycles = 0;
                input_period = $realtime - last_edge;
            end
            last_edge = $realtime;
            if (!locked && stable_cycles == LOCK_CYCLES) begin
                vco_period = input_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
                start_time = $realtime;
                generation = generation + 1;
                locked <= 1'b1;
            end else if (locked && stable_cycles == 0) begin
                locked <= 1'b0;
                generation = generation + 1;
            end
        end
    end

    // reference lost: drop lock after two missing periods
    always @(posedge locked) begin : watchdog
        integer seen;
        while (locked) begin
            seen = generation;
            #(3.0 * input_period);
            if (last_edge >= 0.0 && $realtime - last_edge > 2.5 * input_period && seen == generation) begin
                locked = 1'b0;
                stable_cycles = 0;
                generation = generation + 1;
            end
        end
    end

    // one output: edges at start + phase + n * half period while locked
    task automatic run_output(input integer divider, input integer phase8, input integer which);
        integer my_generation;
        integer edge_count;
        real    half;
        real    offset;
        real    target;
        begin
            my_generation = generation;
            half = vco_period * divider / 2.0;
            offset = vco_period * (phase8 - FEEDBACK_PHASE8) / 8.0;
            while (offset < 0.0)
                offset = offset + 2.0 * half;
            edge_count = 0;
            while (locked && my_generation == generation) begin
                target = start_time + offset + edge_count * half;
                if (target > $realtime)
                    #(target - $realtime);
                if (locked && my_generation == generation) begin
                    case (which)
                        0: CLKOP = !edge_count[0];
                        1: CLKOS = !edge_count[0];
                        2: CLKOS2 = !edge_count[0];
                        default: CLKOS3 = !edge_count[0];
                    endcase
                end
                edge_count = edge_count + 1;
            end
            case (which)
                0: CLKOP = 1'b0;
                1: CLKOS = 1'b0;
                2: CLKOS2 = 1'b0;
                default: CLKOS3 = 1'b0;
            endcase
        end
    endtask

    always @(posedge locked) if (CLKOP_ENABLE == "ENABLED")
        run_output(CLKOP_DIV, 8 * CLKOP_CPHASE + CLKOP_FPHASE, 0);
    always @(posedge locked) if (CLKOS_ENABLE == "ENABLED")
        run_output(CLKOS_DIV, 8 * CLKOS_CPHASE + CLKOS_FPHASE, 1);
    always @(posedge locked) if (CLKOS2_ENABLE == "ENABLED")
        run_output(CLKOS2_DIV, 8 * CLKOS2_CPHASE + CLKOS2_FPHASE, 2);
    always @(posedge locked) if (CLKOS3_ENABLE == "ENABLED")
        run_output(CLKOS3_DIV, 8 * CLKOS3_CPHASE + CLKOS3_FPHASE, 3);

endmodule
