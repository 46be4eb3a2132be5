#!/usr/bin/env python3
"""Writes the memory BIST description of the slice from its RTL and plan."""
import argparse
import re
import sys
from pathlib import Path


class FactError(Exception):
    pass


def fact(pattern, text, source, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        raise FactError(f"{source}: no match for {pattern!r}")
    return match


def read(root, path):
    try:
        return (root / path).read_text()
    except OSError as error:
        raise FactError(f"cannot read {path}: {error}")


def tap_facts(root):
    source = "rtl/top/slc_tap.sv"
    text = read(root, source)
    idcode = int(fact(r"IDCODE_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)", text, source).group(1).replace("_", ""), 16)
    instruction_bits = int(fact(r"logic \[(\d+):0\]\s+instruction;", text, source).group(1)) + 1
    capture_ir = fact(r"instruction_shift <= \d+'b([01]+);", text, source).group(1)
    codes = {name: code for name, code in re.findall(r"IR_(\w+)\s*=\s*\d+'b([01]+);", text)}
    if not codes:
        raise FactError(f"{source}: no instruction codes")

    # Each register's length is where TDI enters the shared shift register, plus one.
    shift_case = fact(r"data_shift_next = .*?case \(instruction\)(.*?)endcase", text, source, re.S).group(1)
    lengths = {}
    for name, bit in re.findall(r"(IR_\w+|default):\s*data_shift_next\[(\d+)\]\s*=\s*jtag_tdi;", shift_case):
        lengths[name.replace("IR_", "")] = int(bit) + 1
    if "default" not in lengths:
        raise FactError(f"{source}: no default length in the shift register")
    registers = []
    for name, code in codes.items():
        registers.append((name, code, lengths.get(name, lengths["default"])))
    registers.append(("BYPASS", "1" * instruction_bits, lengths["default"]))
    status = fact(r"\.data_in\s*\(\{(bist_fail), (bist_fail_any), (bist_done)\}\)", text, source).groups()
    return {"idcode": idcode, "ir_bits": instruction_bits, "capture_ir": capture_ir, "registers": registers,
            "status_order": list(reversed(status))}


def controller_facts(root):
    source = "rtl/top/slc_bist_controller.sv"
    text = read(root, source)
    elements_text = fact(r"// (0 up\(.*)", text, source).group(1)
    elements = []
    for number, order, operations in re.findall(r"(\d) (up|down)\(([^)]*)\)", elements_text):
        elements.append((int(number), order, operations.split(",")))
    if [number for number, _, _ in elements] != list(range(len(elements))):
        raise FactError(f"{source}: March elements out of order: {elements_text}")
    last_row = int(fact(r"last_address = descending \? \(address == 8'd0\) : \(address == 8'd(\d+)\);", text, source).group(1))
    drain = int(fact(r"localparam int DRAIN_CYCLES = (\d+);", text, source).group(1))
    order = fact(r"bist_fail <= \{(\w+), (\w+), (\w+)\};", text, source).groups()
    widths = {name: int(high) + 1 for high, name in re.findall(r"input\s+logic \[(\d+):0\]\s+(\w+_fail),", text)}
    for name in order:
        if name not in widths:
            raise FactError(f"{source}: no width for {name}")
    return {"elements": elements, "rows": last_row + 1, "drain": drain,
            "fail_order": list(reversed(order)), "fail_widths": widths}


def bank_macros(root):
    wrappers = {}
    for path in sorted((root / "rtl/common").glob("slc_*.sv")):
        match = re.search(r"module (\w+)[^;]*;.*?\n\s*(fake\w+)\s+(u_\w+)\s*\(", path.read_text(), re.S)
        if match:
            wrappers[match.group(1)] = (match.group(2), match.group(3))
    if not wrappers:
        raise FactError("rtl/common: no macro wrappers")

    source = "rtl/bank/slc_bank.sv"
    bank = read(root, source)
    ways = int(fact(r"parameter\s+int WAYS = (\d+)", bank, source).group(1))
    arrays_instance = fact(r"slc_bank_arrays #\(\s*\.WAYS \(WAYS\)\s*\) (\w+) \(", bank, source).group(1)

    source = "rtl/bank/slc_bank_arrays.sv"
    text = read(root, source)
    groups_formula = fact(r"localparam int GROUPS = ([^,]+),", text, source).group(1)
    # SystemVerilog divides integers as Python's // does for these positive values.
    groups = eval(groups_formula.replace("/", "//"), {"__builtins__": {}}, {"WAYS": ways})
    tag_count = int(fact(r"for \(genvar m = 0; m < (\d+); m\+\+\) begin : g_tag\b", text, source).group(1))
    data_count = int(fact(r"for \(genvar m = 0; m < (\d+); m\+\+\) begin : g_data\b", text, source).group(1))
    tag_wrapper, tag_instance = fact(r"begin : g_tag\b\s+(\w+) (\w+) \(", text, source).groups()
    data_wrapper, data_instance = fact(r"begin : g_data\b.*?\n\s+(slc_\w+) (\w+) \(", text, source, re.S).groups()
    check_wrapper, check_instance = fact(r"\n\s+(slc_\w+) (u_check) \(", text, source).groups()
    tag_index = fact(r"assign mismatch\[(m)\] = tag_expect", text, source).group(1)
    data_index = fact(r"assign mismatch\[([^\]]+)\] = data_expect && \(expect_data \? !\(&data_rdata", text, source).group(1)
    check_index = fact(r"assign mismatch\[([^\]]+)\] = data_expect && \(expect_data \? !\(&check_rdata", text, source).group(1)

    def index(expression, **names):
        return eval(expression, {"__builtins__": {}}, names)

    macros = []
    for m in range(tag_count):
        cell, leaf = wrappers[tag_wrapper]
        macros.append((index(tag_index, m=m), f"{arrays_instance}.g_tag[{m}].{tag_instance}.{leaf}", cell))
    for g in range(groups):
        for m in range(data_count):
            cell, leaf = wrappers[data_wrapper]
            macros.append((index(data_index, g=g, m=m), f"{arrays_instance}.g_group[{g}].g_data[{m}].{data_instance}.{leaf}", cell))
        cell, leaf = wrappers[check_wrapper]
        macros.append((index(check_index, g=g), f"{arrays_instance}.g_group[{g}].{check_instance}.{leaf}", cell))
    macros.sort()
    if [flag for flag, _, _ in macros] != list(range(len(macros))):
        raise FactError(f"{source}: the bank's fail flags do not run 0 to {len(macros) - 1}")
    return macros, wrappers


def buffer_macros(root, wrappers):
    source = "rtl/top/slc_buffer_array.sv"
    text = read(root, source)
    count = int(fact(r"for \(genvar m = 0; m < (\d+); m\+\+\) begin : g_macro", text, source).group(1))
    wrapper, instance = fact(r"begin : g_macro\s+(\w+) (\w+) \(", text, source).groups()
    fact(r"fail\[m\] <= 1'b1;", text, source)
    cell, leaf = wrappers[wrapper]
    return [(m, f"u_array.g_macro[{m}].{instance}.{leaf}", cell) for m in range(count)]


def slice_facts(root):
    source = "rtl/top/slc_slice.sv"
    text = read(root, source)
    banks = re.findall(r"\n\s*slc_bank (u_bank\d+) \(", text)
    if not banks:
        raise FactError(f"{source}: no bank instances")
    fill = fact(r"\n\s*slc_fill_buffer (\w+) \(", text, source).group(1)
    writeback = fact(r"\n\s*slc_writeback_buffer (\w+) \(", text, source).group(1)
    fact(r"\.fill_buffer_fail\s*\(buffer_fail\[0\]\)", text, source)
    fact(r"\.writeback_buffer_fail\s*\(buffer_fail\[1\]\)", text, source)
    sync_stages = len(set(re.findall(r"(stage\d+)\s*<=", read(root, "rtl/common/slc_sync.sv"))))
    if not sync_stages:
        raise FactError("rtl/common/slc_sync.sv: no synchronizer stages")
    return {"banks": banks, "fill": fill, "writeback": writeback, "sync_stages": sync_stages}


def plan_facts(root):
    source = "doc/plan.rst"
    text = read(root, source)
    period = fact(r"\ncore_clk\s+pin\s+([0-9.]+) ns", text, source).group(1)
    return {"core_period_ns": float(period), "core_period": period}


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def describe(root):
    tap = tap_facts(root)
    controller = controller_facts(root)
    bank, wrappers = bank_macros(root)
    buffer = buffer_macros(root, wrappers)
    top = slice_facts(root)
    plan = plan_facts(root)

    # Fail flags of the controller, lowest first
    macros = []
    for name in controller["fail_order"]:
        width = controller["fail_widths"][name]
        if name == "bank_fail":
            if width != len(top["banks"]) * len(bank):
                raise FactError(f"bank_fail has {width} bits for {len(top['banks'])} banks of {len(bank)} macros")
            for bank_instance in top["banks"]:
                macros += [(bank_instance, f"{bank_instance}/{path}", cell) for _, path, cell in bank]
        else:
            instance = top["fill"] if name == "fill_buffer_fail" else top["writeback"]
            if width != len(buffer):
                raise FactError(f"{name} has {width} bits for {len(buffer)} macros")
            macros += [(instance, f"{instance}.{path}", cell) for _, path, cell in buffer]

    status_bits = {name: bit for bit, name in enumerate(tap["status_order"][:-1])}
    first_flag = len(status_bits)
    status_length = next(length for name, _, length in tap["registers"] if name == "BIST_STATUS")
    if status_length != first_flag + len(macros):
        raise FactError(f"BIST_STATUS has {status_length} bits for {len(macros)} macros")

    rows = controller["rows"]
    operations = sum(len(ops) for _, _, ops in controller["elements"]) * rows
    # One cycle takes the start and one clears the flags, then one operation a cycle, then the drain.
    done_cycles = 1 + 1 + operations + controller["drain"] - 1
    run_us = done_cycles * plan["core_period_ns"] / 1000

    lines = [
        "Memory BIST of slc_slice",
        "========================",
        "",
        "Generated by scripts/bist_description.py from the RTL (rtl/top/slc_tap.sv, rtl/top/slc_bist_controller.sv, "
        "the collars in rtl/bank/slc_bank_arrays.sv and rtl/top/slc_buffer_array.sv) and the clock table of the plan. "
        "Do not edit it by hand: run ``make bist-description``.",
        "",
        f"The slice tests its {len(macros)} SRAM and register file macros with one March C- controller, reached through "
        "the TAP. Every macro runs the sequence at once, at core clock speed, behind a collar that takes over its inputs "
        "while ``bist_mode`` is 1 and compares its read data with the expected background.",
        "",
        "TAP instructions and data registers",
        "-----------------------------------",
        "",
        f"The instruction register has {tap['ir_bits']} bits and captures 0b{tap['capture_ir']}. Data registers "
        "shift least significant bit first, and TDO changes on the falling edge of TCK.",
        "",
    ]
    contents = {
        "IDCODE": f"0x{tap['idcode'] >> 16:04X}_{tap['idcode'] & 0xFFFF:04X}",
        "TEST_CTRL": "[0] test_mode, [1] bist_mode",
        "BIST_CTRL": "[0] start, acted on when it rises at Update-DR with bist_mode 1",
        "BIST_STATUS": f"[{status_bits['bist_done']}] done, [{status_bits['bist_fail_any']}] any fail, "
                       f"[{status_length - 1}:{first_flag}] one fail flag per macro",
        "BYPASS": "captures 0; every other code acts as BYPASS",
    }
    lines += table(["Instruction", "Code", "Length", "Content"],
                   [(name, code, length, contents.get(name, "")) for name, code, length in tap["registers"]])

    lines += [
        "",
        "Running a test",
        "--------------",
        "",
        "#. Shift 0b10 into TEST_CTRL, so that ``bist_mode`` is 1 and ``test_mode`` is 0. The links go down and the "
        "datapath is held in reset. The slice must be idle, since requests still inside are dropped.",
        "#. Shift 0 and then 1 into BIST_CTRL. The rise of start at Update-DR starts the run and clears every fail flag.",
        f"#. Wait at least {done_cycles + top['sync_stages']:,} core cycles and {top['sync_stages']} TCK cycles "
        f"(see the run time below), then shift {status_length} bits out of BIST_STATUS.",
        "#. Shift 0b00 into TEST_CTRL. The banks run their initialization walk and the links come up again.",
        "",
        "March C- sequence",
        "-----------------",
        "",
        f"Each element walks all {rows} rows, up from row 0 or down from row {rows - 1}, one operation a core cycle, "
        "with a background of all zeros (0) or all ones (1). Macros with 64 rows ignore rows 64 and up.",
        "",
    ]
    lines += table(["Element", "Order", "Operations", "Cycles"],
                   [(number, order, ", ".join(ops), len(ops) * rows) for number, order, ops in controller["elements"]])
    lines += [
        "",
        "Run time",
        "--------",
        "",
        f"The sequence holds {operations:,} operations. The controller takes the start in one cycle and clears the "
        f"collars' flags in the next, and after the last operation it waits {controller['drain']} cycles for the last "
        f"compare to come back through the collar and the registers on the way. Done is set {done_cycles:,} core "
        f"cycles after the edge that takes the start, which is {run_us:.2f} us at the plan's {plan['core_period']} ns "
        f"core clock. The start reaches the core through a synchronizer of {top['sync_stages']} registers, and the "
        f"status reaches the TAP through one of {top['sync_stages']} registers on TCK.",
        "",
        "Pass and fail",
        "-------------",
        "",
        f"The run has passed when BIST_STATUS reads done ([{status_bits['bist_done']}]) as 1 and any fail "
        f"([{status_bits['bist_fail_any']}]) as 0. A macro's flag is set on any read that differs from the expected "
        "background and stays set until the next start or a core reset. The register reads all zeros after a TAP "
        "reset until the next start, and done reads 0 while a run is under way.",
        "",
        "Collars and macros",
        "------------------",
        "",
        f"Each bank's collar holds {len(bank)} macros, and each buffer's {len(buffer)}. Instance paths are those of the "
        "routed netlists, the banks' below their instance in the top.",
        "",
    ]
    rows_out = []
    for flag, (collar, path, cell) in enumerate(macros):
        rows_out.append((first_flag + flag, flag, collar, path, cell))
    lines += table(["BIST_STATUS bit", "Flag", "Collar", "Macro instance", "Cell"], rows_out)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = describe(Path(args.root))
    except FactError as error:
        print(f"bist_description: {error}", file=sys.stderr)
        return 1
    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
