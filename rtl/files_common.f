rtl/common/nvt_pkg.sv
rtl/common/crc32c_pkg.sv
rtl/lane/lane_pkg.sv
rtl/ring/ring_pkg.sv
rtl/staging/stg_pkg.sv
rtl/steer/steer_pkg.sv
rtl/trace/trace_pkg.sv
rtl/common/sync_bit.sv
rtl/common/clear_count.sv
rtl/common/pulse_sync.sv
rtl/common/cdc_reset_handshake.sv
rtl/common/async_fifo.sv
rtl/mac/mac_rgmii_rx.sv
rtl/mac/mac_framer.sv
rtl/mac/mac_frame_fifo.sv
rtl/mac/mac_rx.sv
rtl/mac/mac_tx_clock.sv
rtl/steer/steer_parse.sv
rtl/steer/steer_table.sv
rtl/steer/steer_out.sv
rtl/steer/steer.sv
rtl/lane/lane_skid.sv
rtl/lane/lane_fifo.sv
rtl/lane/lane_crc.sv
rtl/lane/lane_ctx.sv
rtl/lane/lane_wr.sv
rtl/lane/lane_stg.sv
rtl/lane/lane_post.sv
rtl/lane/lane_pdu.sv
rtl/lane/lane_reasm.sv
rtl/lane/lane_core.sv
rtl/lane/lane.sv
rtl/ring/ring_fifo.sv
rtl/ring/ring_array.sv
rtl/ring/ring_side.sv
rtl/ring/ring_post.sv
rtl/ring/ring_reader.sv
rtl/ring/ring_regs.sv
rtl/ring/ring_consumer.sv
rtl/ring/ring_mgr.sv
rtl/staging/stg_port.sv
rtl/staging/stg_arbiter.sv
rtl/staging/stg_seq.sv
rtl/staging/sdram_ctrl.sv
rtl/staging/stg_phase.sv
rtl/staging/stg_train.sv
rtl/staging/stg_sdram_side.sv
rtl/host/usb_fifo_if.sv
rtl/host/host_link.sv
rtl/host/regbus_decode.sv
rtl/host/mdio_master.sv
rtl/host/sys_regs.sv
rtl/host/conn_mgr.sv
rtl/host/event_counters.sv
rtl/host/host_stage.sv
rtl/trace/trace_unit.sv
rtl/top/reset_ctrl.sv
rtl/top/clock_monitor.sv
rtl/top/nvt_top.sv
