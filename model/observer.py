"""Bit-exact reference model of the predistortion observer's estimation."""

import math
from dataclasses import dataclass, field

CAPTURE_SAMPLES = 2048
BLOCK_SAMPLES = 32
BLOCK_COUNT = 63
FIRST_SAMPLE = 4
LAST_SAMPLE = FIRST_SAMPLE + BLOCK_COUNT * BLOCK_SAMPLES - 1
STREAM_START = 1
COEFFICIENT_COUNT = 6
LOG_DEPTH = 256

CORDIC_ITERATIONS = 16
CORDIC_GAIN = 39797
ATAN_TABLE = [round(math.atan(2.0 ** -i) / (2.0 * math.pi) * (1 << 18)) for i in range(CORDIC_ITERATIONS)]


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def saturate_symmetric(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high, min(high, value))


def complex_product(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conjugate_product(a, b):
    """a times the conjugate of b, full precision."""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def switch_sample(multiplier_count):
    """Index in a block from which the previous block's phase and coefficients apply."""
    spacing = 12 // multiplier_count
    return 24 // spacing - 1


def sample_spacing(multiplier_count):
    return 12 // multiplier_count


def cordic_rotate(sample, angle):
    """Rotate a 16-bit complex sample by a 16-bit binary angle (2^16 is a full turn)."""
    real, imag = sample
    turn = angle & 0xFFFF
    if (turn >> 14) in (1, 2):
        real, imag = -real, -imag
        turn = (turn - 0x8000) & 0xFFFF
    if turn >= 0x8000:
        turn -= 0x10000
    residual = turn << 2
    x = real << 2
    y = imag << 2
    for i in range(CORDIC_ITERATIONS):
        if residual >= 0:
            x, y, residual = x - (y >> i), y + (x >> i), residual - ATAN_TABLE[i]
        else:
            x, y, residual = x + (y >> i), y - (x >> i), residual + ATAN_TABLE[i]
    return (saturate((x * CORDIC_GAIN) >> 18, 16), saturate((y * CORDIC_GAIN) >> 18, 16))


def normalise(vector):
    shift = 0
    while True:
        real = vector[0] >> shift
        imag = vector[1] >> shift
        if -32768 <= real <= 32767 and -32768 <= imag <= 32767:
            return real, imag
        shift += 1


def cordic_vector(vector):
    """Angle of a wide complex value as a 16-bit binary angle."""
    real, imag = normalise(vector)
    residual = 0
    if real < 0:
        real, imag = -real, -imag
        residual = 1 << 17
    x = real << 2
    y = imag << 2
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, residual = x + (y >> i), y - (x >> i), residual + ATAN_TABLE[i]
        else:
            x, y, residual = x - (y >> i), y + (x >> i), residual - ATAN_TABLE[i]
    return ((residual + 2) >> 2) & 0xFFFF


@dataclass
class Settings:
    delay: int = 0
    taps: tuple = (0, 0x4000, 0)
    lms_shift: int = 6
    rls_shift: int = 1
    phase_threshold: int = 0x10000
    excitation_threshold: int = 256
    regularization: int = 1024
    multiplier_count: int = 3


@dataclass
class State:
    coefficients: list = field(default_factory=lambda: [(1 << 22, 0)] + [(0, 0)] * 5)
    capture_count: int = 0
    log_pointer: int = 0
    log_phase: list = field(default_factory=lambda: [None] * LOG_DEPTH)
    log_power: list = field(default_factory=lambda: [None] * LOG_DEPTH)
    phase: int = 0


@dataclass
class Basis:
    x: tuple
    cubic: tuple
    quintic: tuple
    magnitude: int


def fractional_delay(feedback, index, residual, taps):
    window = [feedback[index + residual - 1 + m] for m in range(3)]
    real = sum(taps[m] * window[m][0] for m in range(3)) >> 14
    imag = sum(taps[m] * window[m][1] for m in range(3)) >> 14
    return (saturate(real, 16), saturate(imag, 16))


def basis_terms(x):
    magnitude = min((x[0] * x[0] + x[1] * x[1]) >> 15, 32767)
    fourth = (magnitude * magnitude) >> 15
    cubic = ((x[0] * magnitude) >> 15, (x[1] * magnitude) >> 15)
    quintic = ((x[0] * fourth) >> 15, (x[1] * fourth) >> 15)
    return Basis(x, cubic, quintic, magnitude)


def refresh_inverse(power_current, power_previous, cross, regularization):
    """Scaled inverse of the linear terms' regularised correlation matrix."""
    a = power_current + regularization
    d = power_previous + regularization
    determinant = a * d - (cross[0] * cross[0] + cross[1] * cross[1])
    determinant = max(determinant, 1)
    shift = determinant.bit_length() - 1
    divisor = (determinant << 15) >> shift
    reciprocal = (1 << 31) // divisor
    p00 = saturate_symmetric(((d * reciprocal) << 15) >> shift, 18)
    p11 = saturate_symmetric(((a * reciprocal) << 15) >> shift, 18)
    p01 = (saturate_symmetric(((-cross[0] * reciprocal) << 15) >> shift, 18),
           saturate_symmetric(((cross[1] * reciprocal) << 15) >> shift, 18))
    p10 = (p01[0], -p01[1])
    return p00, p01, p10, p11


def updates_coefficients(block, valid, first_valid):
    """A block updates only if every one of its samples was rotated by a phase of this capture."""
    return valid and first_valid is not None and first_valid <= block - 2


def coefficient_word(value):
    real = (value[0] >> 8) & 0xFFFF
    imag = (value[1] >> 8) & 0xFFFF
    return (imag << 16) | real


def narrow(value):
    return (value[0] >> 8, value[1] >> 8)


def process_capture(reference, feedback, settings, state, trace=None):
    """Run one capture through the engine and solver; updates state in place.

    reference and feedback are the 2,048 captured samples of each stream as
    (I, Q) pairs of signed 16-bit integers. Returns the list of log entries
    written, each as (phase word, power word).
    """
    residual = settings.delay & 3
    switch = switch_sample(settings.multiplier_count)
    taps = settings.taps
    coefficients = list(state.coefficients)
    active = [narrow(c) for c in coefficients]
    angle_active = 0
    angle_pending = 0
    first_valid = None
    inverse = None
    entries = []

    previous = basis_terms(fractional_delay(feedback, FIRST_SAMPLE - 1, residual, taps))
    for block in range(BLOCK_COUNT):
        gradient = [(0, 0)] * COEFFICIENT_COUNT
        error_power = 0
        correlation = (0, 0)
        power_current = 0
        power_previous = 0
        cross = (0, 0)
        for offset in range(BLOCK_SAMPLES):
            index = FIRST_SAMPLE + block * BLOCK_SAMPLES + offset
            if block > 0 and offset == switch:
                angle_active = angle_pending
                active = [narrow(c) for c in coefficients]
            current = basis_terms(fractional_delay(feedback, index, residual, taps))
            terms = [current.x, current.cubic, current.quintic, previous.x, previous.cubic, previous.quintic]
            model = [0, 0]
            for k in range(COEFFICIENT_COUNT):
                product = complex_product(active[k], terms[k])
                model[0] += product[0]
                model[1] += product[1]
            output = (saturate(model[0] >> 14, 16), saturate(model[1] >> 14, 16))
            target = cordic_rotate(reference[index], angle_active)
            error = (saturate(target[0] - output[0], 16), saturate(target[1] - output[1], 16))
            for k in range(COEFFICIENT_COUNT):
                product = conjugate_product(error, terms[k])
                gradient[k] = (gradient[k][0] + product[0], gradient[k][1] + product[1])
            error_power += error[0] * error[0] + error[1] * error[1]
            product = conjugate_product(current.x, reference[index])
            correlation = (correlation[0] + product[0], correlation[1] + product[1])
            power_current += current.magnitude
            power_previous += previous.magnitude
            product = conjugate_product(current.x, previous.x)
            cross = (cross[0] + (product[0] >> 15), cross[1] + (product[1] >> 15))
            if trace is not None:
                trace.append((index, current.x, output, target, error))
            previous = current

        low_correlation = (max(abs(correlation[0]), abs(correlation[1])) >> 6) < settings.phase_threshold
        low_excitation = power_current < settings.excitation_threshold
        valid = not (low_correlation or low_excitation)
        if valid:
            angle_pending = cordic_vector(correlation)
            inverse = refresh_inverse(power_current, power_previous, cross, settings.regularization)
        update = updates_coefficients(block, valid, first_valid)
        if valid and first_valid is None:
            first_valid = block
        if update:
            for k in (1, 2, 4, 5):
                step = (gradient[k][0] >> settings.lms_shift, gradient[k][1] >> settings.lms_shift)
                coefficients[k] = (saturate(coefficients[k][0] + step[0], 24),
                                   saturate(coefficients[k][1] + step[1], 24))
            p00, p01, p10, p11 = inverse
            g0 = (gradient[0][0] >> 14, gradient[0][1] >> 14)
            g3 = (gradient[3][0] >> 14, gradient[3][1] >> 14)
            cross_term = complex_product(p01, g3)
            step0 = (p00 * g0[0] + cross_term[0], p00 * g0[1] + cross_term[1])
            cross_term = complex_product(p10, g0)
            step3 = (cross_term[0] + p11 * g3[0], cross_term[1] + p11 * g3[1])
            shift = 10 + settings.rls_shift
            coefficients[0] = (saturate(coefficients[0][0] + (step0[0] >> shift), 24),
                               saturate(coefficients[0][1] + (step0[1] >> shift), 24))
            coefficients[3] = (saturate(coefficients[3][0] + (step3[0] >> shift), 24),
                               saturate(coefficients[3][1] + (step3[1] >> shift), 24))

        phase_word = (angle_pending & 0xFFFF)
        phase_word |= int(low_correlation) << 16
        phase_word |= int(not update) << 17
        phase_word |= block << 18
        phase_word |= (state.capture_count & 0xFF) << 24
        power_word = error_power >> 5
        state.log_phase[state.log_pointer] = phase_word
        state.log_power[state.log_pointer] = power_word
        state.log_pointer = (state.log_pointer + 1) % LOG_DEPTH
        entries.append((phase_word, power_word))

    state.coefficients = coefficients
    state.capture_count = (state.capture_count + 1) & 0xFFFF
    state.phase = angle_pending
    return entries


def coefficient_bus(state):
    """The 192-bit coefficient bus as an integer, coefficient 0 in the low bits."""
    bus = 0
    for k, value in enumerate(state.coefficients):
        bus |= coefficient_word(value) << (32 * k)
    return bus


def capture_cycle_bounds(multiplier_count):
    spacing = sample_spacing(multiplier_count)
    streamed = LAST_SAMPLE - STREAM_START + 1
    return streamed * spacing, streamed * spacing + 36
