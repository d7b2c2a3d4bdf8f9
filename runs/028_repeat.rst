===========================================
Run 028: Release 2.3 Again, Another Machine
===========================================

Run 027's build folder and logs were lost when its machine was replaced. This
run repeats run 027 on the new machine (15 cores, 47 GB), the same way: a
fresh clone of commit 4e7b7f2 (release 2.3) beside the locked files, an empty
build folder, ``make signoff`` at 8 threads with nothing run by hand, then
``signoff run signoff/cht_eco3.toml --release`` in the same clone.

- ``make signoff``: 14:29 to 15:53 UTC on 2026-12-22 (1 h 24 min; run 027
  took 2 h 31 min on the earlier machine), exit status 0.
- ``signoff run signoff/cht_eco3.toml --release``: 15:53 to 16:10 UTC, exit
  status 0.
- Memory used on the machine, sampled every 30 s, peaked at 25.3 GB during
  release 2.3's sign-off. The landing checks (``.ci/run`` in another clone)
  ran beside it from 14:37 to 14:47, the only other work, and are in the
  samples of those minutes (at most 20.7 GB).

Rebuilt
=======

Every file that run 027 lists came out with the same sha256:

====================================  ================
File                                  sha256
====================================  ================
Release 2.0 netlist                   ``6c924881...``
Release 2.0 final DEF                 ``5baf0ba8...``
ECO 1 netlist (patched RTL)           ``541d9f82...``
Release 2.1 final DEF                 ``ddc5a201...``
ECO 2 plan of the clusters            ``af830c31...``
Release 2.2 final DEF                 ``a5b14b74...``
ECO 3 patched synthesis               ``c01c8e45...``
ECO 3 map of the fix                  ``dc7ae2f0...``
Release 2.3 final DEF                 ``e12a98ef...``
====================================  ================

Sign-off
========

- ``signoff run signoff/cht.toml``: SIGNOFF PASS, 30 passed; not applicable:
  frozen, antenna, rebuilt, levels.
- ``signoff run signoff/cht_eco1.toml``: SIGNOFF PASS, 31 passed; not
  applicable: antenna, rebuilt, levels.
- ``signoff run signoff/cht_eco2.toml``: SIGNOFF PASS, 31 passed; not
  applicable: antenna, rebuilt, levels.
- ``signoff run signoff/cht_eco3.toml``: SIGNOFF PASS, 31 passed; not
  applicable: antenna, rebuilt, levels.
- ``make checks``, ``make eco1-checks`` (the run at G = 32 included),
  ``make eco2-checks`` and ``make eco3-checks``: all pass. Release 2.3's:
  reach of the 694 spares left within 33 um (NAND2 32.67 um with 128 cells
  beyond 30 um, AOI21 31.00 with 37, OAI21 30.54 with 9, XOR2 30.08 with 2,
  the other six kinds within 30 um); nets changed as listed (2 dropped, 38
  new, 8 tapped, 15 tie; 68,060 unchanged; the fix's wires on M1 to M4);
  stall slack +205.5 ps to registers (357 reached), +271.2 to clock gates,
  +427.6 to SRAM enables; skew 63.1 ps and insertion 253.3 ps on the flow's
  extraction; the five new runs fail on release 2.2's design as they must
  and pass on the final netlist (5 of 5); the changed logic's mutants 107 of
  122 and 75 of 90 in control logic.
- The release bars: SIGNOFF PASS, 31 passed, record 23 of 23, lock 3 of 3;
  lines 98.98 %, branches 97.86 %, mutants 93.3 % (28 of 30) and 95.0 % in
  control logic (19 of 20), survivors 12, 30 and 90.

Release 2.3's figures in the sign-off's report are run 027's to the digit
given there: setup slack +27.456 ps at SS, +328.9 at TT, +366.5 at FF, shift
+888.2 at SS; hold +11.636 ps at FF, +21.0 at TT, +32.2 at SS; skew 57.354 ps,
port skew 7.2 ps, clock latency 188.6 ps; 48.380 mW, leakage 0.8719 mW; IR
drop 0.34 % (2.4 mV); 62,208 placed cells; wire 324,948 um; DRC 0
violations, 138,171 stock markers not judged; cells added, removed, moved and
resized 0; nets rerouted 63.

What went unchecked
===================

As in runs 026 and 027: the project's own equivalence job on release 2.3 is
not part of ``make signoff`` and was not run here.
