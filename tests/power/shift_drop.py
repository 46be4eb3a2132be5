#!/usr/bin/env python3
"""Power and static drop of the bank under the shift workload, judged against the bank's limit."""

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"{path} cannot be read: {error.strerror}")


def macro_figures(workload_file):
    power = tomllib.loads(read_text(workload_file)).get("power", {})
    figures = power.get("macro_mw", {})
    if not figures:
        raise CheckError(f"{workload_file}: no [power] macro_mw figures")
    return figures


def shift_window(sim_log):
    """Start and end in ns and the bank clock pulses of the dumped window."""
    text = read_text(sim_log)
    if "BENCH FAIL" in text or re.search(r"^ERROR", text, re.M):
        raise CheckError(f"{sim_log}: the bench reported errors")
    found = re.findall(rf"^shift activity: window ({NUMBER}) ns to ({NUMBER}) ns, (\d+) bank clock pulses$",
                       text, re.M)
    if len(found) != 1:
        raise CheckError(f"{sim_log}: no shift window line")
    start, end, pulses = float(found[0][0]), float(found[0][1]), int(found[0][2])
    if end <= start or pulses == 0:
        raise CheckError(f"{sim_log}: empty shift window")
    return start, end, pulses


def annotation(path):
    """Pins by source of activity, from the annotation report."""
    counts = {}
    for line in read_text(path).splitlines():
        if not line.strip() or line.startswith("Annotated "):
            continue
        match = re.fullmatch(r"(\w[\w ]*?)\s+(\d+)", line.strip())
        if not match:
            raise CheckError(f"{path}: unparsed line '{line}'")
        counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts:
        raise CheckError(f"{path}: no count of unannotated pins")
    return counts


def clock_activity(path):
    text = read_text(path).strip()
    match = re.fullmatch(rf"clk ({NUMBER}) ({NUMBER}) (\w+)", text)
    if not match:
        raise CheckError(f"{path}: unparsed clock activity '{text}'")
    return float(match.group(1)), match.group(3)


def power_groups(path):
    """Total power of each cell group in watts."""
    groups = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if not words or words[0] not in GROUPS:
            continue
        if len(words) < 5 or not all(re.fullmatch(NUMBER, word) for word in words[1:5]):
            raise CheckError(f"{path}: unparsed row '{line.strip()}'")
        groups[words[0]] = float(words[4])
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise CheckError(f"{path}: no row for {', '.join(missing)}")
    return groups


def macro_power(path, figures):
    total = 0.0
    count = 0
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) != 3 or words[1] not in figures or not re.fullmatch(NUMBER, words[2]):
            raise CheckError(f"{path}: unparsed line '{line}'")
        total += float(words[2])
        count += 1
    return count, total


def worst_drop(path, level):
    """Largest distance in volts of a pin's voltage from the supply's own level."""
    worst = None
    try:
        with open(path, newline="") as file:
            rows = csv.reader(file)
            header = next(rows, None)
            if not header or header[-1].strip() != "Voltage":
                raise CheckError(f"{path}: no Voltage column")
            for row in rows:
                try:
                    drop = abs(float(row[-1]) - level)
                except (ValueError, IndexError):
                    raise CheckError(f"{path}: unparsed line '{','.join(row)}'")
                worst = drop if worst is None else max(worst, drop)
    except OSError as error:
        raise CheckError(f"{path} cannot be read: {error.strerror}")
    if worst is None:
        raise CheckError(f"{path}: no pin voltages")
    return worst


def judge(args):
    folder = Path(args.folder)
    figures = macro_figures(args.workload)
    limits = tomllib.loads(read_text(args.limits)).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise CheckError(f"{args.limits}: no [limits] ir_drop_pct")
    limit_pct = float(limits["ir_drop_pct"])

    start, end, pulses = shift_window(args.sim_log)
    counts = annotation(folder / "annotation.rpt")
    dumped = counts.get("vcd", 0)
    problems = []
    if dumped == 0:
        problems.append(f"no pin takes its activity from the dump of {args.scope}")
    elif counts["unannotated"]:
        problems.append(f"{counts['unannotated']} pins have no activity from the dump of {args.scope}")

    # The clock pin toggles at the period the analysis sets, and the dump must agree within 2%.
    density, origin = clock_activity(folder / "clock.rpt")
    dumped_density = 2 * pulses / ((end - start) * 1e-9)
    if abs(density - 2 / (args.period * 1e-9)) > 1e-3 * density or abs(dumped_density / density - 1) > 0.02:
        problems.append(f"clk toggles {density:.3e} times a second in the analysis, "
                        f"{dumped_density:.3e} in the dump, for a {args.period} ns period")

    groups = power_groups(folder / "power.rpt")
    macro_count, macro_mw = macro_power(folder / "macros.rpt", figures)
    cells_mw = 1e3 * (groups["Total"] - groups["Macro"])
    power_mw = cells_mw + macro_mw

    drops = {}
    for supply, level in (("VDD", args.supply), ("VSS", 0.0)):
        drops[supply] = worst_drop(folder / f"drop_{supply}.csv", level)
    for supply, drop in drops.items():
        if 100 * drop / args.supply > limit_pct:
            problems.append(f"{supply} drops {100 * drop / args.supply:.3f}%, over the {limit_pct}% limit")

    lines = [
        "Bank power and static drop under the shift workload, typical corner (tests/power/shift_drop.py)",
        f"activity  {args.scope}, {start:.1f} to {end:.1f} ns, {pulses} bank clock pulses "
        f"({(end - start) / pulses:.2f} ns apart), {dumped} pins from the dump, {counts['unannotated']} without",
        f"clock     clk at {args.period} ns, {density:.3e} toggles/s ({origin})",
        f"power     {power_mw:.2f} mW: cells {cells_mw:.2f} mW, {macro_count} macros idle {macro_mw:.2f} mW",
    ]
    for supply, drop in drops.items():
        lines.append(f"{supply:<9} worst drop {1e3 * drop:.3f} mV, {100 * drop / args.supply:.3f}% of {args.supply} V")
    lines.append(f"limit     {limit_pct}% of the supply on each rail")
    lines.extend(f"fault     {problem}" for problem in problems)
    lines.append(f"result    {'FAIL' if problems else 'PASS'}")
    report = "\n".join(lines) + "\n"
    Path(args.out).write_text(report)
    print(report, end="")
    return not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    macros = commands.add_parser("macros", help="write each macro's idle power in mW, a line each")
    macros.add_argument("--workload", required=True)
    macros.add_argument("--out", required=True)
    check = commands.add_parser("judge", help="judge the analysis outputs in a folder")
    check.add_argument("--folder", required=True)
    check.add_argument("--sim-log", required=True)
    check.add_argument("--workload", required=True)
    check.add_argument("--limits", required=True)
    check.add_argument("--scope", required=True)
    check.add_argument("--period", type=float, required=True, help="shift clock period in ns")
    check.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    check.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.command == "macros":
            figures = macro_figures(args.workload)
            Path(args.out).write_text("".join(f"{name} {mw}\n" for name, mw in figures.items()))
            return 0
        return 0 if judge(args) else 1
    except CheckError as error:
        print(f"bank-shift-drop: {error}", file=sys.stderr)
        Path(args.out).unlink(missing_ok=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
