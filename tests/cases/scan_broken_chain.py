#!/usr/bin/env python3
# Netlist with one broken scan chain

import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^\s*(SDF[HL]x\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(", re.S)
PIN = r"\.{}\(\s*(\\\S+\s|[^\s()]+)\s*\)"


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the SI pin of one scan flop moved to its D net.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--flop", type=int, default=1000, help="which scan flop, counted in file order")
    options = parser.parse_args()

    # Find the scan flop
    statements = Path(options.netlist).read_text().split(";")
    count = 0
    for position, statement in enumerate(statements):
        match = FLOP.match(statement)
        if not match:
            continue
        count += 1
        if count < options.flop:
            continue
        data = re.search(PIN.format("D"), statement)
        scan = re.search(PIN.format("SI"), statement)
        if not data or not scan:
            continue

        # Move its SI connection to the D net
        statements[position] = statement[:scan.start(1)] + data.group(1) + statement[scan.end(1):]
        Path(options.copy).parent.mkdir(parents=True, exist_ok=True)
        Path(options.copy).write_text(";".join(statements))
        print(f"scan_broken_chain: SI of {match.group(2).strip()} moved from {scan.group(1).strip()} "
              f"to {data.group(1).strip()}, written to {options.copy}")
        return 0
    print(f"scan_broken_chain: {options.netlist} has fewer than {options.flop} scan flops")
    return 1


if __name__ == "__main__":
    sys.exit(main())
