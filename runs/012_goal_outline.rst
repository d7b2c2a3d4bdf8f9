==================================================
Run 012: Largest Outline within the Die-Area Goal
==================================================

The netlist of commit efec96e adds the rotation carry to run 011's (11,296 um2
at synthesis, 63,425 cells) and trims the phase unit's cost registers. The die
moved to 153.36 x 153.09 um (23,478 um2), the largest outline of whole sites
and rows within the goal of 23,500 um2; the core is 2,760 sites by 551 rows.
The pins keep their positions from the south-west corner.

The figures before and after are given in the following table.

================================  ===============  ===============
Figure                            Run 011          Run 012
================================  ===============  ===============
Die                               152.496 x        153.36 x
                                  152.28 um        153.09 um
Projected utilization             61.6%            61.0%
Placed utilization                57.4%            56.6%
Placement WNS / TNS (ideal)       -100.0 ps /      -84.4 ps /
                                  -10.08 ns        -2.18 ns
Hold buffers at the clock tree    -                4,746
Global route edges over reserve   -                20, none short
Setup slack SS after routing      +26.1 ps         +25.0 ps
Hold slack FF after routing       +12.5 ps         +11.8 ps
Skew / insertion (flow)           -                26.6 / 208.8 ps
Router DRC markers                0                0
================================  ===============  ===============

The floorplan check passes on the placed design. The ECO stage found nothing to
repair. Run 013 is the sign-off of this layout.
