#!/bin/sh
# Control domain testbench (ctrl_top and its parts): make target tb-ctrl
# RTL_DIR selects the sources, so a deliberately broken copy can be checked too, and
# SIM=verilator runs Verilator instead of Icarus.
set -u
cd "$(dirname "$0")/../.."

RTL_DIR=${RTL_DIR:-rtl}
OUT=${OUT:-build/tblink}
mkdir -p "$OUT"
. tb/link/bench.sh

common="$RTL_DIR/common/sync_bit.v $RTL_DIR/common/reset_sync.v $RTL_DIR/common/flush_control.v $RTL_DIR/common/async_fifo.v"
control="$RTL_DIR/ctrl/clock_monitor.v $RTL_DIR/ctrl/ctrl_regs.v $RTL_DIR/ctrl/event_merge.v $RTL_DIR/ctrl/imu_spi.v $RTL_DIR/ctrl/strobe_group.v $RTL_DIR/ctrl/ctrl_top.v"

bench tb_ctrl tb/ctrl/tb_ctrl.v tb/ctrl/tb_imu_slave.v $control $common
bench tb_ctrl_chain tb/ctrl/tb_ctrl_chain.v tb/link/tb_fifo_writer.v $RTL_DIR/core/msg_dispatch.v $RTL_DIR/link/gray_counter.v $control $common

summary
