#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_sim.py    Scan shift simulation through every chain
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
MACRO_MODELS = os.path.join(ROOT, "tb", "macros")

CHAINS = 32
MAX_LENGTH = 500
CLOCKS = ("clk", "pclk")

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class CheckError(Exception):
    pass


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        log.write("$ " + " ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log_path}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log_path}")


# ----------------------------------------------------------------------------
# Netlist and cell models
# ----------------------------------------------------------------------------

def write_netlist(database, folder):
    if not os.path.isfile(database):
        raise CheckError(f"no database {database}")
    script = os.path.join(folder, "write_netlist.tcl")
    netlist = os.path.join(folder, "tnr_netlist.v")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(database)}\n")
        handle.write(f"write_verilog {netlist}\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
        os.path.join(folder, "write_netlist.log"), 1800)
    if not os.path.isfile(netlist):
        raise CheckError("openroad wrote no netlist")
    return netlist


def build_cell_models(libraries, folder):
    # The SRAM and clock gate views come from tb/macros. Yosys can't model
    # the clock gates from Liberty and gives the SRAMs no function.
    standard = [path for path in libraries if not os.path.basename(path).startswith("fakeram")]
    if not standard:
        raise CheckError("no standard cell Liberty files given (TNR_LIBS)")
    for path in standard:
        if not os.path.isfile(path):
            raise CheckError(f"no Liberty file {path}")
    models = os.path.join(folder, "cells.v")
    commands = [f"read_liberty -ignore_miss_func -ignore_miss_dir {path}" for path in standard]
    commands.append(f"write_verilog -noattr {models}")
    run(["yosys", "-p", "; ".join(commands)], os.path.join(folder, "cells.log"), 1800)
    macros = sorted(os.path.join(MACRO_MODELS, name) for name in os.listdir(MACRO_MODELS)
                    if name.endswith(".v"))
    return [models] + macros


PORT_DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*[;,)]")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def read_model_ports(files):
    directions = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            ports = {}
            for match in PORT_DECLARATION.finditer(text[start:end]):
                for port in match.group(2).split(","):
                    port = port.strip()
                    if re.fullmatch(r"\w+", port):
                        ports[port] = match.group(1)
            directions[name] = ports
    return directions


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.aliases = []


def parse_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise CheckError(f"netlist: expected '{value}' near '{' '.join(tokens[position:position + 8])}'")
        position += 1

    def net_reference():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "{":
            bits = []
            while True:
                bits.extend(net_reference())
                if tokens[position] == "}":
                    position += 1
                    return bits
                expect(",")
        if "'" in token:
            return [token] * int(token.split("'")[0] or 1)
        if tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] != "]":
                raise CheckError(f"netlist: part select on {token} is not supported")
            position += 3
            return [f"{token}[{index}]"]
        return [token]

    if not tokens or tokens[0] != "module":
        raise CheckError("netlist: no module")
    modules = 0
    ended = False
    try:
        while position < len(tokens):
            keyword = tokens[position]
            if keyword == "module":
                modules += 1
                if modules > 1:
                    raise CheckError("netlist: more than one module, expected a flat netlist")
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif keyword == "endmodule":
                ended = True
                position += 1
            elif keyword in ("input", "output", "inout", "wire"):
                position += 1
                indices = None
                if tokens[position] == "[":
                    msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                    indices = range(min(msb, lsb), max(msb, lsb) + 1)
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(tokens[position])
                    position += 1
                position += 1
                if keyword != "wire":
                    for name in names:
                        bits = [f"{name}[{bit}]" for bit in indices] if indices else [name]
                        for bit in bits:
                            netlist.ports[bit] = keyword
            elif keyword == "assign":
                position += 1
                left = net_reference()
                expect("=")
                right = net_reference()
                expect(";")
                if len(left) != len(right):
                    raise CheckError(f"netlist: assign width differs at {left[0]}")
                netlist.aliases.extend(zip(left, right))
            elif re.fullmatch(r"[A-Za-z_][\w$]*", keyword):
                cell = keyword
                name = tokens[position + 1]
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    bits = [] if tokens[position] == ")" else net_reference()
                    expect(")")
                    if bits:
                        pins[pin] = bits
                    if tokens[position] == ",":
                        position += 1
                position += 1
                expect(";")
                if name in netlist.instances:
                    raise CheckError(f"netlist: instance {name} appears twice")
                netlist.instances[name] = (cell, pins)
            else:
                raise CheckError(f"netlist: unexpected '{' '.join(tokens[position:position + 8])}'")
    except IndexError:
        raise CheckError("netlist: ends inside a statement")
    if not ended:
        raise CheckError("netlist: no endmodule")
    return netlist


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

class Connectivity:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.parent = {}
        for left, right in netlist.aliases:
            self.join(left, right)

        # Drivers and loads of every net
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.output_ports = defaultdict(list)
        for name, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[self.find(name)].append(("port", name))
            else:
                self.output_ports[self.find(name)].append(name)
        for name, (cell, pins) in netlist.instances.items():
            ports = directions[cell]
            for pin, bits in pins.items():
                direction = ports.get(pin)
                if direction is None:
                    raise CheckError(f"{name}: {cell} has no pin {pin}")
                for bit in bits:
                    net = self.find(bit)
                    if direction == "output":
                        self.drivers[net].append((name, pin))
                    else:
                        self.loads[net].append((name, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        return self.find(bits[0]) if bits else None

    # Scan inputs and output ports reached from a net through buffers and
    # inverters, with the number of inversions on the way
    def scan_successors(self, net):
        found = []
        queue = [(net, 0)]
        seen = {net}
        while queue:
            current, inversions = queue.pop()
            found.extend(("port", port, inversions) for port in self.output_ports.get(current, [])
                         if port.startswith("scan_out["))
            for instance, pin in self.loads.get(current, []):
                cell = self.netlist.instances[instance][0]
                if pin == "SI" and SCAN_FLOP.match(cell):
                    found.append(("flop", instance, inversions))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = self.pin_net(instance, "Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, inversions + bool(INVERTER.match(cell))))
        return found

    def clock_port(self, instance):
        net = self.pin_net(instance, "CLK")
        for _ in range(100):
            if net is None or len(self.drivers.get(net, [])) != 1:
                return None
            source, pin = self.drivers[net][0]
            if source == "port":
                return pin
            cell = self.netlist.instances[source][0]
            if CLOCK_GATE.match(cell):
                net = self.pin_net(source, "CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pin_net(source, "A")
            else:
                return None
        return None


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.clock = "-"
        self.errors = []
        self.measured = {}

    @property
    def polarity(self):
        return "inverting" if self.inversions % 2 else "same"


def trace_chains(connectivity, chains, max_length):
    netlist = connectivity.netlist
    result = []
    owner = {}
    for index in range(chains):
        chain = Chain(index)
        result.append(chain)
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{index}]"
        if netlist.ports.get(scan_in) != "input" or netlist.ports.get(scan_out) != "output":
            chain.errors.append(f"no ports {scan_in} and {scan_out}")
            continue

        # Walk from scan_in through SI and QN to scan_out
        net = connectivity.find(scan_in)
        members = set()
        while True:
            successors = connectivity.scan_successors(net)
            if len(successors) != 1:
                last = f"the QN of {chain.flops[-1]}" if chain.flops else scan_in
                targets = ", ".join(target for _, target, _ in successors[:4])
                chain.errors.append(f"breaks after {len(chain.flops)} flops, {last} reaches "
                                    f"{len(successors)} scan inputs or scan outputs ({targets})")
                break
            kind, target, inversions = successors[0]
            chain.inversions += inversions
            if kind == "port":
                if target != scan_out:
                    chain.errors.append(f"ends at {target}, not {scan_out}")
                break
            if target in members:
                chain.errors.append(f"loops back to {target}")
                break
            members.add(target)
            chain.flops.append(target)
            chain.inversions += 1
            net = connectivity.pin_net(target, "QN")
            if net is None:
                chain.errors.append(f"{target} has no QN net")
                break

        if len(chain.flops) > max_length:
            chain.errors.append(f"{len(chain.flops)} flops, above {max_length}")
        clocks = sorted({connectivity.clock_port(flop) or "untraced" for flop in chain.flops})
        if len(clocks) == 1 and clocks[0] in CLOCKS:
            chain.clock = clocks[0]
        elif clocks:
            chain.clock = "+".join(clocks)
            chain.errors.append(f"flops clocked from {', '.join(clocks)}")
        for flop in chain.flops:
            if flop in owner:
                chain.errors.append(f"{flop} is also on chain {owner[flop]}")
            owner[flop] = index

    scan_flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    unchained = [name for name in scan_flops if name not in owner]
    return result, scan_flops, unchained


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def write_testbench(netlist, folder, cycles):
    # Shift mode with the resets inactive and every other input low
    fixed = {"scan_mode": "1'b1", "scan_en": "1'b1", "rst_n": "1'b1", "presetn": "1'b1",
             "clk": "clk", "pclk": "pclk", "scan_in": "scan_in", "scan_out": "scan_out"}
    widths = defaultdict(int)
    directions = {}
    for bit, direction in netlist.ports.items():
        base = bit.split("[")[0]
        widths[base] += 1
        directions[base] = direction
    missing = [name for name in fixed if name not in widths]
    if missing:
        raise CheckError(f"netlist has no port {', '.join(missing)}")
    connections = []
    for base in sorted(widths):
        if base in fixed:
            connections.append(f".{base} ({fixed[base]})")
        elif directions[base] == "input":
            connections.append(f".{base} ({widths[base]}'d0)")
        else:
            connections.append(f".{base} ()")
    connections = ",\n    ".join(connections)

    testbench = os.path.join(folder, "scan_shift_tb.sv")
    with open(testbench, "w") as handle:
        handle.write(f"""// ----------------------------------------------------------------------------
// scan_shift_tb.sv    Shift-mode testbench of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;
  logic [31:0] pattern [0:CYCLES-1];
  string       pattern_file;
  string       samples_file;
  integer      samples;
  integer      cycle;

  tnr dut (
    {connections}
  );

  // Both clocks at 100 MHz, pclk 2 ns behind clk. Each cycle drives the
  // next scan_in word and samples scan_out 1 ns before the clk edge.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("samples=%s", samples_file))
      $fatal(1, "no +pattern or +samples file");
    $readmemb(pattern_file, pattern);
    samples = $fopen(samples_file, "w");
    #20;
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #1 $fwrite(samples, "%b\\n", scan_out);
      #1 clk = 1'b1;
      #2 pclk = 1'b1;
      #3 clk = 1'b0;
      #2 pclk = 1'b0;
      #1;
    end
    $fclose(samples);
    $finish;
  end

endmodule
""")
    return testbench


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def run_verilator(sources, testbench, folder, jobs, seeds, pattern):
    build = os.path.join(folder, "verilator")
    shutil.rmtree(build, ignore_errors=True)
    os.makedirs(build)
    start = time.time()

    # DFG optimization and -O1 double the build time for a model that runs
    # in well under a second
    run(["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
         "--x-assign", "unique", "--x-initial", "unique", "-fno-dfg",
         "--output-split", "3000", "--output-split-cfuncs", "3000", "-CFLAGS", "-O0",
         "-j", str(jobs), "--Mdir", build, "-o", "scan_shift_tb", testbench] + sources,
        os.path.join(build, "build.log"), 3600)
    built = time.time()

    # Every seed starts from its own random state, which stands in for the
    # unknown state that two-state simulation can't show
    results = []
    for seed in seeds:
        samples = os.path.join(build, f"scan_out_seed{seed}.txt")
        run([os.path.join(build, "scan_shift_tb"), f"+verilator+seed+{seed}", "+verilator+rand+reset+2",
             f"+pattern={pattern}", f"+samples={samples}"],
            os.path.join(build, f"simulation_seed{seed}.log"), 3600)
        results.append((f"verilator seed {seed}", samples))
    return results, built - start, time.time() - built


def run_icarus(sources, testbench, folder, pattern):
    build = os.path.join(folder, "icarus")
    shutil.rmtree(build, ignore_errors=True)
    os.makedirs(build)
    start = time.time()
    program = os.path.join(build, "scan_shift_tb.vvp")
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", program, testbench] + sources,
        os.path.join(build, "build.log"), 3600)
    built = time.time()
    samples = os.path.join(build, "scan_out.txt")
    run(["vvp", "-n", program, f"+pattern={pattern}", f"+samples={samples}"],
        os.path.join(build, "simulation.log"), 3600)
    return [("icarus", samples)], built - start, time.time() - built


def read_samples(path, cycles):
    if not os.path.isfile(path):
        raise CheckError(f"no samples in {path}")
    with open(path) as handle:
        samples = [line.strip().lower() for line in handle if line.strip()]
    if len(samples) != cycles or any(not re.fullmatch(r"[01xz]{32}", word) for word in samples):
        raise CheckError(f"{path} holds {len(samples)} lines, expected {cycles} of 32 bits")
    return samples


def check_chain(chain, label, pattern, samples):
    index = chain.index
    driven = [word[31 - index] for word in pattern]
    observed = [word[31 - index] for word in samples]
    length = len(chain.flops)
    flip = {"0": "1", "1": "0"}

    # Delay and polarity seen at scan_out, whatever the trace says
    measured = "none"
    for delay in range(len(driven) - 64):
        window = observed[delay:]
        source = driven[:len(window)]
        if window == source:
            measured = f"{delay} same"
            break
        if window == [flip[bit] for bit in source]:
            measured = f"{delay} inverting"
            break
    chain.measured[label] = measured

    # A sample before edge k shows the bit driven at edge k - length
    unknown = [cycle for cycle in range(length, len(observed)) if observed[cycle] not in "01"]
    if unknown:
        chain.errors.append(f"{label}: scan_out[{index}] is {observed[unknown[0]]} at cycle {unknown[0]}, "
                            f"unknown in {len(unknown)} cycles after the flush")
    expected = [flip[bit] for bit in driven] if chain.inversions % 2 else driven
    wrong = [cycle for cycle in range(length, len(observed))
             if observed[cycle] in "01" and observed[cycle] != expected[cycle - length]]
    if wrong:
        chain.errors.append(f"{label}: scan_out[{index}] differs from scan_in[{index}] delayed by {length} "
                            f"({chain.polarity}) in {len(wrong)} of {len(observed) - length} cycles, "
                            f"first at cycle {wrong[0]}, measured {measured}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", help="placed or routed OpenROAD database")
    source.add_argument("--netlist", help="Verilog netlist written from a database")
    parser.add_argument("--out", required=True, help="folder for the netlist, models and logs")
    parser.add_argument("--libs", default=os.environ.get("TNR_LIBS", ""),
                        help="standard cell Liberty files (default $TNR_LIBS)")
    parser.add_argument("--simulator", choices=("both", "verilator", "icarus"), default="both")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--cycles", type=int, default=2 * MAX_LENGTH + 100)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    folder = os.path.abspath(arguments.out)
    os.makedirs(folder, exist_ok=True)
    report = open(os.path.join(folder, "scan_shift_sim.log"), "w")

    def say(line=""):
        print(line, flush=True)
        report.write(line + "\n")

    start = time.time()
    failures = []
    chains = []
    labels = []
    try:
        # Netlist and models
        if arguments.db:
            netlist_path = write_netlist(arguments.db, folder)
            say(f"netlist     {netlist_path} from {os.path.abspath(arguments.db)}")
        else:
            netlist_path = os.path.abspath(arguments.netlist)
            if not os.path.isfile(netlist_path):
                raise CheckError(f"no netlist {netlist_path}")
            say(f"netlist     {netlist_path}")
        sources = build_cell_models(arguments.libs.split(), folder)
        directions = read_model_ports(sources)
        netlist = parse_netlist(netlist_path)

        # Cells with no model must have no pins, so they get an empty module
        missing = defaultdict(int)
        for cell, pins in netlist.instances.values():
            if cell not in directions:
                if pins:
                    raise CheckError(f"no simulation model for {cell}")
                missing[cell] += 1
        stubs = os.path.join(folder, "physical_cells.v")
        with open(stubs, "w") as handle:
            for cell in sorted(missing):
                handle.write(f"module {cell};\nendmodule\n")
                directions[cell] = {}
        say(f"cells       {len(netlist.instances)} instances, empty models for "
            f"{', '.join(f'{cell} ({count})' for cell, count in sorted(missing.items())) or 'none'}")

        # Chains from the netlist
        connectivity = Connectivity(netlist, directions)
        chains, scan_flops, unchained = trace_chains(connectivity, CHAINS, MAX_LENGTH)
        say(f"scan flops  {len(scan_flops)}, {sum(len(chain.flops) for chain in chains)} on chains")
        if unchained:
            failures.append(f"scan flops on no chain: {len(unchained)} (first {unchained[0]})")
        longest = max(len(chain.flops) for chain in chains)
        if arguments.cycles < 2 * longest + 64:
            raise CheckError(f"{arguments.cycles} cycles are too few for a chain of {longest}")

        # Pattern
        generator = random.Random(arguments.seed)
        pattern = [format(generator.getrandbits(32), "032b") for _ in range(arguments.cycles)]
        pattern_path = os.path.join(folder, "pattern.txt")
        with open(pattern_path, "w") as handle:
            handle.write("\n".join(pattern) + "\n")
        testbench = write_testbench(netlist, folder, arguments.cycles)
        sources = [netlist_path, stubs] + sources

        # Icarus gives the four-state view on one core while Verilator
        # builds on the others
        jobs = {}
        with ThreadPoolExecutor(max_workers=2) as pool:
            if arguments.simulator in ("both", "verilator"):
                verilator_jobs = max(1, arguments.jobs - (arguments.simulator == "both"))
                jobs["verilator"] = pool.submit(run_verilator, sources, testbench, folder, verilator_jobs,
                                                (arguments.seed, arguments.seed + 1), pattern_path)
            if arguments.simulator in ("both", "icarus"):
                jobs["icarus"] = pool.submit(run_icarus, sources, testbench, folder, pattern_path)
        runs = []
        for name, job in jobs.items():
            try:
                results, build_time, run_time = job.result()
            except CheckError as error:
                failures.append(f"{name}: {error}")
                continue
            say(f"{name:<11} build {build_time:.0f} s, simulation {run_time:.0f} s")
            runs.extend(results)
        if failures and not runs:
            raise CheckError("no simulation ran")

        # Samples
        for label, path in runs:
            samples = read_samples(path, arguments.cycles)
            labels.append(label)
            for chain in chains:
                if chain.flops:
                    check_chain(chain, label, pattern, samples)
    except CheckError as error:
        failures.append(str(error))

    # Report
    say()
    say("chain  clock  length  polarity   measured        result")
    passed = 0
    for chain in chains:
        seen = sorted(set(chain.measured.values()))
        measured = seen[0] if len(seen) == 1 else ("-" if not seen else "differs")
        complete = labels and len(chain.measured) == len(labels)
        result = "PASS" if complete and not chain.errors else "FAIL"
        passed += result == "PASS"
        say(f"{chain.index:5d}  {chain.clock:<5}  {len(chain.flops):6d}  {chain.polarity:<9}  "
            f"{measured:<14}  {result}")
        failures.extend(f"chain {chain.index}: {error}" for error in chain.errors)
    say()
    say(f"runs        {', '.join(labels) + f', {arguments.cycles} shift cycles each' if labels else 'none'}")
    for failure in failures:
        say(f"FAIL: {failure}")
    verdict = "PASS" if passed == CHAINS and not failures else "FAIL"
    say(f"scan shift {verdict}: {passed} of {CHAINS} chains shift, {time.time() - start:.0f} s")
    report.close()
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
