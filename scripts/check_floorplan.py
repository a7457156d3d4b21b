#!/usr/bin/env python3
"""Hold a dcu database and the flow's settings to the floorplan and scan targets.

Run inside OpenROAD: openroad -python -exit scripts/check_floorplan.py --odb ...
"""

import argparse
import collections
import json
import re
import sys

import odb

MACRO = "fakeram_256x128"
CHANNEL_MIN = 14.0
GROUPS = 4
CHAINS_PER_GROUP = 4
LENGTH_SPREAD = 0.05
GROUP_SPREAD = 0.10
# At placement the cells have yet to grow by repair, the clock tree and hold
# buffers, so the figure must lie between the target and this fraction of it.
PLACED_FLOOR = 1 / 1.30
FINAL_TOLERANCE = 0.01

SIDES = [
    (r"^snp[01]_", "south"),
    (r"^(fill_|inv_)", "north"),
    (r"^cp_", "west"),
    (r"^(scan_|test_mode$|core_clk$|core_rst_n$)", "east"),
]
SLOTS = [("first", "tag0"), ("first", "tag1"), ("first", "sharer"),
         ("second", "sharer"), ("second", "tag0"), ("second", "tag1")]
ROWS = {"south": (0, 1), "north": (2, 3)}


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition

    def note(self, message):
        print(f"  {message}")


def read_settings(paths):
    settings = {}
    pattern = re.compile(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$")
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = pattern.match(line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def clock_source(iterm, sources):
    """Name of the group clock source behind a clock pin, through gates and buffers."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        if inst.getName() in sources:
            return inst.getName()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif master.startswith(("BUF", "CKBUF", "HB")):
            iterm = inst.findITerm("A")
        else:
            return None
    return None


def successors(net):
    """Chain pins reached from a net through buffers and inverters, with parity."""
    found = []
    queue = collections.deque([(net, 0)])
    seen = set()
    while queue:
        current, parity = queue.popleft()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName(), parity))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", inst, parity))
            elif master.startswith("DLL") and pin == "D":
                found.append(("lockup", inst, parity))
            elif inst.getName().startswith("scan_retime_") and pin == "D":
                found.append(("retime", inst, parity))
            elif master.startswith(("BUF", "HB", "INV")) and pin == "A":
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    queue.append((output, parity ^ master.startswith("INV")))
    return found


def check_utilization(check, block, settings, stage, macros, halo):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in macros.values())
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    target = float(settings["DCU_TARGET_UTILIZATION"])
    utilization = cell_area / (core_area - macro_area)
    everything = (cell_area + macro_area) / core_area
    check.note(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um = {core_area:.1f} um2, "
               f"macros {macro_area:.1f} um2, cells with taps {cell_area:.1f} um2")
    check.note(f"utilization {100 * utilization:.1f}% of the core less the macros "
               f"(target {100 * target:.0f}%), {100 * everything:.1f}% with the macros counted")
    if stage == "final":
        check.note(f"{100 * target:.0f}% target {'met' if utilization >= target else 'missed'}: "
                   f"{100 * (utilization - target):+.1f} points, the bound is {100 * FINAL_TOLERANCE:.0f} point")
        check.expect(abs(utilization - target) <= FINAL_TOLERANCE,
                     f"utilization {100 * utilization:.1f}% is not within 1 point of {100 * target:.0f}%")
    else:
        check.expect(target * PLACED_FLOOR <= utilization <= target,
                     f"placed utilization {100 * utilization:.1f}% lies outside "
                     f"{100 * target * PLACED_FLOOR:.1f}% to {100 * target:.0f}%")

    # Row density of the band and of each channel, after the macro halos
    south_top = max(b[3] for b in macros.values() if b[1] - core[1] < 1.0)
    north_bottom = min(b[1] for b in macros.values() if b[1] - core[1] >= 1.0)
    regions = collections.OrderedDict()
    regions["band"] = [(core[0], south_top + halo[1], core[2], north_bottom - halo[1])]
    spans = sorted((b[0], b[2]) for b in macros.values() if b[1] - core[1] < 1.0)
    gaps = [(left[1], right[0]) for left, right in zip(spans, spans[1:]) if right[0] - left[1] > 1.0]
    for index, (left, right) in enumerate(gaps):
        name = ["west", "middle", "east"][index] if len(gaps) == 3 else f"gap {index}"
        regions[f"{name} channels"] = [(left, core[1], right, south_top), (left, north_bottom, right, core[3])]
    row_area = collections.defaultdict(float)
    used = collections.defaultdict(float)
    for row in block.getRows():
        box = box_um(block, row.getBBox())
        for name, boxes in regions.items():
            for region in boxes:
                overlap = min(box[2], region[2]) - max(box[0], region[0])
                if overlap > 0 and region[1] <= (box[1] + box[3]) / 2 <= region[3]:
                    row_area[name] += overlap * (box[3] - box[1])
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        box = box_um(block, inst.getBBox())
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for name, boxes in regions.items():
            if any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in boxes):
                used[name] += (box[2] - box[0]) * (box[3] - box[1])
    for name in regions:
        if row_area[name] > 0:
            check.note(f"row density, {name}: {100 * used[name] / row_area[name]:.1f}% "
                       f"of {row_area[name]:.0f} um2 of rows")


def check_macros(check, block, settings, halo):
    core = box_um(block, block.getCoreArea())
    macros = {}
    by_place = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != MACRO:
            continue
        name = inst.getName()
        match = re.search(r"g_bank\\?\[(\d)\\?\]\.u_bank\.u_(tag0|tag1|sharer)\.u_macro$", name)
        if not check.expect(match is not None, f"macro {name} has no bank and role"):
            continue
        box = box_um(block, inst.getBBox())
        macros[name] = box
        by_place[(int(match.group(1)), match.group(2))] = (inst, box)
        check.expect(inst.getPlacementStatus() in ("LOCKED", "FIRM", "COVER"),
                     f"macro {name} is not fixed ({inst.getPlacementStatus()})")
    check.expect(len(macros) == 12, f"found {len(macros)} directory macros, expected 12")
    if len(macros) != 12:
        return macros

    # Rows flush with the north and south core edges, in slot order
    for row, (first, second) in ROWS.items():
        order = []
        for which, role in SLOTS:
            bank = first if which == "first" else second
            inst, box = by_place[(bank, role)]
            order.append((box[0], bank, role, inst, box))
            edge_gap = box[1] - core[1] if row == "south" else core[3] - box[3]
            check.expect(abs(edge_gap) < 0.01,
                         f"macro {inst.getName()} is {edge_gap:.3f} um off the {row} core edge")
        lefts = [entry[0] for entry in order]
        check.expect(lefts == sorted(lefts),
                     f"{row} row is not, west to east, tag0 tag1 sharer of bank {first}, "
                     f"then sharer tag0 tag1 of bank {second}")

    # Each macro's pins face a channel of at least CHANNEL_MIN
    for (bank, role), (inst, box) in by_place.items():
        orient = inst.getOrient()
        pins_west = orient in ("R0", "MX")
        if pins_west:
            face = box[0]
            facing = [b[2] for n, b in macros.items() if b[2] <= box[0] + 0.01 and b[1] < box[3] and b[3] > box[1]
                      and n != inst.getName()]
            gap = face - max(facing) if facing else face - core[0]
            neighbour = bool(facing)
        else:
            face = box[2]
            facing = [b[0] for n, b in macros.items() if b[0] >= box[2] - 0.01 and b[1] < box[3] and b[3] > box[1]
                      and n != inst.getName()]
            gap = min(facing) - face if facing else core[2] - face
            neighbour = bool(facing)
        check.expect(neighbour and gap >= CHANNEL_MIN,
                     f"macro {inst.getName()} ({orient}) has its pins {'west' if pins_west else 'east'} "
                     f"facing {'a channel of ' + format(gap, '.2f') + ' um' if neighbour else 'the core edge'}")

    # Keep-outs: no cell inside a macro or its halo
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_um(block, inst.getBBox())
        for macro in macros.values():
            if (box[0] < macro[2] + halo[0] - 0.001 and box[2] > macro[0] - halo[0] + 0.001 and
                    box[1] < macro[3] + halo[1] - 0.001 and box[3] > macro[1] - halo[1] + 0.001):
                intruders += 1
                break
    check.expect(intruders == 0, f"{intruders} cells lie inside a macro or its {halo[0]} um halo")
    check.note(f"12 macros in two rows, pins facing channels, {intruders} cells in keep-outs")
    return macros


def check_pins(check, block, macros):
    core = box_um(block, block.getCoreArea())
    die = box_um(block, block.getDieArea())
    south_top = max(b[3] for b in macros.values() if b[1] - core[1] < 1.0) if macros else core[1]
    north_bottom = min(b[1] for b in macros.values() if b[1] - core[1] >= 1.0) if macros else core[3]
    middle = (core[1] + core[3]) / 2
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        net = bterm.getNet()
        if net is not None and net.getSigType() in ("POWER", "GROUND"):
            continue
        side = next((s for pattern, s in SIDES if re.search(pattern, name)), None)
        if side is None:
            wrong.append(f"{name} has no side")
            continue
        pins = bterm.getBPins()
        if not pins or str(bterm.getFirstPinPlacementStatus()) not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            wrong.append(f"{name} is not placed")
            continue
        box = box_um(block, pins[0].getBBox())
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        at = {"south": abs(box[1] - die[1]) < 0.01, "north": abs(box[3] - die[3]) < 0.01,
              "west": abs(box[0] - die[0]) < 0.01, "east": abs(box[2] - die[2]) < 0.01}
        if not at[side]:
            wrong.append(f"{name} is not on the {side} edge")
        elif side in ("east", "west") and not south_top <= y <= north_bottom:
            wrong.append(f"{name} lies beside a macro row, not on the band")
        elif name in ("core_clk", "core_rst_n") and abs(y - middle) > 0.1 * (core[3] - core[1]):
            wrong.append(f"{name} is {y - middle:+.1f} um from the middle of the east edge")
    for message in wrong[:20]:
        check.expect(False, f"pin {message}")
    check.expect(len(wrong) <= 20, f"{len(wrong) - 20} more pins are misplaced")
    check.note(f"{len(block.getBTerms())} ports checked for their sides, {len(wrong)} misplaced")


def check_layers(check, block, settings):
    check.expect(settings.get("MAX_ROUTING_LAYER") == "M7",
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M7")
    check.expect(settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"),
                 f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    tech = block.getTech()
    top_signal = tech.findLayer("M7").getRoutingLevel()
    high_signal = 0
    supply_layers = set()
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is None:
                    continue
                if supply:
                    supply_layers.add(layer.getName())
                elif layer.getRoutingLevel() > top_signal:
                    high_signal += 1
        wire = net.getWire()
        if wire is not None and not supply:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top_signal:
                    high_signal += 1
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is not None and net.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top_signal:
                    high_signal += 1
    check.expect(high_signal == 0, f"{high_signal} signal shapes or pins lie above M7")
    check.expect({"M8", "M9"} <= supply_layers, f"the supply grid has no mesh on M8 and M9 "
                 f"(supply layers {' '.join(sorted(supply_layers))})")
    check.note(f"signals on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
               f"supply on {' '.join(sorted(supply_layers))}")


def check_routed(check, block):
    routed = sum(1 for net in block.getNets() if net.getWire() is not None)
    check.expect(routed > 0, "the database has no detailed routing, so it is not the final one")
    check.note(f"{routed} nets with detailed routing")


def check_groups(check, block, sources):
    """Scan flops by the group clock that reaches them, each within GROUP_SPREAD of a quarter."""
    counts = collections.Counter()
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("SDFH"):
            counts[sources.get(clock_source(inst.findITerm("CLK"), sources))] += 1
    check.expect(counts[None] == 0, f"{counts[None]} scan flops are reached by no group clock")
    total = sum(counts[group] for group in range(GROUPS))
    if not check.expect(total > 0, "no scan flop is reached by a group clock"):
        return
    quarter = total / GROUPS
    for group in range(GROUPS):
        offset = counts[group] / quarter - 1
        check.expect(abs(offset) <= GROUP_SPREAD, f"group {group} holds {counts[group]} flops, "
                     f"{100 * offset:+.1f}% from a quarter of {total}")
    check.note(f"group balance in the database: {' / '.join(str(counts[g]) for g in range(GROUPS))} flops, "
               f"largest offset {100 * max(abs(counts[g] / quarter - 1) for g in range(GROUPS)):.1f}% "
               f"(limit {100 * GROUP_SPREAD:.0f}%)")


def check_chains(check, block, path, stage):
    try:
        with open(path) as handle:
            definition = json.load(handle)
    except (OSError, ValueError) as error:
        check.expect(False, f"chain file {path} cannot be read: {error}")
        return
    chains = definition.get("chains", [])
    check.expect(len(chains) == GROUPS * CHAINS_PER_GROUP,
                 f"{len(chains)} chains defined, expected {GROUPS * CHAINS_PER_GROUP}")

    sources = {}
    for inst in block.getInsts():
        name = inst.getName()
        if name == "u_clock.u_test_mux":
            sources[name] = 0
        else:
            match = re.match(r"^u_clock\.g_group\\?\[(\d+)\\?\]\.u_group_mux$", name)
            if match:
                sources[name] = int(match.group(1))
    check.expect(len(sources) == GROUPS, f"found {len(sources)} group clock sources, expected {GROUPS}")
    if stage == "final":
        check_groups(check, block, sources)

    scan_flops = {inst.getName().replace("\\", "") for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDFH")}
    chained = set()
    lengths = collections.defaultdict(list)
    for entry in chains:
        index = entry["chain"]
        group = entry["group"]
        expected = entry["flops"]
        check.expect(group == index // CHAINS_PER_GROUP, f"chain {index} is in group {group}")
        lengths[group].append(len(expected))

        # Walk the chain in the database from its scan_in port
        port = block.findBTerm(f"scan_in[{index}]")
        if not check.expect(port is not None and port.getNet() is not None, f"scan_in[{index}] is unconnected"):
            continue
        walked = []
        parity = 0
        steps = successors(port.getNet())
        head = None
        ended = None
        while True:
            if len(steps) != 1:
                check.expect(False, f"chain {index} forks or stops after {len(walked)} flops "
                             f"({len(steps)} successors)")
                break
            kind, item, flip = steps[0]
            parity ^= flip
            if kind == "port":
                ended = item
                break
            inst = item
            if kind == "lockup":
                check.expect(not walked and head is None, f"chain {index} has a latch inside it")
                head = inst
                steps = successors(inst.findITerm("Q").getNet())
                continue
            if kind == "retime":
                check.expect(sources.get(clock_source(inst.findITerm("CLK"), sources)) == 0,
                             f"chain {index}: retiming flop {inst.getName()} is not on the undelayed clock")
                parity ^= 1
                steps = successors(inst.findITerm("QN").getNet())
                continue
            walked.append(inst.getName().replace("\\", ""))
            parity ^= 1
            source = clock_source(inst.findITerm("CLK"), sources)
            if sources.get(source) != group:
                check.expect(False, f"chain {index}: {inst.getName()} is clocked from group "
                             f"{sources.get(source)}, not {group}")
            net = inst.findITerm("QN").getNet()
            if net is None:
                check.expect(False, f"chain {index}: {inst.getName()} QN is open")
                break
            steps = successors(net)
            if len(walked) > len(scan_flops):
                check.expect(False, f"chain {index} loops")
                break
        check.expect(ended == f"scan_out[{index}]", f"chain {index} ends at {ended}, not scan_out[{index}]")
        check.expect(walked == expected, f"chain {index} in the database differs from the chain file")
        check.expect(bool(parity) == bool(entry["inverted"]),
                     f"chain {index} inversion is {parity}, the file says {entry['inverted']}")
        if group > 0:
            ok = head is not None and head.getMaster().getName().startswith("DLLx1")
            ok = ok and sources.get(clock_source(head.findITerm("CLK"), sources)) == 0
            check.expect(ok, f"chain {index} of group {group} has no DLLx1 lockup latch on the undelayed clock")
        chained.update(walked)

    check.expect(chained == scan_flops, f"{len(scan_flops - chained)} scan flops are in no chain")
    for group in range(GROUPS):
        sizes = lengths.get(group, [])
        if not check.expect(len(sizes) == CHAINS_PER_GROUP, f"group {group} has {len(sizes)} chains"):
            continue
        spread = (max(sizes) - min(sizes)) / max(sizes)
        check.expect(spread <= LENGTH_SPREAD, f"group {group} chain lengths {sizes} differ by {100 * spread:.1f}%")
        check.note(f"group {group}: {sum(sizes)} flops, chains {' '.join(map(str, sizes))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--scan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline")
    parser.add_argument("--stage", choices=["place", "final"], default="place")
    args = parser.parse_args()

    check = Check()
    try:
        outline = args.outline or args.config.replace("config.mk", "outline.mk")
        settings = read_settings([args.config, outline])
        halo = (float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
        db = odb.dbDatabase.create()
        if odb.read_db(db, args.odb) is None:
            raise RuntimeError(f"cannot read {args.odb}")
        block = db.getChip().getBlock()
        print(f"Floorplan check of {args.odb} at {args.stage}")
        macros = check_macros(check, block, settings, halo)
        check_utilization(check, block, settings, args.stage, macros, halo)
        check_pins(check, block, macros)
        check_layers(check, block, settings)
        check_chains(check, block, args.scan, args.stage)
        if args.stage == "final":
            check_routed(check, block)
    except Exception as error:  # a check that cannot run fails
        check.expect(False, f"check could not run: {type(error).__name__}: {error}")

    for failure in check.failures:
        print(f"FAIL {failure}")
    print("FLOORPLAN CHECK " + ("FAIL" if check.failures else "PASS"))
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
