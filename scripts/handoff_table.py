import argparse
import os
import sys


def read_figures(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"handoff_table: {path} is missing or empty")
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 4 and words[0] == "latency":
                continue
            if len(words) != 3 or words[0] not in ("setup", "hold"):
                sys.exit(f"handoff_table: {path} line {number} is not understood: {line.rstrip()}")
            value = words[2]
            if value != "none":
                try:
                    value = float(value)
                except ValueError:
                    sys.exit(f"handoff_table: {path} line {number} has no slack: {line.rstrip()}")
            figures[(words[0], words[1])] = value
    for check in ("setup", "hold"):
        for group in ("all", "inputs", "outputs"):
            if (check, group) not in figures:
                sys.exit(f"handoff_table: {path} has no {check} slack of {group}")
    return figures


def text(value):
    return "none" if value == "none" else f"{value:.1f}"


def difference(view, netlist, where):
    if (view == "none") != (netlist == "none"):
        sys.exit(f"handoff_table: {where} is timed in one of the view and the netlist only")
    return "" if view == "none" else f"{view - netlist:+.1f}"


def worst(figures, check):
    slacks = [figures[(check, group)] for group in ("inputs", "outputs") if figures[(check, group)] != "none"]
    return min(slacks) if slacks else "none"


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--levels", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--flat", default="", help="levels whose netlist timing reads every level below")
    arguments = parser.parse_args()
    flat = arguments.flat.split()

    summary = []
    ports = []
    for level in arguments.levels.split():
        for corner in arguments.corners.split():
            work = os.path.join(arguments.folder, "work", level)
            netlist = read_figures(os.path.join(work, f"{level}.{'flat' if level in flat else 'routed'}.{corner}.txt"))
            view = read_figures(os.path.join(work, f"{level}.box.{corner}.txt"))
            if set(netlist) != set(view):
                sys.exit(f"handoff_table: {level} at {corner} has other figures in the view than in the netlist")
            row = [level, corner.upper()]
            for check in ("setup", "hold"):
                netlist_worst, view_worst = worst(netlist, check), worst(view, check)
                row += [text(netlist[(check, "all")]), text(netlist_worst), text(view_worst),
                        difference(view_worst, netlist_worst, f"{level} {corner} {check}")]
            summary.append(row)
            for port in sorted({key[1] for key in netlist} - {"all", "inputs", "outputs"}):
                row = [level, corner.upper(), port]
                for check in ("setup", "hold"):
                    row += [text(netlist[(check, port)]), text(view[(check, port)]),
                            difference(view[(check, port)], netlist[(check, port)], f"{level} {corner} {check} {port}")]
                ports.append(row)

    report = [
        "Worst slack (ps): all paths and port paths of the netlist, port paths of the view",
        "",
        table(["Level", "Corner", "Setup all", "Setup ports", "Setup view", "Difference",
               "Hold all", "Hold ports", "Hold view", "Difference"], summary),
        "",
        "Slack of the worst path through each port (ps)",
        "",
        table(["Level", "Corner", "Port", "Setup netlist", "Setup view", "Difference",
               "Hold netlist", "Hold view", "Difference"], ports),
    ]
    path = os.path.join(arguments.folder, "comparison.txt")
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(report) + "\n")
    os.replace(path + ".new", path)
    print("\n".join(report))


if __name__ == "__main__":
    main()
