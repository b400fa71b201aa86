#!/usr/bin/env python3
# =============================================================================
# gen_cases.py  Testbench vectors from the reference model
# =============================================================================

import argparse
import copy
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from tracery_model import CHANNELS, COLS, POSITIONS, ROWS, Engine, Stream, pack_int8

# =============================================================================
# Record format
# =============================================================================

# One record is 144 bits: data [143:16], address [15:4] or slot [15:14]
# and position [13:4], kind [3:0]. Records are written without leading
# zeros, which $readmemh allows, so control records stay short.

KIND_STEP        = 0x1
KIND_FRAME       = 0x2
KIND_INPUT       = 0x3
KIND_EXPECT      = 0x4
KIND_FILL_INPUT  = 0x5
KIND_FILL_EXPECT = 0x6
KIND_WRITE       = 0x7
KIND_CHECK       = 0x8
KIND_IDLE        = 0x9
KIND_WAIT        = 0xA
KIND_OUTPUT      = 0xB
KIND_REPLAY      = 0xC
KIND_END         = 0xF

SLOTS   = 4
NO_LAST = 0x3FF

# =============================================================================
# Register map
# =============================================================================

CTRL       = 0x000
STATUS     = 0x004
IRQ_ENABLE = 0x008
INFO       = 0x00C

ENABLE      = 0x1
CLEAR       = 0x2
FRAME_DONE  = 0x2
FRAME_ERROR = 0x4


def threshold_address(channel):
    return 0x040 + 4 * channel


def weight_address(channel, i, j):
    return 0x400 + 64 * channel + 4 * (3 * i + j)


def bias_address(channel):
    return 0x424 + 64 * channel


def mult_address(channel):
    return 0x428 + 64 * channel


def shift_address(channel):
    return 0x42C + 64 * channel


# Field masks of the configuration registers
FIELD_MASK = {}
for _c in range(CHANNELS):
    FIELD_MASK[threshold_address(_c)] = 0xFF
    for _i in range(3):
        for _j in range(3):
            FIELD_MASK[weight_address(_c, _i, _j)] = 0xFF
    FIELD_MASK[bias_address(_c)] = 0xFFFFFFFF
    FIELD_MASK[mult_address(_c)] = 0xFFFF
    FIELD_MASK[shift_address(_c)] = 0x1F
CONFIG_ADDRESSES = sorted(FIELD_MASK)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# =============================================================================
# Configuration
# =============================================================================

class Config:

    def __init__(self):
        self.threshold = [0] * CHANNELS
        self.weight = [[[0] * 3 for _ in range(3)] for _ in range(CHANNELS)]
        self.bias = [0] * CHANNELS
        self.mult = [0] * CHANNELS
        self.shift = [0] * CHANNELS

    def registers(self):
        values = {}
        for c in range(CHANNELS):
            values[threshold_address(c)] = self.threshold[c]
            for i in range(3):
                for j in range(3):
                    values[weight_address(c, i, j)] = self.weight[c][i][j] & 0xFF
            values[bias_address(c)] = self.bias[c] & 0xFFFFFFFF
            values[mult_address(c)] = self.mult[c]
            values[shift_address(c)] = self.shift[c]
        return values

    def copy(self):
        other = Config()
        other.threshold = list(self.threshold)
        other.weight = [[list(row) for row in kernel] for kernel in self.weight]
        other.bias = list(self.bias)
        other.mult = list(self.mult)
        other.shift = list(self.shift)
        return other


def convolve(weights, frame, channel):
    sums = []
    for position in range(POSITIONS):
        row, col = divmod(position, COLS)
        total = 0
        for i in range(3):
            for j in range(3):
                r = row + i - 1
                k = col + j - 1
                if 0 <= r < ROWS and 0 <= k < COLS:
                    total += weights[i][j] * frame[r * COLS + k][channel]
        sums.append(total)
    return sums


def calibrate(config, frame, rng, spread=45.0):
    # Pick multiplier and shift so that typical outputs fill the INT8 range
    for c in range(CHANNELS):
        sums = convolve(config.weight[c], frame, c)
        mean = sum(sums) / len(sums)
        deviation = math.sqrt(sum((s - mean) ** 2 for s in sums) / len(sums)) or 1.0
        config.bias[c] = int(-mean * rng.uniform(0.6, 1.0))
        scale = spread / deviation
        shift = 24
        mult = scale * (1 << shift)
        while mult > 65535 and shift > 0:
            shift -= 1
            mult /= 2
        while mult < 8192 and shift < 31:
            shift += 1
            mult *= 2
        config.mult[c] = max(1, min(65535, int(round(mult))))
        config.shift[c] = shift


def realistic_config(rng, frame, threshold):
    config = Config()
    kernels = [
        [[1, 2, 1], [2, 4, 2], [1, 2, 1]],
        [[-1, 0, 1], [-2, 0, 2], [-1, 0, 1]],
        [[-1, -2, -1], [0, 0, 0], [1, 2, 1]],
        [[0, -1, 0], [-1, 4, -1], [0, -1, 0]],
    ]
    for c in range(CHANNELS):
        base = kernels[c % len(kernels)]
        gain = rng.randint(6, 28)
        for i in range(3):
            for j in range(3):
                value = base[i][j] * gain + rng.randint(-9, 9)
                config.weight[c][i][j] = max(-128, min(127, value))
        config.threshold[c] = threshold
    calibrate(config, frame, rng)
    return config


def random_config(rng, frame):
    config = Config()
    for c in range(CHANNELS):
        for i in range(3):
            for j in range(3):
                config.weight[c][i][j] = rng.randint(-128, 127)
        config.threshold[c] = rng.choice([0, 1, 2, 3, 5, 8, 12, 20, 40])
    calibrate(config, frame, rng, spread=rng.choice([30.0, 60.0, 120.0]))
    for c in range(CHANNELS):
        config.bias[c] += rng.randint(-4000, 4000)
    return config


# =============================================================================
# Frames
# =============================================================================

def clamp8(value):
    return max(-128, min(127, int(round(value))))


def scene(rng, low=-40, high=120):
    # Smooth shading with texture, per channel, like a feature map
    frame = [[0] * CHANNELS for _ in range(POSITIONS)]
    for c in range(CHANNELS):
        waves = [(rng.uniform(-0.7, 0.7), rng.uniform(-0.7, 0.7),
                  rng.uniform(0.0, 2 * math.pi), rng.uniform(0.3, 1.0))
                 for _ in range(3)]
        middle = (low + high) / 2
        span = (high - low) / 2
        for position in range(POSITIONS):
            row, col = divmod(position, COLS)
            level = sum(a * math.cos(fr * row + fc * col + phase)
                        for fr, fc, phase, a in waves) / 2.2
            frame[position][c] = clamp8(middle + span * level + rng.gauss(0, 6))
    return frame


def fully_changed(rng, previous, threshold, frame):
    # Every position must change by more than the threshold in some channel
    for position in range(POSITIONS):
        if not any(abs(frame[position][c] - previous[position][c]) > threshold
                   for c in range(CHANNELS)):
            c = rng.randrange(CHANNELS)
            step = threshold + rng.randint(1, 20)
            value = previous[position][c] + step
            if value > 127:
                value = previous[position][c] - step
            frame[position][c] = value
    return frame


def next_scene(rng, frame, threshold):
    # Camera pan by one column, with sensor noise
    moved = []
    for position in range(POSITIONS):
        row, col = divmod(position, COLS)
        source = frame[row * COLS + min(COLS - 1, col + 1)]
        moved.append([clamp8(v + rng.gauss(0, 7)) for v in source])
    return fully_changed(rng, frame, threshold, moved)


def paste_blob(frame, rng, center_row, center_col, height, width, level):
    result = [list(values) for values in frame]
    for position in range(POSITIONS):
        row, col = divmod(position, COLS)
        dr = (row - center_row) / height
        dc = (col - center_col) / width
        if dr * dr + dc * dc <= 1.0:
            result[position] = [clamp8(level[c] + rng.gauss(0, 3)) for c in range(CHANNELS)]
    return result


def room(rng):
    # Flat background with a table and one textured object, cheap to encode
    frame = constant_frame([rng.randint(-30, 60) for _ in range(CHANNELS)])
    table = [rng.randint(-90, 110) for _ in range(CHANNELS)]
    for row in range(15, 21):
        for col in range(4, 16):
            frame[row * COLS + col] = list(table)
    return paste_blob(frame, rng, 6, 15, 3, 4, [rng.randint(-100, 120) for _ in range(CHANNELS)])


def constant_frame(values):
    return [list(values) for _ in range(POSITIONS)]


def patch(frame, rng, positions, threshold):
    # Change the given positions so that each raises an event
    result = [list(values) for values in frame]
    for position in positions:
        values = [rng.randint(-128, 127) for _ in range(CHANNELS)]
        c = rng.randrange(CHANNELS)
        if abs(values[c] - frame[position][c]) <= threshold:
            values[c] = -128 if frame[position][c] >= 0 else 127
        result[position] = values
    return result


# =============================================================================
# Case writer
# =============================================================================

class Case:

    def __init__(self, name):
        self.name = name
        self.records = []
        self.engine = Engine()
        self.stream = Stream(self.engine)
        self.input_slots = [[0] * POSITIONS for _ in range(SLOTS)]
        self.expected_slots = [[0] * POSITIONS for _ in range(SLOTS)]
        self.registers = {address: 0 for address in CONFIG_ADDRESSES}
        self.enabled = False
        self.weight_written = False
        self.status = 0
        self.frames = 0
        self.pending = None
        self.blocks = {}
        self.slot_used = {}

    # Records
    def emit(self, kind, index, data):
        self.records.append((data << 16) | (index << 4) | kind)

    def step(self, number):
        self.emit(KIND_STEP, 0, number)

    def idle(self, extra=0):
        self.emit(KIND_IDLE, 0, extra)

    def wait(self, cycles):
        self.emit(KIND_WAIT, 0, cycles)

    def check(self, address, value, mask=0xFFFFFFFF, count=1):
        self.emit(KIND_CHECK, address, ((count - 1) << 64) | ((mask & 0xFFFFFFFF) << 32) | (value & mask))

    def write_range(self, address, count, value):
        # One record writes the same value to consecutive words
        self.emit(KIND_WRITE, address, ((count - 1) << 64) | (value & 0xFFFFFFFF))
        for index in range(count):
            if address + 4 * index in FIELD_MASK:
                self.write(address + 4 * index, value, emit=False)

    # Register writes, with the effect that each has on the engine
    def write(self, address, value, emit=True):
        value &= 0xFFFFFFFF
        if emit:
            self.emit(KIND_WRITE, address, value)
        word = address & ~3
        if word == CTRL:
            if value & CLEAR:
                assert not self.enabled, "CTRL.CLEAR while enabled would be refused"
                self.engine.clear()
            if value & ENABLE and not self.enabled and self.weight_written:
                self.engine.clear()
                self.weight_written = False
            self.enabled = bool(value & ENABLE)
        elif word == STATUS:
            self.status &= ~(value & (FRAME_DONE | FRAME_ERROR))
        elif word in FIELD_MASK:
            assert not self.enabled, "configuration write while enabled would be refused"
            field = value & FIELD_MASK[word]
            self.registers[word] = field
            self.apply_register(word, field)

    def apply_register(self, address, field):
        if address < 0x400:
            self.engine.set_threshold((address - 0x040) // 4, field)
            return
        channel, offset = divmod(address - 0x400, 64)
        if offset < 0x24:
            tap = offset // 4
            self.engine.set_weight(channel, tap // 3, tap % 3, signed(field, 8))
            self.weight_written = True
        elif offset == 0x24:
            self.engine.set_bias(channel, signed(field, 32))
        elif offset == 0x28:
            self.engine.set_mult(channel, field)
        else:
            self.engine.set_shift(channel, field)

    def configure(self, config, enable=True, force=()):
        writes = []
        if self.enabled:
            writes.append((CTRL, 0))
        for address, value in sorted(config.registers().items()):
            if self.registers[address] != value or address in force:
                writes.append((address, value))
        if enable:
            writes.append((CTRL, ENABLE))

        # A block written before is replayed from its records
        key = tuple(writes)
        replay = key in self.blocks
        if replay:
            self.emit(KIND_REPLAY, 0, self.blocks[key] | (len(writes) << 16))
        else:
            self.blocks[key] = len(self.records)
        for address, value in writes:
            self.write(address, value, emit=not replay)

    def check_status(self, clear=True):
        self.check(STATUS, self.status, 0xF)
        if clear and self.status:
            self.write(STATUS, FRAME_DONE | FRAME_ERROR)

    # Resets, as the model sees them
    def core_reset(self):
        self.stream.reset()
        self.registers = {address: 0 for address in CONFIG_ADDRESSES}
        self.enabled = False
        self.weight_written = False

    def apb_reset(self):
        self.status = 0

    # Slots
    def load(self, slots, kind_set, kind_fill, target):
        # Pick the slot and encoding that need the fewest records
        words = [pack_int8(values) for values in target]
        common = max(set(words), key=words.count)
        filled = [p for p in range(POSITIONS) if words[p] != common]
        best = None
        for slot in range(SLOTS):
            current = slots[slot]
            changed = [p for p in range(POSITIONS) if current[p] != words[p]]
            used = self.slot_used.get((id(slots), slot), -1)
            for option in ((len(changed), used, slot, None, changed),
                           (1 + len(filled), used, slot, common, filled)):
                if best is None or option[:2] < best[:2]:
                    best = option
        _, _, slot, fill, positions = best
        self.slot_used[(id(slots), slot)] = len(self.records)
        if fill is not None:
            self.emit(kind_fill, slot << 10, fill)
            slots[slot] = [fill] * POSITIONS
        for position in positions:
            self.emit(kind_set, (slot << 10) | position, words[position])
            slots[slot][position] = words[position]
        return slot

    def send(self, values, beats=POSITIONS, last=POSITIONS - 1, full=False):
        # A run of beats from position 0, applied to the model by deliver()
        assert 1 <= beats <= POSITIONS
        assert self.pending is None
        input_slot = self.load(self.input_slots, KIND_INPUT, KIND_FILL_INPUT, values)
        header = beats | ((NO_LAST if last is None else last) << 16) | (input_slot << 32)
        self.emit(KIND_FRAME, 0, header)
        self.pending = (values, beats, last, full)

    def deliver(self, expect=True, cut=False):
        # Expected output of the pending run; cut marks a run that a reset abandons
        values, beats, last, full = self.pending
        self.pending = None
        ended = False
        error = False
        for position in range(beats):
            assert not ended, "frame ended before the last beat of the run"
            if full:
                assert self.engine.is_event(position, values[position])
            ended, beat_error = self.stream.beat(values[position], position == last)
            error = error or beat_error
        if expect:
            assert ended, "expected output from a run that does not end a frame"
            slot = self.load(self.expected_slots, KIND_EXPECT, KIND_FILL_EXPECT,
                             self.engine.output_frame())
            self.emit(KIND_OUTPUT, 0, slot << 36)
            self.frames += 1
        else:
            assert cut or not ended, "a frame that ends produces output"
        if ended and not cut:
            self.status |= FRAME_DONE | (FRAME_ERROR if error else 0)

    def frame(self, values, beats=POSITIONS, last=POSITIONS - 1, expect=True, cut=False, full=False):
        self.send(values, beats, last, full)
        self.deliver(expect, cut)

    def output_now(self):
        return self.engine.output_frame()

    def save(self, folder):
        assert self.pending is None
        self.emit(KIND_END, 0, 0)
        path = folder / f"{self.name}.hex"
        lines = [
            "// Generated by tests/gen_cases.py from the reference model model/tracery_model.py.",
            f"// Run {self.name}: {len(self.records)} records, {self.frames} output frames. Do not edit.",
        ]
        lines += [f"{record:x}" for record in self.records]
        path.write_text("\n".join(lines) + "\n")
        return path


# =============================================================================
# Runs
# =============================================================================

def build_workload():
    rng = random.Random(11)
    case = Case("workload")
    threshold = 4
    first = fully_changed(rng, constant_frame([0] * CHANNELS), threshold, scene(rng))
    second = next_scene(rng, first, threshold)
    first = fully_changed(rng, second, threshold, first)
    config = realistic_config(rng, first, threshold)

    case.configure(config)
    for index in range(6):
        case.frame(first if index % 2 == 0 else second, full=True)
    case.idle()
    case.check_status()
    return case


def build_random(seed, frames, textured):
    rng = random.Random(1000 + seed)
    case = Case("random" if seed == 1 else f"random_{seed}")
    background = scene(rng) if textured else room(rng)
    config = random_config(rng, background)
    case.configure(config)

    person = [rng.randint(-20, 127) for _ in range(CHANNELS)]
    row = rng.uniform(5, 18)
    col = rng.uniform(3, 8)
    for index in range(frames):
        frame = paste_blob(background, rng, row, col, rng.uniform(3.0, 5.0), rng.uniform(1.5, 3.0), person)

        # Sensor noise, mostly under the thresholds
        for _ in range(rng.randint(4, 20)):
            position = rng.randrange(POSITIONS)
            c = rng.randrange(CHANNELS)
            frame[position][c] = clamp8(frame[position][c] + rng.choice([-3, -2, -1, 1, 2, 3, 9, -15]))

        # Local lighting change
        if rng.random() < 0.4:
            top = rng.randrange(ROWS - 4)
            left = rng.randrange(COLS - 4)
            gain = rng.randint(-30, 30)
            for r in range(top, top + 4):
                for k in range(left, left + 4):
                    frame[r * COLS + k] = [clamp8(v + gain) for v in frame[r * COLS + k]]

        case.frame(frame)
        row = min(20.0, max(3.0, row + rng.uniform(-1.5, 1.5)))
        col = min(21.0, max(2.0, col + rng.uniform(0.8, 2.5)))

        # Reconfiguration in the middle of the run
        if index == 3:
            case.idle()
            case.check_status()
            changed = config.copy()
            for c in rng.sample(range(CHANNELS), 5):
                changed.threshold[c] = rng.randint(0, 30)
                changed.mult[c] = rng.randint(1, 65535)
                changed.shift[c] = rng.randint(8, 31)
            if seed % 2 == 0:
                c = rng.randrange(CHANNELS)
                changed.weight[c][rng.randrange(3)][rng.randrange(3)] = rng.randint(-128, 127)
            case.configure(changed)
            config = changed

    case.idle()
    case.check_status()
    return case


def build_sparse():
    rng = random.Random(23)
    case = Case("sparse")
    threshold = 3
    config = realistic_config(rng, scene(rng), threshold)
    case.configure(config)

    frame = constant_frame([17 + 5 * c - 40 * (c % 3) for c in range(CHANNELS)])
    case.frame(frame, full=True)

    # Last events at p = 1, then at p = 250 with neighbours back to back
    plan = [
        [0, 1],
        [575],
        [248, 249, 250],
        [25, 23, 24, 47, 48, 100, 124, 148],
        [],
        [1],
        [0, 23, 552, 575, 1, 22, 24, 47, 551, 553, 574, 288],
        [250],
        [26, 27, 28, 29, 30, 31, 32, 33, 34, 35, 36, 37],
        [574, 575],
        [],
    ]
    for positions in plan:
        frame = patch(frame, rng, sorted(positions), threshold)
        case.frame(frame)

    # Every position changes at once, then nothing does
    frame = constant_frame([-60 + 7 * c for c in range(CHANNELS)])
    case.frame(frame, full=True)
    frame = patch(frame, rng, [1], threshold)
    case.frame(frame)
    case.frame(frame)
    case.idle()
    case.check_status()
    return case


def build_requant():
    rng = random.Random(37)
    case = Case("requant")
    config = Config()

    # Shifts 0, 1 and 31, the largest bias and multiplier, saturation both ways
    settings = [
        (0, 1, 0),
        (0, 1, 1),
        (0x7FFFFFFF, 65535, 31),
        (-0x80000000, 65535, 31),
        (0x7FFFFFFF, 1, 24),
        (-0x80000000, 1, 24),
        (0, 65535, 16),
        (-5000, 300, 20),
        (1234, 0, 5),
        (0, 1, 31),
        (0, 65535, 1),
        (-0x80000000, 1, 0),
        (0x7FFFFFFF, 65535, 0),
        (77, 3, 3),
        (-1, 65535, 17),
        (0x40000000, 2, 31),
    ]
    for c, (bias, mult, shift) in enumerate(settings):
        config.bias[c] = bias
        config.mult[c] = mult
        config.shift[c] = shift
        config.threshold[c] = 0
        for i in range(3):
            for j in range(3):
                if c % 4 == 0:
                    config.weight[c][i][j] = 127
                elif c % 4 == 1:
                    config.weight[c][i][j] = -128
                elif c % 4 == 2:
                    config.weight[c][i][j] = (-128, 127)[(i + j) % 2]
                else:
                    config.weight[c][i][j] = rng.randint(-128, 127)

    # Smooth ramps reach small, large and extreme sums
    frame = []
    for position in range(POSITIONS):
        row, col = divmod(position, COLS)
        values = []
        for c in range(CHANNELS):
            if row < 4:
                values.append(127 if (c + col) % 2 else -128)
            elif row < 8:
                values.append((-128, 127, 0, 1)[(col + c) % 4])
            elif row < 12:
                values.append(clamp8((col - 12) * (row - 7) * (1 + c % 3) / 1.5))
            elif row < 14:
                values.append(rng.randint(-128, 127))
            else:
                values.append(-3 + c)
        frame.append(values)
    case.configure(config)
    case.frame(frame)

    # Other requantizer settings on the same sums, then new weights
    case.idle()
    case.check_status()
    second = config.copy()
    for c in range(CHANNELS):
        second.bias[c], second.mult[c], second.shift[c] = settings[(c + 5) % CHANNELS]
    case.configure(second)
    case.frame(frame)

    case.idle()
    case.check_status()
    third = second.copy()
    for c in range(CHANNELS):
        third.shift[c] = rng.choice([0, 1, 2, 30, 31])
        third.mult[c] = rng.choice([0, 1, 65535, rng.randint(2, 65534)])
        third.bias[c] = rng.choice([-0x80000000, 0x7FFFFFFF, 0, rng.randint(-1000, 1000)])
        for i in range(3):
            for j in range(3):
                third.weight[c][i][j] = rng.randint(-128, 127)
    case.configure(third)
    case.frame(frame)
    case.idle()
    case.check_status()
    return case


def build_config():
    rng = random.Random(41)
    case = Case("config")

    # Reset values, with the unmapped words between the registers
    case.check(CTRL, 0)
    case.check(STATUS, 0)
    case.check(IRQ_ENABLE, 0)
    case.check(threshold_address(0), 0, count=CHANNELS)
    case.check(weight_address(0, 0, 0), 0, count=16 * CHANNELS)

    # Read-back of every field, the second time through apb_addr[1:0] aliases
    case.write_range(threshold_address(0), CHANNELS, 0xFFFFFFFF)
    case.write_range(weight_address(0, 0, 0), 16 * CHANNELS, 0xFFFFFFFF)
    for address in CONFIG_ADDRESSES:
        case.check(address, FIELD_MASK[address])
    values = {}
    for index, address in enumerate(CONFIG_ADDRESSES):
        values[address] = rng.getrandbits(32)
        case.write(address | (index % 4), values[address])
    for index, address in enumerate(CONFIG_ADDRESSES):
        case.check(address | (3 - index % 4), values[address] & FIELD_MASK[address])

    # Complements written from the top address down, so that a write which
    # also lands in another channel's word is not overwritten afterwards
    for address in reversed(CONFIG_ADDRESSES):
        case.write(address, ~values[address])
    for address in CONFIG_ADDRESSES:
        case.check(address, ~values[address] & FIELD_MASK[address])

    # Local registers and read-only fields
    case.write(IRQ_ENABLE, 0xFFFFFFFF)
    case.check(IRQ_ENABLE, 0x6)
    case.write(IRQ_ENABLE, 0)
    case.check(IRQ_ENABLE, 0)
    case.write(INFO, 0xFFFFFFFF)
    case.write(STATUS, 0xFFFFFFFF)
    case.check(STATUS, 0)
    case.write(CTRL, 0xFFFFFFFC)
    case.check(CTRL, 0)

    # Unmapped addresses read 0 and ignore writes
    unmapped = [0x010, 0x014, 0x020, 0x03C, 0x080, 0x0FC, 0x100, 0x200, 0x3FC,
                0x430, 0x434, 0x438, 0x43C, 0x470, 0x4BC, 0x7F0, 0x7FC, 0x800, 0xA00, 0xFFC]
    for address in unmapped:
        case.write(address, rng.getrandbits(32))
    for address in unmapped:
        case.check(address, 0)
    for address in (threshold_address(15), weight_address(0, 2, 2), bias_address(0), mult_address(0),
                    shift_address(0), weight_address(1, 0, 0), shift_address(1), weight_address(2, 0, 0),
                    shift_address(15)):
        case.check(address, case.registers[address])

    # A real configuration, then one frame
    scenery = room(rng)
    texture = scene(rng)
    for row in range(2, 12):
        for col in range(1, 11):
            scenery[row * COLS + col] = texture[row * COLS + col]
    config = random_config(rng, scenery)
    for c in range(CHANNELS):
        config.threshold[c] = rng.randint(4, 12)
    case.configure(config, force=CONFIG_ADDRESSES)
    case.frame(scenery)
    case.idle()
    case.check_status()
    case.step(1)

    # Refused writes happen during the next frame and its readout
    second = paste_blob(scenery, rng, 10, 10, 4, 3, [90] * CHANNELS)
    for position in rng.sample(range(POSITIONS), 40):
        second[position] = [clamp8(v + rng.randint(-3, 3)) for v in second[position]]
    case.frame(second)
    case.step(2)
    case.enabled = False
    case.idle()
    case.check_status()
    for address in CONFIG_ADDRESSES[::5]:
        case.check(address, case.registers[address])

    # Enable with no weight write taken: no CLEAR
    third = paste_blob(second, rng, 14, 15, 3, 3, [-70] * CHANNELS)
    for position in rng.sample(range(POSITIONS), 60):
        third[position] = [clamp8(v + rng.randint(-6, 6)) for v in third[position]]
    case.write(CTRL, ENABLE)
    case.frame(third)
    case.idle()
    case.check_status()

    # New weights between two equal frames give the full convolution
    before = case.output_now()
    case.write(CTRL, 0)
    changed = config.copy()
    for c in range(CHANNELS):
        for i in range(3):
            for j in range(3):
                changed.weight[c][i][j] = rng.randint(-128, 127)
    case.configure(changed)
    case.frame(third)
    assert case.output_now() != before
    case.idle()
    case.check_status()

    # CTRL.CLEAR between equal frames, alone and together with ENABLE. The
    # frames carry changes under the thresholds, which only a CLEAR reveals.
    frame = third
    for value in (CLEAR, CLEAR | ENABLE):
        frame = [list(values) for values in frame]
        for row in range(3, 9):
            for col in range(2, 9):
                frame[row * COLS + col] = [clamp8(v + rng.choice([-3, -2, 2, 3])) for v in frame[row * COLS + col]]
        case.frame(frame)
        case.idle()
        case.check_status()
        before = case.output_now()
        case.write(CTRL, 0)
        case.write(CTRL, value)
        if value == CLEAR:
            case.write(CTRL, ENABLE)
        case.frame(frame)
        assert case.output_now() != before
        case.idle()
        case.check_status()
    case.check(CTRL, ENABLE)
    return case


def build_framing():
    rng = random.Random(53)
    case = Case("framing")
    background = room(rng)
    config = realistic_config(rng, background, 3)
    case.configure(config)

    def moved(frame, row, col):
        result = paste_blob(frame, rng, row, col, 3, 2, [100, -50] * 8)
        return result

    # Normal frame, then interrupt enable and clear
    frame = background
    case.frame(frame)
    case.idle()
    case.check_status(clear=False)
    case.step(1)
    case.write(IRQ_ENABLE, FRAME_DONE)
    case.step(2)
    case.write(STATUS, FRAME_DONE)
    case.step(3)
    case.check_status()
    case.write(IRQ_ENABLE, FRAME_ERROR)

    # Early in_last, followed at once by a full frame
    frame = moved(frame, 6, 6)
    case.frame(frame, beats=101, last=100)
    frame = moved(frame, 8, 9)
    case.frame(frame)
    case.idle()
    case.check_status(clear=False)
    case.step(4)
    case.write(STATUS, FRAME_ERROR)
    case.step(5)
    case.check_status()

    # Missing in_last
    frame = moved(frame, 12, 12)
    case.frame(frame, last=None)
    case.idle()
    case.check_status()

    # 577 beats: the last one is position 0 of a one-beat frame
    frame = moved(frame, 16, 14)
    case.frame(frame, last=None)
    frame = moved(frame, 17, 18)
    case.frame(frame, beats=1, last=0)
    frame = moved(frame, 18, 20)
    case.frame(frame)
    case.idle()
    case.check_status()
    case.step(6)

    # in_last at 373 right after a core reset
    case.core_reset()
    case.wait(300)
    case.configure(config)
    frame = moved(frame, 5, 19)
    case.frame(frame, beats=374, last=373)
    case.idle()
    case.check_status()
    case.step(7)

    # ENABLE cleared in the middle of a frame
    frame = moved(frame, 9, 3)
    case.frame(frame)
    frame = moved(frame, 12, 6)
    case.frame(frame)
    case.step(8)
    case.idle()
    case.check_status()
    return case


def build_core_reset():
    rng = random.Random(67)
    case = Case("core_reset")
    background = room(rng)
    config = realistic_config(rng, background, 5)
    force = [threshold_address(3)]
    case.configure(config)
    case.frame(background)
    case.idle()
    case.check_status()

    # Reset in the middle of a frame, input offered at once afterwards
    frame = paste_blob(background, rng, 12, 4, 3, 3, [60] * CHANNELS)
    case.frame(frame, expect=False, cut=True)
    case.step(1)
    case.core_reset()
    frame = paste_blob(background, rng, 12, 6, 3, 3, [60] * CHANNELS)
    case.send(frame)
    case.step(2)
    case.wait(300)
    case.step(3)
    case.configure(config, force=force)
    case.deliver(cut=True)
    case.step(4)

    # Reset in the middle of the readout, with READs in flight
    case.core_reset()
    frame = paste_blob(frame, rng, 13, 9, 3, 3, [60] * CHANNELS)
    case.send(frame)
    case.step(5)
    case.wait(300)
    case.configure(config)
    case.deliver(cut=True)
    case.step(6)

    # Reset in the middle of the readout, with out_ready low
    case.core_reset()
    frame = paste_blob(frame, rng, 11, 14, 3, 3, [60] * CHANNELS)
    case.send(frame)
    case.step(7)
    case.wait(300)
    case.configure(config)
    case.deliver()
    case.idle()
    case.check_status()

    # Long reset during a frame, with register accesses inside it
    frame = paste_blob(frame, rng, 14, 12, 3, 3, [60] * CHANNELS)
    case.frame(frame, expect=False, cut=True)
    case.step(8)
    case.core_reset()
    case.wait(300)
    case.check(CTRL, 0)
    case.check(threshold_address(0), 0)
    case.check(bias_address(7), 0)
    case.configure(config)
    frame = paste_blob(frame, rng, 15, 15, 3, 3, [60] * CHANNELS)
    case.frame(frame)
    case.idle()
    case.check_status()
    return case


def build_apb_reset():
    rng = random.Random(71)
    case = Case("apb_reset")
    background = room(rng)
    config = realistic_config(rng, background, 4)
    case.configure(config)
    case.write(IRQ_ENABLE, FRAME_DONE)
    case.frame(background)
    case.idle()
    case.check_status(clear=False)
    case.step(1)

    # APB reset while these two frames run, which end after it
    frame = paste_blob(background, rng, 8, 5, 4, 3, [110] * CHANNELS)
    case.frame(frame)
    frame = paste_blob(frame, rng, 9, 8, 4, 3, [-110] * CHANNELS)
    case.frame(frame)
    case.step(2)
    case.apb_reset()
    case.status = FRAME_DONE
    case.check(CTRL, ENABLE)
    for c in range(CHANNELS):
        case.check(threshold_address(c), config.threshold[c])
        case.check(mult_address(c), config.mult[c])
    case.idle()
    case.check_status(clear=False)
    case.step(3)

    # Resets during bridged writes while disabled
    case.write(CTRL, 0)
    case.step(4)
    case.apb_reset()
    case.write(CTRL, ENABLE)
    frame = paste_blob(frame, rng, 14, 16, 4, 3, [30] * CHANNELS)
    case.frame(frame)
    case.idle()
    case.check_status()
    return case


def build_both_resets():
    rng = random.Random(79)
    case = Case("both_resets")
    background = room(rng)
    config = realistic_config(rng, background, 4)
    force = [threshold_address(9), threshold_address(10)]
    case.configure(config)

    # Both resets at random points of the traffic
    frame = background
    for point in range(3):
        frame = paste_blob(frame, rng, 6 + 4 * point, 5 + 5 * point, 3, 2, [70 - 50 * point] * CHANNELS)
        case.frame(frame, cut=True)
        case.step(1 + 2 * point)
        case.core_reset()
        case.apb_reset()
        frame = paste_blob(frame, rng, 5, 18 - point, 2, 2, [20] * CHANNELS)
        case.send(frame)
        case.step(2 + 2 * point)
        case.wait(300)
        case.configure(config, force=force)
        case.deliver()
        case.idle()
        case.check_status()

    # Sweeps over a bridged transfer, with the engine disabled
    case.write(CTRL, 0)
    case.step(10)
    case.core_reset()
    case.apb_reset()
    case.wait(300)
    case.configure(config, force=force)
    frame = paste_blob(frame, rng, 18, 12, 4, 4, [45] * CHANNELS)
    case.frame(frame)
    case.idle()
    case.check_status()
    return case


def build_reset_bypass():
    # The whole run has test_mode at 1, where both resets act directly
    rng = random.Random(89)
    case = Case("reset_bypass")
    background = room(rng)
    config = realistic_config(rng, background, 5)
    case.configure(config)
    case.write(IRQ_ENABLE, FRAME_DONE)
    case.frame(background)
    case.idle()
    case.check_status(clear=False)
    case.step(1)

    # APB reset with irq high and a local access in flight
    case.apb_reset()
    case.step(2)

    # Core reset in the middle of a frame
    frame = paste_blob(background, rng, 10, 6, 3, 3, [80] * CHANNELS)
    case.frame(frame, expect=False, cut=True)
    case.step(3)
    case.core_reset()
    case.wait(300)
    case.configure(config)

    # Core reset in the middle of the readout, with out_ready low
    frame = paste_blob(frame, rng, 14, 12, 3, 3, [-40] * CHANNELS)
    case.frame(frame, cut=True)
    case.step(4)
    case.core_reset()
    case.wait(300)
    case.configure(config)

    # Core resets of one clk edge in the middle of the readout, one at each
    # phase of the four-cycle READ pacing
    for phase in range(4):
        frame = paste_blob(frame, rng, 7 + 4 * phase, 17 - 3 * phase, 3, 3, [25 + 10 * phase] * CHANNELS)
        case.frame(frame, cut=True)
        case.step(5 + phase)
        case.core_reset()
        case.wait(300)
        case.configure(config)
    frame = paste_blob(frame, rng, 20, 3, 3, 3, [60] * CHANNELS)
    case.frame(frame)
    case.idle()
    case.check_status()
    return case


def clear_shows(engine, frame, beats=POSITIONS):
    # True when a CLEAR in front of the frame changes its output
    kept = copy.deepcopy(engine)
    cleared = copy.deepcopy(engine)
    cleared.clear()
    for position in range(beats):
        kept.apply(position, frame[position])
        cleared.apply(position, frame[position])
    return kept.output_frame() != cleared.output_frame()


def build_busy_sweep():
    rng = random.Random(97)
    case = Case("busy_sweep")
    threshold = 6
    background = room(rng)
    config = realistic_config(rng, background, threshold)
    case.configure(config)
    case.frame(background)

    # Changes under the thresholds never reach the references, so a CLEAR
    # taken in front of any later frame changes its output
    first = [list(values) for values in background]
    for position in rng.sample(range(COLS, POSITIONS - COLS), 40):
        first[position] = [clamp8(v + rng.randint(-threshold, threshold)) for v in first[position]]

    # The second scene differs at four positions, each an event, so that the
    # two scenes cost few records as they alternate
    second = patch(first, rng, [100, 230, 345, 470], threshold)

    # Frames of one position swap position 0 between two values
    raised = [list(values) for values in first]
    raised[0] = [clamp8(v + 40) for v in background[0]]
    scenes = {POSITIONS: (first, second), 1: (raised, first)}

    # A BIAS write and a CLEAR write at each of the 33 offsets of the
    # testbench's sweep, first on full frames, then on frames of one
    # position. The engine's state repeats every two points.
    step = 1
    for beats in (POSITIONS, 1):
        for point in range(2 * 33):
            frame = scenes[beats][point % 2]
            if point < 2:
                assert clear_shows(case.engine, frame, beats)
            case.idle()
            case.step(step)
            case.frame(frame, beats=beats, last=beats - 1)
            case.step(step + 1)
            step += 2
    case.idle()
    case.check_status()
    return case


BUILDERS = {
    "workload": build_workload,
    "random": lambda: build_random(1, 6, True),
    "random_2": lambda: build_random(2, 5, False),
    "sparse": build_sparse,
    "config": build_config,
    "framing": build_framing,
    "requant": build_requant,
    "core_reset": build_core_reset,
    "apb_reset": build_apb_reset,
    "both_resets": build_both_resets,
    "reset_bypass": build_reset_bypass,
    "busy_sweep": build_busy_sweep,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("runs", nargs="*", default=sorted(BUILDERS))
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in arguments.runs:
        path = BUILDERS[name]().save(arguments.out)
        shown = path.relative_to(ROOT) if path.is_relative_to(ROOT) else path
        print(f"{shown}: {path.stat().st_size} bytes")


if __name__ == "__main__":
    main()
