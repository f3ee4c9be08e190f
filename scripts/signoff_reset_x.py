#!/usr/bin/env python3
# Four-state reset check: no control output unknown once the resets have acted
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from signoff_common import (BUILD, Failure, LEVELS, SLICE, TOP, WORK, cell_models, layout_netlist,
                            macro_models, need, read_netlist, run, run_check)

# Clocks and minimum reset lengths, from Kindia-RTX interface, Resets
CORE_PERIOD_NS = 1.25
RING_PERIOD_NS = 10.0
CORE_RESET_NS = 100.0
RING_RESET_NS = 40.0
IDLE_CORE_CYCLES = 1000

# A reset acts two or three edges of its own clock after the pin falls, so we
# judge outputs from the fifth edge on
SETTLE_EDGES = 5

CONTROL = re.compile(r".*_(valid|ready|credit)$|ring_out_frame$|ring_out_data$")
IDLE_INPUTS = {"tx_out_ready": 1}


def testbench(level, module):
    outputs = [port for port, (direction, _) in module.ports.items()
               if direction == "output" and CONTROL.fullmatch(port)]
    if not outputs:
        raise Failure(f"{level}: no control outputs found")
    lines = ["`timescale 1ns/1ps", "module reset_x_tb;", "  reg core_clk = 0;", "  reg ring_clk = 0;"]
    connections = []
    for port, (direction, width) in module.ports.items():
        declaration = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {declaration}{port};")
        elif port not in ("core_clk", "ring_clk"):
            lines.append(f"  reg {declaration}{port};")
        connections.append(f".{port}({port})")
    lines += ["  integer samples = 0;", "  reg core_judged = 0;", "  reg ring_judged = 0;"]
    lines += [f"  reg seen_{port} = 0;" for port in outputs]
    lines += [f"  {level} dut ({', '.join(connections)});",
              "",
              f"  always #{CORE_PERIOD_NS / 2} core_clk = ~core_clk;",
              f"  always #{RING_PERIOD_NS / 2} ring_clk = ~ring_clk;",
              "",
              "  initial begin"]
    for port, (direction, _) in module.ports.items():
        if direction == "input" and port not in ("core_clk", "ring_clk"):
            lines.append(f"    {port} = {IDLE_INPUTS.get(port, 0)};")
    lines += [f"    #{RING_RESET_NS} ring_rst_n = 1;",
              f"    #{CORE_RESET_NS - RING_RESET_NS} core_rst_n = 1;",
              f"    #{IDLE_CORE_CYCLES * CORE_PERIOD_NS};",
              '    $display("reset_x_tb: done, %0d samples", samples);',
              "    $finish;",
              "  end",
              "",
              f"  initial #{(SETTLE_EDGES - 0.25) * CORE_PERIOD_NS} core_judged = 1;",
              f"  initial #{(SETTLE_EDGES - 0.25) * RING_PERIOD_NS} ring_judged = 1;",
              "",
              "  always @(negedge core_clk) begin",
              "    samples = samples + 1;"]
    for port in outputs:
        judged = "ring_judged" if port.startswith("ring_") else "core_judged"
        lines += [f"    if ({judged} && !seen_{port} && (^{port}) === 1'bx) begin",
                  f"      seen_{port} = 1;",
                  f'      $display("reset_x_tb: unknown {port} = %b at %0.3f ns", {port}, $realtime);',
                  "    end"]
    lines += ["  end",
              "",
              "  // The start must be unknown, or the check proves nothing",
              "  initial begin",
              f"    #{CORE_PERIOD_NS / 4};",
              '    $display("reset_x_tb: unknown at the start: %0d",',
              "      0 + " + " + ".join(f"((^{port}) === 1'bx)" for port in outputs) + ");",
              "  end",
              "endmodule", ""]
    return "\n".join(lines), outputs


def simulate(label, level, netlists, timeout, work):
    modules = read_netlist(netlists[0])
    module = modules.get(level)
    if module is None:
        raise Failure(f"{netlists[0]} has no module {level}")
    work = work / level / f"reset_x_{label}"
    work.mkdir(parents=True, exist_ok=True)
    text, outputs = testbench(level, module)
    (work / "tb.v").write_text(text)
    sources = [work / "tb.v", *netlists, *macro_models(), *cell_models()]
    run(["iverilog", "-g2005", "-o", str(work / "sim.vvp"), "-s", "reset_x_tb", *map(str, sources)],
        work / "compile.log", timeout)
    log = run(["vvp", "-n", str(work / "sim.vvp")], work / "sim.log", timeout)
    done = re.search(r"reset_x_tb: done, (\d+) samples", log)
    if not done or int(done.group(1)) < IDLE_CORE_CYCLES:
        raise Failure(f"{level} {label}: the simulation did not finish (log {work / 'sim.log'})")
    start = re.search(r"reset_x_tb: unknown at the start: (\d+)", log)
    if not start:
        raise Failure(f"{level} {label}: no start state in {work / 'sim.log'}")
    if int(start.group(1)) == 0:
        raise Failure(f"{level} {label}: no control output was unknown at the start, so the run shows nothing")
    unknown = re.findall(r"reset_x_tb: unknown (\S+) = (\S+) at ([\d.]+) ns", log)
    for port, value, time in unknown:
        print(f"reset_x: {level} {label}: {port} is {value} at {time} ns")
    print(f"reset_x: {level} {label} ({', '.join(map(str, netlists))}): {len(outputs)} control outputs "
          f"({' '.join(outputs)}), {start.group(1)} unknown at the start, {len(unknown)} after reset")
    return [f"{level} {label} {port}" for port, _, _ in unknown]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    parser.add_argument("--stages", nargs="+", default=["synth", "final"], choices=["synth", "layout", "final"],
                        help="synth: the synthesized netlists; final: the final layouts; layout: the newest databases")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL:STAGE=FILE")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", default=str(WORK))
    arguments = parser.parse_args()
    given = dict(item.split("=", 1) for item in arguments.netlist)

    def netlist(level, stage):
        if f"{level}:{stage}" in given:
            return need(given[f"{level}:{stage}"])
        if stage == "synth":
            return need(BUILD / level / "synth.v")
        database, path = layout_netlist(level, BUILD / level / "final.odb" if stage == "final" else None)
        print(f"reset_x: {level} {stage} netlist from {database}")
        return path

    def body():
        unknown = []
        for stage in arguments.stages:
            for level in arguments.levels:
                netlists = [netlist(level, stage)] + ([netlist(SLICE, stage)] if level == TOP else [])
                unknown += simulate(stage, level, netlists, arguments.timeout, Path(arguments.work))
        if unknown:
            raise Failure("unknown after reset: " + ", ".join(unknown))
        return f"{' '.join(arguments.levels)} on {' '.join(arguments.stages)} netlists"

    return run_check("reset_x", body)


if __name__ == "__main__":
    sys.exit(main())
