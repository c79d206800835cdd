"""Hand-computed checks of the model's arithmetic."""

import math
import os
import sys
import traceback

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from cre_model import (CHANNELS, COMMIT, DUMP_LEN, ERRORS, Beamformer, Channel, CreModel,  # noqa: E402
                       DelayLine, Fir, Nco, Normalizer, conjugate_product, direct_normalizer,
                       lag_word, pack_sample, reflected_normalizer, round_shift)


def test_round_half_up():
    assert round_shift(32, 6) == 1
    assert round_shift(-32, 6) == 0
    assert round_shift(-33, 6) == -1
    assert round_shift(95, 6) == 1
    assert round_shift(96, 6) == 2


def test_beamformer():
    beamformer = Beamformer()
    beamformer.weights = [(300, 400), (0, 0), (0, 0), (0, 0)]
    # (10 + 20j)(300 + 400j) = -5000 + 10000j, over 1024 gives -4.88 and 9.77
    assert beamformer.process([(10, 20), (0, 0), (0, 0), (0, 0)]) == (-5, 10)

    # 5 (-512 + 512j) = -2560 + 2560j, over 1024 gives -2.5 and 2.5
    beamformer.weights = [(-512, 512), (0, 0), (0, 0), (0, 0)]
    assert beamformer.process([(5, 0), (0, 0), (0, 0), (0, 0)]) == (-2, 3)

    # Largest Q sum 4 x 32768 gives 128.5 and saturates at 127
    beamformer.weights = [(-512, -512)] * 4
    assert beamformer.process([(-32, -32)] * 4) == (0, 127)

    # Smallest I sum 4 x -32736 gives -127.4, so -128 is reached without saturation
    beamformer.weights = [(511, -512)] * 4
    assert beamformer.process([(-32, -32)] * 4) == (-128, 0)


def test_fir_impulse():
    fir = Fir()
    fir.coefficients = [8, 16, 24, 32, 40, 48, 56, 64]
    outputs = [fir.process((64, -64))] + [fir.process((0, 0)) for _ in range(16)]
    assert [i for i, _ in outputs] == [1, 2, 3, 4, 5, 6, 7, 8, 8, 7, 6, 5, 4, 3, 2, 1, 0]
    assert [q for _, q in outputs] == [-1, -2, -3, -4, -5, -6, -7, -8, -8, -7, -6, -5, -4, -3, -2, -1, 0]


def test_fir_saturation():
    fir = Fir()
    fir.coefficients = [0] * 7 + [400]
    outputs = [fir.process((100, -100)) for _ in range(9)]
    # One tap gives 40,000 over 512, 78.1, and two taps 156.3, which saturates
    assert outputs[6:] == [(0, 0), (78, -78), (127, -128)]


def test_normalizer_rounding_and_saturation():
    direct = direct_normalizer()
    # Gain 1024 passes the filter output, which saturates at 4 bits
    assert direct.process((5, -3)) == (5, -3)
    assert direct.process((127, -128)) == (7, -8)
    direct.gain = 640
    # Gain 640 scales by 0.625: 6.25, 6.875, -7.5, 7.5, -8.75, -80
    assert direct.process((10, 11)) == (6, 7)
    assert direct.process((-12, 12)) == (-7, 7)
    assert direct.process((-14, -128)) == (-8, -8)

    reflected = reflected_normalizer()
    # Gain 256 divides by 4: 0.5, -0.5, -0.75, 3.5, -4.5, -4.75
    assert reflected.process((2, -2)) == (1, 0)
    assert reflected.process((-3, 14)) == (-1, 3)
    assert reflected.process((-18, -19)) == (-4, -4)


def test_replica_reset_values():
    beamformer = Beamformer()
    fir = Fir()
    direct = direct_normalizer()
    replica = [direct.process(fir.process(beamformer.process([(12, -13)] + [(0, 0)] * 3)))
               for _ in range(9)]
    # Weight 256 gives 3 and -3.25, and the two middle taps of 256 average the beam with
    # zeros first (1.5 and -1.5), then with itself
    assert replica == [(0, 0)] * 7 + [(2, -1), (3, -3)]


def test_adaptive_gain():
    normalizer = Normalizer(3, 10, 2048, 8192, 1024)
    gains = []
    for block in range(4):
        sample = (3, 3) if block == 0 else (0, 0)
        for _ in range(1024):
            normalizer.process(sample)
        gains.append(normalizer.gain)
    # Block 0 power 18,432 lowers the gain of block 2, block 1 power 0 raises that of block 3
    assert gains == [1024, 1024, 1024 - 64 - 1, 959 + 59 + 1]

    assert Normalizer.next_gain(1, 10 ** 6, 2048, 8192) == 1
    assert Normalizer.next_gain(4095, 0, 2048, 8192) == 4095
    assert Normalizer.next_gain(500, 8192, 2048, 8192) == 500
    assert Normalizer.next_gain(500, 2048, 2048, 8192) == 500

    fixed = Normalizer(3, 10, 2048, 8192, 1024)
    fixed.adapt = False
    for _ in range(4096):
        fixed.process((3, 3))
    assert fixed.gain == 1024


def test_nco_table():
    nco = Nco()
    for p in range(32):
        assert nco.COSINE[p] == round(127 * math.cos(2 * math.pi * p / 32))
        assert nco.SINE[p] == round(127 * math.sin(2 * math.pi * p / 32))
    assert (nco.COSINE[12], nco.SINE[12]) == (-90, 90)
    assert (nco.COSINE[20], nco.SINE[20]) == (-90, -90)
    assert (nco.COSINE[30], nco.SINE[30]) == (117, -49)


def test_nco_rotation():
    nco = Nco()
    nco.phase = 8 << 27
    assert nco.rotate((7, 0)) == (0, 7)
    nco.phase = 4 << 27
    # 7 x 90 / 128 = 4.92, and -1440 / 128 = -11.25 saturates
    assert nco.rotate((7, 0)) == (5, 5)
    assert nco.rotate((-8, -8)) == (0, -8)

    nco.phase = 0xF0000000
    nco.advance(0x20000000)
    assert nco.phase == 0x10000000


def test_conjugate_product():
    assert conjugate_product((0, 1), (1, 0)) == (0, 1)
    assert conjugate_product((1, 0), (0, 1)) == (0, -1)
    # (2 - 3j)(5 - 7j) = -11 - 29j
    assert conjugate_product((2, -3), (5, 7)) == (-11, -29)


def test_zero_at_boundary():
    channel = Channel(4)
    unit = (4, 0)
    taps = []

    def run(values, lag_count, previous_active):
        for number, value in enumerate(values):
            channel.step(unit, (value, 0), lag_count, number == 0, previous_active)
            taps.append([i for i, _ in channel.taps])

    run([1, 2, 3], 2, [False] * 4)
    run([4, 5], 4, [True, True, False, False])
    sums_after_b = [i for i, _ in channel.sums]
    run([6], 1, [True] * 4)
    run([7], 4, [True, False, False, False])
    assert taps == [[1, 0, 0, 0], [2, 1, 0, 0], [3, 2, 0, 0],
                    [4, 3, 2, 0], [5, 4, 3, 2],
                    [6, 4, 3, 2],
                    [7, 6, 0, 0]]
    assert sums_after_b == [4 + 5, 3 + 4, 2 + 3, 0 + 2]


def test_delay_line_zero_rule():
    delay_line = DelayLine()
    delay_line.start_run(100)
    for index in range(100, 141):
        delay_line.write(index, (index % 8 - 4, 1))
    assert delay_line.read(140, 32) == (108 % 8 - 4, 1)
    assert delay_line.read(131, 32) == (0, 0)
    assert delay_line.read(132, 32) == (100 % 8 - 4, 1)


def test_accumulator_bound():
    largest = max(abs(component)
                  for y_i in range(-4, 4) for y_q in range(-4, 4)
                  for t_i in range(-8, 8) for t_q in range(-8, 8)
                  for component in conjugate_product((y_i, y_q), (t_i, t_q)))
    assert largest == 64
    assert 57500 * 64 == 3680000 < 2 ** 22

    channel = Channel(16)
    channel.taps = [(-8, -8)] * 16
    channel.normalizer.gain = 1024
    channel.normalizer.adapt = False
    for number in range(57500):
        channel.step((-4, -4), (-8, -8), 1, number == 0, [True] * 16)
    assert channel.sums[0] == (3680000, 0)
    assert lag_word(channel.sums[0]) == 0x000000382700
    assert lag_word((-1, -3220000)) == 0xCEDDE0FFFFFF

    model = CreModel(16)
    assert model.write(DUMP_LEN, 57500) == 0
    assert model.write(DUMP_LEN, 57501) == 1


def test_rate_check():
    model = CreModel(16)
    accepted = [model.offer(gap, 0) for gap in (5, 0, 0, 0, 1, 0)]
    assert accepted == [True, False, True, False, True, False]
    assert model.index == 3
    assert model.read(ERRORS) == (1, 0)


def test_dump_header_and_words():
    model = CreModel(16)
    assert model.write(CHANNELS, 0x00100201) == 0
    assert model.write(DUMP_LEN, 17) == 0
    assert model.write(COMMIT, 1) == 0
    sample = pack_sample([(0, 0)] * 4, (8, -4), (0, 0))
    for _ in range(64 + 17 + 1):
        model.offer(1, sample)
    assert len(model.read_dumps) == 1
    header, *lags = model.read_dumps[0]
    # Dump 1, settings count 1, 17 samples, LHCP only
    assert header == 0x020011010001
    # The replica is zero until the delay of 32 has passed, so every sum is zero
    assert lags == [0] * 32


def main():
    tests = [(name, function) for name, function in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except AssertionError:
            failed += 1
            frame = traceback.extract_tb(sys.exc_info()[2])[-1]
            print(f"FAIL {name} line {frame.lineno}: {frame.line}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
