# ------------------------------------------------------------------------------
# pin_moved.py   DEF copy with one signal pin moved or put on another layer
# ------------------------------------------------------------------------------

import re
import sys

# The last argument is a shift in database units along the pin's edge, or a
# layer name for the pin's shape at its own place.
source, target, port, change = sys.argv[1:5]

text = open(source).read()
pins = re.search(r"^PINS \d+ ;$.*?^END PINS$", text, re.M | re.S)
if not pins:
    sys.exit("pin_moved: no PINS section")

# The pin's PLACED point moves by shift database units along its edge.
entry = re.compile(r"(- " + re.escape(port) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+ ;)", re.S)
match = entry.search(pins.group(0))
if not match:
    sys.exit(f"pin_moved: no placed pin {port}")
x, y = int(match.group(2)), int(match.group(3))
head = match.group(1)
if change.lstrip("-").isdigit():
    if "LAYER M4 " in head:
        y += int(change)
    else:
        x += int(change)
    note = f"moved to {x} {y}"
else:
    head, count = re.subn(r"LAYER \w+ ", f"LAYER {change} ", head)
    if count != 1:
        sys.exit(f"pin_moved: {port} has {count} shapes")
    note = f"put on {change}"
moved = pins.group(0)[:match.start()] + f"{head}{x} {y}{match.group(4)}" + pins.group(0)[match.end():]
open(target, "w").write(text[:pins.start()] + moved + text[pins.end():])
print(f"pin_moved: {port} {note}")
