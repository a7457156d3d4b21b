#!/usr/bin/env python3
"""Generate the directed bench cases in tests/cases from the reference model."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dcu_model import (  # noqa: E402
    REG_INFO, REG_STATUS, REG_WIN_BASE, REG_WIN_ENABLE, REG_WIN_LIMIT,
    Outstanding, Segment, Unit, bank_of, line_of, tag_of, tracker_entries_from_package,
)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# Line addresses. Window 0 covers the main region, whose 64 tags give up to
# 64 lines in every bank and set.
BASE = 0x123_4560_0000
MAIN_LIMIT = BASE + 0xFFFF
SINGLE = BASE + 0x20000
EDGE_BASE = BASE + 0x30010
EDGE_LIMIT = BASE + 0x3001F
DISABLED_BASE = BASE + 0x40000
INVERTED_BASE = BASE + 0x50010
SWITCHED_BASE = BASE + 0x60000
BUFFERED_BASE = BASE + 0x70000
TOP_BASE = 0x3FF_FFFF_FF00
TOP_LIMIT = 0x3FF_FFFF_FFFF

WINDOWS = {
    0: (BASE, MAIN_LIMIT, True),
    1: (SINGLE, SINGLE, True),
    2: (EDGE_BASE, EDGE_LIMIT, True),
    3: (DISABLED_BASE, BASE + 0x4FFFF, False),
    4: (INVERTED_BASE, BASE + 0x50000, True),
    5: (SWITCHED_BASE, BASE + 0x6FFFF, True),
    6: (BUFFERED_BASE, BASE + 0x7FFFF, True),
    15: (TOP_BASE, TOP_LIMIT, True),
}


def main_line(bank, set_index, number):
    return line_of(tag_of(BASE) + number, set_index, bank)


def enable_mask(windows):
    return sum(1 << n for n, (_, _, on) in windows.items() if on)


def fill_all(segment, fills, start=0, spacing=3):
    # Fills of one set wait for each other's write-back, so their
    # acceptance is left open.
    for number, (addr, cluster) in enumerate(fills):
        segment.fill(start + number * spacing, addr, cluster, hold=200)
    return start + len(fills) * spacing


def registers_case(unit):
    seg = Segment("registers")
    seg.read(0, REG_INFO, hold=2000)
    seg.read(0, REG_STATUS, hold=2000)
    seg.read(0, REG_WIN_ENABLE, hold=2000)
    seg.read(0, REG_WIN_BASE + 3, hold=2000)
    seg.read(0, REG_WIN_LIMIT + 9, hold=2000)

    # Every window register, with junk above bit 41 that must be dropped
    for n in range(16):
        base, limit, _ = WINDOWS.get(n, (BASE + 0x100000 * n + 0x1234, BASE + 0x100000 * n + 0x5678, False))
        seg.write(0, REG_WIN_BASE + n, base | (0x2A5 << 42), hold=2000)
        seg.write(0, REG_WIN_LIMIT + n, limit | (0x15A << 42), hold=2000)
    for n in range(16):
        seg.read(0, REG_WIN_BASE + n, hold=2000)
        seg.read(0, REG_WIN_LIMIT + n, hold=2000)
    seg.write(0, REG_WIN_ENABLE, 0x3_5A5A, hold=2000)
    seg.read(0, REG_WIN_ENABLE, hold=2000)

    # Read-only, unmapped and reserved
    seg.write(0, REG_INFO, 0x55, hold=2000)
    seg.read(0, REG_INFO, hold=2000)
    for reg in (0x23, 0x30, 0x7F, 0xFF):
        seg.write(0, reg, 0x3FF_FFFF_FFFF, hold=2000)
        seg.read(0, reg, hold=2000)
    seg.read(0, REG_WIN_BASE + 2, hold=2000, extra=0x00AB_CDEF_0123_4567)
    for op in (0, 4, 5, 6, 7):
        seg.command(0, op, 0x0123_4567_89AB_CDEF, hold=2000)
    seg.write(0, REG_STATUS, 0, hold=2000)
    seg.read(0, REG_STATUS, hold=2000)

    seg.write(0, REG_WIN_ENABLE, enable_mask(WINDOWS), hold=2000)
    seg.read(0, REG_WIN_ENABLE, hold=2000)
    unit.run(seg)


def window_case(unit):
    m1 = main_line(0, 0x10, 0)
    m2 = main_line(1, 0x11, 0)
    m3 = main_line(2, 0x12, 0)
    m4 = main_line(2, 0x17, 0)
    never = main_line(3, 0x13, 0)
    held = {
        "below single": (SINGLE - 1, 1),
        "single": (SINGLE, 2),
        "above single": (SINGLE + 1, 3),
        "below edge": (EDGE_BASE - 1, 4),
        "edge base": (EDGE_BASE, 5),
        "edge limit": (EDGE_LIMIT, 6),
        "above edge": (EDGE_LIMIT + 1, 7),
        "disabled": (DISABLED_BASE + 0x123, 8),
        "inverted": (INVERTED_BASE - 8, 9),
        "below top": (TOP_BASE - 1, 10),
        "top base": (TOP_BASE, 11),
        "top limit": (TOP_LIMIT, 12),
    }
    seg = Segment("window lines")
    fills = list(held.values())
    fills += [(m1, 0), (m1, 5), (m1, 15), (m2, 2), (m2, 3), (m3, 13), (m4, 14)]
    fill_all(seg, fills)
    unit.run(seg)

    # Bounds are inclusive, a disabled or inverted window matches nothing
    seg = Segment("window match")
    t = 0
    order = ["below single", "single", "above single", "below edge", "edge base", "edge limit",
             "above edge", "disabled", "inverted", "below top", "top base", "top limit"]
    for number, name in enumerate(order):
        seg.snoop(t, number % 2, held[name][0])
        t += 4
    for addr in (m1, m1, never):
        seg.snoop(t, 0, addr)
        t += 4

    # Both channels in one cycle: channel 0 is looked up first
    seg.snoop(t, 0, m2)
    seg.snoop(t, 1, m2)
    t += 4
    seg.snoop(t, 0, m3)
    seg.snoop(t, 1, m4)
    t += 8
    seg.fence(t, hold=0)
    seg.read(t + 1, REG_STATUS, hold=400)
    unit.run(seg)

    # A window enabled later still finds the lines that clusters kept
    seg = Segment("window enable")
    enable = enable_mask(WINDOWS) | (1 << 3)
    seg.write(0, REG_WIN_ENABLE, enable, hold=0)
    seg.snoop(10, 1, held["disabled"][0])
    seg.write(20, REG_WIN_ENABLE, enable_mask(WINDOWS), hold=100)
    unit.run(seg)


def directory_case(unit):
    bank = 1
    first = [main_line(bank, 0x37, n) for n in range(20)]
    second = [main_line(bank, 0x38, n) for n in range(12)]
    twice = main_line(3, 0x39, 0)

    seg = Segment("directory lines")
    fills = [(first[n], n + 1) for n in range(8)]
    fills += [(second[n], 0) for n in range(8)]
    fill_all(seg, fills)
    unit.run(seg)

    # Free ways, victim pointer, hits and back-invalidations
    seg = Segment("victims")
    seg.fill(0, first[8], 9)           # set full: victim way 0
    seg.fill(30, first[0], 10)         # evicted line comes back: victim way 1
    seg.fill(45, first[2], 11)         # hit: cluster 11 joins
    seg.snoop(60, 0, first[3])         # frees way 3
    seg.fill(75, first[9], 12)         # takes the free way 3
    seg.fill(90, first[10], 13)        # victim way 2, with a fill of it in flight
    seg.fill(105, second[8], 14)       # same bank, other set: victim way 3
    seg.snoop(120, 1, first[1])        # evicted line: nothing
    seg.snoop(135, 0, first[0])
    seg.fill(150, twice, 7)
    seg.fill(153, twice, 7)
    unit.run(seg)

    # Eight more evictions take the pointer once round
    seg = Segment("victim wrap")
    t = 0
    for n in range(11, 19):
        seg.fill(t, first[n], n % 16)
        t += 16
    unit.run(seg)

    # Snoops of one set wait for each other's write-back, so they go on
    # one channel, whose order is fixed, and may be taken late.
    seg = Segment("victim check")
    for n, addr in enumerate(first[:19] + [twice] + second[:9]):
        seg.snoop(2 * n, 0, addr, hold=200, wait=200)
    unit.run(seg)


def meeting_case(unit):
    together = main_line(0, 0x40, 0)
    earlier = main_line(1, 0x41, 0)
    seg = Segment("meeting lines")
    fill_all(seg, [(together, 4), (earlier, 1)])
    unit.run(seg)

    # Snoop and fill in one cycle: the fill is poisoned. A snoop that has
    # left its match register before a fill does not poison it.
    seg = Segment("meeting")
    seg.fill(0, together, 6)
    seg.snoop(0, 0, together)
    seg.snoop(20, 1, earlier)
    seg.fill(25, earlier, 2)
    unit.run(seg)

    seg = Segment("meeting check")
    seg.snoop(0, 0, earlier)
    unit.run(seg)


def overtaking_case(unit):
    # In each bank, snoop a line, a second line of its set (held back by
    # the first one's write-back), then a third line, and fill the third
    # line just after its snoop has left the match register (cycle 2).
    # Unless the snoop was still waiting and poisons the fill, the bank
    # must look the snoop up first and keep the filling cluster as a sharer.
    lines = []
    for bank in range(4):
        first = main_line(bank, 0x48, 3)
        second = main_line(bank, 0x48, 4)
        third = main_line(bank, 0x49, 3)
        lines.append((first, second, third))
    seg = Segment("overtaking lines")
    fills = []
    for first, second, third in lines:
        fills += [(first, 1), (second, 1), (third, 2)]
    fill_all(seg, fills)
    unit.run(seg)

    seg = Segment("overtaking", loose=True)
    for n, (first, second, third) in enumerate(lines):
        t = 40 * n
        seg.snoop(t, 0, first)
        seg.snoop(t + 1, 0, second)
        seg.snoop(t + 2, 0, third, wait=4)
        seg.fill(t + 5, third, 5)
    unit.run(seg)

    # A later write of each line must reach the filling cluster, which the
    # fence's data check sees
    seg = Segment("overtaking check", loose=True)
    for n, (_, _, third) in enumerate(lines):
        seg.snoop(4 * n, n % 2, third)
    seg.fence(20, hold=100)
    unit.run(seg)


def window_write_case(unit):
    lines = [SWITCHED_BASE + 0x11 * n for n in range(12)]
    seg = Segment("switch lines")
    fill_all(seg, [(addr, n + 1) for n, addr in enumerate(lines)])
    unit.run(seg)

    enabled = enable_mask(WINDOWS)

    # Disable at cycle 20: snoops accepted up to 20 still match
    seg = Segment("window off")
    seg.write(20, REG_WIN_ENABLE, enabled & ~(1 << 5), hold=0)
    for t, channel, addr in ((18, 0, lines[0]), (19, 1, lines[1]), (20, 0, lines[2]),
                             (20, 1, lines[3]), (21, 0, lines[4]), (22, 1, lines[5])):
        seg.snoop(t, channel, addr)
    unit.run(seg)

    # Enable at cycle 20: only snoops accepted after 20 match
    seg = Segment("window on")
    seg.write(20, REG_WIN_ENABLE, enabled, hold=0)
    for t, channel, addr in ((18, 0, lines[6]), (19, 1, lines[7]), (20, 0, lines[8]),
                             (20, 1, lines[9]), (21, 0, lines[10]), (22, 1, lines[11])):
        seg.snoop(t, channel, addr)
    unit.run(seg)

    # Narrow the limit to end below lines[5]
    seg = Segment("window narrow")
    seg.write(20, REG_WIN_LIMIT + 5, lines[5] - 1, hold=0)
    for t, channel, addr in ((19, 1, lines[7]), (20, 0, lines[5]), (21, 1, lines[4]), (22, 0, lines[6])):
        seg.snoop(t, channel, addr)
    seg.write(40, REG_WIN_LIMIT + 5, WINDOWS[5][1], hold=100)
    unit.run(seg)


def stall_lines(bank, first_set, count, cluster):
    return [main_line(bank, first_set + n, 1) for n in range(count)], cluster


def buffered_case(unit):
    bank = 2
    stall, cluster = stall_lines(bank, 0x80, 25, 1)
    waiting = line_of(tag_of(BUFFERED_BASE), 0x05, bank)
    later = line_of(tag_of(BUFFERED_BASE), 0x06, bank)
    seg = Segment("buffered lines")
    fill_all(seg, [(addr, cluster) for addr in stall] + [(waiting, 3), (later, 4)])
    unit.run(seg)

    # With the output stalled, a snoop waits in its input buffer across a
    # window write. The last stall line holds channel 1's match register.
    seg = Segment("window buffered", output_slack=120)
    seg.inv_ready(0, 0)
    for n, addr in enumerate(stall[:-1]):
        seg.snoop(2 + n, 0, addr, hold=150, wait=150)
    seg.snoop(29, 1, stall[-1], wait=150)
    seg.snoop(30, 1, waiting, wait=120)
    seg.write(32, REG_WIN_ENABLE, enable_mask(WINDOWS) & ~(1 << 6), hold=0)
    seg.snoop(34, 1, later, hold=150, wait=150)
    seg.inv_ready(60, 1)
    unit.run(seg)

    seg = Segment("window restore")
    seg.write(0, REG_WIN_ENABLE, enable_mask(WINDOWS), hold=0)
    seg.snoop(10, 0, later)
    unit.run(seg)


def uneven_window_case(unit):
    # A window write while older snoops wait in one input buffer and not the
    # other (two and none), then in both (one and two). Bank 2 is backed up
    # behind a stalled output, so its snoops wait in the buffers. Eleven
    # hits fill the bank queue, result queue and output stage, and the
    # twelfth holds its channel's match register.
    bank = 2
    first_stall = [main_line(bank, 0x80 + n, 9) for n in range(12)]
    second_stall = [main_line(bank, 0x8C + n, 9) for n in range(13)]
    older = [line_of(tag_of(SWITCHED_BASE) + 1, 0x21 + n, bank) for n in range(3)]
    newer = [line_of(tag_of(SWITCHED_BASE) + 1, 0x31 + n, n % 2) for n in range(4)]
    seg = Segment("uneven lines")
    fills = [(addr, 1) for addr in first_stall + second_stall]
    fills += [(addr, 2 + n) for n, addr in enumerate(older + newer)]
    fill_all(seg, fills)
    unit.run(seg)

    # Disable window 5 with two older snoops of it waiting on channel 0 and
    # channel 1 empty. The newer snoop on channel 1 must wait for the write.
    enabled = enable_mask(WINDOWS)
    seg = Segment("window uneven", output_slack=150)
    seg.inv_ready(0, 0)
    for n, addr in enumerate(first_stall):
        seg.snoop(2 + n, 0, addr, hold=150, wait=150)
    seg.snoop(14, 0, older[0], hold=24, wait=150)
    seg.snoop(15, 0, older[1], hold=24, wait=150)
    seg.write(50, REG_WIN_ENABLE, enabled & ~(1 << 5), hold=0)
    seg.snoop(51, 1, newer[0], wait=150)
    seg.snoop(52, 0, newer[1], hold=150, wait=150)
    seg.inv_ready(70, 1)
    unit.run(seg)

    # Enable it again with one older snoop waiting on channel 0 and two on
    # channel 1, the second of those in window 5 and so still unmatched.
    # Both snoops on channel 0 miss in the directory, and the first of them
    # only holds the match register.
    seg = Segment("window uneven back", output_slack=150)
    seg.inv_ready(0, 0)
    for n, addr in enumerate(second_stall[:12]):
        seg.snoop(2 + n, 1, addr, hold=150, wait=150)
    seg.snoop(14, 1, second_stall[12], hold=24, wait=150)
    seg.snoop(15, 1, older[2], hold=24, wait=150)
    seg.snoop(29, 0, first_stall[1], wait=150)
    seg.snoop(30, 0, first_stall[0], wait=150)
    seg.write(50, REG_WIN_ENABLE, enabled, hold=0)
    seg.snoop(51, 0, newer[2], wait=150)
    seg.snoop(52, 1, newer[3], hold=150, wait=150)
    seg.snoop(53, 0, newer[0], hold=150, wait=150)
    seg.inv_ready(70, 1)
    unit.run(seg)


def late_poison_case(unit):
    bank = 2
    stall, cluster = stall_lines(bank, 0xA0, 30, 1)
    more_stall = [main_line(bank, 0xA0 + n, 2) for n in range(31)]
    line = main_line(bank, 0xC0, 1)
    buffered_line = main_line(bank, 0xC1, 1)
    seg = Segment("late poison lines")
    fill_all(seg, [(addr, cluster) for addr in stall + more_stall] + [(line, 9), (buffered_line, 9)])
    unit.run(seg)

    # Fill at 60, snoop waits behind a stalled output from 100, fence at 101.
    # The snoop waits in channel 1's match register.
    seg = Segment("late poison", output_slack=80)
    seg.fill(60, line, 5)
    seg.inv_ready(70, 0)
    for n, addr in enumerate(stall):
        seg.snoop(72 + n, 0, addr, hold=150, wait=150)
    seg.snoop(100, 1, line, wait=20)
    seg.fence(101, hold=0)
    seg.inv_ready(106, 1)
    unit.run(seg)

    # The same with one more stall line ahead on channel 1, so that the
    # snoop waits in the input buffer
    seg = Segment("late poison buffer", output_slack=80)
    seg.fill(60, buffered_line, 5)
    seg.inv_ready(70, 0)
    for n, addr in enumerate(more_stall[:-1]):
        seg.snoop(72 + n, 0, addr, hold=150, wait=150)
    seg.snoop(99, 1, more_stall[-1], wait=150)
    seg.snoop(100, 1, buffered_line, wait=20)
    seg.fence(101, hold=0)
    seg.inv_ready(106, 1)
    unit.run(seg)


def fence_cases(unit):
    poisoned = main_line(0, 0xC4, 2)
    first = main_line(1, 0xC5, 2)
    behind = main_line(3, 0xC6, 2)
    seg = Segment("fence lines")
    fill_all(seg, [(first, 7), (behind, 3)])
    unit.run(seg)

    # Fill at 0, snoop at 10 poisons it, fence at 20
    seg = Segment("fence poison")
    seg.fill(0, poisoned, 3)
    seg.snoop(10, 0, poisoned)
    seg.fence(20, hold=0)
    unit.run(seg)

    # Output stalled with one invalidation in the register and one behind
    seg = Segment("fence stalled", output_slack=60)
    seg.inv_ready(0, 0)
    seg.snoop(2, 0, first)
    seg.snoop(3, 1, behind)
    seg.fence(6, hold=0)
    seg.inv_ready(40, 1)
    unit.run(seg)


def tracker_case(unit):
    entries = unit.entries
    lines = [BASE + 0x9000 + n for n in range(entries + 2)]
    seg = Segment("tracker full")
    for n in range(entries):
        seg.fill(n, lines[n], n % 16)
    seg.fill(entries, lines[entries], 3, accept_after=64 - entries)
    seg.fill(entries + 1, lines[entries + 1], 4, accept_after=64 - entries)
    seg.snoop(entries + 8, 0, lines[entries - 1])
    unit.run(seg)


def stride_case(unit):
    lines = [BASE + 0xA000 + 4 * n for n in range(64)]
    seg = Segment("stride lines")
    fill_all(seg, [(addr, n % 16) for n, addr in enumerate(lines)])
    unit.run(seg)

    seg = Segment("stride four")
    for n, addr in enumerate(lines):
        seg.snoop(n, n % 2, addr)
    unit.run(seg)


def hazard_case(unit):
    # Two lookups of one set at 1 to 6 cycles apart, in every bank. The
    # second must see the row that the first one writes back.
    pairs = [(bank, gap) for bank in range(4) for gap in range(1, 7)]
    seg = Segment("hazard lines")
    fills = []
    for bank, gap in pairs:
        fills += [(main_line(bank, 0x60 + gap, 5), 1), (main_line(bank, 0x60 + gap, 5), 2),
                  (main_line(bank, 0x60 + gap, 6), 3)]
    fill_all(seg, fills)
    unit.run(seg)

    seg = Segment("hazard snoops")
    for n, (bank, gap) in enumerate(pairs):
        seg.snoop(12 * n, 0, main_line(bank, 0x60 + gap, 5), hold=300, wait=300)
        seg.snoop(12 * n + gap, 0, main_line(bank, 0x60 + gap, 6), hold=300, wait=300)
    unit.run(seg)

    # Both lines of each set are gone now
    seg = Segment("hazard again")
    for n, (bank, gap) in enumerate(pairs):
        seg.snoop(2 * n, 0, main_line(bank, 0x60 + gap, 5), hold=300, wait=300)
        seg.snoop(2 * n + 1, 0, main_line(bank, 0x60 + gap, 6), hold=300, wait=300)
    unit.run(seg)

    seg = Segment("hazard fills")
    for n, (bank, gap) in enumerate(pairs):
        seg.fill(12 * n, main_line(bank, 0x70 + gap, 5), 5, hold=300)
        seg.fill(12 * n + gap, main_line(bank, 0x70 + gap, 6), 6, hold=300)
    unit.run(seg)

    seg = Segment("hazard check")
    for n, (bank, gap) in enumerate(pairs):
        seg.snoop(2 * n, 0, main_line(bank, 0x70 + gap, 5), hold=300, wait=300)
        seg.snoop(2 * n + 1, 0, main_line(bank, 0x70 + gap, 6), hold=300, wait=300)
    unit.run(seg)


def evict_burst_case(unit):
    # A full set in every bank takes eight evicting fills on consecutive
    # cycles, so each fill reads the tag and sharer rows that the one before
    # it is still writing back.
    lines = {bank: [main_line(bank, 0x58, n) for n in range(16)] for bank in range(4)}
    seg = Segment("evict burst lines")
    fill_all(seg, [(lines[bank][n], n) for bank in range(4) for n in range(8)])
    unit.run(seg)

    seg = Segment("evict burst")
    for bank in range(4):
        for n in range(8, 16):
            seg.fill(20 * bank + n - 8, lines[bank][n], n, hold=200)
    unit.run(seg)

    seg = Segment("evict burst check")
    for bank in range(4):
        for n, addr in enumerate(lines[bank]):
            seg.snoop(40 * bank + 2 * n, 0, addr, hold=300, wait=300)
    unit.run(seg)


def stalled_banks_case(unit):
    # Every bank backs up behind a stalled output, from both channels
    lines = [main_line(bank, 0xD0 + n, 7) for n in range(10) for bank in range(4)]
    seg = Segment("stalled lines")
    fill_all(seg, [(addr, 1 + n % 8) for n, addr in enumerate(lines)])
    unit.run(seg)

    seg = Segment("stalled banks", output_slack=200)
    seg.inv_ready(0, 0)
    for n, addr in enumerate(lines):
        seg.snoop(1 + n // 2, n % 2, addr, hold=200, wait=200)
    seg.inv_ready(60, 1)
    unit.run(seg)

    # One bank at full rate while inv_ready pulses, so that its result
    # queue fills and drains by one entry at a time
    lines = [main_line(3, 0xE0 + n, 8) for n in range(32)]
    seg = Segment("pulsed bank lines")
    fill_all(seg, [(addr, n % 16) for n, addr in enumerate(lines)])
    unit.run(seg)

    seg = Segment("pulsed bank", output_slack=200)
    for n, addr in enumerate(lines):
        seg.snoop(n, n % 2, addr, hold=300, wait=300)
    for t in range(0, 160, 4):
        seg.inv_ready(t, 0)
        seg.inv_ready(t + 3, 1)
    unit.run(seg)


def status_case(unit):
    seg = Segment("status")
    seg.ack_spurious(0, 4)
    seg.read(10, REG_STATUS, hold=0)
    seg.write(12, REG_STATUS, 0, hold=100)
    seg.read(12, REG_STATUS, hold=100)

    # Writes with bit 0 set to registers one address bit away from STATUS
    for reg in (0x20, 0x23, 0x25, 0x29, 0x31, 0x61, 0xA1, 0x01):
        value = enable_mask(WINDOWS) if reg == REG_WIN_ENABLE else 1
        if reg == REG_WIN_BASE + 1:
            value = SINGLE | 1
        seg.write(12, reg, value, hold=100)
    seg.read(12, REG_STATUS, hold=100)
    seg.write(12, REG_WIN_BASE + 1, SINGLE, hold=100)
    seg.write(12, REG_STATUS, 1, hold=100)
    seg.read(12, REG_STATUS, hold=100)
    unit.run(seg)


def closing_case(unit):
    seg = Segment("closing fence")
    seg.fence(0, hold=0)
    seg.read(1, REG_STATUS, hold=400)
    unit.run(seg)


def directed(entries):
    unit = Unit(entries)
    unit.header()
    registers_case(unit)
    window_case(unit)
    directory_case(unit)
    meeting_case(unit)
    window_write_case(unit)
    buffered_case(unit)
    uneven_window_case(unit)
    late_poison_case(unit)
    fence_cases(unit)
    tracker_case(unit)
    stride_case(unit)
    hazard_case(unit)
    evict_burst_case(unit)
    stalled_banks_case(unit)
    status_case(unit)
    closing_case(unit)
    unit.finish()
    return unit


def overtaking(entries):
    """A fill accepted just after a snoop of its line has left the input buffer."""
    unit = Unit(entries)
    unit.header()
    seg = Segment("registers")
    seg.write(0, REG_WIN_BASE, BASE, hold=100)
    seg.write(0, REG_WIN_LIMIT, MAIN_LIMIT, hold=100)
    seg.write(0, REG_WIN_ENABLE, 1, hold=100)
    unit.run(seg)
    overtaking_case(unit)
    unit.finish()
    return unit


def overflow(entries):
    """Cluster 7 reaches 255 outstanding invalidations and stops acknowledging."""
    unit = Unit(entries)
    unit.header()
    seg = Segment("registers")
    seg.write(0, REG_WIN_BASE, BASE, hold=100)
    seg.write(0, REG_WIN_LIMIT, MAIN_LIMIT, hold=100)
    seg.write(0, REG_WIN_ENABLE, 1, hold=100)
    unit.run(seg)

    lines = [BASE + n for n in range(257)]
    other = next(BASE + 0x400 + n for n in range(16)
                 if bank_of(BASE + 0x400 + n) == bank_of(lines[255]))
    seg = Segment("overflow lines")
    for n, addr in enumerate(lines):
        seg.fill(2 * n, addr, 7, hold=400)
    seg.fill(2 * len(lines), other, 2, hold=400)
    unit.run(seg)

    # 256 back-to-back invalidations to cluster 7, which holds its acks:
    # the 256th must wait, and so must the one of cluster 2 behind it.
    counts = Outstanding()
    for _ in range(255):
        counts.load(1 << 7)
    assert not counts.can_load(1 << 7) and counts.can_load(1 << 2)
    seg = Segment("overflow", output_slack=400)
    seg.ack_hold(0, 7, 1)
    for n in range(256):
        seg.snoop(2 + n, n % 2, lines[n], hold=40, wait=40)
    seg.snoop(262, 0, other, hold=40, wait=300)
    seg.snoop(263, 1, lines[256], hold=40, wait=300)
    seg.fence(310, hold=40)
    seg.inv_ready(330, 0)
    seg.ack_release(340, 7, 1)
    seg.inv_ready(380, 1)
    seg.ack_hold(420, 7, 0)
    unit.run(seg)

    seg = Segment("overflow end")
    seg.fence(0, hold=0)
    seg.read(1, REG_STATUS, hold=400)
    unit.run(seg)
    unit.finish()
    return unit


def main():
    entries = tracker_entries_from_package(ROOT)
    units = {"directed": directed(entries), "overtaking": overtaking(entries), "overflow": overflow(entries)}
    if "--list" in sys.argv:
        for name, unit in units.items():
            print(f"{name}.hex\n{unit.describe()}")
        return
    CASES.mkdir(parents=True, exist_ok=True)
    for name, unit in units.items():
        unit.write_file(CASES / f"{name}.hex", "model/make_cases.py")


if __name__ == "__main__":
    main()
