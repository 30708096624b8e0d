# Top-level testbench

## 1 Design

`bfc_tb_top` drives every pin of the design under test from bus functional models and records what the design sends. The design is `bfc_top` from the flow's file lists by default. The make variables `DUT` (module name) and `DUT_FILES` (file list) select another, such as the stand-in `bfc_tb_loopback` that the harness checks use, or a synthesized netlist with its cell models.

The models are listed below.

| Model | Pins | Behaviour |
|---|---|---|
| `bfc_adc_bfm` (4) | `adc_dco`, `adc_fco`, `adc_data`, converter SPI | 12-bit words MSB first at 300 Mb/s DDR, DCO edges in the centre of each bit, FCO six ones and six zeros. Own start phase and frame period (ppm), skew per lane, frames with the bit clock stopped, the frame pattern broken or the data slipped by one bit. Three-wire SPI slave with test mode (0x00D), user patterns (0x019 to 0x01C) and transfer (0x0FF). |
| `bfc_ref_bfm` | `ref_clk_10m`, `pps_in` | 10 MHz reference, PPS edges at a signed offset from a numbered reference edge |
| `bfc_spi_master` | station SPI | mode 0 at 25 MHz, write, read and cut frames, chip select gap set per run |
| `bfc_rgmii_monitor` (2) | `eth_*_txc`, `eth_*_tx_ctl`, `eth_*_txd` | samples both TXC edges, strips preamble and SFD, writes each frame with its FCS, gap and error flags |
| `bfc_rgmii_source` (2) | `eth_*_rxc`, `eth_*_rx_ctl`, `eth_*_rxd` | RXC with centred data, in-band link status between frames, counted frames on request, RXC stop |

## 2 Runs

The pytest driver in `tests/top` builds the Verilator model once per source content under `build/tb/`, writes the stimulus of each scenario from the bit-exact model, runs it and compares every captured frame with the model.

| Command | Result |
|---|---|
| `make tb` | all top-level tests |
| `make -f tb/Makefile sim OBJ=DIR` | Verilator build of `bfc_top` |
| `make -f tb/Makefile loopback OBJ=DIR` | Verilator build of the stand-in |
| `make -f tb/Makefile icarus DUT=NAME DUT_FILES="..." OBJ=DIR` | Icarus build of any design |

A run takes plusargs that name its files: `adc0` to `adc3` (converter stimulus), `pps` (reference and PPS schedule), `script` (timed host actions), `log` (event log), `eth_a` and `eth_b` (captured frames) and `stop_ns` (time limit, after which the log ends in `timeout`).

## 3 Script

The script is read line by line. Times are in ps, addresses and data in hexadecimal.

| Command | Action |
|---|---|
| `at T`, `wait T` | wait until time T, or for T |
| `write A D`, `read A` | SPI access, logged with its start time |
| `poll A M V I T` | read A every I until (data and M) equals V, logged `done` or `timeout` after T |
| `abort A D N` | write frame cut after N bits |
| `spi H G` | SCK half period H and chip select gap G |
| `link P U S D`, `rxclock P R`, `rxframes P N L` | in-band status, RXC running, N frames of L bytes on port P |
| `trigger L`, `mark W`, `finish` | trigger pin level, log mark, end of run |

## 4 Station settings

The file `tests/cases/top/station.json` holds the settings that every scenario shares. A converter sample with count c is placed at the pins from the start of slot c plus `pin_offset_ps`, and the converter phases of the scenarios are deviations from that point. The slot of count c starts at the array edge that takes the restart PPS edge, 10 ns after the reference edge. Scenario times are written from a nominal start and moved by `startup_us`, the length of the power-on reset. The first PPS edge is then 400 us later to leave time for the four converters to align, and the host arms it 60 us before the edge after polling alignment.

## 5 Scenarios

Each scenario file in `tests/cases/top` overrides the station settings. The tests that need the integrated design are marked as expected failures that accept only the exception raised while `rtl/top/bfc_top.sv` is missing, and a marker is removed when its scenario passes.

| Test | Case |
|---|---|
| `test_basic_beams_and_dumps` | basic |
| `test_converter_dropout_and_recovery` | dropout |
| `test_phase_sweep_keeps_pin_to_beam_delay` | phase_sweep, two phase sets |
| `test_pps_at_window_edges` | pps_window, PPS 1.751 and 8.249 ns after the reference edge |
| `test_drifting_converter_zeroed_before_misindexing` | drift |
| `test_link_drop_on_port_b` | link_drop |
| `test_reset_alone_in_traffic` | reset, one run per reset |
| `test_weight_swap_at_packet_edge` | weight_swap |
| `test_weight_write_refused_while_swap_pending` | weight_refused |
| `test_dump_during_full_beam_traffic` | dump_traffic |
