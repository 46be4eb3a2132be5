#!/usr/bin/env python3
"""Writes the description of the slice's scan chains from the placed top's and bank's facts."""

import argparse
import json
import re
import sys

BANKS = 4
TOP_CHAINS = 12
BANK_CHAINS = 4

# Each bank chain passes through one phase-0 register of the top on its way in and one on its
# way out, which the bank's own facts do not see.
BANK_PORT_REGISTERS = 2


def chain_lengths(facts, label, count):
    lengths = {}
    for chain in facts["chains"]:
        index = int(re.match(r"scan_in\[(\d+)\]", chain["in"]).group(1))
        if chain["out"] != f"scan_out[{index}]":
            sys.exit(f"{label}: chain from {chain['in']} ends at '{chain['out']}'")
        lengths[index] = chain["length"]
    if sorted(lengths) != list(range(count)):
        sys.exit(f"{label}: chains {sorted(lengths)}, not 0 to {count - 1}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="facts of the placed slice")
    parser.add_argument("--bank", required=True, help="facts of the placed bank")
    args = parser.parse_args()

    top = chain_lengths(json.load(open(args.top)), "slice", TOP_CHAINS)
    bank = chain_lengths(json.load(open(args.bank)), "bank", BANK_CHAINS)

    print("# Scan chains of the placed slice, written by the flow from its facts")
    print("# chain phase length scan-in scan-out")
    for index in range(TOP_CHAINS):
        print(f"{index} 0 {top[index]} scan_in[{index}] scan_out[{index}]")
    for number in range(BANKS):
        for index in range(BANK_CHAINS):
            chain = TOP_CHAINS + BANK_CHAINS * number + index
            length = bank[index] + BANK_PORT_REGISTERS
            print(f"{chain} {number} {length} scan_in[{chain}] scan_out[{chain}]")


if __name__ == "__main__":
    main()
