rtl/bfc_pkg.sv
rtl/capture/bfc_capture_pkg.sv
rtl/common/bfc_sync_bit.sv
rtl/common/bfc_reset_sync.sv
rtl/common/bfc_gray_counter_sync.sv
rtl/capture/bfc_capture_io.sv
rtl/capture/bfc_capture_align.sv
rtl/capture/bfc_capture_port.sv
rtl/capture/bfc_adc_spi.sv
rtl/capture/bfc_capture_array.sv
rtl/top/bfc_core_stub.sv
rtl/top/bfc_top.sv
