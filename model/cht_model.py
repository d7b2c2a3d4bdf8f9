# ----------------------------------------------------------------------------
# cht_model.py : enabled-cycle reference model of the channel tracker
# ----------------------------------------------------------------------------
from dataclasses import dataclass, field

import cht_arith as arith


# ----------------------------------------------------------------------------
# Fixed numbers of the RTL
# ----------------------------------------------------------------------------

@dataclass
class Timing:
    latency: int = 22          # decision beat to matrix beat, enabled cycles
    phasor_latency: int = 2    # decision pair 0 beat to phasor beat
    dsnap: int = 74            # last guard beat to pending-angle snapshot
    dphase: int = 206          # last guard beat to phase commit
    ready_offset: int = 129    # reset line to the first line the core takes


# Hold count loaded at a flip of the refusal toggle, so flips are at least 32 enabled
# cycles apart (cht Channel Tracker Interface, section 6.3)
HANDOVER_HOLD = 31

# Least gap of a decision block after a cut, in enabled cycles, so that an update reads a
# slot after the cut block's last update has written its P (cht Channel Tracker Interface,
# section 5.2, cut gap)
CUT_GAP = 23


# ----------------------------------------------------------------------------
# Port words
# ----------------------------------------------------------------------------

@dataclass
class Line:
    bin_valid: int = 0
    bin_index: int = 0
    bin_data: int = 0
    dec_valid: int = 0
    dec_index: int = 0
    dec_data: int = 0
    guard_valid: int = 0
    guard_data: int = 0


def unpack_iq(word, offset, width):
    value_i = arith.to_signed(word >> offset, width)
    value_q = arith.to_signed(word >> (offset + width), width)
    return value_i, value_q


def pack_iq(value, width):
    mask = (1 << width) - 1
    return (value[0] & mask) | ((value[1] & mask) << width)


def pack_matrix(h):
    word = 0
    for position, (r, s) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
        word |= pack_iq(h[r][s], 14) << (28 * position)
    return word


def pack_phasors(phasors):
    word = 0
    for cs in range(4):
        word |= pack_iq(phasors[cs], 12) << (24 * cs)
    return word


def unpack_pair(word, odd):
    """Two 12-bit I/Q fields of bin 2p (odd = 0) or 2p+1 (odd = 1)."""
    base = 48 * odd
    return (unpack_iq(word, base, 12), unpack_iq(word, base + 24, 12))


def unpack_guard(word):
    """Chips 2m and 2m+1 of both chains: [chain][chip] = (I, Q)."""
    return [[unpack_iq(word, 40 * chip + 20 * chain, 10) for chip in range(2)] for chain in range(2)]


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

@dataclass
class MatrixBeat:
    line: int
    index: int
    h: list

    def data(self):
        return pack_matrix(self.h)


@dataclass
class PhasorBeat:
    line: int
    phasors: list

    def data(self):
        return pack_phasors(self.phasors)


@dataclass
class Flip:
    line: int
    refused: list


@dataclass
class Config:
    lam: int = arith.LAMBDA_DEFAULT
    lam_inv: int = arith.LAMBDA_INV_DEFAULT
    tau: int = arith.TAU_DEFAULT


@dataclass
class Window:
    first_line: int
    tau: int
    chips: list = field(default_factory=lambda: [[], []])
    last_line: int = -1
    steps: list = None
    owner_parity: int = None
    started: bool = False
    conversions: list = None
    taken_after_snapshot: bool = False


# ----------------------------------------------------------------------------
# Hand-over of refused decision blocks
# ----------------------------------------------------------------------------

class Handover:
    """Request bit, hold count and toggle of the core, stepped once per enabled cycle
    (cht Channel Tracker Interface, section 6.3). A refused block sets the request, and
    a request standing at the start of a cycle with the hold count at 0 flips the toggle
    at the end of that cycle, taking the refused blocks of the cycles before it."""

    def __init__(self):
        self.flips = []
        self.dropped = []
        self.waiting = []
        self.reset()

    def reset(self):
        # A request pending at a core reset is dropped with the blocks that it holds
        self.dropped += self.waiting
        self.waiting = []
        self.request = False
        self.hold = 0
        self.toggle = 0

    def step(self, line, refused):
        if self.request and self.hold == 0:
            self.toggle ^= 1
            self.flips.append(Flip(line, self.waiting))
            self.waiting = []
            self.hold = HANDOVER_HOLD
            self.request = refused
        else:
            self.request = self.request or refused
            self.hold = max(self.hold - 1, 0)
        if refused:
            self.waiting.append(line)


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class Cht:
    def __init__(self, tracked_bins=64, timing=None, trace=None):
        if tracked_bins not in (32, 64):
            raise ValueError("tracked bins G = %d: the design is built at G = 32 or 64 only" % tracked_bins)
        self.tracked_bins = tracked_bins
        self.spacing = 512 // tracked_bins
        self.timing = timing or Timing()
        self.trace = trace
        self.mat_beats = []
        self.phasor_beats = []
        self.lost_mat_beats = []
        self.lost_phasor_beats = []
        self.commit_copies = []
        self.refused_blocks = []
        self.decision_blocks = 0
        self.hold_request = None
        self.handover = Handover()
        self.line = 0
        self.previous_guard_valid = 0
        self.core_reset()

    # reset and configuration

    def core_reset(self):
        # Beats still inside the pipeline when the reset asserts never leave it
        self.lost_mat_beats += [beat for beat in self.mat_beats if beat.line + self.timing.latency >= self.line]
        self.mat_beats = [beat for beat in self.mat_beats if beat.line + self.timing.latency < self.line]
        self.lost_phasor_beats += [beat for beat in self.phasor_beats
                                   if beat.line + self.timing.phasor_latency >= self.line]
        self.phasor_beats = [beat for beat in self.phasor_beats
                             if beat.line + self.timing.phasor_latency < self.line]

        self.ready_line = self.line + self.timing.ready_offset
        self.handover.reset()
        self.active = Config()
        self.hold_request = None
        self.h = [[[(0, 0), (0, 0)], [(0, 0), (0, 0)]] for _ in range(128)]
        self.carry = [arith.NO_CARRY for _ in range(128)]
        self.p = [(arith.DELTA_P, arith.DELTA_P, 0, 0) for _ in range(128)]
        self.buffer = [[None] * 128, [None] * 128]
        self.bank_flag = [False, False]
        self.bank_offset = [0, 0]
        self.block_counter = 0
        self.bin_block_parity = None
        self.next_bin_pair = None
        self.decision = None
        self.next_dec_pair = None
        self.window = None
        self.processing = None
        self.reference = [None] * 4
        self.measured_angle = [0] * 4
        self.taken_angle = [0] * 4
        self.pending = [0] * 4
        self.pending_next = [0] * 4
        self.phasor = [(arith.PHASOR_ONE, 0, 0)] * 4
        self.phasor_next = [(arith.PHASOR_ONE, 0, 0)] * 4
        self.excess = [0] * 4
        self.last_bin_parity = None
        self.decision_seen = [False, False]
        self.decision_blocks = 0
        self.last_pair255_line = None
        self.last_end_cut = False

    def request_commit(self, config):
        self.hold_request = Config(config.lam, config.lam_inv, config.tau)

    def cancel_commit(self):
        self.hold_request = None

    def angles_balanced(self):
        """Every measured step is either applied or still pending."""
        return all((self.taken_angle[cs] + self.pending[cs] + self.pending_next[cs] - self.measured_angle[cs])
                   & arith.ANGLE_MASK == 0 for cs in range(4))

    def ready(self):
        return self.line >= self.ready_line

    def window_busy(self):
        if self.window is not None:
            return True
        return self.processing is not None and self.line <= self.processing.last_line + self.timing.dphase

    def decision_busy(self):
        return self.decision is not None and self.decision["enabled"]

    def copy_configuration(self):
        self.active = self.hold_request
        self.hold_request = None
        self.commit_copies.append((self.line, Config(self.active.lam, self.active.lam_inv, self.active.tau)))

    # one enabled cycle

    def step(self, line):
        if not self.ready():
            if self.hold_request is not None:
                self.copy_configuration()
            self.handover.step(self.line, False)
            self.previous_guard_valid = line.guard_valid
            self.line += 1
            return

        # A window takes the TAU active before a copy in its first beat's cycle
        tau = self.active.tau
        decision_start = self.decision_starts(line)
        free = not self.decision_busy() and not self.window_busy()

        self.phase_commit()
        if self.hold_request is not None:
            if decision_start or free:
                self.copy_configuration()

        # Decisions read the bank flags and offsets as they were before this cycle's bin beat,
        # and a window ending in this cycle sees a bin block started in it
        refused_before = len(self.refused_blocks)
        self.decision_beat(line)
        self.bin_beat(line)
        self.guard_beat(line, tau)
        self.phase_snapshot()
        self.handover.step(self.line, len(self.refused_blocks) > refused_before)

        self.previous_guard_valid = line.guard_valid
        self.line += 1

    # bins

    def bin_beat(self, line):
        if not line.bin_valid:
            return
        parity = line.bin_index >> 8
        pair = line.bin_index & 0xFF
        if pair == 0:
            self.bin_block_parity = parity
            self.next_bin_pair = 0
            self.decision_seen[parity] = False
            self.last_bin_parity = parity
            self.bank_offset[parity] = self.block_counter % self.spacing
            self.block_counter += 1
        if self.next_bin_pair is None or pair != self.next_bin_pair or parity != self.bin_block_parity:
            self.next_bin_pair = None
            return
        self.next_bin_pair = pair + 1 if pair < 255 else None

        # The flag rises with a whole block written since the core became ready and stays up
        if pair == 255:
            self.bank_flag[parity] = True

        offset = self.bank_offset[parity]
        if pair % (self.spacing // 2) != offset >> 1:
            return
        odd = offset & 1
        slot = pair // (self.spacing // 2)
        self.buffer[parity][slot] = unpack_pair(line.bin_data, odd)

    # decisions

    def too_early(self):
        """A decision pair 0 beat in this line is refused: an enabled decision block is still
        in progress, or its gap from the end of the last enabled decision block is too short.
        After that block's pair 255 beat the bound is L; after the refused pair 0 beat that cut
        it short it is the cut gap of 23 enabled cycles (cht Channel Tracker Interface, section
        5.2). With no enabled block since the core reset there is no gap to judge."""
        if self.decision is not None and self.decision["enabled"]:
            return True
        if self.last_pair255_line is None:
            return False
        bound = CUT_GAP if self.last_end_cut else self.spacing // 2
        return self.line - self.last_pair255_line < bound

    def decision_starts(self, line):
        if not (line.dec_valid and (line.dec_index & 0xFF) == 0):
            return False
        return self.bank_flag[line.dec_index >> 8] and not self.too_early()

    def decision_beat(self, line):
        if not line.dec_valid:
            return
        parity = line.dec_index >> 8
        pair = line.dec_index & 0xFF
        if pair == 0:
            enabled = self.bank_flag[parity]
            if self.too_early():
                # Refused: the block is ignored to its end, and the event is counted. An
                # enabled block in progress ends here (the cut), and the next gap counts from
                # here against the cut gap. A refusal with no enabled block in progress ends
                # nothing, and the gap keeps counting from the last end.
                if self.decision is not None and self.decision["enabled"]:
                    self.last_pair255_line = self.line
                    self.last_end_cut = True
                enabled = False
                self.refused_blocks.append(self.line)
            self.decision = dict(parity=parity, offset=self.bank_offset[parity], enabled=enabled,
                                 lam=self.active.lam, lam_inv=self.active.lam_inv, phasors=None)
            self.decision_seen[parity] = True
            self.next_dec_pair = 0
            if enabled:
                self.take_phasors()
        if self.decision is None or pair != self.next_dec_pair or parity != self.decision["parity"]:
            self.decision = None
            return
        block = self.decision
        self.next_dec_pair = pair + 1
        if pair == 255:
            self.decision = None
            if block["enabled"]:
                self.last_pair255_line = self.line
                self.last_end_cut = False
        if not block["enabled"]:
            return

        offset = block["offset"]
        if pair % (self.spacing // 2) != offset >> 1:
            return
        odd = offset & 1
        slot = pair // (self.spacing // 2)
        index = 2 * pair + odd
        d = unpack_pair(line.dec_data, odd)
        y = self.buffer[parity][slot]
        phasors = block["phasors"]
        phasor_matrix = [[phasors[0], phasors[1]], [phasors[2], phasors[3]]]
        record = {} if self.trace is not None else None
        h_new, p_new, carry_new = arith.update(self.h[slot], self.p[slot], y, d, phasor_matrix,
                                               block["lam"], block["lam_inv"], record, self.carry[slot])
        if record is not None:
            record.update(line=self.line, index=index, slot=slot, h=self.h[slot], p=self.p[slot],
                          y=y, d=d, phasor=phasor_matrix, lam=block["lam"], lam_inv=block["lam_inv"])
            self.trace.append(record)
        self.h[slot] = h_new
        self.carry[slot] = carry_new
        self.p[slot] = p_new
        self.mat_beats.append(MatrixBeat(self.line, index, h_new))

    # phase

    def take_phasors(self):
        phasors = [self.phasor[cs][0] for cs in range(4)]
        for cs in range(4):
            _, excess, applied = self.phasor[cs]
            self.taken_angle[cs] = (self.taken_angle[cs] + applied) & arith.ANGLE_MASK
            self.excess[cs] = arith.next_excess(self.excess[cs], excess)
            self.pending[cs] = (self.pending[cs] - applied + self.pending_next[cs]) & arith.ANGLE_MASK
        self.phasor = list(self.phasor_next)
        self.pending_next = [0] * 4
        self.phasor_next = [(arith.PHASOR_ONE, 0, 0)] * 4
        self.decision["phasors"] = phasors
        self.phasor_beats.append(PhasorBeat(self.line, phasors))
        self.decision_blocks += 1
        if self.processing is not None and self.processing.conversions is not None:
            self.processing.taken_after_snapshot = True

    def guard_beat(self, line, tau):
        if self.window is None:
            if line.guard_valid and not self.previous_guard_valid:
                self.window = Window(self.line, tau)
            else:
                return
        if not line.guard_valid:
            # A burst shorter than 32 beats is not a window.
            self.window = None
            return
        chips = unpack_guard(line.guard_data)
        for chain in range(2):
            self.window.chips[chain].extend(chips[chain])
        if len(self.window.chips[0]) == 64:
            self.window.last_line = self.line
            self.window.owner_parity = self.last_bin_parity
            self.finish_window(self.window)
            self.processing = self.window
            self.window = None

    def finish_window(self, window):
        tau = window.tau
        window.steps = [None] * 4
        for chain in range(2):
            for stream in range(2):
                cs = 2 * chain + stream
                correlations = [arith.correlate(window.chips[chain], stream, tau, lag) for lag in arith.LAGS]
                peak = arith.peak_lag(correlations)
                reference = self.reference[cs]
                if reference is not None:
                    delay, value = reference
                    lag = ((delay - tau + 32) % 64) - 32
                    if -4 <= lag <= 3:
                        ci, cq = correlations[lag + 4]
                        vi, vq = value
                        zr, zi = ci * vi + cq * vq, cq * vi - ci * vq
                        if zr or zi:
                            window.steps[cs] = arith.vectoring(zr, zi)
                self.reference[cs] = ((tau + peak) % 64, correlations[peak + 4])

    def phase_snapshot(self):
        window = self.processing
        if window is None or self.line != window.last_line + self.timing.dsnap:
            return
        parity = window.owner_parity
        started = parity is None or self.decision_seen[parity]
        window.started = started
        window.conversions = [None] * 4
        window.taken_after_snapshot = False
        for cs in range(4):
            step = window.steps[cs]
            if step is None:
                continue
            _, excess, applied = self.phasor[cs]
            _, excess_next, applied_next = self.phasor_next[cs]
            handed_on = self.pending[cs] - applied + self.pending_next[cs]
            after_one = arith.next_excess(self.excess[cs], excess)
            if started:
                alpha_b, target_b = self.pending[cs] + step, self.excess[cs]
            else:
                alpha_b, target_b = handed_on + step, after_one
            alpha_a = handed_on - applied_next + step
            target_a = arith.next_excess(after_one, excess_next)
            window.conversions[cs] = (arith.convert(alpha_a, target_a), arith.convert(alpha_b, target_b))

    def phase_commit(self):
        window = self.processing
        if window is None or self.line != window.last_line + self.timing.dphase:
            return
        parity = window.owner_parity
        wait = parity is not None and not self.decision_seen[parity]
        for cs in range(4):
            step = window.steps[cs]
            if step is None:
                continue
            self.measured_angle[cs] = (self.measured_angle[cs] + step) & arith.ANGLE_MASK
            conversion_a, conversion_b = window.conversions[cs]
            if not wait:
                # A start after the snapshot outside the modem's limits leaves the phasor it handed on
                self.pending[cs] = (self.pending[cs] + step) & arith.ANGLE_MASK
                if not (window.started and window.taken_after_snapshot):
                    self.phasor[cs] = conversion_b
            else:
                self.pending_next[cs] = (self.pending_next[cs] + step) & arith.ANGLE_MASK
                self.phasor_next[cs] = conversion_a if window.taken_after_snapshot else conversion_b
        self.processing = None
