#!/usr/bin/env python3
"""Function of a metal-only edit against the changed synthesis."""

import argparse
import fnmatch
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cones  # noqa: E402


def output_nets(netlist, name):
    master, pins = netlist.cells[name]
    return {netlist.resolve(net) for pin, net in pins.items() if pin in netlist.library[master][0]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edited", help="netlist of the edited database")
    parser.add_argument("changed", help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", required=True, help="folder of the cells' Liberty files")
    parser.add_argument("--pairs", required=True,
                        help="new registers made on spares: the edited name and the changed register's name before its $")
    parser.add_argument("--ignore-ports", default="", help="output ports that the layout added or rewired (scan), as globs")
    arguments = parser.parse_args()

    paths = sorted(glob.glob(f"{arguments.liberty}/asap7sc7p5t_*_SS_*.lib*"))
    if not paths:
        sys.exit(f"eco2_check: no Liberty files in {arguments.liberty}")
    library = cones.read_functions(paths)
    print(f"eco2_check: reading {arguments.edited}", flush=True)
    edited = cones.Netlist(arguments.edited, library)
    print(f"eco2_check: reading {arguments.changed}", flush=True)
    changed = cones.Netlist(arguments.changed, library)
    for netlist in (edited, changed):
        unknown = sorted({master for master, pins in netlist.cells.values()
                          if "_ASAP7_75t_" in master and pins and master not in library})
        if unknown:
            sys.exit(f"eco2_check: cells without Liberty: {' '.join(unknown)}")

    print(f"eco2_check: simulating both netlists with {cones.WIDTH} random words on their leaves", flush=True)
    edited.simulate()
    changed.simulate()
    edited_only = edited.registers() - changed.registers()
    changed_only = changed.registers() - edited.registers()

    # New registers on spare flip-flops take the word of their partners
    stems = {name.split("$")[0]: name for name in changed_only}
    named = {}
    for line in open(arguments.pairs):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2 or words[0] not in edited_only or words[1] not in stems:
            sys.exit(f"eco2_check: pair '{line.strip()}' names no register that is in one netlist only")
        named[words[0]] = stems[words[1]]
    if not named:
        sys.exit(f"eco2_check: {arguments.pairs} pairs no register")
    for partner, name in named.items():
        master, pins = changed.cells[name]
        edited_pins = edited.cells[partner][1]
        for pin in library[master][0]:
            if pin in pins and pin in edited_pins:
                changed.override[("cell", name, pin)] = edited.value[edited.resolve(edited_pins[pin])]
        print(f"eco2_check: register {name} is made on {partner}")
    changed.simulate()

    # Registers that drive nothing, the unused spare flip-flops, can change
    # no sink
    loads = set()
    for name, (master, pins) in edited.cells.items():
        for pin, net in pins.items():
            if not (edited.is_cell(master) and pin in library[master][0]):
                loads.add(edited.resolve(net))
    loads |= {edited.resolve(port) for port in edited.outputs}
    unloaded = {name for name in edited_only - set(named) if not output_nets(edited, name) & loads}
    print(f"eco2_check: {len(unloaded)} registers of {arguments.edited} drive nothing and are left out")
    edited_only -= unloaded | set(named)
    changed_only -= set(named.values())
    if edited_only or changed_only:
        paired = cones.pair_registers(edited, changed, edited_only, changed_only)
        changed.align(edited, changed_only - set(paired.values()))
        edited.align(changed, edited_only - set(paired))
        edited.simulate()
        changed.simulate()

    # Every sink of the changed netlist against its counterpart
    edited_sinks = edited.sinks()
    for partner, name in named.items():
        for (cell, pin), net in list(edited_sinks.items()):
            if cell == partner:
                edited_sinks[(name, pin)] = net
    ignored = arguments.ignore_ports.split()
    changed_sinks = {key: net for key, net in changed.sinks().items() if key[0] not in changed_only
                     and not (key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in ignored))}
    missing = sorted(key for key in changed_sinks if key not in edited_sinks)
    for key in missing[:20]:
        print(f"eco2_check: sink of the changed netlist not in the edited one: {key}")
    if missing:
        sys.exit(f"eco2_check: FAIL, {len(missing)} sinks have no counterpart in {arguments.edited}")
    differ = sorted(key for key, net in changed_sinks.items()
                    if changed.value[net] != edited.value[edited_sinks[key]])
    for name, pin in differ:
        print(f"eco2_check: sink {name} {pin} differs")
    if differ:
        sys.exit(f"eco2_check: FAIL, {len(differ)} of {len(changed_sinks)} sinks of {arguments.edited} differ from {arguments.changed}")
    print(f"eco2_check: PASS, {len(changed_sinks)} sinks of {arguments.edited} have the function of {arguments.changed}")


if __name__ == "__main__":
    main()
