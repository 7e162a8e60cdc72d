#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py  Placed design against floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import glob
import gzip
import os
import re
import sys

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

TARGETS = {
    "kmb_slice": {
        "utilization_pct": (54.0, 62.0),
        "macros": 18,
        "macro_master": "fakeram_",
        "pair_grid": (3, 3),
        "pin_channel_um": (9.0, 13.0),
        "pin_layer": "M5",
        "north": ["clk_core", "rst_core_n", "feed_*", "tile_*", "scan_*", "test_mode"],
        "south": ["pair_*"],
        "west_end": ["scan_*", "test_mode"],
        "chains": 8,
        "chain_ports": ("scan_in", "scan_out"),
        "max_chain": 2000,
        "signal_layers": "M1-M6",
    },
    "kmb_top": {
        "aspect": (5.5, 6.5),
        "slices": 8,
        "slice_master": "kmb_slice",
        "slice_channel_um": 12.0,
        "pin_layer": None,
        "north": ["clk_core", "clk_fe", "rst_core_n", "rst_fe_n", "s_axis_*", "evt_*"],
        "south": ["pair*"],
        "west": ["scan_*", "test_mode"],
        "south_strip_um": 6.5,
        "chains": 4,
        "chain_ports": ("scan_in", "scan_out"),
        "own_chains": range(64, 68),
        "max_chain": 2000,
        "signal_layers": "M1-M7",
    },
}

failures = []


def fail(message):
    failures.append(message)
    print("FAIL  " + message)


def passed(message):
    print("pass  " + message)


def wildcard(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


# ----------------------------------------------------------------------
# LEF: sizes, pin directions, cell classes
# ----------------------------------------------------------------------

def read_lefs(paths, wanted=()):
    """Reads the LEFs given, then the LEF of any wanted master that they
    lack from a file of its name beside them."""
    cells = read_lef_files(paths)
    folders = sorted({os.path.dirname(os.path.abspath(p)) for p in paths})
    for master in sorted(set(wanted) - set(cells)):
        for folder in folders:
            path = os.path.join(folder, master + ".lef")
            if os.path.exists(path):
                cells.update(read_lef_files([path]))
                break
    return cells


def read_lef_files(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            name = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    cells[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return cells


# ----------------------------------------------------------------------
# DEF: die, components, pins, nets
# ----------------------------------------------------------------------

def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for record in section.group(1).split(";"):
        words = record.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for record in section.group(1).split(";"):
        words = record.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layer = re.search(r"\+ LAYER (\S+)", record)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
        net = re.search(r"\+ NET (\S+)", record)
        use = re.search(r"\+ USE (\S+)", record)
        pins[words[1].replace("\\", "")] = {
            "net": net.group(1) if net else words[1],
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if section:
        for record in section.group(1).split(";"):
            words = record.split()
            if len(words) < 2 or words[0] != "-":
                continue
            nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", record.split("+")[0])
    return die, components, pins, nets


# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

def trace_chain(start_net, end_port, nets, components, cells, pin_nets):
    """Follows a chain from its input net through SI pins and the buffer
    trees that repair puts on a stage's output."""
    flops = []
    net = start_net
    visited = set()
    while True:
        following = None
        queue = [net]
        while queue and following is None:
            net = queue.pop(0)
            if net in visited:
                continue
            visited.add(net)
            members = nets.get(net, [])
            if ("PIN", end_port) in members:
                return flops
            for inst, pin in members:
                if inst != "PIN" and pin == "SI":
                    master = components[inst]["master"]
                    following = (inst, "QN" if "QN" in cells[master]["pins"] else "Q")
                    flops.append(inst)
                    break
            else:
                for inst, pin in members:
                    if inst == "PIN":
                        continue
                    master = components[inst]["master"]
                    if re.match(r"(BUF|INV|HB)", master) and cells[master]["pins"].get(pin) == "INPUT":
                        output = [p for p, d in cells[master]["pins"].items() if d == "OUTPUT"][0]
                        if (inst, output) in pin_nets:
                            queue.append(pin_nets[(inst, output)])
        if following is None:
            return None
        net = pin_nets.get(following)
        if net is None:
            return None


def clock_root(inst, nets_of, drivers, components, cells):
    """The port that clocks a flop, through buffers and clock gates."""
    net = nets_of.get((inst, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        driver = drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        master = components[driver[0]]["master"]
        if master.startswith("ICG"):
            net = nets_of.get((driver[0], "CLK"))
        elif re.match(r"(BUF|INV|HB|CKINV)", master):
            net = nets_of.get((driver[0], "A"))
        else:
            return master
    return None


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def side_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"],
                 "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(level, target, die, pins):
    signal_pins = {n: p for n, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
    unplaced = [n for n, p in signal_pins.items() if p["x"] is None]
    if unplaced:
        fail(f"{level}: {len(unplaced)} pins unplaced, e.g. {unplaced[0]}")
    for side in ("north", "south", "west"):
        for pattern in target.get(side, []):
            matched = [n for n in signal_pins if wildcard(pattern, n.split("[")[0])]
            if not matched:
                fail(f"{level}: no pin matches {pattern}")
                continue
            wrong = [n for n in matched if signal_pins[n]["x"] is not None
                     and side_of(signal_pins[n], die) != side]
            if wrong:
                fail(f"{level}: {len(wrong)} pins of {pattern} not on the {side} edge, e.g. {wrong[0]}")
            else:
                passed(f"{level}: {len(matched)} pins of {pattern} on the {side} edge")
    if "west_end" in target:
        limit = die[0] + (die[2] - die[0]) / 4
        for pattern in target["west_end"]:
            wrong = [n for n in signal_pins if wildcard(pattern, n.split("[")[0])
                     and signal_pins[n]["x"] is not None and signal_pins[n]["x"] > limit]
            if wrong:
                fail(f"{level}: {len(wrong)} pins of {pattern} beyond the west quarter, e.g. {wrong[0]}")
            else:
                passed(f"{level}: pins of {pattern} at the west end")
    if target.get("pin_layer"):
        wrong = [n for n, p in signal_pins.items() if p["layer"] != target["pin_layer"]]
        if wrong:
            fail(f"{level}: {len(wrong)} pins not on {target['pin_layer']}, e.g. {wrong[0]}")
        else:
            passed(f"{level}: every signal pin on {target['pin_layer']}")


def bank_of(name):
    """Buffer and bank from the levels of a macro's name, or None."""
    buffer = re.search(r"buf[^0-9.]*?(\d+)", name, re.I)
    bank = re.search(r"bank[^0-9.]*?(\d+)", name, re.I)
    if buffer is None or bank is None:
        return None
    return int(buffer.group(1)), int(bank.group(1))


def check_pair_grid(target, macros, cells):
    """Facing pairs in a grid, pair b of bank b in row b / 3 from the
    north and column b % 3 from the west, buffer 0 west of its channel."""
    rows, columns = target["pair_grid"]
    low, high = target["pin_channel_um"]
    macro_rows = {}
    for name, macro in macros.items():
        key = round(macro["y"], 1)
        macro_rows.setdefault(key, []).append(name)
    if len(macro_rows) != rows or any(len(names) != 2 * columns for names in macro_rows.values()):
        fail(f"kmb_slice: macros stand in {len(macro_rows)} rows of "
             f"{sorted(len(n) for n in macro_rows.values())}, not {rows} rows of {2 * columns}")
        return
    errors = []
    for row, key in enumerate(sorted(macro_rows, reverse=True)):
        line = sorted(macro_rows[key], key=lambda n: macros[n]["x"])
        for column in range(columns):
            west, east = line[2 * column], line[2 * column + 1]
            if macros[west]["orient"] not in ("FN", "S") or macros[east]["orient"] not in ("N", "FS"):
                errors.append(f"pair at row {row} column {column} does not face its channel "
                              f"({macros[west]['orient']}, {macros[east]['orient']})")
                continue
            width = cells[macros[west]["master"]]["size"][0]
            channel = macros[east]["x"] - macros[west]["x"] - width
            if not low <= channel <= high:
                errors.append(f"pair at row {row} column {column} has a pin channel of {channel:.2f} um")
            banks = [bank_of(west), bank_of(east)]
            if None in banks:
                continue
            expected = columns * row + column
            if banks != [(0, expected), (1, expected)]:
                errors.append(f"pair at row {row} column {column} holds (buffer, bank) {banks}, "
                              f"not bank {expected} of buffers 0 and 1")
    for error in errors:
        fail(f"kmb_slice: {error}")
    if not errors:
        passed(f"kmb_slice: {rows} x {columns} grid of facing pairs in bank order, "
               f"pin channels of {low} to {high} um")


def check_slice_macros(target, die, components, cells):
    macros = {n: c for n, c in components.items() if c["master"].startswith(target["macro_master"])}
    if len(macros) != target["macros"]:
        fail(f"kmb_slice: {len(macros)} bank macros, not {target['macros']}")
        return
    passed(f"kmb_slice: {len(macros)} bank macros")
    check_pair_grid(target, macros, cells)
    low, high = target["pin_channel_um"]
    for name, macro in macros.items():
        width, height = cells[macro["master"]]["size"]
        if macro["status"] not in ("FIXED", "FIRM"):
            fail(f"kmb_slice: macro {name} is {macro['status']}, not fixed")
        # The pins are on the west edge of the master, so R0 and MX face
        # west and MY and R180 face east.
        faces_west = macro["orient"] in ("N", "FS")
        pin_x = macro["x"] if faces_west else macro["x"] + width
        gaps = []
        for other_name, other in macros.items():
            if other_name == name or abs(other["y"] - macro["y"]) > 1.0:
                continue
            other_width = cells[other["master"]]["size"][0]
            if faces_west and other["x"] < macro["x"]:
                gaps.append(macro["x"] - other["x"] - other_width)
            if not faces_west and other["x"] > macro["x"]:
                gaps.append(other["x"] - macro["x"] - width)
        edge_gap = pin_x - die[0] if faces_west else die[2] - pin_x
        gap = min(gaps) if gaps else edge_gap
        if gap < low:
            fail(f"kmb_slice: pin channel of {name} is {gap:.2f} um, under {low} um")
        elif gaps and gap > high:
            fail(f"kmb_slice: pin channel of {name} is {gap:.2f} um, over {high} um")
    if not [f for f in failures if "pin channel" in f or "not fixed" in f]:
        passed(f"kmb_slice: every macro fixed with a pin channel of {low} to {high} um")


def check_utilization(level, target, die, components, cells):
    if "utilization_pct" not in target:
        return
    core = (die[2] - die[0]) * (die[3] - die[1])
    area = 0.0
    for component in components.values():
        cell = cells.get(component["master"])
        if cell is None:
            fail(f"{level}: no LEF for {component['master']}")
            return
        if "SPACER" in cell["class"] or component["master"].startswith(("FILLER", "DECAP")):
            continue
        area += cell["size"][0] * cell["size"][1]
    share = 100.0 * area / core
    low, high = target["utilization_pct"]
    if low <= share <= high:
        passed(f"{level}: utilization {share:.1f}% within {low} to {high}%")
    else:
        fail(f"{level}: utilization {share:.1f}% outside {low} to {high}%")


def check_top_slices(target, die, components, cells):
    slices = sorted((c["x"], n, c) for n, c in components.items()
                    if c["master"] == target["slice_master"])
    if len(slices) != target["slices"]:
        fail(f"kmb_top: {len(slices)} slices, not {target['slices']}")
        return
    order = [int(re.search(r"(\d+)$", n).group(1)) for _, n, _ in slices]
    if order != sorted(order):
        fail(f"kmb_top: slices in the order {order} from the west")
    wrong = [n for _, n, c in slices if c["orient"] != "N"]
    if wrong:
        fail(f"kmb_top: slices not in R0: {wrong}")
    width = cells[target["slice_master"]]["size"][0]
    channels = [slices[i + 1][0] - slices[i][0] - width for i in range(len(slices) - 1)]
    if max(channels) > target["slice_channel_um"] or min(channels) < 0:
        fail(f"kmb_top: channels between slices {min(channels):.2f} to {max(channels):.2f} um")
    else:
        passed(f"kmb_top: slices 0 to 7 in R0, channels {min(channels):.2f} to {max(channels):.2f} um")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    low, high = target["aspect"]
    if low <= aspect <= high:
        passed(f"kmb_top: outline {aspect:.2f}:1")
    else:
        fail(f"kmb_top: outline {aspect:.2f}:1 outside {low} to {high}")
    return slices


def check_chains(level, target, components, pins, nets, cells):
    pin_nets = {}
    drivers = {}
    for net, members in nets.items():
        for inst, pin in members:
            pin_nets[(inst, pin)] = net
            if inst == "PIN":
                if pin in pins and pin.startswith(("clk", "rst", "scan", "test", "s_axis", "feed", "pair_credit")) or pin.endswith("credit"):
                    drivers.setdefault(net, ("PIN", pin))
            else:
                master = components[inst]["master"]
                if cells.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                    drivers[net] = (inst, pin)
    for net, members in nets.items():
        for inst, pin in members:
            if inst == "PIN" and net not in drivers:
                drivers[net] = ("PIN", pin)
    first, last = target["chain_ports"]
    chains = target.get("own_chains", range(target["chains"]))
    scan_flops = [n for n, c in components.items() if c["master"].startswith("SDF")]
    chained = 0
    for index in chains:
        start = pin_nets.get(("PIN", f"{first}[{index}]"))
        if start is None:
            fail(f"{level}: {first}[{index}] has no net")
            continue
        flops = trace_chain(start, f"{last}[{index}]", nets, components, cells, pin_nets)
        if flops is None:
            fail(f"{level}: chain {index} does not reach {last}[{index}]")
            continue
        chained += len(flops)
        if len(flops) > target["max_chain"]:
            fail(f"{level}: chain {index} holds {len(flops)} flops, over {target['max_chain']}")
        roots = {clock_root(f, pin_nets, drivers, components, cells) for f in flops}
        if len(roots) > 1:
            fail(f"{level}: chain {index} mixes clocks {sorted(map(str, roots))}")
        else:
            passed(f"{level}: chain {index} holds {len(flops)} flops on {roots.pop() if roots else 'no clock'}")
    if chained != len(scan_flops):
        fail(f"{level}: {chained} flops on chains, {len(scan_flops)} scan flops placed")
    else:
        passed(f"{level}: all {len(scan_flops)} scan flops on chains")


def check_settings(level, target, flow_dir):
    text = ""
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        text += open(path).read()
    layers = re.findall(r"set_routing_layers\s+-signal\s+(\S+)", text)

    def span(text):
        low, high = re.fullmatch(r"M(\d+)-M(\d+)", text).groups()
        return int(low), int(high)

    low, high = span(target["signal_layers"])
    if not layers:
        fail(f"{level}: flow sets no signal routing layers")
    elif any(span(l)[0] < low or span(l)[1] > high for l in layers):
        fail(f"{level}: flow routes signals on {sorted(set(layers))}, beyond {target['signal_layers']}")
    else:
        passed(f"{level}: flow routes signals on {sorted(set(layers))}, within {target['signal_layers']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--flow", default=None)
    parser.add_argument("--no-chains", action="store_true")
    arguments = parser.parse_args()

    target = TARGETS[arguments.level]
    die, components, pins, nets = read_def(arguments.def_file)
    masters = {c["master"] for c in components.values()}
    cells = read_lefs(arguments.lef, sorted(masters))
    missing = sorted(masters - set(cells))
    if missing:
        fail(f"{arguments.level}: masters without LEF: {missing[:5]}")
        return 1

    check_pins(arguments.level, target, die, pins)
    check_utilization(arguments.level, target, die, components, cells)
    if arguments.level == "kmb_slice":
        check_slice_macros(target, die, components, cells)
    else:
        check_top_slices(target, die, components, cells)
    if not arguments.no_chains:
        check_chains(arguments.level, target, components, pins, nets, cells)
    check_settings(arguments.level, target, arguments.flow or f"flow/{arguments.level}")

    print(f"{arguments.level}: {len(failures)} floorplan check(s) failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
