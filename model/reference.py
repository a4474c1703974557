"""Bit-exact reference model of the slice backprojector."""

from dataclasses import dataclass, field

import numpy as np

SIZE = 64
CHANNELS = 128
VIEWS = 4
BEATS_PER_VIEW = 32
SAMPLES_PER_BEAT = 4
SLICE_BEATS = 512
TAPS = 16
ACC_MIN = -(1 << 31)
ACC_MAX = (1 << 31) - 1

# Register map
SHIFT_OFFSET = 0x014
GEOMETRY_BASE = 0x100
GEOMETRY_STRIDE = 0x40
COEFF_BASE = 0x200
GEOMETRY_FIELDS = ("SOURCE_X", "SOURCE_Y", "ARM_X", "ARM_Y", "STEP0_X", "STEP0_Y", "STEP1_X", "STEP1_Y",
                   "CORNER")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_fixed(value):
    return int(round(value * 65536))


@dataclass
class View:
    """One view's geometry in voxel units with 16 fraction bits."""

    source: tuple
    arm: tuple
    step0: tuple
    step1: tuple
    corner: int = 128

    def registers(self):
        values = (*self.source, *self.arm, *self.step0, *self.step1)
        return [value & 0xFFFFFFFF for value in values] + [self.corner & 0xFF]

    @classmethod
    def from_registers(cls, values):
        words = [signed(value, 32) for value in values[:8]]
        return cls(source=(words[0], words[1]), arm=(words[2], words[3]), step0=(words[4], words[5]),
                   step1=(words[6], words[7]), corner=values[8] & 0xFF)


@dataclass
class Config:
    coeff: list
    views: list
    shift: int = 0

    def registers(self):
        """Configuration as (byte offset, register value, name) in register order."""
        rows = [(SHIFT_OFFSET, self.shift & 0x1F, "SHIFT")]
        for v, view in enumerate(self.views):
            base = GEOMETRY_BASE + GEOMETRY_STRIDE * v
            for index, value in enumerate(view.registers()):
                rows.append((base + 4 * index, value, f"VIEW{v}_{GEOMETRY_FIELDS[index]}"))
        for k, value in enumerate(self.coeff):
            rows.append((COEFF_BASE + 4 * k, value & 0xFFF, f"COEFF{k}"))
        return rows

    @classmethod
    def from_registers(cls, registers):
        """Builds a configuration from a mapping of byte offset to register value."""
        views = []
        for v in range(VIEWS):
            base = GEOMETRY_BASE + GEOMETRY_STRIDE * v
            views.append(View.from_registers([registers[base + 4 * index] for index in range(9)]))
        coeff = [signed(registers[COEFF_BASE + 4 * k], 12) for k in range(TAPS)]
        return cls(coeff=coeff, views=views, shift=registers[SHIFT_OFFSET] & 0x1F)


# Ramp filter

def round_away(acc):
    if acc >= 0:
        return (acc + 1024) >> 11
    return -((-acc + 1024) >> 11)


def ramp_filter(samples, coeff):
    """Filters one view of 128 unsigned samples into 128 signed 16-bit samples."""
    padded = [0] * (CHANNELS + 2 * TAPS - 1)
    for c, value in enumerate(samples):
        padded[c + TAPS] = int(value)
    coeff = [signed(value, 12) for value in coeff]
    output = []
    for c in range(CHANNELS):
        acc = 0
        for k in range(TAPS):
            acc += coeff[k] * (padded[c + k] + padded[c + 2 * TAPS - 1 - k])
        output.append(max(-32768, min(32767, round_away(acc))))
    return output


# Geometry

def truncating_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator >= 0) else -quotient


@dataclass
class Ray:
    steep: bool
    slope: int
    start: int


def detector_point17(view, channel):
    """Detector position t = c - 1/2 in units of 2^-17 voxel."""
    corner = min(view.corner & 0xFF, 128)
    if channel <= corner:
        return tuple(2 * view.arm[i] + (2 * channel - 1) * view.step0[i] for i in range(2))
    return tuple(2 * view.arm[i] + 2 * corner * view.step0[i] + (2 * (channel - corner) - 1) * view.step1[i]
                 for i in range(2))


def compute_ray(view, channel):
    """Returns the ray of one channel, or None for a skipped ray."""
    dx17, dy17 = detector_point17(view, channel)
    ex17 = dx17 - 2 * view.source[0]
    ey17 = dy17 - 2 * view.source[1]
    if ex17 == 0 and ey17 == 0:
        return None
    steep = abs(ey17) > abs(ex17)
    if steep:
        major17, minor17 = ey17, ex17
        major_s, minor_s = view.source[1], view.source[0]
    else:
        major17, minor17 = ex17, ey17
        major_s, minor_s = view.source[0], view.source[1]
    slope = truncating_divide(minor17 * 65536, major17)
    start = minor_s - ((slope * major_s) >> 16)
    return Ray(steep=steep, slope=slope, start=start)


def ray_voxels(ray):
    """All 128 update slots of a ray in lane order as (x, y, weight); voxels may lie outside the slice."""
    m = np.arange(SIZE, dtype=np.int64)
    p = ray.start + m * ray.slope
    lower = p >> 16
    fraction = (p >> 8) & 255
    minor = np.stack([lower, lower + 1], axis=1).reshape(-1)
    major = np.repeat(m, 2)
    weight = np.stack([256 - fraction, fraction], axis=1).reshape(-1)
    if ray.steep:
        return minor, major, weight
    return major, minor, weight


def view_updates(view, filtered):
    """Updates of one view inside the slice, in channel order, as arrays (x, y, value)."""
    xs, ys, values = [], [], []
    for c in range(CHANNELS):
        ray = compute_ray(view, c)
        if ray is None:
            continue
        x, y, weight = ray_voxels(ray)
        inside = (x >= 0) & (x < SIZE) & (y >= 0) & (y < SIZE)
        xs.append(x[inside])
        ys.append(y[inside])
        values.append(weight[inside] * filtered[c])
    if not xs:
        empty = np.zeros(0, dtype=np.int64)
        return empty, empty, empty
    return np.concatenate(xs), np.concatenate(ys), np.concatenate(values)


# Accumulation

class SliceAccumulator:
    """One slice of 32-bit saturating accumulators, indexed [y, x]."""

    def __init__(self):
        self.value = np.zeros((SIZE, SIZE), dtype=np.int64)
        self.positive = np.zeros((SIZE, SIZE), dtype=np.int64)
        self.negative = np.zeros((SIZE, SIZE), dtype=np.int64)
        self.exact = np.zeros((SIZE, SIZE), dtype=np.int64)
        self.saturated = False
        self.updates = 0

    def add(self, x, y, values):
        """Adds updates in the given order; saturating voxels are added one by one."""
        self.updates += len(values)
        index = y * SIZE + x
        positive = np.zeros(SIZE * SIZE, dtype=np.int64)
        negative = np.zeros(SIZE * SIZE, dtype=np.int64)
        np.add.at(positive, index, np.where(values > 0, values, 0))
        np.add.at(negative, index, np.where(values < 0, values, 0))
        positive = positive.reshape(SIZE, SIZE)
        negative = negative.reshape(SIZE, SIZE)
        self.positive += positive
        self.negative += negative
        self.exact += positive + negative

        risky = (self.value + positive > ACC_MAX) | (self.value + negative < ACC_MIN)
        safe = ~risky
        self.value[safe] += positive[safe] + negative[safe]
        for ry, rx in zip(*np.nonzero(risky)):
            selected = index == ry * SIZE + rx
            accumulator = int(self.value[ry, rx])
            for update in values[selected]:
                accumulator += int(update)
                if accumulator > ACC_MAX or accumulator < ACC_MIN:
                    accumulator = max(ACC_MIN, min(ACC_MAX, accumulator))
                    self.saturated = True
            self.value[ry, rx] = accumulator

    def order_dependent(self):
        """Voxels whose saturated value depends on the order of their updates."""
        mixed = (self.positive > 0) & (self.negative < 0)
        return mixed & ((self.positive > ACC_MAX) | (self.negative < ACC_MIN))

    def saturation(self):
        """True when every order saturates, 'possible' when some order does, else False."""
        if np.any((self.exact > ACC_MAX) | (self.exact < ACC_MIN)):
            return True
        if np.any((self.positive > ACC_MAX) | (self.negative < ACC_MIN)):
            return "possible"
        return False


# Retirement

def retire_voxel(accumulator, shift):
    if shift == 0:
        rounded = accumulator
    else:
        rounded = (accumulator + (1 << (shift - 1))) >> shift
    return max(0, min(65535, rounded))


def retire_array(accumulators, shift):
    values = np.asarray(accumulators, dtype=np.int64)
    if shift:
        values = (values + (1 << (shift - 1))) >> shift
    return np.clip(values, 0, 65535).astype(np.int64)


def slice_beats(voxels):
    """The 512 beats of a slice as 128-bit integers; voxels indexed [y, x]."""
    beats = []
    for b in range(SLICE_BEATS):
        y, k = divmod(b, 8)
        word = 0
        for i in range(8):
            word |= int(voxels[y, 8 * k + i]) << (16 * i)
        beats.append(word)
    return beats


def voxels_from_beats(beats):
    voxels = np.zeros((SIZE, SIZE), dtype=np.int64)
    for b, word in enumerate(beats):
        y, k = divmod(b, 8)
        for i in range(8):
            voxels[y, 8 * k + i] = (word >> (16 * i)) & 0xFFFF
    return voxels


@dataclass
class RetiredSlice:
    """A retired slice: voxels[y, x], its 512 beats and the saturating accumulators behind them."""

    line: int
    voxels: np.ndarray
    beats: list
    accumulators: np.ndarray
    order_dependent: np.ndarray
    saturation: object
    updates: int
    certain: bool = True
    segment: int = 0


def retire(accumulator, shift, line, segment=0, certain=True):
    voxels = retire_array(accumulator.value, shift)
    return RetiredSlice(line=line, voxels=voxels, beats=slice_beats(voxels), accumulators=accumulator.value.copy(),
                        order_dependent=accumulator.order_dependent(), saturation=accumulator.saturation(),
                        updates=accumulator.updates, certain=certain, segment=segment)


# Band

class Band:
    """The two-slice band from one start (or recovery) on, fed one complete view at a time."""

    def __init__(self, config, segment=0):
        self.config = config
        self.segment = segment
        self.previous = SliceAccumulator()
        self.current = SliceAccumulator()
        self.line = 0
        self.retired = []
        self.updates_per_line = []
        self._line_updates = 0

    def add_view(self, tag, samples):
        filtered = ramp_filter(samples, self.config.coeff)
        x, y, values = view_updates(self.config.views[tag], filtered)
        target = self.previous if tag < 2 else self.current
        target.add(x, y, values)
        self._line_updates += len(values)
        if tag == 1:
            self.retired.append(retire(self.previous, self.config.shift, self.line, self.segment))
        if tag == 3:
            self.previous = self.current
            self.current = SliceAccumulator()
            self.updates_per_line.append(self._line_updates)
            self._line_updates = 0
            self.line += 1


def reconstruct(lines, config):
    """Retired slices for a list of aligned lines, each 4 views x 128 unsigned samples."""
    band = Band(config)
    for line in lines:
        for tag in range(VIEWS):
            band.add_view(tag, [int(value) for value in line[tag]])
    return band.retired


# Sample stream

def pack_beat(samples):
    word = 0
    for i, value in enumerate(samples):
        word |= (int(value) & 0xFFFF) << (16 * i)
    return word


def unpack_beat(word):
    return [(word >> (16 * i)) & 0xFFFF for i in range(SAMPLES_PER_BEAT)]


def line_beats(line):
    """One line as 128 beats of (tdata, tuser, tlast)."""
    beats = []
    for tag in range(VIEWS):
        for b in range(BEATS_PER_VIEW):
            samples = line[tag][SAMPLES_PER_BEAT * b:SAMPLES_PER_BEAT * (b + 1)]
            beats.append((pack_beat(samples), tag, int(b == BEATS_PER_VIEW - 1)))
    return beats


def lines_to_beats(lines):
    beats = []
    for line in lines:
        beats.extend(line_beats(line))
    return beats


@dataclass
class StreamResult:
    slices: list = field(default_factory=list)
    framing_errors: int = 0
    discarded_beats: int = 0
    completed_lines: int = 0


def run_beats(beats, config, aligned=False):
    """Runs a raw beat stream from a start, framing errors included.

    Ingress starts realigning unless aligned is set. A slice whose retirement would be cut short by a framing
    error in view 2 or 3 of its line is kept with certain=False, because whether its retirement had started
    depends on how far dispatch lagged ingress.
    """
    result = StreamResult()
    segment = 0
    band = Band(config, segment)
    discarding = not aligned
    view = 0
    beat = 0
    samples = []

    def close_segment(error_view):
        if error_view is not None and error_view >= 2 and band.retired:
            last = band.retired[-1]
            if last.line == band.line and last.segment == band.segment:
                last.certain = False
        result.slices.extend(band.retired)
        result.completed_lines += band.line

    for data, tag, last in beats:
        if discarding:
            result.discarded_beats += 1
            if last and tag == 3:
                discarding = False
                view = 0
                beat = 0
                samples = []
            continue
        error = tag != view or bool(last) != (beat == BEATS_PER_VIEW - 1)
        if error:
            result.framing_errors += 1
            result.discarded_beats += 1
            close_segment(view)
            segment += 1
            band = Band(config, segment)
            discarding = True
            continue
        samples.extend(unpack_beat(data))
        beat += 1
        if beat == BEATS_PER_VIEW:
            band.add_view(view, samples)
            samples = []
            beat = 0
            view = (view + 1) % VIEWS
    close_segment(None)
    return result


# Hex text files

def write_input_beats(path, beats, header=None):
    """One beat a line: tag, tlast and 16 hex digits of tdata."""
    with open(path, "w") as handle:
        if header:
            handle.write(f"# {header}\n")
        for data, tag, last in beats:
            handle.write(f"{tag} {int(bool(last))} {data:016x}\n")


def read_input_beats(path):
    beats = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: expected tag, tlast and data")
            beats.append((int(fields[2], 16), int(fields[0]), int(fields[1])))
    return beats


def write_slice_beats(path, slices, header=None):
    """One output beat a line: tlast and 32 hex digits of tdata."""
    with open(path, "w") as handle:
        if header:
            handle.write(f"# {header}\n")
        for retired in slices:
            for b, word in enumerate(retired.beats):
                handle.write(f"{int(b == SLICE_BEATS - 1)} {word:032x}\n")


def read_slice_beats(path):
    """Returns a list of slices, each a list of 512 beat words."""
    slices, current = [], []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: expected tlast and data")
            current.append(int(fields[1], 16))
            if int(fields[0]):
                if len(current) != SLICE_BEATS:
                    raise ValueError(f"{path}:{number}: slice of {len(current)} beats")
                slices.append(current)
                current = []
    if current:
        raise ValueError(f"{path}: {len(current)} beats after the last tlast")
    return slices
