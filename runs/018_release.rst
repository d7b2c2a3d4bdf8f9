=================================================
Run 018: Release 1.1 from a Clean Checkout
=================================================

``make signoff`` ran in a fresh clone of commit 0d50cac, placed beside the
locked files so that the lock check could compare them, with an empty build
folder: synthesis, every layout stage, the hand-off views with their checks,
the whole sign-off command and the own checks, on 8 threads, in 52 minutes.
The final DEF is byte for byte the one of run 017. The sign-off report's
verdict lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  structure    7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  macros       7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  crossings    7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed
    PASS  faults       18 of 18 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS cht: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure equals run 017's: setup +37.1 ps at SS, hold +12.8 ps at FF, skew
15.9 ps, insertion 187.4 ps, 57,359 placed cells, 49.3 % routed utilization,
48.3 mW, IR drop 0.34 %, coverage 98.9 / 97.7 %, mutants 93.3 / 85 %.

The own checks passed on the same build::

    check_floorplan: pass  utilization            47.69% placed, within the limit of 54.0%
    check_floorplan: PASS (0 failed)
    slvt: SLVT share 8.6% against a limit of 35.0%: PASS
    stall_slack: registers        308.8 ps
    stall_slack: clock gates      328.9 ps
    stall_slack: SRAM enables     451.6 ps
    stall_slack: PASS
    clock_skew: pass  insertion delay 209.1 ps against 350 ps
    clock_skew: pass  skew 17.0 ps against 80 ps
    clock_skew: PASS
    scan shift: 16 chains simulated, 1461 bits compared
    scan shift: PASS
    build/checks/xcheck/workload.log: PASS
    build/checks/xcheck/xcheck.log: PASS
    build/checks/sim_extra/commit_edge.log: PASS
    build/checks/sim_extra/block_gaps.log: PASS
    build/checks/sim_extra/reset_sweep.log: PASS
    build/checks/sim_extra/keep_margin.log: PASS

``make views`` built and checked the GDS, LEF, SS and FF Liberty, netlist,
SPEF and the four constraints files as part of ``make signoff``; the abstract
equals release 1.0's::

    compare_lef: PASS size, 627 pins and 790 pin shapes equal to tests/cases/cht_v1.0_pins.txt
    views_sdc: cht_func_ss.sdc: PASS
    views_sdc: cht_func_ff.sdc: PASS
    views_sdc: cht_shift_ss.sdc: PASS
    views_sdc: cht_shift_ff.sdc: PASS

``signoff run signoff/cht.toml --release`` then ran on the same build, with
the release bars, in 37 minutes, and ended::

    PASS  lock         3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       18 of 18 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS cht: 30 passed; not applicable: frozen, antenna, rebuilt, levels

(every other check passed as in the lines above). Nothing is pending
(``tb/pending`` is empty), so the release bars leave nothing open. Commit
0d50cac is tagged v1.1.

Worst paths
===========

The worst setup path at SS and the worst hold path at FF, in functional mode,
from the release run's reports (group clk, cut to the clock pins and the
check):

::

    Startpoint: u_phase.partial_low[0]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_phase.product_r[32]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
                        0.0193    0.0012    0.2019 ^ u_phase.partial_low[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
         2    1.2940    0.0261    0.0526    0.2545 ^ u_phase.partial_low[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
                        0.0393    0.0000    1.2185 ^ u_phase.product_r[32]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                            1.2185   data arrival time
                        0.0220    0.0012    1.3073 ^ u_phase.product_r[32]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0350    1.2723   clock uncertainty
                                  0.0203    1.2925   clock reconvergence pessimism
                                 -0.0369    1.2557   library setup time
                                            1.2557   data required time
                                            0.0371   slack (MET)

::

    Startpoint: u_rls.h_write_addr[3]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_rls.g_unit[0].u_entry.carry_re_1[2]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
                        0.0203    0.0039    0.1145 ^ u_rls.h_write_addr[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.8165    0.0199    0.0405    0.1550 v u_rls.h_write_addr[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                        0.0199    0.0003    0.1553 v u_rls.g_unit[0].u_entry.carry_re_1[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                            0.1553   data arrival time
                        0.0142    0.0020    0.1331 ^ u_rls.g_unit[0].u_entry.carry_re_1[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.1411   clock uncertainty
                                 -0.0041    0.1371   clock reconvergence pessimism
                                  0.0055    0.1425   library hold time
                                            0.1425   data required time
                                            0.0128   slack (MET)

Against release 1.0
===================

=================================  =======================  =======================
Figure                             Run 014 (release 1.0)    Run 018 (release 1.1)
=================================  =======================  =======================
Verdict                            SIGNOFF PASS, 29 passed  SIGNOFF PASS, 30 passed
                                   (lock not applicable)    (lock compared)
Setup slack, SS                    +38.0 ps                 +37.1 ps
Hold slack, FF                     +10.2 ps                 +12.8 ps
Clock skew / insertion             25.2 / 188.8 ps          15.9 / 187.4 ps
Stall slack, registers / gates /   +266.6 / +206.9 /        +308.8 / +328.9 /
SRAM enables                       +354.3 ps                +451.6 ps
SLVT share                         8.0 %                    8.6 %
Synthesized cells                  63,093                   51,529
Placed cells, taps and fill out    73,813                   57,359
With the 3,751 taps                77,564                   61,110
Hold buffers                       7,032                    2,853
Standard-cell area                 10,982 um2               8,663 um2
Placed / routed utilization        56.5 / 59.8 %            47.7 / 49.3 %
Die and pins                       153.36 x 153.09 um       the same, abstract
                                                            compared
Power, IR drop                     48.9 mW, 0.34 %          48.3 mW, 0.34 %
Coverage, lines / branches         98.2 / 97.0 %            98.9 / 97.7 %
Mutants, all / control             100 / 85 %               93.3 / 85 %
Bench runs                         12                       12 and 4 extra
Latency                            22 cycles, spread 0      22 cycles, spread 0
=================================  =======================  =======================

What the layout checks cover is given in run 017 in the sign-off command's
terms (DRC on 52 of 256 windows, LVS traced to the cells' pins with no device
extracted, the RTL check's 1,296 of 27,861 compare points on random cycles) and
holds for this build, whose layout is the same. Not judged here: flat timing
across a hierarchy (cht is one level), and paths into the SRAMs beyond their
typical-only view, whose figures are estimates.

The landing check ``.ci/run`` ran on the same commit in a clean clone with an
empty environment: 6 passed, 0 failed, in 21 minutes.
