=====================================
Run 025: Release 2.2, Clean Checkout
=====================================

``make signoff`` ran at 8 threads in a fresh clone of commit 7f1a123 beside
the locked files, with an empty build folder and an environment emptied but
for the tool paths, the flow's folder, the kits' folder and the Python of the
GDS merge. It started at 20:56 and ended at 22:45 UTC on 2026-12-21 (1 h 49
min), exit status 0, with nothing run by hand in between. Memory, sampled
every 20 s, peaked at 24 GB during the first sign-off.

A first clean run of commit 7b87c69 was stopped by hand after five minutes,
during release 2.0's layout and before any sign-off, when ECO 2's route step
was changed to keep release 2.1's database (7f1a123, run 024); nothing of it
is counted here.

Rebuilt
=======

Every layout came out byte for byte as in the working tree:

====================================  ================  ==================
File                                  sha256            As in
====================================  ================  ==================
Release 2.0 netlist                   ``6c924881...``   runs 019 to 023
Release 2.0 final DEF                 ``5baf0ba8...``   runs 021 and 023
ECO 1 netlist (patched RTL)           ``541d9f82...``   runs 022 and 023
Release 2.1 final DEF                 ``ddc5a201...``   runs 022 and 023
ECO 2 plan of the clusters            ``af830c31...``   run 024
Release 2.2 final DEF                 ``a5b14b74...``   run 024
====================================  ================  ==================

Sign-off
========

In the order of ``make signoff``:

- ``make views``: the views of releases 2.0, 2.1 and 2.2, each checked; every
  LEF equal to release 2.0's pin table (627 pins, 780 shapes) and to release
  1.1's order; the Liberty area of releases 2.1 and 2.2 the footprint
  (20,873.6 um2); release 2.2's models with the leakage of the layout
  (1,371,279,635.6 pW at SS, 826,541,108.3 pW at FF), checked against
  ``scripts/leakage.tcl``.
- ``signoff run signoff/cht.toml``: SIGNOFF PASS, 30 passed (faults 19 of 19,
  record 22 of 22); not applicable: frozen, antenna, rebuilt, levels.
- ``make checks`` (release 2.0): all pass; SLVT 8.3 %, stall slack +266.4 ps
  to registers, as run 021.
- ``signoff run signoff/cht_eco1.toml``: SIGNOFF PASS, 31 passed; not
  applicable: antenna, rebuilt, levels.
- ``make eco1-checks`` (release 2.1): all pass, the run at G = 32 included;
  stall slack +205.5 ps, as runs 022 and 023.
- ``signoff run signoff/cht_eco2.toml``: SIGNOFF PASS, 31 passed; not
  applicable: antenna, rebuilt, levels. Frozen 20 of 20 (ports, pins,
  pin_order, outline, placement, clock_tree and logic with the 122 spare
  flops of the exception, and the layers V3, M4 to M9 and V4 to V8 with 0
  changes each); goals 12 of 12 (cells_added 854, cells_removed 0,
  cells_moved 0, cells_resized 0, nets_rerouted 122); faults 3 of 3; record
  23 of 23; equiv and rtl against release 2.1's patched netlist and RTL;
  routing 0 violations; DRC 0 violations on 45 of 225 windows.
- ``make eco2-checks`` (release 2.2): all pass: the spare check (61 clusters,
  854 cells, 1,769 inputs tied, 732 outputs open, farthest logic cell from a
  spare of each kind 25.92 to 28.32 um against 30 um), the wire check (0 of
  67,963 nets changed, 122 new), the floorplan check with release 2.0's
  placement (53.80 %; 9,171 of 9,171 flops chained, 122 tied spare flops
  apart), SLVT 10.1 % of the logic and 9.9 % with the spares, stall slack
  +205.5, +271.2 and +427.6 ps, skew 63.1 ps and insertion 253.3 ps, scan
  shift through 16 chains, the four-state run and the 14 extra runs.

Figures of release 2.2 from this run: setup slack +27.456 ps at SS, hold
+12.507 ps at FF; skew 57.35 ps and insertion 188.53 ps (sign-off); 48.369 mW
on the workload at TT, 0.8719 mW of it leakage; 62,208 placed cells (61,354
of the logic, 854 spare and tie cells), 58.39 % routed utilization; wire
323,849 um; coverage 99.4 % of lines and 98.4 % of branches and mutants
93.3 % and 95.0 % with the extra runs.

Release bars
============

``signoff run signoff/cht_eco2.toml --release`` in the same clone and build
after ``make signoff``, ending at 23:17 UTC after about 28 minutes: SIGNOFF PASS, 31 passed; not
applicable: antenna, rebuilt, levels. The release bars count the sign-off
bench's twelve runs alone: lines 99.0 % (1,063 of 1,074) and branches 97.8 %
(363 of 371), mutants 28 of 30 (93.3 %) and 19 of 20 in control logic (95 %),
survivors 12, 30 and 90 as in release 2.1. The lock check passed (71 locked
files, no pending row off the locked list); ``signoff/pending`` holds the
project's own row on the phase error, which no check names.

Release 2.2 is commit 7f1a123; an annotated tag v2.2 names it in this clone.
The records and docs that followed it change no build input.
