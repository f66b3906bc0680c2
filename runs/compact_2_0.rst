Release 2.0: the compact derivative
===================================

The compact derivative puts the function of release 1.3 on a die of 267.84 by 133.92 um
(35,869 um\ :sup:`2`, 85% of the block's 42,201 um\ :sup:`2`) for a cost-reduced part. Its netlist
source is the synthesis of release 1.3's patched sources that the ECO's sign-off already uses, at
W = 9 with the block's synthesis and scan settings, and only the layout is new. It is the flow
variant ``compact`` of ``flow/compact/config.mk``, signed off with
``signoff/pirita_fde_compact.toml``, and ``make compact-signoff`` builds and signs it off alone.
Release 2.0 is commit 0623e8c. ``rtl/``, ``model/``, ``tb/`` and the vectors are unchanged, and
the base and the ECO still build to the databases of releases 1.2 and 1.3.

The figures below come from the working build of 0623e8c, in which the derivative was laid out
from an empty results folder at 8 threads and signed off (SIGNOFF PASS, 29 checks), and they were
compared with ``make signoff`` from a clean clone of the same commit (section make signoff).

.. figure:: ../doc/layout_compact.png

   The routed derivative, drawn by ``make compact-layout-picture`` as ``make layout-picture`` draws
   the block: cells coloured by unit, buffers, taps and fill grey, spare clusters black, SRAM
   macros labelled with words by bits, pins on the die edge.

Outlines tried
--------------

Each outline was placed and globally routed and judged there, before any detailed route, by the
overflow and congestion of the global route, the setup at SS of the placed design (scan, clock
gates, 5% OCV and 27 ps uncertainty in, ideal clocks, before any timing repair), the setup after
the global route's repair, and the vectorless drop study of the placed grid (``make ir-study``,
inputs toggling 0.1 a cycle, every SRAM at its specified figure).

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - outline
     - cause
     - placement and global route
     - decision
   * - block, 290.52 x 145.26 um, 42,201 um\ :sup:`2`
     - reference (release 1.2)
     - HPWL 373 mm, mean legalizer move 0.4 um, 642 mm routed, overflow 24, placed setup
       -1.3 ps; drop 2.98% / 2.70%
     - the block
   * - A: 247.81 x 145.26 um, 35,998 um\ :sup:`2`, 1.71:1
     - keep the block's height, so that the block's bump rows, offset and M6 bands stand
     - at density 0.76 the regions need 247.7 of the 245.6 um core width, because the macro rows
       take 206 um; at 0.80: HPWL 444 mm, mean move 1.4 um, 723 mm routed, overflow 53, placed
       setup -153.8 ps, +10.8 ps after repair; six bump columns (12 bumps a rail), drop
       3.29% / 2.84% at egress cells
     - dropped: the drop exceeds 2.5% with one bump column fewer, and the regions fit only above
       the derivative's density
   * - B: 267.84 x 133.92 um, 35,869 um\ :sup:`2`, 2.000:1, lattice offset (13.92, 6.96) um
     - the widest die of at most 2:1: seven bump columns and 60 um of core beyond the macro rows;
       the lattice moved so that four rows fit the lower die
     - density 0.76: HPWL 494 mm, mean move 1.5 um, 771 mm routed, overflow 82 (0 edges short of
       tracks), placed setup -894.0 ps, +23.0 ps after repair; 14 bumps a rail, drop
       1.98% / 1.99%
     - kept
   * - B with the block's offset (20, 20) um
     - the block's lattice on the lower die: the fourth row falls off it
     - 11 VDD and 10 VSS bumps; drop 2.04% / 1.80%
     - lattice centred: 7 more bumps and VDD margin
   * - B at density 0.70
     - a density near the lowest feasible (0.68), for a more even spread
     - the regions need 268.1 of the 265.7 um core width
     - not placeable under the region rule

Outline A is kept as ``flow/compact/outline_a.mk`` with its pin table, and its figures come from
``make placed-timing ir-study flow-5_1_grt LAYOUT_VARIANT=compact_a
LAYOUT_CONFIG=flow/compact/outline_a.mk LAYOUT_NETLIST=build/eco/synth/pirita_fde.v
PIN_TABLE=flow/compact/pins_outline_a.csv NUM_CORES=4``. Those of B come from ``make
compact-placed-timing compact-ir-study compact-flow-5_1_grt``, the three-row case from ``make
compact-ir-study BUMP_OFFSET="20 20"``, and the density case from the floorplan stage with
``PLACE_DENSITY=0.70``. Outline B is fixed in ``doc/plan.rst`` and ``doc/integration.rst``. Its drop
is lower than the block's because the centred lattice puts the last bump column 14 um from the east
edge, where the block's egress cells were 30 um from it.

Placement
---------

The derivative's cells and macros fill 59.9% of its core after placement (the planned 60%), against
51.2% in the block. The global placer ends as in the block (final overflow 0.10, HPWL 327 mm against
347 mm), but the legalizer then moves cells 1.5 um on average against 0.4 um, and up to 46 um. The
placed wirelength rises from 373 mm in the block to 494 mm, and the placed setup at SS, before any
repair, falls to -894 ps on the IFFT's stage-3 twiddle multiplier, whose full adders drive the
longer wires. A lower global overflow (0.05) and a lower density (0.72) left the moves unchanged
(1.5 and 1.6 um). In the trial at 0.72, most of the 5,351 cells moved by more than 5 um came from
the egress's middle band and the west corners beside the AFE macros, the regions that the review
found full (D1 in ``doc/design_review.rst``). The clock-tree
stage's repair closes it: 275 failing endpoints before, +23.0 ps after the global route, and no path
fails after the detailed route.

The 48 spare clusters fit only with their spacing scaled with the core: at the block's 25 um the
smaller tiles gave 42 clusters, at 23 um all 48.

Congestion
----------

Usage of each layer's tracks and the overflowing gcell edges after the global route, the block
against the first 2:1 trial and the final layout. The trial differed from the final configuration
only in the spare spacing (25 um, 42 clusters) and in ``clk_core``, which it scaled with the other
pins; its pin table was not kept.

.. list-table::
   :header-rows: 1

   * - layer
     - block
     - 2:1 trial
     - derivative
   * - M2
     - 15.9%, 6
     - 23.3%, 11
     - 23.0%, 6
   * - M3
     - 24.4%, 17
     - 32.5%, 31
     - 32.3%, 38
   * - M4
     - 17.5%, 0
     - 28.7%, 6
     - 28.5%, 4
   * - M5
     - 14.0%, 0
     - 20.5%, 0
     - 20.3%, 0
   * - M6
     - 15.6%, 1
     - 29.1%, 32
     - 28.9%, 34
   * - M7
     - 11.7%, 0
     - 17.6%, 0
     - 17.5%, 0

The tightest gcell of the derivative is at (214.3, 46.7) um, 108% of what the detailed router can
fill, and no part of the die is above 100%. The detailed route began with 10,855 violations (the
block: 7,917) and ended with none after 18 iterations. The routed wire is 560 mm.

Drop
----

The sign-off's ``ir`` check, every cell and SRAM at its power on the workload, reads 1.67% on VDD at
``u_fft.u_lane_even.g_stage[3]``'s 32 x 46 register file on the north edge (94.1, 124.4 um) and
1.54% on VSS at its lane-1 twin on the south edge (94.1, 8.9 um). ``make compact-final-checks``
(``ir-workload``, each SRAM at no less than its specified figure) reads 1.79% on VDD and 1.65% on
VSS at the IFFT's stage-5 register files (175.7, 124.4 and 175.7, 8.9 um). The worst drops lie at
the small register files in the top and bottom bump rows, where a landing is cut by the die edge.

Worst paths
-----------

At SS the worst setup path in ``func`` (+30.1 ps) runs inside the equalizer multiply, from
``u_eq_mult.g_lane[1].u_mult.a_im_q[3]`` to ``ir_q[20]``: twenty gates of the first pipeline stage
of the 12 by 16 bit product, each with under 7 fF of load, so logic depth and not wire sets it.
In ``shift`` the worst path (+481 ps) is the crossing FIFO's storage to ``pair_data`` under its
909 ps bound. At FF the worst hold (+19.95 ps, both modes) is the scan path into
``u_fft.u_lane_even.g_stage[8].result[7]``, padded by the hold repair to its 20 ps margin.

Fixed by class
--------------

.. list-table::
   :header-rows: 1

   * - class
     - stage
     - derivative
     - block
   * - setup
     - clock tree
     - 275 endpoints; 2,025 buffers added, 1,227 removed, 46,249 cells resized (39,987 by
       threshold voltage), 790 cones rebuilt
     - 29 endpoints, 561 buffers added, 969 removed, 16,186 resized
   * - setup
     - global route
     - 3 endpoints; 245 buffers added, 135 removed, 12,912 resized
     - 
   * - hold
     - clock tree and global route
     - 8,121 endpoints, 12,050 hold buffers
     - 9,285 endpoints, 13,030 hold buffers
   * - routing
     - detailed route
     - 10,855 violations to 0
     - 7,917 to 0
   * - ECO on the routed database
     - after routing
     - nothing to repair (setup +23.8 ps, hold +20.9 ps)
     - 

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.3
     - derivative
   * - die
     - at most 36,000 um\ :sup:`2`, 1.6:1 to 2:1
     - 290.52 x 145.26 um, 42,201 um\ :sup:`2`
     - 267.84 x 133.92 um, 35,869 um\ :sup:`2`, 2.000:1
   * - utilization after placement / routing
     - 60% planned
     - 51.2% / 54.4%
     - 59.9% / 63.8%
   * - cells after routing
     - 
     - 112,845
     - 110,413
   * - setup at SS, func / shift
     - >= 0
     - +19.8 / +470 ps
     - +30.1 / +481 ps
   * - hold at SS / TT / FF
     - >= 0
     - +49.4 / +32.1 / +19.9 ps
     - +47.5 / +30.7 / +19.95 ps
   * - port skew at SS, clk_core / clk_axi / clk_afe
     - 45.5 / 90.9 / 113.6 ps
     - 7.9 / 2.4 / 1.7 ps
     - 16.0 / 1.8 / 0.8 ps
   * - clock-pin slew at TT
     - 60 ps
     - 40.8 ps
     - 35.5 ps
   * - latency, spread
     - 1,128, at most 1
     - 1,128, 1
     - 1,128, 1 (routed netlist)
   * - workload power
     - at most 68.2 mW
     - 66.83 mW
     - 67.46 mW (+0.9%)
   * - drop, sign-off / ir-workload
     - 2.5%
     - 1.49% / 1.54%, 1.61% / 1.57%
     - 1.67% / 1.54%, 1.79% / 1.65%
   * - placed drop study (vectorless)
     - 
     - 2.98% / 2.70%
     - 1.98% / 1.99%
   * - M6 / M7 track share
     - 25%
     - 23.3% / 24.0%
     - 23.8% / 24.0%
   * - SLVT share
     - 25%
     - 0%
     - 0%
   * - routed wire
     - 
     - 450 mm
     - 560 mm

The workload power rises by 0.63 mW. Switching power takes 0.61 mW of it (9.29 to 9.90 mW), on
routed wire that is 24% longer than release 1.3's 450 mm, and the clock tree 0.07 mW.

The patched bench
-----------------

The patched bench's check that the soft bit 0x80 never leaves on a valid cycle was active only
after ``monitor_on``, 8 ``clk_axi`` cycles after the power-on reset. It now holds from the first
``clk_core`` edge after ``rst_core_n`` is released, in every run of the patched bench
(``eco/bench.patch``, commit 554cd89). A scratch copy whose detector sent 0x80 with ``sb_valid``
four cycles after reset failed all twelve runs at core cycles 62 to 68, before ``monitor_on`` rose
(cycles 70 to 76); with the old gate ten of the twelve runs passed. ``make eco-bench`` kept its
results (bench 17 of 17, coverage 3 of 3, the same five surviving mutants), and ``make eco-tests-1-2``
still fails release 1.2 on the soft bit -128.

Checks seen to fail
-------------------

The own checks that the derivative changed were each run once on a bad input:

- ``make compact-placement-check OUTLINE_MAX_AREA=35000`` fails ``outline`` (35,869 um\ :sup:`2` of at
  most 35,000), and with ``PLANNED_UTILIZATION=52 AXI_REACH=30 OUTLINE_ASPECT="1.6 1.9"`` it fails
  ``outline``, ``utilization`` and ``axi_middle`` (22 AXI pins beyond 30 um). With the derivative's
  settings it passes, and the block's placement check still passes on the block.
- ``flow/check_pins.py`` on the routed DEF fails with ``clk_core`` moved two tracks in a copy of
  the table (``moved clk_core``, exit 1).
- ``flow/bump_sources.py --check`` fails with the block's offset against the derivative's
  configuration (108 VDD and 102 VSS points not held), and refuses an offset that puts a landing
  off the die.

Sign-off excerpts
-----------------

Working build of 0623e8c (``signoff run signoff/pirita_fde_compact.toml -j 4 --record``)::

  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 116 s
  PASS  lvs          7 of 7 items passed, 295 s
  PASS  slack        42 of 42 items passed, 547 s
  PASS  routing      6 of 6 items passed, 1080 s
  PASS  bench        17 of 17 items passed, 1121 s
  PASS  power        5 of 5 items passed, 1179 s
  PASS  ir           2 of 2 items passed, 1506 s
  PASS  gatesim      24 of 24 items passed, 1562 s
  PASS  drc          3 of 3 items passed, 1873 s
  PASS  mutants      2 of 2 items passed, 2034 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS pirita_fde_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

  goals die_area_um2 | 35869 (at most 36000)
  ir drop/VDD | 1.6654 % (at most 2.5), 11.7 mV at u_fft.u_lane_even.g_stage[3]...g_32x46.u_macro
  power total | 67.46 mW on the run test=workload, mode func, corner TT

Final checks (``make compact-final-checks``)::

  PASS  outline: die 267.84 x 133.92 um, aspect 2.000 within 1.6 to 2.0, 35869 um2 of at most 36000
  PASS  utilization: 59.9% of 35006 um2 (cells, taps and macros), target 60%
  PASS  track_share_M6: 23.8% of 2059 tracks in the core under supply straps, at most 25% (24% planned)
  PASS  track_share_M7: 24.0% of 4151 tracks in the core under supply straps, at most 25% (24% planned)
  PASS  scan_chains: 16 chains hold 18671 of 18671 scan flops, 144 spare flops off the chains
  figures: PASS, latency_cycles 1128, latency_spread_cycles 1
  ir VDD: worst 12.54 mV, 1.79% of 0.70 V (limit 2.5%)
  ir VSS: worst 11.54 mV, 1.65% of 0.70 V (limit 2.5%)

make signoff
------------

The release commit 0623e8c was cloned with the lock beside it, with ``build/`` a new, empty folder,
and built by ``make signoff`` alone, which exited 0 after 149 min. It signed off
release 1.2's layout with ``signoff/pirita_fde.toml`` (SIGNOFF PASS, 29 checks; final checks 7 of
7), ran release 1.3's ECO and signed it off with ``signoff/pirita_fde_eco.toml`` (SIGNOFF PASS, 30
checks; final checks 6 of 6; ``eco-tests-1-2`` and ``eco-gate-axi`` passed), and laid out and
signed off the derivative with ``signoff/pirita_fde_compact.toml`` (SIGNOFF PASS, 29 checks; final checks 7 of 7). The release
bars (``--release``) then passed on the same build for all three: ``pirita_fde`` with 30 checks,
``pirita_fde_eco`` with 31 and ``pirita_fde_compact`` with 30, each ``record`` check matching 18 of
18 figures (``runs/release_2_0_excerpt.txt``). CI (``.ci/run`` with an empty home folder) passed
from a clean clone of 272fe37, 11 of 11 steps in 11.6 min, ``compact-checks`` included, and again
from a clean clone of e371c96, which reads the layout settings once, 11 of 11 in 11.0 min.

The base and the ECO rebuilt to the databases of releases 1.2 and 1.3::

  c308245aac77d4cb  00785af0b24b862b  c7a6c01c266d433c  30018e8a87a4d936  base 6_final.odb, .def, .gds, .v
  8bb0f55e9a76e78a  f27badd51cb5964c  15f1faeeb15db68a  ec2c5c7585228f19  eco_1_3 6_final.odb, .def, .gds, .v

The derivative's database, DEF, GDS and netlist of the clean build equal those of the working
build byte for byte (both at 8 threads)::

  3daf6a412dfb213a4b85e9c0701d5280a1c1c8a16f0c3efb0436e7376bbc2b5f  6_final.odb
  4b7dfb65824bcb6bcdc2de637c44b16adf69dc1538f82ec10305e27d91b4d7ce  6_final.def
  8a37131f0941403eaa330c05d4a7154bad0debefecabe7f7dafe5113d33e43a8  6_final.gds
  e19c059deb63ce28ccae324ae9a3158151a9da77f5290a85117fd7e1bc1047d6  6_final.v

Releases 1.0 and 1.1 still build from their own commits: ``make gds`` in clean clones of 758f5bb and
c342800 gave the ``6_final.odb`` of their release builds (``c1aa039e2c420927`` and
``48979597451ee0f0``).

Failed or unchecked
-------------------

- The placed setup of the derivative before repair is -894 ps against -1.3 ps in the block, because
  the legalizer moves cells three to four times as far at 60% utilization. The clock-tree stage's
  repair recovers it at the cost of 46,249 resized cells. The cause in the legalizer was narrowed to
  the dense egress band and the west corners but not removed.
- The worst drop lies at the SRAMs in the top and bottom bump rows, whose landings the die edge
  cuts: the VDD straps end 2.8 um inside the core, so a landing there feeds them over 8 of its
  10 um, as in the block's fourth row.
- The sign-off's DRC deck runs on a sample of windows, and the router's and the sign-off's routing
  checks cover the rest.
- Figures on macro paths, the power and the drop rest on the typical-only SRAM views and are
  estimates.
- The layout is the same at 8 threads (``NUM_CORES``) only.
