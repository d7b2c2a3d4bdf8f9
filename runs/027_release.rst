=====================================
Run 027: Release 2.3, Clean Checkout
=====================================

``make signoff`` ran at 8 threads in a fresh clone of commit 4e7b7f2 beside
the locked files, with an empty build folder. It started at 05:38 and ended
at 08:09 UTC on 2026-12-22 (2 h 31 min), exit status 0, with nothing run by
hand in between. Memory, sampled every 30 s, peaked at 23.6 GB during release
2.0's sign-off. Commit 4e7b7f2 changes no build input against 6147158, the
commit of run 026's last sign-off.

Two earlier clean runs (b1c8d82 and 6147158) were started and stopped by
hand; run 026 says why. Nothing of them is counted here.

The figures below were read from the run's logs and reports while the run
ended. Those logs and the build folder lay outside the checkout, on a machine
that was replaced afterwards, and were lost with it; what stands of them is
this record. Run 028 repeated this run on the new machine, with the same
files and figures.

Rebuilt
=======

Every layout came out byte for byte as in the working tree:

====================================  ================  ==================
File                                  sha256            As in
====================================  ================  ==================
Release 2.0 netlist                   ``6c924881...``   runs 019 to 026
Release 2.0 final DEF                 ``5baf0ba8...``   runs 021 to 026
ECO 1 netlist (patched RTL)           ``541d9f82...``   runs 022 to 026
Release 2.1 final DEF                 ``ddc5a201...``   runs 022 to 026
ECO 2 plan of the clusters            ``af830c31...``   runs 024 to 026
Release 2.2 final DEF                 ``a5b14b74...``   runs 024 to 026
ECO 3 patched synthesis               ``c01c8e45...``   run 026
ECO 3 map of the fix                  ``dc7ae2f0...``   run 026
Release 2.3 final DEF                 ``e12a98ef...``   run 026
====================================  ================  ==================

Sign-off
========

In the order of ``make signoff``:

- ``make views``: the views of releases 2.0, 2.1, 2.2 and 2.3, each checked;
  every LEF equal to release 2.0's pin table (627 pins, 780 shapes) and to
  release 1.1's order (294 west, 219 east, 112 north); the Liberty area of
  releases 2.1 to 2.3 the footprint (20,873.6 um2); release 2.3's models with
  the leakage of the layout (1,371,271,479.7 pW at SS, 826,540,683.0 pW at
  FF), checked against ``scripts/leakage.tcl``; the stand-alone constraints
  of both modes at both corners, each read alone against the model and the
  netlist.
- ``signoff run signoff/cht.toml`` (release 2.0): SIGNOFF PASS, 30 passed;
  not applicable: frozen, antenna, rebuilt, levels.
- ``make checks`` (release 2.0): all pass; SLVT 8.3 %, stall slack +266.4 ps
  to registers, skew 21.8 ps and insertion 212.0 ps on the flow's
  extraction, scan shift through 16 chains (9,051 flops), the four-state run
  and the five extra runs.
- ``signoff run signoff/cht_eco1.toml`` (release 2.1): SIGNOFF PASS, 31
  passed; not applicable: antenna, rebuilt, levels.
- ``make eco1-checks`` (release 2.1): all pass, the run at G = 32 included;
  stall slack +205.5 ps.
- ``signoff run signoff/cht_eco2.toml`` (release 2.2): SIGNOFF PASS, 31
  passed; not applicable: antenna, rebuilt, levels.
- ``make eco2-checks`` (release 2.2): all pass: the spare check (61
  clusters, 854 cells, farthest logic cell from a spare of each kind 25.92 to
  28.32 um against 30 um), the wire check (0 of 67,963 nets changed, 122
  new), the floorplan check with the kept placement (53.80 %), SLVT 10.1 %
  and 9.9 % with the spares, stall slack +205.5, +271.2 and +427.6 ps, skew
  63.1 ps and insertion 253.3 ps, scan shift, the four-state run and the 14
  extra runs.
- ``signoff run signoff/cht_eco3.toml`` (release 2.3): SIGNOFF PASS, 31
  passed; not applicable: antenna, rebuilt, levels.
- ``make eco3-checks`` (release 2.3): all pass: the spare check with the 38
  used spares apart (694 left; reach within 33 um, NAND2 32.67 um, AOI21
  31.00, OAI21 30.54, XOR2 30.08, the other six kinds within 30 um), the net
  check (2 dropped, 38 new, 8 tapped, 15 tie, 68,060 nets of the start
  unchanged, the fix's wires on M1 to M4 only), the frozen exceptions (the 6
  used spare flops), the floorplan check with the kept placement (53.80 %;
  9,171 of 9,171 flops chained, 116 tied spare flops outside the chains, the
  fix's 6 flops listed apart), SLVT 10.1 % and 9.9 %, stall slack +205.5 ps
  to registers (357 reached), +271.2 to clock gates and +427.6 to SRAM
  enables, skew 63.1 ps and insertion 253.3 ps, scan shift through 16 chains
  (2,589 bits), the four-state run, the 19 extra runs, the five new runs
  failing on release 2.2's design (make eco3-base-runs), the changed logic's
  mutants (107 of 122 caught, 87.7 %, bar 85 %; 75 of 90 in control logic,
  83.3 %, bar 70 %; 15 survivors with hand-derived arguments, not proofs) and
  the five new runs on the final netlist (5 of 5).

Figures of release 2.3 from this run: setup slack +27.456 ps at SS, +328.9 at
TT, +366.5 at FF, shift +888.2 at SS; hold +11.636 ps at FF, +21.0 at TT,
+32.2 at SS; skew 57.35 ps, port skew 7.2 ps; 48.380 mW on the workload at
TT, 0.8719 mW of it leakage; IR drop 0.34 %; 62,208 placed cells (61,354 of
the logic, 854 spare and tie cells), 58.39 % routed utilization; wire
324,948 um; DRC 0 violations, 138,171 stock markers not judged; goals:
cells_added, cells_removed, cells_moved and cells_resized 0, nets_rerouted 63.
These are run 026's figures to the last digit given there.

Release bars
============

``signoff run signoff/cht_eco3.toml --release`` in the same clone and build
after ``make signoff``, from 09:11 to 09:36 UTC: SIGNOFF PASS, 31 passed; not
applicable: antenna, rebuilt, levels; record 23 of 23. The release bars count
the sign-off bench's twelve runs alone: lines 99.0 % (1,070 of 1,081) and
branches 97.9 % (366 of 374), mutants 28 of 30 (93.3 %) and 19 of 20 in
control logic (95 %), survivors 12, 30 and 90 as in releases 2.1 and 2.2. The
lock check passed (72 locked files, no pending row off the locked list);
``signoff/pending`` holds the project's own row on the phase error, which no
check names.

Release 2.3 is commit 4e7b7f2; an annotated tag v2.3 names it in this clone.
The records and docs that followed it change no build input.

What went unchecked
===================

As in run 026: the project's own equivalence job on release 2.3 is not run
by ``make signoff`` and did not decide in run 026; the fix's six flops are
outside the scan chains; the spares left reach some cells of the phase unit
beyond 30 um (above).
