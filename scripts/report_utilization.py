#!/usr/bin/env python3
"""Standard-cell utilization of a level: cell area over the rows' area outside the blocks and their keep-outs."""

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

    # Rows under a block or its keep-out, as rows plus blocks less their union
    row_area = union_area(row_boxes)
    covered = row_area + union_area(blocked) - union_area(row_boxes + blocked) if blocked else 0.0
    die = tuple(value * scale for value in design.die)
    return {"die_area": (die[2] - die[0]) * (die[3] - die[1]), "row_area": row_area, "covered_area": covered,
            "free_area": row_area - covered, "areas": areas, "blocks": len(blocked), "unplaced": unplaced}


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
        print(f"error: {design.path}: the blocks and keep-outs cover every row", file=sys.stderr)
        return 2

    areas = result["areas"]
    cells = areas["logic"] + areas["tap"]
    utilization = cells / result["free_area"]
    overall = (cells + areas["blocks"]) / result["die_area"]
    failures = []
    if result["unplaced"]:
        failures.append(f"{result['unplaced']} components are not placed")
    if utilization > args.max_utilization:
        failures.append(f"utilization {utilization:.1%} is above the target of {args.max_utilization:.0%}")

    blocks_label = f"rows under blocks and macros ({result['blocks']}) and keep-outs"
    lines = [
        f"Utilization of {design.name} from {design.path}",
        "",
        f"{'item':<52} {'area (um2)':>12}",
        "-" * 65,
        f"{'die':<52} {result['die_area']:>12.2f}",
        f"{'rows':<52} {result['row_area']:>12.2f}",
        f"{blocks_label:<52} {result['covered_area']:>12.2f}",
        f"{'free rows':<52} {result['free_area']:>12.2f}",
        f"{'logic cells':<52} {areas['logic']:>12.2f}",
        f"{'tap cells':<52} {areas['tap']:>12.2f}",
        f"{'fill and decap cells, not counted':<52} {areas['fill and decap']:>12.2f}",
        f"{'blocks and macros':<52} {areas['blocks']:>12.2f}",
        "",
        f"Utilization (logic and tap cells over the free rows): {utilization:.1%}",
        f"Cells, blocks and macros over the die, for comparison: {overall:.1%}",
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
