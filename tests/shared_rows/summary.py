#!/usr/bin/env python3
"""Transmit rate, row sharing, samples and lost cycles of each shared-rows run inside its measured window."""
import collections
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rate"))
import lost_cycles  # noqa: E402

PERIOD_NS = 1.25

# Lines that the bench, the rate probe, this probe or the simulator print
KNOWN = ("FIGURE ", "LOST ", "SAMPLES ", "SAMPLE ", "TX ", "ROWS ", "BENCH PASS", "[", "kindia_rtx_tb: ", "- ",
         "exit ")


class Unmeasured(Exception):
    pass


def measure(path):
    name = os.path.basename(path).removesuffix(".log")
    figures = {}
    hooked = None
    status = None
    transmits = []
    samples = []
    with open(path) as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            fields = line.split()
            try:
                if line.startswith("BENCH FAIL"):
                    raise Unmeasured(line)
                if not line.startswith(KNOWN):
                    raise Unmeasured(f"line {number} unparsed: {line}")
                if line.startswith("FIGURE "):
                    figures[fields[1]] = float(fields[2])
                elif line.startswith("TX "):
                    transmits.append((float(fields[1]), int(fields[2]), int(fields[3])))
                elif line.startswith("SAMPLE "):
                    samples.append((float(fields[1]), int(fields[2]), int(fields[3]), int(fields[4])))
                elif line.startswith("ROWS hooked"):
                    hooked = (fields[4], fields[6])
                elif line.startswith("exit "):
                    status = int(fields[1])
            except (IndexError, ValueError):
                raise Unmeasured(f"line {number} unparsed: {line}")
    if status != 0:
        raise Unmeasured(f"simulation exit status {status}")
    if hooked is None:
        raise Unmeasured("the workload was never changed (no ROWS hooked line)")
    for key in ("workload_start_ns", "workload_end_ns", "tx_mpps"):
        if key not in figures:
            raise Unmeasured(f"no FIGURE {key}")

    # LOST lines and BENCH PASS, as the rate probe counts them
    try:
        _, stages, passed = lost_cycles.count(path)
    except SystemExit as error:
        raise Unmeasured(str(error))
    if not passed:
        raise Unmeasured("no BENCH PASS")

    first, last = figures["workload_start_ns"], figures["workload_end_ns"]
    cycles = round((last - first) / PERIOD_NS)
    if cycles <= 0:
        raise Unmeasured(f"window of {cycles} cycles")
    inside = [(slice_number, dest) for time, slice_number, dest in transmits if first < time <= last]
    if not inside or figures["tx_mpps"] <= 0:
        raise Unmeasured("no transmit descriptor in the window")

    slices_of = collections.defaultdict(set)
    for slice_number, dest in inside:
        slices_of[dest].add(slice_number)
    shared_rows = sum(1 for owners in slices_of.values() if len(owners) > 1)

    def counters_at(time):
        value = (0, 0, 0)
        for when, *counts in samples:
            if when > time:
                break
            value = tuple(counts)
        return value

    start, end = counters_at(first), counters_at(last)
    accepted, rate_drops, full_drops = ((b - a) % 65536 for a, b in zip(start, end))

    return {
        "run": name,
        "rows": hooked[0],
        "samples": hooked[1],
        "tx_mpps": figures["tx_mpps"],
        "counted_mpps": len(inside) * 1000.0 / (cycles * PERIOD_NS),
        "cycles": cycles,
        "destinations": len(slices_of),
        "shared_rows": shared_rows,
        "shared_answers": stages.get(("shared", "answers_more_than_one"), 0),
        "accepted_per_4": 4.0 * accepted / cycles,
        "rate_drops": rate_drops,
        "full_drops": full_drops,
        "stages": stages,
    }


def table(results, out):
    columns = [("destinations", "rows used"), ("shared_rows", "rows of two slices")]
    print(".. list-table::", file=out)
    print("   :header-rows: 1", file=out)
    print(file=out)
    titles = ["run", "Mpps", "window cycles"] + [title for _, title in columns] + \
             ["samples per 4 cycles", "full drops"] + [title for _, _, title in lost_cycles.COLUMNS]
    print(f"   * - {titles[0]}", file=out)
    for title in titles[1:]:
        print(f"     - {title}", file=out)
    for result in results:
        cells = [result["run"], f"{result['tx_mpps']:.1f}", str(result["cycles"])]
        cells += [str(result[key]) for key, _ in columns]
        cells += [f"{result['accepted_per_4']:.2f}", str(result["full_drops"])]
        cells += [str(result["stages"].get((stage, cause), 0)) for stage, cause, _ in lost_cycles.COLUMNS]
        print(f"   * - {cells[0]}", file=out)
        for cell in cells[1:]:
            print(f"     - {cell}", file=out)


def main():
    arguments = sys.argv[1:]
    out_path = None
    if len(arguments) >= 2 and arguments[0] == "--table":
        out_path = arguments[1]
        arguments = arguments[2:]
    if not arguments:
        raise SystemExit("usage: summary.py [--table FILE] LOG...")

    results = []
    failed = 0
    for path in arguments:
        try:
            result = measure(path)
        except (Unmeasured, OSError) as error:
            print(f"UNMEASURED {path}: {error}")
            failed += 1
            continue
        # Rows shared between slices mean the run is not the case that it names
        if result["rows"] == "own" and (result["shared_rows"] or result["shared_answers"]):
            print(f"UNMEASURED {path}: own rows, but {result['shared_rows']} rows of two slices and "
                  f"{result['shared_answers']} shared answers in the window")
            failed += 1
            continue
        if abs(result["counted_mpps"] - result["tx_mpps"]) > 0.2:
            print(f"UNMEASURED {path}: bench reads {result['tx_mpps']:.1f} Mpps, transmits counted give "
                  f"{result['counted_mpps']:.1f}")
            failed += 1
            continue
        results.append(result)
        stages = result["stages"]
        print(f"FIGURE {result['run']} tx_mpps {result['tx_mpps']:.1f} rows {result['rows']} samples {result['samples']}"
              f" window {result['cycles']} rows_used {result['destinations']} rows_of_two_slices {result['shared_rows']}"
              f" shared_answers {result['shared_answers']} samples_per_4_cycles {result['accepted_per_4']:.2f}"
              f" full_drops {result['full_drops']} tx_out_idle {stages.get(('output', 'merge_empty'), 0)}"
              f" bus_idle_reserved {stages.get(('bus', 'heads_on_reserved_bank'), 0)}"
              f" bus_idle_no_request {stages.get(('bus', 'no_request'), 0)}")
        known = {(stage, cause) for stage, cause, _ in lost_cycles.COLUMNS}
        for (stage, cause), number in sorted(stages.items()):
            if (stage, cause) not in known and stage != "sum":
                print(f"  {result['run']}: also {number} x {stage} {cause}")

    if out_path:
        with open(out_path, "w") as out:
            table(results, out)
    print(f"shared_rows: {len(results)} measured, {failed} not measured")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
