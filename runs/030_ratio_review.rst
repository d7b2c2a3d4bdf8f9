======================================================
Run 030: The Bench at Other Clock Ratios, and a Review
======================================================

This run records the bench runs at ``clk`` periods other than 1.136 ns, the
mutants of release 2.3 at those periods, the review of the speed grade's plan
(design review, section 11) and the run that the review's first finding asked
for. All on 2026-12-22, on the folded sources (commits 23fdb4a to de7e5e5),
at 4 threads a job.

Mutants at the nominal clocks
=============================

``signoff run signoff/cht.toml --only mutants -j 4`` on the folded sources,
before any bench change: PASS, 194.5 s; 28 of 30 caught (93.3 %), 19 of 20
in control logic (95.0 %); mutant 10 proved to change no output; survivors 12
(bit 21 of the default of the entry unit's feed mux, ``cht_rls.sv``), 30
(test enable of a bin-buffer clock gate stuck at 1) and 90 (``en &
cost_stage`` stuck at 1 in the enable of the phase unit's cost gate). Each
was planted by hand and run through the 31 runs (the twelve of
``design.json`` and the nineteen of ``signoff/cht.toml``) at ``clk`` periods
of 0.57, 0.6, 0.7, 0.8, 0.9, 1.0, 1.136, 1.6 and 2.5 ns, with every output
port traced each cycle (465 comparisons at 0.57, 0.7, 0.8, 1.136 and 1.6
ns): each survivor passes or fails exactly where the design does, and its
trace equals the design's. Their arguments (design review, section 9) hold
at every ratio that the interface allows: all three act in the ``clk``
domain alone.

Release 2.3's own mutants of the hand-over (``scripts/eco3_mutants.py`` at
commit 4e7b7f2, 15 survivors with arguments, run 026) were run at the same
eight periods on the bench of this run. None is caught. The core reset's
condition stuck at 0 (mutant 19 of that list), planted by hand as the
harness plants it: its flip comes at least 35 ``clk`` cycles before the reset
notice falls, even with a one-cycle core reset right after a flip; with every
synchronizer resolving at the first edge, as in simulation, the flip is
counted only where the notice falls before the second ``cfg_clk`` edge after
it, which needs a ``cfg_clk`` period above 17.5 ``clk`` periods, outside the
interface's limit of 16. Traced at 0.57 ns (refused_burst_core_reset): the
flip at 989.24 ns, the notice's fall 61.6 ns (108 ``clk`` cycles, 6.8
``cfg_clk`` periods) later, the change not counted. The bound of about 11.3
``clk`` periods in run 026 holds for a synchronizer that resolves one edge
late, which a simulation does not make. No run was added for it; it stays a
survivor with its argument (design review, section 11, T3). The request's
reset argument holds at every allowed ratio (3 x 16 = 48 < 63 ``clk``
periods); the hold count's and the toggle's do not depend on the ratio.

The bench at other ratios
=========================

Before the change of commit de7e5e5, the 31 runs in Verilator, as the
sign-off builds the bench (passing runs of 31):

=================  ====  ===  ===  ===  ===  ===  =====  ===
``clk`` (ns)       0.57  0.6  0.7  0.8  0.9  1.0  1.136  1.6
=================  ====  ===  ===  ===  ===  ===  =====  ===
before             29    30   30   31   31   30   31     31
after (de7e5e5)    31    31   30   31   31   30   31     31
=================  ====  ===  ===  ===  ===  ===  =====  ===

Before: refused_burst (0.57, 0.6 ns) and refused_saturation (0.57 ns) failed
on REFUSED reads whose vector values assume a ``cfg_clk`` cycle of at most 8
stimulus lines, the ratio of the specified clocks; the bench's own range from
the crossing's edges accepted every read. Below 1.136 ns a REFUSED read is
now held only to that range (interface, section 6.3); at 1.136, 1.6 and 2.5
ns the range was never wider than the vectors' pair (141 reads each), and
the vectors' check still applies there. In the project's simulator 70 of the
248 runs at 0.57 to 0.8 ns, and workload with ``+seed=88`` at 1.136 ns,
failed at power-up: the register side's control flip-flops take their reset
at ``cfg_clk`` edges only, and the 16 ``clk`` cycles of line 0 could end
before any. The power-up resets now stay low until two ``cfg_clk`` edges
have passed. With seeds 0 to 7 at the eight periods (1,984 runs) only the
cfg_reset cells below fail; the project's simulator gives 246 of 248.

cfg_reset fails at 0.7 and 1.0 ns (and in bands from 0.61 to 1.08 ns in a
0.01 ns sweep; 1.09 to 1.2 ns pass, and 1.136 ns passes at all 89 ``cfg_clk``
phases): ACTIVE reads 0xFAE1 where 0xF5C3 is expected.

::

    make sim TEST=cfg_reset SEED=4 ARGS=+period_ns=1.0
    BENCH FAIL cfg_reset: register 06 read 0000fae1, expected 0000f5c3 or
    0000f5c3 under mask ffffffff (at 2252.822 ns)

Traced at 0.7 ns: the core copied the commit at the block start (1,503.25
ns), 6.5 ns before ``cfg_rst_n`` fell; a snapshot taken at 1,497.65 ns,
before the copy, was still crossing, and after the configuration reset the
register side took that one first (1,587 ns); the snapshot after the copy
arrives at about 1,614 ns, after the read. The RTL takes snapshots one after
another by handshake, and the interface gives no bound on a snapshot's
arrival in ``cfg_clk`` cycles, so the bench cannot predict the read. The run
at 1.000 ns stays in the landing checks as a listed miss (design review,
section 11, T1).

Sign-off with the changed bench (``--only lock,design,bench,coverage,mutants
-j 4``), before and after: PASS, the same figures: lines 99.445 % (1,075 of
1,081), branches 98.396 % (368 of 374), mutants 28 of 30 and 19 of 20,
survivors 12, 30 and 90. The project's simulator takes the first of two
equal plusargs, as Verilator does.

The review and the run it asked for
===================================

The review of the grade's plan (design review, section 11) found six faults,
G1 to G6. G1: after a refused pair 0 cuts a decision block, the next block
may start L enabled cycles later with another slot order, so the same
slot's two updates can come closer than the pipeline's write stages.

The run ``cut_slot_reuse`` (a run of the generator's extra runs, added with
this record; ``tests/cases/cut_slot_reuse``) builds that case within the
interface's rules: with a block's pair 0 at line t and offset o cut by a
refused pair 0 at line c, and the next enabled block at s >= c + L with
offset o', slot k is at pair 4k + (o >> 1) (interface, section 5.3), so
every slot that the cut block updated comes back after

::

    D = s - t + (o' >> 1) - (o >> 1) >= L + 1 + (o' >> 1)

enabled cycles, as few as L + 1 = 5 at G = 64 (9 at G = 32). An update reads
its slot in stage 1 and writes H in stage 22 and P in stage 24
(specification, section 6.1), so D of 23 and less reads P from before the
first update's write, 21 and less H as well. The run has 10,156 lines, no
stalls, an opening as refused_burst's, and 16 episodes of a long block cut by
a refusal, a short block, a second refusal and a restart, at D = 28, 26, 25,
24, 23, 22, 21, 20, 16, 12, 9, 8, 7, 6, 5 and 5; the first is the review's
case (refusals 31 lines apart, offset 7 then 0, D = 28). The generator checks
each D against the model's own update lines (least 5; 29 updates below 24),
and the bench's rule checks pass on the whole stimulus, so only the refused
pair 0 beats break the stream rules, as the interface lets them.

Result on the design (releases 2.1 to 2.3 and the folded sources), in the
project's simulator and in the sign-off's Verilator build alike:

::

    make sim TEST=cut_slot_reuse SEED=35
    BENCH FAIL cut_slot_reuse: matrix beat 792 (decision line 4418): expected
    index 6 data 0b13f9cf0e403bf43fec8f5c3e58, got index 6 data
    0b13f9cf0e003bf437ec7f5bbe5a 22 cycles after the last decision of its
    pair (at 5064.004 ns)

The failing episode, from the simulator's waves (line = enabled cycle):

=====  =====================================================================
Line   Event
=====  =====================================================================
4388   a refused pair 0 cuts the long block begun at 4340
4392   the next block's pair 0 (offset 6: slot k at pair 4k + 3)
4395   slot 0's beat (pair 3); its update reads slot 0 at 4396
4411   a refused pair 0 cuts that block after pair 18
4415   the next block's pair 0 (offset 6)
4417   the first update writes slot 0's H (stage 22)
4418   slot 0's beat again, D = 23
4419   the second update reads slot 0 in the cycle of the first's P write
       (stage 24); the read takes the port and the write waits
4420   the held write lands; the read data equals the first update's read at
       4397, and the new P is not seen
4440   the matrix beat of line 4418 misses the model
=====  =====================================================================

Each D in a case of its own (outside the repository): D = 28, 26, 25 and 24
pass; D = 23 down to 5 each fail at the first reused slot; at D = 5 with
offsets 0 and 0 the beat of line 2617 equals the expected beat of line 2612,
the second update having started from the state before the first. The
interface (section 5.2: "every later block is bit-exact with the model"),
the specification (section 7: a read never needs the held write) and a
comment of ``rtl/cht_rls.sv`` (blocks more than 250 enabled cycles apart)
state what the design does not do after a cut. The sign-off's bench check
runs the twelve runs of ``design.json`` alone, and its coverage check, which
runs the extra runs, fails on this run (``--only coverage`` with the run
added, outside the repository: SIGNOFF FAIL on the same line); so the run
stands in the landing checks as a listed miss, not in the sign-off's extra
runs, until the design is fixed (plan of the grade, section 11, step 1).
Until then an integrator keeps every slot's two updates 24 or more enabled
cycles apart by starting a decision block at least 23 enabled cycles after a
cut (D >= s - c + 1), which the formula above gives and the episodes of
D = 24 to 28 passed.
