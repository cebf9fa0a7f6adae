#!/usr/bin/env python3
import argparse
import collections
import multiprocessing
import random
import sys

PORTS = 8
SLICES = 4
LANES = 2
GROUPS = 2
CHANNELS = 5
CONTEXTS = 4
H2D_RSP = 1
RESPONSE_CHANNELS = (1, 2)
HEADERS_PER_FLIT = 4
FLIT_CYCLES = 4.24
CLOCK_GHZ = 1.06
FLIT_BITS = 2048
GBPS_PER_HEADER_CYCLE = FLIT_BITS / HEADERS_PER_FLIT * CLOCK_GHZ
LINK_GBPS = 512.0

SINGLE_REGISTER_RATE = 0.739
SINGLE_REGISTER_TOLERANCE = 0.03
MARGIN = 0.03
DEPTHS = (2, 4, 6, 8, 12, 16)

# cycles from a partition decision to the queue write: hdr register,
# transport register, queue
DECISION_TO_QUEUE = 3
# cycles from an entry leaving its queue to the credit at the partition
# counter: slice pulse register, return register, counter
LEAVE_TO_CREDIT = 3

# relay stages by input and slice, as XBAR_RELAY_STAGES in the package. A
# stage adds one cycle to the write and one to the credit return.
PLACED_RELAYS = (
    (0, 0, 2, 2),
    (0, 0, 1, 2),
    (0, 0, 1, 1),
    (0, 0, 1, 1),
    (0, 0, 0, 1),
    (1, 1, 0, 0),
    (1, 1, 0, 0),
    (2, 1, 0, 0),
)


def single_register_rate(cycles, seed):
    rng = random.Random(seed)
    head = [rng.randrange(SLICES) for _ in range(PORTS)]
    pointer = [0] * SLICES
    granted = [0] * PORTS
    for _ in range(cycles):
        requests = list(head)
        for s in range(SLICES):
            waiting = [p for p in range(PORTS) if requests[p] == s]
            waiting.sort(key=lambda p: (p - pointer[s]) % PORTS)
            for p in waiting[:LANES]:
                granted[p] += 1
                head[p] = rng.randrange(SLICES)
                pointer[s] = (p + 1) % PORTS
    return [g / cycles for g in granted]


def drain_queue(channel, context):
    # the H2D Rsp of every context share one queue, as in the partition
    return (channel, 0 if channel == H2D_RSP else context)


class SliceArbiter:
    # Inputs are split by parity into two groups, with one round-robin pick
    # for each (class, group). Two headers of one cycle come from different
    # groups, and a request and a response pair only across the groups, as
    # in the slice's lane logic.

    def __init__(self):
        self.last = [[-1] * GROUPS for _ in range(2)]
        self.turn = [0, 0]
        self.class_turn = 0

    def pick(self, klass, group, ready):
        members = [p for p in range(group, PORTS, GROUPS) if ready[p][klass]]
        if not members:
            return None
        after = [p for p in members if p // GROUPS > self.last[klass][group]]
        return (after or members)[0]

    def choose(self, ready):
        picks = {(c, g): self.pick(c, g, ready) for c in (0, 1) for g in range(GROUPS)}

        def avail(c, g):
            return picks[(c, g)] is not None

        single = [avail(c, 0) or avail(c, 1) for c in (0, 1)]
        group = [self.turn[c] if avail(c, self.turn[c]) else 1 - self.turn[c] for c in (0, 1)]
        loaded = []
        if all(single):
            turn = self.turn[0]
            if avail(0, turn) and avail(1, 1 - turn):
                loaded = [(0, turn), (1, 1 - turn)]
            elif avail(0, 1 - turn) and avail(1, turn):
                loaded = [(0, 1 - turn), (1, turn)]
            else:
                loaded = [(self.class_turn, group[self.class_turn])]
                self.class_turn = 1 - self.class_turn
        elif any(single):
            c = 1 if single[1] else 0
            loaded = [(c, g) for g in (group[c], 1 - group[c]) if avail(c, g)]

        for c in (0, 1):
            groups = [g for (k, g) in loaded if k == c]
            if groups == [0]:
                self.turn[c] = 1
            elif groups == [1]:
                self.turn[c] = 0
        for c, g in loaded:
            self.last[c][g] = picks[(c, g)] // GROUPS
        return [(picks[(c, g)], c) for c, g in loaded]


class AnyInputArbiter:
    # Two heads from any of the eight inputs, with a round-robin order for
    # each class that offers its first and second candidate. A request and a
    # response are paired from different inputs, and otherwise the two first
    # candidates of one class are taken. When the first request and the first
    # response lie on one input, the class without the turn gives way to its
    # second candidate, and its order stays where it was so that the input it
    # passed keeps its place.

    def __init__(self):
        self.start = [0, 0]
        self.class_turn = 0

    def candidates(self, klass, ready):
        order = [(self.start[klass] + k) % PORTS for k in range(PORTS)]
        return [p for p in order if ready[p][klass]][:2]

    def choose(self, ready):
        picks = [self.candidates(c, ready) for c in (0, 1)]
        loaded = []
        if picks[0] and picks[1]:
            if picks[0][0] != picks[1][0]:
                loaded = [(picks[0][0], 0), (picks[1][0], 1)]
                self.start[0] = (picks[0][0] + 1) % PORTS
                self.start[1] = (picks[1][0] + 1) % PORTS
            else:
                first = self.class_turn
                spare = [c for c in (1 - first, first) if len(picks[c]) > 1]
                if spare:
                    giving_way = spare[0]
                    keeping = 1 - giving_way
                    loaded = [(picks[keeping][0], keeping), (picks[giving_way][1], giving_way)]
                    self.start[keeping] = (picks[keeping][0] + 1) % PORTS
                else:
                    loaded = [(picks[first][0], first)]
                    self.start[first] = (picks[first][0] + 1) % PORTS
                self.class_turn = 1 - self.class_turn
        else:
            for c in (0, 1):
                if picks[c]:
                    loaded = [(p, c) for p in picks[c]]
                    self.start[c] = (picks[c][-1] + 1) % PORTS
        return loaded


ARBITERS = {"parity": SliceArbiter, "any": AnyInputArbiter}


def relay_table(option):
    if option == "placed":
        return PLACED_RELAYS
    stages = int(option)
    if stages < 0:
        raise argparse.ArgumentTypeError("relay stages must not be negative")
    return tuple((stages,) * SLICES for _ in range(PORTS))


def simulate(req_depth, rsp_depth, saturated, cycles, warmup, seed, contexts, arbiter, relays):
    rng = random.Random(seed)
    depth = (req_depth, rsp_depth)
    queue_ids = sorted({drain_queue(c, x) for c in range(CHANNELS) for x in range(contexts)})

    # partition side
    backlog = [{q: collections.deque() for q in queue_ids} for _ in range(PORTS)]
    held = [0] * PORTS
    drain_pointer = [0] * PORTS
    credit = [[list(depth) for _ in range(SLICES)] for _ in range(PORTS)]
    next_flit = [rng.uniform(0.0, FLIT_CYCLES) for _ in range(PORTS)]

    # crossbar side
    xbar = [[[collections.deque(), collections.deque()] for _ in range(SLICES)]
            for _ in range(PORTS)]
    arbiters = [ARBITERS[arbiter]() for _ in range(SLICES)]
    queue_writes = collections.defaultdict(list)
    credit_returns = collections.defaultdict(list)

    delivered = [0] * PORTS
    peak_backlog = [0] * PORTS

    def new_header(p):
        channel = rng.randrange(CHANNELS)
        context = rng.randrange(contexts)
        klass = 1 if channel in RESPONSE_CHANNELS else 0
        backlog[p][drain_queue(channel, context)].append((rng.randrange(SLICES), klass))
        held[p] += 1

    for n in range(cycles):
        measuring = n >= warmup

        # link arrivals
        for p in range(PORTS):
            if saturated:
                while held[p] < 2 * CHANNELS * contexts:
                    new_header(p)
            else:
                while next_flit[p] <= n:
                    for _ in range(HEADERS_PER_FLIT):
                        new_header(p)
                    next_flit[p] += FLIT_CYCLES
            if measuring:
                peak_backlog[p] = max(peak_backlog[p], held[p])

        # partition drain decisions, one a cycle, round robin over queues
        for p in range(PORTS):
            queues = backlog[p]
            start = drain_pointer[p]
            for k in range(len(queue_ids)):
                index = (start + k) % len(queue_ids)
                entries = queues[queue_ids[index]]
                if not entries:
                    continue
                s, klass = entries[0]
                if credit[p][s][klass] == 0:
                    continue
                entries.popleft()
                held[p] -= 1
                credit[p][s][klass] -= 1
                queue_writes[n + DECISION_TO_QUEUE + relays[p][s]].append((p, s, klass))
                drain_pointer[p] = (index + 1) % len(queue_ids)
                break

        # slice arbiters see entries written at earlier edges
        for s in range(SLICES):
            ready = [[bool(xbar[p][s][c]) and xbar[p][s][c][0] < n for c in (0, 1)]
                     for p in range(PORTS)]
            for p, klass in arbiters[s].choose(ready):
                xbar[p][s][klass].popleft()
                credit_returns[n + LEAVE_TO_CREDIT + relays[p][s]].append((p, s, klass))
                if measuring:
                    delivered[p] += 1

        for p, s, klass in queue_writes.pop(n, ()):
            xbar[p][s][klass].append(n)
            if len(xbar[p][s][klass]) > depth[klass]:
                raise RuntimeError("crossbar queue overflow")

        for p, s, klass in credit_returns.pop(n, ()):
            credit[p][s][klass] += 1

    window = cycles - warmup
    return [d / window for d in delivered], peak_backlog


def run_point(arguments):
    req_depth, rsp_depth, saturated, cycles, warmup, seed, contexts, arbiter, relays = arguments
    rates, peaks = simulate(req_depth, rsp_depth, saturated, cycles, warmup, seed, contexts, arbiter, relays)
    return req_depth, rsp_depth, saturated, min(rates), max(peaks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=60000)
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--contexts", type=int, default=CONTEXTS)
    parser.add_argument("--arbiter", choices=sorted(ARBITERS), default="any")
    parser.add_argument("--depths", type=lambda s: tuple(int(d) for d in s.split(",")), default=DEPTHS)
    parser.add_argument("--relay", type=relay_table, default="placed", metavar="placed|N",
                        help="relay stages of the placed design, or N for every (input, slice)")
    parser.add_argument("--single-register-rate", type=float, default=SINGLE_REGISTER_RATE)
    options = parser.parse_args()

    # model check against the single-register crossbar
    rates = single_register_rate(options.cycles, 1)
    mean = sum(rates) / len(rates)
    expected = options.single_register_rate
    error = abs(mean - expected) / expected
    print(f"single register per input, saturated: {mean:.3f} headers a cycle a port "
          f"(expected {expected}, off by {100 * error:.1f}%)")
    if error > SINGLE_REGISTER_TOLERANCE:
        print("FAIL: single-register case not reproduced")
        return 1

    # the worst port over every seed, so that one lucky run does not choose
    depths = options.depths
    points = [(r, q, saturated, options.cycles, options.warmup, seed, options.contexts, options.arbiter,
               options.relay)
              for saturated in (False, True) for r in depths for q in depths
              for seed in range(1, options.seeds + 1)]
    with multiprocessing.Pool(options.jobs) as pool:
        results = pool.map(run_point, points)
    table = {}
    for r, q, saturated, rate, peak in results:
        old_rate, old_peak = table.get((r, q, saturated), (rate, peak))
        table[(r, q, saturated)] = (min(rate, old_rate), max(peak, old_peak))

    offered = HEADERS_PER_FLIT / FLIT_CYCLES
    need = offered * (1.0 + MARGIN)
    print(f"offered {offered:.3f} headers a cycle a port ({LINK_GBPS:.0f} Gb/s), "
          f"capacity needed {need:.3f} ({need * GBPS_PER_HEADER_CYCLE:.0f} Gb/s)")
    print(f"{options.arbiter} slice arbiter, {options.contexts} source contexts, {options.cycles} cycles, "
          f"first {options.warmup} not measured, worst port over seeds 1 to {options.seeds}")
    print("relay stages by input and slice: " + " ".join("".join(str(k) for k in row) for row in options.relay))
    print()
    print("req  rsp  offered load          saturated")
    print("          worst  Gb/s  backlog  worst  Gb/s")
    chosen = None
    for r in depths:
        for q in depths:
            rate, peak = table[(r, q, False)]
            capacity, _ = table[(r, q, True)]
            print(f"{r:3d}  {q:3d}  {rate:.3f}  {rate * GBPS_PER_HEADER_CYCLE:4.0f}  {peak:7d}"
                  f"  {capacity:.3f}  {capacity * GBPS_PER_HEADER_CYCLE:4.0f}")
            good = capacity >= need and rate * GBPS_PER_HEADER_CYCLE >= LINK_GBPS * 0.99
            if good and (chosen is None or r + q < sum(chosen)):
                chosen = (r, q)
    print()
    if chosen is None:
        print("FAIL: no depth pair reaches the capacity needed")
        return 1
    print(f"smallest depths with the margin: XBAR_REQ_DEPTH {chosen[0]}, XBAR_RSP_DEPTH {chosen[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
