=================================
Plan of the 1,000 MHz Speed Grade
=================================

The 1,000 MHz speed grade of cht is release 2.3's design, folded into plain
sources, synthesized and laid out by the project's flow at 1.000 ns in an
outline of its own, and signed off at 1,000 MHz and at 880 MHz on that one
layout. Its targets are those of the specification, section 15. The plan
rests on the measurement of run 029.

1. Measurement
==============

Run 029 timed release 2.3's own final database at 1.000 ns with nothing else
changed, and laid out the folded design by the unchanged flow at 1.000 ns in
release 2.0's outline (the trial). Its main figures are given in the
following table; the flow's figures use the flow's extraction, the sign-off's
those of the sign-off command with the grade's limits.

========================  ===============================  ====================================
Figure                    Release 2.3's database at        Trial at 1.000 ns, release 2.0's
                          1.000 ns                         outline, final layout
========================  ===============================  ====================================
Setup at SS, WNS          -114.9 ps                        +24.3 ps (flow), +32.173 ps
                                                           (sign-off)
Setup at SS, TNS          -61,057.3 ps                     0
Failing endpoints         1,112: ``u_rls`` 632,            0 (357 at placement, with ideal
                          ``u_phase`` 480                  clocks and no hold repair)
Hold at FF, WNS           +12.4 ps                         +13.6 ps (flow), +13.111 ps
                                                           (sign-off)
Stall slack               +66.7, +193.8, +299.0 ps to      +235.4, +253.0, +255.8 ps
                          registers, gates, SRAM enables
Synthesis                 52,130 cells at 1.136 ns,        53,539 cells, 9,179 registers,
                          9,602.0 um2, SLVT 13.3 %         9,744.8 um2, SLVT 20.8 %
Placed utilization        53.80 % (release 2.0's           55.26 %: 8,687.8 um2 of cells and
                          placement, run 021)              taps, 2,166.9 um2 of SRAMs
Routed utilization        58.39 % with the spares (runs    57.31 %
                          026 to 028)
Skew, insertion (flow)    63.1, 253.3 ps (runs 026 to      22.8, 194.2 ps
                          028)
SLVT share, final         10.1 % (runs 026 to 028)         16.9 %
Hold buffers              3,502 (run 026)                  3,299
Power on the workload     48.380 mW at 880 MHz (runs 026   54.845 mW at 1.000 ns, 48.400 mW
                          to 028)                          at 880 MHz
IR drop                   0.342 % (run 026)                0.388 % at 1.000 ns, 0.342 % at
                                                           880 MHz
========================  ===============================  ====================================

Every path that misses 1.000 ns on release 2.3's database is register to
register inside the update pipeline and the phase unit, through products and
carry-save sums sized for 1.136 ns: the 1,112 failing endpoints are those
that had less than 136 ps at 1.136 ns. No port, SRAM, stall or clock-gate
path misses, and hold at FF is unchanged. The same RTL, synthesized and laid
out at 1.000 ns, meets the period at the sign-off's timing with +32.2 ps, at
2.7 % more cells in synthesis (53,539 / 52,130 = 1.027) and 3.4 % more placed
area of cells and taps (8,687.8 / 8,401 um2 = 1.034). The grade therefore
needs no change of the RTL for speed: synthesis and layout at 1.000 ns, in an outline
sized from that placement (section 5), with the contingency of section 2.2
if the grade's own layout reads worse. The trial did not cover the grade's
outline, the spare cells, the spare flops in the scan chains, or the
sign-off's design, bench, gate-level, equivalence, deck and goal checks.
Two changes of the RTL for function come first (section 11, steps 1 and 1a):
the cut gap of the input unit and the register side's dropped first snapshot
after a configuration reset (run 031); run 031 placed and built the clock
tree of the changed RTL at 1.000 ns.

2. Path Classes and the Change at Each Cause
============================================

2.1 Classes
-----------

``scripts/grade_timing.tcl`` gives each failing endpoint the first kind of
path that applies. The kinds, the cause of each and the change are given in
the following table, with the trial's result; every figure is from run 029.

==============  ==========================  ===============================  ===========================
Kind            Release 2.3 at 1.000 ns     Cause                            Change, and the trial
==============  ==========================  ===============================  ===========================
multiplier      355 ends, worst -113.3 ps   single-cycle products (P d,      synthesis at 1.000 ns,
                (``u_rls.keep_b[1]`` to     d u, u r1, k u^H, the keep       placement and repair at
                ``keep_product[35]``)       rule's product) in cells and     1.000 ns; 161 ends at
                                            thresholds chosen for 1.136 ns   placement, 0 after the
                                                                             tree and after routing
carry-save sum  715 ends, worst -114.9 ps   full-adder trees of products     the same; 175 ends at
                (entry unit,                and of sums of three or more     placement, 0 after the
                ``error_im_b[3]`` to        terms; the worst path spends     tree and after routing
                ``update_ii[32]``)          62.2 ps in clock to output,
                                            257 ps in partial-product
                                            logic with a buffer of fanout
                                            28, 395 ps through a gate and
                                            three full adders and 327 ps
                                            in the final adder
logic           42 ends, worst -104.0 ps    the phasor selection: five       the same; 21 ends at
                (``u_phase.corner_cost[0]   costs compared, a point          placement, 0 after the
                [8]`` to ``chosen_miss      selected and its miss term       tree and after routing
                [27]``)                     added in one cycle
port            0                           west and east data registered    none
                                            at the edge (interface,
                                            section 1)
SRAM read       0                           read data registered in stage    none; SRAM figures are
                                            3 (specification, section 6.1)   estimates
SRAM write      0                           address, data and enables from   none
                                            registers and the holding
                                            registers (specification,
                                            section 7)
stall fan-out   0                           section 3                        none
clock gate      0                           enables from the stage valid     none
                                            registers and the enable
==============  ==========================  ===============================  ===========================

The script's list of product registers names neither the entry unit's
products e conj(k) (``update_rr`` to ``update_ri``) nor the phase unit's
shared multiplier, so their endpoints, the worst path among them, count as
carry-save sums; the two kinds together, 1,070 endpoints, are the products
and the sums of the design.

The kinds that do not fail have no failing endpoint at 1.000 ns on release
2.3's database, and on the trial each has at least the trial's worst slack,
+24.3 ps in the flow and +32.173 ps at the sign-off's timing, which bounds
every kind. Their own worst slacks were not reported. Port budgets count from
the mean clock arrival at the port registers and keep their values in ns, so
at 1.000 ns the time left inside the block is 1,000 - 450 - 35 = 515 ps for
bins and guard chips, 565 ps for decisions, 345 ps for ``stall`` and 465 ps
from an east output register to its pin (651, 701, 481 and 601 ps at
1,136 ps).

2.2 Contingency
---------------

The trial's margin was measured in release 2.0's outline, without spare
cells and with no spare flop in the scan chains. If the grade's layout reads
worse at the sign-off, the measures come in this order:

1. The flow, with the RTL unchanged: synthesis at a period below the
   sign-off's (the trial's synthesis met 1.000 ns with 3 ps to spare), a
   larger SLVT share (16.9 % of the 35 % allowed), and a larger setup margin
   of repair (10 ps in the layout settings).
2. Registers by hand off the latency path, and changes of structure that
   keep every schedule: points R1, R2, R3a and R6a of the update pipeline,
   P1 to P4 of the phase unit.
3. Registers on the latency path, one enabled cycle of latency each: points
   R3b, R4, R5 and R6b.

Each point lies at a worst register group of run 029, named with its failing
endpoints and worst slack, as listed in the following table. Stages are
those of the specification, section 6.1; positions are those of the phase
unit's slots of 15 enabled cycles (specification, section 5.7). The review
found the positions below one cycle off against DSNAP and DPHASE (the commit
at slot 13, position 9 is 131 cycles after the snapshot, against 132; design
review, section 11, G5): before any point P1 to P4 is taken, every position
is to be restated from DSNAP and DPHASE, and the point at ``partial_low`` and
``product_i``, left out because no position seemed free, judged again.

=====  ===========================  =========================================  ===========================
Point  Group (ends, worst)          Change                                     Schedule and latency
=====  ===========================  =========================================  ===========================
R1     ``u_rls.keep_product``       the keep rule's 18 x 18 product in two     keep products in stages 22
       (20, -113.3 ps)              registered halves (the low and high        to 24, keep decision and P
                                    halves of ``keep_b``), summed in the       write in stage 25; latency
                                    next stage, as the phase unit's shared     22
                                    multiplier is built
R2     ``u_rls.m`` (8, -109.6 ps),  the sum ka +- kb registered before m       m formed in stages 17 to
       ``u_rls.kb`` (19, -108.1     (``ku_sum``)                               20, p' in 18 to 21, keep
       ps)                                                                     operands in 21 to 23, P
                                                                               write in stage 25 (26 with
                                                                               R1); latency 22
R3a    ``u_rls.ur_re``, ``ur_im``   the select of u0 or u1 in front of the     no stage added; latency 22
       (17, -110.6 ps)              gain multiplier made a register, loaded
                                    in stage 13 with u0 from ``u_9`` (which
                                    holds the same u in stages 9 to 12) and
                                    in stage 14 with u1 from ``u_13``
R3b    ``u_rls.ur_re``, ``ur_im``   the gain products in two registered        k0 in stage 16, k1 in 17;
                                    halves                                     latency 23
R4     ``u_rls.du_6`` (50, -105.5   the products d u in two registered         x in stage 8, reciprocal
       ps)                          halves                                     in 9 to 14; latency 23
R5     ``u_rls.pd_4`` (129, -104.0  the products P d in two registered         u in stage 6; latency 23
       ps)                          halves
R6a    entry unit ``update_ii``     e recoded into radix-4 digits and held in  no stage added; latency 22
       (16, -114.9 ps)              copies while it waits in the entry unit's
                                    delay line, so that each partial product
                                    of e conj(k) starts from a register and
                                    the buffer of fanout 28 goes
R6b    entry unit ``update_ii``     the products e conj(k) in two registered   new H one stage later,
                                    halves                                     matrix beat in stage 23;
                                                                               latency 23
P1     ``u_phase.best_score`` (72,  the score of the selected lag registered,  compare in positions 1 to 8
       -111.8 ps)                   with the scan flag delayed with it         of slot 0; the best lag is
                                                                               read at slot 3, position
                                                                               12; schedule unchanged
P2     ``u_phase.chosen_miss``      the five corner sums registered at         cost at position 6, select
       (19, -104.0 ps) and          position 5, where the squared magnitude    at 7, candidate at 8,
       ``corner_cost``              is final; the four miss terms (the         commit at slot 13, position
                                    remainder product +- x or y) formed and    9, as today
                                    registered in the cost stage, where that
                                    product is final; the select stage only
                                    compares the five costs and selects
P3     ``u_phase.base_a`` (22,      the base angle of conversion A formed as   snapshot at tw + 74, as
       -113.8 ps)                   PR - AH + PN - AHN without the select on   today
                                    a decision block start, and registered
                                    in the cycle before the snapshot (slot
                                    4, position 12); the same for its
                                    magnitude target
P4     ``u_phase.product_r`` (8,    the sum of the two partial products        product_r final after
       -113.8 ps)                   registered on product_r's side only, its   position 12 (CORDIC load
                                    accumulations one position later (11 and   at 14) and after position
                                    12 in slots 0 to 3, 3 and 4 in slots 6 to  4 (P2's sums at 5);
                                    13)                                        schedule unchanged
=====  ===========================  =========================================  ===========================

P3 rests on the hand-on of section 5.6 of the specification: a decision
block start sets PR to PR - AH + PN, AH to AHN, and PN and AHN to 0, which
leaves PR - AH + PN - AHN as it was; the target of conversion A,
sat14(sat14(XR + XH) + XHN), is left the same way, since XR becomes
sat14(XR + XH), XH becomes XHN and XHN 0. A start in the cycle before the
snapshot or in the snapshot's cycle therefore changes neither value.

No point is given for ``u_phase.partial_low`` (10, -109.9 ps) and the
imaginary product ``product_i``: the operand issue follows the peak search in
slot 0, the last accumulation of ``product_i`` at position 13 precedes the
CORDIC's load at position 14, and in slot 13 the candidate write at position
8 precedes the commit at position 9, so no position is free in that chain. A
register there would move the commit (DPHASE = 206) and with it the modem's
bound of 198 enabled cycles (interface, section 5.5: 206 less the minimum
decision delay of 8), an interface change that the grade does not make. A
miss there is met by the flow's measures alone.

**Latency.** The matrix beat leaves in stage 22 = 15 + 3 + 4: entry j takes
its gain in stage 15 + j and leaves its new H in stage 18 + j, and the fourth
entry's H completes the beat (specification, section 6.1). R3b, R4 and R5
each raise the gain stage by one and R6b raises the entry unit's 3 by one, so
with n of them the latency is 22 + n enabled cycles, at most 26, within the
bound of 32. It stays the same for every bin, since every update passes the
same stages. The P write moves to stage 24 + (R3b, R4, R5 taken) + (R1, R2
taken), at most 29. The phasor beat stays 2 enabled cycles after its pair 0
beat, since its registers are the phase unit's hand-over, which no point
touches, and the updates take their phasors through the stage 3 register,
before every point. DSNAP (74) and DPHASE (206) stay, since P1 to P4 keep
every position that the window's schedule reads.

**Carried values.** A point moves the uses of the values carried by
registers four stages apart (specification, section 6.1), and each use must
read a register whose four stages cover it. R1 alone moves nothing that
needs a new register (the P candidate, the carries and the P write address
of stage 22 cover stages 22 to 25). R2 needs p01 I as well as p01 Q in the
stage 19 register, 1/lambda in a stage 21 register and the P candidate in a
stage 23 register, with or without R1 (p01 I' lands in stage 22), and, with
R1, the carries and P write address in a stage 26 register. R4 needs lambda in a stage 7 register. After R3b, R4 or R5 every
register of the gain path, the P update and the carried values behind the
point move one stage later, and the entry unit's delay lines (``line_h``,
``line_e``) take one more register each; R6b adds the term of h' after a
two-stage product, so ``line_h`` takes one more register under R6b too.

**State banks.** Every point keeps the rule of the specification, section 7:
each state bank is read once in stage 1 and written once in each update, H
in the matrix stage (22 + n) and P in its write stage (at most 29); reads of
one bank stay L cycles apart and so do its writes, so a write meets at most
one read and waits one cycle in the bank's holding register, and no access
is added. After a whole decision block the next read of a slot comes in the next
block, at least 256 enabled cycles later (255 - p + L + p' with p - p' at
most 3 and L = 4), long after its write in stage 29 or its held write in
stage 30. After a block cut by a refused pair 0 the next block may start
soon after the cut, and a slot that the cut block updated comes back
D = s - t + (o' >> 1) - (o >> 1) enabled cycles later (s and t the two
blocks' pair 0 lines, o and o' their offsets), at least g + 1 for a gap g
from the cut. Releases 2.1 to 2.3 accepted g = L, so D = L + 1 = 5 at
G = 64, and read stale P for D of 23 and less (design review, section 11,
G1; run 030). Step 1 chose the cut gap over forwarding (specification,
section 6.1; run 031): a pair 0 beat less than 23 enabled cycles after a cut
is refused, so D >= 24. The cut gap is the P write stage less one. Every
contingency point that moves the P write (R1, R2, R3b, R4, R5: up to stage
29) raises it by the same number of stages (to at most 28), with the
interface (sections 5.2, 5.6 and 6.3), the integration notes, the model's
bound, the generator's episodes and the vectors; the H write (at most stage
26) then stays covered, since it comes before the P write. The run
cut_slot_reuse holds an accepted restart at D = 24 after a cut with u = 0,
which a P write later than stage 24 fails, so a point taken without raising
the cut gap is caught by the runs (design review, section 12, R1). The bin buffer and its accesses do not change,
and the phase unit's points touch no SRAM.

**Model, generator and bench.** P1 to P4, R3a and R6a change no output in
any cycle: the model, the generator, the vectors and the bench stay as they
are. R1 and R2 move only the P write, which no port shows; the generator's
list of the stages that reset_sweep resets (13 to 24, ``RESET_STAGES``) then
extends to the new P write stage, and reset_sweep's vectors change. A latency
of 22 + n changes the model's fixed latency (``Timing.latency`` in
``model/cht_model.py``) to 22 + n, with the phasor latency, DSNAP and DPHASE
kept; the generator then writes new vectors for every run with a core reset
in mid-traffic, since the model drops the matrix beats still in the pipeline
at the reset, and for reset_sweep, whose stages follow the moved ones; these
vectors are in the lock, so the lock changes with them. The bench measures
every bin's latency and holds it to 32 and to one value, and needs no change.
The specification, sections 6 and 6.1 (whose latency budget of 25 cycles
then rises with n, within the 32-cycle bound of section 15), the interface,
section 4.5, and the integration notes, section 5, then give the new latency,
and the integrator's equalizer takes it.

3. The Stall at 1.000 ns
========================

``stall`` is taken by its port register ``u_sequencer.stall_q``, whose
output reaches every clock-gate enable, every enable of an ungated register
and every SRAM enable in the next cycle, with no timing exception
(specification, section 9). A copy, ``stall_east_q``, takes the same pin at
the same edge and drives only the two east valids, so that the first
register's net does not eat the output budget. Both are cleared by a core
reset. The time that each path has is derived in the following table, with
the budgets counted from the mean clock arrival at the registers, as the
constraints count them (the specification's section 9 counts its port
figures from the pins, with the insertion delays added and taken off), the setup
uncertainty of 35 ps and a clock gate's clock pin about 65 ps ahead of the
leaves (specification, section 9).

=======================  ============================  ============================
Path                     1.000 ns                      1.136 ns
=======================  ============================  ============================
Pin to port registers    1,000 - 620 - 35 = 345 ps     1,136 - 620 - 35 = 481 ps
To register enables      1,000 - 35 = 965 ps           1,101 ps
To SRAM enables          965 ps                        1,101 ps
To clock-gate enables    965 - 65 = about 900 ps       about 1,036 ps
Copy to the east valids  1,000 - 35 - 500 = 465 ps     601 ps
=======================  ============================  ============================

The stall slacks measured by the project's stall-slack script are given in
the following table (run 029; release 2.0 from run 021, release 2.3's own
layout from runs 026 to 028).

====================  =========  =========  =========  =========  ===========  =========
Stall slack           Release    Release    Release    Trial,     Trial,       Trial,
                      2.0,       2.3,       2.3,       placement  clock tree   final
                      1.136 ns   1.136 ns   1.000 ns
====================  =========  =========  =========  =========  ===========  =========
Registers             +266.4 ps  +202.7 ps  +66.7 ps   +122.9 ps  +221.4 ps    +235.4 ps
Clock gates           +327.9 ps  +329.8 ps  +193.8 ps  +189.4 ps  +230.1 ps    +253.0 ps
SRAM enables          +488.5 ps  +435.0 ps  +299.0 ps  +306.9 ps  +225.8 ps    +255.8 ps
====================  =========  =========  =========  =========  ===========  =========

Release 2.3's slacks at 1.000 ns are its slacks at 1.136 ns less exactly
136.0 ps, the change of the period, in all three kinds: the stall paths are
single-cycle paths whose delay does not depend on the period. Release 2.3's
own check of its layout gave +205.5, +271.2 and +427.6 ps (runs 026 to 028);
the control of run 029 reads +202.7 ps for the registers. The trial, whose
repair worked at 1.000 ns, ends with +235.4 ps or more in every kind.

The layout keeps the one-cycle rule as the flow does today. The stall
register has no fixed place: the placer puts it where its loads pull it. The
fanout limit of 24 makes repair build the stall net's buffer tree by
location, as it builds the scan enable's. The stall-slack script measures
each kind on the routed layout, and the sign-off times every stall path as
an ordinary path. At the grade the script runs on the final layout at both
periods, each slack to be positive. If the registers' slack falls low at the
grade, the next measure is more copies of the port register, one for each
unit that holds many enables (the update pipeline, the phase unit, the input
unit), each taking the pin at the same edge, kept as written by synthesis and
cleared by a core reset like the first; every copy then holds the same value
in every cycle, so the rule holds for each, and the pin's path drives a few
registers within its 345 ps.

4. The Clock Tree with the Stall's Clock Gates
==============================================

The structure is that of the specification, section 11: ``clk`` enters at
the north centre and its root sits at the core centre, 73.6 um below the pin
in the grade's die (147.150 / 2 um). The tree builder places the clock gates
1 to 4 buffers below the root while the registers end 4 to 5 deep, and the
gates stay where it balances them. Each SRAM clock pin is driven by its own
BUFx12f from a leaf of the register tree. The builder's own skew limit is
40 ps, clock wires are estimated on M5 and routed from M4 up. The clock gates
take the stall on their enables, and their clock pins sit about 65 ps ahead
of the leaves, which makes the gate enables the stall's shortest class
(section 3). The measured figures are given in the following table.

============================  =================  =================  =================
Figure, at SS                 Release 2.0        Release 2.3        Trial at 1.000 ns
                              (run 021)          (runs 026 to 028)  (run 029)
============================  =================  =================  =================
Skew, flow's extraction       21.8 ps            63.1 ps            22.8 ps
Insertion, flow's extraction  212.0 ps           253.3 ps           194.2 ps
Skew, sign-off                18.0 ps            57.354 ps          not reported
Insertion, sign-off           188.5 ps           188.562 ps         not reported
Limits                        80 ps, 350 ps      80 ps, 350 ps      80 ps, 350 ps
============================  =================  =================  =================

The trial's tree, built for the whole folded netlist, is back to release
2.0's skew, against release 2.3's tree, which ECO 1 and ECO 3 loaded without
building it again. The grade keeps every point of the structure and the
builder's settings. It adds the spare flops as sinks, whose clock pins are
on the clock net before the tree is built (section 6): 126 flops, 1.4 % more
sinks than the trial's 9,179 registers. The clock-skew script and the
sign-off's clock check judge the grade's tree against the limits.

5. The Outline
==============

5.1 Area, Core and Die
----------------------

The outline is sized at 54 % as release 2.0's was (specification, section
10.1), from the trial's placement at 1.000 ns with the spare cells of
section 6 added, as derived in the following table.

=====================  ===================================================  ===================
Item                   Figure                                               Source
=====================  ===================================================  ===================
Cells at placement     8,687.8 - 96.9 = 8,590.9 um2, the taps of release    run 029;
                       2.0's core taken out (109.4 x 19,644 / 22,173 =      specification,
                       96.9 um2)                                            section 10.1
Spare clusters         63 x 1.92 = 121.0 um2: release 2.1's 61 clusters     specification,
                       for 61,354 cells, times 1.027, the growth of the     section 13.3; run
                       synthesized cells (62.6, rounded up)                 029
SRAMs                  6 x 16.72 x 21.6 = 2,166.9 um2
Sum without taps       10,878.7 um2
Taps                   109.4 / 22,173 = 0.004934 um2 per um2 of core        run 018
Aim                    53.75 %, the middle of the floorplan check's 53.5 %  specification,
                       to 54.0 %                                            section 10.1
Core needed            10,878.7 / (0.5375 - 0.004934) = 20,427 um2
Core                   2,648 sites of 0.054 um by 529 rows of 0.270 um:
                       142.992 x 142.830 um, 20,423.5 um2, aspect 0.999
Placed utilization     (10,878.7 + 0.004934 x 20,423.5) / 20,423.5 =
                       53.76 %
Die                    core plus 2.16 um (40 sites, 8 rows) on each side:   goal at most
                       147.312 x 147.150 um, 21,677.0 um2                   23,000 um2
Room in the window     (54.0 % - 53.76 %) x 20,423.5 = 49 um2, about 135
                       scan flops of 0.3645 um2 (SDFHx1)
Room in the die goal   a square die of 23,000 um2 has a core of 147.338 um
                       square, 21,708 um2, which at 53.75 % holds 9,273
                       um2 of cells, 7.9 % more than the trial
=====================  ===================================================  ===================

The site of 0.054 x 0.270 um is the kit's ``asap7sc7p5t``, which the layout
settings name. The core is square for the reason of section 10.1 of the
specification: the SRAM row needs 135.32 um of width, and a taller core would
only lengthen the north-south paths from the register file and the clock pin.
The floorplan check holds the placed design between 53.5 % and 54.0 %. The
estimate rests on the trial's placement in a smaller core, without the
spares' effect on repair, so the outline is fixed from the grade's own first
placement: if that placement lies outside the window, the core is sized again
from its measured area by the equation above, as release 2.0's was from
release 1.1's placement.

5.2 SRAM Row
------------

The six SRAMs stay in one row on the south edge, flush with the core edge, in
data-flow order from west to east (the two bin banks, the two H rows,
``p_diag`` and ``p_off``), unmirrored with their pins facing west, each with
its 5 um pin channel and the 1.08 um keep-out north of the row
(specification, section 10.2). The row with its east channel takes 135.32 um
of the core's 142.992 um and leaves 7.67 um. The south edge has no pins, so
the macros' pins and channels block no port's route and the west, east and
north edges stay free for the ports; the row lies under the units that read
and write it (the bin buffer's and the state banks' registers above their
banks, the update pipeline above those); a macro flush with the core edge
leaves no short row beneath it without taps; and the M9 straps cross every
macro at the grid's pitch (section 10.5). With this row the trial had no
failing SRAM path and +255.8 ps of stall slack to the SRAM enables.

5.3 Pins
--------

The pins keep release 2.0's names, directions, layers, edges and order, which
are release 1.1's (interface, section 10), and are spaced anew along the new
edges. The west and east pins lie between 26.84 um, 2 um above the keep-out
north of the SRAM row (2.16 + 21.6 + 1.08 + 2), and 142.99 um, 2 um below the
core's top (2.16 + 142.83 - 2): 116.15 um of each edge, where release 2.0 had
113.45 um. The north pins lie between 4.16 and 143.152 um. Each edge takes the
widest pitch of whole tracks (0.048 um on M4 and M5) at which its run fits
between the bounds under release 2.0's rules, as given in the following table.

=====  ====  =====  ==============  ===============================  ===============================
Edge   Pins  Layer  Pitch           Run                              Derivation
=====  ====  =====  ==============  ===============================  ===============================
West   294   M4     0.336 um,       37.980 to 136.428 um; ``stall``  ``stall`` is the 107th pin (106
                    7 tracks        at 73.596 um, the M4 track       before it) and stays at
                                    nearest the die's mid-height     mid-height, so its 187 pins
                                    of 73.575 um                     above end at 73.596 + 187 p <=
                                                                     142.99: p <= 0.3711 um; 8
                                                                     tracks would end at 145.404 um
East   219   M4     0.528 um,       27.372 to 142.476 um, centred    218 pitches in 116.15 um: p <=
                    11 tracks       between the bounds (0.53 and     0.5328 um; 12 tracks need
                                    0.51 um to spare)                125.57 um
North  112   M5     0.192 um,       central run 64.812 to 80.748     ``clk`` is the 47th pin of the
                    4 tracks        um with ``clk`` at 73.644 um,    central run and stays at the
                                    the M5 track nearest the die's   middle, and the run must clear
                                    middle of 73.656 um; scan pairs  chain 6's ``scan_out`` at
                                    over 15 strips of 9.533 um       64.236 um: 73.644 - 46 p >
                                                                     64.236 gives p < 0.2045 um; 5
                                                                     tracks would start the run at
                                                                     62.604 um, west of chain 6's
                                                                     pair
South  0
=====  ====  =====  ==============  ===============================  ===============================

The west pitch stays release 2.0's, the east pitch widens from 10 to 11
tracks, and the north pitch stays. The west run keeps 11.14 um to the lower
bound and 6.56 um to the upper one. Each scan pair sits at the M5 track
nearest 0.096 um west of its strip's middle (2.16 + (i + 0.5) x 9.5328 um),
``scan_out`` one pitch east of ``scan_in``; the pairs of chains 7 and 15 join
the central run as in release 2.0. The ``scan_in`` pins of the other chains
are given in the following table.

=====  ========  =====  ========  =====  ========  =====  ========
Chain  um        Chain  um        Chain  um        Chain  um
=====  ========  =====  ========  =====  ========  =====  ========
0      6.828     4      44.940    9      92.604    13     130.764
1      16.380    5      54.492    10     102.156   14     140.268
2      25.884    6      64.044    11     111.708
3      35.436    8      83.100    12     121.212
=====  ========  =====  ========  =====  ========  =====  ========

The layout settings' pin order keeps its rows and takes the new first
positions (west 37.980, east 27.372, north as above), and the pin tables of
the interface, section 10, and the integration notes, section 2, are printed
again from it. The hand-off views are compared with release 1.1's pin table
in names, directions, layers, edges and order, and with a pin table of the
grade, in place of release 2.0's, in size and every pin shape.

6. Spare Cells
==============

The grade carries spare cells of the specification, section 13: the mix of
section 13.2 (in each cluster 2 SDFHx1, 2 INVx2, NAND2, NOR2, AOI21, OAI21,
XOR2, XNOR2, an AO22 and a BUFx4, all RVT, with one TIEHI and one TIELO), the
share of section 13.3 (one cluster for every 1,200 logic cells of a unit,
rounded, at least one for a unit of 100 cells or more, one group for the
cells that the layout adds, and clusters added where the bound needs them),
and its reach (every register and gate within 30 um of a spare of each
kind). The estimate of section 5.1 is 63 clusters: 756 spare cells, 126 of
them flops, and 126 tie cells, 121.0 um2. The bound's 97 ps of wire and
spare delay does not depend on the period, but the share of register inputs
with 100 ps of setup slack does: 91.6 % in release 2.1 at 1.136 ns (run 024).
At the grade that share is measured on the final layout at 1.000 ns
(``scripts/endpoint_slack.tcl``) and recorded with the reach.

The main flow places them, not an ECO. After global placement the spare plan
aims each unit's clusters on the global placement (section 13.3), the cells
go in at their aims with their tie cells and tie nets, and detailed placement
legalizes them with the logic. The gates and tie cells are marked
dont_touch and fixed once legal, so that repair and later legalization leave
them (section 13.4). The spare flops are not marked dont_touch, since the
tree builder stops on a dont_touch flop; their clock and scan connections
keep them. No wire of the logic has to be held for them, as in ECO 2, and the
sites that they take are counted in the placed utilization.

ECO 3's first mapping hung two spare flops on the leaf net nearest to them,
which fed clock gates only and so sat a level above the registers; the flops
took the clock 110 ps before the latest register, and the flow's skew read
110.0 ps against 80 (run 026; design review, section 10, finding L2).
Release 2.3 then took the clock only from leaves that reach registers'
clock pins (specification, section 14.3). In the grade every spare flop has
its clock pin on the clock net from the start, so the tree builder hangs it
on a leaf among the registers and balances it with them, and a later fix that
uses a spare flop routes no clock branch. The flop's D is tied low on its
cluster's tie, so it holds 0 while unused. The cost is 126 more clock sinks
and their clock pins' power: about 0.03 mW if the clock power of the trial,
2.241 mW, grows with the number of sinks (2.241 x 126 / 9,179), an estimate
that the grade's sign-off measures. A fix in the ``cfg_clk`` domain cannot
use these flops without moving the flop's clock and its place in the chains.

7. Scan
=======

Every register of the design stands in one of the sixteen scan chains, and a
chain stays within one clock domain and never ends on the first stage of a
synchronizer (specification, section 8.4); the two reset synchronizers'
four flops stay off the chains. Release 2.3 chained 9,171 of its 9,171 logic
flops and left 116 tied spare flops and the fix's 6 flops outside the chains,
so scan did not test those six (runs 026 to 028). In the grade the fix's
registers (``refuse_request`` and ``refuse_hold[4:0]``, specification,
section 14.2) are registers of the folded RTL, synthesized as scan flops and
stitched like every other; the trial's placement passed the floorplan
check's chain item, failing only its utilization (run 029).

The spare flops join the ``clk`` chains: scan enable on ``scan_en``, scan
input from the chain, QN to the next flop's scan input, D tied low and the
clock from a leaf (section 6). The chains are stitched by location after the
spares are in, so each chain takes the spare flops of its strip, about 8 more
a chain (126 / 15). A ``clk`` chain then holds about 609 flops ((9,179 -
164 - 4 + 126) / 15, with release 2.0's 164 flops of chain 15 on
``cfg_clk``). A fix that uses a spare flop keeps it in its chain, its D on
the fix's logic, so scan tests it. The floorplan check's scan item runs with
no flop listed apart, and the scan shift simulation runs through all sixteen
chains.

8. Hold Buffers
===============

Hold is checked at FF against the edge that launches the data, so it does not
depend on the period, and one count serves both configurations. The causes
are those that runs 016 and 019 traced on releases 1.1 and 2.0:

- Ports with a minimum input delay of 0: the delay counts from the mean
  clock arrival, so an input port register clocked later than the mean needs
  its path delayed by the difference, its hold time and the 8 ps of
  uncertainty (1,019 buffers on the input unit's port registers in run 019).
- SRAM pins: the macro's hold check at its inputs, fed from logic and from
  registers (735 and 369 buffers in run 019).
- Scan shift paths: a flop's QN straight to its neighbour's scan input, short
  hops with clock skew between them (release 2.0's worst hold path is such a
  stitch, +12.1 ps, run 021), and the short hops of the delay lines.

The counts are given in the following table.

=================  ============  ================================================
Layout             Hold buffers  Run
=================  ============  ================================================
Release 1.1        2,853         run 018
Release 2.0        3,154         run 021
Release 2.3        3,502         run 026
Trial at 1.000 ns  3,299         run 029: 2,544 after the tree, 755 after routing
=================  ============  ================================================

The trial has 145 more than release 2.0 (4.6 %), with hold at FF +13.111 ps
at the sign-off's timing. The grade adds the spare flops' scan stitches. The
grade's hold buffers will be counted by the endpoint that they serve
(``scripts/area_by_unit.py``) and recorded against these figures.

9. Area, Power and SLVT
=======================

The figures of each clock are given in the following table: at 1.000 ns and
at 880 MHz on the trial's one layout (run 029), and release 2.3 at 880 MHz
(runs 026 to 028, the README).

========================  ==================  ==================  ==================
Figure                    Trial, 1.000 ns     Trial, 880 MHz      Release 2.3,
                                                                  880 MHz
========================  ==================  ==================  ==================
Synthesized cells         53,539              53,539              52,130 (synthesis
                                                                  at 1.136 ns, run
                                                                  029)
Placed cells and taps     8,687.8 um2         8,687.8 um2         8,401 um2
SLVT share, final         16.9 %              16.9 %              10.1 %
Power on the workload     54.845 mW           48.400 mW           48.380 mW
Leakage                   0.919 mW            0.919 mW            0.872 mW
SRAMs                     44.286 mW           39.045 mW           not reported
Clock                     2.241 mW            not reported        not reported
IR drop                   0.388 %             0.342 %             0.342 %
========================  ==================  ==================  ==================

The power other than leakage grows with the clock: (54.845 - 0.919) /
(48.400 - 0.919) = 1.136, the ratio 1,000 / 880. At 880 MHz the faster layout
costs 0.02 mW more than release 2.3's, and its leakage is 5.4 % higher
(0.919 / 0.872) from the larger SLVT share, which stays under half the limit
of 35 %. The sign-off adds the assumed power to each SRAM's own: 6 x 4.55 =
27.3 mW of the 44.286 mW at 1.000 ns and 6 x 4 = 24 mW of the 39.045 mW at
880 MHz. The IR drop of 0.388 % leaves 2.61 % of the 3 % limit to the SoC's
grid. The spare cells add their leakage, 1.46 uW at SS for release 2.2's 854
(specification, section 13.5), and their flops' clock power (section 6).

10. Configurations
==================

The one layout is signed off by two configurations, as given in the
following table.

=================  =====================================  =====================================
Item               ``cht_1000``                           ``cht``
=================  =====================================  =====================================
Configuration      ``signoff/cht_1000.toml``              ``signoff/cht.toml``
Locked limits      ``signoff/cht_1000.limits.toml``       ``signoff/cht.limits.toml``
Design file        ``design_1000.json``, ``clk``          ``design.json``, ``clk``
                   period and target 1.000 ns             period and target 1.136 ns
Mode ``func``      ``constraints/func.sdc``, vars         ``constraints/func.sdc``, its
                   ``CHT_CORE_PERIOD_PS = "1000"``        default period of 1,136 ps
Mode ``shift``     ``constraints/shift.sdc``              ``constraints/shift.sdc``
Bench              the twelve runs at 1.000 ns            the twelve runs at 1.136 ns
Power workload     the workload run at 1.000 ns, 4.55 mW  the workload run at 1.136 ns, 4 mW
                   for each SRAM                          for each SRAM
Files              the one layout's netlists, DEF, GDS    the same
Record             rows of ``cht_1000`` in                rows of ``cht``
                   ``runs/signoff.csv``
=================  =====================================  =====================================

``constraints/func.sdc`` reads the core period from ``CHT_CORE_PERIOD_PS``
today, and the sign-off's ``[[mode]] vars`` sets such a variable for each
mode of a configuration, so the 880 MHz timing is the same constraints with
another value. The parts that the two share (the SRAM macro, the scan ports,
the crossings, the extra runs and the allowances) stand in
``signoff/cht_design.toml``, which both include beside their locked limits,
since included files add up and none overrides another (run 031); the files
and faults stay in each configuration, ``cht_1000``'s pointing to the grade's
build until release 3.0.

A design file gives one period for each clock, the bench adds the first
clock's period to every run, some run must apply each clock's period within
1 %, and the bench holds at most twelve runs. Each period therefore has a
design file of its own with the same twelve runs: ``design.json`` at
1.136 ns for ``cht`` and ``design_1000.json`` at 1.000 ns for
``cht_1000``, written from ``design.json`` by ``scripts/grade_design.py`` and
compared with it, but for the clock, by the landing checks (run 031). The power check's workload, the run
named workload, then runs at each configuration's period with no setting of
its own. (Run 029 signed off the trial's power at 1.000 ns with ``[power]
workload = "test=workload +period_ns=1.0"`` under the 880 MHz design file;
that form stays open.) The nineteen further runs stay extra benches of each
configuration for coverage and mutants, and ``make checks`` runs them at both
periods.

Release 3.0 raises ID's revision to 0x04 (ID 0x43485404), so that software
can tell the cut gap and the dropped first snapshot of run 031 from release
2.3, whose ID main reads until then (design review, section 12, R9): the
constant of the register file, the run id_revision's vectors and the
interface's table of section 6.2 change with it.

The flow builds the layout at 1.000 ns: the period that ``make`` gives the
layout's stages becomes 1000. (``make fold-equivalence``, which compared
syntheses at 880 MHz, was removed with the RTL's fixes, run 031.) The hand-off views carry the functional constraints at
both periods. The release bars are ``signoff run CONFIG --release`` for each
configuration on the same build of a clean checkout after ``make signoff``:
coverage and mutants by each configuration's twelve runs, the record, and no
row of ``signoff/pending`` under ``cht`` or ``cht_1000``; the project's own
rows, whose keys have no colon, stay.

11. Steps and Risks
===================

The steps of the implementation will be taken in the order of the following
table, each closed by the run or check named.

====  ===============================================  ===============================================
Step  Work                                             Closed by
====  ===============================================  ===============================================
1     The state banks after a cut block (section       the run cut_slot_reuse passing (a listed miss
      2.2, design review, section 11, G1): an RTL      of the landing checks until then), with the
      change with its own review, mutants and runs,    twelve and the other runs, coverage and
      before any change for speed.                     mutants; a run record
1a    ACTIVE after a configuration reset at 1.000 ns   cfg_reset at ``+period_ns=1.0`` passing (a
      (design review, section 11, T1): cfg_reset       listed miss of the landing checks until then)
      fails at 1.000 ns and 0.7 ns because a           and at 1.136 ns; the twelve and the nineteen
      snapshot taken before the commit's copy is       runs at both periods
      still crossing and answers the read (run 030);
      the interface will bound a snapshot's arrival
      or the RTL take a snapshot at each copy, with
      its own review.
2     A review of this plan (outline, pins, clocks,    a new section of the design review, each
      spares and scan in the flow, contingency)        finding with its failing case, fix and run
      from the requirements, the specification and
      this plan alone.
3     The configurations of section 10.                ``signoff validate`` of both; step 1's run
                                                       under each
4     The flow at 1.000 ns by default; synthesis.      the synthesis report against run 029 (53,539
                                                       cells, 9,744.8 um2, SLVT 20.8 %)
5     The outline and pins of section 5 in the         the floorplan check on the first placement
      layout settings; the pin tables of the           (utilization 53.5 % to 54.0 %, pin order and
      interface and the integration notes; the         pitches, SRAM row, keep-outs, chains), in a
      grade's pin table for the view checks.           run record; outside the window, the outline
                                                       sized again from this placement and the step
                                                       repeated
6     Spare cells in the main flow (section 6).        the spare check on the placed and the final
                                                       layout: mix, ties, open outputs of the gates,
                                                       flops clocked and chained, reach 30 um
7     Scan over every register and the spare flops     the floorplan check's scan item with no flop
      (section 7).                                     apart; ``make scan-sim`` through 16 chains
8     Clock tree, repair, routing and finish.          ``make grade-timing`` at 1000 and 1136 on the
                                                       tree and final stages; skew and insertion;
                                                       stall slack at both periods; hold buffers by
                                                       endpoint
9     The sign-off of ``cht_1000``, then of ``cht``,   SIGNOFF PASS of each, the record written on
      one at a time on the machine.                    the first run of ``cht_1000``
10    If step 9 misses at 1.000 ns: section 2.2 in     the same checks again; a latency change with
      its order; an RTL point with its own review,     the lock renewed and the documents of
      mutants and runs.                                section 2.2
11    Own checks and hand-off views at both periods.   ``make checks`` (stall slack, SLVT, skew, scan,
                                                       four-state run, extra runs, views)
12    Documents: the specification's figures, the      the docutils check of each file; each figure
      interface's and the integration notes' pin       with its run
      tables and clocks, the README's targets, the
      run records.
13    Release from a clean checkout.                   ``make signoff``, then ``--release`` of both
                                                       configurations
====  ===============================================  ===============================================

Steps 1, 1a and 3 were taken in run 031: the cut gap and the dropped first
snapshot after a configuration reset, each with its review (design review,
section 12), runs and mutants, and the configurations ``cht`` and
``cht_1000`` of section 10, whose function checks pass. Step 2 was the review
of design review, section 11. The implementation proper starts at step 4.

The risks, and what would show each, are listed in the following table.

====  ============================================  ==================================================
Risk  What                                          Shown by
====  ============================================  ==================================================
1     The grade's layout reads worse than the       setup at 1.000 ns after the tree and after routing
      trial: longer edges, spares among the logic,  (``make grade-timing``) and at the sign-off, below
      spare flops in the chains                     the trial's +10.2, +24.3 and +32.173 ps
2     The placed utilization leaves the window in   the floorplan check on the first placement
      the estimated outline
3     The spare estimate is off: the larger         the spare plan's count of clusters; the placed
      outline's corners need more clusters for the  utilization
      bound
4     Clocked spare flops raise skew, insertion or  skew and insertion against 22.8 and 194.2 ps; hold
      hold repair                                   buffers against 3,299
5     A dont_touch on a spare flop stops the tree   the clock tree stage stops
      builder
6     Other bench runs hold expectations of the     the extra runs at 1.000 ns
      880 MHz clock ratio
7     The crossings' bound of one core period is    the sign-off's slack on the bounded crossing paths
      136 ps tighter at 1.000 ns
8     The stall paths lose slack in the new         the stall-slack script at both periods
      outline
9     A contingency on the latency path changes     ``FIGURE latency_max_cycles``; the lock check;
      the latency at the ports and the locked       cut_slot_reuse's accepted restart at D = 24
      vectors; one that moves the P write needs
      a larger cut gap (section 2.2)
10    A miss in the phase unit's multiplier chain,  the failing register groups of
      where no position is free (``partial_low``,   ``make grade-timing``
      ``product_i``)
11    The SLVT share rises with a tighter           the SLVT check (35 %)
      synthesis
12    The cells grow more than about 8 %            the die goal (23,000 um2) on the outline sized
                                                    again
13    The release bars differ at the other clock    ``--release`` of each configuration
      ratio (coverage, mutants)
14    SRAM paths rest on the typical-only view      no run can show it: every SRAM figure stays an
      with a 10 % derate                            estimate
====  ============================================  ==================================================
