#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# replay.py : run the model on a case folder and print updates
# ----------------------------------------------------------------------------
"""Replays tests/cases/<run>/ through the model from its hex files alone.

python3 model/replay.py tests/cases/workload                 compare with the expected beats
python3 model/replay.py tests/cases/workload --index 17      intermediate values of bin 17
python3 model/replay.py tests/cases/workload --line 460      intermediate values at stim line 460
"""

import argparse
import os
import sys

from cht_model import Cht, Config, Line, Timing

RECOMMIT_DELAY = 40


def read_hex(path):
    with open(path) as handle:
        return [int(text, 16) for text in (raw.strip() for raw in handle) if text and not text.startswith("//")]


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def decode_stim(word):
    line = Line(bin_valid=field(word, 107, 1), bin_index=field(word, 96, 9), bin_data=field(word, 0, 96),
                dec_valid=field(word, 215, 1), dec_index=field(word, 204, 9), dec_data=field(word, 108, 96),
                guard_valid=field(word, 299, 1), guard_data=field(word, 216, 80))
    return line, field(word, 300, 4)


def model_events(stim_events, regs):
    """Core resets from the stimulus, commits and their cancellation from the register list."""
    events = {}
    registers = Config()
    hold = None
    committed = False
    resets = [number for number, code in enumerate(stim_events) if code in (1, 2)]
    timeline = []
    running = 0
    for position, word in enumerate(regs):
        op = field(word, 104, 4)
        addr = field(word, 96, 8)
        data = field(word, 0, 32)
        trigger = field(word, 108, 4)
        line = field(word, 112, 16) + 8 * field(word, 128, 16)
        if trigger == 0:
            running = max(running, line)
        line = running
        following = regs[position + 1] if position + 1 < len(regs) else None
        if op == 1 and addr == 1:
            registers.lam = data & 0xFFFF
        elif op == 1 and addr == 2:
            registers.lam_inv = data & 0x1FFFF
        elif op == 1 and addr == 3:
            registers.tau = data & 0x3F
        elif op == 1 and addr == 4:
            hold = Config(registers.lam, registers.lam_inv, registers.tau)
            racing = following is not None and field(following, 104, 4) == 2 and field(following, 108, 4) == 1
            if trigger == 0 and not racing:
                timeline.append((line, "commit", hold))
            committed = True
        elif op == 2:
            registers = Config()
            if trigger == 0:
                timeline.append((line, "cancel", None))
            committed = False
        timeline.append((line, "committed", committed and hold))
    for line, kind, payload in timeline:
        if kind != "committed":
            events.setdefault(line, []).append((kind, payload))
    for reset in resets:
        events.setdefault(reset, []).insert(0, ("reset", None))
        state = None
        for line, kind, payload in timeline:
            if kind == "committed" and line < reset:
                state = payload
        if state:
            events.setdefault(reset + RECOMMIT_DELAY, []).append(("commit", state))
    return events


def replay(folder, trace=None):
    stim = [decode_stim(word) for word in read_hex(os.path.join(folder, "stim.hex"))]
    regs = read_hex(os.path.join(folder, "regs.hex"))
    events = model_events([code for _, code in stim], regs)
    model = Cht(64, Timing(), trace)
    for number, (line, _) in enumerate(stim):
        for kind, payload in events.get(number, []):
            if kind == "reset":
                model.core_reset()
            elif kind == "commit":
                model.request_commit(payload)
            elif kind == "cancel":
                model.cancel_commit()
        model.step(line)
    return model


def main():
    parser = argparse.ArgumentParser(description="replay a case folder through the model")
    parser.add_argument("folder")
    parser.add_argument("--index", type=int, help="print the updates of this bin index")
    parser.add_argument("--line", type=int, help="print the update at this stim line")
    arguments = parser.parse_args()

    trace = [] if arguments.index is not None or arguments.line is not None else None
    model = replay(arguments.folder, trace)

    mats = [beat.data() | (beat.index << 112) | (beat.line << 128) for beat in model.mat_beats]
    phasors = [beat.data() | (beat.line << 96) for beat in model.phasor_beats]
    matching = (mats == read_hex(os.path.join(arguments.folder, "expect_mat.hex"))
                and phasors == read_hex(os.path.join(arguments.folder, "expect_phasor.hex")))
    print("%s: %d matrix beats, %d phasor beats, %s" % (
        arguments.folder, len(mats), len(phasors), "match" if matching else "DIFFER from the expected files"))

    for record in trace or []:
        if arguments.index is not None and record["index"] != arguments.index:
            continue
        if arguments.line is not None and record["line"] != arguments.line:
            continue
        print()
        print("%-10s %s" % ("east", record["line"] + model.timing.latency))
        for key in ("line", "index", "slot", "lam", "lam_inv", "h", "p", "y", "d", "phasor", "h_rot", "e", "u",
                    "sfull", "s16", "x", "pos", "xm", "exponent", "seed_index", "r0", "w", "t", "r1", "k",
                    "h_new", "a", "m", "p_new", "kept"):
            print("%-10s %s" % (key, record[key]))
    return 0 if matching else 1


if __name__ == "__main__":
    sys.exit(main())
