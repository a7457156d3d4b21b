#!/usr/bin/env python3
"""Break a set of dcu views on purpose. Every view is linked in from the good set, and those
broken are written afresh, so the good files are never touched."""

import os
import re
import shutil
import sys

good, bad = sys.argv[1], sys.argv[2]


def link_tree(source, target):
    os.makedirs(target, exist_ok=True)
    for name in os.listdir(source):
        path = os.path.join(source, name)
        if os.path.abspath(path) == os.path.abspath(bad):
            continue
        if os.path.isdir(path):
            if name == "sdc":
                link_tree(path, os.path.join(target, name))
            continue
        try:
            os.link(path, os.path.join(target, name))
        except OSError:
            shutil.copy(path, os.path.join(target, name))


def change(text, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.S | re.M)
    if count != 1:
        sys.exit(f"cannot break the views: {what} not found")
    return changed


def read(name):
    with open(os.path.join(good, name)) as handle:
        return handle.read()


def write(name, text):
    path = os.path.join(bad, name)
    os.remove(path)
    with open(path, "w") as handle:
        handle.write(text)


def remove(name):
    # Views that a database short of routing lacks are missing from both sets
    path = os.path.join(bad, name)
    if os.path.exists(path):
        os.remove(path)


link_tree(good, bad)

# The fast functional model as several loaded corners write it, with the slow timing
slow = read("dcu_func_slow.lib")
fast = change(slow, r"library \(dcu_func_slow\)", "library (dcu_func_fast)", "library name")
write("dcu_func_fast.lib", change(fast, r"corner slow \(SS\)", "corner fast (FF)", "model header"))

# scan_en dropped from the slow functional model
write("dcu_func_slow.lib", change(slow, r'^(\s*)pin\("scan_en"\) \{.*?^\1\}\n', "", "pin scan_en"))

# One clock-to-output arc of the slow capture model 20% late
capture = read("dcu_capture_slow.lib")
write("dcu_capture_slow.lib", change(
    capture, r'(pin\("scan_out\[3\]"\).*?cell_rise\(\w+\) \{\s*index_1\("[^"]+"\);\s*values\(")([^"]+)',
    lambda m: m.group(1) + ",".join(f"{float(v) * 1.2:.5f}" for v in m.group(2).split(",")), "scan_out[3] arc"))

# Headers that no longer say what the models rest on
capture = read("dcu_capture_fast.lib")
write("dcu_capture_fast.lib", change(capture, r"^\s*The figures of this model are estimates\.\n", "",
                                     "estimate line of the fast capture model"))
shift = read("dcu_shift_fast.lib")
write("dcu_shift_fast.lib", change(shift, r"^\s*\d+ outputs are launched only by[^\n]*\n", "",
                                   "unmodelled outputs line of the fast shift model"))

# A model, a SPEF, an SDC and the GDS gone
remove("dcu_capture_typical.lib")
remove("dcu_fast.spef")
remove("sdc/dcu_shift.sdc")
remove("dcu.gds")

# The capture SDC without the stagger select held low
sdc = read("sdc/dcu_capture.sdc")
write("sdc/dcu_capture.sdc", change(sdc, r"^set_case_analysis 0 \[get_pins \{?u_clock\.u_shift_and/Y\}?\]\n", "",
                                    "stagger select case"))

# inv_valid moved to the south edge, fill_ready turned into an input, VDD
# taken off M9, the M4 obstruction dropped and one put on M8
lef = read("dcu.lef")
lef = change(lef, r"(PIN inv_valid\n.*?RECT\s+)([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)",
             lambda m: f"{m.group(1)}{m.group(2)} 0 {m.group(4)} "
                       f"{float(m.group(5)) - float(m.group(3)):.3f}", "pin inv_valid")
lef = change(lef, r"(PIN fill_ready\n\s*DIRECTION) OUTPUT", r"\1 INPUT", "pin fill_ready")
lef = change(lef, r"(PIN VDD\n.*?)(^\s*END VDD)", lambda m: m.group(1).replace("LAYER M9 ;", "LAYER M7 ;") + m.group(2),
             "pin VDD")
pins, obstructions = lef.split("\n  OBS\n")
obstructions = change(obstructions, r"\n\s*LAYER M4 ;\n\s*RECT[^;]*;", "", "M4 obstruction")
obstructions = change(obstructions, r"(\n(\s*)LAYER M7 ;\n(\s*)RECT([^;]*);)",
                      lambda m: f"{m.group(1)}\n{m.group(2)}LAYER M8 ;\n{m.group(3)}RECT{m.group(4)};",
                      "M7 obstruction")
lef = pins + "\n  OBS\n" + obstructions
write("dcu.lef", lef)

# Two flops of chain 6 swapped in the scan DEF
scan = read("dcu_scan.def")
write("dcu_scan.def", change(scan, r"(- chain_6\n.*?\+ ORDERED\n(?:[^\n]*\n){40})([^\n]*\n)([^\n]*\n)", r"\1\3\2",
                             "chain 6 in the scan DEF"))
