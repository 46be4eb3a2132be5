#!/usr/bin/env python3
"""Turns ports of a flat netlist into inner wires, for a reference that lacks them."""

import re
import sys


def main():
    ports = set(sys.argv[1:])
    text = sys.stdin.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    kept = [name.strip() for name in header.group(1).split(",") if name.strip() not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = re.compile(rf"^(\s*)(output|input)(\s+(\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\3{port};", text)
        if count != 1:
            sys.exit(f"port {port} is declared {count} times")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
