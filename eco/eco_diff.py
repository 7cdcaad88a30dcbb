#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_diff.py   Functional ECO patch from two synthesized netlists
# ------------------------------------------------------------------------------
# Usage: eco_diff.py --lib LIB... --old OLD.v --new NEW.v --routed ROUTED.def
#                    --work DIR --edits EDITS.tcl --report REPORT.txt
#
# OLD.v and NEW.v are the synthesized netlists of the released and of the
# patched RTL, ROUTED.def the routed layout of the released RTL. Registers,
# ports and macro pins keep their names through synthesis and layout, and
# stand as the free inputs of every cone.

import argparse
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys

WIDTH = 2048
MASK = (1 << WIDTH) - 1
ABC = os.environ.get("ABC_EXE", "yosys-abc")

# Cells for the few gates that matching cannot take from the new netlist
INVERTER = "INVx2_ASAP7_75t_R"
TIE_LOW = "TIELOx1_ASAP7_75t_R"
TIE_HIGH = "TIEHIx1_ASAP7_75t_R"


def fail(message):
    print(f"eco_diff: FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def tokens_of(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!()*&+|^']", text)


def parse_function(text):
    tokens = tokens_of(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_term():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def product():
        node = xor_term()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def expression():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def variables_of(tree, found):
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables_of(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"(ff|latch|statetable)\s*\(", line) or line.startswith("clock_gating_integrated_cell"):
                    cell.sequential = True
                    continue
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                if pin is None:
                    continue
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", line)
                if match:
                    direction = match.group(1)
                    if direction == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs.setdefault(pin, None)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and direction == "output":
                    cell.outputs[pin] = parse_function(match.group(1))
    for cell in cells.values():
        for pin, tree in cell.outputs.items():
            if tree is not None and not variables_of(tree, set()) <= set(cell.inputs):
                cell.outputs[pin] = None
    return cells


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

class Netlist:
    """Instances with their pins' nets, and each net's driver."""

    def __init__(self):
        self.instances = {}
        self.ports_in = set()
        self.ports_out = set()
        self.driver = {}
        self.loads = {}

    def index(self, cells):
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                base = pin if pin in cell.outputs or pin in cell.inputs else pin.split("[")[0]
                if base in cell.outputs:
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif base in cell.inputs:
                    self.loads.setdefault(net, []).append((name, pin))


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_verilog(path):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    statements = text.split(";")
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output"):
            body = statement.strip()[len(words[0]):]
            match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", body, re.S)
            names = match.group(3) if match else body
            for name in names.split(","):
                name = clean(name)
                if not name:
                    continue
                bits = [name]
                if match:
                    high, low = int(match.group(1)), int(match.group(2))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (netlist.ports_in if words[0] == "input" else netlist.ports_out).update(bits)
            continue
        if words[0] in ("module", "endmodule", "wire", "inout"):
            if words[0] == "endmodule" and len(words) > 1:
                statement = statement.strip()[len("endmodule"):]
                words = statement.split()
            else:
                continue
        if words[0] == "assign":
            fail(f"assign statements are not read: {statement.strip()[:80]}")
        match = instance.match(statement)
        if not match:
            continue
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, net in connection.findall(body):
            if net.startswith("{"):
                bits = re.findall(r"\\\S+\s|[^,{}\s]+", net[1:-1])
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = clean(bit)
            elif net:
                pins[pin] = clean(net)
        netlist.instances[name] = (master, pins)
    return netlist


def read_def(path):
    netlist = Netlist()
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("PINS "):
                section = "pins"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                words = stripped.split()
                netlist.instances[clean(words[1])] = (words[2], {})
            elif section == "pins" and stripped.startswith("- "):
                words = stripped.split()
                name = clean(words[1])
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
                if direction == "INPUT":
                    netlist.ports_in.add(name)
                elif direction == "OUTPUT":
                    netlist.ports_out.add(name)
            elif section == "nets":
                if stripped.startswith("- "):
                    words = stripped.split()
                    net = clean(words[1])
                    stripped = " ".join(words[2:])
                if net is None:
                    continue
                head = stripped.split("+")[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if instance == "PIN":
                        continue
                    instance = clean(instance)
                    if instance in netlist.instances:
                        netlist.instances[instance][1][pin] = net
                if "+" in stripped or stripped.endswith(";"):
                    net = None
    return netlist


# ------------------------------------------------------------------------------
# Cones and signatures
# ------------------------------------------------------------------------------

def random_word(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


class Logic:
    """Combinational view of a netlist: free inputs are ports and the pins
    of cells without a combinational function."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.values = {}

    def source(self, net):
        if net in self.netlist.ports_in:
            return ("port", net)
        if net in ("1'b0", "1'b1"):
            return ("const", net)
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        instance, pin = driver
        master = self.netlist.instances[instance][0]
        cell = self.cells[master]
        if cell.sequential or cell.outputs.get(pin) is None:
            return ("free", f"{instance}/{pin}")
        return ("gate", driver)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            kind, detail = self.source(top)
            if kind == "port" or kind == "free":
                self.values[top] = random_word(detail)
                stack.pop()
                continue
            if kind == "const":
                self.values[top] = MASK if detail.endswith("1") else 0
                stack.pop()
                continue
            if kind == "undriven":
                self.values[top] = 0
                stack.pop()
                continue
            instance, pin = detail
            master, pins = self.netlist.instances[instance]
            cell = self.cells[master]
            missing = [pins.get(name, "1'b0") for name in cell.inputs if pins.get(name, "1'b0") not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: self.values[pins.get(name, "1'b0")] for name in cell.inputs}
            self.values[top] = evaluate(cell.outputs[pin], inputs)
            stack.pop()
        return self.values[net]

    def cone(self, net):
        """Gate drivers in the fan-in of net, inputs first."""
        order = []
        seen = set()
        stack = [(net, False)]
        while stack:
            top, done = stack.pop()
            if done:
                order.append(top)
                continue
            if top in seen:
                continue
            seen.add(top)
            kind, detail = self.source(top)
            if kind != "gate":
                continue
            stack.append((top, True))
            instance, _ = detail
            master, pins = self.netlist.instances[instance]
            for name in self.cells[master].inputs:
                stack.append((pins.get(name, "1'b0"), False))
        return order

    def structure(self, net, memo):
        """Hash of the cone's structure, names of free inputs only."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            kind, detail = self.source(top)
            if kind != "gate":
                memo[top] = hashlib.sha1(f"{kind}:{detail}".encode()).hexdigest()
                stack.pop()
                continue
            instance, pin = detail
            master, pins = self.netlist.instances[instance]
            sources = [pins.get(name, "1'b0") for name in self.cells[master].inputs]
            missing = [source for source in sources if source not in memo]
            if missing:
                stack.extend(missing)
                continue
            parts = [master, pin] + [memo[source] for source in sources]
            memo[top] = hashlib.sha1("|".join(parts).encode()).hexdigest()
            stack.pop()
        return memo[net]


# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

def blif_cone(logic, net, prefix, lines, inputs, invert=False, output="out", defined=None):
    """Appends the cone of net to lines as BLIF tables."""
    defined = set() if defined is None else defined
    def signal(name):
        kind, detail = logic.source(name)
        if kind in ("port", "free"):
            inputs.add(detail)
            return "i_" + re.sub(r"[^A-Za-z0-9_]", "_", detail) + "_" + hashlib.sha1(detail.encode()).hexdigest()[:8]
        if kind in ("const", "undriven"):
            return "c1" if kind == "const" and detail.endswith("1") else "c0"
        return prefix + hashlib.sha1(name.encode()).hexdigest()[:12]

    for top in logic.cone(net):
        if top in defined:
            continue
        defined.add(top)
        instance, pin = logic.source(top)[1]
        master, pins = logic.netlist.instances[instance]
        cell = logic.cells[master]
        names = [signal(pins.get(name, "1'b0")) for name in cell.inputs]
        lines.append(".names " + " ".join(names + [signal(top)]))
        count = len(cell.inputs)
        for row in range(1 << count):
            values = {name: (MASK if (row >> bit) & 1 else 0) for bit, name in enumerate(cell.inputs)}
            if evaluate(cell.outputs[pin], values) & 1:
                lines.append("".join("1" if (row >> bit) & 1 else "0" for bit in range(count)) + " 1")
    root = signal(net)
    lines.append(f".names {root} {output}")
    lines.append("0 1" if invert else "1 1")


def prove_equal(work, old_logic, old_net, new_logic, new_net, invert):
    return prove_all(work, old_logic, [old_net], new_logic, [new_net], invert)


def prove_all(work, old_logic, old_nets, new_logic, new_nets, invert=False, counter=[0]):
    """True when each net of old_nets equals its partner in new_nets."""
    counter[0] += 1
    files = []
    inputs = set()
    bodies = []
    outputs = [f"out{index}" for index in range(len(old_nets))]
    for side, (logic, nets, flip) in enumerate(((old_logic, old_nets, False), (new_logic, new_nets, invert))):
        lines = []
        defined = set()
        for net, output in zip(nets, outputs):
            blif_cone(logic, net, f"s{side}_", lines, inputs, flip, output, defined)
        bodies.append(lines)
    names = sorted("i_" + re.sub(r"[^A-Za-z0-9_]", "_", key) + "_" + hashlib.sha1(key.encode()).hexdigest()[:8] for key in inputs)
    for side, lines in enumerate(bodies):
        path = os.path.join(work, f"proof_{side}.blif")
        with open(path, "w") as handle:
            handle.write(".model cone\n.inputs " + " ".join(names) + "\n.outputs " + " ".join(outputs) + "\n")
            handle.write(".names c0\n.names c1\n1\n")
            handle.write("\n".join(lines) + "\n.end\n")
        files.append(path)
    result = subprocess.run([ABC, "-c", f"cec {files[0]} {files[1]}"], capture_output=True, text=True, timeout=600)
    text = result.stdout + result.stderr
    if "Networks are equivalent" in text:
        return True
    if "NOT EQUIVALENT" in text.upper() or "are not equivalent" in text:
        return False
    fail(f"proof {counter[0]} gave no answer: {text.strip()[-300:]}")


def prove_decomposition(work, new_logic, new_net, routed_logic, old_net, part, operation):
    """True when new_net equals operation(old_net of the layout, part of the
    new netlist): and, and_not, or, or_not."""
    inputs = set()
    left = []
    blif_cone(new_logic, new_net, "n0_", left, inputs, False, "out")
    right = []
    blif_cone(routed_logic, old_net, "r1_", right, inputs, False, "old_signal")
    blif_cone(new_logic, part, "n1_", right, inputs, False, "part_signal")
    table = {"and": ["11 1"], "and_not": ["10 1"], "or": ["1- 1", "-1 1"], "or_not": ["1- 1", "-0 1"]}[operation]
    right.append(".names old_signal part_signal out")
    right += table
    names = sorted("i_" + re.sub(r"[^A-Za-z0-9_]", "_", key) + "_" + hashlib.sha1(key.encode()).hexdigest()[:8] for key in inputs)
    files = []
    for side, lines in enumerate((left, right)):
        path = os.path.join(work, f"split_{side}.blif")
        with open(path, "w") as handle:
            handle.write(".model cone\n.inputs " + " ".join(names) + "\n.outputs out\n")
            handle.write(".names c0\n.names c1\n1\n")
            handle.write("\n".join(lines) + "\n.end\n")
        files.append(path)
    result = subprocess.run([ABC, "-c", f"cec {files[0]} {files[1]}"], capture_output=True, text=True, timeout=600)
    text = result.stdout + result.stderr
    if "Networks are equivalent" in text:
        return True
    if "NOT EQUIVALENT" in text.upper():
        return False
    fail(f"decomposition proof gave no answer: {text.strip()[-300:]}")


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

def tcl(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco12")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    report = []

    def say(text):
        print(f"eco_diff: {text}")
        report.append(text)

    cells = read_liberty(options.lib)
    old = read_verilog(options.old)
    new = read_verilog(options.new)
    routed = read_def(options.routed)
    for netlist in (old, new, routed):
        unknown = {master for master, pins in netlist.instances.values() if pins and master not in cells}
        if unknown:
            fail(f"cells without a library view: {sorted(unknown)[:5]}")
        netlist.index(cells)
    say(f"read {len(old.instances)} and {len(new.instances)} synthesized cells, {len(routed.instances)} placed")

    old_logic, new_logic, routed_logic = Logic(old, cells), Logic(new, cells), Logic(routed, cells)

    # Registers whose next state differs
    def registers(netlist):
        found = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell and cell.sequential and "D" in pins:
                found[name] = pins["D"]
        return found

    old_registers, new_registers = registers(old), registers(new)
    if set(old_registers) != set(new_registers):
        fail(f"register sets differ: {sorted(set(old_registers) ^ set(new_registers))[:5]}")
    old_memo, new_memo = {}, {}
    changed = []
    restructured = []
    for name in sorted(old_registers):
        if old_logic.structure(old_registers[name], old_memo) == new_logic.structure(new_registers[name], new_memo):
            continue
        if old_logic.value(old_registers[name]) != new_logic.value(new_registers[name]):
            changed.append(name)
        else:
            restructured.append(name)

    # Restructured registers are proved together, and a group that fails is
    # split until each difference stands alone.
    groups = [restructured] if restructured else []
    proved_same = 0
    while groups:
        group = groups.pop()
        if prove_all(options.work, old_logic, [old_registers[name] for name in group],
                     new_logic, [new_registers[name] for name in group]):
            proved_same += len(group)
        elif len(group) == 1:
            changed.append(group[0])
        else:
            groups += [group[:len(group) // 2], group[len(group) // 2:]]
    changed.sort()
    say(f"{len(changed)} registers change their next state ({proved_same} restructured but proved equal)")
    for name in changed:
        say(f"  changed register {name}")
    if not changed:
        fail("no register changes its next state")

    routed_registers = registers(routed)
    missing = [name for name in changed if name not in routed_registers]
    if missing:
        fail(f"changed registers missing from the layout: {missing}")

    # Candidate nets of the layout, by signature
    candidates = {}
    old_cone = set()
    for name in changed:
        old_cone.update(routed_logic.cone(routed_registers[name]))
    for net in sorted(routed.driver):
        if net in routed.ports_in:
            continue
        candidates.setdefault(routed_logic.value(net), []).append(net)
    say(f"{len(old_cone)} nets in the layout's cones of the changed registers")

    # Match each node of the new cones with a net of the layout
    matched = {}
    proofs = 0
    for name in changed:
        for net in new_logic.cone(new_registers[name]) + [new_registers[name]]:
            if net in matched:
                continue
            signature = new_logic.value(net)
            options_list = [(candidate, False) for candidate in candidates.get(signature, [])]
            options_list += [(candidate, True) for candidate in candidates.get(~signature & MASK, [])]
            # Near-constant nodes match many nets: only the old cones are searched for them.
            if len(options_list) > 8:
                options_list = [option for option in options_list if option[0] in old_cone]
            options_list.sort(key=lambda option: (option[1], option[0] not in old_cone, option[0]))
            for candidate, invert in options_list[:8]:
                proofs += 1
                if prove_equal(options.work, new_logic, net, routed_logic, candidate, invert):
                    matched[net] = (candidate, invert)
                    break
    say(f"{len(matched)} nodes of the new cones matched with nets of the layout ({proofs} proofs)")

    # Gates to bring in, from each register's input back to matched nets
    edits = ["set block [ord::get_db_block]", "set db [ord::get_db]"]
    new_nets = {}
    new_cells = []
    inverters = {}
    count = [0]

    def fresh(kind):
        count[0] += 1
        return f"{options.prefix}_{kind}{count[0]}"

    def net_for(net):
        """A net of the layout that carries net of the new netlist."""
        if net in new_nets:
            return new_nets[net]
        kind, detail = new_logic.source(net)
        if kind == "port":
            new_nets[net] = detail
            return detail
        if kind == "free":
            instance, pin = detail.rsplit("/", 1)
            if instance not in routed.instances or pin not in routed.instances[instance][1]:
                fail(f"free input {detail} of the new cone is not in the layout")
            new_nets[net] = routed.instances[instance][1][pin]
            return new_nets[net]
        if kind in ("const", "undriven"):
            cell = fresh("tie")
            name = fresh("net")
            master = TIE_HIGH if detail.endswith("1") else TIE_LOW
            edits.append(f"odb::dbNet_create $block {tcl(name)}")
            edits.append(f"odb::dbInst_create $block [$db findMaster {master}] {tcl(cell)}")
            edits.append(f"[[$block findInst {tcl(cell)}] findITerm {'H' if master == TIE_HIGH else 'L'}] connect [$block findNet {tcl(name)}]")
            new_cells.append((cell, master))
            new_nets[net] = name
            return name
        if net in matched:
            target, invert = matched[net]
            if not invert:
                new_nets[net] = target
                return target
            if target not in inverters:
                cell, name = fresh("inv"), fresh("net")
                edits.append(f"odb::dbNet_create $block {tcl(name)}")
                edits.append(f"odb::dbInst_create $block [$db findMaster {INVERTER}] {tcl(cell)}")
                edits.append(f"[[$block findInst {tcl(cell)}] findITerm A] connect [$block findNet {tcl(target)}]")
                edits.append(f"[[$block findInst {tcl(cell)}] findITerm Y] connect [$block findNet {tcl(name)}]")
                new_cells.append((cell, INVERTER))
                inverters[target] = name
            new_nets[net] = inverters[target]
            return new_nets[net]
        instance, pin = detail
        master, pins = new.instances[instance]
        cell_name, name = fresh("cell"), fresh("net")
        new_nets[net] = name
        edits.append(f"odb::dbNet_create $block {tcl(name)}")
        edits.append(f"odb::dbInst_create $block [$db findMaster {master}] {tcl(cell_name)}")
        edits.append(f"[[$block findInst {tcl(cell_name)}] findITerm {pin}] connect [$block findNet {tcl(name)}]")
        new_cells.append((cell_name, master))
        for input_pin in cells[master].inputs:
            source = net_for(pins.get(input_pin, "1'b0"))
            edits.append(f"[[$block findInst {tcl(cell_name)}] findITerm {input_pin}] connect [$block findNet {tcl(source)}]")
        return name

    def cost(net, seen):
        """Cells that net_for would add for net."""
        if net in seen or net in new_nets:
            return 0
        seen.add(net)
        kind, detail = new_logic.source(net)
        if kind in ("port", "free"):
            return 0
        if kind in ("const", "undriven"):
            return 1
        if net in matched:
            return 1 if matched[net][1] and matched[net][0] not in inverters else 0
        instance, _ = detail
        master, pins = new.instances[instance]
        return 1 + sum(cost(pins.get(pin, "1'b0"), seen) for pin in cells[master].inputs)

    def chain_start(name):
        """The pin that the register's logic drives, ahead of the buffers
        that serve its input alone, and the net on it."""
        load_instance, load_pin = name, "D"
        net = routed_registers[name]
        while True:
            driver = routed.driver.get(net)
            if driver is None:
                break
            master = routed.instances[driver[0]][0]
            tree = cells[master].outputs.get(driver[1])
            if tree != ("var", "A") or len(routed.loads.get(net, [])) != 1:
                break
            load_instance, load_pin = driver[0], "A"
            net = routed.instances[driver[0]][1]["A"]
        return load_instance, load_pin, net

    gates = {"and": ("AND2x2_ASAP7_75t_R", False), "and_not": ("AND2x2_ASAP7_75t_R", True),
             "or": ("OR2x2_ASAP7_75t_R", False), "or_not": ("OR2x2_ASAP7_75t_R", True)}

    moved = []
    for name in changed:
        load_instance, load_pin, net = chain_start(name)
        new_root = new_registers[name]
        # The new function is first sought as the old one combined with one
        # node of the new cone, which keeps the old logic and brings in only
        # that node's own cone.
        whole = cost(new_root, set())
        parts = []
        for part in new_logic.cone(new_root):
            if part == new_root:
                continue
            price = cost(part, set()) + 2
            if price < whole:
                parts.append((price, part))
        parts.sort()
        chosen = None
        tried = 0
        old_value, new_value = routed_logic.value(net), new_logic.value(new_root)
        combined = {"and": lambda part: old_value & part, "and_not": lambda part: old_value & ~part & MASK,
                    "or": lambda part: old_value | part, "or_not": lambda part: (old_value | ~part) & MASK}
        for price, part in parts:
            for operation in ("and_not", "and", "or", "or_not"):
                if combined[operation](new_logic.value(part)) != new_value:
                    continue
                tried += 1
                if prove_decomposition(options.work, new_logic, new_root, routed_logic, net, part, operation):
                    chosen = (price, part, operation)
                    break
            if chosen:
                break
        say(f"  {name}: whole cone {whole} cells, {len(parts)} smaller splits, {tried} tried")
        if chosen:
            price, part, operation = chosen
            say(f"  {name}: new input = {operation}(old input {net}, node {part}), {price} cells")
            master, invert = gates[operation]
            source = net_for(part)
            if invert:
                cell, inverted = fresh("inv"), fresh("net")
                edits.append(f"odb::dbNet_create $block {tcl(inverted)}")
                edits.append(f"odb::dbInst_create $block [$db findMaster {INVERTER}] {tcl(cell)}")
                edits.append(f"[[$block findInst {tcl(cell)}] findITerm A] connect [$block findNet {tcl(source)}]")
                edits.append(f"[[$block findInst {tcl(cell)}] findITerm Y] connect [$block findNet {tcl(inverted)}]")
                new_cells.append((cell, INVERTER))
                source = inverted
            cell, root = fresh("cell"), fresh("net")
            edits.append(f"odb::dbNet_create $block {tcl(root)}")
            edits.append(f"odb::dbInst_create $block [$db findMaster {master}] {tcl(cell)}")
            edits.append(f"[[$block findInst {tcl(cell)}] findITerm A] connect [$block findNet {tcl(net)}]")
            edits.append(f"[[$block findInst {tcl(cell)}] findITerm B] connect [$block findNet {tcl(source)}]")
            edits.append(f"[[$block findInst {tcl(cell)}] findITerm Y] connect [$block findNet {tcl(root)}]")
            new_cells.append((cell, master))
        else:
            root = net_for(new_root)
        edits.append(f"[[$block findInst {tcl(load_instance)}] findITerm {load_pin}] disconnect")
        edits.append(f"[[$block findInst {tcl(load_instance)}] findITerm {load_pin}] connect [$block findNet {tcl(root)}]")
        moved.append((load_instance, load_pin, net, root))
        say(f"  {name}: {load_instance}/{load_pin} moves from {net} to {root}")

    # Cells that then drive nothing
    loads = {net: list(items) for net, items in routed.loads.items()}
    for instance, pin, old_net, _ in moved:
        loads[old_net] = [item for item in loads.get(old_net, []) if item != (instance, pin)]
    used = set(re.findall(r"connect \[\$block findNet \{([^}]*)\}\]", "\n".join(edits)))
    removed = []
    queue = sorted({old_net for _, _, old_net, _ in moved})
    while queue:
        net = queue.pop()
        if loads.get(net) or net in routed.ports_out or net in used:
            continue
        driver = routed.driver.get(net)
        if driver is None:
            continue
        instance = driver[0]
        master, pins = routed.instances[instance]
        cell = cells[master]
        if cell.sequential or any(cell.outputs.get(pin) is None for pin in cell.outputs):
            continue
        if any(loads.get(pins[pin]) for pin in cell.outputs if pin in pins):
            continue
        if instance in removed:
            continue
        removed.append(instance)
        for input_pin in cell.inputs:
            source = pins.get(input_pin)
            if source is None:
                continue
            loads[source] = [item for item in loads.get(source, []) if item != (instance, input_pin)]
            queue.append(source)
    for instance in removed:
        edits.append(f"odb::dbInst_destroy [$block findInst {tcl(instance)}]")

    say(f"{len(new_cells)} cells added, {len(removed)} cells removed")
    for cell, master in new_cells:
        say(f"  added {cell} {master}")
    for instance in removed:
        say(f"  removed {instance} {routed.instances[instance][0]}")

    with open(options.edits, "w") as handle:
        handle.write("# Generated by eco/eco_diff.py: the ECO's netlist edits\n")
        handle.write("\n".join(edits) + "\n")
        handle.write("set eco_new_cells {" + " ".join(tcl(cell) for cell, _ in new_cells) + "}\n")
        handle.write("set eco_removed_cells {" + " ".join(tcl(cell) for cell in removed) + "}\n")
        touched = set(used) | {old_net for _, _, old_net, _ in moved}
        for instance in removed:
            touched.update(routed.instances[instance][1].values())
        handle.write("set eco_touched_nets {" + " ".join(tcl(net) for net in sorted(touched)) + "}\n")
    with open(options.report, "w") as handle:
        handle.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
