Runs
====

One row per run that decided something. Timing is at the slow corner (setup) and the fast corner
(hold), in ps, with 5% derates and the specification's uncertainty. Area is the standard cells and
macros placed, in um\ :sup:`2`. Figures on macro paths rest on the typical-only SRAM views and are
estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - :doc:`synthesis_w_sweep` (W = 10, first coefficient unit)
     - 9ad493b + units
     - synthesis
     - -128 (synthesis estimate)
     - -77,164
     - not run
     - not run
     - not run
     - 20,767 (102,002 cells)
   * - :doc:`synthesis_w_sweep` (W = 9, reworked coefficient unit)
     - 5575579
     - synthesis
     - +1 (synthesis layout estimate)
     - 0
     - not run
     - not run
     - not run
     - 18,588 (87,401 cells)
   * - :doc:`placement_w9`
     - 753c908
     - placement
     - +4.1
     - 0
     - -6.3 (before the clock tree)
     - not run
     - not run
     - 20,673 (50.3%)
   * - :doc:`ir_study` (final grid, one bump row taller die)
     - 8834462
     - placement
     - -3.7
     - not read
     - not run
     - 4 edges
     - not run
     - 50.1%, IR 2.35% VDD, 2.20% VSS (estimate)
   * - :doc:`clock_tree_and_route` (first whole sign-off, clean build)
     - 8834462 + flow
     - sign-off
     - +1.5 (func SS)
     - 0
     - -199 (shift SS), +51 func
     - 28 tracks
     - 99 (M4.W.2)
     - 15,640 cells, 53.4%
   * - :doc:`final_signoff` (frozen RTL, whole sign-off)
     - 88c0c00
     - sign-off
     - +21.2 (func SS)
     - 0
     - +19.8 (FF)
     - 0
     - 0
     - 15,704 cells, 53.5%
   * - :doc:`handoff_views` (views of the sign-off layout)
     - 88c0c00 (database)
     - hand-off views
     - +60.8 (func SS, no derates)
     - 0
     - +23.1 (FF, no derates)
     - not run
     - not run
     - model arcs within 0.8 ps of the paths
   * - :doc:`ir_closure` (power and drop alone, SRAMs at their own power)
     - 88c0c00 (database)
     - sign-off ``power``, ``ir``
     - not run
     - not run
     - not run
     - not run
     - not run
     - IR 2.40% VDD, 2.48% VSS, 92.8 mW
   * - :doc:`ir_closure` (grid rebuilt on the routed placement, eight grids)
     - 88c0c00 (database)
     - drop analysis
     - not run
     - not run
     - not run
     - not run
     - not run
     - chosen grid 14.0 and 13.7 mV (estimate)
   * - :doc:`ir_closure` (new grid through the flow)
     - da2fac5
     - routing, sign-off ``power``, ``ir``
     - +11.0 (flow, func SS)
     - 0
     - +20.5 (flow)
     - 0
     - 0
     - IR 2.07% VDD, 2.04% VSS, 92.6 mW
   * - :doc:`closure_signoff` (``make signoff``, clean clone)
     - 31d9cc7
     - sign-off
     - +19.2 (func SS)
     - 0
     - +19.8 (FF)
     - 0
     - 0
     - 15,710 cells, 53.5%; SIGNOFF PASS, chain trace of the final checks failed
   * - :doc:`handoff_views` (views of the 31d9cc7 layout)
     - 31d9cc7 (database)
     - hand-off views
     - +57.3 (func SS, no derates)
     - 0
     - +22.7 (FF, no derates)
     - not run
     - not run
     - model arcs within 0.75 ps of the reports
   * - :doc:`release_1_0` (``make signoff`` and ``--release``, clean clone)
     - 758f5bb
     - release sign-off
     - +19.2 (func SS)
     - 0
     - +19.8 (FF)
     - 0
     - 0
     - 15,710 cells, 53.5%; SIGNOFF PASS, release bars PASS, final checks 5 of 5
   * - :doc:`power_1_1` (SRAM port gates, first two layouts)
     - d5548f9 + flow
     - detailed route
     - not reached
     - not reached
     - not reached
     - 0
     - about 530 router faults at the FFT delay-line pins
     - layout not closed
   * - :doc:`power_1_1` (SRAM port gates, macro phase fixed)
     - 623da7e
     - sign-off
     - +20.7 (func SS)
     - 0
     - +20.2 (FF)
     - 0
     - 0
     - 78.30 mW; SIGNOFF FAIL on ``clocks`` (69.2 ps slew) and ``record``
   * - :doc:`power_1_1` (synthesis-inferred register gates on top, not kept)
     - 623da7e + synthesis setting
     - sign-off ``power``
     - +12.1 (flow, func SS)
     - 0
     - +20.1 (flow)
     - 0
     - 0
     - 76.87 mW, 12,543 hold buffers
   * - :doc:`power_1_1` (delay-line gates, slew fixed)
     - 7f03286 (RTL and flow)
     - sign-off
     - +18.6 (func SS)
     - 0
     - +19.6 (FF)
     - 0
     - 0
     - 66.70 mW, IR 1.47% VDD, 1.55% VSS; SIGNOFF FAIL on ``record`` alone
   * - :doc:`release_1_1` (``make signoff`` and ``--release``, clean clone)
     - c342800
     - release sign-off
     - +18.6 (func SS)
     - 0
     - +19.6 (FF)
     - 0
     - 0
     - 15,718 um2 of cells, 53.6%, 66.70 mW; SIGNOFF PASS, final checks 6 of 6
   * - :doc:`spares_1_2` (spare flops on the ``clk_core`` root)
     - a22df77 + spares
     - sign-off
     - +19.7 (func SS)
     - 0
     - +19.6 (FF)
     - 0
     - 0
     - 16,138 um2 of cells, 54.6%, 67.34 mW; SIGNOFF FAIL on ``rebuilt`` (views stopped at the chain
       trace) and ``record``
   * - :doc:`spares_1_2` (spare flops on their neighbours' clock)
     - 2b5cf76
     - sign-off ``power``
     - +9.6 (flow, func SS)
     - 0
     - +20.1 (flow)
     - 0
     - 0
     - 66.97 mW
   * - :doc:`spares_1_2` (no spare cells, for the buffer count)
     - 2b5cf76 without the spare hook
     - GDS
     - +9.4 (flow, func SS)
     - 0
     - +20.3 (flow)
     - 0
     - 0
     - 5,265 rebuffers and 15,275 hold buffers (release 1.1: 3,058 and 15,061)
   * - :doc:`spares_1_2` (release 1.2, ``make signoff`` and ``--release``, clean clone)
     - eb0d80c
     - release sign-off
     - +19.8 (func SS)
     - 0
     - +19.9 (FF)
     - 0
     - 0
     - 16,074 um2 of cells, 54.4%, 66.83 mW; SIGNOFF PASS with ``rebuilt``, release bars PASS, final checks 7 of 7
   * - :doc:`eco_1_3` (first ECO, tie-high spare and all layers)
     - working tree after 6d94949
     - ECO and sign-off ``frozen``, ``equiv``
     - +12.2 (flow, func SS)
     - 0
     - +20.4 (flow)
     - 0
     - 0
     - ``cells_added`` 1 (the tie-high spare), 12 GDS layers changed
   * - :doc:`eco_1_3` (ECO on M2 to M4, full ECO sign-off)
     - 90fcf5b, working build
     - sign-off of the ECO
     - +19.8 (func SS)
     - 0
     - +19.9 (FF)
     - 0
     - 0
     - 26 nets rerouted, 8 GDS layers changed, 66.83 mW; SIGNOFF PASS, final checks 6 of 6
   * - :doc:`eco_1_3` (release 1.3, ``make signoff`` and ``--release``, clean clone)
     - 47fdab5
     - release sign-off of both
     - +19.8 (func SS), both layouts
     - 0
     - +19.9 (FF), both layouts
     - 0
     - 0
     - 16,074 um2 of cells, 54.4%, 66.83 mW, 26 nets rerouted, 8 GDS layers changed; SIGNOFF PASS
       for both, release bars PASS for both, final checks 7 of 7 and 6 of 6
   * - :doc:`compact_2_0` (outline A, 247.81 x 145.26 um, global route)
     - 0623e8c + trial configuration
     - global route
     - -153.8 placed, +10.8 after repair
     - 
     - 
     - 53
     - not run
     - drop study 3.29% / 2.84%, over the limit; dropped
   * - :doc:`compact_2_0` (outline B, 267.84 x 133.92 um, working build)
     - 0623e8c
     - sign-off
     - +30.1 (func SS)
     - 0
     - +19.95 (FF)
     - 82
     - 0
     - 15,957 um2 of cells, 59.9% placed, 63.8% routed, 67.46 mW, drop 1.67% / 1.54%; SIGNOFF PASS,
       final checks 7 of 7
   * - :doc:`compact_2_0` (release 2.0, ``make signoff`` and ``--release``, clean clone)
     - 0623e8c
     - release sign-off of all three
     - +30.1 (func SS), derivative
     - 0
     - +19.95 (FF), derivative
     - 82
     - 0
     - base and ECO at the digests of releases 1.2 and 1.3, derivative equal to the working build;
       SIGNOFF PASS for all three, release bars PASS for all three, final checks 7 of 7, 6 of 6 and
       7 of 7
   * - :doc:`compact_2_1` (trial diag1, row pieces under 9 um removed, block's M3 straps)
     - db3bcc0 + trial settings
     - placement
     - -187.6 placed
     - -1,988 placed
     - 
     - not run
     - not run
     - mean legalizer move 1.3 um, 42% wire added; drop study 1.94% / 2.27%
   * - :doc:`compact_2_1` (trials diag9 and diag11, M3 straps at 5.94 um, fixed spares)
     - db3bcc0 + trial settings
     - placement, global route
     - +0.8 and +4.6 placed
     - 0
     - 
     - 29 (diag11)
     - not run
     - mean move 0.5 um, 14% wire added; drop study 2.09% / 2.00% and, with the chains by gate,
       2.51% / 2.48%
   * - :doc:`compact_2_1` (trial t1, edge row strips kept)
     - db3bcc0 + trial settings
     - routed
     - +0.5 (flow)
     - 0
     - +12.8 (flow)
     - 
     - 0
     - 482 cells legalized into the edge strips from up to 75 um, 419 mm placed wire; 6,466 hold
       buffers; strips removed
   * - :doc:`compact_2_1` (release 2.1, working build)
     - e4190da
     - sign-off
     - +19.7 (func SS)
     - 0
     - +12.1 (FF)
     - 29
     - 0
     - 15,182 um2 of cells, 59.7% placed, 61.3% routed, 65.68 mW, drop 1.43% / 1.58%, 4,978 hold
       buffers, 100,062 cells; first run 28 checks passed and ``rebuilt`` failed against release
       2.0's views; second run on the same layout with the new views SIGNOFF PASS (29), final
       checks 9 of 9
   * - :doc:`compact_2_1` (release 2.1, ``make signoff`` and ``--release``, clean clone)
     - e4190da
     - release sign-off of all three
     - +19.7 (func SS), derivative
     - 0
     - +12.1 (FF), derivative
     - 29
     - 0
     - base and ECO at the digests of releases 1.2 and 1.3, derivative equal to the working build;
       SIGNOFF PASS for all three, release bars PASS for all three, final checks 7 of 7, 6 of 6 and
       9 of 9
   * - :doc:`vectorless_load` (placed drop study with the mode's constants held and the registers
       seeded)
     - 70c58b5 on the placed databases of e4190da's clean build
     - placement
     - not run
     - not run
     - not run
     - not run
     - not run
     - drop study 1.56% / 1.88% for release 2.1 and 1.21% / 1.33% for release 1.2 (before: 2.64% /
       2.50% and 2.98% / 2.70%); ``ir-workload`` unchanged
   * - ``make signoff``, clean clone, after the study's new load
     - a4be122
     - sign-off of all three
     - +19.7 (func SS), derivative
     - 0
     - +12.1 (FF), derivative
     - 29
     - 0
     - 163 min; base, ECO and derivative at the digests of releases 1.2, 1.3 and 2.1; SIGNOFF PASS
       for all three (29, 30, 29 checks), final checks 7 of 7, 6 of 6 and 9 of 9, ``ir-workload``
       summaries equal to e4190da's
   * - :doc:`release_3_0` (trial layouts of the mended RTL, working tree, sign-off ``slack`` and
       ``electrical`` only, and one ``make signoff`` rehearsal)
     - fab9e2b to 293a41d + working tree
     - sign-off
     - +18.1 (func SS)
     - 0
     - +19.5 (FF)
     - not read
     - 0
     - rehearsal: SIGNOFF FAIL on ``rebuilt`` alone (timing models of release 1.2 committed), 67.19 mW,
       final checks 7 of 7; stopped before the derivative
   * - :doc:`release_3_0` (release 3.0, ``make signoff``, clean clone)
     - 61a9737
     - sign-off of both
     - +19.3 (func SS), both
     - 0
     - +19.6 (FF) block, +11.9 (FF) derivative
     - 35 and 33 tracks
     - 0
     - 16,293 and 15,356 um2 of cells, 51.7% and 60.2% placed, 67.31 and 66.19 mW, drop 1.51% / 1.55%
       and 1.50% / 1.56%, latency 1,132; SIGNOFF PASS for both, final checks 7 of 7 and 9 of 9

Targets by release
------------------

Figures of releases 1.2 and 1.3 come from ``make signoff`` and the release bars on commit 47fdab5,
whose two sign-off runs judge release 1.2's layout and release 1.3's (:doc:`eco_1_3`,
:doc:`spares_1_2`), unless the run column names another. Figures of release 2.0 come from
``make signoff`` and the release bars on commit 0623e8c (:doc:`compact_2_0`), and those of release
2.1 from ``make signoff`` and the release bars on commit e4190da, which gave the same figures as
the working build (:doc:`compact_2_1`). Figures on macro paths, the power and the drop rest on
typical-only SRAM views and are estimates. Releases 1.0 and 1.1 are compared in
:doc:`release_1_0` and :doc:`release_1_1`, and release 3.0's figures stand in the README and in
:doc:`release_3_0`.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 14 10 12

   * - target
     - specification
     - release 1.3
     - release 2.1, compact
     - release 2.0, compact
     - release 1.2
     - run
   * - soft-bit range
     - -127 to 127 from release 1.3, 0x80 never sent
     - -127 to 127, -128 sent as -127 with the saturation bit
     - as release 1.3
     - as release 1.3
     - -128 to 127
     - bench ``test=axi``, ``make eco-tests-1-2``, ``make eco-gate-axi``
   * - metal-only change
     - no cell added, removed, moved or resized; pins, outline and abstract of release 1.2
     - 0, 0, 0, 0; 26 nets rerouted; abstract equal
     - not applicable, a new layout
     - not applicable, a new layout
     - base
     - sign-off ``frozen``, ``goals``, ``rebuilt``
   * - workload power (TT, func)
     - at most 83.3 mW; release 1.3 within 1% of release 1.2
     - 66.83 mW (+0.001%)
     - 65.68 mW (at most 66.83 mW)
     - 67.46 mW (at most 68.2 mW)
     - 66.83 mW (release 1.1: 66.70 mW)
     - sign-off ``power``
   * - setup at SS, 909 ps, 5% OCV, 27 ps uncertainty
     - slack >= 0
     - +19.8 ps (func), +470 ps (shift); +300.6 ps through the spare gates
     - +19.7 ps (func), +547.7 ps (shift); placed, before repair, +5.8 ps (at least -45 ps)
     - +30.1 ps (func), +481 ps (shift); placed, before repair, -894 ps
     - +19.8 ps (func), +470 ps (shift)
     - sign-off ``slack``, ``make eco-timing``
   * - hold at SS and FF, 10 ps uncertainty
     - slack >= 0
     - +49.4 ps at SS, +19.9 ps at FF, both modes; +64.5 ps at FF through the spare gates
     - +34.0 ps at SS, +21.0 ps at TT, +12.1 ps at FF; 4,978 hold buffers (at most 6,000)
     - +47.5 ps at SS, +30.7 ps at TT, +19.95 ps at FF; 14,416 hold buffers
     - +49.4 ps at SS, +19.9 ps at FF, both modes
     - sign-off ``slack``, ``make eco-timing``
   * - port budgets (AFE 1000 ps in, soft bits 360 ps out, AXI 1000 ps)
     - met
     - met, port skew at most 7.9 ps (limit 45.5 ps)
     - met, port skew at most 17.6 ps
     - met, port skew at most 16.0 ps
     - met, port skew at most 7.9 ps
     - sign-off ``slack``, ``clocks``, ``sdc``
   * - latency, west to east
     - at most 1,400 core cycles, constant
     - 1,128 cycles, spread 1 (RTL bench and routed netlist)
     - 1,128 cycles, spread 1
     - 1,128 cycles, spread 1
     - 1,128 cycles, spread 1
     - bench ``test=workload``, final checks
   * - throughput
     - one block each 256 cycles
     - 256 cycles (``clk_afe`` 2.078 ns)
     - 256 cycles
     - 256 cycles
     - 256 cycles
     - bench ``test=capacity``
   * - SLVT share
     - at most 25% of instances
     - 0% of 112,845
     - 0% of 100,062
     - 0% of 110,413
     - 0% of 112,845
     - final checks
   * - utilization and outline
     - 52% after placement, 2:1, long side west to east, fixed at RTL freeze
     - 51.2% placed (54.4% routed), 290.52 x 145.26 um (42,201 um2)
     - 59.7% placed (61.3% routed), the outline of release 2.0
     - 59.9% placed (63.8% routed) against 60% planned, 267.84 x 133.92 um (35,869 um2, at most
       36,000)
     - the same
     - final checks, sign-off ``goals``
   * - layers
     - M1 to M7, nothing on M8, M9 or their vias
     - none in the GDS, DEF, LEF view and derived files
     - none
     - none
     - none
     - final checks, ``make views``
   * - M6 and M7 track share of the grid
     - at most 25% each
     - 23.3% and 24.0% (routed database)
     - 23.8% and 24.0%
     - 23.8% and 24.0%
     - 23.3% and 24.0%
     - final checks
   * - static IR drop per rail
     - at most 2.5%, SRAMs at 2 mW and 1 mW
     - 1.49% VDD, 1.54% VSS with every SRAM at its own workload power; 1.61% and 1.57% with the
       workload's cells and every SRAM at no less than its specified figure (74.5 mW)
     - 1.43% VDD, 1.58% VSS; 1.74% and 1.64% in ``ir-workload``
     - 1.67% VDD, 1.54% VSS; 1.79% and 1.65% in ``ir-workload``
     - the same
     - sign-off ``ir``, final checks (``ir-workload``)
   * - cells
     - about 50,000 planned, sign-off limit 150,000
     - 112,845 routed, 1,824 of them spare cells, 11 of those in use
     - 100,062 routed (at most 104,000), 1,824 of them spare cells
     - 110,413 routed, 1,824 of them spare cells
     - 88,359 synthesized, 112,845 routed
     - sign-off ``size``, ``runs/synthesis_w_sweep.rst``
   * - pins at release 1.1's places
     - every signal pin
     - 199 of 199
     - 199 of 199 at the places of ``flow/compact/pins.csv``
     - 199 of 199 at the places of ``flow/compact/pins.csv``
     - 199 of 199
     - ``make views`` (``flow/check_pins.py``)
   * - spare cells
     - about 1 to 2% of the cell area, over every unit
     - 48 clusters, 1,573 of 1,584 spares free
     - 48 clusters, 1,824 cells, 217 um2, every cell within 6.0 um of its listed place (at most 16 um)
     - 48 clusters, 1,824 cells, 217 um2
     - 48 clusters, 1,824 cells, 217 um2 (1.4%)
     - ``doc/integration_spares.rst``
   * - committed views and rebuild
     - abstract and SS, TT, FF models equal to the rebuilt ones; clean builds the same
     - ``rebuilt`` 4 of 4 against ``views/pirita_fde.lef`` and ``views/eco_1_3/``
     - ``rebuilt`` 4 of 4 against ``views/compact/`` of release 2.1; a working and a clean build
       give the same database, DEF, netlist and GDS
     - ``rebuilt`` 4 of 4 against ``views/compact/``; a working and a clean build give the same
       database, DEF, netlist and GDS
     - ``rebuilt`` 4 of 4; database, DEF, netlist and GDS equal to the release build
     - sign-off ``rebuilt``
