===============================
Run 004: M9 Strap Pitch
===============================

Run 003's grid dropped 28 mV and crowded M2, and the 5.4 um pitch left rows
between straps that the grid generator cut off with their taps (275 to 388
slivers). The straps were narrowed to 1.2 um at a 3.6 um pitch with an offset
of 1.8 um, which leaves no unconnected channel (commit e87ca9c). Every SRAM M4
supply stripe still meets a via stack (DR-12), and check_power_grid passes for
VDD and VSS.

The figures before and after are given in the following table.

=================================  ===============  ===============
Figure                             Run 003          Run 004
=================================  ===============  ===============
Strap width / pitch (um)           wider / 5.4      1.2 / 3.6
Rows cut off by the grid           275 to 388       0
IR estimate VDD / VSS              28 / 25 mV       15.8 / 17.1 mV
Global route overflow (M2 edges)   138              0
Placed instances                   61,559           62,264
WNS / TNS (SS, ideal clocks)       -48.3 / -2.40    -46.2 / -3.70
=================================  ===============  ===============

The IR figures are the flow's own estimate at default activity (156 mW with
4 mW for each SRAM), fed over the M9 straps; the sign-off check with the
workload's activity had not run. VSS at 2.7 % leaves little margin under 3 %.
M8 still carries no strap: with M8 joined only to M9, or with an M8/M9 ring,
the grid generator stops with PDN-0179. This is listed as open.
