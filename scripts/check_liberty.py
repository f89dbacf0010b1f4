"""Checks a Liberty model of the slice for the arcs and limits that the chip's timing needs.

usage: check_liberty.py LIBERTY...
"""
import fnmatch
import re
import sys

# inputs and their clocks; test_mode is held by case analysis in the models and has no arc
INPUTS = [
    ("ev_*", "core_clk"),
    ("scan_in[[]8[]]", "ring_clk"),
    ("scan_in*", "core_clk"),
    ("scan_en", "core_clk"),
    ("core_rst_n", "core_clk"),
    ("ring_rst_n", "ring_clk"),
    ("ring_in", "ring_clk"),
]
OUTPUTS = [
    ("rec_*", "core_clk"),
    ("scan_out[[]8[]]", "ring_clk"),
    ("scan_out*", "core_clk"),
    ("ring_out", "ring_clk"),
]
CLOCKS = {"core_clk", "ring_clk"}
STATIC = {"test_mode"}
SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attributes, self.groups = kind, args, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SyntaxError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token.strip('"') if token.startswith('"') else token


def parse(text):
    stream = list(tokens(text))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(stream):
        token = stream[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        following = stream[index + 1]
        if following == ":":
            end = stream.index(";", index)
            stack[-1].attributes[token] = " ".join(stream[index + 2:end])
            index = end + 1
        elif following == "(":
            end = stream.index(")", index)
            args = [value for value in stream[index + 2:end] if value != ","]
            if stream[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(token, args)
                index = end + 2 if stream[end + 1] == ";" else end + 1
        else:
            raise SyntaxError(f"unexpected {token!r} before {following!r}")
    if len(stack) != 1:
        raise SyntaxError("unbalanced braces")
    return root


def expected_clock(name, table):
    for pattern, clock in table:
        if fnmatch.fnmatchcase(name, pattern):
            return clock
    return None


def check(path):
    failures = []
    library = parse(open(path).read()).find("library")
    cells = library[0].find("cell") if len(library) == 1 else []
    if len(cells) != 1:
        return [f"{path}: expected one library with one cell, found {len(cells)} cells"]
    cell = cells[0]
    area = float(cell.attributes.get("area", "0"))
    if area <= 0:
        failures.append("no area")
    supplies = {group.args[0]: group.attributes.get("pg_type") for group in cell.find("pg_pin")}
    if supplies != SUPPLIES:
        failures.append(f"pg pins {supplies}, expected {SUPPLIES}")
    pins = list(cell.find("pin"))
    for bus in cell.find("bus"):
        pins += bus.find("pin")
    arcs = {}
    for pin in pins:
        name = pin.args[0]
        direction = pin.attributes.get("direction")
        kinds = {(timing.attributes.get("related_pin"), timing.attributes.get("timing_type"))
                 for timing in pin.find("timing")}
        arcs[name] = kinds
        if direction == "input" and name in CLOCKS:
            if not {"max_clock_tree_path", "min_clock_tree_path"} <= {kind for related, kind in kinds}:
                failures.append(f"{name}: no insertion delay")
        elif direction == "input" and name in STATIC:
            continue
        elif direction == "input":
            clock = expected_clock(name, INPUTS)
            if clock is None:
                failures.append(f"{name}: input of no known group")
            elif not {(clock, "setup_rising"), (clock, "hold_rising")} <= kinds:
                failures.append(f"{name}: no setup and hold against {clock}")
            if "max_transition" not in pin.attributes:
                failures.append(f"{name}: no max_transition")
        elif direction == "output":
            clock = expected_clock(name, OUTPUTS)
            if clock is None:
                failures.append(f"{name}: output of no known group")
            elif (clock, "rising_edge") not in kinds:
                failures.append(f"{name}: no clock-to-output from {clock}")
            for limit in ("max_transition", "max_capacitance"):
                if limit not in pin.attributes:
                    failures.append(f"{name}: no {limit}")
        else:
            failures.append(f"{name}: direction {direction}")
    for name in CLOCKS | STATIC:
        if name not in arcs:
            failures.append(f"{name} missing")
    print(f"{path}: {len(pins)} pins, area {area:.0f} um2, pg pins {' '.join(sorted(supplies))},"
          f" {sum(len(kinds) for kinds in arcs.values())} arcs")
    return failures


def main():
    failed = 0
    for path in sys.argv[1:]:
        for failure in check(path):
            print(f"FAIL  liberty  {path}: {failure}")
            failed += 1
    if failed or len(sys.argv) < 2:
        sys.exit(1)
    print("liberty check passed")


if __name__ == "__main__":
    main()
