// 512 x 36 block RAM, one write port and a read port with two register stages
module imu_ram (
    input  wire        clk,
    input  wire        write_enable,
    input  wire  [8:0] write_address,
    input  wire [35:0] write_data,
    input  wire  [8:0] read_address,
    output reg  [35:0] read_data
);

    // Users never read and write one address in the same cycle, so no
    // read-during-write logic is wanted around the block.
    (* no_rw_check *)
    reg [35:0] memory [0:511];
    reg [35:0] read_word;

    always @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
        read_word <= memory[read_address];
        read_data <= read_word;
    end

endmodule
