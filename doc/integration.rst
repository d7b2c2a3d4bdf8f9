==================================
cht Channel Tracker Integration
==================================

1. Hand-off Views
=================

The block is delivered as a flat hard macro for the modem of the SoC. A
release's views are built in a checkout of its commit. ``make views`` builds
them from the final layout into ``build/views`` and they are listed in the
following table. Release 2.1's, the same files, come from the ECO's final
layout into ``build/eco1/views`` (``make eco1-views`` at release 2.1's commit
d7f54eb, section 9), release 2.2's from the spare layout into
``build/eco2/views`` (``make eco2-views`` at release 2.2's commit 7f1a123,
section 10), whose Liberty models also carry the block's leakage, and release
2.3's from the fix's layout into ``build/eco3/views`` (``make eco3-views`` at
release 2.3's commit 4e7b7f2, section 11). On main from commit 23fdb4a on,
``make views`` builds the views of release 2.3's design folded into plain
sources, which is not a release.

======================  ==============================================================
File                    Content
======================  ==============================================================
``cht.gds``             layout, standard cells as instances, SRAMs as their abstracts
``cht.lef``             abstract: 144.504 x 144.450 um, 625 signal pins, VDD and VSS
``cht_ss.lib``          timing model at SS, 0.63 V, 100 C
``cht_ff.lib``          timing model at FF
``cht.v``               netlist of the final layout, scan chains stitched
``cht_ss.spef``         parasitics of the final layout (SS)
``cht_ff.spef``         parasitics of the final layout (FF)
``cht_func_ss.sdc``     functional-mode constraints for timing at SS
``cht_func_ff.sdc``     functional-mode constraints for timing at FF
``cht_shift_ss.sdc``    scan shift constraints for timing at SS
``cht_shift_ff.sdc``    scan shift constraints for timing at FF
======================  ==============================================================

Release 2.0 is a derivative outline of release 1.1 for the same SoC: the same
RTL and synthesized netlist in a smaller die, with every pin kept in name,
direction, layer, edge and order. ``make views`` compares the abstract in two
ways and stops on any difference: with the pin table of release 2.0
(``tests/cases/cht_v2.0_pins.txt``: size and every pin's name, direction, use,
layer and rectangles, 627 pins with VDD and VSS, 780 shapes), and with the pin
table of release 1.1 (``tests/cases/cht_v1.1_pins.txt``, equal to release
1.0's) in names, directions, layers, edges and the order along each edge, the
positions left out. What changes for the top is listed in section 8.

Each timing model is written in a session with only its own corner loaded, from
the functional constraints without their driving cells, so that the fast view
carries fast clock-to-output delays. The two SPEF files hold the same
resistance and capacitance, because the kit gives one set of extraction rules.
Paths into and out of the SRAMs rest on the kit's typical-only SRAM view with a
10% derate, and their figures are estimates.

``make views`` checks the views before they are handed off. The abstract's pins
must match the netlist's ports, the pin plan and the final layout's pins in
name, direction, layer and every rectangle. Each model must have a setup and a
hold arc at every data input and a clock-to-output arc at every output, in both
corners. The only exceptions are ``scan_en``, held by case analysis,
``reg_wdata[31:17]``, which no register reads, and the hold arcs of the two
resets. Every delay of the FF model must lie below the same arc of the SS model.
Each constraints file is read back on the abstract and timing model and on the
netlist, and must match every object and leave no port unconstrained. The
checks write their logs into ``build/views``.

2. Placement and Supply
=======================

The outline is a rectangle of 144.504 x 144.450 um. Pins sit on the edge of
their interface as given in the cht Channel Tracker Interface, section 2: the
west edge holds the bin, decision, guard and stall pins, the east edge the
matrix and phasor pins, and the north edge the clock, reset, register and scan
pins. The south edge has none, because the six SRAMs lie along it. The order
of the pins, which the cht Channel Tracker Interface specifies in section 10,
is repeated in the tables below. The layer, pitch and order of each edge are
given in the following table.

=====  ====  =====  ========  ==============
Edge   Pins  Layer  Pitch     Order
=====  ====  =====  ========  ==============
West   294   M4     0.336 um  south to north
East   219   M4     0.480 um  south to north
North  112   M5     0.192 um  west to east
South  0
=====  ====  =====  ========  ==============

Each pin is a rectangle 0.084 um deep and 0.024 um wide at the die edge,
centred on a routing track (M4 at y = 0.012 + 0.048 k um, M5 at x = 0.012 +
0.048 k um from the die's south-west corner). Positions are those of the pin centres, measured
from the south-west corner of the die. The pins of a bus follow each other one
pitch apart, bit 0 first in the order of its edge, and consecutive rows continue
at the same pitch unless the next row starts further on. The west pins are
listed in the following table.

=================  =========  =============  ============
Port               Bits       First pin, um  Last pin, um
=================  =========  =============  ============
bin_data           0 to 95    36.588         68.508
bin_index          0 to 8     68.844         71.532
bin_valid                     71.868
stall                         72.204
dec_valid                     72.540
dec_index          0 to 8     72.876         75.564
dec_data           0 to 95    75.900         107.820
guard_valid                   108.156
guard_data         0 to 79    108.492        135.036
=================  =========  =============  ============

The east pins are listed in the following table.

=================  =========  =============  ============
Port               Bits       First pin, um  Last pin, um
=================  =========  =============  ============
mat_data           0 to 111   34.812         88.092
mat_index          0 to 8     88.572         92.412
mat_valid                     92.892
phasor_valid                  93.372
phasor_data        0 to 95    93.852         139.452
=================  =========  =============  ============

On the north edge each scan chain has its ``scan_in`` pin and, one pitch east,
its ``scan_out`` pin over the middle of its strip of the core, and the pins of
chains 7 and 15 join the central run of the register port, clocks and resets.
The north pins are listed in the following table.

=================  =========  =============  ============
Port               Bits       First pin, um  Last pin, um
=================  =========  =============  ============
scan_in, scan_out  0          6.732          6.924
scan_in, scan_out  1          16.092         16.284
scan_in, scan_out  2          25.404         25.596
scan_in, scan_out  3          34.764         34.956
scan_in, scan_out  4          44.124         44.316
scan_in, scan_out  5          53.484         53.676
scan_in, scan_out  6          62.796         62.988
reg_req                       63.420
reg_we                        63.612
reg_addr           0 to 7     63.804         65.148
reg_wdata          0 to 31    65.340         71.292
scan_in, scan_out  15         71.484         71.676
cfg_clk                       71.868
cfg_rst_n                     72.060
clk                           72.252
rst_n                         72.444
scan_en                       72.636
scan_in, scan_out  7          72.828         73.020
reg_ack                       73.212
reg_rdata          0 to 31    73.404         79.356
scan_in, scan_out  8          81.516         81.708
scan_in, scan_out  9          90.828         91.020
scan_in, scan_out  10         100.188        100.380
scan_in, scan_out  11         109.548        109.740
scan_in, scan_out  12         118.860        119.052
scan_in, scan_out  13         128.220        128.412
scan_in, scan_out  14         137.580        137.772
=================  =========  =============  ============

Signals are routed on M2 to M7 inside the block. The supply pins are the M9
straps, 77 of VDD and 78 of VSS, 0.48 um wide at a pitch of 1.8 um for each
net, running north to south over the whole block. The top connects to them on M9 or through
its own straps above. The LEF blocks every routing layer over the whole outline.

3. Clocks and Port Timing
=========================

The block has two clocks, which are asynchronous to each other. Their figures
are given in the following table.

===========  =======================  =====================  ============================
Clock        Functional period        Scan shift period      Insertion inside the block
===========  =======================  =====================  ============================
``clk``      1.136 ns (880 MHz)       10 ns                  188.5 ps at SS (run 021)
``cfg_clk``  9.09 ns (110 MHz)        10 ns                  62.0 ps at SS (run 021)
===========  =======================  =====================  ============================

The specification's port budgets count from the mean clock arrival at the port
registers: inputs 450 ps (bins and guard samples), 400 ps (decisions) and
620 ps (stall); outputs 500 ps; the register port 4 ns on ``cfg_clk``; scan
ports 40% of the period. The timing models include the block's own clock tree,
so the top clocks the block's ``clk`` and ``cfg_clk`` pins like any other sink
and balances them against the modem's registers that drive and receive the
block's ports.

The delivered constraints give those budgets as plain numbers against the clock
edge at the block's clock pin. An input delay is its budget plus the clock's
arrival at a port register near the mean, late for ``-max`` and early for
``-min``. An output delay is its budget less that arrival, early for ``-max``
and late for ``-min``. The arrivals differ by corner, so each mode has one file
for each corner. The arrivals on the layout of release 2.0 (run 021) are
given in the following table (release 1.1: ``clk`` 202.5 / 172.9 ps at SS and
132.1 / 112.8 ps at FF, ``cfg_clk`` 61.1 / 51.7 and 39.9 / 34.2 ps).

===========  ==================  ==================
Clock        SS, late / early    FF, late / early
===========  ==================  ==================
``clk``      201.8 / 169.7 ps    131.4 / 112.6 ps
``cfg_clk``  67.1 / 57.0 ps      43.8 / 37.6 ps
===========  ==================  ==================

The numbers time every port as the sign-off constraints do on the final layout,
or more pessimistically by the clock reconvergence credit between a port
register and the reference register. On the layout of release 2.0 ``make
views`` found them at most 21.6 ps more pessimistic at SS (setup of
``mat_valid``) and 6.3 ps at FF (release 1.1: 9.5 ps and 10.1 ps).
Each file is generated by ``make views`` from ``constraints/func.sdc`` or
``constraints/shift.sdc`` and needs nothing of the flow. To time the block
alone, read the kit's cells and ``fakeram7_128x64.lib`` at the corner, then the
netlist, its parasitics and the file of the mode and corner::

    read_liberty ...                 ;# kit cells and SRAM at SS
    read_verilog cht.v
    link_design cht
    read_spef cht_ss.spef
    read_sdc cht_func_ss.sdc

OpenSTA passes no clock edge through a clock gate whose test enable is held at
1, so in scan shift mode it leaves the gated registers untimed. When timing the
shift mode in OpenSTA, also hold the clock gates' ``SE`` pins at 0, as the check
of ``make views`` does. The gates then still pass the clock and the scan flops
stay in shift.

The only timing exceptions are the bounded crossings between ``clk`` and
``cfg_clk`` and the asynchronous resets (one period, without clock latency, and
no hold check), each with its reason in the files. The stall pin has no
exception.

4. Resets and Start-up
======================

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through
two-stage synchronizers inside the block, so the top may release them at any
time once each clock has run: the register side's control flip-flops take
their reset at ``cfg_clk`` edges only, so ``cfg_rst_n`` and ``rst_n`` must
stay low over at least two rising edges of ``cfg_clk`` at power-up, or the
core may sample an unknown commit request (design review, section 11, T2). After ``rst_n`` rises the block writes its initial state and takes its
first west beat 129 enabled cycles later (cht Channel Tracker Interface,
section 8). No port takes a transfer while the logic behind it is in reset.

5. Stall and Stream Rules
=========================

``stall`` is taken into a port register and holds the whole core in the next
cycle, with no timing exception. While it is high no beat is taken, the east
valids are low, and a beat already in the east port register stays there until
the next enabled cycle, so each beat is presented once (cht Channel Tracker
Interface, section 4). The latency from a decision beat to its matrix beat is
22 enabled cycles for every bin, stalls or not, and the phasor beat of a
decision block comes 2 enabled cycles after its pair 0 beat.

The modem must keep the following rules, all counted in enabled cycles. The
testbench asserts every one of them, and the behaviour of the block outside
them is not specified.

==========================  ==================================================  ==============
Rule                        Limit                                               Interface
==========================  ==================================================  ==============
Bin blocks                  256 beats with pair index 0 to 255, starts at       5.1
                            least 288 cycles apart, parity alternating
Decision delay              each decision beat 8 to 480 cycles after the bin    5.2
                            beat of the same parity and pair index
Gap between decision        pair 0 at least L = 4 cycles after pair 255 of      5.2
blocks                      the previous decision block
Guard bursts                32 beats, guard_valid low in the cycle before,      5.5
                            window starts at least 256 cycles apart
Guard-window owner          the window of bin block b ends in or after the      5.5
                            cycle of bin block b - 1's pair 0 beat and at
                            least 198 cycles before bin block b's pair 0 beat
==========================  ==================================================  ==============

The gap between decision blocks matters more from release 1.1 on: the update
pipeline carries its values in registers four stages apart and shares its
multipliers over the slot, so a gap shorter than L would corrupt the state of
two updates, where release 1.0 tolerated it. From release 2.1 the block
refuses a decision block that breaks the gap, and a refused pair 0 beat that
comes while an enabled block is in progress cuts that block short. After such
a cut:

- Releases 2.1 to 2.3 accept the next block at a gap of L from the cut, but
  a block started fewer than 23 enabled cycles after the cut can read a slot
  before the cut block's write of it lands, and its matrix beats then differ
  from the model's (section 11). With these releases the modem starts a
  decision block at least 23 enabled cycles after a cut.
- From main's next release the block refuses, counts and flags any pair 0
  beat less than 23 enabled cycles after a cut (the cut gap, cht Channel
  Tracker Interface, section 5.2), so the modem needs no rule of its own
  there; a block it wants taken still starts 23 or more enabled cycles after
  the cut.

Each guard window belongs to the next bin block, and carries the guard interval
ahead of that block's data. A decision block applies the phase steps of the
windows of its own bin block and earlier ones, never of a later block, at any
decision delay in the range, when the bin block before its own has had its
decision block; after a bin block without one, the next decision block can
apply the step of its own window one block late, as after a refused block,
and the balance of applied and pending angles holds. At the minimum block spacing of 288 cycles a
window must therefore end within the first 90 cycles after the pair 0 beat of
the bin block before its own.

6. Scan
=======

The block has 16 scan chains, each within one clock domain: chains 0 to 14 on
``clk`` (14 of 593 flip-flops and one of 585) and chain 15 on ``cfg_clk`` (164
flip-flops). Within a chain the flip-flops of one clock gate follow one
another. The scan flops have an inverting output only, so a chain may
invert. ``make scan-sim`` derives the length and the inversion of every chain
from the netlist and shifts patterns through all 16. ``scan_en`` high selects
shift, with both clocks at 100 MHz. The four flip-flops of the two reset
synchronizers are not on a chain.

7. Static IR Drop
=================

The specification's limit of 3% of the supply per rail covers the drop from the
SoC's supply to every cell, so it is shared between the SoC grid and the block.
The block's own drop, from its M9 supply pins to its cells and SRAMs, is 0.34%
(2.4 mV) at 48.3 mW of workload power with 4 mW assumed for each SRAM
(sign-off ir, run 021; the same in release 1.1, run 018). The SoC grid up to the block's pins may therefore drop at most
2.66% of the supply on each rail.

8. Release 2.0 against Release 1.1
==================================

Release 2.0 is release 1.1 in a smaller outline: the RTL and the synthesized
netlist are the same (the netlist's sha256 is equal in both releases' builds),
so the function, the ports and every behaviour at them are unchanged. What the
top sees change and stay the same is listed in the following table; figures
are those of the hand-off views of run 021 against release 1.1's of run 018.

=======================  ========================================  ========================================
Item                     Release 1.1                               Release 2.0
=======================  ========================================  ========================================
Die                      153.36 x 153.09 um, 23,478 um2            144.504 x 144.450 um, 20,874 um2
Pin positions            west from 35.436 um at 0.384 um, east     west from 36.588 um at 0.336 um, east
                         from 43.452 um, north scan pairs over     from 34.812 um, north scan pairs over
                         strips of 9.936 um, ``clk`` at 76.284 um  strips of 9.346 um, ``clk`` at 72.252 um
                                                                   (section 2)
Supply pins              83 VDD and 84 VSS M9 straps               77 VDD and 78 VSS M9 straps, same width
                                                                   and pitch
Liberty, SS: clk to      515.8 / 238.6 ps                          456.5 / 256.7 ps
output late / early
Liberty, SS: largest     70.6 / 100.9 ps                           61.3 / 98.0 ps
clk setup / hold
Liberty, FF: clk to      276.0 / 152.5 ps                          252.8 / 157.2 ps
output late / early
Liberty, FF: largest     11.6 / 88.3 ps                            8.9 / 86.3 ps
clk setup / hold
Liberty, SS: cfg_clk     174.1 / 620.9 ps                          198.3 / 536.9 ps
clock to output late /
setup
Clock insertion at SS    ``clk`` 187.4 ps, ``cfg_clk`` 61.7 ps     ``clk`` 188.5 ps, ``cfg_clk`` 62.0 ps
                                                                   (arrivals of the constraints: section 3)
Liberty area attribute   10,726.7 um2                              10,748.7 um2
=======================  ========================================  ========================================

Unchanged: every pin's name, direction, layer and edge, the order of the pins
along each edge (``make views`` compares them with release 1.1's pin table,
positions left out), the pin shape and its track grid, the supply straps'
width, pitch and layer, the port budgets and the constraints' exceptions,
the clocks, resets, scan chains and stream rules. The Liberty models' area
attribute is the area of the standard cells and SRAMs, not the footprint,
which is the LEF's size. A top that placed release 1.1 places release 2.0 in
the smaller footprint and re-routes the pins of its west, east and north
edges; the port timing moves by the figures above.


9. Release 2.1 against Release 2.0
==================================

Release 2.1 is ECO 1 on release 2.0: three changes of function, made on
release 2.0's routed layout by a script that takes the changed logic out and
puts the new logic in, so that the outline, the pins and the placement of
every other cell stay as they were. At release 2.1's commit (d7f54eb), release
2.0 stays buildable and signed off from the same checkout; its views are built
into ``build/views`` and release 2.1's into ``build/eco1/views``.

What changes for the top:

- Register map: REFUSED at 0x07 (cht Channel Tracker Interface, sections 6.2
  and 6.3), read-only with a clearing write: bit 0 is set by a refused decision
  block and stays set, bits 15:8 count refused blocks up to 255. It is cleared
  by a write with any data and by the configuration reset, not by a core reset.
  In release 2.0 address 0x07 read 0. No other register or field changes.
- A decision block that starts less than L enabled cycles after the end of the
  last enabled one, or while one is in progress, is refused: it is ignored to
  its end (no phasor beat, no matrix beat, no state write) and counted in
  REFUSED, and a block in progress ends at the refused pair 0 (interface,
  section 5.2). Release 2.0 took such a block and corrupted the state of two
  updates without showing it. The stream rules are unchanged; the modem that
  keeps them sees no difference. After a refused block, a phase step can be
  applied one block late.
- Phase accuracy: each measured phase step is within about 1 2^-20 turn of
  the true angle (up to 21 in release 2.0), and the angle that each phasor
  applies is accounted to about 0.5 2^-20 turn (4 in release 2.0). With a phase
  step in every block, H now lags its true angle by at most 0.77 degree up to
  lambda 0.98, 1.03 at 0.99 and 5.44 at 0.999, against 1.09, 2.09 and 14.46
  degrees in release 2.0 with its steps measured the same way (specification,
  section 4.9). The outputs of a block with no phase step are bit for bit
  those of release 2.0.
- The RTL stops at elaboration at any G other than 32 or 64.
- The Liberty models give the macro's footprint as its area (20,874 um2), as
  a hard macro's model does; release 2.0's gave the sum of its cells' and
  SRAMs' areas.

The timing models move by a few picoseconds, since the registers at the
ports are those of release 2.0 on its clock tree; the figures are those of
release 2.1's views (``make eco1-views`` at release 2.1's commit, run 022)
against release 2.0's (run 021).

=======================  ========================================  ========================================
Item                     Release 2.0                               Release 2.1
=======================  ========================================  ========================================
Liberty, SS: clk to      456.5 / 256.7 ps                          459.8 / 255.5 ps
output late / early
Liberty, SS: largest     61.3 / 98.0 ps                            61.9 / 98.5 ps
clk setup / hold
Liberty, FF: clk to      252.8 / 157.2 ps                          254.8 / 156.3 ps
output late / early
Liberty, FF: largest     8.9 / 86.3 ps                             9.2 / 84.4 ps
clk setup / hold
Liberty, SS: cfg_clk     198.3 / 536.9 ps                          204.2 / 552.3 ps
clock to output late /
setup
Liberty area attribute   10,748.7 um2 (cells and SRAMs)            20,873.6 um2 (the die; cells and SRAMs
                                                                   11,146.1 um2)
=======================  ========================================  ========================================

What does not change: the abstract (``make views`` compares release 2.1's LEF
with release 2.0's pin table in size and every pin shape), the die and core,
every pin's name, direction, layer, edge and position, the supply straps, the
port budgets and the constraints, the clocks, resets and scan ports, the
latency of 22 enabled cycles and the throughput, and the phasor beat's timing.


10. Release 2.2 against Release 2.1
===================================

Release 2.2 is ECO 2 on release 2.1: 61 clusters of spare cells, placed on
free sites of release 2.1's routed layout and tied, as the base for later
fixes of the metal and via layers alone (specification, section 13). At
release 2.2's commit (7f1a123), releases 2.0 and 2.1 stay buildable and signed
off from the same checkout; release 2.2's views are built into
``build/eco2/views`` (``make eco2-views`` at release 2.2's commit).

What changes for the top:

- Nothing at the pins: the abstract is release 2.0's (``make eco2-views`` at
  release 2.2's commit compares release 2.2's LEF with release 2.0's pin table in size and every pin
  shape, and with release 1.1's in names, directions, layers, edges and
  order). The function, the registers, the port timing and the constraints are
  release 2.1's: no cell of release 2.1 moved, went or changed size, and no
  wire of release 2.1 changed (the sign-off's frozen check, with every layer
  from V3 up held wire for wire).
- Spare cells: 732 spare cells and 122 tie cells (854 cells, 117.1 um2) in 61
  clusters of 2 scan flops, 2 inverters, NAND2, NOR2, AOI21, OAI21, XOR2,
  XNOR2, an AO22 (a mux with an inverter) and a BUFx4, all RVT, each with one
  TIEHI and one TIELO; every register and gate lies within 30 um of a spare of
  each kind. They are named ``spare_<cluster>_<kind><n>``; a picture with the
  clusters marked is ``doc/cht_spares.png``. Their inputs are tied on M1 to
  M3, their outputs open; the spare flops take no clock and are in no scan
  chain, so a timer lists their 122 clock pins as unclocked. A fix that uses
  them changes metal and via layers only, and comes as a new release with new
  views.
- Leakage: release 2.2's Liberty models carry the block's leakage at their
  corner, the spares included (``cell_leakage_power``; release 2.1's carried
  none). At SS the spares add 1.46 uW to the block's 1,369.8 uW (596.4 uW of logic,
  773.4 uW of SRAMs), 1,371.3 uW in the slow model; 0.08 uW to 826.5 uW in the
  fast one (``scripts/leakage.tcl``, run 024).
- The Liberty area attribute stays the footprint (20,874 um2); the cells and
  SRAMs within it grow by the spares' 117.1 um2.

What does not change: the die, core and outline, every pin, the supply straps,
the port budgets and constraints, the clocks, resets and scan chains (16 chains,
the same flops in the same order), the latency and throughput, and the timing
models' arcs: the figures of release 2.2's models (clock to output, setup and
hold at each clock, at SS and FF) are within 0.08 ps of release 2.1's, the
extraction's coupling to the tie wires (``make eco2-views`` at release 2.2's
commit, run 024).

11. Release 2.3 against Release 2.2
===================================

Release 2.3 is ECO 3 on release 2.2: a fix of the metal and via layers alone,
made by wiring 38 spare cells of release 2.2 (specification, section 14). It
is released from a clean checkout (run 027, commit 4e7b7f2); the figures
below are run 026's, which run 027 gave again. At release 2.3's commit
(4e7b7f2), releases 2.0, 2.1 and 2.2 stay buildable and signed off from the
same checkout; release 2.3's views are built into ``build/eco3/views``
(``make eco3-views`` at release 2.3's commit).

Releases 2.1 to 2.3 miss the interface's rule after a cut block (design
review, section 11, G1; run 030): when a refused pair 0 cuts a decision
block and the next block starts fewer than 23 enabled cycles after the cut,
a slot that the cut block updated can be read by the next block before that
update's write lands, and its matrix then differs from the model's. A modem
that starts the next decision block at least 23 enabled cycles after a cut
keeps every slot's two updates 24 or more enabled cycles apart, which run
030 passed. From main's next release the block refuses such a decision block
itself (section 5).

Releases 2.0 to 2.3 show the first status snapshot that reaches the register
side after a configuration reset, which may have been taken before the reset
or before a copy just ahead of it (design review, section 11, T1; run 030).
With these releases software reads ACTIVE or STATUS[31:16] no earlier than 8
``cfg_clk`` cycles after the register port leaves the configuration reset,
and no earlier than 5 ``cfg_clk`` cycles after a read of COMMIT[0] that
returns 0 after a commit (cht Channel Tracker Interface, section 6.2, snapshot
bound, which these releases meet from those cycles on). From main's next
release the register side drops that first snapshot, and an earlier read
returns 0.

Releases 1.0 to 2.3 can lose a COMMIT that is the first access after a
configuration reset while a stall holds the core's acknowledge of an earlier
commit, and a COMMIT that must wait for the last acknowledge or for the
core's reset notice takes the register values written after it (cht Channel
Tracker Release History, section 7.5; run 032). With these releases software makes
its first access after a configuration reset one other than a write to
COMMIT, and after a write to COMMIT writes none of LAMBDA, LAMBDA_INV and TAU
until a read of COMMIT[0] returns 0. From main's next release neither rule is
needed (cht Channel Tracker Interface, section 7).

What software reads, by release (interface, sections 6.2 to 6.4):

=======  ===========  =====================================================
Release  ID           REFUSED (0x07)
=======  ===========  =====================================================
2.0      0x43485401   reads 0: no register
2.1      0x43485401   bit 0 and bits 15:8 count refused blocks, one flip
                      each; two less than two ``cfg_clk`` periods apart can
                      go unseen, flag and count
2.2      0x43485401   as 2.1
2.3      0x43485403   bit 0 set by every refused block but where a reset
                      intervenes; bits 15:8 count hand-overs: refused blocks
                      32 or more enabled cycles apart one each, closer ones
                      together (a burst within 32 enabled cycles adds two)
=======  ===========  =====================================================

Software that must tell the maps apart reads ID: revision 0x03 or above has
the hand-over; at 0x01, REFUSED may be release 2.0's unmapped 0 or release
2.1's and 2.2's register, and a read of 0 there proves nothing. A refused
block is in REFUSED by the fifth ``cfg_clk`` edge after its flip, which comes
1 to 32 enabled cycles after the block; a ``cfg_clk`` period shorter than 16
``clk`` periods (above 55 MHz at 880 MHz) keeps every flip apart.

What changes for the top:

- Nothing at the pins: the abstract is release 2.0's (``make eco3-views`` at
  release 2.3's commit compares the LEF with release 2.0's pin table and release 1.1's order). The
  die, the placement and every cell are release 2.2's (the sign-off's frozen
  check: placement and base layers kept, layers V4 and M5 to M9 wire for wire);
  63 nets changed, all on M1 to M4.
- Timing: the port budgets and constraints are release 2.2's; setup at SS is
  unchanged (+27.5 ps), hold at FF +11.6 ps (release 2.2: +12.5 ps), skew
  57.4 ps and insertion 188.6 ps at sign-off (run 026). The timing models'
  figures are in run 026.
- Scan: the sixteen chains, their order and their patterns are release 2.2's;
  the six spare flops of the fix stand outside them, their scan pins tied, so
  a test program of release 2.2 serves, and those six flops' faults are not
  tested by scan.
- Spares left: 694 of 732, 11 or 12 in most of the 61 clusters; fewer around
  the input unit, west of the core's centre (phase06 2, phase07 and rls11 4,
  sequencer01 8, rls10, phase01 and phase08 10, rls08 and phase10 11). The
  spares left reach every register and gate within 30 um for six kinds and
  within 33 um for NAND2, AOI21, OAI21 and XOR2 (specification, section 14.6).
