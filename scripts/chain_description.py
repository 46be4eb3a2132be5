#!/usr/bin/env python3
"""Writes the description of the slice's scan chains: lengths from the routed levels' facts, and the
order of the flops in every chain, traced through the final netlists of the top and the bank."""

import argparse
import json
import os
import re
import sys

BANKS = 4
TOP_CHAINS = 13
BANK_CHAINS = 4
BANK_INSTANCE = "u_bank{}"

# Each bank chain passes through one phase-0 register of the top on its way in and one on its
# way out, which the bank's own facts do not see.
BANK_PORT_REGISTERS = 2


class NetlistError(Exception):
    pass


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


# Netlist syntax, as the layout tool writes it
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
REFERENCE = rf"(?:{NAME}\s*(?:\[\s*\d+\s*\])?|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
MODULE = re.compile(rf"\s*module\s+({NAME})\s*\(\s*((?:{NAME}\s*,\s*)*{NAME})?\s*\)\s*$", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*?)\s*$", re.S)
NAME_LIST = re.compile(rf"\s*((?:{NAME}\s*,\s*)*{NAME})\s*$", re.S)
ASSIGN = re.compile(rf"\s*assign\s+({REFERENCE})\s*=\s*({REFERENCE})\s*$", re.S)
INSTANCE = re.compile(rf"\s*([A-Za-z_][\w$]*)\s+({NAME})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(rf"\s*\.([A-Za-z_]\w*)\s*\(\s*(?:({REFERENCE})|\{{((?:\s*{REFERENCE}\s*,)*\s*{REFERENCE})\s*\}})?\s*\)\s*(?:,|$)")
EMPTY_INSTANCE = re.compile(rf"\s*(?!module\s)[A-Za-z_][\w$]*\s+{NAME}\s*\(\s*\)\s*", re.S)
ITEM = re.compile(rf"\s*({REFERENCE})\s*(?:,|$)")
KEY = re.compile(r"\\(\S+)\s*(?:\[\s*(\d+)\s*\])?$|([A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*\])?$")


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def net_key(reference):
    """Net of a reference as name or name[bit], or None for a constant."""
    found = KEY.match(reference.strip())
    if not found:
        return None
    name, bit = (found.group(1), found.group(2)) if found.group(1) else (found.group(3), found.group(4))
    return name if bit is None else f"{name}[{bit}]"


def names(text):
    if not NAME_LIST.match(text + " "):
        return None
    return [bare(name) for name in re.findall(NAME, text + " ")]


class Module:
    """One flat module: its ports, the scan flops and registers, and the loads that a chain can take."""

    def __init__(self, path, blocks=None):
        self.path = path
        self.blocks = blocks or {}
        self.name = None
        self.ports = {}
        self.vectors = {}
        self.loads = {}
        self.flops = {}
        self.registers = {}
        self.block_outputs = {}
        self.instances = {}
        self.parse()

    def load(self, net, entry):
        if net is not None:
            self.loads.setdefault(net, []).append(entry)

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def parse(self):
        with open(self.path) as handle:
            text = handle.read()
        statements = text.split(";\n")
        if statements[-1].strip() != "endmodule":
            raise NetlistError(f"{self.path}:{text.count(chr(10)) + 1}: no endmodule at the end")
        for number, statement in enumerate(statements[:-1]):
            if EMPTY_INSTANCE.fullmatch(statement):
                continue
            try:
                self.statement(statement)
            except NetlistError as error:
                offset = sum(len(part) + 2 for part in statements[:number])
                offset += len(statement) - len(statement.lstrip())
                line = text.count("\n", 0, offset) + 1
                raise NetlistError(f"{self.path}:{line}: {error}: {' '.join(statement.split())[:160]}")
        if self.name is None:
            raise NetlistError(f"{self.path}: no module")

    def statement(self, statement):
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            found = MODULE.match(statement + " ")
            if not found or self.name is not None:
                raise NetlistError("module header not understood, or a second module")
            self.name = bare(found.group(1))
            return
        if self.name is None:
            raise NetlistError("statement outside a module")
        if keyword in ("input", "output", "inout", "wire"):
            found = DECLARATION.match(statement)
            declared = names(found.group(4)) if found else None
            if not declared:
                raise NetlistError("declaration not understood")
            for name in declared:
                if found.group(2) is not None:
                    self.vectors[name] = (int(found.group(2)), int(found.group(3)))
                if keyword != "wire":
                    self.ports[name] = keyword
            return
        if keyword == "assign":
            found = ASSIGN.match(statement + " ")
            if not found:
                raise NetlistError("assignment not understood")
            self.load(net_key(found.group(2)), ("pass", net_key(found.group(1)), 0))
            return
        found = INSTANCE.match(statement)
        if not found:
            raise NetlistError("statement not understood")
        self.instance(found.group(1), bare(found.group(2)), found.group(3))

    def instance(self, cell, name, body):
        pins = {}
        position = 0
        while position < len(body.rstrip()):
            found = PIN.match(body, position)
            if not found or found.end() == position:
                raise NetlistError(f"pin list of {name} not understood")
            position = found.end()
            if found.group(2) is not None:
                pins[found.group(1)] = self.bits(net_key(found.group(2)))
            elif found.group(3) is not None:
                items = []
                inner = 0
                while inner < len(found.group(3).rstrip()):
                    item = ITEM.match(found.group(3), inner)
                    if not item or item.end() == inner:
                        raise NetlistError(f"concatenation on {name}.{found.group(1)} not understood")
                    inner = item.end()
                    items.extend(self.bits(net_key(item.group(1))))
                pins[found.group(1)] = items
            else:
                pins[found.group(1)] = [None]
        if not pins:
            return
        if name in self.instances:
            raise NetlistError(f"instance {name} named twice")
        self.instances[name] = cell

        def single(pin):
            nets = pins.get(pin, [None])
            if len(nets) != 1:
                raise NetlistError(f"{name}.{pin} has {len(nets)} bits")
            return nets[0]

        if cell.startswith("SDFH"):
            self.flops[name] = single("QN")
            self.load(single("SI"), ("flop", name))
        elif cell.startswith(("BUF", "HB", "INV")):
            self.load(single("A"), ("pass", single("Y"), 1 if cell.startswith("INV") else 0))
        elif cell.startswith("AND"):
            for pin in pins:
                if pin != "Y":
                    self.load(single(pin), ("gate", single("Y")))
        elif "D" in pins and ("QN" in pins or "Q" in pins):
            output = "QN" if "QN" in pins else "Q"
            self.registers[name] = (single(output), 1 if output == "QN" else 0)
            self.load(single("D"), ("register", name))
        elif cell in self.blocks:
            widths = self.blocks[cell]
            for pin, nets in pins.items():
                if pin not in widths:
                    raise NetlistError(f"{cell} has no port {pin}")
                direction, bits = widths[pin]
                if len(nets) != len(bits):
                    raise NetlistError(f"{name}.{pin} has {len(nets)} bits, {cell} declares {len(bits)}")
                for bit, net in zip(bits, nets):
                    if direction == "input" and pin == "scan_in":
                        self.load(net, ("block", name, bit))
                    elif direction == "output" and pin == "scan_out":
                        self.block_outputs[(name, bit)] = net

    def port_bits(self):
        return {name: (direction, self.bits(name)) for name, direction in self.ports.items()}

    def follow(self, net, boundary):
        """Chain inputs that a net reaches through buffers and inverters, with the inverters on the way.

        A bank chain enters a top register through the AND gate of its synchronous reset, so gates
        and register inputs are taken only on a boundary link, which starts at a scan port."""
        reached = []
        nets = [(net, 0)]
        seen = set()
        while nets:
            net, inverters = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out[") and self.ports.get(net.split("[")[0]) == "output":
                reached.append(("port", net, inverters))
            for entry in self.loads.get(net, ()):
                kind = entry[0]
                if kind == "pass":
                    nets.append((entry[1], inverters + entry[2]))
                elif kind == "gate" and boundary:
                    nets.append((entry[1], inverters))
                elif kind == "flop":
                    reached.append(("flop", entry[1], inverters))
                elif kind == "register" and boundary:
                    reached.append(("register", entry[1], inverters))
                elif kind == "block":
                    reached.append(("block", (entry[1], entry[2]), inverters))
        return reached


def walk(module, net, boundary, start, problems, limit):
    """Elements from a net to the port or block pin that ends the walk.

    Each element is the flop, the inverters on the link into it and the inversion at its output."""
    elements = []
    seen = set()
    previous = start
    while True:
        reached = module.follow(net, boundary)
        if not reached:
            problems.append(f"broken link: {previous} reaches no scan input, scan_out port or bank scan_in")
            return elements, None
        if len(reached) > 1:
            ends = ", ".join(sorted(str(item[1]) for item in reached)[:4])
            problems.append(f"fork: {previous} reaches {len(reached)} scan inputs ({ends})")
            return elements, None
        kind, target, inverters = reached[0]
        if kind in ("port", "block"):
            return elements, (kind, target, inverters)
        if target in seen or len(elements) > limit:
            problems.append(f"loop: {previous} leads back to {target} after {len(elements)} flops")
            return elements, None
        seen.add(target)
        if kind == "flop":
            elements.append((target, inverters, 1))
            net = module.flops[target]
        else:
            output, inversion = module.registers[target]
            elements.append((target, inverters, inversion))
            net = output
        previous = f"{'QN' if elements[-1][2] else 'Q'} of {target}"
        boundary = False


def unchained_loops(module, unchained):
    loops = []
    seen = set()
    for start in sorted(unchained):
        path = []
        flop = start
        while flop in unchained and flop not in seen:
            seen.add(flop)
            path.append(flop)
            reached = module.follow(module.flops[flop], False)
            if len(reached) != 1 or reached[0][0] != "flop":
                break
            flop = reached[0][1]
            if flop in path:
                loops.append(path[path.index(flop):])
    return loops


def check_flops(module, label, chained, facts, problems):
    unchained = set(module.flops) - chained
    if len(module.flops) != facts["scan_flops"]:
        problems.append(f"{label}: {len(module.flops)} scan flops in the netlist, the facts record {facts['scan_flops']}")
    expected = facts["scan_flops"] - facts["chained_flops"]
    if len(unchained) != expected:
        example = ", ".join(sorted(unchained)[:3])
        problems.append(f"{label}: scan flops on no chain: {len(unchained)}, the facts record {expected} ({example})")
    for loop in unchained_loops(module, unchained):
        problems.append(f"{label}: loop of {len(loop)} flops on no chain, through {loop[0]}")


def describe(end):
    kind, target, _ = end
    return f"{target[0]}/{target[1]}" if kind == "block" else target


def splice(parts):
    """Joins walks across partition pins, where the inverters before a pin count on the next link."""
    elements = []
    carry = 0
    for part, last in parts:
        for name, inverters, inversion in part:
            elements.append((name, inverters + carry, inversion))
            carry = 0
        carry += last
    return elements, carry


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="facts of the routed slice")
    parser.add_argument("--bank", required=True, help="facts of the routed bank")
    parser.add_argument("--top-netlist", required=True, help="final netlist of the slice")
    parser.add_argument("--bank-netlist", required=True, help="final netlist of the bank")
    parser.add_argument("--top-chains", type=int, default=TOP_CHAINS)
    parser.add_argument("--banks", type=int, default=BANKS)
    parser.add_argument("--bank-chains", type=int, default=BANK_CHAINS)
    parser.add_argument("--out", help="description file, written only when every chain traces")
    args = parser.parse_args()

    top_facts = json.load(open(args.top))
    bank_facts = json.load(open(args.bank))
    top_lengths = chain_lengths(top_facts, "slice", args.top_chains)
    bank_lengths = chain_lengths(bank_facts, "bank", args.bank_chains)

    try:
        bank = Module(args.bank_netlist)
        top = Module(args.top_netlist, {bank.name: bank.port_bits()})
    except (NetlistError, OSError) as error:
        sys.exit(f"chain description: {error}")
    problems = []
    limit = max(len(top.flops), len(bank.flops)) + len(top.registers)

    # Bank chains, traced once for all four instances
    bank_chains = {}
    chained = set()
    for index in range(args.bank_chains):
        found = []
        elements, end = walk(bank, f"scan_in[{index}]", False, f"scan_in[{index}]", found, limit)
        chained.update(element[0] for element in elements)
        if end is not None and end[1] != f"scan_out[{index}]":
            found.append(f"ends at {describe(end)}")
        elif end is not None and len(elements) != bank_lengths[index]:
            found.append(f"{len(elements)} flops traced, the bank's facts record {bank_lengths[index]}")
        elif end is not None:
            bank_chains[index] = (elements, end[2])
        problems.extend(f"bank chain {index}: {problem}" for problem in found)
    check_flops(bank, "bank", chained, bank_facts, problems)

    # Chains of the top, and bank chains from the slice's pins through the top's registers
    chains = {}
    phases = {}
    recorded = {}
    chained = set()
    for chain in range(args.top_chains + args.banks * args.bank_chains):
        found = []
        result = None
        elements, end = walk(top, f"scan_in[{chain}]", True, f"scan_in[{chain}]", found, limit)
        chained.update(element[0] for element in elements)
        if chain < args.top_chains:
            phases[chain] = 0
            recorded[chain] = top_lengths[chain]
            if end is not None and end[1] != f"scan_out[{chain}]":
                found.append(f"ends at {describe(end)}")
            elif end is not None:
                result = (elements, end[2])
        else:
            number, index = divmod(chain - args.top_chains, args.bank_chains)
            instance = BANK_INSTANCE.format(number)
            phases[chain] = number
            recorded[chain] = bank_lengths[index] + BANK_PORT_REGISTERS
            if end is not None and end[1] != (instance, f"scan_in[{index}]"):
                found.append(f"reaches {describe(end)}, not {instance}/scan_in[{index}]")
            elif end is not None:
                net = top.block_outputs.get((instance, f"scan_out[{index}]"))
                outside, leaving = walk(top, net, True, f"{instance}/scan_out[{index}]", found, limit)
                chained.update(element[0] for element in outside)
                if leaving is not None and leaving[1] != f"scan_out[{chain}]":
                    found.append(f"leaves {instance} for {describe(leaving)}")
                elif leaving is not None and index in bank_chains:
                    inside, last = bank_chains[index]
                    inside = [(f"{instance}/{name}", inverters, inversion) for name, inverters, inversion in inside]
                    result = splice([(elements, end[2]), (inside, last), (outside, leaving[2])])
        if result is not None and len(result[0]) != recorded[chain]:
            found.append(f"{len(result[0])} flops traced, the flow recorded {recorded[chain]}")
        elif result is not None:
            chains[chain] = result
        problems.extend(f"chain {chain}: {problem}" for problem in found)
    check_flops(top, "slice", chained, top_facts, problems)

    if problems:
        for problem in problems:
            print(f"chain description: {problem}", file=sys.stderr)
        sys.exit(f"chain description: {len(problems)} problems, nothing written")

    lines = [f"# Scan chains of the routed slice, generated by {sys.argv[0]} from {args.top_netlist} and "
             f"{args.bank_netlist}, lengths as in {args.top} and {args.bank}",
             "# chain phase length scan-in scan-out"]
    for chain in sorted(chains):
        lines.append(f"{chain} {phases[chain]} {recorded[chain]} scan_in[{chain}] scan_out[{chain}]")
    lines += ["",
              "# Flop order from scan-in to scan-out, traced through the final netlists. Every flop inverts",
              "# at its QN output, and the inverters counted on a line are those on the link into that flop,",
              "# or into scan_out on a chain's last line. Bank flops are named under their bank instance.",
              "#= chain flops inverters inversions output"]
    for chain in sorted(chains):
        elements, last = chains[chain]
        inverters = sum(element[1] for element in elements) + last
        inversions = inverters + sum(element[2] for element in elements)
        polarity = "inverted" if inversions % 2 else "true"
        lines.append(f"#= {chain} {len(elements)} {inverters} {inversions} {polarity}")
    lines.append("#: chain position inverters flop")
    for chain in sorted(chains):
        elements, last = chains[chain]
        for position, (name, inverters, _) in enumerate(elements, 1):
            lines.append(f"#: {chain} {position} {inverters} {name}")
        lines.append(f"#: {chain} end {last} scan_out[{chain}]")
    text = "\n".join(lines) + "\n"

    if args.out:
        with open(args.out + ".new", "w") as handle:
            handle.write(text)
        os.replace(args.out + ".new", args.out)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
