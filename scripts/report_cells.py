#!/usr/bin/env python3
"""Counts the standard cells of each level by threshold voltage and holds the SLVT share to its limit."""

import argparse
import sys

from lefdef import LayoutError, is_block, masters_of, physical_kind, read_def, read_lef

VT_SUFFIXES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
VT_ORDER = ["RVT", "LVT", "SLVT", "SRAM"]
PHYSICAL_ORDER = ["tap", "fill", "decap", "other physical"]


def threshold_of(master):
    suffix = master.rsplit("_", 1)[-1] if "_ASAP7_75t_" in master else None
    if suffix not in VT_SUFFIXES:
        raise LayoutError(f"cannot tell the threshold voltage of {master}")
    return VT_SUFFIXES[suffix]


def count_level(design, masters):
    masters_of(design, masters)
    counts = dict.fromkeys(VT_ORDER + PHYSICAL_ORDER, 0)
    blocks = {}
    for component in design.components:
        master = masters[component.master]
        if is_block(master):
            blocks[master.name] = blocks.get(master.name, 0) + 1
            continue
        if not master.kind.startswith("CORE"):
            raise LayoutError(f"{design.path}: {component.name} is a {master.kind} cell ({master.name})")
        kind = physical_kind(master)
        counts[kind if kind else threshold_of(master.name)] += 1
    return counts, blocks


def share(counts):
    total = sum(counts[vt] for vt in VT_ORDER)
    return total, (100.0 * counts["SLVT"] / total if total else None)


def whole_counts(name, levels):
    _, counts, blocks = levels[name]
    total = dict(counts)
    for block, instances in blocks.items():
        if block in levels:
            inner = whole_counts(block, levels)
            for key in total:
                total[key] += instances * inner[key]
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and block LEFs")
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="DEF of each level")
    parser.add_argument("--partitions", nargs="*", default=[], help="hardened blocks whose own DEF must be given")
    parser.add_argument("--max-slvt", type=float, required=True, help="largest SLVT share, in percent")
    parser.add_argument("--out", help="report file, besides standard output")
    args = parser.parse_args()

    try:
        masters, _ = read_lef(args.lef)
        levels = {}
        for path in args.defs:
            design = read_def(path, sections=("COMPONENTS",))
            counts, blocks = count_level(design, masters)
            levels[design.name] = (path, counts, blocks)
    except LayoutError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    instanced = {block for _, _, blocks in levels.values() for block in blocks}
    missing = sorted((instanced & set(args.partitions)) - set(levels))
    if missing:
        print(f"error: no DEF given for the partition {', '.join(missing)}", file=sys.stderr)
        return 2

    # A level that holds partitions is also counted whole, each partition once per instance
    rows = [(name, levels[name][1]) for name in levels]
    for name in levels:
        if name not in instanced and any(block in levels for block in levels[name][2]):
            rows.append((f"{name} whole", whole_counts(name, levels)))

    header = f"{'level':<22} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SRAM':>6} {'cells':>8} {'SLVT share':>11}"
    lines = ["Standard cells by threshold voltage", "", header, "-" * len(header)]
    failures = []
    for label, counts in rows:
        total, slvt = share(counts)
        shown = "n/a" if slvt is None else f"{slvt:.2f}%"
        lines.append(f"{label:<22} {counts['RVT']:>8} {counts['LVT']:>8} {counts['SLVT']:>8} {counts['SRAM']:>6} "
                     f"{total:>8} {shown:>11}")
        if slvt is None:
            failures.append(f"{label} has no standard cells")
        elif slvt > args.max_slvt:
            failures.append(f"{label}: SLVT share {slvt:.2f}% is above {args.max_slvt:g}%")

    header = f"{'level':<22} " + " ".join(f"{kind:>14}" for kind in PHYSICAL_ORDER)
    lines += ["", "Physical-only cells, not in the share", "", header, "-" * len(header)]
    for label, counts in rows:
        lines.append(f"{label:<22} " + " ".join(f"{counts[kind]:>14}" for kind in PHYSICAL_ORDER))

    lines.append("")
    for name in levels:
        path, _, blocks = levels[name]
        held = ", ".join(f"{count} x {block}" for block, count in sorted(blocks.items())) or "none"
        lines.append(f"{name}: {path}; blocks and macros {held}")
    lines.append(f"Limit: SLVT share at most {args.max_slvt:g}% of the standard cells at every level and whole")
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
