#!/usr/bin/env python3
"""Scan shift simulation through every chain of a scan-stitched netlist."""

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

# Exit codes: 0 pass, 1 a chain failed, 2 the check could not run
CHAIN_FAILED = 1
TOOL_ERROR = 2

REPOSITORY = Path(__file__).resolve().parents[2]
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
LIBERTY_FLAVORS = ("RVT", "LVT", "SLVT")
SHIFT_PERIOD_NS = 10

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")

# Read_liberty leaves out the integrated clock gates, whose Liberty gives a state table
# and no function. The latch is transparent while CLK is low.
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(*) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

"""


class ChainError(Exception):
    pass


def fail_tool(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(TOOL_ERROR)


def run(command, log_path, timeout, cwd=None):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        fail_tool(f"tool not found: {command[0]}")
    except subprocess.TimeoutExpired:
        fail_tool(f"{command[0]} ran past {timeout} s")
    log_path.write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail_tool(f"{command[0]} exited with {result.returncode}, see {log_path}")
    return result


# Cell models
def liberty_files():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = []
    for flavor in LIBERTY_FLAVORS:
        for group in LIBERTY_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*"))
            if len(found) != 1:
                fail_tool(f"expected one {group} {flavor} TT Liberty file in {folder}, found {len(found)}")
            files.append(found[0])
    return files


def cell_models(folder):
    folder.mkdir(parents=True, exist_ok=True)
    models = folder / "cells.v"
    if models.is_file():
        return models
    script = "".join(f"read_liberty -overwrite -ignore_miss_func {path}; " for path in liberty_files())
    script += f"write_verilog -noattr {models}.tmp"
    run(["yosys", "-q", "-p", script], folder / "cells.log", 600)
    os.replace(f"{models}.tmp", models)
    return models


class Design:
    """The netlist of one level, its partitions and the directions of every pin."""

    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.index = {}
        self.traced = {}

    def pin_direction(self, master, pin_bit):
        if master in self.modules:
            return self.modules[master].directions.get(pin_bit.split("[")[0])
        if CLOCK_GATE.match(master):
            return "output" if pin_bit == "GCLK" else "input"
        return self.directions.get(master, {}).get(pin_bit)

    def pin_bits(self, master, pin, count):
        if master in self.modules and count > 1:
            return netlist.port_bits(self.modules[master], pin)
        return [pin] if count == 1 else [f"{pin}[{i}]" for i in range(count - 1, -1, -1)]

    def pin_net(self, instance, pin_bit):
        pin = pin_bit.split("[")[0]
        bits = instance.pins.get(pin, [])
        connected = dict(zip(self.pin_bits(instance.master, pin, len(bits)), bits))
        return connected.get(pin_bit)

    def module_index(self, name):
        if name in self.index:
            return self.index[name]
        module = self.modules[name]

        # Nets joined by assign statements share one name
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)

        sinks = {}
        drivers = {}
        for instance in module.instances.values():
            for pin, bits in instance.pins.items():
                for pin_bit, net in zip(self.pin_bits(instance.master, pin, len(bits)), bits):
                    net = find(net)
                    direction = self.pin_direction(instance.master, pin_bit)
                    if direction == "output":
                        drivers[net] = (instance, pin_bit)
                    elif direction == "input":
                        sinks.setdefault(net, []).append((instance, pin_bit))
        for port in module.ports:
            for bit in netlist.port_bits(module, port):
                if module.directions.get(port) == "output":
                    sinks.setdefault(find(bit), []).append((None, bit))
                else:
                    drivers[find(bit)] = (None, bit)
        self.index[name] = (find, sinks, drivers)
        return self.index[name]

    def output_net(self, instance, find):
        for pin, bits in instance.pins.items():
            if self.pin_direction(instance.master, pin) == "output" and bits:
                return pin, find(bits[0])
        return None, None

    def clock_source(self, name, net):
        """Port that clocks a flop, traced back through buffers, inverters and gates."""
        find, _, drivers = self.module_index(name)
        for _ in range(200):
            instance, pin = drivers.get(net, (None, None))
            if pin is None:
                return "undriven"
            if instance is None:
                return pin
            master = instance.master
            if BUFFER.match(master) or INVERTER.match(master):
                net = find(instance.pins["A"][0])
            elif CLOCK_GATE.match(master):
                net = find(instance.pins["CLK"][0])
            else:
                return f"{instance.name}/{pin}"
        return "unresolved"

    def endpoints(self, name, net):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        find, sinks, _ = self.module_index(name)
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in sinks.get(net, []):
                if instance is None:
                    if pin.startswith("scan_out"):
                        found.append(("port", pin, inversions, None))
                    continue
                master = instance.master
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inversions, None))
                elif master in self.modules and pin.startswith("scan_in"):
                    found.append(("partition", instance, inversions, pin))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((self.output_net(instance, find)[1], inversions))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((self.output_net(instance, find)[1], inversions + 1))
                elif LATCH.match(master) and pin == "D":
                    pending.append((self.output_net(instance, find)[1], inversions))
        return found

    def trace(self, name, scan_in):
        """Follow one chain from a scan input port to the scan output port that it ends at."""
        key = (name, scan_in)
        if key in self.traced:
            return self.traced[key]
        find, _, _ = self.module_index(name)
        net = find(scan_in)
        flops = []
        clocks = set()
        inversions = 0
        visited = set()
        last = scan_in
        while True:
            found = self.endpoints(name, net)
            if not found:
                raise ChainError(f"{name}: the chain from {scan_in} breaks after {last}: "
                                 f"net {net} reaches no scan input")
            if len(found) > 1:
                names = [item[1] if item[0] == "port" else item[1].name for item in found]
                raise ChainError(f"{name}: the chain from {scan_in} forks after {last} into {names[:4]}")
            kind, target, path_inversions, pin = found[0]
            inversions += path_inversions
            if kind == "port":
                result = {"scan_in": scan_in, "scan_out": target, "length": len(flops),
                          "inversions": inversions, "flops": flops, "clocks": sorted(clocks)}
                self.traced[key] = result
                return result
            if target.name in visited:
                raise ChainError(f"{name}: the chain from {scan_in} loops at {target.name}")
            visited.add(target.name)
            if kind == "partition":
                inner = self.trace(target.master, pin)
                flops += [f"{target.name}/{flop}" for flop in inner["flops"]]
                inversions += inner["inversions"]
                for clock in inner["clocks"]:
                    clock_net = self.pin_net(target, clock)
                    clocks.add(self.clock_source(name, find(clock_net)) if clock_net else f"{target.name}/{clock}")
                net = self.pin_net(target, inner["scan_out"])
                if net is None:
                    raise ChainError(f"{name}: {inner['scan_out']} of {target.name} is open")
                net = find(net)
                last = f"{target.name}/{inner['scan_out']}"
            else:
                flops.append(target.name)
                clock_net = self.pin_net(target, "CLK")
                clocks.add(self.clock_source(name, find(clock_net)) if clock_net else "open")
                pin, net = self.output_net(target, find)
                if net is None:
                    raise ChainError(f"{name}: the chain from {scan_in} ends at the open output of {target.name}")
                inversions += 1 if pin == "QN" else 0
                last = target.name

    def sequential_instances(self, name, sequential_masters):
        return [instance.name for instance in self.modules[name].instances.values()
                if instance.master in sequential_masters]


def trace_chains(design, top, sequential_masters):
    module = design.modules[top]
    if "scan_in" not in module.directions or "scan_out" not in module.directions:
        raise ChainError(f"{top} has no scan_in or scan_out port")
    inputs = list(reversed(netlist.port_bits(module, "scan_in")))
    outputs = list(reversed(netlist.port_bits(module, "scan_out")))
    if len(inputs) != len(outputs):
        raise ChainError(f"{top}: {len(inputs)} scan inputs but {len(outputs)} scan outputs")

    chains = []
    problems = []
    for index, scan_in in enumerate(inputs):
        try:
            chain = design.trace(top, scan_in)
        except ChainError as error:
            problems.append(f"chain {index}: {error}")
            continue
        if chain["scan_out"] != outputs[index]:
            problems.append(f"chain {index}: {top}: the chain from {scan_in} ends at {chain['scan_out']}, "
                            f"not at {outputs[index]}")
        chain["index"] = index
        chains.append(chain)
    if problems:
        raise ChainError("\n".join(problems))

    # Every flop of every level on some chain
    on_chain = {flop for chain in chains for flop in chain["flops"]}
    missing = [flop for flop in design.sequential_instances(top, sequential_masters) if flop not in on_chain]
    for instance in module.instances.values():
        if instance.master in design.modules:
            missing += [f"{instance.name}/{flop}"
                        for flop in design.sequential_instances(instance.master, sequential_masters)
                        if f"{instance.name}/{flop}" not in on_chain]
    if missing:
        raise ChainError(f"{top}: {len(missing)} flops on no chain, such as {missing[:5]}")
    return chains


# Bench
def write_bench(path, module, clocks, cycles):
    scan_width = len(netlist.port_bits(module, "scan_in"))
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for port in module.ports:
        width = module.widths.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if module.directions[port] == "input":
            value = "1'b1" if port == "scan_en" else "'0"
            lines.append(f"  logic {declared}{port} = {value};")
        else:
            lines.append(f"  wire {declared}{port};")
        connections.append(f"    .{port} ({port})")
    clock_statements = " ".join(f"{clock} = ~{clock};" for clock in clocks)
    first_clock = clocks[0]
    lines += [
        "",
        f"  logic [{scan_width - 1}:0] pattern [0:{cycles - 1}];",
        f"  logic [{scan_width - 1}:0] observed [0:{cycles - 1}];",
        "",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // Shift clocks, all in phase",
        f"  always #{SHIFT_PERIOD_NS / 2} begin {clock_statements} end",
        "",
        "  // Sample before each rising edge, then present the next bit",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      @(negedge {first_clock});",
        "      observed[cycle] = scan_out;",
        "      scan_in = pattern[cycle];",
        "    end",
        f"    for (int chain = 0; chain < {scan_width}; chain++) begin",
        '      $write("SCAN OUT %0d ", chain);',
        f"      for (int cycle = 0; cycle < {cycles}; cycle++) $write(\"%b\", observed[cycle][chain]);",
        '      $write("\\n");',
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def judge(chain, pattern, observed):
    """Compare the stream that left a chain with the one that entered it."""
    length = chain["length"]
    parity = chain["inversions"] % 2
    cycles = len(pattern)
    copies = ["".join(str(bit ^ inverted) for bit in pattern) for inverted in (0, 1)]
    expected = copies[parity]
    for cycle in range(length, cycles):
        if observed[cycle] != expected[cycle - length]:
            break
    else:
        return None

    # Find what the chain does instead: a shifted copy, inverted or not
    for delay in range(0, cycles - 64):
        for measured_parity in (0, 1):
            if observed[delay:] == copies[measured_parity][:cycles - delay]:
                return (f"the pattern leaves after {delay} cycles with inversion parity "
                        f"{measured_parity}, expected {length} and {parity}")
    return (f"no shifted copy of the pattern leaves the chain; first wrong bit in cycle {cycle} "
            f"of {cycles}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[],
                        help="netlist of a partition that the top instantiates")
    parser.add_argument("--build", default="build/own_checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Netlists and cell directions
    for path in [args.netlist] + args.partition:
        if not Path(path).is_file():
            fail_tool(f"missing netlist {path}")
    models = cell_models(REPOSITORY / "build/own_checks/cell_models")
    memory_models = sorted((REPOSITORY / "rtl/models").glob("*.sv"))
    directions = netlist.port_directions(models)
    for path in memory_models:
        directions.update(netlist.port_directions(path))
    try:
        modules = {}
        for path in args.partition + [args.netlist]:
            modules.update(netlist.read(path))
    except netlist.NetlistError as error:
        fail_tool(f"cannot read the netlist: {error}")
    if args.top not in modules:
        fail_tool(f"no module {args.top} in {args.netlist}")

    # Chains from the netlist
    sequential_masters = set()
    for chunk in models.read_text().split("endmodule"):
        match = re.search(r"^module (\w+)\(", chunk, re.M)
        if match and re.search(r"always @\((pos|neg)edge", chunk):
            sequential_masters.add(match.group(1))
    design = Design(modules, directions)
    try:
        chains = trace_chains(design, args.top, sequential_masters)
    except ChainError as error:
        for line in str(error).splitlines():
            print(f"SCAN SHIFT FAIL: {line}")
        sys.exit(CHAIN_FAILED)
    for chain in chains:
        print(f"SCAN chain {chain['index']}: {chain['scan_in']} -> {chain['scan_out']}, "
              f"{chain['length']} flops, {chain['inversions']} inversions, clocks {', '.join(chain['clocks'])}")
    (build / "chains.json").write_text(json.dumps(chains, indent=1))
    traced = time.time()

    # Models of cells that the netlist uses
    masters = set()
    for module in modules.values():
        masters.update(instance.master for instance in module.instances.values())
    masters -= set(modules)
    extra = []
    for master in sorted(masters):
        if CLOCK_GATE.match(master):
            extra.append(CLOCK_GATE_MODEL.format(name=master))
        elif master not in directions:
            used = any(instance.master == master and any(instance.pins.values())
                       for module in modules.values() for instance in module.instances.values())
            if used:
                fail_tool(f"no model of {master}")
            extra.append(f"module {master} ();\nendmodule\n\n")
    (build / "extra_cells.v").write_text("".join(extra))

    # Bench and pattern
    top = modules[args.top]
    clock_ports = sorted({clock for chain in chains for clock in chain["clocks"] if clock in top.directions})
    if not clock_ports:
        fail_tool("no clock port reaches a scan flop")
    longest = max(chain["length"] for chain in chains)
    cycles = longest + max(longest, 128) + 16
    width = len(chains)
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(width)]
    with open(build / "pattern.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(width))) + "\n")
    write_bench(build / "scan_shift_tb.sv", top, clock_ports, cycles)

    # Build and run
    sources = [str(models), str(build / "extra_cells.v")]
    used_models = [path for path in memory_models if set(netlist.port_directions(path)) & masters]
    # The macros' models share one behavioural model, which they instantiate.
    for path in memory_models:
        if path not in used_models and any(
                re.search(rf"^\s*{name}\b", used.read_text(), re.M)
                for used in used_models for name in netlist.port_directions(path)):
            used_models.append(path)
    sources += [str(path) for path in used_models]
    sources += [str(Path(path).resolve()) for path in args.partition + [args.netlist]]
    sources.append(str(build / "scan_shift_tb.sv"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "-j", "2",
               "--x-assign", "unique", "--x-initial", "unique",
               "--Mdir", str(build / "obj"), "-o", "scan_shift_sim"] + sources
    run(command, build / "verilator.log", args.timeout)
    built = time.time()
    result = run([str(build / "obj/scan_shift_sim"), "+verilator+rand+reset+2",
                  f"+verilator+seed+{args.seed}"], build / "sim.log", args.timeout, cwd=build)
    finished = time.time()

    # Judge every chain
    streams = {}
    for line in result.stdout.splitlines():
        match = re.match(r"SCAN OUT (\d+) ([01]+)$", line.strip())
        if match:
            streams[int(match.group(1))] = match.group(2)
    failures = 0
    for chain in chains:
        observed = streams.get(chain["index"])
        if observed is None or len(observed) != cycles:
            fail_tool(f"no output stream of chain {chain['index']} in {build / 'sim.log'}")
        problem = judge(chain, pattern[chain["index"]], observed)
        if problem:
            failures += 1
            print(f"SCAN chain {chain['index']} FAIL: {problem}")
        else:
            print(f"SCAN chain {chain['index']} pass: {cycles - chain['length']} bits out after "
                  f"{chain['length']} cycles with inversion parity {chain['inversions'] % 2}")
    print(f"SCAN SHIFT time: trace {traced - started:.0f} s, build {built - traced:.0f} s, "
          f"simulation {finished - built:.0f} s")
    if failures:
        print(f"SCAN SHIFT FAIL: {failures} of {len(chains)} chains")
        sys.exit(CHAIN_FAILED)
    print(f"SCAN SHIFT PASS: {len(chains)} chains of {args.top}")


if __name__ == "__main__":
    main()
