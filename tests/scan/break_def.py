#!/usr/bin/env python3
"""Copy of a scan DEF with two faults that the scan simulation must find"""

import re
import sys

SWAP_CHAIN = 9
SWAP_LINE = 100
STOP_CHAIN = 2

source, target = sys.argv[1:3]
text = open(source).read()


def chain_span(text, number):
    match = re.search(rf"^\s*- chain_{number}\s*$.*?;", text, re.S | re.M)
    if match is None:
        sys.exit(f"{source} has no chain_{number}")
    return match.span()


# Two neighbours in the ordered list of one chain
start, end = chain_span(text, SWAP_CHAIN)
lines = text[start:end].split("\n")
elements = [index for index, line in enumerate(lines) if "( IN " in line]
first, second = elements[SWAP_LINE], elements[SWAP_LINE + 1]
lines[first], lines[second] = lines[second], lines[first]
text = text[:start] + "\n".join(lines) + text[end:]

# Another chain ending at its neighbour's port
start, end = chain_span(text, STOP_CHAIN)
chain, count = re.subn(rf"STOP PIN scan_out\[{STOP_CHAIN}\]", f"STOP PIN scan_out[{STOP_CHAIN + 1}]", text[start:end])
if count != 1:
    sys.exit(f"chain_{STOP_CHAIN} in {source} has no STOP PIN scan_out[{STOP_CHAIN}]")
text = text[:start] + chain + text[end:]

open(target, "w").write(text)
print(f"chain {SWAP_CHAIN}: elements {SWAP_LINE} and {SWAP_LINE + 1} swapped; chain {STOP_CHAIN}: "
      f"stops at scan_out[{STOP_CHAIN + 1}]")
