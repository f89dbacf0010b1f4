# python3 scripts/compare_def.py BEFORE.def AFTER.def: each section of two DEF files, same or not, with the filler
# and decap cells counted by master apart from the other components
import collections
import re
import sys

sections_with_end = "COMPONENTS|PINS|SPECIALNETS|NETS|FILLS|VIAS|BLOCKAGES|REGIONS|GROUPS|NONDEFAULTRULES"


def sections(path):
    found = collections.OrderedDict(HEADER=[])
    current = "HEADER"
    for line in open(path):
        start = re.match(rf"^({sections_with_end}) ", line)
        if start:
            current = start.group(1)
            found[current] = []
        found.setdefault(current, []).append(line)
        if line.startswith("END " + current):
            current = "HEADER"
    return found


def fillers(lines):
    return collections.Counter(line.split()[2] for line in lines if line.lstrip().startswith("- FILLER_"))


before, after = sections(sys.argv[1]), sections(sys.argv[2])
for name in list(before) + [name for name in after if name not in before]:
    old, new = before.get(name, []), after.get(name, [])
    if name == "HEADER":
        old = [line for line in old if not line.startswith("#")]
        new = [line for line in new if not line.startswith("#")]
    if name == "COMPONENTS":
        others_old = [line for line in old[1:] if "FILLER_" not in line]
        others_new = [line for line in new[1:] if "FILLER_" not in line]
        print(f"COMPONENTS but fillers: {'same' if others_old == others_new else 'differ'}, "
              f"{len(others_old) - 1} and {len(others_new) - 1} lines")
        print(f"  fillers before: {dict(sorted(fillers(old).items()))}")
        print(f"  fillers after:  {dict(sorted(fillers(new).items()))}")
        continue
    print(f"{name}: {'same' if old == new else 'differ'}, {len(old)} and {len(new)} lines")
