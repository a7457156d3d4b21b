#!/usr/bin/env python3
"""Scan shift and capture simulation of the dcu netlist through every chain"""

import argparse
import bisect
import glob
import gzip
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

CHAINS = 16
SRAMS = 12
FLUSH_EXTRA = 64

# Test protocol (ns)
# scan_clk is held low for two full periods from the fall before each capture
# pulse to the pulse and from its fall to the next rise, and scan_en moves no
# earlier than 3.0 ns after that fall and no later than 4.0 ns before that
# rise. Each run captures once at each end of the window.
HELD_LOW = 10.0
SCAN_EN_AFTER_FALL = 3.0
SCAN_EN_BEFORE_RISE = 4.0
WINDOWS = (("early", SCAN_EN_AFTER_FALL), ("late", HELD_LOW - SCAN_EN_BEFORE_RISE))
STAGGER_NAME = re.compile(r"^u_clock\.g_step\[(\d+)\]\.g_cell\[(\d+)\]\.u_delay$")
KIT_FILES = ("SIMPLE", "INVBUF", "AO", "OA", "SEQ")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}


class ScanSimError(Exception):
    pass


def note(text):
    print(f"scan-sim: {text}", flush=True)


# Netlist

def tokens(text):
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
    for match in pattern.finditer(text):
        token = match.group(0)
        if not token.startswith(("//", "/*")):
            yield token


def net_name(parts):
    """One connection as a net name: an escaped name, a port bit or a net"""
    if parts and parts[0].startswith("\\"):
        return parts[0][1:]
    return "".join(parts)


def read_netlist(path):
    """Instances of the flat top module as {name: (cell, {pin: net})}"""
    text = open(path).read()
    module = re.search(r"\bmodule\s+dcu\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ScanSimError(f"no module dcu in {path}")
    body = module.group(1)
    instances = {}
    declarations = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
    for statement in body.split(";")[1:]:
        parts = list(tokens(statement))
        if parts and parts[0] == "assign":
            # A net joined to another is followed like a buffer
            if "=" not in parts:
                raise ScanSimError(f"cannot read {' '.join(parts)}")
            equals = parts.index("=")
            instances[f"assign {len(instances)}"] = ("BUF_assign", {"Y": net_name(parts[1:equals]), "A": net_name(parts[equals + 1:])})
            continue
        if not parts or parts[0] in declarations:
            continue
        cell = parts[0]
        name = parts[1][1:] if parts[1].startswith("\\") else parts[1]
        pins = {}
        index = 3
        while index < len(parts):
            if parts[index] == "." and index + 2 < len(parts) and parts[index + 2] == "(":
                pin = parts[index + 1]
                depth = 1
                start = index + 3
                index = start
                while depth:
                    if parts[index] == "(":
                        depth += 1
                    elif parts[index] == ")":
                        depth -= 1
                    index += 1
                connection = parts[start:index - 1]
                if connection and "{" not in connection:
                    pins[pin] = net_name(connection)
            else:
                index += 1
        instances[name] = (cell, pins)
    return instances


def drivers(instances):
    result = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                result[net] = (name, pin)
    return result


def trace(net, driver_of, instances, ports_in):
    """Follow a net back through buffers and inverters to a flop, latch or port.
    Returns (source instance or port, inversion parity)."""
    parity = 0
    for _ in range(64):
        if net in ports_in:
            return ("port", net), parity
        if net not in driver_of:
            raise ScanSimError(f"net {net} has no driver")
        name, pin = driver_of[net]
        cell = instances[name][0]
        if re.match(r"(INV|CKINV)", cell):
            parity ^= 1
        elif not re.match(r"(BUF|HB)", cell):
            return (name, pin), parity
        net = instances[name][1]["A"]
    raise ScanSimError(f"net {net}: more than 64 buffers")


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# Chain file and structure

def read_chains(path):
    chains = json.load(open(path))["chains"]
    if len(chains) != CHAINS:
        raise ScanSimError(f"{path} holds {len(chains)} chains, expected {CHAINS}")
    if sorted(chain["chain"] for chain in chains) != list(range(CHAINS)):
        raise ScanSimError(f"{path}: chain numbers are not 0 to {CHAINS - 1}")
    return sorted(chains, key=lambda chain: chain["chain"])


# Scan DEF

def read_scan_def(path):
    """Chains of a DEF SCANCHAINS section as {name: {"start", "stop", "partition", "ordered", "floating"}},
    each start and stop a (component or PIN, pin) pair and each list element an (instance, in, out) triple"""
    text = open(path).read()
    section = re.search(r"^\s*SCANCHAINS\s+(\d+)\s*;(.*?)^\s*END\s+SCANCHAINS", text, re.S | re.M)
    if section is None:
        raise ScanSimError(f"{path} has no SCANCHAINS section")
    text = re.sub(r"#[^\n]*", "", section.group(2))
    chains = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ScanSimError(f"{path}: cannot read the scan chain statement '{' '.join(words[:6])}'")
        chain = {"start": None, "stop": None, "partition": None, "ordered": [], "floating": []}
        index = 2
        keyword = None
        while index < len(words):
            word = words[index]
            if word == "+":
                keyword = words[index + 1]
                index += 2
                if keyword in ("START", "STOP"):
                    point = words[index]
                    pin = words[index + 1] if index + 1 < len(words) and words[index + 1] != "+" else None
                    chain[keyword.lower()] = (point.replace("\\", ""), pin)
                    index += 2 if pin is not None else 1
                elif keyword == "PARTITION":
                    chain["partition"] = words[index]
                    index += 1
                elif keyword in ("ORDERED", "FLOATING"):
                    chain[keyword.lower()].append([])
                elif keyword != "COMMONSCANPINS":
                    raise ScanSimError(f"{path}: chain {words[1]}: keyword {keyword} is not read")
                continue
            if keyword in ("ORDERED", "FLOATING"):
                element = [word.replace("\\", ""), None, None]
                index += 1
                while index < len(words) and words[index] == "(":
                    end = words.index(")", index)
                    if words[index + 1] == "IN":
                        element[1] = words[index + 2]
                    elif words[index + 1] == "OUT":
                        element[2] = words[index + 2]
                    index = end + 1
                chain[keyword.lower()][-1].append(tuple(element))
            else:
                index += 1
        if words[1] in chains:
            raise ScanSimError(f"{path}: chain {words[1]} appears twice")
        chains[words[1]] = chain
    if len(chains) != int(section.group(1)):
        raise ScanSimError(f"{path}: SCANCHAINS {section.group(1)} announces {section.group(1)} chains and holds {len(chains)}")
    return chains


def compare_scan_def(scan_def, chains):
    """Differences between the chains of a scan DEF and the chain file, in shift order"""
    problems = []
    by_port = {}
    for name, chain in scan_def.items():
        start = chain["start"]
        if start is None or start[0] != "PIN":
            problems.append(f"DEF chain {name} starts at no scan_in port")
            continue
        by_port[start[1]] = (name, chain)
    if len(scan_def) != len(chains):
        problems.append(f"DEF holds {len(scan_def)} chains, the chain file {len(chains)}")
    for entry in sorted(chains, key=lambda item: item["chain"]):
        number = entry["chain"]
        if entry["scan_in"] not in by_port:
            problems.append(f"DEF chain {number}: no chain starts at {entry['scan_in']}")
            continue
        name, chain = by_port[entry["scan_in"]]
        if chain["stop"] != ("PIN", entry["scan_out"]):
            problems.append(f"DEF chain {number}: ends at {' '.join(filter(None, chain['stop'] or ('nothing',)))}, "
                            f"not {entry['scan_out']}")
        if chain["partition"] != f"group_{entry['group']}":
            problems.append(f"DEF chain {number}: partition {chain['partition']}, the chain file gives group {entry['group']}")
        if chain["floating"] or len(chain["ordered"]) != 1:
            problems.append(f"DEF chain {number}: {len(chain['floating'])} floating and {len(chain['ordered'])} ordered "
                            f"lists, not one ordered list")
        listed = [element for ordered in chain["ordered"] for element in ordered]
        expected = ([(entry["lockup"], "D", "Q")] if entry["lockup"] else []) \
            + [(flop, "SI", "QN") for flop in entry["flops"]] \
            + ([(entry["retime"], "D", "QN")] if entry["retime"] else [])
        if len(listed) != len(expected):
            problems.append(f"DEF chain {number}: {len(listed)} elements, the chain file {len(expected)}")
        for position, (found, wanted) in enumerate(zip(listed, expected)):
            if found != wanted:
                problems.append(f"DEF chain {number} position {position}: {found[0]} ({found[1]} to {found[2]}), "
                                f"the chain file has {wanted[0]} ({wanted[1]} to {wanted[2]})")
                break
    return problems


def def_chains(scan_def):
    """The chains of a scan DEF as chain file entries, numbered by their scan_in
    port, for the same netlist trace as the chain file. DEF carries no inversion."""
    entries = []
    problems = []
    roles = {("D", "Q"): "lockup", ("SI", "QN"): "flop", ("D", "QN"): "retime"}
    for name, chain in sorted(scan_def.items()):
        start, stop = chain["start"] or (None, None), chain["stop"] or (None, None)
        number = re.fullmatch(r"scan_in\[(\d+)\]", start[1] or "") if start[0] == "PIN" else None
        partition = re.fullmatch(r"group_(\d)", chain["partition"] or "")
        if number is None or stop[0] != "PIN" or partition is None or len(chain["ordered"]) != 1:
            problems.append(f"DEF chain {name}: not a chain from a scan_in port to a PIN in one group and one "
                            f"ordered list")
            continue
        entry = {"chain": int(number.group(1)), "group": int(partition.group(1)), "scan_in": start[1],
                 "scan_out": stop[1], "lockup": "", "retime": "", "flops": []}
        listed = chain["ordered"][0]
        for position, (instance, pin_in, pin_out) in enumerate(listed):
            role = roles.get((pin_in, pin_out))
            if role == "lockup" and position == 0:
                entry["lockup"] = instance
            elif role == "retime" and position == len(listed) - 1:
                entry["retime"] = instance
            elif role == "flop":
                entry["flops"].append(instance)
            else:
                problems.append(f"DEF chain {name} position {position}: {instance} ({pin_in} to {pin_out}) "
                                f"is no lockup latch, scan flop or retiming flop in its place")
        entry["length"] = len(entry["flops"])
        entry["bits"] = len(entry["flops"]) + (1 if entry["retime"] else 0)
        entries.append(entry)
    return entries, problems


def build_chains(chains, instances, inversion=True):
    """Elements of each chain from scan_in to scan_out with the inversion
    parity from scan_in to each element's input, taken from the netlist"""
    driver_of = drivers(instances)
    ports_in = {f"scan_in[{index}]" for index in range(CHAINS)}
    structure = []
    problems = []
    for chain in chains:
        number = chain["chain"]
        group = chain["group"]
        port_in = chain.get("scan_in", f"scan_in[{number}]")
        port_out = chain.get("scan_out", f"scan_out[{number}]")
        flops = list(chain["flops"])
        if chain["length"] != len(flops):
            problems.append(f"chain {number}: length {chain['length']} but {len(flops)} flops")
        delayed = group > 0
        if delayed != bool(chain["lockup"]) or delayed != bool(chain["retime"]):
            problems.append(f"chain {number}: group {group} with lockup '{chain['lockup']}' and retime '{chain['retime']}'")
        elements = flops + ([chain["retime"]] if chain["retime"] else [])
        if chain["bits"] != len(elements):
            problems.append(f"chain {number}: {chain['bits']} bits but {len(elements)} elements")
        for name in elements + ([chain["lockup"]] if chain["lockup"] else []):
            if name not in instances:
                raise ScanSimError(f"chain {number}: {name} is not in the netlist")

        # Head
        expected = ("port", port_in)
        head_parity = 0
        if chain["lockup"]:
            lockup_pins = instances[chain["lockup"]][1]
            source, head_parity = trace(lockup_pins["D"], driver_of, instances, ports_in)
            if source != expected:
                problems.append(f"chain {number}: lockup {chain['lockup']} is fed from {source[0]}, not {port_in}")
            expected = (chain["lockup"], "Q")

        # Links
        parities = []
        parity = head_parity
        for position, name in enumerate(elements):
            cell, pins = instances[name]
            pin = "SI" if cell.startswith("SDFH") else "D"
            if pin not in pins:
                raise ScanSimError(f"chain {number}: {name} ({cell}) has no {pin} connection")
            source, link = trace(pins[pin], driver_of, instances, ports_in)
            if source != expected:
                shown = source[1] if source[0] == "port" else source[0]
                problems.append(f"chain {number} position {position}: {name}.{pin} is fed from {shown}, not {expected[1] if expected[0] == 'port' else expected[0]}")
            if position == 0:
                parity = head_parity ^ link
            else:
                parity = parities[-1] ^ 1 ^ link
            parities.append(parity)
            expected = (name, "QN")

        # Tail
        source, tail = trace(port_out, driver_of, instances, set())
        if source != expected:
            problems.append(f"chain {number}: {port_out} is driven from {source[0]}, not {expected[0]}")
        netlist_inverted = parities[-1] ^ 1 ^ tail
        if inversion and netlist_inverted != int(chain["inverted"]):
            problems.append(f"chain {number}: the netlist inverts {bool(netlist_inverted)}, the chain file says {chain['inverted']}")
        structure.append({"chain": number, "group": group, "elements": elements, "parity": parities,
                          "inverted": int(chain.get("inverted", netlist_inverted))})
    return structure, problems


# Stagger cell delays from the Liberty tables

def liberty_cell(path, cell):
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(path, "rt").read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise ScanSimError(f"{cell} is not in {path}")
    depth = 0
    index = text.index("{", start)
    begin = index
    while True:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[begin:index]
        index += 1


def liberty_table(block, name):
    match = re.search(name + r'\s*\([^)]*\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);\s*values\s*\((.*?)\);', block, re.S)
    if not match:
        raise ScanSimError(f"no {name} table")
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
    return slews, loads, rows


def lookup(table, slew, load):
    slews, loads, rows = table

    def segment(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper, (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])

    s0, s1, fs = segment(slews, slew)
    l0, l1, fl = segment(loads, load)
    return (rows[s0][l0] * (1 - fs) * (1 - fl) + rows[s1][l0] * fs * (1 - fl)
            + rows[s0][l1] * (1 - fs) * fl + rows[s1][l1] * fs * fl)


def stagger_delay(flow_home, cell, corner, wire_load):
    """Rise and fall delay (ns) of one stagger cell driving the next one plus
    wire_load fF, at the slew that a long line of these cells settles to"""
    flavour = FLAVOURS[cell.rsplit("_", 1)[1]]
    pattern = f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_{flavour}_{corner}_nldm_*.lib*"
    files = sorted(glob.glob(pattern))
    if not files:
        raise ScanSimError(f"no Liberty file {pattern}")
    block = liberty_cell(files[0], cell)
    pin = re.search(r"pin\s*\(A\)\s*\{.*?\bcapacitance\s*:\s*([0-9.]+)\s*;", block, re.S)
    load = float(pin.group(1)) + wire_load
    tables = {name: liberty_table(block, name) for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
    rise_slew = fall_slew = 20.0
    for _ in range(50):
        rise_slew = lookup(tables["rise_transition"], rise_slew, load)
        fall_slew = lookup(tables["fall_transition"], fall_slew, load)
    rise = lookup(tables["cell_rise"], rise_slew, load) / 1000.0
    fall = lookup(tables["cell_fall"], fall_slew, load) / 1000.0
    return rise, fall, os.path.basename(files[0])


# Simulation models

def write_models(flow_home, path):
    """Kit cell models for Icarus: specify blocks removed, the timing-check
    copies of the inputs wired to the inputs, and 20 ps from clock to output
    on flops and latches so that a zero-delay clock tree cannot race its data"""
    stdcell = f"{flow_home}/platforms/asap7/verilog/stdcell"
    text = ""
    for kind in KIT_FILES:
        files = sorted(glob.glob(f"{stdcell}/asap7sc7p5t_{kind}_RVT_TT_*.v"))
        if len(files) != 1:
            raise ScanSimError(f"expected one kit model asap7sc7p5t_{kind}_RVT_TT_*.v in {stdcell}")
        text += open(files[0]).read()
    text += open(f"{stdcell}/empty.v").read()
    text = re.sub(r"^\s*// Timing\b.*?^(endmodule)", r"\1", text, flags=re.S | re.M)
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    text = re.sub(r"^(\s*)wire\s+(delayed_[^;]*);", lambda match: match.group(0) + "".join(
        f"\n{match.group(1)}assign {name.strip()} = {name.strip()[8:]};" for name in match.group(2).split(",") if not name.strip().endswith("__bar")), text, flags=re.M)
    text, outputs = re.subn(r"\bbuf\s*\(\s*(QN|Q)\s*,\s*(int_fwire_\w+)\s*\)", r"buf #(0.020) (\1, \2)", text)
    if outputs < 20:
        raise ScanSimError(f"only {outputs} flop and latch outputs found in the kit models")
    text = text.replace("`timescale 1ns/10ps", "`timescale 1ns/1ps")
    variants = [text] + [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text) for suffix in ("L", "SL")]
    with open(path, "w") as output:
        output.write("`timescale 1ns/1ps\n")
        output.write("\n".join(variants))

        # The stagger cells, with their delay set by the testbench
        output.write("""
`timescale 1ns/1ps
module scan_sim_delay (Y, A);
  output reg Y;
  input A;
  always @(A)
    Y <= #((A === 1'b1) ? scan_sim_tb.stagger_rise : scan_sim_tb.stagger_fall) A;
endmodule
""")


def write_sram_model(flow_home, path):
    # The kit's SRAM model ORs each write into the old row; the macro
    # overwrites, as in the project's four-state check.
    text = open(f"{flow_home}/platforms/asap7/verilog/fakeram_256x128.v").read()
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    text, count = re.subn(r"<= \(wd_in\) \| \(mem\[addr_in\]\);", "<= wd_in;", text)
    if count != 1:
        raise ScanSimError("the SRAM write model was not corrected")
    with open(path, "w") as output:
        output.write("`timescale 1ns/1ps\n" + text)


def write_netlist(source, path, stagger):
    text = open(source).read()
    pattern = re.compile(r"^(\s*)HB4xp67_ASAP7_75t_\w+(\s+\\u_clock\.g_step\[\d+\]\.g_cell\[\d+\]\.u_delay\s)", re.M)
    text, count = pattern.subn(r"\1scan_sim_delay\2", text)
    if count != len(stagger):
        raise ScanSimError(f"replaced {count} stagger cells in the netlist copy, found {len(stagger)}")
    with open(path, "w") as output:
        output.write("`timescale 1ns/1ps\n" + text)


def write_access(path, structure, srams):
    """Hierarchical access to every chain element and SRAM enable"""
    names = [name for chain in structure for name in chain["elements"]]
    lines = [f"localparam int STATE_BITS = {len(names)};",
             f"localparam int SRAM_COUNT = {len(srams)};",
             "logic [STATE_BITS-1:0] state;",
             "wire [SRAM_COUNT-1:0] sram_ce;"]
    for index, name in enumerate(srams):
        lines.append(f"assign sram_ce[{index}] = dut.{escape(name)}.ce_in;")
    lines.append("task automatic force_state();")
    for index, name in enumerate(names):
        lines.append(f"  if (state[{index}]) force dut.{escape(name)}.int_fwire_d = 1'b0;")
        lines.append(f"  else force dut.{escape(name)}.int_fwire_d = 1'b1;")
    lines.append("endtask")
    lines.append("task automatic release_state();")
    for name in names:
        lines.append(f"  release dut.{escape(name)}.int_fwire_d;")
    lines.append("endtask")
    lines.append("task automatic read_state();")
    for index, name in enumerate(names):
        lines.append(f"  state[{index}] = ~dut.{escape(name)}.QN;")
    lines.append("endtask")
    open(path, "w").write("\n".join(lines) + "\n")


# Stimulus and expected responses

def build_stimulus(structure, seed):
    """scan_in of every chain for every shift cycle, and the steps of a timed run"""
    longest = max(len(chain["elements"]) for chain in structure)
    flush = longest + FLUSH_EXTRA
    marker = [1, 1, 1, 0, 1, 0, 0, 0]
    streams = [[] for _ in structure]
    for chain in structure:
        bits = [(cycle >> 1) & 1 for cycle in range(flush)]
        start = 16 + 8 * chain["chain"]
        bits[start:start + len(marker)] = marker
        streams[chain["chain"]].extend(bits)
    generator = random.Random(seed)
    for _ in range(len(WINDOWS) + 1):
        for chain in structure:
            streams[chain["chain"]].extend(generator.getrandbits(1) for _ in range(longest))
    steps = [("shift", flush), ("dump", "flush"), ("shift", longest)]
    for pattern in range(len(WINDOWS)):
        steps += [("dump", f"load_{pattern}"), ("capture", pattern), ("dump", f"capture_{pattern}"), ("shift", longest)]
    return streams, steps


def expected_responses(structure, streams, steps, captured):
    """Expected scan_out samples of every chain, with None where no value is
    known, and the state of every element before each capture. Each chain is
    followed as a plain shift register of bits taken relative to scan_in."""
    results = []
    for chain in structure:
        length = len(chain["elements"])
        parity = chain["parity"]
        register = [None] * length
        cycle = 0
        samples = []
        states = {}
        offset = sum(len(c["elements"]) for c in structure if c["chain"] < chain["chain"])
        captures = 0
        region, owner = "flush", None
        for step in steps:
            if step[0] == "shift":
                for _ in range(step[1]):
                    register = [streams[chain["chain"]][cycle]] + register[:-1]
                    cycle += 1
                    last = register[-1]
                    samples.append((region, owner, None if last is None else last ^ chain["inverted"]))
            elif step[0] == "dump" and not step[1].startswith("capture"):
                states[step[1]] = [None if bit is None else bit ^ parity[index] for index, bit in enumerate(register)]
            elif step[0] == "capture":
                state = captured[captures][offset:offset + length]
                register = [None if value is None else value ^ parity[index] for index, value in enumerate(state)]
                region, owner = "unload", captures
                last = register[-1]
                samples.append((region, owner, None if last is None else last ^ chain["inverted"]))
                captures += 1
        results.append({"samples": samples, "states": states})
    return results


# Runs

def read_state(path, bits):
    values = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        values.append(None if line in ("x", "z", "X", "Z") else int(line))
    if len(values) != bits:
        raise ScanSimError(f"{path} holds {len(values)} bits, expected {bits}")
    return values


def write_state(path, values):
    with open(path, "w") as output:
        for value in values:
            output.write(f"{value}\n")


def run(command, log, timeout):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", default="", help="gate netlist of dcu; written from --odb when not given")
    parser.add_argument("--odb", default="", help="database to write the netlist from")
    parser.add_argument("--chains", required=True, help="chain definition written by the flow")
    parser.add_argument("--scan-def", required=True, help="DEF with the SCANCHAINS section of the same database")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--corners", default="ss,ff")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--wire-load", type=float, default=0.5, help="wire load of a stagger cell, fF")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each simulation")
    parser.add_argument("--held-low", type=float, default=HELD_LOW,
                        help="low time of scan_clk around a capture given to the testbench, ns; "
                             "anything but the protocol's fails")
    args = parser.parse_args()
    started = time.time()
    failures = []
    try:
        failures = simulate(args)
    except (ScanSimError, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        failures = [str(error)]
    note(f"run time {time.time() - started:.0f} s")
    if failures:
        note("FAIL (" + "; ".join(failures[:8]) + (f"; {len(failures) - 8} more" if len(failures) > 8 else "") + ")")
        return 1
    note("PASS")
    return 0


def simulate(args):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise ScanSimError(f"{tool} is missing")

    # Netlist
    netlist = args.netlist
    if not netlist:
        if not args.odb or not os.path.isfile(args.odb):
            raise ScanSimError(f"no netlist given and no database {args.odb}")
        netlist = os.path.join(work, "dcu_final.v")
        if os.path.exists(netlist):
            os.remove(netlist)
        environment = dict(os.environ, SCAN_ODB=os.path.abspath(args.odb), SCAN_NETLIST=netlist)
        command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(root, "scripts", "scan_sim_netlist.tcl")]
        with open(os.path.join(work, "netlist.log"), "w") as log:
            subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=600)
        if not os.path.isfile(netlist):
            raise ScanSimError(f"openroad wrote no netlist from {args.odb}")
        note(f"netlist written from {args.odb}")
    for path in (netlist, args.chains, args.scan_def):
        if not os.path.isfile(path):
            raise ScanSimError(f"missing file {path}")
    instances = read_netlist(netlist)
    chains = read_chains(args.chains)
    structure, problems = build_chains(chains, instances)
    for problem in problems:
        note(problem)
    failures = [f"chain file differs from the netlist ({len(problems)} items)"] if problems else []

    # The chains as test tools read them: traced in the netlist, then held to
    # the chain file element by element
    scan_def = read_scan_def(args.scan_def)
    entries, traced = def_chains(scan_def)
    for entry in entries:
        missing = [name for name in [entry["lockup"], entry["retime"]] + entry["flops"] if name and name not in instances]
        if missing:
            traced.append(f"DEF chain {entry['chain']}: {len(missing)} cells are not in the netlist, {missing[0]} first")
    if not any("not in the netlist" in problem for problem in traced):
        traced += [f"DEF {problem}" for problem in build_chains(entries, instances, inversion=False)[1]]
    for problem in traced:
        note(problem)
    note(f"scan DEF {args.scan_def}: {len(entries)} chains, {len(traced)} differences from the netlist: "
         + ("FAIL" if traced or len(entries) != CHAINS else "PASS"))
    if traced or len(entries) != CHAINS:
        failures.append(f"scan DEF differs from the netlist ({len(traced)} items, {len(entries)} chains)")
    def_problems = compare_scan_def(scan_def, chains)
    for problem in def_problems:
        note(problem)
    note(f"scan DEF {args.scan_def}: {len(def_problems)} differences from the chain file: "
         + ("FAIL" if def_problems else "PASS"))
    if def_problems:
        failures.append(f"scan DEF differs from the chain file ({len(def_problems)} items)")
    note(f"{len(instances)} cells, {CHAINS} chains of {min(len(c['elements']) for c in structure)} to {max(len(c['elements']) for c in structure)} bits")

    # Stagger cells and their delays
    stagger = {name: cell for name, (cell, _) in instances.items() if STAGGER_NAME.match(name)}
    steps_found = {}
    for name in stagger:
        step = int(STAGGER_NAME.match(name).group(1))
        steps_found[step] = steps_found.get(step, 0) + 1
    if sorted(steps_found) != [1, 2, 3]:
        raise ScanSimError(f"stagger cells found for steps {sorted(steps_found)}, expected 1 to 3")
    types = sorted(set(stagger.values()))
    if len(types) != 1:
        raise ScanSimError(f"stagger cells of more than one type: {types}")
    note("stagger cells a step: " + ", ".join(f"{step}: {count}" for step, count in sorted(steps_found.items())) + f" ({types[0]})")
    corners = {}
    line = len(stagger)
    for corner in ("SS", "FF"):
        rise, fall, library = stagger_delay(args.flow_home, types[0], corner, args.wire_load)
        corners[corner.lower()] = (rise, fall)
        note(f"{corner} stagger cell from {library}: rise {rise * 1000:.1f} ps, fall {fall * 1000:.1f} ps; "
             f"group 3 rise {line * rise:.3f} ns, fall {line * fall:.3f} ns after scan_clk")

    note(f"capture: scan_clk held low {args.held_low:g} ns before and after each pulse, scan_en moved " + " and ".join(
             f"{delay:g} ns after the fall, {args.held_low - delay:g} ns before the rise ({window})"
             for window, delay in WINDOWS))

    srams = sorted(name for name, (cell_name, _) in instances.items() if cell_name.startswith("fakeram"))
    if len(srams) != SRAMS:
        raise ScanSimError(f"{len(srams)} SRAM macros in the netlist, expected {SRAMS}")

    # Sources
    write_models(args.flow_home, os.path.join(work, "cells.v"))
    write_sram_model(args.flow_home, os.path.join(work, "fakeram_256x128.v"))
    write_netlist(netlist, os.path.join(work, "dcu_netlist.v"), stagger)
    write_access(os.path.join(work, "scan_sim_access.svh"), structure, srams)
    streams, steps = build_stimulus(structure, args.seed)
    with open(os.path.join(work, "scan_in.txt"), "w") as output:
        for cycle in range(len(streams[0])):
            output.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    bits = sum(len(chain["elements"]) for chain in structure)

    # Compile once, for every run
    vvp_file = os.path.join(work, "scan_sim.vvp")
    command = ["iverilog", "-g2012", "-o", vvp_file, "-s", "scan_sim_tb", "-I", work,
               os.path.join(root, "scripts", "scan_sim_tb.sv"), os.path.join(work, "dcu_netlist.v"),
               os.path.join(work, "cells.v"), os.path.join(work, "fakeram_256x128.v")]
    begin = time.time()
    if run(command, os.path.join(work, "compile.log"), 1800) != 0:
        raise ScanSimError(f"compile error, see {work}/compile.log")
    note(f"compiled in {time.time() - begin:.0f} s")

    # Reference: the intended loaded states, put into the flops directly
    dry = expected_responses(structure, streams, steps, [[0] * bits] * len(WINDOWS))
    reference_dir = os.path.join(work, "reference")
    os.makedirs(reference_dir, exist_ok=True)
    program = []
    for pattern in range(len(WINDOWS)):
        state = [value for result in dry for value in result["states"][f"load_{pattern}"]]
        if None in state:
            raise ScanSimError("a loaded state is not fully known")
        write_state(os.path.join(reference_dir, f"intended_{pattern}.txt"), state)
        program += [f"deposit intended_{pattern}.txt", f"capture {WINDOWS[0][1]} {args.held_low}",
                    f"dump capture_{pattern}.txt"]
    runs = {"reference": (reference_dir, program, 0.0, 0.0)}

    # One timed run for each corner, with a capture at each end of the scan_en window
    for corner in args.corners.split(","):
        if corner not in corners:
            raise ScanSimError(f"unknown corner {corner}")
        corner_dir = os.path.join(work, corner)
        os.makedirs(corner_dir, exist_ok=True)
        program = []
        for step in steps:
            if step[0] == "shift":
                program.append(f"shift {step[1]}")
            elif step[0] == "dump":
                program.append(f"dump {step[1]}.txt")
            else:
                program.append(f"capture {WINDOWS[step[1]][1]} {args.held_low}")
        runs[corner] = (corner_dir, program) + corners[corner]

    def simulate_one(item):
        name, (directory, program, rise, fall) = item
        for stale in glob.glob(os.path.join(directory, "*.txt")):
            if not os.path.basename(stale).startswith("intended_"):
                os.remove(stale)
        with open(os.path.join(directory, "program.txt"), "w") as output:
            output.write("\n".join(program) + "\n")
        command = ["vvp", "-n", vvp_file, f"+program={directory}/program.txt", f"+dir={directory}",
                   f"+stream={work}/scan_in.txt", f"+rise={rise:.4f}", f"+fall={fall:.4f}"]
        begin = time.time()
        status = run(command, os.path.join(directory, "sim.log"), args.timeout)
        return name, status, time.time() - begin

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outcomes = list(pool.map(simulate_one, runs.items()))
    for name, status, seconds in outcomes:
        log = open(os.path.join(runs[name][0], "sim.log")).read()
        note(f"{name} simulated in {seconds:.0f} s")
        if status != 0 or "scan_sim_tb: done" not in log:
            failures.append(f"{name} simulation did not finish, see {runs[name][0]}/sim.log")
    if any("did not finish" in failure for failure in failures):
        return failures

    # Expected values from the reference
    captured = [read_state(os.path.join(reference_dir, f"capture_{pattern}.txt"), bits) for pattern in range(len(WINDOWS))]
    unknown = sum(value is None for state in captured for value in state)
    note(f"reference capture: {unknown} of {bits * len(WINDOWS)} captured bits unknown, left out of the comparison")
    expected = expected_responses(structure, streams, steps, captured)

    # Compare each corner and window
    for corner in args.corners.split(","):
        directory = runs[corner][0]
        log = open(os.path.join(directory, "sim.log")).read()

        # The window ends as the testbench applied them, in capture order
        applied = [tuple(float(value) for value in found) for found in re.findall(
            r"^scan_sim_tb: capture scan_en fell ([\d.]+) ns after the fall and ([\d.]+) ns before the rise, "
            r"rose ([\d.]+) ns after the fall and ([\d.]+) ns before the rise$", log, re.M)]
        wanted = [(delay, HELD_LOW - delay, delay, HELD_LOW - delay) for _, delay in WINDOWS]
        exact = len(applied) == len(wanted) and all(
            abs(a - b) < 0.001 for found, goal in zip(applied, wanted) for a, b in zip(found, goal))
        note(f"{corner} scan_en changes (after the fall, before the rise): "
             + "; ".join(" ".join(f"{value:g}" for value in found) for found in applied)
             + (": PASS" if exact else f": FAIL, expected {wanted}"))
        if not exact:
            failures.append(f"{corner}: scan_en not at the window ends")
        sram_errors = re.findall(r"^scan_sim_tb: SRAM.*$", log, re.M)
        note(f"{corner} SRAM chip enables low in shift ({len(srams)} macros): " + ("PASS" if not sram_errors else f"FAIL, {sram_errors[0]}"))
        if sram_errors:
            failures.append(f"{corner}: SRAM enabled in shift")
        samples = [line.strip() for line in open(os.path.join(directory, "scan_out.txt")) if line.strip()]
        if len(samples) != len(expected[0]["samples"]):
            raise ScanSimError(f"{corner}: {len(samples)} scan_out samples, expected {len(expected[0]['samples'])}")
        dumped = {name: read_state(os.path.join(directory, f"{name}.txt"), bits) for name in expected[0]["states"]}
        dumped.update({f"capture_{pattern}": read_state(os.path.join(directory, f"capture_{pattern}.txt"), bits)
                       for pattern in range(len(WINDOWS))})
        for pattern, (window, _) in enumerate(WINDOWS):
            offset = 0
            for chain, result in zip(structure, expected):
                number = chain["chain"]
                length = len(chain["elements"])
                counts = {"flush": [0, 0], "unload": [0, 0]}
                x_bad = masked = 0
                first_bad = None
                for index, (region, owner, value) in enumerate(result["samples"]):
                    if region == "unload" and owner != pattern:
                        continue
                    actual = samples[index][CHAINS - 1 - number]
                    if value is None:
                        masked += region == "unload"
                        continue
                    good = actual == str(value)
                    x_bad += actual not in "01"
                    counts[region][0] += 1
                    counts[region][1] += not good
                    if not good and first_bad is None:
                        first_bad = (index, value, actual)
                span = range(offset, offset + length)
                flush_state_bad = sum(dumped["flush"][i] != result["states"]["flush"][i - offset] for i in span)
                load_bad = sum(dumped[f"load_{pattern}"][i] != result["states"][f"load_{pattern}"][i - offset] for i in span)
                capture_bad = sum(captured[pattern][i] is not None and dumped[f"capture_{pattern}"][i] != captured[pattern][i] for i in span)
                offset += length
                bad = counts["flush"][1] + counts["unload"][1] + flush_state_bad + load_bad + capture_bad
                verdict = "FAIL" if bad else "PASS"
                line = (f"{corner}_{window} chain {number:2d} group {chain['group']} bits {length}: "
                        f"flush {counts['flush'][0] - counts['flush'][1]}/{counts['flush'][0]}, "
                        f"unload {counts['unload'][0] - counts['unload'][1]}/{counts['unload'][0]} ({masked} unknown), "
                        f"wrong flops after flush {flush_state_bad}, load {load_bad}, capture {capture_bad}")
                if x_bad:
                    line += f", {x_bad} X on scan_out"
                if first_bad:
                    line += f", first miss at sample {first_bad[0]} (expected {first_bad[1]}, got {first_bad[2]})"
                note(f"{line}: {verdict}")
                if bad:
                    failures.append(f"{corner}_{window} chain {number}")
    return failures


if __name__ == "__main__":
    sys.exit(main())
