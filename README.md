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

Main holds release 2.3's design as plain sources (ECO 1's and ECO 3's changes
folded into the RTL, model, bench and generator at commit 23fdb4a) with three
fixes of its function, made before any change for speed:

- **Cut gap** ([run 031](runs/031_cut_gap_snapshot.rst), commit eb34b3b): a
  decision block that starts less than 23 enabled cycles after a refused pair
  0 beat cut the block before it is refused and counted, so a slot's two
  updates are always 24 or more enabled cycles apart (interface, section
  5.2). Releases 2.1 to 2.3 accepted it at L and could read a slot before the
  cut block's write landed.
- **Snapshot after a configuration reset** (run 031, commit eb34b3b): the
  register side drops the first status snapshot after a configuration reset,
  which could be older than the last copy, and the interface bounds in
  `cfg_clk` edges when a read of STATUS or ACTIVE returns a snapshot taken
  after a copy, a configuration reset or a core reset (section 6.2).
- **Commit handshake** ([run 032](runs/032_commit_handshake.rst), commit
  dcb974e): after a configuration reset the register side sends no request
  before it has seen the core's acknowledge low, and a COMMIT with no commit
  pending loads the hold register at its write, however long it then waits
  (interface, section 7). Releases 1.0 to 2.3 could lose a COMMIT made as the
  first access after a configuration reset during a stall, and a COMMIT that
  had to wait took register values written after it; the rules for their
  integrators stand in the release history, section 7.5.

Main is no release: `make` builds its own layout, release 2.3 stays the
signed-off release, and main's ID still reads release 2.3's revision (0x03)
until release 3.0 (0x04). The ECO scripts and patches of releases 2.1 to 2.3
stand in [eco/](eco/README.rst), as at release 2.3's commit, where they run.

![Layout of main's own design, run 032: the same floorplan, SRAMs on the south edge](doc/main_layout.png)

Main's own layout at 880 MHz, built anew from the mended RTL in release 2.0's
outline, run 033 (clean clone of commit 8d1a851, `make signoff`): SIGNOFF
OPEN, so main is not signed off. 29 checks of the sign-off pass (setup +36.8
ps at SS, hold +12.9 ps at FF, 48.19 mW, IR drop 0.34 %, DRC and LVS clean,
equivalence and RTL match, gate-level bench 24 of 24, coverage 99.63 % of
lines and 98.69 % of branches, mutants 28 of 30 and 19 of 20, record) and one
is open: faults, whose four floorplan faults stand in `signoff/pending`
because the floorplan check fails its utilization bound on the clean layout
(54.30 % placed, against 54.0 %). `make signoff` runs the floorplan check
against its row `floorplan_utilization` and passes it only as that row lists
it. `runs/signoff.csv` holds main's figures from run 032, which run 033 gave
again. The project's own checks on that layout pass, all but the floorplan
check's utilization (skew 23.4 ps, insertion 199.2 ps, stall +213.7 ps, SLVT
9.1 %, scan shift, four-state runs, the 29 extra runs, G = 32). The sign-off's
function checks of `cht_1000` (1,000 MHz) pass too (lock, design, bench,
coverage, mutants; run 032). The extra run entry_rounding (run 033) moves
tracked bins so that the entry update rounds off exactly 2^17 - 1 or 2^17,
where a rounding constant one LSB off changes the matrix.

## Speed grade 1,000 MHz

Measured in [run 029](runs/029_grade_measure.rst): release 2.3's own final
database timed at 1.000 ns misses by 114.9 ps (1,112 endpoints, register to
register through multipliers and carry-save sums in the update and phase
units), while the same RTL synthesized and laid out by the unchanged flow at
1.000 ns met it in a trial (+32.2 ps setup and +13.1 ps hold at the sign-off's
timing, 54.8 mW at 1,000 MHz, 55.3 % placed in release 2.0's outline, so the
grade needs a new outline). Run 031 placed the fixed RTL at 1.000 ns through
the clock tree in a build of its own: +16.3 ps setup and +12.9 ps hold after
the tree (run 029's trial: +10.2 and +14.0 ps), the fixes' own registers at
+181.6 ps or more; run 032 built the RTL with the mended commit handshake the
same way: +16.9 ps setup and +13.9 ps hold after the tree. Targets: [specification](doc/specification.rst), section
15; plan: [doc/grade_plan.rst](doc/grade_plan.rst), reviewed twice (design
review, sections 11 and 12). The grade's implementation (release 3.0) is not
started.

## Open

Open on main; the items of released versions, with the rules an integrator
needs, stand in [doc/history.rst](doc/history.rst) under each release.

- STATUS[31:16] and ACTIVE after a core reset: the bound (9th `cfg_clk` edge after the core becomes ready) is derived, not simulated; an earlier read can return a snapshot from before the reset, or one that mixes bits from before and after it, and the RTL is unchanged (interface, sections 6.2 and 8.1; design review, section 12, R11).
- ID cannot tell main's fixes from release 2.3 until release 3.0 reads revision 0x04 (design review, section 12, R9).
- The snapshot bound is derived for synchronizers that resolve one edge late, but simulation resolves every one at the first edge, so only the early case is run; the generator's copy bound counts no stall between a read's request and its sampling edge (about 7 `clk` cycles of slack at 0.57 ns) and rests on the model's commit delay of at most 80 lines (run 031).
- snapshot_reset catches the first snapshot after a reset shown instead of dropped at 0.57 to 1.136 ns, but not at 1.6 ns (run 031).
- The floorplan check of main's own placement at 880 MHz fails only its utilization bound (54.30 % in release 2.0's outline, above 54.0 %; runs 032, 033): row `floorplan_utilization` of `signoff/pending` and a listed miss of the landing checks, until an outline sized for the netlist (the grade's).
- Main's whole sign-off at 880 MHz is SIGNOFF OPEN on faults: the four floorplan faults (floorplan_targets, scan_targets, utilization, pin_order) cannot be judged while the clean layout fails the floorplan check's utilization, and stand in `signoff/pending` (run 033).
- A Verilator build of the bench with a random start state fails about half its seeds on the first output sample ("east valid during core reset" at 0.852 ns): the valid outputs reset synchronously and no edge has seen the reset by then (reasoned, not traced); the sign-off's gate-level runs from random starts pass (run 033).
- The commit handshake's runs: that a waiting COMMIT is copied before the one queued behind it is not checked (the two copies come inside the snapshot bound); the runs' stalls start 6 to 21 `clk` cycles after the copy, at the COMMIT's acknowledge, not in the first enabled cycles; the copies after a stall or a reset notice are placed in the vectors by estimate, within the commit-delay spread; they run at G = 64 only (run 032).
- The integrator rules for the commit handshake of releases 1.0 to 2.3 are reasoned from the causes and were not simulated on those releases (run 032).
- Phase error of H misses 1.0 degree above lambda 0.98 (5.44 at 0.999): a row of `signoff/pending` (run 022).
- Release 2.3's hand-over mutant "core reset's condition stuck at 0" survives at every allowed clock ratio: in simulation it needs a `cfg_clk` period above 17.5 `clk` periods (design review, section 11, T3; run 030).
- Mutants that the sign-off's draw leaves: 12, 30 and 90, each argued (design review, section 9; runs 031, 032).
- Plan items G5 (phase-unit positions one cycle off) and G6 (two stall-slack scripts 58.6 ps apart) (design review, section 11).
- After a pair 255 beat, bursts of four or more refused blocks 1 cycle apart, or three or more 2 apart, need G = 32 and are in no run.
- The clock gates are not at one depth, as the plan asks (run 005).
- A refused block, or a bin block that gets no decision block, can leave a phase step applied one block late (interface, section 5.5; design review, section 8).
- Verilator, as the sign-off bench builds it (`-Wno-fatal`), only warns at an unsupported G.
- Design review Q9: four settle cycles of `cfg_clk` after a configuration reset, no margin.
- The hand-over holds for a `cfg_clk` period shorter than 16 `clk` periods.
- Size: 58,373 placed cells on main (run 032; release 2.3: 61,354 logic cells) against the plan's estimate of about 48,000.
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
There is one now, in the open items: the floorplan check's utilization.
`make checks` holds the same failure to its row in `signoff/pending`
(`scripts/pending_check.py`).

`make views`, `equivalence`, `early`, `g32` (the runs at G = 32),
`grade-timing` and `picture` are described in the Makefile and checks.mk;
`CORE_PERIOD_PS=1000` builds at the grade's period, and `make picture PICTURE=doc/main_layout.png` draws main's own layout (run 032). `signoff/cht.toml` signs
off at 880 MHz and `signoff/cht_1000.toml` at 1,000 MHz (`design_1000.json`,
written by `scripts/grade_design.py`).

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
