#!/usr/bin/env python3
"""Hold the dcu hand-off views to the netlist and to each other.

Run inside OpenROAD: openroad -python -exit scripts/check_views.py --views build/views
"""

import argparse
import bisect
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import SIDES  # noqa: E402

CORNERS = ("fast", "typical", "slow")
REQUIRED_CORNERS = ("fast", "slow")
CLOCK = "core_clk"
# The model is read at the load that the func mode puts on every output.
OUTPUT_LOAD_FF = 4.0
# The model's clock-to-output must lie this close to the arrival that its own
# session measured, so a view written with another corner's timing fails.
ARRIVAL_TOLERANCE = 0.10
SUPPLY_PIN_LAYER = "M9"
SUPPLY_MESH_LAYERS = ("M8", "M9")


def netlist_ports(path):
    """Bit-level ports of module dcu, as {name: direction}."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module dcu\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if match is None:
        raise RuntimeError(f"{path} has no module dcu")
    ports = {}
    for kind, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(2), re.M):
        for name in (n.strip() for n in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    if not ports:
        raise RuntimeError(f"module dcu in {path} declares no ports")
    return ports


def lef_view(path):
    """Size, and each pin's direction, use and rectangles by layer."""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO dcu\s*$(.*?)^END dcu", text, re.S | re.M)
    if macro is None:
        raise RuntimeError(f"{path} has no MACRO dcu")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if size is None:
        raise RuntimeError(f"{path} gives dcu no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                shapes.append((layer, tuple(float(v) for v in found.groups())))
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    blocked = set(re.findall(r"LAYER\s+(\S+)", obstruction.group(1))) if obstruction else set()
    return (float(size.group(1)), float(size.group(2))), pins, blocked


def groups(text, keyword):
    """Bodies of the Liberty groups named keyword, by brace matching."""
    found = []
    for match in re.finditer(r"\b" + keyword + r"\s*\([^)]*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        if depth:
            raise RuntimeError(f"unbalanced {keyword} group")
        found.append(text[match.end():position - 1])
    return found


def liberty_view(path):
    """Pin directions, and each output's rising-edge arc tables from core_clk."""
    with open(path) as handle:
        text = handle.read()
    pins = {}
    arcs = {}
    starts = [(m.start(), m.group(1), m.group(2)) for m in
              re.finditer(r'\bpin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', text)]
    if not starts:
        raise RuntimeError(f"{path} has no pins")
    for index, (start, name, direction) in enumerate(starts):
        pins[name] = direction
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        for block in groups(body, "timing"):
            if f'related_pin : "{CLOCK}"' not in block or "timing_type : rising_edge" not in block:
                continue
            for table in ("cell_rise", "cell_fall"):
                found = re.search(table + r'\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', block)
                if found:
                    loads = [float(v) for v in found.group(1).split(",")]
                    delays = [float(v) for v in found.group(2).split(",")]
                    arcs.setdefault(name, []).append((loads, delays))
    unit = re.search(r'time_unit\s*:\s*"1(\w+)"', text)
    if unit is None or unit.group(1) != "ps":
        raise RuntimeError(f"{path} does not give times in ps")
    return pins, arcs


def at_load(loads, delays, load):
    """Linear interpolation in a one-dimensional load table."""
    if len(loads) != len(delays) or len(loads) < 2:
        raise RuntimeError("malformed load table")
    index = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
    low, high = loads[index - 1], loads[index]
    return delays[index - 1] + (delays[index] - delays[index - 1]) * (load - low) / (high - low)


def read_arrival(path):
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "output_arrival_ps":
                return float(fields[1]), fields[2] if len(fields) > 2 else ""
    raise RuntimeError(f"{path} has no output_arrival_ps line")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    args = parser.parse_args()

    failures = []
    try:
        netlist = netlist_ports(os.path.join(args.views, "dcu.v"))
        print(f"View check of {args.views}")
        print(f"  netlist: {len(netlist)} port bits")

        # Abstract: pins, directions, edges and the supply mesh
        (width, height), lef_pins, blocked = lef_view(os.path.join(args.views, "dcu.lef"))
        signal = {n: p for n, p in lef_pins.items() if p["use"] not in ("POWER", "GROUND")}
        supplies = set(lef_pins) - set(signal)
        for name in sorted(set(netlist) - set(signal)):
            failures.append(f"LEF has no pin {name}")
        for name in sorted(set(signal) - set(netlist)):
            failures.append(f"LEF pin {name} is not a netlist port")
        edges = {"west": lambda r: r[0] <= 0.001, "east": lambda r: r[2] >= width - 0.001,
                 "south": lambda r: r[1] <= 0.001, "north": lambda r: r[3] >= height - 0.001}
        misplaced = []
        for name in sorted(set(signal) & set(netlist)):
            pin = signal[name]
            if pin["direction"] != netlist[name]:
                failures.append(f"LEF pin {name} is {pin['direction']}, the netlist says {netlist[name]}")
            side = next((s for pattern, s in SIDES if re.search(pattern, name)), None)
            if side is None or not pin["shapes"] or not any(edges[side](r) for _, r in pin["shapes"]):
                misplaced.append(f"{name} ({side or 'no side'})")
        for item in misplaced[:10]:
            failures.append(f"LEF pin {item} is not on its edge")
        if len(misplaced) > 10:
            failures.append(f"{len(misplaced) - 10} more LEF pins are off their edges")
        for use in ("POWER", "GROUND"):
            supply = [n for n, p in lef_pins.items() if p["use"] == use]
            layers = {layer for n in supply for layer, _ in lef_pins[n]["shapes"]}
            if SUPPLY_PIN_LAYER not in layers:
                failures.append(f"LEF has no {use.lower()} pin on {SUPPLY_PIN_LAYER} ({' '.join(supply) or 'no pin'})")
            print(f"  LEF {use.lower()} pins {' '.join(supply) or 'none'} on {' '.join(sorted(layers)) or 'no layer'}")
        for layer in SUPPLY_MESH_LAYERS:
            if layer not in blocked and not any(layer == l for p in lef_pins.values() for l, _ in p["shapes"]):
                failures.append(f"LEF shows nothing of the {layer} supply mesh")
        print(f"  LEF: {width} x {height} um, {len(signal)} signal pins, {len(misplaced)} off their edges, "
              f"obstructions on {' '.join(sorted(blocked))}")

        # Timing models: pins and directions, then clock to output by corner
        worst = {}
        for corner in CORNERS:
            path = os.path.join(args.views, f"dcu_{corner}.lib")
            if not os.path.exists(path):
                if corner in REQUIRED_CORNERS:
                    failures.append(f"no {corner} timing model {path}")
                continue
            pins, arcs = liberty_view(path)
            for name in sorted(set(netlist) - set(pins)):
                failures.append(f"{corner} model has no pin {name}")
            # write_timing_model keeps the supplies as plain input pins
            for name in sorted(set(pins) - set(netlist) - supplies):
                failures.append(f"{corner} model pin {name} is not a netlist port")
            for name in sorted(set(pins) & set(netlist)):
                if pins[name] != netlist[name]:
                    failures.append(f"{corner} model pin {name} is {pins[name]}, the netlist says {netlist[name]}")
            if not arcs:
                failures.append(f"{corner} model has no clock-to-output arc from {CLOCK}")
                continue
            delays = {name: max(at_load(l, d, OUTPUT_LOAD_FF) for l, d in tables) for name, tables in arcs.items()}
            port = max(delays, key=delays.get)
            worst[corner] = (delays[port], port, len(delays))
            measured, measured_port = read_arrival(os.path.join(args.views, f"dcu_{corner}.arrival"))
            print(f"  {corner} model: {len(pins)} pins, {len(delays)} clock-to-output arcs, latest {port} "
                  f"{delays[port]:.1f} ps at {OUTPUT_LOAD_FF:g} fF; its session measured {measured:.1f} ps "
                  f"at {measured_port}")
            if abs(delays[port] - measured) > ARRIVAL_TOLERANCE * measured:
                failures.append(f"{corner} model gives {delays[port]:.1f} ps clock to output, its corner "
                                f"measured {measured:.1f} ps")
        present = [c for c in CORNERS if c in worst]
        for faster, slower in zip(present, present[1:]):
            if not worst[faster][0] < worst[slower][0]:
                failures.append(f"{faster} clock-to-output {worst[faster][0]:.1f} ps is not below "
                                f"{slower} {worst[slower][0]:.1f} ps")
        counts = {c: worst[c][2] for c in present}
        if len(set(counts.values())) > 1:
            failures.append(f"the models differ in their clock-to-output arcs: {counts}")
    except Exception as error:  # a check that cannot run fails
        failures.append(f"check could not run: {type(error).__name__}: {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("VIEW CHECK " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
