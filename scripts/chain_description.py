#!/usr/bin/env python3
"""Writes the description of the slice's scan chains from the placed top's and bank's facts."""

import argparse
import json
import re
import sys

BANKS = 4
CHAINS_PER_GROUP = 4


def chain_lengths(facts, label):
    lengths = {}
    for chain in facts["chains"]:
        index = int(re.match(r"scan_in\[(\d+)\]", chain["in"]).group(1))
        if chain["out"] != f"scan_out[{index}]":
            sys.exit(f"{label}: chain from {chain['in']} ends at '{chain['out']}'")
        lengths[index] = chain["length"]
    if sorted(lengths) != list(range(CHAINS_PER_GROUP)):
        sys.exit(f"{label}: chains {sorted(lengths)}, not 0 to {CHAINS_PER_GROUP - 1}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="facts of the placed slice")
    parser.add_argument("--bank", required=True, help="facts of the placed bank")
    args = parser.parse_args()

    top = chain_lengths(json.load(open(args.top)), "slice")
    bank = chain_lengths(json.load(open(args.bank)), "bank")

    print("# Scan chains of the placed slice, written by the flow from its facts")
    print("# chain phase length scan-in scan-out")
    for index in range(CHAINS_PER_GROUP):
        print(f"{index} 0 {top[index]} scan_in[{index}] scan_out[{index}]")
    for number in range(BANKS):
        for index in range(CHAINS_PER_GROUP):
            chain = CHAINS_PER_GROUP * (number + 1) + index
            print(f"{chain} {number} {bank[index]} scan_in[{chain}] scan_out[{chain}]")


if __name__ == "__main__":
    main()
