"""Copies a Liberty model with the hold arc of one input made a falling one: check_liberty_no_hold.py LIB OUT PIN"""
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()
start = text.index(f'pin("{pin}")')
end = text.index("pin(", start + 4)
block = text[start:end].replace("timing_type : hold_rising;", "timing_type : hold_falling;")
if block == text[start:end]:
    sys.exit(f"{pin} has no hold arc")
open(target, "w").write(text[:start] + block + text[end:])
