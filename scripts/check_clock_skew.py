#!/usr/bin/env python3
# ==============================================================================
# check_clock_skew.py: clk skew and insertion delay against their targets
# ==============================================================================

import argparse
import re
import sys

# Targets of the specification, at SS
SKEW_LIMIT_PS = 80
INSERTION_LIMIT_PS = 350

SINKS = re.compile(r"^clock_skew: (\d+) sinks of (\S+) at the slow corner")
INSERTION = re.compile(r"^clock_skew: insertion delay\s+(-?[\d.]+) ps \(limit (\d+)\), at (\S+)")
SKEW = re.compile(r"^clock_skew: skew\s+(-?[\d.]+) ps \(limit (\d+)\)")


def main():
    parser = argparse.ArgumentParser(description="Judges the last clock_skew figures of a layout log.")
    parser.add_argument("log", help="log of a stage that ran scripts/clock_skew.tcl, such as the finish stage's")
    arguments = parser.parse_args()

    try:
        with open(arguments.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"clock_skew: FAIL cannot read {arguments.log}: {error}")
        return 1

    # The last complete set of figures in the log
    figures = {}
    for line in lines:
        for name, pattern in (("sinks", SINKS), ("insertion", INSERTION), ("skew", SKEW)):
            match = pattern.match(line)
            if match:
                if name == "sinks":
                    figures = {}
                figures[name] = match.groups()
    missing = [name for name in ("sinks", "insertion", "skew") if name not in figures]
    if missing:
        print(f"clock_skew: FAIL no {', '.join(missing)} figures in {arguments.log}")
        return 1

    sinks, clock = figures["sinks"]
    insertion, insertion_stated, latest = figures["insertion"]
    skew, skew_stated = figures["skew"]
    failures = 0
    print(f"clock_skew: {arguments.log}: {sinks} sinks of {clock} at the slow corner")
    for name, value, limit, stated, detail in (
            ("insertion delay", float(insertion), INSERTION_LIMIT_PS, int(insertion_stated), f", latest at {latest}"),
            ("skew", float(skew), SKEW_LIMIT_PS, int(skew_stated), "")):
        passed = value <= limit and stated == limit
        failures += not passed
        note = "" if stated == limit else f", but the flow states a limit of {stated} ps"
        print(f"clock_skew: {'pass' if passed else 'FAIL'}  {name} {value:.1f} ps against {limit} ps{note}{detail}")
    print(f"clock_skew: {'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
