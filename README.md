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
[doc/integration.rst](doc/integration.rst).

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

Releases 1.0 and 1.1 stay buildable from their commits, with the tools of
[tools/README.rst](tools/README.rst); a fresh clone of 1.1's commit gave the
same netlist and placement in run 021.

## Targets and results

The block is signed off and released as 2.0. `make signoff` from a clean
checkout of commit db9f0ab rebuilt it to GDS and ended in SIGNOFF PASS (30
checks passed, the lock and record checks included), with every own check
passing, and `signoff run signoff/cht.toml --release` then passed as well
([runs/021_release.rst](runs/021_release.rst)). The figures below come from
run 021 and from `make checks` and `make views` on its build; run 020
([runs/020_outline_signoff.rst](runs/020_outline_signoff.rst)), the sign-off
of the same layout in the working tree, gave the same figures, and compares
them with release 1.1's.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 880 MHz (1.136 ns) at SS, 0.63 V, 100 C, 5 % OCV, 35 ps setup uncertainty | setup slack +25.7 ps at SS, +326.8 ps at TT, +368.4 ps at FF; shift mode +899.7 ps at SS | sign-off slack, run 021 |
| Hold | met at FF and SS, 8 ps uncertainty | +12.1 ps at FF, +22.6 ps at TT, +34.6 ps at SS | sign-off slack, run 021 |
| Configuration clock | 110 MHz, asynchronous | timed in both modes; every crossing listed and of its scheme | sign-off slack and crossings, run 021 |
| Port budgets | inputs 450, 400 (decisions), 620 ps (stall); outputs 500 ps; register port 4 ns | constraints at the budgets; delivered as numbers against the clock pins | sign-off sdc, run 021; `make views` |
| Latency | fixed, at most 32 enabled cycles | 22 enabled cycles in every run, spread 0 | testbench, 12 runs and 5 extra runs, run 021 |
| Throughput | one update every 256/G cycles | 64 tracked bins, one every 4 cycles | testbench workload, run 021 |
| Stall | one cycle from its register to every load, no exception | slack +266.4 ps to registers, +327.9 ps to clock gates, +488.5 ps to SRAM enables | `make checks`, run 021 |
| Clock skew | at most 80 ps | 18.0 ps; port-register skew 6.8 ps | sign-off clocks, run 021 |
| Insertion delay | at most 350 ps | 188.5 ps | sign-off clocks, run 021 |
| Modes | functional, and scan shift at 100 MHz | both timed at SS, TT and FF; shift passes through all 16 chains | sign-off, scan shift check, run 021 |
| Outline | rectangle, aspect 0.8 to 1.25, 54 % utilization; die at most 21,000 um2 (goal) | die 144.504 x 144.450 um (20,874 um2), core 140.184 x 140.130 um, aspect 1.000; 53.80 % placed (held between 53.5 and 54.0 %), 55.8 % routed | floorplan check and sign-off placement, run 021 |
| Pins | as release 1.1 in name, direction, layer, edge and order | abstract equal to release 1.1's in every pin's name, direction, layer, edge and order along the edge (positions left out), and to release 2.0's pin table in size and every pin shape | `make views` (check-lef-order, check-lef-reference), run 021 |
| Pin order | written for every edge | placed from the written tables, checked in order, layer, track and pitch (west 0.336 um) | floorplan check, run 021 |
| Layers | signals on M1 to M7, power on M8 and M9 | signals on M2 to M7, supply straps on M8 and M9 | sign-off routing, floorplan check, run 021 |
| Static IR drop | at most 3 % per rail, 4 mW per SRAM | 0.34 % (2.4 mV) at 48.3 mW, 39.0 mW of it SRAMs | sign-off ir, run 021 |
| SLVT share | at most 35 % of cells | 8.3 % | `make checks`, run 021 |
| Size | about 48,000 placed instances (plan estimate) plus six SRAMs; the planned size is now the measured one (specification, section 10.1) | 57,738 placed standard cells without taps and fill, 51,529 at synthesis; 3,154 of them hold buffers. Release 1.1: 57,359 and 2,853; release 1.0: 73,813 and 7,032 | sign-off placement, run 021; `make area-by-unit` on run 020's build (the same layout) |
| Verification | coverage 90 %, mutants 85 % and 70 % | by the own twelve runs: lines 98.4 %, branches 97.4 %, mutants 28 of 30 and 17 of 20; with the five extra runs 99.3 %, 97.9 %, 28 of 30 and 18 of 20 | sign-off coverage and mutants, run 021 |
| Magnitude bias of H with a phase step every block | within 2 points of the static channel at every supported lambda, static column no worse | at most 1.84 points (lambda 0.999); static column unchanged | `python3 model/bias.py`, model of commit efec96e (the outputs of release 1.1 are bit for bit those of 1.0) |

The sign-off command's own notes say what its layout checks cover, and they
are repeated here in its terms (runs 020 and 021). DRC: the kit's deck ran on 45 of the
die's 225 windows (`--seed` draws others), with 0 violations, and 136,855
markers in 18 rules that stock blocks break too, which are not judged. LVS:
ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells'
pins and no device was extracted; the SRAMs were traced to their pins and not
checked inside. RTL against the final netlist: the sign-off's RTL check
compared them with `scan_en` at 0 and the scan outputs left out, and is not a
full proof: 1,290 of its 27,861 compare points (`u_phase.best_lag` and others)
rest on 20,000 random cycles. The project's own equivalence run (`make
equivalence-final`) proved the final netlist, with its tree, hold and ECO
buffers, equal to the RTL at its outputs and SRAM pins (EQUIVALENT, 972
compare points, registers not paired one to one, `scan_en` held at 0, scan
outputs not compared); see run 020. Gate-level simulation of the twelve bench
runs passes on the synthesized and the final netlist. Paths through the SRAMs
and the SRAM power rest on the kit's typical-only SRAM view and the assumed
4 mW per SRAM, so those figures are estimates. `cht` is the only level, so
there is no hierarchy to time flat.

## What is closed and what is open

Closed: every check of the sign-off command and every own check in the table
above, each of which is also planted with a fault that the sign-off run shows
it catching (`[[fault]]` entries of [signoff/cht.toml](signoff/cht.toml)). The
placed utilization target of 54 % is met in the outline of release 2.0
(53.80 %), and the floorplan check holds it between 53.5 % and 54.0 %: it fails
on release 1.1's placement (47.7 %) and on release 1.0's (56.5 %). The abstract
keeps every pin of release 1.1 in name, direction, layer, edge and order. The
findings of every review, with the test or run that covers each, are in
[doc/design_review.rst](doc/design_review.rst). `tb/pending` lists no open
item.

Open, each with its reason:

- The planned size: the plan estimated about 48,000 placed instances; release
  2.0 has 57,738 placed standard cells (taps and fill left out), and the
  specification's planned size (section 10.1) is now that figure, with the
  reasons for the difference. Nothing was cut or padded to reach the estimate.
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
- H lags its true angle by up to 9 degrees at lambda 0.999 with a phase step in
  every block, from the fixed error of the vectoring CORDIC for a constant step
  (doc/specification.rst, section 4.9).
- The clock gates are not at one depth, as the plan's clock structure asks;
  skew and insertion meet their limits without it (run 005).
- The shared update schedule relies on the interface's gap of at least L
  cycles between decision blocks; a shorter gap would corrupt two updates'
  state (release 1.0 tolerated it). The testbench asserts the gap.
- The RTL is built at G = 32 or 64; every run is at G = 64.
- Weaknesses found by probes and reviews that stay listed are in
  doc/design_review.rst, section 9.

## Building

`make` rebuilds every result from the committed files and the installed tools.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist `build/synth/cht.v` |
| `make floorplan`, `pdn`, `placed` | floorplan with the pins from the written order, power grid, placement and scan chains (`build/pnr/detail_place`) |
| `make cts_trial`, `cts`, `route`, `eco`, `finish` | clock tree, routing, ECO and the final layout with GDS (`build/pnr/final`) |
| `make views` | hand-off views from the final layout: GDS, LEF, SS and FF Liberty, SPEF, netlist and stand-alone constraints for both modes at both corners (`build/views`), then `make check-views` |
| `make check-views` | checks of the views: `check-abstract` (LEF pins against the layout), `check-lef-reference` (size and pins equal to release 2.0's pin table), `check-lef-order` (names, directions, layers, edges and order equal to release 1.1's, positions left out), `check-liberty` (arcs of every port, FF faster than SS), `check-view-sdc` (each constraints file read alone) |
| `make signoff` | the whole flow, the views, the sign-off command and the own checks |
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
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `tools/` | tool recipes, synthesis script, tool versions |
