#!/usr/bin/env python3
"""Testbench with the RTL's own assertions"""
import json
import os
import re
import shutil
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.chdir(root)
build = sys.argv[1] if len(sys.argv) > 1 else "build/bench_assertions"
models = "tb/models/kit_cells.v"

# Read the sources and runs from the design description
design = json.load(open("design.json"))
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
sources = [models] + design["files"] + bench["files"]
missing = [path for path in sources if not os.path.exists(path)]
if missing:
    print("bench_assertions: FAIL, missing " + " ".join(missing))
    sys.exit(1)


def build_bench(folder, rtl_files):
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", bench["top"], "-j", "2", "--Mdir", folder + "/obj",
               "-o", "bench", models] + rtl_files + bench["files"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
    return result.returncode == 0


def run_bench(folder, arguments):
    try:
        run = subprocess.run([folder + "/obj/bench"] + arguments + [f"+period_ns={period}"],
                             capture_output=True, text=True, timeout=300)
        output = run.stdout + run.stderr
        code = run.returncode
    except subprocess.TimeoutExpired:
        output = "timeout"
        code = -1
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    lines = [line for line in lines if not line.startswith("SIGNOFF ")]
    errors = [line for line in output.splitlines() if "%Error" in line or "Assertion failed" in line
              or "BENCH FAIL" in line]
    passed = code == 0 and not errors and lines and lines[-1].strip() == "BENCH PASS"
    return passed, errors or lines[-10:] or ["no output"]


# Build once with assertions enabled
os.makedirs(build, exist_ok=True)
print("bench_assertions: building", flush=True)
if not build_bench(build, design["files"]):
    print("bench_assertions: FAIL, build")
    sys.exit(1)

# Run every entry as listed, then from an all-ones start and from random starts. The checks hold off until
# each module has clocked in its reset, so none of these starts may stop on an assertion.
seeds = range(1, 9)
random_start = re.compile(r"\+verilator\+(rand\+reset|seed)\+\S+")
passed_count = 0
failed_count = 0
for entry in bench["plusargs"]:
    plain = random_start.sub("", entry).split()
    starts = [("as listed", entry.split()), ("all ones", plain + ["+verilator+rand+reset+1"])]
    for seed in seeds:
        starts.append((f"seed {seed}", plain + ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]))
    failures = []
    for name, arguments in starts:
        passed, report = run_bench(build, arguments)
        if passed:
            passed_count += 1
        else:
            failed_count += 1
            failures.append((name, report))
    print(f"bench_assertions: {entry}: {len(starts) - len(failures)} of {len(starts)} starts pass", flush=True)
    for name, report in failures:
        print(f"  {name}: FAIL")
        print("\n".join("    " + line for line in report[-10:]))

# Cut the eight-cycle bound to five in a copy of the RTL, which the runs must then catch
print("bench_assertions: fault run, weight read to update bound cut to 5 cycles", flush=True)
fault = os.path.join(build, "fault")
shutil.rmtree(fault, ignore_errors=True)
os.makedirs(os.path.join(fault, "rtl"))
fault_files = []
cuts = 0
for path in design["files"]:
    text = open(path).read()
    if os.path.basename(path) == "spe_acc_bank.sv":
        text, cuts = re.subn(r"(port[01]_age <= )4'd8\b", r"\g<1>4'd5", text)
    copy = os.path.join(fault, "rtl", os.path.basename(path))
    open(copy, "w").write(text)
    fault_files.append(copy)

caught = 0
stray = []
if cuts != 2:
    print(f"bench_assertions: fault run: FAIL, found {cuts} of the 2 latency bounds to cut")
elif not build_bench(fault, fault_files):
    print("bench_assertions: fault run: FAIL, build")
else:
    for entry in bench["plusargs"]:
        passed, report = run_bench(fault, entry.split())
        if passed:
            continue
        if any("took more than" in line for line in report):
            caught += 1
        else:
            stray.append((entry, report))
    for entry, report in stray:
        print(f"  {entry}: failed on something other than the cut bound")
        print("\n".join("    " + line for line in report[-10:]))
fault_caught = cuts == 2 and caught > 0 and not stray
print(f"bench_assertions: fault run: {caught} of {len(bench['plusargs'])} runs stop on the latency assertion, "
      f"{'caught' if fault_caught else 'FAIL'}", flush=True)
if fault_caught:
    passed_count += 1
else:
    failed_count += 1

print(f"{passed_count} passed, {failed_count} failed")
sys.exit(1 if failed_count else 0)
