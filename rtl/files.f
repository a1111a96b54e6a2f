# RTL sources of msckf_top: one path a line, relative to the repository root, and +incdir+FOLDER for include headers
rtl/common/sync_bit.v
rtl/common/reset_sync.v
rtl/common/flush_control.v
rtl/common/async_fifo.v
rtl/common/handshake_sync.v
rtl/link/link_phy_rx.v
rtl/link/link_phy_tx.v
rtl/hram/hram_phy.v
rtl/top/edge_clock_start.v
rtl/top/msckf_top.v
rtl/link/crc32_byte.v
rtl/link/gray_counter.v
rtl/link/link_rx.v
rtl/link/link_tx.v
rtl/core/msg_dispatch.v
rtl/ctrl/clock_monitor.v
rtl/ctrl/ctrl_regs.v
rtl/ctrl/event_merge.v
rtl/ctrl/imu_spi.v
rtl/ctrl/strobe_group.v
rtl/ctrl/ctrl_top.v
