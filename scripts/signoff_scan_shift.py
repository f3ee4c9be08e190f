#!/usr/bin/env python3
# Scan shift through every chain of each level's layout netlist
import argparse
import random
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from signoff_common import (BUILD, Failure, LEVELS, SLICE, TOP, WORK, layout_netlist, liberty_cell_models,
                            macro_models, need, read_netlist, run, run_check)

PERIOD_NS = 10


def read_chain_list(path):
    """Chains of one level: own chains with their flops, and chains through blocks."""
    chains = {}
    current = None
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 14 and words[2] == "clock":
            fields = dict(zip(words[2::2], words[3::2]))
            current = {"kind": "own", "in": fields["in"], "out": fields["out"], "clock": fields["clock"],
                       "length": int(fields["flops"]), "inversions": int(fields["inversions"]),
                       "parity": int(fields["parity"]), "flops": []}
            if current["parity"] != current["inversions"] % 2 or current["inversions"] < current["length"]:
                raise Failure(f"{path}:{number}: inversions, parity and flop count disagree")
        elif words[0] == "chain" and len(words) in (11, 13) and words[2] == "block":
            current = {"kind": "block", "instance": words[3], "master": words[4],
                       "block_chain": int(words[6]), "in": words[8], "out": words[10]}
            if len(words) == 13:
                if words[11] != "inversions":
                    raise Failure(f"{path}:{number}: unreadable line: {line.strip()}")
                current["inversions"] = int(words[12])
        elif words[0] == "flop" and len(words) == 2 and current and current["kind"] == "own":
            current["flops"].append(words[1].replace("\\", ""))
            continue
        else:
            raise Failure(f"{path}:{number}: unreadable line: {line.strip()}")
        if current["in"] in chains:
            raise Failure(f"{path}:{number}: second chain from {current['in']}")
        chains[current["in"]] = current
    for chain in chains.values():
        if chain["kind"] == "own" and len(chain["flops"]) != chain["length"]:
            raise Failure(f"{path}: chain from {chain['in']} lists {len(chain['flops'])} flops, "
                          f"its header says {chain['length']}")
    if not chains:
        raise Failure(f"{path}: no chains")
    return chains


class Tracer:
    """Follows scan nets through buffers and inverters to the next chain element."""

    def __init__(self, module):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right
        self.loads = {}
        for instance, (master, pins) in module.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.net(net), []).append((instance, master, pin))
        self.outputs = {}
        for port, (direction, width) in module.ports.items():
            if direction != "output":
                continue
            names = [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
            for name in names:
                self.outputs.setdefault(self.net(name), []).append(name)

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def next_stop(self, start):
        stops = []
        pending = [(self.net(start), 0)]
        visited = set()
        while pending:
            net, inversions = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for port in self.outputs.get(net, []):
                stops.append(("port", port, inversions))
            for instance, master, pin in self.loads.get(net, []):
                if master.startswith("SDFH") and pin == "SI":
                    stops.append(("flop", instance, inversions))
                elif master == SLICE and pin.startswith("scan_in"):
                    stops.append(("block", f"{instance}/{pin}", inversions))
                elif master.startswith(("BUF", "HB")) and pin == "A":
                    pending.append((self.net(self.module.instances[instance][1]["Y"]), inversions))
                elif master.startswith("INV") and pin == "A":
                    pending.append((self.net(self.module.instances[instance][1]["Y"]), inversions + 1))
        scan_stops = [stop for stop in stops if stop[0] != "port" or stop[1].startswith("scan_out")]
        if len(scan_stops) != 1:
            found = ", ".join(f"{kind} {name}" for kind, name, _ in scan_stops) or "nothing"
            raise Failure(f"scan net {start} reaches {found}")
        return scan_stops[0]

    def trace(self, scan_in):
        """Flops from a scan_in port to the next port or block pin, and the inversions on the way."""
        flops = []
        inversions = 0
        kind, name, extra = self.next_stop(scan_in)
        while kind == "flop":
            inversions += extra + 1
            flops.append(name)
            if len(flops) > 100000:
                raise Failure(f"chain from {scan_in} loops")
            kind, name, extra = self.next_stop(self.module.instances[name][1]["QN"])
        return flops, kind, name, inversions + extra


def port_bits(module, port):
    direction, width = module.ports.get(port, (None, 0))
    return [f"{port}[{bit}]" for bit in range(width)]


def check_structure(level, module, chains, slice_chains):
    """Chain list against the netlist; returns {scan_in: (scan_out, length, parity)}."""
    tracer = Tracer(module)
    inputs = port_bits(module, "scan_in")
    outputs = port_bits(module, "scan_out")
    if not inputs or len(inputs) != len(outputs):
        raise Failure(f"{level}: netlist has {len(inputs)} scan_in and {len(outputs)} scan_out bits")
    for port in inputs:
        if port not in chains:
            raise Failure(f"{level}: no chain in the list starts at {port}")
    for port in chains:
        if port not in inputs:
            raise Failure(f"{level}: listed chain from {port}, which the netlist lacks")

    expected = {}
    traced_flops = 0
    for port, chain in chains.items():
        flops, kind, name, inversions = tracer.trace(port)
        traced_flops += len(flops)
        if chain["kind"] == "own":
            if (kind, name) != ("port", chain["out"]):
                raise Failure(f"{level}: chain from {port} ends at {kind} {name}, listed to end at {chain['out']}")
            if flops != chain["flops"]:
                mismatch = next((i for i, (a, b) in enumerate(zip(flops, chain["flops"])) if a != b),
                                min(len(flops), len(chain["flops"])))
                raise Failure(f"{level}: chain from {port} has {len(flops)} flops, listed {chain['length']}; "
                              f"first difference at position {mismatch}")
            if inversions != chain["inversions"]:
                raise Failure(f"{level}: chain from {port} inverts {inversions} times, listed {chain['inversions']}")
            expected[port] = (chain["out"], len(flops), inversions % 2)
        else:
            pin = f"{chain['instance']}/scan_in[{chain['block_chain']}]"
            if flops or (kind, name) != ("block", pin):
                raise Failure(f"{level}: {port} reaches {kind} {name} after {len(flops)} flops, listed to reach {pin}")
            instance = module.instances.get(chain["instance"])
            if not instance or instance[0] != chain["master"]:
                raise Failure(f"{level}: no instance {chain['instance']} of {chain['master']}")
            out_net = instance[1].get(f"scan_out[{chain['block_chain']}]")
            if not out_net:
                raise Failure(f"{level}: {chain['instance']}/scan_out[{chain['block_chain']}] is unconnected")
            kind, name, outside = tracer.next_stop(out_net)
            if (kind, name) != ("port", chain["out"]):
                raise Failure(f"{level}: {chain['instance']}/scan_out[{chain['block_chain']}] reaches {kind} {name}")
            if "inversions" in chain and inversions + outside != chain["inversions"]:
                raise Failure(f"{level}: {port} to {chain['out']} inverts {inversions + outside} times outside "
                              f"{chain['instance']}, listed {chain['inversions']}")
            inner = slice_chains.get(f"scan_in[{chain['block_chain']}]")
            if not inner or inner["kind"] != "own":
                raise Failure(f"{level}: {chain['master']} has no chain {chain['block_chain']}")
            expected[port] = (chain["out"], inner["length"], (inner["parity"] + inversions + outside) % 2)

    flops = sum(1 for master, _ in module.instances.values() if master.startswith("SDF"))
    if traced_flops != flops:
        raise Failure(f"{level}: {traced_flops} of {flops} scan flops are on a chain")
    return expected


def patterns(expected, seed):
    """A walking one, a walking zero, then random bits longer than the chain, for each chain."""
    generator = random.Random(seed)
    walk = [0] * 4 + [1] + [0] * 4 + [1] * 4 + [0] + [1] * 4
    return {port: walk + [generator.randint(0, 1) for _ in range(length + 32)]
            for port, (_, length, _) in expected.items()}


def testbench(level, module, cycles, vectors, results):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", "  reg core_clk = 0;", "  reg ring_clk = 0;"]
    connections = []
    for port, (direction, width) in module.ports.items():
        declaration = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {declaration}{port};")
        elif port not in ("core_clk", "ring_clk"):
            lines.append(f"  reg {declaration}{port};")
        connections.append(f".{port}({port})")
    width = module.ports["scan_in"][1]
    held = {"scan_en": 1, "scan_mode": 1, "core_rst_n": 1, "ring_rst_n": 1}
    lines += [f"  reg [{width - 1}:0] vectors [0:{cycles - 1}];",
              "  integer cycle, file;",
              f"  {level} dut ({', '.join(connections)});",
              "",
              f"  always #{PERIOD_NS / 2} core_clk = ~core_clk;",
              f"  always #{PERIOD_NS / 2} ring_clk = ~ring_clk;",
              "",
              "  initial begin",
              f'    $readmemb("{vectors}", vectors);',
              f'    file = $fopen("{results}", "w");']
    for port, (direction, _) in module.ports.items():
        if direction == "input" and port not in ("core_clk", "ring_clk", "scan_in"):
            lines.append(f"    {port} = {held.get(port, 0)};")
    lines += ["    for (cycle = 0; cycle < " + str(cycles) + "; cycle = cycle + 1) begin",
              "      scan_in = vectors[cycle];",
              "      @(posedge core_clk);",
              "      @(negedge core_clk);",
              '      $fdisplay(file, "%b", scan_out);',
              "    end",
              "    $fclose(file);",
              '    $display("scan_shift_tb: done");',
              "    $finish;",
              "  end",
              "endmodule", ""]
    return "\n".join(lines)


def simulate(level, module, netlists, expected, seed, timeout, work, threads):
    work = work / level / "scan_shift"
    work.mkdir(parents=True, exist_ok=True)
    inputs = patterns(expected, seed)
    cycles = max(length + len(inputs[port]) for port, (_, length, _) in expected.items())
    print(f"scan_shift: {level}: {cycles} shift cycles")
    width = module.ports["scan_in"][1]
    vector_rows = []
    for cycle in range(cycles):
        bits = ["0"] * width
        for port, pattern in inputs.items():
            if cycle < len(pattern):
                bits[width - 1 - int(port[8:-1])] = str(pattern[cycle])
        vector_rows.append("".join(bits))
    (work / "vectors.txt").write_text("\n".join(vector_rows) + "\n")
    results = work / "scan_out.txt"
    results.unlink(missing_ok=True)
    (work / "tb.v").write_text(testbench(level, module, cycles, work / "vectors.txt", results))

    # Verilator on zero-delay Liberty models. Icarus on the kit's models took
    # about a minute for 200 shift cycles of the top, where every flop toggles.
    models = liberty_cell_models(netlists, work / "cells.v")
    sources = [work / "tb.v", *netlists, *macro_models(), models]
    run(["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "--x-assign", "unique", "--x-initial", "unique",
         "--Mdir", str(work / "obj"), "-o", "sim", *map(str, sources)], work / "build.log", timeout)
    log = run([str(work / "obj" / "sim"), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"],
              work / "sim.log", timeout)
    if "scan_shift_tb: done" not in log:
        raise Failure(f"{level}: the shift simulation did not finish (log {work / 'sim.log'})")
    rows = need(results).read_text().split()
    if len(rows) != cycles or any(len(row) != width for row in rows):
        raise Failure(f"{level}: {len(rows)} result rows of {cycles}")

    # Bit t of the pattern must come out after edge t + length - 1, inverted by the parity
    for port, (scan_out, length, parity) in sorted(expected.items()):
        pattern = inputs[port]
        column = width - 1 - int(scan_out[9:-1])
        for index, bit in enumerate(pattern):
            seen = rows[index + length - 1][column]
            if seen != str(bit ^ parity):
                raise Failure(f"{level}: {port} to {scan_out}, pattern bit {index} came out as {seen} after "
                              f"{length} edges, expected {bit ^ parity}")
        print(f"scan_shift: {level} {port} to {scan_out}: {len(pattern)} bits through {length} flops, "
              f"{'inverted' if parity else 'not inverted'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="a netlist in place of the one written from the level's database")
    parser.add_argument("--chains", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4, help="for each Verilator build")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", default=str(WORK), help="folder for the simulations")
    arguments = parser.parse_args()
    netlist_files = dict(item.split("=", 1) for item in arguments.netlist)
    chain_files = dict(item.split("=", 1) for item in arguments.chains)

    def body():
        sources = {}
        for level in sorted(set(arguments.levels) | ({SLICE} if TOP in arguments.levels else set())):
            if level in netlist_files:
                sources[level] = Path(need(netlist_files[level]))
            else:
                database, sources[level] = layout_netlist(level)
                print(f"scan_shift: {level} netlist from {database}")
        chains = {level: read_chain_list(chain_files.get(level, BUILD / level / "scan_chains.txt"))
                  for level in sources}
        modules = {level: read_netlist(path) for level, path in sources.items()}
        simulations = []
        for level in arguments.levels:
            module = modules[level].get(level)
            if module is None:
                raise Failure(f"{sources[level]} has no module {level}")
            expected = check_structure(level, module, chains[level], chains.get(SLICE, {}))
            netlists = [sources[level]] + ([sources[SLICE]] if level == TOP else [])
            simulations.append((level, module, netlists, expected, arguments.seed, arguments.timeout,
                                Path(arguments.work), arguments.threads))

        for simulation in simulations:
            start = time.time()
            simulate(*simulation)
            print(f"scan_shift: {simulation[0]} built and simulated in {time.time() - start:.0f} s")
        return f"{sum(len(c) for level, c in chains.items() if level in arguments.levels)} chains on " \
               + ", ".join(f"{level} ({sources[level]})" for level in arguments.levels)

    return run_check("scan_shift", body)


if __name__ == "__main__":
    sys.exit(main())
