Build steps by content
======================

Commits da798e9 and 320606d make every build step follow the content of its committed inputs. Before
them, make compared dates, and a new checkout gives every file a new date, so a checkout laid over a
kept ``build/`` synthesized and laid out the whole block again. The flow's own Makefile also takes
``flow/pin_place.tcl``, ``flow/macro_place.tcl`` and ``flow/pdn.tcl`` as date prerequisites of the
floorplan stages, so a correct netlist stamp alone would still have restarted the layout:

.. code-block:: text

   Prerequisite 'flow/pin_place.tcl' is newer than target '2_1_floorplan.odb'.
   Prerequisite 'flow/macro_place.tcl' is newer than target '2_2_floorplan_macro.odb'.
   Prerequisite 'flow/pdn.tcl' is newer than target '2_4_floorplan_pdn.odb'.

Each rule now depends on a digest in ``build/digest/`` (``sha256sum`` of its files, so the list
counts too), which is rewritten only when it differs. The digests are taken while make reads the
Makefile, so ``make -n`` and ``make -q`` answer correctly. The stage scripts are marked old for the
flow's own Makefile, and the netlist stamp follows their content. A new digest takes the date of its
newest file, so the first run after the change rebuilt only what dates alone would have.

Demonstration
-------------

The runs used clones of the working tree under ``/var/cache`` with their ``build`` links on one kept
build folder, at four threads.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - step
     - result
   * - ``make place equivalence checks`` in the first clone
     - 1 min 42 s, equivalence and all placement checks passed
   * - ``make -n place checks`` in a new clone with the old Makefiles
     - platform, synthesis, netlist stamp (``rm -f .../[1-6]_*``) and the whole flow listed
   * - the same in a new clone with the digests
     - only the flow's make call, the DEF write and the checks listed; ``make -q`` on the platform
       stamp, the netlist and ``netlist.stamp`` returns 0, and so does the flow's own make with ``-q``
   * - ``make place equivalence checks`` there
     - 35 s, ``3_place.odb is up to date``, only equivalence and the checks ran
   * - ``make gds views``, then a third clone and ``make -n gds views``
     - ``5_4_eco.odb is up to date``, ``Nothing to be done for 'view-files'``
   * - ``git ls-files | xargs touch``, then ``make -q`` on the stamps, ``5_4_eco.odb`` and
       ``view-files``
     - 0 for each
   * - a line appended to ``flow/pdn.tcl``
     - netlist stamp and the whole layout listed again
   * - a comment appended to ``rtl/fde_sync.sv``
     - synthesis and the layout listed
   * - a line appended to ``flow/eco.tcl``
     - only the ECO, its constraints copy and the finish stage
   * - a line appended to ``constraints/pirita_fde_boundary_shift.sdc``
     - only that view's copy and its boundary report
   * - ``tools/synth.tcl`` moved away, ``make -n synth``
     - fails: ``No rule to make target 'build/digest/synthesis.sha256'``

Every edit was undone afterwards. ``make -q place`` still returns 1, because ``flow-%`` and the
checks are phony and always run their recipes, so whole targets were judged with ``make -n``.

Limits
------

A digest records that content changed since make last read the Makefile, not since the target was
built, so an edit that is later undone reruns its step once. Reading the Makefile takes about a
quarter of a second longer for the hashing.
