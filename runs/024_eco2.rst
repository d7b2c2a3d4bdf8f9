============================================
Run 024: ECO 2, Spare Cells on Release 2.1
============================================

ECO 2 (release 2.2) specified, planned, placed and routed on release 2.1's
final database, then signed off in the working tree with the locked limits
(configuration ``cht_eco2``). Layout runs at 8 threads on the build of run
022, whose final DEF is release 2.1's (sha256 ``ddc5a201...``, as in run 023).
Commits 9a0294b (locked limits) to 7b87c69.

Specification and distribution
==============================

The spare cells are specified in the specification, section 13, and the
integration notes, section 10. The bound of 30 um between any register or
gate and a spare of each kind rests on the setup slack of release 2.1's
register inputs at SS, from ``scripts/endpoint_slack.tcl`` on release 2.1's
final layout with the flow's extraction:

===================  ==================  ==========
Setup slack at SS    Register inputs     Share
===================  ==================  ==========
0 ps or more         9,130               100.0 %
50 ps or more        8,920               97.7 %
100 ps or more       8,359               91.6 %
150 ps or more       7,887               86.4 %
200 ps or more       7,476               81.9 %
400 ps or more       5,705               62.5 %
===================  ==================  ==========

(45 register data inputs, the scan-only and constant ones, have no setup
slack and are left out.)

The plan (``scripts/spare_plan.py``, ``build/eco2/plan/spare_plan.txt``) gives
each unit one cluster for every 1,200 of its cells and at least one for a unit
of 100 cells or more (54 clusters), then 7 for the bound: 61 clusters, each of
12 spare cells and 2 tie cells, 854 cells. Within 30 um of a logic cell lie at
least 1, in the median 6 and for nine in ten cells at least 4 clusters' aims.

Three plans came before it:

1. Bound 25 um, aims at logic cells clear of the SRAMs and blockages, 67
   clusters (13 for the bound). Placement needed free sites that the aims did
   not know about: the first cluster near the CORDIC found none within 10
   rows and 8 um, and a cluster aimed into the south-west pin channel found
   none at all. The place step now searches wider windows, and the plan aims
   only at points with room (next item).
2. Bound 25 um, aims at points with room for a cluster on the free sites of
   the step ``sites`` (the ``Room`` of the plan), placement allowance 3 um:
   67 clusters; the placed spares missed the bound by up to 0.8 um for the NOR
   and the OAI (``hold8047``, a hold buffer in an SRAM pin channel, 25.79 um).
   Allowance 4 um: 69 clusters, missed by up to 2.4 um (``u_rls._20718_``,
   placed by release 2.0's repair in the pin channel west of
   ``u_bin_buffer.u_bank1``: NAND 25.60, OAI 25.97, XNOR 27.43 um). Allowance
   5 um: no point with room lies within 20 um of ``u_rls._20714_``.
3. The cause: cells in the SRAM pin channels lie up to 20.5 um from the
   nearest free site above the halos (``u_rls._20718_`` at 24.57, 3.24 um), so
   a 25 um bound leaves a cluster 4.5 um of spread there, less than its 14
   cells need among the SRAM pin wires. The bound was set to 30 um, which
   the wire-delay derivation of the specification, section 13.3, still
   allows for paths with 100 ps of slack, and the plan keeps 5 um for the
   spread: 61 clusters, farthest placed spare of any kind 28.32 um away.

The plan's groups, from its report:

=============  ======  ========  ==============
Group          Cells   Clusters  Cells a cluster
=============  ======  ========  ==============
u_rls          26,201  22        1,191
u_phase        24,019  20        1,201
layout         7,977   7         1,140
u_state        1,041   1         1,041
u_ingress      688     1         688
u_regs         623     1         623
u_bin_buffer   442     1         442
u_sequencer    355     1         355
u_cfg_reset    4       0         .
u_core_reset   4       0         .
reach          .       7         .
=============  ======  ========  ==============

The seven added for the bound aim along the top of the SRAM row (five, at x
6.5 to 84.5 um, y 23.1 to 28.5 um), at the east end of the SRAM row (138.5,
12.8 um) and at the middle of the east edge (142.5, 78.2 um).

Route of the tie nets: three attempts
=====================================

1. The placed database routed as it stands: global route, then the router
   with the release's wires loaded (``set_net_routing -layers M2-M3`` on the
   tie nets). The route closed, 419 violations to 0 in five iterations, but
   ``scripts/eco_wires.py`` found 298 nets of release 2.1 changed: the router
   moves loaded wires to make way, as the sign-off command's notes on ECOs
   say. For instance ``_0013_``'s M4 segment from x 16.236 um now ended at
   18.873 um instead of 18.585 um, with its M3 and M2 jogs moved with it, and
   ``bin_valid_port_net`` took a new detour on M4. Cause: the router's
   loaded wires are not fixed. Change: the tie nets are routed in a scratch
   design read from the DEF, in which every routed net of the release is made
   special and its wires become special wires of the same shapes
   (1,269,341 shapes of 67,778 nets), which the router routes around and
   never changes.
2. Wires held so, the spares still on any free site: five pins had no access
   point under the held wires (DRT-0073: ``spare_reach10_oai1/A2``,
   ``spare_regs01_aoi1/A2``, ``spare_rls09_oai1/A1``, ``spare_rls11_oai1/A2``,
   ``spare_rls14_sdff2/CLK``); each was moved to the next free site by the
   step's access loop, after which the route ran for 440 s between 7 and 25
   violations and ended with 312, all on M2 but one: 218 shorts (137 between
   a held wire and a tie wire, 81 between a held wire and a spare's own M2
   shapes), 70 end-of-line, 15 corner-spacing and 9 metal-spacing
   violations, one of those on M3. Cause: release 2.1's M1 and M2 wires cross the rows over the
   spares' pins and the scan flop's inner M2 shapes, and with them held there
   is no room. Change: a free site is one whose row no M1 or M2 wire of the
   release crosses between the rails (939,748 pieces of wire), which leaves
   257,904 of the 522,082 free sites.
3. On those sites: 0 violations after the fifth iteration, in 6 to 11 s, no
   spare moved for pin access, 122 tie nets routed, no net of release 2.1
   changed. This is the route of release 2.2, and no wider route was used.

Each attempt's placement legalized the spares alone with every cell of the
release fixed; legalization moved no spare and no cell of the release moved.

The tie wiring (``scripts/eco_wires.py`` on the final DEF): 592.2 um on M2,
467.7 um on M3, 1,059.8 um in all, with 1,540 vias V1 and 2,127 vias V2, and
the pin accesses on M1; nothing on M4 or above. The route step's DEF and the
final DEF against release 2.1's: 0 of 67,963 nets changed or gone, 122 new,
all tie nets; special nets unchanged.

The route step first took the tie wires by reading, as its whole database,
the place step's DEF with the scratch design's spares and tie nets spliced
in, since the layout tool reads no wires from a DEF into a loaded design
(``read_def -incremental`` read none in a trial). That database lacked what a
DEF does not carry: the stall check, which estimates wires from the
placement, read +198.0, +265.7 and +427.4 ps (release 2.1: +205.5, +271.2,
+427.6) on the same paths with the same cells, its clock-tree nets estimated
slower (``clkbuf_0_clk`` 62.5 against 40.6 ps), and release 2.1's own final
layout read from its DEF into a fresh database gave the same three figures.
The route step now has the scratch design write each tie net's wire in the
layout tool's wire code (paths, points, vias, patches) and encodes it again
in the place step's database, which keeps all of release 2.1's database. The
final DEF is byte for byte the same as with the splice (sha256
``a5b14b74...``), and the stall check reads release 2.1's figures. The
sign-off of this run was made on the splice's layout, whose DEF and GDS
content are this one's.

Sign-off
========

``signoff run signoff/cht_eco2.toml --record``: SIGNOFF FAIL, 29 checks
passed, frozen failed on two items: clock_tree and logic each counted 122
changes, every spare flop as an added register and an added sink
(``spare_bin_buffer01_sdff1 (added)`` and 121 more). The spare gates passed
both items. The spare flops became the frozen exception
(``except = ["spare_*_sdff*"]``), and ``--only frozen,faults`` then passed
frozen with all 20 items (ports, pins, pin_order, outline, placement,
clock_tree and logic with the 122 allowed, and layers V3, M4, V4 to M9 with 0
changes each) and the faults of that time; ``--only faults`` after the
leakage fault was added: 3 of 3. The whole sign-off with the exception in
place is run 025's.

Goals: cells_added 854 (exactly 854), cells_removed 0, cells_moved 0,
cells_resized 0, nets_rerouted 122 (at most 122). Other checks as in run 022:
equiv and rtl against release 2.1's patched RTL and netlist, gatesim 24 of
24, routing 0 violations and 0 shorts on 68,085 nets, DRC 0 violations on 45
of 225 windows, LVS by trace, constrained (the unclocked spare flops
accepted), coverage 99.4 % / 98.4 % and mutants 93.3 % / 95.0 % with the
extra runs.

Against run 022
===============

Release 2.1's sign-off (run 022) against release 2.2's (this run), the same
checks on the same inputs but the layout:

============================  ======================  ======================
Figure                        Run 022 (release 2.1)   Run 024 (release 2.2)
============================  ======================  ======================
Registers, gates, buffers     61,354                  61,354
Spare cells, tie cells        0, 0                    732, 122
Fillers, taps                 284,540, 3,575          280,628, 3,575
Setup slack at SS / TT / FF   +27.458 / +328.939 /    +27.456 / +328.938 /
                              +366.791 ps             +366.837 ps
Shift setup at SS             +897.936 ps             +897.788 ps
Hold slack at FF / TT / SS    +12.507 / +22.543 /     unchanged
                              +34.335 ps
Skew, insertion (sign-off)    57.354, 188.529 ps      57.354, 188.533 ps
Skew, insertion (flow)        63.1, 253.3 ps          63.1, 253.3 ps
Stall slack: registers,       +205.5, +271.2,         +205.5, +271.2,
clock gates, SRAM enables     +427.6 ps               +427.6 ps
IR drop VDD / VSS             0.342 / 0.336 %         0.342 / 0.336 %
Power, TT workload            48.3682 mW              48.3691 mW
Leakage, TT (sign-off)        871.82 uW               871.93 uW
Leakage, SS (own)             1,369.82 uW             1,371.28 uW
Wire length                   322,790 um              323,849 um
Vias                          633,384                 637,051
DRC stock markers             138,351                 138,597
Routed utilization            57.80 %                 58.39 %
============================  ======================  ======================

Setup and hold moved by at most 0.15 ps, the extraction's coupling to the
new tie wires; the stall check, on the database of the final route step,
reads release 2.1's figures. The 246 more stock markers of the DRC deck lie
in the rules that it reports on every block.

Own checks
==========

``make eco2-checks`` passed: the spare check (61 clusters, 854 spare and tie
cells, 1,769 inputs tied, 732 outputs open, none in a halo, channel or
blockage; farthest logic cell from a spare of each kind 25.92 um (inverter)
to 28.32 um (NOR)), the wire check, the floorplan check with release 2.0's
placement (53.80 %; scan coverage 9,171 of 9,171 with the 122 tied spare
flops apart), SLVT 10.1 % of the logic and 9.9 % with the spares, stall
slack as above, clock skew 63.1 ps and insertion 253.3 ps, scan shift through
all 16 chains (2,589 bits), the four-state run and the 14 extra runs.

``make eco2-views`` passed: the LEF equals release 2.0's pin table (627 pins,
780 shapes) and release 1.1's order; the Liberty area is the footprint
(20,873.6 um2); the models carry the leakage of ``scripts/leakage.tcl``
(1,371,279,635.6 pW at SS, 826,541,108.3 pW at FF); each constraints file
passes read alone, with the 122 clock pins of the spare flops counted as
unclocked by design. The timing models' figures moved by at most 0.08 ps
against release 2.1's.

Seen to fail on a bad input: the spare check on a DEF with
``spare_rls01_nand1/A`` taken off its tie net (``ties: ... is on no net``);
the wire check on a DEF with the net ``_0013_`` renamed (1 changed, 1 new not
allowed); the leakage check with the slow model's leakage set to the logic's
alone. The three are ``[[fault]]`` entries of ``signoff/cht_eco2.toml``. The floorplan and
scan checks count a spare flop apart only with its scan enable on its
cluster's tie-low net.

Equivalence
===========

``make equivalence-eco1`` (release 2.1's final layout) and ``make
equivalence-eco2`` (release 2.2's), each against the patched RTL: EQUIVALENT,
975 compare points (252 outputs, 444 SRAM input pins, 279 others), 0
differences, in 37 s and 48 s of make (excerpts: Tools, the equivalence
logs of releases 2.1 and 2.2). The dropped instances are each layout's
fillers and taps; release 2.2's netlist has the 122 spare flops more, which
drive nothing.

Pictures
========

``doc/cht_spares.png`` (``make picture``, from
``build/eco2/pnr/final/cht_spares.png``) marks the 854 spare and tie cells on
the layout; ``doc/cht_layout.png`` is now release 2.2's layout.
