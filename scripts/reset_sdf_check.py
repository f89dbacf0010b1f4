#!/usr/bin/env python3
# verdict on one reset test of the routed netlist with cell delays
# usage: reset_sdf_check.py SIM_LOG CHECKS_TSV PORT_TIMING TEST CORNER SIMULATOR_EXIT PERIOD_NS
import csv
import re
import sys

RING_DOMAIN = ("u_ring_node.", "u_ring_reset_sync.")
ASYNC_SYNCHRONIZER = re.compile(r"^u_(core|valid|config|ring)_reset_sync\.stage[12]\$")
DATA_SYNCHRONIZER = re.compile(r"\.u_sync_\w+\.meta\$")
# the enable of this gate has no flip-flop with an asynchronous reset in its fan-in
CONFIG_CLOCK_GATE = "u_config_regs.u_cg_config."
SCOPE = "l2t_tb.dut.routed."


def main():
    log_path, checks_path, port_timing_path, test, corner, simulator_exit, period = sys.argv[1:8]
    core_period_ps = round(float(period) * 1000)
    faults = []
    notes = []
    try:
        lines = open(log_path).read().splitlines()
    except OSError:
        print(f"reset sdf: {test} {corner}: FAIL, no simulation log {log_path}")
        return 1

    if simulator_exit != "0":
        faults.append(f"simulator exit {simulator_exit}")

    # annotation
    annotation = [line for line in lines if line.startswith("sdf annotation: ")]
    if not annotation:
        faults.append("no annotation summary")
    else:
        numbers = [int(n) for n in re.findall(r"\d+", annotation[0])]
        if len(numbers) != 9:
            faults.append(f"annotation summary not understood: {annotation[0]}")
        else:
            matched, cells, missing, wrong_type, unresolved, parse_errors, full, annotatable, bare = numbers
            if matched != cells or missing or wrong_type or unresolved or parse_errors or bare:
                faults.append(annotation[0])
            notes.append(f"{matched} cells annotated, {full} of {annotatable} fully")

    # bench, at the grade's period
    started = [re.match(r"run \w+, core_clk ([0-9.]+) ns", line) for line in lines]
    started = [float(match.group(1)) for match in started if match]
    if not started:
        faults.append("no line that gives the bench's core_clk period")
    elif abs(started[0] - float(period)) > 0.01:
        faults.append(f"the bench ran core_clk at {started[0]} ns, not {period} ns")
    else:
        notes.append(f"core_clk {period} ns")
    bench_fails = [line for line in lines if line.startswith("BENCH FAIL")]
    if not any(line == "BENCH PASS" for line in lines):
        faults.append("no BENCH PASS")
    for line in bench_fails[:20]:
        faults.append(line)

    # the cases that this check is for
    if test == "core_reset":
        short = [line for line in lines if line.startswith("short core reset ")]
        rings = [float(m.group(1)) for m in (re.search(r"ring_clk ([0-9.]+) ns", line) for line in short) if m]
        if not any(ring < 20.0 for ring in rings):
            faults.append("no short core reset at the bench's fast ring_clk")
        if not any(abs(ring - 50.0) <= 0.5 for ring in rings):
            faults.append("no short core reset at ring_clk 50 ns")
        summary = [line for line in lines if line.startswith("short core resets: ")]
        match = re.match(r"short core resets: (\d+) cases, 0 with", summary[0]) if summary else None
        if not match or int(match.group(1)) < 40 or int(match.group(1)) != len(short):
            faults.append("short core resets: not 40 or more cases without a disagreement")
        if not any(line.startswith("core resets: ") for line in lines):
            faults.append("no summary of the core resets with a pending command")
        if not any(line.startswith("first events after a core reset: ") for line in lines):
            faults.append("no summary of the first events after the core resets")
        notes.append(f"{len(short)} short core resets")
    phases = [line for line in lines if line.startswith("phase coverage: ")]
    if test in ("core_reset", "ring_reset") and not phases:
        faults.append("no phase coverage lines")
    notes.append(f"{len(phases)} phase coverage lines")

    # how long before a clock edge a reset must end for that edge to count
    margins = {}
    try:
        for line in open(port_timing_path):
            name, value = line.split()
            margins[name] = float(value)
    except (OSError, ValueError):
        faults.append(f"port timing {port_timing_path} not read")

    # port timing and reset edges
    resets = {"core_rst_n": [], "ring_rst_n": []}
    late_releases = []
    ring_periods = []
    event_timing = None
    settle = {}
    for line in lines:
        match = re.match(r"port timing: (core_rst_n|ring_rst_n) ([01xz]) at ([0-9.]+) ns, ([-0-9.]+) ns before", line)
        if match:
            name, value, time, before = match.group(1), match.group(2), float(match.group(3)), float(match.group(4))
            resets[name].append((value, round(time * 1000)))
            if value == "1" and name in margins and before < margins[name]:
                late_releases.append((name, time, before, margins[name]))
            continue
        match = re.match(r"port timing: ring_clk ([0-9.]+) ns at ([0-9.]+) ns, .*\(([-0-9.]+) ns after", line)
        if match:
            ring_periods.append((round(float(match.group(2)) * 1000), round(float(match.group(1)) * 1000)))
            continue
        match = re.match(r"port timing: ev_\* delayed [0-9.]+ ns \(([-0-9.]+) ns after", line)
        if match:
            event_timing = float(match.group(1))
            continue
        match = re.match(r"port timing: (rec_\*|ring_out) settles? at most ([0-9.]+) ns after .* samples at ([0-9.]+) ns", line)
        if match:
            settle[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if event_timing is None or not ring_periods:
        faults.append("no port timing lines")
    else:
        notes.append(f"ev_* {event_timing:.3f} ns after the registers' core_clk")
    for port in ("rec_*", "ring_out"):
        if port not in settle:
            faults.append(f"no settling time of {port}")
        elif settle[port][0] >= settle[port][1]:
            faults.append(f"{port} settles {settle[port][0]:.3f} ns after the edge, after the bench samples")
        else:
            notes.append(f"{port} settles by {settle[port][0]:.3f} ns")

    falls = {name: [time for value, time in edges if value == "0"] for name, edges in resets.items()}
    # a release this close to an edge is taken there or one edge later, and the bench counts on the first
    for name in resets:
        close = [f"{time:.3f} ns ({before:.3f} ns before)" for reset, time, before, margin in late_releases
                 if reset == name and time * 1000 > min(falls[name], default=0)]
        if close:
            notes.append(f"{name} ends closer to a clock edge than the {margins[name]:.3f} ns that its synchronizer "
                         f"needs at {len(close)} releases: " + ", ".join(close))
    power_on_end = 0
    for name, edges in resets.items():
        rises = [time for value, time in edges if value == "1" and falls[name] and time > falls[name][0]]
        if not rises:
            faults.append(f"no power-on release of {name}")
        else:
            power_on_end = max(power_on_end, rises[0])
    if test == "ring_reset" and len(falls["ring_rst_n"]) < 2:
        faults.append("no ring reset after power-on")

    def ring_period_at(time):
        period = ring_periods[0][1] if ring_periods else 10000
        for start, value in ring_periods:
            if start <= time:
                period = value
        return period

    # the reset tree takes up to a period to reach every flip-flop, and the edge after that may capture
    # a value computed before or after the clear
    def first_edge(clock, reset_falls, period_of):
        return any(fall < clock <= fall + 2 * period_of(fall) for fall in reset_falls)

    # timing checks
    counts = {"before the power-on release": 0, "at synchronizer inputs": 0,
              "first core_clk edge behind a core reset": 0, "first ring_clk edge behind a ring reset": 0}
    unexplained = []
    try:
        rows = list(csv.DictReader(open(checks_path), delimiter="\t"))
    except OSError:
        rows = None
        faults.append(f"no timing check report {checks_path}")
    for row in rows or []:
        instance = row["instance"][len(SCOPE):] if row["instance"].startswith(SCOPE) else row["instance"]
        check = row["check"]
        clock = int(row["clock_ps"])
        standard_cell = row["cell"].startswith("sg13g2_")
        ring = instance.startswith(RING_DOMAIN)
        if clock <= power_on_end:
            counts["before the power-on release"] += 1
        elif ASYNC_SYNCHRONIZER.match(instance) and check in ("recovery", "removal", "recrem"):
            counts["at synchronizer inputs"] += 1
        elif DATA_SYNCHRONIZER.search(instance) and check in ("setup", "hold", "setuphold"):
            counts["at synchronizer inputs"] += 1
        elif standard_cell and not ring and not instance.startswith(CONFIG_CLOCK_GATE) \
                and first_edge(clock, falls["core_rst_n"], lambda fall: core_period_ps):
            counts["first core_clk edge behind a core reset"] += 1
        elif standard_cell and ring and first_edge(clock, falls["ring_rst_n"], ring_period_at):
            counts["first ring_clk edge behind a ring reset"] += 1
        else:
            unexplained.append(row)
    if rows is not None:
        notes.append(", ".join(f"{count} {name}" for name, count in counts.items()) + " in the timing checks")
    for row in unexplained[:20]:
        faults.append(f"timing check {row['check']} at {int(row['clock_ps']) / 1000:.3f} ns on {row['instance']} "
                      f"({row['cell']}), short by {int(row['short_ps'])} ps")
    if len(unexplained) > 20:
        faults.append(f"{len(unexplained) - 20} more timing check violations")

    for note in notes:
        print(f"reset sdf: {test} {corner}: {note}")
    for fault in faults:
        print(f"reset sdf: {test} {corner}: {fault}")
    if faults:
        print(f"reset sdf: {test} {corner}: FAIL, {len(faults)} faults")
        return 1
    print(f"reset sdf: {test} {corner}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
