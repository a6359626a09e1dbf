import argparse
import json
import os
import re
import statistics
import sys

LIMIT_CYCLES = 30000
PARTITIONS = 8


def bench_files(design, models):
    with open(design) as source:
        description = json.load(source)
    return models + description["files"] + description["bench"]["files"]


def read(path):
    if not os.path.exists(path):
        return None
    with open(path, errors="replace") as source:
        return source.read()


def model_figures(text):
    figures = {"slots": None, "busiest": None, "stuck": None}
    if text is None:
        return figures
    match = re.search(r"^rekey engine slots: ([\d ]+)$", text, re.M)
    if match:
        figures["slots"] = [int(value) for value in match.group(1).split()]
    match = re.search(r"^rekey busiest partition: (\d+), (\d+) slots$", text, re.M)
    if match:
        figures["busiest"] = (int(match.group(1)), int(match.group(2)))
    match = re.search(r"^rekey stuck: (.*)$", text, re.M)
    if match:
        figures["stuck"] = match.group(1)
    return figures


def bench_figures(text):
    figures = {"verdict": None, "cycles": None, "status": None, "walks": {}, "errors": []}
    if text is None:
        return figures
    lines = text.splitlines()
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if verdicts:
        figures["verdict"] = verdicts[-1]
    match = re.search(r"^FIGURE rekey_cycles (\d+)$", text, re.M)
    if match:
        figures["cycles"] = int(match.group(1))
    match = re.search(r"^exit status (\d+)$", text, re.M)
    if match:
        figures["status"] = int(match.group(1))
    for match in re.finditer(r"^walks done ([01]{8}) at request \d+, (\d+) cycles into the rekey$", text, re.M):
        bits, cycles = match.group(1), int(match.group(2))
        for partition in range(PARTITIONS):
            if bits[PARTITIONS - 1 - partition] == "1":
                figures["walks"].setdefault(partition, cycles)
    figures["errors"] = [line for line in lines if line.startswith(("ERROR", "%Error", "watchdog"))][:2]
    return figures


def summary(folder, seeds):
    rows = []
    for seed in seeds:
        model = model_figures(read(os.path.join(folder, seed, "gen.log")))
        bench = bench_figures(read(os.path.join(folder, seed, "workload.log")))
        problems = []
        if model["busiest"] is None:
            problems.append("no model figure")
        if bench["status"] is None:
            problems.append("no run")
        elif bench["status"] == 124:
            problems.append("time-out")
        elif bench["status"] != 0:
            problems.append("exit %d" % bench["status"])
        if bench["verdict"] != "BENCH PASS":
            problems.append("no BENCH PASS")
        if bench["cycles"] is None:
            problems.append("no rekey figure")
        rows.append((seed, model, bench, problems))

    print("%-6s %-5s %8s %6s %5s %10s  %s" % ("seed", "bench", "cycles", "slots", "part", "per slot", "notes"))
    ratios = []
    pairs = []
    for seed, model, bench, problems in rows:
        slots = model["busiest"][1] if model["busiest"] else None
        ratio = bench["cycles"] / slots if bench["cycles"] and slots else None
        if ratio is not None and not problems:
            ratios.append(ratio)
        if model["slots"]:
            for partition, cycles in bench["walks"].items():
                pairs.append((model["slots"][partition], cycles))
        notes = list(problems)
        if model["stuck"]:
            notes.append("model: " + model["stuck"])
        if bench["cycles"] is not None and bench["cycles"] > LIMIT_CYCLES:
            notes.append("over %d" % LIMIT_CYCLES)
        notes += bench["errors"]
        print("%-6s %-5s %8s %6s %5s %10s  %s" % (
            seed, "pass" if not problems else "FAIL",
            bench["cycles"] if bench["cycles"] is not None else "-",
            slots if slots is not None else "-",
            model["busiest"][0] if model["busiest"] else "-",
            "%.3f" % ratio if ratio is not None else "-",
            "; ".join(notes)))

    cycles = [bench["cycles"] for _, _, bench, problems in rows if not problems]
    failed = sum(1 for _, _, _, problems in rows if problems)
    over = sum(1 for value in cycles if value > LIMIT_CYCLES)
    print()
    if pairs:
        ratio = sum(s * c for s, c in pairs) / sum(s * s for s, _ in pairs)
        print("walk done against model slots, %d partitions: %.3f cycles per slot (least squares), "
              "%.3f to %.3f" % (len(pairs), ratio, min(c / s for s, c in pairs), max(c / s for s, c in pairs)))
    if ratios:
        print("rekey cycles per slot of the busiest partition: mean %.3f, min %.3f, max %.3f"
              % (statistics.mean(ratios), min(ratios), max(ratios)))
    print("rekey spread: %d sets, slowest %s, mean %s, %d over %d cycles, %d failed or not finished: %s" % (
        len(rows), max(cycles) if cycles else "-", "%.0f" % statistics.mean(cycles) if cycles else "-",
        over, LIMIT_CYCLES, failed, "PASS" if rows and not over and not failed else "FAIL"))
    return 0 if rows and not over and not failed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("files")
    files.add_argument("design")
    files.add_argument("models", nargs="*")
    table = commands.add_parser("summary")
    table.add_argument("folder")
    table.add_argument("seeds", nargs="+")
    arguments = parser.parse_args()

    if arguments.command == "files":
        print("\n".join(bench_files(arguments.design, arguments.models)))
        return 0
    return summary(arguments.folder, arguments.seeds)


if __name__ == "__main__":
    sys.exit(main())
