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
rtl/core/core_log.v
rtl/ctrl/clock_monitor.v
rtl/ctrl/ctrl_regs.v
rtl/ctrl/event_merge.v
rtl/ctrl/imu_spi.v
rtl/ctrl/strobe_group.v
rtl/ctrl/ctrl_top.v
rtl/hram/hram_ctrl.v
rtl/hram/log_writer.v
rtl/hram/log_dump.v
rtl/hram/hram_unit.v
+incdir+rtl/arith
rtl/arith/add_sub_chain.v
rtl/arith/fp36_add.v
rtl/arith/fp36_sub.v
rtl/arith/fp36_mul.v
rtl/arith/fp36_rmul.v
rtl/arith/fp36_recip.v
rtl/arith/fp36_recip_iter.v
rtl/arith/fp36_coef.v
rtl/qr/qr_delay.v
rtl/qr/qr_lane.v
rtl/qr/qr_vector.v
rtl/qr/qr_array.v
rtl/track/track_store.v
rtl/cov/cov_ram.v
rtl/cov/cov_delay.v
rtl/cov/cov_lane.v
rtl/cov/cov_unit.v
rtl/track/track_counter.v
rtl/proj/proj_delay.v
rtl/proj/proj_ram.v
rtl/proj/null_proj.v
+incdir+rtl/imu
rtl/imu/imu_ram.v
rtl/imu/imu_delay.v
rtl/imu/imu_prop.v
rtl/core/event_tap.v
rtl/core/frame_announce.v
rtl/core/track_feeder.v
rtl/core/row_merge.v
rtl/core/frame_sequencer.v
rtl/core/msckf_core.v
+incdir+rtl/eng
rtl/eng/track_ram.v
rtl/eng/track_delay.v
rtl/eng/track_engine.v
