// Control domain (50 MHz). It holds the register bank, the 48-bit timestamp,
// the IMU SPI master, strobe grouping and the event merge into the core, and
// it watches the rx clock. Counters of the other domains arrive in Gray code
// and are synchronized bit by bit here.
module ctrl_top (
    input          clk,
    input          rst,

    // register handshake with the core
    input          reg_req,
    input  [7:0]   reg_tag,
    input  [7:0]   reg_operation,
    input  [15:0]  reg_address,
    input  [31:0]  reg_wdata,
    output         reg_ack,
    output [7:0]   reg_rsp_tag,
    output [7:0]   reg_rsp_status,
    output [15:0]  reg_rsp_address,
    output [31:0]  reg_rsp_data,

    // status and counters of other domains
    input          rx_locked,
    input  [2:0]   core_status,
    input  [111:0] rx_count_gray,
    input  [31:0]  dispatch_count_gray,
    input  [31:0]  tx_count_gray,
    input  [95:0]  core_count_gray,

    // sensors
    output         imu_sclk,
    output         imu_cs_n,
    output         imu_mosi,
    input          imu_miso,
    input          imu_drdy,
    input  [3:0]   cam_strobe,
    input          rx_clock_div16,

    // ctrl-to-core event FIFO
    output         event_valid,
    input          event_ready,
    output [35:0]  event_data,
    input          event_flush,

    output reg     link_up,
    output reg     rx_reset,
    output         core_reset,
    output         hram_reset,
    output         tx_reset,
    output         log_enable,
    output         dump_toggle
);

    // timestamp
    reg [47:0] timestamp;

    always @(posedge clk) begin
        if (rst)
            timestamp <= 48'd0;
        else
            timestamp <= timestamp + 48'd1;
    end

    // crossings of levels and Gray counters
    wire [271:0] count_gray_in = {core_count_gray, tx_count_gray, dispatch_count_gray, rx_count_gray};
    wire [271:0] count_gray;
    wire [3:0]   status_in = {core_status, rx_locked};
    wire [3:0]   status_sync;

    sync_bit #(.WIDTH(272)) count_sync (
        .clk      (clk),
        .data_in  (count_gray_in),
        .data_out (count_gray)
    );

    sync_bit #(.WIDTH(4)) status_sync_bits (
        .clk      (clk),
        .data_in  (status_in),
        .data_out (status_sync)
    );

    // rx clock
    wire clock_good;
    wire clock_lost;

    clock_monitor monitor (
        .clk            (clk),
        .rst            (rst),
        .rx_clock_div16 (rx_clock_div16),
        .clock_good     (clock_good),
        .clock_lost     (clock_lost)
    );

    always @(posedge clk) begin
        if (rst) begin
            rx_reset <= 1'b1;
            link_up  <= 1'b0;
        end else begin
            rx_reset <= !clock_good;
            link_up  <= clock_good && !rx_reset && status_sync[0];
        end
    end

    // IMU
    wire         burst_busy;
    wire [47:0]  burst_stamp;
    wire         sample_valid;
    wire [111:0] sample_data;
    wire         sample_missed;
    wire         overrun;

    imu_spi spi (
        .clk           (clk),
        .rst           (rst),
        .timestamp     (timestamp),
        .imu_sclk      (imu_sclk),
        .imu_cs_n      (imu_cs_n),
        .imu_mosi      (imu_mosi),
        .imu_miso      (imu_miso),
        .imu_drdy      (imu_drdy),
        .busy          (burst_busy),
        .burst_stamp   (burst_stamp),
        .sample_valid  (sample_valid),
        .sample_data   (sample_data),
        .sample_missed (sample_missed),
        .overrun       (overrun)
    );

    // strobes
    wire [31:0]  strobe_window;
    wire         frame_valid;
    wire [7:0]   frame_id;
    wire [47:0]  frame_stamp;
    wire         report_valid;
    wire [7:0]   report_id;
    wire [3:0]   report_mask;
    wire [3:0]   report_duplicates;
    wire [47:0]  report_stamp;
    wire [191:0] report_times;
    wire [2:0]   duplicates;

    strobe_group strobes (
        .clk               (clk),
        .rst               (rst),
        .timestamp         (timestamp),
        .window            (strobe_window),
        .cam_strobe        (cam_strobe),
        .frame_valid       (frame_valid),
        .frame_id          (frame_id),
        .frame_stamp       (frame_stamp),
        .report_valid      (report_valid),
        .report_id         (report_id),
        .report_mask       (report_mask),
        .report_duplicates (report_duplicates),
        .report_stamp      (report_stamp),
        .report_times      (report_times),
        .duplicates        (duplicates)
    );

    // events into the core
    wire [35:0] pixel_weight;
    wire [35:0] update_dmin;
    wire [15:0] sample_count;
    wire [2:0]  dropped;

    event_merge merge (
        .clk               (clk),
        .rst               (rst),
        .sample_valid      (sample_valid),
        .sample_stamp      (burst_stamp),
        .sample_data       (sample_data),
        .sample_missed     (sample_missed),
        .burst_busy        (burst_busy),
        .burst_stamp       (burst_stamp),
        .frame_valid       (frame_valid),
        .frame_id          (frame_id),
        .frame_stamp       (frame_stamp),
        .pixel_weight      (pixel_weight),
        .update_dmin       (update_dmin),
        .report_valid      (report_valid),
        .report_id         (report_id),
        .report_mask       (report_mask),
        .report_duplicates (report_duplicates),
        .report_stamp      (report_stamp),
        .report_times      (report_times),
        .event_valid       (event_valid),
        .event_ready       (event_ready),
        .event_data        (event_data),
        .event_flush       (event_flush),
        .sample_count      (sample_count),
        .dropped           (dropped)
    );

    // own counters
    reg  [15:0] overruns;
    reg  [15:0] frames;
    reg  [15:0] duplicate_strobes;
    reg  [15:0] dropped_events;
    reg  [15:0] clock_losses;
    reg  [15:0] repeats;
    wire        repeated;

    always @(posedge clk) begin
        if (rst) begin
            overruns          <= 16'd0;
            frames            <= 16'd0;
            duplicate_strobes <= 16'd0;
            dropped_events    <= 16'd0;
            clock_losses      <= 16'd0;
            repeats           <= 16'd0;
        end else begin
            overruns          <= overruns + {15'd0, overrun};
            frames            <= frames + {15'd0, frame_valid};
            duplicate_strobes <= duplicate_strobes + {13'd0, duplicates};
            dropped_events    <= dropped_events + {13'd0, dropped};
            clock_losses      <= clock_losses + {15'd0, clock_lost};
            repeats           <= repeats + {15'd0, repeated};
        end
    end

    // registers
    wire [2:0] reset_pulse;

    ctrl_regs #(
        .GRAY_COUNTERS   (17),
        .BINARY_COUNTERS (7)
    ) regs (
        .clk             (clk),
        .rst             (rst),
        .reg_req         (reg_req),
        .reg_tag         (reg_tag),
        .reg_operation   (reg_operation),
        .reg_address     (reg_address),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rsp_tag     (reg_rsp_tag),
        .reg_rsp_status  (reg_rsp_status),
        .reg_rsp_address (reg_rsp_address),
        .reg_rsp_data    (reg_rsp_data),
        .status          ({status_sync[3:1], link_up}),
        .count_gray      (count_gray),
        .count_binary    ({repeats, clock_losses, dropped_events, duplicate_strobes,
                           frames, overruns, sample_count}),
        .strobe_window   (strobe_window),
        .pixel_weight    (pixel_weight),
        .update_dmin     (update_dmin),
        .log_enable      (log_enable),
        .dump_toggle     (dump_toggle),
        .reset_pulse     (reset_pulse),
        .repeated        (repeated)
    );

    assign core_reset = reset_pulse[0];
    assign hram_reset = reset_pulse[1];
    assign tx_reset   = reset_pulse[2];

endmodule
