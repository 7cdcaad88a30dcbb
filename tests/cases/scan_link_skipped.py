# ------------------------------------------------------------------------------
# scan_link_skipped.py   Netlist copy with one scan flop bypassed
# ------------------------------------------------------------------------------

import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")


def parse(text):
    instances = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        instances[name] = (cell, pins, match.span(3))
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK", "H", "L"):
                loads.setdefault(net.strip(), []).append((name, pin))
    return instances, loads


# Follow a net through buffers and inverters to the scan input it feeds.
def next_scan_input(net, instances, loads):
    pending = [net]
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            cell, pins, _ = instances[name]
            if cell.startswith("SDFH") and pin == "SI":
                return name, pins["SI"]
            if REPEATER.match(cell) and pin == "A":
                pending.append(pins["Y"].strip())
    sys.exit(f"scan_link_skipped: no scan input after net {net}")


def main():
    source, target, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])
    with open(source) as handle:
        text = handle.read()
    instances, loads = parse(text)

    gate = f"scan_in_gate_{chain}"
    if gate not in instances:
        sys.exit(f"scan_link_skipped: {gate} not in {source}")
    first, first_net = next_scan_input(instances[gate][1]["Y"].strip(), instances, loads)
    second, second_net = next_scan_input(instances[first][1]["QN"].strip(), instances, loads)

    # The second flop takes the first flop's scan input, so the chain is one
    # flop shorter.
    start, end = instances[second][2]
    body = text[start:end].replace(f".SI({second_net})", f".SI({first_net})", 1)
    with open(target, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    print(f"scan_link_skipped: chain {chain} bypasses {first.strip()}, "
          f"{second.strip()} SI moved from {second_net.strip()} to {first_net.strip()}")


main()
