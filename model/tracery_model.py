# =============================================================================
# tracery_model.py  Bit-exact reference model of the engine
# =============================================================================

ROWS = 24
COLS = 24
POSITIONS = ROWS * COLS
CHANNELS = 16
TAPS = 3

INT8_MIN = -128
INT8_MAX = 127
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1

# Largest accumulator magnitude, nine taps of -128 * -128
ACCUMULATOR_BOUND = TAPS * TAPS * 128 * 128


# -----------------------------------------------------------------------------
# Packing
# -----------------------------------------------------------------------------

def pack_signed(values, width):
    word = 0
    mask = (1 << width) - 1
    for index, value in enumerate(values):
        if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
            raise ValueError(f"value {value} does not fit {width} signed bits")
        word |= (value & mask) << (width * index)
    return word


def unpack_signed(word, count, width):
    mask = (1 << width) - 1
    values = []
    for index in range(count):
        field = (word >> (width * index)) & mask
        if field >> (width - 1):
            field -= 1 << width
        values.append(field)
    return values


def pack_int8(values):
    if len(values) != CHANNELS:
        raise ValueError(f"expected {CHANNELS} values, got {len(values)}")
    return pack_signed(values, 8)


def unpack_int8(word):
    return unpack_signed(word, CHANNELS, 8)


# -----------------------------------------------------------------------------
# Requantizer
# -----------------------------------------------------------------------------

def requantize(acc, bias, mult, shift):
    if not 0 <= shift <= 31:
        raise ValueError(f"shift {shift} out of range")

    # A shift of 0 has no rounding term, since 2^-1 is not an integer
    total = (acc + bias) * mult
    if shift:
        total += 1 << (shift - 1)
    result = total >> shift

    return max(INT8_MIN, min(INT8_MAX, result))


# -----------------------------------------------------------------------------
# Engine state
# -----------------------------------------------------------------------------

def _check_range(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} {value} outside {low}..{high}")


class Engine:

    def __init__(self):
        self.reset()

    def reset(self):
        self.threshold = [0] * CHANNELS
        self.weight = [[[0] * TAPS for _ in range(TAPS)] for _ in range(CHANNELS)]
        self.bias = [0] * CHANNELS
        self.mult = [0] * CHANNELS
        self.shift = [0] * CHANNELS
        self.clear()

    def clear(self):
        self.reference = [[0] * CHANNELS for _ in range(POSITIONS)]
        self.accumulator = [[0] * CHANNELS for _ in range(POSITIONS)]

    # Configuration
    def set_threshold(self, channel, value):
        _check_range("threshold", value, 0, 255)
        self.threshold[channel] = value

    def set_weight(self, channel, i, j, value):
        _check_range("weight", value, INT8_MIN, INT8_MAX)
        self.weight[channel][i][j] = value

    def set_bias(self, channel, value):
        _check_range("bias", value, INT32_MIN, INT32_MAX)
        self.bias[channel] = value

    def set_mult(self, channel, value):
        _check_range("multiplier", value, 0, 65535)
        self.mult[channel] = value

    def set_shift(self, channel, value):
        _check_range("shift", value, 0, 31)
        self.shift[channel] = value

    # Event rule
    def deltas(self, position, values):
        return [values[c] - self.reference[position][c] for c in range(CHANNELS)]

    def is_event(self, position, values):
        delta = self.deltas(position, values)
        return any(abs(delta[c]) > self.threshold[c] for c in range(CHANNELS))

    def apply(self, position, values):
        _check_range("position", position, 0, POSITIONS - 1)
        if len(values) != CHANNELS:
            raise ValueError(f"expected {CHANNELS} values, got {len(values)}")
        for value in values:
            _check_range("input value", value, INT8_MIN, INT8_MAX)

        delta = self.deltas(position, values)
        if not any(abs(delta[c]) > self.threshold[c] for c in range(CHANNELS)):
            return False

        # Scatter into the outputs that the input position touches
        row, col = divmod(position, COLS)
        for i in range(TAPS):
            out_row = row - i + 1
            if not 0 <= out_row < ROWS:
                continue
            for j in range(TAPS):
                out_col = col - j + 1
                if not 0 <= out_col < COLS:
                    continue
                target = self.accumulator[out_row * COLS + out_col]
                for c in range(CHANNELS):
                    target[c] += self.weight[c][i][j] * delta[c]

        self.reference[position] = list(values)
        return True

    # Readout
    def output_position(self, position):
        sums = self.accumulator[position]
        return [requantize(sums[c], self.bias[c], self.mult[c], self.shift[c])
                for c in range(CHANNELS)]

    def output_frame(self):
        return [self.output_position(position) for position in range(POSITIONS)]


# -----------------------------------------------------------------------------
# Input stream
# -----------------------------------------------------------------------------

class Stream:

    def __init__(self, engine):
        self.engine = engine
        self.position = 0

    def beat(self, values, last):
        self.engine.apply(self.position, values)

        at_end = self.position == POSITIONS - 1
        frame_error = bool(last) != at_end
        frame_ended = bool(last) or at_end

        # An early in_last ends the frame as position 575 does
        if frame_ended:
            self.position = 0
        else:
            self.position += 1
        return frame_ended, frame_error

    def reset(self):
        self.engine.reset()
        self.position = 0
