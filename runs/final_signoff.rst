Sign-off of the frozen RTL
==========================

Commit 88c0c00 was cloned with the lock beside it and built from the synthesis to the GDS
(``make gds``, 2 min 44 s on 8 threads), then judged by the whole sign-off run in both modes at SS,
TT and FF (``signoff run --record``, 31 min) and by the project's final checks (``make
final-checks``, 8.5 min). The verdict is SIGNOFF FAIL with 27 checks passed and one failed, the
static IR drop. Short excerpts are in ``signoff_excerpt.txt``.

Changes from the first whole sign-off
-------------------------------------

The first sign-off (``clock_tree_and_route``) failed shift-mode setup and hold, DRC rule M4.W.2 and
the IR check, whose sources lay past the end of the M7 straps. The domains are now held out of
reset in scan mode and both modes bound the crossings alike, the M4 straps are 0.48 um, and the
bump sources lie only where a strap runs.

The resynthesized netlist then routed to about 500 markers at the pin edge of the south IFFT
``fakeregfile_128x64``, every one between a pin-access wire and the end of one of the macro's own
M4 supply bars 48 nm inside its edge::

    violation type: Corner Spacing
        srcs: net:_018812_ net:VDD
        bbox = (227.3900, 1.4640) - (227.4130, 1.4880) on Layer M4

M4 straps of 0.432, 0.48 and 0.504 um at three offsets, and macro origins snapped to the routing
tracks (0.144 um and 0.432 um) and to the M4 tracks in y, all left 493 to 540 markers there. A pin
channel of 9 um in place of 6 routed with none, so the channel was crowded enough to push the
access wires inward.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack at SS, ps
     - +21.2
     - +502.1
   * - hold slack at SS / TT / FF, ps
     - +51.4 / +32.8 / +19.8
     - +51.4 / +32.8 / +19.8
   * - clock skew, latency, clock-pin slew at TT
     - 44 ps, 367 ps, 35 ps
     - 
   * - port skew
     - 13 ps
     - 
   * - router and DRC markers
     - 0 and 0
     - 
   * - static IR drop, VDD / VSS
     - 3.04% / 3.33% (limit 2.5%)
     - 
   * - power of the workload
     - 121.8 mW, of which 93.4 mW in the macros
     - 

The final checks passed: 16 chains shift through every flop, the workload on the routed netlist
gives a latency of 1,128 cycles with a spread of 1, no SLVT cell among 109,588, utilization 53.5%
after routing, M6 and M7 straps at 23.6% and 22.9% of their tracks, and nothing on M8, M9 or their
vias in the GDS and the derived files.

What is open
------------

The IR drop misses the limit on both rails, at small regfile macros near the north and south
edges. The sign-off adds the specification's 2 mW and 1 mW per macro to the fake macros' own
Liberty power, about 3 mW each at 1.1 GHz, so the macros carry 93.4 mW where the specification
sets 29 mW. The grid study at the specified macro power estimated 2.35% and 2.20%. Both figures
rest on the typical-only SRAM views and are estimates. Two designs of the grid have been judged,
and the item stays in ``signoff/pending`` with these figures.

The limits were later changed so that the drop analysis takes each SRAM at its own Liberty power
and adds nothing. The same database then read 2.40% and 2.48%, and the grid change that followed
is in ``ir_closure.rst``.
