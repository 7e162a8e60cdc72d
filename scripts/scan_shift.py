#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py  Shift simulation through every scan chain
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

SLICE_CHAINS = 8
SLICES       = 8
TOP_CHAINS   = range(64, 68)
PERIOD_NS    = 5.0

parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a layout netlist")
parser.add_argument("--level", choices=["kmb_slice", "kmb_top"], required=True)
parser.add_argument("--netlist", required=True, help="netlist of the level, scan stitched")
parser.add_argument("--chains", required=True, help="chain report of the level")
parser.add_argument("--slice-netlist", help="slice netlist for the slice instances of the top")
parser.add_argument("--slice-chains", help="chain report of the slice, for the top")
parser.add_argument("--work", required=True, help="build folder of the run")
parser.add_argument("--bad", action="store_true",
                    help="bypass the first register of one chain, which must then fail")
parser.add_argument("--bad-chain", type=int, help="chain to break with --bad")
args = parser.parse_args()

simulator = shlex.split(os.environ.get("SIM", ""))
if not simulator:
    sys.exit("scan_shift: set SIM to the simulator's command line")

os.makedirs(args.work, exist_ok=True)


# ----------------------------------------------------------------------
# Chain reports
# ----------------------------------------------------------------------

def clean_name(name):
    return name.replace("\\", "").strip()


# Two forms: one line a register ("CHAIN NAME", scan_in to scan_out), or
# one line a chain ("chain N CLOCK LENGTH first NAME last NAME").
def read_chains(path):
    lengths = {}
    first = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chain = int(words[1])
                lengths[chain] = int(words[3])
                first[chain] = clean_name(words[5])
            else:
                chain = int(words[0])
                lengths[chain] = lengths.get(chain, 0) + 1
                first.setdefault(chain, clean_name(words[1]))
    return lengths, first


lengths, first_flop = read_chains(args.chains)

if args.level == "kmb_slice":
    expected = set(range(SLICE_CHAINS))
else:
    expected = set(TOP_CHAINS)
if set(lengths) != expected:
    sys.exit(f"scan_shift: {args.chains} holds chains {sorted(lengths)}, expected {sorted(expected)}")

# The top is simulated with the slice netlist in every slice instance, so
# its chain 8s+c runs through chain c of slice s and has its length.
port_count = len(lengths)
if args.level == "kmb_top":
    if not (args.slice_netlist and args.slice_chains):
        sys.exit("scan_shift: the top needs --slice-netlist and --slice-chains")
    slice_lengths, _ = read_chains(args.slice_chains)
    if set(slice_lengths) != set(range(SLICE_CHAINS)):
        sys.exit(f"scan_shift: {args.slice_chains} holds chains {sorted(slice_lengths)}")
    for slice_index in range(SLICES):
        for chain in range(SLICE_CHAINS):
            lengths[SLICE_CHAINS * slice_index + chain] = slice_lengths[chain]
    port_count = SLICES * SLICE_CHAINS + len(TOP_CHAINS)

longest = max(lengths.values())
if longest > 2000:
    sys.exit(f"scan_shift: the longest chain holds {longest} registers, above 2000")


# ----------------------------------------------------------------------
# Netlist statements
# ----------------------------------------------------------------------

statement_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
pin_pattern       = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_instances(text):
    instances = {}
    for statement in text.split(";"):
        match = statement_pattern.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = dict(pin_pattern.findall(match.group(3)))
        instances[clean_name(match.group(2))] = (match.group(1), pins)
    return instances


# Port declarations of the netlist's one module
def read_ports(text):
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
    return ports


with open(args.netlist) as source:
    netlist = source.read()
ports = read_ports(netlist)


# ----------------------------------------------------------------------
# Broken link for the negative run
# ----------------------------------------------------------------------

# The second register of the chain is given the scan input of the first,
# so the chain is one register short and its data arrive a cycle early.
def break_link(text, chain):
    instances = read_instances(text)
    first = first_flop[chain]
    pins = instances[first][1]
    first_in  = pins["SI"]
    next_net  = pins["QN"]
    readers = {}
    for name, (cell, cell_pins) in instances.items():
        for pin, net in cell_pins.items():
            if pin in ("A", "SI"):
                readers.setdefault(net, []).append((name, cell, pin))
    second = None
    while second is None:
        loads = readers.get(next_net, [])
        flops = [load for load in loads if load[1].startswith("SDFH") and load[2] == "SI"]
        buffers = [load for load in loads if re.match(r"(BUF|HB|INV)", load[1])]
        if flops:
            second = flops[0][0]
        elif buffers:
            next_net = instances[buffers[0][0]][1]["Y"]
        else:
            sys.exit(f"scan_shift: no register follows {first} on chain {chain}")
    second_net = instances[second][1]["SI"]
    print(f"bad link: chain {chain} skips {first}, {second} reads {first_in}")
    pattern = re.compile(r"(" + re.escape(instances[second][0]) + r"\s+\\?" + re.escape(second) +
                         r"\s*\([^;]*?\.SI\()" + re.escape(second_net) + r"\)")
    text, count = pattern.subn(lambda match: match.group(1) + first_in + ")", text, count=1)
    if count != 1:
        sys.exit(f"scan_shift: SI of {second} not found in the netlist")
    return text


netlist_path = args.netlist
if args.bad:
    bad_chain = args.bad_chain
    if bad_chain is None:
        bad_chain = min(first_flop)
    if bad_chain not in first_flop:
        sys.exit(f"scan_shift: chain {bad_chain} is not one of this netlist's own")
    netlist_path = os.path.join(args.work, "bad_netlist.v")
    with open(netlist_path, "w") as bad_copy:
        bad_copy.write(break_link(netlist, bad_chain))


# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

# The kit ships models of the RVT cells only. The LVT and SLVT cells have
# the same function, so their models are the RVT ones under the L and SL
# names, written at run time into the build folder.
stdcell = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
cell_models = os.path.join(args.work, "asap7_cells.v")
sources = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(stdcell, "empty.v")]
with open(cell_models, "w") as out:
    for path in sources:
        with open(path) as model:
            text = model.read()
        for suffix in ("R", "L", "SL"):
            out.write(text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + suffix))
            out.write("\n")


# ----------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------

# Every cycle the bench drives scan_in on the falling edge and samples
# scan_out there. After n rising edges a chain of L registers shows the
# bit driven L cycles before, inverted once a register. A fill of the
# period-4 pattern 0011 loads every chain, then a walking one at a
# different cycle on each chain fixes the length exactly.
fill   = longest
walk   = port_count + 4
cycles = longest + fill + walk

length_list = ", ".join(str(lengths[chain]) for chain in range(port_count))

connections = []
for name, (direction, width) in sorted(ports.items()):
    if name in ("clk_core", "clk_fe"):
        connections.append(f"        .{name:<16}(clock)")
    elif name in ("scan_en", "test_mode", "rst_core_n", "rst_fe_n"):
        connections.append(f"        .{name:<16}(1'b1)")
    elif name == "scan_in":
        connections.append(f"        .{name:<16}(scan_in)")
    elif name == "scan_out":
        connections.append(f"        .{name:<16}(scan_out)")
    elif direction == "input":
        connections.append(f"        .{name:<16}('0)")
    else:
        connections.append(f"        .{name:<16}()")

bench = f"""// ----------------------------------------------------------------------
// scan_shift_tb.sv  Shift check of the {args.level} scan chains
// ----------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

    localparam int PORTS  = {port_count};
    localparam int FILL   = {fill};
    localparam int CYCLES = {cycles};
    localparam int LENGTH [PORTS] = '{{{length_list}}};

    logic             clock = 1'b0;
    logic [PORTS-1:0] scan_in = '0;
    wire  [PORTS-1:0] scan_out;
    int               errors [PORTS];
    int               failed = 0;

    {args.level} u_dut (
{(","+chr(10)).join(connections)}
    );

    always #{PERIOD_NS / 2} clock = ~clock;

    function automatic logic stimulus(int chain, int cycle);
        if (cycle < 0) return 1'bx;
        if (cycle < FILL) return logic'(((cycle + chain) >> 1) & 1);
        return logic'(cycle - FILL == chain);
    endfunction

    initial begin
        for (int chain = 0; chain < PORTS; chain++) errors[chain] = 0;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clock);
            for (int chain = 0; chain < PORTS; chain++) begin
                logic want;
                if (cycle >= LENGTH[chain]) begin
                    want = stimulus(chain, cycle - LENGTH[chain]) ^ logic'(LENGTH[chain] & 1);
                    if (scan_out[chain] !== want) begin
                        if (errors[chain] < 3)
                            $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], want);
                        errors[chain]++;
                    end
                end
                scan_in[chain] = stimulus(chain, cycle);
            end
        end
        for (int chain = 0; chain < PORTS; chain++) begin
            $display("CHAIN %0d length %0d inversions %0d cycles %0d errors %0d",
                     chain, LENGTH[chain], LENGTH[chain] & 1, CYCLES - LENGTH[chain], errors[chain]);
            if (errors[chain] != 0) failed++;
        end
        if (failed != 0) $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, PORTS);
        else $display("SCAN SHIFT PASS: %0d chains", PORTS);
        $finish;
    end

endmodule
"""
bench_path = os.path.join(args.work, "scan_shift_tb.sv")
with open(bench_path, "w") as out:
    out.write(bench)


# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

bank_model = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "models", "fakeram_256x64.v")
files = [cell_models, os.path.normpath(bank_model)]
if args.level == "kmb_top":
    files.append(args.slice_netlist)
files += [netlist_path, bench_path]
command = simulator + files + ["--top", "scan_shift_tb"]

log_path = os.path.join(args.work, "bad.log" if args.bad else "shift.log")
print(f"scan shift: {args.level}, {port_count} chains, longest {longest}, {cycles} cycles at {PERIOD_NS} ns")
start = time.time()
with open(log_path, "w") as log:
    status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
seconds = time.time() - start

with open(log_path) as log:
    lines = log.read().splitlines()
for line in lines:
    if line.startswith(("CHAIN", "MISMATCH")) or "SCAN SHIFT" in line:
        print(line)
passed = status == 0 and any(line.startswith("SCAN SHIFT PASS") for line in lines)
if not any("SCAN SHIFT" in line for line in lines):
    print("\n".join(lines[-20:]))
print(f"scan shift: {'PASS' if passed else 'FAIL'} in {seconds:.0f} s, log {log_path}")
sys.exit(0 if passed else 1)
