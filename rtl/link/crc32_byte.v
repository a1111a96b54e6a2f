// CRC-32 (IEEE 802.3, reflected) advanced by one byte
module crc32_byte (
    input  [31:0] crc_in,
    input  [7:0]  data,
    output [31:0] crc_out
);

    function [31:0] step;
        input [31:0] crc;
        input [7:0]  byte_in;
        integer i;
        reg [31:0] c;
        begin
            c = crc ^ {24'h000000, byte_in};
            for (i = 0; i < 8; i = i + 1)
                c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
            step = c;
        end
    endfunction

    assign crc_out = step(crc_in, data);

endmodule
