// HyperRAM I/O cells. DQ and RWDS leave through ODDRX1F on clk_hram, the
// first byte of a cycle while clk_hram is high, and return through DELAYF
// and IDDRX1F on clk_hram. CK comes from an ODDRX1F on the 90 degree clock
// clk_hram_q, so its edges fall in the middle of each byte. Its enable is
// retimed on the falling edge of clk_hram, which leaves 7.5 ns to the next
// clk_hram_q rising edge and 2.5 ns of hold.
module hram_phy (
    input         clk_hram,
    input         clk_hram_q,
    input         hram_reset,

    input         ck_enable,
    input         cs_n,
    input         device_reset_n,
    input  [15:0] dq_out,
    input         dq_drive,
    input  [1:0]  rwds_out,
    input         rwds_drive,
    output [15:0] dq_in,
    output [1:0]  rwds_in,

    input         delay_load_n,
    input         delay_move,
    input         delay_down,
    output        delay_limit,

    output        pad_ck,
    output        pad_cs_n,
    output        pad_reset_n,
    output [7:0]  pad_dq_out,
    output [7:0]  pad_dq_tristate,
    input  [7:0]  pad_dq_in,
    output        pad_rwds_out,
    output        pad_rwds_tristate,
    input         pad_rwds_in
);

    // CK enable crossing into clk_hram_q, launched on the falling edge. It
    // has no reset of its own: ck_enable is low throughout an hram reset, and
    // the half-cycle path from the far-away reset net failed at 100 MHz.
    reg ck_enable_fall;

    initial ck_enable_fall = 1'b0;

    always @(negedge clk_hram)
        ck_enable_fall <= ck_enable;

    ODDRX1F ck_gear (
        .SCLK(clk_hram_q),
        .RST(1'b0),
        .D0(ck_enable_fall),
        .D1(1'b0),
        .Q(pad_ck)
    );

    // control outputs, one cycle like the data path
    reg cs_n_out;
    reg reset_n_out;
    reg dq_tristate;
    reg rwds_tristate;

    always @(posedge clk_hram)
        if (hram_reset) begin
            cs_n_out <= 1'b1;
            reset_n_out <= 1'b0;
            dq_tristate <= 1'b1;
            rwds_tristate <= 1'b1;
        end else begin
            cs_n_out <= cs_n;
            reset_n_out <= device_reset_n;
            dq_tristate <= !dq_drive;
            rwds_tristate <= !rwds_drive;
        end

    assign pad_cs_n = cs_n_out;
    assign pad_reset_n = reset_n_out;
    assign pad_dq_tristate = {8{dq_tristate}};
    assign pad_rwds_tristate = rwds_tristate;

    // data and strobe, bit 8 is RWDS
    wire [8:0] pad_in = {pad_rwds_in, pad_dq_in};
    wire [8:0] delayed;
    wire [8:0] limit;
    wire [8:0] rise_in;
    wire [8:0] fall_in;
    wire [8:0] rise_out = {rwds_out[1], dq_out[15:8]};
    wire [8:0] fall_out = {rwds_out[0], dq_out[7:0]};
    wire [8:0] pad_out;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : lane
            ODDRX1F out_gear (
                .SCLK(clk_hram),
                .RST(hram_reset),
                .D0(rise_out[bit_index]),
                .D1(fall_out[bit_index]),
                .Q(pad_out[bit_index])
            );

            DELAYF #(
                .DEL_MODE("USER_DEFINED"),
                .DEL_VALUE(0)
            ) capture_delay (
                .A(pad_in[bit_index]),
                .LOADN(delay_load_n),
                .MOVE(delay_move),
                .DIRECTION(delay_down),
                .Z(delayed[bit_index]),
                .CFLAG(limit[bit_index])
            );

            IDDRX1F in_gear (
                .D(delayed[bit_index]),
                .SCLK(clk_hram),
                .RST(hram_reset),
                .Q0(rise_in[bit_index]),
                .Q1(fall_in[bit_index])
            );
        end
    endgenerate

    assign pad_dq_out = pad_out[7:0];
    assign pad_rwds_out = pad_out[8];
    assign dq_in = {rise_in[7:0], fall_in[7:0]};
    assign rwds_in = {rise_in[8], fall_in[8]};
    assign delay_limit = |limit;

endmodule
