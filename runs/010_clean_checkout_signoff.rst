===========================================
Run 010: make signoff from a Clean Checkout
===========================================

`make signoff` ran in a fresh clone of commit 62965b9 with an empty build
folder: synthesis, every layout stage, the whole sign-off command and the own
checks, on 8 threads, in about 60 minutes. It ended in SIGNOFF PASS with 29
checks passed (the record check among them, against runs/signoff.csv) and
frozen, antenna, rebuilt, levels and faults not applicable. The own checks
passed: floorplan and scan targets, SLVT share 10.0 %, stall slack, the scan
shift through all 16 chains of the final netlist, and both four-state runs.

Every figure equals run 009's: setup +39.7 ps at SS, hold +10.8 ps at FF,
skew 14.9 ps, insertion 187.5 ps, IR drop 0.34 %, 67,595 placed cells, 55.1 %
utilization, 48.6 mW; stall slack +255.5, +248.2 and +589.1 ps. The flow
repeats exactly at a fixed thread count.
