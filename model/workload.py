"""Four-view fan-beam workload of a dual-plane line-scan scanner, for the model and the testbench."""

import argparse
import math
import sys
from dataclasses import dataclass

import numpy as np

from model import reference
from model.reference import CHANNELS, SIZE, Config, View, to_fixed

# Slice square as seen by the fan, half a voxel beyond the outer voxel centres plus margin
FAN_MARGIN = 1.0
LOW = -0.5 - FAN_MARGIN
HIGH = SIZE - 0.5 + FAN_MARGIN

# Detector counts per unit of line integral (attenuation per voxel times voxels)
COUNTS_PER_UNIT = 4000.0
NOISE_COUNTS = 25.0
SEED = 2024


@dataclass
class ArmLayout:
    """An L-shaped arm: the first leg runs along first_direction into the corner, the second leaves it
    along second_direction. A straight arm has no second leg."""

    name: str
    source: tuple
    corner: tuple
    first_direction: tuple
    second_direction: tuple = None


# Tags 0 and 1 are the downstream plane, tags 2 and 3 the upstream plane.
LAYOUTS = [
    # source below left, arm up the right side and across the top; central ray near slope +1
    ArmLayout("downstream, lower left source", (-37.0, -33.0), (96.0, 96.0), (0.0, 1.0), (-1.0, 0.0)),
    # source below right, arm across the top and down the left side; central ray near slope -1
    ArmLayout("downstream, lower right source", (97.5, -34.5), (-32.0, 96.0), (-1.0, 0.0), (0.0, -1.0)),
    # source under the belt, arm up the right side and across the top, corner near channel 40
    ArmLayout("upstream, under-belt source", (24.0, -64.0), (92.0, 98.0), (0.0, 1.0), (-1.0, 0.0)),
    # source beside the tunnel, straight arm on the far side
    ArmLayout("upstream, side source", (-60.0, 40.0), (100.0, 0.0), (0.0, 1.0)),
]


def _angle(source, point):
    """Angle of the ray to point, measured from the ray to the slice centre so that a fan never wraps."""
    centre = (0.5 * (SIZE - 1) - source[0], 0.5 * (SIZE - 1) - source[1])
    ray = (point[0] - source[0], point[1] - source[1])
    return math.atan2(centre[0] * ray[1] - centre[1] * ray[0], centre[0] * ray[0] + centre[1] * ray[1])


def _arm_point(layout, s):
    """Point at arc length s along the arm, measured from the corner (negative on the first leg)."""
    if s <= 0 or layout.second_direction is None:
        direction = layout.first_direction
    else:
        direction = layout.second_direction
    return (layout.corner[0] + s * direction[0], layout.corner[1] + s * direction[1])


def _arc_for_angle(layout, target, span=150.0):
    """Arc length where the ray from the source at angle target meets the arm (bisection)."""
    lo, hi = -span, span
    rising = _angle(layout.source, _arm_point(layout, hi)) > _angle(layout.source, _arm_point(layout, lo))
    for _ in range(200):
        mid = 0.5 * (lo + hi)
        if (_angle(layout.source, _arm_point(layout, mid)) < target) == rising:
            lo = mid
        else:
            hi = mid
    return 0.5 * (lo + hi)


def layout_view(layout):
    """Places 128 channels at a uniform pitch along the arm so that the fan covers the slice."""
    corners = [(LOW, LOW), (HIGH, LOW), (LOW, HIGH), (HIGH, HIGH)]
    angles = [_angle(layout.source, point) for point in corners]
    first = _arc_for_angle(layout, min(angles))
    last = _arc_for_angle(layout, max(angles))
    if first > last:
        first, last = last, first
    if layout.second_direction is None:
        # straight arm: run the channels along the first leg only, ending anywhere
        pitch = (last - first) / (CHANNELS - 1)
        step0 = (pitch * layout.first_direction[0], pitch * layout.first_direction[1])
        arm_start = _arm_point(layout, first + 0.5 * pitch)
        return _fixed_view(layout.source, arm_start, step0, step0, 128)
    pitch = (last - first) / (CHANNELS - 1)
    corner_channel = int(round(-first / pitch - 0.5))
    step0 = (pitch * layout.first_direction[0], pitch * layout.first_direction[1])
    step1 = (pitch * layout.second_direction[0], pitch * layout.second_direction[1])
    arm_start = (layout.corner[0] - corner_channel * step0[0], layout.corner[1] - corner_channel * step0[1])
    return _fixed_view(layout.source, arm_start, step0, step1, corner_channel)


def _fixed_view(source, arm, step0, step1, corner):
    return View(source=tuple(to_fixed(v) for v in source), arm=tuple(to_fixed(v) for v in arm),
                step0=tuple(to_fixed(v) for v in step0), step1=tuple(to_fixed(v) for v in step1), corner=corner)


def scanner_views():
    return [layout_view(layout) for layout in LAYOUTS]


def detector_point(view, t):
    """Floating-point detector position D(t) in voxels."""
    corner = min(view.corner & 0xFF, 128)
    arm = np.array(view.arm) / 65536.0
    step0 = np.array(view.step0) / 65536.0
    step1 = np.array(view.step1) / 65536.0
    if t <= corner:
        return arm + t * step0
    return arm + corner * step0 + (t - corner) * step1


# Stress views for the cycle model

def parallel_view(direction, spacing, distance=4000.0, offset=0.0):
    """A nearly parallel beam: a distant source and a straight arm across the slice centre, with rays
    spacing voxels apart at the centre and running along direction."""
    length = math.hypot(*direction)
    u = (direction[0] / length, direction[1] / length)
    v = (-u[1], u[0])
    centre = (0.5 * (SIZE - 1) + offset * v[0], 0.5 * (SIZE - 1) + offset * v[1])
    source = (centre[0] - distance * u[0], centre[1] - distance * u[1])
    reach = 100.0
    pitch = spacing * (distance + reach) / distance
    step = (pitch * v[0], pitch * v[1])
    # channel c sits at t = c - 1/2, so t = 63 is the centre of the arm
    far = (centre[0] + reach * u[0], centre[1] + reach * u[1])
    arm = (far[0] - 63.0 * step[0], far[1] - 63.0 * step[1])
    return _fixed_view(source, arm, step, step, 128)


def stress_views():
    """Four-view lines that load the banks worst: every view near slope -1 or +1, and a line whose rays
    all stay inside the slice (65,536 updates)."""
    scanner = scanner_views()
    full_spacing = 61.0 / 127.0
    return {
        "slope_-1": [parallel_view((1.0, -1.0), 0.5)] * 4,
        "slope_-0.95": [parallel_view((1.0, -0.95), 0.5)] * 4,
        "slope_+1": [parallel_view((1.0, 1.0), 0.5)] * 4,
        "fan_-1": [scanner[1]] * 4,
        "fan_+1": [scanner[0]] * 4,
        "full_line": [parallel_view((1.0, 0.0), full_spacing), parallel_view((0.0, 1.0), full_spacing),
                      parallel_view((-1.0, 0.0), full_spacing), parallel_view((0.0, -1.0), full_spacing)],
    }


# Ramp filter coefficients

def ramp_coefficients(centre=0.5):
    """Hann-windowed ramp sampled at the half-channel offsets of the taps, in Q1.11.

    Tap k weighs the pair at distance 15.5 - k channels from the output position. The centre tap is then
    trimmed so that the integer coefficients sum to zero, which keeps a flat projection at zero.
    """
    omega = np.linspace(0.0, math.pi, 20001)
    window = 0.5 * (1.0 + np.cos(omega))
    distance = 15.5 - np.arange(16)
    kernel = np.array([np.trapezoid(omega * window * np.cos(omega * d), omega) / math.pi for d in distance])
    scaled = kernel * (centre / kernel[15])
    coeff = [int(round(value * 2048)) for value in scaled]
    coeff[15] -= sum(coeff)
    return coeff


# Objects on the belt

@dataclass
class Ellipse:
    centre: tuple
    radii: tuple
    density: float
    lines: tuple = (0, 1 << 30)


@dataclass
class Box:
    low: tuple
    high: tuple
    density: float
    lines: tuple = (0, 1 << 30)


OBJECTS = [
    Box((2.0, 2.0), (62.0, 4.5), 0.05),
    Box((6.0, 4.5), (58.0, 40.0), 0.012, (1, 9)),
    Box((8.0, 6.5), (56.0, 38.0), -0.008, (1, 9)),
    Ellipse((30.0, 20.0), (16.0, 9.0), 0.02, (1, 8)),
    Ellipse((44.0, 26.0), (4.5, 4.5), 0.09, (2, 6)),
    Box((14.0, 10.0), (24.0, 13.0), 0.45, (3, 6)),
    Ellipse((20.0, 30.0), (3.0, 6.0), 0.2, (4, 7)),
]

# (view, channel, counts): channels whose calibration failed high
HOT_CHANNELS = [(0, 37, 65535), (1, 90, 52000), (2, 5, 61000), (3, 121, 65535)]


def _chord_box(box, origin, direction):
    lo_t, hi_t = -math.inf, math.inf
    for axis in range(2):
        if abs(direction[axis]) < 1e-12:
            if not box.low[axis] <= origin[axis] <= box.high[axis]:
                return 0.0
            continue
        t0 = (box.low[axis] - origin[axis]) / direction[axis]
        t1 = (box.high[axis] - origin[axis]) / direction[axis]
        lo_t, hi_t = max(lo_t, min(t0, t1)), min(hi_t, max(t0, t1))
    return max(0.0, hi_t - lo_t)


def _chord_ellipse(ellipse, origin, direction):
    ox = (origin[0] - ellipse.centre[0]) / ellipse.radii[0]
    oy = (origin[1] - ellipse.centre[1]) / ellipse.radii[1]
    dx = direction[0] / ellipse.radii[0]
    dy = direction[1] / ellipse.radii[1]
    a = dx * dx + dy * dy
    b = 2.0 * (ox * dx + oy * dy)
    c = ox * ox + oy * oy - 1.0
    discriminant = b * b - 4.0 * a * c
    if discriminant <= 0.0:
        return 0.0
    return math.sqrt(discriminant) / a


def line_integral(line, origin, target):
    length = math.hypot(target[0] - origin[0], target[1] - origin[1])
    direction = ((target[0] - origin[0]) / length, (target[1] - origin[1]) / length)
    total = 0.0
    for item in OBJECTS:
        if not item.lines[0] <= line < item.lines[1]:
            continue
        chord = _chord_box(item, origin, direction) if isinstance(item, Box) else _chord_ellipse(item, origin,
                                                                                                   direction)
        total += item.density * chord
    return total


def workload_lines(count, seed=SEED):
    """Detector lines of a bag passing the scanner: 4 views x 128 unsigned samples each."""
    rng = np.random.default_rng(seed)
    views = scanner_views()
    lines = []
    for n in range(count):
        line = np.zeros((4, CHANNELS), dtype=np.int64)
        for v, view in enumerate(views):
            source = np.array(view.source) / 65536.0
            for c in range(CHANNELS):
                counts = COUNTS_PER_UNIT * line_integral(n, source, detector_point(view, c - 0.5))
                counts += rng.normal(0.0, NOISE_COUNTS) + 200.0
                line[v, c] = int(min(65535, max(0, round(counts))))
        for v, c, counts in HOT_CHANNELS:
            line[v, c] = counts
        lines.append(line)
    return lines


def choose_shift(lines, coeff, views, headroom=4):
    """Smallest shift that keeps every retired voxel at most 65535 / headroom."""
    config = Config(coeff=coeff, views=views, shift=0)
    peak = max(int(retired.accumulators.max()) for retired in reference.reconstruct(lines, config))
    shift = 0
    while (peak >> shift) > 65535 // headroom:
        shift += 1
    return shift


def workload_config(lines=None):
    coeff = ramp_coefficients()
    views = scanner_views()
    if lines is None:
        lines = workload_lines(6)
    return Config(coeff=coeff, views=views, shift=choose_shift(lines, coeff, views))


def write_case(path, config, command):
    with open(path, "w") as handle:
        handle.write(f"# generated by model/workload.py ({command}); byte offset, value, register\n")
        for offset, value, name in config.registers():
            handle.write(f"0x{offset:03x} 0x{value:08x} {name}\n")


def read_case(path):
    registers = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: expected offset, value and name")
            registers[int(fields[0], 16)] = int(fields[1], 16)
    return Config.from_registers(registers)


def describe(config):
    rows = []
    for v, view in enumerate(config.views):
        slopes = []
        for c in range(CHANNELS):
            ray = reference.compute_ray(view, c)
            slopes.append((ray.steep, ray.slope / 65536.0))
        central = reference.compute_ray(view, 64)
        steep_count = sum(1 for steep, _ in slopes if steep)
        rows.append((v, LAYOUTS[v].name, view.corner, central.steep, central.slope / 65536.0, steep_count))
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lines", type=int, default=7)
    parser.add_argument("--case", help="write the register case file here")
    parser.add_argument("--beats", help="write the input beats of the workload here")
    parser.add_argument("--slices", help="write the expected slice beats here")
    args = parser.parse_args(argv)
    command = "python3 -m model.workload " + " ".join(argv if argv is not None else sys.argv[1:])

    lines = workload_lines(args.lines)
    config = workload_config(lines[:6])
    if args.case:
        write_case(args.case, config, command)
    if args.beats:
        reference.write_input_beats(args.beats, reference.lines_to_beats(lines), f"generated by {command}")
    if args.slices:
        slices = reference.reconstruct(lines, config)
        reference.write_slice_beats(args.slices, slices, f"generated by {command}")
    for v, name, corner, steep, slope, steep_count in describe(config):
        kind = "dx/dy" if steep else "dy/dx"
        print(f"view {v}: {name}, corner {corner}, channel 64 {kind} {slope:+.3f}, steep rays {steep_count}")
    print(f"coefficients {config.coeff}")
    print(f"shift {config.shift}")


if __name__ == "__main__":
    main()
