import os

from model import cycle_model, scheduler_vectors
from model.cycle_model import Scheduler, wait_bound

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
VECTORS = os.path.join(REPOSITORY, "tests", "cases", "islip_vectors.txt")


def test_pointers_move_only_on_an_accepted_grant():
    scheduler = Scheduler(lanes=3, banks=3)

    # both grants are accepted, and each pointer moves one past its partner
    scheduler.accept_pointer[1] = 1
    pairs = scheduler.step([0b011, 0b010, 0], hold=0)
    assert pairs == [(0, 0), (1, 1)]
    assert scheduler.grant_pointer == [1, 2, 0]
    assert scheduler.accept_pointer == [1, 2, 0]

    # bank 2 grants lane 2, which accepts bank 0 first, so bank 2 keeps its pointer
    pairs = scheduler.step([0b100, 0, 0b100], hold=0)
    assert pairs == [(2, 0)]
    assert scheduler.grant_pointer == [0, 2, 0]
    assert scheduler.accept_pointer == [1, 2, 1]


def test_held_bank_grants_nothing_and_keeps_its_pointer():
    scheduler = Scheduler(lanes=2, banks=2)
    assert scheduler.step([0b11, 0b11], hold=0b01) == [(0, 1)]
    assert scheduler.grant_pointer == [0, 1]


def _longest_wait_by_search(lanes, banks):
    """Longest wait of lane 0 on bank 0, with bank 0 never held, over every pointer and request state and every
    choice of later requests (under the queue rule) and holds of the other banks."""
    pairs = lanes * banks
    pointer_states = []
    for grant_index in range(lanes ** banks):
        for accept_index in range(banks ** lanes):
            grant = [grant_index // lanes ** bank % lanes for bank in range(banks)]
            accept = [accept_index // banks ** lane % banks for lane in range(lanes)]
            pointer_states.append((tuple(grant), tuple(accept)))
    index_of = {state: index for index, state in enumerate(pointer_states)}

    # every transition once: (pointer state, requests) -> accepted or (next pointer state, requests kept)
    transitions = {}
    for index, (grant, accept) in enumerate(pointer_states):
        for request in range(1, 1 << pairs, 2):
            outcomes = []
            for hold in range(0, 1 << banks, 2):
                scheduler = Scheduler(lanes, banks)
                scheduler.grant_pointer = list(grant)
                scheduler.accept_pointer = list(accept)
                bank_requests = [sum(1 << lane for lane in range(lanes) if request >> (lane * banks + bank) & 1)
                                 for bank in range(banks)]
                accepted = scheduler.step(bank_requests, hold)
                if (0, 0) in accepted:
                    outcomes.append(None)
                    continue
                kept = request
                for lane, bank in accepted:
                    kept &= ~(1 << (lane * banks + bank))
                outcomes.append((index_of[(tuple(scheduler.grant_pointer), tuple(scheduler.accept_pointer))], kept))
            transitions[index, request] = outcomes

    wait = {key: 0 for key in transitions}
    for _ in range(4 * pairs * pairs):
        # longest wait from any superset of the kept requests, since new requests may join
        superset = {}
        for index in range(len(pointer_states)):
            best = [wait.get((index, request), -1) for request in range(1 << pairs)]
            for bit in range(pairs):
                for request in range(1 << pairs):
                    if not request >> bit & 1:
                        best[request] = max(best[request], best[request | 1 << bit])
            superset[index] = best
        changed = False
        for key, outcomes in transitions.items():
            value = max(1 if outcome is None else 1 + superset[outcome[0]][outcome[1]] for outcome in outcomes)
            if value != wait[key]:
                wait[key] = value
                changed = True
        if not changed:
            return max(wait.values())
    raise AssertionError("the wait did not converge, so it has no bound")


def test_bound_is_the_longest_wait_at_small_sizes():
    for lanes, banks in [(2, 2), (2, 3), (3, 2)]:
        assert _longest_wait_by_search(lanes, banks) == wait_bound(lanes, banks)


def test_constructed_case_reaches_the_bound():
    recorder = scheduler_vectors.Recorder(lanes=6, banks=cycle_model.BANKS)
    cycles = scheduler_vectors.longest_wait_case(recorder, "longest wait", 5, cycle_model.BANKS - 1)
    assert cycles == recorder.longest_wait == wait_bound(6) == 78


def test_vector_file_matches_its_generator(tmp_path):
    path = tmp_path / "islip_vectors.txt"
    scheduler_vectors.main(["--out", str(path)])
    generated = path.read_text().splitlines()
    committed = open(VECTORS).read().splitlines()
    assert generated[1:] == committed[1:]
