======================================
cht Channel Tracker Release History
======================================

1. Releases
===========

The channel tracker ``cht`` is released as a flat hard macro in ASAP7 at
880 MHz. Each release is built by ``make signoff`` in a clean checkout of its
commit, and an annotated tag names the same commit. The releases and the runs
that built them are listed in the following table.

=======  =======  ====  ============  ===========================================
Release  Commit   Tag   Release runs  Base
=======  =======  ====  ============  ===========================================
1.0      c6e4742  v1.0  014           first release
1.1      0d50cac  v1.1  018           release 1.0's function, area recovered
2.0      db9f0ab  v2.0  021           release 1.1 in a smaller outline
2.1      d7f54eb  v2.1  023           ECO 1 on release 2.0's routed database
2.2      7f1a123  v2.2  025           ECO 2 on release 2.1's routed database
2.3      4e7b7f2  v2.3  027, 028      ECO 3 on release 2.2's routed database
=======  =======  ====  ============  ===========================================

Run 021 also rebuilt release 1.1's netlist and placement from a fresh clone
of its commit: the same netlist and the placed utilization of run 018. Run 028
repeated release 2.3's build on the machine that replaced run 027's, with
every layout byte for byte as in run 027.

From release 2.1 on, a release is an ECO on the routed database of the one
before. The ECO's patches (``eco/``), make files (``eco1.mk``,
``eco1_signoff.mk``, ``eco2.mk``, ``eco3.mk``, ``eco3_verify.mk``), flow
scripts (``flow/eco1.tcl`` to ``flow/eco3.tcl``), scripts and sign-off
configurations (``signoff/cht_eco1.toml`` to ``signoff/cht_eco3.toml``) stand
at the commits of the releases that use them and are run from a checkout of
one; commit 23fdb4a removed them from main (section 8). At release 2.3's
commit, ``make signoff`` rebuilds releases 2.0 to 2.3 and signs off each.

2. Release 1.0
==============

Release 1.0 (commit c6e4742, run 014) is the first release, after the closure
of the phasor selection, the guard-window ownership and the rotation carry.
Its die is 153.36 x 153.09 um, with 73,813 placed cells at 56.5 % placed
utilization. Release 2.0's floorplan check, which holds the placed
utilization between 53.5 % and 54.0 %, fails on its placement.

3. Release 1.1
==============

Release 1.1 (commit 0d50cac, run 018) recovers area: the update pipeline's
multipliers are shared over the slot and its values carried every four
stages, and the scan chains are grouped by clock gate. The die and pins are
release 1.0's (abstract compared). It has 57,359 placed cells at 47.7 %
placed utilization and 2,853 hold buffers instead of 7,032, and its outputs
are bit for bit those of release 1.0. G = 128 is no longer built. Release
2.0's floorplan check fails on its placement (47.7 %).

4. Release 2.0
==============

4.1 Change
----------

Release 2.0 (commit db9f0ab, run 021) is a derivative outline at 54 %
utilization: die 144.504 x 144.450 um (20,874 um2), 53.80 % placed and 55.8 %
routed, with the same RTL and netlist as release 1.1. Every pin is kept in
name, direction, layer, edge and order (abstract compared with release 1.1's),
at new positions (west pitch 0.336 um). It has 57,738 placed cells (taps and
fill left out) and 3,154 hold buffers, and the port buffers are held through
repair. The placed utilization target of 54 % is met in this outline
(53.80 %), which releases 2.1 to 2.3 keep.

4.2 Figures that later Releases Changed
---------------------------------------

The following table gives release 2.0's figures where releases 2.1 to 2.3
differ (runs 020 and 021; the phase figures are the model's with release
2.0's steps measured, run 022).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Release 2.0
   * - Setup slack at SS, TT, FF; shift at SS
     - +25.7, +326.8, +368.4 ps; +899.7 ps
   * - Hold slack at FF, TT, SS
     - +12.1, +22.6, +34.6 ps
   * - Stall slack to registers, clock gates, SRAM enables
     - +266.4, +327.9, +488.5 ps
   * - Clock skew
     - 18.0 ps
   * - SLVT share
     - 8.3 %
   * - Placed standard cells
     - 57,738
   * - DRC stock markers not judged
     - 136,855
   * - Phase error of H with a phase step every block (model)
     - 1.09 degrees up to lambda 0.98, 2.09 at 0.99, 4.19 at 0.995, 10.43 at
       0.998, 14.46 at 0.999
   * - Magnitude bias of H with a phase step every block (model)
     - 5.14 points at lambda 0.999
   * - ID
     - 0x43485401

The project's own equivalence job proves release 2.0's final netlist equal to
the RTL (``make equivalence-final`` at release 2.0's commit, EQUIVALENT, 972
compare points, run 020).

4.3 Open Items
--------------

- The denser outline needs 301 more hold buffers than release 1.1 (3,154):
  the SRAM inputs failing hold before repair rose from 201 to 276, with the
  bin banks and ``h_row0`` clocked 2.8 to 4.1 ps later than in release 1.1,
  and the hops between registers are shorter (runs 019 and 020). Setup slack
  at SS fell from +37.1 to +25.7 ps, 3.1 ps of it with the outline and the
  rest with the course of the tree stage's repair once the port buffers were
  held; the stall's slack to registers fell from +308.8 to +266.4 ps on a path
  that repair leaves alone at that slack (run 020's record traces both). Both
  keep margin; nothing was done to win them back.
- Release 2.0's table of the phase error had left the vectoring CORDIC's
  error out; with its steps measured, release 2.0 lags by up to 14.46 degrees
  and misses the magnitude target at lambda 0.998 and 0.999 (run 022).
- A decision block closer than L corrupts two updates' state, and the RTL
  elaborates at G = 128; both are fixed from release 2.1 on.

5. Release 2.1
==============

5.1 Change
----------

Release 2.1 (commit d7f54eb, run 023) is ECO 1 on release 2.0's routed
database: the vectoring CORDIC's step to 24 bits with six fine iterations, the
applied angle with four guard bits, a decision block closer than L to the last
enabled one refused and counted in REFUSED (0x07), and elaboration stopped at
G other than 32 or 64. 3,159 cells go out and 6,775 come in; no release cell
moves. The abstract, outline and the placement of every cell outside the
changed logic are release 2.0's (pin table compared), and the Liberty area is
the footprint. The decision-block gap guard and the G check are specified,
modelled, reviewed and tested. Its changes to the RTL, model, bench and
generator are the patches of ``eco/`` at release 2.1's commit.

5.2 Build at the Commit
-----------------------

At release 2.1's commit d7f54eb, ``make signoff`` signs off release 2.0
(``signoff/cht.toml``) and then ECO 1 (``signoff/cht_eco1.toml``,
``make eco1-checks``), and ``make views`` builds release 2.1's views after
release 2.0's (``make eco1-views``). The ECO's own targets at that commit are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target at d7f54eb
     - Result
   * - ``make eco1-src``, ``eco1-synth``, ``eco1-diff``
     - the patches of ``eco/`` applied to a copy of the sources
       (``build/eco1/src``), its synthesis with release 2.0's script, the
       changed logic against release 2.0's netlist (``scripts/eco_diff.py``)
   * - ``make eco1-layout``, ``eco1-finish``
     - the ECO on release 2.0's final database (``flow/eco1.tcl``, steps edit
       and route) and the frozen finish (``build/eco1/pnr/final``)
   * - ``make eco1-cases``, ``eco1-sim TEST=name``, ``eco1-g32``
     - the patched cases, one patched bench run, the run at G = 32
   * - ``make eco1-views``
     - release 2.1's views (``build/eco1/views``), the Liberty area set to the
       footprint, then their checks
   * - ``make eco1-checks``
     - frozen exceptions against the removed cells (``eco1-frozen-check``),
       floorplan with the kept placement, SLVT, stall slack, skew, scan shift,
       four-state run, the 14 extra runs and the run at G = 32
   * - ``make equivalence-eco1``
     - the own equivalence job on release 2.1's final netlist against the
       patched RTL

The own equivalence job proves release 2.1's final netlist equal to the
patched RTL (``make equivalence-eco1`` at release 2.2's commit, EQUIVALENT,
975 compare points, run 024).

5.3 Open Items
--------------

- The phase error of H with a phase step in every block is at most 1.0 degree
  up to lambda 0.98 but reaches 1.03 degrees at 0.99 and 5.44 at 0.999
  against the target of 1.0 at every supported lambda (model: at most 0.77
  degree up to lambda 0.98, 1.03 at 0.99, 1.69 at 0.995, 3.35 at 0.998, 5.44
  at 0.999; ``python3 model/bias.py`` on the patched model, specification,
  section 4.9). Three attempts, each shown in the model (run 022): the
  measured step to 24 bits with six fine iterations (8.70 degrees at 0.999),
  with the applied angle's guard bits (5.44, made), and a 9-bit rotation carry
  (model only; not made, as the state banks hold no 40 more bits a slot). The
  rest comes from the update path: with exact steps and applied angles the
  model still gives 5.1 degrees at a step of 0.05 degree and 1.9 at 1 degree
  (lambda 0.999, magnitude 0.25). The bench's figure (0.088 degree) is at
  lambda 0.98, the highest that a bench run settles. The magnitude bias is at
  most 1.86 points (lambda 0.999), the static column unchanged. The miss is
  the project's own row of ``signoff/pending``.
- The ECO routes every signal net again on the kept placement (34,814 nets
  came out changed): the router's incremental mode on the changed nets alone
  left tens of thousands of violations (run 022). The ECO also reuses no old
  gate, as release 2.0's repair had restructured them, so its cones are copied
  whole from the new netlist (6,775 cells in for 554 changed inputs and 121
  new registers).
- The clock skew is 57.4 ps (release 2.0: 18.0 ps), with the fine stage's 78
  registers behind a new clock gate and three clock buffers that the ECO adds
  without a tree builder; the stall's slack to registers fell to +205.5 ps.
  Both keep margin.
- Releases 2.1 and 2.2 have 61,354 placed standard cells of logic against the
  plan's estimate of about 48,000 placed instances; the specification's
  planned size (section 10.1) is release 2.0's figure (57,738), with the
  reasons for the difference. Nothing was cut or padded to reach the estimate.
- The G check stops elaboration at G = 128 and 16 in synthesis, the simulator
  and Verilator, and the g32 run passes (run 022); Verilator, as the sign-off
  bench builds it (``-Wno-fatal``), only warns at an unsupported G.
- Mutant 104 is caught only by the extra run zero_step; by the design's own
  twelve runs, which the release bars count, it survives, with 90, 109, 11
  and 30, whose reasons are in the design review, section 9.
- A refused block can leave a phase step applied one block late (design
  review, section 8), and in releases 2.1 and 2.2 two refusals less than two
  ``cfg_clk`` periods apart can go uncounted (design review, finding R6),
  which release 2.3 mends.

6. Release 2.2
==============

6.1 Change
----------

Release 2.2 (commit 7f1a123, run 025) is ECO 2 on release 2.1's routed
database: 61 clusters of 12 spare cells (2 scan flops, 2 inverters, NAND2,
NOR2, AOI21, OAI21, XOR2, XNOR2, AO22 as a mux, BUFx4, all RVT) with their own
TIEHI and TIELO, 854 cells on free sites, every register and gate within 30 um
of a spare of each kind (specification, section 13). The tie nets run on M1
to M3 only. No cell of release 2.1 is moved, removed or resized and no net of
it rerouted; the tie nets closed on the third route attempt, each recorded in
run 024. The abstract is release 2.0's, and the Liberty models carry the
leakage.

6.2 Build at the Commit
-----------------------

At release 2.2's commit 7f1a123, ``make signoff`` signs off releases 2.0 and
2.1 as at release 2.1's commit and then ECO 2 (``signoff/cht_eco2.toml``,
``make eco2-checks``). ECO 2's own targets at that commit are listed in the
following table; release 2.1's stand there as at its own commit.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target at 7f1a123
     - Result
   * - ``make eco2``, ``eco2-plan``, ``eco2-layout``, ``eco2-finish``
     - ECO 2 on release 2.1's final database (``flow/eco2.tcl``): the free
       sites (step sites), the plan of the clusters (``scripts/spare_plan.py``,
       ``build/eco2/plan``), the spares placed and tied (step place), the tie
       nets routed with the release's wires held (step ties), taken into the
       placed database and filled (step route), the frozen finish and the
       picture with the spares marked (``build/eco2/pnr/final``)
   * - ``make eco2-views``
     - release 2.2's views (``build/eco2/views``), the Liberty area set to the
       footprint and the leakage to the layout's (``scripts/leakage.tcl``),
       then their checks
   * - ``make eco2-checks``, ``eco2-spare-check``, ``eco2-wires``
     - the spare cells against the specification (``scripts/check_spares.py``),
       the wires against release 2.1's (``scripts/eco_wires.py``), floorplan
       with the kept placement, SLVT, stall slack, skew, scan shift, four-state
       run and the 14 extra runs
   * - ``make equivalence-eco2``
     - the own equivalence job on release 2.2's final netlist against the
       patched RTL

6.3 Figures that Release 2.3 Changed
------------------------------------

Release 2.2's figures where release 2.3 differs are given in the following
table (runs 024 and 025).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Release 2.2
   * - Setup slack at SS, TT, FF; shift at SS
     - +27.5, +328.9, +366.8 ps; +897.8 ps
   * - Hold slack at FF, TT, SS
     - +12.5, +22.5, +34.3 ps
   * - Power on the workload at TT
     - 48.369 mW
   * - DRC stock markers not judged
     - 138,597
   * - Reach of the spares
     - every register and gate within 30 um of a spare of each kind
   * - ID
     - 0x43485401

The own equivalence job proves release 2.2's final netlist, the spares
included, equal to the patched RTL (``make equivalence-eco2`` at release
2.2's commit, EQUIVALENT, 975 compare points, run 024).

6.4 Open Items
--------------

- The spare bound is 30 um, not the 25 um first tried: cells that release
  2.0's repair put in the SRAM pin channels lie up to 20.5 um from the nearest
  free site above the halos, and at 25 um the placed spares missed the bound
  there by up to 2.4 um (run 024). A fix on a path with less than about
  100 ps of setup slack may need a spare nearer than the bound.
- The spare flops have no reset and no clock until a fix wires them; a fix
  that clocks one changes the load and skew of a clock-tree leaf, and its
  hold needs checking then. There are no spare clock gates, full adders or
  delay cells (specification, section 13.3).

7. Release 2.3
==============

7.1 Change
----------

Release 2.3 (commit 4e7b7f2, runs 027 and 028) is ECO 3 on release 2.2's
routed database, in the metal and via layers alone: 38 spare cells (6 flops,
32 gates in 9 clusters) wired to a request bit, a 5-bit hold count and a
toggle that hand refused decision blocks over, so that every refused block
sets REFUSED's flag however close it follows another, and to ID's revision
byte (0x03) (specification, section 14; interface, sections 6.2 to 6.4). No
cell is added, removed, moved or resized; 63 nets change, on M1 to M4, and
694 spares are left. The abstract is release 2.0's, and the Liberty models
carry the leakage. ECO 3's patches are those of ``eco/eco3/`` at release
2.3's commit, applied after ECO 1's. The fix's rule was reviewed before the
mapping (design review, section 10) and its layout closed on the third
attempt, each recorded in run 026.

7.2 Release Runs
----------------

In run 027 one uninterrupted ``make signoff`` in a clean checkout of 4e7b7f2
with an empty build rebuilt releases 2.0 to 2.3 byte for byte (release 2.3's
final DEF ``e12a98ef...``) and ended with SIGNOFF PASS for ``cht``,
``cht_eco1``, ``cht_eco2`` and ``cht_eco3`` and every own check passing, and
``signoff run signoff/cht_eco3.toml --release`` (at release 2.3's commit)
passed after it. Run 027's logs were lost with its machine; run 028 repeated
both on the machine that replaced it, with the same files and figures.
Release 2.3's figures are run 026's sign-off and checks, which run 027 gave
again to the last digit given there.

7.3 Figures
-----------

Release 2.3's figures in full, with release 2.2's and 2.0's where they differ,
are given in the following table. The spare cells are counted apart from the
logic. The commands of the Source column whose names begin with ``eco3`` stand
at release 2.3's commit 4e7b7f2.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Target
     - Release 2.3
     - Source
   * - Core clock
     - setup slack +27.5 ps at SS, +328.9 ps at TT, +366.5 ps at FF; shift
       mode +888.2 ps at SS; through the fix's cells +232.3 ps at SS (release
       2.2: +27.5, +328.9, +366.8, +897.8; release 2.0: +25.7, +326.8, +368.4,
       +899.7)
     - sign-off slack; ``make eco3-paths`` at release 2.3's commit; run 026
   * - Hold
     - +11.6 ps at FF, +21.0 ps at TT, +32.2 ps at SS; through the fix's cells
       +64.0 ps at FF (release 2.2: +12.5, +22.5, +34.3; release 2.0: +12.1,
       +22.6, +34.6)
     - sign-off slack, run 026
   * - Configuration clock
     - timed in both modes; every crossing listed and of its scheme; the
       refusal toggle flips at most once in 32 enabled cycles, so the
       register side sees every flip apart for a ``cfg_clk`` period shorter
       than 16 ``clk`` periods
     - sign-off slack and crossings, run 026; interface, section 6.3
   * - Port budgets
     - constraints at the budgets, unchanged; delivered as numbers against
       the clock pins; the timing models move against release 2.2's by up to
       28.1 ps on ``reg_addr[2]``, 13.3 ps on ``reg_addr[3]`` and 12.9 ps on
       ``reg_req`` (the ID term's new path), 10.1 ps on ``cfg_clk``, 9.5 ps on
       ``guard_valid``, 6.0 ps on ``rst_n``, at most 1.0 ps elsewhere
     - sign-off sdc; ``make eco3-views`` at release 2.3's commit; run 026
   * - Latency
     - 22 enabled cycles in every run, spread 0
     - testbench, twelve runs and 19 extra runs, run 026
   * - Throughput
     - 64 tracked bins, one every 4 cycles
     - testbench workload, run 026
   * - Stall
     - slack +205.5 ps to registers (357 reached, the fix's six flops among
       them), +271.2 ps to clock gates, +427.6 ps to SRAM enables, as releases
       2.1 and 2.2 (release 2.0: +266.4, +327.9, +488.5)
     - ``make eco3-checks`` at release 2.3's commit, run 026
   * - Clock skew
     - 57.4 ps, as releases 2.1 and 2.2 (release 2.0: 18.0 ps); port-register
       skew 7.2 ps
     - sign-off clocks, run 026
   * - Insertion delay
     - 188.6 ps, the sign-off's clock latency; 253.3 ps to the latest sink on
       the flow's extraction
     - sign-off clocks; ``make eco3-checks`` at release 2.3's commit; run 026
   * - Modes
     - both timed at SS, TT and FF; shift passes through all 16 chains (9,171
       flops); the 116 unused spare flops stand outside the chains, tied, and
       the fix's 6 flops are listed apart with their scan pins tied
     - sign-off; scan shift and floorplan checks, run 026
   * - Outline
     - release 2.0's: die 144.504 x 144.450 um (20,874 um2), core 140.184 x
       140.130 um; placement kept at 53.80 %; routed 57.80 % for the logic,
       58.39 % with the spares
     - frozen and placement checks; floorplan check with the kept placement,
       run 026
   * - Pins
     - LEF equal to release 2.0's pin table in size and every pin shape, and
       to release 1.1's in names, directions, layers, edges and order
     - ``make eco3-views`` at release 2.3's commit (check-lef-reference,
       check-lef-order), run 026
   * - Frozen design
     - release 2.2's final database kept: ports, pins, pin order, outline,
       placement, base layers, clock tree, and every wire of the layers that
       the fix does not use; 0 cells added, removed, moved or resized; layers
       V4 and M5 to M9 with 0 changes; the fix's 6 spare flops the only
       exception of the clock-tree item (new sinks); the logic changes by
       design
     - sign-off frozen and goals, run 026
   * - Spare cells
     - 61 clusters, 732 spare cells and 122 tie cells; 38 used by ECO 3 (6
       flops, 32 gates in 9 clusters), 694 left, tied, outputs open; the
       spares left reach every register and gate within 30 um for six kinds
       and within 32.67 um (NAND2), 31.00 (AOI21), 30.54 (OAI21) and 30.08 um
       (XOR2) for the others, against 30 um for all in release 2.2
     - spare check with the used spares apart (``make eco3-spare-check`` at
       release 2.3's commit), run 026
   * - ECO size
     - 0 cells added, removed, moved or resized; 63 nets changed (38 new, 8
       tapped with their wires kept and a branch added, 15 tie nets, 2 that
       lost their load), every other net of release 2.2 unchanged
     - sign-off goals; ``scripts/eco3_nets.py`` at release 2.3's commit, run
       026
   * - Layers
     - signals on M2 to M7, the fix's wiring on M2 to M4 (1,098 um more), tie
       wiring on M2 and M3, supply straps on M8 and M9
     - sign-off routing, floorplan check, ``make eco3-nets`` at release 2.3's
       commit, run 026
   * - Static IR drop
     - 0.34 % (2.4 mV) at 48.4 mW, 39.0 mW of it SRAMs
     - sign-off ir, run 026
   * - Power
     - 48.380 mW on the workload at TT (release 2.2: 48.369 mW); leakage at
       SS 1,371.3 uW, of which the spare and tie cells 1.46 uW
     - sign-off power; ``scripts/leakage.tcl``, run 026
   * - SLVT share
     - 10.1 % of the logic, 9.9 % with the spares (release 2.0: 8.3 %)
     - ``make eco3-checks`` at release 2.3's commit, run 026
   * - Size
     - 61,354 placed standard cells of the logic (release 2.0: 57,738) and
       854 spare and tie cells, 62,208 in all; 52,124 at the patched RTL's
       synthesis; 3,502 hold buffers
     - sign-off placement and size, run 026
   * - Verification
     - release 2.3's bench on its RTL: by the twelve runs alone lines 99.0 %,
       branches 97.9 %, mutants 28 of 30 and 19 of 20 (survivors 12, 30 and
       90, as release 2.1); the changed logic's own mutants 107 of 122 and 75
       of 90 in control logic with the refusal runs (15 survivors, each with a
       hand-derived argument); the five new runs fail on release 2.2's design
       and pass on release 2.3's, and on its final netlist
     - sign-off coverage and mutants, run 026; ``make eco3-base-runs``,
       ``eco3-mutants``, ``eco3-gatesim`` at release 2.3's commit
   * - Phase error of H with a phase step every block
     - bench: 0.088 degree at lambda 0.98 (phase_error run); model: at most
       0.77 degree up to lambda 0.98, 1.03 at 0.99, 1.69 at 0.995, 3.35 at
       0.998, 5.44 at 0.999 (release 2.0 with measured steps: 1.09, 2.09,
       4.19, 10.43, 14.46); missed above lambda 0.98, the project's own row of
       ``signoff/pending``
     - goal on the bench figure; ``python3 model/bias.py`` on the patched
       model (specification, section 4.9); run 022
   * - Magnitude bias of H with a phase step every block
     - at most 1.86 points (lambda 0.999); static column unchanged (release
       2.0 with measured steps: 5.14 points at 0.999)
     - ``python3 model/bias.py``, run 022
   * - Early decision block
     - refused and handed over; every refused block sets the flag however
       close it follows another, but where a reset intervenes; the count
       counts hand-overs (refused blocks 32 or more enabled cycles apart one
       each); later blocks bit-exact with the model
     - testbench runs refusal, gap_*, refused_*, refused_burst*, run 026
   * - Register map revision
     - ID reads 0x43485403 in every access after either reset (releases 2.0
       to 2.2: 0x43485401)
     - id_revision run, run 026
   * - G check
     - stops at G = 128 and 16 in synthesis, the simulator and Verilator
       (warning only with ``-Wno-fatal``); g32 run passes
     - run 022

7.4 Layout Checks and Equivalence
---------------------------------

The sign-off command's own notes say what its layout checks cover, and they
are repeated here in its terms (runs 026 and 027 for release 2.3, 024 and 025
for release 2.2, 022 and 023 for release 2.1, 020 and 021 for release 2.0).
DRC: the kit's deck ran on 45 of the die's 225 windows (``--seed`` draws
others), with 0 violations, and 138,171 markers (138,597 in release 2.2,
136,855 in release 2.0) in 18 rules that stock blocks break too, which are not
judged. LVS: ASAP7 has no LVS deck, so the GDS's metal and vias were traced to
the cells' pins and no device was extracted; the SRAMs were traced to their
pins and not checked inside. RTL against the final netlist: the sign-off's RTL
check compared them with ``scan_en`` at 0 and the scan outputs left out, and
is not a full proof: 1,276 of its 28,239 compare points (``u_phase.best_lag``
and others) rest on 20,000 random cycles (run 026).

The sign-off's equivalence check proved the final netlists of releases 2.1,
2.2 and 2.3 equal to the resynthesized patched RTL. The project's own
equivalence job proved each final netlist of releases 2.0 to 2.2, with its
tree, hold and ECO buffers and, in release 2.2, the spares, equal to the RTL
at its outputs and SRAM pins, registers not paired one to one, ``scan_en``
held at 0, scan outputs not compared (sections 4.2, 5.2 and 6.3). On release
2.3 it did not decide (``make equivalence-eco3`` at release 2.3's commit, run
026): with the settings that proved releases 2.1 and 2.2 it found no relation
for the fix's six spare flops, which carry names of their own and, for the
hold count, the complement of the RTL's bits (inconclusive in 240 s); the
checker refuses to pair registers of either polarity unless the clocks and
resets are plain; from both resets held four cycles it had not decided after
2,400 s and was stopped. The sign-off's equivalence check proves the final
netlist equal to the patched RTL's synthesis, and its RTL check passes.
Gate-level simulation of the twelve bench runs passes on the synthesized and
the final netlist of each release.

Every check of the sign-off command and every own check of section 7.3 is
planted with a fault that the sign-off run shows it catching (the
``[[fault]]`` entries of ``signoff/cht.toml`` and, for the ECOs' own checks,
of ``signoff/cht_eco1.toml``, ``signoff/cht_eco2.toml`` and
``signoff/cht_eco3.toml`` at release 2.3's commit). Paths through the SRAMs
and the SRAM power rest on the kit's typical-only SRAM view and the assumed
4 mW per SRAM, so those figures are estimates. ``cht`` is the only level, so
there is no hierarchy to time flat.

7.5 Open Items
--------------

- The own equivalence job did not decide release 2.3 (section 7.4); it stood
  as a project's own row of ``signoff/pending`` until run 031 moved it here,
  main's RTL no longer being release 2.3's.
- ECO 3 uses 38 spares around the input unit: the spares left reach every
  register and gate within 30 um for six kinds, but NAND2, AOI21, OAI21 and
  XOR2 lie up to 32.67, 31.00, 30.54 and 30.08 um from 128, 37, 9 and 2 cells
  of the phase unit (specification, section 14.6). The fix's six flops stand
  outside the scan chains, so their stuck-at faults are not tested by scan.
- The register side still follows the toggle for exactly four ``cfg_clk``
  cycles after a configuration reset, with no margin (design review, finding
  Q9), and ECO 3 leaves it; the hand-over's rule holds for a ``cfg_clk``
  period shorter than 16 ``clk`` periods. Bursts of five refused blocks 1
  cycle apart, or of three or more 2 apart, need G = 32 and are in no bench
  run.
- Run 027's build folder and logs were lost when its machine was replaced;
  what stands of them is its record, and run 028 repeated it.
- Stale state after a cut decision block (releases 2.1 to 2.3; design
  review, section 11, G1; run 030): when a refused pair 0 cuts a decision
  block and the next block starts 4 to 22 enabled cycles after the cut, a
  slot that the cut block updated can be read before that block's write of it
  lands, and the matrix then misses the model (run ``cut_slot_reuse`` fails at
  D = 23 and below on these releases). Rule for an integrator of these
  releases: start a decision block at least 23 enabled cycles after a cut,
  which keeps a slot's two updates 24 or more enabled cycles apart. Main
  refuses such a block from commit eb34b3b on (interface, section 5.2).
- ACTIVE and STATUS[31:16] after a configuration reset (releases 2.0 to 2.3;
  design review, section 11, T1; run 030): the first snapshot that reaches the
  register side after a configuration reset may have been taken before the
  reset, even before a copy that came just before it, and is shown; a read
  then returns the configuration before that copy until the next snapshot
  arrives. Rule for an integrator of these releases: after a configuration
  reset, read ACTIVE or STATUS[31:16] no earlier than the 8th ``cfg_clk``
  edge after the first edge at which the register port is out of reset, and
  after a copy no earlier than the 9th edge after the core's edge of the copy
  (5 ``cfg_clk`` cycles after a read of COMMIT[0] that returns 0); from those
  edges on the snapshot bound of the interface (section 6.2) holds for these
  releases too. Main drops that first snapshot from commit eb34b3b on, so an
  earlier read returns 0.
- Commit handshake of the register side (releases 1.0 to 2.3; run 032). A
  COMMIT that is the first access after a configuration reset, made while a
  stall keeps the core's acknowledge of an earlier commit high, is never
  copied: the register side's acknowledge synchronizer reads 0 for two edges
  after the reset, the request goes out and is withdrawn when the old
  acknowledge arrives, and COMMIT[0] then reads 0. A COMMIT that cannot be
  sent at once, because the register side still sees the last acknowledge or
  the core's reset notice, loads the hold register only when it is sent, so
  it takes values of LAMBDA, LAMBDA_INV and TAU written after it. Rules for an
  integrator of these releases: make the first access after a configuration
  reset one other than a write to COMMIT (a read of ID, say), and after a
  write to COMMIT write none of LAMBDA, LAMBDA_INV and TAU until a read of
  COMMIT[0] returns 0. Main mends both from commit dcb974e on (interface,
  section 7).

7.6 Build at the Commit
-----------------------

At release 2.3's commit 4e7b7f2, ``make signoff`` signs off release 2.0
(``signoff/cht.toml``), then ECO 1 (``signoff/cht_eco1.toml``,
``make eco1-checks``), ECO 2 (``signoff/cht_eco2.toml``,
``make eco2-checks``) and ECO 3 (``signoff/cht_eco3.toml``,
``make eco3-checks``); ``make views`` builds the views of releases 2.0 to 2.3
(release 2.3's with ``make eco3-views``), and ``make picture`` draws
``doc/cht_layout.png`` from release 2.3's final layout, ``doc/cht_spares.png``
(release 2.2's spares, run 024) and ``doc/cht_fix.png`` (release 2.3's fix,
run 026). ECO 3's own targets at that commit are listed in the following
table; those of ECO 1 and ECO 2 stand there as at their own commits.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target at 4e7b7f2
     - Result
   * - ``make eco3-src``, ``eco3-synth``, ``eco3-cases``, ``eco3-sim TEST=name
       SEED=n``
     - ECO 1's and then ECO 3's patches (``eco/eco3/``) applied to a copy of
       the sources (``build/eco3/src``), its synthesis, its vectors, one bench
       run
   * - ``make eco3-base-runs``, ``eco3-base-sim``
     - the five new runs on release 2.2's design (the copy without ECO 3's RTL
       patch), where each must fail
   * - ``make eco3``, ``eco3-edit``, ``eco3-wires``, ``eco3-layout``,
       ``eco3-finish``
     - ECO 3 on release 2.2's final database (``flow/eco3.tcl``): the fix
       mapped onto spares (step edit, with the map, the clusters in reach, the
       spares left and the changed nets), the changed nets routed with every
       other net's wires held (step wires), taken into the edit database (step
       route), the frozen finish and the pictures with the fix marked
       (``build/eco3/pnr/final``)
   * - ``make eco3-views``, ``eco3-paths``
     - release 2.3's views (``build/eco3/views``) with the footprint and the
       layout's leakage, then their checks; the worst paths through the fix's
       cells in both clocks
   * - ``make eco3-checks``, ``eco3-spare-check``, ``eco3-nets``,
       ``eco3-frozen-check``
     - the spares with the used ones apart, the changed nets against the edit
       step's list, the frozen exceptions against the used flops, floorplan
       with the kept placement and the fix's flops listed apart, SLVT, stall
       slack, skew, scan shift, four-state run, the 19 extra runs, the new runs
       failing on release 2.2, the changed logic's mutants and the new runs on
       the final netlist
   * - ``make eco3-mutants``, ``eco3-gatesim``
     - the mutants of ECO 3's changed logic through the refusal runs, held to
       85 % and 70 %; the twelve and the five new runs on the final netlist
       (``ECO3_GATESIM_NETLIST=`` another, ``ECO3_GATESIM_ONLY=`` some runs)
   * - ``make equivalence-eco3``
     - the own equivalence job on release 2.3's final netlist against ECO 3's
       patched RTL

8. Main after Release 2.3
=========================

Commit 23fdb4a folds release 2.3's design into plain sources: ECO 1's and ECO
3's patches are applied to the RTL, model, bench and generator, the test
vectors are regenerated equal to release 2.3's, the sign-off bench runs
release 2.3's twelve runs and ``signoff/cht.toml`` lists its other nineteen.
The ECO patches, make files, flow scripts, sign-off configurations and CI
steps are removed and stand at the release commits. The same commit takes the
locked limits of the speed grade and a die goal of at most 23,000 um2, which
serves both grades (release 2.3's goal: 21,000 um2). On main, ``make`` builds
the folded design's own layout from its RTL, not release 2.3's layout, so
main is not a release; release 2.3 stays the signed-off release. The speed
grade of 1,000 MHz is planned on main (specification, section 15).

Run 031 fixed two faults of the function on main before any change for
speed (commit eb34b3b): the cut gap of 23 enabled cycles after a cut
decision block (interface, section 5.2), and the register side's drop of the
first status snapshot after a configuration reset, with the snapshot bound
of the interface, section 6.2. Releases 2.0 to 2.3 keep both faults, with the
rules of section 7.5 for an integrator. Run 032 mended the register side's
commit handshake (commit dcb974e): the acknowledge synchronizer resets to 1,
and a COMMIT accepted with no commit pending loads the hold register at its
write (interface, section 7); releases 1.0 to 2.3 keep the faults, with the
rules of section 7.5. The fold's own equivalence with
release 2.3 (``make fold-equivalence``, run 029) holds for commits 23fdb4a
to c7d0e28 and was removed with the fixes; the sign-off configuration
``cht_1000`` for the grade's clock was added beside ``cht``.
