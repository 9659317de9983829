"""Fixed-point range and Doppler FFT engines, and the radar scenes that feed them."""

from dataclasses import dataclass

import numpy as np

SLICES = 4
CHANNELS = 4
RANGE_BINS = 256
COLUMNS = RANGE_BINS * SLICES * CHANNELS

RANGE_SHIFT = 5
DOPPLER_SHIFT = 4

INT16_MIN = -0x8000
INT16_MAX = 0x7FFF


@dataclass
class Target:
    range_bin: float
    doppler: float
    angle: float
    amplitude: float
    phase: float


@dataclass
class Scene:
    targets: list
    noise: float


def make_scene(rng, chirps, count=4):
    # Peak Doppler output is amplitude * N / 2, so the amplitude limit halves for N = 32.
    top = min(3600.0, 0.9 * 65536.0 / chirps)
    bins = []
    while len(bins) < count:
        candidate = rng.uniform(8.0, 248.0)
        if all(abs(candidate - other) > 6.0 for other in bins):
            bins.append(candidate)

    targets = [
        Target(range_bin=b,
               doppler=rng.uniform(-0.5, 0.5),
               angle=rng.uniform(-0.5, 0.5),
               amplitude=rng.uniform(1024.0, top),
               phase=rng.uniform(0.0, 1.0))
        for b in bins
    ]
    return Scene(targets=targets, noise=rng.uniform(256.0, 384.0))


def round_half_up(values):
    # Ties go up. The small offset keeps exact ties (DC and quarter-rate bins)
    # from flipping on FFT round-off between machines.
    return np.floor(values + 0.5 + 2.0 ** -20).astype(np.int64)


def saturate(values):
    clipped = np.clip(values, INT16_MIN, INT16_MAX)
    return clipped, int(np.count_nonzero(clipped != values))


def to_complex(samples):
    return samples[..., 0].astype(np.float64) + 1j * samples[..., 1].astype(np.float64)


def to_samples(values):
    return np.stack([round_half_up(values.real), round_half_up(values.imag)], axis=-1)


def range_input(rng, scene, chirps):
    """Samples of one range frame, shape (slice, chirp, channel, sample, re/im)."""
    chirp = np.arange(chirps).reshape(1, chirps, 1, 1)
    channel = (np.arange(SLICES).reshape(SLICES, 1, 1, 1) * CHANNELS
               + np.arange(CHANNELS).reshape(1, 1, CHANNELS, 1))
    sample = np.arange(RANGE_BINS).reshape(1, 1, 1, RANGE_BINS)

    signal = np.zeros((SLICES, chirps, CHANNELS, RANGE_BINS), dtype=np.complex128)
    for target in scene.targets:
        cycles = (target.range_bin * sample / RANGE_BINS
                  + target.doppler * chirp
                  + target.angle * channel
                  + target.phase)
        signal = signal + target.amplitude * np.exp(2j * np.pi * cycles)

    shape = signal.shape
    signal = signal + scene.noise * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))

    samples, clipped = saturate(to_samples(signal))
    if clipped:
        raise ValueError(f"range input saturates in {clipped} components")
    return samples


def range_engine(samples):
    """X = round(DFT256(x) / 32) per chirp and channel, saturated to int16."""
    spectrum = np.fft.fft(to_complex(samples), axis=-1) / (1 << RANGE_SHIFT)
    return saturate(to_samples(spectrum))


def cube_columns(spectrum):
    """Reorder range outputs (slice, chirp, channel, bin) into Doppler columns.

    Column r * 16 + ch holds range bin r of channel ch over all chirps, and
    channel ch belongs to slice ch / 4.
    """
    slices, chirps, channels, bins, _ = spectrum.shape
    ordered = spectrum.transpose(3, 0, 2, 1, 4)
    return ordered.reshape(bins * slices * channels, chirps, 2)


def doppler_engine(columns):
    """Y = round(DFTN(X) / 16) per column, saturated to int16."""
    spectrum = np.fft.fft(to_complex(columns), axis=-1) / (1 << DOPPLER_SHIFT)
    return saturate(to_samples(spectrum))
