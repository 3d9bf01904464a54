#!/usr/bin/env python3
"""Scan shift simulation"""
import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = os.path.join(ROOT, "tb", "models", "kit_cells.v")
BENCH = os.path.join(ROOT, "tb", "scan_shift_tb.sv")
TOP = "olbia_spe"
CHAINS = 8

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\(\S+)|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)|([A-Za-z_][\w$]*)|(\S)",
                   re.DOTALL)
CONSTANTS = {"1'b0": "0", "1'b1": "1", "1'h0": "0", "1'h1": "1"}


class NetlistError(Exception):
    pass


def say(message):
    print(f"{os.path.basename(sys.argv[0]).removesuffix('.py')}: {message}", flush=True)


def tokens(text):
    for match in TOKEN.finditer(text):
        for value in match.groups():
            if value is not None:
                yield value
                break


class Netlist:
    """Flat gate-level netlist: ports, cell instances and net aliases"""

    def __init__(self, path):
        self.ports = {}
        self.port_order = []
        self.instances = []
        self.aliases = []
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0
        modules = []

        def peek():
            return stream[position] if position < len(stream) else None

        def take(expected=None):
            nonlocal position
            if position >= len(stream):
                raise NetlistError(f"{path}: unexpected end of file")
            value = stream[position]
            if expected is not None and value != expected:
                raise NetlistError(f"{path}: expected '{expected}', found '{value}' near token {position}")
            position += 1
            return value

        # Read one net reference: a name, a bit of a bus or a constant
        def reference():
            value = take()
            if value in ("{", "}", "(", ")", ";"):
                raise NetlistError(f"{path}: unexpected '{value}' near token {position}")
            if value in CONSTANTS:
                return CONSTANTS[value]
            if peek() == "[":
                take("[")
                index = take()
                take("]")
                return f"{value}[{index}]"
            return value

        while position < len(stream):
            word = take()
            if word != "module":
                raise NetlistError(f"{path}: expected a module, found '{word}'")
            modules.append(take())
            while take() != ";":
                pass
            while True:
                word = take()
                if word == "endmodule":
                    break
                if word in ("input", "output", "inout", "wire"):
                    width = None
                    if peek() == "[":
                        take("[")
                        msb = int(take())
                        take(":")
                        lsb = int(take())
                        take("]")
                        width = (msb, lsb)
                    names = [take()]
                    while take() == ",":
                        names.append(take())
                    if word != "wire":
                        for name in names:
                            self.ports[name] = (word, width)
                            self.port_order.append(name)
                elif word == "assign":
                    left = reference()
                    take("=")
                    right = reference()
                    take(";")
                    self.aliases.append((left, right))
                else:
                    cell = word
                    name = take()
                    take("(")
                    pins = {}
                    while peek() != ")":
                        take(".")
                        pin = take()
                        take("(")
                        if peek() == "{":
                            take("{")
                            bits = [reference()]
                            while take() == ",":
                                bits.append(reference())
                            for offset, bit in enumerate(bits):
                                pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                        elif peek() != ")":
                            pins[pin] = reference()
                        take(")")
                        if peek() == ",":
                            take(",")
                    take(")")
                    take(";")
                    self.instances.append((cell, name, pins))
        if modules != [TOP]:
            raise NetlistError(f"{path}: expected the flat module {TOP} alone, found {modules}")

    def port_bits(self, direction):
        bits = []
        for name in self.port_order:
            port_direction, width = self.ports[name]
            if port_direction != direction:
                continue
            if width is None:
                bits.append(name)
            else:
                msb, lsb = width
                step = 1 if msb >= lsb else -1
                bits.extend(f"{name}[{index}]" for index in range(lsb, msb + step, step))
        return bits


def read_cell_pins(paths):
    """Return each model's pin directions and the cells that only buffer or invert one input"""
    cell_pins = {}
    passes = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            name, body = match.groups()
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*?)(?=;|\)\s*;|\binput\b|\boutput\b|\binout\b)",
                                           body):
                direction, names = declaration.groups()
                names = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", " ", names)
                for pin in re.findall(r"[A-Za-z_]\w*", names):
                    pins[pin] = direction
            cell_pins[name] = pins

            # Resolve a single-output cell made of plain assignments to buffer or inverter
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            if len(inputs) != 1 or len(outputs) != 1 or re.search(r"\balways\b|\binitial\b", body):
                continue
            assigns = dict(re.findall(r"\bassign\s+(\w+)\s*=\s*(~?\s*\w+)\s*;", body))
            net, inverted = outputs[0], False
            for _ in range(len(assigns) + 1):
                if net == inputs[0] or net not in assigns:
                    break
                source = assigns[net].replace(" ", "")
                if source.startswith("~"):
                    inverted = not inverted
                    source = source[1:]
                net = source
            if net == inputs[0]:
                passes[name] = (inputs[0], outputs[0], inverted)
    return cell_pins, passes


def cell_models(out_dir):
    """Derive functional models of the standard cells from the kit's Liberty, and add the kit models"""
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    libraries = []
    for flavour in ("L", "SL"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{flavour}VT_SS_nldm_*.lib*")))
            if not found:
                raise NetlistError(f"no Liberty for {group} {flavour}VT in {lib_dir}")
            libraries.append(found[-1])
    derived = os.path.join(out_dir, "liberty_cells.v")

    # Skip cells without a function: the clock gate comes from the kit models instead
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    script += f" write_verilog -noattr {derived}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(derived):
        raise NetlistError("yosys could not derive cell models:\n" + result.stdout[-2000:] + result.stderr[-2000:])
    with open(derived) as handle:
        text = handle.read()
    with open(derived, "w") as handle:
        handle.write("// Functional cell models derived from the ASAP7 Liberty by scripts/scan_shift_sim.py\n")
        handle.write("/* verilator lint_off DECLFILENAME */\n/* verilator lint_off LATCH */\n" + text)
    return [derived, KIT_MODELS]


def physical_stubs(netlist, cell_pins, out_dir):
    """Write empty modules for unmodelled cells that connect nothing (taps, fillers), fail on others"""
    used = {}
    for cell, name, pins in netlist.instances:
        used.setdefault(cell, []).append(pins)
    missing = sorted(cell for cell in used if cell not in cell_pins)
    logical = [cell for cell in missing if any(used[cell])]
    if logical:
        raise NetlistError("no model for " + ", ".join(logical))
    stubs = os.path.join(out_dir, "physical_cells.v")
    with open(stubs, "w") as handle:
        handle.write("// Physical-only cells, written by scripts/scan_shift_sim.py\n")
        for cell in missing:
            handle.write(f"module {cell};\nendmodule\n")
    return stubs, missing


class Connectivity:
    """Drivers and loads of every net, with assignments merged"""

    def __init__(self, netlist, cell_pins, passes):
        self.netlist = netlist
        self.cell_pins = cell_pins
        self.passes = passes
        self.parent = {}
        for left, right in netlist.aliases:
            self.join(left, right)
        self.driver = {}
        self.loads = {}
        self.port_loads = {}
        for bit in netlist.port_bits("input"):
            self.driver[self.find(bit)] = ("port", bit)
        for bit in netlist.port_bits("output"):
            self.port_loads.setdefault(self.find(bit), []).append(bit)
        for index, (cell, name, pins) in enumerate(netlist.instances):
            directions = cell_pins.get(cell, {})
            for pin, net in pins.items():
                net = self.find(net)
                if directions.get(pin.split("[")[0]) == "output":
                    self.driver[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def net(self, index, pin):
        value = self.netlist.instances[index][2].get(pin)
        return None if value is None else self.find(value)

    def reach(self, net, is_end):
        """Follow a net forward through buffers and inverters to the pins that is_end accepts"""
        ends = []
        stack = [(self.find(net), False, 0, 0)]
        visited = set()
        while stack:
            net, inverted, buffers, inverters = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for bit in self.port_loads.get(net, []):
                if is_end("port", bit):
                    ends.append(("port", bit, inverted, buffers, inverters))
            for index, pin in self.loads.get(net, []):
                cell = self.netlist.instances[index][0]
                if is_end(index, pin):
                    ends.append((index, pin, inverted, buffers, inverters))
                elif cell in self.passes and pin == self.passes[cell][0]:
                    output = self.net(index, self.passes[cell][1])
                    inverts = self.passes[cell][2]
                    if output is not None:
                        stack.append((output, inverted ^ inverts, buffers + (not inverts), inverters + inverts))
        return ends

    def source(self, net, through_gates=False):
        """Follow a net back through buffers and inverters (and clock gates) to its root driver"""
        net = self.find(net)
        inverted = False
        for _ in range(256):
            driver = self.driver.get(net)
            if driver is None:
                return None, inverted
            if driver[0] == "port":
                return driver, inverted
            index, pin = driver
            cell = self.netlist.instances[index][0]
            pins = self.cell_pins.get(cell, {})
            if cell in self.passes and pin == self.passes[cell][1]:
                inverted ^= self.passes[cell][2]
                net = self.net(index, self.passes[cell][0])
            elif through_gates and pin == "GCLK" and pins.get("CLK") == "input":
                net = self.net(index, "CLK")
            else:
                return driver, inverted
            if net is None:
                return None, inverted
        return None, inverted


def describe(connectivity, driver):
    if driver is None:
        return "nothing"
    if driver[0] == "port":
        return f"port {driver[1]}"
    cell, name, _ = connectivity.netlist.instances[driver[0]]
    return f"{name} ({cell}) pin {driver[1]}"


def trace_chains(connectivity):
    """Trace every chain from scan_in through the flops to scan_out"""
    netlist = connectivity.netlist
    cell_pins = connectivity.cell_pins
    scan_cells = {cell for cell, pins in cell_pins.items() if {"SE", "SI", "CLK"} <= set(pins)}
    scan_flops = [index for index, (cell, _, _) in enumerate(netlist.instances) if cell in scan_cells]
    errors = []
    chains = []
    owner = {}

    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        raise NetlistError("the netlist has no scan_in or scan_out port")
    inputs = [bit for bit in netlist.port_bits("input") if bit.startswith("scan_in[")]
    if len(inputs) != CHAINS:
        errors.append(f"{len(inputs)} scan inputs, expected {CHAINS}")

    def is_end(index, pin):
        if index == "port":
            return pin.startswith("scan_out[")
        return pin == "SI" and index in scan_set

    scan_set = set(scan_flops)
    for number in range(len(inputs)):
        chain = {"number": number, "flops": [], "inverted": False, "buffers": 0, "inverters": 0,
                 "clocks": set(), "error": None}
        chains.append(chain)
        net = connectivity.find(f"scan_in[{number}]")
        while True:
            ends = connectivity.reach(net, is_end)
            if len(ends) != 1:
                if not ends:
                    where = describe(connectivity, connectivity.driver.get(net))
                    loads = len(connectivity.loads.get(net, [])) + len(connectivity.port_loads.get(net, []))
                    chain["error"] = f"cut after {len(chain['flops'])} flops, net {net} from {where} has {loads} loads " \
                        "and reaches no SI pin or scan_out"
                else:
                    targets = ", ".join(end[1] if end[0] == "port" else netlist.instances[end[0]][1] for end in ends[:4])
                    chain["error"] = f"forks after {len(chain['flops'])} flops, net {net} reaches {targets}"
                break
            target, pin, inverted, buffers, inverters = ends[0]
            chain["inverted"] ^= inverted
            chain["buffers"] += buffers
            chain["inverters"] += inverters
            if target == "port":
                if pin != f"scan_out[{number}]":
                    chain["error"] = f"ends at {pin} after {len(chain['flops'])} flops"
                chain["end"] = pin
                break
            if target in owner:
                chain["error"] = f"reaches {netlist.instances[target][1]} again, which is on chain {owner[target]}"
                break
            owner[target] = number
            chain["flops"].append(target)
            cell, name, _ = netlist.instances[target]
            outputs = [pin for pin, direction in cell_pins[cell].items() if direction == "output"]
            if len(outputs) != 1:
                chain["error"] = f"{name} ({cell}) has {len(outputs)} outputs"
                break
            chain["inverted"] ^= outputs[0].endswith("N")

            # Find the flop's clock port through the clock tree and gates
            driver, clock_inverted = connectivity.source(connectivity.net(target, "CLK"), through_gates=True)
            if driver is None or driver[0] != "port" or clock_inverted:
                chain["error"] = f"{name} is clocked from {describe(connectivity, driver)}" + \
                    (" through an odd number of inverters" if clock_inverted else "")
                break
            chain["clocks"].add(driver[1])

            # Check that the scan enable comes from scan_en
            driver, enable_inverted = connectivity.source(connectivity.net(target, "SE"))
            if driver != ("port", "scan_en") or enable_inverted:
                chain["error"] = f"{name} has SE from {describe(connectivity, driver)}"
                break

            net = connectivity.net(target, outputs[0])
            if net is None:
                chain["error"] = f"{name} has its {outputs[0]} unconnected"
                break
        if not chain["error"] and len(chain["clocks"]) != 1:
            chain["error"] = f"has flops on {len(chain['clocks'])} clocks ({', '.join(sorted(chain['clocks']))})"
        if not chain["error"] and not chain["flops"]:
            chain["error"] = "has no flops"

    outputs = [bit for bit in netlist.port_bits("output") if bit.startswith("scan_out[")]
    if len(outputs) != len(inputs):
        errors.append(f"{len(outputs)} scan outputs for {len(inputs)} scan inputs")
    stray = [netlist.instances[index][1] for index in scan_flops if index not in owner]
    if stray:
        errors.append(f"{len(stray)} scan flops on no chain, for example {', '.join(stray[:3])}")
    return chains, errors, len(scan_flops)


def stream_for(chain_count, longest, seed):
    """Build the shifted words: random, all-zero flush, all-one flush and a random tail"""
    generator = random.Random(seed)
    segments = [("pattern", longest + 64, None), ("zero flush", longest + 16, 0), ("one flush", longest + 16, 1),
                ("tail", longest + 8, None)]
    stream = [[] for _ in range(chain_count)]
    bounds = []
    start = 0
    for label, length, value in segments:
        for bits in stream:
            bits.extend(generator.getrandbits(1) if value is None else value for _ in range(length))
        bounds.append((label, start, start + length))
        start += length
    return stream, bounds[:3]


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift through them")
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--seed", type=int, default=1)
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
        cell_pins, passes = read_cell_pins(models)
        stubs, physical = physical_stubs(netlist, cell_pins, out_dir)
        if physical:
            say(f"{len(physical)} physical-only cell types get empty models")
    except (NetlistError, OSError) as error:
        say(f"FAIL, {error}")
        return 1

    # Trace the chains
    say("tracing the scan chains")
    connectivity = Connectivity(netlist, cell_pins, passes)
    chains, errors, flop_count = trace_chains(connectivity)
    say(f"{flop_count} scan flops")
    for chain in chains:
        if chain["error"]:
            say(f"chain {chain['number']}: {chain['error']}")
            continue
        clock = next(iter(chain["clocks"]))
        say(f"chain {chain['number']}: {len(chain['flops'])} flops on {clock}, "
            f"{'inverting' if chain['inverted'] else 'non-inverting'}, "
            f"{chain['buffers']} buffers and {chain['inverters']} inverters between flops")
    for error in errors:
        say(error)
    broken = [chain for chain in chains if chain["error"]]
    if errors or broken:
        for chain in chains:
            say(f"chain {chain['number']}: " + (f"FAIL, {chain['error']}" if chain["error"] else "not simulated"))
        say(f"FAIL, {len(broken)} chains untraceable, {len(errors)} other faults")
        print(f"0 passed, {max(len(chains), CHAINS)} failed")
        return 1
    with open(os.path.join(out_dir, "chains.txt"), "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain['number']} length {len(chain['flops'])} clock {next(iter(chain['clocks']))} "
                         f"inverted {int(chain['inverted'])}\n")
            for index in chain["flops"]:
                handle.write(f"  {netlist.instances[index][1]}\n")

    # Write the shifted words, one line a cycle with chain 0 on the right
    other = [chain["number"] for chain in chains if not chain["clocks"] <= {"clk", "ring_clk"}]
    if other:
        say(f"FAIL, chains {other} are clocked from neither clk nor ring_clk")
        return 1
    ring_chains = sum(1 << chain["number"] for chain in chains if "ring_clk" in chain["clocks"])
    longest = max(len(chain["flops"]) for chain in chains)
    stream, bounds = stream_for(len(chains), longest, arguments.seed)
    cycles = len(stream[0])
    with open(os.path.join(out_dir, "pattern.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(stream[number][cycle]) for number in reversed(range(len(chains)))) + "\n")

    # Build the testbench with Verilator
    say(f"building with Verilator ({cycles} cycles a clock, seed {arguments.seed})")
    build_started = time.time()
    object_dir = os.path.join(out_dir, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
               "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "-j", "2", "--Mdir", object_dir,
               "-o", "scan_shift", "-CFLAGS", "-O0", f"-GCHAINS={len(chains)}", f"-GCYCLES={cycles}",
               f"-GRING_CHAINS={ring_chains}", BENCH, arguments.netlist, stubs] + models
    with open(os.path.join(out_dir, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=dict(os.environ, MAKEFLAGS="-j2"))
    if result.returncode != 0:
        say(f"FAIL, Verilator build failed, see {out_dir}/build.log")
        return 1
    say(f"built in {time.time() - build_started:.0f} s")

    # Shift with a random start state
    say("shifting")
    for name in ("core_seen.mem", "ring_seen.mem"):
        if os.path.exists(os.path.join(out_dir, name)):
            os.remove(os.path.join(out_dir, name))
    run_started = time.time()
    with open(os.path.join(out_dir, "run.log"), "w") as log:
        result = subprocess.run([os.path.join(object_dir, "scan_shift"), f"+verilator+seed+{arguments.seed}",
                                 "+verilator+rand+reset+2"], cwd=out_dir, stdout=log, stderr=subprocess.STDOUT,
                                timeout=1800)
    with open(os.path.join(out_dir, "run.log")) as log:
        for line in log:
            if line.startswith("scan_shift_tb"):
                say(line.strip())
    if result.returncode != 0:
        say(f"FAIL, simulation exited with {result.returncode}, see {out_dir}/run.log")
        return 1
    say(f"simulated in {time.time() - run_started:.0f} s")

    # Compare every chain's output with its input, delayed by its length and inverted by its parity
    seen = {}
    for clock, name in (("clk", "core_seen.mem"), ("ring_clk", "ring_seen.mem")):
        path = os.path.join(out_dir, name)
        if not os.path.exists(path):
            say(f"FAIL, no {name} from the simulation")
            return 1
        with open(path) as handle:
            seen[clock] = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
        if len(seen[clock]) != cycles:
            say(f"FAIL, {name} holds {len(seen[clock])} cycles, expected {cycles}")
            return 1
    passed = 0
    for chain in chains:
        number = chain["number"]
        length = len(chain["flops"])
        words = seen[next(iter(chain["clocks"]))]
        column = len(chains) - 1 - number
        notes = []
        for label, first, last in bounds:
            mismatches = []
            for source in range(first, last):
                cycle = source + length - 1
                expected = str(stream[number][source] ^ chain["inverted"])
                got = words[cycle][column]
                if got != expected:
                    mismatches.append((cycle, expected, got))
            if mismatches:
                cycle, expected, got = mismatches[0]
                notes.append(f"{label} {len(mismatches)} of {last - first} bits wrong, first at cycle {cycle} "
                             f"(expected {expected}, got {got})")
        status = "FAIL" if notes else "PASS"
        passed += not notes
        say(f"chain {number}: {status}, {length} flops on {next(iter(chain['clocks']))}"
            + (", " + "; ".join(notes) if notes else ""))
    failed = len(chains) - passed
    say(f"{'PASS' if not failed else 'FAIL'} in {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
