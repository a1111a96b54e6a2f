// Small designs for the synchronizer input check

// every synchronizer fed by a flip-flop, a pin or a constant
module sync_from_flops (
    input        clk_a,
    input        clk_b,
    input        pin,
    input  [1:0] level,
    output [3:0] seen
);

    reg [1:0] launch = 2'b00;

    always @(posedge clk_a)
        launch <= level;

    sync_bit #(.WIDTH(2)) level_sync (.clk(clk_b), .data_in(launch), .data_out(seen[1:0]));
    sync_bit pin_sync (.clk(clk_b), .data_in(pin), .data_out(seen[2]));
    sync_bit tied_sync (.clk(clk_b), .data_in(1'b0), .data_out(seen[3]));

endmodule

// one bit formed by a gate from two flip-flops, as a status flag might be
module sync_from_gate (
    input        clk_a,
    input        clk_b,
    input  [1:0] level,
    output [1:0] seen
);

    reg [1:0] launch = 2'b00;

    always @(posedge clk_a)
        launch <= level;

    wire either_high = launch[0] || launch[1];

    sync_bit #(.WIDTH(2)) status_sync (.clk(clk_b), .data_in({either_high, launch[0]}), .data_out(seen));

endmodule

// no synchronizer at all
module sync_none (
    input      clk_a,
    input      level,
    output reg seen
);

    always @(posedge clk_a)
        seen <= level;

endmodule
