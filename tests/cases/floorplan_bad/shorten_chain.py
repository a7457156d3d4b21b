#!/usr/bin/env python3
"""Floorplan check, bad input: drop a third of one chain from the chain file."""
import json
import sys

with open(sys.argv[1]) as handle:
    definition = json.load(handle)
chain = definition["chains"][5]
chain["flops"] = chain["flops"][: 2 * len(chain["flops"]) // 3]
chain["length"] = len(chain["flops"])
with open(sys.argv[2], "w") as handle:
    json.dump(definition, handle, indent=2)
