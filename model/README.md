# Bit-exact model

## 1 Design

The package `bfc_model` models the station beamformer data path bit for bit. It covers the fs/4 downconverter, zero spans, beams, covariance, the requantizer, and the beam and dump packets with their Ethernet, IPv4 and UDP framing. It needs only NumPy and is used with `PYTHONPATH=model`. The schedule generator in `schedule.py` is a separate part of the package.

The downconverter coefficients are designed in `ddc.py` and written to `rtl/gen/bfc_ddc_coefficients_pkg.sv` by `model/gen_ddc_coefficients.py`. With `--check`, the generator compares the committed package and exits with an error if it differs, or if the filter design no longer reproduces the frozen taps `ddc.TAPS`.

## 2 Downconverter

The filter is a 31-tap symmetric lowpass designed by weighted least squares over three bands, with an exact zero at fs/4 as a constraint. The bands are the passband 0 to 2 MHz (weight 1), the alias band 4.25 to 8.25 MHz (weight 10) and the image band 10.5 to 12.5 MHz (weight 300). The taps are scaled so that the largest response is 2^19 and rounded. The centre tap is then moved by the rounding residue, so the zero at fs/4 holds exactly in integers and a DC input gives an output of exactly zero. The output is the accumulator shifted right by 14 after adding half an LSB, saturated to +/-32767. Product p uses tap k = 15 - p, as listed in the generated package.

The figures below come from `python3 -m bfc_model.ddc`.

| Figure | Value |
|---|---|
| Output for a tone of amplitude 2047 at fs/4 | 32,628 LSB (15.94 per input LSB) |
| Largest I or Q for a full-scale tone at any frequency | 32,752.8 LSB, below saturation |
| Passband 0 to 2 MHz | -0.27 to +0.03 dB |
| Alias band 4.25 to 8.25 MHz | -47.9 dB |
| Image rejection for abs(delta) up to 2 MHz, from the taps | 97.8 dB minimum |
| Image rejection, bit-exact tones at 16 offsets | 95.9 dB minimum |
| DC leakage | 0 |
| Accumulator range | +/-763,889,490 (31 bits) |

## 3 Conventions

Sample n of a converter stream carries the count c = first_count + n. An output b is produced for every b with first_count <= 4b <= last count and uses x[4b-k], k = 0..30. The mixer phase follows c, so the result does not depend on where a run starts. An output whose 31-sample span reaches before first_count (a restart) or holds an invalid sample is zero, and `ddc_valid` of its converter is low.

Snapshots are the outputs at b = 5f. Integration number f div INT_LENGTH groups the frames, and a dump is produced once the frame with f mod INT_LENGTH = INT_LENGTH - 1 has been taken. The first integration of a run is always flagged partial, because the first snapshots after a restart have incomplete spans. A dump carries the count of the first snapshot taken in it, the number of snapshots taken, the valid-snapshot count per converter pair and the mask of converters that were invalid in at least one snapshot. Accumulators are checked against 54 bits and beam sums against 38 bits. The model raises `OverflowError` rather than wrap.

Beam packets cover whole blocks of 512 beam samples starting at a multiple of 512. Part blocks at either end of a run are not sent. Port A carries beams 0 to 3 and the dumps, and port B carries beams 4 to 7. The expected frame list is in nominal order, in which each frame is ready at its last beam sample or last snapshot and beam frames go ahead of dump frames. `check_port_frames` accepts dump frames anywhere among the beam frames, because their place depends on free transmit space. It requires the IPv4 identification to rise by one per frame. Each entry of `swap_at` toggles the weight bank from that beam sample on and must be a multiple of 512.

## 4 Public functions

The functions that tests and testbenches use are listed below. Arrays are NumPy int64 unless noted.

| Module | Name | Result |
|---|---|---|
| ddc | `TAPS`, `OUTPUT_SHIFT`, `folded_products()`, `folded_coefficients()` | Unfolded taps, shift, and the 16 products in product order |
| ddc | `downconvert(samples, first_count, sample_valid)` | Folded bit-exact outputs of one or more elements (`DdcOutput`) |
| ddc | `downconvert_array(samples, first_count, converter_valid)` | 32 elements with zeroing per converter, `valid` per converter |
| ddc | `downconvert_float(samples, first_count, taps)` | Unfolded floating-point mixer, filter and decimator |
| ddc | `image_rejection_db(delta)`, `dc_leakage()`, `measure_tone(delta)` | Rejection figures from the taps and from bit-exact runs |
| ddc | `accumulator_range()`, `accumulator_width()` | Exact accumulator extremes over all 12-bit inputs |
| beams | `weight_tile_word(hr, hi)`, `complex_product(xr, xi, word)` | Tile word (hr, hr-hi, hr+hi) and the three-multiplier product |
| beams | `beam_sums(xr, xi, hr, hi)`, `form_beams(...)`, `bank_schedule(b, swap_at)` | Beam sums, checked against the plain product and 38 bits |
| beams | `beam_bound()`, `beam_width_needed()` | Worst-case beam sum and its width |
| covariance | `BASELINE_PAIRS`, `baseline_index(i, j)`, `baseline_pair(n)` | Baseline order n |
| covariance | `integrate(b, xr, xi, converter_valid, int_length)` | Dumps of the completed integrations of a run (`Dump`) |
| covariance | `covariance_bound(length)`, `check_accumulator(...)` | Worst-case sum and the 54-bit check |
| requant | `requantize(value, shift)`, `requantize_beams(re, im, shifts)` | 8-bit values, saturation flags and counts |
| packets | `build_beam_payload`, `build_dump_payload`, `dump_packets(dump, id)` | UDP payloads |
| packets | `build_frame(payload, port, udp_ports, identification)`, `wire_bytes(frame)` | Frame with FCS, and with preamble and SFD |
| packets | `parse_frame(data, preamble)`, `parse_payload(payload)` | Parsed fields, `PacketError` on any fault |
| packets | `split_wire_stream(data, enable)` | Frames from a byte stream, checking the 12-byte gap |
| station | `run_station(samples, converter_valid, config)` | Every result of a run and the frames per port (`StationResult`) |
| station | `check_port_frames(received, expected, port)` | List of faults, empty when a port matches |
| scene | `element_positions()`, `geometric_delays(az, el)` | Layout and arrival times |
| scene | `render(scene)` | 12-bit converter streams and `converter_valid` |
| scene | `steering_weights(directions, amplitude, gains)` | Quantized 16+16 weights |
| stats | `beam_statistics(levels, shifts)` | Requantized rms and saturation rate per shift |

## 5 Scenes

The station layout is a 6 x 6 grid at 2.5 m spacing with its four corners removed. Elements are numbered row by row from the north-west corner, with x to the east and y to the north, so converter n holds elements 8n to 8n+7. The band from 50 to 62.5 MHz is sampled in the fifth Nyquist zone without inversion, and the band centre of 56.25 MHz maps to fs/4. The spacing is 0.47 wavelengths at the band centre. Azimuth is measured from north through east, and elevation from the horizon.

Tones are computed exactly at every sample. Noise sources are delayed in the frequency domain, so they repeat with the scene length. Every element has a complex gain and an extra delay. Receiver noise is independent per element. Samples are rounded and clipped to 12 bits. A dropout clears `converter_valid` over a count range and fills the converter's samples with random codes.

## 6 Run output

`python3 -m bfc_model.run --scene dropout --out DIR` runs one of the scenes `tones`, `noise` or `dropout` and writes the files below. The dropout scene zeroes converter 2 over a fifth of the run, across an integration boundary. Options set the packet count, the first count, INT_LENGTH, the shift, the weight amplitude, the bank swap and the seed.

| File | Content |
|---|---|
| stimulus.txt | One line per count: count, valid[3:0], 32 samples (hex) |
| element_samples.npy, converter_valid.npy | The same stimulus as arrays |
| registers.txt | Register writes (word address, data) for INT_LENGTH, shifts, station ID, dumps and both ports |
| weights.txt | Bank, beam, element, hr, hi |
| ddc.npz, beams.npz, covariance.npz | Expected downconverter outputs, beams (with mask, bank, I, Q, saturation) and dumps |
| frames_a.hex, frames_b.hex | Expected frames per port, one per line, without preamble |
| frames_a.txt, frames_b.txt | Kind, count, index, ready sample and length of every frame |
| summary.json | Run settings and counts |

`python3 -m bfc_model.stats` prints the requantized beam rms and saturation rate for every shift and input level.

## 7 Limits

Frames and dumps dropped for want of FIFO room or transmit time depend on timing and are not modelled. A disabled port drops all of its frames. The IPv4 identification starts at `PortConfig.first_identification`. Transient packets are modelled only in the header and the beam-format parser.
