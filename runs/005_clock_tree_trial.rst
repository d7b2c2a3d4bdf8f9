==============================
Run 005: Clock-Tree Trial
==============================

A clock tree was built on run 003's placement to measure skew and insertion
delay before the structure was fixed (DR-10). The SRAM clock pins were taken
off the tree builder's macro tree and hung on ungated leaves of the register
tree, and clock wires were estimated on M5. The 84 clock gates were kept.

The trial's figures at the slow corner (scripts/clock_skew.tcl, placement
parasitics) are given in the following table.

==============================  ==============  =========
Figure                          Trial           Limit
==============================  ==============  =========
Skew, rise                      47.4 ps         80 ps
Insertion delay, worst          219.6 ps        350 ps
SRAM clock arrival              185 to 205 ps
Register clock arrival          189 to 205 ps
==============================  ==============  =========

The 47 ps of skew includes the difference of the early and late derates; the
tree builder reported 22.3 ps without them. The gates do not sit at one depth:
they lie 1 to 4 cells below the clock port, while every flip-flop ends 4 to 5
cells down. Padding the gates to one depth raised skew from 21 to 75 ps, so the
flow leaves the tree builder's balance as it is and holds it to the limits.
The stall slack on the trial tree was +375.3 ps to registers, +288.2 ps to
clock-gate enables and +676.2 ps to SRAM enables.
