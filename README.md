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
RTL, model, bench and generator are the patches of [eco/](eco/).

![Layout of cht: six SRAMs on the south edge, logic above](doc/cht_layout.png)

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

Releases 1.0 and 1.1 stay buildable from their commits, with the tools of
[tools/README.rst](tools/README.rst); a fresh clone of 1.1's commit gave the
same netlist and placement in run 021.

## Targets and results

The block is signed off and released as 2.1, ECO 1 on release 2.0. `make
signoff` in a clean checkout with an empty build rebuilt release 2.0 and ECO 1
to GDS, byte for byte as in runs 021 and 022; its first sign-off of release
2.0 failed on the faults check, as the sign-off's copies of a project over
3 GB left out files that eight faults read, which commit d7f54eb mends. In the
same build, release 2.0's sign-off then ended in SIGNOFF PASS, every own check
passed on both layouts, and `signoff run signoff/cht_eco1.toml --release`
ended in SIGNOFF PASS with 31 checks ([runs/023_release.rst](runs/023_release.rst)). The figures below are release
2.1's, from the sign-off of `cht_eco1` and `make eco1-checks` in runs 022
([runs/022_eco1.rst](runs/022_eco1.rst), the working tree) and 023 (the
release), with release 2.0's where they differ; release 2.0's own are those of
run 021, and `signoff/cht.toml` still signs it off from this checkout.

| Target | Specification | Measured, release 2.1 | Source |
|---|---|---|---|
| Core clock | 880 MHz (1.136 ns) at SS, 0.63 V, 100 C, 5 % OCV, 35 ps setup uncertainty | setup slack +27.5 ps at SS, +328.9 ps at TT, +366.8 ps at FF; shift mode +897.9 ps at SS (release 2.0: +25.7, +326.8, +368.4, +899.7) | sign-off slack, runs 022 and 023 |
| Hold | met at FF and SS, 8 ps uncertainty | +12.5 ps at FF, +22.5 ps at TT, +34.3 ps at SS (release 2.0: +12.1, +22.6, +34.6) | sign-off slack, runs 022 and 023 |
| Configuration clock | 110 MHz, asynchronous | timed in both modes; every crossing listed and of its scheme, the refusal toggle's included | sign-off slack and crossings, runs 022 and 023 |
| Port budgets | inputs 450, 400 (decisions), 620 ps (stall); outputs 500 ps; register port 4 ns | constraints at the budgets, unchanged; delivered as numbers against the clock pins | sign-off sdc; `make eco1-views` |
| Latency | fixed, at most 32 enabled cycles | 22 enabled cycles in every run, spread 0 | testbench, twelve runs and 14 extra runs, runs 022 and 023 |
| Throughput | one update every 256/G cycles | 64 tracked bins, one every 4 cycles | testbench workload |
| Stall | one cycle from its register to every load, no exception | slack +205.5 ps to registers, +271.2 ps to clock gates, +427.6 ps to SRAM enables (release 2.0: +266.4, +327.9, +488.5) | `make eco1-checks`, runs 022 and 023 |
| Clock skew | at most 80 ps | 57.4 ps (release 2.0: 18.0 ps), the fine stage's registers behind the ECO's new clock gate latest; port-register skew 7.1 ps | sign-off clocks, runs 022 and 023 |
| Insertion delay | at most 350 ps | 188.5 ps, the sign-off's clock latency, as in release 2.0; 253.3 ps to the latest sink on the flow's extraction (release 2.0: 212.0 ps) | sign-off clocks; `make eco1-checks` |
| Modes | functional, and scan shift at 100 MHz | both timed at SS, TT and FF; shift passes through all 16 chains, the ECO's 121 new flops stitched into their clock's chains | sign-off; scan shift check |
| Outline | rectangle, aspect 0.8 to 1.25, 54 % utilization; die at most 21,000 um2 (goal) | release 2.0's: die 144.504 x 144.450 um (20,874 um2), core 140.184 x 140.130 um; placement kept at 53.80 %; 57.8 % routed | frozen and placement checks; floorplan check with the kept placement |
| Pins | as release 2.0 (the abstract of the ECO) | LEF equal to release 2.0's pin table in size and every pin shape, and to release 1.1's in names, directions, layers, edges and order | `make eco1-views` (check-lef-reference, check-lef-order) |
| Frozen design | release 2.0's final database: ports, pins, pin order, outline, placement of every cell outside the changed logic | all kept; 3,159 cells out (the exceptions), 6,775 in, 0 moved, 0 resized, 34,814 nets routed again | sign-off frozen and goals, runs 022 and 023 |
| Layers | signals on M1 to M7, power on M8 and M9 | signals on M2 to M7, supply straps on M8 and M9 | sign-off routing, floorplan check |
| Static IR drop | at most 3 % per rail, 4 mW per SRAM | 0.34 % (2.4 mV) at 48.4 mW, 39.0 mW of it SRAMs | sign-off ir |
| SLVT share | at most 35 % of cells | 10.1 % (release 2.0: 8.3 %) | `make eco1-checks` |
| Size | about 48,000 placed instances (plan estimate) plus six SRAMs | 61,354 placed standard cells (release 2.0: 57,738), 51,904 at synthesis; 3,502 hold buffers | sign-off placement and size; `scripts/area_by_unit.py` on the final netlist |
| Verification | coverage 90 %, mutants 85 % and 70 % | by the twelve runs alone: lines 99.0 %, branches 97.8 %, mutants 28 of 30 and 19 of 20; with the 14 extra runs 99.4 % and 98.4 % | sign-off coverage and mutants, runs 022 and 023 |
| Phase error of H with a phase step every block | at most 1.0 degree at every supported lambda, steps of 0.05 to 20 degrees | bench: 0.088 degree at lambda 0.98 (phase_error run); model: at most 0.77 degree up to lambda 0.98, 1.03 at 0.99, 1.69 at 0.995, 3.35 at 0.998, 5.44 at 0.999 (release 2.0 with measured steps: 1.09, 2.09, 4.19, 10.43, 14.46); **missed above lambda 0.98** | goal on the bench figure; `python3 model/bias.py` on the patched model (specification, section 4.9) |
| Magnitude bias of H with a phase step every block | within 2 points of the static channel at every supported lambda, static column no worse | at most 1.86 points (lambda 0.999); static column unchanged (release 2.0 with measured steps: 5.14 points at 0.999) | `python3 model/bias.py` |
| Early decision block | refused without corrupting any bin, counted in a sticky flag and a saturating count on the register port | refused and counted in REFUSED; later blocks bit-exact with the model in the gap, reset and clear runs | testbench runs refusal, gap_short, gap_one, gap_control, refused_* |
| G check | elaboration stops at G other than 32 or 64 | stops at G = 128 and 16 in synthesis, the simulator and Verilator (warning only with `-Wno-fatal`); g32 run passes | run 022 |

The sign-off command's own notes say what its layout checks cover, and they
are repeated here in its terms (runs 022 and 023 for release 2.1, runs 020 and
021 for release 2.0). DRC: the kit's deck ran on 45 of the die's 225 windows
(`--seed` draws others), with 0 violations, and 138,351 markers (136,855 in
release 2.0) in 18 rules that stock blocks break too, which are not judged. LVS:
ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells'
pins and no device was extracted; the SRAMs were traced to their pins and not
checked inside. RTL against the final netlist: the sign-off's RTL check
compared them with `scan_en` at 0 and the scan outputs left out, and is not a
full proof: 1,290 of its 27,861 compare points (`u_phase.best_lag` and others)
rest on 20,000 random cycles (release 2.0's figures; the release 2.1 check
passed on the patched RTL). For release 2.1 the sign-off's equivalence check
proved the ECO's final netlist equal to the resynthesized patched RTL. The
project's own equivalence run (`make equivalence-final`) proved release 2.0's
final netlist, with its tree, hold and ECO buffers, equal to the RTL at its
outputs and SRAM pins (EQUIVALENT, 972 compare points, registers not paired
one to one, `scan_en` held at 0, scan outputs not compared); see run 020; the
same job for the ECO's layout (`make equivalence-eco1`) was not run. Gate-level
simulation of the twelve bench runs passes on the synthesized and the final
netlist of both releases. Paths through the SRAMs
and the SRAM power rest on the kit's typical-only SRAM view and the assumed
4 mW per SRAM, so those figures are estimates. `cht` is the only level, so
there is no hierarchy to time flat.

## What is closed and what is open

Closed: every check of the sign-off command and every own check in the table
above, each of which is also planted with a fault that the sign-off run shows
it catching (`[[fault]]` entries of [signoff/cht.toml](signoff/cht.toml) and,
for the ECO's own checks, of [signoff/cht_eco1.toml](signoff/cht_eco1.toml)).
ECO 1 is made on release 2.0's routed database with its abstract, outline and
the placement of every cell outside the changed logic kept; the decision-block
gap guard and the G check are specified, modelled, reviewed and tested. The
placed utilization target of 54 % is met in the outline of release 2.0
(53.80 %), and the floorplan check holds it between 53.5 % and 54.0 %: it fails
on release 1.1's placement (47.7 %) and on release 1.0's (56.5 %). The abstract
keeps every pin of release 1.1 in name, direction, layer, edge and order. The
findings of every review, with the test or run that covers each, are in
[doc/design_review.rst](doc/design_review.rst). `tb/pending` lists no open
item.

Open, each with its reason:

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
- The planned size: the plan estimated about 48,000 placed instances; release
  2.1 has 61,354 placed standard cells and release 2.0 57,738 (taps and fill
  left out); the specification's planned size (section 10.1) is release 2.0's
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
  applied one block late, and two refusals less than 64 cycles apart can go
  uncounted (design review, section 8).
- Verilator, as the sign-off bench builds it (`-Wno-fatal`), only warns at an
  unsupported G; the synthesis and the simulator stop.
- Weaknesses found by probes and reviews that stay listed are in
  doc/design_review.rst, section 9.

## Building

`make` rebuilds every result from the committed files and the installed tools.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist `build/synth/cht.v` |
| `make floorplan`, `pdn`, `placed` | floorplan with the pins from the written order, power grid, placement and scan chains (`build/pnr/detail_place`) |
| `make cts_trial`, `cts`, `route`, `eco`, `finish` | clock tree, routing, ECO and the final layout with GDS (`build/pnr/final`) |
| `make views` | hand-off views from the final layout: GDS, LEF, SS and FF Liberty, SPEF, netlist and stand-alone constraints for both modes at both corners (`build/views`), then `make check-views`; then release 2.1's (`make eco1-views`) |
| `make check-views` | checks of the views: `check-abstract` (LEF pins against the layout), `check-lef-reference` (size and pins equal to release 2.0's pin table), `check-lef-order` (names, directions, layers, edges and order equal to release 1.1's, positions left out), `check-liberty` (arcs of every port, FF faster than SS), `check-view-sdc` (each constraints file read alone) |
| `make signoff` | the whole flow, the views, the sign-off command and the own checks, for release 2.0 (`signoff/cht.toml`) and then for ECO 1 (`signoff/cht_eco1.toml`, `make eco1-checks`) |
| `make eco1-src`, `eco1-synth`, `eco1-diff` | ECO 1: the patches of `eco/` applied to a copy of the sources (`build/eco1/src`), its synthesis with release 2.0's script, and the changed logic against release 2.0's netlist (`scripts/eco_diff.py`) |
| `make eco1-layout`, `eco1-finish` | the ECO on release 2.0's final database (`flow/eco1.tcl`, steps edit and route) and the frozen finish on it (`build/eco1/pnr/final`) |
| `make eco1-cases`, `eco1-sim TEST=name`, `eco1-g32` | the patched bench's cases written by the patched generator, one patched bench run, the run at G = 32 |
| `make eco1-views` | release 2.1's views from the ECO's final layout (`build/eco1/views`), the Liberty area set to the footprint, then the checks of the views |
| `make eco1-checks` | the own checks on the ECO's layout: frozen exceptions against the removed cells (`eco1-frozen-check`), floorplan with the kept placement, SLVT, stall slack, skew, scan shift, four-state run, the 14 extra runs and the run at G = 32 |
| `make checks` | own checks on the final layout: floorplan, pin order and scan targets, SLVT share, `stall-slack` (worst stall slack by kind of load, with the worst paths in `stall_paths.rpt` beside its log), `clock-skew`, `scan-sim` (shift through every chain), `xcheck` (four-state run), `sim-extra` (the five bench runs beside the sign-off bench's twelve) |
| `make equivalence`, `make equivalence-final`, `make early` | equivalence of the placed netlist with the RTL, the same for the final layout's netlist after the ECO, early sign-off of the placed DEF |
| `make sim TEST=name` | one testbench run of `tests/cases/name` |
| `make model`, `make cases` | the model's own run, and the testbench cases regenerated from the model |
| `make picture` | `doc/cht_layout.png` from the final layout |
| `make area-by-unit`, `make hold-before-repair`, `make worst-paths` | cell area by unit, function and kind and hold buffers by the endpoints they feed (`MEASURE_BUILD=` another build), hold before repair on the clock-tree stage, worst setup and hold paths of a stage (`PATHS_STAGE=`, global route by default) |

`python3 model/selftest.py` checks the model's arithmetic against floating
point and `python3 model/bias.py` prints the bias table of the specification.

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst); everything that names those
tools stands in `tools/`. It also uses OpenROAD and OpenSTA (pictures and the
view checks), KLayout (GDS merge), Verilator, Python 3 and ImageMagick.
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
| `signoff/` | sign-off configurations (release 2.0 and ECO 1) and the locked limits |
| `eco/` | ECO 1's patches on release 2.0's RTL, model, bench and generator |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `tools/` | tool recipes, synthesis script, tool versions |
