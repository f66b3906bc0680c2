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
     - the sign-off configurations of the block and the derivative, and of release 1.3's ECO
   * - ``views/``
     - the committed abstract and timing models of the releases
   * - ``eco/``
     - the patches and scripts of release 1.3's metal-only ECO, which run at commit 6cd71c9 and are
       not built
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
checks, the check that the committed bench vectors are those that the model writes and that the
axi run covers every case of the soft-bit rule (``make vectors``), and the placement checks of the
compact derivative (``make compact-checks``).

Sign-off
--------

``make signoff`` rebuilds everything from a clean tree to GDS, the flow's ECO stage included,
writes the hand-off views, runs the whole sign-off with ``--record`` and then the project's own
final checks (``make final-checks``). Then it lays out, signs off and checks the compact derivative
from the same synthesis (``make compact-signoff``, which also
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
   * - ``make checks``, ``make unit``, ``make bench``, ``make vectors``
     - the placement checks, the unit tests, the testbench, and the bench vectors against the model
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

Regenerate the bench vectors after a change of the model, of a bench case or of ``FFT_WIDTH`` with
``python3 model/stimulus.py``. ``python3 model/frame.py 64`` prints the timing model's release
margins for every case of frame timing at three AFE periods.

Rebuilds
--------

Each build step follows the content of its committed inputs rather than their dates, through
digests in ``build/digest/``, so that a new checkout over a kept ``build/`` rebuilds only what has
changed. The digests are refreshed whenever make reads the Makefile, ``make -n`` included, so an
edit that is later undone still reruns its step once.
