# Teramo-CHT channel tracker

`cht` is the 2x2 MIMO decision-directed channel tracker of a 60 GHz
single-carrier modem, built as a flat hard macro in ASAP7 at 880 MHz. In each
data block of 288 cycles it updates the channel matrix H and the
inverse-correlation state P of G = 64 tracked bins by exponentially weighted
recursive least squares, rotating H by phase steps measured on the Golay guard
interval, and sends each updated matrix and the block's four phasors to the
equalizer. The state sits in four 128x64 SRAMs and the received bins wait in
two more.

![Layout of cht, release 2.3: six SRAMs on the south edge, logic above](doc/cht_layout.png)

## Targets and results

Release 2.3's figures (commit 4e7b7f2), from its sign-off and checks in run
026, which release runs 027 and 028 gave again; spare cells counted apart from the logic. SRAM
paths and SRAM power rest on the kit's typical-only SRAM view and 4 mW assumed
per SRAM, so they are estimates. Details and earlier releases:
[doc/history.rst](doc/history.rst).

| Target | Specification | Release 2.3 | Run |
|---|---|---|---|
| Core clock | 880 MHz at SS, 5 % OCV | setup +27.5 ps at SS, +328.9 ps at TT, +366.5 ps at FF; shift +888.2 ps at SS; through the fix +232.3 ps | 026 |
| Hold | met at FF and SS | +11.6 ps at FF, +21.0 ps at TT, +32.2 ps at SS; through the fix +64.0 ps at FF | 026 |
| Configuration clock | 110 MHz, asynchronous | timed; every crossing of its scheme | 026 |
| Port budgets | in 450, 400, 620 ps; out 500 ps; register port 4 ns | met; timing models move up to 28.1 ps against release 2.2's | 026 |
| Latency | fixed, at most 32 enabled cycles | 22 enabled cycles in every run, spread 0 | 026 |
| Throughput | one update every 256/G cycles | 64 tracked bins, one every 4 cycles | 026 |
| Stall | one cycle to every load | +205.5 ps to registers, +271.2 ps to clock gates, +427.6 ps to SRAM enables | 026 |
| Clock skew | at most 80 ps | 57.4 ps; port registers 7.2 ps | 026 |
| Insertion delay | at most 350 ps | 188.6 ps | 026 |
| Modes | functional; scan shift at 100 MHz | both timed; shift through 16 chains (9,171 flops) | 026 |
| Outline | 54 % utilization; die at most 23,000 um2 (21,000 when 2.3 was released) | 144.504 x 144.450 um (20,874 um2); placed 53.80 %; routed 57.80 %, 58.39 % with spares | 026 |
| Pins | as release 2.0 | equal to release 2.0's pin table and release 1.1's order | 026 |
| Frozen design | release 2.2's final database | 0 cells added, removed, moved or resized; V4 and M5 to M9 unchanged | 026 |
| Spare cells | about 1 %, within 30 um | 732 spare and 122 tie cells in 61 clusters; 38 used, 694 left | 026 |
| ECO size | only the fix's nets rerouted | 63 nets changed | 026 |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, the fix M2 to M4 (1,098 um more) | 026 |
| Static IR drop | at most 3 % per rail | 0.34 % (2.4 mV) at 48.4 mW | 026 |
| Power | (no limit) | 48.380 mW on the workload at TT; leakage 1,371.3 uW at SS | 026 |
| SLVT share | at most 35 % of cells | 10.1 % of the logic, 9.9 % with spares | 026 |
| Size | about 48,000 instances (estimate) | 61,354 logic cells, 854 spare and tie cells, 62,208 in all; 3,502 hold buffers | 026 |
| Verification | coverage 90 %, mutants 85 % and 70 % | lines 99.0 %, branches 97.9 %; mutants 28 of 30, 19 of 20; changed logic 107 of 122, 75 of 90 | 026 |
| Phase error of H, a step every block | at most 1.0 degree at every lambda | bench 0.088 degree at lambda 0.98; model 5.44 at 0.999: **missed above lambda 0.98** | 022 |
| Magnitude bias of H, a step every block | within 2 points of the static channel | at most 1.86 points (lambda 0.999) | 022 |
| Early decision block | refused and counted | refused; every refused block sets the flag but where a reset intervenes | 026 |
| Register map revision | ID tells the maps apart | ID reads 0x43485403 | 026 |
| G check | elaboration stops at G other than 32 or 64 | stops at G = 128 and 16 | 022 |

## Releases

| Version | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | c6e4742 | [014](runs/014_release.rst) | first release: closure of the phasor selection, guard-window ownership and rotation carry |
| 1.1 | 0d50cac | [018](runs/018_release.rst) | area recovery: multipliers shared over the slot, scan chains grouped by clock gate; outputs as 1.0 |
| 2.0 | db9f0ab | [021](runs/021_release.rst) | derivative outline at 54 % utilization, die 144.504 x 144.450 um; RTL, netlist and pin order of 1.1 |
| 2.1 | d7f54eb | [023](runs/023_release.rst) | ECO 1 on 2.0's routed database: finer phase step and angle, early decision blocks refused and counted, G checked |
| 2.2 | 7f1a123 | [025](runs/025_release.rst) | ECO 2 on 2.1's routed database: 61 clusters of spare cells, nothing of 2.1 moved or rerouted |
| 2.3 | 4e7b7f2 | [027](runs/027_release.rst) | ECO 3 on 2.2's routed database in metal and vias: 38 spares wired to a request bit, a 5-bit hold count and a toggle, and ID's revision 0x03 |

Releases 1.0 to 2.3 are built from their commits (`make signoff` in a clean
checkout of the commit; tags v1.0 to v2.3 name the same commits). Runs showed
it: 1.0 run 014, 1.1 run 018 (and run 021 rebuilt 1.1's netlist and placement
from a fresh clone), 2.0 run 021, 2.1 run 023, 2.2 run 025, 2.3 runs 027 and
028 (run 028 repeated 2.3's build on a replaced machine: every layout byte
for byte). The ECO patches, make targets and sign-off configurations of
releases 2.1 to 2.3 stand at those commits and are run from a checkout of one
(for example, at release 2.3's commit, `make eco3-views`).

## What main holds

Main holds release 2.3's design as plain sources: ECO 1's and ECO 3's changes
are folded into the RTL, model, bench and generator at commit 23fdb4a. Main
is not yet a release of its own; `make` on main builds the folded design's
own layout, and release 2.3 is the signed-off release. The speed grade of
1,000 MHz is being planned: [specification](doc/specification.rst), section
15, and the plan [doc/grade_plan.rst](doc/grade_plan.rst).

## Speed grade 1,000 MHz

Measured in [run 029](runs/029_grade_measure.rst), before any change for
speed: release 2.3's own final database timed at 1.000 ns misses by 114.9 ps
(1,112 endpoints, all register to register through multipliers and carry-save
sums in the update and phase units; hold at FF +12.4 ps, stall +66.7 ps). The
same RTL synthesized and laid out by the unchanged flow at 1.000 ns, in a
trial build, meets it: +32.2 ps setup and +13.1 ps hold at the sign-off's
timing, +168.2 ps on the same layout at 880 MHz, 54.8 mW at 1,000 MHz, in
release 2.0's outline at 55.3 % placed, so the grade needs a new outline.
Targets: [specification](doc/specification.rst), section 15; plan:
[doc/grade_plan.rst](doc/grade_plan.rst), reviewed from the requirements, the
specification and the plan alone (design review, section 11: six findings
and three from bench runs at other clock ratios, two of them high and open,
G1 and T1 below). The implementation is not started.

## Open

Each item's cause and figures: [doc/history.rst](doc/history.rst).

- **Releases 2.1 to 2.3 read stale state after a cut decision block**: when a refused pair 0 cuts a block and the next block starts fewer than 23 enabled cycles after the cut, a slot's second update can read its state before the first update's write lands, and the matrix misses the model (run `cut_slot_reuse` fails; [run 030](runs/030_ratio_review.rst), design review section 11, G1). Starting the next block 23 or more enabled cycles after a cut avoids it. The fix is the grade's first step; the run is a listed miss of the landing checks until then.
- At a core clock of 1.000 ns the run cfg_reset fails: ACTIVE is answered by a snapshot taken before the commit's copy (run 030; design review section 11, T1): a listed miss of the landing checks until the interface or RTL is changed.
- The bench's power-up resets now wait for two `cfg_clk` edges, which the integration notes (section 4) state for the top; below 1.136 ns REFUSED reads are held to the bench's edge-derived range only (run 030).
- Release 2.3's hand-over mutant "core reset's condition stuck at 0" survives at every allowed clock ratio: in simulation it needs a `cfg_clk` period above 17.5 `clk` periods (run 030).
- Phase error of H misses 1.0 degree above lambda 0.98 (5.44 at 0.999): a row of `signoff/pending` (run 022).
- The project's own equivalence job did not decide release 2.3 (run 026): now a row of `signoff/pending`.
- ECO 1 rerouted every signal net (34,814 changed) and copied its cones whole (run 022).
- Clock skew 57.4 ps since ECO 1 (release 2.0: 18.0 ps), within 80 ps; stall slack to registers +205.5 ps.
- Size: 61,354 placed logic cells against the plan's estimate of about 48,000.
- Release 2.0's outline needs 301 more hold buffers than 1.1 (runs 019, 020).
- Mutant 104 is caught only by the extra run zero_step; 90, 109, 11, 30 survive the twelve runs.
- The clock gates are not at one depth, as the plan asks (run 005).
- A refused block can leave a phase step applied one block late (design review, section 8).
- Verilator, as the sign-off bench builds it (`-Wno-fatal`), only warns at an unsupported G.
- Design review Q9: four settle cycles of `cfg_clk` after a configuration reset, no margin.
- The hand-over holds for a `cfg_clk` period shorter than 16 `clk` periods.
- Bursts of refused blocks that need G = 32 are in no bench run.
- The spares left reach some cells of the phase unit at up to 32.67 um, beyond the 30 um bound.
- The fix's 6 flops stand outside the scan chains; scan does not test them.
- Spare bound 30 um, not 25; a path under about 100 ps of slack may need a nearer spare (run 024).
- Spare flops have no reset or clock; no spare clock gates, full adders or delay cells.
- Release 2.0 corrupts state on an early decision block and elaborates at G = 128 (fixed in 2.1).
- Run 027's logs were lost with the replaced machine; run 028 repeated the run.
- Release 2.3's design placed anew by main's flow fills 54.41 % of release 2.0's core, above the floorplan check's 54.0 % (run 029): a listed miss of the landing checks until the grade's outline.
- Weaknesses kept from the reviews: [design review](doc/design_review.rst), section 9.

## Building

```
make                             # synthesis and placement
make synth                       # netlist, build/synth/cht.v
make placed                      # placement with scan chains
make signoff THREADS=8           # flow to GDS, views, sign-off, own checks
make checks                      # own checks on the final layout
make sim TEST=workload           # one bench run of tests/cases/NAME
python3 tests/gen/make_cases.py  # vectors from the model (--check compares)
.ci/run                          # the landing checks that CI runs
```

`.ci/run` counts its listed misses apart from its failures: a listed miss
must fail exactly as listed (a pass or any other failure fails the step).
There are three now, each in the open items: the floorplan check's
utilization, cfg_reset at 1.000 ns, and cut_slot_reuse.

`make views`, `equivalence`, `fold-equivalence` (this synthesis against
release 2.3's, rebuilt from its commit), `early`, `grade-timing` and `picture`
are described in the Makefile and checks.mk; `CORE_PERIOD_PS=1000` builds at
the grade's period.

Tools: the machine's `signoff` command (the sign-off), make, python3,
Verilator, and the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst); OpenROAD and OpenSTA for the view
checks, KLayout for the GDS merge, ImageMagick for `make picture`.

## Documents

- [doc/](doc/): [specification](doc/specification.rst),
  [interface](doc/interface.rst), [integration notes](doc/integration.rst),
  [design review](doc/design_review.rst), [release history](doc/history.rst)
- [runs/README.rst](runs/README.rst): run table and run records
- [tools/README.rst](tools/README.rst): tool versions, the tool of each step
