=================================
Run 008: Supply Mesh on M8 and M9
=================================

Run 006 left 81 spacing markers between the 1.2 um M9 straps, and their
10-column via stacks blocked M2, M3 and M7 beside every rail. Grids were
compared on the existing placement by the IR estimate and global routing
(about 8 s each); the results are given in the following table.

=========  ========  =======  ==============  ======================
M9 width   Pitch     Columns  IR VDD / VSS    Edges over the reserve
=========  ========  =======  ==============  ======================
1.2 um     3.6 um    10       15.0 / 16.1 mV  406
1.2 um     3.6 um    4        21.5 / 22.5 mV  5
0.48 um    1.8 um    4        11.1 / 11.1 mV  12
0.3 um     1.08 um   2        10.0 / 10.0 mV  1
=========  ========  =======  ==============  ======================

The drop follows how many cuts feed each stretch of rail, and the congestion
comes from wide stacks, so narrow straps at a close pitch won on both. The grid
now has 0.48 um M9 straps of each net every 1.8 um with 4-column stacks, and
0.36 um M8 straps over every third rail. The grid generator stops on M8 straps
that run along the rails (PDN-0179), so the M8 straps are drawn as special
wires that overlap the M8 pads of their rail's stacks (commit 0e986fa).

The figures before and after are given in the following table.

=================================  ===============  ===============
Figure                             Run 006 grid     Run 008 grid
=================================  ===============  ===============
Router DRC markers                 81               0
IR estimate VDD / VSS (156 mW)     15.8 / 17.1 mV   11.7 / 11.5 mV
Global route edges over reserve    615              38
Detailed route time                55 s             17 s
Setup slack SS (flow)              +10.3 ps         +28.2 ps
Hold slack FF (flow)               +11.6 ps         +11.8 ps
=================================  ===============  ===============
