// 512 x 36 memory, one write and one registered read port
module proj_ram (
    input  wire        clk,
    input  wire        write_enable,
    input  wire  [8:0] write_addr,
    input  wire [35:0] write_data,
    input  wire  [8:0] read_addr,
    output reg  [35:0] read_data
);

    // A read whose word is used always comes cycles after the write to its
    // address (see the projection schedule), so no bypass is built for a
    // read and a write that meet.
    (* no_rw_check *) reg [35:0] mem [0:511];

    always @(posedge clk) begin
        if (write_enable)
            mem[write_addr] <= write_data;
        read_data <= mem[read_addr];
    end

endmodule
