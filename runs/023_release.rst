=================================================
Run 023: Release 2.1 from a Clean Checkout
=================================================

``make signoff`` ran at 8 threads in a fresh clone of commit cb782ce, placed
beside the locked files so that the lock check could compare them, with an
empty build folder. It rebuilt release 2.0 (synthesis, every layout stage,
its views) and ECO 1 on it (patched copy, synthesis, the ECO's steps, the
frozen finish, release 2.1's views), then ran release 2.0's sign-off.

Checkout. While the build ran, the clone was fast-forwarded twice, each time
by commits that change no input of a build stage: to d7cfd3f (the record
rows of ``cht_eco1`` from run 022, which finished meanwhile, and the goal on
``nets_rerouted``) before either sign-off had started, and to d7f54eb (below).
Release 2.1 is commit d7f54eb.

Reproduction. Release 2.0's netlist has the sha256 ``6c924881...`` and its
final DEF ``5baf0ba8...``, byte for byte those of runs 020 and 021. The patched
copy's netlist (``541d9f82...``) and the ECO's final DEF (``ddc5a201...``) are
byte for byte run 022's, and the ECO removed the same 3,159 cells.

First attempt: release 2.0's sign-off stopped ``make signoff`` with SIGNOFF
FAIL on one check, faults (11 of 19): with ECO 1's build beside release 2.0's
the project is over 3 GB, and the sign-off's copies of it then leave out built
files over 1 MB that no fault names, so eight fault commands (views, stall
slack, scan shift) found no views or final database and failed without their
fault. Commit d7f54eb names those files in each fault's ``needs`` (release
2.0's ``signoff/cht.toml``; no check, limit or command changed). The faults
check alone then passed, 19 of 19.

Second attempt, in the same clone and build at d7f54eb, the remaining steps
of ``make signoff`` by hand: ``signoff run signoff/cht.toml``, ``make
checks``, and ``make eco1-checks``. The sign-off of ``cht_eco1`` had already
run in this build with ``--release`` (below), at d7cfd3f, whose
``signoff/cht_eco1.toml`` equals d7f54eb's; the plain run that ``make
signoff`` makes was not repeated, the release run being the same checks with
the release bars.

``signoff run signoff/cht_eco1.toml --release`` (in this build, output in its
own folder)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  design       14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  frozen       6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      5 of 5 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS cht_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Every figure equals run 022's: setup +27.5 ps at SS, hold +12.5 ps at FF,
48.4 mW, 322,790 um of wire, 9,082.1 um2 of cells; the release bars count the
twelve runs alone (lines 99.0 %, branches 97.8 %, mutants 28 of 30 and 19 of
20; survivors 12, 30 and 90).

``signoff run signoff/cht.toml`` at d7f54eb, in the same build::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      5 of 5 items passed
    PASS  rtl          7 of 7 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed
    PASS  faults       19 of 19 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS cht: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal run 021's (setup +25.7 ps at SS, hold +12.1 ps at FF, 48.3 mW); the
faults check now names the large files of eight of its faults.

``make checks`` on release 2.0's layout passed with run 021's figures (floorplan
at 53.80 %, SLVT 8.3 %, stall slack +266.4 / +327.9 / +488.5 ps, skew 21.8 ps
and insertion 212.0 ps on the flow's extraction, scan shift, the four-state
run and the five extra runs). ``make eco1-checks`` on the ECO's layout passed
with run 022's::

    eco_frozen: PASS  the except list names the 3159 cells that the ECO removed
    check_floorplan: PASS (0 failed)
    slvt: SLVT share 10.1% against a limit of 35.0%: PASS
    stall_slack: registers        205.5 ps  worst of 351 reached of 9173 pins, at u_phase.slot[2]$_DFFE_PP_/D
    stall_slack: clock gates      271.2 ps  worst of 93 reached of 93 pins, at u_ingress.u_write_gate.u_cell/ENA
    stall_slack: SRAM enables     427.6 ps  worst of 6 reached of 6 pins, at u_state.u_p_off.u_macro/ce_in
    clock_skew: pass  insertion delay 253.3 ps against 350 ps, latest at u_phase.fine_angle[0]$_DFF_P_/CLK
    clock_skew: pass  skew 63.1 ps against 80 ps
    scan shift: PASS
    build/eco1/checks/xcheck/workload.log: PASS
    build/eco1/checks/xcheck/xcheck.log: PASS
    (the 14 extra runs: PASS)
    build/eco1/checks/g32/g32.log: PASS

Release 2.1's views (``make eco1-views``, in the build's ``make views``): the
abstract equal to release 2.0's pin table in size, 627 pins and 780 pin shapes,
and to release 1.1's in names, directions, layers, edges and order; both
Liberty models give the footprint, 20,873.6 um2, as their area; every check of
the views passed.
