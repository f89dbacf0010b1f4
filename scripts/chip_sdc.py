"""Writes the chip's SDC of one mode and speed grade from the sign-off SDC of that mode.

usage: chip_sdc.py [--period NS] SIGNOFF_SDC STAMP ARRIVAL_FILE... > CHIP_SDC

--period gives core_clk the grade's period in place of the SDC's default.
"""
import re
import sys

# lines that the chip sets itself, with the comment that heads their group
DROPPED = re.compile(r"^(set_driving_cell|set_load|set_timing_derate|set_max_transition|set_max_fanout"
                     r"|source /opt/signoff/sdc\.tcl)\b")
DROPPED_HEADS = {"# drivers and loads", "# on-chip variation", "# margins", "# transition and fanout, equal to the flow's"}
PERIOD = re.compile(r"^set core_period \[expr \{\[info exists ::PERIOD\] \? \$::PERIOD : ([0-9.]+)\}\]$")
PERIOD_HEAD = "# the speed grade's PERIOD, or 7.5 ns (133 MHz) when it is not set"
REFERENCE = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")
DELAY = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (-max|-min) ([0-9.]+) (.+)$")
LEFTOVER = re.compile(r"at_mean_arrival|mean_clock_arrival|/opt/signoff|\{\*\}\$|set_driving_cell|set_load|set_timing_derate"
                      r"|set_max_transition|set_max_fanout|PERIOD")

HEADER = """\
# {stamp}
# mode {mode} of the speed grade at {period} ns, for one corner at a time: set l2t_slice_corner to slow or fast
# before this file is read

# The budgets of the specification count from the mean arrival of each clock at the slice's registers. Here they
# count from the clock pin, as the Liberty models do, so each carries that corner's arrival from the routed tree.
# The clocks are propagated through the slice's routed trees. Drivers, loads, on-chip variation and the limits on
# transition and fanout are left to the chip, which applies its own.
if {{![info exists ::l2t_slice_corner] || $::l2t_slice_corner ni {{{corners}}}}} {{
  error "set l2t_slice_corner to one of {corners} before reading this file"
}}
set register_arrival {{
{table}
}}
"""


def read_arrivals(paths):
    arrivals = {}
    for path in paths:
        with open(path) as file:
            for line in file:
                corner, clock, arrival, count = line.split()
                arrivals.setdefault(corner, {})[clock] = float(arrival)
    return arrivals


def convert(lines, arrivals, period):
    references = {}
    blocks = [[]]
    for number, line in enumerate(lines, 1):
        text = line.rstrip("\n")
        if not text.strip():
            blocks.append([])
            continue
        if DROPPED.match(text) or text == PERIOD_HEAD:
            continue
        match = PERIOD.match(text)
        if match:
            text = f"set core_period {period or match.group(1)}"
        match = REFERENCE.match(text)
        if match:
            references[match.group(1)] = match.group(2)
            continue
        match = DELAY.match(text)
        if match:
            command, name, side, value, objects = match.groups()
            if name not in references:
                sys.exit(f"line {number}: ${name} names no clock")
            clock = references[name]
            if any(clock not in table for table in arrivals.values()):
                sys.exit(f"line {number}: no arrival measured for {clock}")
            sign = "+" if command == "set_input_delay" else "-"
            text = f"{command} -clock {clock} {side} [expr {{{value} {sign} ${clock}_arrival}}] {objects}"
        if LEFTOVER.search(text):
            sys.exit(f"line {number}: cannot convert: {text}")
        blocks[-1].append(text)
        if text.startswith("create_clock"):
            clock = re.search(r"-name (\w+)", text).group(1)
            blocks[-1].append(f"set_propagated_clock [get_clocks {clock}]")
            blocks[-1].append(f"set {clock}_arrival [dict get $register_arrival $::l2t_slice_corner {clock}]")
    kept = [block for block in blocks if block and not (len(block) == 1 and block[0] in DROPPED_HEADS)]
    return kept


def main():
    arguments = sys.argv[1:]
    period = None
    if arguments[:1] == ["--period"]:
        period = arguments[1]
        arguments = arguments[2:]
    sdc_path, stamp_path = arguments[:2]
    arrivals = read_arrivals(arguments[2:])
    with open(stamp_path) as file:
        stamp = file.read().strip()
    with open(sdc_path) as file:
        lines = file.readlines()
    defaults = [match.group(1) for match in map(PERIOD.match, (line.rstrip("\n") for line in lines)) if match]
    blocks = convert(lines, arrivals, period)
    mode = re.search(r"\.(\w+)\.sdc$", sdc_path).group(1)
    table = "\n".join(
        f"  {corner} {{{' '.join(f'{clock} {arrival:.4f}' for clock, arrival in sorted(clocks.items()))}}}"
        for corner, clocks in sorted(arrivals.items(), reverse=True))
    sys.stdout.write(HEADER.format(stamp=stamp, mode=mode, period=period or (defaults[0] if defaults else "7.5"),
                                   corners=" ".join(sorted(arrivals, reverse=True)), table=table))
    sys.stdout.write("\n" + "\n\n".join("\n".join(block) for block in blocks) + "\n")


if __name__ == "__main__":
    main()
