# Bit-exact model

## 1 Design

The package `bfc_model` models the station beamformer data path bit for bit. It covers the fs/4 downconverter, zero spans, nine beams, covariance, the requantizer, the beam, dump and transient packets of format version 2 with their Ethernet, IPv4 and UDP framing, and the records and SDRAM layout of the transient ring. It needs only NumPy and is used with `PYTHONPATH=model`. The schedule generator in `schedule.py` is a separate part of the package.

The product has nine beams and a frame of six sample periods. Beam forming and covariance integration also take eight beams (five-period frames), because the engine array is still tested at both sizes. Everything from the requantizers onwards, and the station run, is for nine beams only. The generated schedule ROMs hold the tables of both sizes and pick one by parameter. `model/gen_schedule.py --check` fails unless the beam count and frame of `rtl/bfc_pkg.sv` select a proved table, the engine array defaults to that count, the top level keeps the default and the model constants agree.

The downconverter coefficients are designed in `ddc.py` and written to `rtl/gen/bfc_ddc_coefficients_pkg.sv` by `model/gen_ddc_coefficients.py`. With `--check`, the generator compares the committed package and exits with an error if it differs, or if the filter design no longer reproduces the frozen taps `ddc.TAPS`.

## 2 Downconverter

The filter is a 31-tap symmetric lowpass designed by weighted least squares over three bands, with an exact zero at fs/4 as a constraint. The bands are the passband 0 to 2 MHz (weight 1), the alias band 4.25 to 8.25 MHz (weight 10) and the image band 10.5 to 12.5 MHz (weight 300). The taps are scaled so that the largest response is 2^19 and rounded. The centre tap is then moved by the rounding residue, so the zero at fs/4 holds exactly in integers and a DC input gives an output of exactly zero. The output is the accumulator shifted right by 14 after adding half an LSB, saturated to +/-32767. Product p uses tap k = 15 - p, as listed in the generated package and with its integer coefficient in the *hualpen-bfc Station Beamformer Specification*, section 4.2.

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

Snapshots are the outputs at b = 6f (b = 5f with eight beams), so a frame spans 24 counts. Integration number f div INT_LENGTH groups the frames, and a dump is produced once the frame with f mod INT_LENGTH = INT_LENGTH - 1 has been taken. A full integration m is labelled c = 24 m INT_LENGTH. INT_LENGTH runs from 1 to 1,041,667 (1,250,000 with eight beams). The first integration of a run is always flagged partial, because the first snapshots after a restart have incomplete spans. A dump carries the count of the first snapshot taken in it, the number of snapshots taken, the valid-snapshot count per converter pair and the mask of converters that were invalid in at least one snapshot. Accumulators are checked against 54 bits and beam sums against 38 bits. The model raises `OverflowError` rather than wrap.

Beam packets cover whole blocks of 512 beam samples starting at a multiple of 512. Part blocks at either end of a run are not sent. Port A carries beams 0 to 3 and the dumps, and port B carries beams 4 to 8. Every packet has format version 0x02 in byte 9. The beam layout of each frame kind and port is given below, with sample s of payload beam j at offset 16 + 2 n s + 2 j for n beams.

| Frame | Port | Beams in payload order | Bytes 10, 11 | UDP payload | UDP length | IPv4 length | Frame with FCS |
|---|---|---|---|---|---|---|---|
| Beam | A | 0, 1, 2, 3 | 0, 4 | 4,112 | 4,120 | 4,140 | 4,158 |
| Beam | B | 4, 5, 6, 7, 8 | 4, 5 | 5,136 | 5,144 | 5,164 | 5,182 |
| Transient | A | 0, 1, 2, 3, 8 | 0, 5 | 5,136 | 5,144 | 5,164 | 5,182 |
| Transient | B | 4, 5, 6, 7 | 4, 4 | 4,112 | 4,120 | 4,140 | 4,158 |
| Dump | A | | p, 176 | 2,880 | 2,888 | 2,908 | 2,926 |

The parser refuses any other pair of bytes 10 and 11, a payload of another length and any other format version. The expected frame list is in nominal order, in which each frame is ready at its last beam sample or last snapshot and beam frames go ahead of dump frames. `check_port_frames` accepts dump frames anywhere among the beam frames, because their place depends on free transmit space. It requires the IPv4 identification to rise by one per frame. Each entry of `swap_at` toggles the weight bank from that beam sample on and must be a multiple of 512.

## 4 Transient ring

A record is one beam sample of the nine beams, 144 bits with beam k at bits 16k + 15 to 16k as {I, Q}. The ring holds 7,281 blocks of 512 records (3,727,872 records, 0.596 s). Record b sits at address b mod 3,727,872, block m = b div 512 in slot m mod 7,281 with epoch tag (m div 7,281) mod 8. Slot s occupies SDRAM words 2,304 s to 2,304 s + 2,303, moved as bursts q = 9 s to 9 s + 8 at word address 256 q. Within a block, halfword 9r + k holds beam k of record r, and word w is {halfword 2w + 1, halfword 2w}. The readout gives port A the halfwords of beams 0, 1, 2, 3 and 8 of each record in turn (1,280 words) and port B those of beams 4 to 7 (1,024 words), packed two to a word in the same way, and halfword h of a port lands at payload offsets 16 + 2h (I) and 17 + 2h (Q). `ring.py` gives each of these steps, so a testbench can follow a block from the model's requantized beams to the SDRAM words and on to both payloads. The restart at c0 = 25,000,000 falls in block 12,207, slot 4,926 of epoch 1.

## 5 Accumulator width

A covariance product is at most 2 x 32,767^2 = 2,147,352,578 in magnitude per part. The longest integration is 1,041,667 snapshots (1 s at one snapshot in six), so a sum is at most 2,236,826,317,867,526, which needs 52 bits with the sign. The 54-bit accumulator therefore keeps 2 bits of margin (2.01 bits from the exact value) and would first wrap after 4,194,560 full-scale snapshots, 4.03 times the longest integration. The 64-bit dump field keeps 12 bits. `test_one_second_at_full_scale_leaves_two_bits_of_accumulator_and_twelve_of_dump_field` in `tests/model/test_covariance.py` builds the worst product from the model's three-multiplier form and checks these figures (passed on commit e30b401). With eight beams the longest integration is 1,250,000 snapshots, 53 bits with the sign and 1 bit of margin.

## 6 Public functions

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
| covariance | `integrate(b, xr, xi, converter_valid, int_length, beams=9)` | Dumps of the completed integrations of a run (`Dump`) |
| covariance | `frame_of(b, beams=9)`, `dump_count(m, int_length, beams=9)` | Frame of a beam sample, label of a full integration |
| covariance | `covariance_bound(length)`, `check_accumulator(...)` | Worst-case sum and the 54-bit check |
| requant | `requantize(value, shift)`, `requantize_beams(re, im, shifts)` | 8-bit values, saturation flags and counts |
| packets | `build_beam_payload`, `build_dump_payload`, `dump_packets(dump, id)` | UDP payloads |
| packets | `port_packet(kind, port, count, mask, bank, id, I, Q)` | Beam or transient packet of a port from (512, 9) beams |
| packets | `transient_packets(m, mask, bank, id, I, Q)` | Port A and port B transient packets of block m |
| packets | `port_beams(kind, port)`, `payload_bytes(kind, port)`, `length_fields(bytes)`, `frame_bytes(bytes)` | Beams of a packet, payload size, UDP and IPv4 lengths, frame size |
| packets | `build_frame(payload, port, udp_ports, identification)`, `wire_bytes(frame)` | Frame with FCS, and with preamble and SFD |
| packets | `parse_frame(data, preamble)`, `parse_payload(payload)` | Parsed fields, `PacketError` on any fault |
| packets | `split_wire_stream(data, enable)` | Frames from a byte stream, checking the 12-byte gap |
| station | `run_station(samples, converter_valid, config)` | Every result of a run and the frames per port (`StationResult`) |
| station | `check_port_frames(received, expected, port)` | List of faults, empty when a port matches |
| station | `transient_block(result, m, id)` | Both transient packets of block m of a run, or None |
| ring | `record_data(I, Q)`, `record_beams(data)`, `record_halfwords(I, Q)` | 144-bit records and back |
| ring | `record_address(b)`, `block_number(b)`, `block_slot(m)`, `block_epoch(m)`, `advance(slot, epoch, n)` | Ring address, slot and epoch |
| ring | `restart_block(c0)`, `restart_phases(c0, int_length)` | m0 with its slot and epoch, and the frame and integration phase of a restart |
| ring | `slot_words(s)`, `burst_numbers(s)`, `burst_address(q)` | SDRAM words and bursts of a slot |
| ring | `block_words(I, Q)`, `block_bursts(words)`, `port_words(words, port)` | Block words, its nine bursts, the readout's words per port |
| ring | `payload_body(words)`, `transient_payload(words, port, m, mask, bank, id)` | Transient payload from the readout's words |
| scene | `element_positions()`, `geometric_delays(az, el)` | Layout and arrival times |
| scene | `render(scene)` | 12-bit converter streams and `converter_valid` |
| scene | `steering_weights(directions, amplitude, gains)` | Quantized 16+16 weights |
| stats | `beam_statistics(levels, shifts)` | Requantized rms and saturation rate per shift, nine steered beams in noise |
| stats | `scene_statistics(name, shifts)` | Per-beam rms, peak, requantized rms and saturations of a reference scene |

## 7 Scenes

The station layout is a 6 x 6 grid at 2.5 m spacing with its four corners removed. Elements are numbered row by row from the north-west corner, with x to the east and y to the north, so converter n holds elements 8n to 8n+7. The band from 50 to 62.5 MHz is sampled in the fifth Nyquist zone without inversion, and the band centre of 56.25 MHz maps to fs/4. The spacing is 0.47 wavelengths at the band centre. Azimuth is measured from north through east, and elevation from the horizon.

Tones are computed exactly at every sample. Noise sources are delayed in the frequency domain, so they repeat with the scene length. Every element has a complex gain and an extra delay. Receiver noise is independent per element. Samples are rounded and clipped to 12 bits. A dropout clears `converter_valid` over a count range and fills the converter's samples with random codes.

## 8 Run output

`python3 -m bfc_model.run --scene dropout --out DIR` runs one of the scenes `tones`, `noise` or `dropout` and writes the files below. The dropout scene zeroes converter 2 over a fifth of the run, across an integration boundary. Options set the packet count, the first count, INT_LENGTH, the shift, the weight amplitude, the bank swap and the seed.

| File | Content |
|---|---|
| stimulus.txt | One line per count: count, valid[3:0], 32 samples (hex) |
| element_samples.npy, converter_valid.npy | The same stimulus as arrays |
| registers.txt | Register writes (word address, data) for INT_LENGTH, the nine shifts (0x0C0 to 0x0C8), station ID, dumps and both ports |
| weights.txt | Bank, beam, element, hr, hi |
| ddc.npz, beams.npz, covariance.npz | Expected downconverter outputs, beams (with mask, bank, I, Q, saturation) and dumps |
| frames_a.hex, frames_b.hex | Expected frames per port, one per line, without preamble |
| frames_a.txt, frames_b.txt | Kind, count, index, ready sample and length of every frame |
| summary.json | Run settings and counts |

The ninth beam looks towards azimuth 250 degrees at 20 degrees elevation, away from every source of the scenes.

`python3 -m bfc_model.stats` prints the requantized rms and saturation rate of nine steered beams in uncorrelated noise, for every shift and input level. With `--scene NAME` it prints, for each beam of a reference scene run with bank 0 throughout, the rms and peak of the 38-bit sums and the requantized rms and saturation rate per shift. The figures below come from `python3 -m bfc_model.stats --scene dropout --first-shift 21 --last-shift 25` on commit 402711d (2,520 beam samples, weight amplitude 32,767, seed 7). Each cell gives the rms in 8-bit LSB and the fraction of samples saturated.

| Shift | Beam 0 | Beam 1 | Beam 2 | Beam 3 | Beam 4 | Beam 5 | Beam 6 | Beam 7 | Beam 8 |
|---|---|---|---|---|---|---|---|---|---|
| 21 | 119.3, 1.0 | 104.5, 0.89 | 65.6, 0.13 | 33.7, 0 | 17.9, 0 | 11.0, 0 | 119.3, 1.0 | 104.5, 0.89 | 15.3, 0 |
| 22 | 111.1, 1.0 | 66.0, 0 | 34.5, 0 | 16.9, 0 | 8.9, 0 | 5.5, 0 | 111.1, 1.0 | 66.0, 0 | 7.7, 0 |
| 23 | 85.7, 0.054 | 33.0, 0 | 17.3, 0 | 8.4, 0 | 4.5, 0 | 2.8, 0 | 85.7, 0.054 | 33.0, 0 | 3.9, 0 |
| 24 | 42.9, 0 | 16.5, 0 | 8.6, 0 | 4.2, 0 | 2.3, 0 | 1.4, 0 | 42.9, 0 | 16.5, 0 | 1.9, 0 |
| 25 | 21.4, 0 | 8.2, 0 | 4.3, 0 | 2.1, 0 | 1.2, 0 | 0.8, 0 | 21.4, 0 | 8.2, 0 | 1.0, 0 |

Beams 0 and 6 point at the strong tone (azimuth 30 degrees, elevation 60 degrees, amplitude 66 LSB), and beams 1 and 7 at the weaker one. The run's default shift of 23 saturates 5.4% of the samples of beams 0 and 6, and one step more (24) leaves every beam unsaturated, with beam 8 at 1.9 LSB rms.

## 9 Limits

Frames and dumps dropped for want of FIFO room or transmit time depend on timing and are not modelled. A disabled port drops all of its frames. The IPv4 identification starts at `PortConfig.first_identification`. Transient packets are formed per block (`station.transient_block`, `ring.py`), but the trigger, the window, the metadata table and the readout order are left to the testbench. The station run does not take eight beams.
