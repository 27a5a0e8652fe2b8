"""Transmitter and observation path used to make test captures."""

import cmath
import math
import random


def quantise(value):
    real = max(-32768, min(32767, int(round(value.real * 32768.0))))
    imag = max(-32768, min(32767, int(round(value.imag * 32768.0))))
    return (real, imag)


def reference_signal(count, seed, rms=0.22, bandwidth_taps=6):
    """Band-limited complex Gaussian reference, clipped at full scale."""
    generator = random.Random(seed)
    white = [complex(generator.gauss(0.0, 1.0), generator.gauss(0.0, 1.0)) for _ in range(count + bandwidth_taps)]
    filtered = []
    for n in range(count):
        filtered.append(sum(white[n + k] for k in range(bandwidth_taps)))
    scale = rms / math.sqrt(2.0 * bandwidth_taps)
    samples = []
    for value in filtered:
        value *= scale
        magnitude = abs(value)
        if magnitude > 0.95:
            value *= 0.95 / magnitude
        samples.append(value)
    return samples


def tone(count, cycles_per_sample=0.0137, amplitude=0.5):
    return [amplitude * cmath.exp(2j * math.pi * cycles_per_sample * n) for n in range(count)]


def amplifier(samples, gain=0.9, cubic=-0.18 + 0.05j, quintic=0.04 - 0.02j, memory=0.06 - 0.03j):
    """Memory polynomial power amplifier: compression, AM/PM and one tap of memory."""
    output = []
    previous = 0j
    for value in samples:
        power = abs(value) ** 2
        current = value * (1.0 + cubic * power + quintic * power * power)
        output.append(gain * (current + memory * previous))
        previous = value
    return output


def observe(amplified, loop_delay, phase_of_sample, noise_rms, seed, lead=0):
    """Feedback as the ADC sends it: delayed, turned by the observation LO, with noise.

    Sample m of the returned stream is the amplifier output of reference
    sample m - loop_delay; samples before the reference starts are taken
    from the amplifier's idle output (zero).
    """
    generator = random.Random(seed)
    count = len(amplified) + lead
    stream = []
    for m in range(count):
        source = m - loop_delay
        value = amplified[source] if 0 <= source < len(amplified) else 0j
        value *= cmath.exp(1j * phase_of_sample(m))
        value += complex(generator.gauss(0.0, noise_rms), generator.gauss(0.0, noise_rms))
        stream.append(value)
    return stream
