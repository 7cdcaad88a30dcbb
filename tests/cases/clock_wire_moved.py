# ------------------------------------------------------------------------------
# clock_wire_moved.py   DEF copy with one clock wire point moved
# ------------------------------------------------------------------------------

import re
import sys

STEP    = 36
SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) \S+ \( (-?\d+) (-?\d+) \) )\( (-?\d+|\*) (-?\d+|\*) \)")
VIA     = re.compile(r"^(\s*(?:\+ ROUTED|NEW) \S+ \( )(-?\d+)( -?\d+ \) (?!RECT\b)[A-Za-z_]\S*)")


def moved_segment(line):
    match = SEGMENT.match(line)
    if not match:
        return None
    head, x, y, end_x, end_y = match.groups()
    if end_x == "*" and end_y != "*" and end_y != y:
        step = STEP if int(end_y) > int(y) else -STEP
        point = "( * %d )" % (int(end_y) + step)
    elif end_y == "*" and end_x != "*" and end_x != x:
        step = STEP if int(end_x) > int(x) else -STEP
        point = "( %d * )" % (int(end_x) + step)
    else:
        return None
    old = line[len(head):match.end()]
    return head + point + line[match.end():], "segment end %s moved to %s" % (old, point)


def moved_via(line):
    match = VIA.match(line)
    if not match:
        return None
    head, x, tail = match.groups()
    changed = head + str(int(x) + STEP) + tail + line[match.end():]
    return changed, "via at x %s shifted to x %d" % (x, int(x) + STEP)


# A segment is preferred, and a via is shifted only on a net without one.
def first_change(wiring):
    for move in (moved_segment, moved_via):
        for index, line in enumerate(wiring):
            change = move(line)
            if change:
                return index, change
    return None, None


source, target = sys.argv[1:3]
in_nets = False
net = None
clock = False
wiring = []
change = None

# Copy with the first clock net changed
with open(source) as input_def, open(target, "w") as output_def:
    for line in input_def:
        if change is not None or not in_nets:
            in_nets = in_nets or line.startswith("NETS ")
            output_def.write(line)
            continue

        text = line.strip()
        if text.startswith("- "):
            net, clock = text.split()[1], False
        if "+ USE CLOCK" in text:
            clock = True
        if clock and text.startswith(("+ ROUTED ", "NEW ")):
            wiring.append(line)
            if text.endswith(";"):
                index, change = first_change(wiring)
                if change is None:
                    sys.exit("clock_wire_moved: net %s has no segment or via to move" % net)
                wiring[index] = change[0]
                output_def.writelines(wiring)
                print("clock_wire_moved: net %s statement %d, %s" % (net, index + 1, change[1]))
            continue
        if wiring:
            output_def.writelines(wiring)
            wiring = []
        output_def.write(line)

if change is None:
    sys.exit("clock_wire_moved: no clock net with wiring in %s" % source)
