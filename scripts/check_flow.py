#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_flow.py  Routed slack and router DRC against the pending list
# ----------------------------------------------------------------------

import argparse
import re
import sys

REPORTS = {
    "kmb_slice": ("reports/route.timing.txt", "=== sign-off", "reports/route.drc.rpt"),
    "kmb_top": ("reports/route_timing_A0.txt", None, "reports/route_drc.rpt"),
}


def pending_keys(path):
    keys = set()
    for line in open(path):
        words = line.split()
        if words and not line.startswith("#"):
            keys.add(words[0])
    return keys


def slacks(path, section):
    text = open(path).read()
    if section is not None:
        if section not in text:
            sys.exit(f"check_flow: no section '{section}' in {path}")
        text = text[text.index(section):]
    setup = re.search(r"^worst slack max (\S+)", text, re.M)
    hold = re.search(r"^worst slack min (\S+)", text, re.M)
    if not setup or not hold:
        sys.exit(f"check_flow: no worst slack lines in {path}")
    return float(setup.group(1)), float(hold.group(1))


def violations(path):
    count = 0
    for line in open(path):
        if re.match(r"\s*violation type", line, re.I):
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(REPORTS))
    parser.add_argument("build")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    timing, section, drc = REPORTS[arguments.level]
    setup, hold = slacks(f"{arguments.build}/{timing}", section)
    markers = violations(f"{arguments.build}/{drc}")
    listed = pending_keys(arguments.pending)

    failed = 0
    for name, figure, bad in (
        ("route_setup", f"{setup:+.1f} ps", setup < 0),
        ("route_hold", f"{hold:+.1f} ps", hold < 0),
        ("route_drc", f"{markers} markers", markers > 0),
    ):
        key = f"{arguments.level}_{name}"
        if bad and key in listed:
            print(f"open  {key} {figure} (listed in {arguments.pending})")
        elif bad:
            print(f"FAIL  {key} {figure}, not listed in {arguments.pending}")
            failed += 1
        elif key in listed:
            print(f"FAIL  {key} {figure} passes, so its row in {arguments.pending} must go")
            failed += 1
        else:
            print(f"pass  {key} {figure}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
