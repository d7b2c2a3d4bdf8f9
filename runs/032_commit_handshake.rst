=====================================================================
Run 032: The Commit Handshake of the Register File, Main at 880 MHz
=====================================================================

This run records two faults of the register side's configuration commit on
main and their mend (commit dcb974e), the three bench runs that show them,
the texts that describe the mended handshake and eleven corrections of the
interface, specification and integration notes, the unread-input allowance of
the sign-off configuration named bit by bit, and the whole sign-off of main's
own layout at 880 MHz built anew from the mended RTL. All on 2026-12-23,
commits dcb974e to the commit that adds this record, at 8 threads for the
layout and the whole sign-off and 4 to 8 simulator processes for the bench
runs.

The faults
==========

Both show at the ports with legal input at the nominal clocks (``clk``
1.136 ns, ``cfg_clk`` 9.09 ns) on the design of commit 2450be5, which is
release 2.3's register side; releases 1.0 to 2.3 have the same handshake.

1. A COMMIT that is the first access after a configuration reset is never
   copied when a stall keeps the core's acknowledge of the commit before high.
   The acknowledge synchronizer of the register side was cleared by the
   configuration reset, so for the first two ``cfg_clk`` edges after the
   release the register side saw the handshake idle whatever the core's
   acknowledge was. The core lowers its acknowledge only in an enabled cycle,
   so in a stall it stayed high: the new request went out, the old
   acknowledge arrived two edges later and withdrew it, and the core, which
   copies only a request that it has not acknowledged, never copied it.
   COMMIT[0] read 0 from then on and ACTIVE kept the values from before the
   reset (0x0005F000 where 0x0000FAE1 was committed).
2. A COMMIT that could not be sent at once, because the register side still
   saw the last acknowledge (a stalled core) or the core's reset notice,
   loaded the hold register only when its request went out, so it committed
   LAMBDA, LAMBDA_INV and TAU as software had written them after the COMMIT
   (ACTIVE 0x002BF33B, the later values C, where 0x0010FFBF or 0x001CEF45,
   the committed B, was expected), possibly a mix that was never committed.

The mend (commit dcb974e, ``rtl/cht_regs.sv``, ``rtl/cht_sync.sv``)
===================================================================

- The synchronizer gets a parameter for its reset value, and the register
  side's acknowledge synchronizer resets to 1: after a configuration reset the
  register side takes the core's acknowledge as high until it has crossed
  low, so no request goes out while the core may still hold the acknowledge
  of one from before the reset.
- A COMMIT accepted with no commit pending loads the hold register at its
  write. If the handshake is not idle, it waits loaded (``commit_loaded``,
  one flop; COMMIT[0] and STATUS[1] read 1) and is sent, without loading
  again, once the register side sees neither the acknowledge nor the notice.
  A COMMIT accepted while one is pending is queued and loads when it is sent,
  as before (interface, section 9, second COMMIT while one is pending).
- The hold register loads only while no request is up; after a request that
  the core acknowledged the core copies nothing until the next one, a
  request withdrawn by a configuration reset fell two ``cfg_clk`` cycles or
  more before the port leaves reset, and one withdrawn by the reset notice
  leaves the recommit pending, so the core never copies the hold register
  while it changes (interface, section 7).

With the mend alone, every run of design.json and of the extra list (37)
passed unchanged in the simulator, and ``make g32`` passed both its runs.

Runs
====

Three extra runs of ``signoff/cht_design.toml``, written from the interface
(sections 6, 7, 8 and 9) by an author who did not write the RTL. The bench
gets register operation 7, a write whose acknowledge raises ``stall`` from the
4th ``clk`` cycle after the bench sees ``reg_ack``, for a given number of
cycles: an idle core has copied the commit by then and cannot yet have
lowered its acknowledge, at every ``clk`` period of the bench's range. The
generator's existing vectors did not change (``--check``); the model did not
change.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run (seed)
     - Content
     - On 2450be5
   * - commit_cfg_reset_stall (42)
     - a commit copied, a stall of 640 ``clk`` cycles from its acknowledge,
       in it a COMMIT held through a configuration reset of 2 ``cfg_clk``
       cycles, and one raised right after a reset of 4; COMMIT[0] read 1
       three times in each stall, ACTIVE 0x0000FAE1 after it, then five
       blocks of traffic with the reset values
     - fails: ``register 04 read 00000000, expected 00000001 under mask
       00000001``
   * - commit_wait_values (43)
     - B and COMMIT while a stall of 3,000 cycles holds the acknowledge of the
       commit before, then C; B and COMMIT while the register side sees a
       core reset's notice, then C; a second COMMIT while one is pending,
       copied at a decision block after a stall, with its updates checked
     - fails: ``register 06 read 002bf33b, expected 0010ffbf under mask
       003fffff``
   * - commit_wait_second (44)
     - B and COMMIT waiting loaded behind a held acknowledge, then C and a
       second COMMIT, then D: ACTIVE reads D; a COMMIT while the recommit
       waits for a core reset's notice, then C: ACTIVE reads C; traffic after
       each
     - passes (the rule of a queued COMMIT, which 2450be5 met as well)

Sweeps in the simulator at ``clk`` periods of 0.57, 0.6, 0.7, 0.8, 0.9, 1.0,
1.136 and 1.6 ns with seeds 0 to 7: commit_cfg_reset_stall and
commit_wait_values 64 of 64 each on the mended RTL and 0 of 64 each on
2450be5's, every failing run failing first on the line quoted above; a
bench copy that reports every failure (not committed) showed every episode
of the two faults failing on 2450be5 at 0.57, 1.136 and 1.6 ns. The same
checks fail on 2450be5 in a Verilator build made for the purpose.
commit_wait_second: 8 of 8 at 0.57, 1.136 and 1.6 ns each (seeds 0 to 7); it
was not run at the other periods.

Hand-planted mutants of the mend, each run through every run of design.json
and the extra list (40) in the simulator:

=====  ==========================================================  =======================
Name   Change                                                      Caught by
=====  ==========================================================  =======================
M1     acknowledge synchronizer reset to 0                         commit_cfg_reset_stall
M2     hold register loaded at the launch only                     commit_wait_values
M3     load at a write whenever no request is up                   commit_wait_second
M4     a COMMIT that must wait never waits loaded                  all three
M5     a queued COMMIT dropped when a loaded one is sent           commit_wait_second
M6     a waiting loaded COMMIT not counted as pending              all three
M7     a loaded COMMIT sent whether or not the handshake is idle   all three
M8     a COMMIT queued even when it loads at its write             commit_wait_values
=====  ==========================================================  =======================

M3 and M5 survived the first two runs and gave commit_wait_second, which
fails on M3 with ``register 06 read 000cee14, expected 0004f99a`` (it takes C)
and on M5 with ``register 06 read 0009f852, expected 0004f99a`` (it takes B),
at seeds 0 to 3 each. That B is copied before D is not checked: the two copies
come 4 to 7 ``cfg_clk`` cycles apart, inside the snapshot bound.

Texts
=====

The interface (sections 6.1, 6.2, 7, 8.1 to 8.4 and 9), the specification
(sections 5.6, 6.1, 8.3 and 12.2), the integration notes (sections 5 and 11),
the release history (sections 7.5 and 8) and the design review (section 12,
R10 and R11) describe the mended handshake and take eleven corrections: rule
b acts in the enabled cycle after the pair 0 beat, where the block copy is
also taken (seen in a probe of commit_edge in the simulator: both rule-b
copies in the cycle after pair 0, with the decision block already in
progress, and the four rule-c copies in the cycle after pair 255), and
blocks and windows are in progress cycle by cycle as stated; beats and
acknowledges registered before a reset falls; a step one block late after a
bin block without a decision block; when ``reg_ack`` shows; the first edge
out of a configuration reset; the start bound of decision blocks and the
parity of refused ones; when the core first sees a request; the block
count's snapshot bound; the snapshot bound after a core reset, derived in
section 6.2 (from the 9th ``cfg_clk`` edge after the core becomes ready;
derived, not simulated); and a request still up as the core leaves reset.
The specification's row of run commit named a second COMMIT while one is
pending, which that run does not hold; commit_wait_values and
commit_wait_second now do.

For releases 1.0 to 2.3 the integration notes and the history give two rules
for software: make the first access after a configuration reset one other
than a write to COMMIT, and after a write to COMMIT write none of LAMBDA,
LAMBDA_INV and TAU until a read of COMMIT[0] returns 0. These rules were
reasoned from the causes and not simulated on those releases.

The sign-off configuration's unread-input allowance named ``reg_wdata[2*]``
and ``reg_wdata[3*]``, which also match bits 2 and 3, read by the register
file; it now names bits 17 to 31 one by one (commit 61bf09e). The structure
check passed on the layouts of dcb974e and 2bd1ea2 (7 of 7).

The ECO patches, make files, layout scripts, checks and sign-off
configurations of releases 2.1 to 2.3 stand in ``eco/release_2.3/`` as at
release 2.3's commit, outside main's build and CI (``eco/README.rst``).

Layout and whole sign-off at 880 MHz
====================================

Main's layout was built anew from the mended RTL by the unchanged flow in
release 2.0's outline (``make signoff`` at 8 threads): first in the main
checkout at dcb974e, then in a clean clone of 2bd1ea2 (``make finish views``
and ``signoff run signoff/cht.toml --record``, which wrote
``runs/signoff.csv``, committed as 361c090), then in a clean clone of the
final code commit 1daa234 (``make signoff``, then ``make -k checks``). The
layout is the same in the three (same synthesis and sign-off figures to the
digit); the flow took about 5 minutes to the final database and the
sign-off about 22.

Figures of the final run (clean clone of 1daa234 at /work, so that the lock
is compared; ``make signoff`` at 8 threads, 08:42 to 09:14 UTC), from the
sign-off's report and the project's own checks run one by one after it,
since ``make signoff`` stops when the sign-off fails:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Figure
     - Judged by
   * - setup, ``func``
     - +36.758 ps at SS, +323.4 at TT, +362.8 at FF; ``shift`` +901.9 at SS
     - sign-off, slack (42 of 42)
   * - hold, ``func``
     - +12.855 ps at FF, +21.4 at TT, +33.1 at SS
     - sign-off, slack
   * - power, leakage
     - 48.19 mW on the workload at TT; leakage 0.866 mW
     - sign-off, power
   * - static IR drop
     - 0.34 % (2.39 mV)
     - sign-off, ir
   * - clock tree
     - insertion 199.2 ps, skew 23.4 ps (own check); port registers 7.9 ps
       (sign-off)
     - own clock-skew check; sign-off, clocks
   * - stall
     - +213.7 ps to registers, +228.7 to clock gates, +489.8 to SRAM enables
     - own stall-slack check
   * - cells
     - 52,258 synthesized (without SRAMs), 9,185 registers; 58,373 placed;
       SLVT 9.1 % of the logic
     - sign-off, size; own SLVT check
   * - utilization
     - 54.30 % placed, 56.41 % routed
     - own floorplan check (fails, bound 53.5 to 54.0 %); sign-off, placement
   * - routing
     - 313,043 um of wire; DRC 0 violations (135,981 stock markers not judged);
       LVS clean
     - sign-off, routing, drc, lvs
   * - function
     - bench 16 of 16; gate-level 24 of 24; coverage lines 99.634 %
       (1,089 of 1,093), branches 98.688 % (376 of 381); mutants 28 of 30
       and 19 of 20 (survivors 12, 30 and 90, as in run 031)
     - sign-off, bench, gatesim, coverage, mutants
   * - own checks
     - scan shift 16 chains, 1,443 bits; four-state runs pass; the 28 extra
       runs and both runs at G = 32 pass
     - own checks

Verdict: ``SIGNOFF FAIL cht (not signed off): 29 passed; failed: faults``
(the check lines stand in ``runs/032_signoff_excerpt.txt``; the layout's
picture is ``doc/main_layout.png``, drawn by ``make picture
PICTURE=doc/main_layout.png``).
Faults passed 15 of 19 items; the four floorplan faults (floorplan targets,
scan targets, utilization, pin order) could not be judged, since the
floorplan check fails without them on the utilization of 54.30 %. Record
passed 23 of 23 against the file written in the clean clone of 2bd1ea2. The
layout is the same as in the runs at dcb974e and 2bd1ea2: every figure above
that those runs give is the same to the digit.

The sign-off's function checks of ``cht_1000`` (lock, design, bench,
coverage, mutants, in the main checkout at 2bd1ea2) passed: lines 99.634 %,
branches 98.688 %, mutants 28 of 30 and 19 of 20. The mended RTL built at
1.000 ns through the clock tree in a build of its own (``make cts
CORE_PERIOD_PS=1000`` at 4 threads, commit 1daa234): synthesis 52,737 cells
with the SRAMs, 9,183 registers, area 9,666.4 um2; placement with ideal
clocks -85.0 ps; after the tree +16.9 ps setup and +13.9 ps hold at FF (run
031: +16.3 and +12.9). The mend adds one register (commit_loaded) in the
``cfg_clk`` domain.

Not done: the new runs were swept over ``clk`` periods in the project's
simulator only (in Verilator they ran in the sign-off's coverage and mutant
runs at the nominal clocks); the two faults were not
run at G = 32 (the faults' causes do not depend on G); the rules for
integrators of releases 1.0 to 2.3 were not simulated on those releases.
