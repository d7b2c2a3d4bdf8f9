==============================================================
Run 026: ECO 3, the Refusal Hand-over on Spares of Release 2.2
==============================================================

ECO 3 (release 2.3) specified, reviewed, patched, benched, mapped onto spare
cells of release 2.2's final database, routed in the metal layers alone and
signed off in the working tree with the locked limits (configuration
``cht_eco3``). Layout runs at 8 threads on the build of runs 024 and 025,
whose final DEF is release 2.2's (sha256 ``a5b14b74...``). Commits 04a1320
(locked limits) to 6147158.

The fix
=======

Specification, section 14, and the interface, sections 6.2 to 6.4: refused
decision blocks set a request, and the toggle that the register side counts
flips for it at most once in 32 enabled cycles (a 5-bit hold count), so that
two flips are always more than two ``cfg_clk`` periods apart; ID's low byte is
the register map's revision, 0x03. The rule was reviewed before the mapping
(design review, section 10: findings Q1 to Q12, each answered in the text, a
run, or listed as left).

The change against release 2.1's netlist (``scripts/eco_diff.py`` on the
patched RTL's synthesis, ``build/eco3/diff``): 6 registers added
(``u_ingress.refuse_hold[0..4]``, ``u_ingress.refuse_request``), 31 gates in
the input unit, 27 gates in the register file where synthesis folds the new
ID constant into the read multiplexer another way, and one register of the
RLS pipeline (``u_rls.ur_im[13]``) that synthesis merges in this run and not
in release 2.1's. The fix made by hand is 6 flops and 31 gates for the
hand-over and one gate for ID.

Clusters in reach, by query (``build/eco3/pnr/edit/reach.txt``, distance of
the nearest free spare of the cluster from the anchor):

==========  ===============================================================
Anchor      Clusters within 30 um
==========  ===============================================================
toggle      phase06 5.91, phase07 18.39, rls11 20.11, phase01 25.73, rls08
            26.38, phase08 27.62, sequencer01 27.68, rls10 28.65 um
rdata[1]    phase10 8.78, phase09 14.96, phase13 16.28, regs01 19.90, phase15
            23.17, sequencer01 26.00, phase08 26.03, layout06 26.68 um
==========  ===============================================================

The map (``build/eco3/pnr/edit/map.txt``) puts the 6 flops on phase06,
phase07 and rls11, the 32 gates in those and in sequencer01 (4), phase01,
phase08 and rls10 (2 each), rls08 and phase10 (1 each): 38 spares, of which
13 gates are another kind than their function's own (an AOI21 or OAI21 with
an input tied as NAND2 or NOR2, a NAND2 as an inverter). 694 spares stay free
(``free_spares.txt``).

Three attempts
==============

1. The request not a register: the late refusal condition (the gap guard's
   compare, at 563.7 ps after the clock at SS with 180 ps of slew) fed the
   "want" term of the hold count's decrement and the flip. Each spare the
   nearest of its kind to the anchor, the clock from the leaf with the
   nearest clock pin. Routed with 0 violations but the 18 split-net reports
   at the 9 branches' pins; setup -102.5 ps at SS at ``spare_rls11_sdff1/D``
   (hold count bit 3) through seven spare gates with up to 226 ps of slew
   (NAND2, OAI21, NOR2, NAND2, AOI21, XOR2, AOI21), and the flow's clock skew
   110.0 ps (limit 80): the nearest leaf of two spare flops,
   ``clknet_leaf_15_clk``, feeds clock gates only, a level above the
   registers, so they took the clock at 143.3 ps against 253.3 ps at the
   latest register.
2. The same map and leaves with the request made a register of its own (the
   refusal sets it and the flip takes it one enabled cycle later; interface,
   section 6.3, and the model, bench and generator carried over), each gate
   aimed at the mean place of its inputs, and the leaves limited to those that
   reach registers' clock pins: the wires step stopped on an M2 landing at
   a clock gate's pin, the branch's attach pin, which the scratch design's
   split reports as well; a clock net now branches from a register's clock
   pin only.
3. As 2 with that rule: 0 violations but the 16 split-net reports at the 8
   branches' pins, in 13 s; setup through the fix +232.3 ps at SS, hold
   +64.0 ps at FF; flow's skew 63.1 ps and insertion 253.3 ps, as release
   2.2. This is the layout signed off.

No wider change was tried or needed: no cell moved, no base layer changed.

Nets and layers
===============

63 nets changed (``changed_nets.txt``): 38 new nets of the fix, 8 nets of
release 2.2 tapped (the core reset, a leaf of the stall register's tree, the
refusal condition, the toggle's output, clock leaf 46 and three nets of the
read path), each keeping every wire piece it had and taking a branch, 15 tie
nets whose pins changed, wired anew on M2 and M3, and 2 nets that lost their
only load (the old next value of the toggle and of read-data bit 1), which
keep no wire. ``scripts/eco3_nets.py``: every other net of release 2.2
unchanged (68,060), the fix's wires on M1 to M4 only. The sign-off's frozen
check: layers V4 and M5 to M9 with 0 changes; ports, pins, pin order,
outline, placement and base layers kept; clock tree kept with the six used
spare flops as new sinks.

Worst paths through the fix
===========================

``make eco3-paths`` (the route step, the flow's extraction; full paths in
``build/eco3/checks/paths/fix_paths_route.rpt``):

========  =======  ======================================================
Clock     Check    Worst slack through the fix's cells
========  =======  ======================================================
clk       setup    +232.3 ps at SS
clk       hold     +64.0 ps at FF (a hold flop's own toggle loop)
cfg_clk   setup    +4,508.2 ps at SS (``reg_addr[7]`` through the ID gate
                   to ``u_regs.reg_rdata[1]``, the port's 4 ns budget)
cfg_clk   hold     +43.7 ps at FF
========  =======  ======================================================

Sign-off
========

``signoff run signoff/cht_eco3.toml --record``: SIGNOFF PASS, 30 checks
passed (antenna, rebuilt and levels not applicable; record written, not
compared, the first run of the configuration). Before it, ``--only
frozen,goals,equiv,rtl,structure,crossings`` on the same layout passed those
six (goals failed only on figures that ``--only`` does not measure).
Goals: cells_added, cells_removed, cells_moved and cells_resized 0,
nets_rerouted 63 (at most 63). equiv: the final netlist equals the patched
RTL's synthesis; rtl: against the patched RTL, 1,276 of 28,239 compare points
resting on random cycles; gatesim 24 of 24 (the twelve runs on the
synthesized and the final netlist); coverage 99.0 % of lines and 97.9 % of
branches by the twelve runs alone; mutants 2 of 2; faults 7 of 7.

Against run 025
===============

Release 2.2's sign-off (run 025, ``cht_eco2``) against release 2.3's (this
run), the same checks but the design and the layout:

============================  ======================  ======================
Figure                        Run 025 (release 2.2)   Run 026 (release 2.3)
============================  ======================  ======================
Placed cells                  62,208                  62,208
Setup slack at SS / TT / FF   +27.456 / +328.938 /    +27.456 / +328.938 /
                              +366.837 ps             +366.456 ps
Shift setup at SS             +897.788 ps             +888.177 ps
Hold slack at FF / TT / SS    +12.507 / +22.543 /     +11.636 / +21.005 /
                              +34.335 ps              +32.185 ps
Skew, insertion (sign-off)    57.354, 188.533 ps      57.354, 188.562 ps
Skew, insertion (flow)        63.1, 253.3 ps          63.1, 253.3 ps
IR drop                       0.342 %                 0.342 %
Power, TT workload            48.369 mW               48.380 mW
Wire length                   323,849 um              324,948 um (M2 +96,
                                                      M3 +588, M4 +414 um;
                                                      M5 to M7 the same)
Vias                          637,051                 637,950
DRC                           0 violations, 138,597   0 violations, 138,171
                              stock markers           stock markers
Routed utilization            58.39 %                 58.39 %
============================  ======================  ======================

Hold at FF lost 0.87 ps and at SS 2.15 ps: the six flops' clock pins and
branch on leaf 46 delay that leaf's clock a little, against paths that it
captures from other leaves. The shift mode's setup lost 9.6 ps, still
+888.2 ps at 100 MHz. The stock markers are the deck's rules that every block
breaks, on the drawn windows.

Own checks and views
====================

``make eco3-checks`` passed: the spare check with the used spares apart (61
clusters, 854 spare and tie cells; the 38 used each driving a load, with
their tied inputs on their own clusters' ties; 1,674 inputs of the 694 left
tied and their 694 outputs open; reach of those left 25.92 um (inverter) to
32.67 um (NAND2), within 33 um), the changed-net check (63 nets as listed,
68,060 unchanged, the fix's wires on M1 to M4), the frozen exceptions against
the used flops, the floorplan check with release 2.0's placement (53.80 %;
scan coverage 9,171 of 9,171 with 116 tied spare flops apart and the fix's 6
listed apart), SLVT 10.1 % of the logic and 9.9 % with the spares, stall
slack +205.5 ps to registers (357 reached, 351 in release 2.2: the fix's six
flops, whose next values all take the enable), +271.2 ps to clock gates and
+427.6 ps to SRAM enables, clock skew 63.1 ps and insertion 253.3 ps, scan
shift through all 16 chains (2,589 bits), the four-state run and the 19
extra runs, the five new ones among them. ``make eco3-base-runs``: each of
the five new runs fails on release 2.2's design (four on a REFUSED read, one
on ID).

``make eco3-views`` passed: the LEF equals release 2.0's pin table (627
pins, 780 shapes) and release 1.1's order; the Liberty area is the footprint
(20,873.6 um2); the models carry the layout's leakage (1,371,271,479.7 pW at
SS, 826,540,683.0 pW at FF); each constraints file passes read alone. Against
release 2.2's models, the arcs move by up to 28.1 ps on ``reg_addr[2]``,
13.3 ps on ``reg_addr[3]`` and 12.9 ps on ``reg_req`` (the ID term's new path
from the address to read-data bit 1), 10.1 ps on ``cfg_clk``, 9.5 ps on
``guard_valid`` and 6.0 ps on ``rst_n`` (the fix's loads on the reset and on
clock leaf 46), and by at most 1.0 ps on every other pin.

Seen to fail on a bad input (each a ``[[fault]]`` of
``signoff/cht_eco3.toml``, 7 of 7 caught in the sign-off): the spare check
with a used spare's output cut off its load; the changed-net check with a net
of release 2.2 renamed; the frozen-exception check with a used flop left out
of the list; the floorplan and scan checks with a flop of the design listed
apart; the new run refused_burst on the hand-over without its request (each
refusal flipping at once, as release 2.2 does); and the check that the new
runs fail on release 2.2's design, given release 2.3's RTL as the base.

Mutants of the changed logic and gate-level runs
================================================

``make eco3-mutants`` (``scripts/eco3_mutants.py``): 122 mutants of the logic
that ECO 3 changes, each one bit of an operator, condition, constant or
register inverted or stuck, or a lost reset: 90 in the hand-over (36
operator, 12 condition, 18 constant, 21 register, 3 lost reset) and 32 on the
ID constant, one per bit. Each runs through 13 runs: refusal (the one of the
twelve), the five new runs and ECO 1's gap_short, gap_one, gap_control,
refused_core_reset, refused_cfg_reset, refused_clear and refused_saturation;
all 13 pass with no mutant. Caught: 107 of 122 (87.7 %, bar 85 %), 75 of 90
in control logic (83.3 %, bar 70 %), all 32 of the ID constant; no run hung;
8 min 12 s at three mutants side by side. refused_burst_stalls alone catches
all 107; refusal, of the twelve, catches 47 of the 90 control mutants and none
of the ID's, and 60 are caught by the five new runs alone. The 15 survivors
count against the bars; each carries an argument, derived by hand and not
proved by a tool, that it changes no port: the hold count's reset value
(bits 0 to 4 inverted) and its reset lost (the count runs down to 0 with the
request clear before the first refusal can come, 128 enabled cycles after a
core reset); the hold count's bits 1 to 4 read inverted (the count still takes
31 steps from 31 to reading 0, so every flip comes in the same cycle); the
toggle's reset value inverted and its reset lost (only the toggle's level
changes, under the reset notice); the request's reset value inverted and its
reset lost (one flip 63 enabled cycles before the notice falls, never
counted while three ``cfg_clk`` periods are at most 63 ``clk`` periods); and
the core reset's condition stuck at 0 (as the last, with a margin of 34
``clk`` periods, so at the specified clocks only: with a ``cfg_clk`` period
above about 11.3 ``clk`` periods the flip could be counted, which no bench run
at the specified clocks can show). For the first two groups a scratch
enumeration of every reachable state of the hand-over found the toggle equal;
that enumeration is not kept in the project. Seen to fail: the runner on a
copy whose REFUSED counted by two (the runs fail with no mutant), and on two
survivors alone (0.0 % against both bars).

``make eco3-gatesim`` (``scripts/eco3_gatesim.py``): the twelve runs and the
five new ones on the final netlist (62,214 cells, with the kit's cell models,
no timing checks, every cell flip-flop started from a value drawn by the run's
seed, ``scan_en`` and ``scan_in`` held at 0): 17 of 17 pass, in 35 min 26 s at
three runs side by side (phase_error alone 2,044 s); from every flip-flop at
1: 16 of 16 pass (phase_error not run). The synthesized netlist: 17 of 17
from a drawn start, from all 0 and from all 1. From an unknown start the runs
stop on ``scan_out``, whose chains end on datapath flip-flops with no reset
(the RTL ties it to 0). Seen to fail: the synthesized netlist with the
toggle's AND2 swapped for an OR2 (5 of 17 fail), the final netlist with the
toggle's spare XOR2 swapped for an XNOR2 (4 of 6 fail; refused_burst_cfg_reset
and id_revision pass, the toggle then switching every ``clk`` cycle, which the
register side at 8:1 samples as steady). ``make eco3-checks`` runs the mutants
and the five new runs on the final netlist; the twelve on the final netlist
are the sign-off's gate-level check. Those three steps joined ``make
eco3-checks`` after its run above; the whole target then passed again as one
at commit 6147158, from 04:39 to 04:48 UTC (the mutants 107 of 122 in 416 s,
the five new runs on the final netlist 5 of 5, every other item as above).

Equivalence
===========

``make equivalence-eco3`` did not decide, in three tries on the final
netlist against the patched RTL: (1) the job of releases 2.1 and 2.2 (free
registers from power-up): INCONCLUSIVE after 240 s, no relation found for
the six spare flops, which carry names of their own, the hold count's as the
complement of the RTL's bits; (2) registers of either polarity: refused by
the checker, which pairs such registers only with plain clocks and resets;
(3) both designs from the resets held four cycles: not decided after 2,400 s,
stopped. The sign-off's equiv check (the final netlist against the patched
RTL's synthesis) and rtl check (against the patched RTL) both passed.

Pictures
========

``doc/cht_fix.png`` (``make picture``, from
``build/eco3/pnr/final/cht_fix_zoom.png``) shows the region of the fix,
x 15 to 85 um and y 60 to 135 um, with every layer off: the cells in grey,
the 38 used spares marked and the fix's 38 new nets drawn. ``doc/cht_layout.png``
is now release 2.3's layout.

Release bars in the working tree
================================

``signoff run signoff/cht_eco3.toml --release --out ...`` on the same build,
at commit 6147158, from 04:09 to 04:35 UTC: SIGNOFF PASS, 31 passed (record
23 of 23 against the figures recorded above; antenna, rebuilt and levels not
applicable); the release bars on the twelve runs alone: coverage and mutants
as above (28 of 30 and 19 of 20; survivors 12, 30 and 90). This is not the
release run, which must start from a clean checkout.

Clean runs started and stopped
==============================

Two runs of ``make signoff`` in a fresh clone beside the locked files, with
an empty build, were started for the release and stopped by hand before
the release run (run 027):

1. Commit b1c8d82, from 02:33 UTC: stopped at 03:27 during release 2.0's
   sign-off, once it was seen that ``make signoff`` built neither the patched
   RTL's synthesis (``cht_eco3``'s equivalence reference) nor release 2.2's
   copy under the new bench (a fault of ``cht_eco3`` plants into it), which
   the working tree had from earlier steps; commit 6147158 builds both before
   the sign-off.
2. Commit 6147158, from 03:28 UTC: the views of the four releases took until
   about 03:56; stopped at 04:09 during release 2.0's sign-off, since the
   four sign-offs and their checks (about three hours in all) and the release
   bars would not end within the session. Every layout it built came out byte
   for byte as in the working tree: release 2.0's netlist ``6c924881...`` and
   final DEF ``5baf0ba8...``, ECO 1's netlist ``541d9f82...`` and release
   2.1's DEF ``ddc5a201...``, ECO 2's plan ``af830c31...`` and release 2.2's
   DEF ``a5b14b74...``, ECO 3's map ``dc7ae2f0...`` and release 2.3's DEF
   ``e12a98ef...``.

What failed or went unchecked
=============================

- The first attempt's timing and skew (above).
- The project's own equivalence job (``make equivalence-eco3``) did not
  decide: with the job's settings of releases 2.1 and 2.2 (free registers
  from power-up) the checker found no relation for the fix's spare flops,
  which carry names of their own and, for the hold count, the complement of
  the RTL's bits, and ended INCONCLUSIVE after 240 s; paired registers with
  either polarity are refused by the checker unless its controls are plain;
  a run from reset (both resets held four cycles) had not decided after
  2,400 s (Equivalence, above). The sign-off's equiv check proved the final
  netlist equal to the patched RTL's synthesis.
- The sign-off's rtl check rests 1,276 compare points on random cycles, as in
  every release.
- Bursts of five refused blocks 1 cycle apart, and of three or more 2 apart,
  need G = 32 and are in no bench run (the model's table check only).
