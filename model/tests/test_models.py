import os

import numpy as np

from model import cycle_model, reference, workload

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASE = os.path.join(REPOSITORY, "tests", "cases", "workload_geometry.txt")


def test_case_file_matches_its_generator():
    case = workload.read_case(CASE)
    config = workload.workload_config(workload.workload_lines(6))
    assert case.registers() == config.registers()


def test_workload_has_the_required_views():
    views = workload.scanner_views()
    central = [reference.compute_ray(view, 64) for view in views]

    # views 0 and 1 aim their middle rays near slope +1 and -1
    assert abs(central[0].slope / 65536 - 1) < 0.1
    assert abs(central[1].slope / 65536 + 1) < 0.1

    # view 0 has rays on both sides of 45 degrees and an L-shaped arm with its corner mid-view
    steep = [reference.compute_ray(views[0], c).steep for c in range(128)]
    assert any(steep) and not all(steep)
    assert 32 <= views[0].corner <= 96
    assert views[0].step0 != views[0].step1


def test_workload_does_not_saturate_and_fits_the_shift():
    lines = workload.workload_lines(6)
    config = workload.workload_config(lines)
    slices = reference.reconstruct(lines, config)
    assert len(slices) == 6
    assert all(s.saturation is False for s in slices)
    peak = max(int(s.accumulators.max()) for s in slices)
    assert 0 < peak >> config.shift <= 65535
    assert any(np.count_nonzero(s.voxels) > 500 for s in slices)


def test_single_lane_grants_every_request_cycle():
    result = cycle_model.simulate(workload.scanner_views(), lanes=1, voq_depth=2, order="natural", lines=2)
    assert result.grants == result.updates == result.lane_request_cycles


def test_slope_minus_one_needs_a_spreading_order():
    views = workload.stress_views()["slope_-1"]
    natural = cycle_model.simulate(views, lanes=8, voq_depth=2, order="natural", lines=3)
    spread = cycle_model.simulate(views, lanes=8, voq_depth=2, order="stride_3", lines=3)
    assert natural.grants_per_lane < 0.7
    assert spread.grants_per_lane > 0.8
    assert natural.grants == natural.updates


def test_orders_are_permutations():
    for order in cycle_model.ORDERS.values():
        assert sorted(order) == list(range(16))
