======================================================================
Run 016: Layouts of the Shared Update Schedule and Gate-Grouped Chains
======================================================================

Run 015 ranked the recoverable area of release 1.0: the update pipeline's
multipliers (the P update 1,675 um2 of them with its registers), its delay
lines (1,179 um2 of flops, 936 flops carrying P and 720 carrying u), and the
7,032 hold buffers, 3,923 of them on scan inputs. This run judges the two
changes made for them, at synthesis, placement and the routed layout of the
flow (8 threads, outline and pins of release 1.0).

Synthesis
=========

Commit e97145d shares the P update's multipliers over the slot (two for
k u\ :sup:`H`, one for 1/lambda, one for the keep rule, instead of 8, 4 and
six halves), forms k0 and k1 on one pair instead of four, and carries slot,
index, d, lambda, 1/lambda, P, u and the rotation carries in registers four
stages apart (specification, section 6.1).

The first synthesis of the change put the keep rule's shared 18 x 18
multiplier behind its operand select: the select, one stage valid bit, drove
33 loads through one inverter, and the path to the product register missed
the clock by 232.6 ps in the synthesis estimate (ideal clocks, fan-out wires):

::

    Endpoint u_rls/keep_product[33]$_DFF_P_/D, slack -232.6361, from u_rls/stage_valid[20]$_SDFFE_PP0P_/CLK
      155.3796   231.9268 ^     33    25.8688   300.6425  u_rls/_19324_/A -> Y (INVx1_ASAP7_75t_L)

The operands are now registered one stage before the multiplier, which moves
the P write from stage 23 to 24 (off the latency path). The synthesis
estimate then closes the clock with 26 ps to spare; its worst raw endpoint
(-230.4 ps, ``u_phase/pending_next``, unchanged RTL) lies in the phase unit,
as in release 1.0 (-87.1 ps raw), and the layout meets it.

===========================  ===============  ===============
Figure                       Release 1.0      Commit e97145d
===========================  ===============  ===============
Synthesized cells            63,099           51,535
Registers                    11,349           9,055
Area with SRAMs (um2)        11,277.6         9,504.1
===========================  ===============  ===============

All twelve bench runs pass on the changed RTL with their vectors unchanged.

Layouts
=======

Layout A is commit e97145d with the scan chains as in release 1.0; layout B
adds commit 74cc4a9, which stitches each chain gate group by gate group
(``flow/scan.tcl``), because run 015 found a bare stitch between flops of two
clock gates short by the skew alone. Figures are the flow's own (estimated
wires through the clock tree stage, extracted after routing).

=======================================  ============  ============  ============
Figure                                   Release 1.0   Layout A      Layout B
=======================================  ============  ============  ============
Placed utilization                       56.5 %        47.5 %        47.5 %
Hold endpoints repaired, clock tree      4,026         4,385         1,132
Hold buffers, clock tree stage           5,053         5,651         2,267
Hold buffers, routing stage              1,979         1,081         823
Hold buffers in the final netlist        7,032         6,732         3,078
Setup worst, SS, after routing (ps)      +27.4         +31.7         +27.0
Hold worst, FF, after routing (ps)       +10.1         +11.9         +13.5
Router DRC                               0             0             0
=======================================  ============  ============  ============

Layout A removed the delay lines' hold buffers but not the scan inputs', so
its count barely moved; grouping the chains by gate brought the clock-tree
stage's repair down to a quarter. The release 1.0 column is run 014's build,
read in run 015.

Layout B by unit and kind (``make area-by-unit``, final netlist):

=================================  ==============  ==============
Figure                             Release 1.0     Layout B
=================================  ==============  ==============
Placed standard cells, taps and    73,813          57,403
fill and SRAMs left out
Their area (um2)                   10,981.9        8,660.7
Update pipeline (um2)              6,550           4,321
Delay lines of the pipeline (um2)  1,179           316
P update (um2)                     1,675           590
Gain k (um2)                       407             227
Rotation carry queue (um2)         89              14
Hold buffers (um2)                 570             252.5
=================================  ==============  ==============

The hold buffers left are mostly at input ports (1,223 on the ingress
registers, whose zero minimum input delay counts from the mean clock
arrival), at SRAM inputs (860, for the macro's 50 ps hold check) and on
remaining delay-line stages (371); 572 sit on scan inputs. The area table
assigns the shared registers to the P update and the gain by their names.
