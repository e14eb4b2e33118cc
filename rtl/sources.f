# Synthesis sources, include path rtl/include
rtl/cdc/cdc_fifo.v
rtl/cdc/cdc_gray.v
rtl/cdc/cdc_handshake.v
rtl/cdc/cdc_reset_sync.v
rtl/cdc/stream_stage.v
rtl/cdc/cdc_sync.v
rtl/link/lane_decode.v
rtl/link/lane_rx.v
rtl/link/link_merge.v
rtl/link/link_rx.v
rtl/idft/idft_bank.v
rtl/idft/idft_queue.v
rtl/idft/idft_twiddles.v
rtl/idft/idft_mult.v
rtl/idft/idft_cmul.v
rtl/idft/idft_butterfly.v
rtl/idft/idft_engine.v
rtl/core/capture_core.v
rtl/core/corr_lane.v
rtl/core/dispatcher.v
rtl/core/engine_slice.v
rtl/core/occasion_store.v
rtl/core/peak_search.v
rtl/core/prach_core.v
rtl/core/profile_acc.v
rtl/core/reducer.v
rtl/core/report_builder.v
rtl/core/search_arith.v
rtl/core/search_float.v
rtl/core/search_leak.v
rtl/core/store_drop_queue.v
rtl/core/store_group.v
rtl/core/store_group_ram.v
rtl/core/zc_gen.v
rtl/ctrl/ctrl_clock_meter.v
rtl/ctrl/ctrl_clock_monitor.v
rtl/ctrl/ctrl_commit.v
rtl/ctrl/ctrl_flash.v
rtl/ctrl/ctrl_mdio.v
rtl/ctrl/ctrl_regfile.v
rtl/ctrl/ctrl_request.v
rtl/ctrl/ctrl_soft_reset.v
rtl/ctrl/ctrl_timebase.v
rtl/ctrl/ctrl_top.v
rtl/eth/eth_crc32.v
rtl/eth/eth_frame_buffer.v
rtl/eth/eth_mac_rx.v
rtl/eth/eth_mac_tx.v
rtl/eth/eth_readout.v
rtl/eth/eth_rgmii_rx.v
rtl/eth/eth_rgmii_tx.v
rtl/eth/eth_top.v
rtl/sram/capture_bus.v
rtl/sram/capture_fifo.v
rtl/sram/capture_pins.v
rtl/sram/capture_readout.v
rtl/sram/capture_replay.v
rtl/sram/capture_sram.v
rtl/sram/capture_unit.v
rtl/top/clock_gen.v
rtl/top/prach_top.v
