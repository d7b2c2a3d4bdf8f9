# Teramo-CHT channel tracker

`cht` is the 2x2 MIMO decision-directed channel tracker of a 60 GHz
single-carrier modem, built as a flat hard macro in ASAP7 at 880 MHz. In each
data block of 288 cycles it updates the channel matrix H and the
inverse-correlation state P of G = 64 tracked bins by exponentially weighted
recursive least squares, rotating H by phase steps measured on the Golay guard
interval, and sends each updated matrix and the block's four phasors to the
equalizer. The state sits in four 128x64 SRAMs and the received bins wait in two
more. The specification is [doc/specification.rst](doc/specification.rst) and
the port-level behaviour [doc/interface.rst](doc/interface.rst).

![Layout of cht: six SRAMs on the south edge, logic above](doc/cht_layout.png)

## Targets and results

The block is signed off: the full sign-off run recorded in
[runs/009_signoff.rst](runs/009_signoff.rst), on the layout of commit 3e5c516,
ended in SIGNOFF PASS, and the project's own checks (`make checks`) passed on
the same layout. `make signoff` from a clean checkout of commit 62965b9
repeated both with identical figures
([runs/010_clean_checkout_signoff.rst](runs/010_clean_checkout_signoff.rst)).
The figures below come from those runs.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 880 MHz (1.136 ns) at SS, 0.63 V, 100 C, 5 % OCV, 35 ps setup uncertainty | setup slack +39.7 ps at SS, +373.6 ps at FF | sign-off slack |
| Hold | met at FF and SS, 8 ps uncertainty | +10.8 ps at FF, +28.4 ps at SS | sign-off slack |
| Configuration clock | 110 MHz, asynchronous | timed in both modes; 120 crossings, all listed and of their scheme | sign-off slack, crossings |
| Port budgets | inputs 450, 400 (decisions), 620 ps (stall); outputs 500 ps; register port 4 ns | constraints at the budgets, port-register skew 6.5 ps | sign-off sdc, clocks |
| Latency | fixed, at most 32 enabled cycles | 22 enabled cycles in every run, spread 0 | testbench, 12 runs |
| Throughput | one update every 256/G cycles | 64 tracked bins, one every 4 cycles (product 256) | testbench workload |
| Stall | one cycle from its register to every load, no exception | slack +255.5 ps to registers, +248.2 ps to clock gates, +589.1 ps to SRAM enables | scripts/stall_slack.tcl |
| Clock skew | at most 80 ps | 14.9 ps | sign-off clocks |
| Insertion delay | at most 350 ps | 187.5 ps | sign-off clocks |
| Modes | functional, and scan shift at 100 MHz | both timed at SS, TT and FF; shift passes through all 16 chains | sign-off, scan shift check |
| Outline | rectangle, aspect 0.8 to 1.25, 54 % utilization | die 152.50 x 152.28 um, core aspect 0.999, 55.1 % | sign-off placement |
| Layers | signals on M1 to M7, power on M8 and M9 | signals on M2 to M7, supply straps on M8 and M9 | sign-off routing, floorplan check |
| Static IR drop | at most 3 % per rail, 4 mW per SRAM | 0.34 % (2.4 mV) at 48.6 mW | sign-off ir |
| SLVT share | at most 35 % of cells | 10.0 % | scripts/slvt_share.py |
| Size | about 48,000 placed instances (estimate) plus six SRAMs | 67,595 placed cells at G = 64 | sign-off placement |
| Verification | coverage 90 %, mutants 85 % and 70 % | lines 98.0 %, branches 97.1 %, mutants 29 of 30 and 18 of 20 | sign-off coverage, mutants |

DRC and LVS pass (no marker beyond a stock block's), the final netlist is
proved equal to the synthesized one and to the RTL, and gate-level simulation
of all twelve runs passes on both netlists. Paths through the SRAMs and the
SRAM power rest on the kit's typical-only SRAM view and the assumed 4 mW per
SRAM, so those figures are estimates. `cht` is the only level, so there is no
hierarchy to time flat.

## What is closed and what is open

Closed: every check of the sign-off command and every own check listed above.
The RTL is frozen at commit 04d9efe (runs/README.rst); later RTL changes need a
reason from a report, a review or a failing test.

Open, each with its reason:

- The cell count is 41 % over the estimate of 48,000 at G = 64, the smallest G
  that the plan allows with this hardware (runs 001 and 003). Nothing was cut
  to reach the estimate.
- The second review's case 3 (trailing decisions taking a later block's phase
  step) needs the modem's timing of guard intervals against bin blocks and is
  not fixed (doc/design_review.rst).
- The clock gates are not at one depth, as the plan's clock structure asks;
  skew and insertion meet their limits without it (run 005).
- The magnitude bias of H with a phase step in every block reaches -42 % at
  lambda 0.999 (doc/specification.rst, section 4.9).

## Building

`make` rebuilds every result from the committed files and the installed tools.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist `build/synth/cht.v` |
| `make placed` | floorplan, power grid, placement and scan (`build/pnr/detail_place`) |
| `make finish` | clock tree, routing, ECO and the final layout with GDS (`build/pnr/final`) |
| `make views` | hand-off views: LEF, SS and FF Liberty, SPEF, netlist, SDC, GDS (`build/views`) |
| `make signoff` | the whole flow, the sign-off command and the own checks |
| `make checks` | own checks on the final layout: floorplan, pin order and scan targets, SLVT share, stall slack, scan shift through every chain, four-state simulation |
| `make cases` | regenerates the testbench cases from the model |
| `make equivalence`, `make early` | equivalence of the placed netlist with the RTL, early sign-off of the placed DEF |

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst); everything that names those
tools stands in `tools/`. It also uses OpenROAD (pictures), KLayout (GDS
merge), Verilator, Python 3 and ImageMagick. `.ci/run` is the landing check.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | the project's behavioural model of the SRAM macro |
| `model/`, `tests/` | bit-exact Python model, case generator and generated cases |
| `tb/` | top-level testbench, scan shift bench, four-state bench |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | layout scripts and settings by stage |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `tools/` | tool recipes, synthesis script, tool versions |
