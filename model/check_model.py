"""Self-check of the reference model against floating-point arithmetic.

With --fault cordic the CORDIC angle table is damaged on purpose, with
--fault update a block may update once block 2 is reached whatever the
earlier blocks were, and with --fault inverse the gain step uses the matrix
of the previous valid block. The check must fail in each case.
"""

import cmath
import math
import random
import sys

import observer
import transmitter


def check_cordic(failures):
    worst_angle = 0.0
    worst_rotation = 0.0
    for step in range(0, 65536, 97):
        radians = step * 2.0 * math.pi / 65536.0
        vector = (int(20000 * math.cos(radians)) << 10, int(20000 * math.sin(radians)) << 10)
        measured = observer.cordic_vector(vector)
        error = ((measured - step + 32768) % 65536) - 32768
        worst_angle = max(worst_angle, abs(error))
        rotated = observer.cordic_rotate((16000, -9000), step)
        exact = complex(16000, -9000) * cmath.exp(1j * radians)
        worst_rotation = max(worst_rotation, abs(complex(*rotated) - exact))
    print(f"cordic: worst angle error {worst_angle} lsb, worst rotation error {worst_rotation:.2f} lsb")
    if worst_angle > 4:
        failures.append("vectoring angle error above 4 lsb")
    if worst_rotation > 8:
        failures.append("rotation error above 8 lsb")


def check_convergence(failures):
    samples = observer.CAPTURE_SAMPLES
    delay = 5
    reference = transmitter.reference_signal(samples + 64, seed=11)
    amplified = transmitter.amplifier(reference)
    feedback = transmitter.observe(amplified, delay, lambda m: 2.0 + 0.0004 * m, 0.0005, seed=12)
    reference = [transmitter.quantise(v) for v in reference[:samples]]
    feedback = [transmitter.quantise(v) for v in feedback]
    skip = 4 * (delay // 4)
    settings = observer.Settings(delay=delay)
    state = observer.State()
    for _ in range(2):
        entries = observer.process_capture(reference, feedback[skip:skip + samples], settings, state)
    early = sum(power for _, power in entries[2:6]) / 4
    late = sum(power for _, power in entries[-4:]) / 4
    gain = state.coefficients[0][0] / (1 << 22)
    print(f"convergence: error power {early:.0f} early, {late:.0f} late; linear coefficient {gain:.3f}")
    if not late < early:
        failures.append("error power does not fall over a capture")
    if abs(gain - 1.0 / 0.9) > 0.05:
        failures.append("linear coefficient does not approach the inverse amplifier gain")
    last_angle = entries[-1][0] & 0xFFFF
    expected = (2.0 + 0.0004 * (observer.LAST_SAMPLE + delay)) / (2.0 * math.pi) * 65536.0
    error = ((last_angle - int(expected) + 32768) % 65536) - 32768
    print(f"phase: last block {last_angle}, drift model {int(expected) % 65536}")
    if abs(error) > 400:
        failures.append("phase estimate does not follow the drift")


def capture(source, delay, phase, noise, seed, amplify=transmitter.amplifier):
    amplified = amplify(source)
    feedback = transmitter.observe(amplified, delay, phase, noise, seed)
    skip = 4 * (delay // 4)
    reference = [transmitter.quantise(v) for v in source[:observer.CAPTURE_SAMPLES]]
    feedback = [transmitter.quantise(v) for v in feedback[skip:skip + observer.CAPTURE_SAMPLES]]
    return reference, feedback


def constant_envelope(count, seed, amplitude=0.3):
    generator = random.Random(seed)
    return [amplitude * cmath.exp(2j * math.pi * generator.random()) for _ in range(count)]


def linear(samples):
    return transmitter.amplifier(samples, cubic=0j, quintic=0j, memory=0j)


def check_phase_jump(failures):
    delay = 6
    settings = observer.Settings(delay=delay)
    state = observer.State()
    source = constant_envelope(observer.CAPTURE_SAMPLES + 64, seed=21)
    reference, feedback = capture(source, delay, lambda m: 0.3, 0.0005, seed=22, amplify=linear)
    settled = observer.process_capture(reference, feedback, settings, state)
    floor = sum(power for _, power in settled[-8:]) / 8

    # block 0 silent, then the LO turned by half a circle
    source = constant_envelope(observer.CAPTURE_SAMPLES + 64, seed=23)
    for m in range(40):
        source[m] = 0j
    reference, feedback = capture(source, delay, lambda m: 0.3 + math.pi, 0.0005, seed=24, amplify=linear)
    entries = observer.process_capture(reference, feedback, settings, state)
    first = min(block for block, (phase, _) in enumerate(entries) if not phase & 0x20000)
    worst = max(power for _, power in entries[3:7])
    gain = complex(*state.coefficients[0]) / (1 << 22)
    print(f"phase jump: first updating block {first}, worst error power of blocks 3 to 6 {worst}, "
          f"settled {floor:.0f}; linear coefficient {gain:.3f}")
    if first != 3:
        failures.append("after a silent block 0 the first update is not in block 3")
    if worst > 4 * floor:
        failures.append("an update from samples rotated by the old phase disturbs the coefficients")


def check_power_step(failures):
    delay = 5
    settings = observer.Settings(delay=delay, rls_shift=0)
    state = observer.State()
    source = constant_envelope(observer.CAPTURE_SAMPLES + 64, seed=31)

    # every other block at half the amplitude, so the block energy steps by four
    for m in range(len(source)):
        if (m - observer.FIRST_SAMPLE) // observer.BLOCK_SAMPLES % 2 == 0:
            source[m] *= 0.5
    reference, feedback = capture(source, delay, lambda m: -1.2, 0.0002, seed=32, amplify=linear)
    entries = observer.process_capture(reference, feedback, settings, state)
    early = sum(power for _, power in entries[2:6]) / 4
    late = sum(power for _, power in entries[-8:]) / 8
    gain = complex(*state.coefficients[0]) / (1 << 22)
    print(f"power step: error power {early:.0f} early, {late:.0f} late; linear coefficient {gain:.3f}")
    if not late * 100 < early:
        failures.append("error power does not fall by 20 dB when the block energy steps by four")
    if abs(gain - 1.0 / 0.9) > 0.01:
        failures.append("linear coefficient does not settle at the inverse gain under a power step")


def delay_inverse():
    refresh = observer.refresh_inverse
    held = [(0, (0, 0), (0, 0), 0)]

    def delayed(*arguments):
        previous = held[0]
        held[0] = refresh(*arguments)
        return previous

    observer.refresh_inverse = delayed


def main():
    fault = sys.argv[sys.argv.index("--fault") + 1] if "--fault" in sys.argv else None
    if fault == "cordic":
        observer.ATAN_TABLE[3] += 40
    elif fault == "update":
        observer.updates_coefficients = lambda block, valid, first_valid: valid and block >= 2
    elif fault == "inverse":
        delay_inverse()
    elif fault is not None:
        print(f"unknown fault {fault}")
        return 2
    failures = []
    check_cordic(failures)
    check_convergence(failures)
    check_phase_jump(failures)
    check_power_step(failures)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("model check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
