import numpy as np
import pytest

from model import reference
from model.reference import ACC_MAX, ACC_MIN, Config, SliceAccumulator, View

ONE = 65536


def impulse_coeff(centre):
    return [0] * 15 + [centre]


def straight_view(source, channel0, step=(0, ONE)):
    """A straight arm whose channel 0 ray hits channel0 (the point at t = -1/2)."""
    arm = (channel0[0] + step[0] // 2, channel0[1] + step[1] // 2)
    return View(source=source, arm=arm, step0=step, step1=step, corner=128)


# Ramp filter

def test_filter_impulse_is_symmetric_about_half_channel():
    coeff = [3, -5, 7, -11, 13, -17, 19, -23, 29, -31, 37, -41, 43, -47, -307, 1024]
    samples = [0] * 128
    samples[64] = 1000
    output = reference.ramp_filter(samples, coeff)

    # 1024 * 1000 / 2048 = 500 exactly; -307 * 1000 / 2048 = -149.90 rounds to -150
    assert output[64] == output[65] == 500
    assert output[63] == output[66] == -150
    for j in range(16):
        expected = reference.round_away(coeff[15 - j] * 1000)
        assert output[64 - j] == output[65 + j] == expected
    assert output[64 - 16] == output[65 + 16] == 0


def test_filter_edges_read_zero_outside_the_view():
    samples = [100] * 128
    output = reference.ramp_filter(samples, impulse_coeff(1024))

    # channel 0 pairs x[-1] = 0 with x[0]
    assert output[0] == 50
    assert output[1] == 100
    assert output[127] == 100


@pytest.mark.parametrize("centre, sample, expected", [
    (1024, 1, 1),      # 0.5 rounds away from zero
    (-1024, 1, -1),    # -0.5 rounds away from zero
    (1024, 3, 2),      # 1.5
    (-1024, 3, -2),    # -1.5
    (1023, 1, 0),      # just below a tie
    (-1025, 1, -1),    # just beyond a tie
    (1536, 1, 1),      # 0.75
])
def test_filter_rounds_ties_away_from_zero(centre, sample, expected):
    samples = [0] * 128
    samples[0] = sample
    assert reference.ramp_filter(samples, impulse_coeff(centre))[0] == expected


def test_filter_saturates_to_signed_16_bits():
    samples = [65535] * 128
    assert reference.ramp_filter(samples, impulse_coeff(2047))[64] == 32767
    assert reference.ramp_filter(samples, impulse_coeff(-2048))[64] == -32768


def test_filter_coefficients_are_12_bit_signed_registers():
    samples = [0] * 128
    samples[10] = 2048
    assert reference.ramp_filter(samples, impulse_coeff(0xFFF))[10] == -1


# Geometry and lanes

def test_slope_minus_one_ray_loads_two_banks():
    view = straight_view(source=(80 * ONE, -16 * ONE), channel0=(-16 * ONE, 80 * ONE))
    ray = reference.compute_ray(view, 0)

    # equal |ex| and |ey| is not steep, so x is the major coordinate
    assert not ray.steep
    assert ray.slope == -ONE
    assert ray.start == 64 * ONE

    x, y, weight = reference.ray_voxels(ray)
    inside = (x >= 0) & (x < 64) & (y >= 0) & (y < 64)
    x, y, values = x[inside], y[inside], 3 * weight[inside]

    # lower voxels (m, 64 - m) for m = 1..63, upper (m, 65 - m) with weight 0 for m = 2..63
    assert len(values) == 63 + 62
    lower = values != 0
    assert np.all(values[lower] == 3 * 256)
    assert np.all(x[lower] + y[lower] == 64)
    assert np.all(x[~lower] + y[~lower] == 65)
    assert set(((x + y) % 8).tolist()) == {0, 1}

    # zero-valued updates of the other channels are sent as well
    filtered = [0] * 128
    filtered[0] = 3
    _, _, all_values = reference.view_updates(view, filtered)
    assert np.count_nonzero(all_values) == 63
    assert len(all_values) > 125


def test_steep_ray_and_fraction():
    # from (10, -20) to (15, 80): dx/dy = 5/100 = 0.05 per row
    view = straight_view(source=(10 * ONE, -20 * ONE), channel0=(15 * ONE, 80 * ONE))
    ray = reference.compute_ray(view, 0)
    assert ray.steep
    assert ray.slope == (5 * ONE) // 100
    assert ray.start == 10 * ONE - ((ray.slope * -20 * ONE) >> 16)

    x, y, weight = reference.ray_voxels(ray)
    p = ray.start + 7 * ray.slope
    assert y[14] == y[15] == 7
    assert x[14] == p >> 16 and x[15] == (p >> 16) + 1
    assert weight[14] == 256 - ((p >> 8) & 255) and weight[15] == (p >> 8) & 255


def test_fraction_weights_and_floor_below_the_slice():
    # horizontal rays at y = 20.75 and y = -0.25
    view = straight_view(source=(-100 * ONE, 20 * ONE + 3 * ONE // 4), channel0=(200 * ONE, 20 * ONE + 3 * ONE // 4))
    ray = reference.compute_ray(view, 0)
    assert (ray.steep, ray.slope, ray.start) == (False, 0, 1359872)
    x, y, weight = reference.ray_voxels(ray)
    assert list(y[:2]) == [20, 21]
    assert list(weight[:2]) == [64, 192]

    low = straight_view(source=(-100 * ONE, -ONE // 4), channel0=(200 * ONE, -ONE // 4))
    filtered = [0] * 128
    filtered[0] = -5
    x, y, values = reference.view_updates(low, filtered)
    row = (y == 0) & (values != 0)
    assert np.count_nonzero(row) == 64
    assert np.all(values[row] == -5 * 192)
    assert not np.any(y < 0)


def test_l_arm_uses_second_leg_past_the_corner():
    view = View(source=(-40 * ONE, -40 * ONE), arm=(100 * ONE, 0), step0=(0, ONE), step1=(-ONE, 0), corner=100)
    assert reference.detector_point17(view, 100) == (200 * ONE, 199 * ONE)
    assert reference.detector_point17(view, 101) == (199 * ONE, 200 * ONE)
    assert reference.detector_point17(view, 0) == (200 * ONE, -ONE)

    # corner register values above 128 act as 128
    view.corner = 200
    assert reference.detector_point17(view, 127) == (200 * ONE, 253 * ONE)


def test_ray_through_the_source_is_skipped():
    view = straight_view(source=(5 * ONE, 5 * ONE), channel0=(5 * ONE, 5 * ONE))
    assert reference.compute_ray(view, 0) is None


# Accumulation

def test_one_sign_saturation_is_certain():
    accumulator = SliceAccumulator()
    x = np.full(257, 3)
    y = np.full(257, 4)
    values = np.full(257, (1 << 23) - 1)
    accumulator.add(x, y, values)
    assert accumulator.value[4, 3] == ACC_MAX
    assert accumulator.saturated
    assert accumulator.saturation() is True
    assert not accumulator.order_dependent().any()


def test_mixed_sign_saturation_follows_the_given_order():
    accumulator = SliceAccumulator()
    big = (1 << 23) - 1
    values = np.array([big] * 256 + [1000, -5000])
    accumulator.add(np.zeros(258, dtype=np.int64), np.zeros(258, dtype=np.int64), values)

    # 256 * (2^23 - 1) = 2^31 - 256, + 1000 clamps, - 5000 leaves 2^31 - 5001; the exact sum is in range
    assert accumulator.value[0, 0] == ACC_MAX - 5000
    assert accumulator.saturated
    assert accumulator.saturation() == "possible"
    assert accumulator.order_dependent()[0, 0]
    assert accumulator.order_dependent().sum() == 1


def test_negative_saturation():
    accumulator = SliceAccumulator()
    values = np.array([-(1 << 23)] * 256 + [-1])
    accumulator.add(np.zeros(257, dtype=np.int64), np.zeros(257, dtype=np.int64), values)
    assert accumulator.value[0, 0] == ACC_MIN


def test_sums_without_saturation_are_exact():
    accumulator = SliceAccumulator()
    accumulator.add(np.array([1, 1, 2]), np.array([0, 0, 0]), np.array([5, -7, 9]))
    assert accumulator.value[0, 1] == -2
    assert accumulator.value[0, 2] == 9
    assert accumulator.saturation() is False


# Retirement

@pytest.mark.parametrize("accumulator, shift, expected", [
    (123, 0, 123),
    (70000, 0, 65535),
    (-1, 0, 0),
    (8, 4, 1),                  # 0.5 rounds up
    (-8, 4, 0),                 # -0.5 rounds up to zero
    (-9, 4, 0),                 # -0.5625 rounds to -1, clamps to 0
    (24, 4, 2),                 # 1.5 rounds up
    (23, 4, 1),
    (131071, 1, 65535),         # 65535.5 rounds to 65536, clamps
    (131069, 1, 65535),         # 65534.5 rounds to 65535
    (ACC_MAX, 31, 1),
    (ACC_MIN, 1, 0),
    (ACC_MAX, 0, 65535),
])
def test_retire_rounds_half_up_and_clamps(accumulator, shift, expected):
    assert reference.retire_voxel(accumulator, shift) == expected
    assert reference.retire_array(np.array([accumulator]), shift)[0] == expected


def test_slice_beat_order():
    voxels = np.arange(64 * 64).reshape(64, 64) % 65536
    beats = reference.slice_beats(voxels)
    assert len(beats) == 512
    # beat 9 is row 1, voxels x = 8 to 15
    for i in range(8):
        assert (beats[9] >> (16 * i)) & 0xFFFF == 64 + 8 + i
    assert np.array_equal(reference.voxels_from_beats(beats), voxels)


# Band

def band_config():
    views = [straight_view(source=(-100 * ONE, (20 + 10 * v) * ONE), channel0=(200 * ONE, (20 + 10 * v) * ONE))
             for v in range(4)]
    return Config(coeff=impulse_coeff(1024), views=views, shift=0)


def lit_line(tags, channel=0):
    line = np.zeros((4, 128), dtype=np.int64)
    for tag in tags:
        line[tag, channel] = 2
    return line


def expected_slice(config, contributions):
    """Accumulators of a slice built from (line, tag) views directly."""
    accumulator = SliceAccumulator()
    for line, tag in contributions:
        filtered = reference.ramp_filter(line[tag], config.coeff)
        accumulator.add(*reference.view_updates(config.views[tag], filtered))
    return accumulator.value


def test_band_retires_downstream_views_with_previous_upstream_views():
    config = band_config()
    lines = [lit_line(range(4), channel=3), lit_line(range(4), channel=60), lit_line(range(4), channel=100)]
    slices = reference.reconstruct(lines, config)
    assert [s.line for s in slices] == [0, 1, 2]

    first = expected_slice(config, [(lines[0], 0), (lines[0], 1)])
    second = expected_slice(config, [(lines[0], 2), (lines[0], 3), (lines[1], 0), (lines[1], 1)])
    third = expected_slice(config, [(lines[1], 2), (lines[1], 3), (lines[2], 0), (lines[2], 1)])
    assert np.array_equal(slices[0].accumulators, first)
    assert np.array_equal(slices[1].accumulators, second)
    assert np.array_equal(slices[2].accumulators, third)
    assert not np.array_equal(first, expected_slice(config, [(lines[0], 0), (lines[0], 2)]))


# Sample stream and framing

def test_start_discards_through_the_first_tag_3_tlast():
    config = band_config()
    lines = [lit_line([0]), lit_line([1]), lit_line([2])]
    beats = reference.lines_to_beats(lines)
    result = reference.run_beats(beats[40:], config)
    assert result.discarded_beats == 88
    assert result.framing_errors == 0
    assert len(result.slices) == 2
    expected = reference.reconstruct(lines[1:], config)
    assert all(a.beats == b.beats for a, b in zip(result.slices, expected))


def test_short_view_is_a_framing_error_and_realigns():
    config = band_config()
    lines = [lit_line([0, 2]) for _ in range(4)]
    beats = reference.lines_to_beats(lines)
    # line 1 loses beat 10 of view 0, so beat 31 with tlast comes as the 31st beat of the view
    broken = beats[:128 + 10] + beats[128 + 11:]
    result = reference.run_beats(broken, config, aligned=True)

    assert result.framing_errors == 1
    # line 0 retired; line 1 lost; realigned at the end of line 1, so line 2 and 3 count as lines 0 and 1
    assert [(s.segment, s.line) for s in result.slices] == [(0, 0), (1, 0), (1, 1)]
    assert all(s.certain for s in result.slices)


def test_wrong_tag_in_view_2_leaves_retirement_open():
    config = band_config()
    lines = [lit_line([0]) for _ in range(3)]
    beats = reference.lines_to_beats(lines)
    data, _, last = beats[128 + 70]
    beats[128 + 70] = (data, 1, last)
    result = reference.run_beats(beats, config, aligned=True)
    assert result.framing_errors == 1
    assert [(s.segment, s.line, s.certain) for s in result.slices] == [(0, 0, True), (0, 1, False), (1, 0, True)]


def test_missing_tlast_is_a_framing_error():
    config = band_config()
    beats = reference.lines_to_beats([lit_line([0])] * 2)
    data, tag, _ = beats[31]
    beats[31] = (data, tag, 0)
    result = reference.run_beats(beats, config, aligned=True)
    assert result.framing_errors == 1
    assert [(s.segment, s.line) for s in result.slices] == [(1, 0)]


def test_beat_files_round_trip(tmp_path):
    config = band_config()
    lines = [lit_line([0, 3]), lit_line([1, 2])]
    beats = reference.lines_to_beats(lines)
    path = tmp_path / "beats.txt"
    reference.write_input_beats(path, beats, "test")
    assert reference.read_input_beats(path) == beats

    slices = reference.reconstruct(lines, config)
    path = tmp_path / "slices.txt"
    reference.write_slice_beats(path, slices, "test")
    assert reference.read_slice_beats(path) == [s.beats for s in slices]


def test_slice_file_without_tlast_fails(tmp_path):
    path = tmp_path / "slices.txt"
    path.write_text("0 " + "0" * 32 + "\n")
    with pytest.raises(ValueError):
        reference.read_slice_beats(path)
