// Block RAM with one write port and a read port with two register stages
module track_ram #(
    parameter ADDRESS_BITS = 10,
    parameter CONSTANTS    = 0
) (
    input  wire                    clk,
    input  wire                    write_enable,
    input  wire [ADDRESS_BITS-1:0] write_address,
    input  wire             [35:0] write_data,
    input  wire [ADDRESS_BITS-1:0] read_address,
    output reg              [35:0] read_data
);

    // A word written in a cycle is read by a later read edge only, as the
    // microcode schedule assumes, so no read-during-write logic is wanted.
    (* no_rw_check *)
    reg [35:0] memory [0:(1<<ADDRESS_BITS)-1];
    reg [35:0] read_word;

    generate
        if (CONSTANTS != 0) begin : constant_words
`include "track_constants.vh"
        end
    endgenerate

    always @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
        read_word <= memory[read_address];
        read_data <= read_word;
    end

endmodule
