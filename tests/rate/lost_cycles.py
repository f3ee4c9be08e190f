#!/usr/bin/env python3
"""Counts the rate probe's LOST lines inside each workload run's measured window."""
import collections
import sys

# stage, cause, column title
COLUMNS = [
    ("output", "merge_empty", "tx_out idle"),
    ("start", "op_slots_full", "op slots full"),
    ("start", "steer_full_other_slices", "steering full of others"),
    ("start", "steer_in_transit", "descriptor in transit"),
    ("start", "nothing_offered", "nothing offered"),
    ("start", "replay_engine", "replay engine"),
    ("start", "window_full", "window full"),
    ("start", "failed_report_wait", "failed report"),
    ("start", "no_tx_credit", "no transmit credit"),
    ("sum", "answer_late:bus_busy", "answer late, bus busy"),
    ("sum", "answer_late:bank_reserved", "answer late, bank reserved"),
    ("bus", "no_request", "bus idle, no request"),
    ("bus", "heads_on_reserved_bank", "bus idle, bank reserved"),
    ("shared", "answers_more_than_one", "shared answers"),
]


def count(path):
    figures = {}
    events = []
    passed = False
    with open(path) as log:
        for line in log:
            if line.startswith("FIGURE "):
                _, name, value = line.split()
                figures[name] = float(value)
            elif line.startswith("LOST "):
                events.append(line.split())
            elif line.strip() == "BENCH PASS":
                passed = True
    if "workload_start_ns" not in figures or "workload_end_ns" not in figures:
        raise SystemExit(f"{path}: no measured window in the log")
    first, last = figures["workload_start_ns"], figures["workload_end_ns"]
    stages = collections.Counter()
    for fields in events:
        if len(fields) != 5:
            raise SystemExit(f"{path}: unreadable line {' '.join(fields)}")
        _, time, stage, _, cause = fields
        if first < float(time) <= last:
            stages[(stage, cause)] += 1
    return figures, stages, passed


def table(paths):
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - run")
    print("     - Mpps")
    for _, _, title in COLUMNS:
        print(f"     - {title}")
    known = {(stage, cause) for stage, cause, _ in COLUMNS}
    for path in paths:
        figures, stages, passed = count(path)
        if not passed or "tx_mpps" not in figures:
            raise SystemExit(f"{path}: the run failed or printed no rate")
        for key in stages:
            if key not in known and key[0] != "sum":
                raise SystemExit(f"{path}: cause {key} has no column")
        print(f"   * - {path.rsplit('/', 1)[-1].replace('.log', '')}")
        print(f"     - {figures['tx_mpps']:.1f}")
        for stage, cause, _ in COLUMNS:
            print(f"     - {stages.get((stage, cause), 0)}")


def require(minimum, paths):
    missed = 0
    for path in paths:
        figures, _, passed = count(path)
        rate = figures.get("tx_mpps")
        if not passed or rate is None or rate < minimum:
            print(f"MISS {path}: {'passed' if passed else 'failed'}, tx_mpps {rate}")
            missed += 1
        else:
            print(f"MET  {path}: tx_mpps {rate:.1f}")
    print(f"rate: {len(paths) - missed} passed, {missed} failed")
    return missed == 0


def main():
    if len(sys.argv) >= 3 and sys.argv[1] == "--table":
        table(sys.argv[2:])
    elif len(sys.argv) >= 4 and sys.argv[1] == "--require":
        sys.exit(0 if require(float(sys.argv[2]), sys.argv[3:]) else 1)
    elif len(sys.argv) >= 2 and not sys.argv[1].startswith("--"):
        for path in sys.argv[1:]:
            figures, stages, passed = count(path)
            print(f"{path}: {'PASS' if passed else 'FAIL'} tx_mpps {figures.get('tx_mpps')}")
            for (stage, cause), number in sorted(stages.items()):
                print(f"  {stage:7s} {cause:40s} {number}")
    else:
        raise SystemExit("usage: lost_cycles.py [--table | --require MPPS] LOG...")


if __name__ == "__main__":
    main()
