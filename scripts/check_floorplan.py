#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan, power and scan targets."""

import argparse
import json
import re
import sys
from pathlib import Path

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

TARGETS = {
    "slc_bank": {
        "die": (240.0, 270.0),
        "die_tolerance": 0.10,
        "max_aspect": 1.5,
        "max_signal_layer": "M6",
        "max_supply_layer": "M6",
        "supply_pin_layer": "M6",
        "pin_edge": "right",
        "macros": {"fakeram_256x128": 16, "fakeram_256x64": 4, "fakeram7_64x256": 3},
        "utilization_margin": (0.05, 0.08),
        "min_keepout": 1.0,
        "min_channel": 8.0,
        "scan_chains": 4,
        "chain_balance": 0.10,
        "max_drop_pct": 0.3,
    },
    "slc_slice": {
        "die": (560.0, 550.0),
        "die_tolerance": 0.05,
        "max_aspect": 1.5,
        "max_signal_layer": "M7",
        "max_supply_layer": "M9",
        "supply_pin_layer": "M9",
        "pin_edge": None,
        "macros": {"slc_bank": 4, "fakeregfile_64x64": 10},
        "utilization_margin": None,
        "min_keepout": 1.0,
        "min_channel": None,
        "scan_chains": 13,
        "chain_balance": 0.10,
        "max_drop_pct": 2.1,
    },
}

PIN_SIDE = {"R0": "left", "MX": "left", "MY": "right", "R180": "right"}

# Port groups of the top by the edge that the interface puts them on
TOP_PORT_EDGES = [
    (r"^(core_clk|mesh_.*)$", "top"),
    (r"^mem_.*$", "bottom"),
    (r"^(ahb_.*|jtag_.*|scan_.*|fab_clk|fab_rst_n|core_rst_n|test_.*)$", "left"),
]


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


def read_settings(config_paths, level):
    settings = {}
    pattern = re.compile(rf"^{level}_(\w+)\s*:?=\s*(.*?)\s*$")
    for path in config_paths:
        for line in Path(path).read_text().splitlines():
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def layer_index(name):
    return LAYERS.index(name)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def edge_of(box, die, tolerance=0.01):
    if abs(box[0] - die[0]) <= tolerance:
        return "left"
    if abs(box[2] - die[2]) <= tolerance:
        return "right"
    if abs(box[1] - die[1]) <= tolerance:
        return "bottom"
    if abs(box[3] - die[3]) <= tolerance:
        return "top"
    return "inside"


def check_outline(check, facts, settings, target):
    die = facts["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    want_width, want_height = target["die"]
    tolerance = target["die_tolerance"]
    check.expect(abs(width - want_width) <= tolerance * want_width and abs(height - want_height) <= tolerance * want_height,
                 f"die {width:.1f} x {height:.1f} um is not within {tolerance:.0%} of {want_width} x {want_height}")
    check.expect(max(width, height) / min(width, height) <= target["max_aspect"],
                 f"aspect {max(width, height) / min(width, height):.2f} is over {target['max_aspect']}")

    if target["utilization_margin"]:
        core = facts["core"]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = (facts["cell_area"] + facts["macro_area"]) / core_area
        planned = float(settings["UTILIZATION"])
        below, above = target["utilization_margin"]
        check.expect(planned - below <= utilization <= planned + above,
                     f"placed utilization {utilization:.1%} is outside {planned - below:.0%} to {planned + above:.0%}")


def check_layers(check, facts, settings, target):
    signal_max = settings["MAX_ROUTING_LAYER"]
    check.expect(signal_max == target["max_signal_layer"],
                 f"setting MAX_ROUTING_LAYER is {signal_max}, the plan routes this level up to {target['max_signal_layer']}")
    check.expect(facts["signal_layers"].endswith("-" + target["max_signal_layer"]),
                 f"the placed design routes signals on {facts['signal_layers']}")
    supply_max = layer_index(target["max_supply_layer"])
    for layer in facts["supply_layers"]:
        check.expect(layer_index(layer) <= supply_max, f"supply wires on {layer}, above {target['max_supply_layer']}")
    for port in facts["ports"]:
        limit = target["supply_pin_layer"] if port["signal"] in ("POWER", "GROUND") else target["max_signal_layer"]
        check.expect(layer_index(port["layer"]) <= layer_index(limit), f"port {port['name']} on {port['layer']}, above {limit}")
    supply_pins = {port["layer"] for port in facts["ports"] if port["signal"] in ("POWER", "GROUND")}
    check.expect(supply_pins == {target["supply_pin_layer"]},
                 f"supply pins on {sorted(supply_pins)}, not on {target['supply_pin_layer']} alone")


def check_macros(check, facts, target):
    die = facts["die"]
    macros = facts["macros"]
    counts = {}
    for macro in macros:
        counts[macro["master"]] = counts.get(macro["master"], 0) + 1
    check.expect(counts == target["macros"], f"macros {counts}, the plan has {target['macros']}")

    check.expect(facts["macro_keepout"] >= target["min_keepout"],
                 f"keep-out {facts['macro_keepout']} um is under {target['min_keepout']} um")
    for macro in macros:
        name = macro["name"]
        box = macro["box"]
        check.expect(macro["status"] in ("FIRM", "FIXED", "LOCKED", "PLACED"), f"macro {name} is {macro['status']}")
        check.expect(box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3], f"macro {name} leaves the die")
        check.expect(macro["orient"] in PIN_SIDE, f"macro {name} turned to {macro['orient']}, its pins off the M4 tracks")
        check.expect(macro["cells_in_keepout"] == 0, f"{macro['cells_in_keepout']} cells inside the keep-out of {name}")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            check.expect(not overlaps(first["box"], second["box"]), f"macros {first['name']} and {second['name']} overlap")


def facing_neighbour(macro, macros, side):
    box = macro["box"]
    best = None
    for other in macros:
        if other is macro:
            continue
        other_box = other["box"]
        if other_box[1] >= box[3] or other_box[3] <= box[1]:
            continue
        if side == "left" and other_box[2] <= box[0]:
            gap = box[0] - other_box[2]
        elif side == "right" and other_box[0] >= box[2]:
            gap = other_box[0] - box[2]
        else:
            continue
        if best is None or gap < best[0]:
            best = (gap, other)
    return best


def check_bank_arrays(check, facts, target):
    die = facts["die"]
    macros = facts["macros"]
    data = [m for m in macros if m["master"] in ("fakeram_256x128", "fakeram_256x64")]
    tags = [m for m in macros if m["master"] == "fakeram7_64x256"]
    north = [m for m in data if abs(m["box"][3] - die[3]) <= 1.0]
    south = [m for m in data if abs(m["box"][1] - die[1]) <= 1.0]
    check.expect(len(north) == len(data) // 2 and len(south) == len(data) // 2,
                 f"data macros: {len(north)} along the north edge and {len(south)} along the south edge, of {len(data)}")
    if north and south:
        band = (max(m["box"][1] for m in south if m["master"] == "fakeram_256x128"),
                min(m["box"][1] for m in north if m["master"] == "fakeram_256x128"))
        band = (max(m["box"][3] for m in south if m["master"] == "fakeram_256x128"), band[1])
        for tag in tags:
            check.expect(band[0] <= tag["box"][1] and tag["box"][3] <= band[1], f"tag macro {tag['name']} is outside the middle band")

    for macro in data + tags:
        side = PIN_SIDE.get(macro["orient"])
        if side is None:
            continue
        neighbour = facing_neighbour(macro, macros, side)
        channel = (macro["box"][0] - die[0]) if side == "left" else (die[2] - macro["box"][2])
        if neighbour:
            channel = neighbour[0]
        check.expect(channel >= target["min_channel"],
                     f"pins of {macro['name']} face a channel of {channel:.1f} um, under {target['min_channel']}")
        if macro in data and neighbour:
            other = neighbour[1]
            check.expect(PIN_SIDE.get(other["orient"]) == ("right" if side == "left" else "left"),
                         f"{macro['name']} and {other['name']} share a channel but are not a mirrored pair")


def check_bank_pins(check, facts, settings, target):
    die = facts["die"]
    edge = settings["PIN_EDGE"]
    check.expect(edge == target["pin_edge"], f"setting PIN_EDGE is {edge}, the spine edge of the R0 bank is {target['pin_edge']}")
    layers = settings["PIN_LAYERS"].split()
    words = [m for m in facts["macros"] if m["master"] == "fakeram_256x128"]
    band_bottom = max(m["box"][3] for m in words if m["box"][1] <= die[1] + 1.0)
    band_top = min(m["box"][1] for m in words if m["box"][3] >= die[3] - 1.0)
    for port in facts["ports"]:
        if port["signal"] in ("POWER", "GROUND"):
            continue
        box = port["box"]
        check.expect(edge_of(box, die) == target["pin_edge"], f"port {port['name']} is on the {edge_of(box, die)} edge")
        check.expect(band_bottom <= box[1] and box[3] <= band_top, f"port {port['name']} lies outside the middle band")
        check.expect(port["layer"] in layers, f"port {port['name']} is on {port['layer']}, not on {layers}")


def check_top_pins(check, facts):
    die = facts["die"]
    for port in facts["ports"]:
        if port["signal"] in ("POWER", "GROUND"):
            continue
        for pattern, edge in TOP_PORT_EDGES:
            if re.match(pattern, port["name"].split("[")[0]):
                check.expect(edge_of(port["box"], die) == edge,
                             f"port {port['name']} is on the {edge_of(port['box'], die)} edge, not {edge}")
                break
        else:
            check.failures.append(f"port {port['name']} has no edge in the plan")


def check_top_banks(check, facts):
    die = facts["die"]
    banks = [m for m in facts["macros"] if m["master"] == "slc_bank"]
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    for bank in banks:
        box = bank["box"]
        west = box[2] <= middle_x
        want = "R0" if west else "MY"
        check.expect(bank["orient"] == want, f"bank {bank['name']} is {bank['orient']}, its pins must face the spine ({want})")
    west = sorted((m for m in banks if m["box"][2] <= middle_x), key=lambda m: m["box"][1])
    east = sorted((m for m in banks if m["box"][0] >= middle_x), key=lambda m: m["box"][1])
    check.expect(len(west) == 2 and len(east) == 2, "banks do not stand two on each side of the spine")
    if len(west) == 2 and len(east) == 2:
        spine = min(m["box"][0] for m in east) - max(m["box"][2] for m in west)
        check.expect(55.0 <= spine <= 90.0, f"spine is {spine:.1f} um wide, the plan has about 70")
        for side in (west, east):
            channel = side[1]["box"][1] - side[0]["box"][3]
            check.expect(8.0 <= channel <= 10.0,
                         f"channel between {side[0]['name']} and {side[1]['name']} is {channel:.2f} um, not 8 to 10 um")
            check.expect(side[0]["box"][3] <= middle_y <= side[1]["box"][1], "banks do not take the quadrants")
    regfiles = [m for m in facts["macros"] if m["master"] == "fakeregfile_64x64"]
    if len(west) == 2 and len(east) == 2:
        for regfile in regfiles:
            box = regfile["box"]
            check.expect(box[0] >= max(m["box"][2] for m in west) and box[2] <= min(m["box"][0] for m in east),
                         f"buffer macro {regfile['name']} is outside the spine")


def check_scan(check, facts, settings, target):
    chains = facts["chains"]
    check.expect(int(settings["SCAN_CHAINS"]) == target["scan_chains"],
                 f"setting SCAN_CHAINS is {settings['SCAN_CHAINS']}, the plan has {target['scan_chains']}")
    check.expect(len(chains) == target["scan_chains"], f"{len(chains)} chains, the plan has {target['scan_chains']}")
    for chain in chains:
        want = chain["in"].replace("scan_in", "scan_out")
        check.expect(chain["out"] == want, f"chain from {chain['in']} ends at '{chain['out']}', not at {want}")
    lengths = [chain["length"] for chain in chains]
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check.expect(spread <= target["chain_balance"], f"chain lengths {lengths} differ by {spread:.0%}")
    check.expect(facts["chained_flops"] == facts["scan_flops"],
                 f"{facts['scan_flops'] - facts['chained_flops']} scan flops are in no chain")


def check_power(check, facts, target):
    for supply, drop in facts["drop_pct"].items():
        if drop is None:
            check.failures.append(f"the drop analysis of {supply} did not run")
            continue
        check.expect(drop <= target["max_drop_pct"],
                     f"{supply} drops {drop}% at placement, over the level's {target['max_drop_pct']}%")


def check_flow(check, facts, logs):
    check.expect(facts["placement_legal"], "the placement is not legal (reports/place_legality.rpt)")
    check.expect(facts["routable"], "global routing finds crowded places (reports/place_congestion.rpt)")
    check.expect(facts["endpoints_constrained"], "some endpoints are unconstrained (reports/place_check_setup.rpt)")
    check.expect(facts["unconnected_supply_pins"] == 0,
                 f"{facts['unconnected_supply_pins']} supply pins unconnected, such as {facts['unconnected_supply_examples']}")
    for supply in ("VDD", "VSS"):
        check.expect(facts[f"grid_fault_{supply}"] == "", f"{supply} grid: {facts[f'grid_fault_{supply}']}")
    unmatched = re.compile(r"\[WARNING (STA|SDC|ORD)-\d+\].*(not found|matches nothing|no match)")
    for log in logs:
        if not log.exists():
            check.failures.append(f"log {log} is missing")
            continue
        for line in log.read_text(errors="replace").splitlines():
            check.expect(not unmatched.search(line), f"{log.name}: a constraint matches nothing: {line.strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--facts", help="facts file, by default reports/place_facts.json of the build folder")
    parser.add_argument("--config", action="append", help="settings files, by default the level's config.mk")
    parser.add_argument("--stages", default="floorplan scan power place", help="stages whose logs are read")
    args = parser.parse_args()

    build = Path(args.build)
    facts_path = Path(args.facts) if args.facts else build / "reports" / "place_facts.json"
    flow = {"slc_bank": "bank", "slc_slice": "slice"}[args.level]
    configs = args.config or [f"flow/{flow}/config.mk"]
    if not facts_path.exists():
        print(f"FAIL {args.level}: no facts file {facts_path}")
        return 1
    facts = json.loads(facts_path.read_text())
    settings = read_settings(configs, args.level)
    target = TARGETS[args.level]

    check = Check()
    check_outline(check, facts, settings, target)
    check_layers(check, facts, settings, target)
    check_macros(check, facts, target)
    if args.level == "slc_bank":
        check_bank_arrays(check, facts, target)
        check_bank_pins(check, facts, settings, target)
    else:
        check_top_banks(check, facts)
        check_top_pins(check, facts)
    check_scan(check, facts, settings, target)
    check_power(check, facts, target)
    check_flow(check, facts, [build / f"{stage}.log" for stage in args.stages.split()])

    if "drop_with_blocks_pct" in facts:
        print(f"  note: with the blocks' power at one node each, the drop reads {facts['drop_with_blocks_pct']}%")
    for failure in check.failures[:60]:
        print(f"  {failure}")
    if len(check.failures) > 60:
        print(f"  and {len(check.failures) - 60} more")
    verdict = "FAIL" if check.failures else "PASS"
    print(f"{verdict} {args.level}: {check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
