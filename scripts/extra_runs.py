#!/usr/bin/env python3
# ==============================================================================
# extra_runs.py: the bench runs of a sign-off configuration's [[extra_bench]]
# ==============================================================================
# Prints one word per run, TEST:SEED[:ARG...], for make sim-extra, so that the
# project's own runs take the plusargs of the sign-off's list. A run without
# +seed takes the bench's default seed, 1. Every other plusarg is passed on as
# written; one that is not of the form +NAME or +NAME=VALUE, or that holds the
# separator ':', stops the script, so no plusarg is dropped or split unseen.

import sys
import tomllib


def main():
    if len(sys.argv) != 2:
        print("usage: extra_runs.py CONFIG.toml", file=sys.stderr)
        return 2
    with open(sys.argv[1], "rb") as handle:
        config = tomllib.load(handle)
    words = []
    for bench in config.get("extra_bench", []):
        for plusargs in bench.get("plusargs", []):
            test, seed, flags = None, "1", []
            for argument in plusargs.split():
                if argument.startswith("+test="):
                    test = argument[len("+test="):]
                elif argument.startswith("+seed="):
                    seed = argument[len("+seed="):]
                elif argument.startswith("+") and len(argument) > 1 and ":" not in argument:
                    flags.append(argument[1:])
                else:
                    print(f"extra_runs: FAIL  plusarg {argument!r} of {plusargs!r} not understood", file=sys.stderr)
                    return 1
            if test is None or not seed.isdigit():
                print(f"extra_runs: FAIL  run {plusargs!r} has no test or a bad seed", file=sys.stderr)
                return 1
            words.append(":".join([test, seed] + ["+" + flag for flag in flags]))
    if not words:
        print("extra_runs: FAIL  no [[extra_bench]] runs", file=sys.stderr)
        return 1
    print(" ".join(words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
