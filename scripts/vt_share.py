#!/usr/bin/env python3
# ----------------------------------------------------------------------
# vt_share.py  SLVT share of a level's standard cells
# ----------------------------------------------------------------------

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def count_cells(path, swap):
    counts = collections.Counter()
    skipped = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell = match.group(1)
            vt = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
            if not vt:
                skipped[cell] += 1
                continue
            if PHYSICAL.match(cell):
                skipped["fillers, taps, decaps"] += 1
                continue
            name = VT_NAMES[vt.group(1)]
            # The bad run swaps every cell to SLVT, so the check must fail.
            if swap:
                name = "SLVT"
            counts[name] += 1
    return counts, skipped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share, percent")
    parser.add_argument("--bad", action="store_true", help="count every cell as SLVT")
    options = parser.parse_args()

    try:
        counts, skipped = count_cells(options.netlist, options.bad)
    except OSError as error:
        print(f"FAIL vt_share {options.level}: {error}")
        return 1

    total = sum(counts.values())
    if total == 0:
        print(f"FAIL vt_share {options.level}: no standard cells in {options.netlist}")
        return 1

    print(f"{'Vt':<8}{'cells':>10}{'share':>9}")
    for name in ("SLVT", "LVT", "RVT"):
        print(f"{name:<8}{counts[name]:>10}{100.0 * counts[name] / total:>8.1f}%")
    print(f"{'total':<8}{total:>10}")
    for kind, number in sorted(skipped.items()):
        print(f"{'left out':<8}{number:>10}  {kind}")

    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= options.limit else "FAIL"
    print(f"{verdict} vt_share {options.level}: SLVT {share:.1f}% of {total} cells "
          f"(limit {options.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
