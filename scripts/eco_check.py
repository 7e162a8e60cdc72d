#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_check.py  ECO limits of a B0 level against A0
# ----------------------------------------------------------------------

import argparse
import collections
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vt_share  # noqa: E402

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
STD_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")

Component = collections.namedtuple("Component", "master status place")


class DefError(Exception):
    pass


def sections(path):
    """The statements of COMPONENTS and SPECIALNETS, each joined into one line."""
    found = {"COMPONENTS": [], "SPECIALNETS": []}
    current = None
    statement = []
    with open(path) as lines:
        for line in lines:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if current is None:
                if word in found:
                    current = word
                continue
            if word == "END":
                current = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                found[current].append(" ".join(statement))
                statement = []
    for name, statements in found.items():
        if not statements:
            raise DefError(f"{path}: no {name} section")
    return found


def components(statements, path):
    cells = {}
    for statement in statements:
        match = COMPONENT.match(statement)
        if not match:
            raise DefError(f"{path}: unread component: {statement[:80]}")
        name, master, rest = match.groups()
        place = PLACE.search(rest)
        if not place:
            raise DefError(f"{path}: {name} is not placed")
        status, x, y, orient = place.groups()
        cells[name] = Component(master, status, (int(x), int(y), orient))
    return cells


def special_nets(statements):
    """{net: sorted shapes and vias}, without the connection list."""
    nets = {}
    for statement in statements:
        head, *wiring = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\s", statement, maxsplit=1)
        name = head.split()[1]
        wiring = wiring[0] if wiring else ""
        paths = [part.strip() for part in re.split(r"\bNEW\b", wiring.rstrip(" ;"))]
        nets[name] = sorted(part for part in paths if part)
    return nets


def spoil(b0_cells, b0_grid):
    """The bad run: a macro moves, every twentieth cell changes size, and a grid shape goes."""
    macro = next(name for name, cell in sorted(b0_cells.items()) if not STD_CELL.search(cell.master))
    x, y, orient = b0_cells[macro].place
    b0_cells[macro] = b0_cells[macro]._replace(place=(x + 54, y, orient))
    logic = sorted(name for name, cell in b0_cells.items()
                   if STD_CELL.search(cell.master) and not PHYSICAL.match(cell.master))
    for name in logic[::20]:
        b0_cells[name] = b0_cells[name]._replace(master=b0_cells[name].master + "_spoilt")
    net = sorted(b0_grid)[0]
    b0_grid[net] = b0_grid[net][1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--a0-def", required=True, help="routed A0 layout, the start of the ECO")
    parser.add_argument("--b0-def", required=True, help="routed B0 layout after the last round")
    parser.add_argument("--netlist", required=True, help="B0 netlist, for the SLVT share")
    parser.add_argument("--touch-limit", type=float, default=4.0, help="largest share of touched instances, percent")
    parser.add_argument("--slvt-limit", type=float, default=35.0, help="largest SLVT share, percent")
    parser.add_argument("--same", nargs=2, action="append", default=[], metavar=("A0", "B0"),
                        help="a B0 file that must equal its A0 file byte for byte (a level with no ECO)")
    parser.add_argument("--bad", action="store_true", help="spoil the B0 layout, so that every check must fail")
    options = parser.parse_args()
    level = options.level

    try:
        a0 = sections(options.a0_def)
        b0 = sections(options.b0_def)
        a0_cells = components(a0["COMPONENTS"], options.a0_def)
        b0_cells = components(b0["COMPONENTS"], options.b0_def)
        a0_grid = special_nets(a0["SPECIALNETS"])
        b0_grid = special_nets(b0["SPECIALNETS"])
        vt_counts, _ = vt_share.count_cells(options.netlist, options.bad)
    except (OSError, DefError, IndexError) as error:
        print(f"FAIL eco_check {level}: {error}")
        return 1
    if options.bad:
        spoil(b0_cells, b0_grid)

    failed = []

    # ------------------------------------------------------------------
    # Touched instances
    # ------------------------------------------------------------------

    # Fill, decaps and taps are left out: fill is placed anew in every
    # round, and the taps are fixed.
    def logic(cells):
        return {name: cell for name, cell in cells.items() if not PHYSICAL.match(cell.master)}

    old, new = logic(a0_cells), logic(b0_cells)
    if not old:
        print(f"FAIL eco_check {level}: no instances in {options.a0_def}")
        return 1
    added = new.keys() - old.keys()
    removed = old.keys() - new.keys()
    kept = old.keys() & new.keys()
    resized = {name for name in kept if old[name].master != new[name].master}
    moved = {name for name in kept if old[name].place != new[name].place}
    touched = added | removed | resized | moved
    share = 100.0 * len(touched) / len(old)

    print(f"{'A0 cells':<14}{len(old):>8}")
    for what, names in (("added", added), ("removed", removed), ("resized", resized),
                        ("moved", moved), ("touched", touched)):
        print(f"{what:<14}{len(names):>8}")
    verdict = "PASS" if share <= options.touch_limit else "FAIL"
    print(f"{verdict} touched {level}: {len(touched)} of {len(old)} instances, {share:.2f}% "
          f"(limit {options.touch_limit:g}%)")
    if verdict == "FAIL":
        failed.append("touched")

    # ------------------------------------------------------------------
    # SLVT share
    # ------------------------------------------------------------------

    total = sum(vt_counts.values())
    if total == 0:
        print(f"FAIL slvt {level}: no standard cells in {options.netlist}")
        failed.append("slvt")
    else:
        slvt = 100.0 * vt_counts["SLVT"] / total
        verdict = "PASS" if slvt <= options.slvt_limit else "FAIL"
        print(f"{verdict} slvt {level}: {vt_counts['SLVT']} of {total} cells, {slvt:.1f}% "
              f"(limit {options.slvt_limit:g}%)")
        if verdict == "FAIL":
            failed.append("slvt")

    # ------------------------------------------------------------------
    # Macro and slice placement
    # ------------------------------------------------------------------

    # Every fixed instance of A0 (banks, slices, taps, pair repeaters)
    # keeps its cell and place.
    fixed = {name: cell for name, cell in a0_cells.items() if cell.status == "FIXED"}
    blocks = [name for name, cell in fixed.items() if not STD_CELL.search(cell.master)]
    changed = sorted(name for name, cell in fixed.items()
                     if name not in b0_cells or b0_cells[name].master != cell.master
                     or b0_cells[name].place != cell.place or b0_cells[name].status != "FIXED")
    if not blocks:
        print(f"FAIL placement {level}: no fixed macro or slice in {options.a0_def}")
        failed.append("placement")
    elif changed:
        print(f"FAIL placement {level}: {len(changed)} of {len(fixed)} fixed instances differ, "
              f"first {', '.join(changed[:3])}")
        failed.append("placement")
    else:
        print(f"PASS placement {level}: {len(fixed)} fixed instances unchanged, {len(blocks)} macros or slices")

    # ------------------------------------------------------------------
    # Power grid
    # ------------------------------------------------------------------

    grid_changes = sorted(net for net in a0_grid.keys() | b0_grid.keys() if a0_grid.get(net) != b0_grid.get(net))
    shapes = sum(len(paths) for paths in a0_grid.values())
    if grid_changes:
        print(f"FAIL grid {level}: special nets differ: {', '.join(grid_changes)}")
        failed.append("grid")
    else:
        print(f"PASS grid {level}: {len(a0_grid)} special nets, {shapes} shapes and vias unchanged")

    # ------------------------------------------------------------------
    # Files equal to A0's, for a level whose round changes nothing
    # ------------------------------------------------------------------

    for a0_path, b0_path in options.same:
        try:
            with open(a0_path, "rb") as handle:
                a0_bytes = handle.read()
            with open(b0_path, "rb") as handle:
                b0_bytes = handle.read()
        except OSError as error:
            print(f"FAIL same {level}: {error}")
            failed.append("same")
            continue
        if options.bad and b0_bytes:
            b0_bytes = b0_bytes[:-1] + bytes([b0_bytes[-1] ^ 1])
        a0_sum = hashlib.sha256(a0_bytes).hexdigest()
        b0_sum = hashlib.sha256(b0_bytes).hexdigest()
        if not a0_bytes:
            print(f"FAIL same {level}: {a0_path} is empty")
            failed.append("same")
        elif a0_bytes != b0_bytes:
            print(f"FAIL same {level}: {b0_path} (sha256 {b0_sum[:16]}) differs from {a0_path} "
                  f"(sha256 {a0_sum[:16]})")
            failed.append("same")
        else:
            print(f"PASS same {level}: {b0_path} equals {a0_path} byte for byte, "
                  f"{len(a0_bytes)} bytes, sha256 {a0_sum[:16]}")

    if failed:
        print(f"FAIL eco_check {level}: {', '.join(failed)}")
        return 1
    print(f"PASS eco_check {level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
