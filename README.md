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

## Targets and results

The block is signed off and released as v1.0. `make signoff` from a clean
checkout of commit c6e4742 rebuilt it to GDS and ended in SIGNOFF PASS (29
checks passed), with every own check passing and every figure equal to run
013's, and `signoff run signoff/cht.toml --release` then passed as well
([runs/014_release.rst](runs/014_release.rst)). The figures below come from
run 013 ([runs/013_closure_signoff.rst](runs/013_closure_signoff.rst)), the
sign-off of the same layout in the working tree, and from `make checks` on it;
run 014 repeated each of them.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 880 MHz (1.136 ns) at SS, 0.63 V, 100 C, 5 % OCV, 35 ps setup uncertainty | setup slack +38.0 ps at SS, +330.0 ps at TT, +366.5 ps at FF; shift mode +920.7 ps at SS | sign-off slack, run 013 |
| Hold | met at FF and SS, 8 ps uncertainty | +10.2 ps at FF, +20.2 ps at TT, +26.8 ps at SS | sign-off slack, run 013 |
| Configuration clock | 110 MHz, asynchronous | timed in both modes; every crossing listed and of its scheme | sign-off slack and crossings, run 013 |
| Port budgets | inputs 450, 400 (decisions), 620 ps (stall); outputs 500 ps; register port 4 ns | constraints at the budgets; delivered as numbers against the clock pins | sign-off sdc, run 013; `make views` |
| Latency | fixed, at most 32 enabled cycles | 22 enabled cycles in every run, spread 0 | testbench, 12 runs, run 013 |
| Throughput | one update every 256/G cycles | 64 tracked bins, one every 4 cycles | testbench workload, run 013 |
| Stall | one cycle from its register to every load, no exception | slack +266.6 ps to registers, +206.9 ps to clock gates, +354.3 ps to SRAM enables | `make checks`, run 013 |
| Clock skew | at most 80 ps | 25.2 ps; port-register skew 13.7 ps | sign-off clocks, run 013 |
| Insertion delay | at most 350 ps | 188.8 ps | sign-off clocks, run 013 |
| Modes | functional, and scan shift at 100 MHz | both timed at SS, TT and FF; shift passes through all 16 chains | sign-off, scan shift check, run 013 |
| Outline | rectangle, aspect 0.8 to 1.25, 54 % utilization; die at most 23,500 um2 (goal) | die 153.36 x 153.09 um (23,478 um2), core aspect 0.998, 56.5 % placed, 59.8 % routed | floorplan check and sign-off placement, runs 012, 013 |
| Pin order | written for every edge | placed from the written tables, checked in order, layer, track and pitch | floorplan check, run 013 |
| Layers | signals on M1 to M7, power on M8 and M9 | signals on M2 to M7, supply straps on M8 and M9 | sign-off routing, floorplan check, run 013 |
| Static IR drop | at most 3 % per rail, 4 mW per SRAM | 0.34 % (2.4 mV) at 48.9 mW, 39.0 mW of it SRAMs | sign-off ir, run 013 |
| SLVT share | at most 35 % of cells | 8.0 % | `make checks`, run 013 |
| Size | about 48,000 placed instances (estimate) plus six SRAMs | 73,813 placed standard cells without taps and fill (77,564 with the 3,751 taps), 63,093 at synthesis | sign-off placement, run 013 |
| Verification | coverage 90 %, mutants 85 % and 70 % | lines 98.2 %, branches 97.0 %, mutants 30 of 30 and 17 of 20 | sign-off coverage and mutants, run 013 |
| Magnitude bias of H with a phase step every block | within 2 points of the static channel at every supported lambda, static column no worse | at most 1.84 points (lambda 0.999); static column unchanged | `python3 model/bias.py`, model of commit efec96e |

All figures of run 013 come from the layout of commit 9dca175 (the RTL and flow; later commits change tests and documents). DRC and LVS
pass, the final netlist is proved equal to the RTL, and gate-level simulation
of the twelve runs passes on the final netlist. Paths through the SRAMs and the
SRAM power rest on the kit's typical-only SRAM view and the assumed 4 mW per
SRAM, so those figures are estimates. `cht` is the only level, so there is no
hierarchy to time flat.

## What is closed and what is open

Closed: every check of the sign-off command and every own check in the table
above, each of which is also planted with a fault that the sign-off run shows
it catching (`[[fault]]` entries of [signoff/cht.toml](signoff/cht.toml)). The
findings of every review, with the test or run that covers each, are in
[doc/design_review.rst](doc/design_review.rst).

Open, each with its reason:

- The block has 73,813 placed standard cells (taps and fill left out), 54 % over against the estimate of 48,000 placed
  instances, at G = 64, the smallest G that the plan allows with this hardware.
  Nothing was cut or padded to reach the estimate. Area recovery (time-shared
  P-update multipliers, the P, u and 1/lambda delay lines) is later work.
- The placed utilization is 56.5 %, 2.5 points above the 54 % target and within
  the floorplan check's tolerance of 3 points. The 54 % outline of the final
  netlist (about 26,600 um2) lies beyond the die-area goal, so the die is the
  largest outline within the goal (run 012).
- H lags its true angle by up to 9 degrees at lambda 0.999 with a phase step in
  every block, from the fixed error of the vectoring CORDIC for a constant step
  (doc/specification.rst, section 4.9).
- The clock gates are not at one depth, as the plan's clock structure asks;
  skew and insertion meet their limits without it (run 005).
- Weaknesses found by probes and reviews that stay listed are in
  doc/design_review.rst, section 6.

## Building

`make` rebuilds every result from the committed files and the installed tools.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist `build/synth/cht.v` |
| `make floorplan`, `pdn`, `placed` | floorplan with the pins from the written order, power grid, placement and scan chains (`build/pnr/detail_place`) |
| `make cts_trial`, `cts`, `route`, `eco`, `finish` | clock tree, routing, ECO and the final layout with GDS (`build/pnr/final`) |
| `make views` | hand-off views from the final layout: GDS, LEF, SS and FF Liberty, SPEF, netlist and stand-alone constraints for both modes at both corners (`build/views`), then `make check-views` |
| `make check-views` | checks of the views: `check-abstract` (LEF pins against the layout), `check-lef-reference` (size and pins equal to release 1.0's), `check-liberty` (arcs of every port, FF faster than SS), `check-view-sdc` (each constraints file read alone) |
| `make signoff` | the whole flow, the views, the sign-off command and the own checks |
| `make checks` | own checks on the final layout: floorplan, pin order and scan targets, SLVT share, `stall-slack`, `clock-skew`, `scan-sim` (shift through every chain), `xcheck` (four-state run), `sim-extra` (the four bench runs beside the sign-off bench's twelve) |
| `make equivalence`, `make equivalence-final`, `make early` | equivalence of the placed netlist with the RTL, the same for the final layout's netlist after the ECO, early sign-off of the placed DEF |
| `make sim TEST=name` | one testbench run of `tests/cases/name` |
| `make model`, `make cases` | the model's own run, and the testbench cases regenerated from the model |
| `make picture` | `doc/cht_layout.png` from the final layout |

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
| `model/`, `tests/` | bit-exact Python model, case generator, fault planter, generated cases, planted bad inputs and the pin table of release 1.0 |
| `tb/` | top-level testbench, scan shift bench, four-state bench |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | layout scripts and settings by stage, with the pin order |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `tools/` | tool recipes, synthesis script, tool versions |
