Integration
===========

``pirita_fde`` is a hard block of 290.52 by 145.26 um on ASAP7, routed on M1 to M7 only. The chip
places it whole, feeds its supply from bumps onto its M7 straps, brings three clocks, three resets,
the test controls and the four interfaces to its edges, and routes nothing across it. Each
interface faces one edge: the AFE samples enter from the west, the soft bits leave to the east, the
AXI4-Lite slave is on the north edge and clocks, core reset and scan are on the south edge. Ports and
registers are specified in :doc:`interface` and the budgets are derived in :doc:`plan`.

Sign-off figures below are those of ``make signoff`` on 61a9737, the commit of release 3.0, which
signs off the block and then the compact derivative. Figures read from the views come from the
``make views`` and ``make compact-views`` steps of the same run.

Views
-----

``make views`` writes every view from the final routed database of the flow into ``build/views/``.
``VIEWS_SOURCE`` names another results folder, for example that of an earlier layout::

    make views VIEWS_SOURCE=/path/to/results/asap7/pirita_fde/base

The target runs each step once, prints the run time of each and stops at the first check that
fails. On the routed database of release 3.0 it took 48 s on 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - view
     - file in ``build/views/``
     - content and check
   * - layout
     - ``pirita_fde.gds``
     - the merged GDS of the flow with the standard cells. The SRAM macros are empty cells named
       after their masters. The layer check finds no shape on M8, M9, V7, V8 or V9
   * - abstract
     - ``pirita_fde.lef``
     - outline, signal pins with their layers, supply pins on the M7 straps, obstructions on M1 to
       M7. The layer check reads it, every supply source of the sign-off lies on a strap of its own
       rail, and OpenROAD reads it with the technology LEF
   * - timing models
     - ``liberty/pirita_fde_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the functional mode at each corner. ``flow/check_timing_model.py`` compares eight arcs with
       the block's own paths of the same session
   * - netlist
     - ``pirita_fde.v``
     - the routed netlist with its 16 scan chains, without taps and fill. The chain trace
       (``tests/scan/chain_map.py``) follows every chain, ``scan/chains.txt``
   * - parasitics
     - ``spef/pirita_fde_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted at each corner with the rules that the sign-off configuration names for it
   * - constraints
     - ``sdc/pirita_fde_boundary_func.sdc``, ``_shift.sdc``
     - each mode as the chip applies it at the block's boundary, with ``pirita_fde_crossings.sdc``
       and ``pirita_fde_reference_pins.sdc`` beside them. Each is read on the routed block at SS
   * - technology
     - ``platform/``
     - the derived seven-layer files and the script that derives them

The boundary constraints are committed as ``constraints/pirita_fde_boundary_func.sdc`` and
``constraints/pirita_fde_boundary_shift.sdc``. They are read from the views folder, because the
reference registers are written with the views.

The abstract and the three timing models of a release are also committed, where the chip takes
them: ``views/pirita_fde.lef`` and ``views/liberty/pirita_fde_SS.lib``, ``_TT.lib`` and
``_FF.lib``. ``make commit-views`` copies them from ``build/views/`` after ``make views``, and the
first line of each names the step and the scripts that generated it. The sign-off's ``rebuilt``
check compares them with the views of every new build: the abstract must be equal and every
Liberty figure within 1% or 0.5 ps. Release 3.0 is the base for changes in metal only. Such a
change keeps the pins, outline and abstract, so the chip keeps the abstract of release 3.0 and takes
the change with new timing models, which the ``rebuilt`` check of its own sign-off holds to those
of release 3.0 or shows where they moved.

Release 3.0
-----------

Release 3.0 is a new layout of the block and of the compact derivative from new RTL, so every mask
changes. Its function at the ports is the one specified in :doc:`interface`. The Golay sequences,
the equalization of late channel paths, the end of a frame, the frame numbers, the release of the
soft bits and the enable are mended (``runs/release_3_0.rst``), and the RTL carries the soft-bit
rule of release 1.3 (:doc:`interface`, Soft bits).

The outline, the pins and the bump offset are those of release 1.2 for the block and of release 2.1
for the derivative. The pin tables are unchanged, and the abstracts ``views/pirita_fde.lef`` and
``views/compact/pirita_fde.lef`` are byte for byte those of releases 1.2 and 2.1. The timing models
are new, in ``views/liberty/`` for the block and in ``views/compact/`` for the derivative. The
models in ``views/eco_1_3/`` belong to release 1.3 and are not taken. The block's DEF, GDS, netlist
and SPEF are written by ``make gds`` and ``make views`` into
``build/flow/results/asap7/pirita_fde/base/`` and ``build/views/``, and the derivative's as given
below.

Compact derivative
------------------

The compact derivative carries the function, ports, clocks, modes, port budgets and registers of
the block on a smaller die for a second part. In release 3.0 it is laid out from the same netlist as
the block, with the outline, pins and bump offset of release 2.1 (``runs/compact_2_1.rst``). The
chip integrates it as a block of its own, ``pirita_fde`` again, from the views in
``views/compact/`` (``make commit-compact-views``). Its DEF, GDS, netlist and SPEF are written by
``make compact-gds`` and ``make compact-views`` into
``build/flow/results/asap7/pirita_fde/compact/`` and ``build/compact/views/``. What differs for the
chip:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - the block
     - compact derivative
   * - die, origin at the lower left corner
     - 290.52 x 145.26 um
     - 267.84 x 133.92 um (35,869 um\ :sup:`2`)
   * - core
     - 1.08 to 289.44 um by 1.08 to 144.18 um
     - 1.08 to 266.76 um by 1.08 to 132.84 um
   * - first bump from the die corner
     - (20, 20) um
     - (13.92, 6.96) um
   * - bumps on the die
     - 7 columns, 4 rows, 14 of each rail
     - 7 columns, 4 rows, 14 of each rail
   * - M7 supply straps in the abstract
     - 90 VDD, 90 VSS
     - 83 VDD, 83 VSS, each from y = 1.08 to 132.84 um (the core's south and north edges)
   * - sign-off sources (``[power]``)
     - 132 VDD, 134 VSS points
     - 126 VDD, 126 VSS points
   * - pin table
     - ``flow/pins.csv``
     - ``flow/compact/pins.csv``
   * - abstract and timing models
     - ``views/pirita_fde.lef``, ``views/liberty/``
     - ``views/compact/``

The bump lattice offset is a requirement on the chip floorplan: the chip must place its 40 um
checkerboard of 10 um landings with the first bump (VDD) 13.92 um east and 6.96 um north of the
block's lower left corner, so that all 28 landings lie on the die and on their own rail's M7
straps. With the block's 20 um offset only three rows fit, and the sources of
``signoff/pirita_fde_compact.toml`` no longer match. Every M7 strap runs from the core's south
edge to its north edge, 1.08 um inside the die edge, so each landing of the top and bottom rows lies
wholly on its straps, which the final check ``landing-check`` holds. The sign-off reads a static
drop of 1.50% on VDD and 1.56% on VSS, and the final check ``ir-workload`` 1.80% and 1.63%
(``make signoff`` on 61a9737).

Every signal pin keeps its edge, layer and order. ``flow/compact/scale_pins.py`` places each at the
same share of its edge as in the block, on the nearest free pin track, so the chip's routes to the
pins shorten by the same share. The AXI pins lie within 37 um of the middle of the north edge and
``clk_core`` 12 nm east of the middle of the south edge. ``make compact-views`` holds the built
abstract to ``flow/compact/pins.csv`` to the nanometre, as ``make views`` does for the block. The
derivative's pins, from its abstract (``make compact-pin-table``):

.. include:: integration_pins_compact.rst

The port budgets and the boundary constraints are those of the block, and the reference registers
are written with the derivative's views. The derivative's clock arrivals at its port registers
differ from the block's (mean at SS: 317 ps on ``clk_core``, 335 ps on ``clk_axi`` and 134 ps on
``clk_afe``, against 348, 362 and 136 ps in the block, sign-off of 61a9737), so the chip takes them
from the derivative's views. Its 48 spare clusters follow the block's rule, 23 um apart instead of
25 um, and are listed after the block's in the spare table below. Each cluster is fixed on free
sites at and beside the place listed there, and every cell of it lies within 6.0 um of that place
(``spare-check`` in ``make signoff`` on 61a9737, at most 16 um).

Outline
-------

The die is 290.52 by 145.26 um (42,201 um\ :sup:`2`) with its origin at the lower left corner, and
the core is 1.08 to 289.44 um by 1.08 to 144.18 um (``flow/config.mk``). The routed block holds
113,971 cells, and cells, taps and macros fill 55.0% of the core (sign-off of 61a9737), against
51.7% after placement (layout check on the placed database of the same run). The abstract is a
block of that size with its origin at (0, 0). It obstructs M1 to M7 over the whole die, so the
chip routes no signal across the block on those layers, and it leaves V7 and all above free for the
chip's supply.
The 21 SRAM macros lie inside the block and have no pins at its boundary. The kit's fake macros
have no layout, so they stand in the GDS as empty cells of their masters' names, which the chip
fills with the memories' real layout. Checked against the LEF (``SIZE``) and the DEF of the
routed block.

Pins
----

Every signal pin is a 0.024 by 0.084 um shape on the die edge, on M4 on the west and east edges and
on M5 on the north and south edges. Positions are the pin centres in um from the die origin. The
table is generated from the abstract of the routed block, so it is checked against the LEF.

.. include:: integration_pins.rst

The AXI pins lie within 40 um of the middle of the north edge, inside the 45 um of the own check
``axi_middle``, and ``clk_core`` enters 0.96 um east of the middle of the south edge (abstract of
``make views`` on 61a9737).

Every signal pin is placed from the committed table ``flow/pins.csv``, which holds the places of
release 1.1, and stays there when the netlist or the placement changes, changes in metal only
included. ``make views`` compares each pin of the built abstract with that table to the nanometre
and fails on any pin that has moved, and ``make checks`` does the same on the placed DEF.

.. _spare-cells:

Spare cells
-----------

Release 3.0 holds 48 clusters of spare cells for changes in metal only, 1,584 spare cells and 240
tie cells in 217 um\ :sup:`2` (global placement log of 61a9737). Each cluster has four ``INVx2``,
three ``BUFx2``, three ``NAND2x1``, three ``NOR2x1``, two each of ``AOI21x1``, ``OAI21x1``,
``AOI22x1``, ``OAI22x1``, ``AO22x1``, ``XOR2x1`` and ``XNOR2x1``, one ``MAJx2``, three ``SDFHx1``
and one each of ``TIEHIx1`` and ``TIELOx1``, named ``spare_NN_KIND_I`` (``spare_43_flop_2``). Their
inputs are tied low through the cluster's tie cells ``spare_NN_tie_I`` and their outputs are open.
The spare flops are on the clock tree, on the clock named below, and on no scan chain. The mix, the
placement rule and the clocking are in the floorplan part of :doc:`plan`. The table is generated
from the logs of the global placement stage of both layouts, with the compact derivative's clusters
after the block's (``make spare-table``). For the block the place is that of the cluster's first
cell before legalization, and every cell of a cluster lies within 22.1 um of it
(``flow/check_spares.py`` on the routed DEF of 61a9737). For the compact derivative the place is the
lower left corner of the cluster's first cell, which is fixed there.

.. include:: integration_spares.rst

Supply
------

The chip feeds the block from bumps on a 40 um square lattice that starts 20 um inside the die
corner, VDD and VSS alternating as a checkerboard, VDD where column plus row is even. Each bump
lands from above on a 10 um square of its own rail's M7 straps, and the other rail's straps pass
beneath it. The die holds seven columns and four rows of whole landings, 14 bumps of each rail.

The M7 straps are 0.288 um wide at a pitch of 3.2 um per rail, VDD and VSS alternating, and run
across the core from south to north. They are the block's supply pins in the abstract: 90 straps of
VDD and 90 of VSS (``make views`` on 61a9737). The grid below them (M1 and M2 followpins, straps on
M3 to M6) is covered by the obstructions.

The sign-off sources are the points where a rail's straps cross its bumps' landings, 132 for VDD
and 134 for VSS. ``flow/bump_sources.py`` derives them from the block's DEF and they stand under
``[power]`` in ``signoff/pirita_fde.toml``. The static drop limit of 2.5% per rail is measured from
these landings inward, so the package, the bumps and the chip's layers above M7 are the chip's
budget and not the block's. The sign-off loads every cell and every SRAM at its power on the
workload and reads a static drop of 1.51% on VDD and 1.55% on VSS (sign-off of 61a9737). Nine
of the 21 SRAMs draw less on the workload than their specified figure, so the project's final
check ``ir-workload`` loads the same grid with every SRAM at the larger of its workload power and
its specified figure, and reads 1.62% on VDD and 1.57% on VSS (``make final-checks`` in the same
run, ``runs/own_checks.rst``). In both, the worst drops lie at the transforms' register files along
the south edge.

Checked against the LEF, in which ``flow/views/finish_abstract.py`` finds every source point of
``[power]`` on an M7 strap of its own rail, against the sign-off's ``ir`` check and against the
final check ``ir-workload``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - relation
   * - ``clk_core``
     - ``clk_core``, south
     - 909 ps (1.1 GHz)
     - master of ``clk_axi``
   * - ``clk_axi``
     - ``clk_axi``, north
     - 1818 ps
     - ``clk_core`` divided by 2 outside the block, edge aligned with it at the pins
   * - ``clk_afe``
     - ``clk_afe``, west
     - 2272 ps (440 MHz)
     - asynchronous to both

The boundary constraints define ``clk_axi`` as a generated clock on its port, divided by 2 from
the ``clk_core`` port, so paths between the two are single-cycle paths of 909 ps. The chip must
deliver both clocks to the pins with their edges aligned, as its divider makes them. The only
crossings with ``clk_afe`` are inside the crossing FIFO and are bounded there.

Frames are delivered whole for a ``clk_afe`` period from 2.078 ns (481 MHz) up to 2.272 ns. At
2.078 ns the next CEF start must come at least 544 chips after a frame's last symbol, which the
control PHY's STF gives. The bench shows it with its capacity run at 2.078 ns and every other run at
2.272 ns, and the timing model (``model/frame.py``) with its sweep of cut frames, CEF starts after a
frame and AFE stops at both periods.

The block carries its own clock trees. Its port budgets count from the mean clock arrival at its
registers, so the chip's registers that exchange data with the block must be clocked at that mean
arrival. The boundary constraints name, for each clock, the register whose clock pin lies nearest
the mean, and the Liberty models give the tree as clock-tree arcs. The reference registers were
reached at these times after the edge at the pin, early to late, with parasitics and without
derates (model sessions of ``make views`` on 61a9737). In release 3.0 they are
``u_golay.u_stage1.next_b_odd[0]``, ``u_axi_reset.stage2`` and ``u_afe_fifo.storage[2][7]``, other
registers than in release 1.2, so the chip takes the boundary constraints from the views of the
release that it integrates:

.. list-table::
   :header-rows: 1

   * - clock
     - SS, ps
     - TT, ps
     - FF, ps
   * - ``clk_core``
     - 327 to 345
     - 239 to 251
     - 188 to 197
   * - ``clk_axi``
     - 349 to 360
     - 243 to 250
     - 182 to 187
   * - ``clk_afe``
     - 113 to 120
     - 80 to 85
     - 62 to 65

``clk_axi`` passes eight delay buffers ahead of its tree (clock tree log of 61a9737), which balance
it to the ``clk_core`` registers that exchange data with it. The port skew at SS is 14.7 ps on
``clk_core``, 2.9 ps on ``clk_axi`` and 1.1 ps on ``clk_afe``, against limits of 45.5, 90.9 and
113.6 ps, and the largest slew at the 19,119 clock pins is 41.4 ps at TT, against 60 ps (sign-off of
61a9737). Checked against the SDC, the Liberty models and the sign-off's ``clocks`` check.

Resets
------

Each domain has an active-low reset port. A reset is asserted asynchronously and released through
a two-stage synchronizer in its domain. No order is required between the three resets, and the
bench covers each alone and all three together. The crossing FIFO opens on the third ``clk_afe`` edge after the later of ``rst_afe_n`` and
``rst_core_n`` ends. ``clk_afe`` must run while ``rst_core_n`` or ``rst_afe_n`` is asserted.
Software must not reset the core while it writes a command.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum assertion
   * - ``rst_core_n``
     - ``clk_core``
     - 4 ``clk_core`` cycles (3.6 ns)
   * - ``rst_axi_n``
     - ``clk_axi``
     - 2 ``clk_axi`` cycles (3.6 ns)
   * - ``rst_afe_n``
     - ``clk_afe``
     - 2 ``clk_afe`` cycles (4.5 ns)

The lengths and what each reset does alone are derived in :doc:`plan`. The reset ports reach only
the synchronizers, in every mode, and the constraints bound each path to one core period
(``set_max_delay 909 -ignore_clock_latency``) without a hold check. The Liberty models leave that
bound out and give the reset ports setup and hold arcs like data inputs, so the chip times the
reset ports as asynchronous inputs and not by these arcs. Checked against the SDC and the bench
runs ``reset_core``, ``reset_axi``, ``reset_afe`` and ``reset_all`` (sign-off ``bench``).

Scan
----

The block holds 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``. Every flip-flop but
the reset synchronizers and the first stage of each synchronizer is a scan flop on a chain, and
each chain shifts on one clock. The 144 spare flops are scan flops on no chain (Spare cells). ASAP7's scan flop has only an inverted output, so a chain inverts at each flop,
and a chain of odd length delivers its bits inverted.

.. list-table::
   :header-rows: 1

   * - chains
     - shift clock
     - flops each
     - output
   * - 0 to 12
     - ``clk_core``
     - 1,315
     - inverted
   * - 13
     - ``clk_core``
     - 1,309
     - inverted
   * - 14
     - ``clk_afe``
     - 456
     - true
   * - 15
     - ``clk_axi``
     - 72
     - true

The chains hold 18,932 scan flops (chain trace of ``make views`` on 61a9737). ``scan_en`` high
selects the shift path of every scan flop and is the test enable of every clock gate. ``scan_mode``
high holds every domain out of reset, and the reset ports reach only the synchronizers. The tester
drives each clock from its own channel at 10 ns (100 MHz) with both controls high, either one clock
at a time or all three together, and holds the resets steady while it shifts. Capture is not a
timing mode, so capture at speed is not covered by the views.

Checked against the netlist, whose chains ``tests/scan/chain_map.py`` traces in ``make views``
(``build/views/scan/chains.txt``), the shift simulation of every chain in ``make final-checks``,
and the shift boundary constraints, which meet setup and hold on the routed block at SS.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - budget outside the block
   * - ``afe_data[47:0]``, ``afe_valid``, ``afe_cef_start``
     - west
     - ``clk_afe``
     - 1000 ps input delay
   * - ``sb_soft[7:0]``, ``sb_valid``, ``sb_frame_start``, ``sb_frame_end``
     - east
     - ``clk_core``
     - 360 ps output delay
   * - ``s_axi_*``
     - north
     - ``clk_axi``
     - 1000 ps input and output delay
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - south
     - ``clk_core``
     - 300 ps in ``func``, 3000 ps in ``shift``
   * - ``scan_in[14]``, ``scan_out[14]``
     - south
     - ``clk_afe``
     - 750 ps in ``func``, 3000 ps in ``shift``
   * - ``scan_in[15]``, ``scan_out[15]``
     - south
     - ``clk_axi``
     - 600 ps in ``func``, 3000 ps in ``shift``

Every minimum delay is 0 ps, and in ``shift`` every other port has 3000 ps. Each input is driven by
a ``BUFx2_ASAP7_75t_R`` and each output carries 10 fF. The clocks carry 27 ps of setup and 10 ps of
hold uncertainty. The budgets count from the mean clock arrival at the block's registers, which the
boundary constraints express with ``-reference_pin`` on the reference registers. These names
exist only in the routed netlist, so the boundary constraints serve the block's netlist with its
parasitics. At the chip, where the block is its Liberty model, the same budgets hold for the chip's
paths when the chip's registers are clocked at the mean arrivals given above.

The boundary constraints carry no derate. The block's own sign-off adds 5% early and late on cells
and nets, and 10% on the SRAM macros, whose views are typical only. With these, setup slack at SS
is +19.3 ps in ``func`` and +465 ps in ``shift``, and hold slack is +51.7 ps at SS, +33.0 ps at TT
and +19.6 ps at FF in both modes (sign-off of 61a9737). Without derates, the boundary constraints
give +57.7 ps setup and +56.5 ps hold in ``func`` and +477.1 ps and +56.5 ps in ``shift`` at SS
(``make views`` on 61a9737). Checked against the SDC and the sign-off's ``slack`` check.

Timing models
~~~~~~~~~~~~~

Each Liberty model describes the functional mode at one corner and was written in a session that
had only that corner's libraries and parasitics loaded, so the fast model has the fast
clock-to-output delays. The session reads the functional boundary constraints without their
``set_driving_cell`` lines, so that the reported paths start at the pins as the model's arcs do,
and the chip's timer adds the drive of each pin itself. The models carry no OCV derate and no clock uncertainty: the chip applies its own. The SRAM macros enter
every model with their typical views, so whatever passes through them or their clock pins is typical
at every corner, and each model's header comment says so.

``flow/check_timing_model.py`` compares a setup and a hold arc of ``afe_data[0]`` and of
``s_axi_wdata[0]``, and the late and early clock-to-output delays of ``sb_soft[0]`` and
``s_axi_rdata[0]``, with the block's own paths reported in the same session. It interpolates the
model's tables at the slews and the load of the reported path and fails on a difference above
2 ps. At all three corners every arc agreed within 0.52 ps, and the setup of an AXI input is
negative and its hold is large (-66.7 ps and +229.5 ps at SS), because ``clk_axi`` reaches its
registers 347 to 364 ps after the pin (``make views`` on 61a9737).

Function, latency and throughput
--------------------------------

The register map, the AXI transfers and the behaviour at each interface are specified in
:doc:`interface`. The latency from the west port to the east port is 1,132 core cycles with a spread
of one cycle, against the limit of 1,400 (bench ``test=workload`` on the RTL
and on the routed netlist, ``make final-checks``). The chain takes one 512-chip window every 256
core cycles, 9% above the line rate of 1.76 Gchip/s (bench ``test=capacity`` at a ``clk_afe`` of
2.078 ns). Both are figures of the sign-off of 61a9737.

Technology
----------

The block uses the ASAP7 platform of OpenROAD-flow-scripts with M8, M9, V7, V8 and V9 removed from
the technology LEF, the track and RC settings, the routing layer set and the extraction rules.
The chip derives the same files from its installed kit with::

    python3 flow/derive_platform.py $FLOW_HOME/platforms/asap7 OUT
    python3 flow/check_layers.py OUT --config flow/config.mk

``build/views/platform/`` holds the derived technology LEF, ``setRC.tcl``,
``openRoad/make_tracks.tcl`` and ``rcx_patterns.rules``, with the script. The rest of the platform
is the kit's, unchanged. Checked by the layer check on the derived files, the GDS and the LEF.

Estimates and omissions
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - what rests on an estimate or is left out
   * - SRAM views
     - The SRAM macros have typical Liberty views only. Every figure on a macro path, in the
       sign-off and in the Liberty models, is an estimate.
   * - power
     - The workload draws 67.3 mW, of which 39.3 mW in the 21 SRAMs, each at its own power on
       the workload (sign-off of 61a9737). The specification gives 2 mW per 256-word SRAM and 1 mW
       per smaller one, 29 mW in all. With their ports gated, the eight single-port SRAMs draw
       0.63 to 1.92 mW and the correlator's register file 0.94 mW, below their figures, while the
       twelve delay-line register files draw 2.44 to 2.56 mW. ``ir-workload`` therefore applies
       46.91 mW to the SRAMs and 74.94 mW in all. The power and the IR drop rest on the
       typical-only SRAM views and on the workload, so both are estimates.
   * - Liberty models
     - functional mode only, no power, no derate or uncertainty, reset ports as data inputs. Path
       exceptions that end on the block's inner pins are left out, which touches only the reset
       arcs.
   * - layout
     - The SRAM macros are empty cells in the GDS, so the block's layout is complete only once the
       chip merges the memories' own layout.
   * - abstract
     - no antenna values, so the chip's nets into the block's pins are not checked for antenna
       ratio through the abstract. Pins are reached from outside the die edge only.
   * - parasitics
     - The sign-off configuration names one set of extraction rules for all three corners, so the
       three SPEF files differ only by rounding.
