====
Runs
====

Each run that decided something has a record in this folder. The table gives
the stage each reached and its figures at the slow corner (setup) and the fast
corner (hold); the placement runs are timed with ideal clocks. The size of the
design is given at synthesis as a cell count and an area, and in the layout as
the utilization of the core after placement and after routing. A dash marks a
figure that the run's record does not give.

=====  ===================================  ==========  ========  ========  =========  =====  =========  ==========  ===============  ===============
Run    Subject                              Stage       WNS (ps)  TNS (ns)  Hold (ps)  DRC    Synthesis  Synthesis   Placed           Routed
                                                                                              cells      area (um2)  utilization (%)  utilization (%)
=====  ===================================  ==========  ========  ========  =========  =====  =========  ==========  ===============  ===============
001    first synthesis, G = 64 and 128      synthesis   +1        \-        \-         \-     53,017     9,860       \-               \-
002    fan-out fixes from synthesis         synthesis   +4        \-        \-         \-     55,415     10,124      \-               \-
003    first placement                      placement   -48.3     -2.40     -1.5       \-     \-         \-          51.2             \-
004    M9 strap pitch                       placement   -46.2     -3.70     -1.5       \-     \-         \-          \-               \-
005    clock-tree trial                     tree trial  \-        \-        \-         \-     \-         \-          \-               \-
006    first routed layout                  routing     +25.5     0         +10.7      81     \-         \-          \-               \-
007    port buffers made loops              sign-off    +25.5     0         +10.7      \-     \-         \-          \-               \-
008    supply mesh on M8 and M9             routing     +28.2     0         +11.8      0      \-         \-          \-               \-
009    full sign-off                        sign-off    +39.7     0         +10.8      0      \-         \-          \-               55.1
010    make signoff, clean checkout         sign-off    +39.7     0         +10.8      0      \-         \-          \-               55.1
011    closure netlist, run 009 outline     routing     +26.1     0         +12.5      0      63,550     11,279      57.4             \-
012    largest outline within the goal      routing     +25.0     0         +11.8      0      63,425     11,296      56.6             \-
013    full sign-off of the closure         sign-off    +38.0     0         +10.2      0      63,093     \-          56.5             59.8
014    release, clean checkout              sign-off    +38.0     0         +10.2      0      \-         \-          \-               59.8
015    area and hold of release 1.0         analysis    \-        \-        -37.9      \-     63,093     \-          \-               \-
016    shared schedule, layout A            routing     +31.7     0         +11.9      0      51,535     9,504       47.5             \-
016    gate-grouped chains, layout B        routing     +27.0     0         +13.5      0      51,535     9,504       47.5             \-
017    sign-off of the recovered layout     sign-off    +37.1     0         +12.8      0      51,529     9,504       47.7             49.3
018    release 1.1, clean checkout          sign-off    +37.1     0         +12.8      0      51,529     9,504       47.7             49.3
019    outline of release 2.0               routing     +29.4     0         +13.7      0      51,529     9,504       53.8             \-
020    sign-off of the outline of 2.0       sign-off    +25.7     0         +12.1      0      51,529     9,504       53.8             55.8
021    release 2.0, clean checkout          sign-off    +25.7     0         +12.1      0      51,529     9,504       53.8             55.8
022    ECO 1 on release 2.0's layout        sign-off    +27.5     0         +12.5      0      51,904     9,564       53.8             57.8
023    release 2.1, clean checkout          sign-off    +27.5     0         +12.5      0      51,904     9,564       53.8             57.8
024    ECO 2, spare cells on release 2.1    sign-off    +27.5     0         +12.5      0      51,904     9,564       53.8             58.4
025    release 2.2, clean checkout          sign-off    +27.5     0         +12.5      0      51,904     9,564       53.8             58.4
026    ECO 3, the fix on spares of 2.2      sign-off    +27.5     0         +11.6      0      52,124     \-          53.8             58.4
027    release 2.3, clean checkout          sign-off    +27.5     0         +11.6      0      52,124     \-          53.8             58.4
028    release 2.3 again, another machine   sign-off    +27.5     0         +11.6      0      52,124     \-          53.8             58.4
029    release 2.3 at 1.000 ns              analysis    -114.9    -61.06    +12.4      \-     52,124     9,602       53.8             58.4
029    folded design at 1.000 ns, trial     sign-off    +32.2     0         +13.1      0      53,533     9,745       55.3             57.3
030    bench at other ratios, review        bench       \-        \-        \-         \-     \-         \-          \-               \-
031    fixed RTL at 1.000 ns, placement     placement   -194.7    -24.67    -7.8       \-     53,783     9,768       55.3             \-
031    fixed RTL at 1.000 ns, clock tree    tree        +16.3     0         +12.9      \-     53,783     9,768       55.3             \-
032    commit handshake, main at 880 MHz    sign-off    +36.8     0         +12.9      0      52,258     9,616       54.3             56.4
033    open rows, entry rounding run        sign-off    +36.8     0         +12.9      0      52,258     9,616       54.3             56.4
=====  ===================================  ==========  ========  ========  =========  =====  =========  ==========  ===============  ===============

The synthesis area includes the six SRAMs (2,167 um2). Run 001's figures are
those at G = 64, run 002's area is given in the record of run 011, and run
013's cell count at synthesis is the one that the sign-off command recorded.
The routed utilization of runs 009, 010, 013 and 014 is that of the final
layout, which the clock tree's and hold repair's buffers raise above the placed
one. Global route overflow was 0 in runs 006 to 014 (edges over their reserve:
615 in run 006, 38 in run 008, 20 in run 012). Run 006's setup and hold are the
sign-off command's; run 008's are the flow's own. Run 015 measures the build
of run 014: its hold figure is the clock-tree stage's worst at FF before repair,
and its cell count that of the synthesized netlist; it finds 10,982 um2 of
standard cells in the final layout, taps, fill and SRAMs left out. Run
016's setup and hold are the flow's own after routing. Run 017's first
attempt, on the layout of commit 74cc4a9, stopped in the RTL and fault checks
and is described in its record. Run 019's setup and hold are the flow's own
after routing (global route: 5 edges over the reserve, no overflow). Run
020's row is its second attempt, on the layout of commit e28d98b; its first,
on run 019's layout, failed on the port buffer of ``rst_n`` and on the record
of the old outline, and is described in its record. Run 021's final DEF is
byte for byte run 020's. Runs 022 and 023 are ECO 1 (release 2.1) on release
2.0's layout: the ECO did not place the design again, so the placed
utilization is release 2.0's, and the synthesis figures are those of the
patched RTL; run 022's row is its last layout, whose earlier attempts its
record describes. Run 024 is ECO 2 (release 2.2) on release 2.1's layout:
release 2.1's netlist and placement with the spare and tie cells added on free
sites, which the routed utilization counts (57.8 % without them); its
sign-off failed on the frozen check's spare flops, which its record
describes, and run 025, release 2.2 from a clean checkout, is the whole
sign-off of the three releases. Run 026 is ECO 3 (release 2.3) on release
2.2's layout, in the metal layers alone: the same cells in the same places,
the synthesis figure that of ECO 3's patched RTL (the reference of its
equivalence check; its area is not measured), whose three layout attempts its
record describes. Run 027, release 2.3 from a clean
checkout, is the whole sign-off of the four releases. Run 028 repeats run 027 on
the machine that replaced its own, with the same files and figures. Run 029
times release 2.3's final database at 1.000 ns (its synthesis figures are the
folded sources' at 1,136 ps, the same netlist; cell counts in this column
leave out the six SRAMs) and takes the folded design
through a trial layout at 1.000 ns in release 2.0's outline; the trial's
setup and hold are the sign-off's timing checks alone, its DRC the router's.
Run 030 runs the bench at other ``clk`` periods and records the review of
the grade's plan and the run cut_slot_reuse, which fails on releases 2.1 to
2.3.

Run 031 records the cut gap and the dropped first snapshot after a
configuration reset, the vectors and runs that go with them, their sweeps
over ``clk`` periods and review, and the fixed RTL placed and clock-tree
built at 1.000 ns in a build of its own (its synthesis cells without the six
SRAMs, its area with them).

Run 032 records the mend of the register side's commit handshake, its three
runs and hand-planted mutants, the texts that go with it, and the whole
sign-off of main's own layout at 880 MHz built anew from the mended RTL in
release 2.0's outline (its synthesis cells without the six SRAMs, its area
with them; the placed utilization is the floorplan check's, the routed one
the sign-off's).

Run 033 records the rows of ``signoff/pending`` for the floorplan check's
utilization and its four faults, the check that holds that failure to its
row, the run entry_rounding for the rounding constants of the entry update,
and two whole sign-offs of main's unchanged layout (SIGNOFF OPEN).

RTL freeze
==========

The RTL was frozen at commit 04d9efe, after the fan-out fixes of run 002, and
runs 003 to 010 use that RTL. The closure changed it for the reasons named in
each commit: the phasor selection and the guard-window owner (4774ff6), the
faults that the review of that change found (46c79c5), the rotation carry
(efec96e) and the carry queue's read (9dca175). Runs 011 to 014 use the RTL of
those commits, the last from run 013 on. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit message.

Release 1.1 changed the update pipeline for the area that run 015 measured:
the shared schedule (e97145d), after a review of its specification, and the
p' registers in their generate blocks (2b5c49b), which the sign-off's RTL
reader could not take as an array written by four clocks. Runs 016 and 017 use
that RTL, run 017 the latter. Every output is bit for bit as before: the twelve
locked bench runs pass with their vectors unchanged.

Release 2.0 keeps release 1.1's RTL and synthesized netlist (runs 019 and 020
compare the netlist's sha256); only the outline, the pin positions, the power
grid's extent and the clock-tree stage's port buffers changed.

Release 2.1 changes the RTL by ECO 1's patch (``eco/``, which stands at the
commits of releases 2.1 to 2.3: d7f54eb, 7f1a123 and 4e7b7f2) for the phase
step's precision, the refusal of an early decision block and the check of G
(design review, section 8); runs 022 to 025 use it. Release 2.3 changes it by
ECO 3's patch (``eco/eco3/``, at release 2.3's commit 4e7b7f2), applied after
ECO 1's, for the design review's finding R6 and the register map's revision;
runs 026 to 028 use it. Commit 23fdb4a folds both patches into the RTL,
model, bench and generator as plain sources and removes the patches, the ECO
make files, flow scripts and sign-off configurations, which stand at the
release commits and are run from a checkout of one; ``eco/`` keeps a copy
of them as at release 2.3's commit.

On main, commit eb34b3b changed the RTL for the stale state after a cut
block and the first snapshot after a configuration reset (design review,
section 11, G1 and T1; run 031), and commit dcb974e for the two faults of the
register side's commit handshake that run 032 records.
