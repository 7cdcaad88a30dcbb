# ------------------------------------------------------------------------------
# clock_wiring.py   Clock net wiring of two DEFs compared
# ------------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys

WIRE_START  = ("+ ROUTED ", "+ FIXED ", "+ COVER ", "+ NOSHIELD ", "NEW ")
HEADER_KEYS = ("UNITS", "DIEAREA")
OPTION_ARGS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1, "PATTERN": 1,
               "ESTCAP": 1, "ORIGINAL": 1, "SHIELDNET": 1, "FREQUENCY": 1, "XTALK": 1,
               "FIXEDBUMP": 0}
SHOWN       = 3

# Wiring statement grammar
NUMBER    = r"-?\d+"
POINT     = r"\( (?:%s|\*) (?:%s|\*)(?: %s)? \)" % (NUMBER, NUMBER, NUMBER)
RECT      = r"RECT \( %s %s %s %s \)" % (NUMBER, NUMBER, NUMBER, NUMBER)
VIRTUAL   = r"VIRTUAL \( (?:%s|\*) (?:%s|\*) \)" % (NUMBER, NUMBER)
NAME      = r"[A-Za-z_][^\s();*]*"
STATEMENT = re.compile(r"(?:ROUTED|FIXED|COVER|NOSHIELD|NEW) %s(?: TAPER| TAPERRULE \S+| STYLE \d+)*"
                       r"(?: MASK \d+)? %s(?: %s| %s| %s| MASK \d+| %s)*$"
                       % (NAME, POINT, POINT, RECT, VIRTUAL, NAME))
POINTS    = re.compile(r"\( (\S+) (\S+)((?: %s)?) \)" % NUMBER)
SEGMENT   = re.compile(r"(\S+ %s) \( (%s) (%s) \) \( (%s|\*) (%s|\*) \)$"
                       % (NAME, NUMBER, NUMBER, NUMBER, NUMBER))


class Net:
    __slots__ = ("connections", "use", "wiring", "digest")

    def __init__(self):
        self.connections = []
        self.use = None
        self.wiring = []
        self.digest = None


class DefError(Exception):
    pass


def resolve_stars(statement):
    last = [None, None]

    def point(match):
        coords = [match.group(1), match.group(2)]
        for axis in (0, 1):
            if coords[axis] == "*" and last[axis] is not None:
                coords[axis] = last[axis]
        last[0], last[1] = coords
        return "( %s %s%s )" % (coords[0], coords[1], match.group(3))

    return POINTS.sub(point, statement)


def parse_def(path, keep_clock):
    headers = {}
    nets = {}
    declared = None
    finished = False
    net = name = None
    number = 0

    def fail(problem):
        raise DefError("%s line %d: %s" % (path, number, problem))

    def close_net():
        if name in nets:
            fail("net %s listed twice" % name)
        text = "\n".join(net.wiring)
        net.digest = hashlib.blake2b(text.encode(), digest_size=16).digest()
        if not (net.use == "CLOCK" or name in keep_clock):
            net.wiring = None
        nets[name] = net

    # Header fields and connections of one net, token by token
    def read_tokens(tokens):
        nonlocal net, name
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == ";":
                close_net()
                net = name = None
                if index + 1 < len(tokens):
                    fail("text after the end of a net")
                return
            if token == "(":
                try:
                    end = tokens.index(")", index)
                except ValueError:
                    fail("unparsed connection")
                if end - index not in (3, 5):
                    fail("unparsed connection")
                if end - index == 5 and tokens[index + 3:index + 5] != ["+", "SYNTHESIZED"]:
                    fail("unparsed connection")
                net.connections.append("%s/%s" % (tokens[index + 1], tokens[index + 2]))
                index = end + 1
                continue
            if token != "+" or index + 1 >= len(tokens):
                fail("unparsed token %s" % token)
            keyword = tokens[index + 1]
            if keyword == "PROPERTY":
                index += 2
                while index < len(tokens) and tokens[index] not in ("+", ";"):
                    index += 1
                continue
            if keyword not in OPTION_ARGS:
                fail("unparsed net option %s" % keyword)
            count = OPTION_ARGS[keyword]
            if index + 2 + count > len(tokens):
                fail("net option %s without its value" % keyword)
            if keyword == "USE":
                net.use = tokens[index + 2]
            index += 2 + count

    try:
        source = open(path, buffering=1 << 20)
    except OSError as error:
        raise DefError("%s: %s" % (path, error.strerror))

    with source:
        stage = "before"
        for line in source:
            number += 1
            text = line.strip()

            # Outside the NETS section
            if stage == "before":
                if text.startswith(HEADER_KEYS):
                    key = text.split(None, 1)[0]
                    if key in HEADER_KEYS:
                        headers[key] = " ".join(text.split())
                elif text.startswith("NETS "):
                    match = re.match(r"NETS (\d+) ;$", text)
                    if not match:
                        fail("unparsed NETS header")
                    declared = int(match.group(1))
                    stage = "nets"
                continue
            if stage == "after":
                continue

            # Wiring statements
            # A "*" repeats a coordinate of the point before it. It is written
            # out to avoid two spellings of the same wire comparing unequal.
            if text.startswith(WIRE_START):
                if net is None:
                    fail("wiring outside a net")
                ends = text.endswith(";")
                statement = " ".join(text.rstrip(";").lstrip("+ ").split())
                segment = SEGMENT.match(statement)
                if segment:
                    start, x, y, end_x, end_y = segment.groups()
                    statement = "%s ( %s %s ) ( %s %s )" % (start, x, y, x if end_x == "*" else end_x,
                                                            y if end_y == "*" else end_y)
                elif not STATEMENT.match(statement):
                    fail("unparsed wiring: %s" % text)
                elif "*" in statement:
                    statement = resolve_stars(statement)
                net.wiring.append(statement)
                if ends:
                    close_net()
                    net = name = None
                continue

            # Net entries and the section end
            if not text:
                continue
            if text.startswith("- "):
                if net is not None:
                    fail("net %s has no closing ;" % name)
                tokens = text.split()
                if len(tokens) < 2:
                    fail("net entry without a name")
                net, name = Net(), tokens[1]
                read_tokens(tokens[2:])
                continue
            if text == "END NETS":
                if net is not None:
                    fail("net %s has no closing ;" % name)
                stage = "after"
                finished = True
                continue
            if net is None:
                fail("unparsed line: %s" % text[:80])
            read_tokens(text.split())

    if declared is None:
        raise DefError("%s: no NETS section" % path)
    if not finished:
        raise DefError("%s: NETS section has no END NETS" % path)
    if len(nets) != declared:
        raise DefError("%s: NETS header gives %d nets, %d were read" % (path, declared, len(nets)))
    for key in HEADER_KEYS:
        if key not in headers:
            raise DefError("%s: no %s line" % (path, key))
    return headers, nets


def wiring_difference(base, eco):
    for index, (old, new) in enumerate(zip(base, eco)):
        if old != new:
            return "wiring statement %d is '%s' in the base, '%s' in the ECO" % (index + 1, old, new)
    if len(base) != len(eco):
        return "wiring has %d statements in the base, %d in the ECO" % (len(base), len(eco))
    return None


def listed(items):
    items = sorted(items)
    text = " ".join(items[:SHOWN])
    if len(items) > SHOWN:
        text += " and %d more" % (len(items) - SHOWN)
    return text


def compare_clock(base, eco):
    problems = []
    if base.use != eco.use:
        problems.append("use %s in the base, %s in the ECO" % (base.use, eco.use))
    if base.wiring is not None and eco.wiring is not None:
        difference = wiring_difference(base.wiring, eco.wiring)
        if difference:
            problems.append(difference)
    elif base.digest != eco.digest:
        problems.append("wiring differs")
    removed = set(base.connections) - set(eco.connections)
    added = set(eco.connections) - set(base.connections)
    if removed:
        problems.append("connections removed: %s" % listed(removed))
    if added:
        problems.append("connections added: %s" % listed(added))
    if not removed and not added and sorted(base.connections) != sorted(eco.connections):
        problems.append("a connection is listed a different number of times")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("--list", metavar="FILE")
    args = parser.parse_args()

    # Both layouts
    errors = []
    base_headers, base_nets = {}, {}
    try:
        base_headers, base_nets = parse_def(args.base_def, set())
    except DefError as error:
        errors.append(str(error))
    clock = {name for name, net in base_nets.items() if net.use == "CLOCK"}
    try:
        eco_headers, eco_nets = parse_def(args.eco_def, clock)
    except DefError as error:
        errors.append(str(error))
    if errors:
        for error in errors:
            print("FAIL clock_wiring: %s" % error)
        return 1

    # Units and die area
    failures = []
    for key in HEADER_KEYS:
        if base_headers[key] != eco_headers[key]:
            failures.append("%s: '%s' in the base, '%s' in the ECO" % (key, base_headers[key], eco_headers[key]))

    # Clock nets
    clock |= {name for name, net in eco_nets.items() if net.use == "CLOCK"}
    for name in sorted(clock):
        if name not in eco_nets:
            failures.append("%s: missing from the ECO DEF" % name)
        elif name not in base_nets:
            failures.append("%s: missing from the base DEF" % name)
        else:
            problems = compare_clock(base_nets[name], eco_nets[name])
            if problems:
                failures.append("%s: %s" % (name, "; ".join(problems)))

    # Every net
    rerouted = sorted(name for name, net in base_nets.items()
                      if name in eco_nets and eco_nets[name].digest != net.digest)
    added = len(eco_nets.keys() - base_nets.keys())
    removed = len(base_nets.keys() - eco_nets.keys())

    for failure in failures:
        print("FAIL clock_wiring: %s" % failure)
    if not failures:
        print("PASS clock_wiring: %d clock nets, wiring and connections equal" % len(clock))
    print("info nets_rerouted: %d" % len(rerouted))
    print("info nets_added: %d" % added)
    print("info nets_removed: %d" % removed)
    if args.list:
        with open(args.list, "w") as output:
            output.writelines(name + "\n" for name in rerouted)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
