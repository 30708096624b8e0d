rtl/bfc_pkg.sv
rtl/gen/bfc_schedule_pkg.sv
rtl/engine/bfc_engine_pkg.sv
rtl/gen/bfc_schedule_rom.sv
rtl/gen/bfc_dump_rom.sv
rtl/engine/bfc_tile_ram.sv
rtl/common/bfc_multiplier.sv
rtl/engine/bfc_engine.sv
rtl/engine/bfc_channel_tile.sv
rtl/engine/bfc_collector.sv
rtl/engine/bfc_dump_reader.sv
rtl/engine/bfc_engine_array.sv
