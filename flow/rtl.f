rtl/bfc_pkg.sv
rtl/gen/bfc_ddc_coefficients_pkg.sv
rtl/gen/bfc_schedule_pkg.sv
rtl/engine/bfc_engine_pkg.sv
rtl/capture/bfc_capture_pkg.sv
rtl/common/bfc_sync_bit.sv
rtl/common/bfc_reset_sync.sv
rtl/common/bfc_gray_counter_sync.sv
rtl/capture/bfc_capture_io.sv
rtl/capture/bfc_capture_align.sv
rtl/capture/bfc_capture_port.sv
rtl/capture/bfc_adc_spi.sv
rtl/capture/bfc_capture_array.sv
rtl/ddc/bfc_ddc_element.sv
rtl/ddc/bfc_ddc_span.sv
rtl/ddc/bfc_ddc_sequencer.sv
rtl/ddc/bfc_ddc_array.sv
rtl/gen/bfc_schedule_rom.sv
rtl/gen/bfc_dump_rom.sv
rtl/engine/bfc_tile_ram.sv
rtl/common/bfc_multiplier.sv
rtl/engine/bfc_engine.sv
rtl/engine/bfc_channel_tile.sv
rtl/engine/bfc_collector.sv
rtl/engine/bfc_dump_reader.sv
rtl/engine/bfc_engine_array.sv
rtl/net/bfc_requant.sv
rtl/net/bfc_beam_packetizer.sv
rtl/net/bfc_dump_packetizer.sv
rtl/net/bfc_transient_buffer.sv
rtl/net/bfc_udp_framer.sv
rtl/net/bfc_tx_fifo.sv
rtl/net/bfc_mac_tx.sv
rtl/net/bfc_frame_losses.sv
rtl/net/bfc_rgmii_tx.sv
rtl/net/bfc_rgmii_rx_status.sv
rtl/net/bfc_net.sv
rtl/regs/bfc_event_counter.sv
rtl/regs/bfc_clock_detect.sv
rtl/regs/bfc_clock_monitor.sv
rtl/regs/bfc_reset_control.sv
rtl/regs/bfc_mdio_master.sv
rtl/regs/bfc_spi_slave.sv
rtl/regs/bfc_register_bus.sv
rtl/regs/bfc_register_file.sv
rtl/regs/bfc_timing.sv
rtl/regs/bfc_regs.sv
rtl/sdram/bfc_sdram_controller.sv
rtl/sdram/bfc_sdram_io.sv
rtl/sdram/bfc_sdram.sv
rtl/transient/bfc_transient_table.sv
rtl/transient/bfc_transient_writer.sv
rtl/transient/bfc_transient_readout.sv
rtl/transient/bfc_transient.sv
rtl/top/bfc_core.sv
rtl/top/bfc_top.sv
