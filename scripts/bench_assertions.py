#!/usr/bin/env python3
"""Testbench with the RTL's own assertions"""
import json
import os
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

# Build once with assertions enabled
os.makedirs(build, exist_ok=True)
command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--timescale", "1ns/1ps", "--top-module", bench["top"], "-j", "4", "--Mdir", build + "/obj",
           "-o", "bench"] + sources
print("bench_assertions: building", flush=True)
result = subprocess.run(command, capture_output=True, text=True)
if result.returncode != 0:
    print(result.stdout[-3000:] + result.stderr[-3000:])
    print("bench_assertions: FAIL, build")
    sys.exit(1)

# Run every entry and require a clean pass
failed = 0
for entry in bench["plusargs"]:
    arguments = entry.split() + [f"+period_ns={period}"]
    try:
        run = subprocess.run([build + "/obj/bench"] + arguments, capture_output=True, text=True, timeout=300)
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
    print(f"bench_assertions: {entry}: {'pass' if passed else 'FAIL'}", flush=True)
    if not passed:
        failed += 1
        print("\n".join((errors or lines)[-10:]))

print(f"{len(bench['plusargs']) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
