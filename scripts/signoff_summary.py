#!/usr/bin/env python3
"""One summary line for each check of make signoff."""
import argparse
import json
import pathlib
import sys


def read_pending(path):
    keys = set()
    for line in pathlib.Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def run_lines(name, folder):
    """Lines of one run and its state, which is pass, open (only pending rows fail) or fail.

    A run with --only ends in PARTIAL at best, so such a run passes when every check it ran
    passed or had nothing to judge.
    """
    report = pathlib.Path(folder) / "report.json"
    if not report.is_file():
        return [f"{name:<16} {'-':<12} FAIL     no report at {report}"], "fail"
    data = json.loads(report.read_text())
    lines = []
    states = set()
    for check, result in data["checks"].items():
        status = result["status"].upper()
        failed = [item for item in result.get("items", []) if item["status"] not in ("pass", "n/a")]
        detail = failed[0]["text"] if failed else ""
        lines.append(f"{name:<16} {check:<12} {status:<8} {detail[:110]}")
        states.add(status)
    for check in data.get("not_run", []):
        lines.append(f"{name:<16} {check:<12} NOT RUN")
    verdict = data["verdict"]
    lines.append(f"{name:<16} {'verdict':<12} {verdict}")
    if verdict == "PASS":
        return lines, "pass"
    if verdict == "OPEN":
        return lines, "open"
    if verdict == "PARTIAL" and states:
        if states <= {"PASS", "N/A"}:
            return lines, "pass"
        if states <= {"PASS", "N/A", "OPEN"}:
            return lines, "open"
    return lines, "fail"


def step_lines(folder, pending):
    lines = []
    passed = True
    for status_file in sorted(pathlib.Path(folder).glob("*.status")):
        step = status_file.stem
        text = status_file.read_text().strip()
        if not text.isdigit():
            raise SystemExit(f"{status_file}: unreadable status '{text}'")
        log = status_file.with_suffix(".log")
        last = log.read_text(errors="replace").strip().splitlines()[-1:] if log.is_file() else ["no log"]
        verdict = "PASS" if text == "0" else "FAIL"
        if verdict == "FAIL":
            passed = False
        lines.append(f"{'step':<16} {step:<24} {verdict:<5} {(last[0] if last else '')[:100]}")
    return lines, passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--steps", required=True)
    parser.add_argument("--run", action="append", default=[], help="NAME=FOLDER of a sign-off run")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    pending = read_pending(args.pending)
    states = set()
    for entry in args.run:
        name, _, folder = entry.partition("=")
        lines, state = run_lines(name, folder)
        print("\n".join(lines))
        states.add(state)
    lines, passed = step_lines(args.steps, pending)
    if not lines:
        print(f"no steps in {args.steps}")
        passed = False
    print("\n".join(lines))
    if not passed:
        states.add("fail")
    print(f"{len(pending)} rows in {args.pending}")
    if "fail" in states:
        print("MAKE SIGNOFF FAIL")
        return 1
    if "open" in states:
        print("MAKE SIGNOFF OPEN (only rows of the pending list fail)")
        return 0
    print("MAKE SIGNOFF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
