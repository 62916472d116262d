#!/usr/bin/env python3
# ============================================================
# sim_report.py  Verdict and report of one netlist simulation
# ============================================================
"""Judge the log of a netlist simulation and write its short report.

A check passes only when the simulator exited 0 and the log holds the
bench's pass line and not its fail line. A log without either line (a
crash, a compile error, a time-out) fails. With --expect-fail the run is
a failure demonstration on a broken input: it passes only when the
simulator exited non-zero, the log holds the bench's fail line, and
every --match REGEX=COUNT finds exactly COUNT lines (--match-least, at
least COUNT).

The report starts with one line, PASS or FAIL and the check's name, and
then lists the inputs, the run time, the bench's FIGURE lines and the
lines that --detail selects. The script exits 0 on PASS, 1 on FAIL.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--seconds", type=int, default=-1, help="wall time of the simulation")
    parser.add_argument("--pass-line", required=True)
    parser.add_argument("--fail-line", required=True)
    parser.add_argument("--input", action="append", default=[], help="LABEL=PATH, listed in the report")
    parser.add_argument("--detail", action="append", default=[], help="REGEX of log lines to copy")
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--match", action="append", default=[], help="REGEX=COUNT (with --expect-fail)")
    parser.add_argument("--match-least", action="append", default=[], help="REGEX=COUNT, at least COUNT lines")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        lines = open(args.log, errors="replace").read().splitlines()
    except OSError as error:
        lines = []
        print(f"{args.log}: {error}", file=sys.stderr)

    args.pass_line = args.pass_line.strip()
    args.fail_line = args.fail_line.strip()
    passed_line = any(line.strip() == args.pass_line for line in lines)
    failed_line = any(line.strip() == args.fail_line for line in lines)
    reasons = []

    if args.status == 124:
        reasons.append("the simulation timed out")
    if not passed_line and not failed_line:
        reasons.append(f"the log has no verdict line (exit status {args.status})")

    if not args.expect_fail:
        if failed_line:
            reasons.append(f"the bench reported '{args.fail_line}'")
        if passed_line and args.status != 0:
            reasons.append(f"exit status {args.status} after '{args.pass_line}'")
    else:
        if passed_line:
            reasons.append("the check passed on the broken input")
        if failed_line and args.status == 0:
            reasons.append("the simulation exited 0 after its fail line")
        for item, least in [(item, False) for item in args.match] + [(item, True) for item in args.match_least]:
            pattern, _, count = item.rpartition("=")
            found = sum(1 for line in lines if re.search(pattern, line))
            if found < int(count) or (found > int(count) and not least):
                reasons.append(f"{found} lines match '{pattern}', expected {'at least ' if least else ''}{count}")

    verdict = "FAIL" if reasons else "PASS"
    if args.expect_fail and not reasons:
        summary = "the check failed on the broken input, as it must"
    elif not reasons:
        summary = "the check passed"
    else:
        summary = "; ".join(reasons)

    report = [f"{verdict} {args.name}: {summary}", ""]
    for item in args.input:
        label, _, path = item.partition("=")
        report.append(f"input   {label:<16} {path}")
    report.append(f"log     {args.log}")
    if args.seconds >= 0:
        report.append(f"time    {args.seconds} s")
    report.append(f"exit    {args.status}")
    report.append("")
    report.extend(line for line in lines if line.startswith("FIGURE "))
    details = [line for line in lines if any(re.search(pattern, line) for pattern in args.detail)]
    if details:
        report.append("")
        report.extend(details)

    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(report[0])
    sys.exit(1 if reasons else 0)


if __name__ == "__main__":
    main()
