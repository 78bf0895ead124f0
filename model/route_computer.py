#!/usr/bin/env python3
"""Reference model of the route computer, as seen at its ports."""

import argparse
import re
import sys
from collections import deque, namedtuple
from pathlib import Path

CANDIDATES = 16
ROUTERS = 512
PORTS = 32
QUEUE_DEPTH = 8
UPDATE_DELAY = 32
LATENCY = 10

OP_ROUTE = 0
OP_PATH_WRITE = 1
OP_CONGESTION_WRITE = 2
OP_REGISTER_WRITE = 3

REG_HEALTH_BASE = 0x000
REG_LOAD_BASE = 0x020
REG_PORT_WEIGHT = 0x040
REG_PATH_WEIGHT = 0x041
REG_BIAS = 0x042
REG_OWN_ROUTER = 0x043
REG_TOPOLOGY = 0x044

PACKAGE_FILE = Path(__file__).resolve().parent.parent / "rtl" / "rc_pkg.sv"

Response = namedtuple("Response", "none index router port hops cost")


class Undefined:
    """Response of a route that reads an unwritten table entry."""

    def __repr__(self):
        return "UNDEFINED"


UNDEFINED = Undefined()


def read_lanes(package=PACKAGE_FILE):
    text = Path(package).read_text()
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError(f"no 'localparam int LANES = N;' in {package}")
    lanes = int(match.group(1))
    if not 12 <= lanes <= CANDIDATES:
        raise RuntimeError(f"LANES = {lanes} in {package} is outside 12 to {CANDIDATES}")
    return lanes


# arithmetic

def congestion_update(old, sample):
    difference = (sample - old) & 0x1FF
    if difference & 0x100:
        difference -= 0x200
    return (old + (difference >> 3)) & 0xFF


def coordinates(router, width):
    width = min(width, 9)
    return router >> width, router & ((1 << width) - 1)


def distance(first, second, width):
    first_y, first_x = coordinates(first, width)
    second_y, second_x = coordinates(second, width)
    return int(first_y != second_y) + int(first_x != second_x)


def hyperx_path(own, router, dest, width):
    """Hop count and non-minimal flag of a HyperX candidate."""
    raw_sum = distance(own, router, width) + distance(router, dest, width)
    return max(raw_sum, 1), raw_sum > distance(own, dest, width)


def path_cost(load, congestion, port_weight, path_weight, hops, non_minimal, bias):
    weighted_sum = load * port_weight + congestion * path_weight
    assert weighted_sum < 1 << 15
    raw = weighted_sum * hops + (bias if non_minimal else 0)
    assert raw < 1 << 18
    return min(raw, 0xFFFF)


def split_path_entry(entry):
    return entry >> 7, (entry >> 2) & 0x1F, entry & 0x3


def make_path_entry(router, port, hops):
    assert 0 <= router < ROUTERS and 0 <= port < PORTS and 1 <= hops <= 4
    return (router << 7) | (port << 2) | (hops - 1)


# registers

class Registers:
    def __init__(self):
        self.health = [0xFFFF] * (ROUTERS // 16)
        self.load = [0] * PORTS
        self.port_weight = 0x10
        self.path_weight = 0x10
        self.bias = 0
        self.own = 0
        self.topology = 0

    def copy(self):
        other = Registers.__new__(Registers)
        other.__dict__ = dict(self.__dict__)
        other.health = list(self.health)
        other.load = list(self.load)
        return other

    def write(self, address, value):
        if REG_HEALTH_BASE <= address < REG_HEALTH_BASE + ROUTERS // 16:
            self.health[address - REG_HEALTH_BASE] = value & 0xFFFF
        elif REG_LOAD_BASE <= address < REG_LOAD_BASE + PORTS:
            self.load[address - REG_LOAD_BASE] = value & 0xFF
        elif address == REG_PORT_WEIGHT:
            self.port_weight = value & 0x3F
        elif address == REG_PATH_WEIGHT:
            self.path_weight = value & 0x3F
        elif address == REG_BIAS:
            self.bias = value & 0xFFFF
        elif address == REG_OWN_ROUTER:
            self.own = value & 0x1FF
        elif address == REG_TOPOLOGY:
            self.topology = value & 0x1F

    def healthy(self, router):
        return (self.health[router >> 4] >> (router & 0xF)) & 1 == 1

    @property
    def hyperx(self):
        return (self.topology >> 4) & 1 == 1

    @property
    def x_width(self):
        return self.topology & 0xF


def evaluate_candidate(registers, index, entry, congestion, dest, flow_hash, lanes):
    """Key and response of one candidate."""
    router, port, hops_minus_one = split_path_entry(entry)
    if registers.hyperx:
        hops, non_minimal = hyperx_path(registers.own, router, dest, registers.x_width)
    else:
        hops, non_minimal = hops_minus_one + 1, router != dest
    cost = path_cost(registers.load[port], congestion, registers.port_weight,
                     registers.path_weight, hops, non_minimal, registers.bias)
    unhealthy = not registers.healthy(router)
    key = (int(unhealthy), cost, (index - flow_hash) % lanes)
    return key, Response(int(unhealthy), index, router, port, hops, cost)


def possible_minima(options):
    """Winners of the key minimum when each lane picks any one of its options.

    Keys of different lanes never tie, because the rotated index differs,
    so an option can win exactly when every other lane has a larger option.
    """
    largest = [max(key for key, _ in lane) for lane in options]
    winners = set()
    for lane, lane_options in enumerate(options):
        for key, response in lane_options:
            if all(largest[other] > key for other in range(len(options)) if other != lane):
                winners.add(response._replace(none=key[0]))
    return winners


def choose(registers, dest, flow_hash, entries, congestions, lanes):
    """Response of a route with known table contents."""
    options = [[evaluate_candidate(registers, index, entries[index], congestions[index],
                                   dest, flow_hash, lanes)] for index in range(lanes)]
    (winner,) = possible_minima(options)
    return winner


# table state

class Sample:
    def __init__(self, sequence, cycle, dest, index, value, kept):
        self.sequence = sequence
        self.cycle = cycle
        self.dest = dest
        self.index = index
        self.value = value
        self.kept = kept


class CongestionEntry:
    def __init__(self, base):
        self.base = frozenset(base)
        self.writes = []
        self.samples = []


def apply_samples(values, samples):
    for sample in samples:
        updated = {None if value is None else congestion_update(value, sample.value)
                   for value in values}
        values = updated if sample.kept else set(values) | updated
    return set(values)


def entry_values(entry, write_count, samples, window_ends):
    """Values an entry may hold after its first write_count writes and these samples.

    A sample taken after write_cycle - D may come before or after the last
    write, until r - 10 of the first route accepted after the write (its
    window end). Any suffix of the samples in that span may follow the write.
    """
    if write_count == 0:
        return apply_samples(entry.base, samples)
    write_sequence, write_cycle, write_value = entry.writes[write_count - 1]
    window_end = window_ends.get(write_sequence)
    first = sum(1 for sample in samples if sample.cycle <= write_cycle - UPDATE_DELAY)
    if window_end is None:
        last = len(samples)
    else:
        last = sum(1 for sample in samples if sample.cycle < window_end)
    values = set()
    for split in range(first, last + 1):
        values |= apply_samples({write_value}, samples[split:])
    return values


class Route:
    def __init__(self, sequence, cycle, dest, flow_hash, registers, lanes):
        self.sequence = sequence
        self.cycle = cycle
        self.dest = dest
        self.flow_hash = flow_hash
        self.registers = registers
        self.lanes = lanes
        self.paths = []
        self.write_counts = []
        self.epoch = None


class RouteComputer:
    def __init__(self, lanes=None):
        self.lanes = read_lanes() if lanes is None else lanes
        self.registers = Registers()
        self.paths = {}
        self.congestion = {}
        self.samples = []
        self.sequence = 0
        self.last_request_cycle = None
        self.table_writes = []
        self.write_window_ends = {}
        self.epoch = 0

    # request port

    def request(self, op, dest, index, data, cycle=None):
        if not (0 <= op < 4 and 0 <= dest < ROUTERS and 0 <= index < 16 and 0 <= data < 1 << 16):
            raise ValueError(f"request field out of range: {op} {dest} {index} {data}")
        if cycle is None:
            cycle = 0 if self.last_request_cycle is None else self.last_request_cycle + 1
        if self.last_request_cycle is not None and cycle <= self.last_request_cycle:
            raise ValueError(f"request at cycle {cycle} after one at {self.last_request_cycle}")
        self.last_request_cycle = cycle
        self.sequence += 1
        if op == OP_ROUTE:
            return self._route(dest, index, cycle)
        if op == OP_PATH_WRITE:
            self.paths.setdefault((dest, index), [frozenset({None})]).append(frozenset({data}))
            self.table_writes.append(("path", dest, index))
        elif op == OP_CONGESTION_WRITE:
            entry = self._congestion_entry(dest, index)
            entry.writes.append((self.sequence, cycle, data & 0xFF))
            self.table_writes.append(("congestion", dest, index))
        else:
            self.registers.write(dest, data)
        return None

    def route(self, dest, flow_hash, cycle=None, data=0):
        return self.request(OP_ROUTE, dest, flow_hash, data, cycle)

    def write_path(self, dest, index, router, port, hops, cycle=None):
        return self.request(OP_PATH_WRITE, dest, index, make_path_entry(router, port, hops), cycle)

    def write_congestion(self, dest, index, value, cycle=None):
        return self.request(OP_CONGESTION_WRITE, dest, index, value, cycle)

    def write_register(self, address, value, cycle=None):
        return self.request(OP_REGISTER_WRITE, address, 0, value, cycle)

    def _congestion_entry(self, dest, index):
        key = (dest, index)
        if key not in self.congestion:
            self.congestion[key] = CongestionEntry({None})
        return self.congestion[key]

    def _route(self, dest, flow_hash, cycle):
        route = Route(self.sequence, cycle, dest, flow_hash, self.registers.copy(), self.lanes)
        route.epoch = self.epoch
        for index in range(self.lanes):
            route.paths.append(self.paths.get((dest, index), [frozenset({None})])[-1])
            entry = self.congestion.get((dest, index))
            route.write_counts.append(0 if entry is None else len(entry.writes))
        return route

    # feedback port

    def feedback(self, dest, index, value, cycle, may_ignore=False):
        """Takes one sample; returns False when it may be dropped."""
        if not (0 <= dest < ROUTERS and 0 <= index < 16 and 0 <= value < 256):
            raise ValueError(f"feedback field out of range: {dest} {index} {value}")
        if self.samples and cycle <= self.samples[-1].cycle:
            raise ValueError(f"sample at cycle {cycle} after one at {self.samples[-1].cycle}")

        # Any earlier sample of the last UPDATE_DELAY - 1 cycles may still be
        # waiting, so only a sample with fewer than QUEUE_DEPTH of those is
        # certain to be kept.
        waiting = 0
        for earlier in reversed(self.samples):
            if earlier.cycle <= cycle - UPDATE_DELAY:
                break
            waiting += 1
        kept = waiting < QUEUE_DEPTH and not may_ignore

        sample = Sample(len(self.samples), cycle, dest, index, value, kept)
        self.samples.append(sample)
        self._congestion_entry(dest, index).samples.append(sample)
        return kept

    # results

    def cut_range(self, route, present_cycle):
        """Lowest and highest number of samples, in arrival order, that the route may see."""
        if present_cycle < route.cycle + LATENCY:
            raise ValueError(f"response presented in cycle {present_cycle}, before "
                             f"cycle {route.cycle + LATENCY}")
        lowest = sum(1 for sample in self.samples if sample.cycle <= route.cycle - UPDATE_DELAY)
        highest = sum(1 for sample in self.samples if sample.cycle < present_cycle - LATENCY)
        return lowest, highest

    def responses_at_cut(self, route, cut):
        """Every response of the route when it sees the first cut samples."""
        if route.epoch != self.epoch:
            raise ValueError("route was discarded by a reset")
        options = []
        for index in range(route.lanes):
            entry = self.congestion.get((route.dest, index), CongestionEntry({None}))
            samples = [sample for sample in entry.samples if sample.sequence < cut]
            congestion_values = entry_values(entry, route.write_counts[index], samples,
                                             self.write_window_ends)
            if None in route.paths[index] or None in congestion_values:
                return {UNDEFINED}
            lane = []
            for path_entry in route.paths[index]:
                for congestion in congestion_values:
                    lane.append(evaluate_candidate(route.registers, index, path_entry, congestion,
                                                   route.dest, route.flow_hash, route.lanes))
            options.append(lane)
        return possible_minima(options)

    def possible_responses(self, route, present_cycle=None):
        """Every response of the route for each cut in its visibility window."""
        if present_cycle is None:
            present_cycle = route.cycle + LATENCY
        lowest, highest = self.cut_range(route, present_cycle)
        for entry in self.congestion.values():
            for write_sequence, _, _ in entry.writes:
                if write_sequence < route.sequence and write_sequence not in self.write_window_ends:
                    self.write_window_ends[write_sequence] = present_cycle - LATENCY
        cuts = {lowest}
        for sample in self.samples[lowest:highest]:
            if sample.dest == route.dest and sample.index < route.lanes:
                cuts.add(sample.sequence + 1)
        responses = set()
        for cut in sorted(cuts):
            responses |= self.responses_at_cut(route, cut)
        return responses

    def response(self, route, present_cycle=None):
        """The one response of a route whose outcome is fixed."""
        responses = self.possible_responses(route, present_cycle)
        if len(responses) != 1:
            raise ValueError(f"route to {route.dest} has {len(responses)} possible responses")
        (response,) = responses
        return response

    # reset

    def reset(self, cycle, uncertain_writes=0):
        """Reset with core_rst_n falling in cycle; the last uncertain_writes
        table writes may each have been made or not, in request order."""
        uncertain = self.table_writes[len(self.table_writes) - uncertain_writes:] \
            if uncertain_writes else []
        lowest = sum(1 for sample in self.samples if sample.cycle < cycle - UPDATE_DELAY)

        skipped_counts = {}
        for kind, dest, index in uncertain:
            skipped_counts[(kind, dest, index)] = skipped_counts.get((kind, dest, index), 0) + 1

        # path entries
        for (dest, index), history in self.paths.items():
            skipped = skipped_counts.get(("path", dest, index), 0)
            self.paths[(dest, index)] = [frozenset().union(*history[len(history) - 1 - skipped:])]

        # congestion entries
        for key, entry in self.congestion.items():
            pending = [sample for sample in entry.samples if sample.sequence >= lowest]
            settled = [sample for sample in entry.samples if sample.sequence < lowest]
            skipped = skipped_counts.get(("congestion",) + key, 0)
            values = set()
            for write_count in range(len(entry.writes) - skipped, len(entry.writes) + 1):
                for taken in range(len(pending) + 1):
                    values |= entry_values(entry, write_count, settled + pending[:taken],
                                           self.write_window_ends)
            self.congestion[key] = CongestionEntry(values)

        self.registers = Registers()
        self.table_writes = []
        self.epoch += 1


# directed case files

KIND_END = 0
KIND_REQUEST = 1
KIND_RESPONSE = 2


def encode_request(op, dest, index, data):
    return (KIND_REQUEST << 60) | (op << 29) | (dest << 20) | (index << 16) | data


def encode_response(response):
    return ((KIND_RESPONSE << 60) | (response.none << 37) | (response.index << 33)
            | (response.router << 24) | (response.port << 19) | (response.hops << 16)
            | response.cost)


def decode_request(word):
    return (word >> 29) & 0x3, (word >> 20) & 0x1FF, (word >> 16) & 0xF, word & 0xFFFF


def read_case_words(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//", 1)[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def check_cases(path, lanes=None):
    """Replays a directed case file; returns the mismatches found."""
    model = RouteComputer(lanes)
    expected = []
    errors = []
    ended = False
    for number, word in enumerate(read_case_words(path)):
        kind = word >> 60
        if ended:
            errors.append(f"word {number}: after the end word")
        elif kind == KIND_REQUEST:
            route = model.request(*decode_request(word))
            if route is not None:
                expected.append((number, model.response(route)))
        elif kind == KIND_RESPONSE:
            if not expected:
                errors.append(f"word {number}: response with no route before it")
                continue
            route_number, response = expected.pop(0)
            if encode_response(response) != word:
                errors.append(f"word {number}: expected {word:016x}, model gives "
                              f"{encode_response(response):016x} for word {route_number}")
        elif kind == KIND_END:
            ended = True
        else:
            errors.append(f"word {number}: unknown kind {kind}")
    if not ended:
        errors.append("no end word")
    if expected:
        errors.append(f"{len(expected)} routes without an expected response")
    return errors


# testbench transaction logs

# Fields after "txn CYCLE KIND" on each kind of line, all decimal
TRANSACTION_FIELDS = {
    "request": ("op", "dest", "index", "data"),
    "sample": ("dest", "index", "value"),
    "response": ("presented", "none", "index", "router", "port", "hops", "cost"),
    "reset": ("recent_writes",),
    "ready": (),
    "end": ("requests", "samples", "responses", "resets"),
}

Transaction = namedtuple("Transaction", "line cycle kind fields")


def parse_transactions(lines):
    """Transactions of a testbench log written with +transactions.

    Every non-empty line is "txn CYCLE KIND FIELDS", in cycle order. A request
    or sample line is written at the edge that takes it, a response line at the
    edge that takes the response, with the cycle in which it was first
    presented. "reset" is the first edge with core_rst_n low, with the number
    of last table writes that the testbench takes as possibly cut by it.
    "ready" is the first edge of req_ready after a reset, and "end" closes the
    log with its counts.
    """
    transactions = []
    for number, text in enumerate(lines, 1):
        words = text.split()
        if not words:
            continue
        if len(words) < 3 or words[0] != "txn" or words[2] not in TRANSACTION_FIELDS:
            raise ValueError(f"line {number}: not a transaction: {text.strip()!r}")
        names = TRANSACTION_FIELDS[words[2]]
        if len(words) != 3 + len(names) or not all(word.isdigit() for word in words[3:] + [words[1]]):
            raise ValueError(f"line {number}: expected txn CYCLE {words[2]} {' '.join(names).upper()}: "
                             f"{text.strip()!r}")
        fields = dict(zip(names, (int(word) for word in words[3:])))
        transaction = Transaction(number, int(words[1]), words[2], fields)
        if transactions and transaction.cycle < transactions[-1].cycle:
            raise ValueError(f"line {number}: cycle {transaction.cycle} after {transactions[-1].cycle}")
        if transactions and transactions[-1].kind == "end":
            raise ValueError(f"line {number}: after the end line")
        transactions.append(transaction)
    if not transactions:
        raise ValueError("no transactions")
    if transactions[-1].kind != "end":
        raise ValueError(f"no end line after line {transactions[-1].line} (truncated log?)")
    return transactions


class ReplayResult:
    def __init__(self):
        self.errors = []
        self.counts = {"request": 0, "sample": 0, "response": 0, "reset": 0}
        self.exact = 0
        self.free = 0
        self.undefined = 0


def replay(transactions, lanes=None):
    """Drives the model with a transaction log and compares every response.

    A response is exact when the model allows one value only. Where the
    specification leaves the outcome free (samples inside the route's window,
    a sample and a congestion write close together, a table write cut by a
    reset), the observed response must be one of the model's possible ones,
    and it is counted as free. A route that reads an unwritten entry has an
    undefined response and is counted apart.
    """
    model = RouteComputer(lanes)
    result = ReplayResult()
    outstanding = deque()
    table_writes = []
    last_answered = 0

    # Samples may be ignored from power-on or a reset until req_ready first rises
    closed = True

    for transaction in transactions:
        fields = transaction.fields
        where = f"line {transaction.line}, cycle {transaction.cycle}"
        if transaction.kind in result.counts:
            result.counts[transaction.kind] += 1
        try:
            if transaction.kind == "request":
                route = model.request(fields["op"], fields["dest"], fields["index"], fields["data"],
                                      transaction.cycle)
                if route is not None:
                    outstanding.append(route)
                elif fields["op"] in (OP_PATH_WRITE, OP_CONGESTION_WRITE):
                    table_writes.append(model.sequence)
            elif transaction.kind == "sample":
                model.feedback(fields["dest"], fields["index"], fields["value"], transaction.cycle,
                               may_ignore=closed)
            elif transaction.kind == "response":
                observed = Response(fields["none"], fields["index"], fields["router"], fields["port"],
                                    fields["hops"], fields["cost"])
                if not outstanding:
                    result.errors.append(f"{where}: response {observed} with no route outstanding")
                    continue
                route = outstanding.popleft()
                last_answered = route.sequence
                possible = model.possible_responses(route, fields["presented"])
                if UNDEFINED in possible:
                    result.undefined += 1
                elif observed not in possible:
                    shown = ", ".join(str(response) for response in sorted(possible))
                    result.errors.append(f"{where}: route to {route.dest} hash {route.flow_hash} "
                                         f"accepted in cycle {route.cycle}: got {observed}, "
                                         f"model allows {shown}")
                elif len(possible) == 1:
                    result.exact += 1
                else:
                    result.free += 1
            elif transaction.kind == "reset":
                # A table write is surely made once a route accepted after it is answered. The
                # specification gives no time in which a write is surely made, so writes older
                # than the testbench's settling time (its recent_writes) count as made too.
                uncertain = sum(1 for sequence in table_writes if sequence > last_answered)
                model.reset(transaction.cycle, min(uncertain, fields["recent_writes"]))
                outstanding.clear()
                table_writes = []
                closed = True
            elif transaction.kind == "ready":
                closed = False
            else:
                seen = (result.counts["request"], result.counts["sample"], result.counts["response"],
                        result.counts["reset"])
                stated = (fields["requests"], fields["samples"], fields["responses"], fields["resets"])
                if seen != stated:
                    result.errors.append(f"{where}: end line counts {stated}, log holds {seen}")
                if outstanding:
                    result.errors.append(f"{where}: {len(outstanding)} routes without a response")
        except ValueError as error:
            result.errors.append(f"{where}: {error}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="replay a directed case file against the model")
    check.add_argument("file")
    replay_command = commands.add_parser("replay", help="replay a testbench transaction log against the model")
    replay_command.add_argument("file")
    route = commands.add_parser("route", help="print the response of one route on reset registers")
    route.add_argument("dest", type=lambda text: int(text, 0))
    route.add_argument("flow_hash", type=lambda text: int(text, 0))
    route.add_argument("entries", nargs="+",
                       help="one ROUTER:PORT:HOPS:CONGESTION a candidate, in index order")
    parser.add_argument("--lanes", type=int, help="override LANES from the RTL package")
    arguments = parser.parse_args()

    if arguments.command == "check":
        errors = check_cases(arguments.file, arguments.lanes)
        for error in errors:
            print(error)
        words = len(read_case_words(arguments.file))
        print(f"{arguments.file}: {words} words, {len(errors)} mismatches")
        return 1 if errors else 0

    if arguments.command == "replay":
        try:
            transactions = parse_transactions(Path(arguments.file).read_text().splitlines())
        except (OSError, ValueError) as error:
            print(f"{arguments.file}: {error}")
            return 1
        result = replay(transactions, arguments.lanes)
        for error in result.errors[:20]:
            print(error)
        compared = result.counts["response"] - result.undefined
        print(f"{arguments.file}: {result.counts['request']} requests, {result.counts['sample']} samples, "
              f"{result.counts['reset']} resets, {compared} responses compared "
              f"({result.exact} exactly determined, {result.free} in a free window), "
              f"{result.undefined} undefined and not compared, {len(result.errors)} mismatches")
        if compared == 0:
            print(f"{arguments.file}: no response was compared")
            return 1
        return 1 if result.errors else 0

    model = RouteComputer(arguments.lanes)
    fields = [[int(field, 0) for field in text.split(":")] for text in arguments.entries]
    if len(fields) < model.lanes:
        parser.error(f"{model.lanes} candidates needed")
    for index, (router, port, hops, congestion) in enumerate(fields):
        model.write_path(arguments.dest, index, router, port, hops)
        model.write_congestion(arguments.dest, index, congestion)
    print(model.response(model.route(arguments.dest, arguments.flow_hash)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
