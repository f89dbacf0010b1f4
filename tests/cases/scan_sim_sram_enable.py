#!/usr/bin/env python3
# writes a copy of a flat netlist in which one SRAM's A_MEN ignores test_mode
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from scan_chains import OUTPUTS, read_netlist, source

netlist, copy, sram = sys.argv[1:4]
instances, drivers, aliases = read_netlist(netlist)
ties = {cell: pins[pin] for cell, pins in instances.values()
        for pin in ("L_LO", "L_HI") if pin in pins}

# the gate that drives A_MEN, and its input that test_mode reaches
enable, _ = source(instances["\\" + sram + ".u_macro"][1]["A_MEN"], instances, drivers, aliases)
gate = drivers[enable][0]
cell, pins = instances[gate]
found = [(pin, inverted) for pin, net in pins.items() if pin not in OUTPUTS
         for origin, inverted in [source(net, instances, drivers, aliases)] if origin == "test_mode"]
if not found:
    sys.exit(f"{sram}: test_mode does not reach {cell} {gate}, which drives A_MEN")
pin, inverted = found[0]

# tie that input to its value in functional mode
tie = ties["sg13g2_tiehi" if inverted else "sg13g2_tielo"]
with open(netlist) as source_file:
    text = source_file.read()
head = re.search(rf"^\s*{cell}\s+{re.escape(gate)}\s*\(", text, re.M)
end = text.index(");", head.end())
body = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({tie})", text[head.end():end])
with open(copy, "w") as out:
    out.write(text[:head.end()] + body + text[end:])
print(f"{sram}: {cell} {gate} pin {pin} tied to {tie} instead of the test_mode tree")
