#!/usr/bin/env python3
"""Compares the port arcs of a timing model with flat timing of the routed design."""
import argparse
import bisect
import csv
import re
import sys

INTERFACES = [
    ("mesh_req", "mesh request"),
    ("mesh_rsp", "mesh response"),
    ("mem_", "memory"),
    ("ahb_", "AHB"),
    ("jtag_", "TAP"),
    ("scan_", "scan"),
]
TIMING_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "late": "rising_edge", "early": "rising_edge"}


class LibertyError(Exception):
    pass


def parse_groups(text):
    """Nested groups of a Liberty file as (kind, name, attributes, children) tuples."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;)|(\w+)\s*:\s*("[^"]*"|[^;]+);|(\}))')
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise LibertyError(f"line {line}: cannot read {text[position:position + 40].strip()!r}")
            break
        position = match.end()
        group, argument, opener, attribute, value, closer = match.groups()
        if closer:
            if len(stack) == 1:
                raise LibertyError("unbalanced braces")
            stack.pop()
        elif group and opener == "{":
            node = (group, argument.strip().strip('"'), {}, [])
            stack[-1][3].append(node)
            stack.append(node)
        elif group:
            stack[-1][2].setdefault(group, []).append(argument.strip())
        else:
            stack[-1][2][attribute] = value.strip().strip('"')
    if len(stack) != 1:
        raise LibertyError("unbalanced braces")
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace(" ", "").split(",") if value]


class Model:
    def __init__(self, path):
        with open(path) as handle:
            root = parse_groups(handle.read())
        libraries = [child for child in root[3] if child[0] == "library"]
        if len(libraries) != 1:
            raise LibertyError(f"{len(libraries)} library groups")
        library = libraries[0]
        self.name = library[1]
        self.templates = {child[1]: child for child in library[3] if child[0] == "lu_table_template"}
        cells = [child for child in library[3] if child[0] == "cell"]
        if len(cells) != 1:
            raise LibertyError(f"{len(cells)} cells in the model")
        self.pins = {}
        for child in cells[0][3]:
            for pin in [child] + [grandchild for grandchild in child[3] if child[0] == "bus"]:
                if pin[0] == "pin":
                    self.pins[pin[1]] = pin

    def axes(self, table):
        template = self.templates.get(table[1])
        if template is None:
            raise LibertyError(f"table template {table[1]} is not defined")
        attributes = dict(template[2])
        attributes.update({key: value for key, value in table[2].items() if key.startswith("index_")})
        axes = []
        for number in (1, 2):
            variable = attributes.get(f"variable_{number}")
            if variable is None:
                break
            index = attributes.get(f"index_{number}")
            if not index:
                raise LibertyError(f"template {table[1]} has no index_{number}")
            axes.append((variable, numbers(index[0])))
        return axes

    def lookup(self, port, check, clock, transition, slew, load):
        pin = self.pins.get(port)
        if pin is None:
            raise LibertyError(f"no pin {port}")
        arcs = [group for group in pin[3] if group[0] == "timing"
                and group[2].get("related_pin") == clock and group[2].get("timing_type") == TIMING_TYPES[check]]
        if check in ("late", "early"):
            arcs = [arc for arc in arcs if ("sdf_cond" in arc[2]) == (check == "early")]
        if len(arcs) != 1:
            raise LibertyError(f"{len(arcs)} {TIMING_TYPES[check]} arcs from {clock}" +
                               (f" ({check})" if check in ("late", "early") else ""))
        kind = (f"{transition}_constraint" if check in ("setup", "hold") else f"cell_{transition}")
        tables = [group for group in arcs[0][3] if group[0] == kind]
        if len(tables) != 1:
            raise LibertyError(f"no {kind} table")
        table = tables[0]
        capacitance = float(pin[2].get("capacitance", "0"))
        point = {
            "related_pin_transition": 0.0,
            "input_net_transition": 0.0,
            "constrained_pin_transition": slew,
            "total_output_net_capacitance": load + capacitance,
        }
        axes = self.axes(table)
        rows = [numbers(row) for text in table[2].get("values", []) for row in re.findall(r'"([^"]*)"', text)]
        if not rows:
            raise LibertyError(f"{kind} table has no values")
        try:
            coordinates = [(point[variable], index) for variable, index in axes]
        except KeyError as missing:
            raise LibertyError(f"{kind} table on an unknown variable {missing}")
        return interpolate(rows, coordinates)


def weights(value, index):
    if len(index) == 1:
        return [(0, 1.0)]
    position = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    low, high = index[position], index[position + 1]
    fraction = (value - low) / (high - low)
    return [(position, 1.0 - fraction), (position + 1, fraction)]


def interpolate(rows, coordinates):
    if len(coordinates) == 1:
        values = rows[0]
        return sum(values[i] * w for i, w in weights(*coordinates[0]))
    return sum(rows[i][j] * wi * wj for i, wi in weights(*coordinates[0]) for j, wj in weights(*coordinates[1]))


def interface(port):
    for prefix, name in INTERFACES:
        if port.startswith(prefix):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "FLAT"),
                        help="a corner's model and the flat timing of its arcs (flow/handoff/flat_arcs.tcl)")
    parser.add_argument("--tolerance", type=float, default=10.0, help="largest difference, in ps")
    parser.add_argument("--delay-derate", nargs=2, type=float, default=[1.0, 1.0], metavar=("EARLY", "LATE"),
                        help="derates that the user of the model puts on its delay arcs, as on any cell")
    parser.add_argument("--out", help="the table, also printed")
    args = parser.parse_args()

    early, late = args.delay_derate
    lines = [f"Model delay arcs derated by {early:g} early and {late:g} late, checks as written; tolerance {args.tolerance:g} ps", ""]
    faults = []
    header = (f"{'Interface':<14} {'Port':<18} {'Check':<6} {'Tr':<5} {'Clock':<9} {'Corner':<6} {'Model':>9} "
              f"{'Derated':>9} {'Flat':>9} {'Delta':>7}  Result")
    lines += [header, "-" * len(header)]
    for corner, liberty, flat in args.corner:
        try:
            model = Model(liberty)
        except (OSError, LibertyError) as error:
            faults.append(f"{corner}: cannot read {liberty}: {error}")
            continue
        if not model.name.endswith(f"_{corner}"):
            faults.append(f"{corner}: {liberty} holds library {model.name}, not one of corner {corner}")
        try:
            with open(flat) as handle:
                rows = list(csv.DictReader(handle, delimiter="\t"))
        except OSError as error:
            faults.append(f"{corner}: cannot read {flat}: {error}")
            continue
        if not rows:
            faults.append(f"{corner}: {flat} holds no arcs")
        for number, row in enumerate(rows, start=2):
            try:
                port, check, clock, transition = row["port"], row["check"], row["clock"], row["transition"]
                slew, load = float(row["slew_ps"]), float(row["load_ff"])
                if check not in TIMING_TYPES or transition not in ("rise", "fall"):
                    raise ValueError(f"check {check!r}, transition {transition!r}")
                flat_text = row["flat_ps"]
            except (KeyError, TypeError, ValueError) as error:
                faults.append(f"{flat}:{number}: cannot read the line ({error})")
                continue
            label = f"{interface(port):<14} {port:<18} {check:<6} {transition:<5} {clock:<9} {corner:<6}"
            if flat_text == "none":
                faults.append(f"{corner}: {port} {check} {transition}: no flat path from {clock}")
                lines.append(f"{label} {'-':>9} {'-':>9} {'none':>9} {'-':>7}  FAIL")
                continue
            try:
                value = model.lookup(port, check, clock, transition, slew, load)
            except LibertyError as error:
                faults.append(f"{corner}: {port} {check} {transition}: {error}")
                lines.append(f"{label} {'none':>9} {'-':>9} {float(flat_text):9.1f} {'-':>7}  FAIL")
                continue
            written = value
            if check in ("late", "early"):
                value *= late if check == "late" else early
            delta = value - float(flat_text)
            result = "pass" if abs(delta) <= args.tolerance else "FAIL"
            if result == "FAIL":
                faults.append(f"{corner}: {port} {check} {transition}: model {value:.1f} ps, flat {float(flat_text):.1f} ps, "
                              f"{delta:+.1f} ps beyond {args.tolerance:g}")
            lines.append(f"{label} {written:9.1f} {value:9.1f} {float(flat_text):9.1f} {delta:+7.1f}  {result}")

    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults]
    checked = sum(1 for line in lines if line.endswith("pass") or line.endswith("FAIL"))
    lines.append(f"{'FAIL' if faults else 'pass'}: {checked} arcs within {args.tolerance:g} ps" if not faults
                 else f"FAIL: {len(faults)} faults in {checked} arcs, tolerance {args.tolerance:g} ps")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
