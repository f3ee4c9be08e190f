#!/usr/bin/env python3
# Idle standard-cell power against full load, from the testbench's activity on the final netlists
import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from signoff_common import (Failure, SLICE, TOP, WORK, final_layout, liberty_cell_models, macro_models,
                            need, read_netlist, run, run_check)

# The specification's limit on idle standard-cell power, in percent of full load
LIMIT_PCT = 15.0

# Each run and the FIGURE lines that bound its power window
WINDOWS = {"idle": ("idle_start_ns", "idle_end_ns"), "workload": ("workload_start_ns", "workload_end_ns")}

# Share of the design's pins that the activity file must reach
MIN_ANNOTATED_PCT = 95.0

BENCH = ["tb/kindia_rtx_tb.sv"]
THREADS = 4

# Bound into the bench, so that the bench itself stays as it is. It dumps
# SAIF from the window's start and ends the run at the window's end.
WINDOW_MODULE = """`timescale 1ns/1ps
module power_window;
  real start_ns;
  real end_ns;
  string file;
  initial begin
    if ($value$plusargs("power_start_ns=%f", start_ns) && $value$plusargs("power_end_ns=%f", end_ns)
        && $value$plusargs("power_saif=%s", file)) begin
      #(start_ns);
      $dumpfile(file);
      $dumpvars(0, kindia_rtx_tb.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $display("power_window: %0.1f to %0.1f ns", start_ns, end_ns);
      $finish;
    end
  end
endmodule

bind kindia_rtx_tb power_window u_power_window();
"""


def sources_stamp(netlists):
    files = [*netlists, *BENCH, *sorted(Path("tb").glob("*.svh")), *macro_models(), Path(__file__),
             Path(__file__).with_name("signoff_common.py")]
    stamp = {str(path): [path.stat().st_size, int(path.stat().st_mtime)] for path in map(Path, files)}
    stamp["power_window"] = hashlib.sha1(WINDOW_MODULE.encode()).hexdigest()
    return stamp


def build(netlists, work, timeout):
    """Verilator binary of the bench on the gate-level netlists, rebuilt when a source changes."""
    binary = work / "obj" / "Vkindia_rtx_tb"
    stamp_file = work / "build.stamp"
    stamp = sources_stamp(netlists)
    if binary.is_file() and stamp_file.is_file() and json.loads(stamp_file.read_text()) == stamp:
        return binary
    stamp_file.unlink(missing_ok=True)
    work.mkdir(parents=True, exist_ok=True)
    (work / "power_window.sv").write_text(WINDOW_MODULE)

    # Zero-delay Liberty models: the kit's Verilog, with its primitives and
    # flop delays, took about 40 minutes to build and ran at 30 ns a second.
    models = liberty_cell_models(netlists, work / "cells.v")
    sources = [*macro_models(), models, *netlists, *BENCH, work / "power_window.sv"]
    run(["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-j", str(THREADS),
         "--top-module", "kindia_rtx_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-UNOPTFLAT",
         "--Mdir", str(work / "obj"), "-Itb", *map(str, sources)], work / "build.log", timeout)
    stamp_file.write_text(json.dumps(stamp))
    return need(binary)


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) ([-\d.]+)$", text, re.M)}


def simulate(test, binary, work, timeout):
    """Run the test whole for its window and verdict, then again with the window's SAIF."""
    log = run([str(binary), f"+test={test}", "+period_ns=1.25"], work / f"{test}.log", timeout)
    last = [line for line in log.splitlines() if not line.startswith("- ")][-1:]
    if last != ["BENCH PASS"] or "BENCH FAIL" in log:
        raise Failure(f"test={test} does not pass on the netlists (log {work / f'{test}.log'})")
    found = figures(log)
    start_name, end_name = WINDOWS[test]
    if start_name not in found or end_name not in found:
        raise Failure(f"test={test} printed no FIGURE {start_name} and {end_name}")
    start, end = found[start_name], found[end_name]
    if end <= start:
        raise Failure(f"test={test}: empty power window {start} to {end} ns")

    saif = work / f"{test}.saif"
    saif.unlink(missing_ok=True)
    log = run([str(binary), f"+test={test}", "+period_ns=1.25", f"+power_start_ns={start}",
               f"+power_end_ns={end}", f"+power_saif={saif}"], work / f"{test}.saif.log", timeout)
    if "power_window:" not in log:
        raise Failure(f"test={test}: the SAIF run did not reach the window's end (log {work / f'{test}.saif.log'})")

    # Verilator counts the duration from time zero but toggles only from the
    # dump's start, so the window's own length goes in its place.
    text = need(saif).read_text()
    text, count = re.subn(r"\(DURATION \d+\)", f"(DURATION {round((end - start) * 1000)})", text, count=1)
    if count != 1:
        raise Failure(f"{saif}: no DURATION")
    saif.write_text(text)
    return saif, start, end


SAIF_NET = re.compile(r"\((\S+) (\(T0 .*\))\)$")


def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def pin_activity(saif, netlists):
    """Rewrite a SAIF so that every cell pin carries the activity of its net.

    Verilator folds most cell models into their parent, so the SAIF holds
    their nets but not their pins, and the timer reads only pins. We give each
    pin of a cell the record of the net on it, in the scope of the dut and of
    each slice copy.
    """
    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    if TOP not in modules or SLICE not in modules:
        raise Failure(f"the netlists do not hold both {TOP} and {SLICE}")
    scopes = {"kindia_rtx_tb/dut": TOP}
    scopes.update({f"kindia_rtx_tb/dut/{instance}": SLICE
                   for instance, (master, _) in modules[TOP].instances.items() if master == SLICE})

    # Net records by scope, and the pin records of the cells that stayed apart
    records = {scope: {} for scope in scopes}
    cells = {scope: {} for scope in scopes}
    header = []
    stack = []
    for line in need(saif).read_text().splitlines():
        text = line.strip()
        if text.startswith("(INSTANCE "):
            stack.append(text[len("(INSTANCE "):].replace("\\", ""))
        elif text == "(NET":
            stack.append(None)
        elif text == ")":
            if stack:
                stack.pop()
        elif not stack:
            header.append(line)
        else:
            match = SAIF_NET.fullmatch(text)
            if not match:
                raise Failure(f"{saif}: unreadable line: {text}")
            scope = "/".join(name for name in stack if name is not None)
            name = match.group(1).replace("\\", "")
            if scope in records:
                records[scope][name] = match.group(2)
            elif scope.rsplit("/", 1)[0] in cells:
                parent, cell = scope.rsplit("/", 1)
                cells[parent].setdefault(cell, {})[name] = match.group(2)
    if not all(records.values()):
        raise Failure(f"{saif}: no nets under {', '.join(scope for scope, nets in records.items() if not nets)}")

    # Each leaf pin gets its net's record, through assigns too
    partial = saif.with_name(saif.name + ".part")
    pins = missing = 0
    with open(partial, "w") as out:
        out.write("\n".join(header) + "\n")
        out.write(" (INSTANCE kindia_rtx_tb\n  (INSTANCE dut\n")
        for scope, level in sorted(scopes.items()):
            module = modules[level]
            nets = dict(records[scope])
            for left, right in module.assigns:
                if right in nets and left not in nets:
                    nets[left] = nets[right]
            if level == SLICE:
                out.write(f"   (INSTANCE {saif_name(scope.rsplit('/', 1)[1])}\n")
            ports = [port for port in nets if port in module.ports or re.sub(r"\[\d+\]$", "", port) in module.ports]
            if ports:
                out.write("    (NET\n" + "".join(f"     ({saif_name(port)} {nets[port]})\n" for port in ports) + "    )\n")
            for instance, (master, wiring) in module.instances.items():
                if master in modules:
                    continue
                own = cells[scope].get(instance, {})
                known = [(pin, nets[net] if net in nets else own[pin]) for pin, net in wiring.items()
                         if net in nets or pin in own]
                missing += len(wiring) - len(known)
                pins += len(known)
                if known:
                    out.write(f"    (INSTANCE {saif_name(instance)}\n     (NET\n"
                              + "".join(f"      ({saif_name(pin)} {record})\n" for pin, record in known)
                              + "     )\n    )\n")
            if level == SLICE:
                out.write("   )\n")
        out.write("  )\n )\n)\n")
    os.replace(partial, saif)
    print(f"idle_power: {saif}: {pins} cell pins given their net's activity, {missing} pins on nets without a record")


def activity(netlists, tests, work, timeout):
    """SAIF of each test's window, simulated again only when a source has changed."""
    work = Path(work)
    stamp = sources_stamp(netlists)
    results = {}
    for test in tests:
        record = work / f"{test}.window.json"
        if record.is_file():
            saved = json.loads(record.read_text())
            if saved["stamp"] == stamp and Path(saved["saif"]).is_file():
                print(f"idle_power: test={test} activity from {saved['saif']} (sources unchanged)")
                results[test] = (Path(saved["saif"]), saved["start"], saved["end"])
                continue
        binary = build(netlists, work, timeout)
        saif, start, end = simulate(test, binary, work, timeout)
        pin_activity(saif, netlists)
        record.write_text(json.dumps({"stamp": stamp, "saif": str(saif), "start": start, "end": end}))
        results[test] = (saif, start, end)
        print(f"idle_power: test={test} window {start:.1f} to {end:.1f} ns")
    return results


def power(test, saif, netlists, spefs, work, timeout, instances=None, sdc="constraints/kindia_rtx.func.sdc"):
    """Power groups in mW from report_power at TT, and optionally each instance's total."""
    work.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, SLICE_NETLIST=str(netlists[SLICE]), TOP_NETLIST=str(netlists[TOP]),
               TOP_SPEF=str(spefs.get(TOP) or ""), SLICE_SPEF=str(spefs.get(SLICE) or ""), SAIF=str(saif),
               SDC=str(need(sdc)), INSTANCES=str(instances or ""))
    log = run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", "scripts/signoff_power.tcl"],
              work / f"{test}.power.log", timeout, env)
    annotated = re.search(r"^power_annotated: (\d+) of (\d+)$", log, re.M)
    if not annotated or int(annotated.group(2)) == 0:
        raise Failure(f"test={test}: no annotation count (log {work / f'{test}.power.log'})")
    share = 100.0 * int(annotated.group(1)) / int(annotated.group(2))
    if share < MIN_ANNOTATED_PCT:
        raise Failure(f"test={test}: activity reaches {share:.1f}% of the pins, needs {MIN_ANNOTATED_PCT:g}%")
    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        row = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", log, re.M)
        if not row:
            raise Failure(f"test={test}: no {name} row in the power report (log {work / f'{test}.power.log'})")
        groups[name] = float(row.group(4)) * 1000.0
    cells = groups["Total"] - groups["Macro"] - groups["Pad"]
    print(f"idle_power: test={test}: standard cells {cells:.3f} mW (sequential {groups['Sequential']:.3f}, "
          f"combinational {groups['Combinational']:.3f}, clock {groups['Clock']:.3f}), "
          f"macros {groups['Macro']:.3f} mW, pins annotated {share:.1f}%")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--saif", action="append", default=[], metavar="TEST=FILE",
                        help="activity of both windows, in place of the simulations")
    parser.add_argument("--sdc", default="constraints/kindia_rtx.func.sdc")
    parser.add_argument("--stand-in", action="store_true",
                        help="allow a top netlist without layout and SPEF; the verdict is then FAIL")
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--work", default=str(WORK / "power"))
    arguments = parser.parse_args()

    def body():
        netlists = {level: final_layout(level)[0] for level in (SLICE, TOP)}
        spefs = {level: final_layout(level)[1].replace("%CORNER%", "TT") for level in (SLICE, TOP)}
        netlists.update(item.split("=", 1) for item in arguments.netlist)
        spefs.update(item.split("=", 1) for item in arguments.spef)
        if arguments.stand_in:
            spefs = {level: path for level, path in spefs.items() if Path(path).is_file()}
        netlists = {level: need(path) for level, path in netlists.items()}
        spefs = {level: need(path) for level, path in spefs.items()}
        for level in (SLICE, TOP):
            print(f"idle_power: {level} from {netlists[level]}, parasitics {spefs.get(level, 'none (stand-in)')}")

        work = Path(arguments.work)
        given = dict(item.split("=", 1) for item in arguments.saif)
        if given:
            saifs = {test: need(given[test]) if test in given else need(f"no SAIF for test={test}")
                     for test in WINDOWS}
        else:
            saifs = {test: saif for test, (saif, _, _) in
                     activity([netlists[SLICE], netlists[TOP]], WINDOWS, work, arguments.timeout).items()}
        idle = power("idle", saifs["idle"], netlists, spefs, work, arguments.timeout, sdc=arguments.sdc)
        load = power("workload", saifs["workload"], netlists, spefs, work, arguments.timeout,
                     work / "workload_instances.tsv", sdc=arguments.sdc)
        if load <= 0:
            raise Failure(f"full-load standard-cell power is {load:.3f} mW")
        share = 100.0 * idle / load
        summary = (f"idle {idle:.3f} mW is {share:.1f}% of full load {load:.3f} mW (standard cells, TT), "
                   f"limit {LIMIT_PCT:g}%")
        if arguments.stand_in:
            raise Failure(f"stand-in netlists, not a sign-off figure: {summary}")
        if share > LIMIT_PCT:
            raise Failure(summary)
        return summary

    return run_check("idle_power", body)


if __name__ == "__main__":
    sys.exit(main())
