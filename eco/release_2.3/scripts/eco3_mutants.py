#!/usr/bin/env python3
# ==============================================================================
# eco3_mutants.py : mutants of the logic that ECO 3 changes
# ==============================================================================
"""Mutates the logic that ECO 3 adds or changes in the patched copy of the
RTL, one mutant at a time, and runs the bench runs of the refusal hand-over
and of the ID register on each mutant.

The mutants are of the kinds that the sign-off draws: one bit of one
operator, condition, constant or register, inverted or stuck at 0 or 1, or a
lost reset. They cover every statement of the refusal hand-over in the input
unit (the request bit, the hold count and the toggle) and the ID constant of
the register file. The ECO's RTL patch is read, and every statement that it
adds must carry mutants, so a change of the patch that this list does not
follow stops the check. Each mutant's RTL is written into a folder of its
own, with only the mutated file, which takes the place of the patched
copy's file of the same name in its runs.

A register mutant changes the register's value as every load reads it, its
own next-value logic included. A mutant that leaves a register without its
reset starts that register at 0, because a start from unknown fails a
four-state run on the unknown alone and shows nothing of the reset.

The runs on the unmutated copy must pass first. A mutant is caught when a
run fails (non-zero status, a BENCH FAIL, or no BENCH PASS as its last
verdict) or hangs (runs past its time limit); it survives when every run
passes. A survivor listed below carries the argument, derived by hand and
not proved by a tool, why it cannot change any output: some for any inputs,
others only through the crossing to the register side, at the specified
clocks, as each argument says; its verdict is "argued". One listed so that a
run catches fails the check.
The shares caught, every survivor counted, listed or not, are held to the
project's bars: 85 % over all mutants and 70 % in control logic (the
hand-over; the ID constant is not control logic).
The check fails when a share is under its bar, when the runs fail without a
mutant, or when a mutant or run cannot be made."""

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

BAR_ALL = 85.0
BAR_CONTROL = 70.0

INGRESS = "cht_ingress.sv"
REGS = "cht_regs.sv"

# ------------------------------------------------------------------------------
# Statements of the hand-over (input unit) and of the ID register
# ------------------------------------------------------------------------------
BUSY = "assign refuse_busy = (refuse_hold != '0);"
FLIP = "assign refuse_flip = en & refuse_request & ~refuse_busy;"
RESET = "if (core_rst) begin"
RESET_TOGGLE = "refuse_toggle  <= 1'b0;"
RESET_REQUEST = "refuse_request <= 1'b0;"
RESET_HOLD = "refuse_hold    <= '0;"
ENABLE = "end else if (en) begin"
REQUEST = "refuse_request <= dec_refused | (refuse_request & refuse_busy);"
IF_FLIP = "if (refuse_flip) begin"
TOGGLE = "refuse_toggle <= ~refuse_toggle;"
LOAD = "refuse_hold   <= HOLD_LAST;"
IF_BUSY = "end else if (refuse_busy) begin"
COUNT = "refuse_hold   <= refuse_hold - 1'b1;"
ID = "localparam logic [31:0] ID_VALUE           = 32'h43485403;"
ID_VALUE = 0x43485403

# The hand-over's registers: name, declaration of the stored value, width
REGISTERS = {
    "refuse_toggle": ("logic", 1),
    "refuse_request": ("logic", 1),
    "refuse_hold": ("logic [HOLD_BITS-1:0]", 5),
}
RESET_LINES = {"refuse_toggle": RESET_TOGGLE, "refuse_request": RESET_REQUEST, "refuse_hold": RESET_HOLD}

# Lines that the patch adds and that carry no mutants of their own
NOT_STATEMENTS = {
    "localparam int HOLD_BITS = 5;":
        "parameter that sizes the hold count; the netlist that mutants are drawn from has no such value",
    "localparam logic [HOLD_BITS-1:0] HOLD_LAST = HOLD_BITS'((1 << HOLD_BITS) - 1);":
        "constant, mutated at its one use (refuse_hold <= HOLD_LAST)",
}

# Survivors that cannot change any output, with the reason. Each must survive.
# No pair 0 beat is judged before the core is ready, 129 enabled cycles after
# the first clk edge with rst_n high (cht Channel Tracker Interface, section
# 8.1), so no refused block comes in the first 128 enabled cycles after a core
# reset ends. The register side counts changes of the toggle, not its level,
# and none while it sees the core's reset notice, which a core reset raises at
# the edge at which it clears the toggle, which crosses one cfg_clk cycle ahead
# of the toggle, and which falls in the 64th enabled cycle of the sweep
# (interface, section 6.3). A flip is counted at the fourth or fifth cfg_clk
# edge after it, and the notice is seen up to the second or third cfg_clk edge
# after its fall, so a flip at least 3 cfg_clk periods ahead of that fall is
# never counted.
QUIET = ("with the request clear, so no flip comes, and it is 0 before the first refused block can come, "
         "128 enabled cycles after the reset; the request, count and toggle are then as without the mutant")
LEVEL = ("the toggle's level after a core reset differs, and only by a change at the edge at which the reset "
         "raises the notice, or by none; the register side counts changes of the toggle, and none that crosses "
         "while it sees the notice, so no port differs")
STANDING = ("a request standing at a core reset flips the toggle in the first enabled cycle after the reset, 63 "
            "enabled cycles ahead of the notice's fall; that change would be counted at the fourth or fifth cfg_clk "
            "edge after it, while the notice is seen up to the second or third cfg_clk edge after its fall, so it "
            "is never counted while 3 cfg_clk periods are at most 63 clk periods (24 at the specified clocks); the "
            "count is then 31 and reaches 0 within the sweep, so the rest is as without the mutant")
EQUIVALENT = {}
for bit in range(5):
    EQUIVALENT[f"{INGRESS}: {RESET_HOLD} : bit {bit} of the reset value of refuse_hold inverted"] = (
        f"after a core reset the count starts at {1 << bit} and falls by one in each enabled cycle, " + QUIET)
EQUIVALENT[f"{INGRESS}: {RESET_HOLD} : reset of refuse_hold lost (starts at 0)"] = (
    "the count keeps its value, at most 31, through a core reset and falls by one in each enabled cycle after "
    "it, " + QUIET)
for bit in range(1, 5):
    EQUIVALENT[f"{INGRESS}: {RESET_HOLD} : bit {bit} of refuse_hold inverted"] = (
        f"the stored count steps by x to ((x xor {1 << bit}) - 1) mod 32, which takes 31 enabled cycles from "
        f"31 to {1 << bit}, where the count reads 0, as the unmutated count takes from 31 to 0, so every flip "
        f"comes in the same cycle; after a core reset it reads {1 << bit} and reaches 0 after {1 << bit} "
        "enabled cycles, " + QUIET)
EQUIVALENT[f"{INGRESS}: {RESET_TOGGLE} : reset value of refuse_toggle inverted"] = LEVEL
EQUIVALENT[f"{INGRESS}: {RESET_TOGGLE} : reset of refuse_toggle lost (starts at 0)"] = LEVEL
EQUIVALENT[f"{INGRESS}: {RESET_REQUEST} : reset value of refuse_request inverted"] = (
    "the request is set after every core reset; " + STANDING)
EQUIVALENT[f"{INGRESS}: {RESET_REQUEST} : reset of refuse_request lost (starts at 0)"] = (
    "a request set before a core reset stands after it; " + STANDING)
EQUIVALENT[f"{INGRESS}: {RESET} : condition core_rst stuck at 0"] = (
    "no register of the hand-over is reset, and the enable is high in reset: " + LEVEL + "; a request standing "
    "at a core reset flips the toggle within 32 enabled cycles of the reset's first edge, at least 34 ahead of "
    "the notice's fall, which is never counted while 3 cfg_clk periods are at most 34 clk periods (24 at the "
    "specified clocks, so equivalent there with 10 clk periods to spare; with a cfg_clk period above 11.3 clk "
    "periods the flip could be counted, which the bench, at the specified clocks, cannot show)")


# ------------------------------------------------------------------------------
# Catalogue
# ------------------------------------------------------------------------------
class Mutant:
    def __init__(self, file, statement, kind, change, edit, control=True):
        self.file = file
        self.statement = statement
        self.kind = kind
        self.change = change
        self.edit = edit
        self.control = control
        self.number = 0
        self.line = 0
        self.text = None
        self.verdict = None
        self.caught_by = []
        self.failure = ""
        self.seconds = 0.0

    @property
    def key(self):
        return f"{self.file}: {self.statement} : {self.change}"


def stuck_and_inverted(statement, kind, old, forms, what):
    """Inverted, stuck at 0 and stuck at 1 forms of one operator or condition."""
    return [Mutant(INGRESS, statement, kind, f"{what} {label}", ("replace", old, new))
            for label, new in zip(("inverted", "stuck at 0", "stuck at 1"), forms)]


def bit_forms(expression, bit):
    mask = f"HOLD_BITS'(1 << {bit})"
    return [f"(({expression}) ^ {mask})", f"(({expression}) & ~{mask})", f"(({expression}) | {mask})"]


def catalogue():
    mutants = []

    # Hold count not zero
    mutants += stuck_and_inverted(BUSY, "operator", "(refuse_hold != '0)",
                                  ["~(refuse_hold != '0)", "1'b0", "1'b1"], "!= of refuse_busy")
    for bit in range(5):
        mutants.append(Mutant(INGRESS, BUSY, "constant", f"bit {bit} of the constant '0 inverted",
                              ("replace", "'0)", f"HOLD_BITS'(1 << {bit}))")))

    # Flip condition, read as (en & refuse_request) & ~refuse_busy
    whole = "en & refuse_request & ~refuse_busy"
    mutants += stuck_and_inverted(FLIP, "operator", whole,
                                  ["~(en & refuse_request) & ~refuse_busy", "1'b0 & ~refuse_busy",
                                   "1'b1 & ~refuse_busy"], "first & of refuse_flip (en & refuse_request)")
    mutants += stuck_and_inverted(FLIP, "operator", whole, [f"~({whole})", "1'b0", "1'b1"],
                                  "second & of refuse_flip")
    mutants += stuck_and_inverted(FLIP, "operator", whole,
                                  ["en & refuse_request & refuse_busy", "en & refuse_request & 1'b0",
                                   "en & refuse_request & 1'b1"], "~ of refuse_busy in refuse_flip")

    # Core reset
    forms = stuck_and_inverted(RESET, "condition", "if (core_rst)",
                               ["if (!core_rst)", "if (1'b0)", "if (1'b1)"], "condition core_rst")
    forms[1].edit = ("replace", "if (core_rst)", "if (1'b0)", tuple(REGISTERS))
    mutants += forms
    mutants.append(Mutant(INGRESS, RESET_TOGGLE, "constant", "reset value of refuse_toggle inverted",
                          ("replace", "1'b0", "1'b1")))
    mutants.append(Mutant(INGRESS, RESET_REQUEST, "constant", "reset value of refuse_request inverted",
                          ("replace", "1'b0", "1'b1")))
    for bit in range(5):
        mutants.append(Mutant(INGRESS, RESET_HOLD, "constant", f"bit {bit} of the reset value of refuse_hold inverted",
                              ("replace", "'0;", f"HOLD_BITS'(1 << {bit});")))
    for name, line in RESET_LINES.items():
        mutants.append(Mutant(INGRESS, line, "reset", f"reset of {name} lost (starts at 0)",
                              ("lost_reset", name)))

    # Enable
    mutants += stuck_and_inverted(ENABLE, "condition", "if (en)", ["if (!en)", "if (1'b0)", "if (1'b1)"],
                                  "condition en")

    # Request
    mutants += stuck_and_inverted(REQUEST, "operator", "dec_refused | (refuse_request & refuse_busy)",
                                  ["dec_refused | ~(refuse_request & refuse_busy)", "dec_refused | 1'b0",
                                   "dec_refused | 1'b1"], "& of the request's hold term")
    mutants += stuck_and_inverted(REQUEST, "operator", "dec_refused | (refuse_request & refuse_busy)",
                                  ["~(dec_refused | (refuse_request & refuse_busy))", "1'b0", "1'b1"],
                                  "| of the request's next value")

    # Flip
    mutants += stuck_and_inverted(IF_FLIP, "condition", "if (refuse_flip)",
                                  ["if (!refuse_flip)", "if (1'b0)", "if (1'b1)"], "condition refuse_flip")
    mutants += stuck_and_inverted(TOGGLE, "operator", "~refuse_toggle", ["refuse_toggle", "1'b0", "1'b1"],
                                  "~ of the toggle's next value")
    for bit in range(5):
        mutants.append(Mutant(INGRESS, LOAD, "constant", f"bit {bit} of HOLD_LAST inverted (31 to {31 ^ (1 << bit)})",
                              ("replace", "HOLD_LAST;", f"(HOLD_LAST ^ HOLD_BITS'(1 << {bit}));")))

    # Count down
    mutants += stuck_and_inverted(IF_BUSY, "condition", "if (refuse_busy)",
                                  ["if (!refuse_busy)", "if (1'b0)", "if (1'b1)"], "condition refuse_busy")
    for bit in range(5):
        for label, new in zip(("inverted", "stuck at 0", "stuck at 1"), bit_forms("refuse_hold - 1'b1", bit)):
            mutants.append(Mutant(INGRESS, COUNT, "operator", f"bit {bit} of - of the count {label}",
                                  ("replace", "refuse_hold - 1'b1", new)))
    mutants.append(Mutant(INGRESS, COUNT, "constant", "constant 1'b1 of the count inverted",
                          ("replace", "refuse_hold - 1'b1", "refuse_hold - 1'b0")))

    # Registers as every load reads them
    for name, (declaration, width) in REGISTERS.items():
        for bit in range(width):
            mask = "1'b1" if width == 1 else f"HOLD_BITS'(1 << {bit})"
            where = name if width == 1 else f"bit {bit} of {name}"
            for label, form in (("inverted", f"{name}_q ^ {mask}"), ("stuck at 0", f"{name}_q & ~{mask}"),
                                ("stuck at 1", f"{name}_q | {mask}")):
                mutants.append(Mutant(INGRESS, RESET_LINES[name], "register", f"{where} {label}",
                                      ("register", name, declaration, form)))

    # ID constant of the register file
    for bit in range(32):
        value = ID_VALUE ^ (1 << bit)
        mutants.append(Mutant(REGS, ID, "constant", f"bit {bit} of ID_VALUE inverted (32'h{value:08x})",
                              ("replace", "32'h43485403", f"32'h{value:08x}"), control=False))

    for number, mutant in enumerate(mutants, 1):
        mutant.number = number
    return mutants


# ------------------------------------------------------------------------------
# Sources and edits
# ------------------------------------------------------------------------------
def added_lines(patch_path):
    """Code lines that the patch adds, by file name."""
    added = {}
    current = None
    with open(patch_path) as handle:
        for line in handle:
            if line.startswith("+++ "):
                current = os.path.basename(line.split()[1])
                added.setdefault(current, [])
            elif line.startswith("+") and current:
                added[current].append(line[1:].strip())
    return added


def handover_region(lines):
    """First and last line index of the hand-over: from its parameters to the end
    of the register block that follows them."""
    starts = [index for index, line in enumerate(lines) if line.strip().startswith("localparam int HOLD_BITS")]
    if len(starts) != 1:
        raise ValueError(f"{INGRESS}: {len(starts)} hand-over parameter lines, 1 expected")
    index = starts[0]
    while index < len(lines) and not lines[index].startswith("  always_ff"):
        index += 1
    while index < len(lines) and lines[index].rstrip() != "  end":
        index += 1
    if index == len(lines):
        raise ValueError(f"{INGRESS}: end of the hand-over's register block not found")
    return starts[0], index


def locate(lines, region, statement):
    """Line index of a statement, which must stand once in the region."""
    first, last = region
    found = [index for index in range(first, last + 1) if lines[index].strip() == statement]
    if len(found) != 1:
        raise ValueError(f"statement '{statement}' found {len(found)} times where once is expected")
    return found[0]


def apply(mutant, sources):
    """The mutated text of the mutant's file."""
    lines = list(sources[mutant.file]["lines"])
    region = sources[mutant.file]["region"]
    index = locate(lines, region, mutant.statement)
    mutant.line = index + 1
    kind = mutant.edit[0]
    if kind == "replace":
        old, new = mutant.edit[1], mutant.edit[2]
        if lines[index].count(old) != 1:
            raise ValueError(f"'{old}' stands {lines[index].count(old)} times in '{mutant.statement}'")
        lines[index] = lines[index].replace(old, new)
        start = [f"  initial {name} = '0;\n" for name in (mutant.edit[3] if len(mutant.edit) > 3 else ())]
        lines = insert_before_block(lines, region, start)
    elif kind == "lost_reset":
        name = mutant.edit[1]
        del lines[index]
        lines = insert_before_block(lines, region, [f"  initial {name} = '0;\n"])
    elif kind == "register":
        name, declaration, form = mutant.edit[1:]
        first, last = region
        pattern = re.compile(rf"\b{name}(\s*)<=")
        changed = 0
        for number in range(first, last + 1):
            lines[number], count = pattern.subn(rf"{name}_q\1<=", lines[number])
            changed += count
        if not changed:
            raise ValueError(f"no assignment of {name} in the hand-over")
        lines = insert_before_block(lines, region, [f"  {declaration} {name}_q;\n",
                                                    f"  assign {name} = {form};\n"])
    text = "".join(lines)
    if text == sources[mutant.file]["text"]:
        raise ValueError("the edit changes nothing")
    return text


def insert_before_block(lines, region, new_lines):
    """Lines put in front of the hand-over's register block."""
    if not new_lines:
        return lines
    first, last = region
    block = [index for index in range(first, last + 1) if lines[index].startswith("  always_ff")]
    return lines[:block[0]] + new_lines + ["\n"] + lines[block[0]:]


def check_coverage(mutants, added):
    """Every statement that the patch adds carries a mutant."""
    statements = {(mutant.file, mutant.statement) for mutant in mutants}
    missing = []
    for file, lines in added.items():
        for line in lines:
            code = line.split("//")[0].strip()
            if not code or code in ("begin", "end") or line.startswith("//"):
                continue
            if code in NOT_STATEMENTS or re.match(r"logic\b.*;$", code):
                continue
            if (file, code) not in statements:
                missing.append(f"{file}: {code}")
    return missing


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
class Run:
    def __init__(self, name, seed, plusargs):
        self.name = name
        self.seed = seed
        self.plusargs = plusargs
        self.limit = 600.0


def parse_run(text):
    words = text.split()
    if len(words) < 2 or not words[1].isdigit():
        raise SystemExit(f"eco3_mutants: FAIL  run '{text}' is not NAME SEED [PLUSARGS]")
    return Run(words[0], words[1], [f"+test={words[0]}", f"+seed={words[1]}"] + words[2:])


def design_run(design, name):
    """A run of the design's twelve, with its plusargs from the design description."""
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        if f"+test={name}" in words:
            seeds = [word.split("=", 1)[1] for word in words if word.startswith("+seed=")]
            return Run(name, seeds[0] if seeds else "1", words)
    raise SystemExit(f"eco3_mutants: FAIL  run {name} is not one of the design's runs")


def verdict(log):
    """None when the run passed, else the reason."""
    status_path = log + ".status"
    if not os.path.isfile(log) or not os.path.isfile(status_path):
        return "no log or status"
    with open(status_path) as handle:
        status = handle.read().strip()
    with open(log, errors="replace") as handle:
        text = handle.read()
    failures = [line for line in text.splitlines() if "BENCH FAIL" in line]
    verdicts = [line.strip() for line in text.splitlines() if line.startswith("BENCH ")]
    if failures:
        return failures[0].strip()[:200]
    if status != "0":
        return f"status {status}"
    if not verdicts or verdicts[-1] != "BENCH PASS":
        return "no BENCH PASS"
    return None


def simulate(arguments, run, folder, files):
    """One run; returns (reason or None, seconds)."""
    log = os.path.join(folder, f"{run.name}.log")
    plusargs = " ".join(run.plusargs + shlex.split(arguments.plusargs))
    start = time.time()
    process = subprocess.Popen(["bash", arguments.simulate, log, run.seed, plusargs, " ".join(files)],
                               stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, start_new_session=True)
    try:
        process.wait(timeout=run.limit)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return f"hang: no verdict after {run.limit:.0f} s", time.time() - start
    return verdict(log), time.time() - start


def files_of(arguments, mutant_file=None, mutant_path=None):
    files = shlex.split(arguments.files)
    if mutant_file:
        original = os.path.normpath(os.path.join(arguments.source, "rtl", mutant_file))
        replaced = [mutant_path if os.path.normpath(path) == original else path for path in files]
        if replaced == files:
            raise ValueError(f"{original} is not among the simulated files")
        files = replaced
    return files


def run_mutant(arguments, runs, mutant):
    folder = os.path.join(arguments.out, f"{mutant.number:03d}")
    path = os.path.join(folder, "rtl", mutant.file)
    files = files_of(arguments, mutant.file, path)
    start = time.time()
    for run in runs:
        reason, _ = simulate(arguments, run, folder, files)
        if reason:
            mutant.caught_by.append(run.name)
            if not mutant.failure:
                mutant.failure = f"{run.name}: {reason}"
            if arguments.first:
                break
    mutant.verdict = "caught" if mutant.caught_by else "survived"
    mutant.seconds = time.time() - start
    return mutant


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def share(caught, total):
    return 100.0 * caught / total if total else 0.0


def write_csv(path, mutants):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["number", "file", "line", "statement", "kind", "class", "change", "verdict",
                         "caught_by", "detail"])
        for mutant in mutants:
            writer.writerow([f"{mutant.number:03d}", mutant.file, mutant.line, mutant.statement, mutant.kind,
                             "control" if mutant.control else "other", mutant.change, mutant.verdict,
                             " ".join(mutant.caught_by), mutant.failure or EQUIVALENT.get(mutant.key, "")])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="patched copy of the sources (its rtl/ is mutated)")
    parser.add_argument("--patch", required=True, help="the ECO's RTL patch, whose added statements are mutated")
    parser.add_argument("--design", required=True, help="design description with the design's runs")
    parser.add_argument("--files", required=True, help="files of a bench run, the patched copy's RTL among them")
    parser.add_argument("--plusargs", default="", help="plusargs of every run (the vectors' folder)")
    parser.add_argument("--simulate", required=True, help="script of one bench run: LOG SEED PLUSARGS FILES")
    parser.add_argument("--run", action="append", default=[], help="a run: NAME SEED [PLUSARGS]")
    parser.add_argument("--design-run", action="append", default=[], help="a run of the design's twelve, by name")
    parser.add_argument("--out", required=True, help="folder of the mutants")
    parser.add_argument("--jobs", type=int, default=3, help="mutants run side by side")
    parser.add_argument("--only", help="mutant numbers to run, such as 1,5,40-44")
    parser.add_argument("--first", action="store_true", help="stop a mutant's runs at the first that catches it")
    arguments = parser.parse_args()

    # Mutants
    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
        runs = [design_run(design, name) for name in arguments.design_run] + [parse_run(text) for text in arguments.run]
        if not runs:
            raise ValueError("no runs given")
        mutants = catalogue()
        sources = {}
        for name in (INGRESS, REGS):
            with open(os.path.join(arguments.source, "rtl", name)) as handle:
                text = handle.read()
            lines = text.splitlines(keepends=True)
            region = handover_region(lines) if name == INGRESS else (0, len(lines) - 1)
            sources[name] = {"text": text, "lines": lines, "region": region}
        missing = check_coverage(mutants, added_lines(arguments.patch))
        if missing:
            raise ValueError("statements of the patch without mutants: " + "; ".join(missing))
        for mutant in mutants:
            mutant.text = apply(mutant, sources)
    except (OSError, ValueError, KeyError) as error:
        print(f"eco3_mutants: FAIL  cannot make the mutants: {error}")
        sys.exit(1)
    if arguments.only:
        chosen = set()
        for part in arguments.only.split(","):
            low, _, high = part.partition("-")
            chosen.update(range(int(low), int(high or low) + 1))
        mutants = [mutant for mutant in mutants if mutant.number in chosen]

    os.makedirs(arguments.out, exist_ok=True)
    for entry in os.listdir(arguments.out):
        if re.fullmatch(r"\d{3}", entry):
            shutil.rmtree(os.path.join(arguments.out, entry))
    for mutant in mutants:
        folder = os.path.join(arguments.out, f"{mutant.number:03d}")
        os.makedirs(os.path.join(folder, "rtl"))
        with open(os.path.join(folder, "rtl", mutant.file), "w") as handle:
            handle.write(mutant.text)
        with open(os.path.join(folder, "mutant.txt"), "w") as handle:
            handle.write(f"{mutant.number:03d} {mutant.file}:{mutant.line} {mutant.kind}: {mutant.change}\n"
                         f"statement: {mutant.statement}\n")
    print(f"eco3_mutants: {len(mutants)} mutants, {sum(m.control for m in mutants)} in control logic; runs "
          + " ".join(f"{run.name}({run.seed})" for run in runs))

    # Runs without a mutant
    baseline = os.path.join(arguments.out, "000")
    os.makedirs(baseline)
    files = files_of(arguments)
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda run: simulate(arguments, run, baseline, files), runs))
    for run, (reason, seconds) in zip(runs, results):
        print(f"eco3_mutants: without a mutant {run.name}: {'PASS' if not reason else 'FAIL ' + reason} "
              f"({seconds:.1f} s)")
        run.limit = max(60.0, 20.0 * seconds)
        if reason:
            failed.append(run.name)
    if failed:
        print(f"eco3_mutants: FAIL  the runs {' '.join(failed)} fail without a mutant")
        sys.exit(1)

    # Mutants side by side
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for mutant in pool.map(lambda mutant: run_mutant(arguments, runs, mutant), mutants):
            print(f"eco3_mutants: {mutant.number:03d} {mutant.verdict:8s} {mutant.file}:{mutant.line} "
                  f"{mutant.change}" + (f"  [{mutant.caught_by[0]}]" if mutant.caught_by else ""), flush=True)
    elapsed = time.time() - start

    # Verdict
    faults = []
    for mutant in mutants:
        if mutant.key in EQUIVALENT:
            if mutant.verdict == "caught":
                faults.append(f"mutant {mutant.number:03d} is listed with an argument that it changes no output, but {mutant.caught_by[0]} catches it")
            else:
                mutant.verdict = "argued"
    unknown = set(EQUIVALENT) - {mutant.key for mutant in catalogue()}
    if unknown:
        faults.append(f"argued mutants not in the catalogue: {sorted(unknown)[:2]}")
    write_csv(os.path.join(arguments.out, "mutants.csv"), mutants)

    # Every survivor counts against the bars, those with an argument too
    control = [mutant for mutant in mutants if mutant.control]
    other = [mutant for mutant in mutants if not mutant.control]
    caught = sum(mutant.verdict == "caught" for mutant in mutants)
    caught_control = sum(mutant.verdict == "caught" for mutant in control)
    share_all, share_control = share(caught, len(mutants)), share(caught_control, len(control))
    argued = sum(mutant.verdict == "argued" for mutant in mutants)
    print(f"eco3_mutants: {len(mutants)} mutants in {elapsed:.0f} s: caught {caught} of {len(mutants)} "
          f"({share_all:.1f} %, bar {BAR_ALL:.0f} %), in control logic {caught_control} of {len(control)} "
          f"({share_control:.1f} %, bar {BAR_CONTROL:.0f} %), of the ID constant "
          f"{sum(m.verdict == 'caught' for m in other)} of {len(other)}")
    print(f"eco3_mutants: {argued} survivors with a hand-derived argument that they change no output (not proved);"
          f" without them caught {caught} of {len(mutants) - argued} ({share(caught, len(mutants) - argued):.1f} %)")
    for mutant in mutants:
        if mutant.verdict in ("survived", "argued"):
            print(f"eco3_mutants: {mutant.verdict} {mutant.number:03d} {mutant.file}:{mutant.line} {mutant.change}")
    if share_all < BAR_ALL:
        faults.append(f"{share_all:.1f} % caught over all, under {BAR_ALL:.0f} %")
    if control and share_control < BAR_CONTROL:
        faults.append(f"{share_control:.1f} % caught in control logic, under {BAR_CONTROL:.0f} %")
    if faults:
        for fault in faults:
            print(f"eco3_mutants: {fault}")
        print("eco3_mutants: FAIL")
        sys.exit(1)
    print(f"eco3_mutants: PASS  list in {os.path.join(arguments.out, 'mutants.csv')}")


if __name__ == "__main__":
    main()
