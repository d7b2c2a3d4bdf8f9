=================================================================================
Run 031: The Cut Gap, the First Snapshot after a Reset, the Fixed RTL at 1.000 ns
=================================================================================

This run records two fixes of the RTL on main, made before any change for
the speed grade of 1,000 MHz: the stale state after a cut decision block
(design review, section 11, G1) and the old snapshot that answered a read of
ACTIVE after a configuration reset at a ``clk`` of 1.000 ns (T1). It records
the change of the vectors, the new runs, the sweeps over ``clk`` periods, the
review of the fixes (design review, section 12), the mutants and coverage,
the sign-off configuration of the grade's clock, and the timing of the fixed
RTL placed and clock-tree built at 1.000 ns. All on 2026-12-22
and 23, commits eb34b3b to the commit that adds this record, at 4 threads a
job but the whole sign-off (8).

The fixes
=========

G1, the cut gap (commit eb34b3b, ``rtl/cht_ingress.sv``): the input unit's
gap counter becomes a 5-bit wait count that loads L - 1 at the pair 255 beat
of an enabled block, as the gap guard did, and 22 at the refused pair 0 beat
that cuts an enabled block; a pair 0 beat is refused while an enabled block
is in progress or the count is above 0. So a block after a cut starts at
least 23 enabled cycles after the cut, its first update of a slot of the cut
block comes at least 24 after that block's last update (D >= g + 1), and the
read in stage 1 follows the P write of stage 24 (specification, sections 6.1
and 7; interface, section 5.2). Forwarding was not taken: it could serve D
of 21 to 23 at best, since the first update's H exists from stage 22 and its
P from stage 24, and every smaller D needs a rule of the interface anyway
(specification, section 6.1). A core reset clears the count, as it set the
gap counter to L before.

T1, the dropped snapshot (commit eb34b3b, ``rtl/cht_regs.sv``): the register
side echoes the first snapshot that reaches it after a configuration reset
without loading STATUS[31:16] and ACTIVE from it, and loads from every later
one (one flop, ``snapshot_armed``). The first arrival may have been taken
before the reset, or before a copy just ahead of it, which is what run 030
traced at 0.7 ns. The interface now describes the crossing's stages and gives
the snapshot bound in ``cfg_clk`` edges (section 6.2): a read first sampled
at the 9th edge after a copy's core edge, or the 8th after the first edge at
which the register port is out of a configuration reset, returns a snapshot
taken after it, with every synchronizer taken as resolving one edge late.

The synthesis at 880 MHz is not rebuilt in this record; at 1.000 ns the two
fixes add 3 registers (9,182 against 9,179 of run 029).

Vectors
=======

``tests/cases`` was not locked for this work. The model takes the cut gap
(``CUT_GAP`` in ``model/cht_model.py``); with that change alone every run's
vectors were regenerated and none differed. The bench's own check of the
stream rules judges the gap against L after a pair 255 beat and against the
cut gap after a cut; on hand-edited vectors it fails as it should: "decision
block starts 4 cycles after the cut of the last enabled block, against the
cut gap of 23 (interface, section 5.2), and the vectors do not refuse it",
and "the vectors refuse a decision block that starts 23 cycles after the cut
..., which it meets".

The generator checks every read of STATUS or ACTIVE against the snapshot
bound, counted at 16 stimulus lines a ``cfg_clk`` cycle (the fastest ``clk``
of the bench's range, 0.57 ns), from the model's values at every commit
delay of 0 to 80 lines: a read inside the bound must list every value that
it may return as its expected value or its alternative, else the generator
stops. After a configuration reset only that reset's bound applies. Seen to
fail on a bad input: ``python3 tests/gen/make_cases.py --check
--snapshot-probe`` places cfg_reset's read one line inside the bound and
stops with "cfg_reset: ACTIVE read at line 2403 (sampled between lines 2403
and 2427, the latest at the fastest clk) lies within the snapshot bound after
the configuration reset at line 2132: the port is out of reset by line 2276
and the bound ends 8 cfg_clk cycles later, at line 2404; it may return
00000000, and it accepts 0000f5c3 or 0000f5c3 under mask 003fffff".

The vector files of existing runs that changed, each for this rule (lines of
``regs.hex``, the header being line 1; no stimulus or expected output of an
existing run changed but cut_slot_reuse's):

=================  ======================================================
Case               Change
=================  ======================================================
cfg_reset          line 11: ACTIVE read from 1592 to 1686 (reset bound);
                   line 17: from 2228 to 2404 (the read that failed at
                   1.000 ns; reset bound); lines 23 to 25: the idle-time
                   read from 3292 to 3428 with the next commit's two
                   writes put ahead of it, the commit kept at 3492; line
                   27: from 3652 to 3716 (copy bound, the copy at 3572 at
                   the longest commit delay)
commit_edge        line 11: 2704 to 2724; line 18: 5008 to 5028 (copy
                   bound)
gap_control        the ACTIVE read from 1407 to 1479 (copy bound), after
                   the REFUSED read at 1455
cut_slot_reuse     reworked for the cut gap (below), all five files
=================  ======================================================

New runs
========

Six runs for the cut gap and one for the dropped snapshot, each an extra run
of the sign-off configurations (``signoff/cht_design.toml``) but
g32_cut_slot_reuse, which ``make g32`` runs beside g32 (specification,
section 12.2):

======================  =========================================================
Run                     Content
======================  =========================================================
cut_slot_reuse          30 episodes, 23,980 lines: restarts at gaps 4 to 22 from
                        a cut, which would give D = 5 to 28, refused (several in
                        a row in some, 22 refused and 23 taken); blocks at gaps
                        23 and 24 taken (D = 24 to 28) that update the cut
                        block's slots again; least same-slot distance 24
g32_cut_slot_reuse      at G = 32, 25 episodes, 33,772 lines: D = 9 to 28
                        refused at gaps 8 to 22, D = 24 to 28 taken at 23
cut_stalls              8 episodes under random stalls, 56 held stalls of 1 to
                        11 cycles (40 inside cut gaps)
cut_core_reset          8 episodes; a core reset 8 cycles after a cut with an
                        update in flight, one 22 cycles after a cut; the first
                        block after each is not judged, all 64 updates from the
                        swept state
cut_cfg_reset           5 episodes with configuration resets from 90 cycles
                        before to 30 after the first refusal
cut_handover            cuts with the hand-over's request set and its hold
                        count at 5 and 1, refusals in a flip's cycle, and 23
                        refused blocks at d = 1 and 12 at d = 2 after a cut,
                        each burst counted by two flips (3,532 lines, 51
                        refused blocks, 12 flips)
snapshot_reset          13 episodes: a commit copied at a block start, a
                        configuration reset 1 to 24 lines later and 4 to 9
                        ``cfg_clk`` cycles long, reads of ACTIVE and STATUS
                        inside the bound expecting the new value or 0, and one
                        after the bound
======================  =========================================================

On the design of commit c7d0e28 (release 2.3's design as plain sources) each
cut run fails at its first restart inside the cut gap, which that design
takes, for example ``BENCH FAIL cut_slot_reuse: phasor beat 7 before its
block start line 2631 was taken``; ``make g32`` with that RTL exits 2 (g32
passes, g32_cut_slot_reuse fails); cut_handover's two long bursts, run alone
in probe vectors outside the repository, fail there too. The bench stops at
its first failure, so the reset, configuration-reset and hand-over parts of
the other runs were not each shown failing alone. snapshot_reset fails on
c7d0e28's design in 8 of 8 seeds at 1.136 ns and at 1.0 ns: ``register 06
read 0000fae1, expected 0000f333 or 00000000`` at 1.136 ns (episode 1, the
value before the copy) and ``read 0000f852, expected 0000e8f6 or 00000000``
at 1.0 ns (episode 4).

Sweeps over ``clk`` periods
===========================

cfg_reset at ``clk`` periods of 0.57 to 1.60 ns in 0.01 ns steps, seeds 0 to
7 (832 runs), at the merged vectors: 832 of 832 pass in Verilator as the
sign-off builds the bench, and 832 of 832 in the project's simulator. Every
run at 0.57, 0.6, 0.7, 0.8, 0.9, 1.0, 1.136 and 1.6 ns with seeds 0 to 7:

=====================================  ================  =====================
Runs                                   Verilator         The simulator
=====================================  ================  =====================
37 runs (design.json's twelve and the  2,368 of 2,368    2,368 of 2,368
25 extra runs)
g32 and g32_cut_slot_reuse (G = 32)    128 of 128        128 of 128
=====================================  ================  =====================

The 37 runs were swept twice: before snapshot_reset was added (36 runs,
2,304 of 2,304 in each simulator) and at the merged sources with it (the
table). Each run takes its seed from the sweep (``+seed=0`` to ``7``) in
place of its own, keeps ``+random_stalls`` where it has it, and gets
``+period_ns``; the Verilator build is the sign-off's (``--timing``,
``-Wno-fatal``, ``--x-initial unique``, its SRAM and clock-gate models), the
simulator's runs are those of ``make sim`` with one thread each.

The bound's margin, measured on cfg_reset with its read placed k lines
before the bound (Verilator, 35 periods and 8 seeds, 280 runs for each k):
no failure for k up to 80, 16 failures at 96 (0.57 and 0.6 ns only), 70 at
144, and 144 at the old place (176), at 0.57 to 1.08 ns. Simulated
synchronizers resolve at the first edge, so the late-resolving case of the
bound is derived (interface, section 6.2), not simulated.

Review
======

The fixes were reviewed from the requirements, the specification, the
interface and the grade's plan alone (design review, section 12): R1 (high),
the plan's contingency points would move the P write past the cut gap, fixed
in the plan and the specification's section 15.4 (the cut gap is the P write
stage less one and rises with them; cut_slot_reuse's accepted restart at
D = 24 fails a later P write); R2 to R4 (medium), interface section 5.6, the
bound across a configuration reset and the crossing's stages, fixed in the
interface; R5 to R10 (low), fixed in the texts, R6 with cut_handover's long
bursts and R7 with g32_cut_slot_reuse; R11 (low), what STATUS and ACTIVE show
after a core reset, open and stated in the interface, section 8.1, with no
bound.

Mutants and coverage
====================

``signoff run signoff/cht.toml --only lock,design,bench,coverage,mutants -j
4`` and the same for ``signoff/cht_1000.toml``, on the sources with every
run of this record (37 runs: the twelve of ``design.json`` and 25 extra runs):
both PASS, with the same figures at 1.136 and at 1.000 ns. Coverage: lines
99.449 % (1,082 of 1,088; run 030: 99.445 %, 1,075 of 1,081), branches
98.413 % (372 of 378; run 030: 98.396 %, 368 of 374), 99.0 % and 97.9 % by
the twelve runs alone. Mutants: 28 of 30 (93.3 %, one more proved
equivalent) and 19 of 20 in control logic (95.0 %), by the twelve runs alone
as well; survivors 12, 30 and 90, as in run 030, with their arguments in the
design review, section 9. The draw holds two mutants of the fixes' logic,
both caught: 93, the wait count's test stuck at 1 (``dec_wait != '0`` in
``dec_early``, by reset_in_stall), and 104, the capture stuck at 0 in the
logic of ``snapshot_armed`` (by commit). Bench 51 s and 55 s, mutants 227 s
and 235 s.

Mutants of the fixes' own logic, planted by hand in copies of the RTL and run
through the 37 runs of the sign-off configurations at 1.136 and 1.0 ns in
Verilator as the sign-off builds the bench (runs that fail, of 74: 37 runs
at two periods):

=======================================================  ============================  ========================
Mutant                                                   Failing runs                  Verdict
=======================================================  ============================  ========================
cut gap 22 (``CUT_GAP = 22``)                            8 of 74                       caught
cut gap 24                                               10 of 74                      caught
a cut loads L - 1 (release 2.3's rule)                   10 of 74                      caught
the wait count ignored (``dec_early = dec_active``)      30 of 74                      caught
the wait count counts in stalled cycles too              8 of 74                       caught
``snapshot_armed`` reset to 1 (the first arrival shown)  2 of 74, both snapshot_reset  caught by snapshot_reset
STATUS and ACTIVE loaded at every arrival                2 of 74, both snapshot_reset  caught by snapshot_reset
``snapshot_armed`` never set                             20 of 74                      caught
=======================================================  ============================  ========================

The two that the 36 runs before snapshot_reset did not catch gave that run, which catches
both in 8 of 8 seeds at 1.136 ns and at 1.0 ns (first failing line at
1.136 ns: ``register 06 read 0000fae1, expected 0000f333 or 00000000``, the
value before the copy), and at 0.57 to 0.9 ns; at 1.6 ns it catches neither
(0 of 8), where the first arrival after each reset is already a new one.

Timing of the fixed RTL at 1.000 ns
===================================

A worktree of commit a79937d (the RTL of eb34b3b) with a build of its own ran
``make cts CORE_PERIOD_PS=1000 THREADS=4``, every stage and setting as in the
flow at 880 MHz and release 2.0's outline, then ``make grade-timing
CORE_PERIOD_PS=1000`` on the placement and the clock tree, with
``GRADE_REGISTERS`` naming the fixes' registers (a new setting of the
target). Synthesis at 1.000 ns: 53,789 cells with the six SRAMs, 9,182
registers, area 9,767.5 um2, SLVT 20.1 %, synthesis's estimate met with 0 ps
to spare (run 029: 53,539 cells, 9,179 registers, 9,744.8 um2, 20.8 %).

=======================  ==================  ==================  ==================
Figure (1.000 ns)        Placement           Clock tree          Run 029, placement
                                                                 and clock tree
=======================  ==================  ==================  ==================
Setup at SS, WNS         -194.7 ps           +16.3 ps            -88.1 / +10.2 ps
Setup TNS                -24,673.6 ps        0                   -10,359.9 / 0
Failing setup ends       546                 0                   357 / 0
Hold at FF, WNS          -7.8 ps             +12.9 ps            -7.2 / +14.0 ps
Stall to registers       +132.2 ps           +249.8 ps           +122.9 / +221.4 ps
Stall to clock gates     +187.2 ps           +200.2 ps           +189.4 / +230.1 ps
Stall to SRAM enables    +383.6 ps           +367.8 ps           +306.9 / +225.8 ps
=======================  ==================  ==================  ==================

The placement column has ideal clocks and no repair. Its 546 failing ends are
u_rls 346 and u_phase 200; 183 multiplier, 193 carry-save sum and 170 logic.
The worst, -194.7 ps, is ``u_phase.processing`` to ``best_score[2][2]``, the
phase unit's control flop to 70 score registers (12 more in
``best_lag``): a logic path of that unit that run 029's placement had below
-88.1 ps, and not a path of the fixes; the multiplier and carry-save groups
read as in run 029 (worst -91.5 ps to ``pd_4``, -117.8 ps to ``update_ii``).
The flow's repair after the tree closes every end. Placed utilization 55.29 %
(8,694.1 um2 of cells and taps, 60,475 cells, ``scripts/utilization.py``;
run 029: 55.26 %), hold buffers 2,468 after the tree (run 029: 2,544).

The paths of the fixes' registers (``GRADE_REGISTERS='u_ingress.dec_wait*
u_regs.snapshot_armed*'``):

=====================================  =====================================  ===================
Path                                   Worst, placement / clock tree          Ends
=====================================  =====================================  ===================
from the wait count, setup             +181.6 / +236.5 ps                     ``upd_valid``, the
                                                                              update gate's enable
to the wait count, setup               +298.8 / +275.1 ps                     from the stall and
                                                                              the core reset
wait count, hold                       +23.3 / +22.7 ps                       scan input of the
                                                                              next bit
from ``snapshot_armed``, setup         +8,524.9 / +8,510.3 ps (``cfg_clk``)   ACTIVE's bits
to ``snapshot_armed``, hold            +17.4 / +15.1 ps                       scan input
=====================================  =====================================  ===================

So the fixes add no path near the period; the grade's work starts from this
RTL. Routing, finish and the sign-off's timing were not run on this build.

Sign-off configuration of the grade's clock
===========================================

``signoff/cht_1000.toml`` includes the locked ``cht_1000.limits.toml`` and
``signoff/cht_design.toml`` (the parts that both configurations share,
moved out of ``signoff/cht.toml``), with ``design_1000.json``, written from
``design.json`` by ``scripts/grade_design.py`` with ``clk`` at 1.000 ns, so
the bench, gate simulation and mutants run at the grade's clock. Its files
point to a grade build that does not exist yet.

``signoff run signoff/cht_1000.toml --only lock,design,bench,coverage,mutants
-j 4``: PASS in every part (above); the bench's figures at 1.000 ns: cycles
3,489 on the workload, latency 22 in every run, 64 tracked bins, one update
every 4 cycles. Before the reads were placed by the snapshot bound, its
bench failed on cfg_reset alone (``register 06 read 00000000, expected
0000f5c3``), the read that then fell inside the bound.

Landing checks
==============

The two listed misses of cfg_reset at 1.000 ns and cut_slot_reuse are gone;
the floorplan check's utilization (54.41 % in release 2.0's outline) stays
listed until the grade's outline. The landing checks now also run lock,
design and bench of ``cht_1000`` and compare ``design_1000.json`` with
``design.json``.

``.ci/run`` in a clean clone of commit bfa5f84 (this record's figures and
texts aside, the sources of the landing), with an empty environment: 8
passed, 0 failed, 1 listed miss, 6 min 51 s; the floorplan check's
utilization now reads 54.39 % placed (54.41 % before the fixes), the lock
check not applicable outside the project's folder. Again on commit 4c4a66e
(the same sources, the documents complete but this sentence): 8 passed, 0
failed, 1 listed miss, 6 min 53 s.

Whole sign-off of main at 880 MHz
=================================

``make signoff THREADS=8`` in a clean clone of commit 4316636 beside the
locked files, with an empty build (2026-12-22 23:45 to 2026-12-23 00:13 UTC): the flow
at 880 MHz in release 2.0's outline, the views, then ``signoff run
signoff/cht.toml``: SIGNOFF FAIL, 28 checks passed, 2 failed, 4 not
applicable (frozen, antenna, rebuilt, levels); ``make checks`` did not run
after it. Passed, among them: slack (setup +32.293 ps, hold +11.497 ps),
clocks, electrical, corners, equiv (9,184 of 9,184 registers), rtl, gatesim
(24 of 24), drc, lvs, power (48.18 mW on the workload at TT), IR (0.342 %
and 0.336 %), size (52,615 cells), goals, mutants and coverage. Failed:

- faults: the four faults of the floorplan check (floorplan_targets,
  scan_targets, utilization, pin_order) cannot run, since the check fails on
  the clean design with its one miss, the utilization of 54.39 % placed in
  release 2.0's outline (the listed miss of the landing checks);
- record: the figures differ from the rows of ``cht`` in
  ``runs/signoff.csv``, which are release 2.0's (synthesis cells 52,786
  against 51,529, cell area 8,862.6 against 8,684.8 um2, wire length 309,070
  against 300,590 um, bench cycles 3,472 against 3,384, excepted endpoints
  484 against 480, and the bench's phase-error figure not recorded). Main is
  no release and its layout stays in release 2.0's outline until the grade's,
  so the rows were not written again (``--record``).

Not run
=======

The flow at 880 MHz was run once on the fixed RTL (above), not as a
release. The own equivalence of
the fold with release 2.3 (``make fold-equivalence``) no longer applies once
the RTL differs, and was removed; it stands for commits 23fdb4a to c7d0e28
(run 029). The landing checks keep the equivalence of the placed netlist with
the RTL (``make equivalence``).
