"""Drive bounds of cells from the Liberty tables, and extracted net capacitance.

A cell output may take a wire as long as its load stays within two limits
at the slow corner: the transition that its Liberty table gives at that load
stays under a target slew, and the load stays under the pin's
max_capacitance. The wire is counted at a fixed capacitance per micrometre
of half perimeter, measured on extracted nets of the edited layout.
"""

import glob
import gzip
import os
import re

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def interpolate(xs, ys, x):
    """Linear interpolation in a table axis, extended past its ends."""
    if len(xs) == 1:
        return ys[0]
    k = 0
    while k < len(xs) - 2 and x > xs[k + 1]:
        k += 1
    t = (x - xs[k]) / (xs[k + 1] - xs[k])
    return ys[k] + t * (ys[k + 1] - ys[k])


def block(text, start):
    """Text of the brace block that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for k in range(open_at, len(text)):
        if text[k] == "{":
            depth += 1
        elif text[k] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:k]
    raise ValueError("unbalanced Liberty block")


class Library:
    """Output transition tables, max_capacitance and input capacitance of the
    cells of one corner, read on demand from the Liberty files of a folder."""

    def __init__(self, folder, corner):
        self.files = sorted(glob.glob(os.path.join(folder, f"*_{corner}_*.lib*")))
        if not self.files:
            raise SystemExit(f"drive: no Liberty file of corner {corner} in {folder}")
        self.texts = {}
        self.cells = {}

    def text(self, path):
        if path not in self.texts:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as source:
                self.texts[path] = source.read()
        return self.texts[path]

    def cell(self, master):
        if master in self.cells:
            return self.cells[master]
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        vt = VT_NAMES.get(match.group(1)) if match else None
        candidates = [path for path in self.files if vt and f"_{vt}_" in os.path.basename(path)] or self.files
        for path in candidates:
            text = self.text(path)
            found = re.search(r"\bcell\s*\(\s*\"?" + re.escape(master) + r"\"?\s*\)", text)
            if found:
                self.cells[master] = self.parse(block(text, found.end()))
                return self.cells[master]
        raise SystemExit(f"drive: no cell {master} in the Liberty files of {self.files[0]}'s corner")

    @staticmethod
    def parse(body):
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", body):
            text = block(body, pin.end())
            direction = re.search(r"direction\s*:\s*(\w+)", text).group(1)
            entry = {"direction": direction}
            cap = re.search(r"^\s*capacitance\s*:\s*([\d.eE+-]+)", text, re.M)
            entry["capacitance"] = float(cap.group(1)) if cap else 0.0
            limit = re.search(r"max_capacitance\s*:\s*([\d.eE+-]+)", text)
            entry["max_capacitance"] = float(limit.group(1)) if limit else None
            tables = []
            for table in re.finditer(r"\b(rise_transition|fall_transition)\s*\([^)]*\)", text):
                content = block(text, table.end())
                index_1 = [float(v) for v in re.search(r"index_1\s*\(\s*\"([^\"]+)\"", content).group(1).split(",")]
                index_2 = [float(v) for v in re.search(r"index_2\s*\(\s*\"([^\"]+)\"", content).group(1).split(",")]
                values = re.search(r"values\s*\((.*?)\)\s*;", content, re.S).group(1)
                rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", values)]
                tables.append((index_1, index_2, rows))
            entry["transitions"] = tables
            pins[pin.group(1)] = entry
        return pins

    def input_cap(self, master, pin):
        return self.cell(master)[pin]["capacitance"]

    def slew(self, master, pin, input_slew, load):
        """Worst output transition in ps of a pin at an input slew and a load in fF."""
        worst = 0.0
        for index_1, index_2, rows in self.cell(master)[pin]["transitions"]:
            column = [interpolate(index_2, row, load) for row in rows]
            worst = max(worst, interpolate(index_1, column, input_slew))
        return worst

    def load_limit(self, master, pin, input_slew, target, cap_share):
        """Largest load in fF that keeps the pin's transition under target and
        its load under cap_share of its max_capacitance."""
        low, high = 0.0, 1000.0
        for _ in range(50):
            middle = (low + high) / 2
            if self.slew(master, pin, input_slew, middle) > target:
                high = middle
            else:
                low = middle
        limit = self.cell(master)[pin]["max_capacitance"]
        return min(low, cap_share * limit) if limit else low


def spef_caps(path, wanted):
    """Total capacitance in fF of the named nets of a SPEF file."""
    names = {}
    caps = {}
    scale = 1000.0
    in_map = False
    with open(path) as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"^\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                name = names.get(words[1], words[1].replace("\\", ""))
                if name in wanted:
                    caps[name] = float(words[2]) * scale
    return caps


def assign(costs):
    """Minimum-cost assignment of each row to a distinct column (Hungarian
    method, rows no more than columns). Returns the column of each row."""
    rows = len(costs)
    columns = len(costs[0]) if rows else 0
    if rows > columns:
        raise SystemExit(f"drive: {rows} rows for {columns} columns")
    infinity = float("inf")
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    match = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        match[0] = row
        column0 = 0
        least = [infinity] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column0] = True
            row0 = match[column0]
            delta = infinity
            column1 = 0
            for column in range(1, columns + 1):
                if used[column]:
                    continue
                current = costs[row0 - 1][column - 1] - u[row0] - v[column]
                if current < least[column]:
                    least[column] = current
                    way[column] = column0
                if least[column] < delta:
                    delta = least[column]
                    column1 = column
            for column in range(columns + 1):
                if used[column]:
                    u[match[column]] += delta
                    v[column] -= delta
                else:
                    least[column] -= delta
            column0 = column1
            if match[column0] == 0:
                break
        while True:
            column1 = way[column0]
            match[column0] = match[column1]
            column0 = column1
            if column0 == 0:
                break
    result = [None] * rows
    for column in range(1, columns + 1):
        if match[column]:
            result[match[column] - 1] = column - 1
    return result
