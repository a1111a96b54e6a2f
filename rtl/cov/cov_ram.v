// 512 x 36 block RAM, one write port and one registered read port
module cov_ram (
    input  wire        clk,
    input  wire        write_enable,
    input  wire  [8:0] write_address,
    input  wire [35:0] write_data,
    input  wire  [8:0] read_address,
    output reg  [35:0] read_data
);

    reg [35:0] memory [0:511];

    always @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
        read_data <= memory[read_address];
    end

endmodule
