#!/usr/bin/env python3
"""Standard-cell utilization of a level's free rows: cell area over the core less its macros and keep-outs."""

import argparse
import sys

from lefdef import LayoutError, is_block, masters_of, physical_kind, placed_size, read_def, read_lef


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def clip(box, limit):
    clipped = (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def measure(design, masters, sites, keepout):
    masters_of(design, masters)
    scale = 1.0 / design.units

    row_boxes = []
    for row in design.rows:
        if row["site"] not in sites:
            raise LayoutError(f"{design.path}: row {row['name']} uses site {row['site']}, which no LEF defines")
        width, height = sites[row["site"]]
        x0 = row["x"] * scale
        y0 = row["y"] * scale
        x1 = x0 + (row["count_x"] - 1) * row["step_x"] * scale + width
        y1 = y0 + (row["count_y"] - 1) * row["step_y"] * scale + height
        row_boxes.append((x0, y0, x1, y1))
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))

    areas = {"logic": 0.0, "tap": 0.0, "fill and decap": 0.0, "blocks": 0.0}
    blocked = []
    unplaced = 0
    for component in design.components:
        master = masters[component.master]
        width, height = placed_size(master, component.orient)
        if component.status == "UNPLACED":
            unplaced += 1
        if is_block(master):
            if component.status == "UNPLACED":
                raise LayoutError(f"{design.path}: block {component.name} is not placed")
            if component.halo:
                left, bottom, right, top = (value * scale for value in component.halo)
            else:
                left, bottom, right, top = (keepout,) * 4
            box = (component.x * scale, component.y * scale, component.x * scale + width, component.y * scale + height)
            areas["blocks"] += width * height
            blocked.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))
            continue
        kind = physical_kind(master)
        if kind == "tap":
            areas["tap"] += width * height
        elif kind:
            areas["fill and decap"] += width * height
        else:
            areas["logic"] += width * height

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked_area = union_area([box for box in (clip(b, core) for b in blocked) if box])
    row_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in row_boxes)
    return {"core": core, "core_area": core_area, "blocked_area": blocked_area, "free_area": core_area - blocked_area,
            "row_area": row_area, "areas": areas, "blocks": len(blocked), "unplaced": unplaced}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and block LEFs")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the level at the stage to report")
    parser.add_argument("--keepout", type=float, required=True, help="keep-out around a block without a DEF halo, um")
    parser.add_argument("--max-utilization", type=float, required=True, help="target utilization as a fraction")
    parser.add_argument("--out", help="report file, besides standard output")
    args = parser.parse_args()

    try:
        masters, sites = read_lef(args.lef)
        design = read_def(args.def_path)
        result = measure(design, masters, sites, args.keepout)
    except LayoutError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    if result["free_area"] <= 0:
        print(f"error: {design.path}: the blocks and keep-outs cover the whole core", file=sys.stderr)
        return 2

    areas = result["areas"]
    cells = areas["logic"] + areas["tap"]
    utilization = cells / result["free_area"]
    overall = (cells + areas["blocks"]) / result["core_area"]
    core = result["core"]
    failures = []
    if result["unplaced"]:
        failures.append(f"{result['unplaced']} components are not placed")
    if utilization > args.max_utilization:
        failures.append(f"utilization {utilization:.1%} is above the target of {args.max_utilization:.0%}")

    core_label = "core ({:.3f} {:.3f} {:.3f} {:.3f})".format(*core)
    blocks_label = f"blocks and macros ({result['blocks']}) with keep-outs"
    lines = [
        f"Utilization of {design.name} from {design.path}",
        "",
        f"{'item':<44} {'area (um2)':>12}",
        "-" * 57,
        f"{core_label:<44} {result['core_area']:>12.2f}",
        f"{blocks_label:<44} {result['blocked_area']:>12.2f}",
        f"{'free area':<44} {result['free_area']:>12.2f}",
        f"{'rows, for comparison':<44} {result['row_area']:>12.2f}",
        f"{'logic cells':<44} {areas['logic']:>12.2f}",
        f"{'tap cells':<44} {areas['tap']:>12.2f}",
        f"{'fill and decap cells, not counted':<44} {areas['fill and decap']:>12.2f}",
        f"{'blocks and macros, own area':<44} {areas['blocks']:>12.2f}",
        "",
        f"Utilization (logic and tap cells over the free area): {utilization:.1%}",
        f"Cells and blocks over the core, for comparison: {overall:.1%}",
        f"Limit: at most the target of {args.max_utilization:.0%}",
    ]
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append("FAIL" if failures else "PASS")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
