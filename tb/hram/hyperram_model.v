`timescale 1ns / 1ps
// Behavioural model of a 128 Mbit x8 HyperRAM, written from the HyperBus
// protocol as it is commonly documented. It is a model for the testbench and
// not a description of any one part: memory space only, linear bursts, fixed
// double latency counted from the third command-address clock, so the first
// data word moves on clock 3 + 2 * LATENCY.
//
// Only the low MEMORY_BITS of the byte address are stored. Every byte keeps
// the rest of its address as a tag, and a read of a byte whose tag differs
// returns 0xEE, so a wrong upper address bit still shows in the data.
// Read data and RWDS follow each CK edge by tCKD (+tckd_ps=N, default 3000)
// and are unknown for SETTLE_NS either side of each change, so a capture
// point too close to a change reads X.
// Timing rules that the model checks are counted in errors.
module hyperram_model #(
    parameter integer LATENCY     = 6,
    parameter integer MEMORY_BITS = 16,
    parameter real POWER_UP_NS    = 150000.0,
    parameter real RESET_PULSE_NS = 200.0,
    parameter real RECOVERY_NS    = 200.0,
    parameter real CS_HIGH_NS     = 10.0,
    parameter real CS_LOW_MAX_NS  = 4000.0,
    parameter real SETTLE_NS      = 0.3
) (
    input       ck,
    input       cs_n,
    input       reset_n,
    inout [7:0] dq,
    inout       rwds
);

    localparam integer TAG_BITS = 25 - MEMORY_BITS;
    localparam integer FIRST_EDGE = 4 + 4 * LATENCY;

    real    tckd;
    integer tckd_ps;
    integer errors;
    integer transactions;

    reg [7:0]          memory [0:(1 << MEMORY_BITS) - 1];
    reg [TAG_BITS-1:0] tag [0:(1 << MEMORY_BITS) - 1];

    reg [7:0] dq_value;
    reg       dq_enable;
    reg       rwds_value;
    reg       rwds_enable;

    // Outputs are released at once by RESET# and 1 ns after CS# rises, even
    // with a delayed output change still pending from the last CK edge.
    wire cs_n_late;
    assign #1.0 cs_n_late = cs_n;
    wire selected = reset_n === 1'b1 && (cs_n === 1'b0 || cs_n_late === 1'b0);

    assign dq = dq_enable && selected ? dq_value : 8'bz;
    assign rwds = rwds_enable && selected ? rwds_value : 1'bz;

    reg        active;
    reg        reading;
    integer    edge_count;
    reg [47:0] command;
    reg [31:0] byte_address;
    realtime   cs_fall;
    realtime   cs_rise;
    realtime   reset_fall;
    realtime   reset_rise;

    integer index;

    initial begin
        tckd_ps = 3000;
        if ($value$plusargs("tckd_ps=%d", tckd_ps)) ;
        tckd = tckd_ps / 1000.0;
        errors = 0;
        transactions = 0;
        active = 1'b0;
        reading = 1'b0;
        dq_enable = 1'b0;
        rwds_enable = 1'b0;
        dq_value = 8'h00;
        rwds_value = 1'b0;
        cs_rise = -1000.0;
        reset_fall = 0.0;
        reset_rise = -1.0;
        for (index = 0; index < (1 << MEMORY_BITS); index = index + 1) begin
            memory[index] = 8'h00;
            tag[index] = {TAG_BITS{1'b0}};
        end
    end

    task fail(input [8*48-1:0] what);
        begin
            errors = errors + 1;
            $display("%0t hyperram_model: %0s", $time, what);
        end
    endtask

    function [7:0] read_byte(input [31:0] address);
        reg [MEMORY_BITS-1:0] slot;
        begin
            slot = address[MEMORY_BITS-1:0];
            if (tag[slot] == {1'b1, address[23:MEMORY_BITS]})
                read_byte = memory[slot];
            else
                read_byte = 8'hEE;
        end
    endfunction

    // reset
    always @(negedge reset_n) begin
        reset_fall = $realtime;
        active = 1'b0;
        dq_enable <= 1'b0;
        rwds_enable <= 1'b0;
    end

    always @(posedge reset_n) begin
        if (reset_rise >= 0.0 && $realtime - reset_fall < RESET_PULSE_NS)
            fail("RESET# pulse shorter than tRP");
        reset_rise = $realtime;
    end

    // chip select
    always @(negedge cs_n) begin
        if (reset_n !== 1'b1)
            fail("CS# low while RESET# is low");
        else if ($realtime < POWER_UP_NS)
            fail("access before the power-up wait");
        else if (reset_rise < 0.0 || $realtime - reset_rise < RECOVERY_NS)
            fail("access within tRH of RESET# or without a reset");
        if ($realtime - cs_rise < CS_HIGH_NS)
            fail("CS# high time below tCSHI");
        if (ck !== 1'b0)
            fail("CK not low when CS# falls");
        cs_fall = $realtime;
        active = reset_n === 1'b1;
        dq_enable <= 1'b0;
        reading = 1'b0;
        edge_count = 0;
        command = 48'd0;
        transactions = transactions + 1;
        // fixed latency: RWDS high through the command-address clocks
        rwds_value <= #(tckd) 1'b1;
        rwds_enable <= #(tckd) 1'b1;
    end

    always @(posedge cs_n) begin
        if (active && $realtime - cs_fall > CS_LOW_MAX_NS)
            fail("CS# low longer than tCSM");
        if (active && edge_count < 6)
            fail("CS# high inside the command-address phase");
        cs_rise = $realtime;
        active = 1'b0;
        dq_enable <= #1.0 1'b0;
        rwds_enable <= #1.0 1'b0;
    end

    // clock edges
    always @(ck) begin
        if (active && cs_n === 1'b0 && (ck === 1'b1 || ck === 1'b0)) begin
            if (edge_count < 6) begin
                if (^dq === 1'bx)
                    fail("unknown DQ in the command-address phase");
                command = {command[39:0], dq};
                if (edge_count == 5) begin
                    reading = command[47];
                    byte_address = {command[44:16], command[2:0]} << 1;
                    if (command[46])
                        fail("register space access");
                    if (!command[45])
                        fail("wrapped burst");
                    if (command[15:3] != 13'd0 || command[44:36] != 9'd0)
                        fail("reserved or out-of-range address bits");
                    if (reading)
                        rwds_value <= #(tckd) 1'b0;
                    else
                        rwds_enable <= #(tckd) 1'b0;
                end
            end else if (edge_count >= FIRST_EDGE) begin
                if (reading) begin
                    dq_value <= #(tckd - SETTLE_NS) 8'hxx;
                    dq_value <= #(tckd + SETTLE_NS) read_byte(byte_address);
                    dq_enable <= #(tckd - SETTLE_NS) 1'b1;
                    rwds_value <= #(tckd - SETTLE_NS) 1'bx;
                    rwds_value <= #(tckd + SETTLE_NS) ((edge_count - FIRST_EDGE) % 2 == 0);
                end else begin
                    if (rwds === 1'b0) begin
                        if (^dq === 1'bx)
                            fail("unknown DQ in write data");
                        memory[byte_address[MEMORY_BITS-1:0]] = dq;
                        tag[byte_address[MEMORY_BITS-1:0]] = {1'b1, byte_address[23:MEMORY_BITS]};
                    end else if (rwds !== 1'b1)
                        fail("RWDS not driven during write data");
                end
                byte_address = (byte_address + 1) & 32'hFF_FFFF;
            end
            edge_count = edge_count + 1;
        end
    end

endmodule
