======================================================
Run 011: First Layout of the Closure Netlist
======================================================

The phasor change of the closure (selection against a running excess, carried
angle, steps applied by owning bin block, commit 46c79c5) went through
synthesis and the whole layout in the outline of run 009, 152.496 x 152.28 um,
now fixed in the floorplan settings, with the pins placed from the written
order.

Synthesis gave 63,550 cells and 11,279 um2 against 55,415 cells and
10,124 um2 for the frozen RTL (run 002); the phase unit alone grew from 885 to
1,913 um2. With flops counted as scan flops the cells take 10,039 um2, which
projects 61.6% of the core after routing. The floorplan limit of 57% stopped
the first attempt:

::

    floorplan: cells do not fit: 10039.1 um2 x 1.13 + 2166.9 um2 of SRAMs = 13511.1 um2,
    61.6% of the 21924.1 um2 core, over the limit of 57%

With the limit raised to 63% the layout closed without help. The figures are
given in the following table.

================================  ==========================
Figure                            Run 011
================================  ==========================
Placed utilization                57.4%
Placement WNS / TNS (ideal)       -100.0 ps / -10.08 ns
Setup slack SS after routing      +26.1 ps
Hold slack FF after routing       +12.5 ps
Router DRC markers                0
================================  ==========================

The placed utilization missed the floorplan target of 54% +- 3%
(``check_floorplan: FAIL  utilization  57.4% against 54% +- 3%``). The 54%
outline of this netlist, about 26,600 um2, lies beyond the die-area goal of
23,500 um2, so run 012 moved the die to the largest outline within the goal.
No sign-off was run on this layout.
