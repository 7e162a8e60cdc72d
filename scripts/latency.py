#!/usr/bin/env python3
# ----------------------------------------------------------------------
# latency.py  Latency assertions over the testbench's latency runs
# ----------------------------------------------------------------------

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

# The bad copy puts one more register between the compactor's head
# register and the pair pins, so a site reaches the pins a cycle late.
OUTPUT_ASSIGN = re.compile(r"^(\s*assign\s+(?:pair_\w+|tile_sent\w*)\s*=\s*)head\[", re.M)
LATE_STAGE = """
    reg [BEAT-1:0] head_late;

    always @(posedge clk) begin
        head_late <= head;
    end
"""


def write_bad_copy(files, work):
    folder = os.path.join(work, "bad_rtl")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    copied = []
    for path in files:
        if not path.startswith("rtl/"):
            copied.append(path)
            continue
        target = os.path.join(folder, os.path.basename(path))
        shutil.copyfile(path, target)
        copied.append(target)

    compactor = os.path.join(folder, "kmb_compactor.v")
    with open(compactor) as source:
        text = source.read()
    text, count = OUTPUT_ASSIGN.subn(r"\1head_late[", text)
    if count == 0:
        return None, "compactor output assignments not found"
    text = text.replace("    assign pair_valid", LATE_STAGE + "\n    assign pair_valid", 1)
    with open(compactor, "w") as target:
        target.write(text)
    return copied, f"{count} compactor outputs delayed by one register in {compactor}"


def report_signoff_bench(folder):
    command_file = os.path.join(folder, "build.log.cmd")
    objects = os.path.join(folder, "obj")
    if not os.path.isfile(command_file) or not os.path.isdir(objects):
        print(f"sign-off bench: no build in {folder}")
        return
    with open(command_file) as source:
        words = source.read().split()
    flags = [word for word in words if word in ("--assert", "--no-assert")]
    sites = set()
    for name in os.listdir(objects):
        if not name.endswith(".cpp"):
            continue
        with open(os.path.join(objects, name), errors="replace") as source:
            sites.update(re.findall(r"((?:kmb_(?:compactor|query|scatter)\.v|latency_checks\.sv):\d+): Assertion failed", source.read()))
    print(f"sign-off bench: assertion options {' '.join(flags) or 'none given'}, "
          f"{len(sites)} RTL assertion sites compiled in ({' '.join(sorted(sites))})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--bad", action="store_true", help="run on a copy with a late output stage")
    parser.add_argument("--signoff-bench", help="sign-off bench folder to report on")
    options = parser.parse_args()

    simulator = shlex.split(os.environ["SIM"])
    assert_message = re.compile(os.environ["ASSERT_MESSAGE"])
    os.makedirs(options.work, exist_ok=True)

    files = options.files
    runs = options.runs
    if options.bad:
        files, note = write_bad_copy(files, options.work)
        if files is None:
            print(f"FAIL latency bad copy: {note}")
            return 1
        print(note)
        runs = runs[:1]

    failed_runs = []
    assertion_count = 0
    first_assertion = ""
    print(f"{'run':<12}{'exit':>6}{'assertions':>12}  testbench")
    for run in runs:
        log_path = os.path.join(options.work, f"{run}{'_bad' if options.bad else ''}.log")
        with open(log_path, "w") as log:
            status = subprocess.run(simulator + files + [f"+test={run}"],
                                    stdout=log, stderr=subprocess.STDOUT).returncode
        with open(log_path) as log:
            lines = log.read().splitlines()
        fired = [line for line in lines if assert_message.search(line)]
        bench = next((line for line in reversed(lines) if line.startswith("BENCH ")), "BENCH no result")
        print(f"{run:<12}{status:>6}{len(fired):>12}  {bench}")
        assertion_count += len(fired)
        if fired and not first_assertion:
            first_assertion = fired[0].strip()
        if status != 0 or fired:
            failed_runs.append(run)

    if options.signoff_bench:
        report_signoff_bench(options.signoff_bench)

    figure = f"{len(runs) - len(failed_runs)} of {len(runs)} runs pass, {assertion_count} assertion failures"
    if first_assertion:
        figure += f" (first: {first_assertion})"
    verdict = "FAIL" if failed_runs else "PASS"
    print(f"{verdict} latency{' bad copy' if options.bad else ''}: {figure}")
    return 1 if failed_runs else 0


if __name__ == "__main__":
    sys.exit(main())
