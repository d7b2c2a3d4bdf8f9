#!/usr/bin/env python3
# ==============================================================================
# pending_check.py: an own check against its open row
# ==============================================================================

import argparse
import re
import subprocess
import sys

PENDING = "signoff/pending"


def pending_row(key):
    """Reason of the row whose key is KEY, or None."""
    with open(PENDING) as rows:
        for line in rows:
            words = line.split(None, 1)
            if words and words[0] == key:
                return words[1].strip() if len(words) > 1 else ""
    return None


def main():
    parser = argparse.ArgumentParser(usage="%(prog)s KEY --expect REGEX [--expect REGEX ...] -- COMMAND ...",
                                     description="Run a check and hold its failure to its row in signoff/pending.")
    parser.add_argument("key", help="the row's key, without a colon")
    parser.add_argument("--expect", action="append", default=[], metavar="REGEX",
                        help="a line that the listed failure prints; every line with FAIL must match one")
    words = sys.argv[1:]
    if "--" not in words:
        parser.error("the check's command follows --")
    split = words.index("--")
    arguments = parser.parse_args(words[:split])
    command = words[split + 1:]
    if ":" in arguments.key or not command or not arguments.expect:
        parser.error("a key without a colon, at least one --expect and a command are needed")

    reason = pending_row(arguments.key)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    sys.stdout.write(result.stdout)
    lines = result.stdout.splitlines()
    name = arguments.key

    # A listed check that passes leaves a stale row
    if result.returncode == 0:
        if reason is not None:
            print(f"pending_check: FAIL {name}: passes, but signoff/pending lists it; remove the row")
            return 1
        print(f"pending_check: PASS {name}")
        return 0
    if reason is None:
        print(f"pending_check: FAIL {name}: exit {result.returncode}, not in signoff/pending")
        return 1

    # The failure counts as listed only when it is exactly the listed one
    patterns = [re.compile(expect) for expect in arguments.expect]
    missing = [p.pattern for p in patterns if not any(p.search(line) for line in lines)]
    other = [line for line in lines if "FAIL" in line and not any(p.search(line) for p in patterns)]
    if result.returncode != 1 or missing or other:
        print(f"pending_check: FAIL {name}: exit {result.returncode}, not the failure that signoff/pending lists")
        for pattern in missing:
            print(f"pending_check:   no line matches {pattern}")
        for line in other:
            print(f"pending_check:   other failure: {line}")
        return 1
    print(f"pending_check: OPEN {name}: {reason}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
