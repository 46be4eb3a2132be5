#!/usr/bin/env python3
"""Scan chain balance inside each phase group, from the slice's chain description."""

import argparse
import sys

REQUIRED = ["chain", "phase", "length", "scan-in", "scan-out"]


class DescriptionError(Exception):
    pass


def read_chains(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise DescriptionError(f"{path}: cannot read the chain description ({error.strerror})")

    # Column names from the header comment
    columns = None
    chains = []
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line:
            continue
        if line.startswith("#"):
            words = line[1:].split()
            if all(name in words for name in REQUIRED):
                columns = words
            continue
        if columns is None:
            raise DescriptionError(f"{path}:{number}: chain line before the column header")
        fields = line.split()
        if len(fields) < len(columns):
            raise DescriptionError(f"{path}:{number}: {len(fields)} fields, the header names {len(columns)}: '{line}'")

        # The last column takes the rest of the line, as an order list may
        entry = dict(zip(columns[:-1], fields))
        entry[columns[-1]] = " ".join(fields[len(columns) - 1:])
        try:
            for name in ("chain", "phase", "length"):
                entry[name] = int(entry[name])
        except ValueError:
            raise DescriptionError(f"{path}:{number}: chain, phase and length must be integers: '{line}'")
        if entry["length"] < 0:
            raise DescriptionError(f"{path}:{number}: negative length")
        entry["line"] = number
        chains.append(entry)

    if columns is None:
        raise DescriptionError(f"{path}: no column header naming {', '.join(REQUIRED)}")
    if not chains:
        raise DescriptionError(f"{path}: no chains")
    for name in ("chain", "scan-in", "scan-out"):
        seen = {}
        for entry in chains:
            if entry[name] in seen:
                raise DescriptionError(f"{path}:{entry['line']}: {name} {entry[name]} repeats line {seen[entry[name]]}")
            seen[entry[name]] = entry["line"]
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain description: chain, phase, length, scan-in, scan-out")
    parser.add_argument("--max-spread", type=float, required=True,
                        help="largest (longest - shortest) / shortest inside a phase group, in percent")
    parser.add_argument("--out", help="report file, besides standard output")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
    except DescriptionError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    groups = {}
    for entry in chains:
        groups.setdefault(entry["phase"], []).append(entry)

    failures = []
    header = f"{'phase':>5} {'chains':>6} {'flops':>7} {'shortest':>16} {'longest':>16} {'spread':>8}"
    lines = [f"Scan chain balance from {args.chains}", "", header, "-" * len(header)]
    for phase in sorted(groups):
        members = groups[phase]
        shortest = min(members, key=lambda entry: entry["length"])
        longest = max(members, key=lambda entry: entry["length"])
        low = shortest["length"]
        high = longest["length"]
        flops = sum(entry["length"] for entry in members)
        if low == 0:
            spread_text = "n/a"
            failures.append(f"phase {phase}: chain {shortest['chain']} is empty")
        else:
            spread = 100.0 * (high - low) / low
            spread_text = f"{spread:.1f}%"
            if spread > args.max_spread:
                failures.append(f"phase {phase}: chain {longest['chain']} ({high}) is {spread:.1f}% longer than "
                                f"chain {shortest['chain']} ({low}), above {args.max_spread:g}%")
        low_text = f"{low} (chain {shortest['chain']})"
        high_text = f"{high} (chain {longest['chain']})"
        lines.append(f"{phase:>5} {len(members):>6} {flops:>7} {low_text:>16} {high_text:>16} {spread_text:>8}")

    lines.append("")
    lines.append(f"Spread: (longest - shortest) / shortest inside a phase group; limit {args.max_spread:g}%")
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
