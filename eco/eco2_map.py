#!/usr/bin/env python3
"""ECO 2 written gate by gate onto the spare cells of the top base."""

import argparse
import glob
import os
import re
import sys
from functools import lru_cache

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cones  # noqa: E402
from spare_map import Layout, distance, mean  # noqa: E402

LANES = 8
ERROR_BITS = 12
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")
SPARE = re.compile(r"^(spare_g(\d+))_([a-z0-9]+)_(\d+)$")
COUNT_REGISTERS = re.compile(r"^u_loop\.(hit_count|update_reciprocal|update_start)\b")

# Spare kinds as the base names them, with the master's function pins
KINDS = {
    "inv": ("INVx2", ["A"], "Y"),
    "buf": ("BUFx4", ["A"], "Y"),
    "nand2": ("NAND2x1", ["A", "B"], "Y"),
    "nor3": ("NOR3x1", ["A", "B", "C"], "Y"),
    "nor2": ("NOR2x1", ["A", "B"], "Y"),
    "aoi21": ("AOI21x1", ["A1", "A2", "B"], "Y"),
    "oai21": ("OAI21x1", ["A1", "A2", "B"], "Y"),
    "flop": ("SDFHx1", ["D", "SI", "SE"], "QN"),
}


class Design:
    """Cells, drivers and loads of the base's final netlist."""

    def __init__(self, path, library):
        self.netlist = cones.Netlist(path, library)
        self.library = library
        self.cells = self.netlist.cells
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            outputs = library[master][0] if master in library else {}
            for pin, net in pins.items():
                if pin in outputs:
                    continue
                self.loads.setdefault(self.netlist.resolve(net), []).append((name, pin))

    def master(self, cell):
        return self.cells[cell][0]

    def pin(self, cell, pin):
        return self.netlist.resolve(self.cells[cell][1][pin])

    def driver(self, net):
        return self.netlist.driver.get(net)

    def find(self, pattern):
        found = [name for name in self.cells if re.fullmatch(pattern, name)]
        if len(found) != 1:
            sys.exit(f"eco2_map: {len(found)} cells match {pattern}")
        return found[0]

    def output_nets(self, cell):
        master, pins = self.cells[cell]
        outputs = self.library[master][0] if master in self.library else {}
        return [self.netlist.resolve(net) for pin, net in pins.items() if pin in outputs]

    def tree(self, net):
        """A net and every net that buffers of it drive."""
        nets = [net]
        for cell, pin in self.loads.get(net, []):
            if BUFFER.match(self.master(cell)):
                nets += self.tree(self.output_nets(cell)[0])
        return nets

    def root(self, net):
        """The net above a chain of buffers."""
        while True:
            source = self.driver(net)
            if source is None or not BUFFER.match(self.master(source[0])):
                return net
            net = self.pin(source[0], "A")

    def reach(self, net, memo):
        """Registers that a net reaches through logic, scan inputs left out."""
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        registers = set()
        for cell, pin in self.loads.get(net, []):
            master = self.master(cell)
            if SEQUENTIAL.match(master):
                if pin not in ("SI", "SE", "CLK"):
                    registers.add(cell)
            elif master not in self.library:
                registers.add(cell)
            else:
                for output in self.output_nets(cell):
                    registers |= self.reach(output, memo)
        memo[net] = frozenset(registers)
        return memo[net]


class Plan:
    """Spare cells taken, with their connections, and the pins moved."""

    def __init__(self, design, layout):
        self.design = design
        self.layout = layout
        self.free = {}
        for name, (master, x, y, orient) in layout.cells.items():
            match = SPARE.match(name)
            if match and match.group(3) in KINDS:
                self.free.setdefault(match.group(3), []).append(name)
        self.cells = []
        self.moves = []
        self.nets = []
        self.positions = {}
        self.registers = []

    def where(self, item):
        """Place of a pin given as (cell, pin), or of a taken spare's name."""
        if isinstance(item, tuple):
            return self.layout.point(item[0], item[1])
        return self.positions[item]

    def net_points(self, net):
        points = []
        source = self.design.driver(net)
        if source:
            points.append(self.layout.point(source[0]))
        return points

    def reserve(self, kind, targets):
        """Spares of a kind for several targets, the longest distance least."""
        free = self.free.get(kind, [])
        if len(free) < len(targets):
            sys.exit(f"eco2_map: {len(free)} free spares {kind} for {len(targets)} places")
        options = [sorted(free, key=lambda name: distance(self.layout.point(name), target))[:len(targets) + 2]
                   for target in targets]
        best = [None, None]

        def search(index, taken, worst, total):
            if best[0] is not None and (worst, total) >= (best[0][0], best[0][1]):
                return
            if index == len(targets):
                best[0] = (worst, total)
                best[1] = list(taken)
                return
            for name in options[index]:
                if name in taken:
                    continue
                gap = distance(self.layout.point(name), targets[index])
                search(index + 1, taken + [name], max(worst, gap), total + gap)

        search(0, [], 0.0, 0.0)
        if best[1] is None:
            sys.exit(f"eco2_map: no assignment of spares {kind} found")
        return best[1]

    def take(self, kind, role, inputs, output, near, name=None):
        """Take the free spare of a kind nearest the mean of the given points, or the one named."""
        target = mean(near)
        if not self.free.get(kind):
            sys.exit(f"eco2_map: no free spare {kind} left for {role}")
        best = name or min(self.free[kind], key=lambda name: distance(self.layout.point(name), target))
        self.free[kind].remove(best)
        self.positions[best] = self.layout.point(best)
        master, pins, out_pin = KINDS[kind]
        if len(inputs) != len(pins):
            sys.exit(f"eco2_map: {role} gives {len(inputs)} inputs to a {kind}")
        self.cells.append({"cell": best, "kind": kind, "role": role,
                           "pins": dict(zip(pins, inputs)), "output": (out_pin, output),
                           "distance": distance(self.positions[best], target)})
        return best

    def new_net(self, name):
        self.nets.append(name)
        return name

    def move(self, cell, pin, old, new, reason):
        self.moves.append((cell, pin, old, new, reason))


def build(design, plan, slack, margin):
    d = design
    lanes = []

    for lane in range(LANES):
        valid = d.find(rf"u_acquisition\.report_valid\[{lane}\]\$.*")
        hit = d.find(rf"u_acquisition\.report_hit\[{lane}\]\$.*")
        reported = d.find(rf"u_loop\.reported\[{lane}\]\$.*")
        valid_n = d.pin(valid, "QN")
        hit_n = d.pin(hit, "QN")

        # Clear of the period registers, from the reported flag's own gate
        gate = d.driver(d.pin(reported, "D"))[0]
        if not d.master(gate).startswith("AOI21"):
            sys.exit(f"eco2_map: {reported} takes D from {d.master(gate)}, not an AOI21")
        clear = d.root(d.pin(gate, "B"))

        # Pins of the hit count's cone that see this subcarrier's hit
        memo = {}
        count_pins = []
        hit_tree = set(d.tree(hit_n))
        valid_tree = set(d.tree(valid_n))

        def frontier(net):
            for cell, pin in d.loads.get(net, []):
                master = d.master(cell)
                if BUFFER.match(master) or (SEQUENTIAL.match(master) and pin in ("SI", "SE")):
                    continue
                registers = set()
                for output in d.output_nets(cell) if master in d.library else []:
                    registers |= d.reach(output, memo)
                if SEQUENTIAL.match(master):
                    registers = {cell}
                counting = {r for r in registers if COUNT_REGISTERS.match(r)}
                if not counting:
                    continue
                if counting == registers:
                    count_pins.append((cell, pin, net))
                    continue
                inputs = {d.pin(cell, p) for p in d.cells[cell][1] if p not in ("Y",)}
                if master.startswith("OR2") and inputs <= hit_tree | valid_tree:
                    for branch in d.tree(d.output_nets(cell)[0]):
                        frontier(branch)
                    continue
                sys.exit(f"eco2_map: {cell} ({master}) of subcarrier {lane} feeds the count and other registers")

        for net in sorted(hit_tree):
            frontier(net)
        if not count_pins:
            sys.exit(f"eco2_map: no pin of the hit count sees subcarrier {lane}'s hit")

        # Gate of the hit errors, above its buffers
        roots = None
        for bit in range(ERROR_BITS):
            net = f"u_acquisition.hit_error[{lane * ERROR_BITS + bit}]"
            seen = set()
            source = d.driver(net)
            if source is None:
                sys.exit(f"eco2_map: {net} has no driver")
            for pin, value in d.cells[source[0]][1].items():
                value = d.netlist.resolve(value)
                if pin == source[1]:
                    continue
                value = d.root(value)
                seen.add(value)
                upper = d.driver(value)
                if upper and d.master(upper[0]) in d.library and not SEQUENTIAL.match(d.master(upper[0])):
                    for pin2, value2 in d.cells[upper[0]][1].items():
                        if pin2 != upper[1]:
                            seen.add(d.root(d.netlist.resolve(value2)))
            roots = seen if roots is None else roots & seen
        roots = {r for r in roots if not SEQUENTIAL.match(d.master(d.driver(r)[0]))}
        if len(roots) != 1:
            sys.exit(f"eco2_map: subcarrier {lane} has {len(roots)} common gates of its hit errors: {sorted(roots)}")
        condition_n = roots.pop()
        condition_gate, condition_pin = d.driver(condition_n)
        if not re.match(r"^OR\d", d.master(condition_gate)):
            sys.exit(f"eco2_map: the hit gate of subcarrier {lane} is {d.master(condition_gate)}, not an OR")
        allowed = re.compile(r"^u_acquisition\.(report_error|report_error_sum)\[")
        stray = {r for r in d.reach(condition_n, {}) if not allowed.match(r)}
        if stray:
            sys.exit(f"eco2_map: the hit gate {condition_n} of subcarrier {lane} also reaches {sorted(stray)[:4]}")

        # Error registers and the reports that take them
        errors = []
        for bit in range(ERROR_BITS):
            register = d.find(rf"u_acquisition\.g_lane\[{lane}\]\.error\[{bit}\]\$.*")
            report = d.find(rf"u_acquisition\.report_error\[{lane * ERROR_BITS + bit}\]\$.*")
            errors.append((register, d.pin(register, "QN"), report, d.pin(report, "D")))

        lanes.append({"lane": lane, "valid": valid, "hit": hit, "reported": reported,
                      "valid_n": valid_n, "hit_n": hit_n, "clear": clear, "count_pins": count_pins,
                      "condition_n": condition_n, "condition_gate": condition_gate,
                      "condition_pin": condition_pin, "errors": errors})

    # Nets of the period end, which no new load or moved pin may touch, since
    # the clear settles with little slack and a reroute of it costs more
    clear = lanes[0]["clear"]
    if any(entry["clear"] != clear for entry in lanes):
        sys.exit("eco2_map: the reported flags take their clear from more than one net")
    source = d.driver(clear)
    if source is None or not d.master(source[0]).startswith("INV"):
        sys.exit(f"eco2_map: the clear {clear} is not driven by an inverter")
    clear_n = d.root(d.pin(source[0], "A"))
    period_nets = set(d.tree(clear_n)) | set(d.tree(clear))

    # Spare flip-flops joined to the nearest scan link on their own clock
    # leaf, so that the new shift path has the hold of the link that it splits
    scan_taken = set()

    def join_scan(flop, output, name):
        place = plan.positions[flop]
        leaf = d.pin(flop, "CLK")
        best = None
        for cell, (master, pins) in d.cells.items():
            if not master.startswith("SDFH") or cell in scan_taken or SPARE.match(cell):
                continue
            if cell not in plan.layout.cells or d.pin(cell, "CLK") != leaf:
                continue

            # Split a link whose net carries scan data alone where one is
            # near, else one whose net has the margin for the new load
            scan_net = d.pin(cell, "SI")
            if slack.get(scan_net, -1e9) < margin:
                continue
            alone = slack[scan_net] >= 1e8 and len(d.loads.get(scan_net, [])) == 1
            gap = distance(plan.layout.point(cell), place) + (0.0 if alone else 20.0)
            if best is None or gap < best[0]:
                best = (gap, cell)
        if best is None:
            sys.exit(f"eco2_map: no scan link with {margin:.0f} ps of slack on clock leaf {leaf} of {flop}")
        successor = best[1]
        scan_taken.add(successor)
        entry = next(item for item in plan.cells if item["cell"] == flop)
        entry["pins"]["SI"] = d.pin(successor, "SI")
        entry["pins"]["SE"] = d.pin(successor, "SE")
        plan.move(successor, "SI", d.pin(successor, "SI"), output, f"scan chain through {name}")

    def tap(net, role, need=margin):
        if net in period_nets:
            sys.exit(f"eco2_map: {role} would load {net}, a net of the period end")
        if slack.get(net, -1e9) < need:
            sys.exit(f"eco2_map: {role} would load {net}, which has {slack.get(net)} ps of slack, under {need:.0f}")
        return net

    # Counted flags without a clear. The hit gate's term reads the first-seen
    # and reported flags through one OAI21 on the way from the reported flag
    # to the hit gate, since the pair sums need the gate about 200 ps after
    # the clock edge. The flags' flops stand by the reported flags, whose
    # weak outputs then take short wires, and a NOR and an inverter beside
    # them give hit_counts to the held flag and the next state.
    seen_flops = plan.reserve("flop", [plan.layout.point(entry["reported"]) for entry in lanes])
    for entry, seen_flop in zip(lanes, seen_flops):
        lane = entry["lane"]
        reported_place = plan.layout.point(entry["reported"])
        entry["reported_n"] = tap(d.pin(entry["reported"], "QN"), f"counted[{lane}]")
        entry["seen_n"] = plan.new_net(f"eco2_first_seen_n_{lane}")
        entry["next"] = plan.new_net(f"eco2_first_seen_next_{lane}")
        entry["flop"] = plan.take("flop", f"first_seen[{lane}], QN = ~first_seen",
                                  [entry["next"], None, None], entry["seen_n"], [reported_place], name=seen_flop)
        plan.registers.append((entry["flop"], f"u_loop.first_seen[{lane}]"))
        join_scan(entry["flop"], entry["seen_n"], f"first_seen[{lane}]")

    counted_gates = plan.reserve("nor2", [mean([plan.layout.point(entry["reported"]), plan.positions[entry["flop"]]])
                                          for entry in lanes])
    for entry, counted_gate in zip(lanes, counted_gates):
        lane = entry["lane"]
        counted = plan.new_net(f"eco2_counted_{lane}")
        nor = plan.take("nor2", f"counted[{lane}] = first_seen & reported", [entry["seen_n"], entry["reported_n"]],
                        counted, [plan.layout.point(entry["reported"])], name=counted_gate)
        entry["hit_counts"] = plan.new_net(f"eco2_hit_counts_{lane}")
        plan.take("inv", f"hit_counts[{lane}] = ~counted", [counted], entry["hit_counts"], [plan.positions[nor]])

    for entry in lanes:
        lane = entry["lane"]
        near = [plan.layout.point(entry["valid"]), plan.layout.point(entry["hit"])]
        entry["held_n"] = plan.new_net(f"eco2_hit_counts_held_n_{lane}")
        entry["held"] = plan.take("flop", f"hit_counts_held[{lane}], QN = ~hit_counts_held",
                                  [entry["hit_counts"], None, None], entry["held_n"], near)
        plan.registers.append((entry["held"], f"u_loop.hit_counts_held[{lane}]"))
        join_scan(entry["held"], entry["held_n"], f"hit_counts_held[{lane}]")

    first_gates = plan.reserve("nor3", [mean([plan.layout.point(entry["valid"]), plan.layout.point(entry["hit"])])
                                        for entry in lanes])
    for entry, first_gate in zip(lanes, first_gates):
        lane = entry["lane"]
        rows = [plan.layout.point(entry["valid"]), plan.layout.point(entry["hit"])]

        # First hit of the subcarrier, judged by the flags held a cycle
        # The weak gate sits by the report flops, whose outputs take no long
        # wire, and an inverter beside it drives the count's pins
        first = plan.new_net(f"eco2_first_hit_{lane}")
        nor = plan.take("nor3", f"first_hit[{lane}] = report_valid & report_hit & hit_counts_held",
                        [tap(entry["valid_n"], f"first_hit[{lane}]"), tap(entry["hit_n"], f"first_hit[{lane}]"),
                         entry["held_n"]], first, rows, name=first_gate)
        first_n = plan.new_net(f"eco2_first_hit_n_{lane}")
        plan.take("inv", f"~first_hit[{lane}]", [first], first_n, [plan.positions[nor]])
        for cell, pin, net in entry["count_pins"]:
            plan.move(cell, pin, net, first_n, f"count takes the first hit of subcarrier {lane}")

        # Next first-seen flag, counted | first_hit
        plan.take("nand2", f"first_seen[{lane}] next = counted | first_hit", [entry["hit_counts"], first_n],
                  entry["next"], [plan.positions[entry["flop"]]])

    # Hit errors of the acquisition gated by hit_counts, on the hit gate's
    # input whose net has the most setup slack, so that neither the gate nor
    # the net's other paths lose what they need
    for entry in lanes:
        lane = entry["lane"]
        gate = entry["condition_gate"]
        gate_place = plan.layout.point(gate)
        pins = [pin for pin in d.cells[gate][1] if pin != entry["condition_pin"]]
        early_pin = max(pins, key=lambda pin: slack.get(d.pin(gate, pin), -1e9))
        early = d.pin(gate, early_pin)
        if slack.get(early, -1e9) < margin:
            sys.exit(f"eco2_map: the hit gate {gate} of subcarrier {lane} has no input with {margin:.0f} ps of slack "
                     f"(best {early_pin}, {slack.get(early)} ps)")
        early_n = plan.new_net(f"eco2_hit_term_n_{lane}")
        gated = plan.new_net(f"eco2_hit_term_{lane}")
        term = plan.take("oai21", f"hit gate[{lane}] input {early_pin} | counted",
                         [entry["seen_n"], entry["reported_n"], early_n], gated,
                         [plan.layout.point(entry["reported"]), gate_place])
        plan.take("inv", f"hit gate[{lane}] input {early_pin} inverted", [tap(early, f"hit gate[{lane}]")], early_n,
                  [plan.positions[term]])
        plan.move(gate, early_pin, early, gated,
                  f"hit errors of subcarrier {lane} count only while it has no counted hit ({early_pin} at {slack[early]:.1f} ps)")

    # Reports take the error itself, through inverters by the error
    # registers, whose outputs have little slack to spare for a long wire.
    # An inverter beside the register adds about 1 fF, so a quarter of the
    # margin is asked of these nets.
    for entry in lanes:
        lane = entry["lane"]
        for bit, (register, error_n, report, old) in enumerate(entry["errors"]):
            error = plan.new_net(f"eco2_report_error_{lane * ERROR_BITS + bit}")
            plan.take("inv", f"report_error[{lane}][{bit}] = error", [tap(error_n, f"report_error[{lane}][{bit}]", margin / 4)],
                      error, [plan.layout.point(register)])
            plan.move(report, "D", old, error, f"report of subcarrier {lane} takes its error ungated")

    # Base nets that the map loads or takes a pin from, with their slack
    touched = {}
    for item in plan.cells:
        for pin, net in item["pins"].items():
            if net is not None and net not in plan.nets:
                touched.setdefault(net, set()).add("new load")
    for cell, pin, old, new, reason in plan.moves:
        touched.setdefault(old, set()).add("pin moved off")
    for net in touched:
        if net in period_nets:
            sys.exit(f"eco2_map: the map touches {net}, a net of the period end")
    return lanes, clear, touched


def dead_gates(design, plan):
    """Cells that the moves leave without a load, found repeatedly."""
    loads = {net: list(pins) for net, pins in design.loads.items()}
    for cell, pin, old, new, reason in plan.moves:
        loads[old] = [item for item in loads.get(old, []) if item != (cell, pin)]
    dead = []
    changed = True
    while changed:
        changed = False
        for cell, (master, pins) in design.cells.items():
            if cell in dead or master not in design.library or SEQUENTIAL.match(master) or SPARE.match(cell):
                continue
            outputs = design.output_nets(cell)
            if not outputs or any(loads.get(net) for net in outputs):
                continue
            if any(net in design.netlist.outputs for net in outputs):
                continue
            if any(net in plan.nets or net in [m[3] for m in plan.moves] for net in outputs):
                continue
            if master.startswith(("TIE", "FILLER", "TAP", "DECAP")) or not design.library[master][1]:
                continue
            dead.append(cell)
            changed = True
            for pin, net in pins.items():
                net = design.netlist.resolve(net)
                if pin in design.library[master][0]:
                    continue
                loads[net] = [item for item in loads.get(net, []) if item != (cell, pin)]
    return dead


def nearest_tie(layout, point):
    ties = [name for name in layout.cells if re.fullmatch(r"spare_g\d+_tielo_0", name)]
    return min(ties, key=lambda name: distance(layout.point(name), point))


def tcl_list(items):
    return "{" + " ".join(tcl_word(str(item)) for item in items) + "}"


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) or not text else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--pairs", required=True)
    parser.add_argument("--slack", required=True, help="worst setup slack of each net of the base in ps (eco/eco2_slack.tcl)")
    parser.add_argument("--margin", type=float, default=100.0, help="slack in ps that a net must have to take a new load")
    parser.add_argument("--used", required=True, help="list of the spare cells that the map takes")
    parser.add_argument("--max-wire", type=float, default=200.0)
    arguments = parser.parse_args()

    library = cones.read_functions(sorted(glob.glob(os.path.join(arguments.liberty, "*.lib*"))))
    lefs = []
    for pattern in arguments.lef:
        lefs += sorted(glob.glob(pattern))
    print(f"eco2_map: reading {arguments.netlist}")
    design = Design(arguments.netlist, library)
    layout = Layout(arguments.def_file, lefs)
    plan = Plan(design, layout)
    slack = {}
    for line in open(arguments.slack):
        words = line.split()
        if len(words) == 2 and not line.startswith("#"):
            slack[words[0].replace("\\", "")] = float(words[1])
    if not slack:
        sys.exit(f"eco2_map: {arguments.slack} holds no slack")
    lanes, clear, touched = build(design, plan, slack, arguments.margin)
    dead = dead_gates(design, plan)

    # Ties of the gates left without a load, from the nearest group
    ties = []
    for cell in dead:
        master, pins = design.cells[cell]
        tie = nearest_tie(layout, layout.point(cell))
        for pin, net in pins.items():
            if pin in library[master][0]:
                continue
            ties.append((cell, pin, design.netlist.resolve(net), tie))

    # Net lengths as half perimeters of the new and changed connections
    members = {}
    for entry in plan.cells:
        members.setdefault(entry["output"][1], []).append(plan.positions[entry["cell"]])
        for pin, net in entry["pins"].items():
            members.setdefault(net, []).append(plan.positions[entry["cell"]])
    for cell, pin, old, new, reason in plan.moves:
        members.setdefault(new, []).append(layout.point(cell))
    lengths = {}
    for net, points in members.items():
        source = design.driver(net)
        if source and source[0] in layout.cells:
            points = points + [layout.point(source[0])]
        if net in layout.nets:
            points = points + [layout.point(cell) for cell, pin in layout.nets[net]
                               if cell in layout.cells and cell != "PIN"]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        lengths[net] = max(xs) - min(xs) + max(ys) - min(ys)
    longest = max(lengths.items(), key=lambda item: item[1])

    # Edit script for eco/eco2_edit.tcl
    with open(arguments.tcl, "w") as out:
        out.write(f"# Generated by eco/eco2_map.py from {arguments.netlist}; do not edit\n")
        out.write("set eco2_nets {\n")
        for net in plan.nets:
            out.write(f"    {tcl_word(net)}\n")
        out.write("}\n\nset eco2_cells {\n")
        for entry in plan.cells:
            pins = dict(entry["pins"])
            pins[entry["output"][0]] = entry["output"][1]
            flat = []
            for pin, net in pins.items():
                flat += [pin, net]
            out.write(f"    {tcl_word(entry['cell'])} {tcl_list(flat)}\n")
        out.write("}\n\nset eco2_moves {\n")
        for cell, pin, old, new, reason in plan.moves:
            out.write(f"    {tcl_word(cell)} {pin} {tcl_word(old)} {tcl_word(new)}\n")
        out.write("}\n\nset eco2_ties {\n")
        for cell, pin, old, tie in ties:
            out.write(f"    {tcl_word(cell)} {pin} {tcl_word(old)} {tcl_word(tie)}\n")
        out.write("}\n")

    # Registers made on spare flip-flops, for eco/eco2_check.py
    with open(arguments.pairs, "w") as out:
        out.write(f"# Generated by eco/eco2_map.py from {arguments.netlist}\n")
        for flop, register in plan.registers:
            out.write(f"{flop} {register}\n")

    with open(arguments.used, "w") as out:
        out.write(f"# Generated by eco/eco2_map.py from {arguments.netlist}: spare cells that ECO 2 takes\n")
        for entry in plan.cells:
            out.write(f"{entry['cell']} {entry['kind']}\n")

    # Mapping table
    kinds = {}
    groups = {}
    for entry in plan.cells:
        kinds[entry["kind"]] = kinds.get(entry["kind"], 0) + 1
        group = SPARE.match(entry["cell"]).group(1)
        groups[group] = groups.get(group, 0) + 1
    with open(arguments.table, "w") as out:
        title = "ECO 2 spare map"
        out.write(f"{title}\n{'=' * len(title)}\n\n")
        out.write(f"Generated by eco/eco2_map.py from {arguments.netlist}. Each row is one spare\n")
        out.write("cell of the top base and the function that ECO 2 gives it. A first-seen\n")
        out.write("flip-flop gives ~first_seen on QN, and a held one gives ~hit_counts a\n")
        out.write("cycle later. Pins moved to a new net, the base nets that the map loads\n")
        out.write("or takes a pin from, and gates left without a load follow the cells.\n\n")
        out.write(f"- Spare cells used: {len(plan.cells)} ("
                  + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + ")\n")
        out.write(f"- Groups used: {len(groups)} ("
                  + ", ".join(f"{group} {count}" for group, count in sorted(groups.items())) + ")\n")
        out.write(f"- Period clear: {clear}, which no new or changed net touches\n")
        out.write(f"- Longest new or changed net: {longest[0]}, {longest[1]:.1f} um half perimeter\n")
        out.write(f"- Nets over 100 um: {sum(1 for value in lengths.values() if value > 100)}\n")
        out.write(f"- Pins moved: {len(plan.moves)}; gates left without a load and tied: {len(dead)}\n\n")
        out.write("Cells\n-----\n\n")
        rows = [("Spare", "Function", "Inputs", "Output", "um from target")]
        for entry in plan.cells:
            inputs = ", ".join(f"{pin}={net}" for pin, net in entry["pins"].items())
            rows.append((entry["cell"], entry["role"], inputs, f"{entry['output'][0]}={entry['output'][1]}",
                         f"{entry['distance']:.1f}"))
        write_table(out, rows)
        out.write("\nPins moved\n----------\n\n")
        rows = [("Cell", "Pin", "From", "To", "Reason")]
        rows += [(cell, pin, old, new, reason) for cell, pin, old, new, reason in plan.moves]
        write_table(out, rows)
        out.write("\nBase nets touched\n-----------------\n\n")
        out.write("Setup slack at SS before the edit, from eco/eco2_slack.tcl. A net that no\n")
        out.write("constrained path crosses (scan data, scan enable) is unconstrained.\n\n")
        rows = [("Net", "Change", "Slack (ps)")]
        for net in sorted(touched, key=lambda net: (slack.get(net, 1e9), net)):
            value = slack.get(net)
            text = "not timed" if value is None else ("unconstrained" if value >= 1e8 else f"{value:.1f}")
            rows.append((net, ", ".join(sorted(touched[net])), text))
        write_table(out, rows)
        out.write("\nGates left without a load\n-------------------------\n\n")
        rows = [("Cell", "Pin", "From", "Tie")]
        rows += [(cell, pin, old, tie) for cell, pin, old, tie in ties]
        if len(rows) == 1:
            out.write("None.\n")
        else:
            write_table(out, rows)

    print(f"eco2_map: {len(plan.cells)} spare cells in {len(groups)} groups, {len(plan.moves)} pins moved, "
          f"{len(dead)} gates tied off")
    print(f"eco2_map: longest new or changed net {longest[0]} {longest[1]:.1f} um")
    if longest[1] > arguments.max_wire:
        sys.exit(f"eco2_map: FAIL, {longest[0]} spans {longest[1]:.1f} um, over {arguments.max_wire:.0f} um")


def write_table(out, rows):
    widths = [max(len(str(row[k])) for row in rows) for k in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    out.write(rule + "\n")
    out.write("  ".join(str(rows[0][k]).ljust(widths[k]) for k in range(len(widths))).rstrip() + "\n")
    out.write(rule + "\n")
    for row in rows[1:]:
        out.write("  ".join(str(row[k]).ljust(widths[k]) for k in range(len(widths))).rstrip() + "\n")
    out.write(rule + "\n")


if __name__ == "__main__":
    main()
