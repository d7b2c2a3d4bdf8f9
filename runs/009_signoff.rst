==========================
Run 009: Full Sign-off
==========================

The whole sign-off command ran on the layout built from commit 3e5c516 (the
M8/M9 grid of run 008 and the port-buffer fix of run 007), with `--record`,
on 8 cores in 33 minutes. It ended in SIGNOFF PASS. The project's own checks
(`make checks`) ran on the same layout and passed.

The sign-off report's verdict lines::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1527 of 30291 compare points rest on 20000 random cycles
    PASS  routing      5 of 5 items passed
    PASS  power        4 of 4 items passed
            note: the power of fakeram7_128x64 is only what Liberty and power.macro_mw state
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS cht: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are given in the following table (runs/signoff.csv holds the
recorded set).

===============================  ===========================
Figure                           Value
===============================  ===========================
Setup slack, SS / TT / FF        +39.7 / +334.2 / +373.6 ps
Hold slack, FF / TT / SS         +10.8 / +17.5 / +28.4 ps
Setup slack, shift mode, SS      +926.7 ps
Clock insertion / skew           187.5 / 14.9 ps
Port-register skew               6.5 ps
Clock slew at typical            32.1 ps
Placed cells                     67,595
Utilization                      55.1 %
Router violations / DRC          0 / 0 (156,269 stock markers)
Power (workload, typical)        48.6 mW, 39.0 mW of it SRAMs
IR drop                          0.34 % (2.4 mV)
Coverage, lines / branches       98.0 / 97.1 %
Mutants, all / control           96.7 / 90.0 %
===============================  ===========================

The own checks gave stall slacks of +255.5 ps to registers (dec_valid_q),
+248.2 ps to clock-gate enables (the update pipeline's row gate) and +589.1 ps
to SRAM enables (bin bank 0), all at SS with the layout's parasitics; an SLVT
share of 10.0 %; the scan shift through all 16 chains of the final netlist
(9,861 flops, 1,515 bits compared); and no unknown control output in the
four-state run. Not judged here: flat timing across a hierarchy (cht is one
level), and paths into the SRAMs beyond their typical-only view.
