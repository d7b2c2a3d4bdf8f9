==============================================================
Run 015: Where the Area of Release 1.0 Goes, and Why It Holds
==============================================================

This run measures the release layout; it changes no RTL, constraint or layout
setting. It reads the build of run 014 (a clean checkout of commit c6e4742,
tagged v1.0): the synthesized netlist, the final netlist and DEF, and the
clock-tree stage saved before any setup or hold repair (``cts_tree``). The
commands, with 4 threads, were::

    make area-by-unit THREADS=4 MEASURE_BUILD=<run 014's build> MEASURE_CELLS=73813

which runs ``make hold-before-repair`` (``scripts/hold_before_repair.tcl`` on
the ``cts_tree`` stage at SS and FF, then the same stage's worst paths at FF)
and ``scripts/area_by_unit.py`` on both netlists; the figures below are from
``build/measure/area_final.txt`` and ``area_synth.txt``. The last lines of the
layout logs of the clock-tree and routing stages give the hold buffers of each
stage; their excerpts stand in the tools notes.

Method
======

Areas are the kit's LEF cell sizes. The standard-cell total, 10,981.9 um2,
equals the layout's movable cell area of run 014, and the synthesized total,
9,213.7 um2, the synthesis report's total less the SRAMs.

- **Unit**: a synthesized cell takes its unit from the module path in its
  name. A cell that the layout added (hold, rebuffer, fanout, remap, clock and
  port buffers) carries no path and takes the unit of the endpoints it feeds.
- **Function** inside the update pipeline: a register takes the function of its
  name (the register groups of the update pipeline's RTL). A combinational
  cell is followed forward to the first registers, SRAM pins, ports or
  clock-gate enables it reaches, and takes their groups; where it reaches
  several groups (3,181 cells, 237 um2, 2.2 % of the area) it is split evenly
  between them. The read registers of stage 3 form their own row; the P update
  is split into k u\ :sup:`H` with m, m / lambda, and the keep rule with the
  write register.
- **Kind**: a multiplier cell is a combinational cell in the cone of a product
  register (pd_4, du_6, ur_14, ku_16, p_next_18, the determinant and squares of
  stage 19, the reciprocal's two products, the entry unit's rotate, term and
  update products, the phase unit's partial products); adder cells are the full
  and half adder, majority and XOR cells outside those cones. A delay-line
  register is one whose D comes from another register's output through
  buffers and inverters only; every other register is a pipeline register.
  Hold buffers are the cells named ``hold``; repair buffers ``rebuffer``,
  ``fanout`` and ``load_slew``; remap cells are logic rebuilt by the setup
  repair; clock cells are the tree's buffers, the SRAM clock buffers and the
  clock gates.
- **Scan**: the scan multiplexer is inside the scan flop, so there is no
  separate mux cell; its cost is the scan flops' growth over the plain flops of
  the same drive, 825.9 um2.
- **Taps and fill** are not in the netlists and not in any table below. The
  final DEF has 385,576 components: 308,006 fill cells (8,656.5 um2), 3,751
  taps (109.4 um2) and 73,819 others, which are the final netlist's 73,813
  standard cells and 6 SRAMs (2,166.9 um2). So "placed cells, taps and fill
  left out" (73,813 in runs 013 and 014) also leaves the SRAMs out; the check
  ``--expect-cells 73813`` passed, and failed when given 73,812. The
  synthesized netlist has 63,093 standard cells, the figure of run 013.

By unit
=======

Standard cells, synthesized and final, with the final area by kind (um2):

=====================  ========  ========  ========  ========  ========  ========  ========  ========  ========
Unit                   Synth.    Synth.    Final     Final     Flops     Mult.     Hold      Repair    Share
                       cells     um2       cells     um2       [#]_                buffers             final
=====================  ========  ========  ========  ========  ========  ========  ========  ========  ========
Correlators               6,983   1,045.1     7,659   1,200.0     464.6       0.0      15.2      41.1    10.9 %
Phase CORDIC              1,141     144.9     1,241     159.9      32.9       0.0       1.2       8.1     1.5 %
Phase unit, rest         13,457   1,907.3    14,833   2,204.9     875.5      72.4      64.3      55.1    20.1 %
Sequencer                   390      62.7       502      85.0      53.4       0.0       5.0       2.7     0.8 %
Registers                   539      79.7       598      98.0      59.8       0.0       0.5       4.4     0.9 %
Bin buffer                  410      55.9       752      93.3      41.2       0.0      23.8       1.3     0.8 %
State-bank interface      1,092     143.3     2,017     244.4     105.1       0.0      63.8       5.4     2.2 %
Ingress                     667     153.5     2,198     326.6     159.6       0.0     129.7       5.9     3.0 %
Update pipeline          38,212   5,610.6    43,658   6,550.0   2,350.5   3,016.8     266.1     182.1    59.6 %
Top level, resets           201      10.7       354      19.9       1.6       0.0       0.0       8.7     0.2 %
Total                    63,093   9,213.7    73,813  10,981.9   4,144.0   3,089.2     569.7     314.8
=====================  ========  ========  ========  ========  ========  ========  ========  ========  ========

.. [#] Pipeline and delay-line flops together; repair includes the remap and
   port buffers.

Update pipeline by function (final netlist, um2):

==========================  ======  =======  ======  =====  ======  ======  =====  =======
Function                    Cells   Area     Flops   Delay  Mult.   Adder,  Hold   Share
                                             (pipe)  flops          logic          of all
==========================  ======  =======  ======  =====  ======  ======  =====  =======
Delay lines (pipeline)       7,025  1,179.0     0.0  888.9     0.0    99.8  154.3  10.7 %
Delay lines (entry unit)     1,754    314.8    17.5  218.8     0.0    34.5   25.5   2.9 %
Rotation                     2,281    315.6    73.1    0.0   160.9    58.9    8.4   2.9 %
Error                        2,036    291.7    70.0    0.0   160.9    49.3    3.8   2.7 %
Entry update                 3,100    436.0    73.0   22.0   274.3    38.8   13.6   4.0 %
Entry control                  123     24.0     8.7    0.0     0.0     4.6    0.8   0.2 %
Stage 3 operands               902    223.5   149.4   47.0     0.0    11.3    7.3   2.0 %
u = P d                      6,515    895.2   157.8    0.0   616.6    87.0   10.4   8.2 %
Denominator                  2,216    304.9    51.0    0.0   210.7    35.7    1.3   2.8 %
Reciprocal                   1,743    248.2    40.5   23.5   138.6    30.3    3.0   2.3 %
Gain                         2,969    407.4    55.7    1.3   268.7    38.7    2.2   3.7 %
P update: k u^H and m        6,184    872.6   136.3    0.0   625.6    72.8    8.7   7.9 %
P update: m / lambda         3,029    419.5    34.1   24.8   346.5     0.9    2.8   3.8 %
P update: keep rule, write   2,545    381.9    85.3   29.5   214.0    39.5    5.1   3.5 %
Rotation carry queue           439     88.7    56.9    0.0     0.0    25.8    3.3   0.8 %
Row assembly and port          635    111.0    31.0   47.2     0.0    15.6   14.6   1.0 %
Stage control                  162     35.9     7.3    0.0     0.0     5.2    1.1   0.3 %
==========================  ======  =======  ======  =====  ======  ======  =====  =======

The columns leave out repair and clock cells, 268 um2 in all. "Adder, logic"
holds the adder cells, inverters, buffers and other logic outside the product
cones; in the pipeline's delay lines it is the inverter between each pair of
flops, which give QN only.

By kind
=======

================================  ======  ========  ======
Kind (final netlist)              Cells   Area um2  Share
================================  ======  ========  ======
Multipliers (product cones)       23,774   3,089.2  28.1 %
Flops, pipeline registers          7,114   2,598.4  23.7 %
Flops, delay-line registers        4,235   1,545.6  14.1 %
Other logic                       12,477   1,408.6  12.8 %
Adder cells outside products       4,757     870.9   7.9 %
Hold buffers                       7,032     569.7   5.2 %
Inverters and buffers (synth.)     9,621     426.8   3.9 %
Repair buffers                     3,281     219.9   2.0 %
Repair remap (rebuilt logic)         842      89.0   0.8 %
Clock-tree buffers                   434      93.7   0.9 %
Clock gates                           88      60.0   0.5 %
Port and scan-out buffers             63       6.0   0.1 %
Tie cells                             95       4.2   0.0 %
Total                             73,813  10,981.9
================================  ======  ========  ======

Of the flops' 4,144.0 um2, 825.9 um2 is the scan flops' growth over plain
flops. From synthesis to the final netlist the standard cells grew by
1,768.2 um2: scan flops 826, hold buffers 570, repair buffers and remap 309,
clock-tree buffers and gate sizing 131, less about 68 of resizing and other
changes.

Hold buffers
============

Stages
------

==========================  ====================  ============
Stage                       In the setup repair   Hold repair
==========================  ====================  ============
Clock tree (``cts``)        40                    5,013
Routing (``route``)         59                    1,920
ECO                         0                     0
==========================  ====================  ============

The 7,032 buffers are the count of cells named ``hold`` in the final netlist.

By endpoint
-----------

Each hold buffer was followed forward, through the buffers after it, to the
pins it feeds, and back to what drives its chain:

====================================================  ======  ========
Endpoint fed, source                                  Cells   Area um2
====================================================  ======  ========
Scan input (SI), from a register (scan stitching)      3,522     273.0
Scan input and a D, from a register                      326      26.6
Scan input (SI), from a scan_in port                      75       6.4
D of a pipeline register, from an input port           1,283     117.0
D of a delay-line register, from a register              840      63.6
SRAM input, through the wrapper's logic                  550      46.0
SRAM input, from a register                              358      31.4
D of a pipeline register, from logic                      78       5.8
Total                                                  7,032     569.7
====================================================  ======  ========

By unit and function of the endpoint, the largest groups are: 1,288 on the D
of the ingress port registers, 1,241 on the SI of the pipeline's delay lines,
906 on SRAM inputs, 818 on SI pins of the phase unit, 758 on the D of the
pipeline's delay lines, 211 on SI pins of the entry unit's delay lines and 208
on those of the P update. Output ports and clock-gate enables are fed by none.

Before repair
-------------

On the ``cts_tree`` stage (tree built, wires estimated from the placement, as
the clock-tree stage times it; the worst slacks and totals match that stage's
own figures, -37.9 and -13,036 ps at FF), endpoints under the repair's 15 ps
margin and under 0:

=================================================  ========  =====  ======  =====  =========
Endpoint (source)                                  FF under  FF     FF      SS     SS worst
                                                   15 ps     < 0    worst   < 0
=================================================  ========  =====  ======  =====  =========
Scan input (SI), from a register                      4,627    664   -11.8      0     +7.0
Scan input (SI), from a scan_in port                     16     16   -37.9     16    -44.3
D of a delay-line register                            1,642     15    -3.2      0      -
D of a pipeline register, from a register                78      0    +5.8      0      -
D of a pipeline register, from an input port            293    290   -34.3    290    -42.0
SRAM input                                              376    213   -23.4      0      -
Total                                                 7,032  1,198   -37.9    306    -44.3
=================================================  ========  =====  ======  =====  =========

A dash marks a group with no endpoint under the margin at SS. So 5,834 of the
7,032 endpoints at FF met hold and were repaired for the margin alone. Medians of the paths from registers under the margin at FF
(skew is the capture clock pin's arrival less the launch one's):

==========================  =====  ====  ========  ====  =========  ======  =====
Endpoint                    Paths  Skew  Max skew  Data  Pessimism  Hold    Slack
                                                         removed    check
==========================  =====  ====  ========  ====  =========  ======  =====
Scan input (SI)             4,627  20.0  32.4      32.1  4.3        6.7     6.3
D of delay-line register    1,642  21.0  30.5      40.1  4.3        6.7     11.1
SRAM input                    376  20.3  30.6      71.7  4.3        50.0    -2.3
D of pipeline register         78  21.6  27.6      43.1  4.3        6.7     11.8
==========================  =====  ====  ========  ====  =========  ======  =====

The worst paths at FF, in short (all figures in ps):

- ``scan_in[10]`` to the SI of ``u_phase.phasor_applied[0][17]``: -37.9. The
  port's minimum input delay of 0 counts from a reference register's clock pin
  (117.8, early), the capture flop is clocked at 143.8 (late), and a port path
  has no common clock point to give back; uncertainty 8, hold check 8.1. The
  ingress port registers fail the same way, by up to 34.3 at FF and 42.0 at SS.
- ``u_state.g_bank[2].held_data[54]`` to ``wd_in[54]`` of ``u_p_diag``: -23.4.
  Clock 118.8 to 141.9 (the SRAM's branch with its own buffer), data 53.4
  through one NOR2, and a 50 ps hold check from the SRAM's single view.
- ``u_rls.g_carry_p[4].p_register[47]`` to the SI of
  ``g_carry_p[5].p_register[50]``: -10.0. Launch clock 113.7 through the stage
  4 clock gate, capture 144.5 through the stage 5 gate one buffer deeper, 4.3
  given back for the common root; data is the flop's clock-to-output, 31.6.
- ``u_rls.g_carry_tag[20].slot_register[3]`` to the D of ``g_carry_tag[21]``:
  -3.2. Clock 115.4 to 145.7 across the stage 20 and 21 gates; data 38.1,
  the flop and one inverter.

Why so many paths are short
---------------------------

- **Direct flop-to-flop copies.** A delay-line stage is a flop and an inverter
  (38 to 40 ps at FF), a scan stitch a flop alone (32 ps). A path passes the
  repair's target when its data delay covers the skew plus 8 ps of hold
  uncertainty, 6.7 ps of hold check and the 15 ps margin, less the 4.3 ps given
  back: skew + 25.4 ps. A bare stitch of 32 ps therefore needs a skew under
  about 7 ps, and a delay-line stage under about 15 ps.
- **Clock gates at different depths.** Each pipeline stage, delay-line stage
  and unit has its own clock gate. The tree holds every register's clock
  arrival between 199 and 216 ps at SS (its own limit is 40 ps of skew), but
  adjacent stages hang on different branches of unequal depth: the median skew
  over these paths is 20 ps at FF as timed, and the largest 32 ps. The scan
  chains are stitched by location, so neighbours in a chain often sit under
  different gates.
- **Derates on the branches.** Early cell and net delays are taken 5 % fast
  and late ones 5 % slow. The timer gives back the pessimism of the common part
  of the clock paths (4.3 ps, the clock pin and the root buffer), but the
  branches part at the root, so about 10 ps of the 20 to 30 ps skew of these
  paths is the derate of two 80 to 110 ps branches; g_carry_p[4] to [5] above
  has 17 ps at nominal delays against 26.5 ps as timed. The "without CRPR" of
  the clock-tree log refers to its skew report, not to these checks.
- **The 15 ps margin.** Without it only 1,198 endpoints fail at FF; with it
  7,032 fall under the target, 4,627 of them scan inputs.
- **SRAM inputs.** The SRAM's one view asks 50 ps of hold at every corner, so
  every write-data and address path needs about 70 ps of data delay; 906
  buffers serve them.
- **Ports.** Input ports with a minimum delay of 0 at the mean clock arrival
  fail hold at both corners by up to 42 ps wherever the port register is
  clocked later than the reference: 1,283 buffers at the ingress registers and
  75 at the scan inputs.

What the table says
===================

Ranked by the area that a change could give back (shares of 10,982 um2 of
standard cells):

1. **Multipliers, 3,089 um2 (28 %)**, 98 % of them in the update pipeline: P
   update 1,186 (k u\ :sup:`H` 626, m / lambda 347, keep rule 214), u = P d 617,
   the entry unit's three products 596, gain 269, denominator 211, reciprocal
   139. Sharing or narrowing multipliers is the largest single lever.
2. **Delay-line registers, 1,546 um2 of flops (14 %)**, with their inverters and
   hold buffers 1,494 um2 in the update pipeline alone: the carries of P (936
   flops) and u (720) through stages 4 to 16 and the entry unit's lines.
   Keeping those values in memory, or reading them again where they are used,
   removes flops, inverters and the hold buffers on them together.
3. **Hold buffers, 570 um2 (5.2 %)**: scan inputs 306 um2 (3,923 buffers, 75 of
   them behind the scan_in ports), the ingress port registers 117, SRAM inputs
   77, delay-line D pins 64. Chains ordered within one clock gate's flops,
   branches of the stage gates balanced to each other, and a smaller margin
   where sign-off allows it act on the first and largest group.
4. **Scan flops' growth, 826 um2 (7.5 %)**: fixed by the scan style; not
   recoverable without another flop.
5. **Repair buffers and remap, 309 um2 (2.8 %)**, and the clock tree, 154 um2
   (1.4 %).

The phase unit outside the correlators and CORDIC is the second largest unit,
2,205 um2 (20 %), mostly flops (876) and logic (685); this run does not split
it by function.

Not measured here: the area of each unit after routing-stage resizing by
threshold (areas are sizes, not thresholds), and the hold picture after
extraction.
