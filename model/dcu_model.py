"""Transaction-level reference model of the Clarkston-DCU directory unit."""

import re
from pathlib import Path

ADDR_BITS = 42
ADDR_MASK = (1 << ADDR_BITS) - 1
CLUSTERS = 16
WINDOWS = 16
BANKS = 4
SETS = 256
WAYS = 8
FILL_WINDOW = 64
POISON_STREAM = 4

OP_WRITE = 1
OP_READ = 2
OP_FENCE = 3

REG_WIN_BASE = 0x00
REG_WIN_LIMIT = 0x10
REG_WIN_ENABLE = 0x20
REG_STATUS = 0x21
REG_INFO = 0x22

RSP_OK = 0x00
RSP_FENCE_DONE = 0x01
RSP_BAD_OP = 0xFF

# Cycles that the model allows for the parts of the pipeline that the
# specification leaves open. A case whose outcome changes inside these
# margins is rejected by the generator rather than given a guessed result.
LOOKUP_SLACK = 3
FILL_LOOKUP_SLACK = 6
GRANT_LATENCY = 4


class Ambiguous(Exception):
    """The outcome of a case depends on timing that the specification leaves free."""


def tracker_entries_from_package(root):
    text = Path(root, "rtl", "dcu_pkg.sv").read_text()
    match = re.search(r"TRACKER_ENTRIES\s*=\s*(\d+)", text)
    if not match:
        raise RuntimeError("TRACKER_ENTRIES not found in dcu_pkg")
    return int(match.group(1))


# Address fields

def bank_of(addr):
    return (addr ^ (addr >> 2) ^ (addr >> 4) ^ (addr >> 6)) & 3


def set_of(addr):
    return (addr >> 2) & 0xFF


def tag_of(addr):
    return addr >> 10


def line_of(tag, set_index, bank):
    low = bank ^ (set_index & 3) ^ ((set_index >> 2) & 3) ^ ((set_index >> 4) & 3)
    return ((tag << 10) | (set_index << 2) | low) & ADDR_MASK


class Interval:
    """A cycle that is known to lie between lo and hi, both inclusive."""

    def __init__(self, lo, hi=None):
        self.lo = lo
        self.hi = lo if hi is None else hi

    def shift(self, low_add, high_add=None):
        return Interval(self.lo + low_add, self.hi + (low_add if high_add is None else high_add))

    def overlaps(self, other):
        return not (self.hi < other.lo or other.hi < self.lo)

    def __repr__(self):
        return f"[{self.lo},{self.hi}]"


class Registers:
    def __init__(self, entries):
        self.entries = entries
        self.base = [0] * WINDOWS
        self.limit = [0] * WINDOWS
        self.enable = 0
        self.status = 0

    def copy(self):
        other = Registers(self.entries)
        other.base = list(self.base)
        other.limit = list(self.limit)
        other.enable = self.enable
        other.status = self.status
        return other

    def write(self, reg, value):
        if REG_WIN_BASE <= reg < REG_WIN_BASE + WINDOWS:
            self.base[reg - REG_WIN_BASE] = value & ADDR_MASK
        elif REG_WIN_LIMIT <= reg < REG_WIN_LIMIT + WINDOWS:
            self.limit[reg - REG_WIN_LIMIT] = value & ADDR_MASK
        elif reg == REG_WIN_ENABLE:
            self.enable = value & 0xFFFF
        elif reg == REG_STATUS:
            if value & 1:
                self.status = 0

    def read(self, reg):
        if REG_WIN_BASE <= reg < REG_WIN_BASE + WINDOWS:
            return self.base[reg - REG_WIN_BASE]
        if REG_WIN_LIMIT <= reg < REG_WIN_LIMIT + WINDOWS:
            return self.limit[reg - REG_WIN_LIMIT]
        if reg == REG_WIN_ENABLE:
            return self.enable
        if reg == REG_STATUS:
            return self.status
        if reg == REG_INFO:
            return self.entries & 0xFF
        return 0

    def in_window(self, addr):
        for n in range(WINDOWS):
            if (self.enable >> n) & 1 and self.base[n] <= addr <= self.limit[n]:
                return True
        return False


class Directory:
    """Four banks of 256 sets of 8 ways. A way with no sharers is free."""

    def __init__(self):
        self.tags = [[[None] * WAYS for _ in range(SETS)] for _ in range(BANKS)]
        self.sharers = [[[0] * WAYS for _ in range(SETS)] for _ in range(BANKS)]
        self.victim = [0] * BANKS

    def _hit_way(self, addr):
        bank, set_index, tag = bank_of(addr), set_of(addr), tag_of(addr)
        for way in range(WAYS):
            if self.tags[bank][set_index][way] == tag and self.sharers[bank][set_index][way]:
                return way
        return None

    def holders(self, addr):
        way = self._hit_way(addr)
        if way is None:
            return 0
        return self.sharers[bank_of(addr)][set_of(addr)][way]

    def snoop(self, addr):
        """Returns the invalidation mask, zero for a miss."""
        way = self._hit_way(addr)
        if way is None:
            return 0
        row = self.sharers[bank_of(addr)][set_of(addr)]
        mask = row[way]
        row[way] = 0
        return mask

    def fill(self, addr, cluster):
        """Returns (victim line, mask) of a back-invalidation, or None."""
        bank, set_index, tag = bank_of(addr), set_of(addr), tag_of(addr)
        row = self.sharers[bank][set_index]
        tags = self.tags[bank][set_index]
        way = self._hit_way(addr)
        if way is not None:
            row[way] |= 1 << cluster
            return None
        free = [w for w in range(WAYS) if row[w] == 0]
        back = None
        if free:
            way = free[0]
        else:
            way = self.victim[bank]
            self.victim[bank] = (way + 1) % WAYS
            back = (line_of(tags[way], set_index, bank), row[way])
        tags[way] = tag
        row[way] = 1 << cluster
        return back


class Outstanding:
    """Invalidations sent to each cluster and not yet acknowledged."""

    LIMIT = 255

    def __init__(self):
        self.count = [0] * CLUSTERS
        self.errors = 0

    def can_load(self, mask):
        # An invalidation waits while any of its clusters is at the limit.
        return all(self.count[c] < self.LIMIT for c in range(CLUSTERS) if (mask >> c) & 1)

    def load(self, mask):
        if not self.can_load(mask):
            raise ValueError("invalidation loaded past the outstanding limit")
        for c in range(CLUSTERS):
            if (mask >> c) & 1:
                self.count[c] += 1

    def ack(self, cluster):
        if self.count[cluster] == 0:
            self.errors += 1
        else:
            self.count[cluster] -= 1


class Expected:
    """One invalidation that the unit must send."""

    def __init__(self, stream, addr, mask, optional=0):
        self.stream = stream
        self.addr = addr
        self.mask = mask
        self.optional = optional
        self.unordered = False
        self.fence = 0
        self.sources = []      # acceptance intervals of the work that produced it


class Segment:
    """Stimulus of one directed case, in cycles from the case's start."""

    def __init__(self, name, output_slack=4, loose=False):
        self.name = name
        self.output_slack = output_slack
        self.loose = loose
        self.events = []

    def _add(self, kind, t, **fields):
        fields.update(kind=kind, t=t, order=len(self.events))
        self.events.append(fields)

    def fill(self, t, addr, cluster, hold=0, accept_after=None):
        self._add("fill", t, addr=addr, cluster=cluster, hold=hold, accept_after=accept_after)

    def snoop(self, t, channel, addr, hold=0, wait=0):
        self._add("snoop", t, channel=channel, addr=addr, hold=hold, wait=wait)

    def command(self, t, op, data, hold=40):
        self._add("cp", t, op=op, data=data, hold=hold)

    def write(self, t, reg, value, hold=40):
        self.command(t, OP_WRITE, (reg << 56) | (value & ((1 << 56) - 1)), hold)

    def read(self, t, reg, hold=40, extra=0):
        self.command(t, OP_READ, (reg << 56) | extra, hold)

    def fence(self, t, hold=40):
        self.command(t, OP_FENCE, 0, hold)

    def inv_ready(self, t, level):
        self._add("inv_ready", t, level=level)

    def ack_hold(self, t, cluster, on):
        self._add("ack_hold", t, cluster=cluster, on=on)

    def ack_release(self, t, cluster, count):
        self._add("ack_release", t, cluster=cluster, count=count)

    def ack_spurious(self, t, cluster):
        self._add("ack_spurious", t, cluster=cluster)


class Entry:
    def __init__(self, addr, cluster, accepted):
        self.addr = addr
        self.cluster = cluster
        self.accepted = accepted
        self.lookup = accepted.shift(1, 1 + FILL_LOOKUP_SLACK)
        self.poisoned = False
        self.poison_sources = []


class Lookup:
    def __init__(self, kind, addr, when, source, channel=0, cluster=0, compared=None, exact=False):
        self.kind = kind
        self.addr = addr
        self.when = when
        self.source = source
        self.channel = channel
        self.cluster = cluster
        self.compared = compared
        self.exact = exact
        self.output = None
        self.added = False

    def key(self):
        return (self.when.lo, 0 if self.kind == "fill" else 1, self.channel)


def certainly_ordered(first, second):
    """True if the bank certainly runs these two lookups in one known order."""
    if first.kind == "fill" and second.kind == "fill":
        return True
    # Snoops reach the bank queue in the cycle they leave their match
    # registers, channel 0 first.
    if first.kind == "snoop" and second.kind == "snoop":
        if first.channel == second.channel:
            return True
        if first.compared.hi < second.compared.lo or second.compared.hi < first.compared.lo:
            return True
        return first.exact and second.exact and first.compared.lo == second.compared.lo
    # A fill accepted after a snoop of its line has left its match register
    # is not poisoned by it, so the bank must look the snoop up first or
    # the cluster's copy would be lost from the directory.
    snoop, fill = (first, second) if first.kind == "snoop" else (second, first)
    if snoop.addr == fill.addr and snoop.compared.hi < fill.source.lo:
        return True
    return not first.when.overlaps(second.when)


class Unit:
    """Runs directed cases through the model and collects the expected results.

    Each case starts from a quiet unit: every earlier fill has left the
    tracker and every invalidation has been acknowledged. The directory,
    the victim pointers and the registers carry over from case to case.
    """

    def __init__(self, entries):
        self.entries = entries
        self.registers = Registers(entries)
        self.directory = Directory()
        self.fences = 0
        self.records = []
        self.uncertain_sets = set()

    # Record encoding, one 160-bit word per line

    def _record(self, kind, t=0, a=0, b=0, mask=0, optional=0, extra=0, data=0):
        word = (kind << 152) | ((t & 0xFFFFFF) << 128) | ((a & 0xFF) << 120) | ((b & 0xFF) << 112)
        word |= ((mask & 0xFFFF) << 96) | ((optional & 0xFFFF) << 80) | ((extra & 0xFFFF) << 64)
        word |= data & ((1 << 64) - 1)
        self.records.append(word)

    def header(self):
        self._record(0x00, a=self.entries)

    def finish(self):
        self._record(0x03)

    def describe(self):
        """The records as readable lines (make_cases.py --list)."""
        names = {0x00: "header", 0x02: "end of case", 0x03: "end", 0x10: "snoop", 0x11: "fill",
                 0x12: "command", 0x13: "inv_ready", 0x14: "ack hold", 0x15: "ack release",
                 0x16: "stray ack", 0x20: "expect", 0x21: "response"}
        lines = []
        for word in self.records:
            kind = word >> 152
            if kind == 0x01:
                lines.append("case " + (word & ((1 << 152) - 1)).to_bytes(19, "big").decode().strip())
                continue
            t = (word >> 128) & 0xFFFFFF
            a, b = (word >> 120) & 0xFF, (word >> 112) & 0xFF
            mask, optional, extra = (word >> 96) & 0xFFFF, (word >> 80) & 0xFFFF, (word >> 64) & 0xFFFF
            data = word & ((1 << 64) - 1)
            if kind == 0x20:
                stream = "poison" if a == POISON_STREAM else f"bank {a}"
                lines.append(f"  expect {data:#013x} mask {mask:04x} optional {optional:04x} ({stream}"
                             f"{', any order' if b & 1 else ''}{f', fence {extra}' if extra else ''})")
            elif kind == 0x21:
                lines.append(f"  response {data:016x}")
            else:
                lines.append(f"  {t:5d} {names.get(kind, hex(kind))} a={a} b={b} {data:#x}")
        return "\n".join(lines)

    def write_file(self, path, source):
        lines = [f"// Generated by {source} with model/dcu_model.py. Do not edit.",
                 f"// TRACKER_ENTRIES = {self.entries}"]
        lines += [f"{word:040x}" for word in self.records]
        Path(path).write_text("\n".join(lines) + "\n")

    # Cases

    def run(self, segment):
        name = segment.name.encode()[:19].ljust(19)
        self.records.append((0x01 << 152) | int.from_bytes(name, "big"))
        expected, responses = self._evaluate(segment)
        if segment.loose:
            expected = self._loosen(segment, expected)
        for item in expected:
            flags = 1 if item.unordered else 0
            self._record(0x20, a=item.stream, b=flags, mask=item.mask, optional=item.optional,
                         extra=item.fence, data=item.addr)
        for value in responses:
            self._record(0x21, data=value)
        for event in sorted(segment.events, key=lambda e: (e["t"], e["order"])):
            self._stimulus(event)
        self._record(0x02)
        return expected

    def _loosen(self, segment, expected):
        """Every invalidation of the case becomes optional, in any order.

        Such a case leaves the check to the fence that follows it: a copy
        that the directory lost shows up as stale data there.
        """
        for item in expected:
            item.optional |= item.mask
            item.mask = 0
            item.unordered = True
            item.fence = 0
        poisons = {(item.addr, item.optional) for item in expected if item.stream == POISON_STREAM}
        for event in segment.events:
            if event["kind"] == "fill" and (event["addr"], 1 << event["cluster"]) not in poisons:
                item = Expected(POISON_STREAM, event["addr"], 0, 1 << event["cluster"])
                item.unordered = True
                expected.append(item)
        return expected

    def _stimulus(self, event):
        kind, t = event["kind"], event["t"]
        # A transfer that may wait carries its hold, the latest acceptance
        # that the expected results assume, so the bench can check it.
        if kind == "snoop":
            self._record(0x10, t, a=event["channel"], b=1 if event["hold"] else 0, extra=event["hold"],
                         data=event["addr"])
        elif kind == "fill":
            after = event["accept_after"]
            flags = (1 if event["hold"] else 0) | (2 if after is not None else 0)
            self._record(0x11, t, a=event["cluster"], b=flags, extra=event["hold"] if after is None else after,
                         data=event["addr"])
        elif kind == "cp":
            self._record(0x12, t, a=event["op"], b=1 if event["hold"] else 0, extra=event["hold"],
                         data=event["data"])
        elif kind == "inv_ready":
            self._record(0x13, t, a=event["level"])
        elif kind == "ack_hold":
            self._record(0x14, t, a=event["cluster"], b=event["on"])
        elif kind == "ack_release":
            self._record(0x15, t, a=event["cluster"], b=event["count"])
        elif kind == "ack_spurious":
            self._record(0x16, t, a=event["cluster"])

    # Evaluation of one case

    def _evaluate(self, segment):
        events = sorted(segment.events, key=lambda e: (e["t"], e["order"]))
        start = self.registers.copy()

        # Command packets, in their own order
        commands = []
        fences = []
        for event in events:
            if event["kind"] != "cp":
                continue
            accepted = Interval(event["t"], event["t"] + event["hold"])
            commands.append((event, accepted))
            if event["op"] == OP_FENCE:
                self.fences += 1
                fences.append((accepted, self.fences))
        writes = [(accepted, (e["data"] >> 56) & 0xFF, e["data"] & ADDR_MASK)
                  for e, accepted in commands if e["op"] == OP_WRITE]

        def registers_seen(time, certain):
            # A write takes effect for snoops accepted after its handshake.
            state = start.copy()
            for accepted, reg, value in writes:
                if (accepted.hi if certain else accepted.lo) < time:
                    state.write(reg, value)
            return state

        def in_window(addr, accepted):
            first = registers_seen(accepted.lo, True).in_window(addr)
            last = registers_seen(accepted.hi, False).in_window(addr)
            if first != last:
                raise Ambiguous(f"{segment.name}: window of {addr:#x} changes while its snoop may be accepted")
            return first

        # Fills and in-window snoops
        entries = []
        lookups = []
        for event in events:
            if event["kind"] == "fill":
                if event["accept_after"] is not None:
                    accepted = Interval(event["t"] + event["accept_after"])
                else:
                    accepted = Interval(event["t"], event["t"] + event["hold"])
                entry = Entry(event["addr"], event["cluster"], accepted)
                entries.append(entry)
                lookups.append(Lookup("fill", entry.addr, entry.lookup, accepted, cluster=entry.cluster))
            elif event["kind"] == "snoop":
                accepted = Interval(event["t"], event["t"] + event["hold"])
                if not in_window(event["addr"], accepted):
                    continue
                # Matched on leaving the input buffer (cycle 1), compared with
                # the tracker on leaving the match register (cycle 2) and
                # looked up from cycle 3. A wait stretches both stages.
                compared = Interval(accepted.lo + 2, accepted.hi + 2 + event["wait"])
                exact = event["hold"] == 0 and event["wait"] == 0
                lookups.append(Lookup("snoop", event["addr"], compared.shift(1, 1 + LOOKUP_SLACK), accepted,
                                      channel=event["channel"], compared=compared, exact=exact))

        # Directory, one lookup at a time in bank order
        expected = []
        sources = [(lookup.addr, lookup.compared, lookup.source) for lookup in lookups if lookup.kind == "snoop"]
        done = []
        for lookup in sorted(lookups, key=Lookup.key):
            self._lookup(segment, lookup, done, expected, sources)
            done.append(lookup)

        # Poison, until no entry changes
        self._poison(segment, entries, sources)
        for entry in entries:
            if entry.poisoned:
                item = Expected(POISON_STREAM, entry.addr, 1 << entry.cluster)
                item.sources = entry.poison_sources
                expected.append(item)

        # The first fence that certainly covers the work owes its invalidation.
        for item in expected:
            owners = []
            for source in item.sources:
                for accepted, fence_id in fences:
                    if source.hi <= accepted.lo + 1:
                        owners.append(fence_id)
                        break
            item.fence = min(owners) if owners else 0

        return expected, self._responses(segment, events, commands)

    def _responses(self, segment, events, commands):
        errors = [e["t"] for e in events if e["kind"] == "ack_spurious"]
        registers = self.registers
        result = []
        for event, accepted in commands:
            op = event["op"]
            reg = (event["data"] >> 56) & 0xFF
            for when in list(errors):
                # The error bit is set within a few cycles of the pulse.
                if when + 4 <= accepted.lo:
                    registers.status = 1
                    errors.remove(when)
                elif when <= accepted.hi and reg == REG_STATUS and op in (OP_READ, OP_WRITE):
                    raise Ambiguous(f"{segment.name}: status access races an acknowledge error")
            if op == OP_WRITE:
                registers.write(reg, event["data"] & ADDR_MASK)
                result.append(RSP_OK << 56)
            elif op == OP_READ:
                result.append((RSP_OK << 56) | registers.read(reg))
            elif op == OP_FENCE:
                result.append(RSP_FENCE_DONE << 56)
            else:
                result.append(RSP_BAD_OP << 56)
        if errors:
            registers.status = 1
        return result

    def _lookup(self, segment, lookup, done, expected, sources):
        addr = lookup.addr
        bank, set_index = bank_of(addr), set_of(addr)
        if (bank, set_index) in self.uncertain_sets and not segment.loose:
            raise Ambiguous(f"{segment.name}: set {bank}/{set_index:#x} was left in an uncertain state")
        rivals = [other for other in done
                  if bank_of(other.addr) == bank and not certainly_ordered(other, lookup)]
        meeting = [other for other in rivals if other.addr == addr and other.kind != lookup.kind]
        for other in rivals:
            if set_of(other.addr) == set_index and other not in meeting:
                raise Ambiguous(f"{segment.name}: lookups of {addr:#x} and {other.addr:#x} share a set "
                                "and may run in either order")
        if len(meeting) > 1:
            raise Ambiguous(f"{segment.name}: more than two lookups of {addr:#x} meet")

        if lookup.kind == "snoop":
            mask = self.directory.snoop(addr)
            optional = 0
            if meeting and meeting[0].added:
                # The fill of this line may run after the snoop instead.
                optional = 1 << meeting[0].cluster
            if mask:
                item = Expected(bank, addr, mask & ~optional, optional)
                item.sources = [lookup.source]
                lookup.output = item
                expected.append(item)
        else:
            before = self.directory.holders(addr)
            back = self.directory.fill(addr, lookup.cluster)
            lookup.added = not (before >> lookup.cluster) & 1
            if meeting and lookup.added:
                # The snoop may run after this fill and send its cluster too.
                snoop = meeting[0]
                if snoop.output is None:
                    snoop.output = Expected(bank, addr, 0, 0)
                    snoop.output.sources = [snoop.source]
                    expected.append(snoop.output)
                snoop.output.optional |= 1 << lookup.cluster
                snoop.output.unordered = True
            if back is not None:
                victim, mask = back
                item = Expected(bank, victim, mask)
                item.sources = [lookup.source]
                lookup.output = item
                expected.append(item)
                grant = lookup.when.shift(GRANT_LATENCY, GRANT_LATENCY + segment.output_slack)
                sources.append((victim, grant, lookup.source))
        if meeting and not segment.loose:
            self.uncertain_sets.add((bank, set_index))
        if lookup.output is not None and any(other.output is not None for other in rivals):
            lookup.output.unordered = True

    def _poison(self, segment, entries, sources):
        def retire_bounds(index):
            low = high = 0
            for position in range(index + 1):
                entry = entries[position]
                low = max(low, entry.accepted.lo + FILL_WINDOW - 1)
                high = max(high, entry.accepted.hi + FILL_WINDOW - 1, entry.lookup.hi + 2)
                if entry.poisoned:
                    low += 1
                    high += 1 + segment.output_slack
            return low, high

        for _ in range(len(entries) + 1):
            changed = False
            for index, entry in enumerate(entries):
                low, high = retire_bounds(index)
                for addr, when, source in sources:
                    if addr != entry.addr:
                        continue
                    if entry.accepted.hi < when.lo and when.hi < low:
                        if source not in entry.poison_sources:
                            entry.poison_sources.append(source)
                        if not entry.poisoned:
                            entry.poisoned = True
                            changed = True
                    elif not (when.hi < entry.accepted.lo or when.lo > high) and not segment.loose:
                        raise Ambiguous(f"{segment.name}: poison of the fill of {entry.addr:#x} depends on "
                                        f"timing (accepted {entry.accepted}, retires {low}..{high}, "
                                        f"compared {when})")
            if not changed:
                return
        raise RuntimeError("poison did not settle")
