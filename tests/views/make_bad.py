#!/usr/bin/env python3
"""Break a set of dcu views on purpose: the fast model written with slow timing, a pin moved off
its edge, a pin turned round, a model pin dropped and the power pin taken off M9."""

import os
import re
import shutil
import sys

good, bad = sys.argv[1], sys.argv[2]
os.makedirs(bad, exist_ok=True)
for name in ("dcu.v", "dcu_slow.arrival", "dcu_fast.arrival", "dcu_typical.arrival", "dcu_typical.lib"):
    if os.path.exists(os.path.join(good, name)):
        shutil.copy(os.path.join(good, name), bad)


def change(text, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.S | re.M)
    if count != 1:
        sys.exit(f"cannot break the views: {what} not found")
    return changed


# The fast model as several loaded corners write it, with the slow timing
slow = open(os.path.join(good, "dcu_slow.lib")).read()
open(os.path.join(bad, "dcu_fast.lib"), "w").write(change(slow, r"library \(dcu_slow\)", "library (dcu_fast)", "library name"))

# scan_en dropped from the slow model
slow = change(slow, r'^(\s*)pin\("scan_en"\) \{.*?^\1\}\n', "", "pin scan_en")
open(os.path.join(bad, "dcu_slow.lib"), "w").write(slow)

# inv_valid moved to the south edge, fill_ready turned into an input, VDD taken off M9
lef = open(os.path.join(good, "dcu.lef")).read()
lef = change(lef, r"(PIN inv_valid\n.*?RECT\s+)([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)",
             lambda m: f"{m.group(1)}{m.group(2)} 0 {m.group(4)} "
                       f"{float(m.group(5)) - float(m.group(3)):.3f}", "pin inv_valid")
lef = change(lef, r"(PIN fill_ready\n\s*DIRECTION) OUTPUT", r"\1 INPUT", "pin fill_ready")
lef = change(lef, r"(PIN VDD\n.*?LAYER) M9", r"\1 M7", "pin VDD")
open(os.path.join(bad, "dcu.lef"), "w").write(lef)
