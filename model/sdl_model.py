#!/usr/bin/env python3
"""Untimed, bit-exact reference model of the crookston-sdl linearizer."""

import argparse
import math
import sys

# Beat kinds on det_tuser
PIXEL = 0
FRAME_START = 1
PAYLOAD = 2
HEADER = 3

# Packet kinds
KIND_AMPLITUDE = 0x01
KIND_FRAME = 0x02
KIND_GRID = 0x03
KIND_HYST = 0x04
KIND_COEF = 0x05
TABLE_KINDS = (KIND_GRID, KIND_HYST, KIND_COEF)

GRID_SIZE = 32
GRID_NODES = GRID_SIZE * GRID_SIZE
LAST_CELL = GRID_SIZE - 2
HYST_ENTRIES = 256
MAX_SIZE = 1024
ROW_SLOTS = 8

# Expected-output words
EXP_SKIP = 0x8000
EXP_END = 0xFFFF

# A core reset command with this bit overlaps the detector reset command that
# follows it: both are low together and either may be released last
OVERLAP = 1 << 16

# A reset can lose the beats still in the input FIFO and the decoder (16
# entries plus a few registers). State written by the last LOST_BEATS beats
# before a reset is therefore treated as unknown unless every candidate value
# is the same, and reading unknown state raises ModelError.
LOST_BEATS = 32


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


# Default coefficients

def lanczos2(x):
    if abs(x) >= 2.0:
        return 0.0

    def sinc(v):
        if v == 0.0:
            return 1.0
        return math.sin(math.pi * v) / (math.pi * v)

    return sinc(x) * sinc(x / 2.0)


def default_coefficients(phases):
    """Lanczos-2 at each phase centre, flat list indexed 4 p + t.

    The tap nearest the sample point (tap 1 below half a pixel, tap 2 above)
    takes the rounding correction, so that phase P-1-p mirrors phase p.
    """
    table = []
    for phase in range(phases):
        frac = (phase + 0.5) / phases
        taps = [math.floor(64.0 * lanczos2(t - 1 - frac) + 0.5) for t in range(4)]
        centre = 1 if 2 * phase < phases else 2
        taps[centre] += 64 - sum(taps)
        table.extend(taps)
    return table


# Mapping arithmetic

def cell(position):
    index = min(position >> 5, LAST_CELL)
    return index, position - 32 * index


def grid_node(grid, i, j):
    entry = grid[GRID_SIZE * j + i]
    if entry is None:
        raise ModelError(f"grid node ({i}, {j}) is read but was never written or is unknown after a reset")
    return entry


def interpolate(n00, n10, n01, n11, fx, fy):
    a = 32 * n00 + (n10 - n00) * fx
    b = 32 * n01 + (n11 - n01) * fx
    return (32 * a + (b - a) * fy + 512) >> 10


def cell_nodes(grid, cx, cy):
    return (grid_node(grid, cx, cy), grid_node(grid, cx + 1, cy),
            grid_node(grid, cx, cy + 1), grid_node(grid, cx + 1, cy + 1))


def displacement(grid, x, y):
    cx, fx = cell(x)
    cy, fy = cell(y)
    n00, n10, n01, n11 = cell_nodes(grid, cx, cy)
    dx = interpolate(n00[0], n10[0], n01[0], n11[0], fx, fy)
    dy = interpolate(n00[1], n10[1], n01[1], n11[1], fx, fy)
    return dx, dy


def jacobian(grid, cx, cy):
    n00, n10, n01, n11 = cell_nodes(grid, cx, cy)
    ax = (n10[0] - n00[0]) + (n11[0] - n01[0])
    ay = (n01[0] - n00[0]) + (n11[0] - n10[0])
    bx = (n10[1] - n00[1]) + (n11[1] - n01[1])
    by = (n01[1] - n00[1]) + (n11[1] - n10[1])
    value = ((16384 + ax) * (16384 + by) - ay * bx + 8192) >> 14
    return clamp(value, 0, 65535)


def scan_points(width):
    points = list(range(0, 32 * min((width - 1) >> 5, LAST_CELL) + 1, 32))
    if points[-1] != width - 1:
        points.append(width - 1)
    return points


def line_rows(grid, y, width):
    """Rows lo and hi of output line y from the scan pass."""
    values = [256 * y + displacement(grid, x, y)[1] for x in scan_points(width)]
    return (min(values) >> 8) - 1, (max(values) >> 8) + 2


def needed_row(lo, hi, height):
    """Highest row that must be complete before the line starts."""
    return min(hi, max(lo, 0) + ROW_SLOTS - 1, height - 1)


def line_plan(grid, width, height):
    """(lo, hi, needed row) for every line of a frame."""
    plan = []
    for y in range(height):
        lo, hi = line_rows(grid, y, width)
        plan.append((lo, hi, needed_row(lo, hi, height)))
    return plan


def render_line(tables, width, height, rows, row_amplitudes, y, lo, hi):
    """Output pixels of line y, or ModelError if it reads unknown state."""
    grid, profile, coefficients, phases = tables
    base = max(lo, 0)
    top = base + ROW_SLOTS - 1
    rows_done = len(rows)

    # Line amplitude
    if hi < 0:
        amplitude = 0
    else:
        first_row = clamp((256 * y + displacement(grid, 0, y)[1]) >> 8, 0, height - 1)
        first_row = min(first_row, top)
        amplitude = row_amplitudes[first_row]
        if amplitude is None:
            raise ModelError(f"line {y} uses the amplitude of row {first_row}, which is unknown after a reset")

    cy, fy = cell(y)
    jacobians = {}
    pixels = []
    for x in range(width):
        cx, fx = cell(x)
        n00, n10, n01, n11 = cell_nodes(grid, cx, cy)
        dx = interpolate(n00[0], n10[0], n01[0], n11[0], fx, fy)
        dy = interpolate(n00[1], n10[1], n01[1], n11[1], fx, fy)

        # Hysteresis
        h = 0
        if x < HYST_ENTRIES:
            if profile[x] is None:
                raise ModelError(f"hysteresis entry {x} is read but unknown")
            h = (amplitude * profile[x] + 128) >> 8

        # Source position
        sx = 256 * x + dx + h
        sy = 256 * y + dy
        xs = sx >> 8
        ys = sy >> 8
        phase_x = ((sx & 255) * phases) >> 8
        phase_y = ((sy & 255) * phases) >> 8
        if ys - 1 < lo or ys + 2 > hi:
            raise ModelError(f"pixel ({x}, {y}) reads rows outside the scan pass")

        if (cx, cy) not in jacobians:
            jacobians[(cx, cy)] = jacobian(grid, cx, cy)
        jac = jacobians[(cx, cy)]

        coef_x = coefficients[4 * phase_x:4 * phase_x + 4]
        coef_y = coefficients[4 * phase_y:4 * phase_y + 4]
        if None in coef_x or None in coef_y:
            raise ModelError(f"coefficient phase {phase_x} or {phase_y} is read but unknown")

        # Window, zero outside the frame, rows clamped to the held slots
        window = []
        for k in range(4):
            row = ys - 1 + k
            if row < 0 or row >= height:
                window.append((0, 0, 0, 0))
                continue
            row = min(row, top)
            if row >= rows_done:
                raise ModelError(f"pixel ({x}, {y}) reads row {row} before it is complete")
            data = rows[row]
            window.append(tuple(data[c] if 0 <= c < width else 0 for c in range(xs - 1, xs + 3)))

        # Resampling and output
        s = 0
        for c in range(4):
            v = (coef_y[0] * window[0][c] + coef_y[1] * window[1][c]
                 + coef_y[2] * window[2][c] + coef_y[3] * window[3][c])
            s += coef_x[c] * v
        q = clamp((s + 2048) >> 12, -512, 511)
        o = clamp((q * jac + 8192) >> 14, 0, 255)
        pixels.append(o)
    return pixels


# Stream side

class Packet:
    def __init__(self, kind, discard):
        self.kind = kind
        self.discard = discard
        self.data = []


class InputFrame:
    def __init__(self, number, width, height, start_beat):
        self.number = number
        self.width = width
        self.height = height
        self.start_beat = start_beat
        self.rows = []
        self.amplitudes = []
        self.row_beats = []
        self.current = []
        self.current_amplitude = None
        self.dropping = False


class FrameRecord:
    """What a closed input frame produced, for the case generator's checks."""

    def __init__(self, frame, closed_by, grid, lines, certain_lines):
        self.number = frame.number
        self.width = frame.width
        self.height = frame.height
        self.rows_done = len(frame.rows)
        self.closed_by = closed_by
        self.grid = grid
        self.lines = lines
        self.certain_lines = certain_lines


class Model:
    def __init__(self, phases=48):
        if not 16 <= phases <= 48:
            raise ModelError("COEF_PHASES must be 16 to 48")
        self.phases = phases
        self.grid = [None] * GRID_NODES
        self.profile = [None] * HYST_ENTRIES
        self.coefficients = [None] * (4 * phases)
        self.beats = 0
        self.recent = []
        self.words = []
        self.records = []
        self.frame_count = 0
        self.shadow = None
        self.pending = None
        self.joining = False
        self._core_defaults()
        self._clear_input()

    # State that a reset may leave either way

    def _read(self, key):
        name, index = key
        if name == "grid":
            return self.grid[index]
        if name == "hyst":
            return self.profile[index]
        if name == "coef":
            return self.coefficients[index]
        return getattr(self, name)

    def _store(self, key, value):
        name, index = key
        if name == "grid":
            self.grid[index] = value
        elif name == "hyst":
            self.profile[index] = value
        elif name == "coef":
            self.coefficients[index] = value
        else:
            setattr(self, name, value)

    def _write(self, key, value):
        self.recent.append((self.beats, key, self._read(key)))
        self._store(key, value)
        while self.recent and self.recent[0][0] <= self.beats - LOST_BEATS:
            self.recent.pop(0)

    def _settle_recent(self):
        candidates = {}
        for beat, key, old in self.recent:
            if beat > self.beats - LOST_BEATS:
                candidates.setdefault(key, set()).add(old)
        for key, values in candidates.items():
            values.add(self._read(key))
            if len(values) > 1:
                self._store(key, None)
        self.recent = []

    def _core_defaults(self):
        self.shadow = (MAX_SIZE, MAX_SIZE)
        self.pending = 0

    def _clear_input(self):
        self.packet = None
        self.discarding = True
        self.frame = None

    # Stream input

    def beat(self, data, user, last):
        if self.joining:
            raise ModelError("a beat between an overlapping core reset and its detector reset")
        self.beats += 1
        if self.discarding:
            if user not in (FRAME_START, HEADER):
                return
            self.discarding = False
        if user == HEADER:
            self._header(data, last)
        elif user == PAYLOAD:
            if self.packet is not None:
                self._payload(data)
                if last:
                    self.packet = None
        else:
            self.packet = None
            self._pixel(data, user == FRAME_START, last)

    def reset(self, domain, overlap=False):
        # The core reset of an overlapping pair has already closed the frame
        # and cleared all that its detector reset clears, so the pair gives
        # two SKIP words in a row
        if overlap and domain != "core":
            raise ModelError("only a core reset overlaps the reset after it")
        if self.joining and domain != "det":
            raise ModelError("an overlapping core reset is not followed by a detector reset")
        if self.frame is not None:
            self._close_frame("reset")
        self.words.append(EXP_SKIP)
        self._settle_recent()
        self._clear_input()
        if domain == "core":
            self._core_defaults()
        self.joining = overlap

    def finish(self):
        if self.joining:
            raise ModelError("the stream ends inside an overlapping core reset")
        if self.frame is not None:
            raise ModelError("the stream ends inside an input frame")
        self.words.append(EXP_END)
        return self.words

    # Packets

    def _header(self, kind, last):
        discard = kind in TABLE_KINDS and self.frame is not None
        self.packet = None if last else Packet(kind, discard)

    def _payload(self, byte):
        packet = self.packet
        if packet.discard:
            return
        packet.data.append(byte)
        data = packet.data
        count = len(data)
        if packet.kind == KIND_AMPLITUDE:
            if count == 1:
                self._write(("pending", None), byte)
        elif packet.kind == KIND_FRAME:
            if count == 4:
                width = ((data[0] | data[1] << 8) & 0x3FF) + 1
                height = ((data[2] | data[3] << 8) & 0x3FF) + 1
                self._write(("shadow", None), (width, height))
        elif packet.kind == KIND_GRID:
            entry = count // 4 - 1
            if count % 4 == 0 and entry < GRID_NODES:
                dx = signed(data[-4] | data[-3] << 8, 16)
                dy = signed(data[-2] | data[-1] << 8, 16)
                self._write(("grid", entry), (dx, dy))
        elif packet.kind == KIND_HYST:
            entry = count // 2 - 1
            if count % 2 == 0 and entry < HYST_ENTRIES:
                self._write(("hyst", entry), signed(data[-2] | data[-1] << 8, 16))
        elif packet.kind == KIND_COEF:
            if count <= 4 * self.phases:
                self._write(("coef", count - 1), signed(byte, 8))

        # Nothing past the longest table is used
        if count > 4 * GRID_NODES:
            packet.discard = True

    # Line writer

    def _pixel(self, value, first, last):
        if first:
            if self.frame is not None:
                self._close_frame("frame start")
            if self.shadow is None:
                raise ModelError("a frame starts while the frame registers are unknown after a reset")
            width, height = self.shadow
            self.frame = InputFrame(self.frame_count, width, height, self.beats)
            self.frame_count += 1
        frame = self.frame
        if frame is None:
            return
        if frame.dropping:
            if last:
                frame.dropping = False
            return
        if not frame.current:
            frame.current_amplitude = self.pending
        frame.current.append(value)
        if last or len(frame.current) == frame.width:
            row = frame.current + [frame.current[-1]] * (frame.width - len(frame.current))
            frame.rows.append(row)
            frame.amplitudes.append(frame.current_amplitude)
            frame.row_beats.append(self.beats)
            frame.current = []
            frame.dropping = not last
            if len(frame.rows) == frame.height:
                self._close_frame("last row")

    # Output frames

    def _close_frame(self, closed_by):
        frame = self.frame
        self.frame = None
        tables = (self.grid, self.profile, self.coefficients, self.phases)
        rows_done = len(frame.rows)
        certain_rows = sum(1 for beat in frame.row_beats if beat <= self.beats - LOST_BEATS)

        # Lines are scanned in order and the frame ends at the first one whose rows never arrived
        lines = 0
        certain_lines = None
        for y in range(frame.height):
            lo, hi = line_rows(self.grid, y, frame.width)
            need = needed_row(lo, hi, frame.height)
            if certain_lines is None and need >= certain_rows:
                certain_lines = y
            if need >= rows_done:
                break
            pixels = render_line(tables, frame.width, frame.height, frame.rows,
                                 frame.amplitudes, y, lo, hi)
            for x, value in enumerate(pixels):
                user = 1 if (y == 0 and x == 0) else 0
                end = 1 if x == frame.width - 1 else 0
                self.words.append(user << 9 | end << 8 | value)
            lines += 1
        if certain_lines is None:
            certain_lines = lines
        self.records.append(FrameRecord(frame, closed_by, list(self.grid), lines, certain_lines))


# Stimulus files

def read_words(path):
    words = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.split("//", 1)[0].strip()
            if not text:
                continue
            try:
                words.append(int(text, 16))
            except ValueError:
                raise ModelError(f"{path}:{number}: not a hex word: {text!r}")
    return words


def run_stimulus(words, phases=48):
    """Run a list of .stim words; returns the model with its .exp words."""
    model = Model(phases)
    for word in words:
        command = word >> 28
        if command == 0:
            model.beat(word & 0xFF, (word >> 8) & 3, (word >> 10) & 1)
        elif command == 2:
            model.reset("det")
        elif command == 3:
            model.reset("core", overlap=bool(word & OVERLAP))
        elif command == 15:
            break
        elif command not in (1, 4, 5, 6, 7):
            raise ModelError(f"unknown command word {word:08x}")
    else:
        raise ModelError("the stimulus has no end command")
    model.finish()
    return model


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a .stim file.")
    parser.add_argument("stim")
    parser.add_argument("--phases", type=int, default=48)
    parser.add_argument("--compare", metavar="EXP", help="compare with this .exp file instead of printing")
    args = parser.parse_args()

    try:
        model = run_stimulus(read_words(args.stim), args.phases)
        if args.compare:
            expected = read_words(args.compare)
            if expected != model.words:
                for index, (want, got) in enumerate(zip(expected, model.words)):
                    if want != got:
                        break
                else:
                    index = min(len(expected), len(model.words))
                print(f"mismatch at expected word {index}: file has {len(expected)} words, model {len(model.words)}")
                return 1
            print(f"{args.compare}: {len(expected)} words match")
            return 0
    except ModelError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    for word in model.words:
        print(f"{word:04x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
