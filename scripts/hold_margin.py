#!/usr/bin/env python3
"""Change of endpoint slack from the global route estimate to the extracted routed database."""

import argparse
import math
import re
import sys
from collections import Counter

SECTIONS = ("instance", "net", "min", "max")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLASSES = ("SI", "D", "SRAM", "lockup latch", "other")


class Missing(Exception):
    pass


def read_slacks(path):
    side = {"instance": {}, "net": {}, "min": {}, "max": {}, "corner": {}, "ended": set()}
    counts = Counter()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Missing(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "parasitics" and len(fields) == 2:
            side["parasitics"] = fields[1]
        elif kind == "annotation" and len(fields) == 4:
            side["annotation"] = tuple(int(value) for value in fields[1:])
        elif kind == "instance" and len(fields) == 3:
            side["instance"][fields[1]] = fields[2]
            counts[kind] += 1
        elif kind == "net" and len(fields) == 3:
            side["net"][fields[1]] = fields[2]
            counts[kind] += 1
        elif kind == "corner" and len(fields) == 6:
            side["corner"][fields[1]] = [float(value) for value in fields[2:]]
        elif kind in ("min", "max") and len(fields) == 6:
            pin, master, port, role, slack = fields[1:]
            ends = side[kind]
            # One path for each path group, so the worst counts
            if pin not in ends or float(slack) < ends[pin][0]:
                ends[pin] = (float(slack), master, port, role)
            counts[kind] += 1
        elif kind == "end" and len(fields) == 3 and fields[1] in SECTIONS:
            if int(fields[2]) != counts[fields[1]]:
                raise Missing(f"{path}:{number}: {fields[1]} section has {counts[fields[1]]} lines, "
                              f"its end line says {fields[2]}")
            side["ended"].add(fields[1])
        else:
            raise Missing(f"{path}:{number}: unparsed line: {line[:120]}")
    for name in ("parasitics", "annotation"):
        if name not in side:
            raise Missing(f"{path}: no {name} line")
    for section in SECTIONS:
        if section not in side["ended"]:
            raise Missing(f"{path}: {section} section missing or cut short")
    for corner in ("slow", "fast"):
        if corner not in side["corner"]:
            raise Missing(f"{path}: no slack figures for the {corner} corner")
    return side


def endpoint_class(master, port):
    if master.startswith("fakeram"):
        return "SRAM"
    if re.match(r"^D[HL]Lx", master):
        return "lockup latch"
    if port == "SI" and master.startswith("SDF"):
        return "SI"
    if port == "D":
        return "D"
    return "other"


def percentile(values, fraction):
    """Linear interpolation between the closest ranks"""
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def figures(changes):
    count = len(changes)
    mean = sum(changes) / count
    deviation = math.sqrt(sum((value - mean) ** 2 for value in changes) / (count - 1)) if count > 1 else 0.0
    return count, mean, deviation, percentile(changes, 0.01), percentile(changes, 0.05), min(changes)


def compare_netlists(grt, routed):
    problems = []
    grt_cells, routed_cells = grt["instance"], routed["instance"]
    added = Counter(routed_cells[name] for name in routed_cells.keys() - grt_cells.keys())
    removed = Counter(grt_cells[name] for name in grt_cells.keys() - routed_cells.keys())
    resized = [name for name in grt_cells.keys() & routed_cells.keys() if grt_cells[name] != routed_cells[name]]
    physical_added = sum(count for master, count in added.items() if PHYSICAL.match(master))
    print(f"Instances: {len(grt_cells)} at global route, {len(routed_cells)} routed, "
          f"{sum(added.values())} added ({physical_added} fill, decap and tap cells), "
          f"{sum(removed.values())} removed, {len(resized)} with another master")
    logic_added = {master: count for master, count in added.items() if not PHYSICAL.match(master)}
    if logic_added:
        problems.append(f"logic cells added after global route: {dict(sorted(logic_added.items()))}")
    if removed:
        problems.append(f"cells removed after global route: {dict(sorted(removed.items()))}")
    if resized:
        problems.append(f"{len(resized)} cells with another master, first {sorted(resized)[:5]}")

    grt_nets, routed_nets = grt["net"], routed["net"]
    only = (grt_nets.keys() ^ routed_nets.keys())
    rewired = [name for name in grt_nets.keys() & routed_nets.keys() if grt_nets[name] != routed_nets[name]]
    print(f"Signal nets: {len(grt_nets)} at global route, {len(routed_nets)} routed, "
          f"{len(only)} in one only, {len(rewired)} with other pins")
    if only:
        problems.append(f"{len(only)} nets in one database only, first {sorted(only)[:5]}")
    if rewired:
        problems.append(f"{len(rewired)} nets with other pins, first {sorted(rewired)[:5]}")
    return problems


def report(kind, corner, grt, routed, bound):
    """Table of routed minus global route slack for the endpoints under bound on either side"""
    problems = []
    grt_ends, routed_ends = grt[kind], routed[kind]
    chosen = {pin for pin, end in grt_ends.items() if end[0] < bound}
    chosen |= {pin for pin, end in routed_ends.items() if end[0] < bound}
    lost = sorted(pin for pin in chosen if pin not in grt_ends or pin not in routed_ends)
    if lost:
        problems.append(f"{len(lost)} {kind} endpoints under {bound:g} ps timed on one side only, first {lost[:5]}")
    changes = {name: [] for name in CLASSES}
    worst = {}
    for pin in sorted(chosen - set(lost)):
        before, master, port, _ = grt_ends[pin]
        after = routed_ends[pin][0]
        name = endpoint_class(master, port)
        changes[name].append(after - before)
        if name not in worst or after - before < worst[name][0]:
            worst[name] = (after - before, pin, before, after)

    check = "hold" if kind == "min" else "setup"
    print()
    print(f"{check.capitalize()} slack at {corner}, routed minus global route (ps), "
          f"endpoints under {bound:g} ps on either side")
    print(f"{'Class':<14}{'Count':>7}{'Mean':>8}{'Std':>8}{'1st %':>8}{'5th %':>8}{'Worst':>8}")
    everything = []
    for name in CLASSES:
        everything += changes[name]
        if not changes[name]:
            print(f"{name:<14}{0:>7}")
            continue
        count, mean, deviation, first, fifth, least = figures(changes[name])
        print(f"{name:<14}{count:>7}{mean:>8.1f}{deviation:>8.1f}{first:>8.1f}{fifth:>8.1f}{least:>8.1f}")
    if not everything:
        problems.append(f"no {check} endpoint under {bound:g} ps")
        return problems, None
    count, mean, deviation, first, fifth, least = figures(everything)
    print(f"{'all':<14}{count:>7}{mean:>8.1f}{deviation:>8.1f}{first:>8.1f}{fifth:>8.1f}{least:>8.1f}")
    for name in CLASSES:
        if name in worst:
            change, pin, before, after = worst[name]
            print(f"Worst {name}: {pin} {before:.1f} -> {after:.1f} ps ({change:+.1f})")
    return problems, (everything, first)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--global-route", required=True, help="slacks of the global route database")
    parser.add_argument("--routed", required=True, help="slacks of the routed, extracted database")
    parser.add_argument("--bound", type=float, default=150.0, help="slack bound for the endpoints compared (ps)")
    parser.add_argument("--margin", type=float, default=20.0, help="hold margin the flow uses now (ps)")
    arguments = parser.parse_args()

    try:
        grt = read_slacks(arguments.global_route)
        routed = read_slacks(arguments.routed)
    except Missing as error:
        print(f"MISSING {error}")
        return 1

    print(f"Global route: {grt['parasitics']}")
    print(f"Routed: {routed['parasitics']}")
    problems = []
    for label, side in (("global route", grt), ("routed", routed)):
        loaded, unloaded, partial = side["annotation"]
        print(f"Parasitics at {label}: {loaded} drivers of loaded nets unannotated, {partial} partly, "
              f"{unloaded} drivers without a load")
        if loaded or partial:
            problems.append(f"{label}: {loaded} drivers of loaded nets without parasitics, {partial} partly")
    problems += compare_netlists(grt, routed)

    print()
    print(f"{'Corner':<8}{'':<14}{'Setup WNS':>10}{'TNS':>11}{'Hold WNS':>10}{'TNS':>11}")
    for corner in ("slow", "fast"):
        for label, side in (("global route", grt), ("routed", routed)):
            setup, setup_total, hold, hold_total = side["corner"][corner]
            print(f"{corner:<8}{label:<14}{setup:>10.1f}{setup_total:>11.1f}{hold:>10.1f}{hold_total:>11.1f}")

    hold_problems, hold = report("min", "FF", grt, routed, arguments.bound)
    setup_problems, _ = report("max", "SS", grt, routed, arguments.bound)
    problems += hold_problems + setup_problems

    if hold:
        changes, first = hold
        beyond = sum(1 for change in changes if change < -arguments.margin)
        print()
        print(f"Hold changes below -{arguments.margin:g} ps (the margin now): {beyond} of {len(changes)}")
        print(f"Margin from the 1st percentile, rounded up to 5 ps: {5 * math.ceil(-first / 5):g} ps")

    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
