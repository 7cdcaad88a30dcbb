# ------------------------------------------------------------------------------
# macro_removed.py   Netlist copy with one SRAM macro instance removed
# ------------------------------------------------------------------------------

import re
import sys

source, target, name = sys.argv[1:4]

text = open(source).read()

# The instance runs from its cell and name to the first ");" after them.
# Escaped names end in a space, which the writers differ on.
escaped = re.escape("\\" + name)
instance = re.compile(r"^[ \t]*fake(?:ram|regfile)_\w+[ \t]+(?:" + escaped + r"|" + re.escape(name) +
                      r")[ \t]*\(.*?\);[ \t]*\n", re.M | re.S)
found = instance.findall(text)
if len(found) != 1:
    sys.exit(f"macro_removed: {len(found)} SRAM macro instances named {name} in {source}")

with open(target, "w") as handle:
    handle.write(instance.sub("", text, count=1))
print(f"macro_removed: {name} ({found[0].split()[0]}) left out of {target}")
