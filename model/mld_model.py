"""Reference model of Humboldt-MLD: address decode, partitions and top."""

import copy
from dataclasses import dataclass, field

# error causes
LD_RANGE = 1
LD_DISABLED = 2
LD_RESET = 3
NO_CREDIT = 4
DECODE_MISS = 5
WAY = 6
BOUNDS = 7
KILLED = 8

# WAYS code: (number of ways, k, divide by 3)
WAYS_CODES = {
    0: (1, 0, False),
    1: (2, 1, False),
    2: (4, 2, False),
    3: (8, 3, False),
    4: (16, 4, False),
    8: (3, 0, True),
    9: (6, 1, True),
    10: (12, 2, True),
}

UNIT = 1 << 28
DPA_LIMIT = 1 << 43


@dataclass
class DecoderConfig:
    enable: bool = False
    base: int = 0
    size: int = 0
    skip: int = 0
    ways: int = 0
    gran: int = 0
    position: int = 0


@dataclass
class LdConfig:
    enable: bool = False
    credit_limit: int = 0
    part_base: int = 0
    part_size: int = 0
    decoders: list[DecoderConfig] = field(
        default_factory=lambda: [DecoderConfig(), DecoderConfig()])


def number_of_ways(code):
    return WAYS_CODES[code][0] if code in WAYS_CODES else 1


def decoder_matches(decoder, hpa):
    if not decoder.enable or decoder.ways not in WAYS_CODES or decoder.gran > 6:
        return False
    return decoder.base * UNIT <= hpa < (decoder.base + decoder.size) * UNIT


def select_decoder(cfg, hpa):
    for index in (0, 1):
        if decoder_matches(cfg.decoders[index], hpa):
            return index
    return None


def decoder_start(cfg, index):
    """First 256 MB unit of a decoder in the LD's address space."""
    first = cfg.decoders[0]
    if index == 0:
        return first.skip
    return first.skip + first.size // number_of_ways(first.ways) + cfg.decoders[1].skip


def ld_address(cfg, hpa):
    """Return (cause, LD address) before the bounds check; cause 0, 5 or 6."""
    index = select_decoder(cfg, hpa)
    if index is None:
        return DECODE_MISS, 0
    decoder = cfg.decoders[index]

    # interleave strip
    ways, k, by_three = WAYS_CODES[decoder.ways]
    g = 8 + decoder.gran
    offset = hpa - decoder.base * UNIT
    chunk = offset >> g
    if by_three:
        way = chunk % (1 << k) + (1 << k) * ((chunk >> k) % 3)
        q = (chunk >> k) // 3
    else:
        way = chunk % (1 << k)
        q = chunk >> k
    if way != decoder.position:
        return WAY, 0
    return 0, decoder_start(cfg, index) * UNIT + q * (1 << g) + offset % (1 << g)


def decode(cfg, hpa):
    """Return (cause, dpa, channel) for one request; cause 0 passes."""
    cause, address = ld_address(cfg, hpa)
    if cause:
        return cause, 0, 0
    if address >= cfg.part_size * UNIT:
        return BOUNDS, 0, 0
    dpa = cfg.part_base * UNIT + address
    if dpa >= DPA_LIMIT:
        return BOUNDS, 0, 0
    return 0, dpa, (dpa >> 8) & 3


# Block model
#
# The block model is not cycle accurate. It reads a trace of what the testbench
# drove and saw (one event a line, in cycle order) and checks the outputs against
# the outcomes that the interface allows for every accepted header. Where a
# configuration write, an LD reset or a core reset lands close to a request, the
# model allows each outcome that the timing could give, and requires exactly one.

NUM_PORTS = 8
NUM_CHANNELS = 4
SLOTS = 64
FAB_CREDITS = 16

# latency bounds in core_clk cycles
# A header held at I0 by a credit stall for longer than PIPELINE cycles can meet
# a configuration write or LD reset later than the model allows, so tests keep
# such changes clear of credit stalls of the same LD.
PIPELINE = 8
LD_INPUT_DELAY = 4
KILL_DELAY = 8
SKID = 2
RESET_FLUSH = 4
NEVER = -(1 << 62)

# trace events: whether each argument is hexadecimal
TRACE_FIELDS = {
    "hdr": [False, True],
    "beat": [False, True],
    "cfg": [False, False, True, True, False],
    "status": [False, False, True, False],
    "ldreset": [False, False, False],
    "fab": [False, False, False, True, True],
    "credit": [False],
    "err": [False, True, False, False],
    "core_reset": [False],
}

REGISTER_FIELDS = {
    0x08: [("part_base", 0, 15)],
    0x0C: [("part_size", 0, 16)],
    0x10: [("base", 0, 24)],
    0x14: [("size", 0, 24)],
    0x18: [("skip", 0, 15)],
    0x1C: [("ways", 0, 4), ("gran", 4, 3), ("position", 8, 4), ("enable", 16, 1)],
}


@dataclass
class HostHeader:
    addr: int = 0
    tag: int = 0
    ld: int = 0
    opcode: int = 0
    write: int = 0
    meta_field: int = 0
    meta_value: int = 0

    @classmethod
    def unpack(cls, value):
        return cls(value >> 29, value >> 13 & 0xFFFF, value >> 9 & 0xF, value >> 5 & 0xF,
                   value >> 4 & 1, value >> 2 & 3, value & 3)

    def pack(self):
        return (self.addr << 29 | self.tag << 13 | self.ld << 9 | self.opcode << 5
                | self.write << 4 | self.meta_field << 2 | self.meta_value)

    def fabric(self, dpa):
        """fab_req_hdr for this request at a DPA."""
        return (dpa >> 10) << 31 | (dpa >> 6 & 3) << 29 | self.pack() & ((1 << 29) - 1)


@dataclass
class Request:
    host: int
    cycle: int
    header: HostHeader
    beats: list = field(default_factory=list)
    outcomes: set = field(default_factory=set)
    deadline: int = None
    kill_from: int = -NEVER
    cleared: int = None
    seen: list = field(default_factory=list)

    def fabric_headers(self, channel):
        return {o[2] for o in self.outcomes if o[0] == "fabric" and o[1] == channel}

    def error_causes(self):
        return {o[1] for o in self.outcomes if o[0] == "error"}

    def name(self):
        h = self.header
        return f"host {self.host} cycle {self.cycle} tag {h.tag:#x} LD {h.ld}"


def credit_check_cause(cfg, in_reset):
    """Refusal at the credit check (and again at the bounds check), lowest cause first."""
    if not cfg.enable:
        return LD_DISABLED
    if in_reset:
        return LD_RESET
    if cfg.credit_limit == 0:
        return NO_CREDIT
    return 0


class Partition:
    """Configuration and LD reset history and the accepted requests of one host port."""

    def __init__(self, host, num_lds):
        self.host = host
        self.num_lds = num_lds
        self.versions = [[(NEVER, NEVER, LdConfig())] for _ in range(num_lds)]
        self.resets = [[(NEVER, 0)] for _ in range(num_lds)]
        self.requests = []
        self.writes = []
        self.beats = []

    def write_register(self, start, end, ld, offset, value):
        cfg = copy.deepcopy(self.versions[ld][-1][2])
        if offset == 0x00:
            cfg.enable = bool(value & 1)
            cfg.credit_limit = min(value >> 8 & 0x7F, SLOTS)
        else:
            target = cfg if offset < 0x10 else cfg.decoders[offset // 0x10 - 1]
            key = offset if offset < 0x10 else 0x10 + offset % 0x10
            for name, low, width in REGISTER_FIELDS[key]:
                setattr(target, name, value >> low & ((1 << width) - 1))
        self.versions[ld].append((start, end, cfg))

    def set_ld_reset(self, cycle, ld, value):
        self.resets[ld].append((cycle, value))

    def accept_header(self, cycle, header):
        request = Request(self.host, cycle, header)
        self.requests.append(request)
        if header.write:
            self.writes.append(request)

    def accept_beat(self, cycle, data):
        self.beats.append((cycle, data))

    def core_reset(self, start):
        self.steer_beats()
        for request in self.requests:
            if request.cleared is None:
                request.cleared = start
        for ld in range(self.num_lds):
            self.versions[ld].append((start, start, LdConfig()))
        self.writes = []
        self.beats = []

    def steer_beats(self):
        """Beats belong to write headers in arrival order, two each."""
        for index, request in enumerate(self.writes):
            request.beats = self.beats[2 * index:2 * index + 2]

    def configs_between(self, ld, first, last):
        versions = self.versions[ld]
        return [cfg for i, (start, _, cfg) in enumerate(versions)
                if start <= last and (i + 1 == len(versions) or versions[i + 1][1] > first)]

    def resets_between(self, ld, first, last):
        changes = self.resets[ld]
        return {value for i, (cycle, value) in enumerate(changes)
                if cycle <= last and (i + 1 == len(changes) or changes[i + 1][0] > first)}

    def blocks(self, ld):
        """Every time the LD is blocked: (first cycle, deadline, cycle it ends)."""
        found = []
        changes = self.resets[ld]
        for i, (cycle, value) in enumerate(changes):
            if value:
                ends = changes[i + 1][0] if i + 1 < len(changes) else -NEVER
                found.append((cycle, cycle + KILL_DELAY, ends))
        versions = self.versions[ld]
        for i, (start, end, cfg) in enumerate(versions):
            if not cfg.enable and start > NEVER:
                ends = versions[i + 1][1] if i + 1 < len(versions) else -NEVER
                found.append((start, end + KILL_DELAY, ends))
        return found

    def predict(self, request):
        """Fill in the outcomes that the interface allows for one request."""
        header = request.header
        if header.ld >= self.num_lds:
            request.outcomes = {("error", LD_RANGE)}
            return
        first = request.cycle
        last = first + PIPELINE
        for cfg in self.configs_between(header.ld, first, last):
            for in_reset in self.resets_between(header.ld, first - LD_INPUT_DELAY, last):
                cause = credit_check_cause(cfg, in_reset)
                if not cause:
                    cause, dpa, channel = decode(cfg, header.addr << 6)
                if cause:
                    request.outcomes.add(("error", cause))
                else:
                    request.outcomes.add(("fabric", channel, header.fabric(dpa)))
        # A block that ends before the request has surely passed the bounds check
        # may miss it, so only a longer one sets a deadline.
        if any(o[0] == "fabric" for o in request.outcomes):
            settled = last + LD_INPUT_DELAY
            for start, deadline, ends in self.blocks(header.ld):
                if ends > first - LD_INPUT_DELAY:
                    request.outcomes.add(("error", KILLED))
                    request.kill_from = min(request.kill_from, start)
                    if ends > settled:
                        request.deadline = deadline if request.deadline is None else min(request.deadline, deadline)

        # a write without both beats never leaves and is never killed
        if header.write and len(request.beats) < 2:
            request.outcomes = {o for o in request.outcomes if o[0] == "error" and o[1] != KILLED}

    def finish(self):
        self.steer_beats()
        for request in self.requests:
            self.predict(request)


class Block:
    """Eight partitions and the fabric side, checked against one trace."""

    def __init__(self, num_lds=8):
        self.num_lds = num_lds
        self.partitions = [Partition(host, num_lds) for host in range(NUM_PORTS)]
        self.transfers = [[] for _ in range(NUM_CHANNELS)]
        self.credit_returns = [[] for _ in range(NUM_CHANNELS)]
        self.errors = [[] for _ in range(NUM_PORTS)]
        self.status_reads = []
        self.core_resets = []
        self.inputs = []
        self.problems = []

    # trace events
    def event(self, words):
        cycle = int(words[0])
        kind = words[1]
        if kind not in TRACE_FIELDS:
            raise ValueError(f"unknown trace event {kind}")
        args = [int(word, 16 if hexadecimal else 10)
                for word, hexadecimal in zip(words[2:], TRACE_FIELDS[kind], strict=True)]
        if kind == "hdr":
            self.partitions[args[0]].accept_header(cycle, HostHeader.unpack(args[1]))
            self.inputs.append((cycle, kind))
        elif kind == "beat":
            self.partitions[args[0]].accept_beat(cycle, args[1])
            self.inputs.append((cycle, kind))
        elif kind == "cfg":
            host, ld, offset, value, start = args
            self.partitions[host].write_register(start, cycle, ld, offset, value)
        elif kind == "ldreset":
            self.partitions[args[0]].set_ld_reset(cycle, args[1], args[2])
        elif kind == "status":
            self.status_reads.append((args[3], cycle, *args[:3]))
        elif kind == "fab":
            self.transfers[args[0]].append((cycle, *args[1:]))
        elif kind == "credit":
            self.credit_returns[args[0]].append(cycle)
        elif kind == "err":
            self.errors[args[0]].append((cycle, *args[1:]))
        else:
            self.core_resets.append((cycle, args[0]))
            for partition in self.partitions:
                partition.core_reset(cycle)

    def problem(self, text):
        self.problems.append(text)

    # checks
    def check(self):
        for partition in self.partitions:
            partition.finish()
        self.check_beat_order()
        self.check_resets()
        for channel in range(NUM_CHANNELS):
            self.match_transfers(channel)
        for host in range(NUM_PORTS):
            self.match_errors(host)
        for partition in self.partitions:
            for request in partition.requests:
                self.check_outcome(request)
            self.check_credits(partition)
        self.check_status()
        return self.problems

    def check_beat_order(self):
        for partition in self.partitions:
            for request in partition.requests:
                for cycle, _ in request.beats:
                    if cycle <= request.cycle:
                        self.problem(f"{request.name()}: beat accepted at cycle {cycle}, "
                                     "before its header passed the credit check")

    def check_resets(self):
        for start, end in self.core_resets:
            quiet = [(c, k) for c, k in self.inputs if start <= c <= end]
            flushed = start + RESET_FLUSH
            quiet += [(c, "fab") for t in self.transfers for c, *_ in t if flushed <= c <= end]
            quiet += [(c, "err") for e in self.errors for c, *_ in e if flushed <= c <= end]
            for cycle, kind in quiet:
                self.problem(f"{kind} at cycle {cycle} during core reset {start} to {end}")

    def match_transfers(self, channel):
        """Group beats into requests, then match each host's requests in header order."""
        transfers = sorted(self.transfers[channel], key=lambda t: t[0])
        for before, after in zip(transfers, transfers[1:]):
            if before[0] == after[0]:
                self.problem(f"fabric port {channel} cycle {after[0]}: two transfers in one cycle")
        requests = []
        index = 0
        while index < len(transfers):
            cycle, beat, source, header, data = transfers[index]
            if beat != 0:
                self.problem(f"fabric port {channel} cycle {cycle}: beat 1 without beat 0")
                index += 1
                continue
            data_beats = [data]
            index += 1
            if header >> 4 & 1:
                following = transfers[index] if index < len(transfers) else None
                if not following or following[:4] != (cycle + 1, 1, source, header):
                    self.problem(f"fabric port {channel} cycle {cycle}: write without beat 1 next")
                else:
                    data_beats.append(following[4])
                    index += 1
            requests.append((cycle, source, header, data_beats))

        # oldest unmatched request with that header, in header order
        for source in range(NUM_PORTS):
            expected = [r for r in self.partitions[source].requests if r.fabric_headers(channel)]
            waiting = {}
            for index, request in enumerate(expected):
                for header in request.fabric_headers(channel):
                    waiting.setdefault(header, []).append(index)
            latest = -1
            for cycle, _, header, data_beats in [r for r in requests if r[1] == source]:
                found = [i for i in waiting.get(header, []) if not expected[i].seen]
                if not found:
                    self.problem(f"fabric port {channel} cycle {cycle}: "
                                 f"unexpected header {header:016x} from host {source}")
                    continue
                request = expected[found[0]]
                waiting[header] = found[1:]
                request.seen.append((cycle, ("fabric", channel, header)))
                if found[0] < latest:
                    self.problem(f"fabric port {channel} cycle {cycle}: "
                                 f"{request.name()} overtook {expected[latest].name()}")
                latest = max(latest, found[0])
                if request.header.write and data_beats != [d for _, d in request.beats]:
                    self.problem(f"fabric port {channel} cycle {cycle}: "
                                 f"wrong write data for {request.name()}")

        # fabric credits
        outstanding = 0
        returns = sorted(self.credit_returns[channel])
        returned = 0
        resets = sorted(start for start, _ in self.core_resets)
        for cycle, *_ in requests:
            while resets and resets[0] <= cycle:
                outstanding = 0
                reset = resets.pop(0)
                while returned < len(returns) and returns[returned] <= reset:
                    returned += 1
            while returned < len(returns) and returns[returned] < cycle:
                outstanding -= 1
                returned += 1
                if outstanding < 0:
                    self.problem(f"fabric port {channel}: more credits returned than taken")
                    outstanding = 0
            outstanding += 1
            if outstanding > FAB_CREDITS:
                self.problem(f"fabric port {channel} cycle {cycle}: "
                             f"{outstanding} requests outstanding, more than {FAB_CREDITS}")

    def match_errors(self, host):
        requests = self.partitions[host].requests
        waiting = {}
        for index, request in enumerate(requests):
            for cause in request.error_causes():
                waiting.setdefault((request.header.tag, request.header.ld, cause), []).append(index)
        latest = -1
        for cycle, tag, ld, cause in self.errors[host]:
            found = [i for i in waiting.get((tag, ld, cause), [])
                     if not requests[i].seen and requests[i].cycle < cycle
                     and (cause != KILLED or requests[i].kill_from <= cycle)]
            if not found:
                self.problem(f"host {host} cycle {cycle}: "
                             f"unexpected error record, tag {tag:#x} LD {ld} cause {cause}")
                continue
            request = requests[found[0]]
            request.seen.append((cycle, ("error", cause)))

            # causes 1 to 7 in header order, KILLED anywhere
            if cause != KILLED:
                if found[0] < latest:
                    self.problem(f"host {host} cycle {cycle}: "
                                 f"error of {request.name()} after {requests[latest].name()}")
                latest = max(latest, found[0])

    def check_outcome(self, request):
        seen = request.seen
        if request.cleared is not None:
            late = [c for c, _ in seen if c >= request.cleared + RESET_FLUSH]
            if late or len(seen) > 1:
                self.problem(f"{request.name()}: output after core reset at cycle {request.cleared}")
            return
        if len(seen) > 1:
            self.problem(f"{request.name()}: {len(seen)} outcomes, expected one")
        elif not seen and request.outcomes:
            self.problem(f"{request.name()}: no outcome, expected one of "
                         f"{sorted(request.outcomes)}")
        elif seen:
            cycle, outcome = seen[0]
            late = request.deadline is not None and cycle > request.deadline
            if outcome[0] == "fabric" and late:
                self.problem(f"{request.name()}: transfer at cycle {cycle}, "
                             f"after its blocked LD's deadline {request.deadline}")
            if outcome[0] == "error" and outcome[1] == KILLED and request.header.write:
                if len(request.beats) < 2 or cycle < request.beats[1][0]:
                    self.problem(f"{request.name()}: KILLED before both beats arrived")

    def slot_interval(self, request):
        """Cycles over which a request that passed the credit check holds its slot."""
        if not request.seen or request.cleared is not None:
            return None
        cycle, outcome = request.seen[0]
        if outcome[0] == "error" and outcome[1] <= NO_CREDIT:
            return None
        release = cycle + (1 if request.header.write and outcome[0] == "fabric" else 0)
        if outcome[0] == "error" and request.header.write and len(request.beats) == 2:
            release = max(release, request.beats[1][0])
        return request.cycle, release

    def check_credits(self, partition):
        """Slots held per LD against its limit, and in all against 64, at every acceptance."""
        held = [(r, self.slot_interval(r)) for r in partition.requests]
        active = []
        for request, interval in sorted([h for h in held if h[1]], key=lambda h: h[1][0]):
            start = interval[0]
            active = [a for a in active if a[1][1] >= start] + [(request, interval)]
            if len(active) > SLOTS + SKID:
                self.problem(f"host {partition.host} cycle {start}: {len(active)} slots held")
            ld = request.header.ld
            same = [a for a in active if a[0].header.ld == ld]
            earliest = min(a[1][0] for a in same)
            configs = partition.configs_between(ld, earliest, start + PIPELINE)
            limit = max(c.credit_limit for c in configs)
            if len(same) > limit + SKID:
                self.problem(f"{request.name()}: LD holds {len(same)} slots, limit {limit}")

    def check_status(self):
        """LD_STATUS reads: IN_RESET, DRAINED and HELD within what the timing allows."""
        for start, end, host, ld, value in self.status_reads:
            partition = self.partitions[host]
            intervals = [self.slot_interval(r) for r in partition.requests if r.header.ld == ld]
            intervals = [i for i in intervals if i]
            surely = sum(1 for a, b in intervals
                         if a + PIPELINE <= start and b >= end + LD_INPUT_DELAY)
            maybe = sum(1 for a, b in intervals if a <= end and b + LD_INPUT_DELAY >= start)

            # a refusal for reset or disable may have held a slot from A1 to D7
            for r in partition.requests:
                if r.header.ld == ld and r.seen and r.cycle <= end:
                    cycle, outcome = r.seen[0]
                    if outcome in (("error", LD_DISABLED), ("error", LD_RESET)):
                        maybe += cycle + LD_INPUT_DELAY >= start
            in_reset = value & 1
            drained = value >> 1 & 1
            count = value >> 8 & 0x7F
            if in_reset not in partition.resets_between(ld, start - LD_INPUT_DELAY, end):
                self.problem(f"host {host} LD {ld} status at cycle {end}: IN_RESET {in_reset}")
            if not surely <= count <= maybe or drained != (count == 0):
                self.problem(f"host {host} LD {ld} status at cycle {end}: HELD {count} "
                             f"DRAINED {drained}, expected HELD {surely} to {maybe}")

    def prediction(self):
        """Expected transfers per fabric port and host, and error records per host."""
        for partition in self.partitions:
            partition.finish()
        lines = []
        for partition in self.partitions:
            for request in partition.requests:
                options = " or ".join(f"port {o[1]} hdr {o[2]:016x}" if o[0] == "fabric"
                                      else f"error {o[1]}" for o in sorted(request.outcomes))
                deadline = ""
                if request.deadline is not None:
                    deadline = f", first transfer by cycle {request.deadline}"
                lines.append(f"{request.name()}: {options or 'nothing'}{deadline}")
        return lines


def read_trace(path, num_lds):
    """Read a testbench trace. Every line is a core_clk cycle, an event and its arguments.

    hdr HOST HEADER                     header accepted on host_hdr
    beat HOST DATA                      beat accepted on host_beat_data
    cfg HOST LD OFFSET VALUE START      LD register write, from APB start to completion
    status HOST LD VALUE START          LD_STATUS read, from APB start to completion
    ldreset HOST LD BIT                 ld_reset bit sampled with a new value
    fab PORT BEAT SOURCE HEADER DATA    fabric transfer (fab_req_beat, fab_req_src, ...)
    credit PORT                         fab_credit_return is 1
    err HOST TAG LD CAUSE               error record
    core_reset END                      core_rst_n low from this cycle until END

    HEADER, DATA, OFFSET, VALUE and TAG are hexadecimal, the rest decimal.
    Lines starting with # or // are skipped.
    """
    block = Block(num_lds)
    with open(path) as trace:
        for line in trace:
            words = line.split()
            if words and not words[0].startswith(("#", "//")):
                block.event(words)
    return block


def main(argv):
    import argparse
    parser = argparse.ArgumentParser(description="Humboldt-MLD reference model")
    parser.add_argument("command", choices=["check", "predict"])
    parser.add_argument("trace")
    parser.add_argument("--lds", type=int, default=8)
    args = parser.parse_args(argv)
    block = read_trace(args.trace, args.lds)
    if args.command == "predict":
        print("\n".join(block.prediction()))
        return 0
    problems = block.check()
    requests = sum(len(p.requests) for p in block.partitions)
    if not requests:
        problems.append("the trace holds no accepted header")
    for text in problems:
        print("MISMATCH", text)
    print(f"model: {requests} requests, {len(problems)} mismatches")
    return 1 if problems else 0


if __name__ == "__main__":
    import sys
    sys.exit(main(sys.argv[1:]))
