Building and checking
=====================

The project needs the ASAP7 platform of OpenROAD-flow-scripts (``$FLOW_HOME``), Verilator, Python 3
with NumPy, and the machine's ``signoff`` command, which is the project's sign-off. The tools that
run synthesis, layout, simulation and equivalence, their versions and the steps that each runs are
listed in ``tools/README.rst``.

Repository
----------

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``doc/``
     - the specification (``plan.rst``), the interface (``interface.rst``), the integration notes
       (``integration.rst`` with its pin and spare tables) and the design review
       (``design_review.rst``)
   * - ``rtl/``, ``model/``, ``tb/``
     - the RTL, the bit-exact model and the testbench
   * - ``tests/``
     - unit tests, the four-state reset simulation, the scan-shift test, the gate-level cell
       models and figure checks, the SRAM access count, and the committed test cases
   * - ``constraints/``
     - constraints by mode and for the clock crossings
   * - ``flow/``
     - layout scripts and settings, the project's own checks, and the compact derivative's
       configuration and pin table in ``flow/compact/``
   * - ``signoff/``
     - the sign-off configurations of the block, the ECO and the derivative
   * - ``views/``
     - the committed abstract and timing models of the releases
   * - ``eco/``
     - the patches and the script of release 1.3's metal-only ECO
   * - ``runs/``
     - run records, indexed in ``runs/index.rst``
   * - ``tools/``
     - everything that names the tools: the make include, the synthesis script, hooks and log
       excerpts

Test command
------------

CI runs ``make ci`` through ``.ci/run`` with an empty home folder. It runs the testbench with
coverage and mutants through ``signoff``, the unit tests, the four-state reset simulation,
synthesis and placement, equivalence of the placed netlist, the early sign-off and the placement
checks, for release 1.3 the patched copy's unit tests, its vectors and stimulus checks and its
testbench with coverage and mutants, and the placement checks of the compact derivative
(``make compact-checks``).

Sign-off
--------

``make signoff`` rebuilds everything from a clean tree to GDS, ECO stage included, writes the
hand-off views, runs the whole sign-off with ``--record`` and then the project's own final checks
(``make final-checks``). It then runs the metal-only ECO of release 1.3 on that routed database,
its views, its own sign-off (``signoff/pirita_fde_eco.toml``) and the final checks on its database,
and shows the new tests failing on release 1.2 (``make eco-tests-1-2``, ``make eco-gate-axi``).
Last it lays out, signs off and checks the compact derivative (``make compact-signoff``, which also
runs alone). The derivative's final checks add ``spare-check`` and ``landing-check`` on its routed
DEF. Each step's console is kept in ``build/signoff_console/``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make synth``, ``make place``, ``make timing``, ``make early``
     - synthesis, placement, the placed timing and the early sign-off
   * - ``make checks``, ``make unit``, ``make bench``
     - the placement checks, the unit tests and the testbench
   * - ``make gds``, ``make views``
     - the layout to GDS, and the hand-off views of the routed block in ``build/views/``
       (``doc/integration.rst``)
   * - ``make commit-views``
     - copies the abstract and the timing models into ``views/`` for a release, where the
       sign-off's ``rebuilt`` check compares them with every later build
   * - ``make spare-table``, ``make pin-table``
     - regenerate the integration notes' tables of spare clusters and pins
   * - ``make ir-study``
     - the static drop of the placed grid with vectorless cell activity and every SRAM at its
       specified figure (``runs/vectorless_load.rst``)
   * - ``make layout-picture``
     - draws ``doc/layout.png`` and ``doc/layout_routed.png``
   * - ``make eco-source``, ``make eco-synth``, ``make metal-eco``
     - the ECO's patched copy in ``build/eco/source/``, its synthesis, and its DEF, netlist and GDS
       in the flow variant ``eco_1_3``
   * - ``make eco-timing``, ``make eco-drc``, ``make eco-views``, ``make commit-eco-views``,
       ``make eco-final-checks``, ``make eco-picture``
     - the ECO's timing, DRC, views, committed views, final checks and routing picture
   * - ``make compact-TARGET``
     - any base target on the compact derivative (``compact-place``, ``compact-gds``,
       ``compact-views``, ``compact-final-checks``)
   * - ``make commit-compact-views``
     - copies the derivative's abstract and models into ``views/compact/``
   * - ``make compact-bump-sources``
     - writes the derivative's sign-off sources from the routed DEF
   * - ``make compact-layout-picture``
     - draws ``doc/layout_compact.png``
   * - ``make compact-hold-study``
     - compares the flow's hold slack of every endpoint with the sign-off's and classes the hold
       buffers (after ``make compact-routed-timing`` and the sign-off)
   * - ``make compact-cell-moves``
     - tables the legalizer's moves by region
   * - ``make compact-activity-study``
     - the placed drop study's vectorless activity by cell class and by scan flop, with the ports of
       ``ACTIVITY_HOLD`` held at 0 (``runs/vectorless_load.rst``)
   * - ``make power-table``
     - after a sign-off run, the workload power by unit and kind and each SRAM's accesses, into
       ``runs/power_tables_1_1.rst``
   * - ``make macro-clock``
     - each SRAM's clock latency against its registers

Regenerate the bench vectors after a change of the model or of ``FFT_WIDTH`` with
``python3 model/stimulus.py``.

Rebuilds
--------

Each build step follows the content of its committed inputs rather than their dates, through
digests in ``build/digest/``, so that a new checkout over a kept ``build/`` rebuilds only what has
changed. The digests are refreshed whenever make reads the Makefile, ``make -n`` included, so an
edit that is later undone still reruns its step once.
