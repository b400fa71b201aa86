# =============================================================================
# test_model.py  Self-test of the reference model
# =============================================================================

import random
import sys

from tracery_model import (ACCUMULATOR_BOUND, CHANNELS, COLS, INT32_MAX,
                           INT32_MIN, POSITIONS, ROWS, Engine, Stream,
                           pack_int8, pack_signed, requantize, unpack_int8,
                           unpack_signed)


# -----------------------------------------------------------------------------
# Direct convolution
# -----------------------------------------------------------------------------

def direct_accumulators(weight, frame):
    result = []
    for r in range(ROWS):
        for k in range(COLS):
            sums = []
            for c in range(CHANNELS):
                total = 0
                for i in range(3):
                    for j in range(3):
                        row = r + i - 1
                        col = k + j - 1
                        if 0 <= row < ROWS and 0 <= col < COLS:
                            total += weight[c][i][j] * frame[row * COLS + col][c]
                sums.append(total)
            result.append(sums)
    return result


def direct_outputs(engine, frame):
    sums = direct_accumulators(engine.weight, frame)
    return [[requantize(sums[p][c], engine.bias[c], engine.mult[c], engine.shift[c])
             for c in range(CHANNELS)]
            for p in range(POSITIONS)]


def random_frame(rng, low=-128, high=127):
    return [[rng.randint(low, high) for _ in range(CHANNELS)] for _ in range(POSITIONS)]


def configure(engine, rng, threshold=None):
    for c in range(CHANNELS):
        for i in range(3):
            for j in range(3):
                engine.set_weight(c, i, j, rng.randint(-128, 127))
        engine.set_bias(c, rng.randint(-5000, 5000))
        engine.set_mult(c, rng.randint(1, 65535))
        engine.set_shift(c, rng.randint(12, 24))
        engine.set_threshold(c, rng.randint(0, 40) if threshold is None else threshold)


def run_frame(engine, frame):
    stream = Stream(engine)
    for p, values in enumerate(frame):
        ended, error = stream.beat(values, p == POSITIONS - 1)
        assert ended == (p == POSITIONS - 1)
        assert not error


# -----------------------------------------------------------------------------
# Packing
# -----------------------------------------------------------------------------

def check_packing():
    values = [0] * CHANNELS
    values[0] = -1
    assert pack_int8(values) == 0xFF

    values = [0] * CHANNELS
    values[15] = -128
    assert pack_int8(values) == 0x80 << 120

    values = list(range(-8, 8))
    word = pack_int8(values)
    assert (word >> 8) & 0xFF == 0xF9
    assert unpack_int8(word) == values

    deltas = [-255, 255, -1, 0]
    assert unpack_signed(pack_signed(deltas, 9), 4, 9) == deltas
    assert pack_signed([-255], 9) == 0x101


# -----------------------------------------------------------------------------
# Requantizer
# -----------------------------------------------------------------------------

# acc, bias, mult, shift, expected
REQUANT_CASES = [
    # Shift 0 has no rounding term
    (5,           0,             1,     0,  5),
    (-7,          0,             1,     0,  -7),
    (127,         0,             1,     0,  127),
    (128,         0,             1,     0,  127),
    (-128,        0,             1,     0,  -128),
    (-129,        0,             1,     0,  -128),
    (1000,        -1000,         65535, 0,  0),
    (99,          0,             0,     0,  0),

    # Shift 1 rounds halves up
    (5,           0,             1,     1,  3),
    (4,           0,             1,     1,  2),
    (-5,          0,             1,     1,  -2),
    (-3,          0,             1,     1,  -1),
    (253,         0,             1,     1,  127),
    (255,         0,             1,     1,  127),

    # Shift 31 at its rounding boundary
    (0,           1 << 30,       1,     31, 1),
    (0,           (1 << 30) - 1, 1,     31, 0),
    (0,           -(1 << 30),    1,     31, 0),
    (0,           -(1 << 30) - 1, 1,    31, -1),

    # Largest bias and multiplier, sum beyond INT32
    (147456,      2147483647,    65535, 31, 127),
    (-147456,     -2147483648,   65535, 31, -128),
    (0,           2147483647,    127,   31, 127),
    (0,           2147483647,    126,   31, 126),
    (0,           -2147483648,   65535, 31, -128),
    (147456,      2147483647,    1,     25, 64),
    (-147456,     -2147483648,   1,     25, -64),
    (147456,      2147483647,    1,     24, 127),
]


def check_requantizer():
    for acc, bias, mult, shift, expected in REQUANT_CASES:
        result = requantize(acc, bias, mult, shift)
        assert result == expected, (acc, bias, mult, shift, result, expected)


# -----------------------------------------------------------------------------
# Event rule
# -----------------------------------------------------------------------------

def check_threshold_edges():
    engine = Engine()
    for c in range(CHANNELS):
        engine.set_threshold(c, 10)

    values = [0] * CHANNELS
    values[3] = 10
    assert not engine.apply(100, values)
    assert engine.reference[100] == [0] * CHANNELS

    values[3] = -11
    values[7] = 4
    assert engine.apply(100, values)
    assert engine.reference[100] == values

    # Threshold 255 blocks every event, 254 lets a full swing through
    engine = Engine()
    for c in range(CHANNELS):
        engine.set_threshold(c, 255)
    engine.reference[0] = [-128] * CHANNELS
    assert not engine.apply(0, [127] * CHANNELS)
    engine.set_threshold(5, 254)
    assert engine.apply(0, [127] * CHANNELS)
    assert engine.reference[0] == [127] * CHANNELS


def check_edge_masking():
    cases = {0: 4, 23: 4, 552: 4, 575: 4, 5: 6, 24: 6, 47: 6, 570: 6, 25: 9, 300: 9}
    for position, touched in cases.items():
        engine = Engine()
        for c in range(CHANNELS):
            for i in range(3):
                for j in range(3):
                    engine.set_weight(c, i, j, 1)
        assert engine.apply(position, [1] * CHANNELS)
        changed = [p for p in range(POSITIONS) if engine.accumulator[p] != [0] * CHANNELS]
        assert len(changed) == touched, (position, changed)

        row, col = divmod(position, COLS)
        for p in changed:
            assert abs(p // COLS - row) <= 1 and abs(p % COLS - col) <= 1


def check_tap_orientation():
    engine = Engine()
    engine.set_weight(0, 0, 0, 3)
    engine.set_weight(0, 2, 1, 5)
    engine.apply(24 * 10 + 10, [1] + [0] * (CHANNELS - 1))

    # Tap (0, 0) of output (11, 11) reads input (10, 10)
    assert engine.accumulator[24 * 11 + 11][0] == 3
    assert engine.accumulator[24 * 9 + 10][0] == 5
    assert sum(engine.accumulator[p][0] for p in range(POSITIONS)) == 8


# -----------------------------------------------------------------------------
# Convolution against the references
# -----------------------------------------------------------------------------

def check_dense_frames(rng):
    engine = Engine()
    configure(engine, rng, threshold=0)
    for _ in range(3):
        frame = random_frame(rng)
        run_frame(engine, frame)
        assert engine.output_frame() == direct_outputs(engine, frame)


def check_sparse_frames(rng):
    engine = Engine()
    configure(engine, rng)
    shadow = [[0] * CHANNELS for _ in range(POSITIONS)]
    frame = random_frame(rng)
    events = 0

    for _ in range(6):
        for p in range(POSITIONS):
            if rng.random() < 0.5:
                frame[p] = [max(-128, min(127, v + rng.randint(-60, 60))) for v in frame[p]]

        stream = Stream(engine)
        for p, values in enumerate(frame):
            expected = any(abs(values[c] - shadow[p][c]) > engine.threshold[c]
                           for c in range(CHANNELS))
            assert engine.is_event(p, values) == expected
            stream.beat(values, p == POSITIONS - 1)
            if expected:
                shadow[p] = list(values)
                events += 1

        assert engine.reference == shadow
        assert engine.accumulator == direct_accumulators(engine.weight, shadow)
        assert engine.output_frame() == direct_outputs(engine, shadow)

    assert 0 < events < 6 * POSITIONS


def check_single_channel_event():
    engine = Engine()
    for c in range(CHANNELS):
        engine.set_threshold(c, 50)
        engine.set_weight(c, 1, 1, 1)

    values = [c - 8 for c in range(CHANNELS)]
    values[9] = 60
    assert engine.apply(200, values)
    assert engine.reference[200] == values
    assert engine.accumulator[200] == values


# -----------------------------------------------------------------------------
# Accumulator bound
# -----------------------------------------------------------------------------

def check_accumulator_bound(rng):
    assert ACCUMULATOR_BOUND == 147456
    assert ACCUMULATOR_BOUND < INT32_MAX

    engine = Engine()
    for c in range(CHANNELS):
        for i in range(3):
            for j in range(3):
                engine.set_weight(c, i, j, -128)

    run_frame(engine, [[-128] * CHANNELS for _ in range(POSITIONS)])
    assert engine.accumulator[24 * 5 + 5] == [ACCUMULATOR_BOUND] * CHANNELS
    assert engine.accumulator[0] == [4 * 16384] * CHANNELS
    assert engine.accumulator[12] == [6 * 16384] * CHANNELS

    run_frame(engine, [[127] * CHANNELS for _ in range(POSITIONS)])
    assert engine.accumulator[24 * 5 + 5] == [-146304] * CHANNELS

    # Full swings on new weights, which need a CLEAR first
    configure(engine, rng, threshold=0)
    engine.clear()
    largest = 0
    for step in range(4):
        level = 127 if step % 2 else -128
        frame = [[level if rng.random() < 0.9 else -level - 1 for _ in range(CHANNELS)]
                 for _ in range(POSITIONS)]
        run_frame(engine, frame)
        largest = max(largest, max(abs(v) for sums in engine.accumulator for v in sums))
    assert largest <= ACCUMULATOR_BOUND
    assert INT32_MIN < -largest


# -----------------------------------------------------------------------------
# Stream rules
# -----------------------------------------------------------------------------

def check_stream_counting():
    engine = Engine()
    stream = Stream(engine)
    zeros = [0] * CHANNELS

    for p in range(POSITIONS - 1):
        assert stream.beat(zeros, False) == (False, False)
    assert stream.beat(zeros, True) == (True, False)
    assert stream.position == 0

    # Position 575 without in_last
    for p in range(POSITIONS - 1):
        assert stream.beat(zeros, False) == (False, False)
    assert stream.beat(zeros, False) == (True, True)
    assert stream.position == 0

    # in_last on position 0 alone
    assert stream.beat(zeros, True) == (True, True)
    assert stream.position == 0


def check_early_last(rng):
    engine = Engine()
    configure(engine, rng, threshold=0)
    stream = Stream(engine)

    first = random_frame(rng)
    for p, values in enumerate(first):
        stream.beat(values, p == POSITIONS - 1)

    # Positions 300 onwards keep the first frame's references
    second = random_frame(rng)
    for p in range(299):
        assert stream.beat(second[p], False) == (False, False)
    assert stream.beat(second[299], True) == (True, True)
    assert stream.position == 0

    expected = second[:300] + first[300:]
    output = engine.output_frame()
    assert len(output) == POSITIONS
    assert output == direct_outputs(engine, expected)

    # The next beat is position 0 of a new frame
    assert stream.beat(second[0], False) == (False, False)
    assert stream.position == 1


def check_core_reset(rng):
    engine = Engine()
    configure(engine, rng)
    stream = Stream(engine)
    frame = random_frame(rng)
    for p in range(300):
        stream.beat(frame[p], False)

    stream.reset()
    assert stream.position == 0
    fresh = Engine()
    for name in ("threshold", "weight", "bias", "mult", "shift", "reference", "accumulator"):
        assert getattr(engine, name) == getattr(fresh, name), name
    assert engine.output_frame() == [[0] * CHANNELS] * POSITIONS

    # Threshold 0 after reset makes every change an event
    assert stream.beat([1] + [0] * (CHANNELS - 1), False) == (False, False)
    assert engine.reference[0][0] == 1


def check_clear():
    engine = Engine()
    engine.set_weight(2, 1, 1, 7)
    engine.set_bias(2, 9)
    engine.apply(40, [5] * CHANNELS)
    engine.clear()
    assert engine.reference[40] == [0] * CHANNELS
    assert engine.accumulator[40] == [0] * CHANNELS
    assert engine.weight[2][1][1] == 7
    assert engine.bias[2] == 9


def check_ranges():
    engine = Engine()
    bad = [
        lambda: engine.set_threshold(0, 256),
        lambda: engine.set_weight(0, 0, 0, 128),
        lambda: engine.set_bias(0, 1 << 31),
        lambda: engine.set_mult(0, 65536),
        lambda: engine.set_shift(0, 32),
        lambda: engine.apply(576, [0] * CHANNELS),
        lambda: engine.apply(0, [128] + [0] * (CHANNELS - 1)),
        lambda: pack_int8([0] * 15),
    ]
    for call in bad:
        try:
            call()
        except ValueError:
            continue
        raise AssertionError("range not checked")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    rng = random.Random(576)
    checks = [
        check_packing,
        check_requantizer,
        check_threshold_edges,
        check_edge_masking,
        check_tap_orientation,
        check_single_channel_event,
        lambda: check_dense_frames(rng),
        lambda: check_sparse_frames(rng),
        lambda: check_accumulator_bound(rng),
        check_stream_counting,
        lambda: check_early_last(rng),
        lambda: check_core_reset(rng),
        check_clear,
        check_ranges,
    ]
    for check in checks:
        check()
    print(f"model self-test passed, {len(checks)} checks, {len(REQUANT_CASES)} requantizer cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
