#!/usr/bin/env python3
"""Cone netlist of an ECO rebuilt on placed spare cells."""

import argparse
import glob
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cones  # noqa: E402

# Spare kinds as the layout names them (spare_gNN_KIND_K), with the master
# that carries the function and its inputs in order
SPARE_CELLS = {
    "inv": ("INVx2", ["A"]),
    "buf": ("BUFx4", ["A"]),
    "nand2": ("NAND2x1", ["A", "B"]),
    "nor2": ("NOR2x1", ["A", "B"]),
    "nand3": ("NAND3x1", ["A", "B", "C"]),
    "nor3": ("NOR3x1", ["A", "B", "C"]),
    "aoi21": ("AOI21x1", ["A1", "A2", "B"]),
    "oai21": ("OAI21x1", ["A1", "A2", "B"]),
    "aoi22": ("AOI22x1", ["A1", "A2", "B1", "B2"]),
    "oai22": ("OAI22x1", ["A1", "A2", "B1", "B2"]),
    "mux": ("AO22x1", ["A1", "A2", "B1", "B2"]),
    "xor": ("XOR2x1", ["A", "B"]),
    "tiehi": ("TIEHIx1", []),
}

# Each cell function of a cone as spare gates: (kind, output, inputs). Y is
# the cell's output, n1 to n3 are new nets between the gates.
RECIPES = {
    "INV": [("inv", "Y", ["A"])],
    "BUF": [("buf", "Y", ["A"])],
    "NAND2": [("nand2", "Y", ["A", "B"])],
    "NOR2": [("nor2", "Y", ["A", "B"])],
    "NAND3": [("nand3", "Y", ["A", "B", "C"])],
    "NOR3": [("nor3", "Y", ["A", "B", "C"])],
    "AOI21": [("aoi21", "Y", ["A1", "A2", "B"])],
    "OAI21": [("oai21", "Y", ["A1", "A2", "B"])],
    "AOI22": [("aoi22", "Y", ["A1", "A2", "B1", "B2"])],
    "OAI22": [("oai22", "Y", ["A1", "A2", "B1", "B2"])],
    "AO22": [("mux", "Y", ["A1", "A2", "B1", "B2"])],
    "XOR2": [("xor", "Y", ["A", "B"])],
    "XNOR2": [("xor", "n1", ["A", "B"]), ("inv", "Y", ["n1"])],
    "AND2": [("nand2", "n1", ["A", "B"]), ("inv", "Y", ["n1"])],
    "OR2": [("nor2", "n1", ["A", "B"]), ("inv", "Y", ["n1"])],
    "AND3": [("nand3", "n1", ["A", "B", "C"]), ("inv", "Y", ["n1"])],
    "OR3": [("nor3", "n1", ["A", "B", "C"]), ("inv", "Y", ["n1"])],
    "AND4": [("nand2", "n1", ["A", "B"]), ("nand2", "n2", ["C", "D"]), ("nor2", "Y", ["n1", "n2"])],
    "OR4": [("nor2", "n1", ["A", "B"]), ("nor2", "n2", ["C", "D"]), ("nand2", "Y", ["n1", "n2"])],
    "AND5": [("nand3", "n1", ["A", "B", "C"]), ("nand2", "n2", ["D", "E"]), ("nor2", "Y", ["n1", "n2"])],
    "OR5": [("nor3", "n1", ["A", "B", "C"]), ("nor2", "n2", ["D", "E"]), ("nand2", "Y", ["n1", "n2"])],
    "AO21": [("aoi21", "n1", ["A1", "A2", "B"]), ("inv", "Y", ["n1"])],
    "OA21": [("oai21", "n1", ["A1", "A2", "B"]), ("inv", "Y", ["n1"])],
    "OA22": [("oai22", "n1", ["A1", "A2", "B1", "B2"]), ("inv", "Y", ["n1"])],
    "OA211": [("oai21", "n1", ["A1", "A2", "B"]), ("inv", "n2", ["C"]), ("nor2", "Y", ["n1", "n2"])],
    "AO211": [("aoi21", "n1", ["A1", "A2", "B"]), ("inv", "n2", ["C"]), ("nand2", "Y", ["n1", "n2"])],
    "AOI211": [("aoi21", "n1", ["A1", "A2", "B"]), ("inv", "n2", ["n1"]), ("nor2", "Y", ["n2", "C"])],
    "AO32": [("nand3", "n1", ["A1", "A2", "A3"]), ("nand2", "n2", ["B1", "B2"]), ("nand2", "Y", ["n1", "n2"])],
    "AO221": [("aoi22", "n1", ["A1", "A2", "B1", "B2"]), ("inv", "n2", ["C"]), ("nand2", "Y", ["n1", "n2"])],
    "OA221": [("oai22", "n1", ["A1", "A2", "B1", "B2"]), ("inv", "n2", ["C"]), ("nor2", "Y", ["n1", "n2"])],
    "AO222": [("aoi22", "n1", ["A1", "A2", "B1", "B2"]), ("nand2", "n2", ["C1", "C2"]), ("nand2", "Y", ["n1", "n2"])],
    "AO31": [("nand3", "n1", ["A1", "A2", "A3"]), ("inv", "n2", ["B"]), ("nand2", "Y", ["n1", "n2"])],
    "OA31": [("nor3", "n1", ["A1", "A2", "A3"]), ("inv", "n2", ["B1"]), ("nor2", "Y", ["n1", "n2"])],
    "MAJ": [("nand2", "n1", ["A", "B"]), ("oai21", "n2", ["A", "B", "C"]), ("nand2", "Y", ["n1", "n2"])],
}


def recipe_of(master):
    base = re.match(r"([A-Z0-9]+?)(x\d+|xp\d+)", master)
    if not base or base.group(1) not in RECIPES:
        return None
    return RECIPES[base.group(1)]


def check_recipes(library, masters):
    """Every recipe that the cones use gives its cell's function on all inputs."""
    spare_functions = {}
    for kind, (cell, pins) in SPARE_CELLS.items():
        outputs, _ = library[f"{cell}_ASAP7_75t_L"]
        spare_functions[kind] = (cones.compile_function(next(iter(outputs.values()))), pins)
    for master in sorted(masters):
        recipe = recipe_of(master)
        outputs, inputs = library[master]
        if len(outputs) != 1:
            sys.exit(f"spare_map: {master} has {len(outputs)} outputs, no recipe can stand for it")
        wanted = cones.compile_function(next(iter(outputs.values())))
        for bits in itertools.product((0, 1), repeat=len(inputs)):
            value = dict(zip(inputs, bits))
            for kind, output, gate_inputs in recipe:
                program, pins = spare_functions[kind]
                value[output] = eval(program, {}, {"value": {pin: value[net] for pin, net in zip(pins, gate_inputs)}}) & 1
            if value["Y"] != eval(wanted, {}, {"value": dict(zip(inputs, bits))}) & 1:
                sys.exit(f"spare_map: the recipe for {master} differs from it at inputs {dict(zip(inputs, bits))}")


def tcl_words(text):
    """Words of a Tcl list, braces removed from the outer level."""
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 0
            start = position + 1
            while True:
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            words.append(text[start:position])
            position += 1
        else:
            start = position
            while position < len(text) and not text[position].isspace():
                position += 1
            words.append(text[start:position])
    return words


def read_cones(path):
    text = open(path).read()
    tables = {}
    for name in ("cone_leaves", "cone_cells", "cone_sinks"):
        match = re.search(r"^set " + name + r" \{\n(.*?)^\}", text, re.S | re.M)
        if not match:
            sys.exit(f"spare_map: {path} sets no {name}")
        tables[name] = tcl_words(match.group(1))
    leaves = {}
    words = tables["cone_leaves"]
    for net, spec in zip(words[0::2], words[1::2]):
        leaves[net] = tcl_words(spec)
    cells = {}
    words = tables["cone_cells"]
    for name, master, pins in zip(words[0::3], words[1::3], words[2::3]):
        pin_words = tcl_words(pins)
        cells[name] = (master, dict(zip(pin_words[0::2], pin_words[1::2])))
    words = tables["cone_sinks"]
    sinks = list(zip(words[0::3], words[1::3], words[2::3]))
    return leaves, cells, sinks


def plain(name):
    return name.replace("\\", "")


class Layout:
    """Placed cells, block pins and net connections of a DEF."""

    def __init__(self, path, lefs):
        self.sizes = {}
        self.block_pins = {}
        for lef in lefs:
            self.read_lef(lef)
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
        self.cells = {}
        pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
        for name, master, x, y, orient in pattern.findall(components):
            self.cells[plain(name)] = (master, int(x) / self.units, int(y) / self.units, orient)
        nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
        self.nets = {}
        for statement in re.finditer(r"^\s*-\s+(\S+)(.*?)(?=^\s*[-+]|\Z)", nets, re.S | re.M):
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.group(2))
            self.nets[plain(statement.group(1))] = [(plain(inst), pin) for inst, pin in pins]

    def read_lef(self, path):
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = macro.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                self.sizes[name] = (float(size.group(1)), float(size.group(2)))
            if "CLASS BLOCK" in body:
                pins = {}
                for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                    rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                    if rect:
                        x0, y0, x1, y1 = map(float, rect.groups())
                        pins[pin.group(1).replace("\\", "")] = ((x0 + x1) / 2, (y0 + y1) / 2)
                self.block_pins[name] = pins

    def point(self, inst, pin=None):
        master, x, y, orient = self.cells[inst]
        width, height = self.sizes.get(master, (0.0, 0.0))
        if pin is not None and master in self.block_pins and pin in self.block_pins[master]:
            px, py = self.block_pins[master][pin]
            if orient in ("FS", "S"):
                py = height - py
            if orient in ("FN", "S"):
                px = width - px
            return (x + px, y + py)
        return (x + width / 2, y + height / 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def span(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cones", help="cone description from eco/cones.py")
    parser.add_argument("def_file", help="DEF of the level with its spare groups")
    parser.add_argument("--liberty", required=True, help="folder of the cells' Liberty files")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--max-wire", type=float, required=True, help="longest new net allowed, half-perimeter in um")
    parser.add_argument("--repeat-over", type=float, required=True,
                        help="length in um beyond which a new net takes a spare buffer as a repeater")
    parser.add_argument("--report", required=True, help="gate-by-gate map")
    parser.add_argument("--built", help="name prefix of the nets that the ECO itself added, such as eco1_, for comparison")
    arguments = parser.parse_args()

    paths = sorted(glob.glob(f"{arguments.liberty}/asap7sc7p5t_*_SS_*.lib*"))
    if not paths:
        sys.exit(f"spare_map: no Liberty files in {arguments.liberty}")
    library = cones.read_functions(paths)
    leaves, cells, sinks = read_cones(arguments.cones)
    print(f"spare_map: {len(cells)} cone cells, {len(leaves)} leaves, {len(sinks)} sinks from {arguments.cones}", flush=True)

    # Check the recipes of every master in the cones
    masters = {master for master, _ in cells.values()}
    unknown = sorted(master for master in masters if recipe_of(master) is None)
    if unknown:
        sys.exit(f"spare_map: no recipe for {' '.join(unknown)}")
    check_recipes(library, masters)
    print(f"spare_map: recipes of {len(masters)} masters give their functions on every input", flush=True)

    # Expand the cones into spare gates
    gates = []
    for name, (master, pins) in cells.items():
        local = {}
        outputs = library[master][0]
        for pin, net in pins.items():
            local["Y" if pin in outputs else pin] = net
        for index, (kind, output, inputs) in enumerate(recipe_of(master)):
            for net_name in [output] + inputs:
                if net_name not in local:
                    local[net_name] = f"{name}/{net_name}"
            gates.append({"cell": name, "kind": kind, "output": local[output],
                          "inputs": [local[net] for net in inputs]})

    # Read the layout: spares by kind, and the pins of the leaves and sinks
    lefs = sorted(glob.glob(f"{os.path.dirname(arguments.liberty.rstrip('/'))}/../lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    print(f"spare_map: reading {arguments.def_file}", flush=True)
    layout = Layout(arguments.def_file, lefs + arguments.lef)
    spares = {}
    for name in layout.cells:
        match = re.match(r"spare_g\d+_([a-z0-9]+)_\d+$", name)
        if match and match.group(1) in SPARE_CELLS:
            spares.setdefault(match.group(1), []).append(name)
    if not spares:
        sys.exit(f"spare_map: {arguments.def_file} holds no spare cells")

    fixed = {}
    for net, spec in leaves.items():
        if spec[0] == "const":
            continue
        points = []
        for name in spec[1:]:
            for inst, pin in layout.nets.get(name, []):
                if inst != "PIN" and inst in layout.cells:
                    points.append(layout.point(inst, pin))
        if not points:
            sys.exit(f"spare_map: leaf {net} has no placed pin in {arguments.def_file}")
        fixed[net] = points
    sink_points = {}
    for name, pin, net in sinks:
        if name not in layout.cells:
            sys.exit(f"spare_map: register {name} is not in {arguments.def_file}")
        sink_points.setdefault(net, []).append(layout.point(name, pin))

    # Drivers and loads of every net of the spare gates
    loads = {}
    for index, gate in enumerate(gates):
        for net in gate["inputs"]:
            loads.setdefault(net, []).append(index)
    driver = {gate["output"]: index for index, gate in enumerate(gates)}

    def neighbour_points(index, where):
        gate = gates[index]
        points = []
        for net in gate["inputs"]:
            if net in fixed:
                points.append(min(fixed[net], key=lambda p: distance(p, where.get(index, p))))
            elif net in driver and driver[net] in where:
                points.append(where[driver[net]])
        net = gate["output"]
        points += sink_points.get(net, [])
        points += [where[load] for load in loads.get(net, []) if load in where]
        return points

    # Find each gate's place from its fixed pins, then from its neighbours
    ideal = {}
    for _ in range(6):
        for index in range(len(gates)):
            points = neighbour_points(index, ideal)
            if points:
                ideal[index] = mean(points)
    centre = mean(list(ideal.values()))
    for index in range(len(gates)):
        ideal.setdefault(index, centre)

    # Match gates to the nearest free spares of their kind, scarce kinds first,
    # then swap pairs of one kind while the cone's wire gets shorter
    demand = {}
    for index, gate in enumerate(gates):
        demand.setdefault(gate["kind"], []).append(index)
    short = {kind: (len(members), len(spares.get(kind, []))) for kind, members in demand.items()
             if len(members) > len(spares.get(kind, []))}
    if short:
        text = ", ".join(f"{kind} {need} of {have}" for kind, (need, have) in short.items())
        sys.exit(f"spare_map: FAIL, too few spares: {text}")
    place = {}
    assigned = {}
    for kind in sorted(demand, key=lambda k: len(spares[k]) - len(demand[k])):
        free = sorted(spares[kind])
        pending = list(demand[kind])
        while pending:
            index, spare = min(((i, s) for i in pending for s in free),
                               key=lambda pair: distance(ideal[pair[0]], layout.point(pair[1])))
            assigned[index] = spare
            place[index] = layout.point(spare)
            pending.remove(index)
            free.remove(spare)

    def cost(index, where):
        return sum(distance(where[index], point) for point in neighbour_points(index, where))

    for _ in range(4):
        improved = 0
        for kind, members in demand.items():
            for first, second in itertools.combinations(members, 2):
                before = cost(first, place) + cost(second, place)
                place[first], place[second] = place[second], place[first]
                after = cost(first, place) + cost(second, place)
                if after < before - 1e-6:
                    assigned[first], assigned[second] = assigned[second], assigned[first]
                    improved += 1
                else:
                    place[first], place[second] = place[second], place[first]
            used = set(assigned[i] for i in members)
            for index in members:
                for spare in spares[kind]:
                    if spare in used:
                        continue
                    old = place[index]
                    before = cost(index, place)
                    place[index] = layout.point(spare)
                    if cost(index, place) < before - 1e-6:
                        used.discard(assigned[index])
                        assigned[index] = spare
                        used.add(spare)
                        improved += 1
                    else:
                        place[index] = old
        if not improved:
            break

    # Length of every net that the rebuilt cones add, on the spares and with
    # each gate at its own place
    def net_lengths(where):
        lengths = {}
        for net in set(loads) | set(driver) | set(sink_points):
            points = []
            if net in driver:
                points.append(where[driver[net]])
            points += [where[load] for load in loads.get(net, [])]
            points += sink_points.get(net, [])
            if net in fixed:
                points.append(min(fixed[net], key=lambda p: min(distance(p, q) for q in points)))
            elif net in leaves:
                continue
            if len(points) > 1:
                lengths[net] = span(points)
        return lengths

    wires = net_lengths(place)
    own = net_lengths(ideal)
    longest = max(wires, key=wires.get)
    detour = {net: wires[net] - own.get(net, 0.0) for net in wires}
    worst = max(detour, key=detour.get)
    moved = max(distance(place[index], ideal[index]) for index in place)
    groups = sorted({re.match(r"(spare_g\d+)_", spare).group(1) for spare in assigned.values()})

    with open(arguments.report, "w") as report:
        report.write(f"# Generated by eco/spare_map.py from {arguments.cones} and {arguments.def_file}\n")
        report.write(f"# {len(cells)} cone cells as {len(gates)} spare gates in {len(groups)} groups; "
                     f"longest new net {wires[longest]:.1f} um ({longest})\n")
        for index, gate in enumerate(gates):
            x, y = place[index]
            own_x, own_y = ideal[index]
            report.write(f"gate {gate['cell']} {gate['kind']} {assigned[index]} {x:.2f} {y:.2f} {own_x:.2f} {own_y:.2f}\n")
        for net in sorted(wires, key=wires.get, reverse=True):
            report.write(f"net {net} {wires[net]:.1f} {own.get(net, 0.0):.1f}\n")

    # The same figure for the nets that the ECO itself added
    if arguments.built:
        built = {}
        for net, pins in layout.nets.items():
            if not net.startswith(arguments.built):
                continue
            points = [layout.point(inst, pin) for inst, pin in pins if inst in layout.cells]
            if len(points) > 1:
                built[net] = span(points)
        if built:
            longest_built = max(built, key=built.get)
            print(f"spare_map: as built, {len(built)} nets named {arguments.built}*, "
                  f"longest {built[longest_built]:.1f} um ({longest_built})")

    for kind in sorted(demand):
        print(f"spare_map: {kind:6s} {len(demand[kind]):4d} used of {len(spares[kind]):4d}")
    print(f"spare_map: {len(cells)} cone cells matched as {len(gates)} spare gates in {len(groups)} groups")
    print(f"spare_map: new nets {len(wires)}, total {sum(wires.values()):.0f} um, longest {wires[longest]:.1f} um ({longest})")
    print(f"spare_map: with each gate at its own place, total {sum(own.values()):.0f} um, longest {max(own.values()):.1f} um")
    print(f"spare_map: spares lie at most {moved:.1f} um from their gates' places, and lengthen a net by at most "
          f"{detour[worst]:.1f} um ({worst}, {own.get(worst, 0.0):.1f} to {wires[worst]:.1f} um)")
    failures = 0
    if wires[longest] > arguments.max_wire:
        over = sum(1 for length in wires.values() if length > arguments.max_wire)
        print(f"spare_map: FAIL, {over} new nets are longer than {arguments.max_wire:.0f} um")
        failures += 1
    repeated = sum(1 for length in wires.values() if length > arguments.repeat_over)
    free_buffers = len(spares.get("buf", [])) - len(demand.get("buf", []))
    verdict = "ok  " if repeated <= free_buffers else "FAIL"
    print(f"spare_map: {verdict} {repeated} new nets over {arguments.repeat_over:.0f} um take a repeater, {free_buffers} spare buffers are free")
    if verdict == "FAIL":
        failures += 1
    if failures:
        sys.exit(1)
    print(f"spare_map: PASS, every new net within {arguments.max_wire:.0f} um, report in {arguments.report}")


if __name__ == "__main__":
    main()
