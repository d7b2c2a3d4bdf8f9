======================================================
Run 029: The Fold, and Both Designs Timed at 1.000 ns
======================================================

This run records the fold of release 2.3 into plain sources and the
measurement of the 1,000 MHz speed grade before any change for speed: release
2.3's own final database timed at 1.000 ns with nothing else changed, and a
trial of the folded design with the flow at 1.000 ns in a build of its own.
All work ran on 2026-12-22 on a machine of 15 cores and 47 GB, at 4 threads
a job unless said otherwise. The scripts are those of commit b16b7bc (the
kinds of path below are ``scripts/grade_timing.tcl``'s of that commit).

The fold and its equivalence
============================

Commit 23fdb4a applies ECO 1's and then ECO 3's patches of release 2.3 to
``rtl/``, ``model/``, ``tb/``, ``tests/gen/`` and ``design.json`` and keeps the
result as plain sources. ``python3 tests/gen/make_cases.py`` then writes
``tests/cases/`` equal to the locked release 2.3 vectors, checked by
``signoff lock`` (165 locked files, LOCK PASS) and by
``make_cases.py --check`` (``tests/cases match the generator``). Two runs
share another run's vectors (stalls shares workload's, refused_burst_stalls
refused_burst's); release 2.3's generator wrote those files as symbolic
links, whose stored text is what the lock holds, and the sign-off's lock
check reads through a link to its target. The generator now writes such a
file as a one-line link file holding the same text, and the bench follows it
(``case_file`` in ``tb/cht_tb.sv``).

``signoff run signoff/cht.toml --only lock,design,bench -j 4`` on the folded
sources: PASS (3 of 3, 14 of 14, 16 of 16), latency 22 cycles, 3,472 cycles of
the workload.

``make fold-equivalence`` (commit c16cc56) rebuilds release 2.3's patched RTL
from commit 4e7b7f2 (``git archive``, then ``eco/rtl.patch`` and
``eco/eco3/rtl.patch`` of that commit), synthesizes it with this checkout's
script and constraints, and proves this checkout's synthesis equal to it
register by register:

::

    c01c8e4508bfae7f...  build/release_2.3/synth/cht.v
    c01c8e4508bfae7f...  build/synth/cht.v
    EQUIVALENT (exit 0), registers paired one to one, scan_en held at 0

The two netlists are byte for byte the same, and the same as release 2.3's
synthesis in runs 027 and 028 (``c01c8e45...``). Seen to fail: with one gate
of the register side's netlist changed (a NAND2 made an AND2, the fault
``fold_equivalence`` of ``signoff/cht.toml``), the job ends NOT equivalent
and the target prints ``fold-equivalence: FAIL``.

Release 2.3's database at 1.000 ns
==================================

A fresh clone of commit 4e7b7f2 with an empty build rebuilt release 2.3's
layout (``make finish``, ``make eco1``, ``make eco2``, ``make eco3`` at 8
threads, 17:22 to 17:28 UTC): release 2.0's final DEF ``5baf0ba8...``,
release 2.1's ``ddc5a201...`` and release 2.3's ``e12a98ef...``, the files
of runs 027 and 028. Its final database was timed by
``make grade-timing CORE_PERIOD_PS=1000 GRADE_PNR_DIR=<clone>/build/eco3/pnr``
(both corners, wires extracted with the kit's rules, clock tree propagated;
the flow's extraction, not the sign-off's), and once at 1,136 ps as the
control.

========================  =================  =================
Figure                    1.000 ns           1.136 ns (control)
========================  =================  =================
Setup at SS, WNS          -114.9 ps          +21.1 ps
Setup at SS, TNS          -61,057.3 ps       0
Failing endpoints         1,112              0
Hold at FF, WNS           +12.4 ps           +12.4 ps
Stall to registers        +66.7 ps           +202.7 ps
Stall to clock gates      +193.8 ps          +329.8 ps
Stall to SRAM enables     +299.0 ps          +435.0 ps
========================  =================  =================

The control reads 6.4 ps under the sign-off's +27.456 ps of run 026 and 0.8
ps over its hold of +11.636 ps; its stall slack to registers is 2.8 ps under
the +205.5 ps of run 028.

Failing endpoints at 1.000 ns by unit: ``u_rls`` 632, ``u_phase`` 480, none
elsewhere. By kind (``scripts/grade_timing.tcl`` gives each failing endpoint
the first that applies: port, stall fan-out, SRAM read, SRAM write, clock-gate
enable, multiplier (the endpoint is a product register of the RTL), carry-save
sum (the path passes two or more full-adder cells: a product's tree ending in
a sum register, or an accumulator of three or more terms), logic):

==============  =====  ============  ==================================================================
Kind            Ends   Worst (ps)    Worst path
==============  =====  ============  ==================================================================
port            0
stall fan-out   0
SRAM read       0
SRAM write      0
clock gate      0
multiplier      355    -113.3        ``u_rls.keep_b[1]`` to ``u_rls.keep_product[35]``
carry-save sum  715    -114.9        ``u_rls.g_unit[0].u_entry.error_im_b[3]`` to ``update_ii[32]``
logic           42     -104.0        ``u_phase.corner_cost[0][8]`` to ``u_phase.chosen_miss[27]``
==============  =====  ============  ==================================================================

The register groups with the worst endpoints (count, worst slack): the entry
unit's ``update_ii`` (16, -114.9), ``u_phase.product_r`` (8, -113.8) and
``base_a`` (22, -113.8), ``u_rls.keep_product`` (20, -113.3),
``u_phase.best_score`` (72, -111.8), ``u_rls.ur_re`` (17, -110.6),
``u_phase.partial_low`` (10, -109.9), ``u_rls.m`` (8, -109.6),
``u_rls.kb`` (19, -108.1), ``u_rls.du_6`` (50, -105.5),
``u_rls.pd_4`` (129, -104.0), ``u_phase.chosen_miss`` (19, -104.0); 62
groups in all, the least ``u_phase.job_angle`` (2, -20.4). The worst path,
``error_im_b[3]`` to ``update_ii[32]``, arrives at 1,242.2 ps after a clock
arrival of 200.8 ps: 62.2 ps of clock-to-output, 257 ps of AND-OR logic and a
buffer of fanout 28, 395 ps through a gate and three full adders (129.3 ps in
the last, at a slew of 158 ps), then 327 ps of the final adder to the
register; it met 1.136 ns with 21.1 ps.
The 1,112 failing endpoints are those that had less than 136 ps at 1.136 ns:
release 2.3's logic was sized for 1.136 ns, and its paths sit close together
below that period.

Trial of the folded design at 1.000 ns
======================================

A clone of commit c16cc56 with a build of its own ran
``make cts CORE_PERIOD_PS=1000 THREADS=4`` (17:50 to 17:53 UTC) and then
``make finish CORE_PERIOD_PS=1000 THREADS=4`` (to 18:00), every stage and
setting as in the flow at 880 MHz, release 2.0's outline (die 144.504 x
144.450 um) included. Synthesis at 1.000 ns: 53,539 cells, 9,179 of them
registers, area 9,744.8 um2, SLVT 20.8 % (at 1.136 ns: 52,130 cells, 9,181
registers, 9,602.0 um2, SLVT 13.3 %); synthesis's estimate met 1.000 ns with
3 ps to spare. These counts hold the six SRAMs, which the sign-off's size
figure leaves out (52,124 in runs 026 to 028 for the same netlist).

=======================  ================  ================  ================
Figure (1.000 ns)        Placement         Clock tree        Final
=======================  ================  ================  ================
Setup at SS, WNS         -88.1 ps          +10.2 ps          +24.3 ps
Failing setup ends       357               0                 0
Hold at FF, WNS          -7.2 ps           +14.0 ps          +13.6 ps
Stall to registers       +122.9 ps         +221.4 ps         +235.4 ps
Stall to clock gates     +189.4 ps         +230.1 ps         +253.0 ps
Stall to SRAM enables    +306.9 ps         +225.8 ps         +255.8 ps
=======================  ================  ================  ================

The placement column has ideal clocks and no repair of hold; its 357 failing
ends are 161 multiplier, 175 carry-save sum and 21 logic, worst
``u_rls.d_3[38]`` to ``pd_4[11][27]``. The flow's repairs after the clock
tree close them. Placed utilization 55.26 % (8,687.8 um2 of cells and taps,
2,166.9 um2 of SRAMs, 60,419 cells by ``scripts/utilization.py``), routed
57.31 %; ``scripts/check_floorplan.py`` fails only its utilization bound of
53.5 % to 54.0 %, since the outline is release 2.0's. Buffers of repair 545
at placement, 731 after the tree and 86 after routing; hold buffers 2,544
after the tree and 755 after routing (3,299). Skew 22.8 ps and insertion
194.2 ps at SS on the flow's extraction (limits 80 and 350), 0 routing rule
violations, 0 unrouted nets, 0 antenna violations. SLVT share of the final
logic 16.9 % (``scripts/slvt_share.py``; release 2.3's 10.1 %).

The sign-off on the trial's layout, with a configuration made in that clone
only: ``signoff/cht.toml`` with its limits file replaced by
``signoff/cht_1000.limits.toml``, ``[power] workload = "test=workload
+period_ns=1.0"``, and ``CHT_CORE_PERIOD_PS=1000`` in the environment of the
run (the sign-off's timing read the period as 1 ns):

- ``--only slack,clocks,electrical,sdc``: all four PASS; setup slack
  +32.173 ps, hold slack +13.111 ps.
- ``--only power,ir``: both PASS; 54.845 mW at TT on the workload at 1.000 ns
  (SRAMs 44.286 mW at 4.55 mW each, leakage 0.919 mW, clock 2.241 mW); IR drop
  0.388 % of VDD.
- The same layout under ``signoff/cht.toml`` at 880 MHz, ``--only
  power,ir,slack``: all three PASS; setup +168.17 ps, hold +13.111 ps,
  48.400 mW (SRAMs 39.045 mW, leakage 0.919 mW), IR drop 0.342 %.

The sign-off's other checks were not run on the trial (design, bench, gatesim,
equivalence, layout decks, placement, goals among them), and its outline misses
the 54 % utilization target: it is a measurement, not a layout of the grade.

Release 2.3's design placed anew at 880 MHz
===========================================

``make placed`` on the folded sources at 1,136 ps (the landing checks' step)
places release 2.3's netlist in release 2.0's outline at 54.41 %, above the
floorplan check's bound of 54.0 % (release 2.3 itself kept release 2.0's
placement, 53.80 %, and added ECO 1's cells in place). The placed netlist is
proven equal to the RTL (``make equivalence``: EQUIVALENT) and
``make early`` passes (lock, placement, exceptions, constrained, sdc). The
floorplan check stays in the landing checks as a listed miss until the
grade's outline, which serves both clocks, replaces release 2.0's.

What the measurement says
=========================

Every path that misses 1.000 ns on release 2.3's database is register to
register inside ``u_rls`` and ``u_phase``, through multipliers and carry-save
sums sized for 1.136 ns; no port, SRAM, stall or clock-gate path misses, and
hold at FF is unchanged. The same RTL synthesized, placed and repaired at
1.000 ns meets it after the clock tree and after routing, with +32.2 ps at
the sign-off's timing, at 2.7 % more cells and 7.5 points more SLVT in
synthesis, and 3.4 % more placed area of cells and taps than release 2.3's
placement (8,687.8 against 8,401 um2). The grade's plan (specification, section 15,
and the plan document) starts from these figures.
