"""Cycle model of dispatch, lanes, request queues, iSLIP scheduler, bank slots and retirement."""

import argparse
from collections import deque
from dataclasses import dataclass, field

from model import reference
from model.reference import CHANNELS, SIZE

BANKS = 8
DROP = -1
SLOTS_PER_RAY = 2 * SIZE
RETIRE_READS = 512

# Grant to write is six cycles; a retire read reaches its voxel queue after five.
WRITE_LATENCY = 6
RETIRE_LATENCY = 5
RETIRE_QUEUE_DEPTH = 4

ORDERS = {
    "natural": list(range(16)),
    "even_odd": list(range(0, 16, 2)) + list(range(1, 16, 2)),
    "stride_4": [4 * (k % 4) + k // 4 for k in range(16)],
    "bit_reversed": [int(f"{k:04b}"[::-1], 2) for k in range(16)],
    "stride_5": [(5 * k) % 16 for k in range(16)],
    "stride_3": [(3 * k) % 16 for k in range(16)],
}


@dataclass
class RayPlan:
    tag: int
    channel: int
    banks: list
    updates: int


def ray_banks(view, channel):
    """Bank of each of the 128 update slots of a channel's ray, DROP for a voxel outside the slice."""
    ray = reference.compute_ray(view, channel)
    if ray is None:
        return None
    x, y, _ = reference.ray_voxels(ray)
    inside = (x >= 0) & (x < SIZE) & (y >= 0) & (y < SIZE)
    banks = ((x + y) % BANKS).tolist()
    return [bank if ok else DROP for bank, ok in zip(banks, inside.tolist())]


def line_plan(views, order):
    """Rays of one line in dispatch order: views in tag order, each 16-channel block in the spreading order."""
    plan = []
    for tag, view in enumerate(views):
        banks_by_channel = [ray_banks(view, c) for c in range(CHANNELS)]
        for block in range(0, CHANNELS, 16):
            for offset in order:
                banks = banks_by_channel[block + offset]
                if banks is None:
                    continue
                plan.append(RayPlan(tag, block + offset, banks, sum(1 for b in banks if b != DROP)))
    return plan


def _first_from(mask, pointer, width):
    for step in range(width):
        index = (pointer + step) % width
        if mask >> index & 1:
            return index
    return -1


def _pick_table(width):
    return [[_first_from(mask, pointer, width) for pointer in range(width)] for mask in range(1 << width)]


def wait_bound(lanes, banks=BANKS):
    """Most cycles in a row, with its bank not held, that a request can stay up before it is accepted."""
    return lanes * banks + (lanes - 1) * (banks - 2)


class Scheduler:
    """iSLIP with one request-grant-accept iteration per cycle, as the islip unit runs it."""

    def __init__(self, lanes, banks=BANKS):
        self.lanes = lanes
        self.banks = banks
        self.grant_pointer = [0] * banks
        self.accept_pointer = [0] * lanes
        self._grant_pick = _pick_table(lanes)
        self._accept_pick = _pick_table(banks)

    def step(self, bank_requests, hold=0):
        """Takes a lane mask per bank and a mask of held banks, and returns the accepted (lane, bank) pairs
        in lane order. The pointers of each accepted pair move one past its partner."""
        granted_to = [0] * self.lanes
        for bank in range(self.banks):
            mask = bank_requests[bank]
            if mask and not hold >> bank & 1:
                granted_to[self._grant_pick[mask][self.grant_pointer[bank]]] |= 1 << bank
        pairs = []
        for lane in range(self.lanes):
            offers = granted_to[lane]
            if offers:
                bank = self._accept_pick[offers][self.accept_pointer[lane]]
                self.accept_pointer[lane] = (bank + 1) % self.banks
                self.grant_pointer[bank] = (lane + 1) % self.lanes
                pairs.append((lane, bank))
        return pairs


@dataclass
class Result:
    lanes: int
    voq_depth: int
    order: str
    ray_interval: int
    lines: int
    cycles: int = 0
    grants: int = 0
    lane_request_cycles: int = 0
    updates: int = 0
    retire_hold_cycles: int = 0
    dispatch_blocked_cycles: int = 0
    line_starts: list = field(default_factory=list)
    window_grants: int = 0
    window_request_cycles: int = 0
    retire_spans: list = field(default_factory=list)
    beats_out: int = 0

    @property
    def grants_per_lane(self):
        return self.grants / self.lane_request_cycles if self.lane_request_cycles else 0.0

    @property
    def steady_grants_per_lane(self):
        return self.window_grants / self.window_request_cycles if self.window_request_cycles else 0.0

    @property
    def line_intervals(self):
        return [b - a for a, b in zip(self.line_starts, self.line_starts[1:])]

    @property
    def steady_intervals(self):
        # line 0 fills an empty pipeline, and the last line is followed by no line
        return self.line_intervals[1:]

    @property
    def line_cycles_max(self):
        return max(self.steady_intervals)

    @property
    def line_cycles_mean(self):
        intervals = self.steady_intervals
        return sum(intervals) / len(intervals)


def simulate(views, lanes=8, voq_depth=2, order="even_odd", lines=8, ray_interval=16, lane_gap=1):
    """Runs lines identical lines from a start and returns the counters and line start cycles."""
    spreading = ORDERS[order] if isinstance(order, str) else list(order)
    plan = line_plan(views, spreading)
    rays_per_line = len(plan)
    last_tag1 = max(index for index, ray in enumerate(plan) if ray.tag == 1)
    result = Result(lanes, voq_depth, order if isinstance(order, str) else "custom", ray_interval, lines)
    scheduler = Scheduler(lanes)

    # request queues hold the half of each update; masks per bank (over lanes) and per lane (over banks)
    queues = [[deque() for _ in range(BANKS)] for _ in range(lanes)]
    bank_requests = [0] * BANKS
    lane_requests = [0] * lanes

    # lanes
    lane_banks = [None] * lanes
    lane_slot = [0] * lanes
    lane_half = [0] * lanes
    lane_free_at = [0] * lanes

    # dispatch output register and the divider behind it
    total_rays = lines * rays_per_line
    next_ray = 0
    output_ray = None
    divider_done_at = ray_interval

    # band: updates not yet granted and last write per half, half states, retirement per bank
    outstanding = [0, 0]
    last_write = [-1, -1]
    writable = [True, True]
    draining = [False, False]
    retiring_half = None
    retire_pointer = [RETIRE_READS] * BANKS
    retire_queue = [0] * BANKS
    retire_arrivals = [deque() for _ in range(BANKS)]
    retire_last_write = -1
    retire_started = 0
    beats_out = 0

    # steady-state window: from the first ray of line 1 to the first ray of the last line
    window_open = False

    cycle = 0
    while True:
        # retirement starts once the tag 1 view has drained, and ends with its last zero written
        if retiring_half is None:
            for half in (0, 1):
                if draining[half] and outstanding[half] == 0 and cycle > last_write[half]:
                    draining[half] = False
                    retiring_half = half
                    retire_started = cycle
                    retire_pointer = [0] * BANKS
                    break
        elif min(retire_pointer) == RETIRE_READS and cycle > retire_last_write:
            writable[retiring_half] = True
            result.retire_spans.append((retire_started, cycle))
            retiring_half = None

        # divider fills the output register, which hands its ray to the first free lane
        if output_ray is None and next_ray < total_rays and cycle >= divider_done_at:
            output_ray = next_ray
            next_ray += 1
            divider_done_at = cycle + ray_interval
        blocked_half = None
        if output_ray is not None:
            line_index, position = divmod(output_ray, rays_per_line)
            ray = plan[position]
            half = (line_index + 1) % 2 if ray.tag < 2 else line_index % 2
            if not writable[half]:
                blocked_half = half
                result.dispatch_blocked_cycles += 1
            else:
                for lane in range(lanes):
                    if lane_banks[lane] is None and cycle >= lane_free_at[lane]:
                        lane_banks[lane] = ray.banks
                        lane_slot[lane] = 0
                        lane_half[lane] = half
                        lane_free_at[lane] = cycle + 1
                        outstanding[half] += ray.updates
                        if position == 0:
                            result.line_starts.append(cycle)
                            if line_index == 1:
                                window_open = True
                            if line_index == lines - 1:
                                window_open = False
                        if position == last_tag1:
                            draining[half] = True
                            writable[half] = False
                        output_ray = None
                        break

        # lagging banks are held while dispatch waits for the retiring half
        hold = 0
        if blocked_half is not None and blocked_half == retiring_half:
            for bank in range(BANKS):
                if retire_pointer[bank] < RETIRE_READS:
                    hold |= 1 << bank
                    result.retire_hold_cycles += 1

        # one request, grant, accept iteration on the queue state at the start of the cycle
        requesting = 0
        for lane in range(lanes):
            if lane_requests[lane]:
                requesting += 1
        pops = scheduler.step(bank_requests, hold)
        busy = 0
        for _, bank in pops:
            busy |= 1 << bank
        result.lane_request_cycles += requesting
        result.grants += len(pops)
        if window_open:
            result.window_grants += len(pops)
            result.window_request_cycles += requesting

        # retire reads take the bank slots left empty
        if retiring_half is not None:
            for bank in range(BANKS):
                arrivals = retire_arrivals[bank]
                if busy >> bank & 1 or retire_pointer[bank] == RETIRE_READS:
                    continue
                if retire_queue[bank] + len(arrivals) < RETIRE_QUEUE_DEPTH:
                    arrivals.append(cycle + RETIRE_LATENCY)
                    retire_pointer[bank] += 1
                    retire_last_write = cycle + WRITE_LATENCY
        for bank in range(BANKS):
            arrivals = retire_arrivals[bank]
            while arrivals and arrivals[0] <= cycle:
                arrivals.popleft()
                retire_queue[bank] += 1
        if min(retire_queue) > 0:
            for bank in range(BANKS):
                retire_queue[bank] -= 1
            beats_out += 1

        # lanes step on the full flags at the start of the cycle
        pushes = []
        for lane in range(lanes):
            banks = lane_banks[lane]
            if banks is None or cycle < lane_free_at[lane]:
                continue
            bank = banks[lane_slot[lane]]
            if bank == DROP:
                lane_slot[lane] += 1
            elif len(queues[lane][bank]) < voq_depth:
                pushes.append((lane, bank))
                lane_slot[lane] += 1
            if lane_slot[lane] == SLOTS_PER_RAY:
                lane_banks[lane] = None
                lane_free_at[lane] = cycle + 1 + lane_gap

        for lane, bank in pops:
            queue = queues[lane][bank]
            half = queue.popleft()
            outstanding[half] -= 1
            last_write[half] = cycle + WRITE_LATENCY
            if not queue:
                bank_requests[bank] &= ~(1 << lane)
                lane_requests[lane] &= ~(1 << bank)
        for lane, bank in pushes:
            queue = queues[lane][bank]
            if not queue:
                bank_requests[bank] |= 1 << lane
                lane_requests[lane] |= 1 << bank
            queue.append(lane_half[lane])
        result.updates += len(pushes)

        cycle += 1
        idle = next_ray == total_rays and output_ray is None and all(b is None for b in lane_banks)
        if idle and not any(lane_requests) and cycle > max(last_write) and retiring_half is None \
                and not any(draining):
            break
    result.cycles = cycle
    result.beats_out = beats_out
    return result


def main(argv=None):
    from model import workload
    cases = {"scanner": workload.scanner_views(), **workload.stress_views()}

    parser = argparse.ArgumentParser(description="Runs the cycle model on one workload.")
    parser.add_argument("--workload", default="scanner", choices=list(cases))
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--voq-depth", type=int, default=3)
    parser.add_argument("--order", default="stride_3", choices=list(ORDERS))
    parser.add_argument("--lines", type=int, default=8)
    parser.add_argument("--ray-interval", type=int, default=16)
    args = parser.parse_args(argv)

    result = simulate(cases[args.workload], args.lanes, args.voq_depth, args.order, args.lines, args.ray_interval)
    print(f"cycles {result.cycles}, updates {result.updates}, grants {result.grants}, "
          f"lane request cycles {result.lane_request_cycles}")
    print(f"grants per lane {result.grants_per_lane:.4f} (steady state {result.steady_grants_per_lane:.4f})")
    print(f"line cycles max {result.line_cycles_max}, mean {result.line_cycles_mean:.0f}")
    print(f"line starts {result.line_starts}")
    print(f"retire hold cycles {result.retire_hold_cycles}, dispatch blocked cycles {result.dispatch_blocked_cycles}")
    print(f"retirement spans {[end - start for start, end in result.retire_spans]}, beats out {result.beats_out}")


if __name__ == "__main__":
    main()
