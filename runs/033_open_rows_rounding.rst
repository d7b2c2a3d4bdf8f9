==============================================================
Run 033: Open Rows of the Floorplan Faults, Entry Rounding Run
==============================================================

This run records why main's whole sign-off failed on four faults that no
row of ``signoff/pending`` covered, the rows and the own check's handling
that now list them with their figure, and the bench run that catches a
rounding constant of the entry update one LSB off. All on 2026-12-24, commits
c316b36 to the commit that adds this record, at 8 threads for the layout and
the whole sign-off and 4 simulator processes for the bench runs. The layout
and RTL are those of run 032: nothing in ``rtl/``, ``flow/`` or
``constraints/`` changed.

The floorplan faults
====================

The sign-off's faults check runs each fault's command on the clean layout
before it plants the fault. Four faults run the floorplan check
(floorplan_targets, scan_targets, utilization, pin_order), which on main's
placement fails its utilization item alone, so the sign-off could not judge
them and failed::

   error floorplan_targets: the command fails without the fault: check_floorplan: FAIL (1 failed)
   check_floorplan: FAIL  utilization            54.30% placed, above the bounds of 53.5% to 54.0%

The placed design fills the core as follows (this run's placement, the same
54.30 % as run 032's):

==========================================================  ==========  ==========
Part                                                        Instances   Area (um2)
==========================================================  ==========  ==========
Synthesized logic, flops swapped for scan flops, resized    52,217      8,211.1
Buffers of the timing-driven placement's repair             2,196       136.9
Buffers of the electrical repair (fan-out, tie cells)       618         46.6
Taps and end caps                                           3,575       104.2
SRAMs                                                       6           2,166.9
Total, in a core of 19,644 um2                              58,612      10,665.9
==========================================================  ==========  ==========

That is 54.30 % of the core. The window of 53.5 % to 54.0 % needs 59 um2
less, 0.7 % of the logic. The placement is timed at -71.4 ps (TNS -5.22 ns,
ideal clocks) with the repair's buffers in place, so they are not surplus;
removing them would only
move the repair to the clock tree's stage, where the utilization that the
target judges no longer shows it (reasoned, not run). The outline is release
2.0's, sized from release 1.1's placement; the integrator's floorplan holds
it and ``make check-lef-reference`` keeps main's abstract to release 2.0's
size and pins. The grade's outline (grade plan, section 5) is the one that is
sized for a larger netlist. So the utilization stays a miss with its figure,
and no limit or check was changed.

Rows and the own check
======================

``signoff/pending`` gets five rows: ``floorplan_utilization`` for the
project's floorplan check (54.30 % placed, against 54.0 %) and
``cht:faults:floorplan_targets``, ``scan_targets``, ``utilization`` and
``pin_order``, each saying that the clean layout fails that check on its
utilization item alone. ``make checks`` (and so ``make signoff``) runs the
floorplan check under ``scripts/pending_check.py``, which passes a failure
only when the key has a row and the failure is exactly the listed one (the
utilization line and a count of one), and fails otherwise. It was seen to
fail on each bad input:

=====================================================  ============================================
Input                                                  Result
=====================================================  ============================================
Main's placement, row present                          OPEN, exit 0
``tests/cases/floorplan_bad.def`` (31 items fail)      FAIL, the other failures listed, exit 1
A check that passes while its row stands (``true``)    FAIL, remove the row, exit 1
A failing check with no row                            FAIL, not in signoff/pending, exit 1
A DEF that does not exist (the check crashes)          FAIL, no line matches the listed failure, exit 1
=====================================================  ============================================

The rounding constant of the entry update
=========================================

The entry update adds 2^17 to e conj(k) and drops the low 18 bits
(specification, section 4.7). A constant one too large changes an entry only
where those 18 bits are 2^17 - 1, and one too small only where they are 2^17;
random bins give such a sum once in 2^18 products, so every run passed with
the constant of the imaginary part at 131,073. The new run entry_rounding
(seed 45, in the extra list of ``signoff/cht_design.toml``) holds two blocks
of QAM16 at a decision delay of 300 cycles. A step of one in y[r] moves e[r]
by exactly 4 and k does not depend on y, so the generator moves the tracked
bins of each update, block by block, to put one entry part of each chain at
one of the two values: 44 parts at 2^17 - 1 and 208 at 2^17, both values in
both parts of all four entries, each such entry at least one LSB inside
the saturation limits, so that a change of one LSB shows. The
bench compares all 112 bits of each matrix beat. The vectors of the other
runs did not change (``make_cases.py --check``).

=====================================  ======================================  ===========================
Change (a scratch copy of the RTL)     entry_rounding                          Runs that caught it before
=====================================  ======================================  ===========================
imaginary part, 131,073                fails at matrix beat 69, h01 +1          none
imaginary part, 131,071                fails at matrix beat 0, h10 -1           phase_step, phase_error,
                                                                                reset_sweep, cut_slot_reuse
real part, 131,073                     fails at matrix beat 69, h10 +1          phase_error
real part, 131,071                     fails at matrix beat 0, h00 -1           reset_sweep, gap_short,
                                                                                cut_core_reset
=====================================  ======================================  ===========================

Each change failed entry_rounding at ``clk`` periods of 0.57, 1.136 and
1.6 ns, in the project's simulator and in a Verilator build made for the
purpose, and all 43 runs (design.json, the extra list, G = 32) were run on
each. On the RTL, entry_rounding passed seeds 0 to 7 at each of those periods
in both simulators (1,372 ``clk`` cycles at 1.136 ns). The landing checks now
run the extra list as a step of its own (``make sim-extra``, about 11 s);
with the imaginary part's constant at 131,073 that step fails on
``BENCH FAIL entry_rounding: matrix beat 69 (decision line 908)``.

The 2^17 - 1 value is reached in the second block only: in the first, H is
zero, e is 4y and every sum is a multiple of 4.

Whole sign-off
==============

``make signoff`` at 8 threads on clean clones under ``/work``: commit
0bcb27d (the rows, before the new run), then commit 8d1a851 (all of this
run's changes but the texts), in 20 and 22 minutes. Their final DEFs are
byte for byte the same (sha256 b71bb731...). Both: SIGNOFF OPEN cht (not
signed off), 29 passed, open: faults (15 of 19 passed, the four floorplan faults open on
their rows); the floorplan check OPEN on its row; slack, hold, power and the
other figures equal to run 032's (setup +36.758 ps at SS, hold +12.855 ps at
FF, 48.19 mW, IR drop 0.34 %, DRC 0, 58,373 placed cells), record 23 of 23.
Own checks on the layout: skew 23.4 ps and insertion delay 199.2 ps, stall
slack +213.7, +228.7 and +489.8 ps, SLVT 9.1 %, scan shift and four-state
runs pass, the extra runs (28 at 0bcb27d, 29 with entry_rounding at
8d1a851) and G = 32 pass.
Excerpt: ``runs/033_signoff_excerpt.txt``.

Unchecked and open
==================

- The utilization miss stays until an outline sized for the netlist; the four
  faults are unjudged until then.
- A Verilator build of the bench with a random start state
  (``+verilator+rand+reset+2``, made for this run's sweeps) fails about half
  its seeds in every run tried (workload, reset_in_stall, id_revision,
  entry_rounding) on the bench's first output sample, "east valid during
  core reset or initialization sweep" at 0.852 ns. ``mat_valid`` and
  ``phasor_valid`` come from registers with a synchronous reset, and the
  bench drives ``rst_n`` low from time zero, so at the first sample no edge
  has yet seen the reset (reasoned from the RTL, not traced). The sign-off's
  gate-level runs from random starts pass.
