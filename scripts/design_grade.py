"""Writes the design file of a speed grade: design.json with one clock's period and target changed.

usage: design_grade.py DESIGN_JSON CLOCK PERIOD_NS > GRADE_JSON
"""
import json
import sys


def main():
    design_path, clock, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(design_path) as file:
        design = json.load(file)

    matches = [entry for entry in design["clocks"] if entry["port"] == clock]
    if len(matches) != 1:
        sys.exit(f"{design_path}: no clock {clock}")
    matches[0]["period_ns"] = period
    matches[0]["target_ns"] = period

    sys.stdout.write(json.dumps(design, indent=1) + "\n")


if __name__ == "__main__":
    main()
