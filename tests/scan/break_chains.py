#!/usr/bin/env python3
"""Copy of a chain definition with two faults that the scan simulation must find"""

import json
import sys

SWAP_CHAIN = 5
SWAP_POSITIONS = (200, 202)
FLIP_CHAIN = 12

source, target = sys.argv[1:3]
definition = json.load(open(source))
chains = {chain["chain"]: chain for chain in definition["chains"]}

# Two flops two places apart, which the flush pattern always loads with
# opposite values
flops = chains[SWAP_CHAIN]["flops"]
first, second = SWAP_POSITIONS
flops[first], flops[second] = flops[second], flops[first]

# Inversion parity of another chain
chains[FLIP_CHAIN]["inverted"] = not chains[FLIP_CHAIN]["inverted"]

json.dump(definition, open(target, "w"), indent=1)
print(f"chain {SWAP_CHAIN}: positions {first} and {second} swapped; chain {FLIP_CHAIN}: inversion flipped")
