#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

PAUSE_BOUND = 10
PASS_THROUGH = 2
TOOL_LOGS = {"build.log", "compile.log"}

# Throughput figures held to the required rate, each with the key of its row
# in the pending list. A miss whose row is listed is open, and a listed row
# whose figure meets the rate must be removed.
REQUIRED_RATE = 0.99
RATES = {
    "frames_per_cycle": "frames_per_cycle",
    "one_bank_decisions_per_cycle": "one_bank_decisions_per_cycle",
    "token_wakeup_commands_per_cycle": "search_tokens_wakeup",
    "short_turns_commands_per_cycle": "short_turns_commands_per_cycle",
    "alternating_commands_per_cycle": "alternating_commands_per_cycle",
}


def read_figures(log, problems):
    figures = {}
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        if not line.startswith("FIGURE"):
            continue
        fields = line.split()
        value = None
        if len(fields) == 3 and fields[0] == "FIGURE":
            try:
                value = float(fields[2])
            except ValueError:
                pass
        if value is None:
            problems.append(f"{log.name}:{number}: cannot parse '{line.strip()}'")
            continue
        figures.setdefault(fields[1], []).append(value)
    return figures


def read_pending(path, problems):
    keys = set()
    try:
        text = path.read_text()
    except OSError as error:
        problems.append(f"cannot read the pending list {path}: {error.strerror}")
        return keys
    for line in text.splitlines():
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            keys.add(fields[0])
    return keys


def main():
    parser = argparse.ArgumentParser(
        description="checks the pause bound, the pass-through latency and the throughput rates that the bench measured")
    parser.add_argument("folder", nargs="?", type=Path,
                        help="folder of the bench's run logs (default build/signoff/esch/bench)")
    parser.add_argument("--out", type=Path, help="sign-off output folder, whose bench/ holds the run logs")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"),
                        help="pending list whose rows cover a missed rate (default signoff/pending)")
    args = parser.parse_args()

    if args.folder is not None:
        folder = args.folder
    elif args.out is not None:
        folder = args.out / "bench"
    else:
        folder = Path("build/signoff/esch/bench")

    # run logs, or edited copies of them kept as text in a test case
    logs = sorted(p for p in folder.glob("*") if p.suffix in {".log", ".txt"} and p.name not in TOOL_LOGS)
    problems = []
    if not logs:
        problems.append(f"no run logs in {folder}")

    pending = read_pending(args.pending, problems)
    pause = []
    rates = {}
    for log in logs:
        figures = read_figures(log, problems)
        for figure in RATES:
            for value in figures.get(figure, []):
                rates.setdefault(figure, []).append((value, log.name))
        latencies = figures.get("pass_through_cycles", [])
        if not latencies:
            problems.append(f"{log.name}: no pass_through_cycles figure")
        for value in latencies:
            print(f"{log.name}: pass_through_cycles {value:g}")
            if value != PASS_THROUGH:
                problems.append(f"{log.name}: pass-through latency {value:g} cycles, not exactly {PASS_THROUGH}")
        for value in figures.get("pause_bound_cycles", []):
            print(f"{log.name}: pause_bound_cycles {value:g}")
            pause.append(value)
            if value > PAUSE_BOUND or value < 0:
                problems.append(f"{log.name}: pause took {value:g} cycles to stop dequeues, over {PAUSE_BOUND}")
    if logs and not pause:
        problems.append("no run gives the pause_bound_cycles figure")

    missed = []
    for figure, key in RATES.items():
        if figure not in rates:
            if logs:
                problems.append(f"no run gives the {figure} figure")
            continue
        value, name = min(rates[figure])
        print(f"{name}: {figure} {value:.3f}")
        if value < REQUIRED_RATE and key in pending:
            missed.append(f"{name}: {figure} {value:.3f}, below {REQUIRED_RATE}, listed as {key}")
        elif value < REQUIRED_RATE:
            problems.append(f"{name}: {figure} {value:.3f}, below {REQUIRED_RATE}, and no row {key} in {args.pending}")
        elif key in pending:
            problems.append(f"{name}: {figure} {value:.3f} meets {REQUIRED_RATE}, so the row {key} must leave {args.pending}")

    for miss in missed:
        print(f"OPEN {miss}")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1
    print(f"PASS pause bound {max(pause):g} cycles (at most {PAUSE_BOUND}), "
          f"pass-through {PASS_THROUGH} cycles in {len(logs)} runs, "
          f"{len(RATES) - len(missed)} of {len(RATES)} rates met, {len(missed)} pending")
    return 0


if __name__ == "__main__":
    sys.exit(main())
