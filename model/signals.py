import math
import random

SAMPLE_RATE = 40e6
CORE_CLOCK = 1.0625e9
FULL_SCALE = 2047


def quantize(value):
    return max(-FULL_SCALE - 1, min(FULL_SCALE, int(round(value))))


def sample_cycles(count, start=0):
    """Core cycles at which a lane's samples are at the pins (26.5625 cycles apart)."""
    step = CORE_CLOCK / SAMPLE_RATE
    return [start + int(k * step) for k in range(count)]


def noise(count, rms, seed=0):
    """Complex Gaussian noise, rms per component, as (i, q) pairs."""
    generator = random.Random(seed)
    return [(quantize(generator.gauss(0.0, rms)), quantize(generator.gauss(0.0, rms)))
            for _ in range(count)]


def _add(first, second):
    return [(quantize(a[0] + b[0]), quantize(a[1] + b[1])) for a, b in zip(first, second)]


def carrier(count, amplitude, frequency=0.0, noise_rms=0.0, seed=0):
    """Continuous tone at a frequency offset in Hz."""
    tone = []
    for k in range(count):
        phase = 2 * math.pi * frequency * k / SAMPLE_RATE
        tone.append((amplitude * math.cos(phase), amplitude * math.sin(phase)))
    return _add(tone, noise(count, noise_rms, seed))


def level_step(count, step_at, rms_before, rms_after, seed=0):
    """Noise whose level changes at sample step_at."""
    generator = random.Random(seed)
    samples = []
    for k in range(count):
        rms = rms_before if k < step_at else rms_after
        samples.append((quantize(generator.gauss(0.0, rms)), quantize(generator.gauss(0.0, rms))))
    return samples


def pulse_train(count, width, pri, amplitude, start=0, pulses=None, frequency=0.0,
                chirp=0.0, noise_rms=0.0, seed=0):
    """Radar pulses of width samples every pri samples (pri may be fractional).

    The frequency of each pulse ramps linearly from frequency - chirp/2 to
    frequency + chirp/2 (Hz). Returns the samples and the first sample index
    of every pulse.
    """
    pulse_starts = []
    k = 0
    while pulses is None or k < pulses:
        first = start + int(round(k * pri))
        if first >= count:
            break
        pulse_starts.append(first)
        k += 1

    signal = [(0.0, 0.0)] * count
    for first in pulse_starts:
        phase = 0.0
        for n in range(width):
            if first + n >= count:
                break
            ramp = (n / (width - 1) - 0.5) if width > 1 else 0.0
            phase += 2 * math.pi * (frequency + chirp * ramp) / SAMPLE_RATE
            signal[first + n] = (amplitude * math.cos(phase), amplitude * math.sin(phase))
    return _add(signal, noise(count, noise_rms, seed)), pulse_starts
