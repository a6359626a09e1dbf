#!/usr/bin/env python3
import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
PERIOD = 10

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.X)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            yield "name", value[1:]
        else:
            yield kind, value


def read_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        stream = list(tokens(text))
        position = 0
        while position < len(stream):
            kind, value = stream[position]
            if kind == "name" and value == "module":
                module, position = parse_module(stream, position + 1)
                modules[module.name] = module
            else:
                position += 1
    return modules


def parse_expression(stream, position, module):
    # returns the bits of one port expression, most significant first
    kind, value = stream[position]
    if value == "{":
        bits = []
        position += 1
        while stream[position][1] != "}":
            if stream[position][1] == ",":
                position += 1
                continue
            part, position = parse_expression(stream, position, module)
            bits.extend(part)
        return bits, position + 1
    if kind == "number":
        match = re.match(r"(\d*)'[sS]?([bBhHdD])(.*)", value)
        if not match:
            return [f"const:{value}"], position + 1
        width = int(match.group(1) or 32)
        base = {"b": 2, "h": 16, "d": 10}[match.group(2).lower()]
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ]", digits):
            return ["const:x"] * width, position + 1
        number = int(digits, base)
        return [f"const:{(number >> index) & 1}" for index in range(width - 1, -1, -1)], position + 1
    name = value
    position += 1
    if position < len(stream) and stream[position][1] == "[":
        first = int(stream[position + 1][1])
        if stream[position + 2][1] == ":":
            second = int(stream[position + 3][1])
            step = -1 if first >= second else 1
            return [f"{name}[{index}]" for index in range(first, second + step, step)], position + 5
        return [f"{name}[{first}]"], position + 3
    return module.bits(name), position


def parse_module(stream, position):
    module = Module(stream[position][1])
    position += 1
    while stream[position][1] != ";":
        if stream[position][0] == "name":
            module.ports.append(stream[position][1])
        position += 1
    position += 1
    while True:
        kind, value = stream[position]
        if value == "endmodule":
            return module, position + 1
        if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            position += 1
            span = None
            if stream[position][1] == "[":
                span = (int(stream[position + 1][1]), int(stream[position + 3][1]))
                position += 5
            while stream[position][1] != ";":
                if stream[position][0] == "name":
                    name = stream[position][1]
                    if span:
                        module.ranges[name] = span
                    if value in ("input", "output", "inout"):
                        module.directions[name] = value
                position += 1
            position += 1
            continue
        if value == "assign":
            left, position = parse_expression(stream, position + 1, module)
            expect(stream, position, "=", module)
            right, position = parse_expression(stream, position + 1, module)
            expect(stream, position, ";", module)
            module.aliases.extend(zip(left, right))
            position += 1
            continue
        if kind == "name":
            master = value
            position += 1
            if stream[position][1] == "#":
                depth = 0
                position += 1
                while True:
                    if stream[position][1] == "(":
                        depth += 1
                    elif stream[position][1] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    position += 1
                position += 1
            name = stream[position][1]
            position += 2
            pins = {}
            while stream[position][1] != ")":
                if stream[position][1] == ",":
                    position += 1
                    continue
                if stream[position][1] != ".":
                    raise SystemExit(f"{module.name}/{name}: connections by order are not read")
                pin = stream[position + 1][1]
                position += 3
                if stream[position][1] == ")":
                    pins[pin] = []
                else:
                    pins[pin], position = parse_expression(stream, position, module)
                position += 1
            expect(stream, position + 1, ";", module)
            module.instances.append((master, name, pins))
            position += 2
            continue
        raise SystemExit(f"{module.name}: unread text at '{value}'")


def expect(stream, position, symbol, module):
    if stream[position][1] != symbol:
        raise SystemExit(f"{module.name}: '{symbol}' expected before '{stream[position][1]}'")


def cell_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.S | re.M):
            outputs[name] = set(re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^]]*\]\s*)?(\w+)", body, re.M))
    return outputs


class Trace:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.arcs = {}

    def module_outputs(self, master):
        if master in self.modules:
            module = self.modules[master]
            return {port for port, direction in module.directions.items() if direction == "output"}
        return self.outputs.get(master)

    def chains(self, name):
        if name in self.arcs:
            return self.arcs[name]
        module = self.modules[name]

        # nets and their drivers
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        drivers = {}
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    drivers[find(bit)] = ("port", bit)
        for master, instance, pins in module.instances:
            outputs = self.module_outputs(master)
            if outputs is None:
                raise SystemExit(f"no model for {master} ({instance})")
            for pin, bits in pins.items():
                if pin in outputs:
                    for index, bit in enumerate(bits):
                        drivers[find(bit)] = (master, instance, pin, index, pins)
        for master, instance, pins in module.instances:
            if master in self.modules:
                self.chains(master)

        # clock of a net, through buffers, inverters and clock gates
        clock_of = {}

        def clock(net):
            start = net
            seen = []
            while True:
                net = find(net)
                if net in clock_of:
                    result = clock_of[net]
                    break
                seen.append(net)
                driver = drivers.get(net)
                if driver is None:
                    result = "undriven"
                    break
                if driver[0] == "port":
                    result = driver[1]
                    break
                master, instance, pin, index, pins = driver
                if BUFFER.match(master) or INVERTER.match(master):
                    net = pins["A"][0]
                elif CLOCK_GATE.match(master):
                    net = pins["CLK"][0]
                else:
                    result = f"{instance} ({master})"
                    break
            for item in seen:
                clock_of[item] = result
            return result

        # each scan output back to its scan input
        arcs = {}
        for port in module.ports:
            if module.directions.get(port) != "output" or not port.startswith("scan_out"):
                continue
            for bit in module.bits(port):
                net = bit
                length = 0
                inversions = 0
                clocks = set()
                visited = set()
                source = None
                problem = None
                last = bit
                while True:
                    net = find(net)
                    if net.startswith("const:"):
                        problem = f"{last} tied to {net[6:]}"
                        break
                    if net in visited:
                        problem = f"loop at {net}"
                        break
                    visited.add(net)
                    driver = drivers.get(net)
                    if driver is None:
                        problem = f"{net} undriven"
                        break
                    if driver[0] == "port":
                        source = driver[1]
                        break
                    master, instance, pin, index, pins = driver
                    if SCAN_FLOP.match(master):
                        length += 1
                        inversions += pin == "QN"
                        clocks.add(clock(pins["CLK"][0]))
                        last = f"{instance}/SI"
                        net = pins["SI"][0]
                    elif BUFFER.match(master):
                        net = pins["A"][0]
                    elif INVERTER.match(master):
                        inversions += 1
                        net = pins["A"][0]
                    elif master in self.arcs:
                        inner = self.modules[master]
                        inner_bit = inner_port_bit(inner, pin, index)
                        arc = self.arcs[master].get(inner_bit)
                        if arc is None or arc["problem"]:
                            problem = f"{instance}/{inner_bit} is no scan output"
                            break
                        length += arc["length"]
                        inversions += arc["inversions"]
                        for inner_clock in arc["clocks"]:
                            connection = inner_connection(inner, pins, inner_clock)
                            clocks.add(clock(connection) if connection else f"{instance}/{inner_clock}")
                        net = inner_connection(inner, pins, arc["source"])
                        if net is None or net.startswith("const:"):
                            problem = f"{instance}/{arc['source']} tied to {net}"
                            break
                    else:
                        problem = f"{instance} ({master}) drives the chain"
                        break
                arcs[bit] = {"source": source, "length": length, "inversions": inversions,
                             "clocks": sorted(clocks), "problem": problem}
        self.arcs[name] = arcs
        return arcs


def inner_port_bit(module, port, index):
    return module.bits(port)[index]


def inner_connection(module, pins, bit):
    match = re.match(r"(.*)\[(\d+)\]$", bit)
    port = match.group(1) if match and match.group(1) in module.ranges else bit
    bits = module.bits(port)
    if port not in pins or len(pins[port]) != len(bits):
        return None
    return pins[port][bits.index(bit)]


def patterns(longest, inputs):
    # Each input leads with its own index and the complement, so swapped inputs show in the simulation.
    run = 8
    common = [1] * run + [0] * run
    common += [index % 2 for index in range(longest + run)]
    common += [1] * run + [0] * run
    result = []
    for index in range(inputs):
        code = [(index >> shift) & 1 for shift in range(7, -1, -1)]
        result.append(code + [1 - bit for bit in code] + common)
    return result


def command_trace(arguments):
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        raise SystemExit(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    trace = Trace(modules, cell_outputs(arguments.cells))
    arcs = trace.chains(arguments.top)
    if not arcs:
        raise SystemExit(f"{arguments.top} has no scan outputs")
    top = modules[arguments.top]
    longest = max(arc["length"] for arc in arcs.values())
    inputs = len(top.bits("scan_in"))
    streams = patterns(longest, inputs)
    length = len(streams[0])
    cycles = longest + length
    with open(arguments.chains, "w") as handle:
        json.dump({"top": arguments.top, "chains": arcs, "patterns": streams, "cycles": cycles}, handle, indent=1)
    with open(arguments.pattern, "w") as handle:
        for cycle in range(length):
            handle.write("".join(str(streams[index][cycle]) for index in range(inputs - 1, -1, -1)) + "\n")
    clocks = sorted({clock for arc in arcs.values() for clock in arc["clocks"]
                     if clock in top.directions and top.directions[clock] == "input"})
    with open(arguments.testbench, "w") as handle:
        handle.write(testbench(top, clocks, inputs, length, cycles, arguments.pattern, arguments.samples))
    print(f"traced {len(arcs)} chains of {arguments.top}, longest {longest} flops, {cycles} shift cycles")


def testbench(top, clocks, inputs, pattern_length, cycles, pattern_path, samples_path):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;"]
    resets = []
    connections = []
    for port in top.ports:
        direction = top.directions[port]
        width = ""
        if port in top.ranges:
            msb, lsb = top.ranges[port]
            width = f"[{msb}:{lsb}] "
        if direction == "input":
            lines.append(f"  reg {width}{port};")
        else:
            lines.append(f"  wire {width}{port};")
        connections.append(f".{port}({port})")
        if direction == "input" and "rst" in port:
            resets.append(port)
    lines.append(f"  reg [{inputs - 1}:0] pattern [0:{pattern_length - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer samples;")
    lines.append("")
    lines.append(f"  {top.name} dut ({', '.join(connections)});")
    lines.append("")

    # clocks in phase at the shift period
    for clock in clocks:
        lines.append(f"  always #{PERIOD / 2} {clock} = ~{clock};")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{pattern_path}", pattern);')
    lines.append(f'    samples = $fopen("{samples_path}", "w");')
    for port in top.ports:
        if top.directions[port] != "input":
            continue
        if port in clocks:
            value = "1'b0"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port in resets:
            value = "'0" if port.endswith("_n") else "'1"
        else:
            value = "'0"
        lines.append(f"    {port} = {value};")
    lines.append(f"    #{PERIOD * 4};")
    for port in resets:
        value = "'1" if port.endswith("_n") else "'0"
        lines.append(f"    {port} = {value};")
    lines.append(f"    #{PERIOD * 4};")
    lines.append("")
    lines.append("    // input changes after the falling edge, scan_out is sampled just ahead of the rising edge")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      scan_in = cycle < {pattern_length} ? pattern[cycle] : '0;")
    lines.append(f"      #{PERIOD * 0.4};")
    lines.append('      $fwrite(samples, "%b\\n", scan_out);')
    lines.append(f"      #{PERIOD * 0.6};")
    lines.append("    end")
    lines.append("    $fclose(samples);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def command_check(arguments):
    with open(arguments.chains) as handle:
        traced = json.load(handle)
    streams = traced["patterns"]
    cycles = traced["cycles"]
    with open(arguments.samples) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles:
        print(f"simulation wrote {len(rows)} of {cycles} samples")
        return 1
    outputs = sorted(traced["chains"], key=lambda bit: int(re.search(r"(\d+)\]$", bit).group(1)) if "[" in bit else 0)
    width = len(rows[0])
    passed = failed = 0
    print(f"{'chain':<28} {'clock':<10} {'length':>6} {'inversions':>10}  result")
    for bit in outputs:
        arc = traced["chains"][bit]
        index = int(re.search(r"\[(\d+)\]$", bit).group(1)) if "[" in bit else 0
        column = [row[width - 1 - index] for row in rows]
        result = verdict(arc, column, streams, index)
        name = f"{arc['source'] or '?'} -> {bit}"
        clock = ",".join(arc["clocks"]) or "-"
        print(f"{name:<28} {clock:<10} {arc['length']:>6} {arc['inversions']:>10}  {result}")
        if result == "pass":
            passed += 1
        else:
            failed += 1
    print(f"chains passed {passed}, failed {failed}")
    return 1 if failed else 0


def matches(column, bits, delay, invert):
    for position, bit in enumerate(bits):
        cycle = position + delay
        if cycle >= len(column):
            return False
        if column[cycle] != str(bit ^ invert):
            return False
    return True


def verdict(arc, column, streams, index):
    expected_source = f"scan_in[{index}]"
    bits = streams[index]
    notes = []
    if arc["problem"]:
        notes.append(f"trace: {arc['problem']}")
    elif arc["source"] != expected_source:
        notes.append(f"trace: starts at {arc['source']}")
    if len(arc["clocks"]) != 1:
        notes.append("trace: clocks " + (" ".join(arc["clocks"]) or "none"))
    invert = arc["inversions"] % 2
    if matches(column, bits, arc["length"], invert):
        return "fail, " + "; ".join(notes) if notes else "pass"

    # what the simulation shows instead
    found = None
    for source, stream in enumerate(streams):
        for delay in range(len(column) - len(stream) + 1):
            for polarity in (0, 1):
                if matches(column, stream, delay, polarity):
                    found = (source, delay, polarity)
                    break
            if found:
                break
        if found:
            break
    if found:
        source, delay, polarity = found
        notes.append(f"simulation: from scan_in[{source}], length {delay}, {'odd' if polarity else 'even'} inversions")
    else:
        for position, bit in enumerate(bits):
            cycle = position + arc["length"]
            if cycle >= len(column) or column[cycle] != str(bit ^ invert):
                got = column[cycle] if cycle < len(column) else "none"
                notes.append(f"simulation: pattern bit {position} came out {got} at cycle {cycle}")
                break
    return "fail, " + "; ".join(notes)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--cells", action="append", required=True)
    trace.add_argument("--chains", required=True)
    trace.add_argument("--pattern", required=True)
    trace.add_argument("--samples", required=True)
    trace.add_argument("--testbench", required=True)
    trace.add_argument("netlist", nargs="+")
    check = commands.add_parser("check")
    check.add_argument("--chains", required=True)
    check.add_argument("--samples", required=True)
    arguments = parser.parse_args()
    if arguments.command == "trace":
        command_trace(arguments)
        return 0
    return command_check(arguments)


if __name__ == "__main__":
    sys.exit(main())
