#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stream.py  Routed DEF to GDS with the kit's cell layouts
# ----------------------------------------------------------------------

import argparse
import collections
import fnmatch
import os
import re
import sys
import tempfile
import time

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
VT_FLAVOURS = ("R", "L", "SL")

TECH_FILE  = f"{PLATFORM}/KLayout/asap7.lyt"
TECH_LEF   = f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"
CELL_LEFS  = [f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in VT_FLAVOURS]
BANK_LEFS  = [f"{PLATFORM}/lef/fakeram_256x64.lef", f"{PLATFORM}/lef/fakeram_256x128.lef"]
CELL_GDS   = [f"{PLATFORM}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in VT_FLAVOURS]

BLACK_BOXES    = ["fakeram_*"]
VIA_PREFIX     = "VIA_"
DRAWN_DATATYPE = 0
PIN_DATATYPE   = 251

# The DEF is in nm and the kit's GDS in quarter nm, which the reader notes
# on every run.
HARMLESS_WARNINGS = [re.compile(r"DEF UNITS does not match reader DBU")]


def fail(message):
    sys.exit(f"stream: ERROR: {message}")


def note(message):
    print(f"stream: {message}", flush=True)


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def def_header(path):
    design, components = None, None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:1] == ["COMPONENTS"]:
                components = int(words[1])
                break
    if design is None or components is None:
        fail(f"{path} has no DESIGN or COMPONENTS statement")
    return design, components


def read_captured(layout, path, options):
    """Read while the reader's messages go to a file, which is returned as lines."""
    with tempfile.TemporaryFile("w+") as log:
        sys.stdout.flush()
        sys.stderr.flush()
        saved = [os.dup(1), os.dup(2)]
        os.dup2(log.fileno(), 1)
        os.dup2(log.fileno(), 2)
        try:
            layout.read(path, options)
        finally:
            sys.stdout.flush()
            sys.stderr.flush()
            os.dup2(saved[0], 1)
            os.dup2(saved[1], 2)
            for descriptor in saved:
                os.close(descriptor)
        log.seek(0)
        return [line.rstrip("\n") for line in log]


def reader_options(lef_files, libraries):
    tech = db.Technology()
    tech.load(TECH_FILE)
    options = tech.load_layout_options
    config = options.lefdef_config

    # The technology file names its LEF relative to the DEF's folder, and a
    # via whose rule it cannot find is dropped with only a warning, so every
    # LEF is given here by its full path.
    config.lef_files = [os.path.abspath(path) for path in lef_files]

    # A partition's abstract LEF can lie beside its DEF, and must never be
    # read in place of the partition itself.
    config.read_lef_with_def = False

    # Cells come from their GDS alone, so a cell with no layout stays a
    # ghost cell and is caught below rather than drawn from its LEF.
    config.macro_resolution_mode = 2
    config.macro_layouts = libraries

    options.lefdef_config = config
    return options


# ----------------------------------------------------------------------
# Checks and fixes
# ----------------------------------------------------------------------

def check_messages(lines):
    serious = [line for line in lines
               if line.strip() and not any(pattern.search(line) for pattern in HARMLESS_WARNINGS)]
    for line in serious[:20]:
        print(f"  {line}", file=sys.stderr)
    if serious:
        fail(f"the DEF reader gave {len(serious)} warnings (up to 20 above)")


def close_black_boxes(layout, patterns):
    missing, boxes = [], []
    for cell in layout.each_cell():
        if not cell.is_ghost_cell():
            continue
        if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in patterns):
            cell.ghost_cell = False
            boxes.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        fail(f"no GDS layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    return boxes


def copy_pins(top):
    layout = top.layout()
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE or top.shapes(index).is_empty():
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        top.shapes(drawn).insert(top.shapes(index))
        copied += top.shapes(index).size()
    return copied


def count_instances(top):
    counts = collections.Counter()
    for instance in top.each_inst():
        counts[instance.cell.name] += instance.size()
    return counts


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the cell layouts into one GDS.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("gds_file", metavar="GDS")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition's abstract")
    parser.add_argument("--gds", action="append", default=[], help="further GDS, such as a partition's own")
    parser.add_argument("--black-box", action="append", default=[], help="cell pattern that may have no layout")
    args = parser.parse_args()
    start = time.monotonic()

    lef_files = [TECH_LEF, *CELL_LEFS, *BANK_LEFS, *args.lef]
    gds_files = [*args.gds, *CELL_GDS]
    absent = [path for path in [args.def_file, TECH_FILE, *lef_files, *gds_files] if not os.path.isfile(path)]
    if absent:
        fail(f"missing input files: {' '.join(absent)}")
    design, components = def_header(args.def_file)

    # Libraries
    libraries = []
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        note(f"read {path} ({library.cells()} cells)")

    # DEF with the cells placed as instances
    layout = db.Layout()
    messages = read_captured(layout, args.def_file, reader_options(lef_files, libraries))
    check_messages(messages)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != design:
        fail(f"expected one top cell {design}, found {' '.join(cell.name for cell in tops)}")
    top = tops[0]

    boxes = close_black_boxes(layout, BLACK_BOXES + args.black_box)
    counts = count_instances(top)
    placed = sum(number for name, number in counts.items() if not name.startswith(VIA_PREFIX))
    if placed != components:
        fail(f"{placed} cells are placed in the GDS, the DEF has {components} components")

    # A pin from the DEF lies on the pin datatype alone. It is copied onto
    # the drawn layer, so that a deck which reads drawn metal only, or a wire
    # of the level above that ends on it, sees the metal.
    pins = copy_pins(top)

    # Output
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.gds2_libname = design
    os.makedirs(os.path.dirname(os.path.abspath(args.gds_file)), exist_ok=True)
    partial = args.gds_file + ".partial"
    layout.write(partial, options)
    os.replace(partial, args.gds_file)

    # Summary
    cells = sum(1 for name in counts if not name.startswith(VIA_PREFIX))
    vias = sum(number for name, number in counts.items() if name.startswith(VIA_PREFIX))
    note(f"{design}: {placed} instances of {cells} cells, {vias} vias, {pins} pin shapes copied")
    if boxes:
        note(f"black boxes: {' '.join(sorted(boxes))}")
    note(f"wrote {args.gds_file} in {time.monotonic() - start:.1f} s")


if __name__ == "__main__":
    main()
