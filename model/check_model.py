"""Builds and runs one configuration of a Murphi model and judges its outcome."""

import argparse
import os
import re
import subprocess
import sys
import time

def configure(source, settings):
    """The model text with each named constant set to a new value."""
    for setting in settings:
        name, value = setting.split("=", 1)
        pattern = re.compile(r"^(\s+%s:\s*)[^;]+;" % re.escape(name), re.MULTILINE)
        source, count = pattern.subn(lambda match: match.group(1) + value + ";", source)
        if count != 1:
            raise SystemExit("constant %s found %d times" % (name, count))
    return source


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except FileNotFoundError:
            raise SystemExit("%s not found; the models need the Debian package rumur and cc"
                             % command[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("name")
    parser.add_argument("--build", required=True)
    parser.add_argument("--set", action="append", default=[], dest="settings")
    parser.add_argument("--expect", default="pass",
                        help="pass, or text of the error the verifier must report")
    parser.add_argument("--deadlock", default="stuck", choices=("stuck", "stuttering"))
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--threads", type=int, default=2, choices=(1, 2),
                        help="1 makes the search order, and so the first error found, repeatable")
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    base = os.path.join(args.build, args.name)
    with open(args.model) as handle:
        source = configure(handle.read(), args.settings)
    with open(base + ".m", "w") as handle:
        handle.write(source)

    if run(["rumur", "--threads", str(args.threads), "--deadlock-detection", args.deadlock,
            "--output", base + ".c", base + ".m"], base + ".rumur.log", 120):
        print("%s: FAIL, the model does not compile (%s.rumur.log)" % (args.name, base))
        return 1
    if run(["cc", "-O2", "-mcx16", "-o", base, base + ".c", "-lpthread"],
           base + ".cc.log", 600):
        print("%s: FAIL, the verifier does not build (%s.cc.log)" % (args.name, base))
        return 1

    started = time.monotonic()
    try:
        code = run([base], base + ".log", args.timeout)
    except subprocess.TimeoutExpired:
        print("%s: FAIL, no verdict within %d s" % (args.name, args.timeout))
        return 1
    seconds = time.monotonic() - started

    with open(base + ".log") as handle:
        log = handle.read()
    explored = re.search(r"(\d+) states, (\d+) rules fired", log)
    found = (re.search(r"error trace for the error:\s*\n\s*(.+)", log)
             or re.search(r"(liveness property .+ violated)", log))
    clean = "No error found." in log
    if explored is None or (not clean and found is None and "error(s) found" not in log):
        print("%s: FAIL, verifier output not understood (%s.log)" % (args.name, base))
        return 1
    error = found.group(1).strip() if found else ("none" if clean else "unnamed error")
    summary = "%s states, %.0f s, error: %s" % (explored.group(1), seconds, error)

    if args.expect == "pass":
        passed = code == 0 and clean
    else:
        passed = code != 0 and not clean and (error == args.expect or error.endswith(": " + args.expect)
                                              or error == "invariant \"%s\" failed" % args.expect)
    print("%s: %s, %s" % (args.name, "pass" if passed else "FAIL", summary))
    if not passed and args.expect != "pass":
        print("%s: expected the error \"%s\"" % (args.name, args.expect))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
