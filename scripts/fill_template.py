#!/usr/bin/env python3
"""Fills @NAME@ fields of a template from NAME=value words, quoting a list value word by word."""

import re
import sys


def main():
    template = open(sys.argv[1]).read()
    values = dict(word.split("=", 1) for word in sys.argv[2:])
    lists = {"LIBERTY"}

    def fill(match):
        name = match.group(1)
        if name not in values:
            sys.exit(f"template field {name} has no value")
        if name in lists:
            return ", ".join(f"'{item}'" for item in values[name].split())
        return values[name]

    sys.stdout.write(re.sub(r"@(\w+)@", fill, template))


if __name__ == "__main__":
    main()
