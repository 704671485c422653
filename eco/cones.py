#!/usr/bin/env python3
"""Fan-in cones that a changed netlist adds to a routed one."""

import argparse
import fnmatch
import glob
import gzip
import hashlib
import re
import sys

# Random words of the simulation that compares the netlists. Each leaf's word
# has five segments, one uniform and four biased towards 0 or 1, so that wide
# AND and OR terms also take both values. A net of the changed netlist takes
# an existing net in its place only where both carry the same RTL name and
# word; sign-off's equivalence proof then covers every choice.
SEGMENT = 4096
WIDTH = 5 * SEGMENT
MASK = (1 << WIDTH) - 1
ACTIVITY = 64
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")


def read_functions(paths):
    """Output pins and their Boolean functions of every cell in the Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            name = match.group(1)
            following = text.find("\n  cell (", match.end())
            body = text[match.end():following if following > 0 else len(text)]
            outputs = {}
            inputs = []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 400]
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", chunk)
                    outputs[pin.group(1)] = function.group(1) if function else None
                else:
                    inputs.append(pin.group(1))
            cells[name] = (outputs, inputs)
    return cells


def compile_function(text):
    """Liberty function to a Python expression over the pin values."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"value['\1']", expression)
    return compile(expression.strip(), text, "eval")


def random_word(key):
    seed = hashlib.sha512(repr(key).encode()).digest()
    uniform = []
    for _ in range(11):
        word = 0
        while word.bit_length() < SEGMENT:
            seed = hashlib.sha512(seed).digest()
            word = (word << 512) | int.from_bytes(seed, "big")
        uniform.append(word & ((1 << SEGMENT) - 1))
    segment_mask = (1 << SEGMENT) - 1
    low_eighth = uniform[1] & uniform[2] & uniform[3]
    high_eighth = uniform[4] | uniform[5] | uniform[6]
    low_32nd = uniform[7] & uniform[8] & uniform[9] & uniform[10] & uniform[1]
    high_32nd = (uniform[7] | uniform[8] | uniform[9] | uniform[10] | uniform[2]) & segment_mask
    word = 0
    for part in (uniform[0], low_eighth, high_eighth, low_32nd, high_32nd):
        word = (word << SEGMENT) | part
    return word & MASK


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.alias = {}
        self.override = {}
        self.parse(path)
        self.index()

    def parse(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        start = text.index("module ")
        body = text[start:text.index("endmodule", start)]
        for statement in body.split(";")[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "wire", "inout"):
                self.declare(head, tokens[1:])
            elif head == "assign":
                equals = tokens.index("=")
                left = self.bits(tokens[1:equals])
                right = self.bits(tokens[equals + 1:])
                if len(left) != len(right):
                    raise ValueError(f"assign of {len(right)} bits to {len(left)}: {statement.strip()}")
                for target, source in zip(left, right):
                    self.alias[target] = source
            else:
                self.instance(tokens)

    def declare(self, kind, tokens):
        width = None
        if tokens and tokens[0] == "[":
            width = (int(tokens[1]), int(tokens[3]))
            tokens = tokens[5:]
        for name in tokens:
            if name == ",":
                continue
            name = self.plain(name)
            self.widths[name] = width
            if kind == "input":
                self.inputs.update(self.expand(name))
            elif kind == "output":
                self.outputs.update(self.expand(name))

    @staticmethod
    def plain(name):
        return name[1:] if name.startswith("\\") else name

    def expand(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def bits(self, tokens):
        """Bits of an expression, most significant first."""
        result = []
        position = 0
        tokens = [token for token in tokens if token not in ("{", "}")]
        while position < len(tokens):
            token = tokens[position]
            if token == ",":
                position += 1
                continue
            constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F_]+)", token)
            if constant:
                width = int(constant.group(1))
                value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
                result += [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
                position += 1
                continue
            name = self.plain(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                if tokens[position + 3] == "]":
                    result.append(f"{name}[{tokens[position + 2]}]")
                    position += 4
                else:
                    high, low = int(tokens[position + 2]), int(tokens[position + 4])
                    step = -1 if high >= low else 1
                    result += [f"{name}[{index}]" for index in range(high, low + step, step)]
                    position += 6
                continue
            result += self.expand(name)
            position += 1
        return result

    def instance(self, tokens):
        master = tokens[0]
        name = self.plain(tokens[1])
        pins = {}
        position = 2
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            end = position + 2
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = self.bits(tokens[position + 3:end])
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            position = end + 1
        self.cells[name] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def is_cell(self, master):
        return master in self.library

    def index(self):
        self.driver = {}
        self.block_pins = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not self.is_cell(master):
                    self.block_pins.setdefault(self.resolve(net), []).append((name, pin))
                elif pin in self.library[master][0]:
                    self.driver[self.resolve(net)] = (name, pin)

    def leaf(self, net):
        """The name under which a net that no logic cell drives is the same in both netlists."""
        if net.startswith("1'b"):
            return ("const", net[-1])
        if net in self.driver:
            name, pin = self.driver[net]
            master = self.cells[name][0]
            function = self.library[master][0][pin]
            if function in ("0", "1"):
                return ("const", function)
            if SEQUENTIAL.match(master) or function is None:
                return ("cell", name, pin)
            return None
        if net in self.inputs:
            return ("port", net)
        blocks = [pin for pin in self.block_pins.get(net, []) if not self.is_cell(self.cells[pin[0]][0])]
        return ("block", tuple(sorted(blocks)))

    def simulate(self):
        """Random words on every leaf and the words that the logic makes of them."""
        self.value = {}
        self.kind = {}
        programs = {}
        for net in list(self.driver) + list(self.inputs) + list(self.block_pins):
            self.evaluate(self.resolve(net), programs)

    def evaluate(self, net, programs):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            found = self.leaf(current)
            if found is not None:
                self.kind[current] = found
                if found[0] == "const":
                    self.value[current] = MASK if found[1] == "1" else 0
                elif found in self.override:
                    self.value[current] = self.override[found]
                else:
                    self.value[current] = random_word(found)
                stack.pop()
                continue
            name, out_pin = self.driver[current]
            master, pins = self.cells[name]
            inputs = {pin: self.resolve(bit) for pin, bit in pins.items() if pin not in self.library[master][0]}
            missing = [bit for bit in inputs.values() if bit not in self.value]
            if missing:
                stack.extend(missing)
                continue
            key = (master, out_pin)
            if key not in programs:
                programs[key] = compile_function(self.library[master][0][out_pin])
            value = {pin: self.value[bit] for pin, bit in inputs.items()}
            self.value[current] = eval(programs[key], {}, {"value": value}) & MASK
            self.kind[current] = None
            stack.pop()

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if self.is_cell(master) and SEQUENTIAL.match(master)}

    def align(self, other, names):
        """Give registers that the other netlist merged away the word of the net named after them there."""
        for name in sorted(names):
            master, pins = self.cells[name]
            stem = name.split("$")[0]
            for pin in self.library[master][0]:
                if pin not in pins:
                    continue
                word = self.value[self.resolve(pins[pin])]
                if stem not in self.value or stem not in other.value:
                    sys.exit(f"cones: register {name} is only in one netlist, and no net {stem} is in both")
                if self.value[stem] == word:
                    self.override[("cell", name, pin)] = other.value[stem]
                elif self.value[stem] == word ^ MASK:
                    self.override[("cell", name, pin)] = other.value[stem] ^ MASK
                else:
                    sys.exit(f"cones: register {name} is only in one netlist, and net {stem} is not its output")
                print(f"cones: register {name} is only in one netlist; its {pin} follows net {stem} of the other")

    def sinks(self):
        """Inputs of registers, clock gates and blocks, and the output ports."""
        found = {}
        for name, (master, pins) in self.cells.items():
            if self.is_cell(master) and not SEQUENTIAL.match(master):
                continue
            for pin, net in pins.items():
                net = self.resolve(net)
                if self.is_cell(master):
                    if pin in self.library[master][0]:
                        continue
                elif net not in self.driver and net not in self.inputs and not net.startswith("1'b"):
                    continue
                found[(name, pin)] = net
        for port in self.outputs:
            found[("port", port)] = self.resolve(port)
        return found


def pair_registers(routed, changed, routed_only, changed_only):
    """Registers that each netlist kept from a pair that synthesis merged, matched by their next state."""
    def state_word(netlist, name):
        master, pins = netlist.cells[name]
        return netlist.value[netlist.resolve(pins["D"])] if "D" in pins else None

    waiting = {}
    for name in sorted(routed_only):
        waiting.setdefault(state_word(routed, name), []).append(name)
    paired = {}
    for name in sorted(changed_only):
        key = state_word(changed, name)
        if key is None or not waiting.get(key):
            continue
        partner = waiting[key].pop(0)
        paired[partner] = name
        master, pins = changed.cells[name]
        routed_pins = routed.cells[partner][1]
        for pin in changed.library[master][0]:
            if pin in pins and pin in routed_pins:
                changed.override[("cell", name, pin)] = routed.value[routed.resolve(routed_pins[pin])]
        print(f"cones: register {name} stands for {partner} of the routed netlist, with the same next state")
    return paired


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="netlist of the routed database")
    parser.add_argument("changed", help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", required=True, help="folder of the cells' Liberty files")
    parser.add_argument("--tcl", help="cone description for the layout script")
    parser.add_argument("--report", help="list of the changed sinks and the new cells")
    parser.add_argument("--check", action="store_true",
                        help="only compare: pass when no sink differs, as after the edit")
    parser.add_argument("--ignore-ports", default="", help="output ports that the layout added or rewired (scan), as globs")
    arguments = parser.parse_args()

    paths = sorted(glob.glob(f"{arguments.liberty}/asap7sc7p5t_*_SS_*.lib*"))
    if not paths:
        sys.exit(f"cones: no Liberty files in {arguments.liberty}")
    print(f"cones: reading {len(paths)} Liberty files", flush=True)
    library = read_functions(paths)
    print(f"cones: reading {arguments.routed}", flush=True)
    routed = Netlist(arguments.routed, library)
    print(f"cones: reading {arguments.changed}", flush=True)
    changed = Netlist(arguments.changed, library)
    for netlist in (routed, changed):
        unknown = sorted({master for master, pins in netlist.cells.values()
                          if "_ASAP7_75t_" in master and pins and master not in library})
        if unknown:
            sys.exit(f"cones: cells without Liberty: {' '.join(unknown)}")

    print(f"cones: simulating both netlists with {WIDTH} random words on their leaves", flush=True)
    routed.simulate()
    changed.simulate()

    # Registers that synthesis merged in one netlist and not in the other
    routed_only = routed.registers() - changed.registers()
    changed_only = changed.registers() - routed.registers()
    if routed_only or changed_only:
        paired = pair_registers(routed, changed, routed_only, changed_only)
        changed.align(routed, changed_only - set(paired.values()))
        routed.align(changed, routed_only - set(paired))
        routed.simulate()
        changed.simulate()

    routed_sinks = routed.sinks()
    ignored = arguments.ignore_ports.split()
    changed_sinks = {key: net for key, net in changed.sinks().items() if key[0] not in changed_only
                     and not (key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in ignored))}
    missing = sorted(key for key in changed_sinks if key not in routed_sinks)
    if missing:
        for key in missing[:20]:
            print(f"cones: sink of the changed netlist not in the routed one: {key}")
        sys.exit(f"cones: {len(missing)} sinks have no counterpart in the routed netlist")
    differ = sorted(key for key, net in changed_sinks.items()
                    if changed.value[net] != routed.value[routed_sinks[key]])
    print(f"cones: {len(changed_sinks)} sinks, {len(differ)} with another function", flush=True)
    if arguments.check:
        for name, pin in differ:
            print(f"cones: sink {name} {pin} differs")
        if differ:
            sys.exit(f"cones: FAIL, {len(differ)} sinks of {arguments.routed} differ from {arguments.changed}")
        print(f"cones: PASS, every sink of {arguments.routed} has the function of {arguments.changed}")
        return
    if not arguments.tcl or not arguments.report:
        sys.exit("cones: --tcl and --report are needed unless --check is given")
    if not differ:
        sys.exit("cones: no sink differs between the netlists")

    # Nets of the routed netlist by their words, for reuse as leaves
    existing = {}
    for net, value in routed.value.items():
        existing.setdefault(value, []).append(net)

    cells = {}
    leaves = {}
    for name, pin in differ:
        stack = [(changed_sinks[(name, pin)], False)]
        while stack:
            net, expanded = stack.pop()
            value = changed.value[net]
            kind = changed.kind[net]
            if kind is not None and kind[0] == "const":
                leaves[net] = ["const", kind[1]]
                continue
            ones = bin(value).count("1")
            named = [name for name in existing.get(value, []) if name == net and not net.startswith("_")]
            if named and ACTIVITY <= ones <= WIDTH - ACTIVITY:
                leaves[net] = ["net"] + named
                continue
            if kind is not None and value in existing:
                leaves[net] = ["net"] + sorted(existing[value])
                continue
            if changed.kind[net] is not None:
                sys.exit(f"cones: leaf {net} ({changed.kind[net]}) has no equal in the routed netlist")
            cell, _ = changed.driver[net]
            if cell in cells:
                continue
            master, pins = changed.cells[cell]
            if expanded:
                cells[cell] = (master, {pin_name: changed.resolve(bit) for pin_name, bit in pins.items()})
                continue
            stack.append((net, True))
            for pin_name, bit in pins.items():
                if pin_name not in library[master][0]:
                    stack.append((changed.resolve(bit), False))

    with open(arguments.report, "w") as report:
        report.write(f"# Generated by eco/cones.py from {arguments.routed} and {arguments.changed}\n")
        report.write(f"# {len(differ)} sinks with another function; {len(cells)} new cells; {len(leaves)} existing nets or constants feed them\n")
        for name, pin in differ:
            report.write(f"sink {name} {pin}\n")
        for cell, (master, _) in cells.items():
            report.write(f"cell {cell} {master}\n")

    with open(arguments.tcl, "w") as out:
        out.write(f"# Generated by eco/cones.py from {arguments.routed} and {arguments.changed}\n")
        out.write("set cone_leaves {\n")
        for net, leaf in sorted(leaves.items()):
            out.write(f"    {tcl_word(net)} {{{' '.join(tcl_word(part) for part in leaf)}}}\n")
        out.write("}\n")
        out.write("set cone_cells {\n")
        for name, (master, pins) in cells.items():
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"    {tcl_word(name)} {master} {{{connections}}}\n")
        out.write("}\n")
        out.write("set cone_sinks {\n")
        for name, pin in differ:
            out.write(f"    {tcl_word(name)} {pin} {tcl_word(changed_sinks[(name, pin)])}\n")
        out.write("}\n")
    print(f"cones: {len(differ)} sinks, {len(cells)} new cells, {len(leaves)} existing nets or constants, written to {arguments.tcl}", flush=True)


if __name__ == "__main__":
    main()
