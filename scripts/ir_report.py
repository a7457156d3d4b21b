#!/usr/bin/env python3
"""Power and static IR figures of dcu from sign-off's output folders, one table a case.

Usage: scripts/ir_report.py build/signoff/dcu-func build/signoff/dcu-shift --chains dcu_scan_chains.json
"""

import argparse
import collections
import json
import math
import os
import re
import statistics
import sys

RAILS = ("VDD", "VSS")

# The specification's IR limit is 3% at 1.25 times the functional peak.
BURST_SCALE = 1.25

# Feed points closer than this belong to one bump. Bumps are 50 um apart and
# their points lie within a 16 um pad.
BUMP_GAP_UM = 20.0

# The specification's shift case toggles every flop on each pulse. The first
# edge of the window is not counted, so a flop that toggles on every pulse
# still shows half a pulse short.
SHIFT_TOGGLES_MIN = 0.99
POSITION_STEP = 100


class Missing(Exception):
    pass


def read_text(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        raise Missing(f"{name} is missing")
    with open(path) as handle:
        return handle.read()


def search(pattern, text, what):
    match = re.search(pattern, text, re.M)
    if match is None:
        raise Missing(f"{what} not found")
    return match


def check(report, name):
    entry = report.get("checks", {}).get(name)
    if entry is None:
        raise Missing(f"report.json has no {name} check")
    return entry


def item(entry, name, check_name):
    for found in entry.get("items", []):
        if found.get("name") == name:
            return found
    raise Missing(f"the {check_name} check has no item {name}")


def figure(entry, name, check_name):
    value = entry.get("figures", {}).get(name, {}).get("value")
    if value is None:
        raise Missing(f"the {check_name} check has no figure {name}")
    return float(value)


# Sign-off's report
def read_report(folder):
    report = json.loads(read_text(folder, "report.json"))
    power = check(report, "power")
    drop = check(report, "ir")
    for name, entry in (("power", power), ("ir", drop)):
        if entry.get("status") == "error":
            text = "; ".join(found.get("text", "") for found in entry.get("items", []))
            raise Missing(f"sign-off's {name} check ended in an error: {text}")
    case = {"name": report.get("name", os.path.basename(folder)), "verdict": report.get("verdict", "?"),
            "status": {"power": power.get("status"), "ir": drop.get("status")}}

    total = item(power, "total", "power")["text"]
    match = search(r"on the run (\S+), mode (\S+), corner (\S+)", total, "run, mode and corner of the power check")
    case["run"], case["mode"], case["corner"] = match.groups()

    notes = "\n".join(power.get("notes", []))
    match = search(r"activity is counted from ([\d.]+) to ([\d.]+) ns", notes, "activity window of the power check")
    case["window"] = float(match.group(1)), float(match.group(2))

    case["power"] = {name: figure(power, "_".join(filter(None, (name, "power_mw"))), "power")
                     for name in ("", "macro", "clock", "sequential", "combinational", "leakage")}
    case["clocks"] = [entry["name"].split("/", 1)[1] for entry in power.get("items", [])
                      if entry.get("name", "").startswith("period/")]

    case["rails"] = {}
    for rail in RAILS:
        text = item(drop, f"drop/{rail}", "ir")["text"]
        match = search(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", text,
                       f"drop, limit and place in the ir item drop/{rail}")
        percent, limit, millivolts, where, x, y = match.groups()
        case["rails"][rail] = {"percent": float(percent), "limit": float(limit), "mv": float(millivolts),
                               "where": where, "at": (float(x), float(y))}
    return case


# The solver's own log and its feed points
def read_rail(folder, rail, microns):
    log = read_text(folder, f"ir/{rail}.log")
    search(r"^#+ IR report #+$", log, f"IR report in ir/{rail}.log")
    average = float(search(r"^Average IR drop\s*:\s*(\S+) V", log, f"average drop in ir/{rail}.log").group(1))
    supply = float(search(r"^Supply voltage\s*:\s*(\S+) V", log, f"supply in ir/{rail}.log").group(1))

    script = read_text(folder, f"ir/{rail}.tcl")
    line = search(r"^set ::so::sources (.*)$", script, f"feed points in ir/{rail}.tcl").group(1)
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)
    if not boxes:
        raise Missing(f"no feed point could be read in ir/{rail}.tcl")
    points = [(layer, (int(x0) + int(x1)) / 2 / microns, (int(y0) + int(y1)) / 2 / microns)
              for layer, x0, y0, x1, y1 in boxes]
    return {"average_mv": average * 1000, "supply": supply, "points": points}


def bumps(points):
    groups = []
    for _, x, y in points:
        near = [group for group in groups
                if any(abs(x - gx) < BUMP_GAP_UM and abs(y - gy) < BUMP_GAP_UM for gx, gy in group)]
        merged = [(x, y)]
        for group in near:
            merged += group
            groups.remove(group)
        groups.append(merged)
    return [{"x": statistics.mean(x for x, _ in group), "y": statistics.mean(y for _, y in group),
             "points": len(group), "straps": len({round(x, 3) for x, _ in group})} for group in groups]


def pitch(values):
    steps = collections.Counter(round(high - low) for low, high in zip(values, values[1:]))
    return steps.most_common(1)[0][0] if steps else None


def def_units(folder):
    path = os.path.join(folder, "layout", "final.def")
    if not os.path.isfile(path):
        raise Missing("layout/final.def is missing")
    with open(path) as handle:
        for number, line in enumerate(handle):
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
            if number > 100:
                break
    raise Missing("layout/final.def gives no UNITS DISTANCE MICRONS")


# Macro power as Liberty gives it, and what sign-off added to it
def macro_power(folder):
    cells = set()
    power_dir = os.path.join(folder, "power")
    if not os.path.isdir(power_dir):
        raise Missing("power folder is missing")
    for name in sorted(os.listdir(power_dir)):
        if re.match(r"macro\d+\.lib$", name):
            cells.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", read_text(folder, f"power/{name}"), re.M))
    instances = {}
    liberty_mw = collections.Counter()
    for line in read_text(folder, "power/instances.tsv").splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise Missing(f"power/instances.tsv has an unreadable row: {line[:80]}")
        instances[fields[0]] = fields[1]
        if fields[1] in cells:
            liberty_mw[fields[1]] += float(fields[5]) * 1000
    if not instances:
        raise Missing("power/instances.tsv lists no instance")
    counts = collections.Counter(cell for cell in instances.values() if cell in cells)
    return instances, counts, sum(liberty_mw.values())


# Pin activity as sign-off set it: transitions per second and duty
def read_activity(folder):
    pins = collections.defaultdict(dict)
    ports = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in read_text(folder, "activity/activity.tcl").splitlines():
        match = pattern.match(line)
        if match is None:
            continue
        name = match.group(1).replace("\\", "")
        density = float(match.group(2))
        instance, dot, pin = name.rpartition(".")
        if dot and not name.endswith("]"):
            pins[instance][pin] = density
        else:
            ports[name] = density
    if not pins:
        raise Missing("activity/activity.tcl sets no pin activity")
    return pins, ports


def sequential(pins):
    found = {}
    for instance, activity in pins.items():
        output = "QN" if "QN" in activity else "Q" if "Q" in activity else None
        if "CLK" in activity and output:
            found[instance] = (activity[output], activity["CLK"])
    return found


def chain_cells(path):
    with open(path) as handle:
        chains = json.load(handle)["chains"]
    if not chains:
        raise Missing(f"{path} defines no chains")
    cells = {}
    for chain in chains:
        order = ([chain["lockup"]] if chain.get("lockup") else []) + chain["flops"] + \
                ([chain["retime"]] if chain.get("retime") else [])
        for position, name in enumerate(order):
            cells[name] = (chain["chain"], position)
    return cells


def toggles(case, folder, chains):
    pins, ports = read_activity(folder)
    seconds = (case["window"][1] - case["window"][0]) * 1e-9
    flops = sequential(pins)
    result = {"sequential": len(flops), "clock_pulses": {}}
    for clock in case["clocks"]:
        if clock not in ports:
            raise Missing(f"activity/activity.tcl has no port {clock}")
        result["clock_pulses"][clock] = ports[clock] * seconds / 2

    result["output_toggles"] = statistics.mean(output for output, _ in flops.values()) * seconds
    rates = {}
    for instance, (output, clock) in flops.items():
        pulses = clock * seconds / 2
        rates[instance] = (output * seconds / pulses) if pulses >= 1 else 0.0
    result["rates"] = rates
    if chains is None:
        return result

    missing = [name for name in chains if name not in rates]
    if missing:
        raise Missing(f"activity/activity.tcl has no clock or output activity for {len(missing)} chain cells, "
                      f"{missing[0]} first")
    result["off_chain"] = sorted(name for name in rates if name not in chains)
    result["chain"] = {name: (rates[name],) + chains[name] for name in chains}
    return result


def print_case(folder, case):
    failures = []
    print(f"== {case['name']}: {folder} (verdict {case['verdict']})")
    for name, status in case["status"].items():
        if status != "pass":
            failures.append(f"sign-off's {name} check is '{status}'")

    supply = case["supply"]
    start, end = case["window"]
    print(f"Case        mode {case['mode']}, run {case['run']}, corner {case['corner']}, supply {supply:.3f} V")
    pulses = ", ".join(f"{clock} {count:.1f} pulses" for clock, count in case["activity"]["clock_pulses"].items())
    print(f"Activity    {start:g} to {end:g} ns ({end - start:g} ns): {pulses}")

    power = case["power"]
    count = sum(case["macros"].values())
    added = power["macro"] - case["macro_liberty"]
    macros = ", ".join(f"{number} {cell}" for cell, number in sorted(case["macros"].items()))
    extra = f", added {added:.2f}, {added / count:.2f} each" if count and added >= 0.005 else ", nothing added"
    print(f"Power       {power['']:.2f} mW: macros {power['macro']:.2f} ({macros}; Liberty {case['macro_liberty']:.2f}"
          f"{extra}), clock {power['clock']:.2f}, "
          f"sequential {power['sequential']:.2f}, combinational {power['combinational']:.2f}, "
          f"leakage {power['leakage']:.2f}")

    print(f"{'Rail':6}{'Drop %':>8}{'mV':>8}{'Limit %':>9}{'Avg mV':>8}{'Points':>8}{'Bumps':>7}{'Pitch':>7}  Worst at")
    for rail in RAILS:
        figures = case["rails"][rail]
        found = bumps(figures["points"])
        xs = sorted({round(bump["x"], 1) for bump in found})
        ys = sorted({round(bump["y"], 1) for bump in found})
        step = pitch(xs) or pitch(ys)
        x, y = figures["at"]
        nearest = min(math.hypot(bump["x"] - x, bump["y"] - y) for bump in found)
        print(f"{rail:6}{figures['percent']:8.3f}{figures['mv']:8.1f}{figures['limit']:9.2f}{figures['average_mv']:8.2f}"
              f"{len(figures['points']):8d}{len(found):7d}{step if step else '-':>7}  "
              f"{figures['where']} ({x:.3f}, {y:.3f}), {nearest:.1f} um from the nearest bump")
        layers = "/".join(sorted({layer for layer, _, _ in figures["points"]}))
        straps = ", ".join(f"{x:.1f}" for x in sorted({round(x, 1) for _, x, _ in figures["points"]}))
        per_bump = "/".join(str(count) for count in sorted({bump["points"] for bump in found}))
        print(f"  {rail}: {len(found)} bumps in {len(ys)} rows (y {', '.join(f'{y:.1f}' for y in ys)} um), "
              f"{per_bump} points a bump on the {layers} straps at x {straps} um")

    if case["mode"] == "func":
        scaled = ", ".join(f"{rail} {case['rails'][rail]['percent'] * BURST_SCALE:.3f} % "
                           f"({case['rails'][rail]['percent'] * BURST_SCALE * supply * 10:.1f} mV)" for rail in RAILS)
        print(f"At {BURST_SCALE:g} x    {scaled}, against the specification's 3 %")

    activity = case["activity"]
    clock, cycles = max(activity["clock_pulses"].items(), key=lambda entry: entry[1])
    print(f"Flops       {activity['sequential']} flops and latches, {activity['output_toggles'] / cycles:.3f} output "
          f"toggles per flop and {clock} cycle")

    if case["mode"] == "shift":
        chain = activity.get("chain")
        if chain is None:
            failures.append("the shift case needs the chain file (--chains) for its toggle count")
        else:
            values = [entry[0] for entry in chain.values()]
            low_name, (low, low_chain, low_position) = min(chain.items(), key=lambda entry: (entry[1][0], entry[0]))
            full = sum(1 for value in values if value >= SHIFT_TOGGLES_MIN)
            print(f"Shift       {len(values)} chain cells: mean {statistics.mean(values):.3f} toggles per clock pulse, "
                  f"lowest {low:.3f} at {low_name} (chain {low_chain}, position {low_position}), "
                  f"{full} at {SHIFT_TOGGLES_MIN} or more")
            by_position = collections.defaultdict(list)
            for value, _, position in chain.values():
                by_position[position // POSITION_STEP].append(value)
            print("  by chain position: " + ", ".join(
                f"{step * POSITION_STEP}+ {statistics.mean(by_position[step]):.3f}" for step in sorted(by_position)))
            if activity["off_chain"]:
                names = ", ".join(activity["off_chain"][:4])
                print(f"  not on a chain, not judged: {len(activity['off_chain'])} ({names})")
            if full < len(values):
                failures.append(f"shift activity: {len(values) - full} of {len(values)} chain cells toggle on fewer "
                                f"than {SHIFT_TOGGLES_MIN:.0%} of their clock pulses")

    for failure in failures:
        print(f"FAIL {failure}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="sign-off output folders (build/signoff/NAME)")
    parser.add_argument("--chains", help="dcu_scan_chains.json of the database; needed for a shift case")
    args = parser.parse_args()

    chains = None
    if args.chains:
        try:
            chains = chain_cells(args.chains)
        except (OSError, ValueError, KeyError, Missing) as error:
            print(f"MISSING chain file {args.chains}: {error}")
            return 1

    failed = 0
    for folder in args.folders:
        try:
            case = read_report(folder)
            microns = def_units(folder)
            for rail in RAILS:
                case["rails"][rail].update(read_rail(folder, rail, microns))
            case["supply"] = max(case["rails"][rail]["supply"] for rail in RAILS)
            _, case["macros"], case["macro_liberty"] = macro_power(folder)
            case["activity"] = toggles(case, folder, chains)
        except (OSError, ValueError, Missing) as error:
            print(f"== {folder}")
            print(f"MISSING {error}")
            failed += 1
            continue
        if print_case(folder, case):
            failed += 1

    print(f"ir report: {len(args.folders)} cases, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
