==========================================
Run 002: Fan-out Fixes from the Synthesis
==========================================

Run 001 showed four paths with no margin for placement. The RTL was changed
without moving any cycle at the ports (commit 04d9efe): one clear register per
correlator lag accumulator in place of one shared first-beat register, a
second stall port register that feeds only the two east valid gates, and P and
1/lambda captured once per multiplier row. The keep rule's squares were split
into two 18 x 9 products. East-port traces of all eleven bench runs were
identical before and after.

The synthesis figures before and after are given in the following table.

==================================  ====================  ====================
Figure                              Before (705f16d)      After (04d9efe)
==================================  ====================  ====================
Cells                               53,411                55,415
Registers                           9,585                 9,865
Stall register to mat_valid port    +24.8 ps              +152.3 ps
Worst register path (estimate)      +1.0 ps, p_3 to pd_4  +3.9 ps, k_15 to ku_16
Worst with ideal clocks             -117.9 ps             -119.1 ps
==================================  ====================  ====================

The worst path with ideal clocks moved to unbuffered fan-out in the phase
unit's lag scan (position to best_score), which placement buffers. Synthesis
sizes every path down to the full period, so the freed slack went into area.
