#!/usr/bin/env python3
"""Open the D pin of the cp_rsp_valid register in a dcu netlist, as a lost reset would leave it."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
instance = re.search(r"\\u_cp\.cp_rsp_valid\$\S*\s+\(.*?\);", text, re.S)
if instance is None:
    sys.exit(f"{source} has no cp_rsp_valid register")
cell = re.sub(r"\.D\([^)]*\)", ".D(xcheck_open)", instance.group(0), count=1)
if cell == instance.group(0):
    sys.exit("the cp_rsp_valid register has no D pin")
text = text[:instance.start()] + cell + text[instance.end():]
text = re.sub(r"(?m)^(module dcu .*?\);\n)", r"\1 wire xcheck_open;\n", text, count=1, flags=re.S)
open(target, "w").write(text)
