#!/usr/bin/env python3
import argparse
import os
import random
import sys
import time

KEY_BITS = 104
STAGE_SEEDS = (0x9E3779B9, 0x7F4A7C15, 0xF39CC060, 0x5851F42D)
FLOW_SEED = 0xC2B2AE35
LANES = 4
STAGES = 4
NOTICE_PORTS = 2

ROWS = 128
QUEUE_PLACES = 4
MERGE_LIMIT = 4
SCRUB_INTERVAL = 256
PACKET_MAX = (1 << 24) - 1
BYTE_MAX = (1 << 32) - 1
COUNTER_MAX = (1 << 32) - 1
EPOCH_LENGTH_MIN = 1024

FLOW_MACROS = 8
LOST = 8191
NOTICE_PLACES = 16
STARVATION_LIMIT = 128

# edges after the one at which a descriptor is accepted
PLACE_EDGE = 4
RELEASE_EDGE = 12
FLOW_ADDRESS_EDGE = 11
DECISION_EDGE = 13
LATENCY = 14

DEFAULT_PKT_THRESHOLD = 1024
DEFAULT_BYTE_THRESHOLD = 1048576
DEFAULT_EPOCH_LENGTH = 1048576

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")


class H3:
    def __init__(self, seed, width):
        rows = []
        x = seed
        for _ in range(KEY_BITS):
            x ^= (x << 13) & 0xFFFFFFFF
            x ^= x >> 17
            x ^= (x << 5) & 0xFFFFFFFF
            rows.append(x & ((1 << width) - 1))

        # one table per key byte
        self.tables = []
        for byte in range(KEY_BITS // 8):
            table = [0] * 256
            for value in range(256):
                result = 0
                for bit in range(8):
                    if value >> bit & 1:
                        result ^= rows[8 * byte + bit]
                table[value] = result
            self.tables.append(table)

    def __call__(self, key):
        result = 0
        for table in self.tables:
            result ^= table[key & 0xFF]
            key >>= 8
        return result


STAGE_HASHES = [H3(seed, 16) for seed in STAGE_SEEDS]
FLOW_HASH = H3(FLOW_SEED, 10)


def flow_index(lane, key):
    return lane << 10 | FLOW_HASH(key)


def bank_of(stage_hash, num_banks):
    return ((stage_hash >> 7) * num_banks) >> 9


class QueueEntry:
    __slots__ = ("row", "epoch", "tickets", "packets", "octets", "scrub", "placed")

    def __init__(self, row, epoch, placed, scrub=False):
        self.row = row
        self.epoch = epoch
        self.tickets = []
        self.packets = 0
        self.octets = 0
        self.scrub = scrub
        self.placed = placed


class Bank:
    def __init__(self):
        self.buckets = [(0, 0, 0)] * ROWS
        self.waiting = []
        self.busy_edges = 0
        self.scrub_row = 0
        self.forced_scrubs = 0
        self.merges = 0

    def edge(self, edge, arrivals, epoch):
        """arrivals are (ticket, row, length) in lane order; returns the issued
        entry's results as (ticket, packets, bytes) and the dropped tickets"""
        issued = None
        if self.waiting:
            issued = self.waiting.pop(0)
            assert edge - issued.placed <= QUEUE_PLACES, "queue wait above three"
            self.busy_edges += 1
        else:
            self.scrub(epoch)
            self.busy_edges = 0

        # a bank that issued at each of the last 256 edges places a scrub ahead of the lanes
        if self.busy_edges >= SCRUB_INTERVAL:
            self.waiting.append(QueueEntry(None, epoch, edge, scrub=True))
            self.forced_scrubs += 1
            self.busy_edges = 0

        dropped = []
        for ticket, row, length in arrivals:
            entry = self.merge_target(row, epoch)
            if entry is not None:
                self.merges += 1
            else:
                if len(self.waiting) == QUEUE_PLACES:
                    dropped.append(ticket)
                    continue
                entry = QueueEntry(row, epoch, edge)
                self.waiting.append(entry)
            entry.tickets.append(ticket)
            entry.packets += 1
            entry.octets += length

        results = []
        if issued is not None:
            if issued.scrub:
                self.scrub(epoch)
            else:
                results = self.add(issued)
        return results, dropped

    def merge_target(self, row, epoch):
        # an entry carries one epoch tag, so an update merges only within its own epoch
        for entry in self.waiting:
            if entry.scrub or entry.row != row or entry.epoch != epoch:
                continue
            if len(entry.tickets) < MERGE_LIMIT:
                return entry
        return None

    def add(self, entry):
        tag, packets, octets = self.buckets[entry.row]
        if tag != entry.epoch:
            packets = 0
            octets = 0
        packets = min(packets + entry.packets, PACKET_MAX)
        octets = min(octets + entry.octets, BYTE_MAX)
        self.buckets[entry.row] = (entry.epoch, packets, octets)
        return [(ticket, packets, octets) for ticket in entry.tickets]

    def scrub(self, epoch):
        row = self.scrub_row
        if self.buckets[row][0] != epoch:
            self.buckets[row] = (epoch, 0, 0)
        self.scrub_row = (row + 1) % ROWS


class Partition:
    def __init__(self, num_banks):
        self.num_banks = num_banks
        self.banks = [Bank() for _ in range(num_banks)]
        self.drop_count = 0
        self.drops = 0
        self.updates = 0

    def edge(self, edge, arrivals, epoch, pkt_threshold, byte_threshold):
        """arrivals are (ticket, stage hash, length) in lane order; returns
        {ticket: (packet over, byte over, dropped)} for the updates resolved here"""
        per_bank = [[] for _ in range(self.num_banks)]
        for ticket, stage_hash, length in arrivals:
            per_bank[bank_of(stage_hash, self.num_banks)].append(
                (ticket, stage_hash & (ROWS - 1), length))
        self.updates += len(arrivals)

        resolved = {}
        for bank, bank_arrivals in zip(self.banks, per_bank):
            results, dropped = bank.edge(edge, bank_arrivals, epoch)
            for ticket, packets, octets in results:
                resolved[ticket] = (packets > pkt_threshold, octets > byte_threshold, False)
            for ticket in dropped:
                resolved[ticket] = (False, False, True)
                self.drop_count = min(self.drop_count + 1, COUNTER_MAX)
                self.drops += 1
        return resolved


def entry_fields(entry):
    return entry >> 15 & 1, entry >> 13 & 3, entry & 0x1FFF


def make_entry(bulk, tag, count):
    return bulk << 15 | (tag & 3) << 13 | count


def decide(entry, heavy, epoch):
    """returns (bulk, new entry, lost now)"""
    bulk, tag, count = entry_fields(entry)
    now = epoch & 3
    if bulk and tag in (now, (now - 1) & 3):
        return 1, make_entry(1, now, count), False
    if bulk:
        count = 0
    if count == LOST:
        return 0, make_entry(0, now, LOST), False
    if count == 0 and heavy:
        return 1, make_entry(1, now, 0), False
    return 0, make_entry(0, now, count + 1), count + 1 == LOST


def apply_notice(entry):
    """returns (new entry, notice error)"""
    bulk, tag, count = entry_fields(entry)
    if count == LOST:
        return entry, False
    if count == 0:
        return entry, True
    return make_entry(bulk, tag, count - 1), False


class Notice:
    __slots__ = ("flow", "accepted", "held")

    def __init__(self, flow, accepted):
        self.flow = flow
        self.accepted = accepted
        self.held = False


class FlowTable:
    def __init__(self, issue_order="oldest", seed=0):
        self.entries = [0] * (FLOW_MACROS * ROWS * 4)
        self.buffer = []
        self.pipeline = {}
        self.notice_errors = 0
        self.lost_count = 0
        self.issue_order = issue_order
        self.random = random.Random(seed)
        self.applied = {}
        self.longest_wait = 0
        self.most_held = 0

    def occupancy(self):
        return len(self.buffer)

    def address(self, edge, decisions):
        """decisions are (flow, ticket) whose flow-state address is sampled at this edge"""
        ops = []
        used = set()
        for flow, ticket in decisions:
            macro = flow >> 9
            assert macro not in used, "two decisions on one macro"
            used.add(macro)
            folded = self.take_row(edge, flow >> 2)
            ops.append(("decision", flow, ticket, folded))

        # notices issue alone on free macros only
        for macro in range(FLOW_MACROS):
            if macro in used:
                continue
            candidates = [notice for notice in self.buffer if notice.flow >> 9 == macro]
            if not candidates:
                continue
            if self.issue_order == "oldest":
                chosen = candidates[0]
            elif self.issue_order == "youngest":
                chosen = candidates[-1]
            else:
                chosen = self.random.choice(candidates)
            ops.append(("notice", None, None, self.take_row(edge, chosen.flow >> 2)))

        if ops:
            self.pipeline[edge + DECISION_EDGE - FLOW_ADDRESS_EDGE] = ops

    def take_row(self, edge, row):
        taken = [notice for notice in self.buffer if notice.flow >> 2 == row]
        if taken:
            self.buffer = [notice for notice in self.buffer if notice.flow >> 2 != row]
            self.longest_wait = max(self.longest_wait, edge - taken[0].accepted)
        return [notice.flow for notice in taken]

    def accept(self, edge, flows):
        for flow in flows:
            assert len(self.buffer) < NOTICE_PLACES, "notice buffer overflow"
            self.buffer.append(Notice(flow, edge))
        self.most_held = max(self.most_held, len(self.buffer))

    def compute(self, edge, heavy_of, epoch_of):
        """applies the ops whose new entry is formed at this edge; returns
        [(ticket, bulk)] for the decisions among them"""
        decided = []
        for kind, flow, ticket, notices in self.pipeline.pop(edge, []):
            if kind == "decision":
                bulk, self.entries[flow], lost_now = decide(
                    self.entries[flow], heavy_of(ticket), epoch_of(ticket))
                if lost_now:
                    self.lost_count = min(self.lost_count + 1, COUNTER_MAX)
                decided.append((ticket, bulk))
            for notice_flow in notices:
                self.entries[notice_flow], error = apply_notice(self.entries[notice_flow])
                if error:
                    self.notice_errors = min(self.notice_errors + 1, COUNTER_MAX)
                self.applied.setdefault(notice_flow, []).append(edge)
        return decided

    def starvation_lane(self, edge):
        for notice in self.buffer:
            if notice.held:
                continue
            if edge - notice.accepted >= STARVATION_LIMIT:
                notice.held = True
                return notice.flow >> 10
            return None
        return None


class EpochCounter:
    def __init__(self, length):
        self.value = 0
        self.cycle = 0
        self.length = max(length, EPOCH_LENGTH_MIN)

    def tick(self):
        self.cycle += 1
        if self.cycle >= self.length:
            self.cycle = 0
            self.value = (self.value + 1) & 0xFFFFFFFF


class Descriptor:
    __slots__ = ("lane", "key", "length", "tag", "epoch", "hashes", "flow",
                 "accepted", "results", "bulk")

    def __init__(self, lane, key, length, tag, epoch, accepted):
        self.lane = lane
        self.key = key
        self.length = length
        self.tag = tag
        self.epoch = epoch
        self.hashes = [stage(key) for stage in STAGE_HASHES]
        self.flow = flow_index(lane, key)
        self.accepted = accepted
        self.results = [None] * STAGES
        self.bulk = None

    def heavy(self):
        return (all(result[0] for result in self.results)
                or all(result[1] for result in self.results))


class Detector:
    def __init__(self, num_banks=6, pkt_threshold=DEFAULT_PKT_THRESHOLD,
                 byte_threshold=DEFAULT_BYTE_THRESHOLD,
                 epoch_length=DEFAULT_EPOCH_LENGTH, issue_order="oldest", seed=0):
        self.partitions = [Partition(num_banks) for _ in range(STAGES)]
        self.table = FlowTable(issue_order, seed)
        self.epoch = EpochCounter(epoch_length)
        self.pkt_threshold = pkt_threshold
        self.byte_threshold = byte_threshold
        self.edge = -1
        self.accepted = {}
        self.epochs = {}
        self.steer_register = []
        self.desc_ready = [True] * LANES
        self.deq_ready = [True] * NOTICE_PORTS
        self.holds = 0
        self.notices_accepted = 0
        self.descriptors_accepted = 0

    def step(self, descriptors, notices):
        """one edge: descriptors is a list of LANES items, each None or
        (key, length, tag); notices a list of NOTICE_PORTS items, None or a flow
        index. Returns the steering outputs that are valid after this edge as
        Descriptor objects, in lane order"""
        self.edge += 1
        edge = self.edge

        # input registers
        epoch = self.epoch.value
        self.epochs[edge] = epoch
        accepted = []
        for lane, item in enumerate(descriptors):
            if item is not None and self.desc_ready[lane]:
                key, length, tag = item
                accepted.append(Descriptor(lane, key, length, tag, epoch, edge))
        self.accepted[edge] = accepted
        self.descriptors_accepted += len(accepted)
        taken = [flow for port, flow in enumerate(notices)
                 if flow is not None and self.deq_ready[port]]
        self.notices_accepted += len(taken)
        self.epoch.tick()

        # partitions
        placing = self.accepted.get(edge - PLACE_EDGE, [])
        update_epoch = self.epochs.get(edge - PLACE_EDGE, 0) & 0xFF
        for stage, partition in enumerate(self.partitions):
            arrivals = [((descriptor, stage), descriptor.hashes[stage], descriptor.length)
                        for descriptor in placing]
            resolved = partition.edge(edge, arrivals, update_epoch,
                                      self.pkt_threshold, self.byte_threshold)
            for (descriptor, result_stage), result in resolved.items():
                assert edge <= descriptor.accepted + RELEASE_EDGE - 1
                descriptor.results[result_stage] = result

        # flow state
        self.table.address(edge, [(descriptor.flow, descriptor) for descriptor in
                                  self.accepted.get(edge - FLOW_ADDRESS_EDGE, [])])
        self.table.accept(edge, taken)
        decided = self.table.compute(edge, Descriptor.heavy, lambda item: item.epoch)
        outputs = self.steer_register
        for descriptor, bulk in decided:
            descriptor.bulk = bulk
        self.steer_register = sorted((descriptor for descriptor, _ in decided),
                                     key=lambda item: item.lane)
        for descriptor in outputs:
            assert edge == descriptor.accepted + LATENCY
        self.accepted.pop(edge - LATENCY, None)
        self.epochs.pop(edge - LATENCY, None)

        # ready for the next cycle
        hold_lane = self.table.starvation_lane(edge)
        if hold_lane is not None:
            self.holds += 1
        self.desc_ready = [lane != hold_lane for lane in range(LANES)]
        self.deq_ready = [self.table.occupancy() <= NOTICE_PLACES - 1 - port
                          for port in range(NOTICE_PORTS)]
        return outputs

    def drop_counts(self):
        return [partition.drop_count for partition in self.partitions]


# study

def random_key(rng):
    return rng.getrandbits(KEY_BITS)


def drop_rate(num_banks, cycles, line_rate, rng):
    partitions = [Partition(num_banks) for _ in range(STAGES)]
    heavy_key = random_key(rng)
    heavy_hashes = [stage(heavy_key) for stage in STAGE_HASHES]
    for edge in range(cycles):
        lanes = []
        for lane in range(LANES):
            if line_rate and lane == 0:
                lanes.append(heavy_hashes)
            else:
                lanes.append([rng.getrandbits(16) for _ in range(STAGES)])
        for stage, partition in enumerate(partitions):
            arrivals = [((lane, edge), lanes[lane][stage], 1500) for lane in range(LANES)]
            partition.edge(edge, arrivals, 0, PACKET_MAX, BYTE_MAX)
    updates = sum(partition.updates for partition in partitions)
    drops = sum(partition.drops for partition in partitions)
    return drops / updates


def notice_rate(case, cycles, rng):
    detector = Detector()
    flows_per_lane = {"uniform": 0, "one": 1, "two": 2, "other": 1}[case]
    lane_keys = [[random_key(rng) for _ in range(flows_per_lane)] for _ in range(LANES)]
    priority_queue = []
    head = 0
    max_wait = 0
    for edge in range(cycles):
        descriptors = []
        for lane in range(LANES):
            if flows_per_lane:
                key = lane_keys[lane][edge % flows_per_lane]
            else:
                key = random_key(rng)
            descriptors.append((key, 1500, edge & 0x3FF))
        notices = [None] * NOTICE_PORTS
        offered = 0
        for port in range(NOTICE_PORTS):
            if case == "other":
                notices[port] = rng.getrandbits(12)
            elif head + offered < len(priority_queue):
                notices[port] = priority_queue[head + offered]
                offered += 1
        accepted_before = detector.notices_accepted
        for descriptor in detector.step(descriptors, notices):
            if not descriptor.bulk:
                priority_queue.append(descriptor.flow)
        head += detector.notices_accepted - accepted_before
        if detector.table.buffer:
            max_wait = max(max_wait, edge - detector.table.buffer[0].accepted)
    return (detector.notices_accepted / cycles, detector.descriptors_accepted / cycles,
            detector.holds, max_wait)


def run_study(arguments):
    start = time.time()
    rng = random.Random(arguments.seed)
    cycles = arguments.cycles
    print("drop rate, %d cycles, 4 updates a cycle" % cycles)
    print("banks  random    line-rate flow + random")
    for num_banks in range(6, 13):
        uniform = drop_rate(num_banks, cycles, False, rng)
        line_rate = drop_rate(num_banks, cycles, True, rng)
        print("%5d  %7.4f%%  %7.4f%%" % (num_banks, 100 * uniform, 100 * line_rate))
    print()
    print("notices, %d cycles, 2 offered a cycle, 4 descriptors a cycle, %d banks" % (cycles, Detector().partitions[0].num_banks))
    print("flows                      notices/cycle  descriptors/cycle  holds  oldest wait")
    for case, label in (("uniform", "uniform"), ("one", "1 line-rate flow per lane"),
                        ("two", "2 line-rate flows per lane"),
                        ("other", "1 per lane, other notices")):
        notices, descriptors, holds, max_wait = notice_rate(case, cycles, rng)
        print("%-26s %13.3f  %17.3f  %5d  %11d" % (label, notices, descriptors, holds, max_wait))
    print()
    print("seed %d, %.1f s" % (arguments.seed, time.time() - start))
    return 0


# trace

TRACE_PKT_THRESHOLD = 64
TRACE_BYTE_THRESHOLD = 65536
TRACE_EPOCH_LENGTH = 4096
PHASE_LENGTH = 500
PHASES = 5
NOTICE_DELAY = 200
NOTICE_WINDOW = 500
IDLE_TAIL = 64
BACKGROUND_LOAD = 0.35
NOTICED_SHARE = 0.6
CLASSES = 3
SEPARATION = 100


def flow_class(flow):
    return flow & 3


def find_keys(rng, count, accept):
    keys = []
    while len(keys) < count:
        key = random_key(rng)
        if accept(key):
            keys.append(key)
    return keys


class TracePlan:
    def __init__(self, seed, num_banks):
        rng = random.Random(seed)
        self.rng = rng
        self.cycles = PHASES * PHASE_LENGTH + NOTICE_DELAY + NOTICE_WINDOW + IDLE_TAIL

        # heavy flows: (lane, class, key)
        self.heavy = []
        for lane, c in ((0, 0), (1, 0), (2, 1), (3, 1)):
            key = find_keys(rng, 1,
                            lambda key, lane=lane, c=c: flow_class(flow_index(lane, key)) == c)[0]
            self.heavy.append((lane, c, key))
        heavy_flows = {flow_index(lane, key) for lane, _, key in self.heavy}

        # background flows per lane and class, none sharing an entry with a heavy flow
        def background(key, lane, c):
            flow = flow_index(lane, key)
            return flow_class(flow) == c and flow not in heavy_flows

        self.pools = [[find_keys(rng, 120, lambda key, lane=lane, c=c: background(key, lane, c))
                       for c in range(CLASSES)] for lane in range(LANES)]

        # flows crowding one bank: partition 0 and partition 2
        self.crowds = []
        for stage, bank in ((0, 3), (2, num_banks - 1)):
            crowd = [find_keys(rng, 40,
                               lambda key, lane=lane, stage=stage, bank=bank:
                               background(key, lane, 2)
                               and bank_of(STAGE_HASHES[stage](key), num_banks) == bank)
                     for lane in range(LANES)]
            self.crowds.append(crowd)

        # flows that only ever see notices
        self.idle_flows = []
        while len(self.idle_flows) < 6:
            flow = rng.getrandbits(12)
            if flow_class(flow) == 3 and flow not in self.idle_flows:
                self.idle_flows.append(flow)

        self.tags = [0] * LANES
        self.descriptors = [self.plan_cycle(cycle) for cycle in range(self.cycles)]

    def plan_cycle(self, cycle):
        rng = self.rng
        lanes = [None] * LANES
        phase = cycle // PHASE_LENGTH
        if phase >= PHASES:
            return lanes
        active = phase % CLASSES
        offset = cycle % PHASE_LENGTH
        for lane in range(LANES):
            key = None

            # heavy flows: one packet in three, a burst at line rate, resumed three phases on
            for heavy_lane, c, heavy_key in self.heavy:
                if heavy_lane != lane or c != active:
                    continue
                if phase < CLASSES and 50 <= offset < 350 and (offset % 3 == 0 or 150 <= offset < 190):
                    key = heavy_key
                if phase >= CLASSES and 100 <= offset < 200 and offset % 2 == 0:
                    key = heavy_key

            # bank contention in the third phase
            if key is None and phase == 2:
                for index, start in enumerate((200, 320)):
                    if start <= offset < start + 40:
                        key = rng.choice(self.crowds[index][lane])

            if key is None and rng.random() < BACKGROUND_LOAD:
                key = rng.choice(self.pools[lane][active])
            if key is not None:
                length = rng.randint(1400, 1500) if any(key == h[2] for h in self.heavy) \
                    else rng.randint(64, 1500)
                lanes[lane] = (key, length, self.tags[lane])
                self.tags[lane] = (self.tags[lane] + 1) & 0x3FF
        return lanes


def schedule_notices(rng, flows, first, length, slots):
    rng.shuffle(flows)
    for flow in flows:
        cycle = first + rng.randrange(length)
        while True:
            line = slots.setdefault(cycle, [])
            if len(line) < NOTICE_PORTS:
                line.append(flow)
                break
            cycle += 1
            if cycle >= first + length:
                cycle = first


def run_trace_detector(plan, notice_lines, num_banks, issue_order="oldest", seed=0):
    detector = Detector(num_banks, TRACE_PKT_THRESHOLD, TRACE_BYTE_THRESHOLD,
                        TRACE_EPOCH_LENGTH, issue_order, seed)
    outputs = []
    decided_edges = {}
    for cycle in range(len(plan)):
        ready = list(detector.desc_ready) + list(detector.deq_ready)
        assert all(ready), "ready low at cycle %d" % cycle
        for descriptor in detector.step(plan[cycle], notice_lines[cycle]):
            outputs.append(descriptor)
            decided_edges.setdefault(descriptor.flow, []).append(descriptor.accepted + DECISION_EDGE)
    assert detector.holds == 0
    assert not any(bank.forced_scrubs for partition in detector.partitions
                   for bank in partition.banks), "a forced scrub in the trace"
    assert detector.epoch.value == 0, "the run crossed an epoch"
    return detector, outputs, decided_edges


def generate_trace(seed, num_banks):
    plan = TracePlan(seed, num_banks)
    rng = random.Random(seed + 1)
    slots = {}

    # the traffic manager returns notices a fixed delay after each phase
    detector = Detector(num_banks, TRACE_PKT_THRESHOLD, TRACE_BYTE_THRESHOLD, TRACE_EPOCH_LENGTH)
    heavy_flows = {flow_index(lane, key) for lane, _, key in plan.heavy}
    priority = {}
    notice_lines = []
    for cycle in range(plan.cycles):
        for phase in range(PHASES):
            if cycle == (phase + 1) * PHASE_LENGTH + NOTICE_DELAY:
                flows = []
                for descriptor in priority.pop(phase, []):
                    if descriptor.flow in heavy_flows or rng.random() < NOTICED_SHARE:
                        flows.append(descriptor.flow)
                if phase == PHASES - 1:
                    flows += plan.idle_flows + plan.idle_flows[:2]
                schedule_notices(rng, flows, cycle, NOTICE_WINDOW, slots)
        line = slots.pop(cycle, [])
        notices = line + [None] * (NOTICE_PORTS - len(line))
        notice_lines.append(notices)
        assert all(detector.desc_ready) and all(detector.deq_ready)
        for descriptor in detector.step(plan.descriptors[cycle], notices):
            if not descriptor.bulk:
                priority.setdefault(descriptor.accepted // PHASE_LENGTH, []).append(descriptor)
    assert not slots, "notices scheduled past the end"
    return plan, notice_lines


def hex_line(descriptors, notices):
    valid = 0
    data = 0
    for lane, item in enumerate(descriptors):
        if item is None:
            continue
        key, length, tag = item
        valid |= 1 << lane
        data |= (tag << 118 | length << 104 | key) << (128 * lane)
    deq_valid = 0
    deq_flow = 0
    for port, flow in enumerate(notices):
        if flow is None:
            continue
        deq_valid |= 1 << port
        deq_flow |= flow << (12 * port)
    return "%x %0128x %x %06x" % (valid, data, deq_valid, deq_flow)


def parse_stimulus(path):
    plan = []
    notice_lines = []
    with open(path) as stimulus:
        for number, text in enumerate(stimulus, 1):
            fields = text.split()
            if len(fields) != 4 or [len(field) for field in fields] != [1, 128, 1, 6]:
                raise ValueError("%s:%d: bad line" % (path, number))
            valid, data, deq_valid, deq_flow = (int(field, 16) for field in fields)
            lanes = [None] * LANES
            for lane in range(LANES):
                if valid >> lane & 1:
                    word = data >> (128 * lane)
                    lanes[lane] = (word & ((1 << KEY_BITS) - 1), word >> 104 & 0x3FFF,
                                   word >> 118 & 0x3FF)
            notices = [deq_flow >> (12 * port) & 0xFFF if deq_valid >> port & 1 else None
                       for port in range(NOTICE_PORTS)]
            plan.append(lanes)
            notice_lines.append(notices)
    return plan, notice_lines


def expect_lines(detector, outputs):
    lines = ["%x %03x %03x %x" % (item.lane, item.flow, item.tag, item.bulk) for item in outputs]
    counters = detector.drop_counts() + [detector.table.notice_errors]
    lines.append("d " + " ".join("%08x" % value for value in counters))
    return lines


def check_separation(table, decided_edges):
    closest = None
    for flow, edges in table.applied.items():
        for applied in edges:
            for decided in decided_edges.get(flow, []):
                distance = abs(applied - decided)
                if closest is None or distance < closest:
                    closest = distance
    return closest


def run_trace(arguments):
    plan, notice_lines = generate_trace(arguments.seed, arguments.banks)
    os.makedirs(CASES, exist_ok=True)
    stimulus_path = os.path.join(CASES, "model_stimulus.hex")
    expect_path = os.path.join(CASES, "model_expect.hex")
    with open(stimulus_path, "w") as stimulus:
        for descriptors, notices in zip(plan.descriptors, notice_lines):
            stimulus.write(hex_line(descriptors, notices) + "\n")

    # replay from the file, then again with other notice issue orders
    replay, replay_notices = parse_stimulus(stimulus_path)
    detector, outputs, decided_edges = run_trace_detector(replay, replay_notices, arguments.banks)
    expected = expect_lines(detector, outputs)
    for order in ("youngest", "random"):
        other, other_outputs, _ = run_trace_detector(replay, replay_notices, arguments.banks,
                                                     order, arguments.seed)
        if expect_lines(other, other_outputs) != expected:
            print("trace: outputs depend on the notice issue order (%s)" % order)
            return 1
    closest = check_separation(detector.table, decided_edges)
    if closest is None or closest < SEPARATION:
        print("trace: a notice lies %s cycles from a decision of its flow" % closest)
        return 1
    with open(expect_path, "w") as expect:
        expect.write("\n".join(expected) + "\n")

    bulk = sum(item.bulk for item in outputs)
    heavy_flows = {plan.heavy[index][2] for index in range(len(plan.heavy))}
    demoted = {item.key for item in outputs if item.bulk}
    print("cycles %d, descriptors %d, bulk decisions %d, notices %d" % (
        len(replay), len(outputs), bulk, detector.notices_accepted))
    print("drops %s, notice errors %d, heavy flows demoted %d of %d" % (
        detector.drop_counts(), detector.table.notice_errors,
        len(demoted & heavy_flows), len(heavy_flows)))
    banks = [bank for partition in detector.partitions for bank in partition.banks]
    print("merged updates %d, forced scrubs %d, notice buffer at most %d, longest notice wait %d" % (
        sum(bank.merges for bank in banks), sum(bank.forced_scrubs for bank in banks),
        detector.table.most_held, detector.table.longest_wait))
    print("closest notice to a decision of its flow: %d cycles" % closest)
    last = max(cycle for cycle, lanes in enumerate(replay) if any(lanes))
    print("last descriptor on line %d: the epoch must not change before it" % (last + 1))
    print("wrote %s and %s (seed %d, %d banks)" % (
        os.path.relpath(stimulus_path), os.path.relpath(expect_path), arguments.seed,
        arguments.banks))
    return 0


# self-check

class Check:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def equal(self, name, actual, expected):
        self.checks += 1
        if actual != expected:
            self.failures += 1
            print("FAIL %s: got %r, expected %r" % (name, actual, expected))


def bank_results(bank, schedule, epoch=0, edges=None):
    """schedule: {edge: [(ticket, row, length)]}; returns {ticket: (packets, bytes)} and drops"""
    results = {}
    dropped = []
    last = max(schedule) + 6 if edges is None else edges
    for edge in range(last):
        issued, lost = bank.edge(edge, schedule.get(edge, []), epoch)
        for ticket, packets, octets in issued:
            results[ticket] = (packets, octets)
        dropped += lost
    return results, dropped


def selftest_banks(check):
    # back-to-back on one bucket
    bank = Bank()
    results, dropped = bank_results(bank, {1: [("a", 9, 100)], 2: [("b", 9, 200)]})
    check.equal("back-to-back first", results["a"], (1, 100))
    check.equal("back-to-back second", results["b"], (2, 300))
    check.equal("back-to-back bucket", bank.buckets[9], (0, 2, 300))

    # lanes of one cycle merge into one entry
    bank = Bank()
    results, dropped = bank_results(bank, {1: [("a", 5, 10), ("b", 5, 20), ("c", 5, 30),
                                               ("d", 5, 40)], 2: [("e", 5, 50)]})
    check.equal("merge all four", [results[t] for t in "abcd"], [(4, 100)] * 4)
    check.equal("merge fifth after issue", results["e"], (5, 150))

    # full queue: one place left after the issue, row 2 merges, rows 6 and 7 drop
    bank = Bank()
    schedule = {1: [("r1", 1, 1), ("r2", 2, 1), ("r3", 3, 1), ("r4", 4, 1)],
                2: [("r5", 5, 1), ("r6", 6, 1), ("r2b", 2, 1), ("r7", 7, 1)]}
    results, dropped = bank_results(bank, schedule)
    check.equal("full queue drops", dropped, ["r6", "r7"])
    check.equal("full queue merge", (results["r2"], results["r2b"]), ((2, 2), (2, 2)))
    check.equal("full queue single", results["r5"], (1, 1))

    # an entry holds four updates, the fifth opens a new entry
    bank = Bank()
    schedule = {1: [("x", 1, 1), ("y", 2, 1), ("p", 3, 1), ("q", 3, 1)],
                2: [("s", 3, 1), ("t", 3, 1), ("u", 3, 1)]}
    results, dropped = bank_results(bank, schedule)
    check.equal("entry of four", [results[t] for t in "pqst"], [(4, 4)] * 4)
    check.equal("fifth update", results["u"], (5, 5))

    # epoch clear and saturation
    bank = Bank()
    bank.buckets[3] = (7, 100, 1000)
    bank.buckets[4] = (8, PACKET_MAX - 1, BYTE_MAX - 10)
    results, _ = bank_results(bank, {1: [("old", 3, 64)], 2: [("sat", 4, 30), ("sat2", 4, 30)]},
                              epoch=8)
    check.equal("epoch clear", results["old"], (1, 64))
    check.equal("epoch clear tag", bank.buckets[3][0], 8)
    check.equal("saturation", results["sat"], (PACKET_MAX, BYTE_MAX))

    # forced scrub after 256 busy edges takes a place before the lanes
    bank = Bank()
    bank.buckets[0] = (5, 3, 3)
    schedule = {edge: [(edge, edge % 2 + 10, 1)] for edge in range(1, 258)}
    schedule[257] = [("w", 20, 1), ("x", 21, 1), ("y", 22, 1), ("z", 23, 1)]
    results, dropped = bank_results(bank, schedule, epoch=0, edges=258)
    check.equal("forced scrub count", bank.forced_scrubs, 1)
    check.equal("forced scrub drops", dropped, ["z"])
    check.equal("scrub cleared stale row", bank.buckets[0], (0, 0, 0))


def selftest_partition(check):
    partition = Partition(8)
    check.equal("bank select 8", [bank_of(h, 8) for h in (0x0000, 0x007F, 0x0080 * 64, 0xFFFF)],
                [0, 0, 1, 7])
    check.equal("bank select 6", [bank_of(h, 6) for h in (0xFFFF, 0x0080 * 86, 0x0080 * 85)],
                [5, 1, 0])
    check.equal("bank select 12", bank_of(0x0080 * 43, 12), 1)

    # thresholds compare after the add, counts above the threshold
    resolved = {}
    for edge, arrivals in ((1, [("a", 0x0105, 40)]), (2, [("b", 0x0105, 40)]),
                           (3, []), (4, []), (5, [])):
        resolved.update(partition.edge(edge, arrivals, 0, 1, 79))
    check.equal("over after add", (resolved["a"], resolved["b"]),
                ((False, False, False), (True, True, False)))
    check.equal("drop counter", partition.drop_count, 0)


def selftest_decisions(check):
    epoch = 6
    now = epoch & 3
    rows = [
        ("priority 0 heavy", make_entry(0, 1, 0), True, (1, make_entry(1, now, 0), False)),
        ("priority 0 light", make_entry(0, 1, 0), False, (0, make_entry(0, now, 1), False)),
        ("priority 5 heavy", make_entry(0, 1, 5), True, (0, make_entry(0, now, 6), False)),
        ("priority 8190", make_entry(0, 1, 8190), False, (0, make_entry(0, now, 8191), True)),
        ("lost heavy", make_entry(0, 0, 8191), True, (0, make_entry(0, now, 8191), False)),
        ("bulk this epoch", make_entry(1, 2, 0), False, (1, make_entry(1, now, 0), False)),
        ("bulk last epoch", make_entry(1, 1, 0), False, (1, make_entry(1, now, 0), False)),
        ("bulk older light", make_entry(1, 0, 0), False, (0, make_entry(0, now, 1), False)),
        ("bulk older heavy", make_entry(1, 3, 0), True, (1, make_entry(1, now, 0), False)),
    ]
    for name, entry, heavy, expected in rows:
        check.equal(name, decide(entry, heavy, epoch), expected)

    check.equal("notice", apply_notice(make_entry(0, 2, 3)), (make_entry(0, 2, 2), False))
    check.equal("notice at zero", apply_notice(make_entry(0, 2, 0)), (make_entry(0, 2, 0), True))
    check.equal("notice on lost", apply_notice(make_entry(0, 2, 8191)),
                (make_entry(0, 2, 8191), False))


def selftest_table(check):
    table = FlowTable()
    flow = 0x123
    row_mate = 0x121
    table.entries[flow] = make_entry(0, 0, 2)

    # notices accepted before the decision's address edge fold into it
    table.accept(0, [flow, row_mate])
    table.address(1, [(flow, "d")])
    check.equal("fold empties buffer", table.occupancy(), 0)
    decided = table.compute(3, lambda ticket: False, lambda ticket: 0)
    check.equal("fold decision", decided, [("d", 0)])
    check.equal("fold count", entry_fields(table.entries[flow]), (0, 0, 2))
    check.equal("fold error on row mate", table.notice_errors, 1)

    # a decision on the macro keeps the notice waiting
    table = FlowTable()
    table.entries[0x004] = make_entry(0, 0, 1)
    table.accept(0, [0x004])
    table.address(1, [(0x1F0, "other")])
    check.equal("macro busy", table.occupancy(), 1)
    table.address(2, [])
    check.equal("macro free", table.occupancy(), 0)
    table.compute(3, lambda ticket: False, lambda ticket: 0)
    table.compute(4, lambda ticket: False, lambda ticket: 0)
    check.equal("notice issued alone", entry_fields(table.entries[0x004]), (0, 0, 0))

    # lost count and lost entries ignore notices
    table = FlowTable()
    table.entries[0x010] = make_entry(0, 0, 8190)
    table.address(1, [(0x010, "x")])
    table.compute(3, lambda ticket: True, lambda ticket: 0)
    check.equal("lost count", table.lost_count, 1)
    table.accept(4, [0x010, 0x010])
    table.address(5, [])
    table.compute(7, lambda ticket: True, lambda ticket: 0)
    check.equal("lost entry kept", entry_fields(table.entries[0x010]), (0, 0, 8191))
    check.equal("lost entry no error", table.notice_errors, 0)

    # merged notices count one by one
    table = FlowTable()
    table.entries[0x020] = make_entry(0, 0, 1)
    table.accept(0, [0x020, 0x020, 0x020])
    table.address(1, [])
    table.compute(3, lambda ticket: False, lambda ticket: 0)
    check.equal("merged notices", (entry_fields(table.entries[0x020]), table.notice_errors),
                ((0, 0, 0), 2))

    # starvation hold after 128 cycles on the lane that owns the macro
    table = FlowTable()
    table.accept(0, [0x801])
    holds = [table.starvation_lane(edge) for edge in (127, 128, 129)]
    check.equal("starvation hold", holds, [None, 2, None])


def selftest_detector(check):
    detector = Detector(8, pkt_threshold=1, byte_threshold=BYTE_MAX)
    key = 0x0123456789ABCDEF0123456789
    outputs = []
    for cycle in range(40):
        descriptors = [None] * LANES
        if cycle in (0, 1, 2):
            descriptors[1] = (key, 100, cycle + 7)
        for item in detector.step(descriptors, [None, None]):
            outputs.append((detector.edge, item.lane, item.tag, item.bulk))
    # three packets of one flow: count 1 not over, then over with counts 1 and 2 outstanding
    check.equal("latency and decisions", outputs,
                [(14, 1, 7, 0), (15, 1, 8, 0), (16, 1, 9, 0)])
    check.equal("flow count", entry_fields(detector.table.entries[flow_index(1, key)]), (0, 0, 3))

    # a drained heavy flow is demoted
    for cycle in range(3):
        notices = [flow_index(1, key), None]
        detector.step([None] * LANES, notices)
    for cycle in range(20):
        descriptors = [None] * LANES
        if cycle == 0:
            descriptors[1] = (key, 100, 1)
        for item in detector.step(descriptors, [None, None]):
            outputs.append(("late", item.bulk))
    check.equal("demotion", outputs[-1], ("late", 1))

    epoch = EpochCounter(10)
    check.equal("epoch minimum", epoch.length, EPOCH_LENGTH_MIN)
    for _ in range(2 * EPOCH_LENGTH_MIN):
        epoch.tick()
    check.equal("epoch count", epoch.value, 2)


def run_selftest(arguments):
    check = Check()
    for case in (selftest_banks, selftest_partition, selftest_decisions, selftest_table,
                 selftest_detector):
        try:
            case(check)
        except Exception as error:
            check.failures += 1
            print("FAIL %s: %s: %s" % (case.__name__, type(error).__name__, error))
    if check.failures:
        print("selftest: %d of %d checks failed" % (check.failures, check.checks))
        return 1
    print("selftest: %d checks passed" % check.checks)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("study", "trace", "selftest"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--banks", type=int, default=6)
    parser.add_argument("--cycles", type=int, default=10000)
    arguments = parser.parse_args()
    if not 6 <= arguments.banks <= 12:
        parser.error("--banks must be 6 to 12")
    command = {"study": run_study, "trace": run_trace, "selftest": run_selftest}
    return command[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
