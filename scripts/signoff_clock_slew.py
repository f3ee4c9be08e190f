#!/usr/bin/env python3
# Clock-tree slew against the SDC's clock-path limit, every level, mode and corner
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from signoff_common import Failure, SLICE, TOP, WORK, final_layout, flow_home, need, run, run_check

CORNERS = ["SS", "TT", "FF"]


def sdc_commands(path):
    """Commands of an SDC file with continuations joined and comments dropped."""
    text = re.sub(r"\\\n", " ", need(path).read_text())
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def clock_path_limits(path):
    """(line, limit, clocks or None for every clock) of each set_max_transition -clock_path."""
    limits = []
    for number, line in sdc_commands(path):
        if not re.match(r"set_max_transition\b", line):
            continue
        if "-clock_path" not in line.split():
            print(f"clock_slew: {path}:{number} limits slew but not on clock paths: {line}")
            continue
        words = re.sub(r"[\[\]{}]", " ", line).split()
        values = [word for word in words[1:] if re.fullmatch(r"[\d.]+(e-?\d+)?", word)]
        if len(values) != 1:
            raise Failure(f"{path}:{number}: unreadable limit: {line}")
        clocks = None
        if "get_clocks" in words:
            clocks = [word for word in words[words.index("get_clocks") + 1:] if not word.startswith("-")]
        elif "all_clocks" not in words:
            raise Failure(f"{path}:{number}: the limit names no clocks: {line}")
        limits.append((number, float(values[0]), clocks))
    return limits


def seq_libs(corner, work):
    """The kit's flop Liberty with the clock gate's arc condition dropped (see signoff_flat_timing.sh)."""
    source = flow_home() / "platforms/asap7/lib/NLDM"
    target = work / "lib" / corner
    target.mkdir(parents=True, exist_ok=True)
    libs = []
    for flavour in ("RVT", "LVT", "SLVT"):
        lib = need(source / f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib")
        text, count = re.subn(r'^( *)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", lib.read_text(), flags=re.M)
        if count == 0:
            raise Failure(f"{lib}: no clock gate arc condition to drop")
        (target / lib.name).write_text(text)
        libs.append(str(target / lib.name))
    return libs


def measure(level, sdc, corner, limits, netlists, spefs, timeout, work):
    """Slew at every clock-tree pin of one level, mode and corner: (pins over a limit, worst pin, pins read)."""
    mode = Path(sdc).stem
    log = work / f"{mode}_{corner}.log"
    env = dict(os.environ, LEVEL=level, SDC=str(sdc), CORNER=corner, SEQ_LIBS=" ".join(seq_libs(corner, work)),
               NETLISTS=" ".join([netlists[SLICE]] + ([netlists[TOP]] if level == TOP else [])),
               SPEF=spefs[level].replace("%CORNER%", corner),
               SLICE_SPEF=spefs[SLICE].replace("%CORNER%", corner))
    for path in env["NETLISTS"].split() + [env["SPEF"]] + ([env["SLICE_SPEF"]] if level == TOP else []):
        need(path)
    output = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/signoff_clock_slew.tcl"],
                 log, timeout, env)
    total = re.search(r"^clock_pins: (\d+)$", output, re.M)
    pins = re.findall(r"^clock_pin: (\S+) (sink|tree) (\S+) (\S+)$", output, re.M)
    if not total or int(total.group(1)) != len(pins) or not pins:
        raise Failure(f"{mode} {corner}: no clock pins read (log {log})")
    over = []
    worst = {}
    sinks = (0.0, "")
    tree = (0.0, "")
    for pin, kind, clocks, slew in pins:
        slew = float(slew)
        if kind == "sink":
            sinks = max(sinks, (slew, pin))
        else:
            tree = max(tree, (slew, pin))
        for clock in clocks.split(","):
            worst[clock] = max(worst.get(clock, 0.0), slew)
            for _, limit, limited in limits:
                if (limited is None or clock in limited) and slew > limit:
                    over.append((slew, f"{pin} {slew:.1f} > {limit:g} ({clock})"))
    summary = ", ".join(f"{clock} worst {slew:.1f}" for clock, slew in sorted(worst.items()))
    judged = f"{len(over)} over the limit" if limits else "no limit set"
    print(f"clock_slew: {level} {mode} {corner}: {len(pins)} clock pins, {summary}, {judged}")
    if not sinks[1]:
        raise Failure(f"{mode} {corner}: no register clock pin among the clock pins (log {log})")
    print(f"clock_slew:   worst register or macro clock pin {sinks[1]} {sinks[0]:.1f} ps, "
          + (f"worst pin of a buffer, inverter or gate {tree[1]} {tree[0]:.1f} ps" if tree[1] else "no buffer, inverter or gate"))
    over = [line for _, line in sorted(over, reverse=True)]
    for line in over[:20]:
        print(f"clock_slew:   {line}")
    return [f"{mode} {corner} {line}" for line in over], max(sinks, tree), len(pins)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", nargs="+", default=None, help="default: constraints/*.sdc")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=FILE",
                        help="%%CORNER%% stands for the corner's name")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", default=str(WORK / "clock_slew"))
    arguments = parser.parse_args()

    def body():
        files = [Path(name) for name in arguments.sdc] if arguments.sdc else sorted(Path("constraints").glob("*.sdc"))
        if not files:
            raise Failure("no SDC files")
        limits = {path: clock_path_limits(path) for path in files}

        netlists = {level: final_layout(level)[0] for level in (SLICE, TOP)}
        netlists.update(item.split("=", 1) for item in arguments.netlist)
        spefs = {level: final_layout(level)[1] for level in (SLICE, TOP)}
        spefs.update(item.split("=", 1) for item in arguments.spef)
        levels = sorted({path.name.split(".")[0] for path in files})
        for level in levels:
            if level not in (SLICE, TOP):
                raise Failure(f"{level}: no level of that name")
            print(f"clock_slew: {level} from {netlists[level]}, {spefs[level]}")

        # Every clock-tree pin is read in every mode and corner, whether or not
        # a limit applies, so that the figures stand in the log
        over = []
        worst = (0.0, "")
        read = 0
        for path in files:
            level = path.name.split(".")[0]
            for number, limit, clocks in limits[path]:
                print(f"clock_slew: {path}:{number} limits clock-path slew to {limit:g} ps on "
                      + (" ".join(clocks) if clocks else "every clock"))
            if not limits[path]:
                print(f"clock_slew: {path} sets no clock-path slew limit (set_max_transition -clock_path): figures only")
            for corner in arguments.corners:
                found, pin, count = measure(level, path, corner, limits[path], netlists, spefs,
                                            arguments.timeout, Path(arguments.work))
                over += found
                worst = max(worst, (pin[0], f"{pin[1]} in {path.stem} at {corner}"))
                read += count
        if over:
            raise Failure(f"{len(over)} clock pins over the limit, worst {over[0]}")
        scope = f"{len(files)} modes x {len(arguments.corners)} corners, {read} pin readings, worst {worst[0]:.1f} ps at {worst[1]}"
        if not any(limits.values()):
            return f"no SDC sets a clock-path slew limit, nothing judged; every clock-tree pin read in {scope}"
        return (f"every clock pin within its limit in {' '.join(str(path) for path in files if limits[path])}; "
                f"every clock-tree pin read in {scope}")

    return run_check("clock_slew", body)


if __name__ == "__main__":
    sys.exit(main())
