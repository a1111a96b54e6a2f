#!/bin/sh
# Link testbenches (link_rx, link_tx, msg_dispatch): make target tb-link
# RTL_DIR selects the sources, so a deliberately broken copy can be checked too, and
# SIM=verilator runs Verilator instead of Icarus.
set -u
cd "$(dirname "$0")/../.."

RTL_DIR=${RTL_DIR:-rtl}
OUT=${OUT:-build/tblink}
mkdir -p "$OUT"
. tb/link/bench.sh

common="$RTL_DIR/common/sync_bit.v $RTL_DIR/common/reset_sync.v $RTL_DIR/common/flush_control.v $RTL_DIR/common/async_fifo.v"
link="$RTL_DIR/link/crc32_byte.v $RTL_DIR/link/gray_counter.v"

bench tb_link_rx tb/link/tb_link_rx.v $RTL_DIR/link/link_rx.v $link $common
bench tb_link_tx tb/link/tb_link_tx.v tb/link/tb_fifo_writer.v $RTL_DIR/link/link_tx.v $link $common
bench tb_msg_dispatch tb/link/tb_msg_dispatch.v tb/link/tb_fifo_writer.v $RTL_DIR/core/msg_dispatch.v $link $common

summary
