// Top level of the tracking engine: pads, PLLs, edge clocks, resets and the
// I/O gearing. PLL A makes the link TX and HyperRAM clocks, PLL B the core
// and control clocks, and the link RX runs on the host's forwarded clock.
// Every domain has its own reset synchronizer, and the control domain can
// reset the core, hram and tx domains alone after announcing the reset to
// the far sides of their crossings.
module msckf_top #(
    parameter CORE_MHZ    = 90,
    parameter LATE_CYCLES = 10000 * CORE_MHZ
) (
    input        osc_clk,
    input        reset_n,

    output       imu_sclk,
    output       imu_cs_n,
    output       imu_mosi,
    input        imu_miso,
    input        imu_drdy,
    input  [3:0] cam_strobe,

    input        link_rx_clk,
    input  [1:0] link_rx_data,
    output       link_tx_clk,
    output [1:0] link_tx_data,

    output       hram_ck,
    output       hram_cs_n,
    output       hram_reset_n,
    inout        hram_rwds,
    inout  [7:0] hram_dq
);

    // PLL B settings: VCO 450 MHz for 90/50 MHz, 600 MHz for 75/50 MHz
    localparam PLL_B_CLKI_DIV = CORE_MHZ == 75 ? 1 : 5;
    localparam PLL_B_CLKFB_DIV = CORE_MHZ == 75 ? 3 : 18;
    localparam PLL_B_CLKOP_DIV = CORE_MHZ == 75 ? 8 : 5;
    localparam PLL_B_CLKOS_DIV = CORE_MHZ == 75 ? 12 : 9;
    localparam PLL_B_CPHASE = CORE_MHZ == 75 ? 4 : 2;

    wire clk_osc;
    wire clk_core;
    wire clk_ctrl;
    wire clk_tx_edge;
    wire clk_tx_edge_90;
    wire clk_tx;
    wire clk_rx_edge;
    wire clk_rx;
    wire clk_hram;
    wire clk_hram_q;
    wire pll_a_lock;
    wire pll_b_lock;
    wire reset_n_pad;

    // oscillator and board reset
    assign clk_osc = osc_clk;
    assign reset_n_pad = reset_n;

    // PLL A: 200, 200 at 90 degrees, 100 and 100 at 90 degrees from a 600 MHz VCO
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "200" *)
    (* FREQUENCY_PIN_CLKOS = "200" *)
    (* FREQUENCY_PIN_CLKOS2 = "100" *)
    (* FREQUENCY_PIN_CLKOS3 = "100" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(3),
        .CLKOP_CPHASE(1),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(3),
        .CLKOS_CPHASE(1),
        .CLKOS_FPHASE(6),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(6),
        .CLKOS2_CPHASE(1),
        .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"),
        .CLKOS3_DIV(6),
        .CLKOS3_CPHASE(2),
        .CLKOS3_FPHASE(4),
        .FEEDBK_PATH("CLKOP"),
        .CLKFB_DIV(8)
    ) pll_a (
        .RST(1'b0),
        .STDBY(1'b0),
        .CLKI(clk_osc),
        .CLKOP(clk_tx_edge),
        .CLKOS(clk_tx_edge_90),
        .CLKOS2(clk_hram),
        .CLKOS3(clk_hram_q),
        .CLKFB(clk_tx_edge),
        .CLKINTFB(),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .LOCK(pll_a_lock),
        .INTLOCK(),
        .REFCLK()
    );

    // PLL B: core and control
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(PLL_B_CLKI_DIV),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(PLL_B_CLKOP_DIV),
        .CLKOP_CPHASE(PLL_B_CPHASE),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(PLL_B_CLKOS_DIV),
        .CLKOS_CPHASE(PLL_B_CPHASE),
        .CLKOS_FPHASE(0),
        .FEEDBK_PATH("CLKOP"),
        .CLKFB_DIV(PLL_B_CLKFB_DIV)
    ) pll_b (
        .RST(1'b0),
        .STDBY(1'b0),
        .CLKI(clk_osc),
        .CLKOP(clk_core),
        .CLKOS(clk_ctrl),
        .CLKOS2(),
        .CLKOS3(),
        .CLKFB(clk_core),
        .CLKINTFB(),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .LOCK(pll_b_lock),
        .INTLOCK(),
        .REFCLK()
    );

    // Resets. The board reset and both lock outputs reset every domain at
    // once. Each domain then leaves reset on its own clock. The control unit
    // asks for a lone reset of core, hram or tx and holds the rx domain in
    // reset while the host clock is away.
    wire system_reset = !reset_n_pad || !pll_a_lock || !pll_b_lock;

    wire ctrl_reset;
    wire core_reset;
    wire hram_reset;
    wire tx_reset;
    wire rx_reset;

    wire core_notice;
    wire hram_notice;
    wire tx_notice;
    wire rx_notice;
    wire core_request;
    wire hram_request;
    wire tx_request;
    wire rx_clock_away;
    wire tx_ready;
    wire rx_ready;

    // Lone reset lead. The control unit's reset outputs are notices, which
    // flush the far sides of the domain's crossings at once. The reset
    // request is the notice delayed by RESET_LEAD control cycles, so every far
    // side has seen the notice through its synchronizer and stopped before the
    // reset rises. A notice lasts at least 64 control cycles, so it is still
    // high then.
    localparam RESET_LEAD = 8;

    reg [4*RESET_LEAD-1:0] reset_delay;

    initial reset_delay = {4*RESET_LEAD{1'b0}};

    always @(posedge clk_ctrl)
        reset_delay <= {reset_delay[4*RESET_LEAD-5:0], rx_notice, tx_notice, hram_notice, core_notice};

    assign {rx_clock_away, tx_request, hram_request, core_request} = reset_delay[4*RESET_LEAD-1 -: 4];

    // notices in the far sides' clocks
    wire rx_notice_core;
    wire tx_notice_core;
    wire hram_notice_core;
    wire core_notice_tx;
    wire hram_notice_tx;
    wire core_notice_hram;
    wire tx_notice_hram;
    wire core_notice_rx;

    sync_bit #(.WIDTH(3)) reset_notice_to_core (
        .clk(clk_core),
        .data_in({rx_notice, tx_notice, hram_notice}),
        .data_out({rx_notice_core, tx_notice_core, hram_notice_core})
    );

    sync_bit #(.WIDTH(2)) reset_notice_to_tx (
        .clk(clk_tx),
        .data_in({hram_notice, core_notice}),
        .data_out({hram_notice_tx, core_notice_tx})
    );

    sync_bit #(.WIDTH(2)) reset_notice_to_hram (
        .clk(clk_hram),
        .data_in({tx_notice, core_notice}),
        .data_out({tx_notice_hram, core_notice_hram})
    );

    sync_bit reset_notice_to_rx (.clk(clk_rx), .data_in(core_notice), .data_out(core_notice_rx));

    reset_sync ctrl_reset_sync (.clk(clk_ctrl), .reset_in(system_reset), .reset_out(ctrl_reset));
    // The core's delay lines of valid bits (up to about 40 deep) have no reset
    // of their own, so its reset is held long enough to clear them.
    reset_sync #(.STAGES(64)) core_reset_sync (
        .clk(clk_core), .reset_in(system_reset || core_request), .reset_out(core_reset)
    );
    reset_sync hram_reset_sync (.clk(clk_hram), .reset_in(system_reset || hram_request), .reset_out(hram_reset));
    reset_sync tx_reset_sync (.clk(clk_tx), .reset_in(system_reset || tx_request || !tx_ready), .reset_out(tx_reset));
    reset_sync rx_reset_sync (.clk(clk_rx), .reset_in(system_reset || !rx_ready), .reset_out(rx_reset));

    // Edge clock start-up, run from the control domain. The TX sequence
    // waits for PLL A, the RX sequence for the control unit's verdict on the
    // host clock.
    wire pll_a_lock_ctrl;
    wire rx_clock_divided;
    wire tx_edge_stop;
    wire tx_divider_reset;
    wire rx_edge_stop;
    wire rx_divider_reset;

    sync_bit pll_a_lock_to_ctrl (.clk(clk_ctrl), .data_in(pll_a_lock), .data_out(pll_a_lock_ctrl));

    edge_clock_start tx_edge_start (
        .clk(clk_ctrl),
        .reset(ctrl_reset),
        .clock_good(pll_a_lock_ctrl),
        .edge_stop(tx_edge_stop),
        .divider_reset(tx_divider_reset),
        .ready(tx_ready)
    );

    edge_clock_start #(
        .IDLE_RUNNING(1)
    ) rx_edge_start (
        .clk(clk_ctrl),
        .reset(ctrl_reset),
        .clock_good(!rx_clock_away),
        .edge_stop(rx_edge_stop),
        .divider_reset(rx_divider_reset),
        .ready(rx_ready)
    );

    // link RX, bank 6
    wire       [3:0]   rx_nibble0;
    wire       [3:0]   rx_nibble1;
    wire               rx_message_valid;
    wire               rx_message_ready;
    wire       [35:0]  rx_message_data;
    wire               rx_message_flush;
    wire               rx_locked;
    wire       [111:0] rx_count_gray;

    assign clk_rx_edge = link_rx_clk;

    link_phy_rx link_rx_phy (
        .clk_rx_edge(clk_rx_edge),
        .edge_stop(rx_edge_stop),
        .divider_reset(rx_divider_reset),
        .clk_rx(clk_rx),
        .rx_clock_divided(rx_clock_divided),
        .pad_data(link_rx_data),
        .rx_nibble0(rx_nibble0),
        .rx_nibble1(rx_nibble1)
    );

    link_rx link_receive (
        .clk(clk_rx),
        .rst(rx_reset),
        .rx_nibble0(rx_nibble0),
        .rx_nibble1(rx_nibble1),
        .msg_valid(rx_message_valid),
        .msg_ready(rx_message_ready),
        .msg_data(rx_message_data),
        .msg_flush(rx_message_flush),
        .locked(rx_locked),
        .count_gray(rx_count_gray)
    );

    // received messages into the core
    wire        core_message_valid;
    wire        core_message_ready;
    wire [35:0] core_message_data;
    wire        core_message_flush;

    async_fifo #(.WIDTH(36), .ADDR_BITS(5)) rx_to_core_fifo (
        .wr_clk(clk_rx), .wr_rst(rx_reset), .wr_halt(core_notice_rx),
        .wr_valid(rx_message_valid), .wr_ready(rx_message_ready), .wr_data(rx_message_data),
        .wr_flush(rx_message_flush),
        .rd_clk(clk_core), .rd_rst(core_reset), .rd_halt(rx_notice_core),
        .rd_valid(core_message_valid), .rd_ready(core_message_ready), .rd_data(core_message_data),
        .rd_flush(core_message_flush)
    );

    // Core domain. The dispatcher splits the received messages, and
    // msckf_core holds every filter unit.
    wire        observation_valid;
    wire        observation_ready;
    wire [15:0] observation_slot;
    wire [4:0]  observation_generation;
    wire [7:0]  observation_frame;
    wire [7:0]  observation_camera;
    wire [23:0] observation_x;
    wire [23:0] observation_y;
    wire        batch_valid;
    wire        batch_ready;
    wire        batch_header;
    wire [7:0]  batch_frame;
    wire [7:0]  batch_count;
    wire [15:0] batch_slot;
    wire [4:0]  batch_generation;
    wire        batch_last;
    wire        batch_cut;
    wire [2:0]  core_status;
    wire [95:0] core_count_gray;
    wire [31:0] dispatch_count_gray;

    wire        register_request;
    wire [7:0]  register_tag;
    wire [7:0]  register_operation;
    wire [15:0] register_address;
    wire [31:0] register_write_data;
    wire        register_acknowledge;
    wire [7:0]  register_response_tag;
    wire [7:0]  register_response_status;
    wire [15:0] register_response_address;
    wire [31:0] register_response_data;

    wire        response_valid;
    wire        response_ready;
    wire [35:0] response_data;
    wire        response_flush;

    msg_dispatch dispatch (
        .clk(clk_core),
        .rst(core_reset),
        .rx_valid(core_message_valid),
        .rx_ready(core_message_ready),
        .rx_data(core_message_data),
        .rx_flush(core_message_flush),
        .obs_valid(observation_valid),
        .obs_ready(observation_ready),
        .obs_slot(observation_slot),
        .obs_generation(observation_generation),
        .obs_frame(observation_frame),
        .obs_camera(observation_camera),
        .obs_x(observation_x),
        .obs_y(observation_y),
        .batch_valid(batch_valid),
        .batch_ready(batch_ready),
        .batch_header(batch_header),
        .batch_frame(batch_frame),
        .batch_count(batch_count),
        .batch_slot(batch_slot),
        .batch_generation(batch_generation),
        .batch_last(batch_last),
        .batch_cut(batch_cut),
        .reg_req(register_request),
        .reg_tag(register_tag),
        .reg_operation(register_operation),
        .reg_address(register_address),
        .reg_wdata(register_write_data),
        .reg_ack(register_acknowledge),
        .reg_rsp_tag(register_response_tag),
        .reg_rsp_status(register_response_status),
        .reg_rsp_address(register_response_address),
        .reg_rsp_data(register_response_data),
        .rsp_valid(response_valid),
        .rsp_ready(response_ready),
        .rsp_data(response_data),
        .rsp_flush(response_flush),
        .count_gray(dispatch_count_gray)
    );

    // Link TX sources: 0 pose and 1 frame from the core, 2 register
    // responses, 3 log data from the hram domain
    wire        pose_valid;
    wire        pose_ready;
    wire [35:0] pose_data;
    wire        pose_flush;
    wire        frame_valid;
    wire        frame_ready;
    wire [35:0] frame_data;
    wire        frame_flush;

    wire        log_valid;
    wire        log_ready;
    wire [35:0] log_data;
    wire        log_flush;

    wire [3:0]   source_valid;
    wire [3:0]   source_ready;
    wire [143:0] source_data;
    wire [3:0]   source_flush;

    async_fifo #(.WIDTH(36), .ADDR_BITS(5)) pose_fifo (
        .wr_clk(clk_core), .wr_rst(core_reset), .wr_halt(tx_notice_core),
        .wr_valid(pose_valid), .wr_ready(pose_ready), .wr_data(pose_data), .wr_flush(pose_flush),
        .rd_clk(clk_tx), .rd_rst(tx_reset), .rd_halt(core_notice_tx),
        .rd_valid(source_valid[0]), .rd_ready(source_ready[0]), .rd_data(source_data[35:0]),
        .rd_flush(source_flush[0])
    );

    async_fifo #(.WIDTH(36), .ADDR_BITS(4)) frame_fifo (
        .wr_clk(clk_core), .wr_rst(core_reset), .wr_halt(tx_notice_core),
        .wr_valid(frame_valid), .wr_ready(frame_ready), .wr_data(frame_data), .wr_flush(frame_flush),
        .rd_clk(clk_tx), .rd_rst(tx_reset), .rd_halt(core_notice_tx),
        .rd_valid(source_valid[1]), .rd_ready(source_ready[1]), .rd_data(source_data[71:36]),
        .rd_flush(source_flush[1])
    );

    async_fifo #(.WIDTH(36), .ADDR_BITS(4)) response_fifo (
        .wr_clk(clk_core), .wr_rst(core_reset), .wr_halt(tx_notice_core),
        .wr_valid(response_valid), .wr_ready(response_ready), .wr_data(response_data),
        .wr_flush(response_flush),
        .rd_clk(clk_tx), .rd_rst(tx_reset), .rd_halt(core_notice_tx),
        .rd_valid(source_valid[2]), .rd_ready(source_ready[2]), .rd_data(source_data[107:72]),
        .rd_flush(source_flush[2])
    );

    async_fifo #(.WIDTH(36), .ADDR_BITS(7)) log_fifo (
        .wr_clk(clk_hram), .wr_rst(hram_reset), .wr_halt(tx_notice_hram),
        .wr_valid(log_valid), .wr_ready(log_ready), .wr_data(log_data), .wr_flush(log_flush),
        .rd_clk(clk_tx), .rd_rst(tx_reset), .rd_halt(hram_notice_tx),
        .rd_valid(source_valid[3]), .rd_ready(source_ready[3]), .rd_data(source_data[143:108]),
        .rd_flush(source_flush[3])
    );

    // link TX, bank 7
    wire [7:0]  tx_byte;
    wire [31:0] tx_count_gray;

    link_tx link_transmit (
        .clk(clk_tx),
        .rst(tx_reset),
        .src_valid(source_valid),
        .src_ready(source_ready),
        .src_data(source_data),
        .src_flush(source_flush),
        .tx_byte(tx_byte),
        .count_gray(tx_count_gray)
    );

    link_phy_tx link_tx_phy (
        .clk_tx_edge(clk_tx_edge),
        .clk_tx_edge_90(clk_tx_edge_90),
        .edge_stop(tx_edge_stop),
        .divider_reset(tx_divider_reset),
        .clk_tx(clk_tx),
        .tx_byte(tx_reset ? 8'hC5 : tx_byte),
        .pad_data(link_tx_data),
        .pad_clk(link_tx_clk)
    );

    // Control domain, with the IMU, strobes and registers. Its events enter
    // the core through ctrl_to_core_fifo, and log_enable and dump_toggle go
    // to the hram domain.
    wire        event_valid;
    wire        event_ready;
    wire [35:0] event_data;
    wire        event_flush;
    wire        core_event_valid;
    wire        core_event_ready;
    wire [35:0] core_event_data;
    wire        core_event_flush;

    wire        link_up;
    wire        log_enable;
    wire        dump_toggle;

    ctrl_top control (
        .clk(clk_ctrl),
        .rst(ctrl_reset),
        .reg_req(register_request),
        .reg_tag(register_tag),
        .reg_operation(register_operation),
        .reg_address(register_address),
        .reg_wdata(register_write_data),
        .reg_ack(register_acknowledge),
        .reg_rsp_tag(register_response_tag),
        .reg_rsp_status(register_response_status),
        .reg_rsp_address(register_response_address),
        .reg_rsp_data(register_response_data),
        .rx_locked(rx_locked),
        .core_status(core_status),
        .rx_count_gray(rx_count_gray),
        .dispatch_count_gray(dispatch_count_gray),
        .tx_count_gray(tx_count_gray),
        .core_count_gray(core_count_gray),
        .imu_sclk(imu_sclk),
        .imu_cs_n(imu_cs_n),
        .imu_mosi(imu_mosi),
        .imu_miso(imu_miso),
        .imu_drdy(imu_drdy),
        .cam_strobe(cam_strobe),
        .rx_clock_div16(rx_clock_divided),
        .event_valid(event_valid),
        .event_ready(event_ready),
        .event_data(event_data),
        .event_flush(event_flush),
        .link_up(link_up),
        .rx_reset(rx_notice),
        .core_reset(core_notice),
        .hram_reset(hram_notice),
        .tx_reset(tx_notice),
        .log_enable(log_enable),
        .dump_toggle(dump_toggle)
    );

    async_fifo #(.WIDTH(36), .ADDR_BITS(5)) ctrl_to_core_fifo (
        .wr_clk(clk_ctrl), .wr_rst(ctrl_reset), .wr_halt(core_notice),
        .wr_valid(event_valid), .wr_ready(event_ready), .wr_data(event_data), .wr_flush(event_flush),
        .rd_clk(clk_core), .rd_rst(core_reset), .rd_halt(1'b0),
        .rd_valid(core_event_valid), .rd_ready(core_event_ready), .rd_data(core_event_data),
        .rd_flush(core_event_flush)
    );

    // filter core
    wire        core_record_valid;
    wire        core_record_ready;
    wire [35:0] core_record_data;
    wire        core_record_flush;

    msckf_core #(.LATE_CYCLES(LATE_CYCLES)) core (
        .clk(clk_core),
        .rst(core_reset),
        .event_valid(core_event_valid),
        .event_ready(core_event_ready),
        .event_data(core_event_data),
        .event_flush(core_event_flush),
        .obs_valid(observation_valid),
        .obs_ready(observation_ready),
        .obs_slot(observation_slot),
        .obs_generation(observation_generation),
        .obs_frame(observation_frame),
        .obs_camera(observation_camera),
        .obs_x(observation_x),
        .obs_y(observation_y),
        .batch_valid(batch_valid),
        .batch_ready(batch_ready),
        .batch_header(batch_header),
        .batch_frame(batch_frame),
        .batch_count(batch_count),
        .batch_slot(batch_slot),
        .batch_generation(batch_generation),
        .batch_last(batch_last),
        .batch_cut(batch_cut),
        .message_tap(core_message_valid && core_message_ready),
        .message_data(core_message_data),
        .pose_valid(pose_valid),
        .pose_ready(pose_ready),
        .pose_data(pose_data),
        .pose_flush(pose_flush),
        .frame_valid(frame_valid),
        .frame_ready(frame_ready),
        .frame_data(frame_data),
        .frame_flush(frame_flush),
        .record_valid(core_record_valid),
        .record_ready(core_record_ready),
        .record_data(core_record_data),
        .record_flush(core_record_flush),
        .link_up(link_up),
        .core_status(core_status),
        .core_count_gray(core_count_gray)
    );

    // HyperRAM, bank 2
    wire        hram_ck_enable;
    wire        hram_cs_n_out;
    wire        hram_device_reset_n;
    wire [15:0] hram_dq_out;
    wire        hram_dq_drive;
    wire [1:0]  hram_rwds_out;
    wire        hram_rwds_drive;
    wire [15:0] hram_dq_in;
    wire [1:0]  hram_rwds_in;
    wire        hram_delay_load_n;
    wire        hram_delay_move;
    wire        hram_delay_down;
    wire        hram_delay_limit;

    wire [7:0] hram_pad_dq_out;
    wire [7:0] hram_pad_dq_tristate;
    wire [7:0] hram_pad_dq_in;
    wire       hram_pad_rwds_out;
    wire       hram_pad_rwds_tristate;
    wire       hram_pad_rwds_in;

    hram_phy hram_io (
        .clk_hram(clk_hram),
        .clk_hram_q(clk_hram_q),
        .hram_reset(hram_reset),
        .ck_enable(hram_ck_enable),
        .cs_n(hram_cs_n_out),
        .device_reset_n(hram_device_reset_n),
        .dq_out(hram_dq_out),
        .dq_drive(hram_dq_drive),
        .rwds_out(hram_rwds_out),
        .rwds_drive(hram_rwds_drive),
        .dq_in(hram_dq_in),
        .rwds_in(hram_rwds_in),
        .delay_load_n(hram_delay_load_n),
        .delay_move(hram_delay_move),
        .delay_down(hram_delay_down),
        .delay_limit(hram_delay_limit),
        .pad_ck(hram_ck),
        .pad_cs_n(hram_cs_n),
        .pad_reset_n(hram_reset_n),
        .pad_dq_out(hram_pad_dq_out),
        .pad_dq_tristate(hram_pad_dq_tristate),
        .pad_dq_in(hram_pad_dq_in),
        .pad_rwds_out(hram_pad_rwds_out),
        .pad_rwds_tristate(hram_pad_rwds_tristate),
        .pad_rwds_in(hram_pad_rwds_in)
    );

    // log records from the core
    wire        record_valid;
    wire        record_ready;
    wire [35:0] record_data;
    wire        record_flush;

    async_fifo #(.WIDTH(36), .ADDR_BITS(5)) core_to_hram_fifo (
        .wr_clk(clk_core), .wr_rst(core_reset), .wr_halt(hram_notice_core),
        .wr_valid(core_record_valid), .wr_ready(core_record_ready), .wr_data(core_record_data),
        .wr_flush(core_record_flush),
        .rd_clk(clk_hram), .rd_rst(hram_reset), .rd_halt(core_notice_hram),
        .rd_valid(record_valid), .rd_ready(record_ready), .rd_data(record_data), .rd_flush(record_flush)
    );

    wire        hram_dump_open;
    wire [15:0] hram_dropped;
    wire        hram_initialized;
    wire [6:0]  hram_delay_tap;
    wire        hram_calibration_failed;

    hram_unit hram (
        .clk(clk_hram),
        .rst(hram_reset),
        .log_enable_async(log_enable),
        .dump_toggle_async(dump_toggle),
        .rec_valid(record_valid),
        .rec_ready(record_ready),
        .rec_data(record_data),
        .rec_flush(record_flush),
        .log_valid(log_valid),
        .log_ready(log_ready),
        .log_data(log_data),
        .log_flush(log_flush),
        .dump_open(hram_dump_open),
        .dropped(hram_dropped),
        .initialized(hram_initialized),
        .delay_tap(hram_delay_tap),
        .calibration_failed(hram_calibration_failed),
        .ck_enable(hram_ck_enable),
        .cs_n(hram_cs_n_out),
        .device_reset_n(hram_device_reset_n),
        .dq_out(hram_dq_out),
        .dq_drive(hram_dq_drive),
        .rwds_out(hram_rwds_out),
        .rwds_drive(hram_rwds_drive),
        .dq_in(hram_dq_in),
        .rwds_in(hram_rwds_in),
        .delay_load_n(hram_delay_load_n),
        .delay_move(hram_delay_move),
        .delay_down(hram_delay_down),
        .delay_limit(hram_delay_limit)
    );

    // the pads become BIDIR I/O cells, so ODDRX1F and DELAYF pack beside them
    assign hram_rwds = hram_pad_rwds_tristate ? 1'bz : hram_pad_rwds_out;
    assign hram_pad_rwds_in = hram_rwds;

    genvar dq_index;
    generate
        for (dq_index = 0; dq_index < 8; dq_index = dq_index + 1) begin : hram_dq_pad
            assign hram_dq[dq_index] = hram_pad_dq_tristate[dq_index] ? 1'bz : hram_pad_dq_out[dq_index];
        end
    endgenerate

    assign hram_pad_dq_in = hram_dq;

endmodule
