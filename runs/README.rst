====
Runs
====

Each run that decided something has a record in this folder. The table gives
the stage each reached and its figures at the slow corner (setup) and the fast
corner (hold); the placement runs are timed with ideal clocks. A dash marks a
figure that the run did not produce.

=====  ===================================  ===========  ==========  ========  =================  =====  ===========
Run    Subject                              Stage        WNS (ps)    TNS (ns)  Hold (ps)          DRC    Area
=====  ===================================  ===========  ==========  ========  =================  =====  ===========
001    first synthesis, G = 64 and 128      synthesis    +1          -         -                  -      9,860 um2
002    fan-out fixes from synthesis         synthesis    +4          -         -                  -      55,415 cells
003    first placement                      placement    -48.3       -2.40     -1.5               -      51.2 %
004    M9 strap pitch                       placement    -46.2       -3.70     -1.5               -      51.3 %
005    clock-tree trial                     tree trial   -           -         -                  -      -
006    first routed layout                  routing      +25.5       0         +10.7              81     55 %
007    port buffers made loops              sign-off     +25.5       0         +10.7              -      55 %
008    supply mesh on M8 and M9             routing      +28.2       0         +11.8              0      55 %
009    full sign-off                        sign-off     +39.7       0         +10.8              0      55.1 %
010    make signoff, clean checkout         sign-off     +39.7       0         +10.8              0      55.1 %
=====  ===================================  ===========  ==========  ========  =================  =====  ===========

Global route overflow was 0 in runs 006 to 010 (edges over their reserve:
615 in run 006, 38 in run 008). Run 006's setup and hold are the sign-off
command's; run 008's are the flow's own.

RTL freeze
==========

The RTL was frozen at commit 04d9efe, after the fan-out fixes of run 002.
No RTL file has changed since; runs 003 to 010 use that RTL. A later RTL change
needs a reason from a report, a review or a failing test, named in its commit
message.
