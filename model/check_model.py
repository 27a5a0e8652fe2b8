"""Self-check of the reference model against floating-point arithmetic.

With --fault the CORDIC angle table is damaged on purpose, and the check
must then fail.
"""

import cmath
import math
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


def main():
    if "--fault" in sys.argv:
        observer.ATAN_TABLE[3] += 40
    failures = []
    check_cordic(failures)
    check_convergence(failures)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("model check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
