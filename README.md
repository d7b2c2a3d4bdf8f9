# Teramo-CHT channel tracker

`cht` is the 2x2 MIMO decision-directed channel tracker of a 60 GHz
single-carrier modem, built as a flat hard macro in ASAP7 at 880 MHz. In each
data block of 288 cycles it updates the channel matrix H and the
inverse-correlation state P of G = 64 tracked bins by exponentially weighted
recursive least squares, rotating H by phase steps measured on the Golay guard
interval, and sends each updated matrix and the block's four phasors to the
equalizer. The state sits in four 128x64 SRAMs and the received bins wait in two
more. The specification is [doc/specification.rst](doc/specification.rst), the
port-level behaviour [doc/interface.rst](doc/interface.rst) and the hand-off
[doc/integration.rst](doc/integration.rst). Release 2.1 is ECO 1 on release
2.0's routed layout: a more precise phase step and applied angle, the refusal
of a decision block that comes too early, counted in the register REFUSED, and
a check of G at elaboration, with release 2.0's abstract; its changes to the
RTL, model, bench and generator are the patches of [eco/](eco/). Release 2.2
is ECO 2 on release 2.1's routed layout: 61 clusters of spare cells on free
sites, their inputs tied, with nothing of release 2.1 moved, removed, resized
or rewired (specification, section 13). Release 2.3, the current release, is
ECO 3 on release 2.2's routed layout, in the metal and via layers alone: 38
spare cells wired to a hand-over of refused decision blocks that sets
REFUSED's flag for every refused block however close it follows another, and
to ID's revision byte, 0x03 (specification, section 14; interface, sections
6.2 to 6.4); its patches are those of [eco/eco3/](eco/eco3/), applied after
ECO 1's.

![Layout of cht, release 2.3: six SRAMs on the south edge, logic above](doc/cht_layout.png)

## Releases

Each release is built by `make signoff` from a clean checkout of its commit.
This table is the record of the releases; annotated tags, where a copy of the
repository keeps them, name the same commits.

| Version | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | c6e4742 | [014](runs/014_release.rst) | first release: closure of the phasor selection, guard-window ownership and rotation carry; die 153.36 x 153.09 um; 73,813 placed cells, 56.5 % placed utilization |
| 1.1 | 0d50cac | [018](runs/018_release.rst) | area recovery: the update pipeline's multipliers shared over the slot and its values carried every four stages, scan chains grouped by clock gate; same die and pins as 1.0 (abstract compared); 57,359 placed cells, 47.7 % placed utilization, 2,853 hold buffers instead of 7,032; outputs bit for bit as in 1.0; G = 128 no longer built |
| 2.0 | db9f0ab | [021](runs/021_release.rst) | derivative outline at 54 % utilization: die 144.504 x 144.450 um (20,874 um2), 53.80 % placed and 55.8 % routed; the same RTL and netlist as 1.1; every pin kept in name, direction, layer, edge and order (abstract compared with 1.1's), at new positions (west pitch 0.336 um); 57,738 placed cells, 3,154 hold buffers; port buffers held through repair |
| 2.1 | d7f54eb | [023](runs/023_release.rst) | ECO 1 on release 2.0's routed database: the vectoring CORDIC's step to 24 bits with six fine iterations, the applied angle with four guard bits, a decision block closer than L to the last enabled one refused and counted in REFUSED (0x07), elaboration stopped at G other than 32 or 64; 3,159 cells out, 6,775 in, no release cell moved; release 2.0's abstract (pin table compared); Liberty area is the footprint |
| 2.2 | 7f1a123 | [025](runs/025_release.rst) | ECO 2 on release 2.1's routed database: 61 clusters of 12 spare cells (2 scan flops, 2 inverters, NAND2, NOR2, AOI21, OAI21, XOR2, XNOR2, AO22 as a mux, BUFx4, all RVT) with their own TIEHI and TIELO, 854 cells on free sites, every register and gate within 30 um of a spare of each kind; tie nets on M1 to M3 only; no cell of 2.1 moved, removed or resized and no net of 2.1 rerouted; release 2.0's abstract; Liberty models with the leakage |
| 2.3 | 4e7b7f2 | [027](runs/027_release.rst) | ECO 3 on release 2.2's routed database, in the metal and via layers alone: 38 spare cells (6 flops, 32 gates in 9 clusters) wired to a 2-bit Gray hand-over of refused decision blocks, so that every refused block sets REFUSED's flag however close it follows another, and to ID's revision byte (0x03); no cell added, removed, moved or resized; 63 nets changed, on M1 to M4; 694 spares left; release 2.0's abstract; Liberty models with the leakage |

Releases 1.0 and 1.1 stay buildable from their commits, with the tools of
[tools/README.rst](tools/README.rst); a fresh clone of 1.1's commit gave the
same netlist and placement in run 021.

## Targets and results

The block is released as 2.3 (run 027, commit 4e7b7f2): one uninterrupted
`make signoff` in a clean checkout with an empty build rebuilt releases 2.0
to 2.3 byte for byte (release 2.3's final DEF `e12a98ef...`) and ended with
SIGNOFF PASS for `cht`, `cht_eco1`, `cht_eco2` and `cht_eco3` and every own
check passing, and `signoff run signoff/cht_eco3.toml --release` passed after
it ([runs/027_release.rst](runs/027_release.rst)); run 028 repeated both
on another machine with the same files and figures
([runs/028_repeat.rst](runs/028_repeat.rst)). The figures below are
release 2.3's, from run 026's sign-off and checks, which run 027 gave again
to the last digit given there, with release 2.2's where they differ;
releases 2.2, 2.1 and 2.0 are signed off from this checkout by
`signoff/cht_eco2.toml`, `signoff/cht_eco1.toml` and `signoff/cht.toml`
(release 2.2's figures: runs 024 and 025; release 2.1's: runs 022 and 023;
release 2.0's: run 021). The spare cells are counted apart from the logic:
each figure says which it is.

| Target | Specification | Measured, release 2.3 | Source |
|---|---|---|---|
| Core clock | 880 MHz (1.136 ns) at SS, 0.63 V, 100 C, 5 % OCV, 35 ps setup uncertainty | setup slack +27.5 ps at SS, +328.9 ps at TT, +366.5 ps at FF; shift mode +888.2 ps at SS; through the fix's cells +232.3 ps at SS (release 2.2: +27.5, +328.9, +366.8, +897.8; release 2.0: +25.7, +326.8, +368.4, +899.7) | sign-off slack; `make eco3-paths`, run 026 |
| Hold | met at FF and SS, 8 ps uncertainty | +11.6 ps at FF, +21.0 ps at TT, +32.2 ps at SS; through the fix's cells +64.0 ps at FF (release 2.2: +12.5, +22.5, +34.3; release 2.0: +12.1, +22.6, +34.6) | sign-off slack, run 026 |
| Configuration clock | 110 MHz, asynchronous | timed in both modes; every crossing listed and of its scheme; the refusal toggle flips at most once in 32 enabled cycles, so the register side sees every flip apart for a `cfg_clk` period shorter than 16 `clk` periods | sign-off slack and crossings, run 026; interface, section 6.3 |
| Port budgets | inputs 450, 400 (decisions), 620 ps (stall); outputs 500 ps; register port 4 ns | constraints at the budgets, unchanged; delivered as numbers against the clock pins; the timing models move against release 2.2's by up to 28.1 ps on `reg_addr[2]`, 13.3 ps on `reg_addr[3]` and 12.9 ps on `reg_req` (the ID term's new path), 10.1 ps on `cfg_clk`, 9.5 ps on `guard_valid`, 6.0 ps on `rst_n`, at most 1.0 ps elsewhere | sign-off sdc; `make eco3-views` |
| Latency | fixed, at most 32 enabled cycles | 22 enabled cycles in every run, spread 0 | testbench, twelve runs and 19 extra runs, run 026 |
| Throughput | one update every 256/G cycles | 64 tracked bins, one every 4 cycles | testbench workload |
| Stall | one cycle from its register to every load, no exception | slack +205.5 ps to registers (357 reached, the fix's six flops among them), +271.2 ps to clock gates, +427.6 ps to SRAM enables, as releases 2.1 and 2.2 (release 2.0: +266.4, +327.9, +488.5) | `make eco3-checks`, run 026 |
| Clock skew | at most 80 ps | 57.4 ps, as releases 2.1 and 2.2 (release 2.0: 18.0 ps); port-register skew 7.2 ps | sign-off clocks, run 026 |
| Insertion delay | at most 350 ps | 188.6 ps, the sign-off's clock latency; 253.3 ps to the latest sink on the flow's extraction | sign-off clocks; `make eco3-checks` |
| Modes | functional, and scan shift at 100 MHz | both timed at SS, TT and FF; shift passes through all 16 chains (9,171 flops); the 116 unused spare flops stand outside the chains, tied, and the fix's 6 flops are listed apart with their scan pins tied | sign-off; scan shift and floorplan checks |
| Outline | rectangle, aspect 0.8 to 1.25, 54 % utilization; die at most 21,000 um2 (goal) | release 2.0's: die 144.504 x 144.450 um (20,874 um2), core 140.184 x 140.130 um; placement kept at 53.80 %; routed 57.80 % for the logic, 58.39 % with the spares | frozen and placement checks; floorplan check with the kept placement |
| Pins | as release 2.0 (the abstract of the ECOs) | LEF equal to release 2.0's pin table in size and every pin shape, and to release 1.1's in names, directions, layers, edges and order | `make eco3-views` (check-lef-reference, check-lef-order) |
| Frozen design | release 2.2's final database: ports, pins, pin order, outline, placement, base layers, clock tree, and every wire of the layers that the fix does not use | all kept; 0 cells added, removed, moved or resized; layers V4 and M5 to M9 with 0 changes; the fix's 6 spare flops the only exception of the clock-tree item (new sinks); the logic changes by design | sign-off frozen and goals, run 026 |
| Spare cells | about 1 % of the logic cells, a mix for a fix of some tens of gates, within a bound of every register and gate, inputs tied, outputs open, none in a halo, channel or blockage | 61 clusters, 732 spare cells and 122 tie cells; 38 used by ECO 3 (6 flops, 32 gates in 9 clusters), 694 left, tied, outputs open; the spares left reach every register and gate within 30 um for six kinds and within 32.67 um (NAND2), 31.00 (AOI21), 30.54 (OAI21) and 30.08 um (XOR2) for the others, against 30 um for all in release 2.2 | spare check with the used spares apart (`make eco3-spare-check`), run 026 |
| ECO size | ECO 3: no cell added, removed, moved or resized, tie cells included; at most the nets that the fix changes rerouted | 0 cells added, removed, moved or resized; 63 nets changed (38 new, 8 tapped with their wires kept and a branch added, 15 tie nets, 2 that lost their load), every other net of release 2.2 unchanged | sign-off goals; `scripts/eco3_nets.py`, run 026 |
| Layers | signals on M1 to M7, power on M8 and M9 | signals on M2 to M7, the fix's wiring on M2 to M4 (1,098 um more), tie wiring on M2 and M3, supply straps on M8 and M9 | sign-off routing, floorplan check, `make eco3-nets` |
| Static IR drop | at most 3 % per rail, 4 mW per SRAM | 0.34 % (2.4 mV) at 48.4 mW, 39.0 mW of it SRAMs | sign-off ir, run 026 |
| Power | (no limit) | 48.380 mW on the workload at TT (release 2.2: 48.369 mW); leakage at SS 1,371.3 uW, of which the spare and tie cells 1.46 uW | sign-off power; `scripts/leakage.tcl`, run 026 |
| SLVT share | at most 35 % of cells | 10.1 % of the logic, 9.9 % with the spares (release 2.0: 8.3 %) | `make eco3-checks` |
| Size | about 48,000 placed instances (plan estimate) plus six SRAMs | 61,354 placed standard cells of the logic (release 2.0: 57,738) and 854 spare and tie cells, 62,208 in all; 52,124 at the patched RTL's synthesis; 3,502 hold buffers | sign-off placement and size |
| Verification | coverage 90 %, mutants 85 % and 70 % | release 2.3's bench on its RTL: by the twelve runs alone lines 99.0 %, branches 97.9 %, mutants 28 of 30 and 19 of 20 (survivors 12, 30 and 90, as release 2.1); the changed logic's own mutants 107 of 122 and 75 of 90 in control logic with the refusal runs (15 survivors, each with a hand-derived argument); the five new runs fail on release 2.2's design and pass on release 2.3's, and on its final netlist | sign-off coverage and mutants, run 026; `make eco3-base-runs`, `eco3-mutants`, `eco3-gatesim` |
| Phase error of H with a phase step every block | at most 1.0 degree at every supported lambda, steps of 0.05 to 20 degrees | bench: 0.088 degree at lambda 0.98 (phase_error run); model: at most 0.77 degree up to lambda 0.98, 1.03 at 0.99, 1.69 at 0.995, 3.35 at 0.998, 5.44 at 0.999 (release 2.0 with measured steps: 1.09, 2.09, 4.19, 10.43, 14.46); **missed above lambda 0.98**, the project's own row of `signoff/pending` | goal on the bench figure; `python3 model/bias.py` on the patched model (specification, section 4.9) |
| Magnitude bias of H with a phase step every block | within 2 points of the static channel at every supported lambda, static column no worse | at most 1.86 points (lambda 0.999); static column unchanged (release 2.0 with measured steps: 5.14 points at 0.999) | `python3 model/bias.py` |
| Early decision block | refused without corrupting any bin, counted in a sticky flag and a saturating count on the register port | refused and handed over; every refused block sets the flag however close it follows another, but where a reset intervenes; the count counts hand-overs (refused blocks 32 or more enabled cycles apart one each); later blocks bit-exact with the model | testbench runs refusal, gap_*, refused_*, refused_burst*, run 026 |
| Register map revision | (release 2.3) ID tells the maps apart | ID reads 0x43485403 in every access after either reset (releases 2.0 to 2.2: 0x43485401) | id_revision run, run 026 |
| G check | elaboration stops at G other than 32 or 64 | stops at G = 128 and 16 in synthesis, the simulator and Verilator (warning only with `-Wno-fatal`); g32 run passes | run 022 |

The sign-off command's own notes say what its layout checks cover, and they
are repeated here in its terms (runs 026 and 027 for release 2.3, 024 and 025 for
release 2.2, 022 and 023 for release 2.1, 020 and 021 for release 2.0). DRC:
the kit's deck ran on 45 of the die's 225 windows (`--seed` draws others),
with 0 violations, and 138,171 markers (138,597 in release 2.2, 136,855 in
release 2.0) in 18 rules that stock blocks break too, which are not judged.
LVS: ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the
cells' pins and no device was extracted; the SRAMs were traced to their pins
and not checked inside. RTL against the final netlist: the sign-off's RTL
check compared them with `scan_en` at 0 and the scan outputs left out, and is
not a full proof: 1,276 of its 28,239 compare points (`u_phase.best_lag` and
others) rest on 20,000 random cycles (run 026). The sign-off's equivalence
check proved the final netlists of releases 2.1, 2.2 and 2.3 equal to the
resynthesized patched RTL. The project's own equivalence job proved each
final netlist of releases 2.0 to 2.2, with its tree, hold and ECO buffers and,
in release 2.2, the spares, equal to the RTL at its outputs and SRAM pins,
registers not paired one to one, `scan_en` held at 0, scan outputs not
compared: release 2.0 against the RTL (`make equivalence-final`, EQUIVALENT,
972 compare points, run 020), releases 2.1 and 2.2 against the patched RTL
(`make equivalence-eco1` and `make equivalence-eco2`, EQUIVALENT, 975 compare
points each, run 024); on release 2.3 it did not decide (`make
equivalence-eco3`, run 026: open, below). Gate-level simulation of the twelve
bench runs passes on the synthesized and the final netlist of each release.
Paths through the SRAMs and the SRAM power rest on the kit's typical-only
SRAM view and the assumed 4 mW per SRAM, so those figures are estimates.
`cht` is the only level, so there is no hierarchy to time flat.

## What is closed and what is open

Closed: every check of the sign-off command and every own check in the table
above, each of which is also planted with a fault that the sign-off run shows
it catching (`[[fault]]` entries of [signoff/cht.toml](signoff/cht.toml) and,
for the ECOs' own checks, of [signoff/cht_eco1.toml](signoff/cht_eco1.toml),
[signoff/cht_eco2.toml](signoff/cht_eco2.toml) and
[signoff/cht_eco3.toml](signoff/cht_eco3.toml)). ECO 3 fixes the refusal
count's blind spot (design review, finding R6) and gives ID the map's
revision in the metal and via layers alone, on 38 spare cells of release 2.2,
with no cell added, removed, moved or resized and only the 63 nets that the
fix changes rerouted; its rule was reviewed before the mapping and its
layout closed on the third attempt, each recorded in run 026. ECO 2 puts the specified
spare cells into release 2.1's routed database with no cell of it moved,
removed or resized and no net of it rerouted; its tie nets closed on the third
route attempt, each recorded in run 024. ECO 1 is made on release 2.0's routed
database with its abstract, outline and the placement of every cell outside
the changed logic kept; the decision-block gap guard and the G check are
specified, modelled, reviewed and tested. The placed utilization target of
54 % is met in the outline of release 2.0 (53.80 %), and the floorplan check
holds it between 53.5 % and 54.0 %: it fails on release 1.1's placement
(47.7 %) and on release 1.0's (56.5 %). The abstract keeps every pin of
release 1.1 in name, direction, layer, edge and order. The findings of every
review, with the test or run that covers each, are in
[doc/design_review.rst](doc/design_review.rst). `signoff/pending`, the one
list of open items, holds one row, the project's own: the phase error below.

Open, each with its reason:

- The project's own equivalence job did not decide release 2.3 (`make
  equivalence-eco3`, run 026): with the settings that proved releases 2.1 and
  2.2 it found no relation for the fix's six spare flops, which carry names of
  their own and, for the hold count, the complement of the RTL's bits
  (inconclusive in 240 s); the checker refuses to pair registers of either
  polarity unless the clocks and resets are plain; from both resets held four
  cycles it had not decided after 2,400 s and was stopped. The sign-off's
  equivalence check proves the final netlist equal to the patched RTL's
  synthesis, and its RTL check passes.
- ECO 3 uses 38 spares around the input unit: the spares left reach every
  register and gate within 30 um for six kinds, but NAND2, AOI21, OAI21 and
  XOR2 lie up to 32.67, 31.00, 30.54 and 30.08 um from 128, 37, 9 and 2 cells
  of the phase unit (specification, section 14.6). The fix's six flops stand
  outside the scan chains, so their stuck-at faults are not tested by scan.
- The register side still follows the toggle for exactly four `cfg_clk`
  cycles after a configuration reset, with no margin (design review, finding
  Q9), and ECO 3 leaves it; the hand-over's rule holds for a `cfg_clk` period
  shorter than 16 `clk` periods. Bursts of five refused blocks 1 cycle apart,
  or of three or more 2 apart, need G = 32 and are in no bench run.

- The phase error of H with a phase step in every block is at most 1.0 degree
  up to lambda 0.98 but reaches 1.03 degrees at 0.99 and 5.44 at 0.999 against
  the target of 1.0 at every supported lambda. Three attempts, each shown in
  the model (run 022): the measured step to 24 bits with six fine iterations
  (8.70 degrees at 0.999), with the applied angle's guard bits (5.44, made),
  and a 9-bit rotation carry (model only; not made, as the state banks hold no
  40 more bits a slot). The rest comes from the update path: with exact steps
  and applied angles the model still gives 5.1 degrees at a step of 0.05 degree
  and 1.9 at 1 degree (lambda 0.999, magnitude 0.25). The bench's figure
  (0.088 degree) is at lambda 0.98, the highest that a bench run settles.
  Release 2.0's table had left the vectoring CORDIC's error out; with its
  steps measured, release 2.0 lagged by up to 14.46 degrees and missed the
  magnitude target at lambda 0.998 and 0.999.
- The ECO routes every signal net again on the kept placement (34,814 nets
  came out changed): the router's incremental mode on the changed nets alone
  left tens of thousands of violations (run 022). The ECO also reuses no old
  gate, as release 2.0's repair had restructured them, so its cones are copied
  whole from the new netlist (6,775 cells in for 554 changed inputs and 121 new
  registers).
- ECO 1's clock skew is 57.4 ps (release 2.0: 18.0 ps), with the fine stage's
  78 registers behind a new clock gate and three clock buffers that the ECO
  adds without a tree builder; the stall's slack to registers fell to
  +205.5 ps. Both keep margin.
- The planned size: the plan estimated about 48,000 placed instances; releases
  2.1 and 2.2 have 61,354 placed standard cells of logic (release 2.2 also
  854 spare and tie cells) and release 2.0 57,738 (taps and fill left out); the specification's planned size (section 10.1) is release 2.0's
  figure, with the reasons for the difference. Nothing was cut or padded to
  reach the estimate.
- The denser outline of release 2.0 needs 301 more hold buffers than release
  1.1 (3,154): the SRAM inputs failing hold before repair rose from 201 to
  276, with the bin banks and `h_row0` clocked 2.8 to 4.1 ps later than in
  release 1.1, and the hops between registers are shorter (runs 019 and
  020). Setup slack at SS fell from +37.1 to +25.7 ps, 3.1 ps of it with the
  outline and the rest with the course of the tree stage's repair once the
  port buffers were held; the stall's slack to registers fell from +308.8 to
  +266.4 ps on a path that repair leaves alone at that slack (run 020's record
  traces both). Both keep margin; nothing was done to win them back.
- Mutant 104 is caught only by the extra run zero_step; by the design's own
  twelve runs, which the release bars count, it survives, with 90, 109, 11 and
  30, whose reasons are in doc/design_review.rst, section 9.
- The clock gates are not at one depth, as the plan's clock structure asks;
  skew and insertion meet their limits without it (run 005).
- Release 2.0 keeps its own weaknesses: a decision block closer than L
  corrupts two updates' state there, and its RTL elaborates at G = 128; both
  are fixed in release 2.1 only. A refused block can leave a phase step
  applied one block late (design review, section 8), and in releases 2.1 and
  2.2 two refusals less than two `cfg_clk` periods apart can go uncounted,
  which release 2.3 mends.
- Verilator, as the sign-off bench builds it (`-Wno-fatal`), only warns at an
  unsupported G; the synthesis and the simulator stop.
- ECO 2: the spare bound is 30 um, not the 25 um first tried: cells that
  release 2.0's repair put in the SRAM pin channels lie up to 20.5 um from the
  nearest free site above the halos, and at 25 um the placed spares missed
  the bound there by up to 2.4 um (run 024). A fix on a path with less than
  about 100 ps of setup slack may need a spare nearer than the bound.
- The spare flops have no reset and no clock until a fix wires them; a fix
  that clocks one changes the load and skew of a clock-tree leaf, and its
  hold needs checking then; there are no spare clock gates, full adders or
  delay cells (specification, section 13.3).
- Weaknesses found by probes and reviews that stay listed are in
  doc/design_review.rst, section 9.

## Building

`make` rebuilds every result from the committed files and the installed tools.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist `build/synth/cht.v` |
| `make floorplan`, `pdn`, `placed` | floorplan with the pins from the written order, power grid, placement and scan chains (`build/pnr/detail_place`) |
| `make cts_trial`, `cts`, `route`, `eco`, `finish` | clock tree, routing, ECO and the final layout with GDS (`build/pnr/final`) |
| `make views` | hand-off views from the final layout: GDS, LEF, SS and FF Liberty, SPEF, netlist and stand-alone constraints for both modes at both corners (`build/views`), then `make check-views`; then release 2.1's (`make eco1-views`), 2.2's (`make eco2-views`) and 2.3's (`make eco3-views`) |
| `make check-views` | checks of the views: `check-abstract` (LEF pins against the layout), `check-lef-reference` (size and pins equal to release 2.0's pin table), `check-lef-order` (names, directions, layers, edges and order equal to release 1.1's, positions left out), `check-liberty` (arcs of every port, FF faster than SS), `check-view-sdc` (each constraints file read alone) |
| `make signoff` | the whole flow, the views, the sign-off command and the own checks, for release 2.0 (`signoff/cht.toml`), then for ECO 1 (`signoff/cht_eco1.toml`, `make eco1-checks`), ECO 2 (`signoff/cht_eco2.toml`, `make eco2-checks`) and ECO 3 (`signoff/cht_eco3.toml`, `make eco3-checks`) |
| `make eco1-src`, `eco1-synth`, `eco1-diff` | ECO 1: the patches of `eco/` applied to a copy of the sources (`build/eco1/src`), its synthesis with release 2.0's script, and the changed logic against release 2.0's netlist (`scripts/eco_diff.py`) |
| `make eco1-layout`, `eco1-finish` | the ECO on release 2.0's final database (`flow/eco1.tcl`, steps edit and route) and the frozen finish on it (`build/eco1/pnr/final`) |
| `make eco1-cases`, `eco1-sim TEST=name`, `eco1-g32` | the patched bench's cases written by the patched generator, one patched bench run, the run at G = 32 |
| `make eco1-views` | release 2.1's views from the ECO's final layout (`build/eco1/views`), the Liberty area set to the footprint, then the checks of the views |
| `make eco1-checks` | the own checks on the ECO's layout: frozen exceptions against the removed cells (`eco1-frozen-check`), floorplan with the kept placement, SLVT, stall slack, skew, scan shift, four-state run, the 14 extra runs and the run at G = 32 |
| `make eco2`, `eco2-plan`, `eco2-layout`, `eco2-finish` | ECO 2 on release 2.1's final database (`flow/eco2.tcl`): the free sites (step sites), the plan of the clusters (`scripts/spare_plan.py`, `build/eco2/plan`), the spares placed and tied (step place), the tie nets routed with the release's wires held (step ties), taken into the placed database and filled (step route), the frozen finish and the picture with the spares marked (`build/eco2/pnr/final`) |
| `make eco2-views` | release 2.2's views from the spare layout (`build/eco2/views`), the Liberty area set to the footprint and the leakage to the layout's (`scripts/leakage.tcl`), then the checks of the views |
| `make eco2-checks`, `eco2-spare-check`, `eco2-wires` | the own checks on the spare layout: the spare cells against the specification (`scripts/check_spares.py`), the wires against release 2.1's (`scripts/eco_wires.py`), floorplan with the kept placement, SLVT, stall slack, skew, scan shift, four-state run and the 14 extra runs |
| `make eco3-src`, `eco3-synth`, `eco3-cases`, `eco3-sim TEST=name SEED=n` | ECO 3: ECO 1's and then ECO 3's patches (`eco/eco3/`) applied to a copy of the sources (`build/eco3/src`), its synthesis, its vectors, one bench run |
| `make eco3-base-runs`, `eco3-base-sim` | the five new runs on release 2.2's design (the copy without ECO 3's RTL patch), where each must fail |
| `make eco3`, `eco3-edit`, `eco3-wires`, `eco3-layout`, `eco3-finish` | ECO 3 on release 2.2's final database (`flow/eco3.tcl`): the fix mapped onto spares (step edit, with the map, the clusters in reach, the spares left and the changed nets), the changed nets routed with every other net's wires held (step wires), taken into the edit database (step route), the frozen finish and the pictures with the fix marked (`build/eco3/pnr/final`) |
| `make eco3-views`, `eco3-paths` | release 2.3's views (`build/eco3/views`) with the footprint and the layout's leakage, then their checks; the worst paths through the fix's cells in both clocks |
| `make eco3-checks`, `eco3-spare-check`, `eco3-nets`, `eco3-frozen-check` | the own checks on the fix's layout: the spares with the used ones apart, the changed nets against the edit step's list, the frozen exceptions against the used flops, floorplan with the kept placement and the fix's flops listed apart, SLVT, stall slack, skew, scan shift, four-state run, the 19 extra runs, the new runs failing on release 2.2, the changed logic's mutants and the new runs on the final netlist |
| `make eco3-mutants`, `eco3-gatesim` | the mutants of ECO 3's changed logic through the refusal runs, held to 85 % and 70 %; the twelve and the five new runs on the final netlist (`ECO3_GATESIM_NETLIST=` another, `ECO3_GATESIM_ONLY=` some runs) |
| `make equivalence-eco1`, `equivalence-eco2`, `equivalence-eco3` |
| `make checks` | own checks on the final layout: floorplan, pin order and scan targets, SLVT share, `stall-slack` (worst stall slack by kind of load, with the worst paths in `stall_paths.rpt` beside its log), `clock-skew`, `scan-sim` (shift through every chain), `xcheck` (four-state run), `sim-extra` (the five bench runs beside the sign-off bench's twelve) |
| `make equivalence`, `make equivalence-final`, `make early` | equivalence of the placed netlist with the RTL, the same for the final layout's netlist after the ECO, early sign-off of the placed DEF |
| `make sim TEST=name` | one testbench run of `tests/cases/name` |
| `make model`, `make cases` | the model's own run, and the testbench cases regenerated from the model |
| `make picture` | `doc/cht_layout.png` from release 2.3's final layout, `doc/cht_spares.png` (release 2.2's spares, run 024) and `doc/cht_fix.png` (release 2.3's fix, run 026) |
| `make area-by-unit`, `make hold-before-repair`, `make worst-paths` | cell area by unit, function and kind and hold buffers by the endpoints they feed (`MEASURE_BUILD=` another build), hold before repair on the clock-tree stage, worst setup and hold paths of a stage (`PATHS_STAGE=`, global route by default) |

`python3 model/selftest.py` checks the model's arithmetic against floating
point and `python3 model/bias.py` prints the bias table of the specification.

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst); everything that names those
tools stands in `tools/`. It also uses OpenROAD and OpenSTA (pictures, with its viewer for the spares'
and the fix's pictures, and the view checks), KLayout (GDS merge), Verilator, Python 3 and ImageMagick.
`.ci/run` is the landing check.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | the project's behavioural model of the SRAM macro |
| `model/`, `tests/` | bit-exact Python model, case generator, fault planter, generated cases, planted bad inputs and the pin tables of releases 1.0, 1.1 and 2.0 |
| `tb/` | top-level testbench, scan shift bench, four-state bench |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | layout scripts and settings by stage, with the pin order |
| `scripts/` | own checks |
| `signoff/` | sign-off configurations (release 2.0, ECO 1, ECO 2 and ECO 3), the locked limits and the list of open items (`pending`) |
| `eco/` | ECO 1's patches on release 2.0's RTL, model, bench and generator; ECO 3's in `eco/eco3/`, applied after them |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `tools/` | tool recipes, synthesis script, tool versions |
