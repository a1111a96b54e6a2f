// 512 x 36 block RAM, one write port and one registered read port whose
// output is cleared when read_select is low (the block's output reset)
module cov_ram (
    input  wire        clk,
    input  wire        read_select,
    input  wire        write_enable,
    input  wire  [8:0] write_address,
    input  wire [35:0] write_data,
    input  wire  [8:0] read_address,
    output reg  [35:0] read_data
);

    // A read of the word being written in the same cycle is undefined in the
    // block, so the memory is mapped without collision logic and the
    // simulation returns a marker word for such a read.
    (* no_rw_check *)
    reg [35:0] memory [0:511];

    always @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
        if (!read_select)
            read_data <= 36'd0;
        else
            read_data <= memory[read_address];
        // synthesis translate_off
        if (read_select && write_enable && write_address == read_address)
            read_data <= {18{2'b10}};
        // synthesis translate_on
    end

endmodule
