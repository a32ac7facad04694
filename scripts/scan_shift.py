# Scan shift simulation

import argparse
import json
import random
import re
import subprocess
import sys
import time
from pathlib import Path

LEVEL = "scan_shift"


def say(message):
    print(f"{LEVEL}: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_bits = {}
        self.instances = {}
        self.aliases = []


# Split a connection into nets, most significant bit first
def split_nets(expression, where):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"cannot parse {where}: {expression[:80]}")
        inner = expression[1:-1]
        return [net for part in split_list(inner) for net in split_nets(part, where)]
    if expression == "":
        return []
    found = re.fullmatch(r"1'b([01])", expression)
    if found:
        return [f"1'b{found.group(1)}"]
    found = re.fullmatch(r"\\(\S+)", expression)
    if found:
        return [found.group(1)]
    found = re.fullmatch(r"([A-Za-z_][\w$]*)(\[\d+\])?", expression)
    if found:
        return [expression]
    fail(f"cannot parse {where}: {expression[:80]}")


def split_list(text):
    parts = []
    current = ""
    escaped = False
    for character in text:
        if escaped:
            current += character
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current += character
        elif character == ",":
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


# Read a structural netlist as OpenROAD writes it
def read_netlist(path):
    modules = {}
    module = None
    text = Path(path).read_text()
    statements = re.split(r";", text)
    for statement in statements:
        body = " ".join(statement.split())
        if not body:
            continue
        if body == "endmodule" or body.startswith("endmodule "):
            module = None
            body = body[len("endmodule"):].strip()
            if not body:
                continue
        if body.startswith("module "):
            found = re.match(r"module\s+(\S+)\s*\(", body)
            if not found:
                fail(f"cannot parse {path}: {body[:80]}")
            module = Module(found.group(1))
            modules[module.name] = module
            continue
        if module is None:
            fail(f"cannot parse {path}: {body[:80]} outside a module")
        found = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", body)
        if found:
            direction, high, low, name = found.groups()
            if high is None:
                bits = [name]
            else:
                step = -1 if int(high) >= int(low) else 1
                bits = [f"{name}[{i}]" for i in range(int(high), int(low) + step, step)]
            module.ports[name] = (direction, bits)
            for bit in bits:
                module.port_bits[bit] = direction
            continue
        if re.fullmatch(r"wire\s+(\[\d+:\d+\]\s+)?\S+", body):
            continue
        found = re.fullmatch(r"assign\s+(\S+(?: )?)\s*=\s*(\S+(?: )?)", body)
        if found:
            target = split_nets(found.group(1), path)
            source = split_nets(found.group(2), path)
            module.aliases.append((source[0], target[0]))
            continue
        found = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", body)
        if found:
            master, name, pins = found.groups()
            name = name.lstrip("\\")
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()])*)\)", pins):
                connections[pin] = split_nets(expression, path)
            module.instances[name] = (master, connections)
            continue
        fail(f"cannot parse {path}: {body[:80]}")
    return modules


class Trace:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.loads = {}
        self.drivers = {}
        for name, (master, connections) in module.instances.items():
            for pin, nets in connections.items():
                for index, net in enumerate(nets):
                    direction = self.pin_direction(master, pin, len(nets), name)
                    bit = self.blocks[master].ports[pin][1][index] if master in self.blocks else pin
                    if direction == "input":
                        self.loads.setdefault(net, []).append((name, bit))
                    elif direction == "output":
                        self.drivers[net] = (name, bit)
        for source, target in module.aliases:
            self.loads.setdefault(source, []).append(("=", target))
            self.drivers[target] = ("=", source)
        self.clock_roots = {}

    def pin_direction(self, master, pin, width, name):
        if master in self.blocks:
            bits = self.blocks[master].ports.get(pin)
            if bits is None or len(bits[1]) != width:
                fail(f"{name} connects {pin} of {master} with {width} bits")
            return bits[0]
        if master not in self.cells:
            fail(f"{name} is a {master}, which has no pins in the Liberty")
        if pin not in self.cells[master]:
            fail(f"{name} connects pin {pin}, which {master} has not")
        return self.cells[master][pin]["direction"]

    def kind(self, master):
        pins = self.cells.get(master, {})
        outputs = [p for p, info in pins.items() if info["direction"] == "output"]
        inputs = [p for p, info in pins.items() if info["direction"] == "input"]
        if "SI" in pins and "SE" in pins:
            return "scan"
        if len(inputs) == 1 and len(outputs) == 1:
            function = (pins[outputs[0]]["function"] or "").replace(" ", "")
            if function in (inputs[0], f"({inputs[0]})"):
                return "buffer"
            if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'"):
                return "inverter"
        return "other"

    # Net on one port bit of a block instance
    def block_net(self, name, bit):
        master, connections = self.module.instances[name]
        port = bit.partition("[")[0]
        nets = connections.get(port)
        if nets is None:
            return None
        return nets[self.blocks[master].ports[port][1].index(bit)]

    def scan_output(self, name):
        master, connections = self.module.instances[name]
        for pin in ("QN", "Q"):
            if pin in connections:
                return connections[pin][0], pin == "QN"
        return None, False

    # Follow a net through buffers and inverters to the next chain element
    def next_links(self, net):
        found = []
        queue = [(net, False)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.module.port_bits.get(net) == "output" and net.startswith("scan_out["):
                found.append(("port", net, inverted))
            for name, pin in self.loads.get(net, []):
                if name == "=":
                    queue.append((pin, inverted))
                    continue
                master = self.module.instances[name][0]
                if master in self.blocks:
                    if pin.startswith("scan_in["):
                        found.append(("block", (name, pin), inverted))
                    continue
                kind = self.kind(master)
                if kind == "scan" and pin == "SI":
                    found.append(("flop", name, inverted))
                elif kind in ("buffer", "inverter"):
                    output = [p for p, info in self.cells[master].items() if info["direction"] == "output"][0]
                    nets = self.module.instances[name][1].get(output)
                    if nets:
                        queue.append((nets[0], inverted ^ (kind == "inverter")))
        return found

    # Follow a clock pin back to the port that drives it
    def clock_root(self, net):
        path = []
        root = None
        for _ in range(256):
            if net in self.clock_roots:
                root = self.clock_roots[net]
                break
            path.append(net)
            if self.module.port_bits.get(net) == "input":
                root = net
                break
            driver = self.drivers.get(net)
            if driver is None:
                break
            name, pin = driver
            if name == "=":
                net = pin
                continue
            master, connections = self.module.instances[name]
            kind = self.kind(master)
            if kind in ("buffer", "inverter"):
                net = connections[[p for p in connections if p != pin][0]][0]
            elif "GCLK" in self.cells.get(master, {}):
                net = connections["CLK"][0]
            else:
                break
        for step in path:
            self.clock_roots[step] = root
        return root

    # Walk every chain from its scan_in port
    def chains(self, block_chains):
        results = []
        on_chain = {}
        inputs = [bit for bit in self.module.ports.get("scan_in", ("input", []))[1]]
        if not inputs:
            fail(f"{self.module.name} has no scan_in port")
        for start in sorted(inputs, key=lambda bit: int(bit[8:-1])):
            net = start
            flops = 0
            inversions = 0
            last = None
            clocks = set()
            blocks = []
            end = None
            while True:
                links = self.next_links(net)
                if not links:
                    fail(f"{self.module.name} chain from {start} is cut after "
                         f"{last or start} ({flops} flops)")
                if len(links) > 1:
                    names = ", ".join(str(link[1]) for link in links[:3])
                    fail(f"{self.module.name} chain from {start} forks after {last or start} into {names}")
                kind, target, inverted = links[0]
                inversions += inverted
                if kind == "port":
                    end = target
                    break
                if kind == "flop":
                    if target in on_chain:
                        fail(f"{target} is on the chain from {on_chain[target]} and again on the chain from {start}")
                    on_chain[target] = start
                    master, connections = self.module.instances[target]
                    root = self.clock_root(connections["CLK"][0]) if "CLK" in connections else None
                    if root is None:
                        fail(f"the clock of {target} comes from no port")
                    clocks.add(root)
                    flops += 1
                    last = target
                    net, inverting = self.scan_output(target)
                    if net is None:
                        fail(f"{target} drives no net from its output")
                    inversions += inverting
                    continue
                name, pin = target
                master, connections = self.module.instances[name]
                inner = block_chains[master].get(pin)
                if inner is None:
                    fail(f"{name} has no chain from {pin}")
                if name + pin in on_chain:
                    fail(f"{name} {pin} is on two chains")
                on_chain[name + pin] = start
                flops += inner["flops"]
                inversions += inner["inversions"]
                last = f"{name}/{inner['last']}"
                for clock in inner["clocks"]:
                    net = self.block_net(name, clock)
                    root = self.clock_root(net) if net else None
                    if root is None:
                        fail(f"the clock {clock} of {name} comes from no port")
                    clocks.add(root)
                blocks.append(f"{name} {pin}")
                net = self.block_net(name, inner["end"])
                if net is None:
                    fail(f"{name} {inner['end']} drives no net")
            results.append({"start": start, "end": end, "flops": flops, "inversions": inversions,
                            "last": last, "clocks": sorted(clocks), "blocks": blocks})

        # Check that every scan flop is on a chain
        missing = [name for name, (master, _) in self.module.instances.items()
                   if self.kind(master) == "scan" and name not in on_chain]
        if missing:
            fail(f"{len(missing)} scan flops of {self.module.name} are on no chain, first {sorted(missing)[0]}")
        for name, (master, _) in self.module.instances.items():
            if master in self.blocks:
                for pin in block_chains[master]:
                    if name + pin not in on_chain:
                        fail(f"the chain from {pin} of {name} is on no chain of {self.module.name}")
        return results


# Write the bench, its stimulus and the expected bits
def write_bench(folder, module, chains, seed, margin):
    longest = max(chain["flops"] for chain in chains)
    length = longest + margin
    cycles = longest + length
    generator = random.Random(seed)
    count = len(chains)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
    stimulus = []
    expected = []
    mask = []
    compared = 0
    for k in range(cycles):
        stimulus.append("".join(str(patterns[c][k]) for c in reversed(range(count))))
    for k in range(1, cycles + 1):
        bits = []
        care = []
        for c in reversed(range(count)):
            chain = chains[c]
            offset = k - chain["flops"]
            if 0 <= offset < length:
                bits.append(str(patterns[c][offset] ^ (chain["inversions"] % 2)))
                care.append("1")
                compared += 1
            else:
                bits.append("0")
                care.append("0")
        expected.append("".join(bits))
        mask.append("".join(care))
    (folder / "stimulus.mem").write_text("\n".join(stimulus) + "\n")
    (folder / "expected.mem").write_text("\n".join(expected) + "\n")
    (folder / "mask.mem").write_text("\n".join(mask) + "\n")

    # Tie every other input low
    connections = []
    for port, (direction, bits) in module.ports.items():
        if port in ("clk", "pclk", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in ("scan_enable", "test_mode"):
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    joined = ",\n    ".join(connections)
    bench = f"""// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] expected [CYCLES];
  logic [CHAINS-1:0] mask [CYCLES];
  int compared [CHAINS];
  int wrong [CHAINS];

  {module.name} dut (
    {joined}
  );

  initial begin
    $readmemb("{folder}/stimulus.mem", stimulus);
    $readmemb("{folder}/expected.mem", expected);
    $readmemb("{folder}/mask.mem", mask);
    for (int c = 0; c < CHAINS; c++) begin
      compared[c] = 0;
      wrong[c] = 0;
    end
    scan_in = stimulus[0];

    // Shift with pclk a quarter period behind clk, and sample and drive at the clk fall
    for (int k = 0; k < CYCLES; k++) begin
      #2.5 clk = 1'b1;
      #2.5 pclk = 1'b1;
      #2.5 clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if (mask[k][c]) begin
          compared[c]++;
          if (scan_out[c] !== expected[k][c]) begin
            wrong[c]++;
            if (wrong[c] <= 3)
              $display("BIT chain %0d after %0d edges: %b, expected %b", c, k + 1, scan_out[c], expected[k][c]);
          end
        end
      end
      if (k + 1 < CYCLES)
        scan_in = stimulus[k + 1];
      #2.5 pclk = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++)
      $display("CHAIN %0d compared %0d wrong %0d", c, compared[c], wrong[c]);
    $display("DONE");
    $finish;
  end

endmodule
"""
    (folder / "scan_shift_tb.sv").write_text(bench)
    return cycles, length, compared


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s; see {log}")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")


def main():
    global LEVEL
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["tile", "top"])
    parser.add_argument("--tile", required=True, help="tile netlist")
    parser.add_argument("--top", help="top netlist")
    parser.add_argument("--models", required=True, help="folder of the cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=97)
    arguments = parser.parse_args()
    LEVEL = f"scan_shift: {arguments.level}"
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    began = time.time()

    # Read the cells and netlists
    models = Path(arguments.models)
    for name in ("cells.json", "models.f"):
        if not (models / name).is_file():
            fail(f"cannot read {models / name}")
    cells = json.loads((models / "cells.json").read_text())
    netlists = [arguments.tile] + ([arguments.top] if arguments.level == "top" else [])
    modules = {}
    for netlist in netlists:
        if not netlist or not Path(netlist).is_file():
            fail(f"cannot read netlist {netlist}")
        modules.update(read_netlist(netlist))
        say(f"read {netlist}")
    if "dcg_tile" not in modules:
        fail(f"{arguments.tile} holds no module dcg_tile")
    tile = modules["dcg_tile"]

    # Trace the tile's chains
    tile_trace = Trace(tile, cells, {})
    tile_chains = tile_trace.chains({})
    for chain in tile_chains:
        say(f"dcg_tile chain {chain['start']} -> {chain['end']}: {chain['flops']} flops, "
            f"{chain['inversions']} inversions, clock {' '.join(chain['clocks'])}, last flop {chain['last']}")
    chains = tile_chains
    dut = tile
    block_chains = {"dcg_tile": {chain["start"]: chain for chain in tile_chains}}

    # Trace the top's chains through the tiles
    if arguments.level == "top":
        if "dcg" not in modules:
            fail(f"{arguments.top} holds no module dcg")
        dut = modules["dcg"]
        tiles = [name for name, (master, _) in dut.instances.items() if master == "dcg_tile"]
        say(f"dcg holds {len(tiles)} tiles")
        chains = Trace(dut, cells, {"dcg_tile": tile}).chains(block_chains)
        for chain in chains:
            say(f"dcg chain {chain['start']} -> {chain['end']}: {chain['flops']} flops through "
                f"{len(chain['blocks'])} tile chains, {chain['inversions']} inversions, "
                f"clock {' '.join(chain['clocks'])}, last flop {chain['last']}")

    # Check each chain's order and end
    for index, chain in enumerate(chains):
        if chain["start"] != f"scan_in[{index}]" or chain["end"] != f"scan_out[{index}]":
            fail(f"the chain from {chain['start']} ends at {chain['end']}")
        if len(chain["clocks"]) != 1:
            fail(f"the chain from {chain['start']} mixes clocks {' and '.join(chain['clocks'])}")
        if re.search(r"(^|[/.])meta\b", chain["last"] or ""):
            fail(f"the chain from {chain['start']} ends on synchronizer stage {chain['last']}")
    say(f"no chain ends on a synchronizer's first stage")

    # Build the bench
    cycles, length, compared = write_bench(out, dut, chains, arguments.seed, arguments.margin)
    say(f"{len(chains)} chains, longest {max(c['flops'] for c in chains)} flops, "
        f"pattern of {length} bits, {cycles} shift cycles")
    sources = (models / "models.f").read_text().split()
    sources += netlists + [str(out / "scan_shift_tb.sv")]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_tb", "-j", str(arguments.jobs), "--threads", "1",
               "-Mdir", str(out / "obj"), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    # Verilate the tile once for its 16 copies. Flat, the top took about 15 minutes to build.
    if arguments.level == "top":
        (out / "hierarchy.vlt").write_text('`verilator_config\nhier_block -module "dcg_tile"\n')
        command += ["--hierarchical", str(out / "hierarchy.vlt")]
    say(f"building with Verilator on {arguments.jobs} jobs")
    started = time.time()
    status = run(command + sources, out / "build.log", arguments.timeout)
    if status != 0:
        fail(f"Verilator failed; see {out / 'build.log'}")
    say(f"built in {time.time() - started:.0f} s")

    # Shift
    started = time.time()
    status = run([str(out / "obj" / "Vscan_shift_tb")], out / "shift.log", arguments.timeout)
    lines = (out / "shift.log").read_text().splitlines()
    if status != 0 or "DONE" not in lines:
        fail(f"the simulation stopped early; see {out / 'shift.log'}")
    say(f"shifted in {time.time() - started:.0f} s")
    for line in lines:
        if line.startswith("BIT "):
            say(line[4:])

    # Judge every chain
    total = 0
    failed = 0
    for index, chain in enumerate(chains):
        found = [line for line in lines if line.startswith(f"CHAIN {index} ")]
        if len(found) != 1:
            fail(f"the bench gave no count for chain {index}")
        counted, wrong = map(int, re.fullmatch(r"CHAIN \d+ compared (\d+) wrong (\d+)", found[0]).groups())
        if counted != length:
            fail(f"the bench compared {counted} bits of chain {index}, expected {length}")
        total += counted
        if wrong:
            failed += 1
            say(f"chain {index}: {wrong} of {counted} bits wrong")
    if total != compared:
        fail(f"the bench compared {total} bits, expected {compared}")
    if failed:
        fail(f"{failed} of {len(chains)} chains shift wrong bits")
    say(f"PASS {len(chains)} chains, {sum(c['flops'] for c in chains)} flops, "
        f"{total} bits compared, in {time.time() - began:.0f} s")


if __name__ == "__main__":
    main()
