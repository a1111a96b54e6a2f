// HyperRAM unit of the hram domain: controller, log writer and dump reader.
// The writer has priority at the controller's command port, and a dump read
// only starts when no write burst is waiting.
module hram_unit #(
    parameter RING_BITS   = 24,
    parameter [23:0] GUARD_BYTES = 24'h10_0000,
    parameter LATENCY     = 6,
    parameter POWER_UP    = 15000
) (
    input         clk,
    input         rst,

    input         log_enable_async,
    input         dump_toggle_async,

    input         rec_valid,
    output        rec_ready,
    input  [35:0] rec_data,
    input         rec_flush,

    output        log_valid,
    input         log_ready,
    output [35:0] log_data,
    input         log_flush,

    output        dump_open,
    output [15:0] dropped,
    output        initialized,
    output [6:0]  delay_tap,
    output        calibration_failed,

    output        ck_enable,
    output        cs_n,
    output        device_reset_n,
    output [15:0] dq_out,
    output        dq_drive,
    output [1:0]  rwds_out,
    output        rwds_drive,
    input  [15:0] dq_in,
    input  [1:0]  rwds_in,
    output        delay_load_n,
    output        delay_move,
    output        delay_down,
    input         delay_limit
);

    // control levels from the ctrl domain
    wire log_enable;
    wire dump_toggle;

    sync_bit #(.WIDTH(2)) control_sync (
        .clk(clk),
        .data_in({log_enable_async, dump_toggle_async}),
        .data_out({log_enable, dump_toggle})
    );

    // command port, writer first
    wire        writer_valid;
    wire [22:0] writer_address;
    wire [7:0]  writer_length;
    wire        dump_valid;
    wire [22:0] dump_address;
    wire [7:0]  dump_length;

    wire        cmd_valid = writer_valid || dump_valid;
    wire        cmd_ready;
    wire        cmd_write = writer_valid;
    wire [22:0] cmd_address = writer_valid ? writer_address : dump_address;
    wire [7:0]  cmd_length = writer_valid ? writer_length : dump_length;
    wire        write_issue = writer_valid && cmd_ready;

    wire        write_next;
    wire [15:0] write_data;
    wire [1:0]  write_mask;
    wire        read_valid;
    wire [15:0] read_data;
    wire        read_done;
    wire        read_short;
    wire [23:0] ring_offset;
    wire [23:0] ring_history;

    hram_ctrl #(
        .LATENCY(LATENCY),
        .POWER_UP(POWER_UP)
    ) control (
        .clk(clk),
        .rst(rst),
        .initialized(initialized),
        .delay_tap(delay_tap),
        .calibration_failed(calibration_failed),
        .cmd_valid(cmd_valid),
        .cmd_ready(cmd_ready),
        .cmd_write(cmd_write),
        .cmd_address(cmd_address),
        .cmd_length(cmd_length),
        .write_next(write_next),
        .write_data(write_data),
        .write_mask(write_mask),
        .read_valid(read_valid),
        .read_data(read_data),
        .read_done(read_done),
        .read_short(read_short),
        .ck_enable(ck_enable),
        .cs_n(cs_n),
        .device_reset_n(device_reset_n),
        .dq_out(dq_out),
        .dq_drive(dq_drive),
        .rwds_out(rwds_out),
        .rwds_drive(rwds_drive),
        .dq_in(dq_in),
        .rwds_in(rwds_in),
        .delay_load_n(delay_load_n),
        .delay_move(delay_move),
        .delay_down(delay_down),
        .delay_limit(delay_limit)
    );

    log_writer #(
        .RING_BITS(RING_BITS),
        .GUARD_BYTES(GUARD_BYTES)
    ) writer (
        .clk(clk),
        .rst(rst),
        .log_enable(log_enable),
        .rec_valid(rec_valid),
        .rec_ready(rec_ready),
        .rec_data(rec_data),
        .rec_flush(rec_flush),
        .cmd_valid(writer_valid),
        .cmd_ready(cmd_ready),
        .cmd_address(writer_address),
        .cmd_length(writer_length),
        .write_next(write_next),
        .write_data(write_data),
        .write_mask(write_mask),
        .ring_offset(ring_offset),
        .ring_history(ring_history),
        .dropped(dropped)
    );

    log_dump #(
        .RING_BITS(RING_BITS)
    ) dump (
        .clk(clk),
        .rst(rst),
        .request_toggle(dump_toggle),
        .ring_offset(ring_offset),
        .ring_history(ring_history),
        .write_issue(write_issue),
        .write_length(writer_length),
        .cmd_valid(dump_valid),
        .cmd_ready(cmd_ready && !writer_valid),
        .cmd_address(dump_address),
        .cmd_length(dump_length),
        .read_valid(read_valid),
        .read_data(read_data),
        .read_done(read_done),
        .log_valid(log_valid),
        .log_ready(log_ready),
        .log_data(log_data),
        .log_flush(log_flush),
        .dump_open(dump_open)
    );

    wire unused_short = read_short;

endmodule
