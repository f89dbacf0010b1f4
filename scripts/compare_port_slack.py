"""Compares the port slacks of the Liberty models with those of the routed netlist.

usage: compare_port_slack.py TOLERANCE_PS DIR MODE.CORNER...

DIR holds model.MODE.CORNER.slack and layout.MODE.CORNER.slack, as scripts/port_slack.tcl writes them: a line
for each group of ports, and one for each port (port:NAME). The table shows the groups; every port is compared
as well, and only the ports that differ are printed, with the largest difference of each case.
"""
import os
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: expected a group or port, a setup and a hold slack: {line.strip()}")
            group, setup, hold = fields
            slacks[group] = [None if value == "none" else float(value) for value in (setup, hold)]
    if not any(not name.startswith("port:") for name in slacks):
        sys.exit(f"{path}: no groups")
    if not any(name.startswith("port:") for name in slacks):
        sys.exit(f"{path}: no ports")
    return slacks


def compare(case, name, expected_pair, found_pair, tolerance):
    """cells of the table, failure messages and the largest difference in ns with its check"""
    cells, messages, largest = [], [], (0.0, "")
    for check, expected, found in zip(("setup", "hold"), expected_pair, found_pair):
        if expected is None or found is None:
            cells += [str(expected) if expected is not None else "none",
                      str(found) if found is not None else "none", ""]
            if (expected is None) != (found is None):
                messages.append(f"FAIL {case} {name} {check}: timed in only one of the two")
            continue
        difference = found - expected
        cells += [f"{expected:.3f}", f"{found:.3f}", f"{difference * 1000:+.1f}"]
        if abs(difference) > abs(largest[0]):
            largest = (difference, check)
        if abs(difference) > tolerance:
            messages.append(f"FAIL {case} {name} {check}: layout {expected:.4f}, model {found:.4f}, "
                            f"{difference * 1000:+.1f} ps")
            cells[-1] += " !"
    return cells, messages, largest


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
            sys.exit(f"{case}: the groups or ports differ: {sorted(set(layout) ^ set(model))}")
        groups = [name for name in layout if not name.startswith("port:")]
        ports = [name for name in layout if name.startswith("port:")]
        for group in groups:
            cells, messages, _ = compare(case, group, layout[group], model[group], tolerance)
            failures += len(messages)
            for message in messages:
                print(message)
            print(f"{mode:6} {corner:6} {group:9} {cells[0]:>13} {cells[1]:>9} {cells[2]:>8}"
                  f" {cells[3]:>12} {cells[4]:>9} {cells[5]:>8}")
        worst = (0.0, "", "")
        timed = 0
        for port in ports:
            cells, messages, (difference, check) = compare(case, port[5:], layout[port], model[port], tolerance)
            failures += len(messages)
            for message in messages:
                print(message)
            timed += any(value is not None for value in layout[port] + model[port])
            if check and abs(difference) >= abs(worst[0]):
                worst = (difference, port[5:], check)
        print(f"{mode:6} {corner:6} ports: {timed} of {len(ports)} timed, largest difference "
              f"{worst[0] * 1000:+.1f} ps ({worst[1]} {worst[2]})")
    if failures:
        print(f"FAIL port slacks: {failures} differ by more than {tolerance * 1000:.0f} ps or are timed on one side only")
        sys.exit(1)
    print(f"PASS port slacks: models within {tolerance * 1000:.0f} ps of the routed netlist")


if __name__ == "__main__":
    main()
