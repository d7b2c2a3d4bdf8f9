==================================
cht Channel Tracker Design Review
==================================

1. Review of the Architecture
=============================

The architecture was reviewed before design work against the requirements
alone. The reviewers worked concrete cases through it, recomputed its budgets
and reported only faults that they could show. Each fault is listed in the
following table with its failing case, its severity, the fix now in the cht
Channel Tracker Specification and the test or layout run that covers it. No
requirement was eased. Testbench runs are named as in the specification,
section 12.2, and layout runs by their record in runs/. Every testbench run
named here passes on the RTL of commit efec96e, and the layout runs are those
recorded in runs/.

=====  ================  ========================================  ========  ======================================  ================
ID     Finding           Failing case                              Severity  Fix                                     Covered by
=====  ================  ========================================  ========  ======================================  ================
DR-1   Decision-to-bin   After a core reset restarts the block     high      Bit 8 of both indexes carries the       core_reset,
       block matching    counters, decisions trailing by 100 and             block parity and selects the bin bank,  passed
                         by 388 cycles look alike at the ports,              and a decision block whose bank has no
                         so one of them pairs every decision                 block taken since reset gives no
                         block with the next block's bins for                matrix beat and no state write.
                         ever.
DR-2   Guard window      A sweep that ends 14 beats into a guard   high      A window starts only on the first beat  core_reset,
       alignment         burst makes the core count the rest of              of a burst, which follows an enabled    passed
                         that burst and the start of the next as             cycle with guard_valid low, and a
                         one window, so every later window                   burst joined late is dropped.
                         straddles two guard intervals.
DR-3   Reset during      With the stall high from cycle 101 and    high      The stall register clears in reset,     reset_in_stall,
       stall             rst_n low from 102 to 112, the gated                and the synchronized reset forces       passed
                         clocks never run, the control state                 every clock-gate enable on.
                         survives the reset and mat_valid rises
                         during the initialization sweep.
DR-4   Commit across a   A configuration reset during a pending    medium    The core copies a hold register that    cfg_reset,
       configuration     commit clears the registers while the               has no reset, and only the handshake    passed
       reset             core still sees the request for two or              flip-flops are reset, so a pending
                         three clk edges, so a block boundary in             commit takes effect whole or not at
                         that time copies defaults or a mix of               all.
                         bits.
DR-5   Reciprocal input  At the minimum lambda with constant       medium    Re(d^H u) is clamped at zero, so the    saturation,
       range             decisions d = (A, A/2), p11 saturates               denominator is at least LAMBDA, and     passed
                         first and Re(d^H P d) turns negative                the specification states the LAMBDA
                         within a block or two, so the                       range that the seed table and exponent
                         denominator reaches zero or below.                  cover.
DR-6   Stall after an    A stall in the cycle after a read makes   medium    The project's SRAM model holds its      stalls, passed
       SRAM read         the kit's SRAM model drive X on its held            read data while ce_in is low, as a
                         outputs, and the X reaches the state                compiled single-port SRAM does.
                         banks and mat_data.
DR-7   Phasor hand-over  With decision delays of 8 in one block    medium    Each chain and stream keeps a pending   delays, passed
                         and 480 in the next, three phasor sets              angle of the steps not yet applied,
                         complete between two decision block                 and each decision block takes its
                         starts, so applying one set a block                 converted phasor and subtracts that
                         loses two blocks of drift.                          angle.
DR-8   Peak lag flip     With paths of 1000 at lag 0 and 900 at    medium    The step is measured at the previous    two_path,
                         lag +1, 120 degrees apart, and 2 degrees            window's peak delay against the stored  passed
                         of drift a block, the peak moves between            previous peak value.
                         the lags and the step reads -118 degrees
                         instead of +2.
DR-9   Phasor magnitude  A Q1.11 phasor saturates 1.0 to           medium    Phasors are Q2.10 so that 1.0 is        lambda_static,
                         2047/2048, so H settles at 0.954 of its             exact, and a zero angle gives exactly   phase_step,
                         size at lambda 0.99 and at 0.672 at                 (1, 0). Since the closure a phasor may  zero_step,
                         0.999, while rounded phasors above 1.0              exceed 1.0 by up to 2^-10, and a        passed
                         let H grow until it saturates.                      running excess keeps the product of
                                                                             the applied phasors within 2^-10 of
                                                                             1.0 (C1).
DR-10  Clock gates       About 310 gates of 32 flip-flops beside   medium    The gates sit at one depth beside       run 005 and
       against skew and  ungated sinks showed 84 to 330 ps of                their clusters, the ungated sinks are   sign-off
       insertion         gated against ungated skew with the tree            balanced to the gated leaves, and
                         builder, and a gate adds about 65 ps to             trunk, tree and gate are budgeted at
                         a tree of about 300 ps, against limits              300 ps.
                         of 80 and 350 ps.
DR-11  Area estimate     About 10,000 scan flops take 3,645 um2,   medium    The scan flops are counted at their     runs 001 and
                         63% of a 5,760 um2 cell budget, which               own size and the growth of placement    003
                         leaves less than a NAND2xp5 for each                is added, giving a first core of about  
                         other cell and fills a 122 um core to               136 um square, which the first
                         63% before placement.                               synthesis and placement then set.
DR-12  SRAM supply       The SRAMs carry their supply only on M4   medium    At least one M9 strap of each net runs  runs 003 and
                         stripes that no cell rail crosses, so               over every SRAM, with via stacks to     004
                         via stacks at rail crossings never reach            every M4 stripe of its net.
                         them, and a single stack would drop 264
                         mV at 4 mW.
DR-13  Entry-unit count  At G = 64 one pipelined entry unit        medium    max(1, G/64) entry units are built,     run 001
                         already covers the four entries of the              and the latency budget rises to 25      
                         four-cycle slot, so G/32 units leave                cycles at G = 32 or 64, within the
                         each idle half the time and a larger G              limit of 32.
                         only adds idle hardware.
DR-14  Sizing on placed  Placement adds about 10% to the           low       G is chosen on the synthesis count      runs 001 and
       count             synthesized count in hold, tree and                 plus the growth measured at the first   003
                         repair buffers, so a G chosen on the                placement.
                         synthesis count lands about 10% low.
=====  ================  ========================================  ========  ======================================  ================

2. Second Review
================

A second review of the bit and cycle rules found the six cases below. Their
outcomes are listed in the following table.

====  ==================  ==========================================  ========================================  ============
Case  Finding             Failing case                                Outcome                                   Covered by
====  ==================  ==========================================  ========================================  ============
1     State indefinite    Saturation can leave the state of a slot    Fixed. A new state is written only when   saturation,
      after saturation    indefinite, after which its gain has no     it is in range and positive definite,     passed
                          bound and the slot never recovers.          and otherwise the slot restarts from
                                                                      delta I.
2     Decision start      A decision block that starts while the      Fixed. Each window snapshots the pending  delays,
      during phase        CORDIC converts a new pending angle can     angle and commits on a fixed schedule,    passed
      conversion          take a phasor that does not match the       and the commit allows for a decision
                          angle it clears, so a step is lost or the   block start in between.
                          applied phase oscillates.
3     Trailing decisions  A decision block that trails its bins by    Fixed. Each window belongs to the next    ownership,
      take a later step   more than a block also applies steps        bin block, the modem sends it at least    delays,
                          measured on guard intervals after its       198 cycles ahead of that block, and a     passed
                          bins, so its rotation carries drift of a    step waits in PN while the previous
                          later block.                                block's decisions have not started
                                                                      (interface, section 5.5).
4     Configuration       After a core reset the active lambda and    Fixed. A core reset returns the active    core_reset,
      after a core reset  tau of the core no longer matched the       configuration to its defaults, and the    passed
                          values committed through the registers.     register side commits the hold register
                                                                      again by itself if a commit was made
                                                                      since the last configuration reset.
5     Two updates one     Decision blocks sent back to back can       Fixed. Pair 0 of a decision block must    delays,
      cycle apart         place the last update of one block and the  follow pair 255 of the previous one by    passed
                          first of the next in consecutive cycles,    at least L enabled cycles, and the
                          which the state banks cannot serve.         testbench asserts the rule in every run.
6     Reference lost at   A change of TAU moves the lag window, so a  Fixed. The reference is kept as an        commit,
      a TAU change        reference kept as a lag compares two        absolute delay, and a step is dropped     passed
                          different path delays and reads a false     when that delay has left the new lag
                          step.                                       window.
====  ==================  ==========================================  ========================================  ============

The ownership run raises the phase by 90 degrees at one block in each of ten
segments, with decision delays of 8 to 480 cycles, and the generator asserts
that each decision block turns H by its own block's step and by no later one.
That assertion was seen to fail while the run was written, when the guard
burst of the raised block was made before the raise was placed.

3. Closure Review
=================

The findings below came from a review of the first signed-off layout. Each is
listed with its outcome and the test or run that covers it.

====  =====================  ==========================================  ========================================  =============
Item  Finding                Failing case                                Outcome                                   Covered by
====  =====================  ==========================================  ========================================  =============
C1    Magnitude bias of H    A constant phase step every block biased    Fixed. Phasors are chosen among five      phase_step,
      with a step every      H by -12 % at lambda 0.99 and -42 % at      points to cancel the running magnitude    passed;
      block                  0.999, because every 12-bit phasor fell     excess, the angle a phasor does not       model/bias.py
                             short of 1.0 the same way.                  apply stays pending, and each entry
                                                                         carries its rotation remainder to its
                                                                         next rotation. At most 1.84 points
                                                                         beyond the static column at every
                                                                         lambda (specification, section 4.9).
C2    Guard-window owner     Case 3 of the second review.                Fixed, as case 3 above.                   ownership,
                                                                                                                   passed
C3    Outline moved with     The floorplan derived the die from the      Fixed. The die is a floorplan setting,    floorplan
      the netlist            netlist, so an RTL change moved the LEF.    and the floorplan stops when the cells    check
                                                                         do not fit it. The closure's netlist      (runs 011,
                                                                         needed the largest outline within the     012)
                                                                         die-area goal, 153.36 x 153.09 um.
C4    Pin order not          place_pins ordered pins within regions,     Fixed. The pin tables of the interface    pin-order
      written                so the written order was not enforced.      drive the placement of each pin, and a    check
                                                                         check compares the placed DEF with them.
C5    Cell count figures     Two figures of different quantities were    Fixed. The README gives each quantity     none
      disagreed              given without saying what they counted.     once, with what it counts and its run.
C6    Scan stitching         The interface said the chains were          Fixed. The chains are stitched after the  none
      wording                stitched at synthesis.                      floorplan, by location.
C7    CI setup               The CI script stopped when Verilator was    Fixed. The script installs every package  CI
                             missing instead of installing it.           it uses.
====  =====================  ==========================================  ========================================  =============

4. Review of the Phasor Change
==============================

Before the RTL of the phasor change was written, its specification was reviewed
by itself, with the requirements alone, to find sequences that break it. The
findings and their outcomes are listed below.

====  =========================  ======================================  ========================================  ==============
Case  Finding                    Failing case                            Outcome                                   Covered by
====  =========================  ======================================  ========================================  ==============
P1    Ignored block left its     After a core reset, the first enabled   Fixed. Every decision pair 0 beat marks   core_reset,
      parity unmarked            block missed its own step.              its parity, enabled or ignored.           passed
P2    Late window applied a      A window later than the modem rule      Fixed. Such a commit keeps the phasor     none, outside
      step twice                 could re-apply an earlier step.         the start handed on.                      the rules
P3    Window ending with a bin   The owner and the block judged were     Fixed. The bin block started in the       none
      pair 0                     one block apart.                        window's last beat counts.
P4    Order of DS at snapshot    Not stated whether the snapshot sees    Specified. The snapshot sees a start in   delays,
      and commit                 a start in its own cycle.               its cycle, the commit does not.           passed
P5    Core reset of the phase    The reset of XR, DS and a window in     Specified. All are cleared and the        core_reset,
      state                      progress was not stated.                commit is dropped.                        passed
P6    Excess grew for small      For steps near 0 or 90 degrees all      Fixed. The rounded point and its four     model selftest
      steps                      four points around the output were at   neighbours are the candidates. The        (seen to fail
                                 or above 1.0, so the running excess     selftest runs constant steps of 0.01 to   with four
                                 rose to saturation.                     180 degrees for 20,000 blocks.            points)
P7    Vectoring error repeats    A constant step is measured with the    Open, listed below.                       none
                                 same error of up to 23 2^-20 turns.
P8    Applied angle misses the   AP differs from the point's angle by    Open, listed below. The selftest bounds   model selftest
      table rounding             up to about 6 2^-20 turns.              it by the table rounding.
P9    Zero product               A window with no signal measured a      Fixed. A zero product gives no step.      none
                                 100-degree step.
P10   TAU at a copy in a         Not stated which TAU such a window      Specified: the TAU before the copy.       none
      window's first beat        uses.
P11   Ignored block and rule b   Not stated whether an ignored block     Specified: only an enabled block.         none
                                 triggers a copy.
P12   Bank flag set and read     A decision delay of exactly 255 after   Specified: the read sees the flag as it   none
      in one cycle               a reset was undefined.                  was before the cycle.
P13   Meeting table row          The row described the old commit.       Rewritten.                                none
P14   Symbols reused             E and snapshot had two meanings.        The running excess is XR, and the         none
                                                                         phase snapshot is named as such.
====  =========================  ======================================  ========================================  ==============

5. Review of the Shared Update Schedule
=======================================

Before the RTL of the area recovery of release 1.1 was written, its changed
specification (sections 2, 6.1 and 7) was reviewed by itself, with the
requirements and the interface alone, to find sequences that break the shared
schedule: a stall inside it, a core reset in mid-slot, a commit of lambda,
back-to-back slots and the same bin in consecutive blocks, and saturation. The
findings and their outcomes are listed below. A fault that the twelve bench
runs did not catch on the new RTL, found by planting it by hand, is listed with
them (S9). The four runs named below are generated by the model from the
findings' cases, run beside the twelve of the sign-off bench (specification,
section 12.2), and pass on the RTL of release 1.1. Each was shown to change
its vectors under the fault it is for, by putting the fault into the model:
pair 255 taking a copy made after it changes 21 matrix beats of commit_edge,
the last update before a short gap taking the next block's phasors 35 of
block_gaps, and the keep rule without its margin 36 of keep_margin and 146 of
reset_sweep.

====  =========================  ======================================  ========================================  ==============
Case  Finding                    Failing case                            Outcome                                   Covered by
====  =========================  ======================================  ========================================  ==============
S1    Commit after a block's     A commit copied in the cycle after      Holds: lambda reaches the pipeline as a   commit_edge,
      last beat (high)           pair 255 could reach that block's last  block copy taken at pair 0 and held to    passed
                                 update through its stage 3 register.    the next block's start. Now specified
                                                                         (section 6.1).
S2    Slot of the write stages   The slot row ended at the stage 18      Holds: the write addresses are taken      block_gaps,
      (high as written)          register, which covers stages 18 to     into a stage 22 register. The table now   every run,
                                 21; the P write is later.               lists them (section 6.1).                 passed
S3    Stage convention and       When a stage register loads was         Specified: written at the edge that       block_gaps,
      missing rows (medium)      ambiguous, and the entry unit's         begins the stage; every value held over   passed
                                 values and schedule were not listed.    a stage is listed, with the entry
                                                                         unit's schedule.
S4    Part order tied to a       A counter of the slot's phase would     Holds: each shared unit takes its part    block_gaps,
      counter (medium)           mis-order the parts across block        from the stage valid bits. Now            passed
                                 boundaries, where updates are 4 to 7    specified.
                                 cycles apart.
S5    Keep margin after a core   A margin register cleared after use     Holds: the margin is loaded with the      reset_sweep,
      reset (medium)             would keep a stale value over a core    first product, never from its earlier     passed
                                 reset in stages 20 to 22.               value. Now specified, with its widths.
S6    Decision blocks closer     A gap of L - 1, which the interface     Not changed: outside the stream rules,    none, outside
      than L (medium)            forbids, would let one update           which the testbench asserts. Listed in    the rules
                                 overwrite the values of the one         section 9.
                                 before; release 1.0 tolerated it.
S7    G = 128 and G = 32 (low)   G = 128 would elaborate and break the   Specified: built at G = 32 or 64 only.    none
                                 four-cycle rule; G = 32 is never        Listed in section 9.
                                 simulated.
S8    Stale wording (low)        G = 128 text, "L >= 2", writes "L       Reworded.                                 none
                                 apart" with a held write, the carries
                                 written with delta I.
S9    Keep margin not tested     With the margin ignored (keep = range   Tested: run keep_margin reaches 12 new    keep_margin,
      (mutant)                   test alone) all twelve runs still       P in range but not positive definite      reset_sweep,
                                 pass.                                   (stream 1 a complex multiple of stream 0  passed
                                                                         for nine blocks, then equal decisions),
                                                                         and reset_sweep 91.
====  =========================  ======================================  ========================================  ==============

6. Review of the Outline of Release 2.0
=======================================

Before the layout of release 2.0 was run for sign-off, its floorplan
(specification, sections 10 and 11, derived from release 1.1's measured
placement) and the new pin positions (cht Channel Tracker Interface, section
10) were reviewed by themselves, with the requirements and the kit's
technology, cell and SRAM abstracts alone, to break the new outline with
numbers. The review recomputed the pin counts, spans, pitches and tracks of
every edge, the collisions on the north edge, the order of every edge, the
sites, rows, aspect and die area, the utilization derivation, the SRAM row
against the core width, the tracks through the pin channels, the M9 straps
over the SRAMs, and the spread of the stall and guard paths with wire-delay
estimates (60 to 100 ps for 100 um of buffered wire at SS). It found no fault
of high or medium severity; the low ones are listed below. It did not cover
the IR drop (no figure to recompute), the via stacks' congestion, the taps'
count, hold at FF, or any timing beyond estimates: those are measured by the
layout and sign-off runs named.

====  =========================  ======================================  ========================================  ==============
Case  Finding                    Failing case                            Outcome                                   Covered by
====  =========================  ======================================  ========================================  ==============
F1    Stall register's place     The plan put the register between its   Specified as placed: the placer puts it   stall-slack
      (low)                      pin and the core centre; run 019        where its loads pull it, the distances    script,
                                 placed it 24 um east of the centre,     are stated, and the stall-slack script    run 020
                                 98 um from the pin and 166 um from the  judges every path (section 9). No fence:
                                 farthest corner. Estimates still        the estimates leave about 500 ps.
                                 close: about 550 ps of the 1,036 ps
                                 to a gate enable.
F2    Stall input budget (low)   The budget counted 300 ps of capture    Section 9 gives both: about 780 ps at     sign-off
                                 insertion; the built tree has about     the plan, about 680 ps as built.          timing,
                                 200 ps, so the pin has about 100 ps                                               run 020
                                 less than written.
F3    SRAM supply stripes (low)  29 stripes of each net were written;    Corrected to 28 of each net, from 0.048   sign-off grid,
                                 the SRAM abstract has 28, from 0.048    to 16.672 um. The rule for M9 straps      run 020
                                 to 16.672 um across the macro.          over each SRAM is unchanged.
F4    Old west pitch miscounted  294 pins at 0.384 um span 293           Corrected, with the overrun of a run      none, text
      (low)                      pitches, 112.5 um, not 112.9 um.        centred on stall: 3.72 um past the
                                                                         upper bound.
F5    Pin margins against        The west run's margins were measured    Both are now given: to the pin bounds     none, text
      mixed references (low)     to the pin bounds, the east run's to    and to the keep-out and core top.
                                 the core's top.
F6    Track grid unnamed (low)   Pins sit on the kit's track grid (M4    Interface section 10 names the grid. The  floorplan
                                 and M5 from 0.012 um at 0.048 um), not  floorplan check already compares every    check, run 020
                                 on the technology LEF's offsets, and    pin with the tracks written into the
                                 the interface did not say which.        layout.
F7    Area left for cells (low)  The east channel (108 um2) and the      Corrected: 16,575 um2, 50.6% of it for    floorplan
                                 north keep-out (146 um2) were counted   release 1.1's placed cells and taps.      check, run 020
                                 as room for cells.
F8    Stages of the cell counts  54,350 placed cells and 57,359 routed   Each count is labelled with its stage;    floorplan
      (low)                      cells were both called placed; the      the target is held at placement, and the  check, sign-off
                                 outline is sized at placement, so the   routed utilization is reported beside     placement,
                                 routed design is denser.                it.                                       run 020
F9    Stale clock figures (low)  Section 11 gave release 1.1's skew and  Section 11 gives release 2.0's figures,   sign-off
                                 insertion, from the larger outline, as  and release 1.1's marked as such.         clocks,
                                 the block's.                                                                      run 020
F10   Gate count (low)           Section 9 planned about 310 gates, and  Corrected to the netlist: 92 gates, the   stall-slack
                                 section 11 gave 84; the netlist has     stall net's 92 gate, 347 register and 6   script,
                                 92.                                     SRAM enables.                             run 020
====  =========================  ======================================  ========================================  ==============

8. Review of ECO 1 (Release 2.1)
================================

Before the RTL of ECO 1 was written, the three changes (the precision of the
phase step and of the applied angle, the refusal of a decision block that
comes too early with its register REFUSED, and the check of G) were reviewed
from the requirements, the changed specification and the interface alone, by
a reviewer who had written none of them, who tried to break them with
concrete cases and recomputed the CORDIC's figures from the pseudo-code of
the specification. The findings, what was done with each, and the run that
covers it are listed below; "none" means that no run exercises the case. The
bench runs named are those of release 2.1 (specification, section 12.2), all
of which pass in the simulator and in the sign-off's bench.

====  =========================  ======================================  ========================================  ==============
Case  Finding                    Failing case                            Outcome                                   Covered by
====  =========================  ======================================  ========================================  ==============
R1    Block cut short (high)     A decision delay that drops by 42       Fixed in the RTL, model and interface:    refusal,
                                 brings pair 0 at pair 246 of the        the cut block ends in the cycle of the    gap_one (cuts);
                                 running block: with no pair 255 it      refused pair 0, and the next gap counts   a pair 0 within
                                 would stay in progress, or a pair 0     from that cycle.                          L of a cut:
                                 right after the cut would be taken                                                none
                                 2 cycles after its last update.
R2    Block copy at a refused    At gap 1 a refused pair 0 could load    Holds: the copy of lambda, 1/lambda and   gap_short,
      pair 0 (medium)            the pipeline's copy of lambda and the   the phasors is taken at enabled starts    gap_one,
                                 phasors under the last update of the    only. Now specified (section 6.1).        refusal
                                 block before.
R3    Step one block late        A refused block between a window's      Not changed: no cheap hardware fix (a     every refusal
      (medium)                   snapshot and its commit, or the         third conversion per cs would need 60     run, bit-exact
                                 owner's previous block refused, leaves  more cycles). Now specified: the step is  with the model;
                                 a step applied one block late.          applied one block late, the balance of    the timings at
                                                                         angles holds.                             snapshot and
                                                                                                                   commit: none
R4    Crossing chain and its     The stated chain counted at the third   Specified register by register: two       refusal,
      edges (medium)             edge, which would let a core reset      flops, a third register and a fourth      refused_core\_
                                 with the toggle at 1 count as a         that follows it; the notice crosses in    reset; the
                                 refusal when the two synchronizers      two flops, one edge ahead. The RTL had    simulator does
                                 resolve apart.                          this chain.                               not model
                                                                                                                   metastability
R5    Reset notice undefined     A rst_n pulse of 2 cycles: a notice     Specified: the notice is set by a core    refused_core\_
      (medium)                   that short would be missed by           reset and falls in the 64th enabled       reset; pulses
                                 cfg_clk.                                cycle of the sweep, at least 66 clk       of 1 or 2
                                                                         cycles.                                   cycles: none
R6    Refusals a few cycles      Two refused pair 0 beats 2 cycles       Not changed: outside the rule of          none
      apart (low)                apart flip the toggle twice, and the    consecutive pairs as well. Now
                                 flag stays clear.                       specified as not counted.
R7    Accepted cycle of a clear  A clear one cycle from a counted        Specified: the cycle that ends at the     refused_clear
      (low)                      change could read 0 or 1.               edge that first samples reg_req high.     (clears 3 to 6
                                                                                                                   edges after a
                                                                                                                   toggle)
R8    Verification plan          No run refused a block, read REFUSED,   Runs added: refusal and phase_error in    the runs named
      (medium)                   ran G = 32 or showed the G check.       the twelve, eight more extra runs, g32,   here; G = 128
                                                                         and elaboration at G = 128 and 16 seen    and 16: run 022
                                                                         to stop.
R9    Truncation row of the      The floor of the shifts adds about 0.4  Fixed in section 5.4: given against the   step_error.py
      error budget (low)         at a product of 2^20, not below 0.01.   product's magnitude.                      (model)
R10   Sampled maxima (low)       0.89 and 0.54 are sample maxima; 0.97   Stated as sample maxima, with the         step_error.py
                                 and 0.88 over wider sweeps.             review's figures and the means.           (model)
R11   Snapshot and step order    The step of cs = 3 is written after     Holds: each conversion adds its step      every run with
      (low)                      the snapshot.                           when it loads. Now specified (5.7).       steps
R12   Wrong numbers (low)        LAMBDA 65471 is lambda 0.99901; 14.6    Fixed.                                    none needed
                                 against 14.46; G = 16 keeps the slot
                                 rule.
R13   Refusal and a clear flag   An early pair 0 on a bank with a clear  Specified: refused and counted whatever   refusal
      (low)                      flag: refused or ignored?               the flag.
R14   Slots after a cut (low)    The slots of a cut block after the cut  Specified in the interface, section 5.2.  refusal
                                 are not rotated or updated that block.
B1    Acknowledge edge (low)     Interface 6.1's "1 cycle after the      Not changed (release 2.0's behaviour):    every run with
                                 edge" reads two ways; the RTL raises    the bench takes 0 or 1 cycles and needs   a register
                                 reg_ack in the cycle that begins at     the same in every request. Interface      access
                                 the sampling edge. Found by the bench.  sections 6.1 and 8.4 now state the RTL's
                                                                         timing.
====  =========================  ======================================  ========================================  ==============

The review also checked and found holding: the fine stage's schedule against
the slots, the snapshot, the commit and the phasor beats; the angle table and
the conversion's start value; the budget's arithmetic; the quadrant
pre-rotation and the rounding at the wrap (the accumulator wraps modulo a full
turn); the gap counted in enabled cycles under stalls; refusals against the
copy rules a to c; the count's saturation and its clear.

9. Weaknesses Left
==================

The following weaknesses were found by tests, probes or reasoning after the
fixes above. Each stays listed until it is removed.

================================  ==========================================================
Weakness                          Status
================================  ==========================================================
Phase error of H with steps       Release 2.0, with its steps measured: up to 10.4 and 14.5
(P7, P8)                          degrees at lambda 0.998 and 0.999. Release 2.1 measures
                                  each step and accounts each applied angle to about one
                                  2^-20 turn (specification, sections 5.4 and 5.5): at most
                                  0.77 degree up to lambda 0.98, 1.03 at 0.99 and 5.44 at
                                  0.999, against the target of 1.0. The rest comes from the
                                  update path (the rotation carry's 4 bits and the update's
                                  rounding), which an ECO does not change.
Ignored start in processing       After a core reset, or with a refused decision block
                                  (release 2.1), an ignored block that starts between a
                                  window's phase snapshot and its commit leaves an earlier
                                  step to be applied one block late (review finding R3).
Verilator at another G            With -Wno-fatal, as the sign-off bench builds it,
                                  Verilator only warns at G other than 32 or 64; synthesis
                                  and the simulator stop.
ECO without reuse and with a      ECO 1 copies whole cones from the new netlist and reuses no
whole route                       old gate, since release 2.0's repair restructured them,
                                  and routes every signal net again: the incremental route
                                  of the changed nets did not close (run 022).
Denominator clamp (DR-5)          No reachable state was found in which Re(d^H u) is below
                                  zero with the keep rule in place, so no test drives the
                                  clamp. It stays as protection.
Clock gates at one depth (DR-10)  The gates sit 1 to 4 cells below the clock port, not at one
                                  depth. Skew and insertion meet their limits (sign-off
                                  clocks: 18 ps, 189 ps), so the structure was not forced.
Cell count                        The block is over the plan's estimate of 48,000 placed
                                  instances: 57,738 placed cells in release 2.0 (run 020),
                                  57,359 in release 1.1 and 73,813 in 1.0, at the smallest G
                                  that the plan allows with the same hardware. The
                                  specification's planned size is now the measured figure,
                                  with its reasons (section 10.1).
Decision-block gap (S6)           Release 2.0 only: a gap of L - 1 would corrupt two
                                  updates' state, and its bench asserts the gap. Release 2.1
                                  refuses such a block and counts it in REFUSED.
G = 32 and G = 128 (S7)           Release 2.0 only: every run is at G = 64, and G = 128
                                  elaborates. Release 2.1 stops at G other than 32 or 64 and
                                  runs the bench at G = 32 once (g32).
Five mutants                      Survivors 90 and 109 load registers whose new values are
                                  never read, so no test can catch them. Survivor 104 (the
                                  zero flag of a conversion) acts only when a measured step
                                  cancels the pending residue exactly, which no earlier run
                                  set up (run 013). The extra run zero_step now sets it up:
                                  stream 1's step of -13 2^-20 turns cancels the 13 left
                                  pending. With the flag loaded in every cycle but the load
                                  cycle, the simulator fails zero_step at its second phasor
                                  beat (stream 0 given 1.0 in place of its step), while
                                  every other run passes; the model with the same fault
                                  changes 5 of its 6 phasor beats and 320 of its 384 matrix
                                  beats. In the sign-off's mutant run of run 020, zero_step
                                  catches 104 (control mutants 18 of 20, 90%, with the extra
                                  bench); by the design's own twelve runs alone, which the
                                  release bars count, 104 still survives (17 of 20, 85%).
                                  Survivors 11 (the default of the entry unit's feed mux,
                                  taken only in a core reset) and 30 (the bin buffer's
                                  holding-register gate held open) change no value that is
                                  read either (run 017).
Spare reach in the SRAM pin       Release 2.2 (ECO 2): cells that release 2.0's repair put
channels                          in the SRAM pin channels lie up to 20.5 um from the
                                  nearest free site above the halos, so the spare bound is
                                  30 um, not the 25 um first tried (run 024); a fix on a path
                                  there with less than about 100 ps of setup slack may need
                                  an upsized driver.
Spare flops without reset or      Release 2.2: the spare scan flops have no reset pin and
clock                             take a clock only when a fix wires one from a leaf of the
                                  tree, which changes that leaf's load and skew; a state bit
                                  with a reset takes a spare gate in front of D, and the
                                  fix must be timed for hold, with no spare delay cell.
Spare reach after ECO 3           Release 2.3: with the 38 spares that ECO 3 uses taken out,
                                  the spares left reach every register and gate within
                                  30 um for six kinds, within 32.67 um for NAND2 (128 cells
                                  beyond 30), 31.00 for AOI21 (37), 30.54 for OAI21 (9) and
                                  30.08 for XOR2 (2) (run 026).
ECO 3's flops outside the chains  Release 2.3: the six spare flops of the hand-over are
                                  listed apart from the scan chains, their scan pins tied,
                                  so their stuck-at faults are not tested by scan.
Settle cycles with no margin      The register side follows the toggle for four
(Q9)                              ``cfg_clk`` cycles after a configuration reset, and a
                                  toggle left at 1 reaches it in the fourth at the latest;
                                  three would count it. Release 2.1's register side, which
                                  ECO 3 leaves as it is.
Flip timing at the port (B1)      A flip one ``clk`` cycle late or early is seen at the
                                  register port only where a ``cfg_clk`` edge falls between
                                  the two times; the bench's timed reads and the spacing of
                                  its bursts meet the edges at every phase, and the bench
                                  checks the flips against the model's, but the port alone
                                  does not show the cycle.
================================  ==========================================================

10. Review of ECO 3 (Release 2.3)
=================================

Before the fix was mapped onto spares, its rule (interface, sections 6.2 to
6.4) was reviewed from the requirements, the specification and the interface
alone, by a reviewer who had written none of it and read no RTL, bench or
model, working concrete cases cycle by cycle in small scripts: bursts of 2 to
5 refusals at 1, 2, 31, 63 and 64 ``clk`` cycles apart with and without
stalls, a core reset between two, a configuration reset and a clear racing a
flip, each synchronizer resolving at once or one edge late, over every phase
of ``cfg_clk`` against ``clk``. The review worked the draft in which a flip
came at the edge that ends the refused block's own cycle; the request was then
made a register of its own, so that a flip comes one enabled cycle later
(specification, section 14.2, for the layout's timing), and the text, the
model and the bench were carried over to that rule. Findings Q1 to Q12 are the
review's, B1 to B3 the bench's, L1 and L2 the layout's. "None" means that no
run exercises the case. The runs named are those of release 2.3
(specification, section 12.2).

====  =========================  ======================================  ========================================  ==============
Case  Finding                    Failing case                            Outcome                                   Covered by
====  =========================  ======================================  ========================================  ==============
Q1    The count meant two        Refusals in ``clk`` cycles 0, 1 and 2   Fixed in the interface: bits 15:8 count   refused_burst
      things (high)              flip twice: 2 by the hand-over, 3 by    hand-overs (flips); sections 5.2, 5.6
                                 "counts refused blocks".                and 6.2 say so.
Q2    "Every refused block sets  A request pending at a core reset is    Fixed in the interface: what sets the     refused_burst\_
      the flag" promised too     dropped, and a flip 1 to 23 ``clk``     flag, with the exceptions of each reset   core_reset,
      much (medium)              cycles before one can be masked by the  stated.                                   refused_burst\_
                                 notice: two close refusals then set                                               cfg_reset
                                 nothing.
Q3    The count had no time      A clear after two refusals but before   Fixed in the interface: the flag and      refused_clear,
      origin (medium)            their second flip reads 1 after it; a   count take the flips that reach the       refused_burst\_
                                 block refused after ``cfg_rst_n``       register side after a clear or the        cfg_reset
                                 rises can be lost in the settle         settle cycles.
                                 cycles.
Q4    No run for the new rule    No listed run loads the request,        Five runs added (section 12.2 of the      the five new
      (medium)                   stalls in the hold count or resets      specification).                           runs
                                 with a request pending.
Q5    The old rule's bound       Pairs 16 to 63 ``clk`` cycles apart     Fixed in section 6.4: two ``cfg_clk``     none (text)
      (low)                      are never lost at the nominal clocks;   periods, 16 ``clk`` cycles at the
                                 the text said 64.                       nominal clocks.
Q6    Unreachable bursts (low)   At G = 64 (L = 4) refusals 1 cycle      The interface says which bursts the       refused_burst
                                 apart come at most four in a row, 2     stream makes; the runs take the most      (G = 32
                                 apart at most two; spacings of L or     that G = 64 allows.                       bursts: the
                                 more need an enabled block between.                                               model's table
                                                                                                                   check only)
Q7    Loose premise and bounds   A request pending with the hold count   Fixed: the premise names the request; a   the
      (low)                      at 0 breaks the table's premise; "at    burst within 32 cycles adds exactly two;  generator's
                                 least one" could not be checked.        the bounds given exactly.                 table check
Q8    A read after a core reset  A flip 25 to 28 ``clk`` cycles before   Specified: either value.                  refused_burst\_
      (low)                      a core reset can be counted before or                                             core_reset
                                 after the first access after it.
Q9    Settle cycles with no      Three cycles would count a toggle left  Not changed: release 2.1's register       refused_cfg\_
      margin (low)               at 1.                                   side, which a metal fix leaves; listed    reset
                                                                         in section 9.
Q10   The notice's figures       66 ``clk`` and 128 enabled cycles do    Not changed: release 2.1's text and RTL;  none
      (low)                      not follow from the interface's         no effect up to a ``cfg_clk`` of 41.9
                                 section 8.1 (64 to 65).                 MHz.
Q11   ID's revision (low)        Revision 0x02 skipped without a word;   Fixed: bits 31:8 named, 0x02 not used,    id_revision
                                 no rule for software.                   the rule for software given.
Q12   No latency bound (low)     A flip can wait 31 enabled cycles, and  Fixed: counted by the fifth ``cfg_clk``   refused_burst
                                 under a stall without limit in time.    edge after a flip 1 to 32 enabled cycles
                                                                         after the block.
B1    A flip one cycle off is    The bench of the draft passed the       Timed reads at the fourth ``cfg_clk``     refused_burst,
      not seen at the port       changed RTL: the crossing's one edge    edge after a flip, and bursts spaced to   \_stalls,
      (medium)                   of slack is about 8 ``clk`` cycles.     meet every phase; the bench checks each   \_core_reset
                                                                         flip against the model's.
B2    Gap after a cut (low)      The bench's stimulus check did not      Fixed in the bench.                       refusal,
                                 count the next gap from a refused pair                                            gap_one
                                 0 that cuts a block (interface 5.2).
B3    A flip due at a core       Not specified which wins.               Specified: the reset; the vectors keep    none
      reset's edge (low)                                                 flips 3 lines clear of a reset.
L1    The late refusal in the    In the first mapping the refusal        The request made a register: the late     run 026
      hold count's chain (high)  condition (at 560 ps at SS) fed seven   condition feeds one gate; setup through
                                 spare gates to a hold flop: setup       the fix +232 ps.
                                 -102.5 ps.
L2    A leaf of clock gates      The nearest leaf net fed clock gates    Leaves must reach registers' clock pins,  run 026
      (medium)                   only, a level above the registers: two  and a branch starts at one: skew 63.1 ps
                                 spare flops 110 ps early (skew limit    in the flow's measure, as release 2.2.
                                 80).
====  =========================  ======================================  ========================================  ==============

The review also checked and found holding: every row of the table of section
6.3 that the stream allows, for n = 2 to 5; flips at least 32 enabled cycles
apart under stalls; the arithmetic of the crossing at 110 MHz and at the
16-period limit (which holds with no margin, so the interface now says
"shorter than 16"); a core reset's own clear never counted, and no flip
counted twice; the three-cycle bound before a core reset; the first refused
block after a core reset; the clear races one cycle before, in and after the
count; and the first accesses after each reset. It did not check physical
metastability beyond one edge late, jitter and frequency offset, G = 32
through the crossing, overlapping resets, saturation under the new rule, or
the RTL, bench and model.

11. Review of the 1,000 MHz Speed Grade's Plan
==============================================

The specification's section 15 and the plan of the speed grade (Plan of the
1,000 MHz Speed Grade) were reviewed before any change for speed, from the
requirements, the specification and the plan alone, by a reviewer who had
written none of them and read no RTL, bench, run record or script. The cases
worked: the stall at 1.000 ns to the farthest clock gate and SRAM enable;
each contingency stage under stalls of 1, 2 and many cycles and under a core
reset mid-update; a state bank's read and held write in every slot; the
latency and the phasor latency; the reciprocal and gain chain; hold at FF
around new registers; the refusal hand-over at 9.09 ``clk`` periods per
``cfg_clk`` period; the outline, rows, sites and pins; and the two
configurations on one layout. Findings G1 to G6 are the review's; T1 to T3
came from running the bench at other clock ratios (run 030). "Will be
covered" names the run or check of the implementation that is to show the
fix.

====  =========================  ======================================  ========================================  ==============
Case  Finding                    Failing case                            Outcome                                   Covered by
====  =========================  ======================================  ========================================  ==============
G1    Same-slot read after a     After a refused pair 0 cuts a block,    Confirmed in releases 2.1 to 2.3 by the   cut_slot_reuse,
      cut block (high)           the next block may start L cycles       run cut_slot_reuse (run 030): D can be    a listed miss
                                 later: a slot that the cut block        as small as L + 1 = 5; D of 23 and less   of the landing
                                 updated comes back D enabled cycles     read stale P (21 and less stale H), and   checks until
                                 later, against the P write in stage 24  the matrix misses the model. Open: the    the fix
                                 (29 with the contingency), so the       grade's first step is an RTL fix
                                 second update reads state from before   (forwarding or a hold-off), with its
                                 the first's write.                      own review (plan, sections 2.2 and 11).
                                                                         Fixed on main by the cut gap (section
                                                                         12; run 031).
G2    Die goal of the 880 MHz    Section 10.1 still gave 21,000 um2      Fixed in section 10.1: the goal is at     sign-off goals
      configuration (medium)     for the die, which the grade's die of   most 23,000 um2 in both configurations'   of cht and
                                 21,677 um2 exceeds; a 21,000 um2 die    limits; the grade's outline is sized at   cht_1000 on
                                 holds 4.1 % too little logic.           54 % placed (plan, section 5).            one layout
G3    Carried values of R2 and   With R2 alone the P candidate must be   Fixed in the plan: the stage-23 P         the twelve runs
      R6b incomplete (low)       registered in stage 23; R6b needs one   candidate under R2, one more ``line_h``   on any RTL with
                                 more ``line_h`` register.               register under R6b.                       a contingency
                                                                                                                   point
G4    Latency budget of section  All four latency-path points give 26    The plan amends section 6 with section    bench latency
      6 (low)                    cycles, above section 6's budget of     15.4 when a latency-path point is taken;  figure, goal
                                 25, within the 32-cycle bound.          none is taken now.                        latency_spread
G5    Phase-unit positions off   The commit at slot 13, position 9 is    Open in the plan, which says so: before   phase_step,
      by one (low)               131 cycles after the snapshot against   a phase-unit point is taken, positions    workload,
                                 DPHASE - DSNAP = 132; position 9 is     are restated from DSNAP and DPHASE and    commit_edge
                                 then free for a point.                  the point at the partial product judged
                                                                         again.
G6    Stall timing conventions   The plan counted port time from the     Fixed: section 9 names the east copy      stall-slack at
      (low)                      mean clock arrival, section 9 from the  ``stall_east_q``; the plan uses one       the grade's
                                 pins; ``stall_east_q`` is not in        convention; the two stall-slack figures   sign-off
                                 section 9; the stall-slack figures of   of release 2.3 come from scripts that
                                 release 2.3 differ by 58.6 ps to clock  model the wires differently (placement
                                 gates between two scripts.              estimate against extraction, run 029);
                                                                         not reconciled further.
T1    ACTIVE answered by an      At a ``clk`` of 1.000 ns (and 0.7 ns)   Open, for the implementation: the         cfg_reset at
      old snapshot (high)        cfg_reset reads ACTIVE 0xFAE1 where     interface is to bound a snapshot's        +period_ns=1.0,
                                 0xF5C3 is expected: the commit is       arrival or the RTL to take a snapshot at  a listed miss
                                 copied 6.5 ns before the configuration  each copy, then the bench's check; the    of the landing
                                 reset, but a snapshot taken before the  run fails at the grade's clock until      checks
                                 copy is still crossing and answers.     then. Fixed on main (section 12;
                                                                         run 031).
T2    Power-up reset and         The register side's control flops       The bench holds both power-up resets      every run at
      ``cfg_clk`` edges (low)    reset at ``cfg_clk`` edges only; a      until two ``cfg_clk`` edges have passed;  0.57 to 1.6 ns
                                 core reset of 16 fast ``clk`` cycles    the integration notes (section 4) state
                                 can end before any, and the core        the rule.
                                 samples an unknown commit request.
T3    A survivor no run can      Release 2.3's own mutant "the hand-     Argued, and listed: with every            none
      catch (low)                over's core-reset condition stuck at    synchronizer resolving at once the flip
                                 0": its flip is counted only where a    comes at least 35 ``clk`` cycles before
                                 ``cfg_clk`` period exceeds 17.5         the notice falls; only a synchronizer
                                 ``clk`` periods, outside the            that resolves late (silicon) shows it.
                                 interface's limit of 16.
====  =========================  ======================================  ========================================  ==============

The review also worked and found holding: the stall's one cycle at 1.000 ns
(345 ps from pin to port register, 965 ps to registers and SRAM enables;
the trial's +235.4 and +255.8 ps); each contingency stage held by a stall
and cleared by a core reset; one read and one held write per slot in steady
state; the latency 22 + n at most 26 and the phasor beat unmoved; the
reciprocal and gain within their shared-unit groups; hold independent of the
period; the hand-over at 9.09 ``clk`` periods per ``cfg_clk`` period (flips
32 ns apart, 3.5 ``cfg_clk`` periods); the outline of 147.312 x 147.150 um
(21,677.0 um2, 53.76 % placed) and the pin pitches of 0.336, 0.528 and 0.192
um; and the 1.000 ns configuration as the binding one for every figure but
the outline. It did not check the RTL, the bench, the model or any layout.

12. Review of the Fixes after a Cut Block and after a Configuration Reset
=========================================================================

Two faults of section 11 were fixed on main before any change for speed
(commit eb34b3b; run 031): G1 by the cut gap, a pair 0 beat less than 23
enabled cycles after a cut being refused (interface, section 5.2;
specification, sections 6.1 and 7), and T1 by the register side dropping the
first snapshot after a configuration reset, with the snapshot bound stated
in ``cfg_clk`` edges (interface, section 6.2). The change was reviewed from
the requirements, the specification, the interface and the plan of the speed
grade alone, by a reviewer who had written none of them and read no RTL,
bench, model or run record. The cases worked: every same-slot distance D
from L + 1 to 24 at G = 64 and G = 32 with held writes; stalls in the cut gap
and the restart; a core reset between a cut and the restart; refused bursts
after a cut at d = 1, 2, 16, 31 and 32 with a flip pending; the latency,
phasor beat, pending angles and configuration copy; an uncut stream at the
least gap; and the snapshot bounds at 5.68 and 16 ``clk`` periods a
``cfg_clk`` period, with synchronizers resolving at once and one edge late.
The findings, each with its failing case, its fix and the run or text that
covers it, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 18 30 30 16

   * - Case
     - Finding
     - Failing case
     - Outcome
     - Covered by
   * - R1
     - The grade's contingency points move the writes past the cut gap
       (high)
     - Points R1, R2, R3b, R4 and R5 of the plan move the P write to stage 29
       at most, R3b to R6b the H write to 26: with R1 alone a restart at a
       gap of 23 reads P in the cycle of its write and reads it stale.
     - Fixed in the plan (section 2.2) and the specification's section 15.4:
       the cut gap is the P write stage less one and rises with every point
       that moves the P write, with the interface, model and vectors. No
       point is taken now, so the gap stays 23.
     - cut_slot_reuse's accepted restart at D = 24 with the cut right after
       the slot's update, which a later P write fails
   * - R2
     - Section 5.6 of the interface gave L as the only bound (medium)
     - A pair 0 ten cycles after a cut is refused by section 5.2 but not
       named by section 5.6.
     - Fixed: section 5.6 lists all three refusals.
     - the bench's stream-rule check (both bounds)
   * - R3
     - The snapshot bound fails across a configuration reset (medium)
     - A copy, then a configuration reset: a read at the 9th edge after the
       copy returns 0; COMMIT[0] reads 0 after the reset whether or not the
       commit was copied.
     - Fixed in the interface, section 6.2: both bounds hold with no reset
       in between; after a configuration reset only its own bound applies.
     - cfg_reset, its reads placed by the bound (run 031)
   * - R4
     - The crossings behind the bound were not described (medium)
     - With the acknowledge resolving at once and the toggles late, the rule
       of 5 cycles after the acknowledge can allow a read at the 8th edge,
       which returns the old snapshot under one reading of section 6.1.
     - Fixed: section 6.2 gives the stages of the toggle, echo and
       acknowledge and derives both bounds; COMMIT[0]'s rule is 6 edges after
       the edge that sampled the COMMIT read.
     - the cfg_reset sweep of run 031
   * - R5
     - Burst bound after a pair 255 beat too low (low)
     - Gaps 1 and 3 after a pair 255 beat are two refusals 2 apart, where the
       text gave floor((L - 1) / d) = 1.
     - Fixed: 1 + floor((L - 2) / d) in section 6.3.
     - text only
   * - R6
     - Burst sizes elsewhere stale (low)
     - A cut and refusals at gaps 1 to 22 make 23 refused blocks at G = 64;
       the specification's section 12.2 still said that bursts of five need
       G = 32.
     - Fixed: section 12.2 of the specification; the run cut_handover holds
       a burst of 23 at d = 1 and one of 12 at d = 2 after a cut.
     - cut_handover (run 031)
   * - R7
     - Runs with cuts could change outcome; no cut-gap run at G = 32;
       cut_slot_reuse's range (low)
     - An enabled block 4 cycles after a cut is now refused, which would
       move the refusals of a run that starts one there.
     - Checked: the model's change alone, applied to every run, changed no
       vector but cut_slot_reuse's, which was then reworked (run 031); the
       run g32_cut_slot_reuse covers the cut gap at G = 32; section 12.2
       states the runs' gaps and distances.
     - g32_cut_slot_reuse in ``make g32``; the vector check of the landing
       checks
   * - R8
     - Old wording of the state-bank reason and of the worst case (low)
     - Interface section 9 gave "read once a block" as the reason; section
       5.2 said "another slot order"; "a gap of 4 to 22" held at G = 64 only.
     - Fixed in the interface, sections 5.2 and 9.
     - text only
   * - R9
     - ID cannot tell main's fixes from release 2.3 (low)
     - Main reads 0x43485403 as release 2.3 does, but refuses in the cut gap
       and drops the first snapshot.
     - Fixed in the texts: section 6.2 of the interface says so, and the
       plan (section 10) gives release 3.0 the revision 0x04; the plan's and
       the specification's "no change of the RTL" name the two fixes.
     - id_revision at release 3.0
   * - R10
     - Is a cut block in progress for the commit's rule c? (low)
     - A commit pending, a block cut at 1,000, a guard burst at 1,005: the
       two readings give the window different TAU values.
     - Fixed: interface, sections 7 and 9: a cut block is no longer in
       progress from the cycle after the cut, as the model and the design
       have it.
     - commit runs as before; no run holds this case
   * - R11
     - STATUS and ACTIVE after a core reset are not specified (low)
     - A snapshot from before the core reset can show after it; the reset
       reloads the snapshot registers while an arrival may be taken, so a
       taken snapshot can mix bits from before and after the reset.
     - Bound given, RTL unchanged: interface, sections 6.2 and 8.1: a read
       first sampled at the 9th ``cfg_clk`` edge after the core becomes ready,
       or later, returns a snapshot taken after the reset; an earlier read
       can return one from before it, or a mixed one.
     - text only: no run places its reads by this bound

The review also worked and found holding: every D from L + 1 to 23 refused
and D >= 24 for every accepted block at G = 64 and 32, with no held write
after a cut; stalls counted as enabled cycles in the gap; a core reset
clearing the stage valid bits, with the sweep overwriting any write in the
reset's edge; the flips of the hand-over for bursts after a cut (two for any
burst within 32 enabled cycles); the latency of 22 and the phasor beat of 2;
no block of an uncut stream refused at G = 64 or 32; and the snapshot bounds
at 5.68 and 16 ``clk`` periods a ``cfg_clk`` period at several phases. It did
not check the RTL, the bench, the model, the runs or the integration notes.
