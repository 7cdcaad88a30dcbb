# ------------------------------------------------------------------------------
# handoff_arc_removed.py   Liberty model copy with one timing arc removed
# ------------------------------------------------------------------------------

import re
import sys

source, target, pin, timing_type = sys.argv[1:5]
text = open(source).read()

start = text.find('pin("%s") {' % pin)
if start < 0:
    sys.exit("handoff_arc_removed: no pin %s in %s" % (pin, source))
end = text.find("\n    }\n", start)

# Groups open with "timing() {" and close at the first line of their own indent.
group = re.compile(r"\n(\s*)timing\(\) \{\n.*?\n\1\}", re.S)
removed = 0
for match in group.finditer(text, start, end):
    if "timing_type : %s;" % timing_type in match.group(0):
        text = text[:match.start()] + text[match.end():]
        removed = 1
        break
if not removed:
    sys.exit("handoff_arc_removed: pin %s has no %s arc" % (pin, timing_type))

open(target, "w").write(text)
print("handoff_arc_removed: %s %s arc removed" % (pin, timing_type))
