# ------------------------------------------------------------------------------
# clock_pair_table.py   Clock-pair slack table from the session reports
# ------------------------------------------------------------------------------

import math
import sys
import textwrap

CORNERS = ("slow", "fast")
CLOCKS  = {
    "func":  ("clk_core", "clk_div2", "clk_div4", "clk_reg"),
    "shift": ("scan_clk",),
}

# Pairs that must have paths: every crossing among the three functional
# clocks, the register port against clk_reg, and the reset synchronizers.
REQUIRED = {
    "func": {(launch, capture) for launch in CLOCKS["func"][:3] for capture in CLOCKS["func"][:3]}
            | {("clk_reg", "clk_div4"), ("clk_div4", "clk_reg")}
            | {("unclocked", capture) for capture in CLOCKS["func"][:3]},
    "shift": {("scan_clk", "scan_clk"), ("unclocked", "scan_clk")},
}

HEADER_KEYS = ("mode", "corner", "database", "parasitics", "unannotated", "truncated", "outside")


def expected_pairs(mode):
    clocks = CLOCKS[mode]
    pairs = [(launch, capture) for launch in clocks for capture in clocks]
    pairs += [("unclocked", capture) for capture in clocks]
    return pairs + [("all", "all")]


def slack(text):
    if text == "none":
        return None
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def read_report(path, failures):
    sessions = []
    session = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            key = fields[0]
            try:
                if key == "mode":
                    if session is not None and "end" not in session:
                        failures.append(f"{session['mode']} {session.get('corner', '?')}: report cut short")
                    session = {"mode": fields[1], "rows": []}
                    sessions.append(session)
                elif session is None or "end" in session:
                    raise ValueError("line outside a session")
                elif key in HEADER_KEYS and len(fields) == 2:
                    session[key] = fields[1]
                elif key == "row" and len(fields) == 6:
                    launch, capture, setup, hold, count = fields[1:]
                    session["rows"].append((launch, capture, slack(setup), slack(hold), int(count)))
                elif key == "end" and len(fields) == 2:
                    session["end"] = int(fields[1])
                else:
                    raise ValueError("unknown line")
            except (ValueError, IndexError):
                failures.append(f"unparsed line {number} of {path}: {line.strip()!r}")
    if session is not None and "end" not in session:
        failures.append(f"{session['mode']} {session.get('corner', '?')}: report cut short")
    return sessions


# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

def judge(sessions, failures):
    found = {}
    for session in sessions:
        mode, corner = session["mode"], session.get("corner")
        name = f"{mode} {corner}"
        if mode not in CLOCKS or corner not in CORNERS:
            failures.append(f"{name}: no such mode and corner")
            continue
        if (mode, corner) in found:
            failures.append(f"{name}: reported twice")
            continue
        found[(mode, corner)] = session
        missing = [key for key in HEADER_KEYS if key not in session]
        if missing:
            failures.append(f"{name}: no {', '.join(missing)} line")
            continue
        if session.get("end") != len(session["rows"]):
            failures.append(f"{name}: {len(session['rows'])} rows where the report closes on {session.get('end')}")
        for key, text in (("unannotated", "drivers without parasitics"), ("truncated", "searches cut short"),
                          ("outside", "sides with paths outside the pairs")):
            if session[key] != "0":
                failures.append(f"{name}: {session[key]} {text}")

        rows = {(launch, capture): row for launch, capture, *row in session["rows"]}
        for pair in rows:
            if pair not in expected_pairs(mode):
                failures.append(f"{name}: unexpected pair {pair[0]} > {pair[1]}")
        session["verdicts"] = {}
        for pair in expected_pairs(mode):
            if pair not in rows:
                failures.append(f"{name}: pair {pair[0]} > {pair[1]} missing")
                continue
            setup, hold, count = rows[pair]
            verdict = "pass"
            if any(value is not None and value < 0 for value in (setup, hold)):
                verdict = "fail"
                if pair != ("all", "all"):
                    failures.append(f"{name}: {pair[0]} > {pair[1]} below zero")
            if pair in REQUIRED[mode] and (setup is None and hold is None or count == 0):
                verdict = "fail"
                failures.append(f"{name}: {pair[0]} > {pair[1]} has no paths")
            session["verdicts"][pair] = verdict

    databases = {session["database"] for session in found.values() if "database" in session}
    if len(databases) > 1:
        failures.append(f"sessions of different databases: {', '.join(sorted(databases))}")
    for mode in CLOCKS:
        for corner in CORNERS:
            if (mode, corner) not in found:
                failures.append(f"{mode} {corner}: no report")
    return found


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def cell(value):
    return "no paths" if value is None else f"{value:.1f}"


def simple_table(header, rows):
    text = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(text[0], widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in text[1:]]
    return lines + [rule]


def paragraph(text):
    return textwrap.wrap(text, 100) + [""]


def write_table(path, report_name, found, failures):
    session_rows = []
    pair_rows = []
    for mode in CLOCKS:
        for corner in CORNERS:
            session = found.get((mode, corner))
            if session is None or "verdicts" not in session:
                continue
            rows = {(launch, capture): row for launch, capture, *row in session["rows"]}
            setup, hold, count = rows.get(("all", "all"), (None, None, 0))
            verdict = "fail" if any(text.startswith(f"{mode} {corner}:") for text in failures) else "pass"
            session_rows.append([mode, corner, session["parasitics"], cell(setup), cell(hold), count, verdict])
            for pair, verdict in session["verdicts"].items():
                if pair == ("all", "all"):
                    continue
                setup, hold, count = rows[pair]
                pair_rows.append([mode, corner, pair[0], pair[1], cell(setup), cell(hold), count, verdict])

    database = next(iter(found.values()))["database"] if found else "none"
    verdict = "FAIL" if failures else "PASS"
    lines = [
        ".. " + "-" * 76,
        f".. clock_pairs.rst   Generated by checks/clock_pair_table.py from {report_name}",
        ".. " + "-" * 76,
        "",
        "================",
        "Clock-pair slack",
        "================",
        "",
    ]
    lines += paragraph(f"Database {database}, verdict {verdict}. Each mode and corner is timed in a session of its "
                       "own. The first table gives the parasitics of each session and its worst slack over all paths.")
    lines += simple_table(["mode", "corner", "parasitics", "worst setup slack (ps)", "worst hold slack (ps)",
                           "endpoints", "verdict"], session_rows)
    lines += [""] + paragraph("The second table gives the worst slack of each launch and capture clock. Inputs "
                              "without a clock (the asynchronous resets) launch as unclocked.")
    lines += simple_table(["mode", "corner", "launch", "capture", "worst setup slack (ps)", "worst hold slack (ps)",
                           "endpoints", "verdict"], pair_rows)
    if failures:
        lines += ["", "Failures:", ""] + [f"- {text}" for text in failures]
    with open(path, "w") as table:
        table.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_pair_table.py REPORT TABLE")
    report_path, table_path = sys.argv[1:]
    failures = []
    try:
        sessions = read_report(report_path, failures)
    except OSError as error:
        print(f"FAIL clock_pairs report: {error}")
        return 1
    found = judge(sessions, failures)
    write_table(table_path, report_path.rsplit("/", 1)[-1], found, failures)
    for text in failures:
        print(f"FAIL clock_pairs {text}")
    rows = sum(len(session["rows"]) for session in found.values())
    print(f"{'FAIL' if failures else 'PASS'} clock_pairs table: {rows} rows over {len(found)} sessions, "
          f"{len(failures)} failures, {table_path}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
