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
import time

# The pairs case puts one more register between the compactor's head
# register and the pair pins, so a site reaches the pins a cycle late.
OUTPUT_ASSIGN = re.compile(r"^(\s*assign\s+(?:pair_\w+|tile_sent\w*)\s*=\s*)head\[", re.M)
LATE_STAGE = """
    reg [BEAT-1:0] head_late;

    always @(posedge clk) begin
        head_late <= head;
    end
"""

# Summary and failure lines of tests/top_latency_checks.sv
SLICES = 8
TOP_SUMMARY = re.compile(r"TOP_LATENCY slice (\d+) sites (\d+) skipped (\d+) site_worst (\d+) site_fixed (\d+) "
                         r"credits (\d+) credit_worst (\d+) failures (\d+)")
TOP_FAILURE = re.compile(r"top latency: slice \d+ edge \d+: .*")


def copy_rtl(files, work):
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
    return folder, copied


def write_late_pairs(folder):
    compactor = os.path.join(folder, "kmb_compactor.v")
    with open(compactor) as source:
        text = source.read()
    text, count = OUTPUT_ASSIGN.subn(r"\1head_late[", text)
    if count == 0:
        return "compactor output assignments not found"
    text = text.replace("    assign pair_valid", LATE_STAGE + "\n    assign pair_valid", 1)
    with open(compactor, "w") as target:
        target.write(text)
    print(f"{count} compactor outputs delayed by one register in {compactor}")
    return None


# Any other case is a patch of the RTL in tests/cases, with paths one
# level deep (a/kmb_compactor.v).
def apply_patch(folder, case):
    patch_file = os.path.join("tests", "cases", f"{case}.patch")
    if not os.path.isfile(patch_file):
        return f"no bad case {patch_file}"
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", folder,
                             "-i", os.path.abspath(patch_file)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        return f"{patch_file} does not apply: {result.stdout.strip()}"
    print(f"{patch_file} applied in {folder}")
    return None


def write_bad_copy(files, work, case):
    folder, copied = copy_rtl(files, work)
    error = write_late_pairs(folder) if case == "pairs" else apply_patch(folder, case)
    return (None, error) if error else (copied, None)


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


# One summary line a slice, or None
def top_results(lines):
    rows = {}
    for line in lines:
        match = TOP_SUMMARY.search(line)
        if match:
            rows[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if sorted(rows) != list(range(SLICES)):
        return None
    columns = list(zip(*rows.values()))
    return {
        "sites": sum(columns[0]),
        "skipped": sum(columns[1]),
        "site_worst": max(columns[2]),
        "site_fixed": max(columns[3]),
        "credits": sum(columns[4]),
        "credit_worst": max(columns[5]),
        "failures": sum(columns[6]),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--credit-runs", nargs="*", default=[],
                        help="runs in which the top's check must see credits used")
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--bad", metavar="CASE",
                        help="run on a bad copy of the RTL: pairs, or a patch in tests/cases")
    parser.add_argument("--bad-run", help="run of the bad copy, the first run if not given")
    parser.add_argument("--signoff-bench", help="sign-off bench folder to report on")
    options = parser.parse_args()

    simulator = shlex.split(os.environ["SIM"])
    assert_message = re.compile(os.environ["ASSERT_MESSAGE"])
    os.makedirs(options.work, exist_ok=True)

    files = options.files
    runs = options.runs
    if options.bad:
        files, note = write_bad_copy(files, options.work, options.bad)
        if files is None:
            print(f"FAIL latency bad copy: {note}")
            return 1
        runs = [options.bad_run or runs[0]]

    failed_runs = []
    assertion_count = 0
    top_failures = 0
    first_assertion = ""
    first_top = ""
    worst = {"site_worst": 0, "site_fixed": 0, "credit_worst": 0}
    print(f"{'run':<13}{'exit':>5}{'asserts':>8}{'top':>5}{'sites':>8}{'skipped':>8}{'worst':>6}"
          f"{'fixed':>6}{'credits':>8}{'worst':>6}{'seconds':>8}  testbench")
    for run in runs:
        log_path = os.path.join(options.work, f"{run}{'_' + options.bad if options.bad else ''}.log")
        start = time.monotonic()
        with open(log_path, "w") as log:
            status = subprocess.run(simulator + files + [f"+test={run}"],
                                    stdout=log, stderr=subprocess.STDOUT).returncode
        seconds = time.monotonic() - start
        with open(log_path) as log:
            lines = log.read().splitlines()
        fired = [line for line in lines if assert_message.search(line)]
        top_fired = [line for line in lines if TOP_FAILURE.search(line)]
        bench = next((line for line in reversed(lines) if line.startswith("BENCH ")), "BENCH no result")
        top = top_results(lines)

        problems = []
        if top is None:
            problems.append(f"the top's check reported for fewer than {SLICES} slices")
            figures = f"{'-':>5}{'-':>8}{'-':>8}{'-':>6}{'-':>6}{'-':>8}{'-':>6}"
        else:
            if top["sites"] == 0:
                problems.append("no site checked at the top's pins")
            if run in options.credit_runs and top["credits"] == 0:
                problems.append("no credit checked at the top's pins")
            for key in worst:
                worst[key] = max(worst[key], top[key])
            top_failures += top["failures"]
            figures = (f"{top['failures']:>5}{top['sites']:>8}{top['skipped']:>8}{top['site_worst']:>6}"
                       f"{top['site_fixed']:>6}{top['credits']:>8}{top['credit_worst']:>6}")
        print(f"{run:<13}{status:>5}{len(fired):>8}{figures}{seconds:>8.1f}  {bench}")
        for problem in problems:
            print(f"    {problem}")

        assertion_count += len(fired)
        if fired and not first_assertion:
            first_assertion = fired[0].strip()
        if top_fired and not first_top:
            first_top = TOP_FAILURE.search(top_fired[0]).group(0)
        if status != 0 or fired or top_fired or problems or (top and top["failures"]):
            failed_runs.append(run)

    if options.signoff_bench:
        report_signoff_bench(options.signoff_bench)

    print(f"top's pins: worst site {worst['site_worst']} cycles ({worst['site_fixed']} beyond its own beats), "
          f"worst credit {worst['credit_worst']} cycles, {top_failures} failures"
          f"{' (first: ' + first_top + ')' if first_top else ''}")
    figure = f"{len(runs) - len(failed_runs)} of {len(runs)} runs pass, {assertion_count} assertion failures"
    if first_assertion:
        figure += f" (first: {first_assertion})"
    verdict = "FAIL" if failed_runs else "PASS"
    print(f"{verdict} latency{' bad copy ' + options.bad if options.bad else ''}: {figure}")
    return 1 if failed_runs else 0


if __name__ == "__main__":
    sys.exit(main())
