#!/usr/bin/env python3
"""Break copies of sign-off's power and IR output on purpose: a rail's solver log gone, the IR check
ended in an error, a drop item that cannot be read, and one chain flop that never toggles in shift.

Usage: make_bad.py FUNC_FOLDER SHIFT_FOLDER CHAIN_FILE BAD_FOLDER
"""

import json
import os
import re
import sys

func, shift, chain_file, bad = sys.argv[1:5]


# Unchanged files are linked, so only the broken ones are written
def mirror(good, name, leave_out=()):
    target = os.path.join(bad, name)
    os.makedirs(target)
    for entry in os.listdir(good):
        if entry in leave_out:
            continue
        source = os.path.join(good, entry)
        if os.path.isdir(source) and entry in ("ir", "power", "activity"):
            os.makedirs(os.path.join(target, entry))
            for inner in os.listdir(source):
                if os.path.join(entry, inner) not in leave_out:
                    os.symlink(os.path.abspath(os.path.join(source, inner)), os.path.join(target, entry, inner))
        else:
            os.symlink(os.path.abspath(source), os.path.join(target, entry))
    return target


def write_report(good, target, change):
    with open(os.path.join(good, "report.json")) as handle:
        report = json.load(handle)
    change(report)
    with open(os.path.join(target, "report.json"), "w") as handle:
        json.dump(report, handle)


def error(report):
    report["checks"]["ir"]["status"] = "error"
    report["checks"]["ir"]["items"] = [{"name": "run", "status": "error", "text": "the solver stopped"}]


def unreadable(report):
    for entry in report["checks"]["ir"]["items"]:
        if entry["name"] == "drop/VDD":
            entry["text"] = re.sub(r"^([\d.]+) %", r"\1 percent", entry["text"])


os.makedirs(bad, exist_ok=True)

# VSS solver log gone
mirror(func, "no-vss-log", leave_out=("ir/VSS.log",))

# IR check ended in an error, and a drop item in a form that cannot be read
write_report(func, mirror(func, "ir-error", leave_out=("report.json",)), error)
write_report(func, mirror(func, "drop-unread", leave_out=("report.json",)), unreadable)

# First flop of chain 0 without a toggle in shift
with open(chain_file) as handle:
    chains = {chain["chain"]: chain for chain in json.load(handle)["chains"]}
flop = chains[0]["flops"][0]
pattern = re.compile(r'^(set "::so::activity\((.*)\)" \{)(\S+)( \S+\})$')
target = mirror(shift, "flop-still", leave_out=("activity/activity.tcl",))
found = 0
with open(os.path.join(shift, "activity", "activity.tcl")) as good, \
        open(os.path.join(target, "activity", "activity.tcl"), "w") as broken:
    for line in good:
        match = pattern.match(line.rstrip("\n"))
        if match and match.group(2).replace("\\", "") in (f"{flop}.QN", f"{flop}.Q"):
            line = f"{match.group(1)}0{match.group(4)}\n"
            found += 1
        broken.write(line)
if found != 1:
    sys.exit(f"cannot break the shift activity: no output activity of {flop}")
