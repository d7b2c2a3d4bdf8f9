=================================================
Run 014: Release 1.0 from a Clean Checkout
=================================================

``make signoff`` ran in a fresh clone of commit c6e4742 with an empty build
folder and an empty HOME: synthesis, every layout stage, the hand-off views
with their checks, the whole sign-off command and the own checks, on 8 threads,
in 47 minutes. The final DEF is byte for byte the one of run 013. The sign-off
report's verdict lines::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       17 of 17 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS cht: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check had nothing to compare in the clone, which has no locked limits
beside it; it passes in the working tree (run 013). Every figure equals run
013's: setup +38.0 ps at SS, hold +10.2 ps at FF, skew 25.2 ps, insertion
188.8 ps, 73,813 placed cells, 59.8 % routed utilization, 48.9 mW, IR drop
0.34 %, coverage 98.2 / 97.0 %, mutants 100 / 85 %.

The own checks passed on the same build::

    check_floorplan: PASS (0 failed)
    slvt: SLVT share 8.0% against a limit of 35.0%: PASS
    stall_slack: registers        266.6 ps
    stall_slack: clock gates      206.9 ps
    stall_slack: SRAM enables     354.3 ps
    stall_slack: PASS
    clock_skew: PASS
    scan shift: 16 chains simulated, 1615 bits compared
    scan shift: PASS
    build/checks/xcheck/xcheck.log: PASS

``make views`` built and checked the GDS, LEF, SS and FF Liberty, netlist,
SPEF and the four constraints files as part of ``make signoff``.

``signoff run signoff/cht.toml --release`` then ran on the same build, with
the release bars, in 43 minutes, and ended::

    PASS  faults       17 of 17 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS cht: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Nothing is pending, so the release bars leave nothing open. Commit c6e4742 is
tagged v1.0. Not judged here: flat timing across a hierarchy (cht is one
level), and paths into the SRAMs beyond their typical-only view, whose figures
are estimates.
