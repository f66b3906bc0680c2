Static IR drop at the SRAMs' own power
======================================

The drop analysis of the sign-off now loads each SRAM with its own Liberty power on the workload
and adds nothing to it. The limit stays 2.5% per rail (17.5 mV at 0.7 V). This record splits the
drop at the hottest macros into the segments of the grid, and gives the grid change that follows
from that split, with its figures before and after.

Baseline
--------

The sign-off's ``power`` and ``ir`` checks alone (``--only power,ir``, own ``--out``) on the routed
database of 88c0c00 gave:

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - where
   * - VDD
     - 16.81 mV, 2.40%
     - FFT lane 0 ``fakeregfile_32x46`` at the north edge (95.9 to 101.9 um, 127.2 to 144.0 um)
   * - VSS
     - 17.38 mV, 2.48%
     - IFFT lane 1 ``fakeregfile_32x46`` at the south edge (186.7 to 192.8 um, 1.1 to 17.9 um)

The workload draws 92.84 mW. Both rails pass, with 0.7 mV and 0.1 mV to spare.

SRAM power in the sign-off's load
---------------------------------

From ``power/instances.tsv`` of the baseline run. The regfiles take about 1.35 pJ per edge on each
of their two clock pins, so they draw over three times the specified figure whether or not the
delay line moves. The two coefficient banks are clock-gated and alternate between writing and
reading, and draw less than the specification's 2 mW. The correlator's taps regfile is gated
outside the CEF.

.. list-table::
   :header-rows: 1

   * - macros
     - count
     - sign-off load, each (mW)
     - specified (mW)
   * - ``fakeram7_256x32``, block buffer
     - 2
     - 3.10
     - 2
   * - ``fakeram7_256x32``, reorder buffer
     - 4
     - 3.09
     - 2
   * - ``fakeram_256x64``, coefficient banks 0 and 1
     - 2
     - 1.83 and 1.92 (below the specification)
     - 2
   * - ``fakeregfile_128x64``, ``fakeregfile_64x64`` and ``fakeregfile_32x46`` of the FFT and IFFT
     - 12
     - 3.39
     - 1
   * - ``fakeregfile_64x64``, correlator taps
     - 1
     - 1.40
     - 1
   * - all 21
     - 
     - 64.4 in all
     - 29 in all

Segments of the drop
--------------------

Each row makes one more group of layers ideal (1 micro-ohm) in the sign-off's own drop script, on
the baseline database and load, starting at the bumps and working inward, and reads the drop at the
same two macros. The difference between rows is the share of that segment.

.. list-table::
   :header-rows: 1

   * - ideal layers
     - VDD at the FFT 32x46 (mV)
     - VSS at the IFFT 32x46 (mV)
     - segment
     - VDD share (mV)
     - VSS share (mV)
   * - none
     - 16.81
     - 17.38
     - 
     - 
     - 
   * - M7
     - 2.34
     - 4.61
     - bump landing and M7
     - 14.47
     - 12.77
   * - and V6
     - 1.73
     - 4.02
     - M7 to M6 vias
     - 0.61
     - 0.59
   * - and M6
     - 1.37
     - 1.91
     - M6 laterally
     - 0.36
     - 2.11
   * - and M5, V5 and V4
     - 0.00
     - 0.64
     - M5 straps and vias over the macro
     - 1.37
     - 1.27
   * - and M4
     - 0.00
     - 0.00
     - the macro's M4 bars
     - 0.00
     - 0.64

Because M7 is made ideal first, the lateral current that M6 shares with M7 falls into the first
row. M6 alone made ideal leaves 8.39 mV (VDD) and 5.64 mV (VSS) at the worst pins, so M6 carries
much of that lateral current too. The macro grid (M5 over the SRAMs, the M4 to M5 and M5 to M6
vias, the M4 bars) accounts for under 2 mV on either rail. The drop is lateral, in the M6 and M7
mesh between the bumps and the macro rows at the north and south edges. Each hot regfile sits on a
bump of the other rail: the north FFT 32x46 lies under the VSS bump at (100, 140) and 36 to 41 um
from the nearest VDD bumps, and the south IFFT 32x46 lies 7 um from the VDD bump at (180, 20) and
27 to 47 um from the VSS bumps.

Candidates
----------

The candidates were judged with the sign-off's drop script on the baseline placement, the signal
wires removed and the grid rebuilt by ``flow/pdn.tcl`` with each change. On this rebuilt grid the
unchanged design reads 16.83 mV on VDD and 19.02 mV on VSS, 1.6 mV more on VSS than the routed
database, so the rows compare with each other and not with the sign-off figure.

.. list-table::
   :header-rows: 1

   * - change
     - M6, M7 tracks
     - VDD (mV)
     - VSS (mV)
   * - none
     - 23.6%, 22.9%
     - 16.83
     - 19.02
   * - bump lattice 20 um further east (on the routed database)
     - 23.6%, 22.9%
     - 17.98
     - 18.85
   * - M5 over the SRAMs 0.408 um in place of 0.216 um, same pitch
     - 23.6%, 22.9%
     - 17.22
     - 18.64
   * - M7 0.416 um every 4.288 um per rail
     - 23.6%, 23.8%
     - 15.91
     - 18.02
   * - M7 0.288 um every 3.2 um per rail
     - 23.6%, 24.0%
     - 14.81
     - 15.62
   * - M7 0.16 um every 2.176 um per rail
     - 23.6%, 23.4%
     - 16.72
     - 16.91
   * - M6 every 4.32 um per rail over the macro rows, 8.1 um between them
     - 24.2%, 22.9%
     - 16.15
     - 18.51
   * - both of the last two, M6 9.56 um between the rows (chosen)
     - 23.3%, 24.0%
     - 14.04
     - 13.68

Moving the lattice makes both rails worse, so the offset that the chip has agreed stays. The macro
grid is too small a share to gain from, and a wider M5 over the macros read worse on VDD. The M7
straps gain most from a finer pitch at the same share: with 0.288 um every 3.2 um a 10 um landing
covers three or four straps of its rail instead of two or three, the sources grow from 82 and 87
points to 132 and 134, and each strap crosses more M6 straps. Thinner straps still (0.16 um) lose
again, because their via arrays to M6 are smaller. M6 is made denser only over the macro rows,
where it carries the SRAMs' current east and west, and sparser in the middle band, where the wide
buses run, so its share falls slightly.

After
-----

The chosen grid went into ``flow/pdn.tcl`` and through the whole flow (``make gds`` at commit
da2fac5, with the new sources written by ``flow/bump_sources.py``). The router left no markers, and
the flow's own routed timing read +11.0 ps setup and +20.5 ps hold. The sign-off's ``power`` and
``ir`` checks alone on that database gave:

.. list-table::
   :header-rows: 1

   * - figure
     - before (88c0c00)
     - after (da2fac5)
   * - VDD, worst drop
     - 16.81 mV, 2.40%, FFT lane 0 32x46
     - 14.47 mV, 2.07%, IFFT lane 1 64x64 (south edge)
   * - VSS, worst drop
     - 17.38 mV, 2.48%, IFFT lane 1 32x46
     - 14.27 mV, 2.04%, FFT lane 1 32x46 (south edge)
   * - sources, VDD and VSS
     - 82 and 87 points
     - 132 and 134 points
   * - power of the workload
     - 92.84 mW
     - 92.59 mW
   * - M6 and M7 tracks
     - 23.6%, 22.9%
     - 23.3%, 24.0%

Study at the specified load
---------------------------

``make ir-study`` keeps the study at the specification's load: every 256-word SRAM at 2 mW and
every smaller one at 1 mW, all active, and the standard cells from the power engine without vectors
(inputs toggling 0.1 a cycle, 38.8 mW). On the placed design of da2fac5 it reads 17.50 mV (2.50%)
on VDD and 22.66 mV (3.24%) on VSS, and the old grid on the same placement reads 17.45 mV and
24.07 mV. Both worst pins are cells of the egress logic near the east edge (279.9 um, 42.1 um), and
no SRAM drops more than 12.3 mV (the north-east reorder macro). The coefficient banks, whose
workload power is below the specified 2 mW, read at most 5.2 mV there. Under the workload the same
two cells read 7.5 mV and 9.7 mV, so the vectorless activity of the study is far above the
workload's at the egress. The study is an estimate and its VSS figure is over the limit. It is
listed with the open items, and the sign-off figure, which takes every SRAM at or above its
specified power but two, is the one that closes the item.

The figures of this section rest on a lighter load than stated. The drop engine's instance power
replaces the power engine's figure rather than adding to it, so the study set each SRAM to its
specified figure minus its Liberty power. On the placed design of release 1.0 (758f5bb) it carried
48.6 mW instead of 67.8 mW. With each SRAM set to its specified figure that placement reads
18.11 mV (2.59%) on VDD and 23.75 mV (3.39%) on VSS. ``flow/ir_study.tcl`` was corrected for release 1.1 (``runs/power_1_1.rst``).
