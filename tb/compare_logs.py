#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_logs.py   Testbench run logs against reference logs, line by line
# ------------------------------------------------------------------------------

import argparse
import difflib
import pathlib
import re
import sys

# Lines that may differ: the simulator's own report, and the comparison
# counts, which the release 1.4 testbench did not print
SKIPPED = re.compile(r"^(- |comparisons: )")

# Lines of the sign-off's probe, absent when the bench runs outside it
PROBE = re.compile(r"^(SIGNOFF |\s*$)")


def run_name(path):
    name = path.name
    if not name.endswith(".log"):
        return None
    name = name[: -len(".log")]
    return name[len("run.test="):] if name.startswith("run.test=") else name


def kept_lines(path, no_probe):
    lines = []
    for line in path.read_text(errors="replace").splitlines():
        if SKIPPED.match(line) or (no_probe and PROBE.match(line)):
            continue
        lines.append(line.rstrip())
    return lines


def logs_by_run(folder):
    return {run_name(path): path for path in sorted(folder.iterdir()) if run_name(path)}


def main():
    parser = argparse.ArgumentParser(description="Compare testbench run logs with reference logs.")
    parser.add_argument("reference", type=pathlib.Path, help="folder of reference logs, one a run")
    parser.add_argument("logs", type=pathlib.Path, help="folder of the logs to check")
    parser.add_argument("--no-probe", action="store_true",
                        help="drop the sign-off probe's lines from both sides (runs outside the sign-off)")
    parser.add_argument("--runs", help="comma-separated runs to compare (default: every reference log)")
    args = parser.parse_args()

    for folder in (args.reference, args.logs):
        if not folder.is_dir():
            print(f"FAIL  {folder} is not a folder")
            return 1
    references = logs_by_run(args.reference)
    logs = logs_by_run(args.logs)
    runs = args.runs.split(",") if args.runs else sorted(references)
    if not runs:
        print(f"FAIL  no reference log in {args.reference}")
        return 1

    failed = 0
    for run in runs:
        if run not in references:
            print(f"FAIL  {run}: no reference log")
            failed += 1
            continue
        if run not in logs:
            print(f"FAIL  {run}: no log in {args.logs}")
            failed += 1
            continue
        want = kept_lines(references[run], args.no_probe)
        got = kept_lines(logs[run], args.no_probe)
        if not want:
            print(f"FAIL  {run}: reference log has no line to compare")
            failed += 1
        elif want == got:
            print(f"PASS  {run}  {len(want)} lines")
        else:
            print(f"FAIL  {run}")
            for line in difflib.unified_diff(want, got, "reference", str(logs[run]), n=1, lineterm=""):
                print(f"      {line}")
            failed += 1
    print(f"{len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
