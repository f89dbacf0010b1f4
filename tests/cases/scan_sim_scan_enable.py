#!/usr/bin/env python3
# writes a copy of a flat netlist in which the middle flop of one chain has SCE tied low
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from scan_chains import read_netlist, trace

netlist, copy, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])
instances, drivers, aliases = read_netlist(netlist)
flops, _ = trace(instances, drivers, aliases)[chain]
flop = flops[len(flops) // 2]
cell, _ = instances[flop]
tie = next(pins["L_LO"] for kind, pins in instances.values() if kind == "sg13g2_tielo")

with open(netlist) as source_file:
    text = source_file.read()
head = re.search(rf"^\s*{cell}\s+{re.escape(flop)}\s*\(", text, re.M)
end = text.index(");", head.end())
body = re.sub(r"\.SCE\([^()]*\)", f".SCE({tie})", text[head.end():end])
with open(copy, "w") as out:
    out.write(text[:head.end()] + body + text[end:])
print(f"chain {chain}: flop {len(flops) // 2 + 1} of {len(flops)} ({flop}) has SCE tied to {tie}")
