===============================================
Run 001: First Synthesis at G = 64 and G = 128
===============================================

The first synthesis took the complete RTL (commit 705f16d) at the slow corner
with LVT, RVT and SLVT cells and registers kept, once at each value of
TRACKED_BINS, to choose G on a count of cells (DR-13, DR-14).

The cell counts of the two runs are given in the following table.

=========================  ==========  ==========
Figure                     G = 64      G = 128
=========================  ==========  ==========
Cells                      53,017      60,740
Registers                  9,585       10,818
Area with SRAMs (um2)      9,860       10,979
SLVT share                 10.9 %      12.7 %
Entry units                1           2
=========================  ==========  ==========

At G = 64 the update pipeline (cht_rls, 26,673 cells of its own, the entry
unit 7,791 and the reciprocal 1,648) is two thirds of the block; the two
correlators take 3,000 cells each and the phase unit 6,406.

The first placement (run 003) grew the count by 11 % (taps, repair buffers
and the scan enable tree). That projects 62,000 placed instances at G = 64 and
about 70,500 at G = 128, so G = 64 is nearest the estimate of 48,000 and is
kept. G = 32 builds the same hardware. The block is 29 % over the estimate;
the update pipeline's shift registers for P, u and 1/lambda (about 2,000
flip-flops) and the 15 multipliers of the P update are the largest shares.
Nothing was added or removed to move the count.

The worst paths by the synthesis estimate were in u = P d (p_3 to pd_4,
+1 ps), the keep rule's determinant (+9 ps), the P update's 1/lambda product
(+10 ps) and the stall register to the east valid ports (+24 ps). With ideal
clocks and no buffering the correlator's first-beat register drove 544
accumulator bits. Run 002 records the fixes.
