#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_table.py   Power tables by macro, unit and clock gate
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
INPUT_PINS = {"A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "CI", "D", "E", "CLK", "ENA", "SE", "SI",
              "addr_in", "ce_in", "clk", "raddr_in", "rclk", "ren_in", "waddr_in", "wclk", "wd_in", "wdata_in",
              "we_in", "wen_in", "wmask_in"}
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC_DFF)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
ROOT_MUX = re.compile(r"^u_clocks\.u_mux_(\w+)\.u_ao$")
ROOT_CLOCKS = {"core": "clk_core", "div2": "clk_div2", "div4": "clk_div4"}
COPY = re.compile(r"_copy\d+$")
CONTAINERS = {"u_datapath", "u_tables"}
MEMORIES = [("g_flow", "flow cache"), ("g_count", "counters"), ("g_tenant", "tenant table"),
            ("g_meter", "meters"), ("u_undo", "undo records"), ("g_buffer", "latency buffer")]


def fail(message):
    sys.exit(f"power_table: {message}")


# Instance report

def read_report(path):
    rows = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            if len(fields) != 6 or abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            if fields[0] in rows:
                fail(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    return rows


# Netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+)|([().,{}\[\]:])|(\S)")


def tokens(text):
    for match in TOKEN.finditer(text):
        if match[5]:
            fail(f"netlist: cannot parse near {text[max(0, match.start() - 40):match.start() + 40]!r}")
        yield match[1] or match[2] or match[3] or match[4]


def read_netlist(path):
    with open(path) as file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", file.read(), flags=re.S)
    instances, ports = {}, {}
    for statement in text.split(";"):
        words = list(tokens(statement))
        if not words or words[0] in ("module", "wire", "endmodule"):
            continue
        if words[0] in ("input", "output"):
            if words[1] == "[":
                high, low, name = int(words[2]), int(words[4]), words[6]
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [words[1]]
            ports.update((bit, words[0]) for bit in bits)
            continue
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            fail(f"netlist: cannot parse statement {' '.join(words[:12])!r}")
        pins, position = {}, 3
        while position < len(words) - 1:
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                fail(f"netlist: cannot parse the pins of {words[1]}")
            depth, end = 0, position + 2
            while True:
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                if depth == 0:
                    break
                end += 1
            pins[words[position + 1]] = [word for word in words[position + 3:end] if word not in "{},"]
            position = end + 1
        instances[words[1]] = (words[0], pins)
    return instances, ports


def connect(instances, ports):
    driver, loads = {}, defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS and pin not in INPUT_PINS:
                fail(f"netlist: {cell} pin {pin} is neither a known input nor output")
            for net in nets:
                if pin in OUTPUT_PINS:
                    if net in driver:
                        fail(f"netlist: net {net} has two drivers")
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = (None, port)
        else:
            loads[port].append((None, port))
    return driver, loads


# Liberty clock pins

def block(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[start:position + 1]
    fail("liberty: unbalanced braces")


def clock_energy(paths):
    energy = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        if not re.search(r'voltage_unit\s*:\s*"1V"', text) or not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text):
            fail(f"{path}: energy unit is not 1 pJ")
        cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text)
        pins = {}
        for match in re.finditer(r"\bpin\s*\(\s*(\w+)\s*\)", text):
            body = block(text, match.start())
            if not re.search(r"clock\s*:\s*true", body):
                continue
            values = [float(value) for group in re.findall(r"(?:rise|fall)_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", body)
                      for value in group.split(",")]
            if not values or len(set(values)) != 1 or "when" in body:
                fail(f"{path}: clock pin {match[1]} has no single unconditional energy")
            pins[match[1]] = values[0]
        if not cell or not pins:
            fail(f"{path}: no cell with clock pins")
        energy[cell[1]] = pins
    return energy


# Activity

def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.startswith("set "):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            rates[re.sub(r"\\(.)", r"\1", match[1])] = float(match[2])
    if not rates:
        fail(f"{path}: no activity")
    return rates


def rate(rates, instance, pin):
    key = f"{instance}.{pin}"
    if key not in rates:
        fail(f"activity: no rate for {key}")
    return rates[key]


# Clock tracing

def trace(instances, driver, instance, pin, clock_cells):
    """Returns (gate, root clock) of the clock pin, marking every tree cell on the way."""
    gate = None
    net = instances[instance][1][pin][0]
    while True:
        if net not in driver or driver[net][0] is None:
            fail(f"clock: {instance}.{pin} traces back to {net}, which no buffer, gate or root mux drives")
        source, _ = driver[net]
        cell, pins = instances[source]
        clock_cells.add(source)
        mux = ROOT_MUX.match(source)
        if mux and cell.startswith("AO22") and mux[1] in ROOT_CLOCKS:
            functional = pins["A1"][0]
            while driver.get(functional, (None,))[0] and BUFFER.match(instances[driver[functional][0]][0]):
                clock_cells.add(driver[functional][0])
                functional = instances[driver[functional][0]][1]["A"][0]
            return gate, ROOT_CLOCKS[mux[1]]
        if cell.startswith("ICG"):
            gate = gate or COPY.sub("", source)
            net = pins["CLK"][0]
        elif BUFFER.match(cell):
            net = pins["A"][0]
        else:
            fail(f"clock: {instance}.{pin} traces back through {source} ({cell}), which is no buffer, gate or root mux")


def forwarded(instances, driver, port, clock_cells):
    """Marks the buffers of an output port that carries a root clock, such as clk_reg."""
    path, net = [], port
    while driver.get(net, (None,))[0] is not None:
        source = driver[net][0]
        cell, pins = instances[source]
        path.append(source)
        if ROOT_MUX.match(source) and cell.startswith("AO22"):
            clock_cells.update(path[:-1])
            return
        if not BUFFER.match(cell):
            return
        net = pins["A"][0]


# Units

def unit_of_name(name):
    parts = name.split(".")[:-1]
    if not parts:
        return None
    unit = ".".join(parts[:2]) if parts[0] in CONTAINERS and len(parts) > 1 else parts[0]
    return re.sub(r"\[\d+\]", "", unit)


def signal_of(name):
    return re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_.*$", "", name))


def array_of(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def place_units(instances, kind, loads):
    """Named cells keep their hierarchy. A flat cell takes the unit that its loads share, else (shared)."""
    units = {}
    for name in instances:
        if kind[name] == "physical":
            units[name] = None
        elif unit_of_name(name):
            units[name] = unit_of_name(name)
        elif not any(pin in OUTPUT_PINS for pin in instances[name][1]):
            units[name] = "(unconnected)"
    outputs = {name: [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]
               for name, (_, pins) in instances.items()}
    for start in instances:
        if start in units:
            continue
        path, stack = {start}, [(start, outputs[start])]
        while stack:
            name, nets = stack[-1]
            child = next((load for net in nets for load, _ in loads.get(net, [])
                          if load is not None and load not in units), None)
            if child is not None:
                if child in path:
                    fail(f"units: combinational loop through {child}")
                path.add(child)
                stack.append((child, outputs[child]))
                continue
            stack.pop()
            path.discard(name)
            found = {units[load] if load is not None else "(ports)" for net in outputs[name] for load, _ in loads.get(net, [])}
            if not found:
                fail(f"units: {name} drives nothing, so it cannot be placed in a unit")
            units[name] = found.pop() if len(found) == 1 else "(shared)"
    return units


# Tables

def table(title, lead, header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", lead, "", rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("netlist")
    parser.add_argument("--activity", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-mw", action="append", required=True, metavar="CELL=MW")
    parser.add_argument("--signals", type=int, default=40)
    arguments = parser.parse_args()

    # Inputs
    rows = read_report(arguments.report)
    instances, ports = read_netlist(arguments.netlist)
    if rows.keys() != instances.keys():
        differ = sorted(rows.keys() ^ instances.keys())
        fail(f"report and netlist differ in {len(differ)} instances, such as {differ[:3]}")
    for name, (cell, _) in instances.items():
        if rows[name][0] != cell:
            fail(f"{name} is {cell} in the netlist and {rows[name][0]} in the report")
    driver, loads = connect(instances, ports)
    energy = clock_energy(arguments.liberty)
    rates = read_activity(arguments.activity)
    fixed = {}
    for item in arguments.macro_mw:
        cell, _, value = item.partition("=")
        fixed[cell] = float(value) / 1e3

    # Classes
    kind = {}
    for name, (cell, _) in instances.items():
        if not STANDARD.search(cell):
            if cell not in energy or cell not in fixed:
                fail(f"{name}: macro {cell} has no Liberty clock pins or no fixed power")
            kind[name] = "macro"
        elif SEQUENTIAL.match(cell):
            kind[name] = "sequential"
        elif PHYSICAL.match(cell):
            if any(rows[name][1:]):
                fail(f"{name}: physical cell {cell} has power")
            kind[name] = "physical"

    # Clock pins
    clock_cells, clocked = set(), {}
    for name, (cell, pins) in instances.items():
        if kind.get(name) == "macro":
            clock_pins = list(energy[cell])
        elif kind.get(name) == "sequential" or cell.startswith("ICG"):
            clock_pins = ["CLK"]
        else:
            clock_pins = []
        for pin in clock_pins:
            if pin not in pins:
                fail(f"{name}: clock pin {pin} is not connected")
            clocked[name, pin] = trace(instances, driver, name, pin, clock_cells)
    for port, direction in ports.items():
        if direction == "output":
            forwarded(instances, driver, port, clock_cells)
    for name in instances:
        kind.setdefault(name, "clock" if name in clock_cells else "combinational")
    units = place_units(instances, kind, loads)
    cycles = {clock: rate(rates, f"u_clocks.u_mux_{short}.u_ao", "Y") / 2 for short, clock in ROOT_CLOCKS.items()}
    output = []

    # Macros
    memory_of, by_memory = {}, defaultdict(lambda: defaultdict(float))
    macro_rows = []
    for name in sorted(name for name in instances if kind[name] == "macro"):
        cell = instances[name][0]
        memory_of[name] = next((memory for key, memory in MEMORIES if f".{key}" in name), None)
        if not memory_of[name]:
            fail(f"{name}: no memory name for this macro")
        _, internal, switching, leakage = rows[name]
        pins = {pin: energy[cell][pin] * 1e-12 * rate(rates, name, pin) for pin in sorted(energy[cell])}
        other = internal - sum(pins.values())
        if other < -1e-9:
            fail(f"{name}: its clock pins take more than its internal power")
        total = internal + switching + leakage + fixed[cell]
        for index, (pin, watts) in enumerate(pins.items()):
            clock = clocked[name, pin][1]
            row = [name, memory_of[name], pin, clock, f"{rate(rates, name, pin) / 2 / cycles[clock]:.3f}", mw(watts)]
            row += [mw(other + switching), mw(leakage), mw(fixed[cell]), mw(total)] if index == 0 else ["", "", "", ""]
            macro_rows.append(row)
        summary = by_memory[memory_of[name]]
        for key, value in (("macros", 1), ("pins", len(pins)), ("clock pins", sum(pins.values())),
                           ("other", other + switching), ("leakage", leakage), ("fixed", fixed[cell]), ("total", total)):
            summary[key] += value
    output.append(table(f"{len(output) + 1} Power by macro and clock pin (mW)",
                        "Each clock pin is charged its Liberty energy on every edge it sees. The edge share is "
                        "the pin's edges over those of its root clock.",
                        ["instance", "memory", "pin", "clock", "edge share", "clock pin", "other dynamic", "leakage",
                         "fixed", "total"], macro_rows))
    keys = ["macros", "pins", "clock pins", "other", "leakage", "fixed", "total"]
    memory_rows = []
    for _, memory in MEMORIES:
        summary = by_memory[memory]
        memory_rows.append([memory, int(summary["macros"]), int(summary["pins"])] + [mw(summary[key]) for key in keys[2:]])
    memory_rows.append(["all macros", sum(int(by_memory[m]["macros"]) for m in by_memory),
                        sum(int(by_memory[m]["pins"]) for m in by_memory)]
                       + [mw(sum(by_memory[m][key] for m in by_memory)) for key in keys[2:]])
    output.append(table(f"{len(output) + 1} Power by memory (mW)", "The table sums the macros of each memory.", ["memory", "macros", "clock pins", "clock pin power", "other dynamic",
                                                 "leakage", "fixed", "total"], memory_rows))

    # Classes as the sign-off sums them
    classes = defaultdict(float)
    for name, (cell, internal, switching, leakage) in rows.items():
        classes[kind[name]] += internal + switching + leakage + (fixed[cell] if kind[name] == "macro" else 0)
    leakage = sum(row[3] for row in rows.values())
    output.append(table(f"{len(output) + 1} Power by class, leakage included (mW)",
                        "The classes are summed as the sign-off sums them, with the fixed macro power in the macros.", ["class", "power"],
                        [[name, mw(classes[name])] for name in ("macro", "sequential", "clock", "combinational")]
                        + [["total", mw(sum(classes.values()))], ["of which leakage", mw(leakage)]]))

    # Units
    columns = ["sequential", "clock", "combinational", "macro", "fixed", "leakage"]
    by_unit = defaultdict(lambda: defaultdict(float))
    for name, (cell, internal, switching, leakage) in rows.items():
        if kind[name] == "physical":
            continue
        part = by_unit[units[name]]
        part[kind[name]] += internal + switching
        part["leakage"] += leakage
        part["fixed"] += fixed[cell] if kind[name] == "macro" else 0
        part["registers"] += kind[name] == "sequential"
    unit_rows = [[unit, int(part["registers"])] + [mw(part[column]) for column in columns] + [mw(sum(part[c] for c in columns))]
                 for unit, part in sorted(by_unit.items(), key=lambda item: -sum(item[1][c] for c in columns))]
    unit_rows.append(["total", sum(int(part["registers"]) for part in by_unit.values())]
                     + [mw(sum(part[column] for part in by_unit.values())) for column in columns]
                     + [mw(sum(part[c] for part in by_unit.values() for c in columns))])
    output.append(table(f"{len(output) + 1} Power by unit (mW)",
                        "Dynamic power is given by class and leakage apart. A flat cell counts in the unit that all "
                        "its loads belong to, and in (shared) where they span units.", ["unit", "registers", "sequential", "clock tree", "combinational", "macros",
                                               "macro fixed", "leakage", "total"], unit_rows))

    # Register groups
    groups = defaultdict(lambda: defaultdict(float))
    gates, running = defaultdict(set), defaultdict(list)
    for (name, pin), (_, clock) in clocked.items():
        if instances[name][0].startswith("ICG"):
            source = array_of(COPY.sub("", name))
            gates[source].add(name)
            running[source].append(rate(rates, name, "GCLK") / 2 / cycles[clock])
    for (name, pin), (gate, clock) in clocked.items():
        if kind[name] != "sequential":
            continue
        outputs = [pin for pin in ("QN", "Q") if pin in instances[name][1]]
        if len(outputs) != 1:
            fail(f"{name}: no single register output")
        change = rate(rates, name, outputs[0]) / cycles[clock]
        source = array_of(gate) if gate else f"{clock} (free)"
        keys = [("gate", source, clock, units[name])] + ([] if gate else [("signal", signal_of(name), clock, units[name])])
        for key in keys:
            group = groups[key]
            group["registers"] += 1
            group["power"] += sum(rows[name][1:])
            group["change"] += change
            group["change max"] = max(group["change max"], change)
    leads = {"gate": "Each register is traced back through the clock buffers to its gate or to the root mux. The change "
                     "shares are register output transitions over root clock cycles.",
             "signal": "The free-running registers are listed by RTL signal, highest power first."}
    for title, level in (("Register power by clock gate and unit", "gate"), ("Free-running registers by signal", "signal")):
        lead = leads[level]
        group_rows, ranked = [], sorted(((key, group) for key, group in groups.items() if key[0] == level),
                                        key=lambda item: -item[1]["power"])
        limit = len(ranked) if level == "gate" else arguments.signals
        for (_, source, clock, unit), group in ranked[:limit]:
            share = sum(running[source]) / len(running[source]) if source in gates else 1.0
            gate_power = mw(sum(sum(rows[name][1:]) for name in gates[source])) if source in gates else ""
            row = [source, clock, unit, int(group["registers"]), mw(group["power"])]
            row += [len({COPY.sub("", name) for name in gates[source]}) if source in gates else "",
                    len(gates[source]) if source in gates else "", gate_power] if level == "gate" else []
            group_rows.append(row + [f"{100 * share:.1f}", f"{100 * group['change'] / group['registers']:.2f}",
                                     f"{100 * group['change max']:.2f}"])
        if ranked[limit:]:
            rest = [group for _, group in ranked[limit:]]
            group_rows.append([f"{len(rest)} other signals", "", "", int(sum(group["registers"] for group in rest)),
                               mw(sum(group["power"] for group in rest)), "", "", ""])
        header = ["gate or clock" if level == "gate" else "signal", "clock", "unit", "registers", "register mW"]
        header += ["gates", "cells", "gate mW"] if level == "gate" else []
        output.append(table(f"{len(output) + 1} {title}", lead, header + ["clock runs %", "mean change %", "highest %"], group_rows))

    print("\n".join(output))


if __name__ == "__main__":
    main()
