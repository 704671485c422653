#!/usr/bin/env python3
# Scan chains of a gate netlist

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=#]")
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
HEADER_PORT = re.compile(r"\b(input|output|inout)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)")
MODULE = re.compile(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", re.S)
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7_75t_\w+$")


def net_name(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if PLAIN.match(name) else token
    return token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.drivers = {}

    def port_bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def read_directions(text, directions):
    for match in MODULE.finditer(text):
        pins = directions.setdefault(net_name(match.group(1)), {})
        header, _, body = match.group(2).partition(";")
        for kind, msb, lsb, names in HEADER_PORT.findall(header) + DECLARATION.findall(body):
            for name in names.split(","):
                name = net_name(name.strip())
                if msb:
                    step = -1 if int(msb) >= int(lsb) else 1
                    for index in range(int(msb), int(lsb) + step, step):
                        pins[f"{name}[{index}]"] = kind
                    pins[name] = (kind, int(msb), int(lsb))
                else:
                    pins[name] = kind


def parse_expression(tokens, position, module):
    token = tokens[position]
    if token == ")":
        return [], position
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        width, base, digits = int(width), value[0].lower(), value[1:].replace("_", "")
        try:
            bits = bin(int(digits, {"b": 2, "d": 10, "h": 16}[base]))[2:].zfill(width)
        except ValueError:
            bits = "x" * width
        return [f"const{bit}" for bit in bits[-width:]], position + 1
    name = net_name(token)
    if tokens[position + 1] == "[":
        return [f"{name}[{tokens[position + 2]}]"], position + 4
    return module.port_bits(name), position + 1


def parse_netlist(path, directions):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in MODULE.finditer(text):
        module = Module(net_name(match.group(1)))
        tokens = TOKEN.findall(match.group(2))
        position = tokens.index(";") + 1
        while position < len(tokens):
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if statement[0] in ("input", "output", "inout", "wire"):
                if statement[1] == "[":
                    msb, lsb = int(statement[2]), int(statement[4])
                    names = [net_name(name) for name in statement[6:] if name != ","]
                    for name in names:
                        module.ranges[name] = (msb, lsb)
                else:
                    names = [net_name(name) for name in statement[1:] if name != ","]
                if statement[0] != "wire":
                    for name in names:
                        for bit in module.port_bits(name):
                            module.ports[bit] = statement[0]
                continue
            if statement[0] == "assign":
                target = parse_expression(statement, 1, module)[0]
                source = parse_expression(statement, statement.index("=") + 1, module)[0]
                for lhs, rhs in zip(target, source):
                    module.drivers[lhs] = ("assign", rhs)
                continue
            cell, instance = statement[0], net_name(statement[1])
            pins = {}
            cursor = 3
            while cursor < len(statement) and statement[cursor] == ".":
                pin = statement[cursor + 1]
                bits, cursor = parse_expression(statement, cursor + 3, module)
                cursor += 1
                declared = directions.get(cell, {}).get(pin)
                if isinstance(declared, tuple):
                    _, msb, lsb = declared
                    step = -1 if msb >= lsb else 1
                    indices = list(range(msb, lsb + step, step))[-len(bits):]
                    for index, bit in zip(indices, bits):
                        pins[f"{pin}[{index}]"] = bit
                elif len(bits) == 1:
                    pins[pin] = bits[0]
                if statement[cursor] == ",":
                    cursor += 1
            module.instances[instance] = (cell, pins)
        for bit, kind in module.ports.items():
            if kind == "input":
                module.drivers[bit] = ("port", bit)
        for instance, (cell, pins) in module.instances.items():
            for pin, bit in pins.items():
                if directions.get(cell, {}).get(pin) == "output":
                    module.drivers[bit] = ("pin", instance, pin)
        modules[module.name] = module
    return modules


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}

    def clock_root(self, module, bit):
        for _ in range(64):
            driver = module.drivers.get(bit)
            if driver is None:
                return f"undriven {bit}"
            if driver[0] == "port":
                return driver[1]
            if driver[0] == "assign":
                bit = driver[1]
                continue
            cell, pins = module.instances[driver[1]]
            if BUFFER.match(cell) or INVERTER.match(cell):
                bit = pins.get("A")
            elif CLOCK_GATE.match(cell):
                bit = pins.get("CLK")
            else:
                return f"{cell} {driver[1]}"
        return f"loop at {bit}"

    # Walk back from an output port to the scan input that feeds it
    def chain(self, module_name, output):
        key = (module_name, output)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        flops, clocks, inversions, start, fault = [], set(), 0, None, None
        bit, seen = output, set()
        while True:
            if bit in seen:
                fault = f"loop at net {bit}"
                break
            seen.add(bit)
            driver = module.drivers.get(bit)
            if driver is None:
                fault = f"net {bit} has no driver"
                break
            if driver[0] == "port":
                start = driver[1]
                break
            if driver[0] == "assign":
                bit = driver[1]
                continue
            instance = driver[1]
            cell, pins = module.instances[instance]
            if BUFFER.match(cell):
                bit = pins.get("A")
            elif INVERTER.match(cell):
                inversions += 1
                bit = pins.get("A")
            elif FLOP.match(cell) and driver[2] == "QN":
                # QN returns SI inverted, so a chain's polarity is the parity
                # of its flops and inverters
                flops.append(instance)
                inversions += 1
                clocks.add(self.clock_root(module, pins.get("CLK")))
                bit = pins.get("SI")
            elif cell in self.modules and driver[2].startswith("scan_out"):
                inner = self.chain(cell, driver[2])
                flops += [f"{instance}/{flop}" for flop in inner["flops"]]
                inversions += inner["inversions"]
                for clock in inner["clocks"]:
                    clocks.add(self.clock_root(module, pins.get(clock)) if clock in pins else clock)
                if inner["fault"]:
                    fault = f"{instance}: {inner['fault']}"
                    break
                if not inner["start"].startswith("scan_in"):
                    fault = f"{instance}: chain starts at {inner['start']}"
                    break
                bit = pins.get(inner["start"])
            else:
                fault = f"net {bit} is driven by {cell} {instance}/{driver[2]}"
                break
            if bit is None:
                fault = f"an input of {instance} is open"
                break
        flops.reverse()
        result = {"flops": flops, "clocks": clocks, "inversions": inversions, "start": start, "fault": fault}
        self.cache[key] = result
        return result

    def all_flops(self, module_name):
        found = []
        for instance, (cell, _) in self.modules[module_name].instances.items():
            if FLOP.match(cell):
                found.append(instance)
            elif cell in self.modules:
                found += [f"{instance}/{flop}" for flop in self.all_flops(cell)]
        return found


def instance_text(module, clocks):
    lines = []
    for name in sorted({bit.split("[")[0] for bit in module.ports}):
        kind = module.ports[module.port_bits(name)[0]]
        width = len(module.port_bits(name))
        if name in ("scan_in", "scan_out"):
            lines.append(f"    .{name}({name}[{width - 1}:0])")
        elif name == "scan_en" or name in clocks:
            lines.append(f"    .{name}({name})")
        elif kind == "input":
            lines.append(f"    .{name}({width}'b0)")
        else:
            lines.append(f"    .{name}()")
    return f"  {module.name} dut (\n" + ",\n".join(lines) + "\n  );\n"


def model_text(cells, directions):
    text = ["// Generated by scripts/scan_flush/chains.py: clock gates and physical cells"]
    for cell in sorted(cells):
        if CLOCK_GATE.match(cell):
            text.append(f"""
module {cell} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule""")
        elif cell not in directions:
            text.append(f"\nmodule {cell};\nendmodule")
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate netlist for the flush bench.")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--out", required=True, help="folder for the chain table and the bench's include files")
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then the netlists of its hard macros")
    options = parser.parse_args()

    # Read pin directions, then the netlists
    directions = {}
    for path in options.models + options.netlists:
        text = Path(path).read_text()
        read_directions(text, directions)
        for cell in re.findall(r"\bICG\w+_ASAP7_75t_\w+", text):
            directions[cell] = {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"}
    modules = {}
    for path in options.netlists:
        found = parse_netlist(path, directions)
        if not found:
            print(f"chains: {path} holds no module")
            return 2
        modules.update(found)
        if path == options.netlists[0]:
            top = next(iter(found))
    module = modules[top]
    print(f"chains: {top} from {options.netlists[0]}, {len(module.instances)} instances")

    # Check that every cell has a model
    used = {}
    for name in modules:
        for cell, pins in modules[name].instances.values():
            used.setdefault(cell, 0)
            used[cell] += len(pins)
    missing = [cell for cell in used if cell not in directions and used[cell] > 0]
    if missing:
        print(f"chains: no model for {', '.join(sorted(missing))}; a hard macro's netlist must follow the level's")
        return 2
    Path(options.out, "cells_extra.v").write_text(model_text(used, directions))

    # Trace each chain from its scan output
    if "scan_out[0]" not in module.ports or "scan_in[0]" not in module.ports:
        print(f"chains: {top} has no scan_in and scan_out buses")
        return 2
    width = len(module.port_bits("scan_out"))
    tracer = Tracer(modules)
    clock_ports = [port for port in ("clk", "refclk") if port in module.ports]
    rows, failures, members = [], 0, {}
    for index in range(width):
        chain = tracer.chain(top, f"scan_out[{index}]")
        length = len(chain["flops"])
        problems = []
        if chain["fault"]:
            problems.append(f"broken: {chain['fault']}")
        elif chain["start"] != f"scan_in[{index}]":
            problems.append(f"starts at {chain['start']}")
        if length == 0:
            problems.append("no flops")
        if len(chain["clocks"]) > 1:
            problems.append(f"mixes clocks {' '.join(sorted(chain['clocks']))}")
        clock = next(iter(chain["clocks"]), "clk")
        if clock not in clock_ports:
            problems.append(f"clocked by {clock}")
            clock = "clk"
        for flop in chain["flops"]:
            members.setdefault(flop, []).append(index)
        rows.append((index, length, chain["inversions"] % 2, clock_ports.index(clock)))
        polarity = "inverted" if chain["inversions"] % 2 else "true"
        state = "; ".join(problems) if problems else "traced"
        print(f"chains: chain {index:2d}  {chain['start'] or '?':>11} -> scan_out[{index}]  {clock:6s}"
              f"  {length:5d} flops  {polarity:8s}  {state}")
        failures += bool(problems)

    # Check that every scan flop sits on exactly one chain. Spare flops
    # (spare_gNN_flop_K) whose D is still on their group's tie net are
    # counted apart and must be on none; a spare that an ECO wired holds
    # function and must be scanned like any other flop.
    def is_spare(flop):
        return re.split(r"[./]", flop.replace("\\", ""))[-1].startswith("spare_g")

    def is_unused_spare(flop):
        if not is_spare(flop):
            return False
        module = modules[top]
        path = flop.split("/")
        for step in path[:-1]:
            module = modules[module.instances[step][0]]
        cell, pins = module.instances[path[-1]]
        return re.fullmatch(r"spare_g\d+_tie", net_name(pins.get("D", "")).replace("\\", "")) is not None

    flops = tracer.all_flops(top)
    every = [flop for flop in flops if not is_unused_spare(flop)]
    spares = [flop for flop in flops if is_unused_spare(flop)]
    used_spares = [flop for flop in every if is_spare(flop)]
    shared = [flop for flop, chains in members.items() if len(chains) > 1]
    left = [flop for flop in every if flop not in members]
    chained_spares = [flop for flop in spares if flop in members]
    print(f"chains: {len(members) - len(chained_spares)} of {len(every)} scan flops are on a chain, "
          f"{len(used_spares)} of them wired spares, and {len(spares) - len(chained_spares)} unused spare flops on none")
    if chained_spares:
        print(f"chains: {len(chained_spares)} spare flops are on a chain, for example {chained_spares[0]}")
        failures += 1
    if shared:
        print(f"chains: {len(shared)} flops are on more than one chain, for example {shared[0]}")
        failures += 1
    if left:
        print(f"chains: {len(left)} scan flops are on no chain, for example {', '.join(left[:3])}")
        failures += 1

    # Write the chain table and the bench's instance
    with open(Path(options.out, "chains.txt"), "w") as table:
        for row in rows:
            table.write(" ".join(str(value) for value in row) + "\n")
    Path(options.out, "dut.vh").write_text(
        "// Generated by scripts/scan_flush/chains.py\n" + instance_text(module, clock_ports))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
