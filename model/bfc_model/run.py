# ----------------------------------------------------------------------------
# run.py  scene through the model, expected outputs to a folder
# ----------------------------------------------------------------------------
import argparse
import json
import pathlib

import numpy as np

from . import scene, station
from .constants import (BASELINES, BEAMS, CONVERTER_PAIRS, CONVERTERS,
                        DDC_TAPS, DECIMATION, ELEMENTS, PACKET_SAMPLES,
                        SLOTS_PER_SECOND)

SCENES = ("tones", "noise", "dropout")

# ---------------------------------------------------------------- reference scenes
BEAM_DIRECTIONS = ((30.0, 60.0), (200.0, 40.0), (120.0, 75.0), (0.0, 90.0),
                   (300.0, 50.0), (90.0, 30.0), (30.0, 60.0), (200.0, 40.0),
                   (250.0, 20.0))
REQUANT_SHIFT_BASE = 0x0C0


def element_errors(seed):
    generator = np.random.default_rng(seed + 1000)
    gains = (1 + 0.1 * generator.standard_normal(ELEMENTS)) * \
        np.exp(1j * generator.uniform(-0.5, 0.5, ELEMENTS))
    delays = generator.uniform(0.0, 2e-9, ELEMENTS)
    return gains, delays


def reference_scene(name, first_count, samples, seed):
    gains, delays = element_errors(seed)
    tones = [scene.Tone(azimuth=30.0, elevation=60.0, offset=0.5e6, amplitude=66.0),
             scene.Tone(azimuth=200.0, elevation=40.0, offset=-1.25e6, amplitude=25.0, phase=1.0)]
    noise = [scene.NoiseSource(azimuth=120.0, elevation=75.0, rms=6.0)]
    if name == "tones":
        return scene.Scene(first_count=first_count, samples=samples, tones=tones,
                           receiver_noise=4.0, gains=gains, extra_delays=delays, seed=seed)
    if name == "noise":
        return scene.Scene(first_count=first_count, samples=samples, noise_sources=noise,
                           receiver_noise=8.0, gains=gains, extra_delays=delays, seed=seed)
    if name == "dropout":
        third = samples // 3
        dropouts = [scene.Dropout(converter=2, first_count=first_count + third,
                                  last_count=first_count + third + samples // 5)]
        return scene.Scene(first_count=first_count, samples=samples, tones=tones,
                           noise_sources=noise, receiver_noise=4.0, gains=gains,
                           extra_delays=delays, dropouts=dropouts, seed=seed)
    raise ValueError("unknown scene %s" % name)


# ---------------------------------------------------------------- writers
def write_stimulus(path, streams):
    lines = ["# count valid[3:0] element 0..31 (12-bit two's complement, hex)"]
    codes = streams.element_samples & 0xFFF
    valid = (streams.converter_valid * (1 << np.arange(CONVERTERS))).sum(axis=1)
    for n in range(codes.shape[0]):
        lines.append("%016x %x %s" % (streams.first_count + n, valid[n],
                                      " ".join("%03x" % code for code in codes[n])))
    path.write_text("\n".join(lines) + "\n")


def write_weights(path, config):
    lines = ["# bank beam element hr hi"]
    for bank in range(2):
        for beam in range(BEAMS):
            for element in range(ELEMENTS):
                lines.append("%d %d %2d %6d %6d" % (bank, beam, element,
                                                   config.weight_re[bank, beam, element],
                                                   config.weight_im[bank, beam, element]))
    path.write_text("\n".join(lines) + "\n")


def register_writes(config):
    writes = [(0x020, config.int_length), (0x026, config.station_id),
              (0x038, int(config.dumps_enabled))]
    writes += [(REQUANT_SHIFT_BASE + beam, shift) for beam, shift in enumerate(config.shifts)]
    for number, port in enumerate(config.ports):
        base = 0x080 + 32 * number
        writes += [(base + 1, port.src_mac >> 32), (base + 2, port.src_mac & 0xFFFFFFFF),
                   (base + 3, port.dst_mac >> 32), (base + 4, port.dst_mac & 0xFFFFFFFF),
                   (base + 5, port.src_ip), (base + 6, port.dst_ip),
                   (base + 7, (port.beam_ports[0] << 16) | port.beam_ports[1]),
                   (base + 8, (port.dump_ports[0] << 16) | port.dump_ports[1]),
                   (base + 0, int(port.enable))]
    return writes


def write_frames(folder, name, frames):
    (folder / ("frames_%s.hex" % name)).write_text(
        "".join(frame.frame.hex() + "\n" for frame in frames))
    lines = ["# frame kind count index ready_sample bytes"]
    for number, frame in enumerate(frames):
        lines.append("%d %d %d %d %d %d" % (number, frame.kind, frame.count, frame.index,
                                            frame.ready_sample, len(frame.frame)))
    (folder / ("frames_%s.txt" % name)).write_text("\n".join(lines) + "\n")


def write_outputs(folder, streams, config, result, scene_name, seed):
    folder.mkdir(parents=True, exist_ok=True)
    np.save(folder / "element_samples.npy", streams.element_samples.astype(np.int16))
    np.save(folder / "converter_valid.npy", streams.converter_valid)
    write_stimulus(folder / "stimulus.txt", streams)
    write_weights(folder / "weights.txt", config)
    (folder / "registers.txt").write_text(
        "# word address, data\n" +
        "".join("%03x %08x\n" % (address, data) for address, data in register_writes(config)))
    np.savez(folder / "ddc.npz", beam_sample=result.ddc.beam_sample, re=result.ddc.re,
             im=result.ddc.im, valid=result.ddc.valid)
    np.savez(folder / "beams.npz", beam_sample=result.beam_sample, re=result.beam_re,
             im=result.beam_im, mask=result.beam_mask, bank=result.beam_bank,
             quant_re=result.quant_re, quant_im=result.quant_im, saturated=result.saturated)
    dumps = result.dumps
    np.savez(folder / "covariance.npz",
             first_count=np.array([dump.first_count for dump in dumps], dtype=np.int64),
             frames=np.array([dump.frames for dump in dumps], dtype=np.int64),
             pair_valid=np.array([dump.pair_valid for dump in dumps],
                                 dtype=np.int64).reshape(-1, len(CONVERTER_PAIRS)),
             partial=np.array([dump.partial for dump in dumps], dtype=bool),
             mask=np.array([dump.converter_mask for dump in dumps], dtype=np.int64),
             re=np.array([dump.re for dump in dumps], dtype=np.int64).reshape(-1, BASELINES),
             im=np.array([dump.im for dump in dumps], dtype=np.int64).reshape(-1, BASELINES))
    for number, name in enumerate(("a", "b")):
        write_frames(folder, name, result.frames[number])

    summary = {
        "scene": scene_name, "seed": seed, "first_count": config.first_count,
        "samples": int(streams.element_samples.shape[0]),
        "clipped_samples": int(streams.clipped.sum()),
        "int_length": config.int_length, "shifts": list(config.shifts),
        "station_id": config.station_id, "swap_at": list(config.swap_at),
        "dumps_enabled": config.dumps_enabled,
        "beam_samples": int(result.beam_sample.size),
        "first_beam_sample": int(result.beam_sample[0]),
        "saturations": [int(value) for value in result.saturations],
        "dumps": len(dumps), "unfinished_snapshots": result.unfinished_snapshots,
        "frames": [len(frames) for frames in result.frames],
        "dropped_frames": list(result.dropped),
    }
    (folder / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    return summary


# ---------------------------------------------------------------- main
def build_config(first_count, scene_value, arguments):
    gains = scene_value.gains
    bank0 = scene.steering_weights(BEAM_DIRECTIONS, amplitude=arguments.weight, gains=gains)
    bank1 = scene.steering_weights(BEAM_DIRECTIONS[::-1], amplitude=arguments.weight, gains=gains)
    first_beam = -(-first_count // DECIMATION)
    first_block = -(-first_beam // PACKET_SAMPLES) * PACKET_SAMPLES
    swap_at = (first_block + PACKET_SAMPLES * arguments.swap_after,) if arguments.swap_after else ()
    return station.RunConfig(first_count=first_count,
                             weight_re=np.stack([bank0[0], bank1[0]]),
                             weight_im=np.stack([bank0[1], bank1[1]]),
                             swap_at=swap_at, int_length=arguments.int_length,
                             shifts=(arguments.shift,) * BEAMS,
                             station_id=arguments.station_id)


def reference_run(scene_name="dropout", packets=4, first_count=3 * SLOTS_PER_SECOND,
                  int_length=100, shift=23, weight=32767, swap_after=2, station_id=0x0B1C,
                  seed=7):
    """Streams, settings and model results of a reference scene that covers
    the given number of whole beam packets per port."""
    first_beam = -(-first_count // DECIMATION)
    first_block = -(-first_beam // PACKET_SAMPLES) * PACKET_SAMPLES
    last_count = (first_block + PACKET_SAMPLES * packets) * DECIMATION - 1
    samples = last_count - first_count + 1 + DDC_TAPS

    scene_value = reference_scene(scene_name, first_count, samples, seed)
    streams = scene.render(scene_value)
    settings = argparse.Namespace(weight=weight, swap_after=swap_after, int_length=int_length,
                                  shift=shift, station_id=station_id)
    config = build_config(first_count, scene_value, settings)
    result = station.run_station(streams.element_samples, streams.converter_valid, config)
    return streams, config, result


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m bfc_model.run")
    parser.add_argument("--scene", choices=SCENES, default="dropout")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--packets", type=int, default=4,
                        help="whole beam packets per port to cover")
    parser.add_argument("--first-count", type=int, default=3 * SLOTS_PER_SECOND)
    parser.add_argument("--int-length", type=int, default=100)
    parser.add_argument("--shift", type=int, default=23)
    parser.add_argument("--weight", type=int, default=32767, help="steering weight amplitude")
    parser.add_argument("--swap-after", type=int, default=2,
                        help="swap banks after this many whole packets, 0 for none")
    parser.add_argument("--station-id", type=int, default=0x0B1C)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args(argv)

    streams, config, result = reference_run(
        arguments.scene, arguments.packets, arguments.first_count, arguments.int_length,
        arguments.shift, arguments.weight, arguments.swap_after, arguments.station_id,
        arguments.seed)
    summary = write_outputs(arguments.out, streams, config, result, arguments.scene, arguments.seed)
    print(json.dumps(summary, indent=2))


if __name__ == "__main__":
    main()
