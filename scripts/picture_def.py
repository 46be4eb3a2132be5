#!/usr/bin/env python3
"""Copies a DEF without its supply wires and supply pins, which would hide the cells in a picture."""

import re
import sys


def main():
    text = sys.stdin.read()
    text = re.sub(r"^SPECIALNETS.*?^END SPECIALNETS\n", "", text, flags=re.S | re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS\n", text, flags=re.S | re.M)
    if pins:
        entries = re.findall(r"^    - .*?;\n(?=    - |\Z)", pins.group(2), flags=re.S | re.M)
        kept = [entry for entry in entries if not re.search(r"\+ USE (POWER|GROUND)", entry)]
        text = text[:pins.start()] + f"PINS {len(kept)} ;\n" + "".join(kept) + "END PINS\n" + text[pins.end():]
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
