================================
Run 003: First Placement
================================

The first placement took the netlist of run 002 through the floorplan, the
power grid and timing-driven global placement, swapped 9,861 flip-flops for
scan flops, stitched 16 chains by location, buffered scan_en and legalized
(commit 76b19e8). Timing is at the slow corner with ideal clocks, scan flops,
clock gates, 5 % derates and the 35 ps setup uncertainty.

The floorplan came from the netlist's area: 8,779 um2 of cells with scan flops
and 2,167 um2 of SRAMs, with 10 % allowed for placement growth, at 54 %
utilization, giving a core of 148.18 x 147.96 um (aspect 0.999). This is larger
than the plan's first estimate of 136 um square because the netlist is 29 %
over the planned cell count (run 001).

The placement figures are given in the following table.

============================  ==============
Figure                        Value
============================  ==============
Placed instances              61,559
Utilization                   51.2 %
Cell area growth              3.3 %
WNS / TNS (SS, ideal clocks)  -48.3 ps / -2.40 ns
Worst hold                    -1.5 ps
Repair buffers                664
============================  ==============

The worst paths are in the phase unit's lag scan (best_score) and in u = P d,
where run 001 already showed the least margin. WNS is within the 57 ps (5 %
of the period) that the placement stage aims at.

The stall register's slack at placement was +428.6 ps to registers, +496.1 ps
to clock-gate enables and +704.1 ps to SRAM enables (scripts/stall_slack.tcl).

The grid had M9 straps only, every 5.4 um: the grid generator stops on
horizontal M8 straps (PDN-0179), because M8 runs along the cell rails and no
rail crosses it. A scratch IR estimate at default activity (172 mW) gave 28 mV
on VDD and 25 mV on VSS, over the 18.9 mV limit, and global routing overflowed
on 138 edges of M2 around the dense via stacks. Run 004 changed the grid.
