Release 2.1: the compact derivative recovered
=============================================

Release 2.1 is the compact derivative of release 2.0 with its layout recovered: the same function,
netlist source, outline (267.84 by 133.92 um), bump lattice offset, pin table and pin places, and
the LEF's outline and signal pins of release 2.0. Release 2.0 closed timing by repair rather than
by placement, and paid for it in hold buffers, wire and power. Release 2.1 changes only the
derivative's layout settings (``flow/compact/config.mk``) and scripts that default to the block's
behaviour, and the block and its metal revision still build to the databases of releases 1.2 and
1.3. Release 2.1 is commit e4190da.

The figures below come from the working build of e4190da's layout, laid out from an empty results
folder at 8 threads and signed off (``make compact-signoff``), unless a line names a trial. The
trials are named diag and t, ran from the working tree at 4 or 8 threads with the settings given,
and were judged at placement and global route. The first detailed route of the adopted settings
came after the review of section Review.

.. figure:: ../doc/layout_compact.png

   The routed derivative of release 2.1, drawn by ``make compact-layout-picture``: cells coloured by
   unit, buffers, taps and fill grey, spare clusters black, SRAM macros labelled with words by
   bits, pins on the die edge.

Placement at its cause
----------------------

The legalizer places no cell across an M3 supply strap. The block's M3 straps stand 2.7 um apart
(5.4 um pitch per rail, 0.162 um wide), so a row holds 2.538 um between neighbours, which takes one
scan flop (1.35 um) but not two, and scan flops are 46% of the cell area. At the block's 51%
utilization the rows absorb that. At the derivative's 60% the legalizer found no room near the
global placement for many cells and moved them 1.5 um on average, the longest of them 20 to 46 um
into the narrow row pieces beside the macro rows, where their logic was far away. That set release
2.0's placed setup of -894 ps.

The cause was found by legalizing one placed database again with parts of the grid taken away
(trial diag1, row pieces under 9 um removed, 59.7% utilization):

.. list-table::
   :header-rows: 1

   * - grid in the legalizer's view
     - mean move
     - wire added by the legalizer
   * - all of it
     - 1.3 um
     - 42%
   * - without the M1 and M2 rails and their vias
     - 1.3 um
     - 42%
   * - without the V2 vias of the stacks
     - 1.3 um
     - 42%
   * - without 10 of the 98 full M3 straps of VDD
     - 1.2 um
     - 37%
   * - without every second M3 strap
     - 0.3 um
     - 5%
   * - without the M3 straps
     - 0.3 um
     - 5%
   * - the same cells thinned to 52.8% utilization, grid whole
     - 0.7 um
     - 21%

Layouts with the M3 straps at other spacings, placed from scratch with the other settings of the
release (row pieces, spare sites), show that the flop count between two straps, not the strap
width, decides:

.. list-table::
   :header-rows: 1

   * - trial
     - M3 pitch per rail, width
     - room between straps
     - mean move
     - wire added
     - placed setup at SS
     - placed drop study, VDD / VSS
   * - diag1
     - 5.4 um, 0.162 um
     - 2.538 um, one flop
     - 1.3 um
     - 42%
     - -187.6 ps
     - 1.94% / 2.27%
   * - diag5
     - 5.4 um, 0.090 um
     - 2.610 um, one flop
     - 1.2 um
     - 42%
     - (placement check failed on a spare cell)
     - 
   * - diag9
     - 5.94 um, 0.162 um
     - 2.808 um, two flops
     - 0.5 um
     - 14%
     - +0.8 ps
     - 2.09% / 2.00%
   * - diag10
     - 6.48 um, 0.162 um
     - 3.078 um, two flops
     - 0.4 um
     - 10%
     - +0.9 ps
     - 2.40% / 2.25%
   * - diag6
     - 8.1 um, 0.162 um
     - 3.888 um, two flops
     - 0.5 um
     - 12%
     - +4.3 ps
     - 3.48% / 2.38%

The release takes 5.94 um, the narrowest spacing that holds two flops with two sites to spare,
because the M1 and M2 rails are tapped less often as the straps thin out. It also removes the row
pieces under 20 um (``ROW_PIECE_MIN``), which release 2.0's legalizer filled from far away, fixes
the spare clusters on legal sites at the global placement (``SPARE_SITES``), and keeps the block's
placement density of 0.76 and region rule. A trial that kept the strips along the west and east
core edges (t1) had 482 cells legalized into them from up to 75 um away, and a legalized wire of
419 mm against 354 mm, so they go too.

Cells by the region they were placed in, and how far the legalizer moved them (``make
compact-cell-moves``, Manhattan distance, fixed cells and macros left out):

.. list-table::
   :header-rows: 1

   * - region
     - cells, 2.0 / 2.1
     - mean move, 2.0 / 2.1
     - moves of 5 um and more, 2.0 / 2.1
     - moves over 10 um, 2.0 / 2.1
   * - AFE and block buffer
     - 5,506 / 3,948
     - 2.80 / 0.69 um
     - 672 / 21
     - 272 / 13
   * - Golay
     - 9,499 / 8,987
     - 3.22 / 0.62 um
     - 1,420 / 3
     - 500 / 2
   * - FFT
     - 18,945 / 20,324
     - 1.34 / 0.61 um
     - 637 / 57
     - 169 / 27
   * - coefficients
     - 31,805 / 32,832
     - 1.20 / 0.57 um
     - 488 / 23
     - 160 / 5
   * - IFFT
     - 18,403 / 17,982
     - 1.12 / 0.72 um
     - 337 / 66
     - 116 / 49
   * - egress
     - 9,933 / 8,195
     - 2.77 / 0.98 um
     - 1,225 / 47
     - 635 / 20
   * - all
     - 94,091 / 92,268
     - 1.68 / 0.65 um
     - 4,779 / 217
     - 1,852 / 116

Of release 2.0's 1,852 moves over 10 um, 1,155 ended in row pieces under 20 um. The legalizer's
own figures are 1.5 um on average, 45.7 um at most and 56% more wire in release 2.0, and 0.5 um,
43.2 um and 14% in release 2.1. The placed wire is 354 mm against 481 mm, and the placed setup at SS
before any repair (scan, clock gates, 5% OCV and 27 ps uncertainty in, ideal clocks, ``make
compact-placed-timing``) is +5.8 ps against -894.0 ps. Its worst path starts at the despreader's
``previous_re[1]``. The 116 moves over 10 um that are left were not examined one by one.

Hold margin
-----------

``make compact-hold-study`` timed every hold endpoint of release 2.0's routed database with each of
the flow's parasitics and compared it, endpoint by endpoint, with the sign-off's timing of the same
database on its own extraction. For the endpoints under 50 ps at sign-off (28,977 at FF), the
flow's slack read above the sign-off's by at most:

.. list-table::
   :header-rows: 1

   * - flow parasitics, repair
     - endpoints at FF, functional / shift
     - largest, functional / shift
     - 99th percentile, all
     - larger than 5 ps
   * - placement, clock tree
     - 10,701 / 18,276
     - 34.5 / 32.4 ps
     - 5.2 ps
     - 315
   * - global route, global route
     - 10,701 / 18,276
     - 23.5 / 19.1 ps
     - 5.3 ps
     - 351
   * - own extraction, after the detailed route
     - 10,701 / 18,276
     - 6.2 / 3.8 ps
     - 2.6 ps
     - 2

At SS only three endpoints came under 50 ps, all within 2 ps. The largest errors of the two
estimates are at SRAM data pins and the scan-in ports of chains 14 and 15. Every endpoint of the
sign-off's list was found in the flow's and none was left over. The repair on the extracted wires
has the last word, so its margin is 10 ps (``ROUTED_HOLD_MARGIN``): the 6.2 ps measured, with room
for the reroute, fill and ECO stage that follow it. The clock tree, the global route and the ECO
stage repair to 7 ps (``HOLD_SLACK_MARGIN``). The block keeps 20 ps.

The same study on release 2.1's routed database reads at most 5.4 ps (functional) and 3.0 ps
(shift) for the extraction, inside the 10 ps, and the sign-off's worst hold at FF is +12.1 ps.

Hold buffers
------------

The hold buffers of the routed netlist, classed by the first pins they reach that are not hold
buffers (``flow/compact/hold_buffers.tcl``, in ``make compact-hold-study``):

.. list-table::
   :header-rows: 1

   * - class
     - release 2.0
     - release 2.1
   * - shift, reaching only scan inputs
     - 9,897
     - 252
   * - functional, reaching only other pins
     - 3,709
     - 4,726
   * - both
     - 810
     - 0
   * - total
     - 14,416
     - 4,978
   * - of the functional, into flop D pins / SRAM pins / gates
     - 581 / 641 / 2,487
     - 517 / 831 / 3,378

By repair: release 2.0 added 207 and 10,662 at the clock tree, 1,181 at the global route and 2,366
after the detailed route. Release 2.1 added 127 and 3,987, 603 and 261.

The chains were stitched before the clock tree existed, so neighbours on a chain often hung on
different clock leaves and gates. Hold on such a link sees the clock derates of both branches
below their last shared buffer. The links that carry hold buffers, at FF:

.. list-table::
   :header-rows: 1

   * - chain links with hold buffers
     - links, 2.0 / 2.1
     - buffers, 2.0 / 2.1
     - skew as hold sees it, median, 2.0 / 2.1
   * - both flops on one leaf
     - 2,104 / 13
     - 2,152 / 13
     - 0.4 / 0.7 ps
   * - other leaf, same clock gate
     - 4,747 / 154
     - 5,166 / 159
     - 5.8 / 10.2 ps
   * - other gate
     - 1,805 / 23
     - 3,332 / 28
     - 22.9 / 17.9 ps

The scan stitching now takes a strip's flops one clock gate at a time (``SCAN_GATE_GROUPS``), and
on the built tree each gate's run on a chain is taken again leaf by leaf, with each chain's first and
last flop kept (``SCAN_LEAF_ORDER``, ``flow/scan_leaf_order.tcl``). Links between two leaves fell
from 6,933 to 844. The lower margin took most of the rest: 2,104 links on one leaf carried hold
buffers in release 2.0, and 13 do now. A link through a repair's inverter on a flop's output is
joined straight to the output, so chain 13 now inverts, which the scan trace and shift test follow.
The functional buffers grew by 207, most of them padding gates ahead of registers and SRAM inputs,
and the cause was not examined. The flow's timer reads some multi-input cells faster than the
sign-off timer on the same wires, and 660 functional endpoints of release 2.0 read more than 2 ps
worse in the flow, up to 20 ps, so some of these buffers are not needed at sign-off.

Congestion
----------

Usage of each layer's tracks and the overflowing gcell edges after the global route:

.. list-table::
   :header-rows: 1

   * - layer
     - release 2.0
     - release 2.1
   * - M2
     - 23.0%, 6
     - 17.1%, 3
   * - M3
     - 32.3%, 38
     - 25.0%, 24
   * - M4
     - 28.5%, 4
     - 22.1%, 0
   * - M5
     - 20.3%, 0
     - 15.6%, 0
   * - M6
     - 28.9%, 34
     - 18.9%, 2
   * - M7
     - 17.5%, 0
     - 14.2%, 0

The tightest gcell is at (91.2, 125.4) um, beside the FFT's stage-3 register file on the north
edge, at 97% of what the detailed router can fill (release 2.0: 108% at (214.3, 46.7) um). The
global route's wire is 607 mm against 771 mm. The detailed route began with 9,584 violations and
ended with none. The routed wire is 427 mm against 560 mm in release 2.0 and 450 mm in release 1.3.

Drop
----

The sign-off's ``ir`` reads 1.43% on VDD at the IFFT's stage-5 register file of lane 0 on the north
edge (175.7, 124.4 um) and 1.58% on VSS at the FFT's stage-3 register file on the south edge (94.1,
8.9 um). ``make compact-final-checks`` (``ir-workload``, each SRAM at no less than its specified
figure) reads 1.74% on VDD and 1.64% on VSS at the IFFT's stage-5 register files (175.7, 124.4 and
175.7, 8.9 um). The M7 straps now run to the core edge (``flow/pdn_m7_edge.tcl``), so all three
source points of every top and bottom landing lie on them: the sign-off's sources are 126 VDD and
126 VSS points against 105 and 126.

The vectorless placed study (``make compact-ir-study``) reads 2.64% on VDD and 2.50% on VSS in the
egress at (258.1, 65.6) um, against 1.98% and 1.99% in release 2.0. Its vectorless cell power rose
from 39.6 to 42.7 mW when the chains were stitched gate by gate (trials diag12 and diag11, the same
settings otherwise), while the scan nets' wire did not grow (97.6 against 99.2 mm) and the
workload power fell. The study propagates activity without vectors, and why the stitching order
moves it was not examined for this release. ``runs/vectorless_load.rst`` finds the cause in the
study's load and corrects it.

Worst paths
-----------

At SS the worst setup path in ``func`` (+19.7 ps) runs inside the coefficient unit's complex
multiply, from ``u_coef.g_lane[0].u_lane.u_middle.b_re_q[1]`` to ``rr_q[23]``: 27 gates, each with
under 4 fF of load but for one OR2x6 that drives 18 pins, so logic depth sets it. In ``shift`` the
worst path (+547.7 ps) is the AFE FIFO's storage into ``pair_data`` under its 909 ps bound. At FF the
worst hold (+12.1 ps, both modes) is the scan link into ``u_coef.g_weight[1].u_weight.start_wait[1][5]``,
padded by the repair on the extracted wires to its 10 ps margin.

Fixes by class
--------------

.. list-table::
   :header-rows: 1

   * - class
     - stage
     - release 2.1
     - release 2.0
   * - setup
     - clock tree
     - 643 buffers added, 785 removed, 12,609 cells resized (10,143 by threshold voltage)
     - 2,025 added, 1,227 removed, 46,249 resized (39,987 by threshold voltage)
   * - setup
     - global route
     - 623 buffers added, 154 removed, 2,243 resized
     - 245 added, 135 removed, 12,912 resized
   * - hold
     - clock tree, global route, after the detailed route
     - 4,978 hold buffers
     - 14,416 hold buffers
   * - routing
     - detailed route
     - 9,584 violations to 0
     - 10,855 to 0
   * - ECO on the routed database
     - after routing
     - nothing to repair (setup +7.6 ps, hold +12.6 ps)
     - nothing to repair

Spare clusters and landings
---------------------------

Every spare cluster now stands on free sites of the rows at and beside its listed place, in a 6 um
lane, clear of taps and M3 straps, and is fixed before the legalizer runs. The own check
``spare-check`` (``flow/check_spares.py``) holds every spare cell of the routed DEF within 16 um of
its cluster's place in the placement log and ``doc/integration_spares.rst``: the worst is 6.0 um in
release 2.1, and on release 2.0's routed DEF it fails seven clusters, at worst 33.0 um. Twelve
of the places that the rule chose lay in a macro's keep-out or a removed row piece, where the
global placement had left a cell, and moved to the nearest row piece that holds a lane, by up to
41.2 um (``spare anchor`` lines of the placement log). The derivative's placement left 46 tiles
23 um apart, so the spacing shrank in 5% steps to 16.9 um for the last two clusters.

The own check ``landing-check`` (``flow/bump_sources.py --landings``) holds every 10 um landing
wholly on its rail's M7 straps. On release 2.0's routed DEF it fails seven VDD landings of the top
and bottom rows, whose straps ran from y = 3.868 to 129.972 um; on release 2.1 all 28 pass.

Against releases 2.0 and 1.3
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 2.1
     - release 2.0
     - release 1.3
   * - workload power
     - at most 66.83 mW
     - 65.68 mW
     - 67.46 mW
     - 66.83 mW
   * - placed setup at SS before repair
     - at least -45 ps
     - +5.8 ps
     - -894.0 ps
     - -1.3 ps
   * - hold buffers in the routed netlist
     - at most 6,000
     - 4,978
     - 14,416
     - 13,030 (repair logs)
   * - cells after routing
     - at most 104,000
     - 100,062
     - 110,413
     - 112,845
   * - setup at SS, func / shift
     - >= 0
     - +19.7 / +547.7 ps
     - +30.1 / +481 ps
     - +19.8 / +470 ps
   * - hold at SS / TT / FF
     - >= 0
     - +34.0 / +21.0 / +12.1 ps
     - +47.5 / +30.7 / +19.95 ps
     - +49.4 / +32.1 / +19.9 ps
   * - port skew at SS, clk_core / clk_afe / clk_axi
     - 45.5 / 113.6 / 90.9 ps
     - 17.6 / 2.1 / 5.5 ps
     - 16.0 / 0.8 / 1.8 ps
     - 7.9 / 1.7 / 2.4 ps
   * - clock-pin slew at TT
     - 60 ps
     - 42.5 ps
     - 35.5 ps
     - 40.8 ps
   * - latency, spread
     - 1,128, at most 1
     - 1,128, 1 (routed netlist)
     - 1,128, 1
     - 1,128, 1
   * - drop, sign-off / ir-workload
     - 2.5%
     - 1.43% / 1.58%, 1.74% / 1.64%
     - 1.67% / 1.54%, 1.79% / 1.65%
     - 1.49% / 1.54%, 1.61% / 1.57%
   * - placed drop study (vectorless)
     - 
     - 2.64% / 2.50%
     - 1.98% / 1.99%
     - 2.98% / 2.70%
   * - M6 / M7 track share
     - 25%
     - 23.8% / 24.0%
     - 23.8% / 24.0%
     - 23.3% / 24.0%
   * - SLVT share
     - 25%
     - 0%
     - 0%
     - 0%
   * - utilization after placement / routing
     - 60% planned
     - 59.7% / 61.3%
     - 59.9% / 63.8%
     - 51.2% / 54.4%
   * - routed wire
     - 
     - 427 mm
     - 560 mm
     - 450 mm
   * - spare cells from their listed place
     - 16 um
     - 6.0 um
     - 33.0 um
     - 
   * - bump landings wholly on their rail's straps
     - 28 of 28
     - 28
     - 21
     - 

The workload power falls by 1.78 mW from release 2.0: switching power by 1.04 mW (9.90 to
8.86 mW) on the shorter wire, and internal power by 0.74 mW (54.81 to 54.07 mW) with 9,438 fewer
hold buffers and 44,300 fewer cell resizes in the timing repair. Leakage stays at 2.75 mW.

Review
------

The planned fixes and the targets, and nothing else, went to one reviewer with no part in them
before the first detailed route of the adopted settings. The eight findings are rows E1 to E8 of
``doc/design_review.rst``. E1 raised the margin after the detailed route to 10 ps, E4 moved the M7
extension from the die edge to the core edge, E2, E6, E7 and E8 added figures and a log line to the
plan, E5 was refuted by release 2.0's DEF, and E3 (the edge strips) was tried in trial t1 and kept
as planned on its evidence.

Checks seen to fail
-------------------

- ``spare-check`` on release 2.0's routed DEF and placement log: ``spare clusters: FAIL, 7 of 48
  clusters have cells more than 16 um from their listed place, worst 33.0 um (spare_10_flop_2)``.
- ``landing-check`` on release 2.0's routed DEF: ``bump landings: FAIL, 7 of 28 landings not
  wholly on M7 straps of their rail``.
- ``flow/compact/hold_compare.py`` on a flow file cut at 500 kB: ``truncated, last line ... after
  7884 endpoints``, exit 1. A non-number, a missing file and a cut ``sta.tsv`` also exit 1.
- ``flow/ir_study.tcl`` now takes a negative internal power, and fails on a copy of the power
  table whose total for ``_133948_`` is -1e-6 W (``line 106277 of the power table has the power
  -1e-6``).

Sign-off excerpts
-----------------

Working build (``make compact-signoff``, ``signoff run signoff/pirita_fde_compact.toml -j 4
--record``). The first run's ``rebuilt`` check failed against release 2.0's views, which were then
committed from this build. A second ``make compact-signoff`` of commit b3fa371 on the same layout
gave SIGNOFF PASS with 29 checks, ``rebuilt`` 4 of 4 among them, the same 16 recorded figures, and
final checks 9 of 9::

  PASS  equiv        6 of 6 items passed, 134 s
  PASS  lvs          7 of 7 items passed, 234 s
  PASS  slack        42 of 42 items passed, 670 s
  PASS  routing      6 of 6 items passed, 1001 s
  PASS  power        5 of 5 items passed, 1189 s
  PASS  ir           2 of 2 items passed, 1430 s
  PASS  gatesim      24 of 24 items passed, 1518 s
  PASS  drc          3 of 3 items passed, 1747 s
  PASS  mutants      2 of 2 items passed, 1923 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  SIGNOFF PASS pirita_fde_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

  power_mw 65.6766  setup_slack_ns 0.019745  hold_slack_ns 0.012085  wire_length_um 427330

Final checks (``make compact-final-checks``)::

  PASS  utilization: 59.7% of 35006 um2 (cells, taps and macros), target 60%
  PASS  track_share_M6: 23.8% of 2059 tracks in the core under supply straps, at most 25% (24% planned)
  PASS  track_share_M7: 24.0% of 4151 tracks in the core under supply straps, at most 25% (24% planned)
  PASS  scan_chains: 16 chains hold 18671 of 18671 scan flops, 144 spare flops off the chains
  SCAN PASS
  figures: PASS, latency_cycles 1128, latency_spread_cycles 1
  ir VDD: worst 12.19 mV, 1.74% of 0.70 V (limit 2.5%)
  ir VSS: worst 11.45 mV, 1.64% of 0.70 V (limit 2.5%)
  spare clusters: PASS, every cell of 48 clusters within 16 um of its listed place, worst 6.0 um
  bump landings: PASS, 28 landings wholly on M7 straps of their rail

The first run of the final checks found no routed database, because the working tree's flow
scripts had been edited (comments only) after the layout, and the next make of a check laid the
derivative out again from the placement on. The new layout gave the same routed wire (427,329 um),
cell count and hold-buffer counts as the signed-off one, and the final checks above ran on it.
``ir-workload`` then failed once on the negative internal power above before it was mended.

make signoff
------------

The release commit e4190da was cloned with the lock beside it, with ``build/`` a new, empty folder,
and built by ``make signoff`` alone, which exited 0 after 146 min. It signed off release 1.2's
layout (SIGNOFF PASS, 29 checks; final checks 7 of 7), ran release 1.3's ECO and signed it off
(SIGNOFF PASS, 30 checks; final checks 6 of 6; ``eco-tests-1-2`` and ``eco-gate-axi`` passed), and
laid out and signed off the derivative (SIGNOFF PASS, 29 checks; final checks 9 of 9). The release
bars (``--release``) then passed on the same build for all three: ``pirita_fde`` with 30 checks,
``pirita_fde_eco`` with 31 and ``pirita_fde_compact`` with 30, each ``record`` check matching 18 of
18 figures (``runs/release_2_1_excerpt.txt``). The recorded figures of the clean build left
``runs/signoff.csv`` unchanged. CI (``.ci/run`` with an empty home folder) passed from a clean
clone of e4190da, 11 of 11 steps in 680 s, and again from a clean clone of 5822f76, which records
this sign-off, 11 of 11 in 639 s.

The base and the ECO rebuilt to the databases of releases 1.2 and 1.3::

  c308245aac77d4cb  00785af0b24b862b  c7a6c01c266d433c  30018e8a87a4d936  base 6_final.odb, .def, .gds, .v
  8bb0f55e9a76e78a  f27badd51cb5964c  15f1faeeb15db68a  ec2c5c7585228f19  eco_1_3 6_final.odb, .def, .gds, .v

The derivative's database, DEF, GDS and netlist of the clean build equal those of the working
build byte for byte (both at 8 threads)::

  112484f741dae4c91070a311d0ceced8134c75a682bcbd4b2604428aa03d2809  6_final.odb
  fee57bad1b3137f4e707df6464a9425d22cc674465f7627db417bc8f1a2db340  6_final.def
  f4d8e903254e11c403475b3453382b8baa049381e9dfa62eed914a8279dbe410  6_final.gds
  62558560aad748644a37af7aa729a9bda77f75f13160b0f738bb3f1bb3ad7084  6_final.v

Releases 1.0 to 2.0 still build from their own commits: ``make gds`` in clean clones of 758f5bb and
c342800 gave the ``6_final.odb`` of their release builds (``c1aa039e2c420927`` and
``48979597451ee0f0``), and ``make compact-gds`` in a clean clone of 0623e8c gave release 2.0's
database, DEF, GDS and netlist (``3daf6a412dfb213a``, ``4b7dfb65824bcb6b``, ``8a37131f0941403e``,
``e19c059deb63ce28``).

Failed or unchecked
-------------------

- The vectorless placed drop study reads 2.64% on VDD, over its 2.5% bar, as the block's did
  (2.98%). The routed drop with the workload is 1.43% to 1.74%. Why stitching the chains by gate
  raised the study's vectorless power by 3.1 mW was not examined for this release; the cause and
  the corrected study (1.56% and 1.88%) are in ``runs/vectorless_load.rst``.
- The functional hold buffers grew from 4,519 to 4,726. The difference between the flow's timer and the
  sign-off's in the arcs of multi-input cells pads some paths that sign-off would pass.
- The row pieces along the west and east core edges are gone, so the port cells of 36 AFE pins and
  11 east pins stand up to 22 um from them. The port budgets and the port skew pass at sign-off.
- The cluster spacing shrank to 16.9 um for two clusters, and twelve clusters stand up to 41.2 um
  from the places that the rule chose, because those lay in keep-outs.
- Figures on macro paths, the power and the drop rest on the typical-only SRAM views and are
  estimates. The DRC deck ran on 76 of the die's 378 windows, and its 149,538 markers in 16 rules
  that stock blocks also break are not judged. The layout repeats at 8 threads only.
