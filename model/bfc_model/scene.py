# ----------------------------------------------------------------------------
# scene.py  station layout, sky sources and converter streams
# ----------------------------------------------------------------------------
from dataclasses import dataclass, field

import numpy as np

from .constants import (CONVERTERS, ELEMENTS, LANES, SAMPLE_MAX, SAMPLE_MIN,
                        SAMPLE_RATE, WEIGHT_MAX)

# ---------------------------------------------------------------- station layout
SPEED_OF_LIGHT = 299_792_458.0
ELEMENT_SPACING = 2.5
ZONE_OFFSET = 2 * SAMPLE_RATE
CENTRE_FREQUENCY = ZONE_OFFSET + SAMPLE_RATE / 4
GRID_SIDE = 6


def element_positions():
    """East and north position (m) of every element, 32 x 2.

    A 6 x 6 grid at 2.5 m without its four corners, numbered row by row from
    the north-west, so element e = 8 * converter + lane."""
    centre = (GRID_SIDE - 1) / 2
    corners = {(0, 0), (0, GRID_SIDE - 1), (GRID_SIDE - 1, 0), (GRID_SIDE - 1, GRID_SIDE - 1)}
    positions = []
    for row in range(GRID_SIDE):
        for column in range(GRID_SIDE):
            if (row, column) in corners:
                continue
            positions.append(((column - centre) * ELEMENT_SPACING,
                              (centre - row) * ELEMENT_SPACING))
    return np.array(positions)


def direction_vector(azimuth, elevation):
    """Unit vector (east, north, up) towards a source; azimuth in degrees
    from north through east, elevation in degrees above the horizon."""
    azimuth = np.radians(azimuth)
    elevation = np.radians(elevation)
    return np.array([np.cos(elevation) * np.sin(azimuth),
                     np.cos(elevation) * np.cos(azimuth),
                     np.sin(elevation)])


def geometric_delays(azimuth, elevation, positions=None):
    """Arrival time (s) at each element relative to the array centre."""
    if positions is None:
        positions = element_positions()
    return -(positions @ direction_vector(azimuth, elevation)[:2]) / SPEED_OF_LIGHT


def sky_frequency(if_frequency):
    """The band 50 to 62.5 MHz is sampled in the fifth Nyquist zone, so an
    intermediate frequency f appears at 50 MHz + f without inversion."""
    return ZONE_OFFSET + np.asarray(if_frequency, dtype=float)


# ---------------------------------------------------------------- sources
@dataclass
class Tone:
    azimuth: float
    elevation: float
    offset: float
    amplitude: float
    phase: float = 0.0


@dataclass
class NoiseSource:
    azimuth: float
    elevation: float
    rms: float


@dataclass
class Dropout:
    converter: int
    first_count: int
    last_count: int


@dataclass
class Scene:
    first_count: int
    samples: int
    tones: list = field(default_factory=list)
    noise_sources: list = field(default_factory=list)
    receiver_noise: float = 0.0
    gains: np.ndarray = None
    extra_delays: np.ndarray = None
    dropouts: list = field(default_factory=list)
    seed: int = 0


@dataclass
class SceneStreams:
    first_count: int
    element_samples: np.ndarray
    converter_valid: np.ndarray
    clipped: np.ndarray


def element_gains(scene):
    if scene.gains is None:
        return np.ones(ELEMENTS, dtype=complex)
    return np.asarray(scene.gains, dtype=complex)


def element_delays(scene, azimuth, elevation):
    delays = geometric_delays(azimuth, elevation)
    if scene.extra_delays is not None:
        delays = delays + np.asarray(scene.extra_delays, dtype=float)
    return delays


def render_tone(scene, tone, count):
    """A real tone at fs/4 + offset arriving with the element delays."""
    if_frequency = SAMPLE_RATE / 4 + tone.offset
    cycles = (if_frequency / SAMPLE_RATE * scene.first_count) % 1.0
    cycles = cycles + if_frequency / SAMPLE_RATE * (count - scene.first_count)
    delays = element_delays(scene, tone.azimuth, tone.elevation)
    gains = element_gains(scene)
    phase = (2 * np.pi * cycles[:, None] - 2 * np.pi * sky_frequency(if_frequency) * delays[None, :]
             + tone.phase + np.angle(gains)[None, :])
    return tone.amplitude * np.abs(gains)[None, :] * np.cos(phase)


def render_noise(scene, source, generator):
    """Band-limited white noise over the converter band, delayed per element
    in the frequency domain (circular over the scene length)."""
    length = scene.samples
    bins = np.fft.rfftfreq(length, 1.0 / SAMPLE_RATE)
    spectrum = generator.standard_normal(bins.size) + 1j * generator.standard_normal(bins.size)
    spectrum[0] = 0.0
    if length % 2 == 0:
        spectrum[-1] = 0.0
    delays = element_delays(scene, source.azimuth, source.elevation)
    gains = element_gains(scene)
    shift = np.exp(-2j * np.pi * np.outer(sky_frequency(bins), delays))
    signal = np.fft.irfft(spectrum[:, None] * shift * gains[None, :], n=length, axis=0)
    reference = np.fft.irfft(spectrum, n=length)
    return signal * source.rms / reference.std()


def render(scene):
    """Converter streams of the scene: 12-bit samples (N, 32), rounded and
    clipped, and converter_valid (N, 4)."""
    generator = np.random.default_rng(scene.seed)
    count = scene.first_count + np.arange(scene.samples, dtype=np.int64)
    signal = np.zeros((scene.samples, ELEMENTS))
    for tone in scene.tones:
        signal += render_tone(scene, tone, count)
    for source in scene.noise_sources:
        signal += render_noise(scene, source, generator)
    if scene.receiver_noise:
        signal += scene.receiver_noise * generator.standard_normal(signal.shape)

    rounded = np.rint(signal)
    clipped = (rounded < SAMPLE_MIN) | (rounded > SAMPLE_MAX)
    samples = np.clip(rounded, SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)

    valid = np.ones((scene.samples, CONVERTERS), dtype=bool)
    for dropout in scene.dropouts:
        inside = (count >= dropout.first_count) & (count <= dropout.last_count)
        valid[inside, dropout.converter] = False
        lanes = slice(dropout.converter * LANES, (dropout.converter + 1) * LANES)
        garbage = generator.integers(SAMPLE_MIN, SAMPLE_MAX + 1, size=(int(inside.sum()), LANES))
        samples[inside, lanes] = garbage
    return SceneStreams(first_count=scene.first_count, element_samples=samples,
                        converter_valid=valid, clipped=clipped)


# ---------------------------------------------------------------- steering weights
def steering_weights(directions, amplitude=WEIGHT_MAX, gains=None, frequency=CENTRE_FREQUENCY):
    """16+16 weights, one row per (azimuth, elevation), that phase the
    elements to the direction at the given sky frequency. Known element
    gains are corrected in phase only. Returns (hr, hi) of shape (K, 32)."""
    if not 0 <= amplitude <= WEIGHT_MAX:
        raise ValueError("weight amplitude outside 0..%d" % WEIGHT_MAX)
    rows = []
    for azimuth, elevation in directions:
        phase = 2 * np.pi * frequency * geometric_delays(azimuth, elevation)
        if gains is not None:
            phase = phase - np.angle(np.asarray(gains, dtype=complex))
        rows.append(amplitude * np.exp(1j * phase))
    weights = np.array(rows)
    hr = np.clip(np.rint(weights.real), -WEIGHT_MAX, WEIGHT_MAX).astype(np.int64)
    hi = np.clip(np.rint(weights.imag), -WEIGHT_MAX, WEIGHT_MAX).astype(np.int64)
    return hr, hi


def beam_response(hr, hi, azimuth, elevation, frequency=CENTRE_FREQUENCY):
    """Array factor of quantized weights towards a direction, normalised to
    the sum of the weight magnitudes."""
    weights = np.asarray(hr) + 1j * np.asarray(hi)
    arrival = np.exp(-2j * np.pi * frequency * geometric_delays(azimuth, elevation))
    return np.abs(weights @ arrival) / np.abs(weights).sum(axis=-1)
