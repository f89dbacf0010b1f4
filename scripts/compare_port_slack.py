"""Compares the port slacks of the Liberty models with those of the routed netlist.

usage: compare_port_slack.py TOLERANCE_PS DIR MODE.CORNER...

DIR holds model.MODE.CORNER.slack and layout.MODE.CORNER.slack, as scripts/port_slack.tcl writes them.
"""
import os
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: expected a group, a setup and a hold slack: {line.strip()}")
            group, setup, hold = fields
            slacks[group] = [None if value == "none" else float(value) for value in (setup, hold)]
    if not slacks:
        sys.exit(f"{path}: no groups")
    return slacks


def main():
    tolerance = float(sys.argv[1]) / 1000.0
    folder = sys.argv[2]
    failures = 0
    print(f"{'mode':6} {'corner':6} {'group':9} {'setup layout':>13} {'model':>9} {'diff ps':>8}"
          f" {'hold layout':>12} {'model':>9} {'diff ps':>8}")
    for case in sys.argv[3:]:
        mode, corner = case.split(".")
        layout = read_slacks(os.path.join(folder, f"layout.{case}.slack"))
        model = read_slacks(os.path.join(folder, f"model.{case}.slack"))
        if set(layout) != set(model):
            sys.exit(f"{case}: the groups differ: {sorted(layout)} and {sorted(model)}")
        for group in layout:
            cells = []
            for check, (expected, found) in zip(("setup", "hold"), zip(layout[group], model[group])):
                if expected is None or found is None:
                    cells += [str(expected) if expected is not None else "none",
                              str(found) if found is not None else "none", ""]
                    if (expected is None) != (found is None):
                        print(f"FAIL {case} {group} {check}: timed in only one of the two")
                        failures += 1
                    continue
                difference = found - expected
                cells += [f"{expected:.3f}", f"{found:.3f}", f"{difference * 1000:+.1f}"]
                if abs(difference) > tolerance:
                    failures += 1
                    cells[-1] += " !"
            print(f"{mode:6} {corner:6} {group:9} {cells[0]:>13} {cells[1]:>9} {cells[2]:>8}"
                  f" {cells[3]:>12} {cells[4]:>9} {cells[5]:>8}")
    if failures:
        print(f"FAIL port slacks: {failures} differ by more than {tolerance * 1000:.0f} ps or are timed on one side only")
        sys.exit(1)
    print(f"PASS port slacks: models within {tolerance * 1000:.0f} ps of the routed netlist")


if __name__ == "__main__":
    main()
