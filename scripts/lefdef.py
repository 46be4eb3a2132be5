"""LEF and DEF reading for the layout reports."""

import re
from dataclasses import dataclass, field


class LayoutError(Exception):
    pass


@dataclass
class Master:
    name: str
    kind: str
    width: float
    height: float
    source: str


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"
    halo: tuple = None


@dataclass
class Design:
    name: str
    path: str
    units: int = 0
    die: tuple = None
    rows: list = field(default_factory=list)
    components: list = field(default_factory=list)


SIZE = re.compile(r"^SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;$")
CLASS = re.compile(r"^CLASS\s+(.+?)\s*;$")


def read_lef(paths, masters=None, sites=None):
    """Adds the MACRO and SITE blocks of each file to the two tables and returns them."""
    masters = {} if masters is None else masters
    sites = {} if sites is None else sites
    for path in paths:
        try:
            lines = open(path, encoding="utf-8", errors="replace").read().splitlines()
        except OSError as error:
            raise LayoutError(f"{path}: cannot read the LEF ({error.strerror})")
        block = None
        name = None
        skip_until = None
        kind = size = None
        for number, raw in enumerate(lines, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            where = f"{path}:{number}"

            # Pins and obstructions are skipped whole
            if skip_until is not None:
                if line == skip_until:
                    skip_until = None
                continue

            if block is None:
                match = re.match(r"^MACRO\s+(\S+)$", line)
                if match:
                    block, name, kind, size = "macro", match.group(1), None, None
                    continue
                match = re.match(r"^SITE\s+(\S+)$", line)
                if match:
                    block, name, kind, size = "site", match.group(1), None, None
                continue

            if line == f"END {name}":
                if size is None:
                    raise LayoutError(f"{where}: {block} {name} has no SIZE")
                if block == "macro":
                    if kind is None:
                        raise LayoutError(f"{where}: macro {name} has no CLASS")
                    masters[name] = Master(name, kind, size[0], size[1], path)
                else:
                    sites[name] = size
                block = None
                continue
            if block == "macro" and re.match(r"^PIN\s+\S+$", line):
                skip_until = "END " + line.split()[1]
                continue
            if block == "macro" and line == "OBS":
                skip_until = "END"
                continue
            if line.startswith("SIZE"):
                match = SIZE.match(line)
                if not match:
                    raise LayoutError(f"{where}: cannot read '{line}'")
                size = (float(match.group(1)), float(match.group(2)))
            elif line.startswith("CLASS") and block == "macro":
                match = CLASS.match(line)
                if not match:
                    raise LayoutError(f"{where}: cannot read '{line}'")
                kind = " ".join(match.group(1).split())
        if block is not None:
            raise LayoutError(f"{path}: {block} {name} has no END")
    return masters, sites


def physical_kind(master):
    """Fill, tap, decap or other physical-only cells; None for a cell with a function."""
    if master.kind == "CORE WELLTAP":
        return "tap"
    if master.name.upper().startswith("DECAP"):
        return "decap"
    if master.kind in ("CORE SPACER", "CORE ANTENNACELL") or master.kind.startswith("ENDCAP"):
        return "fill" if master.kind == "CORE SPACER" else "other physical"
    return None


def is_block(master):
    return master.kind.split()[0] in ("BLOCK", "RING", "PAD", "COVER")


def placed_size(master, orient):
    if orient in ("E", "W", "FE", "FW"):
        return master.height, master.width
    return master.width, master.height


def numbers(text, where):
    try:
        return [float(value) for value in text]
    except ValueError:
        raise LayoutError(f"{where}: expected numbers, found {' '.join(text)}")


def parse_component(text, where):
    tokens = text.replace(";", " ").split()
    if len(tokens) < 3 or tokens[0] != "-":
        raise LayoutError(f"{where}: cannot read component '{text[:80]}'")
    component = Component(tokens[1], tokens[2], "UNPLACED")
    index = 3
    while index < len(tokens):
        if tokens[index] != "+":
            raise LayoutError(f"{where}: unexpected '{tokens[index]}' in component {component.name}")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"] or index + 4 >= len(tokens):
                raise LayoutError(f"{where}: cannot read the location of component {component.name}")
            component.x, component.y = numbers(tokens[index + 1:index + 3], where)
            component.orient = tokens[index + 4]
            component.status = keyword
            index += 5
        elif keyword == "UNPLACED":
            component.status = keyword
        elif keyword == "HALO":
            if tokens[index:index + 1] == ["SOFT"]:
                index += 1
            component.halo = tuple(numbers(tokens[index:index + 4], where))
            if len(component.halo) != 4:
                raise LayoutError(f"{where}: cannot read the halo of component {component.name}")
            index += 4
        else:
            while index < len(tokens) and tokens[index] != "+":
                index += 1
    return component


def read_def(path, sections=("ROW", "COMPONENTS")):
    """Reads the header, the rows and the components of a DEF, and stops after END COMPONENTS."""
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise LayoutError(f"{path}: cannot read the DEF ({error.strerror})")
    design = Design(name=None, path=path)
    declared = None
    entry = None
    entry_line = 0
    in_components = False
    finished = False
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            where = f"{path}:{number}"

            if in_components:
                if line == "END COMPONENTS":
                    if entry is not None:
                        raise LayoutError(f"{path}:{entry_line}: component without its closing ';'")
                    in_components = False
                    finished = True
                    break
                if entry is None:
                    entry, entry_line = line, number
                else:
                    entry += " " + line
                if entry.endswith(";"):
                    component = parse_component(entry, f"{path}:{entry_line}")
                    design.components.append(component)
                    entry = None
                continue

            if line.startswith("DESIGN "):
                match = re.match(r"^DESIGN\s+(\S+)\s*;$", line)
                if not match:
                    raise LayoutError(f"{where}: cannot read '{line}'")
                design.name = match.group(1)
            elif line.startswith("UNITS "):
                match = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;$", line)
                if not match:
                    raise LayoutError(f"{where}: cannot read '{line}'")
                design.units = int(match.group(1))
            elif line.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) < 2 or not line.endswith(";"):
                    raise LayoutError(f"{where}: cannot read '{line}'")
                xs = [int(x) for x, _ in points]
                ys = [int(y) for _, y in points]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("ROW "):
                match = re.match(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;$", line)
                if not match:
                    raise LayoutError(f"{where}: cannot read '{line}'")
                name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
                design.rows.append({"name": name, "site": site, "x": int(x), "y": int(y),
                                    "count_x": int(count_x or 1), "count_y": int(count_y or 1),
                                    "step_x": int(step_x or 0), "step_y": int(step_y or 0)})
            elif line.startswith("COMPONENTS "):
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", line)
                if not match:
                    raise LayoutError(f"{where}: cannot read '{line}'")
                declared = int(match.group(1))
                in_components = True

    if design.name is None:
        raise LayoutError(f"{path}: no DESIGN statement")
    if not design.units:
        raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS statement")
    if design.die is None:
        raise LayoutError(f"{path}: no DIEAREA")
    if "ROW" in sections and not design.rows:
        raise LayoutError(f"{path}: no ROW statements")
    if "COMPONENTS" in sections:
        if declared is None or not finished:
            raise LayoutError(f"{path}: no complete COMPONENTS section")
        if len(design.components) != declared:
            raise LayoutError(f"{path}: COMPONENTS declares {declared} entries, {len(design.components)} found")
    return design


def masters_of(design, masters):
    missing = sorted({c.master for c in design.components if c.master not in masters})
    if missing:
        shown = ", ".join(missing[:5]) + (" and more" if len(missing) > 5 else "")
        raise LayoutError(f"{design.path}: {len(missing)} masters have no LEF ({shown})")
