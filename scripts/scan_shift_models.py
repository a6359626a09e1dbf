#!/usr/bin/env python3
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(text):
    # Only the groups and attributes that carry logic are kept. Tables are skipped line by line,
    # which holds because no table line of the kit opens a group.
    cells = {}
    stack = []
    cell = None
    group_re = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attribute_re = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$')
    for line in text.splitlines():
        match = group_re.match(line)
        if match:
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell":
                cell = {"name": name, "pins": [], "functions": {}, "directions": {},
                        "ff": None, "latch": None, "gating": None, "gate_pins": {}}
                cells[name] = cell
            elif cell is not None and kind in ("ff", "latch"):
                cell[kind] = {"states": [part.strip() for part in name.split(",")]}
            elif cell is not None and kind == "pin" and len(stack) == 3:
                cell["pins"].append(name)
            for _ in range(line.count("}")):
                stack.pop()
            continue
        # the statetable of a clock gate closes on its last table line
        if "}" in line:
            for _ in range(line.count("}")):
                kind, name = stack.pop()
                if kind == "cell":
                    cell = None
            continue
        if cell is None:
            continue
        match = attribute_re.match(line)
        if not match:
            continue
        key, value = match.group(1), match.group(2).strip('"')
        depth = len(stack)
        if depth == 2 and key == "clock_gating_integrated_cell":
            cell["gating"] = value
        elif depth == 3 and stack[-1][0] == "pin":
            pin = stack[-1][1]
            if key == "direction":
                cell["directions"][pin] = value
            elif key in ("function", "state_function"):
                cell["functions"][pin] = value
            elif key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                cell["gate_pins"][key] = pin
        elif depth == 3 and stack[-1][0] in ("ff", "latch"):
            cell[stack[-1][0]][key] = value
    return cells


def expression(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "1'b1", text)
    text = re.sub(r"\b0\b", "1'b0", text)
    return text


def module(cell):
    name = cell["name"]
    pins = [pin for pin in cell["pins"] if cell["directions"].get(pin) in ("input", "output")]
    lines = [f"module {name} ({', '.join(pins)});"]
    for pin in pins:
        lines.append(f"  {cell['directions'][pin]} {pin};")
    sequential = cell["ff"] or cell["latch"]
    if sequential:
        for state in sequential["states"]:
            lines.append(f"  reg {state};")

    # flip-flop
    # Outputs settle 1 ps after the edge, so a zero-delay clock tree of any depth cannot race the data.
    if cell["ff"]:
        ff = cell["ff"]
        state, inverse = ff["states"]
        lines.append(f"  wire clocked = {expression(ff['clocked_on'])};")
        events = ["posedge clocked"]
        if "clear" in ff:
            lines.append(f"  wire clear = {expression(ff['clear'])};")
            events.append("posedge clear")
        if "preset" in ff:
            lines.append(f"  wire preset = {expression(ff['preset'])};")
            events.append("posedge preset")
        lines.append(f"  always @({' or '.join(events)})")
        branches = []
        if "clear" in ff:
            branches.append(("clear", "1'b0"))
        if "preset" in ff:
            branches.append(("preset", "1'b1"))
        prefix = "    "
        for condition, value in branches:
            lines.append(f"{prefix}if ({condition}) {state} <= #0.001 {value};")
            prefix = "    else "
        lines.append(f"{prefix}{state} <= #0.001 {expression(ff['next_state'])};")
        lines.append(f"  always @* {inverse} = ~{state};")

    # latch
    if cell["latch"]:
        latch = cell["latch"]
        state, inverse = latch["states"]
        lines.append(f"  always @* if ({expression(latch['enable'])}) {state} = {expression(latch['data_in'])};")
        lines.append(f"  always @* {inverse} = ~{state};")

    # integrated clock gate
    if cell["gating"]:
        if cell["gating"] not in ("latch_posedge_precontrol", "latch_posedge"):
            raise SystemExit(f"{name}: clock gate style {cell['gating']} is not modelled")
        clock = cell["gate_pins"]["clock_gate_clock_pin"]
        enable = cell["gate_pins"]["clock_gate_enable_pin"]
        test = cell["gate_pins"].get("clock_gate_test_pin")
        data = f"{enable} | {test}" if test else enable
        lines.append("  reg IQ;")
        lines.append(f"  always @* if (!{clock}) IQ = {data};")

    for pin in pins:
        if cell["directions"][pin] == "output":
            if pin not in cell["functions"]:
                raise SystemExit(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(cell['functions'][pin])};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: scan_shift_models.py LIBERTY_LIST LEF_LIST OUTPUT")
    with open(sys.argv[1]) as handle:
        libraries = [line.strip() for line in handle if line.strip() and "fakeram" not in line]
    with open(sys.argv[2]) as handle:
        lefs = [line.strip() for line in handle if line.strip() and "fakeram" not in line]
    modules = []
    modelled = set()
    for library in libraries:
        for cell in liberty_cells(read_text(library)).values():
            modules.append(module(cell))
            modelled.add(cell["name"])

    # taps, fillers and decaps have no timing view
    for lef in lefs:
        for name in re.findall(r"^MACRO\s+(\S+)", read_text(lef), re.M):
            if name not in modelled:
                modules.append(f"module {name} ();\nendmodule")
                modelled.add(name)
    with open(sys.argv[3], "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n\n".join(modules) + "\n")
    print(f"{len(modules)} cell models from {len(libraries)} libraries and {len(lefs)} LEF files")


if __name__ == "__main__":
    main()
