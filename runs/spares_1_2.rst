Release 1.2: spare cells, fixed pins and committed views
========================================================

Release 1.2 is commit eb0d80c. It is the base for later changes in metal only, so its layout holds
48 clusters of spare cells, every signal pin stands at its place in release 1.1, its abstract and
timing models are committed in ``views/``, and two builds of one commit give the same database and
GDS. Two findings of the review of release 1.1 are mended in the RTL. The function is that of
release 1.1: the testbench and its vectors are unchanged.

The release was cloned with the lock beside it, with ``build/`` a new, empty folder, and built by
``make signoff`` alone, which exited 0 after 51 min. The release bars were
then applied to the same build by ``signoff run signoff/pirita_fde.toml --release``, with its own
``--out``.

Spare cells
-----------

``flow/spare_cells.tcl`` runs after global placement. It cuts the core into tiles of about 12.5 um,
gives each unit a cluster in the tile that holds most of its cells and the despreader and the AXI
registers a second, and places the rest in the tiles with the most cell area that lie at least
25 um from every cluster so far. Each of the 48 clusters holds 37 spare cells and five tie cells,
1,824 cells and 217 um\ :sup:`2` in all, 1.4% of the routed block's other cell area. The mix, the
reasons for it and the clocking are in the floorplan part of ``doc/plan.rst``, and the clusters are
listed in ``doc/integration_spares.rst``. In the layout below the spare cells are black.

.. figure:: ../doc/layout.png

   The routed layout of release 1.2 (``make layout-picture``), with the 48 spare clusters in black.

``flow/spare_distance.py`` on the routed DEF::

  spare distance: 48 clusters, 111021 other cells, to the nearest cluster centre mean 10.1 um, 95% within
  16.9 um, all within 33.9 um; cluster cells within 14.5 um of their centre

The clock of the spare flops decided one layout. On the first, the 144 spare flops hung on the
ungated ``clk_core`` root. The tree then had to reach them all over the die, grew two levels
deeper, and the workload power rose to 67.34 mW, 0.95% over release 1.1 (sign-off of a working
tree between a22df77 and 2b5cf76, which otherwise passed 28 checks, with setup +19.7 ps and hold
+19.6 ps). On their neighbours' clock, the gated clock of the unit in most cases, the spare
flops toggle only when that unit runs, and a change finds a clock of the right unit beside them.
That layout (2b5cf76) drew 66.97 mW (``signoff --only power``). In it the two AXI clusters took
the coefficient unit's clock, because the nearest register to them was one of that unit's, so
from cd478c4 on a cluster placed for a unit takes the clock of that unit's nearest register, and
the AXI clusters that of the nearest ``clk_axi`` register.

Compared with release 1.1 the routed block also holds 2,306 more rebuffers (5,364) and 450 more
hold buffers (15,511). A build of 2b5cf76 without the spare cells held about as many (5,265 and
15,275), so they come with the new netlist of the shared delay-line gates, not with the spare
cells: the setup repair after the clock tree found 29 failing endpoints in release 1.2 and 32
without spares, against 11 in release 1.1, most of them in the coefficient unit.

The chain trace of the views counted the 144 spare flops as scan flops on no chain and failed the
first routed netlist with spares. It now counts them apart (1a3289f), and the placement check does
the same. The layout check had applied its utilization band (52% within 2 points) to the routed
database as well as to the placed one, and the routed 1.2 block reads 54.5%, 0.5 points of it
spare cells. The target is measured after placement, so from 9e18aa0 the check judges the placed
database (51.2%) and only reports the routed figure, and the final checks run the placement check
too.

Pins
----

``flow/pins.csv`` holds the layer and rectangle of the 199 signal pins of release 1.1's abstract,
and ``flow/pin_place.tcl`` places every pin from it before the flow's pin placer runs. The built
abstract of release 1.2 against the table and against release 1.1's abstract::

  pins: 199 of 199 at their table places in build/views/pirita_fde.lef

Apart from the comment lines at their head, the abstracts of releases 1.1 and 1.2 are the same
file, obstructions and supply straps included. Release 1.1 had moved about 60 pins from release
1.0, and release 1.2 moves none from release 1.1.

Review mends
------------

``fde_sram_rf`` lost its unused ungated branch, and the twelve FFT and IFFT delay lines, whose read
and write enables are one signal, now have one clock gate on both clock pins of their register
file (``SHARED_GATE``). The first layout with one gate drove both pins, 50 fF, from an ICGx2 and
failed the Liberty slew limit at twelve gates (up to 419 ps against 320 ps at SS). The clock-tree
hook now makes such a gate ICGx4 (dade555). The SRAM unit test counts the clock edges at every
macro and fails with the shared gate held open or the write clock left ungated, which the data
compare alone does not see (each run on a scratch copy of the RTL)::

  sram_isolated rf128x64_shared: ... FAIL 4008 read clock edges, expected 1430, 4008 write clock edges, expected 1430
  sram_mixed rf32x46_shared: ... FAIL 6008 write clock edges, expected 5191

The FFT and IFFT edge counts pass unchanged, and also fail on both faults (21 and 12 edge counts). The register files' gates
fell from 26 to 14, and the SRAM clock gates of the clock-tree log from 34 to 22.

Reproducible build
------------------

The only difference between two clean builds of one commit was the GDS, whose library and cells
the merge dates with the time of the run. ``flow/gds_dates.py`` sets those dates to 1970-01-01
after the finish stage. Two clean clones of cd478c4 at 8 threads, and the release build of
eb0d80c, whose layout inputs are those of cd478c4, then gave the same files.

The sha256 digests were the same in all three builds::

  c308245aac77d4cb97ce04de49cb95ad6ab910a88a5446c4a3306ebf37c88428  6_final.odb
  00785af0b24b862b4d70a377d5decc4261f4527dd5d58e2c6d6fb4dac50d0490  6_final.def
  c7a6c01c266d433c3055b0b6cad8164bd489fcfc8d7a7756931b251d9fbf3fc9  6_final.gds
  30018e8a87a4d93603c110041b79ea4dfe3a9f3ec835ed465c1bd8bf7d0783b8  6_final.v

The views written from two builds of f14d643 were equal byte for byte as well. Releases 1.0 and
1.1 still build from their own commits: ``make gds`` in clean clones of 758f5bb and c342800 gave
the same ``6_final.odb`` as their release builds (``c1aa039e2c420927`` and ``48979597451ee0f0``).

make signoff
------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis to GDS, ECO stage included
     - 88,359 cells after synthesis; 48 spare clusters placed; 22 SRAM clock gates joined to the
       tree; the ECO stage found nothing to repair (setup +12.2 ps, hold +20.4 ps, no slew or
       capacitance violation in the flow's own timing)
   * - routed timing, flow
     - func +12.24 ps setup, +20.36 ps hold; shift +453.21 ps setup, +20.36 ps hold
   * - hand-off views (``make views``)
     - every view built and every check passed, the pin check (199 of 199) and the chain trace
       (18,671 scan flops on 16 chains, 144 spare flops off them) included
   * - SRAM clock latency (``make macro-clock``)
     - 21 macros at each corner; hold slack into the macros 25.0 to 30.8 ps at FF
   * - sign-off (``--record``)
     - SIGNOFF PASS, 29 checks passed, ``rebuilt`` among them (4 of 4), 5 not applicable
       (``record`` writes, and does not compare)
   * - final checks
     - 7 passed, 0 failed

The sign-off figures: setup +19.8 ps (func, SS) and +470 ps (shift, SS), hold +49.4 ps (SS),
+32.1 ps (TT) and +19.9 ps (FF), static IR drop 1.49% (VDD) and 1.54% (VSS) at 66.83 mW, port skew
at most 7.1 ps, clock-pin slew 40.8 ps, latency 1,128 cycles with a spread of 1, a block every 256
cycles. The ``rebuilt`` check found the committed abstract equal to the built one and no entry of
the three committed models different. The final checks: the placement check on the placed
database (utilization 51.2%), no SLVT cell among 112,845, utilization 54.4% after routing (reported,
not judged), M6 and M7 at 23.3% and 24.0% of their tracks, nothing on M8, M9 or their vias, 16
chains holding 18,671 scan flops shifted through, the latency on the routed netlist, and the drop
with the workload's cells and every SRAM at no less than its specified figure, 1.61% (VDD) and 1.57%
(VSS) at 74.46 mW. ``runs/signoff.csv`` holds the recorded figures and ``release_1_2_excerpt.txt``
the main lines of the report, among them::

  slack      setup/func/SS                0.019798 ns (at least 0), u_coef.g_lane[1].u_lane.g_odd.u_eighth2...
  slack      hold/func/FF                 0.019904 ns (at least 0), u_coef.g_lane[1].u_lane.u_stage2.delay_re...
  ir         drop/VDD                     1.4916 % (at most 2.5), 10.4 mV at u_ifft.u_lane1.g_stage[6]...
  ir         drop/VSS                     1.5377 % (at most 2.5), 10.8 mV at u_fft.u_lane_odd.g_stage[3]...
  power      total                        66.83 mW on the run test=workload, mode func, corner TT
  clocks     slew/func/TT                 40.758 ps (at most 60), u_coef.g_bank[1].bank_write$_SDFF_PP0_/CLK
  electrical slew/func/SS                 0 pins over; worst rebuffer5128/Y 0.2739 ns (at most 0.32)
  rebuilt    views/pirita_fde.lef         equals build/views/pirita_fde.lef
  rebuilt    views/liberty/pirita_fde_SS.lib 0 entries differ from build/views/liberty/pirita_fde_SS.lib
  SIGNOFF PASS pirita_fde: 29 passed; not applicable: frozen, antenna, levels, faults, record

The final checks read::

  PASS  utilization: 51.2% of 41264 um2 (cells, taps and macros), target 52%
  INFO  utilization: 54.4% of 41264 um2 (cells, taps and macros) after routing, target 52% after placement
  PASS  scan_chains: 16 chains hold 18671 of 18671 scan flops, 144 spare flops off the chains
  SCAN PASS
  figures: PASS, latency_cycles 1128, latency_spread_cycles 1
  ir VDD: worst 11.25 mV, 1.61% of 0.70 V (limit 2.5%), at u_ifft.u_lane1.g_stage\[6\]...u_macro
  ir VSS: worst 10.98 mV, 1.57% of 0.70 V (limit 2.5%), at u_ifft.u_lane1.g_stage\[5\]...u_macro
  final checks on 6_final: 7 passed, 0 failed

The sign-off's mutant draw is that of release 1.1 and leaves the same five survivors, three of them
equivalent and two caught by unit tests (``doc/plan.rst``).

Release bars
------------

``signoff run signoff/pirita_fde.toml --release -j 4`` on the same build, with its own ``--out``,
gave SIGNOFF PASS with 30 checks passed and 4 not applicable (frozen, antenna, levels, faults), and
exited 0 after 36 min. Under the release bars nothing may be open. The ``rebuilt`` check passed
again, and the ``record`` check compared the 18 figures of ``runs/signoff.csv`` written by
``make signoff`` with the run's own and found them equal::

  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pirita_fde: 30 passed; not applicable: frozen, antenna, levels, faults

Before and after
----------------

Workload power by kind, from the sign-off's per-instance power (TT, func, the bench's workload), with
the instances grouped by name (``spare_*``, ``clkbuf*``, ``sram_clock*``, ``hold*``, ``rebuffer*``) and
by cell (``ICG*``, the SRAM macros, the flip-flops):

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.1 (c342800), mW
     - release 1.2 (eb0d80c), mW
   * - SRAM macros
     - 39.29
     - 39.28
   * - registers
     - 14.39
     - 14.28
   * - clock tree buffers and SRAM clock buffers
     - 5.01
     - 5.06
   * - clock gates
     - 0.22 (45)
     - 0.21 (33)
   * - rebuffers
     - 0.70 (3,058)
     - 1.12 (5,364)
   * - hold buffers
     - 1.43 (15,061)
     - 1.38 (15,511)
   * - spare cells
     - none
     - 0.08 (1,824)
   * - other logic
     - 5.68
     - 5.43
   * - total
     - 66.70
     - 66.83 (+0.19%)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (c342800)
     - release 1.2 (eb0d80c)
   * - setup, func and shift at SS
     - +18.6 ps, +470 ps
     - +19.8 ps, +470 ps
   * - hold at SS, TT and FF
     - +52.0, +32.4, +19.6 ps
     - +49.4, +32.1, +19.9 ps
   * - IR drop, sign-off (VDD, VSS)
     - 1.47%, 1.55%
     - 1.49%, 1.54%
   * - IR drop, ``ir-workload`` (VDD, VSS)
     - 1.59%, 1.55% at 74.33 mW
     - 1.61%, 1.57% at 74.46 mW
   * - port skew, clock-pin slew at TT
     - 13.5 ps, 35.0 ps
     - 7.1 ps, 40.8 ps
   * - M6 and M7 track share
     - 23.3%, 24.0%
     - 23.3%, 24.0%
   * - die
     - 290.52 x 145.26 um (42,201 um2)
     - 290.52 x 145.26 um (42,201 um2)
   * - cells after synthesis, routed
     - 88,398, 108,502
     - 88,359, 112,845 (1,824 spares)
   * - cell area, routed
     - 15,718 um2
     - 16,074 um2 (217 um2 spares)
   * - utilization after placement, after routing
     - 50.4%, 53.6%
     - 51.2%, 54.4%
   * - latency, spread, block
     - 1,128, 1, 256 cycles
     - 1,128, 1, 256 cycles
   * - pins moved from the release before
     - about 60 (from 1.0)
     - none (from 1.1)
   * - spare cells
     - none
     - 48 clusters, 1,824 cells, 217 um2
   * - SRAM clock gates, hold into the macros at FF
     - 34, 27.1 to 43.1 ps
     - 22, 25.0 to 30.8 ps
   * - hand-off views
     - in ``build/views/`` only, ``rebuilt`` not applicable
     - abstract and models committed in ``views/``, ``rebuilt`` passes
   * - two clean builds of one commit
     - GDS dates differ
     - database, DEF, netlist, GDS and views equal

What failed or went unchecked
-----------------------------

- The first layout with the shared delay-line gates failed the slew limit at twelve gates (up to
  419 ps against 320 ps at SS). It was mended by the ICGx4 rule before any sign-off of it.
- The first spare layout put the spare flops on the ``clk_core`` root and drew 67.34 mW, 0.95% over
  release 1.1. Its sign-off failed ``rebuilt``, because its views stopped at the chain trace, and
  ``record``, whose figures were those of release 1.1.
- The chain trace of the views and the layout check's chain count both counted the spare flops as
  scan flops off the chains. Both now count them apart by name, and any other flop off a chain still
  fails them.
- The layout check judged the routed utilization against the placed target and failed it at 54.5%.
  It now judges the placed database, where the target is measured, and reports the routed figure.
  That is a change of the project's own check, made on the release's own layout, and is listed here
  for that reason.
- About 2,300 more rebuffers than in release 1.1 (0.42 mW) came with the new netlist. No attempt was
  made to bring them back.
- No change has yet been made on the spare cells. Nothing tests that each spare input can be freed
  and each output reached in metal alone, and the spare flops are on no scan chain, so no test
  reaches them.
- Legalization spread the cells of a cluster up to 14.5 um from its centre.
- The builds are the same at 8 threads (``NUM_CORES``). At another thread count the layout differs.
- The project's grid study of the placed design with vectorless cell activity (``make ir-study``,
  inputs toggling 0.1 a cycle, 40.6 mW of cells, every SRAM at its specified figure) reads 2.98% on
  VDD and 2.70% on VSS at egress cells near the east edge, over the 2.5% limit, as on release 1.1
  (3.09% and 2.51%). It ran on a clean build of cd478c4, whose layout is that of eb0d80c.
- The DRC deck ran on 90 of 450 windows and leaves 16 rules that stock blocks also break unjudged.
- The SRAM macros have typical-only Liberty views, so every figure on a macro path, the power and the
  IR drop are estimates.
