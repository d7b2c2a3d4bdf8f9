===================================
Run 007: Port Buffers Made Loops
===================================

The first full sign-off run (on run 006's layout, commit f114fe4) passed lvs,
grid, slack, electrical, clocks, crossings and coverage, and failed structure,
equiv, rtl and final-netlist gate simulation on six outputs.

The report's lines::

    fail loop: 6 combinational loops ...: (mat_data_28_port_buffer), (mat_data_29_port_buffer) ...
    fail drivers: 6 nets with drivers that can fight ...: mat_data[28], mat_data[29], mat_data[35], mat_data[3], mat_valid and 1 more
    fail outputs: 6 of 252 outputs differ from the synthesised netlist: mat_valid, phasor_valid, mat_data[3] ...

The port-buffer step moved each buffered output port to a new net and left
the old net, which kept the port's name, on the driver. The written netlist
then drove the port from both nets, through the buffer. The fix keeps each
port on its own net in both directions and moves the internal pins to the new
net (commit 3e5c516). Run 009 shows all four checks passing.
The run was stopped before drc, ir and the project checks, because the layout
was rebuilt under it.
