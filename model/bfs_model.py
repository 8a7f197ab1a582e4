#!/usr/bin/env python3
import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass

# CONSTANTS

ID_BITS = 18
SOURCE_COUNT = 1 << ID_BITS
RANGE_SIZE = 4096
WORD_BITS = 64
BITMAP_WORDS = RANGE_SIZE // WORD_BITS
WORD_MASK = (1 << WORD_BITS) - 1
BEAT_BYTES = 32
BANK_COUNT = 16
PORTS_PER_LANE = 4
SLOTS_PER_LANE = 4
BUFFER_ROWS = 64
LIST_LATENCY = 20
RESULT_LATENCY = 6
READ_LATENCY = 2        # accepted beat to decoder, input register and macro read
WINDOW_DEPTH = 12
PORT_PLACES = 3         # port register and two-entry queue per probe port, in the crossbar unit


def bank_of(source):
    return (source >> 6) & (BANK_COUNT - 1)


# LIST CODING

def encode_list(neighbors):
    count = len(neighbors)
    if count > 0xFFFF:
        raise ValueError(f"{count} neighbors do not fit the 16-bit count")
    stream = bytearray(count.to_bytes(2, "little") + bytes(2))
    previous = 0
    for first in range(0, count, 4):
        tag = 0
        body = bytearray()
        for j, neighbor in enumerate(neighbors[first:first + 4]):
            delta = neighbor - previous
            if delta < 0:
                raise ValueError("neighbors must be sorted")
            length = max(1, (delta.bit_length() + 7) // 8)
            if length > 4:
                raise ValueError(f"delta {delta} needs more than 4 bytes")
            tag |= (length - 1) << (2 * j)
            body += delta.to_bytes(length, "little")
            previous = neighbor
        stream.append(tag)
        stream += body
    return bytes(stream)


def split_beats(stream):
    padded = stream + bytes(-len(stream) % BEAT_BYTES)
    return [padded[start:start + BEAT_BYTES] for start in range(0, len(padded), BEAT_BYTES)]


@dataclass
class DecodedList:
    neighbors: list          # every neighbor decoded ahead of a fault
    error: str | None        # None, "list_count" or "list_id"
    steps: list              # (bytes needed, neighbors) per decoder cycle, header first
    fault_at: int | None     # bytes that must be in before the fault shows
    beat_count: int


def decode_list(beats):
    """Decode one list given as the beats up to and including the one with list_last."""
    data = b"".join(beats)
    size = len(data)
    count = int.from_bytes(data[0:2], "little")
    position = 4
    running = 0
    neighbors = []
    steps = [(4, ())]

    for first in range(0, count, 4):
        if position >= size:
            return DecodedList(neighbors, "list_count", steps, size, len(beats))
        tag = data[position]
        position += 1
        group = []
        for j in range(min(4, count - first)):
            length = ((tag >> (2 * j)) & 3) + 1
            if position + length > size:
                neighbors.extend(group)
                return DecodedList(neighbors, "list_count", steps, size, len(beats))
            running += int.from_bytes(data[position:position + length], "little")
            position += length
            if running >= SOURCE_COUNT:
                neighbors.extend(group)
                return DecodedList(neighbors, "list_id", steps, position, len(beats))
            group.append(running)
        neighbors.extend(group)
        steps.append((position, tuple(group)))

    # The count ended early when list_last is on a later beat.
    if (position - 1) // BEAT_BYTES != len(beats) - 1:
        return DecodedList(neighbors, "list_count", steps, position, len(beats))
    return DecodedList(neighbors, None, steps, None, len(beats))


def list_from_neighbors(neighbors):
    return decode_list(split_beats(encode_list(sorted(neighbors))))


# BITMAPS

def frontier_from_ids(sources):
    frontier = bytearray(SOURCE_COUNT // 8)
    for source in sources:
        frontier[source >> 3] |= 1 << (source & 7)
    return frontier


def in_frontier(frontier, source):
    return (frontier[source >> 3] >> (source & 7)) & 1 == 1


def frontier_words(frontier):
    return [int.from_bytes(frontier[8 * word:8 * word + 8], "little") for word in range(SOURCE_COUNT // WORD_BITS)]


def bit_is_set(words, offset):
    return (words[offset >> 6] >> (offset & 63)) & 1 == 1


def set_bit(words, offset):
    words[offset >> 6] |= 1 << (offset & 63)


# FUNCTIONAL REFERENCE

@dataclass
class PassReference:
    range_base: int
    must_report: dict        # vertex -> valid parents
    may_report: dict         # malformed lists with a frontier neighbor ahead of the fault
    errors_required: set
    errors_allowed: set
    visited_before: list
    visited_after: list      # with every must_report vertex set
    next_frontier: list      # must_report vertices only


def reference_pass(range_base, visited, frontier, lists):
    """lists maps offset to a DecodedList or to a sorted neighbor list."""
    must_report = {}
    may_report = {}
    errors_required = set()
    errors_allowed = set()
    visited_after = list(visited)
    next_frontier = [0] * BITMAP_WORDS

    for offset in range(RANGE_SIZE):
        if bit_is_set(visited, offset):
            continue
        decoded = lists.get(offset, ())
        if not isinstance(decoded, DecodedList):
            decoded = list_from_neighbors(decoded)
        vertex = range_base + offset
        parents = {source for source in decoded.neighbors if in_frontier(frontier, source)}

        if decoded.error is None:
            if parents:
                must_report[vertex] = parents
                set_bit(visited_after, offset)
                set_bit(next_frontier, offset)
        elif parents:
            may_report[vertex] = parents
            errors_allowed.add(decoded.error)
        else:
            errors_required.add(decoded.error)

    return PassReference(range_base, must_report, may_report, errors_required, errors_allowed,
                         list(visited), visited_after, next_frontier)


def check_pass(reference, results, visited, next_frontier, errors):
    """Compare one pass of the block with the reference. Returns a list of failures."""
    failures = []
    reported = set()
    expected_visited = list(reference.visited_before)
    expected_next = [0] * BITMAP_WORDS

    for parent, vertex in results:
        parents = reference.must_report.get(vertex, reference.may_report.get(vertex))
        if parents is None:
            failures.append(f"vertex {vertex:#x} reported without a frontier neighbor")
            continue
        if parent not in parents:
            failures.append(f"vertex {vertex:#x} reported with parent {parent}, not a frontier neighbor")
        if vertex in reported:
            failures.append(f"vertex {vertex:#x} reported twice")
        reported.add(vertex)
        set_bit(expected_visited, vertex - reference.range_base)
        set_bit(expected_next, vertex - reference.range_base)

    for vertex in sorted(set(reference.must_report) - reported):
        failures.append(f"vertex {vertex:#x} not reported")
    for word in range(BITMAP_WORDS):
        if visited[word] != expected_visited[word]:
            failures.append(f"visited word {word}: {visited[word]:#018x}, expected {expected_visited[word]:#018x}")
        if next_frontier[word] != expected_next[word]:
            failures.append(f"next-frontier word {word}: {next_frontier[word]:#018x}, expected {expected_next[word]:#018x}")

    for bit in sorted(reference.errors_required - errors):
        failures.append(f"ERROR.{bit} not set")
    for bit in sorted(errors - reference.errors_required - reference.errors_allowed):
        failures.append(f"ERROR.{bit} set without cause")
    return failures


# PROBE ENGINE

class Job:
    """One vertex in a lane slot, from its list request to its end."""

    __slots__ = ("vertex", "offset", "lane", "slot", "decoded", "accepted", "beats_in", "last_seen",
                 "step", "pending", "decode_done", "ended", "rows_stored", "rows_freed")

    def __init__(self, vertex, offset, lane, slot, decoded):
        self.vertex = vertex
        self.offset = offset
        self.lane = lane
        self.slot = slot
        self.decoded = decoded
        self.accepted = []       # cycle of every stored beat
        self.beats_in = 0
        self.last_seen = False
        self.step = 0
        self.pending = 0         # decoded neighbors whose result is not back
        self.decode_done = False
        self.ended = False
        self.rows_stored = 0
        self.rows_freed = 0

    def readable_bytes(self, cycle):
        rows = 0
        for accepted in self.accepted:
            if accepted > cycle - READ_LATENCY:
                break
            rows += 1
        return rows * BEAT_BYTES


class Lane:
    def __init__(self, index):
        self.index = index
        self.free_slots = list(range(SLOTS_PER_LANE))
        self.jobs = []
        self.decode_queue = deque()
        self.window = []                          # (source, bank, job), oldest first
        self.ports = [None] * PORTS_PER_LANE
        self.candidates = [None] * PORTS_PER_LANE
        self.granted = [False] * PORTS_PER_LANE   # last cycle's grants
        self.waiting = [0] * PORTS_PER_LANE       # cycles the port's probe has waited
        self.rows_used = 0
        self.queues = [deque() for _ in range(PORTS_PER_LANE)]   # crossbar unit, behind each port
        self.push = [None] * PORTS_PER_LANE       # window to crossbar register
        self.credits = [0] * PORTS_PER_LANE       # window side, free places in push, queue and port
        self.returned = [0] * PORTS_PER_LANE      # crossbar to window register
        self.seen_last = [0] * PORTS_PER_LANE     # crossbar to window register, banks per port
        self.seen_prior = [0] * PORTS_PER_LANE    # the window's own register of the same


@dataclass
class PickRule:
    depth: int = WINDOW_DEPTH
    exclude: str = "owned"        # banks kept out of the pick: owned, steered, others, occupied, waiting or none
    staged: bool = True           # a candidate register between pick and port
    queue: int = PORT_PLACES      # places per port in the crossbar unit, counted by credits; 0 for none

    def describe(self):
        if self.exclude == "owned":
            return (f"window {self.depth}, a bank held at a port goes to that port, "
                    f"{self.queue} places per port behind credits")
        if self.exclude == "steered":
            return (f"window {self.depth}, port k takes banks k mod 4, "
                    f"{self.queue} places per port behind credits")
        ports = {"occupied": "every occupied port",
                 "waiting": "ports not granted last cycle",
                 "none": "no port",
                 "others": "the other ports and candidates"}[self.exclude]
        if self.exclude == "others":
            return f"window {self.depth}, per-port candidate registers, excludes banks of {ports}"
        stage = "shared candidate registers" if self.staged else "direct load"
        return f"window {self.depth}, {stage}, excludes banks of {ports} and of held candidates"


@dataclass
class Stats:
    port_cycles: int = 0
    granted: int = 0
    conflict: int = 0         # occupied, another port of the bank won
    empty_blocked: int = 0    # empty, window held entries but none could be picked
    empty_starved: int = 0    # empty, window empty
    window_sum: int = 0
    stream_beats: int = 0
    decoder_cycles: int = 0
    decoder_busy: int = 0
    decoder_no_data: int = 0
    decoder_window_full: int = 0
    decoder_no_list: int = 0
    slots_busy: int = 0
    slots_waiting_list: int = 0
    lane_cycles: int = 0
    cycles: int = 0
    longest_wait: int = 0



class ProbeEngine:
    """Check phase of one pass, cycle by cycle, from the first list request to the drain."""

    def __init__(self, range_base, visited, frontier, list_source, lanes=4, rule=None):
        self.range_base = range_base
        self.visited = list(visited)
        self.next_frontier = [0] * BITMAP_WORDS
        self.frontier = frontier
        self.list_source = list_source          # (offset, lane) -> DecodedList
        self.rule = rule or PickRule()
        self.lanes = [Lane(index) for index in range(lanes)]
        for lane in self.lanes:
            lane.credits = [self.rule.queue] * PORTS_PER_LANE
        self.port_count = lanes * PORTS_PER_LANE
        self.pointers = [0] * BANK_COUNT
        self.cycle = 0

        # dispatcher
        self.scan_word = 0
        self.scan_queue = deque()
        self.lane_pointer = 0
        self.requests = 0
        self.jobs_seen = []
        self.request_cycles = []

        # router and ingress
        self.router_queue = deque()
        self.sending = None
        self.sending_beat = 0

        # collector
        self.in_flight = {}
        self.result_queue = deque()
        self.results = []
        self.errors = set()

        # counters
        self.probes = 0
        self.peak = 0
        self.probe_history = []    # PROBE_COUNT at the end of every cycle
        self.stats = Stats()
        self.measuring = False

    # dispatcher

    def dispatch(self, cycle):
        if self.scan_queue:
            lane = self.choose_lane()
            if lane is not None:
                offset = self.scan_queue.popleft()
                slot = lane.free_slots.pop(0)
                decoded = self.list_source(offset, lane.index)
                job = Job(self.range_base + offset, offset, lane.index, slot, decoded)
                lane.jobs.append(job)
                self.jobs_seen.append(job)
                self.router_queue.append((cycle + LIST_LATENCY, job))
                self.requests += 1
                self.request_cycles.append(cycle)

        # The scan reads one word a cycle and keeps about two words of vertices queued.
        if self.scan_word < BITMAP_WORDS and len(self.scan_queue) < WORD_BITS:
            word = self.visited[self.scan_word]
            for bit in range(WORD_BITS):
                if not (word >> bit) & 1:
                    self.scan_queue.append(self.scan_word * WORD_BITS + bit)
            self.scan_word += 1

    def choose_lane(self):
        best = None
        count = len(self.lanes)
        for step in range(count):
            lane = self.lanes[(self.lane_pointer + step) % count]
            if lane.free_slots and (best is None or len(lane.free_slots) > len(best.free_slots)):
                best = lane
        if best is not None:
            self.lane_pointer = (best.index + 1) % count
        return best

    # router and ingress

    def ingress(self, cycle):
        if self.sending is None and self.router_queue and self.router_queue[0][0] <= cycle:
            self.sending = self.router_queue.popleft()[1]
            self.sending_beat = 0
        job = self.sending
        if job is None:
            return
        lane = self.lanes[job.lane]
        store = not job.ended
        if store and lane.rows_used >= BUFFER_ROWS:
            return

        if store:
            lane.rows_used += 1
            job.rows_stored += 1
            job.accepted.append(cycle)
            if self.sending_beat == 0:
                lane.decode_queue.append(job)
        job.beats_in += 1
        self.sending_beat += 1
        self.count_stream()
        if self.sending_beat == job.decoded.beat_count:
            job.last_seen = True
            self.sending = None

    def count_stream(self):
        if self.measuring:
            self.stats.stream_beats += 1

    # probe window and ports

    def pick(self, lane):
        rule = self.rule
        if rule.exclude == "others":
            return self.pick_per_port(lane)
        excluded = 0
        for port in range(PORTS_PER_LANE):
            entry = lane.ports[port]
            if entry is not None:
                if rule.exclude == "occupied" or (rule.exclude == "waiting" and not lane.granted[port]):
                    excluded |= 1 << entry[1]
            candidate = lane.candidates[port]
            if candidate is not None:
                excluded |= 1 << candidate[1]

        picked = []
        for entry in lane.window:
            bit = 1 << entry[1]
            if not excluded & bit:
                picked.append(entry)
                excluded |= bit
                if len(picked) == PORTS_PER_LANE:
                    break
        return picked

    def pick_per_port(self, lane):
        """Candidate p may share the bank of port p, which it replaces, and of no other port or candidate."""
        banks = []
        for port in range(PORTS_PER_LANE):
            mask = 0
            for entry in (lane.ports[port], lane.candidates[port]):
                if entry is not None:
                    mask |= 1 << entry[1]
            banks.append(mask)

        picked = []
        taken = 0
        for port in range(PORTS_PER_LANE):
            excluded = taken
            for other in range(PORTS_PER_LANE):
                if other != port:
                    excluded |= banks[other]
            choice = None
            for entry in lane.window:
                if not excluded & (1 << entry[1]):
                    choice = entry
                    taken |= 1 << entry[1]
                    break
            picked.append(choice)
        return picked

    def push_sequential(self, lane, seen):
        taken = 0
        for port in range(PORTS_PER_LANE):
            available = lane.credits[port] + lane.returned[port]
            excluded = taken
            for other in range(PORTS_PER_LANE):
                if other != port:
                    excluded |= seen[other]
            if available > 0:
                for entry in lane.window:
                    if self.rule.exclude == "steered" and entry[1] % PORTS_PER_LANE == port or \
                       self.rule.exclude != "steered" and not excluded & (1 << entry[1]):
                        taken |= 1 << entry[1]
                        lane.push[port] = entry
                        lane.window.remove(entry)
                        available -= 1
                        break
            lane.credits[port] = available

    def push_owned(self, lane, seen):
        """A bank still held at a port goes to that port only. Other banks' oldest entries go to the
        remaining ports with credit, oldest first, in port order. The window sees the crossbar's banks
        as registered two cycles back, together with its own pushes of the last two cycles."""
        view = [seen_bank | last | prior for seen_bank, last, prior in zip(seen, lane.seen_last, lane.seen_prior)]
        lane.seen_prior = lane.seen_last
        lane.seen_last = seen
        leaders = {}
        for entry in lane.window:
            leaders.setdefault(entry[1], entry)
        owner = {}
        for port in range(PORTS_PER_LANE):
            for bank in range(BANK_COUNT):
                if view[port] >> bank & 1:
                    owner.setdefault(bank, port)
        fresh = [entry for entry in leaders.values() if entry[1] not in owner]
        fresh.sort(key=lambda entry: lane.window.index(entry))
        chosen = []
        needy = []
        for port in range(PORTS_PER_LANE):
            available = lane.credits[port] + lane.returned[port]
            if available > 0:
                own = [entry for entry in leaders.values() if owner.get(entry[1]) == port]
                if own:
                    own.sort(key=lambda entry: lane.window.index(entry))
                    lane.push[port] = own[0]
                    chosen.append(own[0])
                    available -= 1
                else:
                    needy.append(port)
            lane.credits[port] = available
        for port, entry in zip(needy, fresh):
            lane.push[port] = entry
            chosen.append(entry)
            lane.credits[port] -= 1
        for entry in chosen:
            lane.window.remove(entry)

    def load_queued(self, lane, granted):
        """Crossbar unit first, with the push registered in the last cycle, then the window."""
        returned = [0] * PORTS_PER_LANE
        seen = []
        for port in range(PORTS_PER_LANE):
            mask = 0
            for entry in (lane.ports[port], lane.push[port], *lane.queues[port]):
                if entry is not None:
                    mask |= 1 << entry[1]
            seen.append(mask)
        for port in range(PORTS_PER_LANE):
            if lane.ports[port] is not None and granted[port]:
                lane.ports[port] = None
                returned[port] += 1
            if lane.ports[port] is None:
                if lane.queues[port]:
                    lane.ports[port] = lane.queues[port].popleft()
                elif lane.push[port] is not None:
                    lane.ports[port] = lane.push[port]
                    lane.push[port] = None
            if lane.push[port] is not None:
                lane.queues[port].append(lane.push[port])
                lane.push[port] = None

        if self.rule.exclude == "owned":
            self.push_owned(lane, seen)
        else:
            self.push_sequential(lane, seen)
        lane.returned = returned
        lane.granted = granted

    def load(self, lane, granted, picked):
        chosen = []
        loading = [granted[port] or lane.ports[port] is None for port in range(PORTS_PER_LANE)]

        # per-port candidates, each refilled from its own pick
        if self.rule.exclude == "others":
            for port in range(PORTS_PER_LANE):
                if loading[port]:
                    lane.ports[port] = lane.candidates[port]
                    lane.candidates[port] = None
                if lane.candidates[port] is None and picked[port] is not None:
                    lane.candidates[port] = picked[port]
                    chosen.append(picked[port])

        # shared picks handed out in port order
        elif self.rule.staged:
            for port in range(PORTS_PER_LANE):
                if loading[port]:
                    lane.ports[port] = lane.candidates[port]
                    lane.candidates[port] = None
                if lane.candidates[port] is None and len(chosen) < len(picked):
                    lane.candidates[port] = picked[len(chosen)]
                    chosen.append(lane.candidates[port])
        else:
            for port in range(PORTS_PER_LANE):
                if loading[port]:
                    lane.ports[port] = picked[len(chosen)] if len(chosen) < len(picked) else None
                    if lane.ports[port] is not None:
                        chosen.append(lane.ports[port])

        if chosen:
            identities = {id(entry) for entry in chosen}
            lane.window = [entry for entry in lane.window if id(entry) not in identities]
        lane.granted = granted

    # lane decoder

    def decode(self, lane, cycle):
        queue = lane.decode_queue
        while queue and (queue[0].ended or queue[0].decode_done):
            queue.popleft()
        measured = self.measuring
        if measured:
            self.stats.decoder_cycles += 1
        if not queue:
            if measured:
                self.stats.decoder_no_list += 1
            return

        job = queue[0]
        steps = job.decoded.steps
        readable = job.readable_bytes(cycle)
        if job.step < len(steps):
            need, group = steps[job.step]
            if readable < need:
                if measured:
                    self.stats.decoder_no_data += 1
                return
            if len(lane.window) + len(group) > self.rule.depth:
                if measured:
                    self.stats.decoder_window_full += 1
                return
            if measured:
                self.stats.decoder_busy += 1
            lane.window.extend((source, bank_of(source), job) for source in group)
            job.pending += len(group)
            job.step += 1
            self.free_rows(lane, job, need // BEAT_BYTES)
            if job.step == len(steps) and job.decoded.error is None:
                job.decode_done = True
                self.free_rows(lane, job, job.rows_stored)
        elif readable >= job.decoded.fault_at:
            self.errors.add(job.decoded.error)
            self.end_job(job)

    def free_rows(self, lane, job, rows):
        rows = min(rows, job.rows_stored)
        if rows > job.rows_freed:
            lane.rows_used -= rows - job.rows_freed
            job.rows_freed = rows

    # collector

    def end_job(self, job):
        job.ended = True
        lane = self.lanes[job.lane]
        self.free_rows(lane, job, job.rows_stored)
        if any(entry[2] is job for entry in lane.window):
            lane.window = [entry for entry in lane.window if entry[2] is not job]
        for port in range(PORTS_PER_LANE):
            if lane.ports[port] is not None and lane.ports[port][2] is job:
                lane.ports[port] = None
                lane.returned[port] += 1
            if lane.candidates[port] is not None and lane.candidates[port][2] is job:
                lane.candidates[port] = None
            if lane.push[port] is not None and lane.push[port][2] is job:
                lane.push[port] = None
                lane.returned[port] += 1
            kept = deque(entry for entry in lane.queues[port] if entry[2] is not job)
            lane.returned[port] += len(lane.queues[port]) - len(kept)
            lane.queues[port] = kept

    def collect(self, cycle):
        for port, entry in self.in_flight.pop(cycle, ()):
            source, _, job = entry
            if job.ended:
                continue
            job.pending -= 1
            if in_frontier(self.frontier, source):
                self.result_queue.append((source, job.vertex, job.offset))
                self.end_job(job)

    def retire(self):
        if self.result_queue:
            parent, vertex, offset = self.result_queue.popleft()
            self.results.append((parent, vertex))
            set_bit(self.visited, offset)
            set_bit(self.next_frontier, offset)

        for lane in self.lanes:
            for job in lane.jobs:
                if not job.ended and job.decode_done and job.pending == 0:
                    job.ended = True
            if any(job.ended and job.last_seen for job in lane.jobs):
                for job in lane.jobs:
                    if job.ended and job.last_seen:
                        lane.free_slots.append(job.slot)
                lane.jobs = [job for job in lane.jobs if not (job.ended and job.last_seen)]

    # one cycle

    def arbitrate(self, cycle):
        requests = [[] for _ in range(BANK_COUNT)]
        for lane in self.lanes:
            base = lane.index * PORTS_PER_LANE
            for port, entry in enumerate(lane.ports):
                if entry is not None:
                    requests[entry[1]].append(base + port)

        grants = []
        for bank, ports in enumerate(requests):
            if not ports:
                continue
            pointer = self.pointers[bank]
            winner = min(ports, key=lambda port: (port - pointer) % self.port_count)
            self.pointers[bank] = (winner + 1) % self.port_count
            grants.append(winner)
        grants.sort()

        flight = []
        for port in grants:
            lane = self.lanes[port // PORTS_PER_LANE]
            flight.append((port, lane.ports[port % PORTS_PER_LANE]))
        self.in_flight[cycle + RESULT_LATENCY] = flight
        self.probes += len(grants)
        self.peak = max(self.peak, len(grants))
        return set(grants)

    def measure(self, granted):
        stats = self.stats
        for lane in self.lanes:
            base = lane.index * PORTS_PER_LANE
            for port, entry in enumerate(lane.ports):
                stats.port_cycles += 1
                if entry is None:
                    if lane.window:
                        stats.empty_blocked += 1
                    else:
                        stats.empty_starved += 1
                elif base + port in granted:
                    stats.granted += 1
                else:
                    stats.conflict += 1
                    stats.longest_wait = max(stats.longest_wait, lane.waiting[port] + 1)
            stats.window_sum += len(lane.window)
            stats.lane_cycles += 1
            stats.slots_busy += len(lane.jobs)
            stats.slots_waiting_list += sum(1 for job in lane.jobs if job.beats_in == 0)

    def step(self):
        cycle = self.cycle
        granted = self.arbitrate(cycle)
        if self.measuring:
            self.measure(granted)
            self.stats.cycles += 1
        for lane in self.lanes:
            base = lane.index * PORTS_PER_LANE
            for port in range(PORTS_PER_LANE):
                held = lane.ports[port] is not None and base + port not in granted
                lane.waiting[port] = lane.waiting[port] + 1 if held else 0
        picks = [None if self.rule.queue else self.pick(lane) for lane in self.lanes]

        # Ports load from the state registered at the start of the cycle, then hits cancel.
        for lane, picked in zip(self.lanes, picks):
            base = lane.index * PORTS_PER_LANE
            flags = [base + port in granted for port in range(PORTS_PER_LANE)]
            if self.rule.queue:
                self.load_queued(lane, flags)
            else:
                self.load(lane, flags, picked)
        self.collect(cycle)

        for lane in self.lanes:
            self.decode(lane, cycle)
        self.ingress(cycle)
        self.dispatch(cycle)
        self.retire()
        self.probe_history.append(self.probes)
        self.cycle += 1

    def busy(self):
        return (self.scan_word < BITMAP_WORDS or self.scan_queue or self.sending is not None
                or self.router_queue or self.result_queue or any(lane.jobs for lane in self.lanes)
                or any(flight for start, flight in self.in_flight.items() if start >= self.cycle))

    def run(self, limit=10_000_000):
        while self.busy():
            self.step()
            if self.cycle >= limit:
                raise RuntimeError(f"pass did not end within {limit} cycles")
        return self


# WORKLOADS

RANGE_BASE = 0x0003_4000


def random_visited(rng, unvisited):
    visited = [WORD_MASK] * BITMAP_WORDS
    for offset in rng.sample(range(RANGE_SIZE), unvisited):
        visited[offset >> 6] &= ~(1 << (offset & 63)) & WORD_MASK
    return visited


def random_frontier(rng, probability):
    return frontier_from_ids(source for source in range(SOURCE_COUNT) if rng.random() < probability)


def random_neighbors(rng, count, banks=None):
    if banks is None:
        return sorted(rng.sample(range(SOURCE_COUNT), count))
    sources = set()
    while len(sources) < count:
        bank = rng.choice(banks)
        sources.add((rng.randrange(1 << 8) << 10) | (bank << 6) | rng.randrange(64))
    return sorted(sources)


def throughput_workload(seed, peak=False):
    """The specification's throughput workload, or its peak case."""
    rng = random.Random(seed)
    visited = random_visited(rng, RANGE_SIZE // 4)
    frontier = random_frontier(rng, 1 / 256)
    cache = {}

    # The peak case draws a list when its request names the lane.
    def list_source(offset, lane):
        key = (offset, lane if peak else None)
        if key not in cache:
            banks = [(4 * lane + bank) % BANK_COUNT for bank in range(4)] if peak else None
            cache[key] = list_from_neighbors(random_neighbors(rng, rng.randint(32, 96), banks))
        return cache[key]

    return visited, frontier, list_source


def run_throughput(lanes, seed, rule, peak=False):
    visited, frontier, list_source = throughput_workload(seed, peak)
    engine = ProbeEngine(RANGE_BASE, visited, frontier, list_source, lanes, rule)
    total = RANGE_SIZE - sum(bin(word).count("1") for word in visited)

    # Steady state runs from 10% of the list requests to the last one, after which the lanes drain.
    first = (total + 9) // 10
    while engine.requests < first:
        engine.step()
    engine.measuring = True
    while engine.requests < total:
        engine.step()
    engine.measuring = False
    engine.run()

    start = engine.request_cycles[first - 1]
    end = engine.request_cycles[-1]
    probes = engine.probe_history[end] - engine.probe_history[start]
    return engine, start, end, probes


def print_throughput(lanes, seed, rule, peak):
    engine, start, end, probes = run_throughput(lanes, seed, rule, peak)
    cycles = end - start
    stats = engine.stats
    beats = sum(job.decoded.beat_count for job in engine.jobs_seen)
    name = "peak case" if peak else "workload"
    print(f"{name}: lanes {lanes}, seed {seed}, pick: {rule.describe()}")
    print(f"pass: {engine.requests} list requests, {len(engine.results)} results, "
          f"{engine.probes} probes and {beats} list beats in {engine.cycle} cycles")
    print(f"steady state: cycles {start} to {end}, {probes} probes")
    print(f"probes_per_cycle {probes / cycles:.3f}")
    print(f"probes_per_kcycle {1000 * probes // cycles}")
    print(f"probes_per_lane {probes / cycles / lanes:.3f}")
    print(f"peak_probes {engine.peak}")

    ports = stats.port_cycles
    decoder = stats.decoder_cycles
    lane_cycles = stats.lane_cycles
    print("steady state, share of port cycles:")
    print(f"  granted {stats.granted / ports:.1%}, waiting on a bank {stats.conflict / ports:.1%}, "
          f"empty with a blocked window {stats.empty_blocked / ports:.1%}, empty with an empty window {stats.empty_starved / ports:.1%}")
    print("steady state, share of decoder cycles:")
    print(f"  decoding {stats.decoder_busy / decoder:.1%}, window full {stats.decoder_window_full / decoder:.1%}, "
          f"waiting for data {stats.decoder_no_data / decoder:.1%}, no list {stats.decoder_no_list / decoder:.1%}")
    print("steady state, per lane:")
    print(f"  window entries {stats.window_sum / lane_cycles:.2f}, busy slots {stats.slots_busy / lane_cycles:.2f}, "
          f"slots waiting for a list {stats.slots_waiting_list / lane_cycles:.2f}")
    print(f"stream: {stats.stream_beats / stats.cycles:.3f} beats per cycle, "
          f"bound {engine.probes / beats:.2f} probes per cycle when every cycle carries a beat")
    print(f"longest wait of a probe on its port: {stats.longest_wait} cycles")
    return engine


# SELF TEST

class Checker:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, condition, message):
        self.checks += 1
        if not condition:
            self.failures += 1
            print(f"FAIL {message}")

    def expect_none(self, failures, message):
        self.checks += 1
        if failures:
            self.failures += 1
            print(f"FAIL {message}")
            for failure in failures[:10]:
                print(f"  {failure}")


def malformed(rng, neighbors, kind):
    """A list with one fault, as the beats up to list_last."""
    beats = split_beats(encode_list(neighbors))
    if kind == "count_high":
        data = bytearray(b"".join(beats))
        data[0:2] = (len(neighbors) + 40).to_bytes(2, "little")
        return split_beats(bytes(data))
    if kind == "count_low":
        return beats + [bytes(BEAT_BYTES)]
    if kind == "id":
        high = sorted(neighbors[:-1] + [SOURCE_COUNT + rng.randrange(1000)])
        return split_beats(encode_list(high))
    raise ValueError(kind)


def selftest_coding(check, rng, bad):
    # hand-coded list
    neighbors = [5, 300, 70000, 70001, SOURCE_COUNT - 1]
    expected = bytes.fromhex("05000000" "24" "05" "2701" "441001" "01" "02" "8eee02")
    stream = encode_list(neighbors)
    if bad:
        stream = stream[:4] + bytes([stream[4] ^ 0x04]) + stream[5:]
    check.expect(stream == expected, f"encoding of {neighbors}: {stream.hex()}, expected {expected.hex()}")
    decoded = decode_list(split_beats(stream))
    check.expect(decoded.neighbors == neighbors and decoded.error is None,
                 f"decoding of {expected.hex()}: {decoded.neighbors} {decoded.error}")

    # frontier word layout
    words = frontier_words(frontier_from_ids([0, 63, 64, SOURCE_COUNT - 1]))
    others = words[2:-1]
    check.expect(words[0] == 1 | 1 << 63 and words[1] == 1 and words[-1] == 1 << 63 and not any(others),
                 "frontier word w holds sources 64w to 64w+63")

    # empty list, one beat holding only the count
    decoded = decode_list(split_beats(encode_list([])))
    check.expect(decoded.neighbors == [] and decoded.error is None and decoded.beat_count == 1, "empty list")
    decoded = decode_list(split_beats(encode_list([])) + [bytes(BEAT_BYTES)])
    check.expect(decoded.error == "list_count", "empty list with list_last on beat 1")

    # The encoder never writes four-byte deltas, so they are built by hand.
    decoded = decode_list(split_beats(bytes.fromhex("02000000" "0f" "05000000" "00000400")))
    check.expect(decoded.neighbors == [5] and decoded.error == "list_id", "four-byte delta above 2^18")
    decoded = decode_list(split_beats(bytes.fromhex("02000000" "0f" "05000000" "faff0300")))
    check.expect(decoded.neighbors == [5, SOURCE_COUNT - 1] and decoded.error is None, "four-byte deltas")

    # Absent bytes past the count in the last group are allowed.
    stream = bytes.fromhex("02000000" "f0" "0101")
    decoded = decode_list(split_beats(stream))
    check.expect(decoded.neighbors == [1, 2] and decoded.error is None, "partial last group")

    # random round trips
    for trial in range(400):
        count = rng.choice([0, 1, 2, 3, 4, 5, 7, 8, 9, 31, 32, 33, rng.randint(1, 600)])
        neighbors = sorted(rng.sample(range(SOURCE_COUNT), count))
        if trial % 5 == 0 and count:
            neighbors = sorted(rng.sample(range(rng.randint(count, count + 300)), count))
        beats = split_beats(encode_list(neighbors))
        decoded = decode_list(beats)
        check.expect(decoded.neighbors == neighbors and decoded.error is None,
                     f"round trip of {count} neighbors, trial {trial}")
        check.expect(sum(len(group) for _, group in decoded.steps) == count, f"decoder steps, trial {trial}")

    # longest list
    neighbors = sorted(rng.sample(range(SOURCE_COUNT), 0xFFFF))
    check.expect(decode_list(split_beats(encode_list(neighbors))).neighbors == neighbors, "65,535 neighbors")

    # malformed lists
    for kind, error in (("count_high", "list_count"), ("count_low", "list_count"), ("id", "list_id")):
        for trial in range(50):
            neighbors = sorted(rng.sample(range(SOURCE_COUNT), rng.randint(1, 120)))
            decoded = decode_list(malformed(rng, neighbors, kind))
            check.expect(decoded.error == error, f"{kind} list, trial {trial}: {decoded.error}")
            # Zero padding read as deltas repeats the last neighbor.
            ahead = decoded.neighbors[:len(neighbors)]
            check.expect(ahead == neighbors[:len(ahead)] and set(decoded.neighbors) <= set(neighbors),
                         f"{kind} list, trial {trial}: neighbors ahead of the fault")


def selftest_pass(check, rng, bad, lanes, rule):
    unvisited = 600
    visited = random_visited(rng, unvisited)
    frontier = random_frontier(rng, 1 / 48)
    lists = {}
    kinds = ["good"] * 12 + ["count_high", "count_low", "id"]
    for offset in range(RANGE_SIZE):
        if bit_is_set(visited, offset):
            continue
        neighbors = random_neighbors(rng, rng.choice([0, 1, 3, rng.randint(4, 140)]))
        kind = rng.choice(kinds)
        if kind == "good" or not neighbors:
            lists[offset] = list_from_neighbors(neighbors)
        else:
            lists[offset] = decode_list(malformed(rng, neighbors, kind))

    reference = reference_pass(RANGE_BASE, visited, frontier, lists)
    engine = ProbeEngine(RANGE_BASE, visited, frontier, lambda offset, lane: lists[offset], lanes, rule).run()
    results = list(engine.results)
    if bad and results:
        parent, vertex = results[0]
        results[0] = (parent ^ 1, vertex)
    failures = check_pass(reference, results, engine.visited, engine.next_frontier, engine.errors)
    check.expect_none(failures, f"pass at {lanes} lanes, pick {rule.describe()}, against the reference")
    check.expect(len(reference.must_report) > 50 and reference.errors_required,
                 "pass holds reported vertices and malformed lists")


def selftest(bad):
    rng = random.Random(2024)
    check = Checker()
    selftest_coding(check, rng, bad)
    for lanes in (3, 4, 5):
        selftest_pass(check, rng, bad, lanes, PickRule())
    for rule in (PickRule(8, "others", queue=0), PickRule(8, "occupied", queue=0), PickRule(8, "waiting", queue=0),
                 PickRule(12, "none", False, 0), PickRule(exclude="steered"), PickRule(exclude="others")):
        selftest_pass(check, rng, bad, 4, rule)

    # peak case
    visited, frontier, list_source = throughput_workload(7, peak=True)
    engine = ProbeEngine(RANGE_BASE, visited, frontier, list_source, 4).run()
    check.expect(engine.peak == 16, f"peak case reaches 16 probes in a cycle, got {engine.peak}")

    print(f"{check.checks - check.failures} passed, {check.failures} failed")
    return check.failures == 0


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description="bfs_checker reference model")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--selftest", action="store_true", help="coding and functional checks")
    mode.add_argument("--selftest-bad", action="store_true", help="the same checks on corrupted data, must fail")
    mode.add_argument("--throughput", action="store_true", help="sustained probes per cycle on the workload")
    mode.add_argument("--peak", action="store_true", help="probes per cycle on the peak case")
    parser.add_argument("--lanes", type=int, default=4, choices=range(3, 6))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--window", type=int, default=WINDOW_DEPTH, help="probe window depth")
    parser.add_argument("--queue", type=int, default=PORT_PLACES,
                        help="places per port in the crossbar unit, 0 for candidate registers in the window")
    parser.add_argument("--exclude", choices=("occupied", "waiting", "none", "others", "steered", "owned"), default="owned",
                        help="which ports' banks the pick avoids")
    parser.add_argument("--direct", action="store_true", help="load ports straight from the pick")
    args = parser.parse_args()

    if args.selftest or args.selftest_bad:
        return 0 if selftest(args.selftest_bad) else 1

    if args.direct and args.exclude == "others":
        parser.error("--direct needs --exclude occupied, waiting or none")
    if args.queue == 0 and args.exclude in ("owned", "steered"):
        parser.error(f"--exclude {args.exclude} needs --queue above 0")
    if args.queue > 0 and args.exclude in ("occupied", "waiting", "none"):
        parser.error(f"--exclude {args.exclude} needs --queue 0")
    rule = PickRule(args.window, args.exclude, not args.direct, args.queue)
    print_throughput(args.lanes, args.seed, rule, args.peak)
    return 0


if __name__ == "__main__":
    sys.exit(main())
