#!/usr/bin/env python3
"""Hold the dcu hand-off views to the netlist, to each other and to the sessions that wrote them.

Run inside OpenROAD: openroad -python -exit scripts/check_views.py --views build/views
"""

import argparse
import bisect
import json
import os
import re
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import SIDES  # noqa: E402
from scan_sim import compare_scan_def, read_scan_def  # noqa: E402

CORNERS = ("fast", "typical", "slow")
MODES = ("func", "shift", "capture")
CLOCKS = ("core_clk", "scan_clk")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
OBSTRUCTED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
MESH_LAYERS = ("M8", "M9")

# Modes as the interface specification's test protocol sets them: the clock
# that times the ports, the ports that the mode holds, and the case analysis
# that its SDC must carry
MODE_CLOCK = {"func": "core_clk", "shift": "scan_clk", "capture": "scan_clk"}
HELD = {"func": {"test_mode", "scan_en"}, "shift": {"test_mode"}, "capture": {"test_mode"}}
CASES = {
    "func": {"test_mode": "0", "scan_en": "0"},
    "shift": {"test_mode": "1", "u_clock.u_shift_and/Y": "1"},
    "capture": {"test_mode": "1", "u_clock.u_shift_and/Y": "0"},
}
SCAN_IN = {f"scan_in[{bit}]" for bit in range(16)}

# Request bits 55:42 are read by no operation and response bits 55:42 are
# zero in every response (the interface specification, Command channel), so
# they carry no arc in any mode.
IDLE = {f"cp_req_data[{bit}]" for bit in range(42, 56)} | {f"cp_rsp_data[{bit}]" for bit in range(42, 56)}

# Ports whose hold check the mode cuts: core_rst_n has no removal check in
# functional mode (the specification, Timing exceptions).
NO_HOLD = {"func": {"core_rst_n"}}

# A model arc, read at the load the top puts on the port (its own pin
# capacitance plus the SDC's load), must lie this close to the arrival that
# its own session measured without derate. The model evaluates the port
# driver's own table at that load, so its arcs came out 1.4% to 2.0% above
# the session in run 11 at global route. A model of another corner is more
# than 30% off.
ARRIVAL_TOLERANCE_PS = 5.0
ARRIVAL_TOLERANCE = 0.03


class Check:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)

    def expect(self, condition, message):
        if not condition:
            self.fail(message)
        return condition

    def run(self, what, function, *args):
        """A section that cannot run fails, and the others still run."""
        try:
            return function(*args)
        except Exception as error:
            self.fail(f"{what} could not be checked: {type(error).__name__}: {error}")
            return None


# Netlist

def netlist_ports(path):
    """Bit-level ports of module dcu as {name: direction}, and the instance names"""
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
    instances = set()
    for escaped, plain in re.findall(r"^\s*[A-Za-z_]\w*\s+(?:\\(\S+)|([A-Za-z_][\w$]*))\s*\(", match.group(2), re.M):
        instances.add(escaped or plain)
    return ports, instances


def check_netlists(check, views):
    ports, instances = netlist_ports(os.path.join(views, "dcu.v"))
    print(f"  netlist: {len(ports)} port bits, {len(instances)} instances")
    supplied, _ = netlist_ports(os.path.join(views, "dcu_pg.v"))
    for name in sorted(set(SUPPLIES) - set(supplied)):
        check.fail(f"dcu_pg.v has no supply port {name}")
    for name in sorted(set(ports) ^ (set(supplied) - set(SUPPLIES))):
        check.fail(f"dcu_pg.v and dcu.v differ in port {name}")
    return ports, instances


# Abstract

def lef_view(path):
    """Size, each pin's direction, use and rectangles by layer, and the obstructions by layer"""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO dcu\s*$(.*?)^END dcu", text, re.S | re.M)
    if macro is None:
        raise RuntimeError(f"{path} has no MACRO dcu")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if size is None:
        raise RuntimeError(f"{path} gives dcu no SIZE")

    def shapes_of(section):
        shapes = []
        layer = None
        for line in section.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                shapes.append((layer, tuple(float(v) for v in found.groups())))
        return shapes

    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes_of(pin)}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    blocked = shapes_of(obstruction.group(1)) if obstruction else []
    return (float(size.group(1)), float(size.group(2))), pins, blocked


def check_abstract(check, views, netlist):
    (width, height), pins, blocked = lef_view(os.path.join(views, "dcu.lef"))
    signal = {n: p for n, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(netlist) - set(signal)):
        check.fail(f"LEF has no pin {name}")
    for name in sorted(set(signal) - set(netlist)):
        check.fail(f"LEF pin {name} is not a netlist port")

    # Signal pins on the edge that the interface specification gives them
    edges = {"west": lambda r: r[0] <= 0.001, "east": lambda r: r[2] >= width - 0.001,
             "south": lambda r: r[1] <= 0.001, "north": lambda r: r[3] >= height - 0.001}
    misplaced = []
    for name in sorted(set(signal) & set(netlist)):
        pin = signal[name]
        if pin["direction"] != netlist[name]:
            check.fail(f"LEF pin {name} is {pin['direction']}, the netlist says {netlist[name]}")
        side = next((s for pattern, s in SIDES if re.search(pattern, name)), None)
        if side is None or not pin["shapes"] or not any(edges[side](r) for _, r in pin["shapes"]):
            misplaced.append(f"{name} ({side or 'no side'})")
    for item in misplaced[:10]:
        check.fail(f"LEF pin {item} is not on its edge")
    if len(misplaced) > 10:
        check.fail(f"{len(misplaced) - 10} more LEF pins are off their edges")

    # Supplies on both mesh layers
    for name, use in SUPPLIES.items():
        if name not in pins or pins[name]["use"] != use:
            check.fail(f"LEF has no {use.lower()} pin {name}")
            continue
        layers = {layer for layer, _ in pins[name]["shapes"]}
        for layer in MESH_LAYERS:
            check.expect(layer in layers, f"LEF {use.lower()} pin {name} has no shape on {layer}")
        print(f"  LEF {use.lower()} pin {name} on {' '.join(sorted(layers))}")

    # Obstructions: every signal layer whole, nothing on the mesh layers
    whole = {layer for layer, r in blocked
             if r[0] <= 0.001 and r[1] <= 0.001 and r[2] >= width - 0.001 and r[3] >= height - 0.001}
    for layer in OBSTRUCTED_LAYERS:
        check.expect(layer in whole, f"LEF has no whole-layer obstruction on {layer}")
    for layer in MESH_LAYERS:
        check.expect(layer not in {l for l, _ in blocked}, f"LEF obstructs {layer}, which carries only the supply pins")
    others = sorted({l for l, _ in blocked} - set(OBSTRUCTED_LAYERS) - set(MESH_LAYERS))
    check.expect(not others, f"LEF obstructs layers other than the signal layers: {' '.join(others)}")
    print(f"  LEF: {width} x {height} um, {len(signal)} signal pins, {len(misplaced)} off their edges, "
          f"obstructions on {' '.join(sorted({l for l, _ in blocked}))}")
    return set(pins) - set(signal)


# Timing models

def groups(text, keyword):
    """Bodies of the Liberty groups named keyword, by brace matching"""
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
    """Header comment, and each pin's direction, capacitance and timing groups"""
    with open(path) as handle:
        text = handle.read()
    header = re.match(r"\s*/\*(.*?)\*/", text, re.S)
    unit = re.search(r'time_unit\s*:\s*"1(\w+)"', text)
    if unit is None or unit.group(1) != "ps":
        raise RuntimeError(f"{path} does not give times in ps")
    starts = [(m.start(), m.group(1), m.group(2)) for m in
              re.finditer(r'\bpin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', text)]
    if not starts:
        raise RuntimeError(f"{path} has no pins")
    pins = {}
    for index, (start, name, direction) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        capacitance = re.search(r"^\s*capacitance\s*:\s*([-\d.eE+]+)", body, re.M)
        arcs = []
        for block in groups(body, "timing"):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            tables = []
            for table in ("cell_rise", "cell_fall"):
                found = re.search(table + r'\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', block)
                if found:
                    tables.append(([float(v) for v in found.group(1).split(",")],
                                   [float(v) for v in found.group(2).split(",")]))
            arcs.append({"related": related.group(1) if related else None,
                         "type": kind.group(1) if kind else "combinational", "tables": tables})
        pins[name] = {"direction": direction,
                      "capacitance": float(capacitance.group(1)) if capacitance else 0.0, "arcs": arcs}
    return (header.group(1) if header else None), pins


def at_load(loads, delays, load):
    """Linear interpolation in a one-dimensional load table"""
    if len(loads) != len(delays) or len(loads) < 2:
        raise RuntimeError("malformed load table")
    index = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
    low, high = loads[index - 1], loads[index]
    return delays[index - 1] + (delays[index] - delays[index - 1]) * (load - low) / (high - low)


def read_session(path):
    """The figures that a model's own session wrote beside it"""
    session = {"outputs": {}, "internal": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("output", "internal"):
                session[{"output": "outputs"}.get(fields[0], fields[0])][(fields[1], fields[2], fields[3])] = \
                    float(fields[4])
            elif fields[0] in ("mode", "database", "corner", "sram_port_paths"):
                session[fields[0]] = fields[1]
            elif fields[0] == "parasitics":
                session["parasitics"] = " ".join(fields[1:])
    for key in ("mode", "corner", "parasitics", "sram_port_paths"):
        if key not in session:
            raise RuntimeError(f"{path} has no {key} line")
    return session


def check_model(check, views, mode, corner, netlist, supplies, loads):
    """One model against the netlist, the mode and its own session; its latest arc and its arc set"""
    label = f"{mode} {corner} model"
    path = os.path.join(views, f"dcu_{mode}_{corner}.lib")
    if not os.path.exists(path):
        check.fail(f"no {mode} {corner} timing model {path}")
        return None
    header, pins = liberty_view(path)
    session = read_session(os.path.join(views, f"dcu_{mode}_{corner}.arrival"))

    # What the model says it rests on
    if check.expect(header is not None, f"{label} has no header"):
        check.expect(f"mode {mode}, corner {corner}" in header, f"{label} header names another mode or corner")
        check.expect(f"SRAM pins on port paths: {session['sram_port_paths']}." in header,
                     f"{label} header does not give its session's SRAM pins on port paths "
                     f"({session['sram_port_paths']})")
        estimate = session["sram_port_paths"] != "0" or not session["parasitics"].startswith("extracted")
        if estimate:
            check.expect("estimates" in header, f"{label} rests on the SRAM view or estimated parasitics "
                                                f"and does not say its figures are estimates")
    check.expect(session["mode"] == mode and session["corner"] == corner,
                 f"{label}: its session file is for {session['mode']} {session['corner']}")
    check.expect(session["parasitics"].startswith("extracted"),
                 f"{label} rests on {session['parasitics']} parasitics")

    # Pins and directions
    for name in sorted(set(netlist) - set(pins)):
        check.fail(f"{label} has no pin {name}")
    for name in sorted(set(pins) - set(netlist) - supplies):
        check.fail(f"{label} pin {name} is not a netlist port")
    for name in sorted(set(pins) & set(netlist)):
        if pins[name]["direction"] != netlist[name]:
            check.fail(f"{label} pin {name} is {pins[name]['direction']}, the netlist says {netlist[name]}")

    # Outputs that only the stagger-group clocks launch can have no arc, and
    # the model must say how many there are.
    launched = {key[0] for key in session["outputs"]}
    unmodelled = {key[0] for key in session["internal"]} - launched
    if unmodelled and header is not None:
        check.expect(f"{len(unmodelled)} outputs are launched only by the delayed stagger-group clocks" in header,
                     f"{label} does not say that {len(unmodelled)} outputs have no arc")

    # Arcs that the mode calls for, and none that it rules out
    clock = MODE_CLOCK[mode]
    other = next(c for c in CLOCKS if c != clock)
    for name, pin in sorted(pins.items()):
        if name in supplies or name in CLOCKS:
            continue
        kinds = {arc["type"] for arc in pin["arcs"] if arc["related"] == clock}
        if any(arc["related"] == other for arc in pin["arcs"]):
            check.fail(f"{label}: {name} has an arc from {other}, which the mode stops")
        if name in HELD[mode] or name in IDLE:
            check.expect(not pin["arcs"], f"{label}: {name} has arcs, but the mode holds it or it is idle")
            continue
        if pin["direction"] == "output":
            if name not in unmodelled:
                check.expect(kinds & {"rising_edge", "falling_edge"},
                             f"{label}: {name} has no clock-to-output arc from {clock}")
        elif mode != "shift" or name in SCAN_IN:
            check.expect(any(k.startswith(("setup", "recovery")) for k in kinds),
                         f"{label}: {name} has no setup arc to {clock}")
            if name not in NO_HOLD.get(mode, set()):
                check.expect(any(k.startswith(("hold", "removal")) for k in kinds),
                             f"{label}: {name} has no hold arc to {clock}")

    # Each clock-to-output arc against its session, at the load the top sees
    latest = (0.0, "")
    arcs = set()
    measured = session["outputs"]
    compared = 0
    for name, pin in pins.items():
        for arc in pin["arcs"]:
            edge = {"rising_edge": "rise", "falling_edge": "fall"}.get(arc["type"])
            if edge is None or pin["direction"] != "output":
                if pin["direction"] == "input":
                    arcs.add((name, arc["related"], arc["type"]))
                continue
            key = (name, arc["related"], edge)
            arcs.add(key)
            if not arc["tables"]:
                check.fail(f"{label}: the arc {name} from {arc['related']} has no delay table")
                continue
            if loads is None:
                continue
            if name not in loads:
                check.fail(f"{label}: the {mode} SDC puts no load on {name}")
                continue
            load = pin["capacitance"] + loads[name]
            delay = max(at_load(l, d, load) for l, d in arc["tables"])
            latest = max(latest, (delay, name))
            if key not in measured:
                check.fail(f"{label}: {name} has an arc from {arc['related']} {edge}, which its session did not measure")
                continue
            compared += 1
            if abs(delay - measured[key]) > max(ARRIVAL_TOLERANCE_PS, ARRIVAL_TOLERANCE * measured[key]):
                check.fail(f"{label} gives {delay:.1f} ps from {arc['related']} to {name} at {load:.1f} fF, "
                           f"its session measured {measured[key]:.1f} ps")
    for key in sorted(set(measured) - arcs):
        check.fail(f"{label} has no arc for {key[0]} from {key[1]} {key[2]}, which its session measured")
    session_latest = max(measured.items(), key=lambda item: item[1]) if measured else (("none",), 0.0)
    internal = sorted({clock for _, clock, _ in session["internal"]})
    if internal:
        print(f"  {label}: {len(session['internal'])} output arrivals from clocks made inside the block "
              f"({' '.join(internal)}) have no arc in the model")
    print(f"  {label}: {len(pins)} pins, {len(arcs)} arcs, {compared} outputs held to the session; "
          f"latest {latest[1]} {latest[0]:.1f} ps (session: {session_latest[0][0]} {session_latest[1]:.1f} ps), "
          f"{session['sram_port_paths']} SRAM pins on port paths")
    return latest, arcs


def check_models(check, views, netlist, supplies, sdc_loads):
    for mode in MODES:
        results = {}
        for corner in CORNERS:
            loads = sdc_loads.get(mode)
            if loads is None:
                check.fail(f"{mode} {corner} model: no {mode} SDC to take the port loads from, arcs not compared")
            result = check.run(f"the {mode} {corner} model", check_model, check, views, mode, corner,
                               netlist, supplies, loads)
            if result:
                results[corner] = result
        present = [c for c in CORNERS if c in results]
        timed = present if sdc_loads.get(mode) is not None else []
        for faster, slower in zip(timed, timed[1:]):
            if not results[faster][0][0] < results[slower][0][0]:
                check.fail(f"{mode}: {faster} clock-to-output {results[faster][0][0]:.1f} ps is not below "
                           f"{slower} {results[slower][0][0]:.1f} ps")
        for corner in present[1:]:
            if results[corner][1] != results[present[0]][1]:
                check.fail(f"{mode}: the {corner} and {present[0]} models differ in their arcs")


# Parasitics

def spef_view(path):
    """Design name, port names and the number of nets"""
    design = None
    names = {}
    ports = set()
    nets = 0
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
                continue
            if nets:
                continue
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif re.match(r"\*[A-Z_]+\b", line):
                section = line.split()[0]
            elif section == "*NAME_MAP" and re.match(r"\*\d+\s+\S+\s*$", line):
                index, name = line.split()
                names[index] = name
            elif section == "*PORTS" and re.match(r"\S+\s+[IOB]\b", line):
                name = line.split()[0]
                ports.add(names.get(name, name).replace("\\", ""))
    return design, ports, nets


def check_parasitics(check, views, netlist):
    seen = {}
    for corner in CORNERS:
        path = os.path.join(views, f"dcu_{corner}.spef")
        if not os.path.exists(path):
            check.fail(f"no SPEF for the {corner} corner {path}")
            continue
        inode = os.stat(path).st_ino
        if inode not in seen:
            seen[inode] = (corner, spef_view(path))
        first, (design, ports, nets) = seen[inode]
        check.expect(design == "dcu", f"{corner} SPEF is for design {design}, not dcu")
        missing = sorted(set(netlist) - ports)
        check.expect(not missing, f"{corner} SPEF lacks {len(missing)} ports ({' '.join(missing[:4])})")
        check.expect(nets > 0, f"{corner} SPEF holds no net")
        same = f", the same file as {first}" if first != corner else ""
        print(f"  {corner} SPEF: design {design}, {len(ports)} ports, {nets} nets{same}")


# Constraints

# An object query as write_sdc gives it, with the names in braces or bare
OBJECT = r"\[get_(ports|pins|cells)\s+(?:-\w+\s+)*(?:\{([^}]*)\}|([^\s\[\]{}]+))\s*\]"


def object_names(match, first):
    """Kind and names of the object query whose groups start at first"""
    kind, braced, bare = match.group(first, first + 1, first + 2)
    return kind, [name.replace("\\", "") for name in (braced if braced is not None else bare).split()]


def check_constraints(check, views, netlist, instances):
    """Each mode's SDC, self-contained and on this netlist; the output loads it sets, by mode"""
    loads = {}
    for mode in MODES:
        path = os.path.join(views, "sdc", f"dcu_{mode}.sdc")
        if not os.path.exists(path):
            check.fail(f"no {mode} SDC {path}")
            continue
        with open(path) as handle:
            lines = [line.strip() for line in handle if line.strip() and not line.lstrip().startswith("#")]
        text = "\n".join(lines)
        for line in lines:
            if re.match(r"(source|read_sdc)\b", line) or re.search(r"(^|[\s{\"])/[A-Za-z]", line):
                check.fail(f"{mode} SDC reads or names an outside file: {line[:80]}")
        for clock in CLOCKS:
            check.expect(re.search(r"create_clock\b.*-name " + clock + r"\b", text),
                         f"{mode} SDC creates no clock {clock}")
        cases = {}
        for match in re.finditer(r"set_case_analysis\s+(\S+)\s+" + OBJECT, text):
            for name in object_names(match, 2)[1]:
                cases[name] = match.group(1)
        for name, value in CASES[mode].items():
            check.expect(cases.get(name) == value, f"{mode} SDC sets {name} to {cases.get(name, 'nothing')}, "
                                                   f"the mode needs {value}")
        unknown = set()
        for match in re.finditer(OBJECT, text):
            kind, names = object_names(match, 1)
            for name in names:
                if kind == "ports" and name not in netlist and name not in CLOCKS:
                    unknown.add(name)
                elif kind == "pins" and name.rsplit("/", 1)[0] not in instances:
                    unknown.add(name)
                elif kind == "cells" and name not in instances:
                    unknown.add(name)
        check.expect(not unknown, f"{mode} SDC names {len(unknown)} objects the netlist lacks "
                                  f"({' '.join(sorted(unknown)[:4])})")
        units = re.search(r"set_units\b.*-capacitance\s+(\S+)", text)
        scale = {"fF": 1.0, "1fF": 1.0, "pF": 1000.0, "1pF": 1000.0}.get(units.group(1) if units else "fF")
        if scale is None:
            check.fail(f"{mode} SDC gives capacitance in {units.group(1)}")
            continue
        loads[mode] = {}
        for match in re.finditer(r"set_load\s+(?:-pin_load\s+)?([\d.]+)\s+" + OBJECT, text):
            kind, names = object_names(match, 2)
            for name in names:
                if kind == "ports":
                    loads[mode][name] = float(match.group(1)) * scale
        print(f"  {mode} SDC: {len(lines)} commands, case analysis "
              f"{' '.join(f'{k}={v}' for k, v in sorted(cases.items()))}, {len(loads[mode])} port loads")
    return loads


# Layout

def gds_structures(path):
    """Names of the structures in a GDSII stream, and those that others reference"""
    defined = set()
    referenced = set()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    first = True
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            raise RuntimeError(f"{path}: bad record at byte {position}")
        if first and kind != 0x00:
            raise RuntimeError(f"{path} does not start with a GDSII header")
        first = False
        if kind in (0x06, 0x12):
            name = data[position + 4:position + length].rstrip(b"\0").decode()
            (defined if kind == 0x06 else referenced).add(name)
        if kind == 0x04:
            break
        position += length
    return defined, referenced


def check_layout(check, views):
    path = os.path.join(views, "dcu.gds")
    if not os.path.exists(path):
        check.fail(f"no GDS {path}")
        return
    defined, referenced = gds_structures(path)
    top = sorted(defined - referenced)
    check.expect(top == ["dcu"], f"GDS top structures are {' '.join(top) or 'none'}, not dcu alone")
    print(f"  GDS: {len(defined)} structures, top {' '.join(top)}")


# Scan chains

def check_scan(check, views):
    path = os.path.join(views, "dcu_scan.def")
    if not os.path.exists(path):
        check.fail(f"no scan DEF {path}")
        return
    with open(os.path.join(views, "dcu_scan_chains.json")) as handle:
        chains = json.load(handle)["chains"]
    problems = compare_scan_def(read_scan_def(path), chains)
    for problem in problems[:10]:
        check.fail(f"scan DEF: {problem}")
    if len(problems) > 10:
        check.fail(f"scan DEF: {len(problems) - 10} more differences from the chain file")
    print(f"  scan DEF: {len(chains)} chains in the chain file, {len(problems)} differences")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True)
    args = parser.parse_args()
    views = args.views
    check = Check()
    print(f"View check of {views}")

    found = check.run("the netlist", check_netlists, check, views)
    if found:
        netlist, instances = found
        supplies = check.run("the abstract", check_abstract, check, views, netlist)
        loads = check.run("the SDC", check_constraints, check, views, netlist, instances) or {}
        check_models(check, views, netlist, supplies if supplies is not None else set(SUPPLIES), loads)
        check.run("the parasitics", check_parasitics, check, views, netlist)
    check.run("the GDS", check_layout, check, views)
    check.run("the scan DEF", check_scan, check, views)

    for failure in check.failures:
        print(f"FAIL {failure}")
    print("VIEW CHECK " + ("FAIL" if check.failures else "PASS"))
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
