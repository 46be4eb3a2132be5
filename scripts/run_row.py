#!/usr/bin/env python3
"""Prints one row of runs/runs.csv from a placed level's facts."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--facts", required=True)
    parser.add_argument("--run", required=True, help="name of the run")
    parser.add_argument("--rtl", required=True, help="commit of the RTL")
    parser.add_argument("--change", required=True, help="what the run changed")
    args = parser.parse_args()

    facts = json.load(open(args.facts))
    core = facts["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (facts["cell_area"] + facts["macro_area"]) / core_area
    overflow = "none" if facts["routable"] else "crowded"
    fields = [args.run, facts["level"], args.rtl, facts["stage"], f"{facts['setup_wns_ps']:.0f}",
              f"{facts['setup_tns_ps'] / 1000:.1f}", f"{facts['hold_wns_ps']:.0f}", overflow, "-",
              f"{facts['cell_area']:.0f}", f"{utilization:.1%}", args.change]
    print(",".join(f'"{field}"' if "," in field else field for field in fields))


if __name__ == "__main__":
    main()
