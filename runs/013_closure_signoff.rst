=============================================
Run 013: Sign-off of the Closure Layout
=============================================

The whole sign-off command ran with ``--record`` on the layout of commit
9dca175 (the rotation carry, the defined read of the carry queue and the
largest outline within the die-area goal), on 8 cores in 43 minutes. The
views were built first by ``make views``. Every check that judges the layout,
the netlist and the constraints passed; the fault check failed:

::

    FAIL  faults       12 of 17 items passed
            error floorplan_targets: the command fails without the fault: check_floorplan: FAIL (1 failed)
            fail slvt_share: the command exited with 0 and did not print 'against a limit of 35.0%: FAIL'
    SIGNOFF FAIL cht (not signed off): 28 passed; failed: faults

The floorplan check ran on the final layout, whose utilization of 59.8%
includes the buffers of the clock tree and of hold repair, and failed its band
of 54% +- 3%. The requirements hold the placed design to the floorplan
targets, as CI does, so ``make checks`` and the four floorplan faults now
check the placed DEF (56.5%), and the routed utilization is reported by the
sign-off's placement check. The SLVT fault swapped only the LVT cells, 29.4%
of the cells once swapped, below the limit of 35%; it now swaps RVT cells too.
``signoff run --only bench,coverage,mutants,gatesim,faults --record`` then
passed all five checks.

The mutant draw left four survivors in the phase unit. Mutant 26 (the hand-on
of PHN) needs a block without a step after a waiting step, and mutant 104 (the
zero flag of a conversion) a conversion of exactly zero beside one that is not.
The ownership run's stream 0 now holds still and its last segment drops one
guard burst, and the saturation run's guard drifts on stream 1 only; the last
partial run (``--only bench,coverage,mutants --record``) caught mutant 26.
Mutant 104 still survives: a measured step is never exactly zero (no choice of
signs of the 14 table angles sums to zero modulo a turn), so the bypass is
reached only when a step cancels the pending residue exactly, which no run sets
up. Mutants 90 (the cost registers loaded in every cycle) and 109 (the partial
products loaded in slots where they are not used) change no value that is
read, so no test can catch them.

The main figures are given in the following table.

===============================  ===========================
Figure                           Value
===============================  ===========================
Setup slack, SS / TT / FF        +38.0 / +330.0 / +366.5 ps
Hold slack, FF / TT / SS         +10.2 / +20.2 / +26.8 ps
Setup slack, shift mode, SS      +920.7 ps
Clock insertion / skew           188.8 / 25.2 ps
Port-register skew               13.7 ps
Clock slew at typical            32.5 ps
Placed cells, taps and fill out  73,813 (63,093 at synthesis)
Utilization                      59.8 % routed, 56.5 % placed
Router violations / DRC          0 / 0 (154,488 stock markers)
Power (workload, typical)        48.9 mW, 39.0 mW of it SRAMs
IR drop                          0.34 % (2.4 mV)
Coverage, lines / branches       98.2 / 97.0 %
Mutants, all / control           100 / 85 %
===============================  ===========================

``make checks`` on the same layout passed: stall slack +266.6 ps to
registers (``dec_block_start``), +206.9 ps to clock-gate enables (the update
pipeline's stage 8 gate) and +354.3 ps to SRAM enables (``p_off``); skew
25.1 ps and insertion 213.5 ps by the own check's count of 11,189 sinks;
SLVT share 8.0 %; the scan shift through all 16 chains (11,345 flops, 1,615
bits compared); no unknown control output in the four-state run; and the
floorplan, pin-order and scan targets on the placed DEF. Not judged here:
flat timing across a hierarchy (cht is one level), and paths into the SRAMs
beyond their typical-only view.
