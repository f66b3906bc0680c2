Release 1.3: symmetric soft bits in metal only
==============================================

Release 1.3 is commit 47fdab5. It changes the east port's soft bits to a symmetric range
(``doc/interface.rst``, Soft bits) and is a metal-only revision of release 1.2 (eb0d80c): the
cells, their places, the fill, the clock tree, the pins and the outline are those of release 1.2,
and eleven of its spare gates carry the new logic. The RTL, model, testbench, vectors, flow scripts
and constraints of release 1.2 stay as they are, and a clean build of the release commit still
gives release 1.2's database, DEF, netlist and GDS. The change is a set of patches in ``eco/`` that
make applies to a copy of the sources, and a script on release 1.2's routed database.

The release was cloned with the lock beside it, with ``build/`` a new, empty folder, and built by
``make signoff`` alone, which exited 0 after 97 min. That one call signed off release
1.2's layout with ``signoff/pirita_fde.toml``, ran the ECO, signed it off with
``signoff/pirita_fde_eco.toml`` and ran the project's final checks on both routed databases. Both
configurations then passed the release bars on the same build.

The change
----------

``eco/rtl.patch`` changes two lines of ``rtl/fde_despread_detect.sv``: a detector value is clipped
when it lies below -127 (before: below -128), and a negative clip sends 0x81 (before: 0x80)::

  -  assign clipped = shifted > SHIFTED'(127) || shifted < -SHIFTED'(128);
  +  assign clipped = shifted > SHIFTED'(127) || shifted < -SHIFTED'(127);
  -      sb_soft <= shifted[SHIFTED-1] ? 8'h80 : 8'h7f;
  +      sb_soft <= shifted[SHIFTED-1] ? 8'h81 : 8'h7f;

The model (``eco/model.patch``), the despread unit test (``eco/unit.patch``), the testbench and the
axi case (``eco/bench.patch``) and the axi vectors (``eco/vectors.patch``) follow the new rule.
``make eco-source`` copies ``rtl/``, ``model/``, ``tb/``, ``tests/`` and ``design.json`` to
``build/eco/source/`` and applies the patches exactly, with no offset or fuzz. The ECO's design
description, bench, mutants and synthesis are taken from that copy.

Gate-level form
~~~~~~~~~~~~~~~

Release 1.2 sends 0x80 exactly when the detector value is -128 or lower, and that is when release
1.3 must send 0x81 and flag a saturation. So the ECO leaves the detector's logic as it is and
derives the two new next states from the old ones. With d the old next state of ``sb_soft``, event
that of ``saturation_event`` and valid that of ``sb_valid``, which carries the synchronous reset
of both flags::

  minimum        = d[7] & ~d[6] & ~d[5] & ~d[4] & ~d[3] & ~d[2] & ~d[1]
  sb_soft[0]     = d[0] | minimum
  saturation     = event | (valid & minimum & ~d[0])

``eco/soft_saturation.tcl`` finds the registers of ``u_despread.u_detect`` and their D nets by
query, chooses the spare cluster nearest to the port registers that has the cells free, and joins
eleven of its gates. ``spare_43`` lies 11.8 um from the registers. All cells are the cluster's LVT
spares:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - spare cell
     - output net
     - inputs
   * - ``spare_43_nor2_0``
     - ``eco_soft_none_6_5``
     - d[6] (``_074441_``), d[5] (``_074440_``)
   * - ``spare_43_nor2_1``
     - ``eco_soft_none_4_3``
     - d[4] (``_074439_``), d[3] (``_074438_``)
   * - ``spare_43_nor2_2``
     - ``eco_soft_none_2_1``
     - d[2] (``_074437_``), d[1] (``_074436_``)
   * - ``spare_43_nand2_0``
     - ``eco_soft_some_6_3``
     - ``eco_soft_none_6_5``, ``eco_soft_none_4_3``
   * - ``spare_43_nand2_1``
     - ``eco_soft_not_minimum_low``
     - ``eco_soft_none_2_1``, d[7] (``_042290_``)
   * - ``spare_43_aoi21_0``
     - ``eco_soft_minimum``
     - A1 and A2 ``eco_soft_some_6_3``, B ``eco_soft_not_minimum_low``
   * - ``spare_43_inv_0``
     - ``eco_soft_0_low``
     - d[0] (``_074435_``)
   * - ``spare_43_oai21_0``
     - ``eco_soft_0_next``
     - A1 ``eco_soft_some_6_3``, A2 ``eco_soft_not_minimum_low``, B ``eco_soft_0_low``
   * - ``spare_43_nand2_2``
     - ``eco_event_none_new``
     - valid (``_077526_``), ``eco_soft_minimum``
   * - ``spare_43_inv_1``
     - ``eco_event_low``
     - event (``_085054_``)
   * - ``spare_43_oai21_1``
     - ``eco_event_next``
     - A1 ``eco_event_none_new``, A2 d[0] (``_074435_``), B ``eco_event_low``

The cluster's three NOR2 are all taken, so an AOI21 with both AND inputs on one net serves as the
fourth. Each input came off one of the cluster's tie nets ``spare_43_low_0`` and
``spare_43_low_1``. The existing nets before and after, as the script's log gives them:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - net
     - release 1.2
     - release 1.3
   * - ``_074435_``, d[0]
     - ``_147340_/Y``, ``sb_soft[0]/D``
     - ``_147340_/Y``, ``spare_43_inv_0/A``, ``spare_43_oai21_1/A2``
   * - ``_085054_``, event
     - ``_156182_/Y``, ``saturation_event/D``
     - ``_156182_/Y``, ``spare_43_inv_1/A``
   * - ``_074436_`` to ``_074441_``, d[1] to d[6]
     - driver, ``sb_soft[i]/D``
     - the same and one input of a NOR2
   * - ``_042290_``, d[7]
     - ``_118115_/Y``, ``_132294_/A``, ``_133396_/B``, ``sb_soft[7]/D``
     - the same and ``spare_43_nand2_1/B``
   * - ``_077526_``, valid
     - ``_150007_/Y``, ``_156182_/B``, ``sb_valid/D``
     - the same and ``spare_43_nand2_2/A``
   * - ``eco_soft_0_next``
     - none
     - ``spare_43_oai21_0/Y``, ``sb_soft[0]/D``
   * - ``eco_event_next``
     - none
     - ``spare_43_oai21_1/Y``, ``saturation_event/D``

The register names are ``u_despread.u_detect.sb_soft[i]$_DFF_P_`` and
``u_despread.u_detect.saturation_event$_SDFF_PP0_``. The sign-off's ``equiv`` check proved the ECO's
netlist equal to a synthesis of the patched RTL (18,722 registers' next states and 52 outputs).
Its ``rtl`` check compared the netlist with the patched RTL: all 52 outputs and 16,846 registers'
next states proved, and the rest, in the coefficient unit's arithmetic, resting on 20,000 random
cycles, as for release 1.2.

Routing
-------

The script removes the wires of the 23 nets whose pins changed (the ten existing nets above, eleven
new ones and the two tie nets), routes them again with the incremental global route and the
detailed route, and writes the filled database of a flow variant of its own, ``eco_1_3``, from
which the finish stage writes the DEF, netlist and GDS. The detailed route took about a second and
ended with 0 violations. It also moved the wires of three neighbouring nets (``_038291_``,
``_087526_`` and the scan enable ``net1015``), so the sign-off's ``frozen`` check counts 26 nets
rerouted. The router's own rule check over the whole die (``make eco-drc``) found 0 violations in
release 1.2 and 0 in release 1.3.

.. figure:: ../doc/eco_1_3_routing.png
   :width: 40%

   Routing on M2 to M5 around the change, 11.5 by 23.1 um at (280.0, 83.4) um, with the wires that
   the ECO added in red and those it removed in blue (``make eco-picture``). The cluster
   ``spare_43`` is at the bottom and the port registers at the top.

The first ECO let the router choose the layers. It took some of the nets up to M7, and twelve
layers of the GDS differed from release 1.2: M2 to M7 and V1 to V6. The script now sets the signal
layers to M2 to M4 ahead of the incremental route, and only eight layers differ. M5 and V4 lose a
few shapes of old wires that went up to M5 (``_074438_``, ``_074440_``, ``_074441_`` and
``_085054_``) and gain none.

Mask layers
~~~~~~~~~~~

``eco/gds_layers.py`` compares the two GDS files layer by layer with an exact XOR of each layer
flattened from the top cell. Of 35 layers, these differ and all others are the same, shape for
shape (base layers, M1, M6, M7, V0, V5, V6, pins and labels included):

.. list-table::
   :header-rows: 1

   * - layer
     - XOR area, um2
     - XOR polygons
   * - 20/0 M2
     - 0.659
     - 111
   * - 21/0 V1
     - 0.019
     - 60
   * - 25/0 V2
     - 0.057
     - 177
   * - 30/0 M3
     - 3.461
     - 156
   * - 35/0 V3
     - 0.063
     - 146
   * - 40/0 M4
     - 1.946
     - 78
   * - 45/0 V4
     - 0.005
     - 8
   * - 50/0 M5
     - 0.173
     - 4

The mask order for release 1.3 is therefore M2, M3, M4, M5, V1, V2, V3 and V4.

DRC of the changed area
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's DRC ran the deck on 90 of the die's 450 windows with 0 violations. Of these, window 43
(280.2 to 289.5 by 86.5 to 97.5 um, read from the extent of its via layers) overlaps the change. It
holds 294 of the 740 polygons that differ between the two GDS files, 56% of their area. The rest
of the change, mainly the cluster's end below y = 86.5 um and the register end above y = 97.5 um,
was checked only by the router's own rule check over the whole die (0 violations) and by the
sign-off's ``routing`` check of the technology LEF's rules (0 violations), not by the kit's deck.

Timing
------

Setup and hold through the eleven spare gates, from the flow's extraction of the ECO's routed
database with the functional constraints, one corner a session (``make eco-timing``,
``eco/eco_paths.tcl``):

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - SS
     - +300.6 ps at ``saturation_event``
     - +146.6 ps at ``saturation_event``
   * - FF
     - +573.6 ps at ``saturation_event``
     - +64.5 ps at ``sb_soft[0]``

The worst setup path runs from the core reset synchronizer through the reset's buffers and the
NOR2 that makes the valid flag's next state, then through ``spare_43_inv_1`` and
``spare_43_oai21_1``. The block's worst paths lie elsewhere, and the sign-off reads the same setup
and hold slack as for release 1.2 (+19.8 ps and +19.9 ps).

The rerouted wires add coupling to the port registers' output nets, and the clock-to-output arcs
of the east port moved by up to 1.09 ps (0.20%) at SS, 0.70 ps at TT and 0.40 ps at FF
(``eco/model_delta.py`` on the timing models of both releases, largest on ``sb_frame_end``). Every
figure stays within 1% of release 1.2's, but at TT and FF the model writer picked other table
axes for some of these arcs, and the ``rebuilt`` check compared with release 1.2's models found 1
and 34 entries that differ. The models of release 1.3 are therefore committed in ``views/eco_1_3/``,
and the ECO's ``rebuilt`` check holds them to the build (0 entries differ). The abstract of release
1.3 equals release 1.2's, and release 1.2's own check still compares with ``views/liberty/``.

Frozen
------

``[frozen]`` starts at release 1.2's routed DEF and keeps the base layers, placement, clock tree,
ports, pins, pin order and outline::

  PASS  frozen       7 of 7 items passed
          pass base_layers: 0 changes
          pass placement: 0 changes
          pass clock_tree: 0 changes
          pass ports: 0 changes
          pass pins: 0 changes
          pass pin_order: 0 changes
          pass outline: 0 changes
  PASS  goals        8 of 8 items passed
          pass cells_added: 0 (at most 0)
          pass cells_removed: 0 (at most 0)
          pass cells_moved: 0 (at most 0)
          pass cells_resized: 0 (at most 0)
          note: nets_rerouted = 26, with no bound

The first ECO joined the cluster's spare ``TIEHIx1`` to hold one AND input of the AOI21 high. That
cell has no connection at all in release 1.2, and the ``frozen`` check counted it as an added cell
(``cells_added`` 1, with every other item at 0 changes). The AOI21 now takes one net on both AND
inputs, and ``cells_added`` is 0.

Tests
-----

The patched testbench checks on every run that ``sb_soft`` never carries 0x80 while ``sb_valid`` is
high. The axi case gained six frames whose data gains were found with the model so that the
detector values reach each category of the rule, each followed by a status read that clears bit 4.
``eco/check_categories.py`` recomputes the detector values with the patched model and holds the
case to them:

.. list-table::
   :header-rows: 1

   * - frame
     - detector values reached
     - ``STATUS`` bit 4 at the read after it
   * - 7
     - at most -129, at least 128 (134 and -145)
     - set
   * - 8
     - exactly 128, and nothing else outside -127 to 127
     - set
   * - 9, 12
     - exactly -128, and nothing else outside -127 to 127
     - set
   * - 10
     - exactly -129, and nothing else outside -127 to 127
     - set
   * - 11
     - -127, nothing outside -127 to 127
     - clear
   * - 13
     - 127 and -127, nothing outside -127 to 127
     - clear

Each soft bit of these frames is compared with the model's, 8 of them 0x81 and 4 of them 0x7f. The
despread unit test's saturation case drives the detector values -252, -200, -129, -128, -127, -126,
0, 126, 127, 128, 129, 200 and 252, twice each, and checks the soft bit and the flag of each.

``make eco-tests-1-2`` builds a second copy with every patch but the RTL's. On release 1.2's RTL the
despread unit test fails (529 passed, 74 failed) and the sign-off's bench fails its axi run::

  fail run/test=axi: ... entry 208 (frame bit 17): expected soft -127 start 0 end 0, got soft -128

``make eco-gate-axi`` runs the patched axi run on the routed netlists. It passes on the ECO's and
fails on release 1.2's at the same entry. The ECO's sign-off ran all twelve runs on the patched RTL,
on the synthesis of the patched RTL and on the ECO's routed netlist (``bench`` and ``gatesim``).

The mutant draw of the patched RTL is that of release 1.2 and leaves the same five survivors, none
of them in the detector. Three are equivalent and two are caught by unit tests (``doc/plan.rst``).
The draw placed one mutant in ``fde_despread_detect``, on ``control_total[1]``, and the reset runs
catch it. No mutant of the draw lies on the two changed lines. The change itself is covered by the
runs above that fail on release 1.2.

Spare cells left
----------------

``spare_43`` keeps 22 of its 33 spare cells: two INVx2, three BUFx2, one AOI21x1, two each of
AOI22x1, OAI22x1, AO22x1, XOR2x1 and XNOR2x1, one MAJx2, three SDFHx1 and its TIEHIx1 and
TIELOx1. It has no NAND2, NOR2 or OAI21 left. The other 47 clusters are untouched, so 1,573 of the
1,584 spare cells remain.
``doc/integration_spares.rst`` marks the cells in use.

make signoff
------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis to GDS of release 1.2's layout
     - ``6_final.odb``, DEF, GDS and netlist equal to release 1.2's (sha256 ``c308245aac77d4cb``,
       ``00785af0b24b862b``, ``c7a6c01c266d433c``, ``30018e8a87a4d936``)
   * - sign-off of release 1.2's layout (``signoff/pirita_fde.toml``)
     - SIGNOFF PASS, 29 checks passed, ``rebuilt`` 4 of 4 against ``views/``
   * - final checks on release 1.2's layout
     - 7 of 7
   * - synthesis of the patched RTL
     - 88,081 cells in the sign-off's count (release 1.2's RTL: 88,338)
   * - ECO (``make metal-eco``)
     - cluster ``spare_43``, 23 nets routed again, 0 router violations; ``6_final.odb``, DEF, GDS
       and netlist equal to those of the working build (sha256 ``8bb0f55e9a76e78a``,
       ``f27badd51cb5964c``, ``15f1faeeb15db68a``, ``ec2c5c7585228f19``)
   * - ECO timing (``make eco-timing``), router check (``make eco-drc``)
     - as under Timing; 0 violations in both databases
   * - sign-off of release 1.3 (``signoff/pirita_fde_eco.toml``)
     - SIGNOFF PASS, 30 checks passed (antenna, levels, faults and record not applicable)
   * - final checks on release 1.3's layout
     - 6 of 6: every final check but the placement check, which reads the placed database that
       the ECO leaves as it is
   * - ``make eco-tests-1-2``, ``make eco-gate-axi``
     - both pass: the despread unit test and the bench's axi run fail on release 1.2's RTL, and
       the axi run passes on release 1.3's routed netlist and fails on release 1.2's

The views of release 1.3 (``make eco-views``) put every pin at its table place and hold nothing
above M7::

  pins: 199 of 199 at their table places in build/eco/views/pirita_fde.lef
  layer check: PASS, 6 files hold nothing above M7

The excerpt ``runs/release_1_3_excerpt.txt`` holds selected lines of both sign-off reports. The
final checks of release 1.3 read the same figures as release 1.2's: utilization 54.4% routed (the
placement check reads the placed database, which the ECO does not change), SLVT 0%, M6 and M7 23.3%
and 24.0%, 16 chains with all 18,671 scan flops, latency 1,128 cycles with spread 1 on the routed
netlist, and ``ir-workload`` 1.61% and 1.57% at 74.46 mW.

Release bars
------------

``signoff run signoff/pirita_fde.toml --release -j 4`` and ``signoff run signoff/pirita_fde_eco.toml
--release -j 4`` on the same build, side by side and each with its own ``--out``, gave SIGNOFF PASS
with 30 and 31 checks passed and exited 0 after 33 min each. Under the release bars nothing may
be open, and each ``record`` check compared its 18 figures with those that ``make signoff`` had just
written to ``runs/signoff.csv``::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pirita_fde: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pirita_fde_eco: 31 passed; not applicable: antenna, levels, faults

Releases 1.0, 1.1 and 1.2 still build from their own commits: ``make gds`` in clean clones of
758f5bb, c342800 and eb0d80c gave the ``6_final.odb`` of their release builds
(``c1aa039e2c420927``, ``48979597451ee0f0`` and ``c308245aac77d4cb``). CI (``.ci/run`` with an empty
home folder) passed from a clean clone of 47fdab5, 10 of 10 steps in 10.1 min while the release's
sign-off ran beside it.

Before and after
----------------

Figures of the sign-off runs of ``make signoff`` on 47fdab5 (``runs/signoff.csv``) and of release
1.2's record:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (eb0d80c)
     - release 1.3 (47fdab5)
   * - workload power (TT, func)
     - 66.829 mW
     - 66.829 mW (+0.001%)
   * - setup at SS, func and shift
     - +19.8 ps, +470 ps
     - +19.8 ps, +470 ps
   * - hold at SS, TT and FF
     - +49.4, +32.1, +19.9 ps
     - +49.4, +32.1, +19.9 ps
   * - IR drop, sign-off (VDD, VSS)
     - 1.49%, 1.54%
     - 1.49%, 1.54%
   * - IR drop, ``ir-workload`` (VDD, VSS)
     - 1.61%, 1.57% at 74.46 mW
     - 1.61%, 1.57% at 74.46 mW
   * - port skew (worst corner), clock-pin slew at TT
     - 7.9 ps, 40.8 ps
     - 7.9 ps, 40.8 ps
   * - M6 and M7 track share
     - 23.3%, 24.0%
     - 23.3%, 24.0%
   * - die
     - 290.52 x 145.26 um (42,201 um2)
     - the same
   * - cells routed, cell area
     - 112,845, 16,074 um2
     - the same cells
   * - cells of the synthesis that the sign-off compares with
     - 88,338 (release 1.2's RTL)
     - 88,081 (the patched RTL)
   * - wire length, vias
     - 449,980 um, 935,366
     - 450,182 um (+202 um), 935,555 (+189)
   * - wire on M5, M6, M7
     - 69,169, 31,532, 22,438 um
     - 69,162, 31,532, 22,438 um
   * - latency, block
     - 1,128 cycles, spread 1, 256 cycles
     - the same
   * - timing models against release 1.2's
     - none
     - at most 1.09 ps (0.20%) on the east port's output arcs

The workload power moved by 0.6 uW: the spare gates now switch with the soft bits.

Failed or unchecked
-------------------

- The first ECO counted one added cell, the tie-high spare, and was changed (Frozen).
- The first ECO changed twelve GDS layers, up to M7 and V6, and was restricted to M2 to M4 (Routing).
- Release 1.2's timing models did not pass the ECO's ``rebuilt`` check at TT and FF, on table axes,
  so release 1.3 has models of its own.
- The kit's DRC deck checked 56% of the changed area. The rest was checked by the router and the
  sign-off's routing check only. Over the die the deck ran on 90 of 450 windows, and its markers
  in 15 rules that stock blocks also break are not judged.
- The timing through the spare gates is the flow's, not the sign-off's, which gives only the block's
  worst paths.
- The new stimulus hits its categories exactly, and a change of the axi case's length or of the
  fixed-point chain moves the values off them. ``eco/check_categories.py`` then fails (make
  eco-vectors, in CI).
- The first version of the gate-level run check read the last line of the run's log, which is the
  simulator's report, and failed a passing run. It now looks for ``BENCH PASS`` and no failure.
- In the release run, ``make eco-tests-1-2`` and ``make eco-gate-axi`` accepted any failure on
  release 1.2. From c712625 they require the failure to be a soft bit of -128 where -127 is
  expected. Both were run again on the working build, whose databases equal the release build's,
  and passed, and ``eco-tests-1-2`` failed as it should with the RTL patch applied to its copy.

- A review after the release run found that a failed path report through the spares at one corner
  ended only a subshell, so ``make eco-timing`` would have passed without it. From 2bc8bac the step
  stops, and a deliberate error in ``eco/eco_paths.tcl`` stops it. In the release run both reports
  were written and read.

The commits after 47fdab5 change only the documents, ``runs/``, those two targets of the Makefile
and the failure handling of ``make eco-timing``.
