==============================
Run 006: First Routed Layout
==============================

The first pass took run 004's placement through the clock tree, routing, the
ECO stage and the finish (commit f114fe4, with the grid of commit e87ca9c), and
the sign-off command judged its timing (`--only slack,electrical,clocks`).

Three faults showed on the way, each fixed before the run below:

- The SRAM clock pins hung on BUFx4 leaves (about 25 fF each) were clocked
  60 ps late, 81 ps of skew. Each SRAM now gets a BUFx12f from the nearest leaf.
- Sign-off found 26 ports wired straight into logic (port_buffers). Every port
  that reaches logic or several cells now gets a kept buffer beside its pin.
- Nets of the scan-enable tree, never timed in functional mode where scan_en is
  held at 0, had slews of 326 and 382 ps against 320 ps. The repairs now
  release the case analysis while they run.

Hold at sign-off was +1 ps with a 10 ps repair margin, so the margin went to
15 ps. The figures of the flow's own timing and of the sign-off command are
given in the following table.

=================================  ==========================  ==================
Figure                             Flow                        Sign-off
=================================  ==========================  ==================
Setup slack, SS                    +10.3 ps                    +25.5 ps
Hold slack, FF                     +11.6 ps                    +10.7 ps
Skew / insertion, SS               20.0 / 211.9 ps             18 / 189 ps
Instances (no fill)                71,505
Hold buffers                       8,995
Global route, edges over reserve   500 (none short of tracks)
Router DRC markers                 81, all M9 supply spacing
=================================  ==========================  ==================

The 81 markers were between VDD and VSS M9 straps: the 1.2 um straps fall
under the wide-metal spacing rule of 1.0 um and stood 0.6 um apart. Run 008
replaced the grid.
