#!/usr/bin/env python3
"""Four-state reset simulation"""
import argparse
import os
import subprocess
import sys
import time

from scan_shift_sim import ROOT, NetlistError, Netlist, cell_models, physical_stubs, read_cell_pins, say

BENCH = os.path.join(ROOT, "tb", "four_state_tb.sv")
# Minimum length of either reset in the interface specification (Clocks and resets)
RESET_PS = 40000

# Outputs that a neighbour reads in every cycle: the stream handshakes and the ring valid, which the next
# node takes without a ready. The testbench checks these.
CONTROL = ["dma_tready", "act_tready", "out_tvalid", "ring_out_valid"]
# Outputs read only together with a valid: the East beat (out_tlast included, as AXI4-Stream samples it on
# a transfer alone) and the ring data. scan_out is read only in scan shift.
PAYLOAD = ["out_tdata", "out_tuser", "out_tlast", "ring_out_data"]
TEST = ["scan_out"]


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--reset-ps", type=int, default=RESET_PS, help="length of both resets")
    parser.add_argument("--check-ps", type=int, default=2000000, help="time checked after the release")
    arguments = parser.parse_args()
    started = time.time()
    out_dir = os.path.abspath(arguments.out_dir)
    os.makedirs(out_dir, exist_ok=True)

    # Read the netlist and the cell models
    try:
        say(f"reading {arguments.netlist}")
        netlist = Netlist(arguments.netlist)
        say(f"{len(netlist.instances)} instances, {len(netlist.ports)} ports")
        say("deriving cell models from the Liberty")
        models = cell_models(out_dir)
        cell_pins, _ = read_cell_pins(models)
        stubs, physical = physical_stubs(netlist, cell_pins, out_dir)
        if physical:
            say(f"{len(physical)} physical-only cell types get empty models")
    except (NetlistError, OSError) as error:
        say(f"FAIL, {error}")
        return 1

    # Require every output port to be classified
    outputs = sorted(name for name, (direction, _) in netlist.ports.items() if direction == "output")
    known = CONTROL + PAYLOAD + TEST
    unclassified = [name for name in outputs if name not in known]
    absent = [name for name in known if name not in outputs]
    if unclassified or absent:
        say(f"FAIL, outputs not classified: {unclassified}, classified but absent: {absent}")
        return 1
    say(f"control outputs: {', '.join(CONTROL)}")

    # Compile with Icarus
    say("compiling with Icarus Verilog")
    compile_started = time.time()
    binary = os.path.join(out_dir, "four_state.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "four_state_tb", BENCH, arguments.netlist, stubs] + models
    with open(os.path.join(out_dir, "compile.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        say(f"FAIL, iverilog failed, see {out_dir}/compile.log")
        return 1
    say(f"compiled in {time.time() - compile_started:.0f} s")

    # Run with every flop starting unknown
    say(f"simulating, resets held {arguments.reset_ps / 1000:.3f} ns")
    run_started = time.time()
    lines = []
    with open(os.path.join(out_dir, "run.log"), "w") as log:
        process = subprocess.Popen(["vvp", "-n", binary, f"+reset_ps={arguments.reset_ps}",
                                    f"+check_ps={arguments.check_ps}"], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip())
            if line.startswith("four_state_tb"):
                say(line.strip())
        code = process.wait()
    say(f"simulated in {time.time() - run_started:.0f} s")

    verdict = [line for line in lines if line.startswith("four_state_tb: PASS") or line.startswith("four_state_tb: FAIL")]
    passed = code == 0 and verdict == ["four_state_tb: PASS"]
    say(f"{'PASS' if passed else 'FAIL'} in {time.time() - started:.0f} s")
    print(f"{int(passed)} passed, {int(not passed)} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
