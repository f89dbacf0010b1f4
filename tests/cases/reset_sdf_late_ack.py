#!/usr/bin/env python3
# writes a copy of an SDF in which the wire from the bridge's acknowledge to the ring's synchronizer takes 100 ns
import re
import sys

source, target = sys.argv[1:3]
wire = re.compile(r"^(\s*\(INTERCONNECT u_ring_bridge\\\.ack\S* u_ring_node\\\.u_sync_ack\\\.meta\S*/D) .*$")
changed = 0
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        match = wire.match(line)
        if match:
            line = f"{match.group(1)} (100.0::100.0) (100.0::100.0))\n"
            changed += 1
        out.write(line)
if changed != 1:
    sys.exit(f"late acknowledge: {changed} wires matched, expected 1")
