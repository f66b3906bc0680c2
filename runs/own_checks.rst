Own checks on the layout
========================

``make final-checks`` runs the project's own checks on one database of the flow and fails when any
of them fails. They cover the targets that the sign-off command does not measure. Each check runs
to its end, so one failure does not hide the next. The database is chosen with ``CHECK_STAGE``
(default ``6_final``), and every output goes to ``build/checks/<stage>/``. Until the routed
database exists the checks run on the placed one, ``make final-checks CHECK_STAGE=3_place``, in
which the scan chains are already stitched.

The netlist is written from the database by the place-and-route tool. The gate-level simulations
use models of the kit's cells generated from the slow Liberty files (``tests/gate/cell_models.py``,
the integrated clock gate included) and the behavioural SRAM models of ``tb/models``. They run in
Verilator with zero delay, from random register contents (``+verilator+rand+reset+2``).

Checks
------

==================  ======================================  ===============================  ====================  ====================
target              what it reads and checks                bar                              3_place               6_final
==================  ======================================  ===============================  ====================  ====================
``layout-checks``   database: outline, utilization, SLVT    2:1 within 0.05, 52% +/- 2       2.000, 50.3%, 0.0%,   2.000, 53.1%, 0.0%,
                    share, M6 and M7 power track share,     points, SLVT at most 25%,        21.2% and 21.3%,      21.2% and 21.3%,
                    macros, pins, chains                    track share at most 25% each     12 passed             12 passed
``layer-check``     derived platform, flow settings, DEF,   nothing on M8, M9, V7, V8, V9    pass, 6 files         pass, 7 files
                    GDS (``6_final`` only), LEF views
``clock-slew``      each mode's constraints; where one      slew at every clock-network      does not apply        does not apply
                    sets ``set_max_transition               pin below the limit, slow and
                    -clock_path``, every clock pin's slew   fast corner, each mode
``scan-shift``      netlist: chain trace, then a shift      every bit through every chain,   pass, 16 chains,      pass, 16 chains,
                    simulation of all 16 chains             no chain on two clocks           18,595 flops          18,595 flops
``gate-latency``    netlist: the bench's workload run       latency at most 1400 cycles,     1128 cycles,          1128 cycles,
                                                            spread at most 1, BENCH PASS     spread 1              spread 1
==================  ======================================  ===============================  ====================  ====================

The layout check is ``flow/check_placement.tcl``, the same script that CI runs on the placed design.
It now also counts threshold voltages: SLVT instances over all cell instances other than taps and
fill (92,186 at placement, 65,932 RVT and 26,254 LVT). Its power track bar is the specification's
25%, and the report also gives the planned 24%.

The chain trace (``tests/scan/chain_map.py``) follows each ``scan_in`` port through buffers,
inverters and the scan flops' SI to QN to a ``scan_out`` port. It fails when a chain does not reach
its own output, when a chain's flops trace back to more than one clock port, or when a scan flop
is on no chain. It writes the length, the polarity and the clock of every chain for the bench. The
SDFH flop has only QN, so each flop inverts the shifted bit. Chains with an odd number of flops are
inverting, and the bench expects the complement there.

The shift bench (``tests/scan/tb_scan_shift.sv``) holds ``scan_mode`` and ``scan_en`` high and the
resets released. It shifts random bits into all chains, first pulsing each clock alone, then all
three together as the tester does. Each phase shifts the longest chain's length plus 256 bits. A
chain passes when each output bit equals the bit that entered it exactly its length of shifts
earlier, of the expected polarity. A chain on a clock that is not pulsed must not move. The trace's
map is simulated even when the trace has failed, so that a break shows in both.

The latency run builds ``tb/tb_pirita_fde.sv`` on the netlist, runs ``+test=workload``, and
``tests/gate/check_figures.py`` holds its FIGURE lines to the limits and its last line to
BENCH PASS.

The clock-path slew script (``flow/clock_slew.tcl``) reads the limits from the lines
``set_max_transition -clock_path`` of a mode's constraints, reads every pin of the clock network at
one corner, and fails on any pin over its clock's limit. It uses the stage's SPEF where the flow has
written one, and otherwise estimates the wires from placement and says so. Neither
``pirita_fde_func.sdc`` nor ``pirita_fde_shift.sdc`` sets such a limit, so the check reports that
it does not apply.

Results and run times
---------------------

Both runs were made on 8 of the machine's cores, on the placed database and on the first routed
database of the flow (``6_final`` with its DEF, GDS and SPEF). Nearly all of the time goes into
building the two Verilator models of the netlist.

==================  ========  ========  =================================================
target              3_place   6_final   note (6_final)
==================  ========  ========  =================================================
``layout-checks``   3 s       1 s
``layer-check``     1 s       6 s       112 MB GDS, 103 MB DEF
``clock-slew``      0 s       0 s       no limit in the constraints
``scan-shift``      223 s     184 s     Verilator build 172 s, shift 0.5 s
``gate-latency``    337 s     310 s     Verilator build 305 s, workload run 4.7 s
``final-checks``    9.4 min   8.4 min   from an empty check folder
==================  ========  ========  =================================================

On the routed database::

  PASS  utilization: 53.1% of 41109 um2 (cells, taps and macros), target 52%
  PASS  slvt_share: 0.0% of 105411 cell instances are SLVT (RVT 81698, LVT 23713, SLVT 0), at most 25%
  PASS  track_share_M6: 21.2% of 2232 tracks in the core under supply straps, at most 25% (24% planned)
  PASS  track_share_M7: 21.3% of 4497 tracks in the core under supply straps, at most 25% (24% planned)
  layer check: PASS, 7 files hold nothing above M7

  chain  0  clk_core  1291 flops  inverting  to scan_out[0]
  ...
  chain 13  clk_core  1284 flops  true       to scan_out[13]
  chain 14  clk_afe    456 flops  true       to scan_out[14]
  chain 15  clk_axi     72 flops  true       to scan_out[15]
  chain trace: PASS, 16 chains hold 18595 of 18595 scan flops
  clk_core: 1547 shifts, 14 chains checked
  clk_afe: 712 shifts, 1 chains checked
  clk_axi: 328 shifts, 1 chains checked
  all clocks: 1547 shifts, 16 chains checked
  SCAN PASS

  soft bits 291, latency 1127..1128 cycles, ignored 0
  FIGURE latency_cycles 1128
  FIGURE latency_spread_cycles 1
  BENCH PASS

Chains 0 to 12 hold 1291 flops each and chain 13 the remaining 1284 of the core clock. The
netlist of the routed database simulates with its clock tree and repair buffers, and its latency
equals the RTL figure, as it must with zero delay. Utilization rose from 50.3% at placement to
53.1% with the tree and the repair buffers, still within two points of the target.

The clock-path slew was also read on the routed database with a probe limit of 1000 ps on every
clock, to see what the check would measure. In both modes the worst pin of the 20,069 in the
clock network was the output of ``clkbuf_leaf_19__019706_``, at 155.5 ps at the slow corner and
75.0 ps at the fast one, from the extracted SPEF.

Seen to fail
------------

Each check was run on a bad input made from the placed or the routed design, in a folder of its own
under ``build/checks/bad/``.

================  ===================================================  =========================================
check             bad input                                            result
================  ===================================================  =========================================
scan-shift        netlist with the SI pin of chain 5's 100th flop      trace: chain 5 reaches nothing after 99
                  tied to 0                                            flops, 1192 flops on no chain; shift:
                                                                       chain 5 704 of 1448 bits wrong, SCAN FAIL
scan-shift        the same netlist shifted with the map of the good    chain 5 148 of 256 bits wrong, SCAN FAIL
                  one (shift bench alone)
scan-shift        netlist with chain 0's 50th flop clocked by          trace: chain 0 on clk_afe and clk_core;
                  ``clk_afe``                                          shift: chain 0 loses bits with clk_core
                                                                       alone, SCAN FAIL
gate-latency      ``LATENCY_LIMIT=1100``, below the measured 1128      fault: latency_cycles 1128 over the limit
layout-checks     database with 30% of the cells swapped to their      FAIL slvt_share: 30.0%
                  SLVT masters
layout-checks     database with ten more 2 um VDD straps on M6         FAIL track_share_M6: 33.0%
layer-check       DEF with an M8 segment on a supply net, and a GDS    both files reported, layer check: FAIL
                  with one box on layer 80/0
placement check   placed database of 88c0c00 with one cell moved       FAIL keep_outs: 1 cells in the 9.0 um pin
                  7.5 um west of a macro's pin edge                    channels (the 6 um check before it passed)
clock-slew        functional constraints plus                          18,207 clock pins over the limit
                  ``set_max_transition -clock_path 50`` on clk_core    (no tree at placement), exit 1
                  and clk_axi
clock-slew        routed database, functional constraints plus         59 pins over 120 ps at the slow corner,
                  ``set_max_transition -clock_path 120``               exit 1
================  ===================================================  =========================================

The commands were, from the project root::

  make scan-shift CHECK_STAGE=3_place CHECK_DIR=$PWD/build/checks/bad/chain \
    CHECK_NETLIST=$PWD/build/checks/bad/broken_chain.v CHECK_DB=<an older copy of 3_place.odb>
  build/checks/bad/chain/scan/obj/scan_shift +map=build/checks/3_place/scan/chains.hex
  make gate-latency CHECK_STAGE=3_place LATENCY_LIMIT=1100
  make layout-checks CHECK_STAGE=3_place CHECK_DB=$PWD/build/checks/bad/slvt.odb \
    CHECK_DIR=$PWD/build/checks/bad/slvt
  python3 flow/check_layers.py build/platform/asap7_7m --config flow/config.mk \
    --def build/checks/bad/m8.def --gds build/checks/bad/m8.gds
  make clock-slew CHECK_STAGE=3_place CHECK_MODES=func:build/checks/bad/bad_slew.sdc

The bad netlists were edited copies of the written netlist, and the bad databases were written by
short odb scripts (``swapMaster`` to the SLVT masters after reading the SLVT LEF, and
``dbSBox_create`` on M6). With the mixed clock, the phase with all clocks together passed, because
every flop then shifts. That is why each clock is also pulsed alone.

Some lines of the failing runs::

  fault: chain 5: after 99 flops the scan path reaches nothing
  fault: 1192 scan flops on no chain, such as \u_axi_regs.block_count_high[0]$_SDFFE_PP0P_
  chain 5 (clk_core, 1291 flops): 148 of 256 bits wrong with clk_core; no delay found at which
    the output follows the input
  fault: chain 0: clocks clk_afe (1 flops), clk_core (1290 flops)
  chain 0 (clk_core, 1291 flops): 125 of 256 bits wrong with clk_core; no delay found at which
    the output follows the input
  fault: latency_cycles 1128 over the limit of 1100
  FAIL  slvt_share: 30.0% of 92186 cell instances are SLVT (RVT 46130, LVT 18400, SLVT 27656), at most 25%
  FAIL  track_share_M6: 33.0% of 2232 tracks in the core under supply straps, at most 25% (24% planned)
  build/checks/bad/m8.def:100816: NEW M8 2000 ( 20000 10000 ) ( 200000 * )
  build/checks/bad/m8.gds: 1 shapes on layer 80/0
  func slow: 18207 clock-network pins, worst 19742.9 ps at u_coef.u_gate.u_icg/GCLK,
    18207 over the limit (estimated from placement)
  func slow: 20069 clock-network pins, worst 155.5 ps at clkbuf_leaf_19__019706_/Y,
    59 over the limit (extracted)

The layer check's GDS reader took the single top cell and stopped with an error on a file with
several. It now counts the shapes of every cell in the file.

Drop at the specified SRAM load
-------------------------------

Release 1.1 adds a sixth final check, ``ir-workload`` (``flow/ir_study.tcl`` with
``STUDY_LOAD=workload``). It loads the routed grid at the typical corner with every standard cell at
its power in the sign-off's power table (``build/signoff/pirita_fde/power/instances.tsv``) and every
SRAM at the larger of its workload power and its specified figure (2 mW for a 256-word macro,
1 mW for a smaller one), feeds both rails from the bump checkerboard, and fails when a rail drops
more than 2.5% or an M6 or M7 track share exceeds 24%. It writes the load of every SRAM to
``srams.tsv`` and fails when the drop engine's own total differs from the applied load by more
than 1%. On the routed database of release 1.0 it read 14.77 mV (2.11%) on VDD and 14.08 mV
(2.01%) on VSS at 92.84 mW. It was seen to fail on bad tables made from that build's:

=====================================================  ============================================
bad input                                              result
=====================================================  ============================================
one regfile raised to 50 mW                            VDD 14.48%, VSS 9.29%, both at that macro
no table                                               ``ir study: no power table``
a power of ``1.4e-3x``                                 ``line 222045 of the power table has the
                                                       power 1.4e-3x``
one register renamed                                   ``... is missing from the power table``
an unknown powered row, or an extra tap with power     ``... of the power table is not in the
                                                       database``
=====================================================  ============================================

``make macro-clock`` is a report, not a check: it gives each SRAM's clock latency against the
registers of its worst setup path at the slow corner and its worst hold path at the fast corner.
It fails only when a macro has no such path, as it did with constraints that define no clock.

Pin places
----------

From release 1.2 the signal pins keep the places of release 1.1. ``flow/pins.csv`` holds the layer
and rectangle of each of the 199 signal pins, generated by ``flow/pin_table.py --places`` from the
abstract of release 1.1 (``make views`` on c342800). ``flow/pin_place.tcl`` places every pin from
it just before the flow's pin placer, which then finds none to place, and stops the stage when a
port has no row or a row names no port. ``flow/check_pins.py`` compares each signal pin of a DEF's
``PINS`` section or of the abstract's ``MACRO`` with the table, exactly to the nanometre. It fails
on a moved, missing or extra pin and on any line that it cannot read. ``make checks`` runs it on
the placed DEF, and ``make views`` on the abstract (``build/views/reports/pin_check.txt``).

===========  ======================================================  ======================================
reads        input                                                   result
===========  ======================================================  ======================================
LEF, DEF     abstract and ``6_final.def`` of release 1.1             199 of 199 at their table places,
                                                                     exit 0
DEF          ``3_place.def`` of a copy of the working tree on        199 of 199 at their table places,
             f14d643 (``make place``, 4 threads)                     exit 0, ``make checks`` passed
LEF          ``tests/cases/pins_moved.csv``: ``clk_core`` one M5     ``moved clk_core``, 198 of 199,
             track (0.048 um) east, against release 1.1's abstract   exit 1
LEF          ``tests/cases/pins_missing.csv``: no row for            ``extra scan_out[15]``, exit 1
             ``scan_out[15]``, against release 1.1's abstract
LEF          release 1.1's abstract without ``afe_data[0]``, as      ``missing afe_data[0]``, exit 1, make
             the views' abstract                                     stops at ``pin_check.txt``
LEF          release 1.1's abstract with a RECT of three numbers     ``cannot read``, exit 1
DEF          ``6_final.def`` of release 1.1 with ``4330x`` for a     ``cannot read``, exit 1
             coordinate, and a DEF that does not exist
flow         ``pins_missing.csv`` as the flow's table,               stage ``3_2_place_iop`` stopped with
             ``make redo-3_2_place_iop``                             an error
===========  ======================================================  ======================================

The commands were, from the project root of a copy of the working tree (``build`` linked to a
folder of its own)::

  make place NUM_CORES=4 SYNTH_THREADS=4
  python3 flow/check_pins.py flow/pins.csv --def build/flow/results/asap7/pirita_fde/base/3_place.def
  make checks NUM_CORES=4
  python3 flow/check_pins.py flow/pins.csv --lef <release 1.1>/views/pirita_fde.lef \
    --def <release 1.1>/flow/results/asap7/pirita_fde/base/6_final.def
  python3 flow/check_pins.py tests/cases/pins_moved.csv --lef <release 1.1>/views/pirita_fde.lef
  python3 flow/check_pins.py tests/cases/pins_missing.csv --lef <release 1.1>/views/pirita_fde.lef
  make VIEWS_DIR=<folder with the bad abstract> -o <folder>/pirita_fde.lef <folder>/reports/pin_check.txt

Some lines of the runs::

  pins: 199 of 199 at their table places in build/flow/results/asap7/pirita_fde/base/3_place.def
  moved    clk_core: table M5 146.256 0.000 146.280 0.084, built M5 146.208 0.000 146.232 0.084
  pins: 198 of 199 at their table places, 1 moved, 0 missing, 0 extra in .../views/pirita_fde.lef
  extra    scan_out[15]: built M5 153.024 0.000 153.048 0.084, not in the table
  pins: 198 of 198 at their table places, 0 moved, 0 missing, 1 extra in .../views/pirita_fde.lef
  missing  afe_data[0]: table M4 0.000 43.296 0.084 43.320, not in the layout
  check_pins: .../bad_rect.lef:221: cannot read: RECT  0 43.296 0.084 ;
  check_pins: .../bad_number.def:229863: cannot read: + PLACED ( 42 4330x ) N ;
  pin table .../flow/pins.csv: ports without a row: 1 (scan_out[15]), rows without a port: 0 ()

In the placed build the flow's pin placer reported ``Number of I/O 0``, and the first global
placement and scan stitching ran as before, since the pins are placed only after them. Pins placed
by the table are ``FIXED`` in the DEF. The DEF reader turns pin shapes by their orientation, which
was tried on edited copies with ``S``, ``E`` and ``FW`` pins. The routed layout and the views of
release 1.2 were not built, so the check has not yet read an abstract of this change.

Release 1.2 changes
-------------------

Release 1.2 (eb0d80c) changed four of the project's own scripts. Each figure below is from
``make signoff`` on eb0d80c unless another run is named.

The layout check judged its utilization band (52% within 2 points) on the routed database as well
as on the placed one. The target is measured after placement, and the routed release 1.2 reads
54.5% (54.4% in the release build), 0.5 points of it spare cells. On a routed database the check
now prints the figure as an ``INFO`` line, and the final checks run the placement check on the
placed database of the same build first (``placement-check``, 51.2%), so that the band is still
judged in every ``make signoff``::

  PASS  utilization: 51.2% of 41264 um2 (cells, taps and macros), target 52%
  INFO  utilization: 54.4% of 41264 um2 (cells, taps and macros) after routing, target 52% after placement

The chain trace (``tests/scan/chain_map.py``) and the layout check's chain count took the 144
spare flops for scan flops on no chain, and the trace failed the first routed netlist with spares
(``fault: 144 scan flops on no chain, such as spare_00_flop_0``). Both leave ``spare_*`` flops out of
the flops that must lie on a chain and print their number. Any other flop off a chain still fails
the trace: on a copy of release 1.2's routed netlist with the SI pin of one flop of chain 14 tied
low it reads::

  fault: chain 14: after 162 flops the scan path reaches nothing
  fault: 294 scan flops on no chain, such as \u_afe_fifo.overflow_toggle$_SDFFE_PP0P_
  chain trace: FAIL, 16 chains hold 18377 of 18671 scan flops, 144 spare flops off the chains

``flow/gds_dates.py`` sets the dates of the merged GDS. It stops with an error on a GDS cut to its
first 1,000 bytes (``ends without ENDLIB``). ``flow/spare_distance.py`` and ``flow/spare_table.py``
stop on the routed DEF and the placement log of release 1.1, which hold no spare cells.

Notes and gaps
--------------

A bad netlist must be newer than ``CHECK_DB``, or make writes the netlist again from the database
over it. The bad databases and netlists are not kept in the repository.

The gate-level runs use the functions of the slow Liberty files with zero delay, so they show the
netlist's logic and its scan connections, not its timing. The SRAMs are the behavioural models,
as in every other simulation of the project. The routed database had no LEF abstract yet, so the
layer check read no LEF view. No constraint limits the clock-path slew, so the clock-slew check
passed without measuring, and the figures above come from the probe.
